// Two-cycle read check of the slice configuration engine
//
// Bound into every slice_config. The read data register takes the flop
// registers' read multiplexers on the edge where its clock gate is enabled,
// and the
// constraints give the path from the request address to it two cycles. That
// holds only if the request address did not load on the edge before: this
// checker compares, at each such edge, the address with its value one edge
// earlier, and counts the edges it judged.

module read_hold_check (
  input wire        clk,
  input wire        rst_n,
  input wire        read_load,
  input wire [11:0] request_address
);

  logic [11:0] address_before;
  logic        address_seen = 1'b0;
  int unsigned loads_checked = 0;
  int unsigned misses = 0;

  always @(posedge clk) begin
    if (rst_n && read_load) begin
      loads_checked <= loads_checked + 1;
      if (!address_seen || request_address !== address_before) begin
        misses <= misses + 1;
        $display("READ HOLD MISS at %0t in %m: address %h, one edge earlier %h", $time, request_address,
                 address_before);
      end
    end
    address_before <= request_address;
    address_seen <= 1'b1;
  end

  final begin
    $display("READ HOLD %0s %m: %0d loads checked, %0d misses", (misses == 0 && loads_checked > 0) ? "PASS" : "FAIL",
             loads_checked, misses);
  end

endmodule

bind slice_config read_hold_check u_read_hold_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .read_load       (u_gate_read.enable),
  .request_address (request_address)
);
