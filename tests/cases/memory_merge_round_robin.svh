// Memory request merge between two slices of one column

  task automatic memory_merge_round_robin();
    intent items[$];
    int order[$];
    int count[2];
    int slice;
    begin_case("memory_merge_round_robin");

    // Hold the request credits, and fill the request FIFO with misses of slices 0 to 2
    memory.credit_hold = 1;
    for (int j = 0; j < 16; j++)
      items.push_back(request(j, KIND_READ_SHARED, make_line(j % 3, 8'h30 + j / 3, 7600 + j)));
    wait_cycles(150);

    // Queue six misses each on slices 3 and 7, which share column 3
    for (int j = 0; j < 6; j++) begin
      items.push_back(request(j, KIND_READ_SHARED, make_line(3, 8'h30 + j, 7700 + j)));
      items.push_back(request(j + 8, KIND_READ_SHARED, make_line(7, 8'h30 + j, 7700 + j)));
    end
    wait_cycles(150);

    // Release one credit every 12 to 20 memory cycles, so that both slots are full at every take
    memory.read_log.delete();
    memory.log_reads = 1;
    memory.credit_gap_min = 12;
    memory.credit_gap_max = 20;
    memory.credit_hold = 0;
    wait_all(items);
    memory.log_reads = 0;
    memory.credit_gap_min = 0;
    memory.credit_gap_max = 0;

    // Check that column 3 took slices 3 and 7 in turn until one had nothing left
    foreach (memory.read_log[i]) begin
      slice = int'(memory.read_log[i][6:4]);
      if (slice == 3 || slice == 7)
        order.push_back(slice);
    end
    if (order.size() != 12)
      model.fail($sformatf("%0d of 12 memory reads of slices 3 and 7 seen after the credits were released",
                           order.size()));
    count = '{0, 0};
    foreach (order[n]) begin
      if (n >= 2 && order[n] == order[n - 1] && count[order[n] == 3 ? 1 : 0] < 6)
        model.fail($sformatf("memory read %0d after the release is the second in a row from slice %0d", n, order[n]));
      count[order[n] == 3 ? 0 : 1]++;
    end
    $display("[%0d] column 3 alternated over %0d memory reads", cycle, order.size());
  endtask
