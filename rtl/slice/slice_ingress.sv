// Request ingress queue

module slice_ingress (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         ready,

  // Flit from the input register
  input  logic         in_valid,
  input  logic [2:0]   in_opcode,
  input  logic [3:0]   in_core,
  input  logic [3:0]   in_tag,
  input  logic [43:9]  in_addr,
  input  logic [127:0] in_data,
  output logic         credit,

  // Request at the head
  output logic         head_valid,
  output logic [2:0]   head_opcode,
  output logic [3:0]   head_core,
  output logic [3:0]   head_tag,
  output logic [43:9]  head_addr,

  // Writeback beats of the head
  input  logic [1:0]   beat,
  output logic [127:0] beat_data,

  // Retire the head packet
  input  logic         pop,

  // Range purge: count the flits queued when it starts, and report while any
  // of them is still in the queue
  input  logic         mark,
  output logic         head_early
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = 2;
  localparam int ENTRY_BITS = 3 + 4 + 4 + 35 + 128;

  logic [ENTRY_BITS-1:0]   storage [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic [2:0]              owed;
  logic [3:0]              owed_total;
  logic                    granted;
  logic [ENTRY_BITS-1:128] head_entry;
  logic                    head_stored;
  logic                    head_writeback;
  logic [2:0]              pop_count;
  logic [POINTER_BITS-1:0] beat_pointer;
  logic [POINTER_BITS:0]   count_next;
  logic [POINTER_BITS:0]   early;

  // Store flits, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    clock_gate entry_gate (
      .clk         (clk_core),
      .enable      (in_valid && (tail == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {in_opcode, in_core, in_tag, in_addr, in_data};
    end

    assign storage[i] = entry;
  end

  // Present the head, bypassing an empty queue
  assign head_stored = (count != '0);
  assign head_entry = head_stored ? storage[head][ENTRY_BITS-1:128] : {in_opcode, in_core, in_tag, in_addr};
  assign head_opcode = head_entry[ENTRY_BITS-1 -: 3];
  assign head_core = head_entry[ENTRY_BITS-4 -: 4];
  assign head_tag = head_entry[ENTRY_BITS-8 -: 4];
  assign head_addr = head_entry[ENTRY_BITS-12 -: 35];
  assign head_writeback = head_opcode[1];

  // Wait for all four writeback flits
  always_comb begin
    if (!head_stored) begin
      head_valid = in_valid && !in_opcode[1];
    end
    else if (head_writeback) begin
      head_valid = (count >= (POINTER_BITS + 1)'(4));
    end
    else begin
      head_valid = 1'b1;
    end
  end

  assign beat_pointer = head + POINTER_BITS'(beat);
  assign beat_data = storage[beat_pointer][127:0];

  // Advance pointers
  assign pop_count = !pop ? 3'd0 : head_writeback ? 3'd4 : 3'd1;

  assign count_next = count + (POINTER_BITS + 1)'(in_valid) - (POINTER_BITS + 1)'(pop_count);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end
    else begin
      head <= head + POINTER_BITS'(pop_count);
      tail <= tail + POINTER_BITS'(in_valid);
      count <= count_next;
    end
  end

  // The flits in the queue and in the input register when a range purge
  // starts were checked against the old range table. They leave in order, so
  // a count of them falls to zero when the last one is taken. A writeback
  // whose later flits were still on their way counts only its flits that had
  // arrived, so the count stops at zero.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      early <= '0;
    end
    else if (mark) begin
      early <= count_next;
    end
    else if (early > (POINTER_BITS + 1)'(pop_count)) begin
      early <= early - (POINTER_BITS + 1)'(pop_count);
    end
    else begin
      early <= '0;
    end
  end

  assign head_early = mark || (early != '0);

  // Return credits, the full depth once ready, one a cycle
  assign owed_total = 4'(owed) + 4'(pop_count) + ((ready && !granted) ? 4'(DEPTH) : 4'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      owed <= '0;
      granted <= 1'b0;
      credit <= 1'b0;
    end
    else begin
      granted <= granted || ready;
      credit <= (owed_total != '0);
      owed <= 3'(owed_total - 4'(owed_total != '0));
    end
  end

endmodule
