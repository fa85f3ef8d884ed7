// Protocol model: allocation and ownership request one to three cycles apart

  task automatic same_set_spacing();
    intent read;
    intent own;
    line_t x;
    longint start;
    begin_case("same_set_spacing");

    // Core 0's read allocates X, and core 8's read for ownership follows
    for (int spacing = 1; spacing <= 3; spacing++) begin
      x = fresh_line(4, 8'h2E);
      start = cycle + 4;
      read = request_at(0, KIND_READ_SHARED, x, start);
      own = request_at(8, KIND_READ_OWN, x, start + spacing);
      wait_done(read);
      wait_done(own);
      if (holding(0, x) != HOLD_NONE && holding(8, x) != HOLD_NONE)
        model.fail($sformatf("spacing %0d: core 0 and core 8 both hold the line", spacing));
    end
    drain();
    model.check_capacity();
  endtask
