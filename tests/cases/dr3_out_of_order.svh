// DR-3 responses out of request order

  task automatic dr3_out_of_order();
    intent miss;
    intent hit;
    line_t x;
    line_t y;
    begin_case("dr3_out_of_order");
    x = fresh_line(1, 8'h5A);
    y = fresh_line(2, 8'h5A);
    access(2, KIND_READ_SHARED, y);
    drop_silently(2, y);

    // Core 2 reads a missing line on slice 1, then a cached one on slice 2
    memory.latency_min = 80;
    memory.latency_max = 90;
    miss = request(2, KIND_READ_SHARED, x);
    hit = request(2, KIND_READ_SHARED, y);
    wait_done(miss);
    wait_done(hit);
    memory.latency_min = 10;
    memory.latency_max = 30;
    if (hit.done_cycle < miss.done_cycle)
      $display("[%0d] tag %0d answered before tag %0d", cycle, hit.tag, miss.tag);
    else
      model.fail("the hit was not answered before the earlier miss");
  endtask
