// Directory replacement after a recall, in every slice

  task automatic directory_replacement_order();
    intent items[$];
    line_t lines[8][5];
    int reader[8];
    int owner[8];
    int newcomer[8];
    begin_case("directory_replacement_order");
    for (int slice = 0; slice < 8; slice++) begin
      for (int i = 0; i < 5; i++)
        lines[slice][i] = make_line(slice, 8'h4E, 7300 + i);
      reader[slice] = slice;
      owner[slice] = 15 - slice;
      newcomer[slice] = slice + 4;
    end

    // Fill an empty directory set with shared lines, one read at a time
    for (int i = 0; i < 4; i++) begin
      for (int slice = 0; slice < 8; slice++)
        items.push_back(request(reader[slice], KIND_READ_SHARED, lines[slice][i]));
      wait_all(items);
      items.delete();
    end

    // Take the line of way 0 for ownership, which invalidates the reader and ends in a reissue
    for (int slice = 0; slice < 8; slice++)
      items.push_back(request(owner[slice], KIND_READ_OWN, lines[slice][0]));
    wait_all(items);
    items.delete();
    drain();

    // Allocate a fifth line. The tree points at way 2, and never at the way just used.
    for (int slice = 0; slice < 8; slice++)
      items.push_back(request(newcomer[slice], KIND_READ_SHARED, lines[slice][4]));
    wait_all(items);
    items.delete();
    drain();
    for (int slice = 0; slice < 8; slice++) begin
      if (holding(owner[slice], lines[slice][0]) != HOLD_OWNED)
        model.fail($sformatf("slice %0d evicted directory entry %h, which core %0d had just taken for ownership",
                             slice, lines[slice][0], owner[slice]));
      if (holding(reader[slice], lines[slice][2]) != HOLD_NONE)
        model.fail($sformatf("slice %0d kept directory entry %h, the pseudo-LRU way after the recall",
                             slice, lines[slice][2]));
    end
    $display("[%0d] directory replacement order checked in %0d slices", cycle, 8);
  endtask
