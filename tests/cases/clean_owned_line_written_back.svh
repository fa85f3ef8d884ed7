// Protocol model: clean owned line written back

  task automatic clean_owned_line_written_back();
    intent writeback;
    intent again;
    intent other;
    line_t x;
    longint start;
    begin_case("clean_owned_line_written_back");
    cores.store_percent = 0;

    // Core 8 evicts a clean owned line, then asks again together with core 0
    x = fresh_line(4, 8'h24);
    access(8, KIND_READ_OWN, x);
    writeback = request(8, KIND_WRITEBACK, x);
    wait_done(writeback);
    start = cycle + 2;
    again = request_at(8, KIND_READ_OWN, x, start);
    other = request_at(0, KIND_READ_OWN, x, start);
    wait_done(again);
    wait_done(other);
    cores.store_percent = 100;
  endtask
