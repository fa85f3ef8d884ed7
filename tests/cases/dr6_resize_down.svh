// DR-6 resize down with a live entry

  task automatic dr6_resize_down();
    intent size;
    intent read;
    line_t line;
    longint start;
    int offsets[3];
    offsets = '{0, 1, 3};
    begin_case("dr6_resize_down");

    // Row 133 owned by core 3 at 1,024 entries, and core 12 reads right behind the size packet
    foreach (offsets[k]) begin
      line = make_line(2, 133, 1200 + offsets[k]);
      own_line(3, line);
      start = cycle + 4;
      size = configure_at(0, size_word(SIZE_256), start);
      read = request_at(12, KIND_READ_SHARED, line, start + offsets[k]);
      wait_done(size);
      wait_done(read);
      configure(0, size_word(SIZE_1024));
    end
  endtask
