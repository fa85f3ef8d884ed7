// Transaction tracker

module slice_tracker
  import slice_pkg::*;
#(
  parameter logic [3:0] INDEX = 4'd0
) (
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           scan_en,

  // Pipeline
  input  logic           alloc,
  input  tracker_alloc_t alloc_fields,
  input  logic           op_grant,
  input  logic           outcome_valid,
  input  outcome_t       outcome,
  input  logic           outcome_sleep,
  input  logic           wake,

  // Output units
  input  logic           inv_sent,
  input  logic           mem_sent,
  input  logic           memory_reset,

  // Victim beats from the data array
  input  logic           victim_valid,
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

  // Line buffer read
  input  logic [1:0]     read_beat,
  output logic [127:0]   read_data,

  output tracker_view_t  view,
  output logic           released
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    VICTIM = 3'd1,
    INVALIDATE = 3'd2,
    MEM_SEND = 3'd3,
    MEM_WAIT = 3'd4,
    OP_WAIT = 3'd5,
    OP_ISSUED = 3'd6,
    OP_SLEEP = 3'd7
  } state_t;

  state_t         state;
  state_t         state_next;
  tracker_alloc_t fields;
  logic           inv_pending;
  logic [15:0]    ack_mask;
  logic [15:0]    ack_mask_next;
  logic           dirty;
  logic           dirty_next;
  logic [1:0]     count;
  logic [1:0]     count_next;
  logic           mem_write;
  logic           mem_write_next;
  op_kind_t       op;
  op_kind_t       op_next;
  logic           dir_hold_next;
  logic [127:0]   buffer [4];

  logic           ack0_hit;
  logic           ack1_hit;
  logic           mrsp_hit;
  logic           write_victim;
  logic           write_ack0;
  logic           write_ack1;
  logic           write_memory;
  logic           write_any;
  logic [1:0]     write_beat;
  logic [127:0]   write_data;

  // Match incoming flits
  assign ack0_hit = ack0_valid && (ack0_tracker == INDEX) && (state == INVALIDATE);
  assign ack1_hit = ack1_valid && (ack1_tracker == INDEX) && (state == INVALIDATE);
  assign mrsp_hit = mrsp_valid && (mrsp_tracker == INDEX) && (state == MEM_WAIT);

  assign write_victim = victim_valid && (state == VICTIM);
  assign write_ack0 = ack0_hit && ack0_dirty;
  assign write_ack1 = ack1_hit && ack1_dirty && !write_ack0;
  assign write_memory = mrsp_hit && !mrsp_write && !mem_write;
  assign write_any = write_victim || write_ack0 || write_ack1 || write_memory;
  assign write_beat = write_victim ? victim_beat : count;

  // Select the one source that writes this cycle
  always_comb begin
    write_data = ({128{write_victim}} & victim_data)
               | ({128{write_ack0}} & ack0_data)
               | ({128{write_ack1}} & ack1_data)
               | ({128{write_memory}} & mrsp_data);
  end

  // Store beats, one clock gate per beat
  for (genvar b = 0; b < 4; b++) begin : gen_beat
    logic beat_clk;

    clock_gate beat_gate (
      .clk         (clk_core),
      .enable      (write_any && (write_beat == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    logic [127:0] beat_data;

    always_ff @(posedge beat_clk) begin
      beat_data <= write_data;
    end

    assign buffer[b] = beat_data;
  end

  assign read_data = buffer[read_beat];

  // Collect acknowledges, a dirty one with its last beat
  always_comb begin
    ack_mask_next = ack_mask;
    dirty_next = dirty;
    count_next = count;
    if (write_ack0 || write_ack1 || write_memory) begin
      count_next = count + 2'd1;
    end
    if (ack0_hit && (!ack0_dirty || (count == 2'd3))) begin
      ack_mask_next[ack0_core] = 1'b0;
    end
    if (ack1_hit && (!ack1_dirty || (write_ack1 && (count == 2'd3)))) begin
      ack_mask_next[ack1_core] = 1'b0;
    end
    if ((write_ack0 || write_ack1) && (count == 2'd3)) begin
      dirty_next = 1'b1;
    end
    if ((state == MEM_WAIT) && memory_reset) begin
      count_next = 2'd0;
    end
    if ((state == OP_ISSUED) && outcome_valid && (outcome == OUTCOME_MEM_READ)) begin
      count_next = 2'd0;
    end
  end

  // Step through the transaction
  always_comb begin
    state_next = state;
    mem_write_next = mem_write;
    op_next = op;
    dir_hold_next = fields.dir_hold;
    case (state)
      IDLE: begin
        if (alloc) begin
          mem_write_next = 1'b0;
          if (alloc_fields.victim) begin
            state_next = VICTIM;
          end
          else if (alloc_fields.invalidate) begin
            state_next = INVALIDATE;
          end
          else if (mem_sent) begin
            state_next = MEM_WAIT;
          end
          else begin
            state_next = MEM_SEND;
          end
        end
      end
      VICTIM: begin
        if (write_victim && (victim_beat == 2'd3)) begin
          state_next = MEM_SEND;
          mem_write_next = 1'b1;
        end
      end
      INVALIDATE: begin
        if (!inv_pending && (ack_mask_next == '0)) begin
          if (fields.answer) begin
            state_next = OP_WAIT;
            op_next = OP_REISSUE;
          end
          else if (dirty_next) begin
            state_next = OP_WAIT;
            op_next = OP_LINE_WRITE;
          end
          else begin
            state_next = IDLE;
          end
        end
      end
      MEM_SEND: begin
        if (mem_sent && !memory_reset) begin
          state_next = MEM_WAIT;
        end
      end
      MEM_WAIT: begin
        if (memory_reset) begin
          state_next = MEM_SEND;
        end
        else if (mrsp_hit && mrsp_write && mem_write) begin
          state_next = IDLE;
        end
        else if (write_memory && (count == 2'd3)) begin
          state_next = OP_WAIT;
          op_next = fields.cache_hold ? OP_FILL : OP_ANSWER;
        end
      end
      OP_WAIT: begin
        if (op_grant) begin
          state_next = OP_ISSUED;
        end
      end
      OP_ISSUED: begin
        if (outcome_valid) begin
          if (outcome != OUTCOME_RETRY) begin
            dir_hold_next = 1'b0;
          end
          case (outcome)
            OUTCOME_FREE: begin
              state_next = IDLE;
            end
            OUTCOME_MEM_WRITE: begin
              state_next = MEM_SEND;
              mem_write_next = 1'b1;
            end
            OUTCOME_MEM_READ: begin
              state_next = MEM_SEND;
              mem_write_next = 1'b0;
            end
            default: begin
              state_next = outcome_sleep ? OP_SLEEP : OP_WAIT;
            end
          endcase
        end
      end
      default: begin
        if (wake) begin
          state_next = OP_WAIT;
        end
      end
    endcase
  end

  // Update the control registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= IDLE;
      inv_pending <= 1'b0;
      ack_mask <= '0;
      dirty <= 1'b0;
      count <= '0;
      mem_write <= 1'b0;
      op <= OP_FILL;
      released <= 1'b0;
    end
    else begin
      state <= state_next;
      mem_write <= mem_write_next;
      op <= op_next;
      released <= (state != IDLE) && ((state_next == IDLE) || (fields.dir_hold && !dir_hold_next));
      if ((state == IDLE) && alloc) begin
        inv_pending <= alloc_fields.invalidate && !inv_sent;
        ack_mask <= alloc_fields.inv_mask;
        dirty <= 1'b0;
        count <= '0;
      end
      else begin
        inv_pending <= inv_pending && !inv_sent;
        ack_mask <= ack_mask_next;
        dirty <= dirty_next;
        count <= count_next;
      end
    end
  end

  // Keep the transaction fields, valid while busy
  always_ff @(posedge clk_core) begin
    if ((state == IDLE) && alloc) begin
      fields <= alloc_fields;
    end
    else begin
      fields.dir_hold <= dir_hold_next;
    end
  end

  // Export state
  always_comb begin
    view.busy = (state != IDLE);
    view.line = fields.line;
    view.dir_hold = (state != IDLE) && fields.dir_hold;
    view.dir_set = fields.dir_set;
    view.dir_way = fields.dir_way;
    view.cache_hold = (state != IDLE) && fields.cache_hold;
    view.cache_way = fields.cache_way;
    view.back_invalidate = (state != IDLE) && fields.back_invalidate;
    view.op_ready = (state == OP_WAIT);
    view.op = op;
    view.dirty = dirty;
    view.link = fields.link;
    view.core = fields.core;
    view.tag = fields.tag;
    view.read_own = fields.read_own;
    view.inv_ready = (state == INVALIDATE) && inv_pending;
    view.inv_kind = fields.inv_kind;
    view.inv_mask = fields.inv_mask;
    view.mem_ready = (state == MEM_SEND);
    view.mem_write = mem_write;
  end

endmodule
