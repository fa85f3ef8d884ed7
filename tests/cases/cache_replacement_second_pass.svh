// Cache replacement order over a second pass of the tree

  task automatic cache_replacement_second_pass();
    intent items[$];
    line_t lines[8][15];
    int kept[8];
    int reads[8][8];
    begin_case("cache_replacement_second_pass");
    for (int slice = 0; slice < 8; slice++)
      for (int i = 0; i < 15; i++)
        lines[slice][i] = make_line(slice, 8'h2A + 64 * (i % 4), 7600 + i);

    // Fill an empty cache set and miss seven more times, one read at a time
    for (int i = 0; i < 15; i++) begin
      for (int slice = 0; slice < 8; slice++)
        items.push_back(request(2 * slice + 1, KIND_READ_SHARED, lines[slice][i]));
      wait_all(items);
      items.delete();
    end

    // Misses 9 to 15 evict ways 0, 4, 2, 6, 1, 5 and 3, so the last eight lines
    // stay. Way 3 goes last because way 2 was refilled after it.
    kept = '{7, 8, 9, 10, 11, 12, 13, 14};
    for (int slice = 0; slice < 8; slice++)
      foreach (kept[k]) begin
        line_t line;
        line = lines[slice][kept[k]];
        reads[slice][k] = memory.reads_of(line);
        drop_silently(2 * slice + 1, line);
        items.push_back(request(2 * slice + 1, KIND_READ_SHARED, line));
      end
    wait_all(items);
    for (int slice = 0; slice < 8; slice++)
      foreach (kept[k])
        if (memory.reads_of(lines[slice][kept[k]]) != reads[slice][k])
          model.fail($sformatf("slice %0d evicted line %h, filled %0d of 15, out of pseudo-LRU order",
                               slice, lines[slice][kept[k]], kept[k] + 1));
    $display("[%0d] second pass of the replacement tree checked in %0d slices", cycle, 8);
  endtask
