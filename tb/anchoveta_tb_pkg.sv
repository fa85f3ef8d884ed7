// Core and memory agents

package anchoveta_tb_pkg;

  import anchoveta_pkg::*;
  import anchoveta_model_pkg::*;

  // Seeded generator, so that a run repeats from its plusargs alone
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
      if (state == '0)
        state = 64'd1;
    endfunction

    function int unsigned next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct packed {
    logic [1:0] opcode;
    logic [3:0] core;
    logic [3:0] tag;
    logic [43:0] addr;
    logic [127:0] data;
  } req_flit_t;

  typedef struct packed {
    logic [3:0] core;
    logic [6:0] txn;
    logic dirty;
    logic [127:0] data;
  } ack_flit_t;

  // A request that a test or the traffic generator wants sent
  class intent;
    int core;
    kind_t kind;
    line_t line;
    logic [127:0] config_word;
    longint not_before;
    int want_tag;
    bit second_read;
    bit sent;
    bit done;
    bit dropped;
    int tag;
    int status;
    int unsigned version;
    longint sent_cycle;
    longint first_beat_cycle;
    longint done_cycle;

    function new(int core, kind_t kind, line_t line);
      this.core = core;
      this.kind = kind;
      this.line = line;
      config_word = '0;
      not_before = 0;
      want_tag = -1;
      second_read = 0;
      sent = 0;
      done = 0;
      dropped = 0;
      tag = -1;
      status = -1;
      version = 0;
      sent_cycle = 0;
      first_beat_cycle = 0;
      done_cycle = 0;
    endfunction
  endclass

  class ack_packet;
    int core;
    logic [6:0] txn;
    bit dirty;
    line_t line;
    int unsigned version;
    longint ready;
  endclass

  // Sixteen cores on two links, keeping the rules for the cores
  class core_agents;
    cluster_model model;
    random_source random;

    // Traffic knobs
    bit traffic_on;
    bit workload;
    bit workload_saturate;
    longint workload_due[2];
    int workload_count[2];
    int offer_percent;
    int own_percent;
    int store_percent;
    int writeback_percent;
    int drop_percent;
    int private_percent;
    int recall_delay_max;
    line_t shared_pool[$];
    line_t private_pool[16][$];
    line_t range_pool[16][$];
    bit hold_acks[16];
    line_t fence_first[$];
    line_t fence_last[$];

    intent directed[2][$];
    intent by_tag[16][16];
    int round_robin[2];
    req_flit_t request_rest[2][$];
    ack_packet acks[2][$];
    ack_flit_t ack_rest[2][$];

    // Response packet in progress on each link
    bit packet_open[2];
    int packet_core[2];
    int packet_tag[2];
    int packet_beat[2];

    // Figures
    int completed_reads;
    int completed_writebacks;
    int invalidations;
    int recalls;
    int dirty_acks;
    int use_once;
    int recalls_held;

    function new(cluster_model model, random_source random);
      this.model = model;
      this.random = random;
      traffic_on = 0;
      workload = 0;
      workload_saturate = 0;
      offer_percent = 60;
      own_percent = 40;
      store_percent = 70;
      writeback_percent = 30;
      drop_percent = 20;
      private_percent = 40;
      recall_delay_max = 0;
      completed_reads = 0;
      completed_writebacks = 0;
      invalidations = 0;
      recalls = 0;
      dirty_acks = 0;
      use_once = 0;
      recalls_held = 0;
      for (int c = 0; c < 16; c++)
        hold_acks[c] = 0;
      reset();
    endfunction

    // Cores and mesh stops lose everything with rst_core_n
    function void reset();
      for (int link = 0; link < 2; link++) begin
        foreach (directed[link][i]) begin
          directed[link][i].dropped = 1;
          directed[link][i].done = 1;
        end
        directed[link].delete();
        request_rest[link].delete();
        acks[link].delete();
        ack_rest[link].delete();
        round_robin[link] = 0;
        packet_open[link] = 0;
        packet_core[link] = 0;
        packet_tag[link] = 0;
        packet_beat[link] = 0;
      end
      for (int c = 0; c < 16; c++)
        for (int t = 0; t < 16; t++) begin
          if (by_tag[c][t] != null) begin
            by_tag[c][t].dropped = 1;
            by_tag[c][t].done = 1;
          end
          by_tag[c][t] = null;
        end
    endfunction

    function int free_tag(int core);
      for (int t = 0; t < 16; t++)
        if (by_tag[core][t] == null)
          return t;
      return -1;
    endfunction

    function bit fenced(line_t line);
      foreach (fence_first[i])
        if (line >= fence_first[i] && line <= fence_last[i])
          return 1;
      return 0;
    endfunction

    function bit owns_range_line(int core, line_t line);
      foreach (range_pool[core][i])
        if (range_pool[core][i] == line)
          return 1;
      return 0;
    endfunction

    // Send an intent: 1 sent, 0 try again later, -1 dropped
    function int launch(intent item, int link, output req_flit_t flit);
      line_record record;
      request_record request;
      int tag;
      bit nc;
      flit = '0;
      tag = free_tag(item.core);
      if (item.want_tag >= 0)
        tag = by_tag[item.core][item.want_tag] == null ? item.want_tag : -1;
      if (tag < 0)
        return 0;
      flit.core = 4'(item.core);
      flit.tag = 4'(tag);
      flit.addr = {item.line, 6'd0};

      // Configuration packet
      if (item.kind == KIND_CONFIG) begin
        flit.opcode = OP_CONFIG;
        flit.addr = '0;
        flit.data = item.config_word;
        request = model.issue(item.core, tag, KIND_CONFIG, 0, '0, item.config_word);
      end

      // Writeback from an owned or private copy
      else if (item.kind == KIND_WRITEBACK) begin
        record = model.get(item.line);
        if (record.hold[item.core] != HOLD_OWNED && record.hold[item.core] != HOLD_PRIVATE)
          return -1;
        nc = model.noncoherent_on_link(item.core, item.line);
        if (nc != (record.hold[item.core] == HOLD_PRIVATE))
          model.fail($sformatf("testbench: core %0d writes back line %h across a range change", item.core, item.line));
        item.version = record.held_version[item.core];
        record.in_buffer[item.core] = 1;
        record.buffer_version[item.core] = item.version;
        record.hold[item.core] = HOLD_NONE;
        flit.opcode = OP_WRITEBACK;
        flit.data = beat_word(item.line, item.version, 0);
        for (int beat = 1; beat < 4; beat++) begin
          req_flit_t rest;
          rest = flit;
          rest.data = beat_word(item.line, item.version, beat);
          request_rest[link].push_back(rest);
        end
        request = model.issue(item.core, tag, KIND_WRITEBACK, nc, item.line, '0);
      end

      // Shared read or read for ownership, a second one only when the intent asks for it
      else begin
        record = model.get(item.line);
        if ((record.pending[item.core] && !item.second_read) || record.in_buffer[item.core]
            || record.recall_held[item.core])
          return -1;
        nc = model.noncoherent_on_link(item.core, item.line);
        flit.opcode = item.kind == KIND_READ_OWN ? OP_READ_OWN : OP_READ_SHARED;
        request = model.issue(item.core, tag, item.kind, nc, item.line, '0);
      end

      item.tag = tag;
      item.sent = 1;
      item.sent_cycle = model.now;
      by_tag[item.core][tag] = item;
      return 1;
    endfunction

    // Choose a random request for one core, or none
    function intent random_intent(int core);
      intent item;
      line_t line;
      line_record record;
      kind_t kind;
      bit in_range;
      in_range = range_pool[core].size() > 0 && random.chance(50);
      if (in_range)
        line = range_pool[core][random.below(range_pool[core].size())];
      else if (private_pool[core].size() > 0 && (shared_pool.size() == 0 || random.chance(private_percent)))
        line = private_pool[core][random.below(private_pool[core].size())];
      else if (shared_pool.size() > 0)
        line = shared_pool[random.below(shared_pool.size())];
      else
        return null;
      if (!in_range && (fenced(line) || model.in_any_range(line)))
        return null;
      if (in_range && !model.noncoherent_on_link(core, line))
        return null;
      record = model.get(line);
      if (record.pending[core] || record.in_buffer[core] || record.recall_held[core])
        return null;
      case (record.hold[core])
        HOLD_NONE: kind = random.chance(own_percent) ? KIND_READ_OWN : KIND_READ_SHARED;
        HOLD_SHARED: begin
          if (random.chance(drop_percent)) begin
            record.hold[core] = HOLD_NONE;
            return null;
          end
          if (!random.chance(own_percent))
            return null;
          kind = KIND_READ_OWN;
        end
        default: begin
          if (!random.chance(writeback_percent)) begin
            if (random.chance(store_percent / 4))
              void'(model.store(core, line));
            return null;
          end
          kind = KIND_WRITEBACK;
        end
      endcase
      item = new(core, kind, line);
      return item;
    endfunction

    // Next request flit of a link that holds a credit
    function bit next_request(int link, output req_flit_t flit);
      intent item;
      int result;
      int core;
      flit = '0;

      // Finish a writeback packet
      if (request_rest[link].size() > 0) begin
        flit = request_rest[link].pop_front();
        return 1;
      end

      // Directed requests first, in order
      while (directed[link].size() > 0 && directed[link][0].not_before <= model.now) begin
        item = directed[link][0];
        result = launch(item, link, flit);
        if (result == 0)
          break;
        void'(directed[link].pop_front());
        if (result > 0)
          return 1;
        item.dropped = 1;
        item.done = 1;
      end
      if (directed[link].size() > 0)
        return 0;

      if (traffic_on && workload)
        return workload_request(link, flit);

      // Random traffic
      if (!traffic_on || !random.chance(offer_percent))
        return 0;
      for (int k = 0; k < 8; k++) begin
        core = link * 8 + (round_robin[link] + k) % 8;
        item = random_intent(core);
        if (item == null)
          continue;
        result = launch(item, link, flit);
        if (result > 0) begin
          round_robin[link] = (round_robin[link] + k + 1) % 8;
          return 1;
        end
      end
      return 0;
    endfunction

    // One hitting read a link every four cycles, the two links four slices apart
    function bit workload_request(int link, output req_flit_t flit);
      intent item;
      line_record record;
      int core;
      int slice;
      line_t line;
      flit = '0;
      if (!workload_saturate && model.now < workload_due[link])
        return 0;
      core = link * 8 + workload_count[link] % 8;
      slice = (workload_count[link] / 8 + workload_count[link] + 4 * link) % 8;
      line = private_pool[core][slice];
      record = model.get(line);
      if (record.pending[core])
        return 0;
      record.hold[core] = HOLD_NONE;
      item = new(core, KIND_READ_SHARED, line);
      if (launch(item, link, flit) <= 0)
        return 0;
      workload_count[link]++;
      workload_due[link] += 4;
      return 1;
    endfunction

    function void start_workload();
      for (int link = 0; link < 2; link++) begin
        workload_due[link] = model.now;
        workload_count[link] = 0;
      end
      workload = 1;
      workload_saturate = 0;
      traffic_on = 1;
    endfunction

    function void queue_ack(int core, logic [6:0] txn, bit dirty, line_t line, int unsigned version, int delay);
      ack_packet packet;
      packet = new();
      packet.core = core;
      packet.txn = txn;
      packet.dirty = dirty;
      packet.line = line;
      packet.version = version;
      packet.ready = model.now + delay;
      acks[core / 8].push_back(packet);
      if (dirty)
        dirty_acks++;
    endfunction

    // Next acknowledge flit of a link that holds a credit
    function bit next_ack(int link, output ack_flit_t flit);
      ack_packet packet;
      flit = '0;
      if (ack_rest[link].size() > 0) begin
        flit = ack_rest[link].pop_front();
        return 1;
      end
      foreach (acks[link][i]) begin
        if (acks[link][i].ready > model.now || hold_acks[acks[link][i].core])
          continue;
        packet = acks[link][i];
        acks[link].delete(i);
        flit.core = 4'(packet.core);
        flit.txn = packet.txn;
        flit.dirty = packet.dirty;
        if (packet.dirty) begin
          flit.data = beat_word(packet.line, packet.version, 0);
          for (int beat = 1; beat < 4; beat++) begin
            ack_flit_t rest;
            rest = flit;
            rest.data = beat_word(packet.line, packet.version, beat);
            ack_rest[link].push_back(rest);
          end
        end
        return 1;
      end
      return 0;
    endfunction

    // Invalidations, answered by the rules for the cores
    function void on_invalidation(int link, bit kind, line_t line, logic [7:0] mask, logic [6:0] txn);
      line_record record;
      int core;
      model.check_invalidation(link, kind, line, mask, txn);
      record = model.get(line);
      for (int i = 0; i < 8; i++) begin
        if (!mask[i])
          continue;
        core = link * 8 + i;
        invalidations++;

        // Shared copy: answer at once
        if (kind == INV_SHARED) begin
          if (record.hold[core] == HOLD_OWNED)
            model.fail($sformatf("shared invalidation of line %h reaches its owner, core %0d", line, core));
          foreach (record.reads[core][k])
            if (record.reads[core][k].kind != KIND_READ_OWN || record.reads[core][k].noncoherent)
              record.reads[core][k].inv_seen = 1;
          if (record.hold[core] == HOLD_SHARED)
            record.hold[core] = HOLD_NONE;
          if (!record.pending[core]) begin
            record.may_share[core] = 0;
            record.may_own[core] = 0;
          end
          else if (!record.pending_own[core])
            record.may_own[core] = 0;
          queue_ack(core, txn, 0, line, 0, 0);
          continue;
        end

        // Recall: answer from the line or the buffer, also beside a second read, else wait for an ownership fill
        recalls++;
        if (record.hold[core] == HOLD_OWNED) begin
          queue_ack(core, txn, 1, line, record.held_version[core], random.between(0, recall_delay_max));
          record.hold[core] = HOLD_NONE;
          if (!record.pending_own[core])
            record.may_own[core] = 0;
        end
        else if (record.in_buffer[core]) begin
          queue_ack(core, txn, 1, line, record.buffer_version[core], random.between(0, recall_delay_max));
          if (!record.pending_own[core])
            record.may_own[core] = 0;
        end
        else if (record.pending_own[core]) begin
          if (record.recall_held[core])
            model.fail($sformatf("second recall of line %h at core %0d before the first is answered", line, core));
          record.recall_held[core] = 1;
          record.recall_txn[core] = txn;
          recalls_held++;
        end
        else begin
          if (record.hold[core] == HOLD_SHARED)
            model.fail($sformatf("recall of line %h reaches core %0d, which holds only a shared copy", line, core));
          record.hold[core] = HOLD_NONE;
          queue_ack(core, txn, 0, line, 0, random.between(0, recall_delay_max));
          if (!(record.pending[core] && record.pending_own[core]))
            record.may_own[core] = 0;
        end
      end
    endfunction

    // Responses, matched by core and tag
    function void on_response(int link, int core, int tag, int beat, int status, logic [127:0] data);
      request_record request;
      intent item;
      line_record record;
      int expected;
      if (core / 8 != link) begin
        model.fail($sformatf("link %0d response for core %0d", link, core));
        return;
      end
      request = model.outstanding[core][tag];
      item = by_tag[core][tag];
      if (request == null || item == null) begin
        model.fail($sformatf("link %0d response for core %0d tag %0d, which has no request outstanding", link, core, tag));
        return;
      end

      // Packets are never interleaved on the channel
      if (packet_open[link] && (packet_core[link] != core || packet_tag[link] != tag || packet_beat[link] != beat))
        model.fail($sformatf("link %0d response beat %0d of core %0d tag %0d interleaves core %0d tag %0d",
                             link, beat, core, tag, packet_core[link], packet_tag[link]));

      // Writeback and configuration answers
      if (request.kind == KIND_WRITEBACK || request.kind == KIND_CONFIG) begin
        expected = request.kind == KIND_WRITEBACK ? RSP_WRITEBACK_DONE
                 : model.config_refused(request.config_word) ? RSP_CONFIG_ERROR : RSP_CONFIG_DONE;
        if (status != expected || beat != 0 || data != '0)
          model.fail($sformatf("core %0d tag %0d answered with status %0d beat %0d data %h, expected status %0d",
                               core, tag, status, beat, data, expected));
        packet_open[link] = 0;
        model.outstanding[core][tag] = null;
        by_tag[core][tag] = null;
        item.status = status;
        item.first_beat_cycle = model.now;
        item.done_cycle = model.now;
        item.done = 1;
        if (request.kind == KIND_WRITEBACK) begin
          record = model.get(request.line);
          record.in_buffer[core] = 0;
          model.writeback_answered(request.line, item.version);
          completed_writebacks++;
        end
        else begin
          model.config_pending[link] = 0;
          if (status == RSP_CONFIG_DONE) begin
            model.apply_config(request.config_word);
            model.check_range_reads(request);
          end
        end
        return;
      end

      // Read data, four beats in order
      if (status != RSP_DATA || beat != request.beats)
        model.fail($sformatf("core %0d tag %0d read of line %h: status %0d beat %0d, expected data beat %0d",
                             core, tag, request.line, status, beat, request.beats));
      if (!word_intact(data) || word_line(data) != request.line || word_beat(data) != beat)
        model.fail($sformatf("core %0d tag %0d read of line %h: beat %0d carries %h", core, tag, request.line, beat, data));
      else if (request.beats > 0 && word_version(data) != request.version)
        model.fail($sformatf("core %0d tag %0d read of line %h: beats of versions %0d and %0d",
                             core, tag, request.line, request.version, word_version(data)));
      if (request.beats == 0) begin
        request.version = word_version(data);
        item.first_beat_cycle = model.now;
      end
      request.beats++;
      packet_open[link] = request.beats < 4;
      packet_core[link] = core;
      packet_tag[link] = tag;
      packet_beat[link] = request.beats;
      if (request.beats < 4)
        return;

      model.outstanding[core][tag] = null;
      by_tag[core][tag] = null;
      item.version = request.version;
      item.status = status;
      item.done_cycle = model.now;
      item.done = 1;
      completed_reads++;
      fill(request);
    endfunction

    // Use a fill as the rules for the cores say
    function void fill(request_record request);
      line_record record;
      int core;
      core = request.core;
      record = model.get(request.line);
      record.remove_read(request);
      model.check_read(request, request.version);

      if (request.noncoherent) begin
        model.check_grant(core, request.line, 1, 1);
        record.hold[core] = HOLD_PRIVATE;
        record.held_version[core] = request.version;
        if (random.chance(store_percent))
          void'(model.store(core, request.line));
      end
      else if (request.kind == KIND_READ_SHARED) begin
        if (request.inv_seen) begin
          use_once++;
        end
        else begin
          model.check_grant(core, request.line, 0, 0);
          model.check_kept(request, request.version);
          record.hold[core] = HOLD_SHARED;
          record.held_version[core] = request.version;
        end
      end
      else begin
        model.check_grant(core, request.line, 1, 0);
        model.check_kept(request, request.version);
        record.hold[core] = HOLD_OWNED;
        record.held_version[core] = request.version;
        if (random.chance(store_percent))
          void'(model.store(core, request.line));
      end

      // Answer a held recall once the line is owned, or once no ownership fill is left to wait for
      if (record.recall_held[core] && (record.hold[core] == HOLD_OWNED || !record.pending_own[core])) begin
        queue_ack(core, record.recall_txn[core], record.hold[core] == HOLD_OWNED, request.line,
                  record.held_version[core], random.between(0, recall_delay_max));
        record.hold[core] = HOLD_NONE;
        record.recall_held[core] = 0;
        if (!record.pending_own[core])
          record.may_own[core] = 0;
      end
    endfunction

    function bit ack_waiting(int core, line_t line);
      foreach (acks[core / 8][i])
        if (acks[core / 8][i].core == core && acks[core / 8][i].line == line)
          return 1;
      return 0;
    endfunction

    function bit idle();
      if (model.outstanding_count() != 0)
        return 0;
      for (int link = 0; link < 2; link++)
        if (directed[link].size() != 0 || request_rest[link].size() != 0 || acks[link].size() != 0
            || ack_rest[link].size() != 0)
          return 0;
      return 1;
    endfunction
  endclass

  // Memory fabric on clk_mem
  class memory_job;
    bit write;
    logic [6:0] id;
    line_t line;
    int unsigned version;
    longint due;
  endclass

  class memory_agent;
    cluster_model model;
    random_source random;
    int latency_min;
    int latency_max;
    int credit_depth;
    int credit_percent;
    longint now;

    // Write packet being assembled
    bit write_open;
    int write_beats;
    logic [6:0] write_id;
    line_t write_line;
    int unsigned write_version;
    bit write_bad;

    memory_job jobs[$];
    memory_job current;
    int current_beat;
    int credits_owed;
    int cluster_credits;
    int response_credits;
    bit id_busy[128];
    int reads;
    int writes;

    // Request credit pacing
    bit credit_hold;
    int credit_gap_min;
    int credit_gap_max;
    longint next_credit;

    // Reads of each line, and their order while logged
    int line_reads[line_t];
    bit log_reads;
    logic [6:0] read_log[$];

    function new(cluster_model model, random_source random);
      this.model = model;
      this.random = random;
      latency_min = 8;
      latency_max = 40;
      credit_depth = 8;
      credit_percent = 100;
      now = 0;
      reads = 0;
      writes = 0;
      credit_hold = 0;
      credit_gap_min = 0;
      credit_gap_max = 0;
      next_credit = 0;
      log_reads = 0;
      reset();
    endfunction

    // The fabric's link stop is reset with rst_mem_n; the memory array keeps its contents
    function void reset();
      write_open = 0;
      write_beats = 0;
      write_id = '0;
      write_line = '0;
      write_version = 0;
      write_bad = 0;
      jobs.delete();
      current = null;
      current_beat = 0;
      credits_owed = credit_depth;
      cluster_credits = 0;
      response_credits = 0;
      for (int i = 0; i < 128; i++)
        id_busy[i] = 0;
    endfunction

    function void on_request(bit write, logic [6:0] id, line_t line, logic [127:0] data);
      memory_job job;
      if (cluster_credits == 0)
        model.fail($sformatf("memory request flit of id %0h without a credit", id));
      else
        cluster_credits--;
      credits_owed++;

      // Continue a write packet
      if (write_open) begin
        if (!write || id != write_id || line != write_line) begin
          model.fail($sformatf("memory write of line %h (id %0h) cut after %0d beats", write_line, write_id, write_beats));
          write_open = 0;
        end
        else begin
          if (!word_intact(data) || word_line(data) != line || word_beat(data) != write_beats
              || word_version(data) != write_version)
            write_bad = 1;
          write_beats++;
          if (write_beats == 4) begin
            write_open = 0;
            if (write_bad)
              model.fail($sformatf("memory write of line %h carries corrupt or mixed beats", line));
            else
              model.memory_write(line, write_version);
            writes++;
            job = new();
            job.write = 1;
            job.id = id;
            job.line = line;
            job.due = now + random.between(latency_min, latency_max);
            jobs.push_back(job);
          end
          return;
        end
      end

      if (int'(id[6:4]) != line_slice(line) || id[3:0] >= 4'd12)
        model.fail($sformatf("memory request for line %h carries id %h", line, id));
      if (id_busy[id])
        model.fail($sformatf("memory request id %0h reused before its answer", id));
      id_busy[id] = 1;

      // Start a write packet
      if (write) begin
        write_open = 1;
        write_beats = 1;
        write_id = id;
        write_line = line;
        write_version = word_version(data);
        write_bad = !word_intact(data) || word_line(data) != line || word_beat(data) != 0;
        return;
      end

      // Read: memory answers with the value it holds now
      reads++;
      line_reads[line] = reads_of(line) + 1;
      if (log_reads)
        read_log.push_back(id);
      job = new();
      job.write = 0;
      job.id = id;
      job.line = line;
      job.version = model.get(line).memory_version;
      job.due = now + random.between(latency_min, latency_max);
      jobs.push_back(job);
    endfunction

    // Next response flit, when the fabric holds a credit
    function bit next_response(output bit write, output logic [6:0] id, output logic [127:0] data);
      write = 0;
      id = '0;
      data = '0;
      if (response_credits == 0)
        return 0;
      if (current == null) begin
        foreach (jobs[i]) begin
          if (jobs[i].due <= now) begin
            current = jobs[i];
            current_beat = 0;
            jobs.delete(i);
            break;
          end
        end
      end
      if (current == null)
        return 0;
      write = current.write;
      id = current.id;
      data = current.write ? '0 : beat_word(current.line, current.version, current_beat);
      response_credits--;
      current_beat++;
      if (current.write || current_beat == 4) begin
        id_busy[current.id] = 0;
        current = null;
      end
      return 1;
    endfunction

    function bit idle();
      return jobs.size() == 0 && current == null && !write_open;
    endfunction

    function int reads_of(line_t line);
      return line_reads.exists(line) ? line_reads[line] : 0;
    endfunction

    // Held credits wait, and paced ones keep their gap
    function bit credit_open();
      return !credit_hold && now >= next_credit;
    endfunction

    function void credit_granted();
      if (credit_gap_max > 0)
        next_credit = now + random.between(credit_gap_min, credit_gap_max);
    endfunction
  endclass

endpackage
