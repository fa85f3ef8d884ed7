// Private reads while a resize walk runs

  task automatic private_reads_during_resize();
    intent items[$];
    intent size;
    line_t lines[$];
    line_t first;
    line_t last;
    longint start;
    int early;
    begin_case("private_reads_during_resize");
    for (int j = 0; j < 12; j++)
      lines.push_back(make_line(0, 8'h66 + j, 7700));
    first = lines[0];
    last = lines[$] + 7;

    // Give core 3 a range over twelve lines of slice 0
    fence(first, last);
    configure(3, range_word(4, 1, 3, first, last));
    unfence();

    // Resize from link 1, and read privately on link 0 while the walk steps
    start = cycle + 4;
    size = configure_at(12, size_word(SIZE_512), start);
    foreach (lines[j])
      items.push_back(request_at(3, j % 2 ? KIND_READ_OWN : KIND_READ_SHARED, lines[j], start + 8 + 30 * j));
    wait_done(size);
    wait_all(items);

    // The case tests nothing unless most reads met the walk
    early = 0;
    foreach (items[j])
      if (items[j].sent_cycle < size.done_cycle)
        early++;
    if (early < 8)
      model.fail($sformatf("only %0d of %0d private reads were sent during the walk", early, items.size()));
    else
      $display("[%0d] %0d private reads sent during the walk, which ended in cycle %0d", cycle, early, size.done_cycle);

    // Hand the lines back and restore the size
    retire_range(3);
    fence(first, last);
    configure(3, range_word(4, 0, 3, first, last));
    unfence();
    configure(12, size_word(SIZE_1024));
  endtask
