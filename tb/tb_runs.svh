// Testbench runs

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "coherent": run_coherent();
      "noncoherent": run_noncoherent();
      "victims": run_victims();
      "resize": run_resize();
      "reset_core": run_reset_core();
      "reset_mem": run_reset_mem();
      "directed": run_directed();
      "protocol": run_protocol();
      "ordering": run_ordering();
      "random": run_random();
      default: stop($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  endtask

  // Sustained hits at one request per link per cycle
  task automatic run_workload();
    intent items[$];
    real start_ns;
    real end_ns;
    real figure;
    memory.latency_min = 10;
    memory.latency_max = 30;
    build_private_pools(8);
    reset_both();

    // Warm the cache with every working line
    for (int core = 0; core < 16; core++)
      foreach (cores.private_pool[core][i])
        items.push_back(request(core, KIND_READ_SHARED, cores.private_pool[core][i]));
    wait_all(items);
    $display("[%0d] %0d working lines cached", cycle, items.size());

    // Sustain the hits
    cores.start_workload();
    wait_cycles(200);
    window_on = 1;
    start_ns = $realtime;
    wait_cycles(1000);
    window_on = 0;
    end_ns = $realtime;

    // Then a request on every link in every cycle, to fill every queue
    cores.workload_saturate = 1;
    wait_cycles(300);
    cores.traffic_on = 0;
    cores.workload = 0;

    figure = real'(window_beats[0] < window_beats[1] ? window_beats[0] : window_beats[1]) / real'(window_cycles);
    $display("link 0 %0d beats, link 1 %0d beats in %0d cycles", window_beats[0], window_beats[1], window_cycles);
    $display("FIGURE hit_beats_per_link_cycle %0.3f", figure);
    $display("FIGURE workload_window_start_ns %0.1f", start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", end_ns);
    if (figure < 1.0)
      model.fail($sformatf("hit data rate %0.3f beats per link cycle is below 1.0", figure));
  endtask

  // Uncontended hits, one request in the cluster at a time
  task automatic run_latency();
    intent items[$];
    intent item;
    int latency;
    int worst;
    int worst_of_kind[3];
    string kind_name[3];
    memory.latency_min = 10;
    memory.latency_max = 30;
    build_private_pools(8);
    reset_both();

    for (int core = 0; core < 16; core++)
      for (int i = 0; i < 3; i++)
        items.push_back(request(core, KIND_READ_SHARED, cores.private_pool[core][i]));
    wait_all(items);
    drain();

    kind_name[0] = "shared read by the same core";
    kind_name[1] = "shared read by a second core";
    kind_name[2] = "read for ownership by the only sharer";
    worst = 0;
    for (int round = 0; round < 3; round++) begin
      worst_of_kind[round] = 0;
      for (int core = 0; core < 16; core++) begin
        line_t line;
        line = cores.private_pool[core][round];
        case (round)
          0: begin
            drop_silently(core, line);
            item = request(core, KIND_READ_SHARED, line);
          end
          1: item = request((core + 8) % 16, KIND_READ_SHARED, line);
          default: item = request(core, KIND_READ_OWN, line);
        endcase
        wait_done(item);
        latency = int'(item.first_beat_cycle - item.sent_cycle);
        if (latency > worst_of_kind[round])
          worst_of_kind[round] = latency;
        wait_cycles(12);
      end
      $display("%s: at most %0d cycles", kind_name[round], worst_of_kind[round]);
      if (worst_of_kind[round] > worst)
        worst = worst_of_kind[round];
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 9)
      model.fail($sformatf("hit latency %0d cycles exceeds 9", worst));
  endtask

  // Shared lines crowded into few sets, for victims and recalls
  function automatic void build_shared_pool();
    int slices[4];
    slices = '{0, 3, 5, 7};
    cores.shared_pool.delete();
    foreach (slices[k])
      for (int i = 0; i < 8; i++)
        cores.shared_pool.push_back(make_line(slices[k], i < 6 ? 8'h21 : 8'h40 + i, 200 + i));
    for (int j = 0; j < 10; j++)
      cores.shared_pool.push_back(make_line(5, 8'h05 + 64 * (j % 4), 300 + j));
  endfunction

  // Random coherent traffic with slow credits and late recall answers
  task automatic run_coherent();
    memory.latency_min = 10;
    memory.latency_max = 60;
    cores.recall_delay_max = 8;
    rsp_credit_percent = 80;
    inv_credit_percent = 70;
    rsp_depth = random.between(4, 16);
    inv_depth = random.between(2, 8);
    build_shared_pool();
    build_private_pools(4);
    reset_both();
    cores.traffic_on = 1;
    wait_cycles(3000);
  endtask

  function automatic void fill_range(output line_t lines[$], input line_t first, input int count);
    lines.delete();
    for (int i = 0; i < count; i++)
      lines.push_back(first + line_t'(i));
  endfunction

  // Range table updates with owners on both links
  task automatic run_noncoherent();
    line_t range_a[$];
    line_t range_b[$];
    line_t range_c[$];
    intent items[$];
    intent first;
    intent second;
    memory.latency_min = 10;
    memory.latency_max = 40;
    build_shared_pool();
    build_private_pools(4);
    fill_range(range_a, make_line(0, 8'h30, 3000), 12);
    fill_range(range_b, make_line(0, 8'h50, 4000), 12);
    fill_range(range_c, make_line(4, 8'h31, 3000), 8);
    foreach (range_a[i])
      cores.shared_pool.push_back(range_a[i]);
    foreach (range_b[i])
      cores.shared_pool.push_back(range_b[i]);
    reset_both();
    cores.offer_percent = 50;
    cores.traffic_on = 1;
    wait_cycles(400);

    // Open a range for core 2 from link 1 and one for core 10 from link 0
    fence(range_a[0], range_a[$]);
    fence(range_b[0], range_b[$]);
    first = configure_async(9, range_word(0, 1, 2, range_a[0], range_a[$]));
    second = configure_async(3, range_word(5, 1, 10, range_b[0], range_b[$]));
    wait_done(first);
    wait_done(second);
    unfence();
    cores.range_pool[2] = range_a;
    cores.range_pool[10] = range_b;
    $display("[%0d] ranges for cores 2 and 10 in force", cycle);
    wait_cycles(800);

    // Close both ranges once their owners have written back
    retire_range(2);
    retire_range(10);
    fence(range_a[0], range_a[$]);
    fence(range_b[0], range_b[$]);
    configure(2, range_word(0, 0, 2, range_a[0], range_a[$]));
    configure(10, range_word(5, 0, 10, range_b[0], range_b[$]));
    unfence();
    $display("[%0d] ranges closed", cycle);

    // Other cores see what the owners wrote
    foreach (range_a[i]) begin
      drop_silently(5, range_a[i]);
      items.push_back(request(5, KIND_READ_SHARED, range_a[i]));
    end
    foreach (range_b[i]) begin
      drop_silently(13, range_b[i]);
      items.push_back(request(13, KIND_READ_SHARED, range_b[i]));
    end
    wait_all(items);
    items.delete();
    wait_cycles(300);

    // Reuse entry 0 for core 12, whose next requests on the same link already see it
    fence(range_c[0], range_c[$]);
    first = configure_async(12, range_word(0, 1, 12, range_c[0], range_c[$]));
    items.push_back(request(12, KIND_READ_SHARED, range_c[0]));
    items.push_back(request(12, KIND_READ_OWN, range_c[1]));
    wait_done(first);
    wait_all(items);
    items.delete();
    unfence();
    cores.range_pool[12] = range_c;
    wait_cycles(500);
    retire_range(12);
    fence(range_c[0], range_c[$]);
    configure(12, range_word(0, 0, 12, range_c[0], range_c[$]));
    unfence();

    // A size code of 3 is refused
    configure(1, size_word(3));
    wait_cycles(200);
    range_owner_on_link1();
    private_reads_during_resize();
  endtask

  // Directory victims, full trackers and misses on one line
  task automatic run_victims();
    intent items[$];
    line_t victims[8];
    line_t shared;
    memory.latency_min = 20;
    memory.latency_max = 60;
    cores.store_percent = 100;
    reset_both();
    cache_replacement_order();
    cache_replacement_second_pass();
    dirty_victim_trackers();
    memory_merge_round_robin();
    directory_replacement_order();

    // Eight owners in one directory set
    for (int i = 0; i < 8; i++) begin
      victims[i] = make_line(3, 8'h21, 500 + i);
      items.push_back(request(2 * i, KIND_READ_OWN, victims[i]));
    end
    wait_all(items);
    items.delete();
    for (int i = 0; i < 8; i++)
      items.push_back(request((2 * i + 5) % 16, KIND_READ_SHARED, victims[i]));
    wait_all(items);
    items.delete();
    $display("[%0d] directory set refilled, %0d recalls so far", cycle, cores.recalls);

    // More misses on one slice than it has trackers, and several misses on one line
    memory.latency_min = 100;
    memory.latency_max = 140;
    for (int core = 0; core < 16; core++)
      items.push_back(request(core, KIND_READ_SHARED, make_line(5, 8'h80 + core, 600 + core)));
    shared = make_line(5, 8'h90, 700);
    items.push_back(request(0, KIND_READ_SHARED, shared));
    items.push_back(request(4, KIND_READ_SHARED, shared));
    items.push_back(request(8, KIND_READ_SHARED, shared));
    items.push_back(request(12, KIND_READ_SHARED, shared));
    items.push_back(request(6, KIND_READ_OWN, shared));
    items.push_back(request(14, KIND_READ_OWN, shared));
    wait_all(items);
    items.delete();
    $display("[%0d] %0d misses on slice 5 answered", cycle, 22);

    // Random traffic on crowded directory and cache sets
    memory.latency_min = 10;
    memory.latency_max = 50;
    cores.store_percent = 70;
    cores.recall_delay_max = 20;
    cores.shared_pool.delete();
    for (int i = 0; i < 8; i++)
      cores.shared_pool.push_back(make_line(6, 8'h44, 800 + i));
    for (int j = 0; j < 12; j++)
      cores.shared_pool.push_back(make_line(1, 8'h0A + 64 * (j % 4), 900 + j));
    build_private_pools(2);
    cores.traffic_on = 1;
    wait_cycles(1500);
  endtask

  // Directory size changes under traffic
  task automatic run_resize();
    intent first;
    intent second;
    memory.latency_min = 10;
    memory.latency_max = 40;
    cores.recall_delay_max = 4;
    cores.shared_pool.delete();
    for (int slice = 0; slice < 8; slice++)
      for (int j = 0; j < 6; j++)
        cores.shared_pool.push_back(make_line(slice, 8'h05 + 64 * (j % 4), 700 + j));
    build_private_pools(4);
    reset_both();
    cores.traffic_on = 1;
    wait_cycles(400);

    // Down to 256 entries in mid-traffic
    first = configure_async(4, size_word(SIZE_256));
    wait_done(first);
    $display("[%0d] 256 entries after %0d cycles", cycle, first.done_cycle - first.sent_cycle);
    wait_cycles(600);
    drain();
    model.check_capacity();

    // Back to 1,024
    cores.traffic_on = 1;
    wait_cycles(200);
    first = configure_async(12, size_word(SIZE_1024));
    wait_done(first);
    $display("[%0d] 1,024 entries after %0d cycles", cycle, first.done_cycle - first.sent_cycle);
    wait_cycles(400);

    // 512, then the same size again
    configure(7, size_word(SIZE_512));
    wait_cycles(300);
    configure(7, size_word(SIZE_512));

    // Size packets from both links in the same cycle
    first = configure_async(3, size_word(SIZE_256));
    second = configure_async(11, size_word(SIZE_1024));
    wait_done(first);
    wait_done(second);
    $display("[%0d] concurrent size packets answered in cycles %0d and %0d", cycle, first.done_cycle, second.done_cycle);
    wait_cycles(300);
    configure(0, size_word(SIZE_1024));
  endtask

  // Core-domain reset alone in mid-traffic, twice under slow memory, and during a memory write
  task automatic run_reset_core();
    memory.latency_min = 20;
    memory.latency_max = 80;
    build_shared_pool();
    build_private_pools(4);
    reset_both();
    if (wanted("dr18_first_cycle"))
      dr18_first_cycle();
    if (wanted("dr8_double_reset"))
      dr8_double_reset();
    if (wanted("dr17_write_in_flight"))
      dr17_write_in_flight();
    if (wanted("directory_size_after_reset"))
      directory_size_after_reset();
    build_shared_pool();
    build_private_pools(4);
    cores.traffic_on = 1;
    wait_cycles(400);
  endtask

  // The first request after a reset goes out in the first cycle its link holds a credit
  task automatic check_first_access(intent item);
    int link;
    link = item.core / 8;
    if (item.dropped || item.sent_cycle != link_open_cycle[link] + 1)
      model.fail($sformatf("first request on link %0d went out in cycle %0d, credit came in cycle %0d",
                           link, item.sent_cycle, link_open_cycle[link]));
    else
      $display("[%0d] link %0d: first request in the first open cycle, answered with status %0d",
               cycle, link, item.status);
  endtask

  // Memory-domain reset alone, with dirty victims on their way to memory
  task automatic run_reset_mem();
    memory.latency_min = 30;
    memory.latency_max = 90;
    cores.store_percent = 90;
    cores.writeback_percent = 50;
    cores.own_percent = 60;
    cores.shared_pool.delete();
    for (int j = 0; j < 12; j++) begin
      cores.shared_pool.push_back(make_line(2, 8'h11 + 64 * (j % 4), 900 + j));
      cores.shared_pool.push_back(make_line(6, 8'h11 + 64 * (j % 4), 950 + j));
    end
    build_private_pools(2);
    reset_both();
    if (wanted("mid_traffic"))
      mem_reset_mid_traffic();
    if (wanted("dr7_dirty_victim"))
      dr7_dirty_victim();
    if (wanted("partial_read_restart"))
      partial_read_restart();
  endtask

  // Random traffic over crowded cache sets, and a memory-domain reset while a write is out
  task automatic mem_reset_mid_traffic();
    int waited;
    intent item;
    begin_case("mid_traffic");
    cores.traffic_on = 1;
    wait_cycles(600);
    waited = 0;
    while (!memory_write_in_flight()) begin
      @(posedge clk_mem);
      waited++;
      if (waited > 5000)
        stop("no memory write to interrupt");
    end
    $display("[%0d] memory-domain reset with %0d memory answers pending", cycle, memory.jobs.size());
    mem_reset_pulse(6);
    item = request(5, KIND_READ_SHARED, fresh_line(3, 8'h22));
    wait_done(item);
    wait_cycles(800);
  endtask

  function automatic bit memory_write_in_flight();
    if (memory.write_open)
      return 1;
    foreach (memory.jobs[i])
      if (memory.jobs[i].write)
        return 1;
    return 0;
  endfunction

  // Findings of both design reviews
  task automatic run_directed();
    memory.latency_min = 10;
    memory.latency_max = 30;
    cores.store_percent = 100;
    reset_both();
    if (wanted("dr1_recall_writeback"))
      dr1_recall_writeback();
    if (wanted("dr1_nc_writeback_clear"))
      dr1_nc_writeback_clear();
    if (wanted("dr2_recall_before_fill"))
      dr2_recall_before_fill();
    if (wanted("dr2_dropped_shared"))
      dr2_dropped_shared();
    if (wanted("dr3_out_of_order"))
      dr3_out_of_order();
    if (wanted("dr4_victim_held"))
      dr4_victim_held();
    if (wanted("dr5_trackers_full"))
      dr5_trackers_full();
    if (wanted("dr5_same_line"))
      dr5_same_line();
    if (wanted("dr6_resize_down"))
      dr6_resize_down();
    if (wanted("dr6_resize_up"))
      dr6_resize_up();
    if (wanted("dr9_same_set"))
      dr9_same_set();
    if (wanted("dr13_range_purge"))
      dr13_range_purge();
    if (wanted("dr14_upgrade_recall"))
      dr14_upgrade_recall();
    if (wanted("dr15_inv_before_fill"))
      dr15_inv_before_fill();
    if (wanted("dr16_clean_owned"))
      dr16_clean_owned();
  endtask

  // Counterexamples of the protocol models
  task automatic run_protocol();
    memory.latency_min = 10;
    memory.latency_max = 30;
    cores.store_percent = 100;
    reset_both();
    if (wanted("recall_crosses_writeback"))
      recall_crosses_writeback();
    if (wanted("recall_before_ownership_fill"))
      recall_before_ownership_fill();
    if (wanted("shared_invalidation_during_upgrade"))
      shared_invalidation_during_upgrade();
    if (wanted("shared_invalidation_before_fill"))
      shared_invalidation_before_fill();
    if (wanted("clean_owned_line_written_back"))
      clean_owned_line_written_back();
    if (wanted("request_waits_for_writeback"))
      request_waits_for_writeback();
    if (wanted("victim_skips_held_way"))
      victim_skips_held_way();
    if (wanted("range_over_owned_line"))
      range_over_owned_line();
    if (wanted("request_behind_range_write"))
      request_behind_range_write();
    if (wanted("range_waits_for_victim"))
      range_waits_for_victim();
    if (wanted("walk_waits_for_last_invalidation"))
      walk_waits_for_last_invalidation();
    if (wanted("resize_with_traffic"))
      resize_with_traffic();
    if (wanted("same_set_spacing"))
      same_set_spacing();
    if (wanted("miss_behind_held_line"))
      miss_behind_held_line();

    // Run the ordering cases too, since the bench list has room for no more runs
    run_ordering();
  endtask

  // Requests that meet a range purge or a second read of their own core
  task automatic run_ordering();
    memory.latency_min = 10;
    memory.latency_max = 30;
    cores.store_percent = 100;
    reset_both();
    if (wanted("range_purge_queued_read"))
      range_purge_queued_read();
    if (wanted("second_read_for_ownership"))
      second_read_for_ownership();
    if (wanted("resize_holds_queued_read"))
      resize_holds_queued_read();
    if (wanted("link_heads_alternate"))
      link_heads_alternate();
  endtask

  // +case=NAME runs one directed case alone
  function automatic bit wanted(string name);
    string only;
    if (!$value$plusargs("case=%s", only))
      return 1;
    return only == name;
  endfunction

  task automatic begin_case(string name);
    drain();
    $display("[%0d] case %s", cycle, name);
  endtask

  // Random knobs, a size change and a range
  task automatic run_random();
    intent item;
    line_t range_lines[$];
    int owner;
    int index;
    memory.latency_min = random.between(4, 20);
    memory.latency_max = memory.latency_min + random.between(0, 80);
    memory.credit_percent = random.between(40, 100);
    cores.recall_delay_max = random.between(0, 30);
    cores.own_percent = random.between(10, 70);
    cores.store_percent = random.between(20, 100);
    cores.writeback_percent = random.between(10, 60);
    cores.offer_percent = random.between(20, 100);
    rsp_credit_percent = random.between(30, 100);
    inv_credit_percent = random.between(30, 100);
    rsp_depth = random.between(1, 16);
    inv_depth = random.between(1, 16);
    $display("memory %0d to %0d cycles, %0d%% reads for ownership, credits %0d/%0d",
             memory.latency_min, memory.latency_max, cores.own_percent, rsp_depth, inv_depth);
    build_shared_pool();
    build_private_pools(random.between(1, 6));
    owner = random.below(16);
    index = random.below(RANGES);
    fill_range(range_lines, make_line(random.below(8), 8'h33, 5000), 6);
    foreach (range_lines[i])
      cores.shared_pool.push_back(range_lines[i]);
    reset_both();
    cores.traffic_on = 1;
    wait_cycles(random.between(200, 600));

    // Shrink the directory in mid-traffic
    item = configure_async(random.below(16), size_word(random.between(1, 2)));
    wait_done(item);
    wait_cycles(400);

    // A range for one core
    fence(range_lines[0], range_lines[$]);
    configure(random.below(16), range_word(index, 1, owner, range_lines[0], range_lines[$]));
    unfence();
    cores.range_pool[owner] = range_lines;
    wait_cycles(500);
    retire_range(owner);
    fence(range_lines[0], range_lines[$]);
    configure(owner, range_word(index, 0, owner, range_lines[0], range_lines[$]));
    unfence();
    item = configure_async(random.below(16), size_word(SIZE_1024));
    wait_done(item);
    wait_cycles(400);
  endtask
