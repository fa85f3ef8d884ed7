// Protocol model: request behind a range write sees the new entry

  task automatic request_behind_range_write();
    intent range;
    intent read;
    line_t x;
    begin_case("request_behind_range_write");
    x = fresh_line(6, 8'h27);

    // The read in the next cycle is non-coherent, so core 8's later ownership invalidates nobody
    range = configure_async(0, range_word(4, 1, 0, x, x));
    read = request(0, KIND_READ_OWN, x);
    wait_done(range);
    wait_done(read);
    if (holding(0, x) != HOLD_PRIVATE)
      model.fail("core 0's read behind its range write was not non-coherent");
    access(0, KIND_WRITEBACK, x);
    configure(0, range_word(4, 0, 0, x, x));
    access(8, KIND_READ_OWN, x);
  endtask
