// Testbench helpers

  // Line from its slice, its directory set at 1,024 entries (address bits 16:9) and the bits above
  function automatic line_t make_line(int slice, int set, int upper);
    return {27'(upper), 8'(set), 3'(slice)};
  endfunction

  function automatic line_t fresh_line(int slice, int set);
    return make_line(slice, set, 27'(random.next()) | 27'h400000);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic stop(string reason);
    $display("ERROR cycle %0d: %s", cycle, reason);
    $display("memory link: %0d answers pending, %0d request credits, %0d response credits held by the fabric",
             memory.jobs.size(), memory.cluster_credits, memory.response_credits);
    $display("%0d core requests outstanding", model.outstanding_count());
    $display("BENCH FAIL");
    $finish;
  endtask

  // Resets
  task automatic release_core_reset();
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
  endtask

  task automatic wait_ports_open(int limit = 5000);
    int waited;
    waited = 0;
    while (ports_closed) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        stop("core ports still closed after reset");
    end
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    wait_cycles(8);
    @(posedge clk_mem);
    #0.2;
    rst_mem_n = 1'b1;
    release_core_reset();
    wait_ports_open();
    $display("[%0d] out of reset", cycle);
  endtask

  task automatic core_reset_pulse(int length);
    #0.3;
    rst_core_n = 1'b0;
    wait_cycles(length);
    release_core_reset();
    $display("[%0d] core-domain reset released", cycle);
  endtask

  task automatic mem_reset_pulse(int length);
    #0.1;
    rst_mem_n = 1'b0;
    repeat (length) @(posedge clk_mem);
    #0.2;
    rst_mem_n = 1'b1;
    $display("[%0d] memory-domain reset released", cycle);
  endtask

  // Requests from tests
  function automatic intent request_at(int core, kind_t kind, line_t line, longint at_cycle);
    intent item;
    item = new(core, kind, line);
    item.not_before = at_cycle;
    cores.directed[core / 8].push_back(item);
    return item;
  endfunction

  function automatic intent request(int core, kind_t kind, line_t line);
    return request_at(core, kind, line, 0);
  endfunction

  task automatic wait_done(intent item, int limit = 20000);
    int waited;
    waited = 0;
    while (!item.done) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        stop($sformatf("core %0d request for line %h not answered after %0d cycles", item.core, item.line, limit));
    end
  endtask

  task automatic wait_all(intent items[$], int limit = 20000);
    foreach (items[i])
      wait_done(items[i], limit);
  endtask

  task automatic access(int core, kind_t kind, line_t line);
    intent item;
    item = request(core, kind, line);
    wait_done(item);
  endtask

  // Drop a shared copy without telling the cluster
  function automatic void drop_silently(int core, line_t line);
    line_record record;
    record = model.get(line);
    if (record.hold[core] == HOLD_SHARED)
      record.hold[core] = HOLD_NONE;
  endfunction

  function automatic hold_t holding(int core, line_t line);
    return model.get(line).hold[core];
  endfunction

  // Take a line into a core's cache as the owner, with a new value
  task automatic own_line(int core, line_t line);
    line_record record;
    record = model.get(line);
    if (record.hold[core] != HOLD_OWNED)
      access(core, KIND_READ_OWN, line);
    if (holding(core, line) == HOLD_OWNED)
      void'(model.store(core, line));
  endtask

  // Hold a link's response credits until the cluster has spent its own, so that its responses wait
  task automatic block_responses(int link, ref intent items[$]);
    int core;
    rsp_hold[link] = 1;
    for (int i = 0; rsp_held[link] > 0 && i < 32; i++) begin
      core = link * 8 + 5 + i % 3;
      items.push_back(request(core, KIND_READ_SHARED, make_line(i % 4, 8'hF0, 4000 + 32 * blocked_rounds + i)));
      wait_cycles(12);
    end
    blocked_rounds++;
    if (rsp_held[link] > 0)
      model.fail($sformatf("link %0d still holds %0d response credits", link, rsp_held[link]));
  endtask

  // Configuration packets
  function automatic intent configure_async(int core, logic [127:0] word);
    intent item;
    item = new(core, KIND_CONFIG, '0);
    item.config_word = word;
    cores.directed[core / 8].push_back(item);
    return item;
  endfunction

  function automatic intent configure_at(int core, logic [127:0] word, longint at_cycle);
    intent item;
    item = configure_async(core, word);
    item.not_before = at_cycle;
    return item;
  endfunction

  task automatic configure(int core, logic [127:0] word);
    intent item;
    item = configure_async(core, word);
    wait_done(item);
  endtask

  // Stop new traffic on lines, and wait for their requests to finish
  task automatic fence(line_t first, line_t last);
    bit busy;
    int waited;
    cores.fence_first.push_back(first);
    cores.fence_last.push_back(last);
    waited = 0;
    do begin
      @(posedge clk_core);
      busy = 0;
      foreach (model.lines[line])
        if (line >= first && line <= last && model.lines[line].busy())
          busy = 1;
      waited++;
      if (waited > 20000)
        stop("lines inside a fence stay busy");
    end while (busy);
  endtask

  function automatic void unfence();
    cores.fence_first.delete();
    cores.fence_last.delete();
  endfunction

  // Write back every private line of a range owner
  task automatic retire_range(int owner);
    intent items[$];
    cores.range_pool[owner].delete();
    wait_cycles(2);
    foreach (model.lines[line]) begin
      while (model.lines[line].pending[owner])
        @(posedge clk_core);
    end
    foreach (model.lines[line])
      if (model.lines[line].hold[owner] == HOLD_PRIVATE)
        items.push_back(request(owner, KIND_WRITEBACK, line));
    wait_all(items);
  endtask

  // Let traffic end and every answer come back
  task automatic drain(int limit = 30000);
    int waited;
    int quiet;
    cores.traffic_on = 0;
    waited = 0;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk_core);
      waited++;
      if (cores.idle() && memory.idle() && model.now - last_invalidation > 16 && !ports_closed)
        quiet++;
      else
        quiet = 0;
      if (waited > limit)
        stop($sformatf("traffic does not drain: %0d requests outstanding", model.outstanding_count()));
    end

    // Every credit comes home once the cluster is idle
    for (int link = 0; link < 2; link++)
      if (req_credits[link] != LINK_REQ_DEPTH || ack_credits[link] != LINK_ACK_DEPTH)
        model.fail($sformatf("idle link %0d holds %0d request and %0d acknowledge credits",
                             link, req_credits[link], ack_credits[link]));
    if (rst_mem_n && memory.response_credits != MEM_RSP_DEPTH)
      model.fail($sformatf("idle memory link holds %0d response credits", memory.response_credits));
  endtask

  // Read every line known to the model once, from a core that holds no write permission for it
  task automatic readback(int limit = 400);
    intent items[$];
    int count;
    int reader;
    line_record record;
    count = 0;
    foreach (model.lines[line]) begin
      if (count >= limit)
        break;
      if (model.in_any_range(line))
        continue;
      record = model.lines[line];
      reader = -1;
      for (int k = 0; k < 16; k++) begin
        int core;
        core = (count + k) % 16;
        if (record.hold[core] == HOLD_NONE || record.hold[core] == HOLD_SHARED) begin
          reader = core;
          break;
        end
      end
      if (reader < 0)
        continue;
      drop_silently(reader, line);
      items.push_back(request(reader, KIND_READ_SHARED, line));
      count++;
    end
    wait_all(items, 40000);
    $display("[%0d] read back %0d lines", cycle, count);
  endtask

  function automatic void report_figures();
    $display("reads %0d, writebacks %0d, invalidated copies %0d, recalls %0d, dirty answers %0d, fills used once %0d",
             cores.completed_reads, cores.completed_writebacks, cores.invalidations, cores.recalls,
             cores.dirty_acks, cores.use_once);
    $display("memory reads %0d, memory writes %0d", memory.reads, memory.writes);
  endfunction

  task automatic finish_test();
    drain();
    readback();
    drain();
    model.check_capacity();
    if (memory.write_open)
      model.fail("a memory write packet is left incomplete");
    report_figures();
    if (model.errors > 0) begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Private working sets without cache conflicts: one line a slice, the core's number as the set
  function automatic void build_private_pools(int lines_per_core);
    for (int core = 0; core < 16; core++) begin
      cores.private_pool[core].delete();
      for (int i = 0; i < lines_per_core; i++)
        cores.private_pool[core].push_back(make_line(i % 8, core + 16 * (i / 8), 1000 + core));
    end
  endfunction
