// SSID profile table

module ssid_table (
  input  wire         clk,
  input  wire         core_reset_n,
  input  wire         scan_en,
  input  wire         write_enable,
  input  wire         read_enable,
  input  wire [4:0]   index,
  input  wire [21:0]  write_data,
  output reg  [21:0]  read_data,
  input  wire [39:0]  pipe_index,
  output wire [175:0] pipe_data
);

  reg          side_write;
  reg          side_read;
  reg  [4:0]   side_index;
  reg  [21:0]  side_data;
  reg          copy_read;
  wire         side_clk;
  wire         read_clk;
  wire [87:0]  copy_read_data;

  genvar r;

  // Register the access on the table's side
  always @(posedge clk) begin
    if (!core_reset_n) begin
      side_write <= 1'b0;
      side_read <= 1'b0;
    end else begin
      side_write <= write_enable;
      side_read <= read_enable;
    end
  end

  clock_gate u_side_gate (
    .clk         (clk),
    .enable      (write_enable || read_enable),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always @(posedge side_clk) begin
    side_index <= index;
    side_data <= write_data;
  end

  // Broadcast to one copy per slice row
  // Copy r serves pipes 2r and 2r+1. Every copy registers the broadcast once,
  // so all four take a write at the same edge.
  generate
    for (r = 0; r < 4; r = r + 1) begin : row
      ssid_copy u_ssid_copy (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .write_enable (side_write),
        .load         (side_write || side_read),
        .index        (side_index),
        .write_data   (side_data),
        .read_data    (copy_read_data[22*r +: 22]),
        .pipe_index   (pipe_index[10*r +: 10]),
        .pipe_data    (pipe_data[44*r +: 44])
      );
    end
  endgenerate

  // Register the configuration read from row 3
  // Row 3 stands next to the north strip and the bridge. The read ports of
  // the other copies drive nothing and are removed in synthesis.
  always @(posedge clk) begin
    if (!core_reset_n) begin
      copy_read <= 1'b0;
    end else begin
      copy_read <= side_read;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (copy_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= copy_read_data[66 +: 22];
  end

endmodule
