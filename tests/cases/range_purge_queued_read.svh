// Range purge over a read that waits in its slice

  // Clear the range, then take the line for core 9, which must invalidate nobody
  task automatic range_entry_gone(line_t line, line_t first, line_t last);
    int invalidated;
    configure(0, range_word(0, 0, 0, first, last));
    invalidated = cores.invalidations;
    access(9, KIND_READ_OWN, line);
    if (cores.invalidations != invalidated)
      model.fail($sformatf("a directory entry of line %h outlived the purge of its range", line));
  endtask

  // Check that a read and its range write left the link as intended, and that the reader kept nothing
  task automatic range_read_outcome(intent read, intent range, longint read_cycle, longint range_cycle);
    if (read.dropped || read.sent_cycle != read_cycle || range.sent_cycle != range_cycle)
      model.fail($sformatf("read sent in cycle %0d and range write in cycle %0d, intended %0d and %0d",
                           read.sent_cycle, range.sent_cycle, read_cycle, range_cycle));
    if (holding(1, read.line) != HOLD_NONE)
      model.fail($sformatf("core 1 keeps line %h inside core 0's range", read.line));
    $display("[%0d] read of line %h answered in cycle %0d, range write in cycle %0d", cycle, read.line,
             read.done_cycle, range.done_cycle);
  endtask

  // Check that a read waited in slice 2 until the misses ahead of it freed a tracker
  task automatic range_read_waited(intent read, intent items[$]);
    longint earliest;
    earliest = items[0].first_beat_cycle;
    foreach (items[i])
      if (items[i].first_beat_cycle < earliest)
        earliest = items[i].first_beat_cycle;
    if (read.first_beat_cycle < earliest)
      model.fail($sformatf("core 1's read of line %h did not wait for a tracker of slice 2", read.line));
  endtask
  task automatic range_purge_queued_read();
    intent items[$];
    intent read;
    intent range;
    line_t line;
    line_t first;
    line_t last;
    longint start;
    int latency_min;
    int latency_max;
    int used;
    begin_case("range_purge_queued_read");
    latency_min = memory.latency_min;
    latency_max = memory.latency_max;
    used = cores.use_once;

    // Answer every memory read 3,000 clk_core cycles after it is sent
    memory.latency_min = int'(3000.0 * core_period_ns / mem_period_ns);
    memory.latency_max = memory.latency_min;

    // Sixteen misses of cores 8 to 15 on slice 2 from t - 200 hold its six trackers
    start = cycle + 240;
    for (int i = 0; i < 16; i++)
      items.push_back(request_at(8 + i % 8, KIND_READ_SHARED, make_line(2, 8'h41 + i, 6000 + i), start - 200 + i));

    // Core 1 reads a line of slice 2 in cycle t, and core 0 sets a range over it in t + 1
    line = 38'h4000002;
    first = 38'h3FFFFF2;
    last = 38'h4000012;
    read = request_at(1, KIND_READ_SHARED, line, start);
    range = configure_at(0, range_word(0, 1, 0, first, last), start + 1);
    wait_done(range);
    $display("[%0d] range write answered after %0d cycles", cycle, range.done_cycle - range.sent_cycle);
    wait_done(read);
    wait_all(items);
    range_read_outcome(read, range, start, start + 1);
    range_read_waited(read, items);
    items.delete();
    memory.latency_min = latency_min;
    memory.latency_max = latency_max;
    range_entry_gone(line, first, last);

    // The same read with an idle slice, the range write 1 to 4 cycles behind it
    for (int gap = 0; gap < 4; gap++) begin
      line = fresh_line(2, 8'h60 + gap);
      start = cycle + 4;
      read = request_at(1, KIND_READ_SHARED, line, start);
      range = configure_at(0, range_word(0, 1, 0, line - 2, line + 2), start + 1 + gap);
      wait_done(range);
      wait_done(read);
      range_read_outcome(read, range, start, start + 1 + gap);
      range_entry_gone(line, line - 2, line + 2);
    end

    // Core 1's read waits at the link head behind a full queue of slice 2, and is still on its way from
    // dispatch when the range write right behind it is taken
    memory.latency_min = int'(400.0 * core_period_ns / mem_period_ns);
    memory.latency_max = memory.latency_min;
    start = cycle + 40;
    for (int i = 0; i < 6; i++)
      items.push_back(request_at(8 + i, KIND_READ_SHARED, make_line(2, 8'h70 + i, 6100 + i), start - 30 + i));
    for (int i = 0; i < 5; i++)
      items.push_back(request_at(2 + i, KIND_READ_SHARED, make_line(2, 8'h78 + i, 6200 + i), start - 10 + i));
    line = fresh_line(2, 8'h68);
    read = request_at(1, KIND_READ_SHARED, line, start);
    range = configure_at(0, range_word(0, 1, 0, line - 2, line + 2), start + 1);
    wait_done(range);
    wait_done(read);
    wait_all(items);
    range_read_outcome(read, range, start, start + 1);
    range_read_waited(read, items);
    items.delete();
    memory.latency_min = latency_min;
    memory.latency_max = latency_max;
    range_entry_gone(line, line - 2, line + 2);
    $display("[%0d] %0d purged fills used once", cycle, cores.use_once - used);
  endtask
