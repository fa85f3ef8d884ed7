// DR-8 two core-domain resets under slow memory

  task automatic dr8_double_reset();
    intent items[$];
    line_t lines[$];
    begin_case("dr8_double_reset");
    memory.latency_min = 200;
    memory.latency_max = 300;

    // Misses that memory answers only after both resets
    for (int core = 0; core < 12; core++) begin
      lines.push_back(fresh_line(core % 8, 8'hC0 + core));
      void'(request(core, KIND_READ_SHARED, lines[core]));
    end
    wait_cycles(40);
    core_reset_pulse(4);
    wait_cycles(6);
    core_reset_pulse(4);
    wait_ports_open();
    memory.latency_min = 5;
    memory.latency_max = 30;

    // New misses reuse the trackers
    foreach (lines[i]) begin
      items.push_back(request((i + 4) % 16, KIND_READ_OWN, lines[i]));
      items.push_back(request(i, KIND_READ_SHARED, fresh_line(i % 8, 8'hD0 + i)));
    end
    wait_all(items);
  endtask
