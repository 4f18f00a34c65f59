// Policy mapper slice

module policy_slice #(
  parameter integer POLICER_PROFILES = 26
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire [27:0] time_now,

  // Descriptor from T2
  input  wire        pipe_valid,
  input  wire [95:0] pipe_desc,
  input  wire [7:0]  pipe_default_action,
  input  wire [7:0]  pipe_default_qos,
  input  wire [5:0]  pipe_tuple_enable,

  // Result to T3
  output wire        result_valid,
  output wire [63:0] result,

  // Configuration
  input  wire        cfg_req_valid,
  input  wire        cfg_req_write,
  input  wire [11:0] cfg_req_addr,
  input  wire [31:0] cfg_req_wdata,
  output wire        cfg_rsp_valid,
  output wire [31:0] cfg_rsp_rdata,
  output wire        busy
);

  // Tie off scan
  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // Configuration engine
  wire         slot_take;
  wire         slot_lost;
  wire         op_client;
  wire [5:0]   op_bank;
  wire         op_write;
  wire         op_clear;
  wire         op_setup;
  wire [7:0]   op_index;
  wire [5:0]   op_profile;
  wire [63:0]  table_write_data;
  wire [323:0] key_mask;
  wire         profile_write_enable;
  wire [5:0]   profile_write_index;
  wire [1:0]   profile_write_word;
  wire [17:0]  profile_write_data;
  wire [5:0]   profile_read_index;
  wire [1:0]   profile_read_word;
  wire [17:0]  profile_read_data;
  wire         s1_valid;
  wire [5:0]   s1_tuple_enable;
  wire         s2_lost;
  wire         client_write_done;
  wire         client_read_done;
  wire         bank_write_done;
  wire         bank_read_done;
  wire [63:0]  bank_op_read_data;
  wire [63:0]  client_read_data;

  slice_config #(
    .POLICER_PROFILES (POLICER_PROFILES)
  ) u_config (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_write        (cfg_req_write),
    .cfg_req_addr         (cfg_req_addr),
    .cfg_req_wdata        (cfg_req_wdata),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_rdata        (cfg_rsp_rdata),
    .busy                 (busy),
    .s1_valid             (s1_valid),
    .s1_tuple_enable      (s1_tuple_enable),
    .slot_take            (slot_take),
    .slot_lost            (slot_lost),
    .op_client            (op_client),
    .op_bank              (op_bank),
    .op_write             (op_write),
    .op_clear             (op_clear),
    .op_setup             (op_setup),
    .op_index             (op_index),
    .op_profile           (op_profile),
    .table_write_data     (table_write_data),
    .key_mask             (key_mask),
    .profile_write_enable (profile_write_enable),
    .profile_write_index  (profile_write_index),
    .profile_write_word   (profile_write_word),
    .profile_write_data   (profile_write_data),
    .profile_read_index   (profile_read_index),
    .profile_read_word    (profile_read_word),
    .profile_read_data    (profile_read_data),
    .s2_lost              (s2_lost),
    .client_write_done    (client_write_done),
    .client_read_done     (client_read_done),
    .client_read_data     (client_read_data),
    .bank_write_done      (bank_write_done),
    .bank_read_done       (bank_read_done),
    .bank_read_data       (bank_op_read_data)
  );

  // Client read, VLAN and keys
  wire         client_select;
  wire         client_write;
  wire [7:0]   client_address;
  wire [63:0]  client_write_data;
  wire         s3_valid;
  wire         s3_lost;
  wire         s3_client_hit;
  wire [3:0]   s3_role;
  wire [11:0]  s3_vlan;
  wire [7:0]   s3_client;
  wire [4:0]   s3_ssid;
  wire [13:0]  s3_length;
  wire [7:0]   s3_default_action;
  wire [7:0]   s3_default_qos;
  wire         s3_policed;
  wire [6:0]   s3_policer;
  wire [5:0]   s3_bank_enable;
  wire [41:0]  s3_bank_index;
  wire [281:0] s3_bank_tag;
  wire [5:0]   s3_op_bank;
  wire         s3_op_write;
  wire         s3_op_clear;
  wire         s3_setup;
  wire [6:0]   s3_op_index;
  wire [5:0]   s3_op_profile;

  client_stage u_client (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .pipe_valid          (pipe_valid),
    .pipe_desc           (pipe_desc),
    .pipe_default_action (pipe_default_action),
    .pipe_default_qos    (pipe_default_qos),
    .pipe_tuple_enable   (pipe_tuple_enable),
    .slot_take           (slot_take),
    .slot_lost           (slot_lost),
    .op_client           (op_client),
    .op_bank             (op_bank),
    .op_write            (op_write),
    .op_clear            (op_clear),
    .op_setup            (op_setup),
    .op_index            (op_index),
    .op_profile          (op_profile),
    .table_write_data    (table_write_data),
    .key_mask            (key_mask),
    .client_select       (client_select),
    .client_write        (client_write),
    .client_address      (client_address),
    .client_write_data   (client_write_data),
    .client_read_data    (client_read_data[28:0]),
    .s1_valid            (s1_valid),
    .s1_tuple_enable     (s1_tuple_enable),
    .s2_lost             (s2_lost),
    .client_write_done   (client_write_done),
    .client_read_done    (client_read_done),
    .bank_write_done     (bank_write_done),
    .s3_valid            (s3_valid),
    .s3_lost             (s3_lost),
    .s3_client_hit       (s3_client_hit),
    .s3_role             (s3_role),
    .s3_vlan             (s3_vlan),
    .s3_client           (s3_client),
    .s3_ssid             (s3_ssid),
    .s3_length           (s3_length),
    .s3_default_action   (s3_default_action),
    .s3_default_qos      (s3_default_qos),
    .s3_policed          (s3_policed),
    .s3_policer          (s3_policer),
    .s3_bank_enable      (s3_bank_enable),
    .s3_bank_index       (s3_bank_index),
    .s3_bank_tag         (s3_bank_tag),
    .s3_op_bank          (s3_op_bank),
    .s3_op_write         (s3_op_write),
    .s3_op_clear         (s3_op_clear),
    .s3_setup            (s3_setup),
    .s3_op_index         (s3_op_index),
    .s3_op_profile       (s3_op_profile)
  );

  sram_client_table u_client_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (client_select),
    .write      (client_write),
    .address    (client_address),
    .write_data (client_write_data),
    .read_data  (client_read_data)
  );

  // Tuple banks
  wire         s4_valid;
  wire         s5_valid;
  wire [5:0]   bank_select;
  wire [5:0]   bank_write;
  wire [41:0]  bank_address;
  wire [63:0]  bank_write_data;
  wire [383:0] bank_read_data;
  wire [5:0]   s5_hit;
  wire [47:0]  s5_action;
  wire [23:0]  s5_priority;
  wire [7:0]   s5_default_action;
  wire [7:0]   s5_default_qos;

  tuple_lookup u_tuple (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s3_valid          (s3_valid),
    .s3_bank_enable    (s3_bank_enable),
    .s3_bank_index     (s3_bank_index),
    .s3_bank_tag       (s3_bank_tag),
    .s3_default_action (s3_default_action),
    .s3_default_qos    (s3_default_qos),
    .s3_op_bank        (s3_op_bank),
    .s3_op_write       (s3_op_write),
    .s3_op_clear       (s3_op_clear),
    .s3_op_index       (s3_op_index),
    .table_write_data  (table_write_data),
    .s4_valid          (s4_valid),
    .bank_select       (bank_select),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .s5_hit            (s5_hit),
    .s5_action         (s5_action),
    .s5_priority       (s5_priority),
    .s5_default_action (s5_default_action),
    .s5_default_qos    (s5_default_qos),
    .op_read_done      (bank_read_done),
    .op_read_data      (bank_op_read_data)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 6; bank = bank + 1) begin : tuple_bank
      sram_tuple_bank u_bank (
        .clk        (clk),
        .scan_en    (scan_en),
        .select     (bank_select[bank]),
        .write      (bank_write[bank]),
        .address    (bank_address[7 * bank +: 7]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[64 * bank +: 64])
      );
    end
  endgenerate

  // Merge
  wire [7:0] s6_acl_action;
  wire [7:0] s6_qos_action;
  wire       s6_acl_hit;
  wire       s6_qos_hit;

  action_merge u_merge (
    .clk               (clk),
    .scan_en           (scan_en),
    .s5_valid          (s5_valid),
    .s5_hit            (s5_hit),
    .s5_action         (s5_action),
    .s5_priority       (s5_priority),
    .s5_default_action (s5_default_action),
    .s5_default_qos    (s5_default_qos),
    .s6_acl_action     (s6_acl_action),
    .s6_qos_action     (s6_qos_action),
    .s6_acl_hit        (s6_acl_hit),
    .s6_qos_hit        (s6_qos_hit)
  );

  // Policer
  wire [5:0]  profile_select;
  wire [59:0] profile_data;
  wire        array_read_enable;
  wire [6:0]  array_read_address;
  wire [59:0] committed_read_data;
  wire [59:0] peak_read_data;
  wire        array_write_enable;
  wire [6:0]  array_write_address;
  wire [59:0] committed_write_data;
  wire [59:0] peak_write_data;
  wire        s7_metered;
  wire [1:0]  s7_color;
  wire [6:0]  s7_policer;

  policer_profiles #(
    .POLICER_PROFILES (POLICER_PROFILES)
  ) u_profiles (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_enable   (profile_write_enable),
    .write_profile  (profile_write_index),
    .write_word     (profile_write_word),
    .write_data     (profile_write_data),
    .read_profile   (profile_read_index),
    .read_word      (profile_read_word),
    .read_data      (profile_read_data),
    .select_profile (profile_select),
    .select_data    (profile_data)
  );

  policer u_policer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .time_now             (time_now),
    .s3_policed           (s3_policed),
    .s3_policer           (s3_policer),
    .s3_length            (s3_length),
    .s3_setup             (s3_setup),
    .s3_setup_policer     (s3_op_index),
    .s3_setup_profile     (s3_op_profile),
    .profile_select       (profile_select),
    .profile_data         (profile_data),
    .s6_deny              (s6_acl_action[0]),
    .array_read_enable    (array_read_enable),
    .array_read_address   (array_read_address),
    .committed_read_data  (committed_read_data),
    .peak_read_data       (peak_read_data),
    .array_write_enable   (array_write_enable),
    .array_write_address  (array_write_address),
    .committed_write_data (committed_write_data),
    .peak_write_data      (peak_write_data),
    .s7_metered           (s7_metered),
    .s7_color             (s7_color),
    .s7_result_policer    (s7_policer)
  );

  sram_bucket_array u_committed_array (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (committed_read_data),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (committed_write_data)
  );

  sram_bucket_array u_peak_array (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (peak_read_data),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (peak_write_data)
  );

  // Result
  result_stage u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s3_valid      (s3_valid),
    .s3_lost       (s3_lost),
    .s3_client_hit (s3_client_hit),
    .s3_role       (s3_role),
    .s3_vlan       (s3_vlan),
    .s3_client     (s3_client),
    .s3_ssid       (s3_ssid),
    .s6_acl_action (s6_acl_action),
    .s6_qos_action (s6_qos_action),
    .s6_acl_hit    (s6_acl_hit),
    .s6_qos_hit    (s6_qos_hit),
    .s7_metered    (s7_metered),
    .s7_color      (s7_color),
    .s7_policer    (s7_policer),
    .s4_valid      (s4_valid),
    .s5_valid      (s5_valid),
    .result_valid  (result_valid),
    .result        (result)
  );

endmodule
