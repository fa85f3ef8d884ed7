// Range table

module range_table
  import anchoveta_pkg::*;
(
  input  logic             clk_core,
  input  logic             reset_n,
  input  logic             scan_en,

  // Entry write
  input  logic             write_enable,
  input  logic [2:0]       write_index,
  input  logic             write_valid,
  input  logic [3:0]       write_owner,
  input  logic [37:0]      write_start,
  input  logic [37:0]      write_end,

  // Lookup ports, one per link
  input  logic [1:0][37:0] lookup_line,
  input  logic [1:0][3:0]  lookup_core,
  output logic [1:0]       lookup_hit
);

  logic [RANGES-1:0]      entry_valid;
  logic [RANGES-1:0]      entry_clock;
  logic [RANGES-1:0][3:0]  entry_owner;
  logic [RANGES-1:0][37:0] entry_start;
  logic [RANGES-1:0][37:0] entry_end;
  logic [1:0][RANGES-1:0] entry_match;

  // Update the valid bits
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else if (write_enable) begin
      entry_valid[write_index] <= write_valid;
    end
  end

  // Store the entry fields on gated clocks
  for (genvar entry = 0; entry < RANGES; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_enable && write_index == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [3:0]  owner;
    logic [37:0] first_line;
    logic [37:0] last_line;

    always_ff @(posedge entry_clock[entry]) begin
      owner <= write_owner;
      first_line <= write_start;
      last_line <= write_end;
    end

    assign entry_owner[entry] = owner;
    assign entry_start[entry] = first_line;
    assign entry_end[entry] = last_line;
  end

  // Compare every entry on both ports
  always_comb begin
    for (int link = 0; link < 2; link++) begin
      for (int entry = 0; entry < RANGES; entry++) begin
        entry_match[link][entry] = entry_valid[entry]
                                && entry_owner[entry] == lookup_core[link]
                                && lookup_line[link] >= entry_start[entry]
                                && lookup_line[link] <= entry_end[entry];
      end
    end
  end

  assign lookup_hit[0] = |entry_match[0];
  assign lookup_hit[1] = |entry_match[1];

endmodule
