// DR-5 misses on a line that a tracker holds

  task automatic dr5_same_line();
    intent items[$];
    line_t shared;
    int others[8];
    others = '{2, 3, 4, 6, 10, 11, 12, 14};
    begin_case("dr5_same_line");
    memory.latency_min = 100;
    memory.latency_max = 140;

    // Two shared reads and two reads for ownership of one missing line, from both links
    shared = fresh_line(5, 8'hB0);
    items.push_back(request(1, KIND_READ_SHARED, shared));
    items.push_back(request(9, KIND_READ_SHARED, shared));
    items.push_back(request(5, KIND_READ_OWN, shared));
    items.push_back(request(13, KIND_READ_OWN, shared));

    // Other misses on the slice keep its trackers busy meanwhile
    foreach (others[k])
      items.push_back(request(others[k], KIND_READ_SHARED, fresh_line(5, 8'hB1 + k)));
    wait_all(items);
    memory.latency_min = 10;
    memory.latency_max = 30;
  endtask
