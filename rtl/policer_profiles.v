// Policer profiles

module policer_profiles #(
  parameter integer POLICER_PROFILES = 26
) (
  input  wire        clk,
  input  wire        scan_en,

  // Configuration write and read
  input  wire        write_enable,
  input  wire [5:0]  write_profile,
  input  wire [1:0]  write_word,
  input  wire [17:0] write_data,
  input  wire [5:0]  read_profile,
  input  wire [1:0]  read_word,
  output reg  [17:0] read_data,

  // Select for the S4 register: {PBS, PIR, CBS, CIR}
  input  wire [5:0]  select_profile,
  output reg  [59:0] select_data
);

  localparam [1:0] WORD_CIR = 2'd0;
  localparam [1:0] WORD_CBS = 2'd1;
  localparam [1:0] WORD_PIR = 2'd2;
  localparam [1:0] WORD_PBS = 2'd3;

  wire [60 * POLICER_PROFILES - 1:0] profiles;

  genvar profile;
  generate
    for (profile = 0; profile < POLICER_PROFILES; profile = profile + 1) begin : entry
      wire        selected = write_enable && (write_profile == profile);
      wire        cir_clock;
      wire        cbs_clock;
      wire        pir_clock;
      wire        pbs_clock;
      reg  [11:0] cir;
      reg  [17:0] cbs;
      reg  [11:0] pir;
      reg  [17:0] pbs;

      clock_gate u_gate_cir (.clk(clk), .enable(selected && (write_word == WORD_CIR)), .test_enable(scan_en), .gated_clk(cir_clock));
      clock_gate u_gate_cbs (.clk(clk), .enable(selected && (write_word == WORD_CBS)), .test_enable(scan_en), .gated_clk(cbs_clock));
      clock_gate u_gate_pir (.clk(clk), .enable(selected && (write_word == WORD_PIR)), .test_enable(scan_en), .gated_clk(pir_clock));
      clock_gate u_gate_pbs (.clk(clk), .enable(selected && (write_word == WORD_PBS)), .test_enable(scan_en), .gated_clk(pbs_clock));

      always @(posedge cir_clock) begin
        cir <= write_data[11:0];
      end

      always @(posedge cbs_clock) begin
        cbs <= write_data;
      end

      always @(posedge pir_clock) begin
        pir <= write_data[11:0];
      end

      always @(posedge pbs_clock) begin
        pbs <= write_data;
      end

      assign profiles[60 * profile +: 60] = {pbs, pir, cbs, cir};
    end
  endgenerate

  // Select for the bucket path
  integer select_index;

  always @(*) begin
    select_data = 60'd0;
    for (select_index = 0; select_index < POLICER_PROFILES; select_index = select_index + 1) begin
      if (select_profile == select_index[5:0]) begin
        select_data = select_data | profiles[60 * select_index +: 60];
      end
    end
  end

  // Read one word
  reg [59:0] read_profile_data;
  integer read_index;

  always @(*) begin
    read_profile_data = 60'd0;
    for (read_index = 0; read_index < POLICER_PROFILES; read_index = read_index + 1) begin
      if (read_profile == read_index[5:0]) begin
        read_profile_data = read_profile_data | profiles[60 * read_index +: 60];
      end
    end
  end

  always @(*) begin
    case (read_word)
      WORD_CIR: read_data = {6'd0, read_profile_data[11:0]};
      WORD_CBS: read_data = read_profile_data[29:12];
      WORD_PIR: read_data = {6'd0, read_profile_data[41:30]};
      default:  read_data = read_profile_data[59:42];
    endcase
  end

endmodule
