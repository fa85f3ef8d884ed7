// Protocol model: victim choice skips a held way

  task automatic victim_skips_held_way();
    intent items[$];
    line_t x;
    line_t ways[$];
    begin_case("victim_skips_held_way");
    configure(0, size_word(SIZE_256));

    // X owned by core 8 and three shared lines fill one set at 256 entries
    x = make_line(5, 8'h0B, 2000);
    own_line(8, x);
    for (int k = 1; k < 4; k++) begin
      ways.push_back(make_line(5, 8'h0B + 64 * k, 2000 + k));
      access(9, KIND_READ_SHARED, ways[$]);
    end

    // Core 0's read recalls X and core 8's answer is held, while hits move the replacement
    cores.hold_acks[8] = 1;
    items.push_back(request(0, KIND_READ_SHARED, x));
    wait_cycles(20);
    foreach (ways[k])
      items.push_back(request(10, KIND_READ_SHARED, ways[k]));
    wait_cycles(20);

    // A fifth line of the set must not take X's way
    items.push_back(request(1, KIND_READ_SHARED, make_line(5, 8'h0B, 2004)));
    wait_cycles(40);
    cores.hold_acks[8] = 0;
    wait_all(items);
    drain();
    model.check_capacity();
    configure(0, size_word(SIZE_1024));
  endtask
