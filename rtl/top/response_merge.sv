// Response merge

module response_merge
  import anchoveta_pkg::*;
#(
  parameter bit LINK = 1'b0
) (
  input  logic                     clk_core,
  input  logic                     reset_n,

  // Oldest beat of every slice
  input  logic [SLICES-1:0]        head_valid,
  input  logic [SLICES-1:0]        head_link,
  input  logic [SLICES-1:0][3:0]   head_core,
  input  logic [SLICES-1:0][3:0]   head_tag,
  input  logic [SLICES-1:0][1:0]   head_beat,
  input  logic [SLICES-1:0][1:0]   head_status,
  input  logic [SLICES-1:0][127:0] head_data,
  output logic [SLICES-1:0]        head_take,

  // Configuration answer
  input  logic                     answer_valid,
  input  logic [3:0]               answer_core,
  input  logic [3:0]               answer_tag,
  input  logic [1:0]               answer_status,
  output logic                     answer_taken,

  // Response pins
  output logic                     rsp_valid,
  output logic [3:0]               rsp_core,
  output logic [3:0]               rsp_tag,
  output logic [1:0]               rsp_beat,
  output logic [1:0]               rsp_status,
  output logic [127:0]             rsp_data,
  input  logic                     rsp_credit
);

  logic              credit_pin;
  logic              credit_available;
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] grant;
  logic [2:0]        grant_index;
  logic              locked;
  logic [2:0]        lock_slice;
  logic              answer_request;
  logic              send;
  logic              slice_send;
  logic [3:0]        chosen_core;
  logic [3:0]        chosen_tag;
  logic [1:0]        chosen_beat;
  logic [1:0]        chosen_status;
  logic [127:0]      chosen_data;
  logic              last;

  // Count core credits
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= rsp_credit;
    end
  end

  credit_counter u_credit (
    .clk       (clk_core),
    .reset_n   (reset_n),
    .credit    (credit_pin),
    .spend     (send),
    .available (credit_available)
  );

  // Hold requests to one slice until its line is out
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_request
    assign request[slice] = head_valid[slice]
                         && head_link[slice] == LINK
                         && (!locked || lock_slice == 3'(slice));
  end

  assign answer_request = answer_valid && !locked;

  round_robin_arbiter #(
    .N (SLICES)
  ) u_arbiter (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .request     (request),
    .advance     (slice_send && !locked),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign send = credit_available && (answer_request || |request);
  assign answer_taken = send && answer_request;
  assign slice_send = send && !answer_request;
  assign head_take = slice_send ? grant : '0;

  // Select the granted beat
  always_comb begin
    chosen_core = '0;
    chosen_tag = '0;
    chosen_beat = '0;
    chosen_status = '0;
    chosen_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (grant[slice]) begin
        chosen_core = chosen_core | head_core[slice];
        chosen_tag = chosen_tag | head_tag[slice];
        chosen_beat = chosen_beat | head_beat[slice];
        chosen_status = chosen_status | head_status[slice];
        chosen_data = chosen_data | head_data[slice];
      end
    end
  end

  assign last = chosen_status != RSP_DATA || chosen_beat == 2'd3;

  // Lock the link to a line
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      locked <= 1'b0;
    end else if (slice_send) begin
      locked <= !last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (slice_send) begin
      lock_slice <= grant_index;
    end
  end

  // Register the response port
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (answer_request) begin
      rsp_core <= answer_core;
      rsp_tag <= answer_tag;
      rsp_beat <= 2'd0;
      rsp_status <= answer_status;
      rsp_data <= '0;
    end else begin
      rsp_core <= chosen_core;
      rsp_tag <= chosen_tag;
      rsp_beat <= chosen_beat;
      rsp_status <= chosen_status;
      rsp_data <= chosen_status == RSP_DATA ? chosen_data : '0;
    end
  end

endmodule
