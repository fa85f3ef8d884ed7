// Reset control

module reset_control (
  input  logic clk_core,
  input  logic clk_mem,
  input  logic rst_core_n,
  input  logic rst_mem_n,
  input  logic slices_ready,
  input  logic draining,
  output logic core_reset_n,
  output logic mem_reset_n,
  output logic bridge_reset_n,
  output logic core_open
);

  logic       draining_core;
  logic [2:0] settle;

  // Synchronize the resets
  sync_2ff u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_reset_n)
  );

  sync_2ff u_mem_reset (
    .clk   (clk_mem),
    .rst_n (rst_mem_n),
    .d     (1'b1),
    .q     (mem_reset_n)
  );

  sync_2ff u_bridge_reset (
    .clk   (clk_core),
    .rst_n (rst_mem_n),
    .d     (1'b1),
    .q     (bridge_reset_n)
  );

  // Bring the drain flag over
  sync_2ff u_draining (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (draining),
    .q     (draining_core)
  );

  // Open the core ports once the arrays are clear and the drain is over. The
  // drain flag is ignored for the first eight cycles, which is longer than the
  // memory side takes to see the reset and raise it.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      settle <= '0;
      core_open <= 1'b0;
    end else begin
      if (settle != 3'd7) begin
        settle <= settle + 1'b1;
      end
      core_open <= settle == 3'd7 && slices_ready && !draining_core;
    end
  end

endmodule
