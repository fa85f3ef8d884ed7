// Protocol model: ownership request right behind a size packet

  task automatic resize_with_traffic();
    intent size;
    intent own;
    line_t x;
    longint start;
    begin_case("resize_with_traffic");

    // 256 to 1,024, then 1,024 to 256, with core 0's copy in a set that moves
    for (int round = 0; round < 2; round++) begin
      configure(0, size_word(round == 0 ? SIZE_256 : SIZE_1024));
      x = make_line(4, 8'h0D + 64 * (round + 1), 2200 + round);
      access(0, KIND_READ_SHARED, x);
      start = cycle + 4;
      size = configure_at(0, size_word(round == 0 ? SIZE_1024 : SIZE_256), start);
      own = request_at(8, KIND_READ_OWN, x, start + 1);
      wait_done(size);
      wait_done(own);
    end
    configure(0, size_word(SIZE_1024));
  endtask
