// Ingress stages T1 and T2

module ingress_stage (
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire        scan_en,
  input  wire        desc_valid,
  input  wire [95:0] desc_data,
  output wire [4:0]  ssid,
  input  wire [21:0] profile,
  output reg         t1_valid,
  output reg         t2_valid,
  output reg  [95:0] t2_desc,
  output reg  [7:0]  t2_default_action,
  output reg  [7:0]  t2_default_qos,
  output reg  [5:0]  t2_tuple_enable
);

  reg  [95:0] t1_desc;
  wire        t1_clk;
  wire        t2_clk;

  // T1 valid
  always @(posedge clk) begin
    if (!core_reset_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= desc_valid;
    end
  end

  // T1 data
  clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  always @(posedge t1_clk) begin
    t1_desc <= desc_data;
  end

  // Look up the SSID profile
  assign ssid = t1_desc[4:0];

  // T2 valid
  always @(posedge clk) begin
    if (!core_reset_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  // T2 data
  clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t1_valid),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  always @(posedge t2_clk) begin
    t2_desc <= t1_desc;
    t2_default_action <= profile[7:0];
    t2_tuple_enable <= profile[13:8];
    t2_default_qos <= profile[21:14];
  end

endmodule
