// Tracker array

module slice_trackers
  import slice_pkg::*;
#(
  parameter int TRACKERS = 8
) (
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           scan_en,

  // Allocations from stage 5, at most one on each bus
  input  logic           alloc_coherence,
  input  logic [3:0]     alloc_coherence_index,
  input  tracker_alloc_t alloc_coherence_fields,
  input  logic           alloc_miss,
  input  logic [3:0]     alloc_miss_index,
  input  tracker_alloc_t alloc_miss_fields,
  input  logic           alloc_evict,
  input  logic [3:0]     alloc_evict_index,
  input  tracker_alloc_t alloc_evict_fields,

  // Operations
  input  logic           op_grant,
  input  logic [3:0]     op_grant_index,
  input  logic           outcome_valid,
  input  logic [3:0]     outcome_index,
  input  outcome_t       outcome,
  input  logic           outcome_sleep,
  input  logic           wake,

  // Output units
  input  logic           inv_sent,
  input  logic [3:0]     inv_sent_index,
  input  logic           mem_sent,
  input  logic [3:0]     mem_sent_index,
  input  logic           memory_reset,

  // Victim beats from the data array
  input  logic           victim_valid,
  input  logic [3:0]     victim_index,
  input  logic [1:0]     victim_beat,
  input  logic [127:0]   victim_data,

  // Acknowledges
  input  logic           ack0_valid,
  input  logic [3:0]     ack0_core,
  input  logic [3:0]     ack0_tracker,
  input  logic           ack0_dirty,
  input  logic [127:0]   ack0_data,
  input  logic           ack1_valid,
  input  logic [3:0]     ack1_core,
  input  logic [3:0]     ack1_tracker,
  input  logic           ack1_dirty,
  input  logic [127:0]   ack1_data,

  // Memory responses
  input  logic           mrsp_valid,
  input  logic           mrsp_write,
  input  logic [3:0]     mrsp_tracker,
  input  logic [127:0]   mrsp_data,

  // Line buffer read port
  input  logic [3:0]     read_tracker,
  input  logic [1:0]     read_beat,
  output logic [127:0]   read_data,

  output tracker_view_t  views [TRACKERS],
  output logic           released
);

  logic [127:0]        beats [TRACKERS];
  logic [TRACKERS-1:0] released_each;

  for (genvar k = 0; k < TRACKERS; k++) begin : gen_tracker
    localparam logic [3:0] INDEX = 4'(k);

    logic           alloc;
    tracker_alloc_t alloc_fields;

    // Route the allocation bus that names this tracker
    always_comb begin
      alloc = 1'b1;
      if (alloc_coherence && (alloc_coherence_index == INDEX)) begin
        alloc_fields = alloc_coherence_fields;
      end
      else if (alloc_miss && (alloc_miss_index == INDEX)) begin
        alloc_fields = alloc_miss_fields;
      end
      else if (alloc_evict && (alloc_evict_index == INDEX)) begin
        alloc_fields = alloc_evict_fields;
      end
      else begin
        alloc = 1'b0;
        alloc_fields = alloc_evict_fields;
      end
    end

    slice_tracker #(
      .INDEX (INDEX)
    ) tracker (
      .clk_core      (clk_core),
      .rst_core_n    (rst_core_n),
      .scan_en       (scan_en),
      .alloc         (alloc),
      .alloc_fields  (alloc_fields),
      .op_grant      (op_grant && (op_grant_index == INDEX)),
      .outcome_valid (outcome_valid && (outcome_index == INDEX)),
      .outcome       (outcome),
      .outcome_sleep (outcome_sleep),
      .wake          (wake),
      .inv_sent      (inv_sent && (inv_sent_index == INDEX)),
      .mem_sent      (mem_sent && (mem_sent_index == INDEX)),
      .memory_reset  (memory_reset),
      .victim_valid  (victim_valid && (victim_index == INDEX)),
      .victim_beat   (victim_beat),
      .victim_data   (victim_data),
      .ack0_valid    (ack0_valid),
      .ack0_core     (ack0_core),
      .ack0_tracker  (ack0_tracker),
      .ack0_dirty    (ack0_dirty),
      .ack0_data     (ack0_data),
      .ack1_valid    (ack1_valid),
      .ack1_core     (ack1_core),
      .ack1_tracker  (ack1_tracker),
      .ack1_dirty    (ack1_dirty),
      .ack1_data     (ack1_data),
      .mrsp_valid    (mrsp_valid),
      .mrsp_write    (mrsp_write),
      .mrsp_tracker  (mrsp_tracker),
      .mrsp_data     (mrsp_data),
      .read_beat     (read_beat),
      .read_data     (beats[k]),
      .view          (views[k]),
      .released      (released_each[k])
    );
  end

  // Read one beat of one tracker
  always_comb begin
    read_data = beats[0];
    for (int k = 1; k < TRACKERS; k++) begin
      if (read_tracker == 4'(k)) begin
        read_data = beats[k];
      end
    end
  end

  assign released = |released_each;

endmodule
