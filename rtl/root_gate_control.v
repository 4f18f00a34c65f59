// Root clock gates of the slices

module root_gate_control (
  input  wire       clk,
  input  wire       core_reset_n,
  input  wire       gate_reset,
  input  wire       scan_en,
  input  wire [7:0] t1_valid,
  input  wire [7:0] t2_valid,
  input  wire [7:0] request_outstanding,
  input  wire [7:0] slice_busy,
  input  wire       half_wrap_next,
  output wire [7:0] slice_clk
);

  genvar s;

  generate
    for (s = 0; s < 8; s = s + 1) begin : gate
      reg  [4:0] drain;
      reg        enable;
      wire       wake;

      // Collect the wake terms
      assign wake = !core_reset_n || t1_valid[s] || t2_valid[s] || request_outstanding[s] || slice_busy[s] || half_wrap_next;

      // Count the drain cycles
      always @(posedge clk) begin
        if (wake) begin
          drain <= 5'd16;
        end else if (drain != 5'd0) begin
          drain <= drain - 5'd1;
        end
      end

      // Register the gate enable
      always @(posedge clk) begin
        enable <= wake || (drain != 5'd0);
      end

      // Open the gate in the first cycle of the core reset
      // The reset term bypasses the enable register, so a slice sees every
      // edge of even a one-cycle reset. Taken from the pin instead, it was a
      // half-cycle path across the die. gate_reset is the reset register's
      // copy kept for the root gates (reset_control).
      clock_gate u_root_gate (
        .clk         (clk),
        .enable      (enable || gate_reset),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[s])
      );
    end
  endgenerate

endmodule
