// Core and AXI reset registers

module reset_control (
  input  wire clk,
  input  wire rst_n,
  input  wire axi_sampled_reset_n,
  output reg  core_reset_n,
  output reg  gate_reset,
  output reg  core_in_reset,
  output reg  axi_reset_n
);

  // Register the core reset
  always @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  // Copy the core reset for the slices' root clock gates
  // It is loaded from the pin at the same edge as core_reset_n, so a root
  // gate still opens in the first cycle of a core reset. Its only loads are
  // the eight root gates' enables, which stand about 500 ps ahead of the
  // top's registers in the tree; fed from core_reset_n's buffer tree they
  // missed setup by up to 105 ps at SS. Held at the active-high level, it is
  // not merged with core_reset_n by synthesis.
  always @(posedge clk) begin
    gate_reset <= !rst_n;
  end

  // Stretch the in-reset level by one edge
  // It rises with rst_n sampled low and falls one edge after the core reset
  // ends, so it is high at an axi_clk edge for even a one-cycle rst_n.
  always @(posedge clk) begin
    core_in_reset <= !rst_n || !core_reset_n;
  end

  // Copy the AXI reset onto clk
  // The copy is taken from the slave's register of the reset, not from the
  // pin, because the pin arrives late in its axi_clk cycle and would leave
  // only part of a clk cycle.
  always @(posedge clk) begin
    axi_reset_n <= axi_sampled_reset_n;
  end

endmodule
