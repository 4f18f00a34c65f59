// Client stage

module client_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Descriptor from the top
  input  wire         pipe_valid,
  input  wire [95:0]  pipe_desc,
  input  wire [7:0]   pipe_default_action,
  input  wire [7:0]   pipe_default_qos,
  input  wire [5:0]   pipe_tuple_enable,

  // Operation joining the slot
  input  wire         slot_take,
  input  wire         slot_lost,
  input  wire         op_client,
  input  wire [5:0]   op_bank,
  input  wire         op_write,
  input  wire         op_clear,
  input  wire         op_setup,
  input  wire [7:0]   op_index,
  input  wire [5:0]   op_profile,
  input  wire [63:0]  table_write_data,
  input  wire [323:0] key_mask,

  // Client table
  output wire         client_select,
  output wire         client_write,
  output wire [7:0]   client_address,
  output wire [63:0]  client_write_data,
  input  wire [28:0]  client_read_data,

  // S1 slot facts and operation progress
  output reg          s1_valid,
  output reg  [5:0]   s1_tuple_enable,
  output reg          s2_lost,
  output wire         client_write_done,
  output wire         client_read_done,
  output wire         bank_write_done,

  // S3 descriptor
  output reg          s3_valid,
  output reg          s3_lost,
  output reg          s3_client_hit,
  output reg  [3:0]   s3_role,
  output reg  [11:0]  s3_vlan,
  output reg  [7:0]   s3_client,
  output reg  [4:0]   s3_ssid,
  output reg  [13:0]  s3_length,
  output reg  [7:0]   s3_default_action,
  output reg  [7:0]   s3_default_qos,
  output reg          s3_policed,
  output reg  [6:0]   s3_policer,
  output reg  [5:0]   s3_bank_enable,
  output reg  [41:0]  s3_bank_index,
  output reg  [281:0] s3_bank_tag,

  // S3 operation
  output wire [5:0]   s3_op_bank,
  output wire         s3_op_write,
  output wire         s3_op_clear,
  output wire         s3_setup,
  output wire [6:0]   s3_op_index,
  output wire [5:0]   s3_op_profile
);

  // S1 registers
  reg [95:0] s1_desc;
  reg [7:0]  s1_default_action;
  reg [7:0]  s1_default_qos;

  // S2 registers
  reg        s2_valid;
  reg        s2_op;
  reg [95:0] s2_desc;
  reg [7:0]  s2_default_action;
  reg [7:0]  s2_default_qos;
  reg [5:0]  s2_tuple_enable;
  reg        s2_op_client_read;
  reg [5:0]  s2_op_bank;
  reg        s2_op_write;
  reg        s2_op_clear;
  reg        s2_op_setup;
  reg [6:0]  s2_op_index;
  reg [5:0]  s2_op_profile;

  // S3 operation registers
  reg        s3_op;
  reg [5:0]  s3_op_bank_field;
  reg        s3_op_write_field;
  reg        s3_op_clear_field;
  reg        s3_op_setup_field;
  reg [6:0]  s3_op_index_field;
  reg [5:0]  s3_op_profile_field;

  wire clk_s1;
  wire clk_s2;
  wire clk_s3;

  clock_gate u_gate_s1 (.clk(clk), .enable(pipe_valid), .test_enable(scan_en), .gated_clk(clk_s1));
  clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid | slot_take), .test_enable(scan_en), .gated_clk(clk_s2));
  clock_gate u_gate_s3 (.clk(clk), .enable(s2_valid | s2_op), .test_enable(scan_en), .gated_clk(clk_s3));

  // Load S1
  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pipe_valid;
    end
  end

  always @(posedge clk_s1) begin
    s1_desc <= pipe_desc;
    s1_default_action <= pipe_default_action;
    s1_default_qos <= pipe_default_qos;
    s1_tuple_enable <= pipe_tuple_enable;
  end

  // Access the client table
  // The operation that takes the S1 slot addresses the table directly and
  // joins the descriptor in S2.
  wire op_client_access = slot_take & op_client;

  assign client_select = (s1_valid & ~slot_lost) | op_client_access;
  assign client_write = op_client_access & op_write;
  assign client_address = op_client_access ? op_index : s1_desc[12:5];
  assign client_write_data = op_clear ? 64'd0 : table_write_data;
  assign client_write_done = client_write & ~op_clear;

  // Load S2
  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_lost <= 1'b0;
      s2_op <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_lost <= slot_lost;
      s2_op <= slot_take;
    end
  end

  always @(posedge clk_s2) begin
    s2_desc <= s1_desc;
    s2_default_action <= s1_default_action;
    s2_default_qos <= s1_default_qos;
    s2_tuple_enable <= s1_tuple_enable;
    s2_op_client_read <= op_client & ~op_write;
    s2_op_bank <= op_bank;
    s2_op_write <= op_write;
    s2_op_clear <= op_clear;
    s2_op_setup <= op_setup;
    s2_op_index <= op_index[6:0];
    s2_op_profile <= op_profile;
  end

  assign client_read_done = s2_op & s2_op_client_read;

  // Split the descriptor
  wire [4:0]  ssid = s2_desc[4:0];
  wire [7:0]  client = s2_desc[12:5];
  wire [11:0] desc_vlan = s2_desc[24:13];
  wire [7:0]  mac_hash = s2_desc[32:25];
  wire [13:0] length = s2_desc[46:33];
  wire [7:0]  ip_proto = s2_desc[54:47];
  wire [5:0]  dscp = s2_desc[60:55];
  wire [15:0] l4_dport = s2_desc[76:61];
  wire [15:0] l4_sport = s2_desc[92:77];
  wire [2:0]  l3_class = s2_desc[95:93];

  // Split the client entry
  wire        entry_valid = client_read_data[0];
  wire [3:0]  entry_role = client_read_data[4:1];
  wire [11:0] pool_base = client_read_data[16:5];
  wire [2:0]  pool_log2 = client_read_data[19:17];
  wire        use_pool = client_read_data[20];
  wire [6:0]  entry_policer = client_read_data[27:21];
  wire        entry_policed = client_read_data[28];

  // Resolve role and VLAN
  wire        lookup = s2_valid & ~s2_lost;
  wire        client_hit = lookup & entry_valid;
  wire [3:0]  role = client_hit ? entry_role : 4'd0;
  wire [7:0]  pool_offset = mac_hash & ~(8'hFF << pool_log2);
  wire [11:0] pool_vlan = pool_base + {4'd0, pool_offset};
  wire [11:0] vlan = (client_hit & use_pool) ? pool_vlan : desc_vlan;
  wire        policed = client_hit & entry_policed;

  // Build the keys
  wire [53:0] acl_key = {2'd0, l3_class, l4_sport, l4_dport, ip_proto, ssid, role};
  wire [53:0] qos_key = {5'd0, l3_class, l4_dport, ip_proto, dscp, vlan, role};

  // Map masked keys to index and tag
  wire [41:0]  bank_index;
  wire [281:0] bank_tag;

  genvar bank;
  generate
    for (bank = 0; bank < 6; bank = bank + 1) begin : key_map
      wire [53:0] key = (bank < 4) ? acl_key : qos_key;
      wire [53:0] masked_key = key & key_mask[54 * bank +: 54];
      wire [46:0] tag = masked_key[53:7];
      wire [6:0]  fold = tag[6:0] ^ tag[13:7] ^ tag[20:14] ^ tag[27:21] ^ tag[34:28] ^ tag[41:35] ^ {2'd0, tag[46:42]};

      assign bank_index[7 * bank +: 7] = masked_key[6:0] ^ fold;
      assign bank_tag[47 * bank +: 47] = tag;
    end
  endgenerate

  // Load S3
  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_lost <= 1'b0;
      s3_policed <= 1'b0;
      s3_bank_enable <= 6'd0;
      s3_op <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_lost <= s2_lost;
      s3_policed <= policed;
      s3_bank_enable <= s2_tuple_enable & {6{lookup}};
      s3_op <= s2_op;
    end
  end

  // Load S3 data
  // A lost descriptor drops its default actions, because its result reports
  // both actions as 0.
  always @(posedge clk_s3) begin
    s3_client_hit <= client_hit;
    s3_role <= role;
    s3_vlan <= vlan;
    s3_client <= client;
    s3_ssid <= ssid;
    s3_length <= length;
    s3_default_action <= s2_lost ? 8'd0 : s2_default_action;
    s3_default_qos <= s2_lost ? 8'd0 : s2_default_qos;
    s3_policer <= policed ? entry_policer : 7'd0;
    s3_bank_index <= bank_index;
    s3_bank_tag <= bank_tag;
    s3_op_bank_field <= s2_op_bank;
    s3_op_write_field <= s2_op_write;
    s3_op_clear_field <= s2_op_clear;
    s3_op_setup_field <= s2_op_setup;
    s3_op_index_field <= s2_op_index;
    s3_op_profile_field <= s2_op_profile;
  end

  // Qualify the operation
  assign s3_op_bank = s3_op_bank_field & {6{s3_op}};
  assign s3_op_write = s3_op_write_field;
  assign s3_op_clear = s3_op_clear_field;
  assign s3_setup = s3_op & s3_op_setup_field;
  assign s3_op_index = s3_op_index_field;
  assign s3_op_profile = s3_op_profile_field;
  assign bank_write_done = |s3_op_bank & s3_op_write_field & ~s3_op_clear_field;

endmodule
