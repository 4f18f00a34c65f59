// Configuration bridge

module config_bridge (
  input  wire         clk,
  input  wire         core_reset_n,
  input  wire         core_in_reset,
  input  wire         axi_reset_n,
  input  wire         scan_en,

  input  wire         request_toggle,
  input  wire         request_write,
  input  wire [19:0]  request_address,
  input  wire [31:0]  request_wdata,
  input  wire [3:0]   request_strobe,
  output reg          response_toggle,
  output reg          response_error,
  output reg  [31:0]  response_rdata,
  output wire         bridge_busy,

  input  wire [27:0]  time_now,
  output wire         time_load,
  output wire [27:0]  time_load_value,
  output reg  [4:0]   drop_threshold,

  output wire         profile_write,
  output wire [4:0]   profile_index,
  output wire [21:0]  profile_wdata,
  output wire         profile_load,
  input  wire [21:0]  profile_rdata,

  output reg  [7:0]   cfg_req_valid,
  output wire         cfg_req_write,
  output wire [11:0]  cfg_req_addr,
  output wire [31:0]  cfg_req_wdata,
  input  wire [7:0]   cfg_rsp_valid,
  input  wire [255:0] cfg_rsp_rdata,
  input  wire [7:0]   slice_busy,
  output reg  [7:0]   request_outstanding
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] DECODE = 3'd1;
  localparam [2:0] ISSUE = 3'd2;
  localparam [2:0] WAIT = 3'd3;
  localparam [2:0] READ = 3'd4;
  localparam [2:0] PROFILE = 3'd5;
  localparam [2:0] SETTLE = 3'd6;

  reg  [2:0]  state;
  reg         orphan;
  reg         command_write;
  reg  [19:2] command_address;
  reg         command_misaligned;
  reg         command_full_strobe;
  reg  [31:0] command_wdata;

  wire        take;
  wire        command_clk;
  wire [3:0]  region;
  wire [13:0] word_offset;
  wire        high_offset;
  wire        access_error;
  wire        top_region;
  wire        register_access;
  wire        slice_access;
  wire        slice_region;
  wire        broadcast;
  wire [7:0]  slice_select;
  wire [7:0]  slice_target;
  wire        select_time;
  wire        select_threshold;
  wire        select_status;
  wire        select_profile;
  wire        profile_read;
  wire        decode_now;
  wire        top_write;
  wire        threshold_write;
  wire        threshold_clk;
  wire [7:0]  slice_answer;
  reg  [7:0]  answer_select;
  wire        decode_answer;
  wire        profile_answer;
  wire        read_answer;
  wire        wait_answer;
  wire        respond;
  wire        track_request;
  wire        rdata_load;
  wire        rdata_clk;
  reg  [31:0] top_rdata;
  reg  [31:0] slice_rdata;
  integer     s;

  // Take a new request from the slave
  // The slave holds the toggle and payload for a whole axi_clk cycle at least,
  // so they are sampled here as ordinary timed paths.
  assign take = (state == IDLE) && (request_toggle != response_toggle) && !core_in_reset && axi_reset_n;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    command_write <= request_write;
    command_address <= request_address[19:2];
    command_misaligned <= |request_address[1:0];
    command_full_strobe <= &request_strobe;
    command_wdata <= request_wdata;
  end

  // Decode the region and offset
  assign region = command_address[19:16];
  assign word_offset = command_address[15:2];
  assign high_offset = |command_address[15:14];
  assign access_error = command_misaligned || (command_write && !command_full_strobe) || (!command_write && (region == 4'd15));
  assign top_region = (region == 4'd0);
  assign slice_region = (region >= 4'd1) && (region <= 4'd8);
  assign broadcast = (region == 4'd15) && command_write;
  assign slice_select = 8'd1 << (region[2:0] - 3'd1);
  assign slice_target = high_offset ? 8'd0 : broadcast ? 8'hFF : slice_region ? slice_select : 8'd0;
  assign slice_access = !access_error && (slice_target != 8'd0);

  assign register_access = top_region && !access_error;
  assign select_time = register_access && (word_offset == 14'd0);
  assign select_threshold = register_access && (word_offset == 14'd1);
  assign select_status = register_access && (word_offset == 14'd2);
  assign select_profile = register_access && (word_offset[13:5] == 9'd2);
  assign profile_read = select_profile && !command_write;

  // Sequence each access
  assign decode_now = (state == DECODE) && !core_in_reset;

  always @(posedge clk) begin
    if (core_in_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (slice_access) begin
            state <= ISSUE;
          end else if (select_profile) begin
            state <= PROFILE;
          end else begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (request_outstanding == 8'd0 && answer_select == 8'd0) begin
            state <= IDLE;
          end
        end
        PROFILE: begin
          state <= SETTLE;
        end
        SETTLE: begin
          if (command_write) begin
            state <= IDLE;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bridge_busy = (state != IDLE);

  // Write the top registers
  assign top_write = decode_now && command_write;
  assign time_load = top_write && select_time;
  assign time_load_value = command_wdata[27:0];
  assign threshold_write = top_write && select_threshold;
  assign profile_write = top_write && select_profile;
  assign profile_index = command_address[6:2];
  assign profile_wdata = {command_wdata[23:16], command_wdata[13:8], command_wdata[7:0]};

  // Wait for the SSID table
  // The table registers the access on its side and again in each row copy.
  // A write is answered from SETTLE, at the edge that writes all four copies,
  // and a read from READ, once row 3's entry is registered on the table's side.
  assign profile_load = decode_now && profile_read;

  // Drop threshold
  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_write || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always @(posedge threshold_clk) begin
    if (!core_reset_n) begin
      drop_threshold <= 5'd16;
    end else begin
      drop_threshold <= command_wdata[4:0];
    end
  end

  // Read the top registers
  always @(*) begin
    top_rdata = 32'd0;
    if (select_time) begin
      top_rdata = {4'd0, time_now};
    end else if (select_threshold) begin
      top_rdata = {27'd0, drop_threshold};
    end else if (select_status) begin
      top_rdata = {24'd0, slice_busy};
    end else if (select_profile) begin
      top_rdata = {8'd0, profile_rdata[21:14], 2'd0, profile_rdata[13:8], profile_rdata[7:0]};
    end
  end

  // Send requests to the slices
  // The outstanding flags open the root gates one edge before the request
  // pulse leaves, so a stopped slice sees the pulse at its next gated edge.
  assign slice_answer = cfg_rsp_valid & request_outstanding;

  always @(posedge clk) begin
    if (core_in_reset) begin
      request_outstanding <= 8'd0;
    end else if (decode_now && slice_access) begin
      request_outstanding <= slice_target;
    end else begin
      request_outstanding <= request_outstanding & ~slice_answer;
    end
  end

  // Pulse the request one edge later
  always @(posedge clk) begin
    if (core_in_reset) begin
      cfg_req_valid <= 8'd0;
    end else if (state == ISSUE) begin
      cfg_req_valid <= request_outstanding;
    end else begin
      cfg_req_valid <= 8'd0;
    end
  end

  assign cfg_req_write = command_write;
  assign cfg_req_addr = command_address[13:2];
  assign cfg_req_wdata = command_wdata;

  // Collect the slice read data one edge after the answer
  // The slices stand up to the die's width from the bridge, and their read
  // data needs more than one cycle to arrive. An answering slice holds
  // cfg_rsp_rdata from its response until its next response, which needs a
  // new request, and the bridge sends one only after answering the slave. So
  // the answer is registered here, and the response register takes the data
  // that the registered answer selects at the next edge: the constraints give
  // the path from the slices' response registers two cycles, and a checker
  // bound into the bridge judges every such load in the bench (specification,
  // section Configuration engine).
  always @(posedge clk) begin
    if (core_in_reset) begin
      answer_select <= 8'd0;
    end else begin
      answer_select <= slice_answer;
    end
  end

  always @(*) begin
    slice_rdata = 32'd0;
    for (s = 0; s < 8; s = s + 1) begin
      if (answer_select[s]) begin
        slice_rdata = slice_rdata | cfg_rsp_rdata[32*s +: 32];
      end
    end
  end

  // Answer the slave
  assign decode_answer = decode_now && !slice_access && !select_profile;
  assign profile_answer = (state == SETTLE) && command_write && !core_in_reset;
  assign read_answer = (state == READ) && !core_in_reset;
  assign wait_answer = (state == WAIT) && (request_outstanding == 8'd0) && (answer_select == 8'd0) && !core_in_reset;
  assign respond = decode_answer || profile_answer || read_answer || wait_answer;
  assign rdata_load = decode_answer || read_answer || (answer_select != 8'd0);

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (state == DECODE || state == READ) begin
      response_rdata <= top_rdata;
    end else begin
      response_rdata <= slice_rdata;
    end
  end

  always @(posedge clk) begin
    if (core_in_reset) begin
      response_error <= 1'b0;
    end else if (respond) begin
      response_error <= decode_answer && access_error;
    end
  end

  // Follow the request toggle while nothing may answer
  // In either reset, and for an access begun before an AXI reset, the
  // acknowledge toggle copies the request toggle, so no response reaches
  // the slave and nothing is pending when the reset ends.
  assign track_request = core_in_reset || !axi_reset_n || orphan;

  always @(posedge clk) begin
    if (track_request) begin
      response_toggle <= request_toggle;
    end else if (respond) begin
      response_toggle <= !response_toggle;
    end
  end

  // Mark an access begun before an AXI reset
  always @(posedge clk) begin
    if (core_in_reset || respond) begin
      orphan <= 1'b0;
    end else if (!axi_reset_n && bridge_busy) begin
      orphan <= 1'b1;
    end
  end

endmodule
