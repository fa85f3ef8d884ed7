// Configuration unit

module config_unit
  import anchoveta_pkg::*;
(
  input  logic              clk_core,
  input  logic              reset_n,

  // Configuration packets at the link heads
  input  logic [1:0]        packet_valid,
  input  logic [1:0][3:0]   packet_core,
  input  logic [1:0][3:0]   packet_tag,
  input  logic [1:0][85:0]  packet_word,
  output logic [1:0]        packet_accept,
  output logic [1:0]        hold,

  // Range table write
  output logic              table_write,
  output logic [2:0]        table_index,
  output logic              table_valid,
  output logic [3:0]        table_owner,
  output logic [37:0]       table_start,
  output logic [37:0]       table_end,

  // Walk broadcast
  output logic              walk_start,
  output logic              walk_resize,
  output logic [1:0]        walk_size,
  output logic [43:6]       walk_first,
  output logic [43:6]       walk_last,
  input  logic [SLICES-1:0] walk_done,

  // Completion
  output logic [1:0]        answer_valid,
  output logic [3:0]        answer_core,
  output logic [3:0]        answer_tag,
  output logic [1:0]        answer_status,
  input  logic [1:0]        answer_taken
);

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    ANSWER
  } state_t;

  state_t            state;
  logic              prefer;
  logic              accept;
  logic              link;
  logic [85:0]       word;
  logic [1:0]        kind;
  logic [1:0]        size_code;
  logic [1:0]        size;
  logic              range_set;
  logic              size_change;
  logic              needs_walk;
  logic [1:0]        status;
  logic              answer_link;
  logic [SLICES-1:0] done;

  // Take one packet at a time, alternating between links
  assign packet_accept[0] = state == IDLE && packet_valid[0] && (!prefer || !packet_valid[1]);
  assign packet_accept[1] = state == IDLE && packet_valid[1] && (prefer || !packet_valid[0]);
  assign accept = |packet_accept;
  assign link = packet_accept[1];
  assign word = packet_word[link];

  // Decode the configuration word
  assign kind = word[1:0];
  assign size_code = word[3:2];
  assign range_set = kind == CFG_RANGE && word[5];
  assign size_change = kind == CFG_SIZE && size_code != 2'd3 && size_code != size;
  assign needs_walk = range_set || size_change;

  always_comb begin
    if (kind == CFG_RANGE || (kind == CFG_SIZE && size_code != 2'd3)) begin
      status = RSP_CONFIG_DONE;
    end else begin
      status = RSP_CONFIG_ERROR;
    end
  end

  // Write range entries, in force from the next cycle
  assign table_write = accept && kind == CFG_RANGE;
  assign table_index = {word[4], word[3:2]};
  assign table_valid = word[5];
  assign table_owner = word[9:6];
  assign table_start = word[47:10];
  assign table_end = word[85:48];

  // Step through a packet
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      state <= IDLE;
      prefer <= 1'b0;
      size <= SIZE_1024;
      hold <= '0;
      walk_start <= 1'b0;
      done <= '0;
    end else begin
      walk_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            prefer <= !link;
            hold[link] <= range_set;
            walk_start <= needs_walk;
            done <= '0;
            state <= needs_walk ? WALK : ANSWER;
            if (size_change) begin
              size <= size_code;
            end
          end
        end
        WALK: begin
          done <= done | walk_done;
          if (&(done | walk_done)) begin
            state <= ANSWER;
          end
        end
        default: begin
          if (answer_taken[answer_link]) begin
            hold <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Keep the fields for the walk and the answer
  always_ff @(posedge clk_core) begin
    if (state == IDLE && accept) begin
      answer_link <= link;
      answer_core <= packet_core[link];
      answer_tag <= packet_tag[link];
      answer_status <= status;
      walk_resize <= kind == CFG_SIZE;
      walk_size <= size_change ? size_code : size;
      walk_first <= word[47:10];
      walk_last <= word[85:48];
    end
  end

  assign answer_valid[0] = state == ANSWER && !answer_link;
  assign answer_valid[1] = state == ANSWER && answer_link;

endmodule
