// Cluster reference model

package anchoveta_model_pkg;

  import anchoveta_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;

  // Copy of a line held by a core
  typedef enum int {
    HOLD_NONE,
    HOLD_SHARED,
    HOLD_OWNED,
    HOLD_PRIVATE
  } hold_t;

  // Request kinds as the cores send them
  typedef enum int {
    KIND_READ_SHARED,
    KIND_READ_OWN,
    KIND_WRITEBACK,
    KIND_CONFIG
  } kind_t;

  // Beat encoding: {line, version, beat, check}, so every beat names its own line and value
  function automatic logic [55:0] beat_check(line_t line, int unsigned version, int beat);
    logic [63:0] mix;
    mix = {26'd0, line} * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ ({32'd0, version} * 64'hC2B2_AE3D_27D4_EB4F);
    mix = mix ^ (64'(beat + 1) * 64'h1656_67B1_9E37_79F9);
    mix = mix ^ (mix >> 29);
    return mix[55:0];
  endfunction

  function automatic logic [127:0] beat_word(line_t line, int unsigned version, int beat);
    return {line, version, 2'(beat), beat_check(line, version, beat)};
  endfunction

  function automatic line_t word_line(logic [127:0] word);
    return word[127:90];
  endfunction

  function automatic int unsigned word_version(logic [127:0] word);
    return word[89:58];
  endfunction

  function automatic int word_beat(logic [127:0] word);
    return int'(word[57:56]);
  endfunction

  function automatic bit word_intact(logic [127:0] word);
    return word[55:0] == beat_check(word_line(word), word_version(word), word_beat(word));
  endfunction

  // Address fields
  function automatic int line_slice(line_t line);
    return int'(line[2:0]);
  endfunction

  function automatic int cache_set(line_t line);
    return int'(line[8:3]);
  endfunction

  function automatic int directory_set(line_t line, int size_code);
    case (size_code)
      0: return int'(line[10:3]);
      1: return int'(line[9:3]);
      default: return int'(line[8:3]);
    endcase
  endfunction

  // Configuration words
  function automatic logic [127:0] range_word(int index, bit valid, int owner, line_t first, line_t last);
    logic [127:0] word;
    word = '0;
    word[1:0] = CFG_RANGE;
    word[3:2] = 2'(index);
    word[4] = index[2];
    word[5] = valid;
    word[9:6] = 4'(owner);
    word[47:10] = first;
    word[85:48] = last;
    return word;
  endfunction

  function automatic logic [127:0] size_word(int size_code);
    logic [127:0] word;
    word = '0;
    word[1:0] = CFG_SIZE;
    word[3:2] = 2'(size_code);
    return word;
  endfunction

  // One request from the moment it is driven until its response
  class request_record;
    int core;
    int tag;
    kind_t kind;
    bit noncoherent;
    line_t line;
    logic [127:0] config_word;
    longint cycle;
    int beats;
    int unsigned version;

    // Fill overtaken by a shared invalidation, used once
    bit inv_seen;

    // Outstanding beside another read of the same core for the line
    bit overlapped;

    // Sent ahead of a range write over its line, answered in purge_cycle
    bit purged;
    longint purge_cycle;
  endclass

  // State of one line
  class line_record;
    line_t line;
    int unsigned memory_version;
    int unsigned answered_version;
    longint history_cycle[$];
    int unsigned history_version[$];

    // Cores the directory may record, from their requests
    bit [15:0] may_share;
    bit [15:0] may_own;

    // Cores' copies, buffers and outstanding reads
    hold_t hold[16];
    int unsigned held_version[16];
    bit [15:0] in_buffer;
    int unsigned buffer_version[16];
    bit [15:0] pending;
    bit [15:0] pending_own;
    bit [15:0] recall_held;
    logic [6:0] recall_txn[16];

    // Outstanding reads of each core, in the order sent
    request_record reads[16][$];

    function new(line_t line);
      this.line = line;
      memory_version = 0;
      answered_version = 0;
      history_cycle.push_back(0);
      history_version.push_back(0);
      clear_cores();
    endfunction

    function void clear_cores();
      answered_version = 0;
      may_share = '0;
      may_own = '0;
      in_buffer = '0;
      pending = '0;
      pending_own = '0;
      recall_held = '0;
      for (int c = 0; c < 16; c++) begin
        reads[c].delete();
        hold[c] = HOLD_NONE;
        held_version[c] = 0;
        buffer_version[c] = 0;
        recall_txn[c] = '0;
      end
    endfunction

    // A core has a read outstanding, and a coherent read for ownership among them
    function void count_reads(int core);
      pending[core] = reads[core].size() > 0;
      pending_own[core] = 0;
      foreach (reads[core][i])
        if (reads[core][i].kind == KIND_READ_OWN && !reads[core][i].noncoherent)
          pending_own[core] = 1;
    endfunction

    function void add_read(request_record request);
      foreach (reads[request.core][i]) begin
        reads[request.core][i].overlapped = 1;
        request.overlapped = 1;
      end
      reads[request.core].push_back(request);
      count_reads(request.core);
    endfunction

    function void remove_read(request_record request);
      foreach (reads[request.core][i])
        if (reads[request.core][i] == request) begin
          reads[request.core].delete(i);
          break;
        end
      count_reads(request.core);
    endfunction

    function bit busy();
      return pending != 0 || in_buffer != 0 || recall_held != 0;
    endfunction

    function bit held_coherent();
      for (int c = 0; c < 16; c++)
        if (hold[c] == HOLD_SHARED || hold[c] == HOLD_OWNED)
          return 1;
      return 0;
    endfunction

    function bit knows_version(int unsigned version);
      foreach (history_version[i])
        if (history_version[i] == version)
          return 1;
      return 0;
    endfunction
  endclass

  // Reference model of the cluster as the ports show it
  class cluster_model;
    line_record lines[line_t];
    request_record outstanding[16][16];

    // Range table and directory size in force
    bit range_valid[RANGES];
    int range_owner[RANGES];
    line_t range_first[RANGES];
    line_t range_last[RANGES];
    int size_code;

    // Configuration packet outstanding on each link
    bit config_pending[2];
    logic [127:0] config_pending_word[2];

    int unsigned version_count;
    longint now;
    int errors;
    int max_errors;

    function new();
      version_count = 0;
      now = 0;
      errors = 0;
      max_errors = 20;
      size_code = 0;
      for (int i = 0; i < RANGES; i++) begin
        range_valid[i] = 0;
        range_owner[i] = 0;
        range_first[i] = '0;
        range_last[i] = '0;
      end
      for (int c = 0; c < 16; c++)
        for (int t = 0; t < 16; t++)
          outstanding[c][t] = null;
      config_pending[0] = 0;
      config_pending[1] = 0;
      config_pending_word[0] = '0;
      config_pending_word[1] = '0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_errors)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function line_record get(line_t line);
      if (!lines.exists(line))
        lines[line] = new(line);
      return lines[line];
    endfunction

    // Range table
    function bit noncoherent(int core, line_t line);
      for (int i = 0; i < RANGES; i++)
        if (range_valid[i] && range_owner[i] == core && line >= range_first[i] && line <= range_last[i])
          return 1;
      return 0;
    endfunction

    // A request after a range write on the same link already sees the new entry
    function bit noncoherent_on_link(int core, line_t line);
      logic [127:0] word;
      int link;
      int index;
      link = core / 8;
      if (!config_pending[link] || config_pending_word[link][1:0] != CFG_RANGE)
        return noncoherent(core, line);
      word = config_pending_word[link];
      index = int'({word[4], word[3:2]});
      if (word[5] && int'(word[9:6]) == core && line >= word[47:10] && line <= word[85:48])
        return 1;
      for (int i = 0; i < RANGES; i++)
        if (i != index && range_valid[i] && range_owner[i] == core && line >= range_first[i] && line <= range_last[i])
          return 1;
      return 0;
    endfunction

    function bit in_any_range(line_t line);
      for (int i = 0; i < RANGES; i++)
        if (range_valid[i] && line >= range_first[i] && line <= range_last[i])
          return 1;
      return 0;
    endfunction

    function bit config_refused(logic [127:0] word);
      return word[1] == 1'b1 || word[3:2] == 2'd3 && word[1:0] == CFG_SIZE;
    endfunction

    // Put a configuration packet in force once it is answered
    function void apply_config(logic [127:0] word);
      int index;
      if (word[1:0] == CFG_SIZE) begin
        size_code = int'(word[3:2]);
        return;
      end
      index = int'({word[4], word[3:2]});
      range_valid[index] = word[5];
      range_owner[index] = int'(word[9:6]);
      range_first[index] = word[47:10];
      range_last[index] = word[85:48];
      if (word[5])
        check_range_cleared(word[47:10], word[85:48]);
    endfunction

    // Record a request on the cycle its first flit is valid
    function request_record issue(int core, int tag, kind_t kind, bit nc, line_t line, logic [127:0] config_word);
      request_record request;
      line_record record;
      if (outstanding[core][tag] != null)
        fail($sformatf("core %0d reuses tag %0d", core, tag));
      request = new();
      request.core = core;
      request.tag = tag;
      request.kind = kind;
      request.noncoherent = nc;
      request.line = line;
      request.config_word = config_word;
      request.cycle = now;
      request.beats = 0;
      request.version = 0;
      request.inv_seen = 0;
      request.overlapped = 0;
      request.purged = 0;
      request.purge_cycle = 0;
      outstanding[core][tag] = request;
      if (kind == KIND_CONFIG) begin
        config_pending[core / 8] = 1;
        config_pending_word[core / 8] = config_word;
      end
      if (kind == KIND_READ_SHARED || kind == KIND_READ_OWN) begin
        record = get(line);
        if (!nc) begin
          record.may_share[core] = 1;
          if (kind == KIND_READ_OWN)
            record.may_own[core] = 1;
        end
        record.add_read(request);
      end
      return request;
    endfunction

    // Read values: a fill must carry a value that was the line's latest at some cycle of its request
    function void check_read(request_record request, int unsigned version);
      line_record record;
      int unsigned base;
      bit ok;
      record = get(request.line);
      base = record.history_version[0];
      ok = 0;
      foreach (record.history_cycle[i]) begin
        if (record.history_cycle[i] <= request.cycle)
          base = record.history_version[i];
        else if (record.history_version[i] == version)
          ok = 1;
      end
      if (version == base)
        ok = 1;
      if (!ok)
        fail($sformatf("core %0d tag %0d read line %h got version %0d, latest at request was %0d (issued cycle %0d)",
                       request.core, request.tag, request.line, version, base, request.cycle));
    endfunction

    // A fill that a core keeps as a grant
    function void check_kept(request_record request, int unsigned version);
      line_record record;
      record = get(request.line);

      // A read beside another one of the same core must see the last value stored
      if (request.overlapped && version != record.history_version[$])
        fail($sformatf("core %0d tag %0d read of line %h beside another of its reads got version %0d, last stored %0d",
                       request.core, request.tag, request.line, version, record.history_version[$]));

      // A coherent read ahead of a range write must not leave a copy inside the range
      if (request.purged)
        fail($sformatf("core %0d keeps a coherent copy of line %h inside a range answered in cycle %0d",
                       request.core, request.line, request.purge_cycle));
    endfunction

    // Write a new value into an owned copy
    function int unsigned store(int core, line_t line);
      line_record record;
      record = get(line);
      version_count++;
      record.held_version[core] = version_count;
      record.history_cycle.push_back(now);
      record.history_version.push_back(version_count);
      return version_count;
    endfunction

    // Ownership: one writer, and no shared copy beside it
    function void check_grant(int core, line_t line, bit own, bit nc);
      line_record record;
      record = get(line);
      for (int c = 0; c < 16; c++) begin
        if (c == core)
          continue;
        if (record.hold[c] == HOLD_OWNED || record.hold[c] == HOLD_PRIVATE)
          fail($sformatf("core %0d gets line %h while core %0d holds write permission", core, line, c));
        else if ((own || nc) && record.hold[c] == HOLD_SHARED)
          fail($sformatf("core %0d gets write permission for line %h while core %0d keeps a shared copy", core, line, c));
      end
    endfunction

    // Invalidations: only to cores whose requests let the directory record them
    function void check_invalidation(int link, bit kind, line_t line, logic [7:0] mask, logic [6:0] txn);
      line_record record;
      int core;
      record = get(line);
      if (mask == '0)
        fail($sformatf("link %0d invalidation of line %h with an empty mask", link, line));
      if (int'(txn[6:4]) != line_slice(line) || txn[3:0] >= 4'd12)
        fail($sformatf("link %0d invalidation of line %h carries transaction tag %h", link, line, txn));
      for (int i = 0; i < 8; i++) begin
        if (!mask[i])
          continue;
        core = link * 8 + i;
        if (kind == INV_RECALL && !record.may_own[core])
          fail($sformatf("recall of line %h to core %0d, which never asked for ownership", line, core));
        if (kind == INV_SHARED && !(record.may_share[core] || record.may_own[core]))
          fail($sformatf("invalidation of line %h to core %0d, which never asked for it", line, core));
        if (record.hold[core] == HOLD_PRIVATE)
          fail($sformatf("invalidation of line %h reaches core %0d inside its own range", line, core));
      end
    endfunction

    // Memory writes carry only values the cores wrote, never older than memory's or an answered writeback's
    function void memory_write(line_t line, int unsigned version);
      line_record record;
      record = get(line);
      if (!record.knows_version(version))
        fail($sformatf("memory write of line %h carries version %0d, which no core wrote", line, version));
      else if (version < record.memory_version)
        fail($sformatf("memory write of line %h goes back from version %0d to %0d", line, record.memory_version, version));
      else if (version < record.answered_version)
        fail($sformatf("memory write of line %h carries version %0d after a writeback of version %0d was answered",
                       line, version, record.answered_version));
      record.memory_version = version;
    endfunction

    // The slice has taken a writeback once it answers it
    function void writeback_answered(line_t line, int unsigned version);
      line_record record;
      record = get(line);
      if (version > record.answered_version)
        record.answered_version = version;
    endfunction

    // A valid range leaves no coherent copy inside it
    function void check_range_cleared(line_t first, line_t last);
      foreach (lines[line])
        if (line >= first && line <= last && lines[line].held_coherent())
          fail($sformatf("line %h inside a new range is still held coherently", line));
    endfunction

    // Reads sent ahead of a range write on its link were checked against the old table. Mark those of other
    // cores inside the range, whose fills the cores must not keep once the range write is answered.
    function void check_range_reads(request_record packet);
      logic [127:0] word;
      request_record request;
      word = packet.config_word;
      if (word[1:0] != CFG_RANGE || !word[5])
        return;
      for (int c = 0; c < 16; c++) begin
        if (c / 8 != packet.core / 8 || c == int'(word[9:6]))
          continue;
        for (int t = 0; t < 16; t++) begin
          request = outstanding[c][t];
          if (request == null || request.noncoherent || request.cycle >= packet.cycle)
            continue;
          if (request.kind != KIND_READ_SHARED && request.kind != KIND_READ_OWN)
            continue;
          if (request.line >= word[47:10] && request.line <= word[85:48]) begin
            request.purged = 1;
            request.purge_cycle = now;
          end
        end
      end
    endfunction

    // With no traffic, every coherent copy has a directory entry, four ways a set
    function void check_capacity();
      int count[int];
      int key;
      foreach (lines[line]) begin
        if (!lines[line].held_coherent())
          continue;
        key = line_slice(line) * 256 + directory_set(line, size_code);
        if (!count.exists(key))
          count[key] = 0;
        count[key]++;
        if (count[key] == 5)
          fail($sformatf("slice %0d directory set %0d: cores hold more lines than its four ways",
                         line_slice(line), directory_set(line, size_code)));
      end
    endfunction

    // Core-domain reset loses the cores, the cache, the directory and the range table
    function void core_reset();
      foreach (lines[line])
        lines[line].clear_cores();
      for (int c = 0; c < 16; c++)
        for (int t = 0; t < 16; t++)
          outstanding[c][t] = null;
      for (int i = 0; i < RANGES; i++)
        range_valid[i] = 0;
      size_code = 0;
      config_pending[0] = 0;
      config_pending[1] = 0;
    endfunction

    // Once the ports reopen, memory holds every line's latest value
    function void ports_open();
      foreach (lines[line]) begin
        lines[line].history_cycle.push_back(now);
        lines[line].history_version.push_back(lines[line].memory_version);
      end
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int c = 0; c < 16; c++)
        for (int t = 0; t < 16; t++)
          if (outstanding[c][t] != null)
            count++;
      return count;
    endfunction
  endclass

endpackage
