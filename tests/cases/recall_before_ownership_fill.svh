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
    // Keep X out of slices 0 to 3. A blocking read's fill that waits there for
    // response credits wins every issue slot, so core 0's read would wait for it.
    x = fresh_line(5, 8'h21);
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

    // Check that core 0 got core 8's store
    if (read.version != model.get(x).history_version[$])
      model.fail($sformatf("core 0 read version %0d of line %h, not core 8's store %0d", read.version, x,
                           model.get(x).history_version[$]));
  endtask
