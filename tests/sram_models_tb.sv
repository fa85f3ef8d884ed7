// SRAM model write and read-back test

module sram_models_tb;

  logic clk;
  int errors = 0;

  logic         data_enable;
  logic         data_write;
  logic [7:0]   data_address;
  logic [127:0] data_write_data;
  logic [127:0] data_read_data;

  logic         tag_enable;
  logic         tag_write;
  logic [5:0]   tag_address;
  logic [255:0] tag_write_data;
  logic [255:0] tag_read_data;

  logic         dir_enable;
  logic         dir_write;
  logic [7:0]   dir_address;
  logic [63:0]  dir_write_data;
  logic [63:0]  dir_read_data;

  fakeram_256x128 data_macro (
    .rd_out  (data_read_data),
    .addr_in (data_address),
    .we_in   (data_write),
    .wd_in   (data_write_data),
    .clk     (clk),
    .ce_in   (data_enable)
  );

  fakeram7_64x256 tag_macro (
    .rd_out  (tag_read_data),
    .addr_in (tag_address),
    .we_in   (tag_write),
    .wd_in   (tag_write_data),
    .clk     (clk),
    .ce_in   (tag_enable)
  );

  fakeram_256x64 dir_macro (
    .rd_out  (dir_read_data),
    .addr_in (dir_address),
    .we_in   (dir_write),
    .wd_in   (dir_write_data),
    .clk     (clk),
    .ce_in   (dir_enable)
  );

  // Run a 10 ns clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Drive one access on every macro and wait for the clock edge
  task automatic access(input logic write, input logic [7:0] address, input logic [255:0] value);
    data_enable = 1'b1;
    data_write = write;
    data_address = address;
    data_write_data = value[127:0];
    tag_enable = 1'b1;
    tag_write = write;
    tag_address = address[5:0];
    tag_write_data = value;
    dir_enable = 1'b1;
    dir_write = write;
    dir_address = address;
    dir_write_data = value[63:0];
    @(posedge clk);
    #1;
    data_enable = 1'b0;
    tag_enable = 1'b0;
    dir_enable = 1'b0;
  endtask

  // Compare what each macro read with the expected word
  task automatic check(input string step, input logic [255:0] expected);
    if (data_read_data !== expected[127:0]) begin
      $error("%s: data macro read %h, expected %h", step, data_read_data, expected[127:0]);
      errors++;
    end
    if (tag_read_data !== expected) begin
      $error("%s: tag macro read %h, expected %h", step, tag_read_data, expected);
      errors++;
    end
    if (dir_read_data !== expected[63:0]) begin
      $error("%s: directory macro read %h, expected %h", step, dir_read_data, expected[63:0]);
      errors++;
    end
  endtask

  initial begin
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] other;

    first = {8{32'h0000_0003}};
    second = {8{32'h0000_0004}};
    other = {8{32'hA5A5_5A5A}};
    data_enable = 1'b0;
    tag_enable = 1'b0;
    dir_enable = 1'b0;
    @(posedge clk);
    #1;

    $display("sram_models_tb: write and read back");
    access(1'b1, 8'd5, first);
    access(1'b1, 8'd6, other);
    access(1'b0, 8'd5, '0);
    check("read back", first);

    $display("sram_models_tb: overwrite clears bits");
    access(1'b1, 8'd5, second);
    access(1'b0, 8'd5, '0);
    check("overwrite", second);

    $display("sram_models_tb: neighbouring word untouched");
    access(1'b0, 8'd6, '0);
    check("neighbour", other);

    $display("sram_models_tb: read straight after a write");
    access(1'b1, 8'd7, other);
    access(1'b0, 8'd7, '0);
    check("read after write", other);

    if (errors == 0) begin
      $display("sram_models_tb: PASS");
    end
    else begin
      $fatal(1, "sram_models_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
