// Request dispatch

module link_dispatch
  import anchoveta_pkg::*;
(
  input  logic              clk_core,
  input  logic              reset_n,

  // Oldest request of the link
  input  logic              head_valid,
  input  logic [1:0]        head_opcode,
  input  logic [3:0]        head_core,
  input  logic [3:0]        head_tag,
  input  logic [37:0]       head_line,
  input  logic [127:0]      head_data,
  input  logic              range_hit,
  output logic              head_take,

  // Configuration unit
  input  logic              hold,
  input  logic              config_accept,
  output logic              config_valid,

  // Slice request bus
  input  logic [SLICES-1:0] slice_credit,
  output logic [SLICES-1:0] slice_valid,
  output logic [2:0]        slice_opcode,
  output logic [3:0]        slice_core,
  output logic [3:0]        slice_tag,
  output logic [43:9]       slice_addr,
  output logic [127:0]      slice_data
);

  logic [2:0]        target;
  logic [SLICES-1:0] credit_available;
  logic [SLICES-1:0] spend;
  logic              send;
  logic [2:0]        opcode;
  logic [1:0]        writeback_beat;
  logic [2:0]        writeback_opcode;

  // Count slice credits
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    credit_counter u_credit (
      .clk       (clk_core),
      .reset_n   (reset_n),
      .credit    (slice_credit[slice]),
      .spend     (spend[slice]),
      .available (credit_available[slice])
    );
  end

  // Select the slice and the non-coherent variant
  assign target = head_line[2:0];
  assign config_valid = head_valid && head_opcode == OP_CONFIG;

  always_comb begin
    if (writeback_beat != 2'd0) begin
      opcode = writeback_opcode;
    end else if (range_hit) begin
      opcode = (head_opcode == OP_WRITEBACK) ? SOP_NC_WRITEBACK : SOP_NC_READ;
    end else begin
      opcode = {1'b0, head_opcode};
    end
  end

  assign send = head_valid && !config_valid && !hold && credit_available[target];
  assign spend = send ? (SLICES'(1) << target) : '0;
  assign head_take = send || (config_valid && config_accept);

  // Keep the first flit's opcode for the rest of a writeback, because a range
  // write from the other link can land between its flits.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      writeback_beat <= '0;
    end else if (send && opcode[1]) begin
      writeback_beat <= writeback_beat + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send && writeback_beat == 2'd0) begin
      writeback_opcode <= opcode;
    end
  end

  // Register the request bus
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= spend;
    end
  end

  always_ff @(posedge clk_core) begin
    slice_opcode <= opcode;
    slice_core <= head_core;
    slice_tag <= head_tag;
    slice_addr <= head_line[37:3];
    slice_data <= head_data;
  end

endmodule
