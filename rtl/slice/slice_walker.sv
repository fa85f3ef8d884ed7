// Directory walker

module slice_walker (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Walk command from the input register
  input  logic        start,
  input  logic        start_resize,
  input  logic [1:0]  start_size,
  input  logic [43:6] start_first,
  input  logic [43:6] start_last,

  // Settings in force
  output logic [1:0]  size,
  output logic        active,
  output logic        resize,
  output logic [43:6] first,
  output logic [43:6] last,

  // Requests queued when a range purge starts, still to be taken
  input  logic        early_pending,

  // Steps through the pipeline
  output logic        step_request,
  output logic [7:0]  step_row,
  input  logic        step_grant,
  input  logic        outcome_valid,
  input  logic        outcome_advance,
  input  logic        outcome_held,
  input  logic        outcome_sleep,
  input  logic        wake,

  // Completion
  input  logic        back_invalidate_busy,
  output logic        walk_done
);

  logic [7:0] row;

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    STEP = 3'd1,
    ISSUED = 3'd2,
    SLEEP = 3'd3,
    DRAIN = 3'd4,
    EARLY = 3'd5
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] row_next;
  logic       again;
  logic       again_next;

  assign active = (state != IDLE) || start;

  // Settle a step from its stage 5 result, so the next can issue at once
  always_comb begin
    state_next = state;
    row_next = row;
    again_next = again;
    if ((state == ISSUED) && outcome_valid) begin
      again_next = again || outcome_held;
      if (!outcome_advance) begin
        state_next = outcome_sleep ? SLEEP : STEP;
      end
      else if (row != 8'hFF) begin
        state_next = STEP;
        row_next = row + 8'd1;
      end
      // Start another pass over entries that trackers held during this one
      else if (again_next) begin
        state_next = STEP;
        row_next = '0;
        again_next = 1'b0;
      end
      else begin
        state_next = DRAIN;
      end
    end
  end

  assign step_request = (state_next == STEP);
  assign step_row = row_next;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= IDLE;
      size <= 2'd0;
      resize <= 1'b0;
      row <= '0;
      again <= 1'b0;
      walk_done <= 1'b0;
    end
    else begin
      walk_done <= 1'b0;
      row <= row_next;
      again <= again_next;
      case (state_next)
        IDLE: begin
          // A range purge first lets the requests that were queued when it
          // started take their entries, so that it finds them
          if (start) begin
            state <= start_resize ? STEP : EARLY;
            resize <= start_resize;
            row <= '0;
            again <= 1'b0;
            if (start_resize) begin
              size <= start_size;
            end
          end
        end
        STEP: begin
          state <= step_grant ? ISSUED : STEP;
        end
        SLEEP: begin
          state <= wake ? STEP : SLEEP;
        end
        EARLY: begin
          state <= early_pending ? EARLY : STEP;
        end
        DRAIN: begin
          if (!back_invalidate_busy) begin
            state <= IDLE;
            walk_done <= 1'b1;
          end
          else begin
            state <= DRAIN;
          end
        end
        default: begin
          state <= state_next;
        end
      endcase
    end
  end

  // Keep the range of the walk
  always_ff @(posedge clk_core) begin
    if ((state == IDLE) && start) begin
      first <= start_first;
      last <= start_last;
    end
  end

endmodule
