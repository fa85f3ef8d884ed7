// Protocol model: no request for a line in the writeback buffer

  task automatic request_waits_for_writeback();
    intent writeback;
    intent read;
    intent again;
    line_t x;
    begin_case("request_waits_for_writeback");

    // Core 8 writes X back while core 0 reads it, and asks again only after writeback done
    x = fresh_line(5, 8'h25);
    own_line(8, x);
    writeback = request(8, KIND_WRITEBACK, x);
    read = request(0, KIND_READ_SHARED, x);
    while (!writeback.done)
      @(posedge clk_core);
    again = request(8, KIND_READ_OWN, x);
    wait_done(read);
    wait_done(again);
  endtask
