// Memory link port

module memory_port
  import anchoveta_pkg::*;
#(
  parameter int FLIT_BITS = 173,
  parameter int WRITE_BIT = 172,
  parameter int ID_LOW = 165,
  parameter int ADDR_LOW = 130,
  parameter int BEAT_LOW = 128
) (
  input  logic                      clk_mem,
  input  logic                      mem_reset_n,
  input  logic                      core_reset_n,

  // Request queue from the core side
  input  logic [3:0]                request_count,
  input  logic [3:0][FLIT_BITS-1:0] request_flit,
  output logic                      request_pop,

  // Response queue to the core side
  output logic                      response_write,
  output logic [135:0]              response_flit,
  input  logic [3:0]                response_count,

  // Drain after a core reset
  output logic                      draining,

  // Memory request pins
  output logic                      mem_req_valid,
  output logic                      mem_req_write,
  output logic [6:0]                mem_req_id,
  output logic [37:0]               mem_req_line,
  output logic [127:0]              mem_req_data,
  input  logic                      mem_req_credit,

  // Memory response pins
  input  logic                      mem_rsp_valid,
  input  logic                      mem_rsp_write,
  input  logic [6:0]                mem_rsp_id,
  input  logic [127:0]              mem_rsp_data,
  output logic                      mem_rsp_credit
);

  logic         core_in_reset;
  logic         core_running;
  logic         credit_pin;
  logic         credit_available;
  logic         head_write;
  logic [6:0]   head_id;
  logic [1:0]   head_beat;
  logic [3:1]   follows;
  logic [3:1]   present;
  logic         complete;
  logic         broken;
  logic         stale;
  logic         send;
  logic         drop;
  logic         packet_start;
  logic         started;
  logic [1:0]   sending;
  logic [7:0]   in_flight;
  logic         rsp_valid_pin;
  logic         rsp_write_pin;
  logic [6:0]   rsp_id_pin;
  logic [127:0] rsp_data_pin;
  logic [1:0]   rsp_beat;
  logic         rsp_end;
  logic         quiet;
  logic         quiet_before;

  // Synchronize the core reset as an active-high level. A memory reset clears
  // the synchronizer, and it must then read as no core reset, or the drain
  // starts and the core ports close for a few cycles.
  sync_2ff u_core_running (
    .clk   (clk_mem),
    .rst_n (mem_reset_n),
    .d     (!core_reset_n),
    .q     (core_in_reset)
  );

  assign core_running = !core_in_reset;

  // Count request credits from the memory fabric
  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= mem_req_credit;
    end
  end

  credit_counter u_credit (
    .clk       (clk_mem),
    .reset_n   (mem_reset_n),
    .credit    (credit_pin),
    .spend     (send),
    .available (credit_available)
  );

  // Check that a write is whole in the queue before its first beat leaves
  assign head_write = request_flit[0][WRITE_BIT];
  assign head_id = request_flit[0][WRITE_BIT-1:ID_LOW];
  assign head_beat = request_flit[0][BEAT_LOW+1:BEAT_LOW];

  for (genvar offset = 1; offset < 4; offset++) begin : g_follow
    assign follows[offset] = request_flit[offset][WRITE_BIT]
                          && request_flit[offset][WRITE_BIT-1:ID_LOW] == head_id
                          && request_flit[offset][BEAT_LOW+1:BEAT_LOW] == 2'(offset);
    assign present[offset] = request_count > 4'(offset);
  end

  assign complete = &present && &follows;
  assign broken = |(present & ~follows);

  // Drop a partial write during a drain, because nothing more is written
  // after a core reset
  assign stale = draining && core_running;

  always_comb begin
    send = 1'b0;
    drop = 1'b0;
    if (sending != 2'd0) begin
      send = credit_available;
    end else if (request_count != '0) begin
      if (!head_write) begin
        send = credit_available;
      end else if (head_beat != 2'd0) begin
        drop = 1'b1;
      end else if (complete) begin
        send = credit_available;
      end else if (broken || stale) begin
        drop = 1'b1;
      end
    end
  end

  assign request_pop = send || drop;
  assign packet_start = send && sending == 2'd0;

  // Count the beats left of a write
  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      sending <= '0;
    end else if (packet_start) begin
      sending <= head_write ? 2'd3 : 2'd0;
    end else if (send) begin
      sending <= sending - 1'b1;
    end
  end

  // Register the memory request port
  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      mem_req_valid <= 1'b0;
    end else begin
      mem_req_valid <= send;
    end
  end

  always_ff @(posedge clk_mem) begin
    mem_req_write <= send && head_write;
    mem_req_id <= send ? head_id : '0;
    mem_req_line <= {request_flit[0][ADDR_LOW+34:ADDR_LOW], head_id[6:4]};
    mem_req_data <= request_flit[0][127:0];
  end

  // Register the memory response port
  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      rsp_valid_pin <= 1'b0;
    end else begin
      rsp_valid_pin <= mem_rsp_valid;
    end
  end

  always_ff @(posedge clk_mem) begin
    rsp_write_pin <= mem_rsp_write;
    rsp_id_pin <= mem_rsp_id;
    rsp_data_pin <= mem_rsp_data;
  end

  // Find the end of each response packet
  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      rsp_beat <= '0;
    end else if (rsp_valid_pin && !rsp_write_pin) begin
      rsp_beat <= rsp_beat + 1'b1;
    end
  end

  assign rsp_end = rsp_valid_pin && (rsp_write_pin || rsp_beat == 2'd3);

  // Count requests in flight a cycle late, which the drain check allows for
  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      started <= 1'b0;
      in_flight <= '0;
    end else begin
      started <= packet_start;
      in_flight <= in_flight + 8'(started) - 8'(rsp_end);
    end
  end

  // Pass responses to the core side unless a drain is on
  assign response_write = rsp_valid_pin && !draining;
  assign response_flit = {rsp_write_pin, rsp_id_pin, rsp_data_pin};

  credit_grant #(
    .DEPTH (MEM_RSP_DEPTH)
  ) u_rsp_credit (
    .clk     (clk_mem),
    .reset_n (mem_reset_n),
    .open    (1'b1),
    .free    (4'(MEM_RSP_DEPTH) - response_count),
    .arrive  (rsp_valid_pin),
    .credit  (mem_rsp_credit)
  );

  // Drain from a core reset until nothing is in flight or queued
  assign quiet = core_running && in_flight == '0 && !started && request_count == '0 && sending == 2'd0;

  always_ff @(posedge clk_mem) begin
    if (!mem_reset_n) begin
      draining <= 1'b0;
      quiet_before <= 1'b0;
    end else begin
      quiet_before <= quiet;
      if (!core_running) begin
        draining <= 1'b1;
      end else if (quiet && quiet_before) begin
        draining <= 1'b0;
      end
    end
  end

endmodule
