// DR-13 range opened over an owned line

  task automatic dr13_range_purge();
    line_t line;
    begin_case("dr13_range_purge");
    line = fresh_line(3, 8'h70);
    own_line(9, line);

    // The range write recalls core 9's copy before core 3 reads without coherence
    configure(0, range_word(2, 1, 3, line - 2, line + 2));
    if (holding(9, line) != HOLD_NONE)
      model.fail("core 9 keeps its copy after the range write");
    access(3, KIND_READ_SHARED, line);
    if (holding(3, line) != HOLD_PRIVATE)
      model.fail("core 3's read inside its range was not answered as non-coherent");

    // Hand the line back
    access(3, KIND_WRITEBACK, line);
    configure(0, range_word(2, 0, 3, line - 2, line + 2));
    access(9, KIND_READ_SHARED, line);
  endtask
