// DR-9 same-set requests one to three cycles apart

  task automatic dr9_same_set();
    intent items[$];
    line_t a;
    line_t b;
    line_t c;
    longint start;
    begin_case("dr9_same_set");
    for (int variant = 0; variant < 2; variant++) begin
      for (int spacing = 1; spacing <= 3; spacing++) begin
        a = fresh_line(4, 8'h66);
        b = fresh_line(5, 8'h66);
        c = fresh_line(4, 8'h66);

        // Cache both lines with no directory entry left behind
        own_line(15, a);
        access(15, KIND_WRITEBACK, a);
        own_line(15, c);
        access(15, KIND_WRITEBACK, c);

        // Allocate both entries, from two links or from one link with requests between
        start = cycle + 4;
        items.push_back(request_at(1, KIND_READ_SHARED, a, start));
        if (variant == 0) begin
          items.push_back(request_at(9, KIND_READ_SHARED, c, start + spacing));
        end
        else begin
          for (int k = 1; k < spacing; k++)
            items.push_back(request_at(2 + k, KIND_READ_SHARED, b, start + k));
          items.push_back(request_at(2, KIND_READ_SHARED, c, start + spacing));
        end
        wait_all(items);
        items.delete();

        // Ownership of each line must reach its reader
        access(10, KIND_READ_OWN, a);
        access(11, KIND_READ_OWN, c);
        if (holding(1, a) != HOLD_NONE || holding(variant == 0 ? 9 : 2, c) != HOLD_NONE)
          model.fail($sformatf("dr9_same_set spacing %0d: a reader kept its copy", spacing));
      end
    end
  endtask
