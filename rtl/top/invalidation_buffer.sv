// Slice invalidation buffer

module invalidation_buffer (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        open,

  // Slice invalidation port
  input  logic        inv_valid,
  input  logic        inv_kind,
  input  logic [43:9] inv_addr,
  input  logic [15:0] inv_sharers,
  input  logic [3:0]  inv_tracker,
  output logic        inv_credit,

  // Held message and the links it still needs
  output logic [1:0]  pending,
  output logic        held_kind,
  output logic [43:9] held_addr,
  output logic [15:0] held_sharers,
  output logic [3:0]  held_tracker,
  input  logic [1:0]  sent
);

  logic held_clock;

  // Mark each half pending while it names a core
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      pending <= '0;
    end else if (inv_valid) begin
      pending <= {|inv_sharers[15:8], |inv_sharers[7:0]};
    end else begin
      pending <= pending & ~sent;
    end
  end

  // Hold the message on a gated clock
  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (inv_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_kind <= inv_kind;
    held_addr <= inv_addr;
    held_sharers <= inv_sharers;
    held_tracker <= inv_tracker;
  end

  // Return the message credit once both halves are gone
  credit_grant #(
    .DEPTH (1)
  ) u_credit (
    .clk     (clk_core),
    .reset_n (reset_n),
    .open    (open),
    .free    (pending == 2'b00),
    .arrive  (inv_valid),
    .credit  (inv_credit)
  );

endmodule
