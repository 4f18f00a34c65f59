// Policer bucket path

module policer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [27:0] time_now,

  // S3 slot
  input  wire        s3_policed,
  input  wire [6:0]  s3_policer,
  input  wire [13:0] s3_length,
  input  wire        s3_setup,
  input  wire [6:0]  s3_setup_policer,
  input  wire [5:0]  s3_setup_profile,

  // Profile select
  output wire [5:0]  profile_select,
  input  wire [59:0] profile_data,

  // ACL verdict of the S6 slot
  input  wire        s6_deny,

  // Bucket arrays
  output wire        array_read_enable,
  output wire [6:0]  array_read_address,
  input  wire [59:0] committed_read_data,
  input  wire [59:0] peak_read_data,
  output wire        array_write_enable,
  output wire [6:0]  array_write_address,
  output wire [59:0] committed_write_data,
  output wire [59:0] peak_write_data,

  // S7 result fields
  output reg         s7_metered,
  output reg  [1:0]  s7_color,
  output wire [6:0]  s7_result_policer
);

  localparam [1:0] COLOR_GREEN = 2'd0;
  localparam [1:0] COLOR_YELLOW = 2'd1;
  localparam [1:0] COLOR_RED = 2'd2;

  // Stage flags, on the slice clock
  reg        s4_policed;
  reg        s4_setup;
  reg        s5_policed;
  reg        s5_setup;
  reg        s6_policed;
  reg        s6_setup;
  reg        s7_policed;
  reg        s7_update;
  reg        h1_update;
  reg        h2_update;

  // Stage data
  reg [6:0]  s4_index;
  reg [13:0] s4_length;
  reg [59:0] s4_profile;
  reg [6:0]  s5_index;
  reg [13:0] s5_length;
  reg [27:0] s5_stamp;
  reg        s5_full;
  reg [3:0]  s5_match;
  reg [6:0]  s6_index;
  reg [27:0] s6_stamp;
  reg [6:0]  s7_index;
  reg [27:0] s7_stamp;
  reg [6:0]  h1_index;

  // Time, registered at the slice input
  reg [27:0] now;

  // Per-policer state
  wire [767:0] profile_table;
  reg [127:0] bucket_valid;
  reg [127:0] age_low;
  reg [127:0] age_high;

  wire s3_active = s3_policed | s3_setup;
  wire s4_active = s4_policed | s4_setup;
  wire s5_active = s5_policed | s5_setup;
  wire s6_active = s6_policed | s6_setup;
  wire s6_metered = s6_policed & ~s6_deny;
  wire s6_update = s6_metered | s6_setup;

  // Stage clock gates
  wire clk_s4;
  wire clk_s5;
  wire clk_s6;
  wire clk_s7;
  wire clk_h1;
  wire clk_h2;

  clock_gate u_gate_s4 (.clk(clk), .enable(s3_active), .test_enable(scan_en), .gated_clk(clk_s4));
  clock_gate u_gate_s5 (.clk(clk), .enable(s4_active), .test_enable(scan_en), .gated_clk(clk_s5));
  clock_gate u_gate_s6 (.clk(clk), .enable(s5_active), .test_enable(scan_en), .gated_clk(clk_s6));
  clock_gate u_gate_s7 (.clk(clk), .enable(s6_active), .test_enable(scan_en), .gated_clk(clk_s7));
  clock_gate u_gate_h1 (.clk(clk), .enable(s7_update), .test_enable(scan_en), .gated_clk(clk_h1));
  clock_gate u_gate_h2 (.clk(clk), .enable(h1_update), .test_enable(scan_en), .gated_clk(clk_h2));

  // Register the time
  // S4 takes its time stamp from this copy directly, without a register of
  // its own. It holds time_now of the previous cycle, the stamp that the
  // interface defines.
  always @(posedge clk) begin
    now <= time_now;
  end

  // Select the bucket index and profile
  // A set-up takes its new profile directly, because the table is written at
  // the same edge.
  wire [6:0] s3_index = s3_setup ? s3_setup_policer : s3_policer;

  assign profile_select = s3_setup ? s3_setup_profile : profile_table[6 * s3_policer +: 6];

  assign array_read_enable = s3_policed;
  assign array_read_address = s3_policer;

  // Write the profile index table on a set-up
  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : profile_entry
      wire entry_clock;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (s3_setup && (s3_setup_policer == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      reg [5:0] profile;

      always @(posedge entry_clock) begin
        profile <= s3_setup_profile;
      end

      assign profile_table[6 * entry +: 6] = profile;
    end
  endgenerate

  // Load S4
  always @(posedge clk) begin
    if (!rst_n) begin
      s4_policed <= 1'b0;
      s4_setup <= 1'b0;
    end else begin
      s4_policed <= s3_policed;
      s4_setup <= s3_setup;
    end
  end

  always @(posedge clk_s4) begin
    s4_index <= s3_index;
    s4_length <= s3_length;
    s4_profile <= profile_data;
  end

  // Read the bucket state and compare indexes
  // The ages step one cycle after the half wrap, so a step due at this edge
  // is added here.
  wire       age_step = ~|now[26:0];
  wire       s4_full = ~bucket_valid[s4_index] | age_high[s4_index] | (age_low[s4_index] & age_step);
  wire [3:0] s4_match;

  assign s4_match[0] = s4_index == s5_index;
  assign s4_match[1] = s4_index == s6_index;
  assign s4_match[2] = s4_index == s7_index;
  assign s4_match[3] = s4_index == h1_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      s5_policed <= 1'b0;
      s5_setup <= 1'b0;
    end else begin
      s5_policed <= s4_policed;
      s5_setup <= s4_setup;
    end
  end

  always @(posedge clk_s5) begin
    s5_index <= s4_index;
    s5_length <= s4_length;
    s5_stamp <= now;
    s5_full <= s4_full;
    s5_match <= s4_match;
  end

  // Find the newest writer at distance 1 to 4
  wire [3:0] writer_match = s5_match & {h2_update, h1_update, s7_update, s6_update};
  wire [4:0] source_next;

  assign source_next[0] = ~s5_setup & writer_match[0];
  assign source_next[1] = ~s5_setup & writer_match[1] & ~writer_match[0];
  assign source_next[2] = ~s5_setup & writer_match[2] & ~|writer_match[1:0];
  assign source_next[3] = ~s5_setup & writer_match[3] & ~|writer_match[2:0];
  assign source_next[4] = s5_setup | ~|writer_match;

  // Charge the frame length
  // A set-up charges nothing and leaves the loop with full, green buckets.
  wire [27:0] charge_next = s5_setup ? 28'd0 : {s5_length, 14'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      s6_policed <= 1'b0;
      s6_setup <= 1'b0;
    end else begin
      s6_policed <= s5_policed;
      s6_setup <= s5_setup;
    end
  end

  always @(posedge clk_s6) begin
    s6_index <= s5_index;
    s6_stamp <= s5_stamp;
  end

  // Run the committed and peak buckets
  wire committed_conform;
  wire peak_conform;
  wire red = ~peak_conform;
  wire green = peak_conform & committed_conform;
  wire [31:0] committed_tokens;
  wire [31:0] peak_tokens;

  policer_bucket u_committed (
    .clk_s5         (clk_s5),
    .clk_s6         (clk_s6),
    .clk_s7         (clk_s7),
    .clk_h1         (clk_h1),
    .clk_h2         (clk_h2),
    .s4_now         (now),
    .s4_mantissa    (s4_profile[7:0]),
    .s4_exponent    (s4_profile[11:8]),
    .s4_burst       (s4_profile[29:12]),
    .read_data      (committed_read_data),
    .s5_full        (s5_full | s5_setup),
    .source_next    (source_next),
    .charge_next    (charge_next),
    .charge_select  (green),
    .conform        (committed_conform),
    .s7_tokens      (committed_tokens)
  );

  policer_bucket u_peak (
    .clk_s5         (clk_s5),
    .clk_s6         (clk_s6),
    .clk_s7         (clk_s7),
    .clk_h1         (clk_h1),
    .clk_h2         (clk_h2),
    .s4_now         (now),
    .s4_mantissa    (s4_profile[37:30]),
    .s4_exponent    (s4_profile[41:38]),
    .s4_burst       (s4_profile[59:42]),
    .read_data      (peak_read_data),
    .s5_full        (s5_full | s5_setup),
    .source_next    (source_next),
    .charge_next    (charge_next),
    .charge_select  (~red),
    .conform        (peak_conform),
    .s7_tokens      (peak_tokens)
  );

  // Color the frame
  wire [1:0] color = red ? COLOR_RED : (green ? COLOR_GREEN : COLOR_YELLOW);

  always @(posedge clk) begin
    if (!rst_n) begin
      s7_policed <= 1'b0;
      s7_update <= 1'b0;
      s7_metered <= 1'b0;
      s7_color <= COLOR_GREEN;
    end else begin
      s7_policed <= s6_policed;
      s7_update <= s6_update;
      s7_metered <= s6_metered;
      s7_color <= s6_metered ? color : COLOR_GREEN;
    end
  end

  always @(posedge clk_s7) begin
    s7_index <= s6_index;
    s7_stamp <= s6_stamp;
  end

  assign s7_result_policer = s7_policed ? s7_index : 7'd0;

  // Write both arrays from the loop register
  assign array_write_enable = s7_update;
  assign array_write_address = s7_index;
  assign committed_write_data = {s7_stamp, committed_tokens};
  assign peak_write_data = {s7_stamp, peak_tokens};

  // Shift the holding flags
  always @(posedge clk) begin
    if (!rst_n) begin
      h1_update <= 1'b0;
      h2_update <= 1'b0;
    end else begin
      h1_update <= s7_update;
      h2_update <= h1_update;
    end
  end

  always @(posedge clk_h1) begin
    h1_index <= s7_index;
  end

  // Update bucket-valid bits and ages
  // The stamp is three cycles older than the registered time at the write.
  // A half wrap between the two is kept by writing age 1, because the age
  // must count the half wraps since the stamp.
  wire write_wrapped = now[27] ^ s7_stamp[27];

  integer policer_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      bucket_valid <= 128'd0;
      age_low <= 128'd0;
      age_high <= 128'd0;
    end else begin
      for (policer_index = 0; policer_index < 128; policer_index = policer_index + 1) begin
        if (s7_update && (s7_index == policer_index[6:0])) begin
          bucket_valid[policer_index] <= 1'b1;
          age_low[policer_index] <= write_wrapped;
          age_high[policer_index] <= 1'b0;
        end else if (age_step) begin
          age_low[policer_index] <= ~age_low[policer_index] & ~age_high[policer_index];
          age_high[policer_index] <= age_low[policer_index] | age_high[policer_index];
        end
      end
    end
  end

endmodule
