// DR-1 non-coherent writeback before a range is cleared

  task automatic dr1_nc_writeback_clear();
    line_t line;
    begin_case("dr1_nc_writeback_clear");

    // The runtime clears the range only once the writeback is answered, and core 9 reads at once
    for (int round = 0; round < 2; round++) begin
      line = fresh_line(2, 8'h48 + round);
      configure(0, range_word(1, 1, 3, line, line));
      access(3, KIND_READ_OWN, line);
      access(3, KIND_WRITEBACK, line);
      configure(round == 0 ? 0 : 3, range_word(1, 0, 3, line, line));
      access(9, KIND_READ_SHARED, line);
    end
  endtask
