// Round-robin arbiter

module round_robin_arbiter #(
  parameter int N = 8,
  parameter int INDEX_BITS = $clog2(N)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [N-1:0]          request,
  input  logic                  advance,
  output logic [N-1:0]          grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [INDEX_BITS-1:0] first;

  // Search from the first requester after the last grant
  always_comb begin
    logic [INDEX_BITS-1:0] candidate;
    grant = '0;
    grant_index = '0;
    for (int offset = N - 1; offset >= 0; offset--) begin
      candidate = INDEX_BITS'((int'(first) + offset) % N);
      if (request[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        grant_index = INDEX_BITS'(candidate);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first <= '0;
    end else if (advance) begin
      first <= (int'(grant_index) == N - 1) ? '0 : grant_index + 1'b1;
    end
  end

endmodule
