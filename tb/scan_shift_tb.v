// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam integer CHAINS = 35;
  localparam integer DEPTH = 65536;

  // Shift clocks
  // Both clocks run in phase at the shift period. They start low two periods
  // late, so that every clock gate has latched scan_en before the first edge.
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg scan_en = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Functional inputs held still
  wire [7:0]   tm_result_valid;
  wire [511:0] tm_result;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;

  policy_mapper dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (1'b1),
    .s_axi_aresetn   (1'b1),
    .desc_valid      (8'd0),
    .desc_data       (768'd0),
    .tm_result_valid (tm_result_valid),
    .tm_result       (tm_result),
    .tm_fill         (32'd0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (20'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (20'd0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  reg [CHAINS-1:0] stimulus [0:DEPTH-1];
  integer cycles;
  integer cycle;
  integer observed;
  reg [1023:0] stimulus_file;
  reg [1023:0] observed_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN BENCH FAIL missing +stimulus, +observed or +cycles");
      $finish_and_return(1);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $display("SCAN BENCH FAIL cannot write %0s", observed_file);
      $finish_and_return(1);
    end

    // Enter shift with the clocks low
    #(PERIOD_NS / 4.0);
    scan_en = 1'b1;
    #(2.0 * PERIOD_NS);

    // Shift one bit into every chain per cycle
    // scan_out is recorded just before each new bit goes in, so record n is
    // the value after n rising edges.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      $fdisplay(observed, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      axi_clk = 1'b0;
      if (cycle % 500 == 0) begin
        $display("shift cycle %0d of %0d", cycle, cycles);
      end
    end
    $fdisplay(observed, "%b", scan_out);
    $fclose(observed);
    $display("SCAN BENCH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
