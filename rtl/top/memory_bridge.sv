// Memory bridge

module memory_bridge
  import anchoveta_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     clk_mem,
  input  logic                     core_reset_n,
  input  logic                     bridge_reset_n,
  input  logic                     mem_reset_n,
  input  logic                     scan_en,
  input  logic                     core_open,

  // Slice memory requests
  input  logic [SLICES-1:0]        mreq_valid,
  input  logic [SLICES-1:0]        mreq_write,
  input  logic [SLICES-1:0][3:0]   mreq_tracker,
  input  logic [SLICES-1:0][43:9]  mreq_addr,
  input  logic [SLICES-1:0][127:0] mreq_data,
  output logic [SLICES-1:0]        mreq_credit,

  // Memory responses to the slices
  output logic [SLICES-1:0]        mrsp_valid,
  output logic                     mrsp_write,
  output logic [3:0]               mrsp_tracker,
  output logic [127:0]             mrsp_data,

  // Drain state on clk_mem
  output logic                     draining,

  // Memory pins
  output logic                     mem_req_valid,
  output logic                     mem_req_write,
  output logic [6:0]               mem_req_id,
  output logic [37:0]              mem_req_line,
  output logic [127:0]             mem_req_data,
  input  logic                     mem_req_credit,
  input  logic                     mem_rsp_valid,
  input  logic                     mem_rsp_write,
  input  logic [6:0]               mem_rsp_id,
  input  logic [127:0]             mem_rsp_data,
  output logic                     mem_rsp_credit
);

  // Request flit: write, slice, tracker, address bits 43:9, beat, data
  localparam int FLIT_BITS = 1 + TXN_BITS + 35 + 2 + BEAT_BITS;
  localparam int WRITE_BIT = FLIT_BITS - 1;
  localparam int BEAT_LOW = BEAT_BITS;
  localparam int COLUMNS = SLICES / 2;
  localparam int RESPONSE_BITS = 1 + TXN_BITS + BEAT_BITS;

  logic                                   core_running;
  logic                                   chain_reset_n;
  logic                                   chain_open;
  logic                                   started;
  logic                                   resend;
  logic                                   settled;
  logic                                   discard;
  logic                                   slot_reset_n;
  logic [SLICES-1:0][1:0]                 write_beat;
  logic [SLICES-1:0]                      slot_valid;
  logic [SLICES-1:0]                      slot_fill;
  logic [SLICES-1:0]                      slot_take;
  logic [SLICES-1:0]                      slot_clock;
  logic [SLICES-1:0][FLIT_BITS-1:0]       slot_flit;
  logic [COLUMNS-1:0]                     stage_valid;
  logic [COLUMNS-1:0][FLIT_BITS-1:0]      stage_flit;
  logic [COLUMNS-1:0]                     stage_take;
  logic                                   request_full;
  logic [3:0]                             request_count;
  logic [3:0][FLIT_BITS-1:0]              request_flit;
  logic                                   request_pop;
  logic                                   response_write;
  logic [RESPONSE_BITS-1:0]               response_flit;
  logic [3:0]                             response_write_count;
  logic [3:0]                             response_count;
  logic [0:0][RESPONSE_BITS-1:0]          response_head;
  logic                                   response_pop;

  // Flush the request chain a few cycles into a core reset
  sync_2ff u_core_running (
    .clk   (clk_core),
    .rst_n (bridge_reset_n),
    .d     (core_reset_n),
    .q     (core_running)
  );

  assign chain_reset_n = bridge_reset_n && core_running;

  always_ff @(posedge clk_core) begin
    if (!chain_reset_n) begin
      chain_open <= 1'b0;
    end else begin
      chain_open <= core_open;
    end
  end

  // Pulse a resend after a memory reset. Flits that reach the slots before the
  // second cycle after the pulse are dropped, because the slices send those
  // requests again.
  always_ff @(posedge clk_core) begin
    if (!bridge_reset_n) begin
      started <= 1'b0;
      resend <= 1'b0;
      settled <= 1'b0;
      discard <= 1'b1;
    end else begin
      started <= 1'b1;
      resend <= !started;
      settled <= resend;
      if (settled) begin
        discard <= 1'b0;
      end
    end
  end

  // Hold the slot credits and write beat numbers in reset while flits are
  // dropped. The pulse clears the same state in every slice, and a count kept
  // across it would strand a credit or misnumber the beats of a write.
  assign slot_reset_n = core_reset_n && !discard;

  // Hold one flit for each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slot
    always_ff @(posedge clk_core) begin
      if (!slot_reset_n) begin
        write_beat[slice] <= '0;
      end else if (mreq_valid[slice] && mreq_write[slice]) begin
        write_beat[slice] <= write_beat[slice] + 1'b1;
      end
    end

    assign slot_fill[slice] = mreq_valid[slice] && !discard;

    always_ff @(posedge clk_core) begin
      if (!chain_reset_n) begin
        slot_valid[slice] <= 1'b0;
      end else if (slot_fill[slice]) begin
        slot_valid[slice] <= 1'b1;
      end else if (slot_take[slice]) begin
        slot_valid[slice] <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (slot_fill[slice]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slice])
    );

    logic [FLIT_BITS-1:0] flit;

    always_ff @(posedge slot_clock[slice]) begin
      flit <= {mreq_write[slice], 3'(slice), mreq_tracker[slice], mreq_addr[slice],
               mreq_write[slice] ? write_beat[slice] : 2'd0, mreq_data[slice]};
    end

    assign slot_flit[slice] = flit;

    credit_grant #(
      .DEPTH (1)
    ) u_credit (
      .clk     (clk_core),
      .reset_n (slot_reset_n),
      .open    (chain_open),
      .free    (!slot_valid[slice]),
      .arrive  (mreq_valid[slice]),
      .credit  (mreq_credit[slice])
    );
  end

  // Merge the columns from west to east. Column c holds slices c and c + 4.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [2:0]                source_valid;
    logic [2:0][FLIT_BITS-1:0] source_flit;
    logic [2:0]                source_take;

    assign source_valid[0] = slot_valid[column];
    assign source_valid[1] = slot_valid[column + COLUMNS];
    assign source_flit[0] = slot_flit[column];
    assign source_flit[1] = slot_flit[column + COLUMNS];
    assign slot_take[column] = source_take[0];
    assign slot_take[column + COLUMNS] = source_take[1];

    if (column == 0) begin : g_first
      assign source_valid[2] = 1'b0;
      assign source_flit[2] = '0;
    end else begin : g_next
      assign source_valid[2] = stage_valid[column - 1];
      assign source_flit[2] = stage_flit[column - 1];
      assign stage_take[column - 1] = source_take[2];
    end

    memory_chain_stage #(
      .FLIT_BITS (FLIT_BITS),
      .WRITE_BIT (WRITE_BIT),
      .BEAT_LOW  (BEAT_LOW)
    ) u_stage (
      .clk_core     (clk_core),
      .reset_n      (chain_reset_n),
      .scan_en      (scan_en),
      .source_valid (source_valid),
      .source_flit  (source_flit),
      .source_take  (source_take),
      .out_valid    (stage_valid[column]),
      .out_flit     (stage_flit[column]),
      .out_take     (stage_take[column])
    );
  end

  assign stage_take[COLUMNS-1] = stage_valid[COLUMNS-1] && !request_full;

  // Cross requests to clk_mem. The write side is reset by the memory reset alone, so
  // a core reset leaves queued packets in place.
  async_fifo #(
    .WIDTH (FLIT_BITS),
    .DEPTH (8),
    .PEEK  (4)
  ) u_request_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk_core),
    .write_reset_n (bridge_reset_n),
    .write_valid   (stage_take[COLUMNS-1]),
    .write_data    (stage_flit[COLUMNS-1]),
    .write_full    (request_full),
    .write_count   (),
    .read_clk      (clk_mem),
    .read_reset_n  (mem_reset_n),
    .read_pop      (request_pop),
    .read_count    (request_count),
    .read_data     (request_flit)
  );

  // Memory side
  memory_port #(
    .FLIT_BITS (FLIT_BITS),
    .WRITE_BIT (WRITE_BIT),
    .ID_LOW    (WRITE_BIT - TXN_BITS),
    .ADDR_LOW  (BEAT_LOW + 2),
    .BEAT_LOW  (BEAT_LOW)
  ) u_port (
    .clk_mem        (clk_mem),
    .mem_reset_n    (mem_reset_n),
    .core_reset_n   (core_reset_n),
    .request_count  (request_count),
    .request_flit   (request_flit),
    .request_pop    (request_pop),
    .response_write (response_write),
    .response_flit  (response_flit),
    .response_count (response_write_count),
    .draining       (draining),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_id     (mem_req_id),
    .mem_req_line   (mem_req_line),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_write  (mem_rsp_write),
    .mem_rsp_id     (mem_rsp_id),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_credit (mem_rsp_credit)
  );

  // Cross responses to clk_core
  async_fifo #(
    .WIDTH (RESPONSE_BITS),
    .DEPTH (MEM_RSP_DEPTH),
    .PEEK  (1)
  ) u_response_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk_mem),
    .write_reset_n (mem_reset_n),
    .write_valid   (response_write),
    .write_data    (response_flit),
    .write_full    (),
    .write_count   (response_write_count),
    .read_clk      (clk_core),
    .read_reset_n  (bridge_reset_n),
    .read_pop      (response_pop),
    .read_count    (response_count),
    .read_data     (response_head)
  );

  // Forward responses to the slices. They are read out even while the core ports are
  // closed, so that stale responses never reach a slice.
  assign response_pop = started && response_count != '0;

  always_ff @(posedge clk_core) begin
    if (!bridge_reset_n) begin
      mrsp_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        mrsp_valid[slice] <= core_open
                          && (!started || (response_pop && response_head[0][BEAT_BITS + TRACKER_BITS +: SLICE_BITS] == 3'(slice)));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    mrsp_write <= !started || response_head[0][RESPONSE_BITS-1];
    mrsp_tracker <= started ? response_head[0][BEAT_BITS +: TRACKER_BITS] : 4'hF;
    mrsp_data <= response_head[0][BEAT_BITS-1:0];
  end

endmodule
