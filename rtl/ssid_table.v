// SSID profile table

module ssid_table (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         write_enable,
  input  wire [4:0]   write_index,
  input  wire [21:0]  write_data,
  input  wire         config_load,
  input  wire [4:0]   config_index,
  output reg  [21:0]  config_data,
  input  wire [39:0]  pipe_index,
  output wire [175:0] pipe_data
);

  wire [703:0] entries;

  genvar i;
  genvar p;

  // Store the entries
  // Each entry has its own clock gate, so the table's flops are clocked only
  // by a write and need no load multiplexer.
  generate
    for (i = 0; i < 32; i = i + 1) begin : row
      reg  [21:0] profile;
      wire        entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_enable && (write_index == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        profile <= write_data;
      end

      assign entries[22*i +: 22] = profile;
    end
  endgenerate

  // Read one port per pipe
  generate
    for (p = 0; p < 8; p = p + 1) begin : port
      assign pipe_data[22*p +: 22] = entries[22*pipe_index[5*p +: 5] +: 22];
    end
  endgenerate

  // Register the configuration read
  wire config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    config_data <= entries[22*config_index +: 22];
  end

endmodule
