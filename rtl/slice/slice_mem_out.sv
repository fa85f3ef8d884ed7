// Memory request output

module slice_mem_out
  import slice_pkg::*;
#(
  parameter int TRACKERS = 8
) (
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           credit_in,
  input  logic           memory_reset,
  input  tracker_view_t  views [TRACKERS],

  // Miss tracker allocated this cycle, whose read is sent at once when idle
  input  logic           alloc_valid,
  input  logic [3:0]     alloc_index,
  input  tracker_alloc_t alloc_fields,

  // Tracker buffer read port, shared with the data stage
  input  logic           port_free,
  output logic [3:0]     port_tracker,
  output logic [1:0]     port_beat,
  input  logic [127:0]   port_data,

  // Tracker whose request has fully left
  output logic           sent,
  output logic [3:0]     sent_index,

  // Port
  output logic           mreq_valid,
  output logic           mreq_write,
  output logic [3:0]     mreq_tracker,
  output logic [43:9]    mreq_addr,
  output logic [127:0]   mreq_data
);

  localparam int INDEX_BITS = (TRACKERS > 8) ? 4 : 3;

  logic [4:0]          credits;
  logic                available;
  logic [TRACKERS-1:0] waiting;
  logic                candidate;
  logic [3:0]          candidate_index;
  logic                active;
  logic [3:0]          tracker;
  logic                write;
  logic [1:0]          beat;
  logic                packet_flit;
  logic                direct;
  logic                flit;
  logic                last_flit;

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      waiting[k] = views[k].mem_ready;
    end
  end

  slice_round_robin #(
    .REQUESTERS (TRACKERS),
    .INDEX_BITS (4)
  ) picker (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .request    (waiting),
    .advance    (!active && !direct),
    .valid      (candidate),
    .index      (candidate_index)
  );

  assign port_tracker = tracker;
  assign port_beat = beat;

  // Send a flit per credit, write beats when the port is free
  assign available = (credits != '0) || credit_in;
  assign packet_flit = active && !memory_reset && available && (!write || port_free);
  assign direct = !active && !memory_reset && available && alloc_valid && alloc_fields.mem_read;
  assign flit = packet_flit || direct;
  assign last_flit = !write || (beat == 2'd3);
  assign sent = direct || (packet_flit && last_flit);
  assign sent_index = direct ? alloc_index : tracker;

  // Hold one tracker until its whole packet has left
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      write <= 1'b0;
      beat <= '0;
      tracker <= '0;
    end
    else if (memory_reset) begin
      active <= 1'b0;
      beat <= '0;
    end
    else if (!active) begin
      active <= candidate && !direct;
      write <= views[candidate_index[INDEX_BITS-1:0]].mem_write;
      tracker <= candidate_index;
      beat <= '0;
    end
    else if (packet_flit) begin
      active <= !last_flit;
      beat <= beat + 2'd1;
    end
  end

  // Count credits, cleared by the restart pulse
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || memory_reset) begin
      credits <= '0;
    end
    else begin
      credits <= credits + 5'(credit_in) - 5'(flit);
    end
  end

  // Register the flit
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      mreq_valid <= 1'b0;
      mreq_write <= 1'b0;
      mreq_tracker <= '0;
    end
    else begin
      mreq_valid <= flit;
      if (flit) begin
        mreq_write <= !direct && write;
        mreq_tracker <= sent_index;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (flit) begin
      mreq_addr <= direct ? alloc_fields.line : views[tracker[INDEX_BITS-1:0]].line;
      mreq_data <= (!direct && write) ? port_data : '0;
    end
  end

endmodule
