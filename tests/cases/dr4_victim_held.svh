// DR-4 victim choice skips held ways

  task automatic dr4_victim_held();
    intent items[$];
    line_t owned;
    line_t ways[$];
    line_t line;
    begin_case("dr4_victim_held");
    configure(0, size_word(SIZE_256));

    // Fill one set at 256 entries, with its first line dirty at core 3
    owned = make_line(4, 8'h07, 1100);
    own_line(3, owned);
    for (int j = 1; j < 4; j++) begin
      ways.push_back(make_line(4, 8'h07 + 64 * (j % 4), 1100 + j));
      access(4 + j, KIND_READ_SHARED, ways[$]);
    end

    // Allocate new lines while recalls are answered late, with hits between them
    cores.recall_delay_max = 150;
    for (int j = 4; j < 12; j++) begin
      line = make_line(4, 8'h07 + 64 * (j % 4), 1100 + j);
      items.push_back(request(j, KIND_READ_SHARED, line));
      wait_cycles(3);
      foreach (ways[k]) begin
        drop_silently((k + 8) % 16, ways[k]);
        items.push_back(request((k + 8) % 16, KIND_READ_SHARED, ways[k]));
      end
      ways.push_back(line);
      wait_cycles(6);
    end
    wait_all(items);
    drain();
    model.check_capacity();
    cores.recall_delay_max = 0;
    configure(0, size_word(SIZE_1024));
  endtask
