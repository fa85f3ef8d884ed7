// Round-robin request picker

module slice_round_robin #(
  parameter int REQUESTERS = 8,
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,
  output logic                  valid,
  output logic [INDEX_BITS-1:0] index
);

  logic [INDEX_BITS-1:0] pointer;
  logic                  above_valid;
  logic [INDEX_BITS-1:0] above_index;
  logic [INDEX_BITS-1:0] lowest_index;

  // Pick the lowest request at or above the pointer, else the lowest overall
  always_comb begin
    valid = 1'b0;
    above_valid = 1'b0;
    above_index = '0;
    lowest_index = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (request[i]) begin
        valid = 1'b1;
        lowest_index = INDEX_BITS'(i);
      end
      if (request[i] && (INDEX_BITS'(i) >= pointer)) begin
        above_valid = 1'b1;
        above_index = INDEX_BITS'(i);
      end
    end
    index = above_valid ? above_index : lowest_index;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pointer <= '0;
    end
    else if (advance && valid) begin
      pointer <= index + INDEX_BITS'(1);
    end
  end

endmodule
