// Credit grant

module credit_grant #(
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  open,
  input  logic [COUNT_BITS-1:0] free,
  input  logic                  arrive,
  output logic                  credit
);

  logic [COUNT_BITS-1:0] outstanding;
  logic                  grant;

  // Grant while free slots exceed credits already out
  assign grant = open && free > outstanding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      credit <= 1'b0;
    end else begin
      outstanding <= outstanding + COUNT_BITS'(grant) - COUNT_BITS'(arrive);
      credit <= grant;
    end
  end

endmodule
