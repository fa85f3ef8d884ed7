// Protocol model: range written over an owned line, read right behind

  task automatic range_over_owned_line();
    intent range;
    intent read;
    line_t x;
    begin_case("range_over_owned_line");
    x = fresh_line(6, 8'h26);
    own_line(1, x);

    // Core 0 opens a range over X and reads X in the next cycle on the same link
    range = configure_async(0, range_word(3, 1, 0, x, x));
    read = request(0, KIND_READ_SHARED, x);
    wait_done(range);
    wait_done(read);
    if (holding(0, x) != HOLD_PRIVATE)
      model.fail("core 0's read behind its range write was not non-coherent");
    if (read.first_beat_cycle < range.done_cycle)
      model.fail("core 0's read was answered before its range write");
    access(0, KIND_WRITEBACK, x);
    configure(0, range_word(3, 0, 0, x, x));
  endtask
