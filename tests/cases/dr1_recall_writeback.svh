// DR-1 recall crossing a writeback

  task automatic dr1_recall_writeback();
    intent writeback;
    intent read;
    line_t line;
    longint start;
    begin_case("dr1_recall_writeback");

    // Core 3 writes back a dirty line while core 9 reads it, at offsets either side
    for (int offset = -4; offset <= 4; offset++) begin
      line = fresh_line(1, 8'h44 + offset);
      own_line(3, line);
      start = cycle + 4;
      writeback = request_at(3, KIND_WRITEBACK, line, start);
      read = request_at(9, KIND_READ_SHARED, line, start + offset);
      wait_done(writeback);
      wait_done(read);
    end
  endtask
