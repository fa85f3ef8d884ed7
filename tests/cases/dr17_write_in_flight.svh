// DR-17 core-domain reset during a memory write

  task automatic dr17_write_in_flight();
    line_t lines[$];
    int waited;
    begin_case("dr17_write_in_flight");
    for (int attempt = 0; attempt < 3; attempt++) begin
      memory.latency_min = 40;
      memory.latency_max = 60;
      lines.delete();
      for (int j = 0; j < 12; j++)
        lines.push_back(make_line(6, 8'h2C + 64 * (j % 4), 1500 + 20 * attempt + j));

      // Dirty lines through one cache set, so that victims go to memory
      foreach (lines[j])
        void'(request(j, KIND_READ_OWN, lines[j]));
      foreach (lines[j])
        void'(request(j, KIND_WRITEBACK, lines[j]));
      foreach (lines[j])
        void'(request((j + 4) % 16, KIND_READ_OWN, lines[j]));

      // Reset on a write packet's first beats, or while its answer is pending
      waited = 0;
      while (attempt == 1 ? !memory_write_in_flight() : !memory.write_open) begin
        @(posedge clk_mem);
        waited++;
        if (waited > 8000)
          stop("no memory write to interrupt");
      end
      core_reset_pulse(4 + attempt);
      wait_ports_open();
      if (memory.write_open)
        model.fail("core ports open while a memory write packet is incomplete");
      memory.latency_min = 10;
      memory.latency_max = 30;
      foreach (lines[j])
        access((j + 7) % 16, KIND_READ_SHARED, lines[j]);
    end
  endtask
