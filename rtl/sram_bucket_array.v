// Bucket array register file

module sram_bucket_array (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [59:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [59:0] write_data
);

  wire [63:0] macro_read_data;

  // Write the top four bits as 0
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable & ~scan_en),
    .wen_in    (write_enable & ~scan_en),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({4'b0000, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[59:0];

endmodule
