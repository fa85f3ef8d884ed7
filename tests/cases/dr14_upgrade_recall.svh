// DR-14 recall before the ownership fill at a sharer

  task automatic dr14_upgrade_recall();
    intent items[$];
    intent own;
    intent other;
    line_t line;
    int held;
    begin_case("dr14_upgrade_recall");
    held = cores.recalls_held;

    // Core 3 holds a shared copy and upgrades, its fill waits on link 0, and core 9 or 12 asks for the line
    for (int kind = 0; kind < 2; kind++) begin
      line = fresh_line(6, 8'h74 + kind);
      access(3, KIND_READ_SHARED, line);
      block_responses(0, items);
      own = request(3, KIND_READ_OWN, line);
      wait_cycles(20);
      other = request(kind == 0 ? 12 : 9, kind == 0 ? KIND_READ_SHARED : KIND_READ_OWN, line);
      wait_cycles(60);
      rsp_hold[0] = 0;
      wait_done(own);
      wait_done(other);
      wait_all(items);
      items.delete();
    end
    $display("[%0d] %0d recalls waited for their ownership fill", cycle, cores.recalls_held - held);
    if (cores.recalls_held == held)
      model.fail("no recall met a pending ownership fill");
  endtask
