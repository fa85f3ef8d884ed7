// Memory request merge stage

module memory_chain_stage #(
  parameter int FLIT_BITS = 173,
  parameter int WRITE_BIT = 172,
  parameter int BEAT_LOW = 128
) (
  input  logic                      clk_core,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // Sources: north slice, south slice, upstream stage
  input  logic [2:0]                source_valid,
  input  logic [2:0][FLIT_BITS-1:0] source_flit,
  output logic [2:0]                source_take,

  // Stage register
  output logic                      out_valid,
  output logic [FLIT_BITS-1:0]      out_flit,
  input  logic                      out_take
);

  logic                 locked;
  logic [1:0]           lock_source;
  logic [2:0]           request;
  logic [2:0]           grant;
  logic [1:0]           grant_index;
  logic                 take;
  logic [FLIT_BITS-1:0] chosen;
  logic [1:0]           chosen_beat;
  logic                 stage_clock;

  // Keep a write packet together
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      request[source] = source_valid[source] && (!locked || lock_source == 2'(source));
    end
  end

  round_robin_arbiter #(
    .N (3)
  ) u_arbiter (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .request     (request),
    .advance     (take && !locked),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign take = (!out_valid || out_take) && |request;
  assign source_take = take ? grant : '0;
  assign chosen = source_flit[grant_index];
  assign chosen_beat = chosen[BEAT_LOW+1:BEAT_LOW];

  // Lock on the first beat of a write and release on its last. A stray beat
  // left over from a memory reset passes alone.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      locked <= 1'b0;
    end else if (take) begin
      locked <= chosen[WRITE_BIT] && chosen_beat != 2'd3 && (locked || chosen_beat == 2'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      lock_source <= grant_index;
    end
  end

  // Load the stage register
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    out_flit <= chosen;
  end

endmodule
