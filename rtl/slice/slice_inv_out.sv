// Invalidation output

module slice_inv_out
  import slice_pkg::*;
#(
  parameter int TRACKERS = 8
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          credit_in,
  input  tracker_view_t views [TRACKERS],

  // Tracker allocated this cycle, sent at once when nothing waits
  input  logic           alloc_valid,
  input  logic [3:0]     alloc_index,
  input  tracker_alloc_t alloc_fields,

  // Tracker whose invalidation left this cycle
  output logic          sent,
  output logic [3:0]    sent_index,

  // Port
  output logic          inv_valid,
  output logic          inv_kind,
  output logic [43:9]   inv_addr,
  output logic [15:0]   inv_sharers,
  output logic [3:0]    inv_tracker
);

  localparam int INDEX_BITS = (TRACKERS > 8) ? 4 : 3;

  logic [4:0]          credits;
  logic                available;
  logic [TRACKERS-1:0] waiting;
  logic                candidate;
  logic [3:0]          candidate_index;
  logic                direct;
  logic                kind;
  logic [43:9]         line;
  logic [15:0]         mask;

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      waiting[k] = views[k].inv_ready;
    end
  end

  slice_round_robin #(
    .REQUESTERS (TRACKERS),
    .INDEX_BITS (4)
  ) picker (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .request    (waiting),
    .advance    (sent && !direct),
    .valid      (candidate),
    .index      (candidate_index)
  );

  // Spend a credit in the cycle it arrives
  assign available = (credits != '0) || credit_in;
  assign direct = alloc_valid && alloc_fields.invalidate && !candidate;
  assign sent = available && (candidate || direct);
  assign sent_index = direct ? alloc_index : candidate_index;

  always_comb begin
    if (direct) begin
      kind = alloc_fields.inv_kind;
      line = alloc_fields.line;
      mask = alloc_fields.inv_mask;
    end
    else begin
      kind = views[candidate_index[INDEX_BITS-1:0]].inv_kind;
      line = views[candidate_index[INDEX_BITS-1:0]].line;
      mask = views[candidate_index[INDEX_BITS-1:0]].inv_mask;
    end
  end

  // Count credits
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credits <= '0;
    end
    else begin
      credits <= credits + 5'(credit_in) - 5'(sent);
    end
  end

  // Register the message
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inv_valid <= 1'b0;
      inv_kind <= 1'b0;
      inv_sharers <= '0;
      inv_tracker <= '0;
    end
    else begin
      inv_valid <= sent;
      if (sent) begin
        inv_kind <= kind;
        inv_sharers <= mask;
        inv_tracker <= sent_index;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (sent) begin
      inv_addr <= line;
    end
  end

endmodule
