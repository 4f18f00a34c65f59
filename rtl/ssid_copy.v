// SSID profile table, one slice row's copy

module ssid_copy (
  input  wire         clk,
  input  wire         core_reset_n,
  input  wire         scan_en,
  input  wire         write_enable,
  input  wire         load,
  input  wire [4:0]   index,
  input  wire [21:0]  write_data,
  output wire [21:0]  read_data,
  input  wire [9:0]   pipe_index,
  output wire [43:0]  pipe_data
);

  reg          copy_write;
  reg  [4:0]   copy_index;
  reg  [21:0]  copy_data;
  wire         copy_clk;
  wire [703:0] entries;

  genvar i;
  genvar p;

  // Register the broadcast beside the rows
  // The enable flops of the four copies share their input, and synthesis
  // would merge them into one that drives all four rows, so they are kept.
  (* keep *)
  always @(posedge clk) begin
    if (!core_reset_n) begin
      copy_write <= 1'b0;
    end else begin
      copy_write <= write_enable;
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    copy_index <= index;
    copy_data <= write_data;
  end

  // Store the entries
  // Each entry has its own clock gate, so the table's flops are clocked only
  // by a write and need no load multiplexer.
  generate
    for (i = 0; i < 32; i = i + 1) begin : entry
      reg  [21:0] profile;
      wire        entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (copy_write && (copy_index == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        profile <= copy_data;
      end

      assign entries[22*i +: 22] = profile;
    end
  endgenerate

  // Read one port per pipe of the row
  generate
    for (p = 0; p < 2; p = p + 1) begin : port
      assign pipe_data[22*p +: 22] = entries[22*pipe_index[5*p +: 5] +: 22];
    end
  endgenerate

  // Read the configuration port
  assign read_data = entries[22*copy_index +: 22];

endmodule
