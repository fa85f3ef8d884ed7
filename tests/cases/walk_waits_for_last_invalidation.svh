// Walks whose last step removes a shared entry: the range write and the size
// packet wait for that entry's invalidations

  task automatic walk_waits_for_last_invalidation();
    intent range;
    intent size;
    line_t x;
    line_t y;
    begin_case("walk_waits_for_last_invalidation");

    // Cores 2 and 10 share a line of directory set 255, the last row that a walk reads
    x = fresh_line(1, 8'hFF);
    access(2, KIND_READ_SHARED, x);
    access(10, KIND_READ_SHARED, x);
    if (holding(2, x) != HOLD_SHARED || holding(10, x) != HOLD_SHARED)
      model.fail("cores 2 and 10 do not share the line of set 255");

    // A range purge over the line invalidates both, and core 10 holds its acknowledge
    cores.hold_acks[10] = 1;
    range = configure_async(0, range_word(6, 1, 0, x - 3, x + 3));
    for (int k = 0; k < 2000 && !cores.ack_waiting(10, x); k++)
      wait_cycles(1);
    if (!cores.ack_waiting(10, x))
      model.fail("the range purge sent core 10 no invalidation of the line of set 255");
    wait_cycles(100);
    if (range.done)
      model.fail("the range write was answered before core 10 acknowledged the purge's last invalidation");
    cores.hold_acks[10] = 0;
    wait_done(range);
    configure(0, range_word(6, 0, 0, x - 3, x + 3));

    // Cores 4 and 12 share a line of set 255, which no longer indexes at 256 entries
    y = fresh_line(2, 8'hFF);
    access(4, KIND_READ_SHARED, y);
    access(12, KIND_READ_SHARED, y);
    if (holding(4, y) != HOLD_SHARED || holding(12, y) != HOLD_SHARED)
      model.fail("cores 4 and 12 do not share the line of set 255");
    cores.hold_acks[12] = 1;
    size = configure_async(0, size_word(SIZE_256));
    for (int k = 0; k < 2000 && !cores.ack_waiting(12, y); k++)
      wait_cycles(1);
    if (!cores.ack_waiting(12, y))
      model.fail("the resize sent core 12 no invalidation of the line of set 255");
    wait_cycles(100);
    if (size.done)
      model.fail("the size packet was answered before core 12 acknowledged the walk's last invalidation");
    cores.hold_acks[12] = 0;
    wait_done(size);
    configure(0, size_word(SIZE_1024));
  endtask
