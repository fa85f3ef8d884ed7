// DR-6 resize up with a live entry

  task automatic dr6_resize_up();
    intent size;
    intent read;
    line_t line;
    longint start;
    begin_case("dr6_resize_up");

    // An entry made at 256 entries moves to another row, and core 12 asks for ownership behind the packet
    for (int offset = 0; offset < 4; offset += 2) begin
      configure(0, size_word(SIZE_256));
      line = make_line(2, 8'h05 + 64 * (offset + 1), 1210 + offset);
      own_line(3, line);
      start = cycle + 4;
      size = configure_at(0, size_word(SIZE_1024), start);
      read = request_at(12, KIND_READ_OWN, line, start + offset);
      wait_done(size);
      wait_done(read);
    end
  endtask
