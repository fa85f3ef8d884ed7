// Resize walk over reads that wait in their slice

  task automatic resize_holds_queued_read();
    intent blockers[$];
    intent waiting[$];
    intent reads[$];
    intent size;
    line_t moved[8];
    line_t held[8];
    longint start;
    int latency_min;
    int latency_max;
    begin_case("resize_holds_queued_read");
    latency_min = memory.latency_min;
    latency_max = memory.latency_max;

    // Core 3 owns and writes a line of each slice whose directory set moves at 256 entries
    for (int slice = 0; slice < 8; slice++) begin
      moved[slice] = fresh_line(slice, 8'hC5);
      own_line(3, moved[slice]);
    end

    // Core 4's misses hold a line of each slice for 300 cycles, and core 5's reads of them wait at the heads of link 0
    memory.latency_min = int'(300.0 * core_period_ns / mem_period_ns);
    memory.latency_max = memory.latency_min;
    start = cycle + 4;
    for (int slice = 0; slice < 8; slice++) begin
      held[slice] = fresh_line(slice, 8'h12);
      blockers.push_back(request_at(4, KIND_READ_SHARED, held[slice], start + slice));
    end
    for (int slice = 0; slice < 8; slice++)
      waiting.push_back(request_at(5, KIND_READ_SHARED, held[slice], start + 20 + slice));

    // Core 6 reads the moved lines behind them, and core 12 shrinks the directory while all wait
    for (int slice = 0; slice < 8; slice++)
      reads.push_back(request_at(6, KIND_READ_SHARED, moved[slice], start + 28 + slice));
    size = configure_at(12, size_word(SIZE_256), start + 40);
    wait_done(size);
    wait_all(reads);
    wait_all(waiting);
    wait_all(blockers);
    if (size.sent_cycle != start + 40 || reads[7].sent_cycle != start + 35)
      model.fail("the reads and the size packet did not leave their links in the cycles intended");
    for (int slice = 0; slice < 8; slice++)
      if (waiting[slice].first_beat_cycle < blockers[slice].first_beat_cycle)
        model.fail($sformatf("core 5's read of line %h did not wait for core 4's miss", held[slice]));
    $display("[%0d] size packet answered in cycle %0d, core 6's last read in cycle %0d", cycle, size.done_cycle,
             reads[7].done_cycle);

    memory.latency_min = latency_min;
    memory.latency_max = latency_max;
    configure(0, size_word(SIZE_1024));
  endtask
