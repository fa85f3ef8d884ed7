// Pseudo-LRU state array

module slice_plru #(
  parameter int SETS = 64,
  parameter int SET_BITS = 6,
  parameter int BITS = 7
) (
  input  logic                clk_core,
  input  logic [SET_BITS-1:0] read_set,
  output logic [BITS-1:0]     read_bits,
  input  logic                write,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [BITS-1:0]     write_bits
);

  logic [BITS-1:0] state [SETS];

  // Write one set; the array clear gives the start values
  always_ff @(posedge clk_core) begin
    if (write) begin
      state[write_set] <= write_bits;
    end
  end

  assign read_bits = state[read_set];

endmodule
