// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  import anchoveta_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 300;
  localparam int MEMORY_LATENCY = 20;
  localparam int TIMEOUT_CYCLES = 5000;

  logic clk_core;
  logic clk_mem;
  logic rst_core_n;
  logic rst_mem_n;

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

  logic [19:0] scan_out;

  anchoveta_dir dut (
    .clk_core         (clk_core),
    .clk_mem          (clk_mem),
    .rst_core_n       (rst_core_n),
    .rst_mem_n        (rst_mem_n),
    .scan_en          (1'b0),
    .scan_in          (20'd0),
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

  initial begin
    clk_core = 1'b0;
    forever #0.5555 clk_core = ~clk_core;
  end

  initial begin
    clk_mem = 1'b0;
    #0.3;
    forever #0.625 clk_mem = ~clk_mem;
  end

  // Check the control outputs on every falling edge from the third cycle of reset
  int core_cycle;
  int mem_cycle;
  int unknown_count;
  bit seen_unknown [string];

  task automatic check_known(string name, logic [7:0] value, int cycle, logic valid);
    if ($isunknown(value) && !seen_unknown.exists(name)) begin
      seen_unknown[name] = 1'b1;
      $display("reset: %s unknown from cycle %0d (valid %b)", name, cycle, valid);
      unknown_count++;
    end
  endtask

  always @(negedge clk_core) begin
    core_cycle++;
    if (core_cycle >= 3) begin
      for (int link = 0; link < 2; link++) begin
        string port;
        port = $sformatf("core%0d_", link);
        check_known({port, "req_credit"}, 8'(req_credit[link]), core_cycle, 1'b1);
        check_known({port, "ack_credit"}, 8'(ack_credit[link]), core_cycle, 1'b1);
        check_known({port, "rsp_valid"}, 8'(rsp_valid[link]), core_cycle, 1'b1);
        check_known({port, "rsp_core"}, 8'(rsp_core[link]), core_cycle, rsp_valid[link]);
        check_known({port, "rsp_tag"}, 8'(rsp_tag[link]), core_cycle, rsp_valid[link]);
        check_known({port, "rsp_status"}, 8'(rsp_status[link]), core_cycle, rsp_valid[link]);
        check_known({port, "inv_valid"}, 8'(inv_valid[link]), core_cycle, 1'b1);
        check_known({port, "inv_kind"}, 8'(inv_kind[link]), core_cycle, inv_valid[link]);
        check_known({port, "inv_mask"}, inv_mask[link], core_cycle, inv_valid[link]);
      end
    end
  end

  always @(negedge clk_mem) begin
    mem_cycle++;
    if (mem_cycle >= 3) begin
      check_known("mem_req_valid", 8'(mem_req_valid), mem_cycle, 1'b1);
      check_known("mem_req_write", 8'(mem_req_write), mem_cycle, mem_req_valid);
      check_known("mem_rsp_credit", 8'(mem_rsp_credit), mem_cycle, 1'b1);
    end
  end

  // Core side: credits, requests and clean answers to invalidations
  typedef struct {
    int link;
    logic [1:0] opcode;
    logic [3:0] core;
    logic [43:0] addr;
  } request_t;

  request_t requests [$];
  int req_credits [2];
  int ack_credits [2];
  int rsp_owed [2];
  int inv_owed [2];
  bit link_open [2];
  logic [10:0] acks [2][$];
  int beats;

  always @(posedge clk_core) begin
    for (int link = 0; link < 2; link++) begin
      // Grant 8 response and invalidation credits once the link opens, then one for each flit taken
      if (req_credit[link] === 1'b1 && !link_open[link]) begin
        link_open[link] = 1'b1;
        rsp_owed[link] += 8;
        inv_owed[link] += 8;
      end
      req_credits[link] += req_credit[link] === 1'b1;
      ack_credits[link] += ack_credit[link] === 1'b1;
      rsp_owed[link] += rsp_valid[link] === 1'b1;
      inv_owed[link] += inv_valid[link] === 1'b1;
      rsp_credit[link] <= rsp_owed[link] > 0;
      inv_credit[link] <= inv_owed[link] > 0;
      rsp_owed[link] -= rsp_owed[link] > 0;
      inv_owed[link] -= inv_owed[link] > 0;

      // Count data beats and answer each invalidated core with a clean acknowledge
      if (rsp_valid[link] === 1'b1 && rsp_status[link] == RSP_DATA) begin
        beats++;
      end
      if (inv_valid[link] === 1'b1) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (inv_mask[link][bit_index]) begin
            acks[link].push_back({4'(8 * link + bit_index), inv_txn[link]});
          end
        end
        $display("reset: invalidation kind %0d for mask %h on link %0d", inv_kind[link], inv_mask[link], link);
      end

      // Send the next request and acknowledge while credits last
      req_valid[link] <= 1'b0;
      if (requests.size() != 0 && requests[0].link == link && req_credits[link] > 0) begin
        request_t request;
        request = requests.pop_front();
        req_valid[link] <= 1'b1;
        req_opcode[link] <= request.opcode;
        req_core[link] <= request.core;
        req_tag[link] <= 4'd1;
        req_addr[link] <= request.addr;
        req_credits[link]--;
      end
      ack_valid[link] <= 1'b0;
      if (acks[link].size() != 0 && ack_credits[link] > 0) begin
        {ack_core[link], ack_txn[link]} <= acks[link].pop_front();
        ack_valid[link] <= 1'b1;
        ack_credits[link]--;
      end
    end
  end

  // Memory side: credits, reads answered after a fixed latency, writes acknowledged
  typedef struct {
    int due;
    logic write;
    logic [6:0] id;
  } answer_t;

  answer_t answers [$];
  int mem_req_owed;
  int mem_rsp_credits;
  int write_beats;
  int answer_beat;
  bit memory_open;

  always @(posedge clk_mem) begin
    // Grant 8 request credits once out of reset, then one for each flit taken
    if (rst_mem_n && !memory_open) begin
      memory_open = 1'b1;
      mem_req_owed += 8;
    end
    mem_req_owed += mem_req_valid === 1'b1;
    mem_req_credit <= mem_req_owed > 0;
    mem_req_owed -= mem_req_owed > 0;
    mem_rsp_credits += mem_rsp_credit === 1'b1;

    // Queue an answer for each read and for each whole write
    if (mem_req_valid === 1'b1 && mem_req_write == 1'b0) begin
      answers.push_back('{mem_cycle + MEMORY_LATENCY, 1'b0, mem_req_id});
    end
    if (mem_req_valid === 1'b1 && mem_req_write == 1'b1) begin
      write_beats++;
      if (write_beats == 4) begin
        answers.push_back('{mem_cycle + MEMORY_LATENCY, 1'b1, mem_req_id});
        write_beats = 0;
      end
    end

    // Send the oldest answer that is due, four beats for a read
    mem_rsp_valid <= 1'b0;
    if (answers.size() != 0 && answers[0].due <= mem_cycle && mem_rsp_credits > 0) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_write <= answers[0].write;
      mem_rsp_id <= answers[0].id;
      mem_rsp_data <= {4{32'(answer_beat)}};
      mem_rsp_credits--;
      answer_beat++;
      if (answers[0].write || answer_beat == 4) begin
        void'(answers.pop_front());
        answer_beat = 0;
      end
    end
  end

  // Queue a request and wait until its answer is in
  task automatic request(int link, logic [1:0] opcode, int core, int line);
    int wanted;
    wanted = beats + 4;
    requests.push_back('{link, opcode, 4'(core), 44'(line) << 6});
    $display("reset: cycle %0d, core %0d sends opcode %0d for line %h", core_cycle, core, opcode, line);
    for (int wait_cycles = 0; beats < wanted; wait_cycles++) begin
      if (wait_cycles == TIMEOUT_CYCLES) begin
        $fatal(1, "reset: FAIL, no answer to core %0d for line %h after %0d cycles", core, line, TIMEOUT_CYCLES);
      end
      @(posedge clk_core);
    end
  endtask

  initial begin
    // Drive every input to a known value and assert both resets
    for (int link = 0; link < 2; link++) begin
      req_valid[link] = 1'b0;
      req_opcode[link] = '0;
      req_core[link] = '0;
      req_tag[link] = '0;
      req_addr[link] = '0;
      req_data[link] = '0;
      rsp_credit[link] = 1'b0;
      inv_credit[link] = 1'b0;
      ack_valid[link] = 1'b0;
      ack_core[link] = '0;
      ack_txn[link] = '0;
      ack_dirty[link] = 1'b0;
      ack_data[link] = '0;
    end
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_write = 1'b0;
    mem_rsp_id = '0;
    mem_rsp_data = '0;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    $display("reset: both resets asserted");

    // Release both resets
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_mem);
    rst_mem_n = 1'b1;
    $display("reset: both resets released at cycle %0d", core_cycle);

    // Wait for the ports to open, then stay idle
    for (int wait_cycles = 0; req_credits[0] == 0 || req_credits[1] == 0; wait_cycles++) begin
      if (wait_cycles == TIMEOUT_CYCLES) begin
        $fatal(1, "reset: FAIL, the core ports did not open");
      end
      @(posedge clk_core);
    end
    $display("reset: core ports open at cycle %0d", core_cycle);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("reset: %0d idle cycles done", IDLE_CYCLES);

    // Send misses, then requests that invalidate and recall, then a hit
    request(0, OP_READ_SHARED, 0, 38'h1000);
    request(1, OP_READ_SHARED, 8, 38'h2001);
    request(0, OP_READ_OWN, 1, 38'h3002);
    request(1, OP_READ_OWN, 9, 38'h1000);
    request(0, OP_READ_SHARED, 2, 38'h3002);
    request(0, OP_READ_SHARED, 3, 38'h2001);
    request(1, OP_READ_SHARED, 10, 38'h2001);
    repeat (50) @(posedge clk_core);
    $display("reset: %0d data beats answered", beats);

    // Fail on any control output that was unknown
    if (unknown_count != 0) begin
      $fatal(1, "reset: FAIL, %0d control outputs were unknown after reset", unknown_count);
    end
    $display("reset: PASS, no control output unknown from the third cycle of reset on");
    $finish;
  end

endmodule
