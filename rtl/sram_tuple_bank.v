// Tuple bank SRAM

module sram_tuple_bank (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        select,
  input  wire        write,
  input  wire [6:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (select & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
