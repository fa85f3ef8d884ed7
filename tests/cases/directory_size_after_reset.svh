// Directory size after a core-domain reset

  task automatic directory_size_after_reset();
    intent items[$];
    line_t lines[$];
    int invalidations;
    begin_case("directory_size_after_reset");

    // Leave a size packet as the last configuration before the reset
    configure(0, size_word(SIZE_256));
    drain();
    core_reset_pulse(4);
    wait_ports_open();

    // Eight lines of one directory set at 256 entries, two in each of four sets at 1,024
    for (int j = 0; j < 8; j++)
      lines.push_back(make_line(0, 8'h17 + 64 * (j % 4), 7800 + j));
    invalidations = cores.invalidations;
    foreach (lines[j])
      items.push_back(request(j, KIND_READ_SHARED, lines[j]));
    wait_all(items);
    wait_cycles(50);

    // At 1,024 entries no entry is a victim, so every core keeps its copy
    foreach (lines[j])
      if (holding(j, lines[j]) != HOLD_SHARED)
        model.fail($sformatf("core %0d lost line %h to a directory victim after the reset", j, lines[j]));
    if (cores.invalidations != invalidations)
      model.fail($sformatf("%0d invalidations after the reset, where 1,024 entries need none",
                           cores.invalidations - invalidations));
    else
      $display("[%0d] eight lines of one set at 256 entries held without invalidations", cycle);
  endtask
