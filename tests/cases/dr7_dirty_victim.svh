// DR-7 memory-domain reset with a dirty victim in flight

  task automatic dr7_dirty_victim();
    intent items[$];
    line_t lines[$];
    int waited;
    begin_case("dr7_dirty_victim");
    memory.latency_min = 60;
    memory.latency_max = 80;
    for (int j = 0; j < 12; j++)
      lines.push_back(make_line(2, 8'h15 + 64 * (j % 4), 1300 + j));

    // Twelve dirty lines through one cache set of eight ways
    foreach (lines[j])
      items.push_back(request(j, KIND_READ_OWN, lines[j]));
    wait_all(items);
    items.delete();
    foreach (lines[j])
      items.push_back(request(j, KIND_WRITEBACK, lines[j]));
    foreach (lines[j])
      items.push_back(request((j + 4) % 16, KIND_READ_OWN, lines[j]));

    // Reset the memory domain while a write packet is arriving
    waited = 0;
    while (!memory.write_open) begin
      @(posedge clk_mem);
      waited++;
      if (waited > 8000)
        stop("no memory write packet to interrupt");
    end
    $display("[%0d] memory write of line %h cut after %0d beats", cycle, memory.write_line, memory.write_beats);
    mem_reset_pulse(5);
    wait_all(items);
    memory.latency_min = 10;
    memory.latency_max = 30;

    // Every line still has its latest value
    items.delete();
    foreach (lines[j])
      items.push_back(request((j + 9) % 16, KIND_READ_SHARED, lines[j]));
    wait_all(items);
  endtask
