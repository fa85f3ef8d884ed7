// Synchronous FIFO

module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head_data,
  output logic                empty,
  output logic [INDEX_BITS:0] count
);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [DEPTH-1:0]      entry_clock;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Store entries on gated clocks
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clock[entry]) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  // Advance the pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  assign empty = count == '0;
  assign head_data = storage[read_index];

endmodule
