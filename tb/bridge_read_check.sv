// Two-cycle collection check of the configuration bridge
//
// Bound into config_bridge. The response register takes the read data of the
// answering slices one edge after their answer, and the constraints give the
// path from the slices' response registers to it two cycles. That holds only
// if no answering slice's read data changed on the edge before the load:
// this checker notes which slices answered the current request and, at each
// edge where the response register takes slice data, compares each such
// slice's read data with its value one edge earlier, and counts the loads it
// judged.

module bridge_read_check (
  input wire         clk,
  input wire         core_in_reset,
  input wire         issuing,
  input wire         waiting,
  input wire         rdata_load,
  input wire [7:0]   slice_answer,
  input wire [255:0] cfg_rsp_rdata
);

  logic [255:0] rdata_before;
  logic         rdata_seen = 1'b0;
  logic [7:0]   answered = 8'd0;
  logic [7:0]   judged;
  int unsigned  loads_checked = 0;
  int unsigned  misses = 0;

  assign judged = answered | slice_answer;

  always @(posedge clk) begin
    if (!core_in_reset && waiting && rdata_load && judged != 8'd0) begin
      loads_checked <= loads_checked + 1;
      for (int s = 0; s < 8; s++) begin
        if (judged[s] && (!rdata_seen || cfg_rsp_rdata[32*s +: 32] !== rdata_before[32*s +: 32])) begin
          misses <= misses + 1;
          $display("BRIDGE READ MISS at %0t in %m: slice %0d read data %h, one edge earlier %h", $time, s,
                   cfg_rsp_rdata[32*s +: 32], rdata_before[32*s +: 32]);
        end
      end
    end
    if (core_in_reset || issuing) begin
      answered <= 8'd0;
    end else begin
      answered <= answered | slice_answer;
    end
    rdata_before <= cfg_rsp_rdata;
    rdata_seen <= 1'b1;
  end

  final begin
    $display("BRIDGE READ %0s %m: %0d loads checked, %0d misses",
             (misses == 0 && loads_checked > 0) ? "PASS" : "FAIL", loads_checked, misses);
  end

endmodule

bind config_bridge bridge_read_check u_bridge_read_check (
  .clk           (clk),
  .core_in_reset (core_in_reset),
  .issuing       (state == ISSUE),
  .waiting       (state == WAIT),
  .rdata_load    (u_rdata_gate.enable),
  .slice_answer  (slice_answer),
  .cfg_rsp_rdata (cfg_rsp_rdata)
);
