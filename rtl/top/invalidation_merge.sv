// Invalidation merge

module invalidation_merge
  import anchoveta_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    reset_n,

  // Messages waiting in the slice buffers for this link
  input  logic [SLICES-1:0]       pending,
  input  logic [SLICES-1:0]       held_kind,
  input  logic [SLICES-1:0][43:9] held_addr,
  input  logic [SLICES-1:0][7:0]  held_mask,
  input  logic [SLICES-1:0][3:0]  held_tracker,
  output logic [SLICES-1:0]       sent,

  // Invalidation pins
  output logic                    inv_valid,
  output logic                    inv_kind,
  output logic [37:0]             inv_line,
  output logic [7:0]              inv_mask,
  output logic [6:0]              inv_txn,
  input  logic                    inv_credit
);

  logic              credit_pin;
  logic              credit_available;
  logic              send;
  logic [SLICES-1:0] grant;
  logic [2:0]        grant_index;

  // Count core credits
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= inv_credit;
    end
  end

  credit_counter u_credit (
    .clk       (clk_core),
    .reset_n   (reset_n),
    .credit    (credit_pin),
    .spend     (send),
    .available (credit_available)
  );

  // Pick a slice
  round_robin_arbiter #(
    .N (SLICES)
  ) u_arbiter (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .request     (pending),
    .advance     (send),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign send = credit_available && |pending;
  assign sent = send ? grant : '0;

  // Register the invalidation port, with the slice number as line bits 2:0
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      inv_valid <= 1'b0;
    end else begin
      inv_valid <= send;
    end
  end

  always_ff @(posedge clk_core) begin
    inv_kind <= send && held_kind[grant_index];
    inv_line <= {held_addr[grant_index], grant_index};
    inv_mask <= send ? held_mask[grant_index] : '0;
    inv_txn <= send ? {grant_index, held_tracker[grant_index]} : '0;
  end

endmodule
