// DR-2 recall ahead of the ownership data

  task automatic dr2_recall_before_fill();
    intent items[$];
    intent own;
    intent other;
    line_t line;
    longint start;
    int held;
    begin_case("dr2_recall_before_fill");
    held = cores.recalls_held;

    // Core 3's read for ownership hits and its data wait on link 0 while core 12's read recalls the line
    line = fresh_line(4, 8'h50);
    own_line(6, line);
    access(6, KIND_WRITEBACK, line);
    block_responses(0, items);
    own = request(3, KIND_READ_OWN, line);
    wait_cycles(20);
    other = request(12, KIND_READ_SHARED, line);
    wait_cycles(60);
    rsp_hold[0] = 0;
    wait_done(own);
    wait_done(other);
    wait_all(items);

    // The same race with free credits, at four offsets
    for (int offset = 0; offset < 4; offset++) begin
      line = fresh_line(4, 8'h51 + offset);
      own_line(6, line);
      access(6, KIND_WRITEBACK, line);
      start = cycle + 4;
      own = request_at(3, KIND_READ_OWN, line, start);
      other = request_at(12, KIND_READ_SHARED, line, start + offset);
      wait_done(own);
      wait_done(other);
    end
    $display("[%0d] %0d recalls waited for their ownership fill", cycle, cores.recalls_held - held);
    if (cores.recalls_held == held)
      model.fail("no recall met a pending ownership fill");
  endtask
