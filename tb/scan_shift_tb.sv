// Scan shift testbench

`timescale 1ns / 1ps

`ifdef SCAN_TOP
// Slice stand-in for the top's netlist
// Chain k of slice s is 2s + k + 1 plain flops long, so each top chain shows
// by its length which slice and slice chain it passes through.
module dir_slice (
`include "dir_slice_ports.svh"
);

  logic [15:0] chain0;
  logic [15:0] chain1;

  always @(posedge clk_core) begin
    chain0 <= {chain0[14:0], scan_in[0]};
    chain1 <= {chain1[14:0], scan_in[1]};
  end

  assign scan_out[0] = chain0[2 * slice_id];
  assign scan_out[1] = chain1[2 * slice_id + 1];

endmodule
`endif

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN = 256;
  localparam real PERIOD_NS = 10.0;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Netlist, other inputs left open
`ifdef SCAN_TOP
  anchoveta_dir dut (
    .clk_core   (clk),
    .clk_mem    (clk),
    .rst_core_n (1'b1),
    .rst_mem_n  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  dir_slice dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Expected chains, from the layout
  int cells [CHAINS];
  int inverted [CHAINS];
  int slice [CHAINS];
  int slice_chain [CHAINS];
  int expected [CHAINS];

  // Bits in and out, by shift cycle
  bit sent [CHAINS][];
  logic seen [CHAINS][];

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    string path;
    int file;
    int chain;
    int longest;
    int cycles;
    int failures;

    // Read the chains that the layout holds
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", path);
    end
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(file, "%d %d %d %d %d", chain, cells[row], inverted[row], slice[row], slice_chain[row]) != 5
          || chain != row) begin
        $fatal(1, "scan: %s has no row for chain %0d", path, row);
      end
    end
    $fclose(file);

    // Add the stand-in's length where a chain passes a slice
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = cells[c] + (slice[c] >= 0 ? 2 * slice[c] + slice_chain[c] + 1 : 0);
      longest = expected[c] > longest ? expected[c] : longest;
    end
    cycles = longest + PATTERN + 8;
    $display("scan: %0d chains, the longest %0d cells, %0d shift cycles at %0.0f ns", CHAINS, longest, cycles, PERIOD_NS);

    // Draw a random bit stream for each chain
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[cycles];
      seen[c] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        sent[c][t] = $urandom_range(1);
      end
    end

    // Shift with inputs set on the falling edge and outputs read before the next one
    // The inputs stay unknown until the first falling edge, so that the rising
    // edge before it shifts in nothing that could pass for a pattern bit.
    scan_en = 1'b1;
    scan_in = 'x;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (t > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          seen[c][t - 1] = scan_out[c];
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = sent[c][t];
      end
      if (t % 1000 == 0) begin
        $display("scan: cycle %0d of %0d", t, cycles);
      end
    end
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      seen[c][cycles - 1] = scan_out[c];
    end

    // Measure each chain from its first known output, then compare every later bit
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int flip;
      int wrong;
      length = 0;
      for (int t = 0; t < cycles && length == 0; t++) begin
        if (!$isunknown(seen[c][t])) begin
          length = t + 1;
        end
      end
      if (length == 0) begin
        $error("scan: chain %0d never shows a known bit", c);
        failures++;
        continue;
      end
      flip = seen[c][length - 1] ^ sent[c][0];
      wrong = 0;
      for (int t = length - 1; t < cycles; t++) begin
        if (seen[c][t] !== (sent[c][t - length + 1] ^ flip)) begin
          wrong++;
        end
      end
      $display("scan: chain %0d, length %0d%s, %0d of %0d bits intact (layout: %0d cells%s%s)", c, length,
               flip ? " inverted" : "", cycles - length + 1 - wrong, cycles - length + 1, cells[c],
               slice[c] >= 0 ? $sformatf(" and slice %0d chain %0d", slice[c], slice_chain[c]) : "",
               inverted[c] ? ", inverted" : "");
      if (length != expected[c] || flip != inverted[c] || wrong != 0) begin
        $error("scan: chain %0d does not match the layout", c);
        failures++;
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
