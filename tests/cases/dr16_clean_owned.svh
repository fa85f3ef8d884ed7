// DR-16 clean owned line leaving by a writeback

  task automatic dr16_clean_owned();
    intent writeback;
    intent other;
    intent again;
    line_t line;
    longint start;
    begin_case("dr16_clean_owned");
    cores.store_percent = 0;

    // Core 12 asks while core 3's clean writeback is on its way, and core 3 asks again at once
    for (int offset = 0; offset < 5; offset++) begin
      line = fresh_line(0, 8'h7C + offset);
      access(3, KIND_READ_OWN, line);
      start = cycle + 4;
      writeback = request_at(3, KIND_WRITEBACK, line, start);
      other = request_at(12, offset % 2 == 0 ? KIND_READ_OWN : KIND_READ_SHARED, line, start + offset);
      wait_done(writeback);
      again = request(3, KIND_READ_OWN, line);
      wait_done(other);
      wait_done(again);
    end
    cores.store_percent = 100;
  endtask
