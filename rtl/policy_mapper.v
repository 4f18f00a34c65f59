// Policy mapper top level

module policy_mapper (
  input  wire         clk,
  input  wire         axi_clk,
  input  wire         rst_n,
  input  wire         s_axi_aresetn,

  input  wire [7:0]   desc_valid,
  input  wire [767:0] desc_data,
  output wire [7:0]   tm_result_valid,
  output wire [511:0] tm_result,
  input  wire [31:0]  tm_fill,

  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [19:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [19:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,

  input  wire         scan_en,
  input  wire [34:0]  scan_in,
  output wire [34:0]  scan_out
);

  wire         core_reset_n;
  wire         gate_reset;
  wire         core_in_reset;
  wire         axi_sampled_reset_n;
  wire         axi_reset_n;

  wire         request_toggle;
  wire         request_write;
  wire [19:0]  request_address;
  wire [31:0]  request_wdata;
  wire [3:0]   request_strobe;
  wire         response_toggle;
  wire         response_error;
  wire [31:0]  response_rdata;
  wire         bridge_busy;

  wire [27:0]  time_now;
  wire         time_load;
  wire [27:0]  time_load_value;
  wire         half_wrap_next;
  wire [4:0]   drop_threshold;

  wire         profile_write;
  wire [4:0]   profile_index;
  wire [21:0]  profile_wdata;
  wire         profile_load;
  wire [21:0]  profile_rdata;
  wire [39:0]  pipe_ssid;
  wire [175:0] pipe_profile;

  wire [7:0]   cfg_req_valid;
  wire         cfg_req_write;
  wire [11:0]  cfg_req_addr;
  wire [31:0]  cfg_req_wdata;
  wire [7:0]   cfg_rsp_valid;
  wire [255:0] cfg_rsp_rdata;
  wire [7:0]   slice_busy;
  wire [7:0]   request_outstanding;

  wire [7:0]   t1_valid;
  wire [7:0]   t2_valid;
  wire [767:0] t2_desc;
  wire [63:0]  t2_default_action;
  wire [63:0]  t2_default_qos;
  wire [47:0]  t2_tuple_enable;
  wire [7:0]   slice_clk;
  wire [7:0]   result_valid;
  wire [511:0] result;

  genvar p;

  // Resets
  reset_control u_reset_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_sampled_reset_n (axi_sampled_reset_n),
    .core_reset_n        (core_reset_n),
    .gate_reset          (gate_reset),
    .core_in_reset       (core_in_reset),
    .axi_reset_n         (axi_reset_n)
  );

  // AXI slave on axi_clk
  axi_slave u_axi_slave (
    .axi_clk             (axi_clk),
    .s_axi_aresetn       (s_axi_aresetn),
    .scan_en             (scan_en),
    .axi_sampled_reset_n (axi_sampled_reset_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .core_in_reset       (core_in_reset),
    .bridge_busy         (bridge_busy),
    .response_toggle     (response_toggle),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_strobe      (request_strobe)
  );

  // Configuration bridge on clk
  config_bridge u_config_bridge (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .core_in_reset       (core_in_reset),
    .axi_reset_n         (axi_reset_n),
    .scan_en             (scan_en),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_strobe      (request_strobe),
    .response_toggle     (response_toggle),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .bridge_busy         (bridge_busy),
    .time_now            (time_now),
    .time_load           (time_load),
    .time_load_value     (time_load_value),
    .drop_threshold      (drop_threshold),
    .profile_write       (profile_write),
    .profile_index       (profile_index),
    .profile_wdata       (profile_wdata),
    .profile_load        (profile_load),
    .profile_rdata       (profile_rdata),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_rdata       (cfg_rsp_rdata),
    .slice_busy          (slice_busy),
    .request_outstanding (request_outstanding)
  );

  // Time
  time_counter u_time_counter (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .load           (time_load),
    .load_value     (time_load_value),
    .time_now       (time_now),
    .half_wrap_next (half_wrap_next)
  );

  // SSID profiles
  ssid_table u_ssid_table (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .write_enable (profile_write),
    .read_enable  (profile_load),
    .index        (profile_index),
    .write_data   (profile_wdata),
    .read_data    (profile_rdata),
    .pipe_index   (pipe_ssid),
    .pipe_data    (pipe_profile)
  );

  // Pipe stages T1, T2 and T3
  generate
    for (p = 0; p < 8; p = p + 1) begin : pipe
      ingress_stage u_ingress_stage (
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .scan_en           (scan_en),
        .desc_valid        (desc_valid[p]),
        .desc_data         (desc_data[96*p +: 96]),
        .ssid              (pipe_ssid[5*p +: 5]),
        .profile           (pipe_profile[22*p +: 22]),
        .t1_valid          (t1_valid[p]),
        .t2_valid          (t2_valid[p]),
        .t2_desc           (t2_desc[96*p +: 96]),
        .t2_default_action (t2_default_action[8*p +: 8]),
        .t2_default_qos    (t2_default_qos[8*p +: 8]),
        .t2_tuple_enable   (t2_tuple_enable[6*p +: 6])
      );

      egress_stage u_egress_stage (
        .clk             (clk),
        .core_reset_n    (core_reset_n),
        .scan_en         (scan_en),
        .drop_threshold  (drop_threshold),
        .result_valid    (result_valid[p]),
        .result          (result[64*p +: 64]),
        .tm_fill         (tm_fill[4*p +: 4]),
        .tm_result_valid (tm_result_valid[p]),
        .tm_result       (tm_result[64*p +: 64])
      );
    end
  endgenerate

  // Root clock gates
  root_gate_control u_root_gate_control (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .gate_reset          (gate_reset),
    .scan_en             (scan_en),
    .t1_valid            (t1_valid),
    .t2_valid            (t2_valid),
    .request_outstanding (request_outstanding),
    .slice_busy          (slice_busy),
    .half_wrap_next      (half_wrap_next),
    .slice_clk           (slice_clk)
  );

  // Slices
  policy_slice u_slice0 (
    .clk                 (slice_clk[0]),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .time_now            (time_now),
    .pipe_valid          (t2_valid[0]),
    .pipe_desc           (t2_desc[95:0]),
    .pipe_default_action (t2_default_action[7:0]),
    .pipe_default_qos    (t2_default_qos[7:0]),
    .pipe_tuple_enable   (t2_tuple_enable[5:0]),
    .result_valid        (result_valid[0]),
    .result              (result[63:0]),
    .cfg_req_valid       (cfg_req_valid[0]),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid[0]),
    .cfg_rsp_rdata       (cfg_rsp_rdata[31:0]),
    .busy                (slice_busy[0])
  );

  policy_slice u_slice1 (
    .clk                 (slice_clk[1]),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .time_now            (time_now),
    .pipe_valid          (t2_valid[1]),
    .pipe_desc           (t2_desc[191:96]),
    .pipe_default_action (t2_default_action[15:8]),
    .pipe_default_qos    (t2_default_qos[15:8]),
    .pipe_tuple_enable   (t2_tuple_enable[11:6]),
    .result_valid        (result_valid[1]),
    .result              (result[127:64]),
    .cfg_req_valid       (cfg_req_valid[1]),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid[1]),
    .cfg_rsp_rdata       (cfg_rsp_rdata[63:32]),
    .busy                (slice_busy[1])
  );

  policy_slice u_slice2 (
    .clk                 (slice_clk[2]),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .time_now            (time_now),
    .pipe_valid          (t2_valid[2]),
    .pipe_desc           (t2_desc[287:192]),
    .pipe_default_action (t2_default_action[23:16]),
    .pipe_default_qos    (t2_default_qos[23:16]),
    .pipe_tuple_enable   (t2_tuple_enable[17:12]),
    .result_valid        (result_valid[2]),
    .result              (result[191:128]),
    .cfg_req_valid       (cfg_req_valid[2]),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid[2]),
    .cfg_rsp_rdata       (cfg_rsp_rdata[95:64]),
    .busy                (slice_busy[2])
  );

  policy_slice u_slice3 (
    .clk                 (slice_clk[3]),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .time_now            (time_now),
    .pipe_valid          (t2_valid[3]),
    .pipe_desc           (t2_desc[383:288]),
    .pipe_default_action (t2_default_action[31:24]),
    .pipe_default_qos    (t2_default_qos[31:24]),
    .pipe_tuple_enable   (t2_tuple_enable[23:18]),
    .result_valid        (result_valid[3]),
    .result              (result[255:192]),
    .cfg_req_valid       (cfg_req_valid[3]),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid[3]),
    .cfg_rsp_rdata       (cfg_rsp_rdata[127:96]),
    .busy                (slice_busy[3])
  );

  policy_slice u_slice4 (
    .clk                 (slice_clk[4]),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .time_now            (time_now),
    .pipe_valid          (t2_valid[4]),
    .pipe_desc           (t2_desc[479:384]),
    .pipe_default_action (t2_default_action[39:32]),
    .pipe_default_qos    (t2_default_qos[39:32]),
    .pipe_tuple_enable   (t2_tuple_enable[29:24]),
    .result_valid        (result_valid[4]),
    .result              (result[319:256]),
    .cfg_req_valid       (cfg_req_valid[4]),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid[4]),
    .cfg_rsp_rdata       (cfg_rsp_rdata[159:128]),
    .busy                (slice_busy[4])
  );

  policy_slice u_slice5 (
    .clk                 (slice_clk[5]),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20]),
    .time_now            (time_now),
    .pipe_valid          (t2_valid[5]),
    .pipe_desc           (t2_desc[575:480]),
    .pipe_default_action (t2_default_action[47:40]),
    .pipe_default_qos    (t2_default_qos[47:40]),
    .pipe_tuple_enable   (t2_tuple_enable[35:30]),
    .result_valid        (result_valid[5]),
    .result              (result[383:320]),
    .cfg_req_valid       (cfg_req_valid[5]),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid[5]),
    .cfg_rsp_rdata       (cfg_rsp_rdata[191:160]),
    .busy                (slice_busy[5])
  );

  policy_slice u_slice6 (
    .clk                 (slice_clk[6]),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24]),
    .time_now            (time_now),
    .pipe_valid          (t2_valid[6]),
    .pipe_desc           (t2_desc[671:576]),
    .pipe_default_action (t2_default_action[55:48]),
    .pipe_default_qos    (t2_default_qos[55:48]),
    .pipe_tuple_enable   (t2_tuple_enable[41:36]),
    .result_valid        (result_valid[6]),
    .result              (result[447:384]),
    .cfg_req_valid       (cfg_req_valid[6]),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid[6]),
    .cfg_rsp_rdata       (cfg_rsp_rdata[223:192]),
    .busy                (slice_busy[6])
  );

  policy_slice u_slice7 (
    .clk                 (slice_clk[7]),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28]),
    .time_now            (time_now),
    .pipe_valid          (t2_valid[7]),
    .pipe_desc           (t2_desc[767:672]),
    .pipe_default_action (t2_default_action[63:56]),
    .pipe_default_qos    (t2_default_qos[63:56]),
    .pipe_tuple_enable   (t2_tuple_enable[47:42]),
    .result_valid        (result_valid[7]),
    .result              (result[511:448]),
    .cfg_req_valid       (cfg_req_valid[7]),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid[7]),
    .cfg_rsp_rdata       (cfg_rsp_rdata[255:224]),
    .busy                (slice_busy[7])
  );

  // Top scan chains
  // The top's own chains 32 to 34 are stitched after synthesis.
  assign scan_out[34:32] = 3'd0;

endmodule
