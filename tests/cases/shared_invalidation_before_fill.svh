// Protocol model: shared invalidation ahead of the fill

  task automatic shared_invalidation_before_fill();
    intent items[$];
    intent read;
    intent own;
    line_t x;
    int used;
    int waited;
    begin_case("shared_invalidation_before_fill");
    used = cores.use_once;

    // Core 0's fill waits on link 0 while core 8 takes X
    x = fresh_line(7, 8'h23);
    block_responses(0, items);
    read = request(0, KIND_READ_SHARED, x);
    wait_cycles(20);
    own = request(8, KIND_READ_OWN, x);
    waited = 0;
    while (!own.done && waited < 500) begin
      @(posedge clk_core);
      waited++;
    end
    rsp_hold[0] = 0;
    wait_done(read);
    wait_done(own);
    wait_all(items);
    if (cores.use_once == used)
      model.fail("the invalidation did not reach core 0 ahead of its fill");
    if (holding(0, x) != HOLD_NONE)
      model.fail("core 0 kept a fill that an invalidation overtook");

    // A second read by core 0 returns core 8's store
    access(0, KIND_READ_SHARED, x);
  endtask
