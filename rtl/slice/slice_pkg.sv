// Slice internal types

package slice_pkg;

  // Tag word layout: eight ways of {valid, dirty, tag}
  localparam int CACHE_WAYS = 8;
  localparam int TAG_WAY_BITS = 31;

  // Directory word layout
  localparam int DIR_WAYS = 4;
  localparam int DIR_VALID = 46;
  localparam int DIR_STATE = 45;
  localparam int DIR_TAG_HIGH = 44;
  localparam int DIR_TAG_LOW = 16;

  // Pipeline operation kinds
  typedef enum logic [2:0] {
    OP_REQUEST = 3'd0,
    OP_FILL = 3'd1,
    OP_ANSWER = 3'd2,
    OP_REISSUE = 3'd3,
    OP_LINE_WRITE = 3'd4,
    OP_WALK = 3'd5
  } op_kind_t;

  // Result of a tracker operation
  typedef enum logic [1:0] {
    OUTCOME_FREE = 2'd0,
    OUTCOME_MEM_WRITE = 2'd1,
    OUTCOME_MEM_READ = 2'd2,
    OUTCOME_RETRY = 2'd3
  } outcome_t;

  // Fields loaded into a tracker when it is allocated
  typedef struct packed {
    logic [43:9] line;
    logic        answer;
    logic        link;
    logic [3:0]  core;
    logic [3:0]  tag;
    logic        read_own;
    logic        dir_hold;
    logic [7:0]  dir_set;
    logic [1:0]  dir_way;
    logic        cache_hold;
    logic [2:0]  cache_way;
    logic        invalidate;
    logic        inv_kind;
    logic [15:0] inv_mask;
    logic        back_invalidate;
    logic        mem_read;
    logic        victim;
  } tracker_alloc_t;

  // Tracker state seen by the pipeline and the output units
  typedef struct packed {
    logic        busy;
    logic [43:9] line;
    logic        dir_hold;
    logic [7:0]  dir_set;
    logic [1:0]  dir_way;
    logic        cache_hold;
    logic [2:0]  cache_way;
    logic        back_invalidate;
    logic        op_ready;
    op_kind_t    op;
    logic        dirty;
    logic        link;
    logic [3:0]  core;
    logic [3:0]  tag;
    logic        read_own;
    logic        inv_ready;
    logic        inv_kind;
    logic [15:0] inv_mask;
    logic        mem_ready;
    logic        mem_write;
  } tracker_view_t;

  // Directory row of a line under the active size
  function automatic logic [7:0] directory_row(input logic [43:9] line, input logic [1:0] size);
    logic [7:0] row;
    case (size)
      2'd1: row = {1'b0, line[15:9]};
      2'd2: row = {2'b00, line[14:9]};
      default: row = line[16:9];
    endcase
    return row;
  endfunction

  // Check that an entry in a row still indexes there under a size
  function automatic logic entry_indexes(input logic [7:0] row, input logic [28:0] tag, input logic [1:0] size);
    logic result;
    case (size)
      2'd1: result = !row[7] && (row[6] == tag[0]);
      2'd2: result = (row[7:6] == 2'b00);
      default: result = (row[7:6] == tag[1:0]);
    endcase
    return result;
  endfunction

  // Tree pseudo-LRU over eight ways
  function automatic logic [2:0] plru8_victim(input logic [6:0] bits);
    logic [2:0] way;
    way[2] = bits[0];
    way[1] = bits[0] ? bits[2] : bits[1];
    way[0] = bits[3 + way[2:1]];
    return way;
  endfunction

  function automatic logic [6:0] plru8_touch(input logic [6:0] bits, input logic [2:0] way);
    logic [6:0] result;
    result = bits;
    result[0] = !way[2];
    if (way[2]) begin
      result[2] = !way[1];
    end
    else begin
      result[1] = !way[1];
    end
    result[3 + way[2:1]] = !way[0];
    return result;
  endfunction

  // Tree pseudo-LRU over four ways
  function automatic logic [1:0] plru4_victim(input logic [2:0] bits);
    logic [1:0] way;
    way[1] = bits[0];
    way[0] = bits[1 + way[1]];
    return way;
  endfunction

  function automatic logic [2:0] plru4_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = !way[1];
    result[1 + way[1]] = !way[0];
    return result;
  endfunction

endpackage
