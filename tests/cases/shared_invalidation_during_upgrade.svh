// Protocol model: shared invalidation while the sharer upgrades

  task automatic shared_invalidation_during_upgrade();
    intent items[$];
    line_t x;
    longint start;
    begin_case("shared_invalidation_during_upgrade");

    // Core 8's read for ownership goes first, then core 1's read and core 0's upgrade on link 0
    x = fresh_line(3, 8'h22);
    access(0, KIND_READ_SHARED, x);
    start = cycle + 4;
    items.push_back(request_at(8, KIND_READ_OWN, x, start));
    items.push_back(request_at(1, KIND_READ_SHARED, x, start + 1));
    items.push_back(request_at(0, KIND_READ_OWN, x, start + 2));
    wait_all(items);
  endtask
