// Range entry 7 for a core on link 1

  task automatic range_owner_on_link1();
    intent items[$];
    line_t lines[$];
    begin_case("range_owner_on_link1");
    for (int j = 0; j < 6; j++)
      lines.push_back(make_line(3, 8'h5B, 7400 + j));

    // Let core 9 own six lines of one directory set, more than its four ways, so that any invalidation is an error
    fence(lines[0], lines[$]);
    configure(1, range_word(7, 1, 9, lines[0], lines[$]));
    unfence();
    foreach (lines[j])
      items.push_back(request(9, KIND_READ_OWN, lines[j]));
    wait_all(items);
    wait_cycles(100);

    // Hand the lines back
    retire_range(9);
    fence(lines[0], lines[$]);
    configure(9, range_word(7, 0, 9, lines[0], lines[$]));
    unfence();
    $display("[%0d] range entry 7 for core 9 closed", cycle);
  endtask
