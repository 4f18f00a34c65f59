// Result stage

module result_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // S3 descriptor
  input  wire        s3_valid,
  input  wire        s3_lost,
  input  wire        s3_client_hit,
  input  wire [3:0]  s3_role,
  input  wire [11:0] s3_vlan,
  input  wire [7:0]  s3_client,
  input  wire [4:0]  s3_ssid,

  // S6 merge
  input  wire [7:0]  s6_acl_action,
  input  wire [7:0]  s6_qos_action,
  input  wire        s6_acl_hit,
  input  wire        s6_qos_hit,

  // S7 policer
  input  wire        s7_metered,
  input  wire [1:0]  s7_color,
  input  wire [6:0]  s7_policer,

  output reg         s4_valid,
  output reg         s5_valid,
  output reg         result_valid,
  output wire [63:0] result
);

  localparam [1:0] COLOR_RED = 2'd2;

  reg        s4_lost;
  reg        s5_lost;
  reg        s6_valid;
  reg        s6_lost;
  reg        s7_valid;
  reg        s7_lost;
  reg [29:0] s4_fields;
  reg [29:0] s5_fields;
  reg [29:0] s6_fields;
  reg [29:0] s7_fields;
  reg [17:0] s7_merge;
  reg [59:0] result_fields;

  wire clk_s4;
  wire clk_s5;
  wire clk_s6;
  wire clk_s7;
  wire clk_s8;

  clock_gate u_gate_s4 (.clk(clk), .enable(s3_valid), .test_enable(scan_en), .gated_clk(clk_s4));
  clock_gate u_gate_s5 (.clk(clk), .enable(s4_valid), .test_enable(scan_en), .gated_clk(clk_s5));
  clock_gate u_gate_s6 (.clk(clk), .enable(s5_valid), .test_enable(scan_en), .gated_clk(clk_s6));
  clock_gate u_gate_s7 (.clk(clk), .enable(s6_valid), .test_enable(scan_en), .gated_clk(clk_s7));
  clock_gate u_gate_s8 (.clk(clk), .enable(s7_valid), .test_enable(scan_en), .gated_clk(clk_s8));

  // Shift valid and lost flags
  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_lost <= 1'b0;
      s5_valid <= 1'b0;
      s5_lost <= 1'b0;
      s6_valid <= 1'b0;
      s6_lost <= 1'b0;
      s7_valid <= 1'b0;
      s7_lost <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_lost <= s3_lost;
      s5_valid <= s4_valid;
      s5_lost <= s4_lost;
      s6_valid <= s5_valid;
      s6_lost <= s5_lost;
      s7_valid <= s6_valid;
      s7_lost <= s6_lost;
      result_valid <= s7_valid;
    end
  end

  // Carry descriptor fields
  always @(posedge clk_s4) begin
    s4_fields <= {s3_client_hit, s3_role, s3_vlan, s3_client, s3_ssid};
  end

  always @(posedge clk_s5) begin
    s5_fields <= s4_fields;
  end

  always @(posedge clk_s6) begin
    s6_fields <= s5_fields;
  end

  always @(posedge clk_s7) begin
    s7_fields <= s6_fields;
    s7_merge <= {s6_qos_hit, s6_acl_hit, s6_qos_action, s6_acl_action};
  end

  // Format the result
  wire        client_hit = s7_fields[29];
  wire [3:0]  role = s7_fields[28:25];
  wire [11:0] vlan = s7_fields[24:13];
  wire [7:0]  client = s7_fields[12:5];
  wire [4:0]  ssid = s7_fields[4:0];
  wire        qos_hit = s7_merge[17];
  wire        acl_hit = s7_merge[16];
  wire [7:0]  qos_action = s7_merge[15:8];
  wire [7:0]  acl_action = s7_merge[7:0];
  wire        drop = acl_action[0] | s7_lost | (s7_color == COLOR_RED);

  always @(posedge clk_s8) begin
    result_fields[7:0] <= acl_action;
    result_fields[15:8] <= qos_action;
    result_fields[27:16] <= vlan;
    result_fields[35:28] <= client;
    result_fields[42:36] <= s7_policer;
    result_fields[47:43] <= ssid;
    result_fields[51:48] <= role;
    result_fields[53:52] <= s7_color;
    result_fields[54] <= drop;
    result_fields[55] <= s7_lost;
    result_fields[56] <= client_hit;
    result_fields[57] <= acl_hit;
    result_fields[58] <= qos_hit;
    result_fields[59] <= s7_metered;
  end

  assign result = {4'd0, result_fields};

endmodule
