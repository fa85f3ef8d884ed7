// Protocol model: range purge waits for a directory victim

  task automatic range_waits_for_victim();
    intent items[$];
    intent range;
    intent read;
    line_t x;
    int k;
    begin_case("range_waits_for_victim");
    configure(0, size_word(SIZE_256));
    x = make_line(3, 8'h0C, 2100);
    own_line(8, x);

    // Core 8 reads lines of X's set until X becomes a directory victim, and holds its answer
    cores.hold_acks[8] = 1;
    k = 1;
    while (!cores.ack_waiting(8, x) && k < 12) begin
      items.push_back(request(8, KIND_READ_SHARED, make_line(3, 8'h0C + 64 * (k % 4), 2100 + k)));
      wait_cycles(30);
      k++;
    end
    if (!cores.ack_waiting(8, x))
      model.fail("X never became a directory victim");

    // The range completion waits for the answer, and core 0 reads core 8's store
    range = configure_async(0, range_word(5, 1, 0, x, x));
    read = request(0, KIND_READ_SHARED, x);
    wait_cycles(100);
    if (range.done)
      model.fail("the range write was answered while a victim of its line was outstanding");
    cores.hold_acks[8] = 0;
    wait_done(range);
    wait_done(read);
    wait_all(items);
    access(0, KIND_WRITEBACK, x);
    configure(0, range_word(5, 0, 0, x, x));
    configure(0, size_word(SIZE_1024));
  endtask
