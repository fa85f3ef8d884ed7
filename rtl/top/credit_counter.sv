// Credit counter

module credit_counter (
  input  logic clk,
  input  logic reset_n,
  input  logic credit,
  input  logic spend,
  output logic available
);

  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + 5'(credit) - 5'(spend);
    end
  end

  assign available = count != '0;

endmodule
