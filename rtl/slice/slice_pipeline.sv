// Lookup pipeline

module slice_pipeline
  import anchoveta_pkg::*;
  import slice_pkg::*;
#(
  parameter int TRACKERS = 8
) (
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           scan_en,
  input  logic [2:0]     slice_id,

  // Array clear
  input  logic           clear_active,
  input  logic [7:0]     clear_row,

  // Link heads
  input  logic           head0_valid,
  input  logic           head0_early,
  input  logic [2:0]     head0_opcode,
  input  logic [3:0]     head0_core,
  input  logic [3:0]     head0_tag,
  input  logic [43:9]    head0_addr,
  input  logic [127:0]   beat0_data,
  output logic           pop0,
  input  logic           head1_valid,
  input  logic           head1_early,
  input  logic [2:0]     head1_opcode,
  input  logic [3:0]     head1_core,
  input  logic [3:0]     head1_tag,
  input  logic [43:9]    head1_addr,
  input  logic [127:0]   beat1_data,
  output logic           pop1,
  output logic [1:0]     queue_beat,

  // Trackers
  input  tracker_view_t  views [TRACKERS],
  input  logic           tracker_released,
  output logic           alloc_coherence,
  output logic [3:0]     alloc_coherence_index,
  output tracker_alloc_t alloc_coherence_fields,
  output logic           alloc_miss,
  output logic [3:0]     alloc_miss_index,
  output tracker_alloc_t alloc_miss_fields,
  output logic           alloc_evict,
  output logic [3:0]     alloc_evict_index,
  output tracker_alloc_t alloc_evict_fields,
  output logic           op_grant,
  output logic [3:0]     op_grant_index,
  output logic           outcome_valid,
  output logic [3:0]     outcome_index,
  output outcome_t       outcome,
  output logic           outcome_sleep,
  output logic           wake,
  output logic           victim_valid,
  output logic [3:0]     victim_index,
  output logic [1:0]     victim_beat,

  // Tracker buffer read port
  output logic           port_busy,
  output logic [3:0]     port_tracker,
  output logic [1:0]     port_beat,
  input  logic [127:0]   port_data,
  output logic [127:0]   port_beat_q,

  // Walker
  input  logic           walk_request,
  input  logic [7:0]     walk_row,
  input  logic           walk_active,
  input  logic           walk_resize,
  input  logic [1:0]     size,
  input  logic [43:6]    walk_first,
  input  logic [43:6]    walk_last,
  input  logic           walk_ended,
  output logic           walk_grant,
  output logic           walk_outcome_valid,
  output logic           walk_advance,
  output logic           walk_held,
  output logic           walk_sleep,

  // Responses
  input  logic [4:0]     rsp_credits,
  output logic [2:0]     rsp_spend,
  output logic           flit_valid,
  output logic           flit_link,
  output logic [3:0]     flit_core,
  output logic [3:0]     flit_tag,
  output logic [1:0]     flit_beat,
  output logic [1:0]     flit_status,
  output logic           flit_from_tracker,

  // Data array
  output logic [7:0]     data_enable,
  output logic           data_write,
  output logic [7:0]     data_address,
  output logic [127:0]   data_write_data,
  output logic [2:0]     data_select_way
);

  localparam int INDEX_BITS = (TRACKERS > 8) ? 4 : 3;

  // Find the lowest set bit
  function automatic logic [2:0] first_of8(input logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] first_of4(input logic [3:0] mask);
    logic [1:0] index;
    index = '0;
    for (int i = 3; i >= 0; i--) begin
      if (mask[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] first_tracker(input logic [TRACKERS-1:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = TRACKERS - 1; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // Hold the operation whose SRAM words are read (stage 4)
  logic          s4_valid;
  op_kind_t      s4_kind;
  logic          s4_link;
  logic [2:0]    s4_opcode;
  logic [3:0]    s4_core;
  logic [3:0]    s4_tag;
  logic [43:9]   s4_line;
  logic [3:0]    s4_tracker;
  logic [7:0]    s4_dir_row;
  logic [1:0]    s4_dir_way;
  logic [2:0]    s4_cache_way;
  logic          s4_read_own;
  logic          s4_dirty;
  logic [7:0]    s4_reserved;
  logic [3:0]    s4_held;
  logic          s4_line_held;
  logic          s4_same_row;

  // Hold the decision, array writes and tracker updates (stage 5)
  logic          s5_valid;
  op_kind_t      s5_kind;
  logic          s5_link;
  logic [3:0]    s5_tracker;
  logic          s5_replay;
  outcome_t      s5_outcome;
  logic          s5_walk_advance;
  logic          s5_walk_held;
  logic          s5_walk_stall;
  logic          s5_tag_write;
  logic [5:0]    s5_tag_set;
  logic [255:0]  s5_tag_word;
  logic [2:0]    s5_tag_way;
  logic [30:0]   s5_tag_entry;
  logic [3:0]    s5_dir_write;
  logic [7:0]    s5_dir_row;
  logic [63:0]   s5_dir_word;
  logic          s5_cache_plru_write;
  logic [5:0]    s5_cache_plru_set;
  logic [6:0]    s5_cache_plru_bits;
  logic          s5_dir_plru_write;
  logic [7:0]    s5_dir_plru_row;
  logic [2:0]    s5_dir_plru_bits;
  logic [2:0]    s5_spend;
  logic          s5_no_sleep;
  logic          s5_data_none;
  logic          s5_data_long;
  logic          s5_alloc_coherence;
  logic [3:0]    s5_alloc_coherence_index;
  tracker_alloc_t s5_alloc_coherence_fields;
  logic          s5_alloc_miss;
  logic [3:0]    s5_alloc_miss_index;
  tracker_alloc_t s5_alloc_miss_fields;
  logic          s5_alloc_evict;
  logic [3:0]    s5_alloc_evict_index;
  tracker_alloc_t s5_alloc_evict_fields;

  // Step the data array, one beat a cycle from cycle 5
  logic          seq_active;
  logic [2:0]    seq_beat;
  logic [2:0]    seq_last;
  logic [2:0]    seq_way;
  logic [5:0]    seq_set;
  logic          seq_read;
  logic          seq_write;
  logic          seq_long;
  logic          seq_from_queue;
  logic          seq_port;
  logic [3:0]    seq_tracker;
  logic          seq_rsp_array;
  logic          seq_rsp_port;
  logic          seq_status;
  logic          seq_victim;
  logic [3:0]    seq_victim_tracker;
  logic          seq_pop;
  logic          seq_link;
  logic [3:0]    seq_core;
  logic [3:0]    seq_tag;

  // Follow the data stage by one cycle
  logic          d1_rsp_array;
  logic          d1_rsp_port;
  logic          d1_status;
  logic          d1_victim;
  logic [3:0]    d1_victim_tracker;
  logic [1:0]    d1_beat;
  logic [2:0]    d1_way;
  logic          d1_link;
  logic [3:0]    d1_core;
  logic [3:0]    d1_tag;

  // Control the issue
  logic [2:0]    data_busy;
  logic [1:0]    inflight;
  logic [1:0]    sleeping;
  logic          link_pointer;

  // Arbitrate and address the SRAMs (cycle 3)
  logic                issue_open;
  logic                data_free;
  logic [TRACKERS-1:0] tracker_eligible;
  logic                tracker_candidate;
  logic [3:0]          tracker_choice;
  tracker_view_t       chosen_view;
  logic [1:0]          link_eligible;
  logic                grant_tracker;
  logic                grant_walk;
  logic                grant_link;
  logic                grant_link_index;
  logic                grant;
  op_kind_t            s3_kind;
  logic [2:0]          s3_opcode;
  logic [43:9]         s3_line;
  logic [7:0]          s3_dir_row;
  logic                s3_tag_read;
  logic                s3_dir_read;

  // Keep a release visible for one more cycle. Tracker state is compared in
  // cycle 3, so a release in either of the two cycles before a replay is
  // registered must stop the replay from sleeping.
  logic wake_q;

  assign wake = tracker_released || walk_ended;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wake_q <= 1'b0;
    end
    else begin
      wake_q <= wake;
    end
  end

  // Issue nothing in a cycle 5 that writes an SRAM
  assign issue_open = !clear_active && !s5_tag_write && (s5_dir_write == '0);
  assign data_free = (data_busy <= 3'd2);

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      tracker_eligible[k] = views[k].op_ready && data_free;
    end
  end

  slice_round_robin #(
    .REQUESTERS (TRACKERS),
    .INDEX_BITS (4)
  ) tracker_picker (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .request    (tracker_eligible),
    .advance    (grant_tracker),
    .valid      (tracker_candidate),
    .index      (tracker_choice)
  );

  assign chosen_view = views[tracker_choice[INDEX_BITS-1:0]];

  // Hold coherent heads while a walk runs, but for those queued when a range
  // purge started, which go first
  assign link_eligible[0] = head0_valid && !inflight[0] && !sleeping[0] && data_free
                          && !(walk_active && !head0_opcode[2] && !head0_early);
  assign link_eligible[1] = head1_valid && !inflight[1] && !sleeping[1] && data_free
                          && !(walk_active && !head1_opcode[2] && !head1_early);

  // Grant trackers, then the walker, then the links
  always_comb begin
    grant_tracker = issue_open && tracker_candidate;
    grant_walk = issue_open && !tracker_candidate && walk_request;
    grant_link = issue_open && !tracker_candidate && !walk_request && (link_eligible != '0);
    grant_link_index = link_eligible[link_pointer] ? link_pointer : !link_pointer;
    grant = grant_tracker || grant_walk || grant_link;
  end

  assign op_grant = grant_tracker;
  assign op_grant_index = tracker_choice;
  assign walk_grant = grant_walk;

  // Select the granted operation
  always_comb begin
    s3_kind = OP_REQUEST;
    s3_opcode = grant_link_index ? head1_opcode : head0_opcode;
    s3_line = grant_link_index ? head1_addr : head0_addr;
    s3_dir_row = directory_row(s3_line, size);
    s3_tag_read = grant_link;
    s3_dir_read = grant_link && !s3_opcode[2];
    if (grant_tracker) begin
      s3_kind = chosen_view.op;
      s3_line = chosen_view.line;
      s3_dir_row = chosen_view.dir_set;
      s3_tag_read = (chosen_view.op != OP_ANSWER);
      s3_dir_read = 1'b0;
    end
    else if (grant_walk) begin
      s3_kind = OP_WALK;
      s3_dir_row = walk_row;
      s3_tag_read = 1'b0;
      s3_dir_read = 1'b1;
    end
  end

  // Compare with the trackers and the stage 5 allocations
  logic [7:0] s3_reserved;
  logic [3:0] s3_held;
  logic       s3_line_held;

  always_comb begin
    s3_reserved = '0;
    s3_held = '0;
    s3_line_held = 1'b0;
    for (int k = 0; k < TRACKERS; k++) begin
      if (views[k].cache_hold && (views[k].line[14:9] == s3_line[14:9])) begin
        s3_reserved[views[k].cache_way] = 1'b1;
      end
      if (views[k].dir_hold && (views[k].dir_set == s3_dir_row)) begin
        s3_held[views[k].dir_way] = 1'b1;
      end
      if (views[k].busy && (views[k].line == s3_line) && !(grant_tracker && (tracker_choice == 4'(k)))) begin
        s3_line_held = 1'b1;
      end
    end
    if (s5_alloc_coherence && s5_alloc_coherence_fields.dir_hold
        && (s5_alloc_coherence_fields.dir_set == s3_dir_row)) begin
      s3_held[s5_alloc_coherence_fields.dir_way] = 1'b1;
    end
    if ((s5_alloc_coherence && (s5_alloc_coherence_fields.line == s3_line))
        || (s5_alloc_miss && (s5_alloc_miss_fields.line == s3_line))
        || (s5_alloc_evict && (s5_alloc_evict_fields.line == s3_line))) begin
      s3_line_held = 1'b1;
    end
  end

  // Load stage 4
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s4_valid <= 1'b0;
      s4_kind <= OP_REQUEST;
    end
    else begin
      s4_valid <= grant;
      s4_kind <= s3_kind;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant) begin
      s4_line <= s3_line;
      s4_dir_row <= s3_dir_row;
      s4_opcode <= s3_opcode;
      s4_link <= grant_tracker ? chosen_view.link : grant_link_index;
      s4_core <= grant_tracker ? chosen_view.core : (grant_link_index ? head1_core : head0_core);
      s4_tag <= grant_tracker ? chosen_view.tag : (grant_link_index ? head1_tag : head0_tag);
      s4_tracker <= tracker_choice;
      s4_dir_way <= chosen_view.dir_way;
      s4_cache_way <= chosen_view.cache_way;
      s4_read_own <= chosen_view.read_own;
      s4_dirty <= chosen_view.dirty;
      s4_reserved <= s3_reserved;
      s4_held <= s3_held;
      s4_line_held <= s3_line_held;
      s4_same_row <= (s3_dir_row == s4_dir_row);
    end
  end

  // Drive the tag and directory SRAMs
  logic [255:0] tag_read_data;
  logic         tag_enable;
  logic         tag_write_enable;
  logic [5:0]   tag_address;
  logic [255:0] tag_write_data;
  logic [63:0]  dir_read_data [DIR_WAYS];
  logic [3:0]   dir_enable;
  logic         dir_write_enable;
  logic [7:0]   dir_address;
  logic [63:0]  dir_write_data;

  // Merge the changed way into the word read. Constant slices are used
  // because a variable part-select here becomes a negative shift in the
  // synthesized netlist, which the simulator evaluates wrongly.
  always_comb begin
    tag_write_data = s5_tag_word;
    for (int w = 0; w < CACHE_WAYS; w++) begin
      if (s5_tag_way == 3'(w)) begin
        tag_write_data[w * TAG_WAY_BITS +: TAG_WAY_BITS] = s5_tag_entry;
      end
    end
  end

  always_comb begin
    if (clear_active) begin
      tag_enable = 1'b1;
      tag_write_enable = 1'b1;
      tag_address = clear_row[5:0];
    end
    else if (s5_tag_write) begin
      tag_enable = 1'b1;
      tag_write_enable = 1'b1;
      tag_address = s5_tag_set;
    end
    else begin
      tag_enable = s3_tag_read && grant;
      tag_write_enable = 1'b0;
      tag_address = s3_line[14:9];
    end
  end

  sram_tag tag_array (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .enable     (tag_enable),
    .write      (tag_write_enable),
    .address    (tag_address),
    .write_data (clear_active ? '0 : tag_write_data),
    .read_data  (tag_read_data)
  );

  always_comb begin
    if (clear_active) begin
      dir_enable = 4'hF;
      dir_write_enable = 1'b1;
      dir_address = clear_row;
      dir_write_data = '0;
    end
    else if (s5_dir_write != '0) begin
      dir_enable = s5_dir_write;
      dir_write_enable = 1'b1;
      dir_address = s5_dir_row;
      dir_write_data = s5_dir_word;
    end
    else begin
      dir_enable = {4{s3_dir_read && grant}};
      dir_write_enable = 1'b0;
      dir_address = s3_dir_row;
      dir_write_data = s5_dir_word;
    end
  end

  for (genvar w = 0; w < DIR_WAYS; w++) begin : gen_dir_way
    sram_dir dir_array (
      .clk        (clk_core),
      .scan_en    (scan_en),
      .enable     (dir_enable[w]),
      .write      (dir_write_enable),
      .address    (dir_address),
      .write_data (dir_write_data),
      .read_data  (dir_read_data[w])
    );
  end

  // Keep the replacement state
  logic [6:0] cache_plru_read;
  logic [2:0] dir_plru_read;
  logic [6:0] cache_plru_bits;
  logic [2:0] dir_plru_bits;

  // Read the replacement state in cycle 3, beside the SRAMs. No bypass is
  // needed: operations that use it hold the data array, so they are at least
  // three cycles apart and the previous one has written its state back.
  always_ff @(posedge clk_core) begin
    if (grant) begin
      cache_plru_bits <= cache_plru_read;
      dir_plru_bits <= dir_plru_read;
    end
  end

  data_ops_spaced: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(grant && (s3_kind != OP_WALK) && ((s4_valid && (s4_kind != OP_WALK)) || s5_cache_plru_write || s5_dir_plru_write)));

  slice_plru #(
    .SETS     (64),
    .SET_BITS (6),
    .BITS     (7)
  ) cache_plru (
    .clk_core   (clk_core),
    .read_set   (s3_line[14:9]),
    .read_bits  (cache_plru_read),
    .write      (clear_active || s5_cache_plru_write),
    .write_set  (clear_active ? clear_row[5:0] : s5_cache_plru_set),
    .write_bits (clear_active ? 7'd0 : s5_cache_plru_bits)
  );

  slice_plru #(
    .SETS     (256),
    .SET_BITS (8),
    .BITS     (3)
  ) dir_plru (
    .clk_core   (clk_core),
    .read_set   (s3_dir_row),
    .read_bits  (dir_plru_read),
    .write      (clear_active || s5_dir_plru_write),
    .write_set  (clear_active ? clear_row : s5_dir_plru_row),
    .write_bits (clear_active ? 3'd0 : s5_dir_plru_bits)
  );

  // Compare, choose victims and decide (cycle 4)
  // Split the tag word
  logic [7:0]   way_valid;
  logic [7:0]   way_dirty;
  logic [28:0]  way_tag [CACHE_WAYS];
  logic [7:0]   way_match;
  logic [7:0]   reserved;
  logic [7:0]   present;
  logic         cache_hit;
  logic [2:0]   hit_way;
  logic         hit_dirty;
  logic [7:0]   candidates;
  logic [7:0]   empty_ways;
  logic [2:0]   plru_way;
  logic         victim_found;
  logic [2:0]   victim_way;
  logic         victim_dirty;
  logic [43:9]  victim_line;

  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      way_valid[w] = tag_read_data[w * TAG_WAY_BITS + 30];
      way_dirty[w] = tag_read_data[w * TAG_WAY_BITS + 29];
      way_tag[w] = tag_read_data[w * TAG_WAY_BITS +: 29];
      way_match[w] = (way_tag[w] == s4_line[43:15]);
    end
  end

  // Treat ways waiting for a fill as empty
  assign reserved = s4_reserved;

  always_comb begin
    present = way_valid & ~reserved;
    cache_hit = ((present & way_match) != '0);
    hit_way = first_of8(present & way_match);
    hit_dirty = way_dirty[hit_way];
    candidates = ~reserved;
    empty_ways = candidates & ~way_valid;
    plru_way = plru8_victim(cache_plru_bits);
    victim_found = (candidates != '0);
    if (empty_ways != '0) begin
      victim_way = first_of8(empty_ways);
    end
    else if (candidates[plru_way]) begin
      victim_way = plru_way;
    end
    else begin
      victim_way = first_of8(candidates);
    end
    victim_dirty = way_valid[victim_way] && way_dirty[victim_way];
    victim_line = {way_tag[victim_way], s4_line[14:9]};
  end

  // Take the word that stage 5 writes now in place of the SRAM word. The rows
  // were compared in cycle 3, when that operation was in stage 4.
  logic [63:0]  dir_word [DIR_WAYS];
  logic [3:0]   entry_valid;
  logic [3:0]   entry_owned;
  logic [28:0]  entry_tag [DIR_WAYS];
  logic [15:0]  entry_sharers [DIR_WAYS];
  logic [3:0]   entry_match;
  logic [3:0]   held;
  logic         dir_hit;
  logic [1:0]   dir_hit_way;
  logic         hit_owned;
  logic [15:0]  hit_sharers;
  logic [3:0]   dir_candidates;
  logic [3:0]   dir_empty;
  logic [1:0]   dir_plru_way;
  logic         dir_found;
  logic [1:0]   dir_victim_way;

  always_comb begin
    for (int w = 0; w < DIR_WAYS; w++) begin
      if (s5_dir_write[w] && s4_same_row) begin
        dir_word[w] = s5_dir_word;
      end
      else begin
        dir_word[w] = dir_read_data[w];
      end
      entry_valid[w] = dir_word[w][DIR_VALID];
      entry_owned[w] = dir_word[w][DIR_STATE];
      entry_tag[w] = dir_word[w][DIR_TAG_HIGH:DIR_TAG_LOW];
      entry_sharers[w] = dir_word[w][15:0];
      entry_match[w] = entry_valid[w] && (entry_tag[w] == s4_line[43:15]);
    end
  end

  // Mark ways held by trackers
  always_comb begin
    held = s4_held;
    if (s5_alloc_coherence && s5_alloc_coherence_fields.dir_hold && s4_same_row) begin
      held[s5_alloc_coherence_fields.dir_way] = 1'b1;
    end
  end

  always_comb begin
    dir_hit = (entry_match != '0);
    dir_hit_way = first_of4(entry_match);
    hit_owned = entry_owned[dir_hit_way];
    hit_sharers = entry_sharers[dir_hit_way];
    dir_candidates = ~held;
    dir_empty = dir_candidates & ~entry_valid;
    dir_plru_way = plru4_victim(dir_plru_bits);
    dir_found = (dir_candidates != '0);
    if (dir_empty != '0) begin
      dir_victim_way = first_of4(dir_empty);
    end
    else if (dir_candidates[dir_plru_way]) begin
      dir_victim_way = dir_plru_way;
    end
    else begin
      dir_victim_way = first_of4(dir_candidates);
    end
  end

  // Check lines held by other trackers
  logic line_held;

  always_comb begin
    line_held = s4_line_held;
    if (s5_alloc_coherence && (s5_alloc_coherence_fields.line == s4_line)) begin
      line_held = 1'b1;
    end
    if (s5_alloc_miss && (s5_alloc_miss_fields.line == s4_line)) begin
      line_held = 1'b1;
    end
    if (s5_alloc_evict && (s5_alloc_evict_fields.line == s4_line)) begin
      line_held = 1'b1;
    end
  end

  // Find the three lowest free trackers
  logic [TRACKERS-1:0] free;
  logic [TRACKERS-1:0] free_after_first;
  logic [TRACKERS-1:0] free_after_second;
  logic [3:0]          free_first;
  logic [3:0]          free_second;
  logic [3:0]          free_third;
  logic [1:0]          free_count;

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      free[k] = !views[k].busy;
    end
    if (s5_alloc_coherence) begin
      free[s5_alloc_coherence_index[INDEX_BITS-1:0]] = 1'b0;
    end
    if (s5_alloc_miss) begin
      free[s5_alloc_miss_index[INDEX_BITS-1:0]] = 1'b0;
    end
    if (s5_alloc_evict) begin
      free[s5_alloc_evict_index[INDEX_BITS-1:0]] = 1'b0;
    end
    free_first = first_tracker(free);
    free_after_first = free;
    free_after_first[free_first[INDEX_BITS-1:0]] = 1'b0;
    free_second = first_tracker(free_after_first);
    free_after_second = free_after_first;
    free_after_second[free_second[INDEX_BITS-1:0]] = 1'b0;
    free_third = first_tracker(free_after_second);
    if (free_after_second != '0) begin
      free_count = 2'd3;
    end
    else if (free_after_first != '0) begin
      free_count = 2'd2;
    end
    else if (free != '0) begin
      free_count = 2'd1;
    end
    else begin
      free_count = 2'd0;
    end
  end

  // Find entries for the walk to remove
  logic [3:0]   walk_needs;
  logic [3:0]   walk_takes;
  logic [1:0]   walk_way;
  logic         walk_more;
  logic [37:0]  walk_line [DIR_WAYS];

  always_comb begin
    for (int w = 0; w < DIR_WAYS; w++) begin
      walk_line[w] = {entry_tag[w], s4_dir_row[5:0], slice_id};
      if (walk_resize) begin
        walk_needs[w] = entry_valid[w] && !entry_indexes(s4_dir_row, entry_tag[w], size);
      end
      else begin
        walk_needs[w] = entry_valid[w] && (walk_line[w] >= walk_first) && (walk_line[w] <= walk_last);
      end
    end
    walk_takes = walk_needs & ~held;
    walk_way = first_of4(walk_takes);
    walk_more = ((walk_takes & ~(4'b0001 << walk_way)) != '0);
  end

  // Decide
  logic          is_request;
  logic          coherent;
  logic          writeback;
  logic          read_own;
  logic [15:0]   requester;
  logic [15:0]   others;
  logic          need_recall;
  logic          need_dir_victim;
  logic          need_miss;
  logic          need_evict;
  logic [1:0]    trackers_needed;
  logic          owner_writeback;
  logic          writes_cache;
  logic          replay;
  logic          take_read;
  logic          walk_act;
  logic          walk_stall;
  logic [1:0]    dir_way_used;

  logic          n_pop;
  logic          n_replay;
  outcome_t      n_outcome;
  logic          n_walk_advance;
  logic          n_tag_write;
  logic [2:0]    n_tag_way;
  logic [30:0]   n_tag_entry;
  logic [3:0]    n_dir_write;
  logic [63:0]   n_dir_word;
  logic          n_cache_plru_write;
  logic [2:0]    n_cache_plru_way;
  logic          n_dir_plru_write;
  logic [1:0]    n_dir_plru_way;
  logic [2:0]    n_used;
  logic          short_line;
  logic          short_flit;
  logic          short_replay;
  logic          n_alloc_coherence;
  logic [3:0]    n_alloc_coherence_index;
  tracker_alloc_t n_alloc_coherence_fields;
  logic          n_alloc_miss;
  logic [3:0]    n_alloc_miss_index;
  tracker_alloc_t n_alloc_miss_fields;
  logic          n_alloc_evict;
  logic [3:0]    n_alloc_evict_index;
  tracker_alloc_t n_alloc_evict_fields;
  logic          n_seq_start;
  logic [2:0]    n_seq_last;
  logic [2:0]    n_seq_way;
  logic          n_seq_read;
  logic          n_seq_write;
  logic          n_seq_long;
  logic          n_seq_from_queue;
  logic          n_seq_port;
  logic          n_seq_rsp_array;
  logic          n_seq_rsp_port;
  logic          n_seq_status;
  logic          n_seq_victim;
  logic          n_seq_pop;

  assign is_request = (s4_kind == OP_REQUEST);
  assign coherent = is_request && !s4_opcode[2];
  assign writeback = is_request && s4_opcode[1];
  assign read_own = is_request && s4_opcode[0] && !s4_opcode[1];
  assign requester = 16'd1 << s4_core;
  assign others = hit_sharers & ~requester;

  always_comb begin
    // Count what the request needs. A read that finds the line owned recalls
    // it, also from its own core, whose second read this is, so that the
    // core's answer never waits for this read's fill.
    need_recall = coherent && !writeback && dir_hit && (hit_owned || (read_own && (others != '0)));
    need_dir_victim = coherent && !writeback && !need_recall && !dir_hit
                    && entry_valid[dir_victim_way] && (entry_sharers[dir_victim_way] != '0);
    owner_writeback = dir_hit && hit_owned && (hit_sharers == requester);
    writes_cache = writeback && (!coherent || owner_writeback);
    take_read = is_request && !writeback && !need_recall;
    need_miss = take_read && !cache_hit;
    need_evict = (need_miss || (writes_cache && !cache_hit)) && victim_dirty;
    trackers_needed = 2'(need_recall) + 2'(need_dir_victim) + 2'(need_miss) + 2'(need_evict);
    replay = (coherent && walk_active && !(s4_link ? head1_early : head0_early))
           || line_held
           || (coherent && take_read && !dir_hit && !dir_found)
           || ((need_miss || (writes_cache && !cache_hit)) && !victim_found)
           || (trackers_needed > free_count);
    dir_way_used = dir_hit ? dir_hit_way : dir_victim_way;

    // Retry at once an answer short of response credits
    short_line = (rsp_credits < 5'd4);
    short_flit = (rsp_credits == 5'd0);
    case (s4_kind)
      OP_REQUEST: short_replay = !replay && ((writeback && short_flit) || (take_read && cache_hit && short_line));
      OP_FILL: short_replay = short_line;
      OP_ANSWER: short_replay = short_line;
      OP_REISSUE: short_replay = !line_held && (s4_dirty || cache_hit) && short_line;
      default: short_replay = 1'b0;
    endcase

    // Act on one walk entry
    walk_act = (walk_takes != '0) && ((entry_sharers[walk_way] == '0) || (free_count != 2'd0));
    walk_stall = (walk_takes != '0) && !walk_act;
  end

  always_comb begin
    n_pop = 1'b0;
    n_replay = 1'b0;
    n_outcome = OUTCOME_FREE;
    n_walk_advance = 1'b0;
    n_tag_write = 1'b0;
    n_tag_way = hit_way;
    n_tag_entry = {1'b1, 1'b1, s4_line[43:15]};
    n_dir_write = '0;
    n_dir_word = '0;
    n_cache_plru_write = 1'b0;
    n_cache_plru_way = hit_way;
    n_dir_plru_write = 1'b0;
    n_dir_plru_way = dir_way_used;
    n_used = 3'd0;
    n_alloc_coherence = 1'b0;
    n_alloc_coherence_index = free_first;
    n_alloc_miss = 1'b0;
    n_alloc_miss_index = (need_recall || need_dir_victim) ? free_second : free_first;
    n_alloc_evict = 1'b0;
    n_alloc_evict_index = free_first;
    n_seq_start = 1'b0;
    n_seq_last = 3'd3;
    n_seq_way = hit_way;
    n_seq_read = 1'b0;
    n_seq_write = 1'b0;
    n_seq_long = 1'b0;
    n_seq_from_queue = 1'b0;
    n_seq_port = 1'b0;
    n_seq_rsp_array = 1'b0;
    n_seq_rsp_port = 1'b0;
    n_seq_status = 1'b0;
    n_seq_victim = 1'b0;
    n_seq_pop = 1'b0;

    // Fill in a recall or a directory victim
    n_alloc_coherence_fields = '0;
    n_alloc_coherence_fields.line = s4_line;
    n_alloc_coherence_fields.answer = 1'b1;
    n_alloc_coherence_fields.link = s4_link;
    n_alloc_coherence_fields.core = s4_core;
    n_alloc_coherence_fields.tag = s4_tag;
    n_alloc_coherence_fields.read_own = read_own;
    n_alloc_coherence_fields.dir_hold = 1'b1;
    n_alloc_coherence_fields.dir_set = s4_dir_row;
    n_alloc_coherence_fields.dir_way = dir_hit_way;
    n_alloc_coherence_fields.invalidate = 1'b1;
    n_alloc_coherence_fields.inv_kind = hit_owned ? INV_RECALL : INV_SHARED;
    n_alloc_coherence_fields.inv_mask = hit_owned ? hit_sharers : others;
    if (need_dir_victim || (s4_kind == OP_WALK)) begin
      n_alloc_coherence_fields.line = {entry_tag[dir_victim_way], s4_dir_row[5:0]};
      n_alloc_coherence_fields.answer = 1'b0;
      n_alloc_coherence_fields.dir_hold = 1'b0;
      n_alloc_coherence_fields.inv_kind = entry_owned[dir_victim_way] ? INV_RECALL : INV_SHARED;
      n_alloc_coherence_fields.inv_mask = entry_sharers[dir_victim_way];
      n_alloc_coherence_fields.back_invalidate = 1'b1;
    end
    if (s4_kind == OP_WALK) begin
      n_alloc_coherence_fields.line = {entry_tag[walk_way], s4_dir_row[5:0]};
      n_alloc_coherence_fields.inv_kind = entry_owned[walk_way] ? INV_RECALL : INV_SHARED;
      n_alloc_coherence_fields.inv_mask = entry_sharers[walk_way];
    end

    // Fill in a miss
    n_alloc_miss_fields = '0;
    n_alloc_miss_fields.line = s4_line;
    n_alloc_miss_fields.answer = 1'b1;
    n_alloc_miss_fields.link = s4_link;
    n_alloc_miss_fields.core = s4_core;
    n_alloc_miss_fields.tag = s4_tag;
    n_alloc_miss_fields.read_own = read_own;
    n_alloc_miss_fields.cache_hold = 1'b1;
    n_alloc_miss_fields.cache_way = victim_way;
    n_alloc_miss_fields.mem_read = 1'b1;

    // Fill in a dirty cache victim
    n_alloc_evict_fields = '0;
    n_alloc_evict_fields.line = victim_line;
    n_alloc_evict_fields.victim = 1'b1;
    case (2'(need_recall) + 2'(need_dir_victim) + 2'(need_miss))
      2'd0: n_alloc_evict_index = free_first;
      2'd1: n_alloc_evict_index = free_second;
      default: n_alloc_evict_index = free_third;
    endcase

    case (s4_kind)
      OP_REQUEST: begin
        if (replay || short_replay) begin
          n_replay = 1'b1;
        end
        else if (writeback) begin
          n_used = 3'd1;
          n_seq_start = 1'b1;
          n_seq_status = 1'b1;
          // Free the owner's entry
          if (coherent && owner_writeback) begin
            n_dir_write[dir_hit_way] = 1'b1;
            n_dir_word = '0;
          end
          if (!writes_cache) begin
            n_pop = 1'b1;
            n_seq_last = 3'd0;
          end
          else begin
            n_seq_write = 1'b1;
            n_seq_from_queue = 1'b1;
            n_seq_pop = 1'b1;
            n_tag_write = !cache_hit || !hit_dirty;
            n_cache_plru_write = 1'b1;
            if (!cache_hit) begin
              n_tag_way = victim_way;
              n_cache_plru_way = victim_way;
              n_seq_way = victim_way;
              if (victim_dirty) begin
                n_alloc_evict = 1'b1;
                n_seq_read = 1'b1;
                n_seq_long = 1'b1;
                n_seq_victim = 1'b1;
                n_seq_last = 3'd7;
              end
            end
          end
        end
        else if (need_recall) begin
          n_pop = 1'b1;
          n_alloc_coherence = 1'b1;
        end
        else begin
          n_pop = 1'b1;
          // Update the entry
          if (coherent) begin
            n_dir_write[dir_way_used] = 1'b1;
            n_dir_word[DIR_VALID] = 1'b1;
            n_dir_word[DIR_STATE] = read_own ? DIR_MODIFIED : DIR_SHARED;
            n_dir_word[DIR_TAG_HIGH:DIR_TAG_LOW] = s4_line[43:15];
            n_dir_word[15:0] = (dir_hit && !read_own) ? (hit_sharers | requester) : requester;
            n_dir_plru_write = 1'b1;
            n_alloc_coherence = need_dir_victim;
          end
          if (cache_hit) begin
            n_used = 3'd4;
            n_seq_start = 1'b1;
            n_seq_read = 1'b1;
            n_seq_rsp_array = 1'b1;
            n_cache_plru_write = 1'b1;
          end
          else begin
            n_alloc_miss = 1'b1;
            if (victim_dirty) begin
              n_alloc_evict = 1'b1;
              n_seq_start = 1'b1;
              n_seq_read = 1'b1;
              n_seq_victim = 1'b1;
              n_seq_way = victim_way;
            end
          end
        end
      end
      OP_FILL: begin
        if (short_replay) begin
          n_outcome = OUTCOME_RETRY;
        end
        else begin
          n_used = 3'd4;
          n_outcome = OUTCOME_FREE;
          n_tag_write = 1'b1;
          n_tag_way = s4_cache_way;
          n_tag_entry = {1'b1, 1'b0, s4_line[43:15]};
          n_cache_plru_write = 1'b1;
          n_cache_plru_way = s4_cache_way;
          n_seq_start = 1'b1;
          n_seq_way = s4_cache_way;
          n_seq_write = 1'b1;
          n_seq_port = 1'b1;
          n_seq_rsp_port = 1'b1;
        end
      end
      OP_ANSWER: begin
        if (short_replay) begin
          n_outcome = OUTCOME_RETRY;
        end
        else begin
          n_used = 3'd4;
          n_outcome = OUTCOME_FREE;
          n_seq_start = 1'b1;
          n_seq_port = 1'b1;
          n_seq_rsp_port = 1'b1;
        end
      end
      OP_REISSUE: begin
        if (line_held || short_replay) begin
          n_outcome = OUTCOME_RETRY;
        end
        else begin
          n_dir_write[s4_dir_way] = 1'b1;
          n_dir_word[DIR_VALID] = 1'b1;
          n_dir_word[DIR_STATE] = s4_read_own ? DIR_MODIFIED : DIR_SHARED;
          n_dir_word[DIR_TAG_HIGH:DIR_TAG_LOW] = s4_line[43:15];
          n_dir_word[15:0] = requester;
          n_dir_plru_write = 1'b1;
          n_dir_plru_way = s4_dir_way;
          // Write recalled data to the cache, or to memory on a miss
          if (s4_dirty) begin
            n_used = 3'd4;
            n_seq_start = 1'b1;
            n_seq_port = 1'b1;
            n_seq_rsp_port = 1'b1;
            if (cache_hit) begin
              n_outcome = OUTCOME_FREE;
              n_seq_write = 1'b1;
              n_tag_write = !hit_dirty;
              n_cache_plru_write = 1'b1;
            end
            else begin
              n_outcome = OUTCOME_MEM_WRITE;
            end
          end
          else if (cache_hit) begin
            n_used = 3'd4;
            n_outcome = OUTCOME_FREE;
            n_seq_start = 1'b1;
            n_seq_read = 1'b1;
            n_seq_rsp_array = 1'b1;
            n_cache_plru_write = 1'b1;
          end
          // Read memory without allocating
          else begin
            n_outcome = OUTCOME_MEM_READ;
          end
        end
      end
      OP_LINE_WRITE: begin
        if (line_held) begin
          n_outcome = OUTCOME_RETRY;
        end
        else if (cache_hit) begin
          n_outcome = OUTCOME_FREE;
          n_tag_write = !hit_dirty;
          n_seq_start = 1'b1;
          n_seq_write = 1'b1;
          n_seq_port = 1'b1;
        end
        else begin
          n_outcome = OUTCOME_MEM_WRITE;
        end
      end
      default: begin
        n_walk_advance = !walk_stall && !walk_more;
        if (walk_act) begin
          n_dir_write[walk_way] = 1'b1;
          n_dir_word = '0;
          n_alloc_coherence = (entry_sharers[walk_way] != '0);
        end
      end
    endcase
  end

  // Register stage 5
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s5_valid <= 1'b0;
      s5_kind <= OP_REQUEST;
      s5_replay <= 1'b0;
      s5_outcome <= OUTCOME_FREE;
      s5_walk_advance <= 1'b0;
      s5_walk_held <= 1'b0;
      s5_walk_stall <= 1'b0;
      s5_tag_write <= 1'b0;
      s5_dir_write <= '0;
      s5_cache_plru_write <= 1'b0;
      s5_dir_plru_write <= 1'b0;
      s5_spend <= '0;
      s5_no_sleep <= 1'b0;
      s5_data_none <= 1'b0;
      s5_data_long <= 1'b0;
      s5_alloc_coherence <= 1'b0;
      s5_alloc_miss <= 1'b0;
      s5_alloc_evict <= 1'b0;
    end
    else begin
      s5_valid <= s4_valid;
      s5_kind <= s4_kind;
      s5_replay <= s4_valid && n_replay;
      s5_outcome <= n_outcome;
      s5_walk_advance <= n_walk_advance;
      s5_walk_held <= ((walk_needs & held) != '0);
      s5_walk_stall <= walk_stall;
      s5_tag_write <= s4_valid && n_tag_write;
      s5_dir_write <= s4_valid ? n_dir_write : 4'd0;
      s5_cache_plru_write <= s4_valid && n_cache_plru_write;
      s5_dir_plru_write <= s4_valid && n_dir_plru_write;
      s5_spend <= s4_valid ? n_used : 3'd0;
      s5_no_sleep <= short_replay;
      s5_data_none <= s4_valid && (s4_kind != OP_WALK) && !n_seq_start;
      s5_data_long <= s4_valid && n_seq_long;
      s5_alloc_coherence <= s4_valid && n_alloc_coherence;
      s5_alloc_miss <= s4_valid && n_alloc_miss;
      s5_alloc_evict <= s4_valid && n_alloc_evict;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s4_valid) begin
      s5_link <= s4_link;
      s5_tracker <= s4_tracker;
      s5_tag_set <= s4_line[14:9];
      s5_tag_word <= tag_read_data;
      s5_tag_way <= n_tag_way;
      s5_tag_entry <= n_tag_entry;
      s5_dir_row <= s4_dir_row;
      s5_dir_word <= n_dir_word;
      s5_cache_plru_set <= s4_line[14:9];
      s5_cache_plru_bits <= plru8_touch(cache_plru_bits, n_cache_plru_way);
      s5_dir_plru_row <= s4_dir_row;
      s5_dir_plru_bits <= plru4_touch(dir_plru_bits, n_dir_plru_way);
      s5_alloc_coherence_index <= n_alloc_coherence_index;
      s5_alloc_coherence_fields <= n_alloc_coherence_fields;
      s5_alloc_miss_index <= n_alloc_miss_index;
      s5_alloc_miss_fields <= n_alloc_miss_fields;
      s5_alloc_evict_index <= n_alloc_evict_index;
      s5_alloc_evict_fields <= n_alloc_evict_fields;
    end
  end

  // Drive the stage 5 results
  assign alloc_coherence = s5_alloc_coherence;
  assign alloc_coherence_index = s5_alloc_coherence_index;
  assign alloc_coherence_fields = s5_alloc_coherence_fields;
  assign alloc_miss = s5_alloc_miss;
  assign alloc_miss_index = s5_alloc_miss_index;
  assign alloc_miss_fields = s5_alloc_miss_fields;
  assign alloc_evict = s5_alloc_evict;
  assign alloc_evict_index = s5_alloc_evict_index;
  assign alloc_evict_fields = s5_alloc_evict_fields;

  assign outcome_valid = s5_valid && (s5_kind != OP_REQUEST) && (s5_kind != OP_WALK);
  assign outcome_index = s5_tracker;
  assign outcome = s5_outcome;
  assign outcome_sleep = !s5_no_sleep && !wake && !wake_q;

  assign walk_outcome_valid = s5_valid && (s5_kind == OP_WALK);
  assign walk_advance = s5_walk_advance;
  assign walk_held = s5_walk_held;
  assign walk_sleep = s5_walk_stall && !wake && !wake_q;

  assign rsp_spend = s5_spend;

  // Track each link's head
  logic [1:0] link_issue;
  logic [1:0] link_done;

  assign link_issue[0] = grant_link && !grant_link_index;
  assign link_issue[1] = grant_link && grant_link_index;
  // Single flits and dropped writebacks retire in cycle 4, so their credit
  // leaves in the next cycle. Writebacks retire when their last beat is read.
  assign pop0 = (s4_valid && n_pop && !s4_link) || (seq_active && seq_pop && (seq_beat == seq_last) && !seq_link);
  assign pop1 = (s4_valid && n_pop && s4_link) || (seq_active && seq_pop && (seq_beat == seq_last) && seq_link);
  assign link_done[0] = pop0 || (s5_replay && !s5_link);
  assign link_done[1] = pop1 || (s5_replay && s5_link);

  // Let a replayed head sleep until a release or the end of a walk
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inflight <= '0;
      sleeping <= '0;
      link_pointer <= 1'b0;
    end
    else begin
      for (int l = 0; l < 2; l++) begin
        if (link_issue[l]) begin
          inflight[l] <= 1'b1;
        end
        else if (link_done[l]) begin
          inflight[l] <= 1'b0;
        end
        if (wake || wake_q) begin
          sleeping[l] <= 1'b0;
        end
        else if (s5_replay && !s5_no_sleep && (s5_link == 1'(l))) begin
          sleeping[l] <= 1'b1;
        end
      end
      if (grant_link) begin
        link_pointer <= !grant_link_index;
      end
    end
  end

  // Reserve the data array: four cycles from cycle 5, eight for a writeback
  // that first moves a dirty victim out, none if the operation needs no data.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      data_busy <= '0;
    end
    else if (grant && (s3_kind != OP_WALK)) begin
      data_busy <= 3'd5;
    end
    else if (s5_data_long) begin
      data_busy <= 3'd7;
    end
    else if (s5_data_none) begin
      data_busy <= 3'd0;
    end
    else if (data_busy != '0) begin
      data_busy <= data_busy - 3'd1;
    end
  end

  // Run the data stage
  logic phase_read;
  logic phase_write;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      seq_active <= 1'b0;
      seq_beat <= '0;
      seq_last <= '0;
    end
    else if (s4_valid && n_seq_start) begin
      seq_active <= 1'b1;
      seq_beat <= '0;
      seq_last <= n_seq_last;
    end
    else if (seq_active) begin
      seq_active <= (seq_beat != seq_last);
      seq_beat <= seq_beat + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s4_valid && n_seq_start) begin
      seq_way <= n_seq_way;
      seq_set <= s4_line[14:9];
      seq_read <= n_seq_read;
      seq_write <= n_seq_write;
      seq_long <= n_seq_long;
      seq_from_queue <= n_seq_from_queue;
      seq_port <= n_seq_port;
      seq_tracker <= s4_tracker;
      seq_rsp_array <= n_seq_rsp_array;
      seq_rsp_port <= n_seq_rsp_port;
      seq_status <= n_seq_status;
      seq_victim <= n_seq_victim;
      seq_victim_tracker <= n_alloc_evict_index;
      seq_pop <= n_seq_pop;
      seq_link <= s4_link;
      seq_core <= s4_core;
      seq_tag <= s4_tag;
    end
  end

  // Drive the data SRAMs
  assign phase_read = seq_active && seq_read && (!seq_long || !seq_beat[2]);
  assign phase_write = seq_active && seq_write && (!seq_long || seq_beat[2]);
  assign data_enable = (phase_read || phase_write) ? (8'b1 << seq_way) : 8'b0;
  assign data_write = phase_write;
  assign data_address = {seq_set, seq_beat[1:0]};
  assign data_write_data = !seq_from_queue ? port_data : seq_link ? beat1_data : beat0_data;
  assign queue_beat = seq_beat[1:0];

  assign port_busy = seq_active && seq_port;
  assign port_tracker = seq_tracker;
  assign port_beat = seq_beat[1:0];

  // Pass array data, a tracker beat or a status flit
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      d1_rsp_array <= 1'b0;
      d1_rsp_port <= 1'b0;
      d1_status <= 1'b0;
      d1_victim <= 1'b0;
    end
    else begin
      d1_rsp_array <= phase_read && seq_rsp_array;
      d1_rsp_port <= seq_active && seq_rsp_port;
      d1_status <= seq_active && seq_status && (seq_beat == 3'd0);
      d1_victim <= phase_read && seq_victim;
    end
  end

  always_ff @(posedge clk_core) begin
    if (seq_active) begin
      d1_victim_tracker <= seq_victim_tracker;
      d1_beat <= seq_beat[1:0];
      d1_way <= seq_way;
      d1_link <= seq_link;
      d1_core <= seq_core;
      d1_tag <= seq_tag;
    end
    if (seq_active && seq_port) begin
      port_beat_q <= port_data;
    end
  end

  assign flit_valid = d1_rsp_array || d1_rsp_port || d1_status;
  assign flit_link = d1_link;
  assign flit_core = d1_core;
  assign flit_tag = d1_tag;
  assign flit_beat = d1_beat;
  assign flit_status = d1_status ? RSP_WRITEBACK_DONE : RSP_DATA;
  assign flit_from_tracker = d1_rsp_port;

  assign victim_valid = d1_victim;
  assign victim_index = d1_victim_tracker;
  assign victim_beat = d1_beat;
  assign data_select_way = d1_way;

endmodule
