// Array clear after reset

module slice_clear (
  input  logic       clk_core,
  input  logic       rst_core_n,
  output logic       active,
  output logic [7:0] row,
  output logic       ready
);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active <= 1'b1;
      row <= '0;
      ready <= 1'b0;
    end
    else if (active) begin
      row <= row + 8'd1;
      if (row == 8'hFF) begin
        active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

endmodule
