// Egress stage T3

module egress_stage (
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire        scan_en,
  input  wire [4:0]  drop_threshold,
  input  wire        result_valid,
  input  wire [63:0] result,
  input  wire [3:0]  tm_fill,
  output reg         tm_result_valid,
  output wire [63:0] tm_result
);

  reg  [60:0] t3_result;
  wire        yellow;
  wire        fill_drop;
  wire        t3_clk;

  // T3 valid
  always @(posedge clk) begin
    if (!core_reset_n) begin
      tm_result_valid <= 1'b0;
    end else begin
      tm_result_valid <= result_valid;
    end
  end

  // Mark yellow results for drop
  // tm_fill arrives late in the cycle, so it passes only this compare and
  // two gates before the T3 register.
  assign yellow = (result[53:52] == 2'd1);
  assign fill_drop = yellow && ({1'b0, tm_fill} >= drop_threshold);

  // T3 data
  clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  always @(posedge t3_clk) begin
    t3_result <= {fill_drop, result[59:55], result[54] || fill_drop, result[53:0]};
  end

  assign tm_result = {3'd0, t3_result};

endmodule
