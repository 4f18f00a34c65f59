// ACL and QoS merge

module action_merge (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        s5_valid,
  input  wire [5:0]  s5_hit,
  input  wire [47:0] s5_action,
  input  wire [23:0] s5_priority,
  input  wire [7:0]  s5_default_action,
  input  wire [7:0]  s5_default_qos,
  output reg  [7:0]  s6_acl_action,
  output reg  [7:0]  s6_qos_action,
  output reg         s6_acl_hit,
  output reg         s6_qos_hit
);

  wire clk_s6;

  clock_gate u_gate_s6 (.clk(clk), .enable(s5_valid), .test_enable(scan_en), .gated_clk(clk_s6));

  // Pick within bank pairs
  // On equal priority the lower bank wins.
  wire pick_1 = s5_hit[1] & (~s5_hit[0] | (s5_priority[7:4] > s5_priority[3:0]));
  wire pick_3 = s5_hit[3] & (~s5_hit[2] | (s5_priority[15:12] > s5_priority[11:8]));
  wire pick_5 = s5_hit[5] & (~s5_hit[4] | (s5_priority[23:20] > s5_priority[19:16]));

  wire       low_hit = s5_hit[0] | s5_hit[1];
  wire [3:0] low_priority = pick_1 ? s5_priority[7:4] : s5_priority[3:0];
  wire [7:0] low_action = pick_1 ? s5_action[15:8] : s5_action[7:0];
  wire       high_hit = s5_hit[2] | s5_hit[3];
  wire [3:0] high_priority = pick_3 ? s5_priority[15:12] : s5_priority[11:8];
  wire [7:0] high_action = pick_3 ? s5_action[31:24] : s5_action[23:16];

  // Pick between ACL pairs
  wire       pick_high = high_hit & (~low_hit | (high_priority > low_priority));
  wire       acl_hit = low_hit | high_hit;
  wire [7:0] acl_action = pick_high ? high_action : low_action;

  wire       qos_hit = s5_hit[4] | s5_hit[5];
  wire [7:0] qos_action = pick_5 ? s5_action[47:40] : s5_action[39:32];

  always @(posedge clk_s6) begin
    s6_acl_action <= acl_hit ? acl_action : s5_default_action;
    s6_qos_action <= qos_hit ? qos_action : s5_default_qos;
    s6_acl_hit <= acl_hit;
    s6_qos_hit <= qos_hit;
  end

endmodule
