// Data array

module slice_data_array (
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic [7:0]   enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  input  logic [2:0]   select_way,
  output logic [127:0] read_data
);

  logic [127:0] way_data [8];

  for (genvar w = 0; w < 8; w++) begin : gen_way
    sram_data way (
      .clk        (clk_core),
      .scan_en    (scan_en),
      .enable     (enable[w]),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (way_data[w])
    );
  end

  assign read_data = way_data[select_way];

endmodule
