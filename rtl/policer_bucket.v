// Token bucket datapath

module policer_bucket (
  // Stage clocks, gated in the policer
  input  wire        clk_s5,
  input  wire        clk_s6,
  input  wire        clk_s7,
  input  wire        clk_h1,
  input  wire        clk_h2,

  // S4 profile and time, array read data
  input  wire [27:0] s4_now,
  input  wire [7:0]  s4_mantissa,
  input  wire [3:0]  s4_exponent,
  input  wire [17:0] s4_burst,
  input  wire [59:0] read_data,

  // S5 to S6 controls
  input  wire        s5_full,
  input  wire [4:0]  source_next,
  input  wire [27:0] charge_next,

  // S7 loop controls
  input  wire        charge_select,
  output wire        conform,
  output reg  [31:0] s7_tokens
);

  reg [35:0] s5_elapsed_scaled;
  reg        s5_elapsed_overflow;
  reg [31:0] s5_tokens;
  reg [7:0]  s5_mantissa;
  reg [22:0] s5_rate;
  reg [24:0] s5_rate_times_three;
  reg [17:0] s5_burst;

  reg        s6_use_loop;
  reg        s6_use_forward;
  reg        s6_use_stored;
  reg [31:0] s6_forward;
  reg [31:0] s6_stored;
  reg [17:0] s6_burst;
  reg [32:0] s6_burst_less_refill;
  reg [28:0] s6_charge_less_refill;
  reg [24:0] s6_refill;
  reg [32:0] s6_burst_less_charge;

  reg [31:0] h1_tokens;
  reg [31:0] h2_tokens;

  // Scale the elapsed time of the stored bucket
  wire [27:0] elapsed = s4_now - read_data[59:32];
  wire [35:0] elapsed_shifted = {8'd0, elapsed} << s4_exponent;

  // Detect scaled time beyond 36 bits
  // The check runs beside the shifter to keep the array read path short.
  // Elapsed bit 21 + j leaves the 36 bits when j + exponent >= 15.
  wire [6:0] overflow_mask;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : overflow_bit
      assign overflow_mask[bit_index] = ({1'b0, s4_exponent} + bit_index) >= 5'd15;
    end
  endgenerate

  wire elapsed_overflow = |(elapsed[27:21] & overflow_mask);

  // Precompute the rate and three times the rate
  wire [9:0]  mantissa_times_three = {2'd0, s4_mantissa} + {1'b0, s4_mantissa, 1'b0};
  wire [22:0] rate = {15'd0, s4_mantissa} << s4_exponent;
  wire [24:0] rate_times_three = {15'd0, mantissa_times_three} << s4_exponent;

  always @(posedge clk_s5) begin
    s5_elapsed_scaled <= elapsed_shifted;
    s5_elapsed_overflow <= elapsed_overflow;
    s5_tokens <= read_data[31:0];
    s5_mantissa <= s4_mantissa;
    s5_rate <= rate;
    s5_rate_times_three <= rate_times_three;
    s5_burst <= s4_burst;
  end

  // Refill the stored bucket
  // The sum saturates at 32 bits and is capped at the burst by the loop,
  // which compares the stored value with a refill of 0. This leaves one
  // carry chain in the stage. Time beyond 36 bits saturates the sum unless
  // the mantissa is 0.
  wire [44:0] stored_total = s5_elapsed_scaled * s5_mantissa + {13'd0, s5_tokens};
  wire        stored_overflow = (|stored_total[44:32]) | (s5_elapsed_overflow & (|s5_mantissa));
  wire [31:0] burst_tokens = {s5_burst, 14'd0};
  wire [31:0] stored = s5_full ? burst_tokens : (stored_overflow ? 32'hFFFFFFFF : stored_total[31:0]);

  // Select the refill of the distance
  wire [24:0] refill = ({25{source_next[0]}} & {2'd0, s5_rate})
                     | ({25{source_next[1]}} & {1'b0, s5_rate, 1'b0})
                     | ({25{source_next[2]}} & s5_rate_times_three)
                     | ({25{source_next[3]}} & {s5_rate, 2'd0});

  // Pick the source at distance 2 to 4
  // These sources are registers one cycle early, which takes a mux level out
  // of the loop.
  wire [31:0] forward = ({32{source_next[1]}} & s7_tokens)
                      | ({32{source_next[2]}} & h1_tokens)
                      | ({32{source_next[3]}} & h2_tokens);

  // Precompute the loop constants
  wire [32:0] burst_less_refill = {1'b0, burst_tokens} - {8'd0, refill};
  wire [28:0] charge_less_refill = {1'b0, charge_next} - {4'd0, refill};
  wire [32:0] burst_less_charge = {1'b0, burst_tokens} - {5'd0, charge_next};

  always @(posedge clk_s6) begin
    s6_use_loop <= source_next[0];
    s6_use_forward <= |source_next[3:1];
    s6_use_stored <= source_next[4];
    s6_forward <= forward;
    s6_stored <= stored;
    s6_burst <= s5_burst;
    s6_burst_less_refill <= burst_less_refill;
    s6_charge_less_refill <= charge_less_refill;
    s6_refill <= refill;
    s6_burst_less_charge <= burst_less_charge;
  end

  // Select the token source
  wire [31:0] source = ({32{s6_use_loop}} & s7_tokens)
                     | ({32{s6_use_forward}} & s6_forward)
                     | ({32{s6_use_stored}} & s6_stored);

  // Cap, conform and charge in parallel
  // The charge difference is exact whenever the cap is not reached, because
  // the refilled value then stays below the burst.
  wire        capped = s6_burst_less_refill[32] | (source >= s6_burst_less_refill[31:0]);
  wire [32:0] charge_difference = {1'b0, source} - {{4{s6_charge_less_refill[28]}}, s6_charge_less_refill};
  wire [31:0] refilled = source + {7'd0, s6_refill};

  assign conform = capped ? ~s6_burst_less_charge[32] : ~charge_difference[32];

  wire [31:0] capped_tokens = capped ? {s6_burst, 14'd0} : refilled;
  wire [31:0] charged_tokens = capped ? s6_burst_less_charge[31:0] : charge_difference[31:0];

  always @(posedge clk_s7) begin
    s7_tokens <= charge_select ? charged_tokens : capped_tokens;
  end

  // Hold the previous loop values
  always @(posedge clk_h1) begin
    h1_tokens <= s7_tokens;
  end

  always @(posedge clk_h2) begin
    h2_tokens <= h1_tokens;
  end

endmodule
