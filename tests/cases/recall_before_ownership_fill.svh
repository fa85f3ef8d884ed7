// Protocol model: recall ahead of an ownership fill on link 1

  task automatic recall_before_ownership_fill();
    intent items[$];
    intent own;
    intent read;
    line_t x;
    int held;
    begin_case("recall_before_ownership_fill");
    held = cores.recalls_held;

    // Core 8 holds X shared and upgrades while its responses wait, then core 0 reads X
    x = fresh_line(2, 8'h21);
    access(8, KIND_READ_SHARED, x);
    block_responses(1, items);
    own = request(8, KIND_READ_OWN, x);
    wait_cycles(20);
    read = request(0, KIND_READ_SHARED, x);
    wait_cycles(60);
    rsp_hold[1] = 0;
    wait_done(own);
    wait_done(read);
    wait_all(items);
    if (cores.recalls_held == held)
      model.fail("the recall did not reach core 8 ahead of its ownership fill");
  endtask
