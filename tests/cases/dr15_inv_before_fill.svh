// DR-15 invalidation overtaking a shared fill

  task automatic dr15_inv_before_fill();
    intent items[$];
    intent read;
    intent own;
    line_t x;
    int used;
    int waited;
    begin_case("dr15_inv_before_fill");
    used = cores.use_once;
    for (int attempt = 0; attempt < 4 && cores.use_once == used; attempt++) begin
      x = fresh_line(7, 8'h79 + attempt);
      own_line(11, x);
      access(11, KIND_WRITEBACK, x);

      // Core 4's fill waits on link 0 while core 7 takes the line
      block_responses(0, items);
      read = request(4, KIND_READ_SHARED, x);
      wait_cycles(20);
      own = request(7, KIND_READ_OWN, x);
      waited = 0;
      while (!own.done && waited < 500) begin
        @(posedge clk_core);
        waited++;
      end
      rsp_hold[0] = 0;
      wait_done(own);
      wait_done(read);
      wait_all(items);
      items.delete();
      if (cores.use_once != used && holding(4, x) != HOLD_NONE)
        model.fail("core 4 kept a line whose invalidation overtook the fill");
    end
    if (cores.use_once == used)
      model.fail("no invalidation overtook a shared fill");
    else
      $display("[%0d] %0d fills used once", cycle, cores.use_once - used);
  endtask
