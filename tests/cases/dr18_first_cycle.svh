// DR-18 credits and the first access after a core-domain reset

  task automatic dr18_first_cycle();
    intent first [2];
    int waited;
    begin_case("dr18_first_cycle");
    build_shared_pool();
    build_private_pools(2);
    cores.writeback_percent = 60;
    cores.recall_delay_max = 10;
    cores.traffic_on = 1;
    wait_cycles(300);

    // Reset while a writeback or dirty answer is part-way through its flits, and shrink the core-side depths
    waited = 0;
    while (cores.request_rest[0].size() == 0 && cores.request_rest[1].size() == 0
           && cores.ack_rest[0].size() == 0 && cores.ack_rest[1].size() == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 5000)
        stop("no packet in progress to cut");
    end
    rsp_depth = 2;
    inv_depth = 1;
    core_reset_pulse(4);

    // A request waits for each link's first credit
    first[0] = request(0, KIND_READ_SHARED, fresh_line(2, 8'h12));
    first[1] = request(8, KIND_READ_OWN, fresh_line(6, 8'h13));
    wait_ports_open();
    wait_done(first[0]);
    wait_done(first[1]);
    check_first_access(first[0]);
    check_first_access(first[1]);
    wait_cycles(600);

    drain();
    rsp_depth = 16;
    inv_depth = 8;
    cores.traffic_on = 0;
    cores.recall_delay_max = 0;
    cores.writeback_percent = 30;
  endtask
