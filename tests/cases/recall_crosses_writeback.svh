// Protocol model: recall crossing a writeback on one link

  task automatic recall_crosses_writeback();
    intent read;
    intent writeback;
    line_t x;
    longint start;
    begin_case("recall_crosses_writeback");

    // Core 1's read goes ahead of core 0's writeback on link 0
    x = fresh_line(1, 8'h20);
    own_line(0, x);
    start = cycle + 4;
    read = request_at(1, KIND_READ_SHARED, x, start);
    writeback = request_at(0, KIND_WRITEBACK, x, start + 1);
    wait_done(read);
    wait_done(writeback);
  endtask
