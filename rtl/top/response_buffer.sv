// Slice response buffer

module response_buffer
  import anchoveta_pkg::*;
(
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         open,

  // Slice response port
  input  logic         rsp_valid,
  input  logic         rsp_link,
  input  logic [3:0]   rsp_core,
  input  logic [3:0]   rsp_tag,
  input  logic [1:0]   rsp_beat,
  input  logic [1:0]   rsp_status,
  input  logic [127:0] rsp_data,
  output logic         rsp_credit,

  // Oldest beat
  output logic         head_valid,
  output logic         head_link,
  output logic [3:0]   head_core,
  output logic [3:0]   head_tag,
  output logic [1:0]   head_beat,
  output logic [1:0]   head_status,
  output logic [127:0] head_data,
  input  logic         head_take
);

  localparam int DEPTH = 4;
  localparam int FLIT_BITS = 1 + CORE_BITS + TAG_BITS + 2 + 2 + BEAT_BITS;

  logic [FLIT_BITS-1:0] arriving;
  logic [FLIT_BITS-1:0] queue_head;
  logic                 queue_empty;
  logic [2:0]           queue_count;
  logic                 queue_push;
  logic                 queue_pop;

  // Pass an arriving beat straight through while nothing waits. It is written
  // and popped in the same cycle, which keeps the merge decision off the
  // storage clock gates.
  assign arriving = {rsp_link, rsp_core, rsp_tag, rsp_beat, rsp_status, rsp_data};
  assign queue_push = rsp_valid;
  assign queue_pop = head_take;
  assign head_valid = rsp_valid || !queue_empty;
  assign {head_link, head_core, head_tag, head_beat, head_status, head_data} = queue_empty ? arriving : queue_head;

  sync_fifo #(
    .WIDTH (FLIT_BITS),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk_core),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (arriving),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // Return beat credits to the slice
  credit_grant #(
    .DEPTH (DEPTH)
  ) u_credit (
    .clk     (clk_core),
    .reset_n (reset_n),
    .open    (open),
    .free    (3'(DEPTH) - queue_count),
    .arrive  (rsp_valid),
    .credit  (rsp_credit)
  );

endmodule
