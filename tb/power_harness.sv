// Power activity harness

`timescale 1ns/1ps

module power_harness;

  policy_mapper_tb bench ();

  // Keep the harness out of the dump
  // A tracing_off of a whole file would also drop every signal of the
  // instances declared in it, so the bench and the netlists stay traced.
  /*verilator tracing_off*/

  // Counting phases
  logic after_reset = 1'b0;
  logic in_window = 1'b0;
  real window_start_ns = -1.0;
  real window_end_ns = -1.0;

  // Count from the first clk edge with rst_n high
  always @(posedge bench.clk) begin
    if (bench.rst_n) begin
      after_reset <= 1'b1;
    end
  end

  // Dump the design over the bench's steady window
  // The dump runs on to the end of the run, since this simulator ignores
  // $dumpoff. power_vcd_cut.py cuts it at the window end printed here.
  initial begin
    string dump_file;
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      $display("POWER ERROR no +power_vcd=<file> given");
      $finish;
    end
    wait (bench.window_start >= 0);
    window_start_ns = $realtime;
    in_window = 1'b1;
    $display("POWER window_start_ns %0.3f", window_start_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    wait (bench.window_end >= 0);
    window_end_ns = $realtime;
    in_window = 1'b0;
    $display("POWER window_end_ns %0.3f", window_end_ns);
    $display("POWER window_cycles %0d", bench.window_end - bench.window_start);
    $display("POWER window_errors %0d", bench.error_count);
    $dumpflush;
  end

  // Count the selects of every macro
  bind fakeram_256x64 power_select_counter #(.KIND("client_table")) power_selects (
    .macro_clk (clk),
    .read      (ce_in),
    .write     (ce_in & we_in)
  );
  bind fakeram7_128x64 power_select_counter #(.KIND("tuple_bank")) power_selects (
    .macro_clk (clk),
    .read      (ce_in),
    .write     (ce_in & we_in)
  );
  bind fakeregfile_128x64 power_select_counter #(.KIND("bucket_array")) power_selects (
    .macro_clk (rclk),
    .read      (ren_in),
    .write     (wen_in)
  );

endmodule

// Select counter of one macro
// A select counts in every clk cycle in which it is high at the rising edge,
// whether or not the macro's own clock is running, and an access counts at
// each edge of the macro's clock with the select high.
module power_select_counter #(
  parameter string KIND = ""
) (
  input wire macro_clk,
  input wire read,
  input wire write
);

  wire select = read | write;
  int selects_after_reset = 0;
  int selects_in_window = 0;
  int accesses_after_reset = 0;
  int accesses_in_window = 0;

  // Count on the free-running clock
  always @(posedge power_harness.bench.clk) begin
    if (power_harness.after_reset && select) begin
      selects_after_reset <= selects_after_reset + 1;
    end
    if (power_harness.in_window && select) begin
      selects_in_window <= selects_in_window + 1;
    end
  end

  // Count on the macro's clock
  always @(posedge macro_clk) begin
    if (power_harness.after_reset && select) begin
      accesses_after_reset <= accesses_after_reset + 1;
    end
    if (power_harness.in_window && select) begin
      accesses_in_window <= accesses_in_window + 1;
    end
  end

  final begin
    $display("POWER select %m %s %0d %0d %0d %0d", KIND, selects_after_reset, selects_in_window,
             accesses_after_reset, accesses_in_window);
  end

endmodule
