// Clock-crossing FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int PEEK = 1,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                       scan_en,

  // Write side
  input  logic                       write_clk,
  input  logic                       write_reset_n,
  input  logic                       write_valid,
  input  logic [WIDTH-1:0]           write_data,
  output logic                       write_full,
  output logic [INDEX_BITS:0]        write_count,

  // Read side
  input  logic                       read_clk,
  input  logic                       read_reset_n,
  input  logic                       read_pop,
  output logic [INDEX_BITS:0]        read_count,
  output logic [PEEK-1:0][WIDTH-1:0] read_data
);

  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   write_next;
  logic [INDEX_BITS:0]   write_gray;
  logic [INDEX_BITS:0]   write_gray_synced;
  logic [INDEX_BITS:0]   read_pointer;
  logic [INDEX_BITS:0]   read_next;
  logic [INDEX_BITS:0]   read_gray;
  logic [INDEX_BITS:0]   read_gray_synced;
  logic [DEPTH-1:0]      entry_clock;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  function automatic logic [INDEX_BITS:0] gray_to_binary(input logic [INDEX_BITS:0] gray);
    logic [INDEX_BITS:0] binary;
    binary[INDEX_BITS] = gray[INDEX_BITS];
    for (int bit_index = INDEX_BITS - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Store entries on the gated write clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_valid && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clock[entry]) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // Advance the write pointer
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Advance the read pointer
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Synchronize the Gray pointers
  for (genvar bit_index = 0; bit_index <= INDEX_BITS; bit_index++) begin : g_sync
    sync_2ff u_write_gray (
      .clk   (read_clk),
      .rst_n (read_reset_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_2ff u_read_gray (
      .clk   (write_clk),
      .rst_n (write_reset_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // Count entries as each side sees them
  assign write_count = write_pointer - gray_to_binary(read_gray_synced);
  assign write_full = write_count == (INDEX_BITS + 1)'(DEPTH);
  assign read_count = gray_to_binary(write_gray_synced) - read_pointer;

  // Read the oldest entries
  for (genvar offset = 0; offset < PEEK; offset++) begin : g_peek
    assign read_data[offset] = storage[read_pointer[INDEX_BITS-1:0] + INDEX_BITS'(offset)];
  end

endmodule
