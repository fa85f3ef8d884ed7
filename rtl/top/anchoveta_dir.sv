// Anchoveta-DIR cluster top

module anchoveta_dir
  import anchoveta_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_mem,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,

  // Scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // Link 0 request channel
  input  logic         core0_req_valid,
  input  logic [1:0]   core0_req_opcode,
  input  logic [3:0]   core0_req_core,
  input  logic [3:0]   core0_req_tag,
  input  logic [43:0]  core0_req_addr,
  input  logic [127:0] core0_req_data,
  output logic         core0_req_credit,

  // Link 0 response channel
  output logic         core0_rsp_valid,
  output logic [3:0]   core0_rsp_core,
  output logic [3:0]   core0_rsp_tag,
  output logic [1:0]   core0_rsp_beat,
  output logic [1:0]   core0_rsp_status,
  output logic [127:0] core0_rsp_data,
  input  logic         core0_rsp_credit,

  // Link 0 invalidation channel
  output logic         core0_inv_valid,
  output logic         core0_inv_kind,
  output logic [37:0]  core0_inv_line,
  output logic [7:0]   core0_inv_mask,
  output logic [6:0]   core0_inv_txn,
  input  logic         core0_inv_credit,

  // Link 0 acknowledge channel
  input  logic         core0_ack_valid,
  input  logic [3:0]   core0_ack_core,
  input  logic [6:0]   core0_ack_txn,
  input  logic         core0_ack_dirty,
  input  logic [127:0] core0_ack_data,
  output logic         core0_ack_credit,

  // Link 1 request channel
  input  logic         core1_req_valid,
  input  logic [1:0]   core1_req_opcode,
  input  logic [3:0]   core1_req_core,
  input  logic [3:0]   core1_req_tag,
  input  logic [43:0]  core1_req_addr,
  input  logic [127:0] core1_req_data,
  output logic         core1_req_credit,

  // Link 1 response channel
  output logic         core1_rsp_valid,
  output logic [3:0]   core1_rsp_core,
  output logic [3:0]   core1_rsp_tag,
  output logic [1:0]   core1_rsp_beat,
  output logic [1:0]   core1_rsp_status,
  output logic [127:0] core1_rsp_data,
  input  logic         core1_rsp_credit,

  // Link 1 invalidation channel
  output logic         core1_inv_valid,
  output logic         core1_inv_kind,
  output logic [37:0]  core1_inv_line,
  output logic [7:0]   core1_inv_mask,
  output logic [6:0]   core1_inv_txn,
  input  logic         core1_inv_credit,

  // Link 1 acknowledge channel
  input  logic         core1_ack_valid,
  input  logic [3:0]   core1_ack_core,
  input  logic [6:0]   core1_ack_txn,
  input  logic         core1_ack_dirty,
  input  logic [127:0] core1_ack_data,
  output logic         core1_ack_credit,

  // Memory request channel, on clk_mem
  output logic         mem_req_valid,
  output logic         mem_req_write,
  output logic [6:0]   mem_req_id,
  output logic [37:0]  mem_req_line,
  output logic [127:0] mem_req_data,
  input  logic         mem_req_credit,

  // Memory response channel, on clk_mem
  input  logic         mem_rsp_valid,
  input  logic         mem_rsp_write,
  input  logic [6:0]   mem_rsp_id,
  input  logic [127:0] mem_rsp_data,
  output logic         mem_rsp_credit
);

  // Clock domains and resets
  logic core_reset_n;
  logic mem_reset_n;
  logic bridge_reset_n;
  logic core_open;
  logic draining;

  // Slice outputs
  logic [SLICES-1:0]        slice_ready;
  logic [1:0][SLICES-1:0]   slice_req_credit;
  logic [SLICES-1:0]        slice_rsp_valid;
  logic [SLICES-1:0]        slice_rsp_link;
  logic [SLICES-1:0][3:0]   slice_rsp_core;
  logic [SLICES-1:0][3:0]   slice_rsp_tag;
  logic [SLICES-1:0][1:0]   slice_rsp_beat;
  logic [SLICES-1:0][1:0]   slice_rsp_status;
  logic [SLICES-1:0][127:0] slice_rsp_data;
  logic [SLICES-1:0]        slice_rsp_credit;
  logic [SLICES-1:0]        slice_inv_valid;
  logic [SLICES-1:0]        slice_inv_kind;
  logic [SLICES-1:0][43:9]  slice_inv_addr;
  logic [SLICES-1:0][15:0]  slice_inv_sharers;
  logic [SLICES-1:0][3:0]   slice_inv_tracker;
  logic [SLICES-1:0]        slice_inv_credit;
  logic [SLICES-1:0]        slice_mreq_valid;
  logic [SLICES-1:0]        slice_mreq_write;
  logic [SLICES-1:0][3:0]   slice_mreq_tracker;
  logic [SLICES-1:0][43:9]  slice_mreq_addr;
  logic [SLICES-1:0][127:0] slice_mreq_data;
  logic [SLICES-1:0]        slice_mreq_credit;
  logic [SLICES-1:0]        slice_walk_done;

  // Link ingress outputs
  logic [1:0]               head_valid;
  logic [1:0][1:0]          head_opcode;
  logic [1:0][3:0]          head_core;
  logic [1:0][3:0]          head_tag;
  logic [1:0][37:0]         head_line;
  logic [1:0][127:0]        head_data;
  logic [1:0]               head_take;
  logic [1:0]               ack_valid;
  logic [1:0][3:0]          ack_core;
  logic [1:0][6:0]          ack_txn;
  logic [1:0]               ack_dirty;
  logic [1:0][127:0]        ack_data;

  // Dispatch buses
  logic [1:0]               range_hit;
  logic [1:0][SLICES-1:0]   dispatch_valid;
  logic [1:0][2:0]          dispatch_opcode;
  logic [1:0][3:0]          dispatch_core;
  logic [1:0][3:0]          dispatch_tag;
  logic [1:0][43:9]         dispatch_addr;
  logic [1:0][127:0]        dispatch_data;

  // Configuration
  logic [1:0]               config_valid;
  logic [1:0]               config_accept;
  logic [1:0]               config_hold;
  logic                     table_write;
  logic [2:0]               table_index;
  logic                     table_valid;
  logic [3:0]               table_owner;
  logic [37:0]              table_start;
  logic [37:0]              table_end;
  logic                     walk_start;
  logic                     walk_resize;
  logic [1:0]               walk_size;
  logic [43:6]              walk_first;
  logic [43:6]              walk_last;
  logic [1:0]               answer_valid;
  logic [3:0]               answer_core;
  logic [3:0]               answer_tag;
  logic [1:0]               answer_status;
  logic [1:0]               answer_taken;

  // Response buffers
  logic [SLICES-1:0]        rsp_head_valid;
  logic [SLICES-1:0]        rsp_head_link;
  logic [SLICES-1:0][3:0]   rsp_head_core;
  logic [SLICES-1:0][3:0]   rsp_head_tag;
  logic [SLICES-1:0][1:0]   rsp_head_beat;
  logic [SLICES-1:0][1:0]   rsp_head_status;
  logic [SLICES-1:0][127:0] rsp_head_data;
  logic [1:0][SLICES-1:0]   rsp_head_take;

  // Invalidation buffers
  logic [1:0][SLICES-1:0]   inv_pending;
  logic [SLICES-1:0]        inv_held_kind;
  logic [SLICES-1:0][43:9]  inv_held_addr;
  logic [SLICES-1:0][15:0]  inv_held_sharers;
  logic [1:0][SLICES-1:0][7:0] inv_held_mask;
  logic [SLICES-1:0][3:0]   inv_held_tracker;
  logic [1:0][SLICES-1:0]   inv_sent;

  // Memory responses
  logic [SLICES-1:0]        mrsp_valid;
  logic                     mrsp_write;
  logic [3:0]               mrsp_tracker;
  logic [127:0]             mrsp_data;

  reset_control u_reset (
    .clk_core       (clk_core),
    .clk_mem        (clk_mem),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .slices_ready   (&slice_ready),
    .draining       (draining),
    .core_reset_n   (core_reset_n),
    .mem_reset_n    (mem_reset_n),
    .bridge_reset_n (bridge_reset_n),
    .core_open      (core_open)
  );

  // Link ingress
  link_ingress u_ingress0 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .open           (core_open),
    .req_valid      (core0_req_valid),
    .req_opcode     (core0_req_opcode),
    .req_core       (core0_req_core),
    .req_tag        (core0_req_tag),
    .req_addr       (core0_req_addr),
    .req_data       (core0_req_data),
    .req_credit     (core0_req_credit),
    .ack_valid      (core0_ack_valid),
    .ack_core       (core0_ack_core),
    .ack_txn        (core0_ack_txn),
    .ack_dirty      (core0_ack_dirty),
    .ack_data       (core0_ack_data),
    .ack_credit     (core0_ack_credit),
    .head_valid     (head_valid[0]),
    .head_opcode    (head_opcode[0]),
    .head_core      (head_core[0]),
    .head_tag       (head_tag[0]),
    .head_line      (head_line[0]),
    .head_data      (head_data[0]),
    .head_take      (head_take[0]),
    .port_ack_valid (ack_valid[0]),
    .port_ack_core  (ack_core[0]),
    .port_ack_txn   (ack_txn[0]),
    .port_ack_dirty (ack_dirty[0]),
    .port_ack_data  (ack_data[0])
  );

  link_ingress u_ingress1 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .open           (core_open),
    .req_valid      (core1_req_valid),
    .req_opcode     (core1_req_opcode),
    .req_core       (core1_req_core),
    .req_tag        (core1_req_tag),
    .req_addr       (core1_req_addr),
    .req_data       (core1_req_data),
    .req_credit     (core1_req_credit),
    .ack_valid      (core1_ack_valid),
    .ack_core       (core1_ack_core),
    .ack_txn        (core1_ack_txn),
    .ack_dirty      (core1_ack_dirty),
    .ack_data       (core1_ack_data),
    .ack_credit     (core1_ack_credit),
    .head_valid     (head_valid[1]),
    .head_opcode    (head_opcode[1]),
    .head_core      (head_core[1]),
    .head_tag       (head_tag[1]),
    .head_line      (head_line[1]),
    .head_data      (head_data[1]),
    .head_take      (head_take[1]),
    .port_ack_valid (ack_valid[1]),
    .port_ack_core  (ack_core[1]),
    .port_ack_txn   (ack_txn[1]),
    .port_ack_dirty (ack_dirty[1]),
    .port_ack_data  (ack_data[1])
  );

  // Range table
  range_table u_range_table (
    .clk_core     (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .write_enable (table_write),
    .write_index  (table_index),
    .write_valid  (table_valid),
    .write_owner  (table_owner),
    .write_start  (table_start),
    .write_end    (table_end),
    .lookup_line  (head_line),
    .lookup_core  (head_core),
    .lookup_hit   (range_hit)
  );

  // Dispatch
  for (genvar link = 0; link < 2; link++) begin : g_dispatch
    link_dispatch u_dispatch (
      .clk_core      (clk_core),
      .reset_n       (core_reset_n),
      .head_valid    (head_valid[link]),
      .head_opcode   (head_opcode[link]),
      .head_core     (head_core[link]),
      .head_tag      (head_tag[link]),
      .head_line     (head_line[link]),
      .head_data     (head_data[link]),
      .range_hit     (range_hit[link]),
      .head_take     (head_take[link]),
      .hold          (config_hold[link]),
      .config_accept (config_accept[link]),
      .config_valid  (config_valid[link]),
      .slice_credit  (slice_req_credit[link]),
      .slice_valid   (dispatch_valid[link]),
      .slice_opcode  (dispatch_opcode[link]),
      .slice_core    (dispatch_core[link]),
      .slice_tag     (dispatch_tag[link]),
      .slice_addr    (dispatch_addr[link]),
      .slice_data    (dispatch_data[link])
    );
  end

  // Configuration
  config_unit u_config (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .packet_valid  (config_valid),
    .packet_core   (head_core),
    .packet_tag    (head_tag),
    .packet_word   ({head_data[1][85:0], head_data[0][85:0]}),
    .packet_accept (config_accept),
    .hold          (config_hold),
    .table_write   (table_write),
    .table_index   (table_index),
    .table_valid   (table_valid),
    .table_owner   (table_owner),
    .table_start   (table_start),
    .table_end     (table_end),
    .walk_start    (walk_start),
    .walk_resize   (walk_resize),
    .walk_size     (walk_size),
    .walk_first    (walk_first),
    .walk_last     (walk_last),
    .walk_done     (slice_walk_done),
    .answer_valid  (answer_valid),
    .answer_core   (answer_core),
    .answer_tag    (answer_tag),
    .answer_status (answer_status),
    .answer_taken  (answer_taken)
  );

  // Slices and their buffers
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    dir_slice u_slice (
      .clk_core     (clk_core),
      .rst_core_n   (core_reset_n),
      .scan_en      (scan_en),
      .scan_in      (scan_in[2*slice+1:2*slice]),
      .scan_out     (scan_out[2*slice+1:2*slice]),
      .slice_id     (3'(slice)),
      .ready        (slice_ready[slice]),
      .req0_valid   (dispatch_valid[0][slice]),
      .req0_opcode  (dispatch_opcode[0]),
      .req0_core    (dispatch_core[0]),
      .req0_tag     (dispatch_tag[0]),
      .req0_addr    (dispatch_addr[0]),
      .req0_data    (dispatch_data[0]),
      .req0_credit  (slice_req_credit[0][slice]),
      .req1_valid   (dispatch_valid[1][slice]),
      .req1_opcode  (dispatch_opcode[1]),
      .req1_core    (dispatch_core[1]),
      .req1_tag     (dispatch_tag[1]),
      .req1_addr    (dispatch_addr[1]),
      .req1_data    (dispatch_data[1]),
      .req1_credit  (slice_req_credit[1][slice]),
      .ack0_valid   (ack_valid[0] && ack_txn[0][6:4] == 3'(slice)),
      .ack0_core    (ack_core[0]),
      .ack0_tracker (ack_txn[0][3:0]),
      .ack0_dirty   (ack_dirty[0]),
      .ack0_data    (ack_data[0]),
      .ack1_valid   (ack_valid[1] && ack_txn[1][6:4] == 3'(slice)),
      .ack1_core    (ack_core[1]),
      .ack1_tracker (ack_txn[1][3:0]),
      .ack1_dirty   (ack_dirty[1]),
      .ack1_data    (ack_data[1]),
      .mrsp_valid   (mrsp_valid[slice]),
      .mrsp_write   (mrsp_write),
      .mrsp_tracker (mrsp_tracker),
      .mrsp_data    (mrsp_data),
      .rsp_valid    (slice_rsp_valid[slice]),
      .rsp_link     (slice_rsp_link[slice]),
      .rsp_core     (slice_rsp_core[slice]),
      .rsp_tag      (slice_rsp_tag[slice]),
      .rsp_beat     (slice_rsp_beat[slice]),
      .rsp_status   (slice_rsp_status[slice]),
      .rsp_data     (slice_rsp_data[slice]),
      .rsp_credit   (slice_rsp_credit[slice]),
      .inv_valid    (slice_inv_valid[slice]),
      .inv_kind     (slice_inv_kind[slice]),
      .inv_addr     (slice_inv_addr[slice]),
      .inv_sharers  (slice_inv_sharers[slice]),
      .inv_tracker  (slice_inv_tracker[slice]),
      .inv_credit   (slice_inv_credit[slice]),
      .mreq_valid   (slice_mreq_valid[slice]),
      .mreq_write   (slice_mreq_write[slice]),
      .mreq_tracker (slice_mreq_tracker[slice]),
      .mreq_addr    (slice_mreq_addr[slice]),
      .mreq_data    (slice_mreq_data[slice]),
      .mreq_credit  (slice_mreq_credit[slice]),
      .walk_start   (walk_start),
      .walk_resize  (walk_resize),
      .walk_size    (walk_size),
      .walk_first   (walk_first),
      .walk_last    (walk_last),
      .walk_done    (slice_walk_done[slice])
    );

    response_buffer u_response_buffer (
      .clk_core    (clk_core),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .open        (core_open),
      .rsp_valid   (slice_rsp_valid[slice]),
      .rsp_link    (slice_rsp_link[slice]),
      .rsp_core    (slice_rsp_core[slice]),
      .rsp_tag     (slice_rsp_tag[slice]),
      .rsp_beat    (slice_rsp_beat[slice]),
      .rsp_status  (slice_rsp_status[slice]),
      .rsp_data    (slice_rsp_data[slice]),
      .rsp_credit  (slice_rsp_credit[slice]),
      .head_valid  (rsp_head_valid[slice]),
      .head_link   (rsp_head_link[slice]),
      .head_core   (rsp_head_core[slice]),
      .head_tag    (rsp_head_tag[slice]),
      .head_beat   (rsp_head_beat[slice]),
      .head_status (rsp_head_status[slice]),
      .head_data   (rsp_head_data[slice]),
      .head_take   (rsp_head_take[0][slice] || rsp_head_take[1][slice])
    );

    invalidation_buffer u_invalidation_buffer (
      .clk_core     (clk_core),
      .reset_n      (core_reset_n),
      .scan_en      (scan_en),
      .open         (core_open),
      .inv_valid    (slice_inv_valid[slice]),
      .inv_kind     (slice_inv_kind[slice]),
      .inv_addr     (slice_inv_addr[slice]),
      .inv_sharers  (slice_inv_sharers[slice]),
      .inv_tracker  (slice_inv_tracker[slice]),
      .inv_credit   (slice_inv_credit[slice]),
      .pending      ({inv_pending[1][slice], inv_pending[0][slice]}),
      .held_kind    (inv_held_kind[slice]),
      .held_addr    (inv_held_addr[slice]),
      .held_sharers (inv_held_sharers[slice]),
      .held_tracker (inv_held_tracker[slice]),
      .sent         ({inv_sent[1][slice], inv_sent[0][slice]})
    );

    assign inv_held_mask[0][slice] = inv_held_sharers[slice][7:0];
    assign inv_held_mask[1][slice] = inv_held_sharers[slice][15:8];
  end

  // Response merges
  response_merge #(
    .LINK (1'b0)
  ) u_response_merge0 (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .head_valid    (rsp_head_valid),
    .head_link     (rsp_head_link),
    .head_core     (rsp_head_core),
    .head_tag      (rsp_head_tag),
    .head_beat     (rsp_head_beat),
    .head_status   (rsp_head_status),
    .head_data     (rsp_head_data),
    .head_take     (rsp_head_take[0]),
    .answer_valid  (answer_valid[0]),
    .answer_core   (answer_core),
    .answer_tag    (answer_tag),
    .answer_status (answer_status),
    .answer_taken  (answer_taken[0]),
    .rsp_valid     (core0_rsp_valid),
    .rsp_core      (core0_rsp_core),
    .rsp_tag       (core0_rsp_tag),
    .rsp_beat      (core0_rsp_beat),
    .rsp_status    (core0_rsp_status),
    .rsp_data      (core0_rsp_data),
    .rsp_credit    (core0_rsp_credit)
  );

  response_merge #(
    .LINK (1'b1)
  ) u_response_merge1 (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .head_valid    (rsp_head_valid),
    .head_link     (rsp_head_link),
    .head_core     (rsp_head_core),
    .head_tag      (rsp_head_tag),
    .head_beat     (rsp_head_beat),
    .head_status   (rsp_head_status),
    .head_data     (rsp_head_data),
    .head_take     (rsp_head_take[1]),
    .answer_valid  (answer_valid[1]),
    .answer_core   (answer_core),
    .answer_tag    (answer_tag),
    .answer_status (answer_status),
    .answer_taken  (answer_taken[1]),
    .rsp_valid     (core1_rsp_valid),
    .rsp_core      (core1_rsp_core),
    .rsp_tag       (core1_rsp_tag),
    .rsp_beat      (core1_rsp_beat),
    .rsp_status    (core1_rsp_status),
    .rsp_data      (core1_rsp_data),
    .rsp_credit    (core1_rsp_credit)
  );

  // Invalidation merges
  invalidation_merge u_invalidation_merge0 (
    .clk_core     (clk_core),
    .reset_n      (core_reset_n),
    .pending      (inv_pending[0]),
    .held_kind    (inv_held_kind),
    .held_addr    (inv_held_addr),
    .held_mask    (inv_held_mask[0]),
    .held_tracker (inv_held_tracker),
    .sent         (inv_sent[0]),
    .inv_valid    (core0_inv_valid),
    .inv_kind     (core0_inv_kind),
    .inv_line     (core0_inv_line),
    .inv_mask     (core0_inv_mask),
    .inv_txn      (core0_inv_txn),
    .inv_credit   (core0_inv_credit)
  );

  invalidation_merge u_invalidation_merge1 (
    .clk_core     (clk_core),
    .reset_n      (core_reset_n),
    .pending      (inv_pending[1]),
    .held_kind    (inv_held_kind),
    .held_addr    (inv_held_addr),
    .held_mask    (inv_held_mask[1]),
    .held_tracker (inv_held_tracker),
    .sent         (inv_sent[1]),
    .inv_valid    (core1_inv_valid),
    .inv_kind     (core1_inv_kind),
    .inv_line     (core1_inv_line),
    .inv_mask     (core1_inv_mask),
    .inv_txn      (core1_inv_txn),
    .inv_credit   (core1_inv_credit)
  );

  // Memory bridge
  memory_bridge u_memory_bridge (
    .clk_core       (clk_core),
    .clk_mem        (clk_mem),
    .core_reset_n   (core_reset_n),
    .bridge_reset_n (bridge_reset_n),
    .mem_reset_n    (mem_reset_n),
    .scan_en        (scan_en),
    .core_open      (core_open),
    .mreq_valid     (slice_mreq_valid),
    .mreq_write     (slice_mreq_write),
    .mreq_tracker   (slice_mreq_tracker),
    .mreq_addr      (slice_mreq_addr),
    .mreq_data      (slice_mreq_data),
    .mreq_credit    (slice_mreq_credit),
    .mrsp_valid     (mrsp_valid),
    .mrsp_write     (mrsp_write),
    .mrsp_tracker   (mrsp_tracker),
    .mrsp_data      (mrsp_data),
    .draining       (draining),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_id     (mem_req_id),
    .mem_req_line   (mem_req_line),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_write  (mem_rsp_write),
    .mem_rsp_id     (mem_rsp_id),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_credit (mem_rsp_credit)
  );

  // Tie off the top's own chain outputs, because those chains are stitched
  // in the flow.
  assign scan_out[19:16] = '0;

endmodule
