// Heads of both links to one slice take turns

  task automatic link_heads_alternate();
    intent items[$];
    intent lone;
    line_t lines[$];
    longint start;
    int ahead;
    begin_case("link_heads_alternate");
    for (int slice = 0; slice < 8; slice++) begin

      // Cache twelve lines of the slice and one more for core 2
      lines.delete();
      for (int i = 0; i < 13; i++) begin
        lines.push_back(fresh_line(slice, 8'h20 + i));
        items.push_back(request(7, KIND_READ_SHARED, lines[i]));
      end
      wait_all(items);
      items.delete();

      // Link 1 sends twelve hits back to back, and core 2's hit on link 0 follows the first
      start = cycle + 4;
      for (int i = 0; i < 12; i++)
        items.push_back(request_at(8 + i % 8, KIND_READ_SHARED, lines[i], start + i));
      lone = request_at(2, KIND_READ_SHARED, lines[12], start + 1);
      wait_done(lone);
      wait_all(items);

      // Count the hits of link 1 answered ahead of core 2's
      ahead = 0;
      foreach (items[i])
        if (items[i].first_beat_cycle < lone.first_beat_cycle)
          ahead++;
      items.delete();
      $display("[%0d] slice %0d: core 2's hit answered after %0d of link 1's", cycle, slice, ahead);
      if (ahead > 3)
        model.fail($sformatf("core 2's hit waited for %0d hits of link 1 in slice %0d", ahead, slice));
    end
  endtask
