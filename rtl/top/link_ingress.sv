// Link ingress

module link_ingress
  import anchoveta_pkg::*;
(
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         open,

  // Request pins
  input  logic         req_valid,
  input  logic [1:0]   req_opcode,
  input  logic [3:0]   req_core,
  input  logic [3:0]   req_tag,
  input  logic [43:0]  req_addr,
  input  logic [127:0] req_data,
  output logic         req_credit,

  // Acknowledge pins
  input  logic         ack_valid,
  input  logic [3:0]   ack_core,
  input  logic [6:0]   ack_txn,
  input  logic         ack_dirty,
  input  logic [127:0] ack_data,
  output logic         ack_credit,

  // Oldest request
  output logic         head_valid,
  output logic [1:0]   head_opcode,
  output logic [3:0]   head_core,
  output logic [3:0]   head_tag,
  output logic [37:0]  head_line,
  output logic [127:0] head_data,
  input  logic         head_take,

  // Acknowledge port register
  output logic         port_ack_valid,
  output logic [3:0]   port_ack_core,
  output logic [6:0]   port_ack_txn,
  output logic         port_ack_dirty,
  output logic [127:0] port_ack_data
);

  localparam int FLIT_BITS = 2 + CORE_BITS + TAG_BITS + LINE_BITS + BEAT_BITS;

  logic                 port_valid;
  logic [FLIT_BITS-1:0] port_flit;
  logic [FLIT_BITS-1:0] queue_head;
  logic                 queue_empty;
  logic [3:0]           queue_count;
  logic                 queue_push;
  logic                 queue_pop;
  logic [FLIT_BITS-1:0] head_flit;

  // Register the request port
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= open && req_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    port_flit <= {req_opcode, req_core, req_tag, req_addr[43:6], req_data};
  end

  // Bypass the queue while it is empty. Every flit is still written, and a
  // bypassed one is popped at once, so that the write enables do not wait
  // for the dispatch decision.
  assign queue_push = port_valid;
  assign queue_pop = head_take;
  assign head_valid = port_valid || !queue_empty;
  assign head_flit = queue_empty ? port_flit : queue_head;
  assign {head_opcode, head_core, head_tag, head_line, head_data} = head_flit;

  sync_fifo #(
    .WIDTH (FLIT_BITS),
    .DEPTH (LINK_REQ_DEPTH)
  ) u_queue (
    .clk       (clk_core),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (port_flit),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // Grant request credits, counting a flit in the port register as outstanding
  credit_grant #(
    .DEPTH (LINK_REQ_DEPTH)
  ) u_req_credit (
    .clk     (clk_core),
    .reset_n (reset_n),
    .open    (open),
    .free    (4'(LINK_REQ_DEPTH) - queue_count),
    .arrive  (port_valid),
    .credit  (req_credit)
  );

  // Register the acknowledge port
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      port_ack_valid <= 1'b0;
    end else begin
      port_ack_valid <= open && ack_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    port_ack_core <= ack_core;
    port_ack_txn <= ack_txn;
    port_ack_dirty <= ack_dirty;
    port_ack_data <= ack_data;
  end

  // Return acknowledge credits on arrival, because acknowledges are always sunk
  credit_grant #(
    .DEPTH (LINK_ACK_DEPTH)
  ) u_ack_credit (
    .clk     (clk_core),
    .reset_n (reset_n),
    .open    (open),
    .free    (4'(LINK_ACK_DEPTH)),
    .arrive  (port_ack_valid),
    .credit  (ack_credit)
  );

endmodule
