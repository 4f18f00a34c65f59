// Tuple bank lookup

module tuple_lookup (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // S3 slot
  input  wire         s3_valid,
  input  wire [5:0]   s3_bank_enable,
  input  wire [41:0]  s3_bank_index,
  input  wire [281:0] s3_bank_tag,
  input  wire [7:0]   s3_default_action,
  input  wire [7:0]   s3_default_qos,
  input  wire [5:0]   s3_op_bank,
  input  wire         s3_op_write,
  input  wire         s3_op_clear,
  input  wire [6:0]   s3_op_index,
  input  wire [63:0]  table_write_data,
  input  wire         s4_valid,

  // Banks
  output wire [5:0]   bank_select,
  output wire [5:0]   bank_write,
  output wire [41:0]  bank_address,
  output wire [63:0]  bank_write_data,
  input  wire [383:0] bank_read_data,

  // S5 results
  output wire [5:0]   s5_hit,
  output wire [47:0]  s5_action,
  output wire [23:0]  s5_priority,
  output reg  [7:0]   s5_default_action,
  output reg  [7:0]   s5_default_qos,

  // Configuration read
  output wire         op_read_done,
  output wire [63:0]  op_read_data
);

  reg [5:0]   s4_bank_enable;
  reg [5:0]   s4_op_read;
  reg [281:0] s4_tag;
  reg [7:0]   s4_default_action;
  reg [7:0]   s4_default_qos;

  wire clk_s4;
  wire clk_s5;

  clock_gate u_gate_s4 (.clk(clk), .enable(s3_valid), .test_enable(scan_en), .gated_clk(clk_s4));
  clock_gate u_gate_s5 (.clk(clk), .enable(s4_valid), .test_enable(scan_en), .gated_clk(clk_s5));

  // Select the banks
  assign bank_select = s3_bank_enable | s3_op_bank;
  assign bank_write = s3_op_bank & {6{s3_op_write}};
  assign bank_write_data = s3_op_clear ? 64'd0 : table_write_data;

  genvar bank;
  generate
    for (bank = 0; bank < 6; bank = bank + 1) begin : lookup
      wire bank_clock_s4;
      wire bank_clock_s5;
      wire [59:0] entry = bank_read_data[64 * bank +: 60];
      reg  [7:0]  action;
      reg  [3:0]  entry_priority;
      reg         entry_hit;
      wire hit = s4_bank_enable[bank] & entry[59] & (entry[46:0] == s4_tag[47 * bank +: 47]);

      assign bank_address[7 * bank +: 7] = s3_op_bank[bank] ? s3_op_index : s3_bank_index[7 * bank +: 7];

      clock_gate u_gate_tag (
        .clk         (clk),
        .enable      (s3_bank_enable[bank]),
        .test_enable (scan_en),
        .gated_clk   (bank_clock_s4)
      );

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (s4_bank_enable[bank]),
        .test_enable (scan_en),
        .gated_clk   (bank_clock_s5)
      );

      // Hold the tag
      always @(posedge bank_clock_s4) begin
        s4_tag[47 * bank +: 47] <= s3_bank_tag[47 * bank +: 47];
      end

      // Compare the tag
      always @(posedge clk) begin
        entry_hit <= hit;
      end

      always @(posedge bank_clock_s5) begin
        action <= entry[54:47];
        entry_priority <= entry[58:55];
      end

      assign s5_hit[bank] = entry_hit;
      assign s5_action[8 * bank +: 8] = action;
      assign s5_priority[4 * bank +: 4] = entry_priority;
    end
  endgenerate

  // Load S4 flags
  always @(posedge clk) begin
    if (!rst_n) begin
      s4_bank_enable <= 6'd0;
      s4_op_read <= 6'd0;
    end else begin
      s4_bank_enable <= s3_bank_enable;
      s4_op_read <= s3_op_bank & {6{~s3_op_write}};
    end
  end

  // Carry the default actions
  always @(posedge clk_s4) begin
    s4_default_action <= s3_default_action;
    s4_default_qos <= s3_default_qos;
  end

  always @(posedge clk_s5) begin
    s5_default_action <= s4_default_action;
    s5_default_qos <= s4_default_qos;
  end

  // Return the operation's entry
  reg [63:0] selected_read_data;
  integer read_bank;

  always @(*) begin
    selected_read_data = 64'd0;
    for (read_bank = 0; read_bank < 6; read_bank = read_bank + 1) begin
      if (s4_op_read[read_bank]) begin
        selected_read_data = selected_read_data | bank_read_data[64 * read_bank +: 64];
      end
    end
  end

  assign op_read_done = |s4_op_read;
  assign op_read_data = selected_read_data;

endmodule
