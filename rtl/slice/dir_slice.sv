// Directory and cache slice

module dir_slice
  import anchoveta_pkg::*;
#(
  parameter int TRACKERS = 6
) (
  // Clock, reset and scan
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // Placement and state
  input  logic [2:0]   slice_id,
  output logic         ready,

  // Link 0 requests
  input  logic         req0_valid,
  input  logic [2:0]   req0_opcode,
  input  logic [3:0]   req0_core,
  input  logic [3:0]   req0_tag,
  input  logic [43:9]  req0_addr,
  input  logic [127:0] req0_data,
  output logic         req0_credit,

  // Link 1 requests
  input  logic         req1_valid,
  input  logic [2:0]   req1_opcode,
  input  logic [3:0]   req1_core,
  input  logic [3:0]   req1_tag,
  input  logic [43:9]  req1_addr,
  input  logic [127:0] req1_data,
  output logic         req1_credit,

  // Link 0 acknowledges
  input  logic         ack0_valid,
  input  logic [3:0]   ack0_core,
  input  logic [3:0]   ack0_tracker,
  input  logic         ack0_dirty,
  input  logic [127:0] ack0_data,

  // Link 1 acknowledges
  input  logic         ack1_valid,
  input  logic [3:0]   ack1_core,
  input  logic [3:0]   ack1_tracker,
  input  logic         ack1_dirty,
  input  logic [127:0] ack1_data,

  // Memory responses
  input  logic         mrsp_valid,
  input  logic         mrsp_write,
  input  logic [3:0]   mrsp_tracker,
  input  logic [127:0] mrsp_data,

  // Responses to the cores
  output logic         rsp_valid,
  output logic         rsp_link,
  output logic [3:0]   rsp_core,
  output logic [3:0]   rsp_tag,
  output logic [1:0]   rsp_beat,
  output logic [1:0]   rsp_status,
  output logic [127:0] rsp_data,
  input  logic         rsp_credit,

  // Invalidations to the cores
  output logic         inv_valid,
  output logic         inv_kind,
  output logic [43:9]  inv_addr,
  output logic [15:0]  inv_sharers,
  output logic [3:0]   inv_tracker,
  input  logic         inv_credit,

  // Memory requests
  output logic         mreq_valid,
  output logic         mreq_write,
  output logic [3:0]   mreq_tracker,
  output logic [43:9]  mreq_addr,
  output logic [127:0] mreq_data,
  input  logic         mreq_credit,

  // Directory walks
  input  logic         walk_start,
  input  logic         walk_resize,
  input  logic [1:0]   walk_size,
  input  logic [43:6]  walk_first,
  input  logic [43:6]  walk_last,
  output logic         walk_done
);

  import slice_pkg::*;

  // Register every input at the pin
  logic         req0_valid_q;
  logic [2:0]   req0_opcode_q;
  logic [3:0]   req0_core_q;
  logic [3:0]   req0_tag_q;
  logic [43:9]  req0_addr_q;
  logic [127:0] req0_data_q;
  logic         req1_valid_q;
  logic [2:0]   req1_opcode_q;
  logic [3:0]   req1_core_q;
  logic [3:0]   req1_tag_q;
  logic [43:9]  req1_addr_q;
  logic [127:0] req1_data_q;
  logic         ack0_valid_q;
  logic [3:0]   ack0_core_q;
  logic [3:0]   ack0_tracker_q;
  logic         ack0_dirty_q;
  logic [127:0] ack0_data_q;
  logic         ack1_valid_q;
  logic [3:0]   ack1_core_q;
  logic [3:0]   ack1_tracker_q;
  logic         ack1_dirty_q;
  logic [127:0] ack1_data_q;
  logic         mrsp_valid_q;
  logic         mrsp_write_q;
  logic [3:0]   mrsp_tracker_q;
  logic [127:0] mrsp_data_q;
  logic         rsp_credit_q;
  logic         inv_credit_q;
  logic         mreq_credit_q;
  logic         walk_start_q;
  logic         walk_resize_q;
  logic [1:0]   walk_size_q;
  logic [43:6]  walk_first_q;
  logic [43:6]  walk_last_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      req0_valid_q <= 1'b0;
      req1_valid_q <= 1'b0;
      ack0_valid_q <= 1'b0;
      ack1_valid_q <= 1'b0;
      mrsp_valid_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      inv_credit_q <= 1'b0;
      mreq_credit_q <= 1'b0;
      walk_start_q <= 1'b0;
    end
    else begin
      req0_valid_q <= req0_valid;
      req1_valid_q <= req1_valid;
      ack0_valid_q <= ack0_valid;
      ack1_valid_q <= ack1_valid;
      mrsp_valid_q <= mrsp_valid;
      rsp_credit_q <= rsp_credit;
      inv_credit_q <= inv_credit;
      mreq_credit_q <= mreq_credit;
      walk_start_q <= walk_start;
    end
  end

  always_ff @(posedge clk_core) begin
    req0_opcode_q <= req0_opcode;
    req0_core_q <= req0_core;
    req0_tag_q <= req0_tag;
    req0_addr_q <= req0_addr;
    req0_data_q <= req0_data;
    req1_opcode_q <= req1_opcode;
    req1_core_q <= req1_core;
    req1_tag_q <= req1_tag;
    req1_addr_q <= req1_addr;
    req1_data_q <= req1_data;
    ack0_core_q <= ack0_core;
    ack0_tracker_q <= ack0_tracker;
    ack0_dirty_q <= ack0_dirty;
    ack0_data_q <= ack0_data;
    ack1_core_q <= ack1_core;
    ack1_tracker_q <= ack1_tracker;
    ack1_dirty_q <= ack1_dirty;
    ack1_data_q <= ack1_data;
    mrsp_write_q <= mrsp_write;
    mrsp_tracker_q <= mrsp_tracker;
    mrsp_data_q <= mrsp_data;
    walk_resize_q <= walk_resize;
    walk_size_q <= walk_size;
    walk_first_q <= walk_first;
    walk_last_q <= walk_last;
  end

  // Take a write acknowledge for tracker 15, which does not exist, as the
  // memory restart pulse. Every unanswered memory request is then sent again.
  logic memory_reset;

  assign memory_reset = mrsp_valid_q && mrsp_write_q && (mrsp_tracker_q == 4'hF);

  // Leave scan to the flow, which stitches the chains
  assign scan_out = 2'b00;

  // Clear the arrays after reset
  logic       clear_active;
  logic [7:0] clear_row;

  slice_clear clear (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .active     (clear_active),
    .row        (clear_row),
    .ready      (ready)
  );

  // Queue the requests of each link
  logic         head0_valid;
  logic [2:0]   head0_opcode;
  logic [3:0]   head0_core;
  logic [3:0]   head0_tag;
  logic [43:9]  head0_addr;
  logic [127:0] beat0_data;
  logic         pop0;
  logic         head1_valid;
  logic [2:0]   head1_opcode;
  logic [3:0]   head1_core;
  logic [3:0]   head1_tag;
  logic [43:9]  head1_addr;
  logic [127:0] beat1_data;
  logic         pop1;
  logic [1:0]   queue_beat;

  // Mark the requests queued when a range purge starts
  logic purge_mark;
  logic head0_early;
  logic head1_early;

  assign purge_mark = walk_start_q && !walk_resize_q;

  slice_ingress ingress0 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .ready       (ready),
    .in_valid    (req0_valid_q),
    .in_opcode   (req0_opcode_q),
    .in_core     (req0_core_q),
    .in_tag      (req0_tag_q),
    .in_addr     (req0_addr_q),
    .in_data     (req0_data_q),
    .credit      (req0_credit),
    .head_valid  (head0_valid),
    .head_opcode (head0_opcode),
    .head_core   (head0_core),
    .head_tag    (head0_tag),
    .head_addr   (head0_addr),
    .beat        (queue_beat),
    .beat_data   (beat0_data),
    .pop         (pop0),
    .mark        (purge_mark),
    .head_early  (head0_early)
  );

  slice_ingress ingress1 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .ready       (ready),
    .in_valid    (req1_valid_q),
    .in_opcode   (req1_opcode_q),
    .in_core     (req1_core_q),
    .in_tag      (req1_tag_q),
    .in_addr     (req1_addr_q),
    .in_data     (req1_data_q),
    .credit      (req1_credit),
    .head_valid  (head1_valid),
    .head_opcode (head1_opcode),
    .head_core   (head1_core),
    .head_tag    (head1_tag),
    .head_addr   (head1_addr),
    .beat        (queue_beat),
    .beat_data   (beat1_data),
    .pop         (pop1),
    .mark        (purge_mark),
    .head_early  (head1_early)
  );

  // Walk the directory
  logic [1:0]  size;
  logic        walk_active;
  logic        walk_resize_mode;
  logic [43:6] walk_first_limit;
  logic [43:6] walk_last_limit;
  logic        walk_request;
  logic [7:0]  walk_row;
  logic        walk_grant;
  logic        walk_outcome_valid;
  logic        walk_advance;
  logic        walk_held;
  logic        walk_sleep;
  logic        wake;
  logic        back_invalidate_busy;

  slice_walker walker (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .start                (walk_start_q),
    .start_resize         (walk_resize_q),
    .start_size           (walk_size_q),
    .start_first          (walk_first_q),
    .start_last           (walk_last_q),
    .size                 (size),
    .active               (walk_active),
    .resize               (walk_resize_mode),
    .first                (walk_first_limit),
    .last                 (walk_last_limit),
    .step_request         (walk_request),
    .step_row             (walk_row),
    .step_grant           (walk_grant),
    .outcome_valid        (walk_outcome_valid),
    .outcome_advance      (walk_advance),
    .outcome_held         (walk_held),
    .outcome_sleep        (walk_sleep),
    .wake                 (wake),
    .early_pending        (head0_early || head1_early),
    .back_invalidate_busy (back_invalidate_busy),
    .walk_done            (walk_done)
  );

  // Track transactions
  tracker_view_t  views [TRACKERS];
  logic           tracker_released;
  logic           alloc_coherence;
  logic [3:0]     alloc_coherence_index;
  tracker_alloc_t alloc_coherence_fields;
  logic           alloc_miss;
  logic [3:0]     alloc_miss_index;
  tracker_alloc_t alloc_miss_fields;
  logic           alloc_evict;
  logic [3:0]     alloc_evict_index;
  tracker_alloc_t alloc_evict_fields;
  logic           op_grant;
  logic [3:0]     op_grant_index;
  logic           outcome_valid;
  logic [3:0]     outcome_index;
  outcome_t       outcome;
  logic           outcome_sleep;
  logic           victim_valid;
  logic [3:0]     victim_index;
  logic [1:0]     victim_beat;
  logic           inv_sent;
  logic [3:0]     inv_sent_index;
  logic           mem_sent;
  logic [3:0]     mem_sent_index;
  logic           port_busy;
  logic [3:0]     port_tracker;
  logic [1:0]     port_beat;
  logic [3:0]     mem_port_tracker;
  logic [1:0]     mem_port_beat;
  logic [127:0]   port_data;
  logic [127:0]   port_beat_q;
  logic [127:0]   array_data;

  // A directory victim job counts from the cycle in which the pipeline
  // allocates it, which is the cycle of the walk step that removes its entry
  always_comb begin
    back_invalidate_busy = alloc_coherence && alloc_coherence_fields.back_invalidate;
    for (int k = 0; k < TRACKERS; k++) begin
      back_invalidate_busy = back_invalidate_busy || views[k].back_invalidate;
    end
  end

  slice_trackers #(
    .TRACKERS (TRACKERS)
  ) trackers (
    .clk_core               (clk_core),
    .rst_core_n             (rst_core_n),
    .scan_en                (scan_en),
    .alloc_coherence        (alloc_coherence),
    .alloc_coherence_index  (alloc_coherence_index),
    .alloc_coherence_fields (alloc_coherence_fields),
    .alloc_miss             (alloc_miss),
    .alloc_miss_index       (alloc_miss_index),
    .alloc_miss_fields      (alloc_miss_fields),
    .alloc_evict            (alloc_evict),
    .alloc_evict_index      (alloc_evict_index),
    .alloc_evict_fields     (alloc_evict_fields),
    .op_grant               (op_grant),
    .op_grant_index         (op_grant_index),
    .outcome_valid          (outcome_valid),
    .outcome_index          (outcome_index),
    .outcome                (outcome),
    .outcome_sleep          (outcome_sleep),
    .wake                   (wake),
    .inv_sent               (inv_sent),
    .inv_sent_index         (inv_sent_index),
    .mem_sent               (mem_sent),
    .mem_sent_index         (mem_sent_index),
    .memory_reset           (memory_reset),
    .victim_valid           (victim_valid),
    .victim_index           (victim_index),
    .victim_beat            (victim_beat),
    .victim_data            (array_data),
    .ack0_valid             (ack0_valid_q),
    .ack0_core              (ack0_core_q),
    .ack0_tracker           (ack0_tracker_q),
    .ack0_dirty             (ack0_dirty_q),
    .ack0_data              (ack0_data_q),
    .ack1_valid             (ack1_valid_q),
    .ack1_core              (ack1_core_q),
    .ack1_tracker           (ack1_tracker_q),
    .ack1_dirty             (ack1_dirty_q),
    .ack1_data              (ack1_data_q),
    .mrsp_valid             (mrsp_valid_q),
    .mrsp_write             (mrsp_write_q),
    .mrsp_tracker           (mrsp_tracker_q),
    .mrsp_data              (mrsp_data_q),
    .read_tracker           (port_busy ? port_tracker : mem_port_tracker),
    .read_beat              (port_busy ? port_beat : mem_port_beat),
    .read_data              (port_data),
    .views                  (views),
    .released               (tracker_released)
  );

  // Look up and move data
  logic [4:0]   rsp_credits;
  logic [2:0]   rsp_spend;
  logic         flit_valid;
  logic         flit_link;
  logic [3:0]   flit_core;
  logic [3:0]   flit_tag;
  logic [1:0]   flit_beat;
  logic [1:0]   flit_status;
  logic         flit_from_tracker;
  logic [7:0]   data_enable;
  logic         data_write;
  logic [7:0]   data_address;
  logic [127:0] data_write_data;
  logic [2:0]   data_select_way;

  slice_pipeline #(
    .TRACKERS (TRACKERS)
  ) pipeline (
    .clk_core               (clk_core),
    .rst_core_n             (rst_core_n),
    .scan_en                (scan_en),
    .slice_id               (slice_id),
    .clear_active           (clear_active),
    .clear_row              (clear_row),
    .head0_valid            (head0_valid),
    .head0_early            (head0_early),
    .head0_opcode           (head0_opcode),
    .head0_core             (head0_core),
    .head0_tag              (head0_tag),
    .head0_addr             (head0_addr),
    .beat0_data             (beat0_data),
    .pop0                   (pop0),
    .head1_valid            (head1_valid),
    .head1_early            (head1_early),
    .head1_opcode           (head1_opcode),
    .head1_core             (head1_core),
    .head1_tag              (head1_tag),
    .head1_addr             (head1_addr),
    .beat1_data             (beat1_data),
    .pop1                   (pop1),
    .queue_beat             (queue_beat),
    .views                  (views),
    .tracker_released       (tracker_released),
    .alloc_coherence        (alloc_coherence),
    .alloc_coherence_index  (alloc_coherence_index),
    .alloc_coherence_fields (alloc_coherence_fields),
    .alloc_miss             (alloc_miss),
    .alloc_miss_index       (alloc_miss_index),
    .alloc_miss_fields      (alloc_miss_fields),
    .alloc_evict            (alloc_evict),
    .alloc_evict_index      (alloc_evict_index),
    .alloc_evict_fields     (alloc_evict_fields),
    .op_grant               (op_grant),
    .op_grant_index         (op_grant_index),
    .outcome_valid          (outcome_valid),
    .outcome_index          (outcome_index),
    .outcome                (outcome),
    .outcome_sleep          (outcome_sleep),
    .wake                   (wake),
    .victim_valid           (victim_valid),
    .victim_index           (victim_index),
    .victim_beat            (victim_beat),
    .port_busy              (port_busy),
    .port_tracker           (port_tracker),
    .port_beat              (port_beat),
    .port_data              (port_data),
    .port_beat_q            (port_beat_q),
    .walk_request           (walk_request),
    .walk_row               (walk_row),
    .walk_active            (walk_active),
    .walk_resize            (walk_resize_mode),
    .size                   (size),
    .walk_first             (walk_first_limit),
    .walk_last              (walk_last_limit),
    .walk_ended             (walk_done),
    .walk_grant             (walk_grant),
    .walk_outcome_valid     (walk_outcome_valid),
    .walk_advance           (walk_advance),
    .walk_held              (walk_held),
    .walk_sleep             (walk_sleep),
    .rsp_credits            (rsp_credits),
    .rsp_spend              (rsp_spend),
    .flit_valid             (flit_valid),
    .flit_link              (flit_link),
    .flit_core              (flit_core),
    .flit_tag               (flit_tag),
    .flit_beat              (flit_beat),
    .flit_status            (flit_status),
    .flit_from_tracker      (flit_from_tracker),
    .data_enable            (data_enable),
    .data_write             (data_write),
    .data_address           (data_address),
    .data_write_data        (data_write_data),
    .data_select_way        (data_select_way)
  );

  slice_data_array data_array (
    .clk_core   (clk_core),
    .scan_en    (scan_en),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (data_write_data),
    .select_way (data_select_way),
    .read_data  (array_data)
  );

  // Drive the outputs
  slice_rsp_out rsp_out (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .credit_in         (rsp_credit_q),
    .spend             (rsp_spend),
    .credits           (rsp_credits),
    .flit_valid        (flit_valid),
    .flit_link         (flit_link),
    .flit_core         (flit_core),
    .flit_tag          (flit_tag),
    .flit_beat         (flit_beat),
    .flit_status       (flit_status),
    .flit_from_tracker (flit_from_tracker),
    .array_data        (array_data),
    .tracker_data      (port_beat_q),
    .rsp_valid         (rsp_valid),
    .rsp_link          (rsp_link),
    .rsp_core          (rsp_core),
    .rsp_tag           (rsp_tag),
    .rsp_beat          (rsp_beat),
    .rsp_status        (rsp_status),
    .rsp_data          (rsp_data)
  );

  slice_inv_out #(
    .TRACKERS (TRACKERS)
  ) inv_out (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .credit_in    (inv_credit_q),
    .views        (views),
    .alloc_valid  (alloc_coherence),
    .alloc_index  (alloc_coherence_index),
    .alloc_fields (alloc_coherence_fields),
    .sent         (inv_sent),
    .sent_index   (inv_sent_index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_addr     (inv_addr),
    .inv_sharers  (inv_sharers),
    .inv_tracker  (inv_tracker)
  );

  slice_mem_out #(
    .TRACKERS (TRACKERS)
  ) mem_out (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .credit_in    (mreq_credit_q),
    .memory_reset (memory_reset),
    .views        (views),
    .alloc_valid  (alloc_miss),
    .alloc_index  (alloc_miss_index),
    .alloc_fields (alloc_miss_fields),
    .port_free    (!port_busy),
    .port_tracker (mem_port_tracker),
    .port_beat    (mem_port_beat),
    .port_data    (port_data),
    .sent         (mem_sent),
    .sent_index   (mem_sent_index),
    .mreq_valid   (mreq_valid),
    .mreq_write   (mreq_write),
    .mreq_tracker (mreq_tracker),
    .mreq_addr    (mreq_addr),
    .mreq_data    (mreq_data)
  );

endmodule
