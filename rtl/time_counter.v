// Free-running time counter

module time_counter (
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire        load,
  input  wire [27:0] load_value,
  output reg  [27:0] time_now,
  output wire        half_wrap_next
);

  // Count, load or clear
  always @(posedge clk) begin
    if (!core_reset_n) begin
      time_now <= 28'd0;
    end else if (load) begin
      time_now <= load_value;
    end else begin
      time_now <= time_now + 28'd1;
    end
  end

  // Flag a half wrap in the next cycle
  // The root gates register this flag, so they are open in exactly the cycle
  // in which the slices see time_now[26:0] = 0, a loaded value included.
  assign half_wrap_next = !core_reset_n || (load ? (load_value[26:0] == 27'd0) : (&time_now[26:0]));

endmodule
