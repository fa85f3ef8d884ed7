// Dirty cache victims of a writeback and of a read in idle slices

  task automatic dirty_victim_trackers();
    intent items[$];
    line_t first[8];
    line_t lines[8][8];
    line_t last[8];
    begin_case("dirty_victim_trackers");
    cores.store_percent = 100;
    for (int slice = 0; slice < 8; slice++) begin
      first[slice] = make_line(slice, 8'h3A, 7200);
      for (int i = 0; i < 8; i++)
        lines[slice][i] = make_line(slice, 8'h3A + 64 * ((i + 1) % 4), 7201 + i);
      last[slice] = make_line(slice, 8'h3A + 64, 7209);
    end

    // Own one line of the set, then fill the set with dirty lines until that line leaves the cache
    for (int slice = 0; slice < 8; slice++)
      items.push_back(request(slice, KIND_READ_OWN, first[slice]));
    wait_all(items);
    items.delete();
    for (int i = 0; i < 8; i++) begin
      for (int slice = 0; slice < 8; slice++)
        items.push_back(request(slice, KIND_READ_OWN, lines[slice][i]));
      wait_all(items);
      items.delete();
      for (int slice = 0; slice < 8; slice++)
        items.push_back(request(slice, KIND_WRITEBACK, lines[slice][i]));
      wait_all(items);
      items.delete();
    end
    drain();

    // Write back the owned line, which misses and evicts a dirty line with the slice idle
    for (int slice = 0; slice < 8; slice++)
      items.push_back(request(slice, KIND_WRITEBACK, first[slice]));
    wait_all(items);
    items.delete();
    drain();

    // Evict another dirty line with a read miss
    for (int slice = 0; slice < 8; slice++)
      items.push_back(request(slice, KIND_READ_OWN, last[slice]));
    wait_all(items, 5000);
    items.delete();

    // Read every line of the set back
    for (int slice = 0; slice < 8; slice++) begin
      items.push_back(request(slice + 8, KIND_READ_SHARED, first[slice]));
      for (int i = 0; i < 8; i++)
        items.push_back(request(slice + 8, KIND_READ_SHARED, lines[slice][i]));
    end
    wait_all(items, 5000);
    $display("[%0d] dirty victims of writebacks and reads written to memory", cycle);
  endtask
