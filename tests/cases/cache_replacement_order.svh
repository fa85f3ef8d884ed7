// Cache replacement order in every slice

  task automatic cache_replacement_order();
    intent items[$];
    line_t lines[8][10];
    int kept[8];
    int reads[8][8];
    begin_case("cache_replacement_order");
    for (int slice = 0; slice < 8; slice++)
      for (int i = 0; i < 10; i++)
        lines[slice][i] = make_line(slice, 8'h3C + 64 * (i % 4), 7100 + i);

    // Fill an empty cache set and miss twice more, one read at a time
    for (int i = 0; i < 10; i++) begin
      for (int slice = 0; slice < 8; slice++)
        items.push_back(request(2 * slice, KIND_READ_SHARED, lines[slice][i]));
      wait_all(items);
      items.delete();
    end

    // Read again the lines that must hit. Ways 0 to 7 filled in order, so the tree has evicted ways 0 and 4.
    kept = '{1, 2, 3, 5, 6, 7, 8, 9};
    for (int slice = 0; slice < 8; slice++)
      foreach (kept[k]) begin
        line_t line;
        line = lines[slice][kept[k]];
        reads[slice][k] = memory.reads_of(line);
        drop_silently(2 * slice, line);
        items.push_back(request(2 * slice, KIND_READ_SHARED, line));
      end
    wait_all(items);
    for (int slice = 0; slice < 8; slice++)
      foreach (kept[k])
        if (memory.reads_of(lines[slice][kept[k]]) != reads[slice][k])
          model.fail($sformatf("slice %0d evicted line %h, filled %0d of 10, out of pseudo-LRU order",
                               slice, lines[slice][kept[k]], kept[k] + 1));
    $display("[%0d] replacement order checked in %0d slices", cycle, 8);
  endtask
