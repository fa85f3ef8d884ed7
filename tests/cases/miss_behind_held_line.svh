// Protocol model: requests behind a held line and more misses than trackers

  task automatic miss_behind_held_line();
    intent items[$];
    intent own;
    intent read;
    line_t x;
    begin_case("miss_behind_held_line");
    memory.latency_min = 150;
    memory.latency_max = 200;

    // Core 8's read waits behind core 0's miss on the same line
    x = fresh_line(2, 8'h2F);
    own = request(0, KIND_READ_OWN, x);
    wait_cycles(10);
    read = request(8, KIND_READ_SHARED, x);
    wait_done(own);
    wait_done(read);
    $display("[%0d] read behind the held line answered %0d cycles after the miss", cycle,
             read.done_cycle - own.done_cycle);

    // The same with 13 other misses on the slice
    x = fresh_line(2, 8'h30);
    items.push_back(request(0, KIND_READ_OWN, x));
    for (int core = 1; core < 14; core++)
      items.push_back(request(core, KIND_READ_SHARED, fresh_line(2, 8'h31 + core)));
    items.push_back(request(14, KIND_READ_SHARED, x));
    wait_all(items);
    memory.latency_min = 10;
    memory.latency_max = 30;
  endtask
