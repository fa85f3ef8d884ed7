// DR-5 more misses than trackers

  task automatic dr5_trackers_full();
    intent items[$];
    begin_case("dr5_trackers_full");
    memory.latency_min = 100;
    memory.latency_max = 140;

    // Sixteen misses on slice 5 at once, more than any allowed TRACKERS
    for (int core = 0; core < 16; core++)
      items.push_back(request(core, KIND_READ_SHARED, fresh_line(5, 8'hA0 + core)));
    wait_all(items);
    memory.latency_min = 10;
    memory.latency_max = 30;
  endtask
