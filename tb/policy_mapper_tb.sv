// Policy mapper testbench

`timescale 1ns/1ps

module policy_mapper_tb;

  // Sizes
  localparam int PIPES = 8;
  localparam int LATENCY = 11;
  localparam int LATENCY_LIMIT = 13;
  localparam int FILL_LEAD = 10;
  localparam int DESC_DEPTH = 32768;
  localparam int AXI_DEPTH = 4096;
  localparam int GROUPS = 256;
  localparam int QUEUE = 16;
  localparam int RESET_CYCLES = 8;
  localparam int START_CYCLE = 16;
  localparam int REPORT_LIMIT = 10;
  localparam int STALL_LIMIT = 20000;
  localparam int RUN_LIMIT = 100000;
  localparam int POLL_LIMIT = 4000;
  localparam int TIME_MODULUS = 1 << 28;
  localparam logic [31:0] MAGIC = 32'h504D5442;

  // Descriptor stream records
  localparam logic [3:0] D_END = 4'd0;
  localparam logic [3:0] D_DESC = 4'd1;
  localparam logic [3:0] D_ALT = 4'd2;
  localparam logic [3:0] D_IDLE = 4'd3;
  localparam logic [3:0] D_RESET = 4'd4;
  localparam logic [3:0] D_BARRIER = 4'd5;
  localparam logic [3:0] D_GROUP = 4'd6;
  localparam logic [3:0] D_MARK = 4'd7;
  localparam logic [3:0] D_HEADER = 4'd9;

  // AXI stream records
  localparam logic [3:0] A_END = 4'd0;
  localparam logic [3:0] A_WRITE = 4'd1;
  localparam logic [3:0] A_READ = 4'd2;
  localparam logic [3:0] A_AXI_RESET = 4'd3;
  localparam logic [3:0] A_WAIT = 4'd4;
  localparam logic [3:0] A_POLL = 4'd5;
  localparam logic [3:0] A_BARRIER = 4'd6;
  localparam logic [3:0] A_WRITE_READ = 4'd8;
  localparam logic [3:0] A_HEADER = 4'd9;

  // Read checks
  localparam logic [3:0] READ_EXACT = 4'd0;
  localparam logic [3:0] READ_LOST_COUNT = 4'd1;
  localparam logic [3:0] READ_TIME = 4'd2;
  localparam logic [3:0] READ_EITHER = 4'd3;
  localparam logic [3:0] READ_AFTER_WRITE = 4'd4;
  localparam int RESET_MARGIN = 5;

  // AXI sequencer states
  typedef enum int {
    S_FETCH,
    S_WAIT,
    S_AXI_RESET,
    S_ISSUE,
    S_RESPONSE,
    S_DRAIN,
    S_BARRIER,
    S_DONE
  } axi_state_t;

  // Clocks and resets
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  // Ports
  logic [7:0] desc_valid = '0;
  logic [767:0] desc_data = '0;
  logic [31:0] tm_fill = '0;
  wire [7:0] tm_result_valid;
  wire [511:0] tm_result;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [19:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [19:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;

  policy_mapper dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .tm_result_valid(tm_result_valid),
    .tm_result(tm_result),
    .tm_fill(tm_fill),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [191:0] desc_mem [DESC_DEPTH];
  logic [159:0] axi_mem [AXI_DEPTH];
  string test_name = "";

  // Run state
  int drive = 0;
  int phase_cycle = 0;
  int error_count = 0;
  string first_error = "";
  string phase_name = "start";
  logic checking = 1'b0;
  logic finished = 1'b0;
  int progress_cycle = 0;
  int result_count = 0;
  int lost_count = 0;
  int max_latency = 0;
  logic [3:0] rst_history = '0;
  int time_estimate = 0;
  int bench_lost [PIPES];

  // Descriptor stream
  int desc_pointer = 1;
  int desc_idle = 0;
  int reset_left = 0;
  logic desc_at_barrier = 1'b0;
  logic desc_done = 1'b0;
  logic barrier_drain = 1'b0;

  // Results in flight
  int queue_index [PIPES][QUEUE];
  int queue_drive [PIPES][QUEUE];
  int queue_slot [PIPES][QUEUE];
  int queue_head [PIPES];
  int queue_count [PIPES];
  logic [3:0] fill_value [PIPES][16];
  logic fill_set [PIPES][16];
  logic [15:0] fill_noise = 16'hACE1;

  // Groups of results around a configuration operation
  logic group_defined [GROUPS];
  logic group_checked [GROUPS];
  int group_min [GROUPS];
  int group_max [GROUPS];
  int group_spacing [GROUPS];
  int group_first [GROUPS];
  int group_last [GROUPS];
  int group_pipe [GROUPS];
  int group_lost [GROUPS];
  int group_last_lost [GROUPS];
  logic group_switched [GROUPS];
  int group_old_slot [GROUPS];
  int group_new_slot [GROUPS];

  // Throughput window
  int window_start = -1;
  int window_end = -1;
  int window_results = 0;

  // AXI sequencer
  axi_state_t axi_state = S_FETCH;
  int axi_pointer = 1;
  int wait_target = 0;
  int axi_reset_left = 0;
  int orphan_group = 0;
  int first_after_reset = -1;
  logic aresetn_previous = 1'b0;
  logic axi_at_barrier = 1'b0;
  logic axi_done = 1'b0;
  logic need_aw = 1'b0;
  logic need_w = 1'b0;
  logic need_ar = 1'b0;
  logic aw_done = 1'b0;
  logic w_done = 1'b0;
  logic ar_done = 1'b0;
  int data_delay = 0;
  int aw_drive = 0;
  int w_drive = 0;
  int ar_drive = 0;
  logic nowait = 1'b0;
  logic behind_write = 1'b0;
  logic behind_read = 1'b0;
  logic polling = 1'b0;
  int poll_count = 0;
  logic [19:0] write_address = '0;
  logic [31:0] write_data = '0;

  // Expected responses
  logic b_pending = 1'b0;
  int b_reset_drive = -1;
  logic [1:0] last_write_response = '0;
  logic [3:0] b_allowed = '0;
  int b_hold = 0;
  logic b_seen = 1'b0;
  logic [1:0] b_payload = '0;
  logic r_pending = 1'b0;
  int r_reset_drive = -1;
  logic [3:0] r_allowed = '0;
  logic [3:0] r_mode = '0;
  logic [19:0] r_address = '0;
  logic [31:0] r_expect = '0;
  logic [31:0] r_mask = '0;
  logic [31:0] r_alternative = '0;
  int r_hold = 0;
  logic r_seen = 1'b0;
  logic [33:0] r_payload = '0;

  // Report a failure
  function automatic void error(string reason);
    error_count++;
    if (error_count == 1) begin
      first_error = reason;
    end
    if (error_count <= REPORT_LIMIT) begin
      $display("[%0d] ERROR in phase %s: %s", drive, phase_name, reason);
    end
  endfunction

  // Print the figures and the verdict
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      for (int group = 0; group < GROUPS; group++) begin
        check_group(group);
      end
    end
    if (window_end > window_start && window_start >= 0) begin
      $display("FIGURE results_per_cycle %0.3f", real'(window_results) / real'(window_end - window_start));
    end
    if (result_count > 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    $display("FIGURE cycles %0d", drive);
    $display("%0d results checked, %0d errors", result_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  task automatic stop_now(string reason);
    error(reason);
    finish_run();
  endtask

  // Unpack a phase name
  function automatic string text(logic [159:0] packed_name);
    string name = "";
    for (int position = 19; position >= 0; position--) begin
      logic [7:0] character = packed_name[8 * position +: 8];
      if (character != 8'd0) begin
        name = $sformatf("%s%c", name, character);
      end
    end
    return name;
  endfunction

  // Name the fields that differ
  function automatic string describe(logic [63:0] expected, logic [63:0] seen);
    string names [15] = '{"acl_action", "qos_action", "vlan", "client", "policer", "ssid", "role", "color",
                          "drop", "lost", "client_hit", "acl_hit", "qos_hit", "policed", "fill_drop"};
    int lows [15] = '{0, 8, 16, 28, 36, 43, 48, 52, 54, 55, 56, 57, 58, 59, 60};
    int widths [15] = '{8, 8, 12, 8, 7, 5, 4, 2, 1, 1, 1, 1, 1, 1, 1};
    string list = "";
    for (int field = 0; field < 15; field++) begin
      logic [63:0] mask = (64'd1 << widths[field]) - 64'd1;
      logic [63:0] want = (expected >> lows[field]) & mask;
      logic [63:0] got = (seen >> lows[field]) & mask;
      if (want != got) begin
        list = {list, $sformatf(" %s %0h/%0h", names[field], want, got)};
      end
    end
    if (expected[63:61] != seen[63:61]) begin
      list = {list, $sformatf(" spare %0h/%0h", expected[63:61], seen[63:61])};
    end
    return list;
  endfunction

  // Build the lost result
  function automatic logic [63:0] lost_result(logic [95:0] descriptor);
    logic [63:0] result = '0;
    result[27:16] = descriptor[24:13];
    result[35:28] = descriptor[12:5];
    result[47:43] = descriptor[4:0];
    result[54] = 1'b1;
    result[55] = 1'b1;
    return result;
  endfunction

  // Check a group
  task automatic check_group(int group);
    if (!group_defined[group] || group_checked[group]) begin
      return;
    end
    group_checked[group] = 1'b1;
    if (group == orphan_group && first_after_reset >= 0 && group_lost[group] > 0
        && group_last_lost[group] >= first_after_reset) begin
      error($sformatf("access taken at slot %0d after the AXI reset, before the orphaned operation of slot %0d",
                      first_after_reset, group_last_lost[group]));
    end
    if (group_lost[group] < group_min[group]) begin
      error($sformatf("group %0d on pipe %0d: %0d lost results, at least %0d expected", group,
                      group_pipe[group], group_lost[group], group_min[group]));
    end

    // Require one switch slot for the whole group
    // A group can hold several pipes, whose results are checked pipe by pipe
    // within a cycle, so a late switch on a low pipe shows only here.
    if (group_old_slot[group] >= group_new_slot[group]) begin
      error($sformatf("group %0d: old state at slot %0d, new state already at slot %0d", group,
                      group_old_slot[group], group_new_slot[group]));
    end
  endtask

  task automatic check_in_group(int pipe, int index, int slot, logic [63:0] seen);
    logic [191:0] record = desc_mem[index];
    int group = int'(record[175:164]);
    logic [63:0] expected = record[159:96];
    logic [63:0] alternative = record[177] ? desc_mem[index + 1][63:0] : expected;
    logic [63:0] lost = lost_result(record[95:0]);
    string where = $sformatf("pipe %0d slot %0d group %0d", pipe, slot, group);
    if (!group_defined[group]) begin
      error($sformatf("%s: group not defined", where));
      return;
    end
    if (seen == lost) begin
      if (group_lost[group] >= group_max[group]) begin
        error($sformatf("%s: lost result beyond the %0d allowed", where, group_max[group]));
      end else if (slot < group_first[group] || slot > group_last[group]) begin
        error($sformatf("%s: lost result outside slots %0d to %0d", where, group_first[group],
                        group_last[group]));
      end else if (group_lost[group] > 0 && slot - group_last_lost[group] < group_spacing[group]) begin
        error($sformatf("%s: lost results %0d slots apart", where, slot - group_last_lost[group]));
      end else if (group_switched[group] && group_max[group] == 1) begin
        error($sformatf("%s: lost result after the new state was seen", where));
      end
      group_lost[group]++;
      group_last_lost[group] = slot;
      if (group_max[group] == 1) begin
        group_switched[group] = 1'b1;
      end
      bench_lost[pipe]++;
      lost_count++;
      return;
    end
    if (expected != alternative) begin
      if (seen == expected && slot > group_old_slot[group]) begin
        group_old_slot[group] = slot;
      end
      if (seen == alternative && slot < group_new_slot[group]) begin
        group_new_slot[group] = slot;
      end
    end
    if (!group_switched[group]) begin
      if (seen == expected) begin
        if (expected != alternative && slot > group_last[group]) begin
          error($sformatf("%s: old state after the last landing slot %0d", where, group_last[group]));
        end
        return;
      end
      if (seen == alternative) begin
        if (slot <= group_first[group]) begin
          error($sformatf("%s: new state before the first landing slot %0d", where, group_first[group]));
        end
        group_switched[group] = 1'b1;
        return;
      end
    end else if (seen == alternative) begin
      return;
    end
    error($sformatf("%s: result %016h, expected %016h%s%s", where, seen, group_switched[group] ? alternative :
                    expected, expected != alternative ? $sformatf(" or %016h", alternative) : "",
                    describe(group_switched[group] ? alternative : expected, seen)));
  endtask

  // Check the results
  task automatic check_results();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic valid = tm_result_valid[pipe];
      logic [63:0] seen = tm_result[64 * pipe +: 64];
      if (!checking) begin
        continue;
      end
      if (queue_count[pipe] == 0) begin
        if (valid) begin
          error($sformatf("pipe %0d: result %016h with no descriptor in flight", pipe, seen));
        end
        continue;
      end
      begin
        int head = queue_head[pipe];
        int index = queue_index[pipe][head];
        int age = drive - queue_drive[pipe][head];
        if (!valid && age <= LATENCY_LIMIT) begin
          continue;
        end
        queue_head[pipe] = (head + 1) % QUEUE;
        queue_count[pipe]--;
        if (!valid) begin
          error($sformatf("pipe %0d: no result for the descriptor of cycle %0d (slot %0d)", pipe,
                          queue_drive[pipe][head], queue_slot[pipe][head]));
          continue;
        end
        result_count++;
        if (age > max_latency) begin
          max_latency = age;
        end
        if (age != LATENCY) begin
          error($sformatf("pipe %0d: result after %0d cycles", pipe, age));
        end
        if (queue_drive[pipe][head] >= window_start && window_start >= 0
            && (window_end < 0 || queue_drive[pipe][head] < window_end)) begin
          window_results++;
        end
        if (desc_mem[index][175:164] != 12'd0) begin
          check_in_group(pipe, index, queue_slot[pipe][head], seen);
        end else if (seen != desc_mem[index][159:96]) begin
          error($sformatf("pipe %0d slot %0d: result %016h, expected %016h%s (descriptor %024h)", pipe,
                          queue_slot[pipe][head], seen, desc_mem[index][159:96],
                          describe(desc_mem[index][159:96], seen), desc_mem[index][95:0]));
        end
      end
    end
  endtask

  // Present a descriptor
  task automatic present(int index);
    logic [191:0] record = desc_mem[index];
    int pipe = int'(record[187:185]);
    int fill_slot = (drive + FILL_LEAD) % 16;
    if (record[177] && desc_mem[index + 1][191:188] != D_ALT) begin
      stop_now($sformatf("descriptor record %0d has no alternative result after it", index));
      return;
    end
    desc_valid[pipe] = 1'b1;
    desc_data[96 * pipe +: 96] = record[95:0];
    fill_value[pipe][fill_slot] = record[183:180];
    fill_set[pipe][fill_slot] = 1'b1;
    if (record[176]) begin
      return;
    end
    if (queue_count[pipe] == QUEUE) begin
      stop_now($sformatf("pipe %0d: more than %0d results in flight", pipe, QUEUE));
      return;
    end
    begin
      int tail = (queue_head[pipe] + queue_count[pipe]) % QUEUE;
      queue_index[pipe][tail] = index;
      queue_drive[pipe][tail] = drive;
      queue_slot[pipe][tail] = phase_cycle;
      queue_count[pipe]++;
    end
  endtask

  // Define a group
  task automatic define_group(logic [191:0] record);
    int group = int'(record[11:0]);
    group_defined[group] = 1'b1;
    group_checked[group] = 1'b0;
    group_min[group] = int'(record[27:16]);
    group_max[group] = int'(record[43:32]);
    group_spacing[group] = int'(record[59:48]);
    group_first[group] = int'(record[91:64]);
    group_last[group] = int'(record[123:96]);
    group_pipe[group] = int'(record[130:128]);
    group_lost[group] = 0;
    group_last_lost[group] = 0;
    group_switched[group] = 1'b0;
    group_old_slot[group] = -1;
    group_new_slot[group] = 1 << 30;
  endtask

  // Mark the steady window
  task automatic mark(int marker);
    if (marker == 1) begin
      window_start = drive;
      $display("FIGURE window_start_ns %0.3f", $realtime);
    end else if (marker == 2) begin
      window_end = drive;
      $display("FIGURE window_end_ns %0.3f", $realtime);
    end
  endtask

  // Play the descriptor stream
  task automatic advance_descriptors();
    desc_valid = '0;
    if (desc_at_barrier || desc_done || finished) begin
      return;
    end
    if (desc_idle > 0) begin
      desc_idle--;
      return;
    end
    forever begin
      logic [191:0] record = desc_mem[desc_pointer];
      case (record[191:188])
        D_DESC: begin
          present(desc_pointer);
          desc_pointer += record[177] ? 2 : 1;
          if (record[184]) begin
            return;
          end
        end
        D_IDLE: begin
          desc_idle = int'(record[31:0]) - 1;
          desc_pointer++;
          return;
        end
        D_RESET: begin
          reset_left = int'(record[31:0]);
          desc_pointer++;
        end
        D_MARK: begin
          mark(int'(record[3:0]));
          desc_pointer++;
        end
        D_GROUP: begin
          define_group(record);
          desc_pointer++;
        end
        D_BARRIER: begin
          desc_at_barrier = 1'b1;
          barrier_drain = record[176];
          return;
        end
        D_END: begin
          desc_done = 1'b1;
          return;
        end
        default: begin
          stop_now($sformatf("descriptor record %0d has kind %0d", desc_pointer, record[191:188]));
          return;
        end
      endcase
    end
  endtask

  // Drive rst_n and tm_fill
  task automatic drive_resets_and_fill();
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    rst_history = {rst_history[2:0], rst_n};

    // Follow a core reset
    // It clears LOST_COUNT and time_now, and the access it meets must fail.
    if (!rst_n) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench_lost[pipe] = 0;
      end
      if (b_pending && (aw_done || w_done) && b_reset_drive < 0) begin
        b_reset_drive = drive;
      end
      if (r_pending && ar_done && r_reset_drive < 0) begin
        r_reset_drive = drive;
      end
    end
    if (!rst_history[1]) begin
      time_estimate = 0;
    end else begin
      time_estimate = (time_estimate + 1) % TIME_MODULUS;
    end

    // Drive the fill levels
    fill_noise = {fill_noise[14:0], fill_noise[15] ^ fill_noise[13] ^ fill_noise[12] ^ fill_noise[10]};
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      int slot = drive % 16;
      if (fill_set[pipe][slot]) begin
        tm_fill[4 * pipe +: 4] = fill_value[pipe][slot];
        fill_set[pipe][slot] = 1'b0;
      end else begin
        tm_fill[4 * pipe +: 4] = fill_noise[pipe +: 4];
      end
    end
  endtask

  // Check for results in flight
  function automatic logic results_drained();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (queue_count[pipe] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Release a barrier
  task automatic try_release(logic axi_point);
    if (!desc_at_barrier || !axi_at_barrier || !axi_point || reset_left != 0) begin
      return;
    end
    if (barrier_drain && (!results_drained() || b_pending || r_pending)) begin
      return;
    end
    for (int group = 0; group < GROUPS; group++) begin
      check_group(group);
    end
    phase_name = text(desc_mem[desc_pointer][159:0]);
    $display("[%0d] phase %s (%0d results checked, %0d lost)", drive, phase_name, result_count, lost_count);
    desc_pointer++;
    axi_pointer++;
    desc_at_barrier = 1'b0;
    axi_at_barrier = 1'b0;
    axi_state = S_FETCH;
    phase_cycle = 0;
    progress_cycle = drive;
  endtask

  // Drop every request
  task automatic drop_channels();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    need_aw = 1'b0;
    need_w = 1'b0;
    need_ar = 1'b0;
  endtask

  // Start an access
  task automatic start_read(logic [159:0] record, logic poll);
    need_ar = 1'b1;
    ar_done = 1'b0;
    s_axi_araddr = record[135:116];
    r_pending = 1'b1;
    r_address = record[135:116];
    r_allowed = poll ? 4'b0001 : record[151:148];
    r_mode = poll ? READ_EXACT : record[155:152];
    r_mask = record[95:64];
    r_alternative = record[63:32];
    r_expect = record[31:0];
    r_hold = poll ? 0 : int'(record[143:140]);
    r_seen = 1'b0;
    r_reset_drive = -1;
    polling = poll;
  endtask

  task automatic start_write(logic [159:0] record);
    need_aw = 1'b1;
    need_w = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    s_axi_awaddr = record[135:116];
    s_axi_wdata = record[31:0];
    s_axi_wstrb = record[155:152];
    write_address = record[135:116];
    write_data = record[31:0];
    data_delay = int'(record[139:136]);
    b_pending = 1'b1;
    b_allowed = record[151:148];
    b_hold = int'(record[143:140]);
    b_seen = 1'b0;
    b_reset_drive = -1;
  endtask

  // Fetch AXI records
  task automatic fetch();
    forever begin
      logic [159:0] record = axi_mem[axi_pointer];
      case (record[159:156])
        A_WAIT: begin
          wait_target = int'(record[31:0]);
          if (phase_cycle > wait_target + 1) begin
            error($sformatf("AXI access due at slot %0d starts at slot %0d", wait_target, phase_cycle));
          end
          axi_pointer++;
          if (phase_cycle < wait_target) begin
            axi_state = S_WAIT;
            return;
          end
        end
        A_AXI_RESET: begin
          axi_reset_left = int'(record[31:0]);
          orphan_group = int'(record[43:32]);
          first_after_reset = -1;
          axi_pointer++;
          axi_state = S_AXI_RESET;
          return;
        end
        A_BARRIER, A_END, A_WRITE, A_READ, A_POLL, A_WRITE_READ: begin
          logic read_only = record[159:156] == A_READ || record[159:156] == A_POLL;
          logic write_only = record[159:156] == A_WRITE;

          // Let a read wait on its channel while a write is answered
          if ((b_pending && !read_only) || (r_pending && !write_only)) begin
            axi_state = S_DRAIN;
            return;
          end
          behind_write = read_only && b_pending;
          behind_read = write_only && r_pending;
          nowait = 1'b0;
          polling = 1'b0;
          case (record[159:156])
            A_BARRIER: begin
              axi_at_barrier = 1'b1;
              axi_state = S_BARRIER;
              return;
            end
            A_END: begin
              axi_done = 1'b1;
              axi_state = S_DONE;
              return;
            end
            A_WRITE: begin
              start_write(record);
              nowait = record[144];
              axi_pointer++;
            end
            A_READ: begin
              start_read(record, 1'b0);
              nowait = record[144];
              axi_pointer++;
            end
            A_POLL: begin
              start_read(record, 1'b1);
              poll_count = 0;
              axi_pointer++;
            end
            default: begin
              start_write(record);
              start_read(axi_mem[axi_pointer + 1], 1'b0);
              axi_pointer += 2;
            end
          endcase
          axi_state = S_ISSUE;
          return;
        end
        default: begin
          stop_now($sformatf("AXI record %0d has kind %0d", axi_pointer, record[159:156]));
          return;
        end
      endcase
    end
  endtask

  // Drive the AXI channels
  task automatic axi_drive();
    aresetn_previous = s_axi_aresetn;
    if (axi_state == S_AXI_RESET) begin
      if (axi_reset_left > 0) begin
        s_axi_aresetn = 1'b0;
        axi_reset_left--;
        drop_channels();
        b_pending = 1'b0;
        r_pending = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      s_axi_aresetn = 1'b1;
      axi_state = S_FETCH;
    end
    case (axi_state)
      S_FETCH: fetch();
      S_WAIT: begin
        if (phase_cycle >= wait_target) begin
          fetch();
        end
      end
      S_DRAIN: begin
        fetch();
      end
      S_ISSUE: begin
        if ((!need_aw || aw_done) && (!need_w || w_done) && (!need_ar || ar_done)) begin
          need_aw = 1'b0;
          need_w = 1'b0;
          need_ar = 1'b0;
          axi_state = nowait ? S_FETCH : S_RESPONSE;
          if (nowait) begin
            fetch();
          end
        end
      end
      S_RESPONSE: begin
        if (!b_pending && !r_pending) begin
          if (polling) begin
            poll_count++;
            if (poll_count > POLL_LIMIT) begin
              stop_now($sformatf("poll of %05h never matched", r_address));
              return;
            end
            start_read(axi_mem[axi_pointer - 1], 1'b1);
            axi_state = S_ISSUE;
          end else begin
            fetch();
          end
        end
      end
      default: begin
      end
    endcase
    if (axi_state == S_AXI_RESET) begin
      s_axi_aresetn = 1'b0;
      axi_reset_left--;
      drop_channels();
      b_pending = 1'b0;
      r_pending = 1'b0;
    end

    // Set valids and ready
    s_axi_awvalid = need_aw && !aw_done;
    if (need_w && !w_done && data_delay > 0) begin
      data_delay--;
      s_axi_wvalid = 1'b0;
    end else begin
      s_axi_wvalid = need_w && !w_done;
    end
    s_axi_arvalid = need_ar && !ar_done;
    s_axi_bready = s_axi_aresetn && !(b_pending && b_hold > 0);
    s_axi_rready = s_axi_aresetn && !(r_pending && r_hold > 0);
  endtask

  // Check read data
  task automatic check_read(logic [1:0] response, logic [31:0] data);
    int slice_number = int'(r_address[19:16]) - 1;
    if (!r_allowed[response]) begin
      error($sformatf("read of %05h: response %0d, allowed set %04b", r_address, response, r_allowed));
      return;
    end
    if (polling) begin
      if ((data & r_mask) == r_expect) begin
        polling = 1'b0;
      end
      return;
    end
    case (r_mode)
      READ_LOST_COUNT: begin
        int expected = bench_lost[slice_number] > 65535 ? 65535 : bench_lost[slice_number];
        if (data[15:0] != expected[15:0]) begin
          error($sformatf("LOST_COUNT of slice %0d reads %0d, %0d lost results seen", slice_number, data[15:0],
                          expected));
        end
      end
      READ_TIME: begin
        int difference = (int'(data[27:0]) - time_estimate + TIME_MODULUS) % TIME_MODULUS;
        if (difference > int'(r_mask) && difference < TIME_MODULUS - int'(r_mask)) begin
          error($sformatf("TIME_NOW reads %0d, about %0d expected", data[27:0], time_estimate));
        end
      end
      READ_AFTER_WRITE: begin
        logic [31:0] seen = data & r_mask;
        if (seen != r_expect && (last_write_response == 2'd0 || seen != (r_alternative & r_mask))) begin
          error($sformatf("read of %05h: %08h after a write answered %0d, expected %08h", r_address, data,
                          last_write_response, r_expect));
        end
      end
      READ_EITHER: begin
        logic early = ar_drive < aw_drive || ar_drive < w_drive;
        if ((data & r_mask) != r_expect && !(early && (data & r_mask) == (r_alternative & r_mask))) begin
          error($sformatf("read of %05h with a write: %08h, expected %08h", r_address, data, r_expect));
        end
      end
      default: begin
        if ((data & r_mask) != r_expect) begin
          error($sformatf("read of %05h: %08h, expected %08h under mask %08h", r_address, data, r_expect,
                          r_mask));
        end
      end
    endcase
  endtask

  // Sample the AXI channels
  task automatic axi_sample();
    logic aw_handshake = s_axi_awvalid && s_axi_awready;
    logic w_handshake = s_axi_wvalid && s_axi_wready;
    logic ar_handshake = s_axi_arvalid && s_axi_arready;
    logic b_handshake = s_axi_bvalid && s_axi_bready;
    logic r_handshake = s_axi_rvalid && s_axi_rready;
    logic write_outstanding = b_pending;
    logic read_outstanding = r_pending;

    // Check the slave in its own reset
    if (!aresetn_previous && checking) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        error("AXI slave output high during s_axi_aresetn");
      end
      return;
    end
    if (!s_axi_aresetn) begin
      return;
    end

    // Check readies during a core reset
    if (rst_history[3:1] == 3'b000 && checking && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      error("AXI ready high while the core is in reset");
    end

    // Check the responses
    if (s_axi_bvalid && checking) begin
      if (!b_pending) begin
        error($sformatf("write response %0d with no write outstanding", s_axi_bresp));
      end else if (!b_seen && b_reset_drive >= 0 && b_reset_drive <= drive - RESET_MARGIN
                   && s_axi_bresp != 2'd2) begin
        error($sformatf("write of %05h: response %0d after a core reset at cycle %0d", write_address,
                        s_axi_bresp, b_reset_drive));
      end else if (b_seen && s_axi_bresp != b_payload) begin
        error("BRESP changed while BVALID waited for BREADY");
      end
      b_seen = 1'b1;
      b_payload = s_axi_bresp;
      if (b_hold > 0) begin
        b_hold--;
      end
    end else if (b_seen && b_pending) begin
      error("BVALID fell before BREADY");
    end
    if (b_handshake && b_pending) begin
      if (!b_allowed[s_axi_bresp]) begin
        error($sformatf("write of %05h: response %0d, allowed set %04b", write_address, s_axi_bresp, b_allowed));
      end
      last_write_response = s_axi_bresp;
      b_pending = 1'b0;
      b_seen = 1'b0;
      progress_cycle = drive;
    end
    if (s_axi_rvalid && checking) begin
      if (!r_pending) begin
        error($sformatf("read data %08h with no read outstanding", s_axi_rdata));
      end else if (!r_seen && r_reset_drive >= 0 && r_reset_drive <= drive - RESET_MARGIN
                   && s_axi_rresp != 2'd2) begin
        error($sformatf("read of %05h: response %0d after a core reset at cycle %0d", r_address, s_axi_rresp,
                        r_reset_drive));
      end else if (r_seen && {s_axi_rresp, s_axi_rdata} != r_payload) begin
        error("RDATA or RRESP changed while RVALID waited for RREADY");
      end
      r_seen = 1'b1;
      r_payload = {s_axi_rresp, s_axi_rdata};
      if (r_hold > 0) begin
        r_hold--;
      end
    end else if (r_seen && r_pending) begin
      error("RVALID fell before RREADY");
    end
    if (r_handshake && r_pending) begin
      check_read(s_axi_rresp, s_axi_rdata);
      r_pending = 1'b0;
      r_seen = 1'b0;
      progress_cycle = drive;
    end

    // Check one access at a time
    if (ar_handshake && behind_write && write_outstanding) begin
      error($sformatf("read of %05h accepted while a write is outstanding", s_axi_araddr));
    end
    if (aw_handshake && behind_read && read_outstanding) begin
      error($sformatf("write of %05h accepted while a read is outstanding", s_axi_awaddr));
    end

    // Record the requests
    if (aw_handshake) begin
      aw_done = 1'b1;
      aw_drive = drive;
    end
    if (w_handshake) begin
      w_done = 1'b1;
      w_drive = drive;
    end
    if (ar_handshake) begin
      ar_done = 1'b1;
      ar_drive = drive;
    end

    // Note the first access after an AXI reset
    if ((aw_handshake || ar_handshake) && orphan_group != 0 && first_after_reset < 0
        && axi_state != S_AXI_RESET) begin
      first_after_reset = phase_cycle - 1;
    end

    // Note an access taken as the core enters reset
    if (rst_history[1:0] != 2'b11) begin
      if ((aw_handshake || w_handshake) && b_pending && b_reset_drive < 0) begin
        b_reset_drive = drive;
      end
      if (ar_handshake && r_pending && r_reset_drive < 0) begin
        r_reset_drive = drive;
      end
    end
    if ((aw_handshake || w_handshake) && aw_done && w_done && write_address == 20'h00000
        && s_axi_wstrb == 4'hF) begin
      time_estimate = int'(write_data[27:0]);
    end
  endtask

  // Generate the clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns, axi_clk period %0.3f ns", period_ns, 2.0 * period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
      if (clk) begin
        axi_clk = !axi_clk;
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #(real'(RUN_LIMIT) * 2.0 * period_ns);
    if (!finished) begin
      stop_now("watchdog: the run did not end");
    end
  end

  // Load the vectors
  task automatic load_vectors();
    string desc_file;
    string axi_file;
    if (!$value$plusargs("test=%s", test_name)) begin
      stop_now("no +test=<run> given");
      return;
    end
    desc_file = {"tests/cases/", test_name, "_desc.hex"};
    axi_file = {"tests/cases/", test_name, "_axi.hex"};
    foreach (desc_mem[index]) begin
      desc_mem[index] = '0;
    end
    foreach (axi_mem[index]) begin
      axi_mem[index] = '0;
    end
    $readmemh(desc_file, desc_mem);
    $readmemh(axi_file, axi_mem);

    // Check both files
    if (desc_mem[0][191:188] != D_HEADER || desc_mem[0][63:32] != MAGIC
        || desc_mem[int'(desc_mem[0][31:0]) - 1][191:188] != D_END) begin
      stop_now({"missing or bad ", desc_file});
      return;
    end
    if (axi_mem[0][159:156] != A_HEADER || axi_mem[0][63:32] != MAGIC
        || axi_mem[int'(axi_mem[0][31:0]) - 1][159:156] != A_END) begin
      stop_now({"missing or bad ", axi_file});
      return;
    end
    $display("run %s: %0d descriptor records, %0d AXI records", test_name, desc_mem[0][31:0],
             axi_mem[0][31:0]);
  endtask

  // Run the phases
  initial begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bench_lost[pipe] = 0;
      queue_head[pipe] = 0;
      queue_count[pipe] = 0;
      for (int slot = 0; slot < 16; slot++) begin
        fill_value[pipe][slot] = '0;
        fill_set[pipe][slot] = 1'b0;
      end
      for (int slot = 0; slot < QUEUE; slot++) begin
        queue_index[pipe][slot] = 0;
        queue_drive[pipe][slot] = 0;
        queue_slot[pipe][slot] = 0;
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_defined[group] = 1'b0;
      group_checked[group] = 1'b0;
      group_min[group] = 0;
      group_max[group] = 0;
      group_spacing[group] = 0;
      group_first[group] = 0;
      group_last[group] = 0;
      group_pipe[group] = 0;
      group_lost[group] = 0;
      group_last_lost[group] = 0;
      group_switched[group] = 1'b0;
      group_old_slot[group] = -1;
      group_new_slot[group] = 1 << 30;
    end
    load_vectors();
    $display("[0] phase reset");
    forever begin
      logic axi_point;
      @(negedge clk);
      if (finished) begin
        break;
      end
      axi_point = !axi_clk;

      // Reset, then play the streams
      if (drive < START_CYCLE) begin
        rst_n = drive >= RESET_CYCLES;
        rst_history = {rst_history[2:0], rst_n};
        checking = drive >= 6;
        if (axi_point) begin
          aresetn_previous = s_axi_aresetn;
          s_axi_aresetn = drive >= 8;
          s_axi_bready = s_axi_aresetn;
          s_axi_rready = s_axi_aresetn;
        end
        check_results();
        if (drive == START_CYCLE - 1) begin
          desc_at_barrier = 1'b1;
          axi_at_barrier = 1'b1;
          axi_pointer = 1;
          desc_pointer = 1;
        end
      end else begin
        check_results();
        try_release(axi_point);
        advance_descriptors();
        drive_resets_and_fill();
        if (axi_point) begin
          axi_drive();
        end
        phase_cycle++;
      end

      // Watch progress and the end
      if (desc_pointer > 0 && !desc_at_barrier && !desc_done) begin
        progress_cycle = drive;
      end
      if (drive - progress_cycle > STALL_LIMIT) begin
        stop_now($sformatf("no progress for %0d cycles", STALL_LIMIT));
      end
      if (error_count >= REPORT_LIMIT) begin
        finish_run();
      end
      if (desc_done && axi_done && results_drained() && !b_pending && !r_pending && !finished) begin
        finish_run();
      end
      drive++;
      if (axi_point && !finished) begin
        #(period_ns / 4.0);
        axi_sample();
      end
    end
  end

endmodule
