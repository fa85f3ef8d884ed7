// Cluster top-level testbench

`timescale 1ns / 1ps

module anchoveta_dir_tb;

  import anchoveta_pkg::*;
  import anchoveta_model_pkg::*;
  import anchoveta_tb_pkg::*;

  // Clocks and resets
  real core_period_ns;
  real mem_period_ns;
  logic clk_core;
  logic clk_mem;
  logic rst_core_n;
  logic rst_mem_n;

  // Scan held off
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Core links, index is the link
  logic req_valid [2];
  logic [1:0] req_opcode [2];
  logic [3:0] req_core [2];
  logic [3:0] req_tag [2];
  logic [43:0] req_addr [2];
  logic [127:0] req_data [2];
  logic req_credit [2];
  logic rsp_valid [2];
  logic [3:0] rsp_core [2];
  logic [3:0] rsp_tag [2];
  logic [1:0] rsp_beat [2];
  logic [1:0] rsp_status [2];
  logic [127:0] rsp_data [2];
  logic rsp_credit [2];
  logic inv_valid [2];
  logic inv_kind [2];
  logic [37:0] inv_line [2];
  logic [7:0] inv_mask [2];
  logic [6:0] inv_txn [2];
  logic inv_credit [2];
  logic ack_valid [2];
  logic [3:0] ack_core [2];
  logic [6:0] ack_txn [2];
  logic ack_dirty [2];
  logic [127:0] ack_data [2];
  logic ack_credit [2];

  // Memory link
  logic mem_req_valid;
  logic mem_req_write;
  logic [6:0] mem_req_id;
  logic [37:0] mem_req_line;
  logic [127:0] mem_req_data;
  logic mem_req_credit;
  logic mem_rsp_valid;
  logic mem_rsp_write;
  logic [6:0] mem_rsp_id;
  logic [127:0] mem_rsp_data;
  logic mem_rsp_credit;

  anchoveta_dir dut (
    .clk_core         (clk_core),
    .clk_mem          (clk_mem),
    .rst_core_n       (rst_core_n),
    .rst_mem_n        (rst_mem_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .core0_req_valid  (req_valid[0]),
    .core0_req_opcode (req_opcode[0]),
    .core0_req_core   (req_core[0]),
    .core0_req_tag    (req_tag[0]),
    .core0_req_addr   (req_addr[0]),
    .core0_req_data   (req_data[0]),
    .core0_req_credit (req_credit[0]),
    .core0_rsp_valid  (rsp_valid[0]),
    .core0_rsp_core   (rsp_core[0]),
    .core0_rsp_tag    (rsp_tag[0]),
    .core0_rsp_beat   (rsp_beat[0]),
    .core0_rsp_status (rsp_status[0]),
    .core0_rsp_data   (rsp_data[0]),
    .core0_rsp_credit (rsp_credit[0]),
    .core0_inv_valid  (inv_valid[0]),
    .core0_inv_kind   (inv_kind[0]),
    .core0_inv_line   (inv_line[0]),
    .core0_inv_mask   (inv_mask[0]),
    .core0_inv_txn    (inv_txn[0]),
    .core0_inv_credit (inv_credit[0]),
    .core0_ack_valid  (ack_valid[0]),
    .core0_ack_core   (ack_core[0]),
    .core0_ack_txn    (ack_txn[0]),
    .core0_ack_dirty  (ack_dirty[0]),
    .core0_ack_data   (ack_data[0]),
    .core0_ack_credit (ack_credit[0]),
    .core1_req_valid  (req_valid[1]),
    .core1_req_opcode (req_opcode[1]),
    .core1_req_core   (req_core[1]),
    .core1_req_tag    (req_tag[1]),
    .core1_req_addr   (req_addr[1]),
    .core1_req_data   (req_data[1]),
    .core1_req_credit (req_credit[1]),
    .core1_rsp_valid  (rsp_valid[1]),
    .core1_rsp_core   (rsp_core[1]),
    .core1_rsp_tag    (rsp_tag[1]),
    .core1_rsp_beat   (rsp_beat[1]),
    .core1_rsp_status (rsp_status[1]),
    .core1_rsp_data   (rsp_data[1]),
    .core1_rsp_credit (rsp_credit[1]),
    .core1_inv_valid  (inv_valid[1]),
    .core1_inv_kind   (inv_kind[1]),
    .core1_inv_line   (inv_line[1]),
    .core1_inv_mask   (inv_mask[1]),
    .core1_inv_txn    (inv_txn[1]),
    .core1_inv_credit (inv_credit[1]),
    .core1_ack_valid  (ack_valid[1]),
    .core1_ack_core   (ack_core[1]),
    .core1_ack_txn    (ack_txn[1]),
    .core1_ack_dirty  (ack_dirty[1]),
    .core1_ack_data   (ack_data[1]),
    .core1_ack_credit (ack_credit[1]),
    .mem_req_valid    (mem_req_valid),
    .mem_req_write    (mem_req_write),
    .mem_req_id       (mem_req_id),
    .mem_req_line     (mem_req_line),
    .mem_req_data     (mem_req_data),
    .mem_req_credit   (mem_req_credit),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_write    (mem_rsp_write),
    .mem_rsp_id       (mem_rsp_id),
    .mem_rsp_data     (mem_rsp_data),
    .mem_rsp_credit   (mem_rsp_credit)
  );

  // Reference model and agents
  cluster_model model;
  random_source random;
  core_agents cores;
  memory_agent memory;
  string test_name;
  int seed;
  bit trace;

  // Core-side credit state, per link
  int req_credits [2];
  int ack_credits [2];
  int rsp_held [2];
  int rsp_owed [2];
  int inv_held [2];
  int inv_owed [2];
  int rsp_depth;
  int inv_depth;
  int rsp_credit_percent;
  int inv_credit_percent;
  bit rsp_hold [2];
  int blocked_rounds;

  // Array clear after rst_core_n rises, from the specification's reset sequence
  localparam int CLEAR_START_CYCLES = 2;
  localparam int CLEAR_CYCLES = 256;

  // Reset and port state
  longint cycle;
  longint mem_cycle;
  int core_reset_cycles;
  int mem_reset_cycles;
  bit ports_closed;
  longint ports_open_cycle;
  longint core_release_cycle;
  bit link_closed [2];
  longint link_open_cycle [2];
  longint last_invalidation;
  longint request_timeout;
  bit timed_out;

  // Throughput window
  bit window_on;
  longint window_beats [2];
  longint window_cycles;

  initial begin
    core_period_ns = 1.111;
    mem_period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start clk_mem at a phase that the seed picks
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    clk_mem = 1'b0;
    #(0.05 + 0.1 * real'(phase_seed % 11));
    forever #(mem_period_ns / 2.0) clk_mem = ~clk_mem;
  end

  // Core-domain agents
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    model.now = cycle - 1;

    if (!rst_core_n) begin
      core_reset_cycles++;
      check_core_ports_closed();
      drive_core_idle();
    end

    else begin
      core_reset_cycles = 0;

      // Sample the cycle that just ended
      for (int link = 0; link < 2; link++)
        monitor_link(link);

      // Drive the next cycle
      model.now = cycle;
      for (int link = 0; link < 2; link++)
        drive_link(link);

      if (cycle % 256 == 0)
        check_timeouts();
    end
  end

  // Every output of a core port stays quiet while its domain is in reset
  task automatic check_core_ports_closed();
    if (core_reset_cycles < 3)
      return;
    for (int link = 0; link < 2; link++)
      if (req_credit[link] !== 1'b0 || ack_credit[link] !== 1'b0 || rsp_valid[link] !== 1'b0
          || inv_valid[link] !== 1'b0)
        model.fail($sformatf("link %0d port active during core-domain reset", link));
  endtask

  task automatic drive_core_idle();
    for (int link = 0; link < 2; link++) begin
      req_valid[link] <= 1'b0;
      req_opcode[link] <= '0;
      req_core[link] <= '0;
      req_tag[link] <= '0;
      req_addr[link] <= '0;
      req_data[link] <= '0;
      ack_valid[link] <= 1'b0;
      ack_core[link] <= '0;
      ack_txn[link] <= '0;
      ack_dirty[link] <= 1'b0;
      ack_data[link] <= '0;
      rsp_credit[link] <= 1'b0;
      inv_credit[link] <= 1'b0;
    end
  endtask

  task automatic monitor_link(int link);
    // Count credits that the cluster returns
    if (req_credit[link]) begin
      open_ports();
      if (link_closed[link]) begin
        link_closed[link] = 0;
        link_open_cycle[link] = model.now;
        rsp_owed[link] = rsp_depth;
        inv_owed[link] = inv_depth;
      end
      req_credits[link]++;
      if (req_credits[link] > LINK_REQ_DEPTH)
        model.fail($sformatf("link %0d request credits exceed %0d", link, LINK_REQ_DEPTH));
    end
    if (ack_credit[link]) begin
      open_ports();
      ack_credits[link]++;
      if (ack_credits[link] > LINK_ACK_DEPTH)
        model.fail($sformatf("link %0d acknowledge credits exceed %0d", link, LINK_ACK_DEPTH));
    end

    // Invalidations before responses, so that one overtaking a fill in the same cycle counts as first
    if (inv_valid[link] && trace)
      $display("[%0d] link %0d invalidation kind %0d line %h mask %h txn %h", model.now, link, inv_kind[link],
               inv_line[link], inv_mask[link], inv_txn[link]);
    if (rsp_valid[link] && trace)
      $display("[%0d] link %0d response core %0d tag %0d beat %0d status %0d", model.now, link, rsp_core[link],
               rsp_tag[link], rsp_beat[link], rsp_status[link]);
    if (inv_valid[link]) begin
      if (inv_held[link] == 0)
        model.fail($sformatf("link %0d invalidation without a credit", link));
      else
        inv_held[link]--;
      inv_owed[link]++;
      last_invalidation = model.now;
      cores.on_invalidation(link, inv_kind[link], inv_line[link], inv_mask[link], inv_txn[link]);
    end

    if (rsp_valid[link]) begin
      if (rsp_held[link] == 0)
        model.fail($sformatf("link %0d response without a credit", link));
      else
        rsp_held[link]--;
      rsp_owed[link]++;
      if (window_on && rsp_status[link] == RSP_DATA)
        window_beats[link]++;
      cores.on_response(link, int'(rsp_core[link]), int'(rsp_tag[link]), int'(rsp_beat[link]),
                        int'(rsp_status[link]), rsp_data[link]);
    end

    // Credits driven in that cycle can be spent from the next one
    if (rsp_credit[link])
      rsp_held[link]++;
    if (inv_credit[link])
      inv_held[link]++;
    if (rsp_held[link] > 16 || inv_held[link] > 16)
      model.fail($sformatf("testbench granted link %0d more than 16 credits", link));
    if (link == 0 && window_on)
      window_cycles++;
  endtask

  task automatic drive_link(int link);
    req_flit_t request;
    ack_flit_t ack;

    // Request flit
    if (req_credits[link] > 0 && cores.next_request(link, request)) begin
      req_credits[link]--;
      if (trace)
        $display("[%0d] link %0d request opcode %0d core %0d tag %0d line %h", model.now, link, request.opcode,
                 request.core, request.tag, request.addr[43:6]);
      req_valid[link] <= 1'b1;
      req_opcode[link] <= request.opcode;
      req_core[link] <= request.core;
      req_tag[link] <= request.tag;
      req_addr[link] <= request.addr;
      req_data[link] <= request.data;
    end
    else begin
      req_valid[link] <= 1'b0;
      req_opcode[link] <= '0;
      req_data[link] <= '0;
    end

    // Acknowledge flit
    if (ack_credits[link] > 0 && cores.next_ack(link, ack)) begin
      ack_credits[link]--;
      if (trace)
        $display("[%0d] link %0d acknowledge core %0d txn %h dirty %0d", model.now, link, ack.core, ack.txn, ack.dirty);
      ack_valid[link] <= 1'b1;
      ack_core[link] <= ack.core;
      ack_txn[link] <= ack.txn;
      ack_dirty[link] <= ack.dirty;
      ack_data[link] <= ack.data;
    end
    else begin
      ack_valid[link] <= 1'b0;
      ack_data[link] <= '0;
    end

    // Grant or return response and invalidation credits
    if (rsp_owed[link] > 0 && !rsp_hold[link] && random.chance(rsp_credit_percent)) begin
      rsp_owed[link]--;
      rsp_credit[link] <= 1'b1;
    end
    else begin
      rsp_credit[link] <= 1'b0;
    end
    if (inv_owed[link] > 0 && random.chance(inv_credit_percent)) begin
      inv_owed[link]--;
      inv_credit[link] <= 1'b1;
    end
    else begin
      inv_credit[link] <= 1'b0;
    end
  endtask

  // The first credit after a core-domain reset marks the end of the drain. It
  // comes no earlier than the end of the array clear, which starts two cycles
  // after rst_core_n rises and takes 256 cycles.
  task automatic open_ports();
    if (!ports_closed)
      return;
    ports_closed = 0;
    ports_open_cycle = model.now;
    if (model.now - core_release_cycle < CLEAR_START_CYCLES + CLEAR_CYCLES)
      model.fail($sformatf("first credit %0d cycles after rst_core_n rose, before the array clear ends at %0d",
                           model.now - core_release_cycle, CLEAR_START_CYCLES + CLEAR_CYCLES));
    model.ports_open();
    $display("[%0d] core ports open", model.now);
  endtask

  task automatic check_timeouts();
    request_record request;
    for (int c = 0; c < 16; c++)
      for (int t = 0; t < 16; t++) begin
        request = model.outstanding[c][t];
        if (request != null && model.now - request.cycle > request_timeout && !timed_out) begin
          timed_out = 1;
          $display("ERROR cycle %0d: core %0d tag %0d request for line %h unanswered since cycle %0d",
                   model.now, c, t, request.line, request.cycle);
          $display("memory link: %0d answers pending, %0d request credits, %0d response credits held by the fabric",
                   memory.jobs.size(), memory.cluster_credits, memory.response_credits);
          $display("BENCH FAIL");
          $finish;
        end
      end
  endtask

  // Cycle in which rst_core_n rose, counted as the port monitors count
  always @(posedge rst_core_n)
    core_release_cycle = cycle;

  // Core-domain reset state, asserted asynchronously
  always @(negedge rst_core_n) begin
    if (model != null) begin
      $display("[%0d] core-domain reset asserted", cycle);
      cores.reset();
      model.core_reset();
      for (int link = 0; link < 2; link++) begin
        req_credits[link] = 0;
        ack_credits[link] = 0;
        rsp_held[link] = 0;
        inv_held[link] = 0;
        rsp_owed[link] = 0;
        inv_owed[link] = 0;
        link_closed[link] = 1;
      end
      ports_closed = 1;
      window_on = 0;
    end
  end

  // Memory fabric
  always @(posedge clk_mem) begin
    logic write;
    logic [6:0] id;
    logic [127:0] data;
    mem_cycle = mem_cycle + 1;
    memory.now = mem_cycle;
    model.now = cycle;

    if (!rst_mem_n) begin
      mem_reset_cycles++;
      if (mem_reset_cycles >= 3 && (mem_req_valid !== 1'b0 || mem_rsp_credit !== 1'b0))
        model.fail("memory port active during memory-domain reset");
      mem_req_credit <= 1'b0;
      mem_rsp_valid <= 1'b0;
      mem_rsp_write <= 1'b0;
      mem_rsp_id <= '0;
      mem_rsp_data <= '0;
    end

    else begin
      mem_reset_cycles = 0;

      // Sample requests and credits
      if (mem_req_valid && trace)
        $display("[%0d] memory request write %0d id %h line %h beat %0d version %0d", cycle, mem_req_write, mem_req_id,
                 mem_req_line, word_beat(mem_req_data), word_version(mem_req_data));
      if (mem_req_valid)
        memory.on_request(mem_req_write, mem_req_id, mem_req_line, mem_req_data);
      if (mem_rsp_credit) begin
        memory.response_credits++;
        if (memory.response_credits > MEM_RSP_DEPTH)
          model.fail($sformatf("memory response credits exceed %0d", MEM_RSP_DEPTH));
      end
      if (mem_req_credit)
        memory.cluster_credits++;

      // Grant request credits and send responses
      if (memory.credits_owed > 0 && memory.credit_open() && random.chance(memory.credit_percent)) begin
        memory.credits_owed--;
        memory.credit_granted();
        mem_req_credit <= 1'b1;
      end
      else begin
        mem_req_credit <= 1'b0;
      end
      if (memory.next_response(write, id, data)) begin
        if (trace)
          $display("[%0d] memory response write %0d id %h", cycle, write, id);
        mem_rsp_valid <= 1'b1;
        mem_rsp_write <= write;
        mem_rsp_id <= id;
        mem_rsp_data <= data;
      end
      else begin
        mem_rsp_valid <= 1'b0;
        mem_rsp_write <= 1'b0;
        mem_rsp_data <= '0;
      end
    end
  end

  always @(negedge rst_mem_n) begin
    if (memory != null) begin
      $display("[%0d] memory-domain reset asserted", cycle);
      memory.reset();
    end
  end

  // Test helpers
  `include "tb_helpers.svh"

  // Directed cases
  `include "dr1_recall_writeback.svh"
  `include "dr1_nc_writeback_clear.svh"
  `include "dr2_recall_before_fill.svh"
  `include "dr2_dropped_shared.svh"
  `include "dr3_out_of_order.svh"
  `include "dr4_victim_held.svh"
  `include "dr5_trackers_full.svh"
  `include "dr5_same_line.svh"
  `include "dr6_resize_down.svh"
  `include "dr6_resize_up.svh"
  `include "dr7_dirty_victim.svh"
  `include "dr8_double_reset.svh"
  `include "dr9_same_set.svh"
  `include "dr13_range_purge.svh"
  `include "dr14_upgrade_recall.svh"
  `include "dr15_inv_before_fill.svh"
  `include "dr16_clean_owned.svh"
  `include "dr17_write_in_flight.svh"
  `include "dr18_first_cycle.svh"
  `include "cache_replacement_order.svh"
  `include "cache_replacement_second_pass.svh"
  `include "directory_replacement_order.svh"
  `include "dirty_victim_trackers.svh"
  `include "memory_merge_round_robin.svh"
  `include "range_owner_on_link1.svh"
  `include "private_reads_during_resize.svh"
  `include "directory_size_after_reset.svh"
  `include "partial_read_restart.svh"
  `include "range_purge_queued_read.svh"
  `include "second_read_for_ownership.svh"
  `include "resize_holds_queued_read.svh"
  `include "link_heads_alternate.svh"

  // Counterexamples of the protocol models
  `include "recall_crosses_writeback.svh"
  `include "recall_before_ownership_fill.svh"
  `include "shared_invalidation_during_upgrade.svh"
  `include "shared_invalidation_before_fill.svh"
  `include "clean_owned_line_written_back.svh"
  `include "request_waits_for_writeback.svh"
  `include "victim_skips_held_way.svh"
  `include "range_over_owned_line.svh"
  `include "request_behind_range_write.svh"
  `include "range_waits_for_victim.svh"
  `include "walk_waits_for_last_invalidation.svh"
  `include "resize_with_traffic.svh"
  `include "same_set_spacing.svh"
  `include "miss_behind_held_line.svh"

  // Runs
  `include "tb_runs.svh"

  initial begin
    seed = 1;
    test_name = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    model = new();
    random = new(seed * 7919 + test_name.len());
    cores = new(model, random);
    memory = new(model, random);

    cycle = 0;
    mem_cycle = 0;
    core_reset_cycles = 0;
    mem_reset_cycles = 0;
    ports_closed = 1;
    ports_open_cycle = 0;
    core_release_cycle = 0;
    last_invalidation = 0;
    request_timeout = 20000;
    timed_out = 0;
    blocked_rounds = 0;
    window_on = 0;
    window_cycles = 0;
    rsp_depth = 16;
    inv_depth = 8;
    rsp_credit_percent = 100;
    inv_credit_percent = 100;
    for (int link = 0; link < 2; link++) begin
      req_credits[link] = 0;
      ack_credits[link] = 0;
      rsp_held[link] = 0;
      inv_held[link] = 0;
      rsp_owed[link] = 0;
      inv_owed[link] = 0;
      window_beats[link] = 0;
      link_closed[link] = 1;
      link_open_cycle[link] = 0;
      rsp_hold[link] = 0;
    end

    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    drive_core_idle();
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_write = 1'b0;
    mem_rsp_id = '0;
    mem_rsp_data = '0;

    $display("test %s seed %0d clk_core %0.3f ns clk_mem %0.3f ns", test_name, seed, core_period_ns, mem_period_ns);
    run_test();
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run still going after %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
