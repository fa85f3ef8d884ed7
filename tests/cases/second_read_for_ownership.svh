// Second read for ownership of one core, with a recall on the way

  // Send core 1's two reads of a line two cycles apart, and core 9's shared read at an offset from the second
  task automatic second_read_race(line_t line, kind_t second_kind, int offset, bit second_first, bit hold_fills);
    intent items[$];
    intent first;
    intent second;
    intent other;
    longint start;
    int held;
    held = cores.recalls_held;
    if (hold_fills)
      block_responses(0, items);
    start = cycle + 4;
    first = request_at(1, KIND_READ_OWN, line, start);
    first.want_tag = 13;
    second = request_at(1, second_kind, line, start + 2);
    second.want_tag = 12;
    second.second_read = 1;
    other = request_at(9, KIND_READ_SHARED, line, start + 2 + offset);
    other.want_tag = 4;

    // Release core 1's fills once the recall has overtaken them
    if (hold_fills) begin
      wait_cycles(300);
      rsp_hold[0] = 0;
      wait_all(items);
      if (cores.recalls_held == held)
        model.fail($sformatf("no recall of line %h overtook core 1's fills", line));
    end
    wait_done(first);
    wait_done(second);
    wait_done(other);

    if (first.sent_cycle != start || second.sent_cycle != start + 2 || other.sent_cycle != start + 2 + offset
        || second.dropped)
      model.fail($sformatf("reads of line %h sent in cycles %0d, %0d and %0d, intended %0d, %0d and %0d", line,
                           first.sent_cycle, second.sent_cycle, other.sent_cycle, start, start + 2,
                           start + 2 + offset));
    if (second_first && second.first_beat_cycle > other.first_beat_cycle)
      model.fail($sformatf("core 9's read of line %h was answered before core 1's second read", line));
    $display("[%0d] line %h: core 1 got versions %0d and %0d in cycles %0d and %0d, core 9 version %0d in cycle %0d",
             cycle, line, first.version, second.version, first.done_cycle, second.done_cycle, other.version,
             other.done_cycle);
  endtask

  task automatic second_read_for_ownership();
    int latency_min;
    int latency_max;
    int recalls;
    begin_case("second_read_for_ownership");
    latency_min = memory.latency_min;
    latency_max = memory.latency_max;
    recalls = cores.recalls;

    // Answer every memory read 150 clk_core cycles after it is sent
    memory.latency_min = int'(150.0 * core_period_ns / mem_period_ns);
    memory.latency_max = memory.latency_min;

    // Core 9's read in the same cycle as core 1's second read
    second_read_race(38'h5C0048, KIND_READ_OWN, 0, 0, 0);

    // Core 9's read late enough that core 1's second read reaches the slice first
    second_read_race(fresh_line(0, 8'h48), KIND_READ_OWN, 200, 1, 0);
    second_read_race(fresh_line(0, 8'h49), KIND_READ_OWN, 260, 1, 0);
    second_read_race(fresh_line(0, 8'h4A), KIND_READ_SHARED, 200, 1, 0);

    // Core 1's fills wait on link 0 while the recalls reach it, in either order. Keep the line out of
    // slices 0 to 3, where the blocking reads' fills wait.
    second_read_race(fresh_line(5, 8'h4B), KIND_READ_OWN, 176, 0, 1);
    $display("[%0d] %0d recalls", cycle, cores.recalls - recalls);
    memory.latency_min = latency_min;
    memory.latency_max = latency_max;
  endtask
