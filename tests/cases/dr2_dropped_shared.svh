// DR-2 invalidation of a dropped shared copy

  task automatic dr2_dropped_shared();
    intent own;
    intent other;
    line_t line;
    longint start;
    begin_case("dr2_dropped_shared");

    // A sharer that dropped its copy silently answers at once
    line = fresh_line(4, 8'h58);
    access(3, KIND_READ_SHARED, line);
    drop_silently(3, line);
    access(11, KIND_READ_OWN, line);

    // The same, while the stale sharer asks for ownership itself
    line = fresh_line(4, 8'h59);
    access(3, KIND_READ_SHARED, line);
    drop_silently(3, line);
    start = cycle + 4;
    own = request_at(11, KIND_READ_OWN, line, start);
    other = request_at(3, KIND_READ_OWN, line, start);
    wait_done(own);
    wait_done(other);
  endtask
