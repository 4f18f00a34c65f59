// Slice configuration engine

module slice_config #(
  parameter integer POLICER_PROFILES = 26
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Request and response
  input  wire         cfg_req_valid,
  input  wire         cfg_req_write,
  input  wire [11:0]  cfg_req_addr,
  input  wire [31:0]  cfg_req_wdata,
  output reg          cfg_rsp_valid,
  output reg  [31:0]  cfg_rsp_rdata,
  output reg          busy,

  // Slot decision against the S1 descriptor
  input  wire         s1_valid,
  input  wire [5:0]   s1_tuple_enable,
  output wire         slot_take,
  output wire         slot_lost,

  // Operation offered to the slot
  output wire         op_client,
  output wire [5:0]   op_bank,
  output wire         op_write,
  output wire         op_clear,
  output wire         op_setup,
  output wire [7:0]   op_index,
  output wire [5:0]   op_profile,
  output wire [63:0]  table_write_data,

  // Flop registers
  output wire [323:0] key_mask,
  output wire         profile_write_enable,
  output wire [5:0]   profile_write_index,
  output wire [1:0]   profile_write_word,
  output wire [17:0]  profile_write_data,
  output wire [5:0]   profile_read_index,
  output wire [1:0]   profile_read_word,
  input  wire [17:0]  profile_read_data,

  // Progress of operations in the pipeline
  input  wire         s2_lost,
  input  wire         client_write_done,
  input  wire         client_read_done,
  input  wire [63:0]  client_read_data,
  input  wire         bank_write_done,
  input  wire         bank_read_done,
  input  wire [63:0]  bank_read_data
);

  localparam [6:0] PROFILE_COUNT = POLICER_PROFILES[6:0];
  localparam [6:0] WAIT_LIMIT = 7'd64;
  localparam [3:0] PIPELINE_DEPTH = 4'd10;
  localparam [7:0] LAST_ENTRY = 8'd255;

  reg         request_valid;
  reg         request_write;
  reg  [11:0] request_address;
  reg  [31:0] request_data;
  reg  [31:0] staging_low;
  reg         op_pending;
  reg         clear_active;
  reg  [7:0]  clear_index;
  reg  [6:0]  wait_count;
  reg  [3:0]  drain_count;
  reg  [15:0] lost_count;

  // Capture the request
  wire clk_request;

  clock_gate u_gate_request (.clk(clk), .enable(cfg_req_valid), .test_enable(scan_en), .gated_clk(clk_request));

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  always @(posedge clk_request) begin
    request_write <= cfg_req_write;
    request_address <= cfg_req_addr;
    request_data <= cfg_req_wdata;
  end

  // Decode the word offset
  wire       is_status = request_address == 12'h000;
  wire       is_clear = request_address == 12'h001;
  wire       is_setup = request_address == 12'h002;
  wire       is_lost_count = request_address == 12'h003;
  wire       is_key_mask = (request_address[11:4] == 8'h01) && (request_address[3:1] < 3'd6);
  wire       is_profile = (request_address[11:8] == 4'h1) && ({1'b0, request_address[7:2]} < PROFILE_COUNT);
  wire       is_client = request_address[11:9] == 3'b001;
  wire [5:0] tuple_bank;

  assign tuple_bank[0] = request_address[11:8] == 4'h4;
  assign tuple_bank[1] = request_address[11:8] == 4'h5;
  assign tuple_bank[2] = request_address[11:8] == 4'h6;
  assign tuple_bank[3] = request_address[11:8] == 4'h7;
  assign tuple_bank[4] = request_address[11:8] == 4'h8;
  assign tuple_bank[5] = request_address[11:8] == 4'h9;

  wire is_table = is_client | (|tuple_bank);
  wire high_word = request_address[0];

  // Classify the request
  wire table_op = is_table & (~request_write | high_word);
  wire staging_write = is_table & request_write & ~high_word;
  wire setup_op = is_setup & request_write;
  wire clear_start = request_valid & is_clear & request_write;
  wire op_start = request_valid & (table_op | setup_op);
  wire immediate = request_valid & ~table_op & ~setup_op;
  wire register_write = request_valid & request_write;

  // Stage the low word
  wire clk_staging;

  clock_gate u_gate_staging (.clk(clk), .enable(register_write & staging_write), .test_enable(scan_en), .gated_clk(clk_staging));

  always @(posedge clk_staging) begin
    staging_low <= request_data;
  end

  assign table_write_data = {request_data, staging_low};

  // Store key masks
  genvar bank;
  generate
    for (bank = 0; bank < 6; bank = bank + 1) begin : mask
      wire        selected = register_write && is_key_mask && (request_address[3:1] == bank);
      wire        low_clock;
      wire        high_clock;
      reg  [31:0] low;
      reg  [21:0] high;

      clock_gate u_gate_low (.clk(clk), .enable(selected & ~high_word), .test_enable(scan_en), .gated_clk(low_clock));
      clock_gate u_gate_high (.clk(clk), .enable(selected & high_word), .test_enable(scan_en), .gated_clk(high_clock));

      always @(posedge low_clock) begin
        low <= request_data;
      end

      always @(posedge high_clock) begin
        high <= request_data[21:0];
      end

      assign key_mask[54 * bank +: 54] = {high, low};
    end
  endgenerate

  wire [53:0] selected_mask = key_mask[54 * request_address[3:1] +: 54];

  // Address profile words
  assign profile_write_enable = register_write & is_profile;
  assign profile_write_index = request_address[7:2];
  assign profile_write_word = request_address[1:0];
  assign profile_write_data = request_data[17:0];
  assign profile_read_index = request_address[7:2];
  assign profile_read_word = request_address[1:0];

  // Offer clear steps first
  // Table accesses wait for the clear. A pending operation is read from the
  // request registers, which hold until it is answered.
  wire [5:0] profile_requested = request_data[13:8];

  assign op_clear = clear_active;
  assign op_client = clear_active | is_client;
  assign op_bank = clear_active ? {6{~clear_index[7]}} : tuple_bank;
  assign op_write = clear_active | request_write;
  assign op_setup = ~clear_active & is_setup;
  assign op_index = clear_active ? clear_index
                  : is_client ? request_address[8:1]
                  : (|tuple_bank) ? {1'b0, request_address[7:1]}
                  : {1'b0, request_data[6:0]};
  assign op_profile = ({1'b0, profile_requested} < PROFILE_COUNT) ? profile_requested : 6'd0;

  // Decide the slot
  // The decision is made against the registered S1 descriptor, so that no
  // slice input reaches the engine's state. After 64 slots without a free
  // resource the operation takes the next slot, and the descriptor in it
  // loses its lookups.
  wire slot_request = clear_active | op_pending;
  wire op_uses_all = clear_active | is_client | is_setup;
  wire conflict = s1_valid & (op_uses_all | (|(s1_tuple_enable & tuple_bank)));
  wire forced = wait_count == WAIT_LIMIT;

  assign slot_take = slot_request & (~conflict | forced);
  assign slot_lost = slot_take & conflict;

  wire clear_step = slot_take & clear_active;
  wire op_taken = slot_take & ~clear_active;

  // Track pending work
  wire       op_pending_next = op_start | (op_pending & ~op_taken);
  wire       clear_active_next = clear_start | (clear_active & ~(clear_step & (clear_index == LAST_ENTRY)));
  wire [3:0] drain_count_next = slot_take ? PIPELINE_DEPTH : drain_count - {3'd0, |drain_count};

  always @(posedge clk) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
      clear_active <= 1'b0;
      wait_count <= 7'd0;
      drain_count <= 4'd0;
      busy <= 1'b0;
    end else begin
      op_pending <= op_pending_next;
      clear_active <= clear_active_next;
      wait_count <= (slot_request & ~slot_take) ? wait_count + 7'd1 : 7'd0;
      drain_count <= drain_count_next;
      busy <= op_pending_next | clear_active_next | (|drain_count_next);
    end
  end

  // Step the clear
  // Every clear request starts again from entry 0.
  always @(posedge clk) begin
    if (clear_start) begin
      clear_index <= 8'd0;
    end else if (clear_step) begin
      clear_index <= clear_index + 8'd1;
    end
  end

  // Count lost lookups
  always @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= 16'd0;
    end else if (s2_lost && (lost_count != 16'hFFFF)) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // Read flop registers
  reg [31:0] register_read_data;

  always @(*) begin
    register_read_data = 32'd0;
    if (is_status) begin
      register_read_data = {31'd0, clear_active};
    end else if (is_lost_count) begin
      register_read_data = {16'd0, lost_count};
    end else if (is_key_mask) begin
      register_read_data = high_word ? {10'd0, selected_mask[53:32]} : selected_mask[31:0];
    end else if (is_profile) begin
      register_read_data = {14'd0, profile_read_data};
    end
  end

  // Hold flop register answers two cycles
  // The read passes the profile and key mask multiplexers, whose select bits
  // fan out to every profile entry, so it is registered ahead of the response
  // multiplexer, and the register takes the read data on the second edge after
  // the request registers: the path from the request address to it is a
  // two-cycle path. The bridge waits for each response, so the request
  // registers hold until the read data is taken.
  reg        immediate_answer;
  reg        read_wait;
  reg        read_answer;
  reg [31:0] register_read_hold;
  wire       clk_read;

  clock_gate u_gate_read (.clk(clk), .enable(read_wait), .test_enable(scan_en), .gated_clk(clk_read));

  always @(posedge clk) begin
    if (!rst_n) begin
      immediate_answer <= 1'b0;
      read_wait <= 1'b0;
      read_answer <= 1'b0;
    end else begin
      immediate_answer <= immediate & request_write;
      read_wait <= immediate & ~request_write;
      read_answer <= read_wait;
    end
  end

  always @(posedge clk_read) begin
    register_read_hold <= register_read_data;
  end

  // Answer the request
  // Flop register writes answer one cycle after the request, their reads two
  // cycles after it, table accesses when performed.
  wire response = immediate_answer | read_answer | (op_taken & is_setup) | client_write_done | bank_write_done | client_read_done | bank_read_done;

  reg [31:0] response_data;

  always @(*) begin
    if (client_read_done) begin
      response_data = high_word ? client_read_data[63:32] : client_read_data[31:0];
    end else if (bank_read_done) begin
      response_data = high_word ? bank_read_data[63:32] : bank_read_data[31:0];
    end else if (read_answer) begin
      response_data = register_read_hold;
    end else begin
      response_data = 32'd0;
    end
  end

  wire clk_response;

  clock_gate u_gate_response (.clk(clk), .enable(response), .test_enable(scan_en), .gated_clk(clk_response));

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= response;
    end
  end

  always @(posedge clk_response) begin
    cfg_rsp_rdata <= response_data;
  end

endmodule
