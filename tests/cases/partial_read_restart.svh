// Memory-domain reset after part of a read answer

  task automatic partial_read_restart();
    intent items[$];
    int waited;
    begin_case("partial_read_restart");
    memory.latency_min = 40;
    memory.latency_max = 60;

    // Six misses on slice 0 take its trackers 0 to 5
    for (int j = 0; j < 6; j++)
      items.push_back(request(j, KIND_READ_SHARED, fresh_line(0, 8'h48 + j)));

    // Wait until memory has sent beats 0 and 1 of the read for tracker 4
    waited = 0;
    do begin
      @(negedge clk_mem);
      waited++;
      if (waited > 4000)
        stop("no read answer for tracker 4 of slice 0 to cut");
    end while (!(memory.current != null && !memory.current.write && memory.current.id == 7'h04
                 && memory.current_beat == 2));
    $display("[%0d] memory holds beats 2 and 3 of the read for tracker 4 of slice 0", cycle);

    // Send nothing more until the two beats have left the response FIFO for the slice.
    // Dropping the fabric's queue changes nothing, because the reset below drops it too.
    waited = 0;
    do begin
      memory.current = null;
      memory.jobs.delete();
      @(negedge clk_mem);
      waited++;
      if (waited > 200)
        stop("memory response credits do not come back");
    end while (memory.response_credits != MEM_RSP_DEPTH);
    repeat (8) begin
      memory.current = null;
      memory.jobs.delete();
      @(negedge clk_mem);
    end

    // The slice must drop the two beats and take all four of the read sent again
    mem_reset_pulse(5);
    wait_all(items);
    memory.latency_min = 30;
    memory.latency_max = 90;
  endtask
