// Response output register and credits

module slice_rsp_out (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Credits, spent by an operation in its cycle 5
  input  logic         credit_in,
  input  logic [2:0]   spend,
  output logic [4:0]   credits,

  // Flit from the data stage
  input  logic         flit_valid,
  input  logic         flit_link,
  input  logic [3:0]   flit_core,
  input  logic [3:0]   flit_tag,
  input  logic [1:0]   flit_beat,
  input  logic [1:0]   flit_status,
  input  logic         flit_from_tracker,
  input  logic [127:0] array_data,
  input  logic [127:0] tracker_data,

  // Port
  output logic         rsp_valid,
  output logic         rsp_link,
  output logic [3:0]   rsp_core,
  output logic [3:0]   rsp_tag,
  output logic [1:0]   rsp_beat,
  output logic [1:0]   rsp_status,
  output logic [127:0] rsp_data
);

  // Count credits
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credits <= '0;
    end
    else begin
      credits <= credits + 5'(credit_in) - 5'(spend);
    end
  end

  // Register the flit
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rsp_valid <= 1'b0;
      rsp_link <= 1'b0;
      rsp_core <= '0;
      rsp_tag <= '0;
      rsp_beat <= '0;
      rsp_status <= '0;
    end
    else begin
      rsp_valid <= flit_valid;
      if (flit_valid) begin
        rsp_link <= flit_link;
        rsp_core <= flit_core;
        rsp_tag <= flit_tag;
        rsp_beat <= flit_beat;
        rsp_status <= flit_status;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (flit_valid) begin
      if (flit_status != 2'd0) begin
        rsp_data <= '0;
      end
      else if (flit_from_tracker) begin
        rsp_data <= tracker_data;
      end
      else begin
        rsp_data <= array_data;
      end
    end
  end

endmodule
