// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 1.111;
  localparam integer PIPES = 8;
  localparam integer LATENCY = 11;
  localparam integer KNOWN_AFTER = 6;
  localparam integer TRAFFIC_CYCLES = 32;
  localparam integer HANDSHAKE_LIMIT = 200;
  localparam integer REPORT_LIMIT = 20;
  localparam integer RUN_LIMIT = 20000;

  // Clocks and resets
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg s_axi_aresetn = 1'b0;

  // Ports
  reg  [7:0]   desc_valid = 8'd0;
  reg  [767:0] desc_data = 768'd0;
  reg  [31:0]  tm_fill = 32'd0;
  wire [7:0]   tm_result_valid;
  wire [511:0] tm_result;
  reg          s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  reg  [19:0]  s_axi_awaddr = 20'd0;
  reg          s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  reg  [31:0]  s_axi_wdata = 32'd0;
  reg  [3:0]   s_axi_wstrb = 4'd0;
  wire         s_axi_bvalid;
  reg          s_axi_bready = 1'b1;
  wire [1:0]   s_axi_bresp;
  reg          s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  reg  [19:0]  s_axi_araddr = 20'd0;
  wire         s_axi_rvalid;
  reg          s_axi_rready = 1'b1;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  reg          scan_en = 1'b0;
  reg  [34:0]  scan_in = 35'd0;
  wire [34:0]  scan_out;

  policy_mapper dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .tm_result_valid (tm_result_valid),
    .tm_result       (tm_result),
    .tm_fill         (tm_fill),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Slice boundary outputs
  wire [7:0] slice_result_valid = {
    dut.u_slice7.result_valid, dut.u_slice6.result_valid, dut.u_slice5.result_valid, dut.u_slice4.result_valid,
    dut.u_slice3.result_valid, dut.u_slice2.result_valid, dut.u_slice1.result_valid, dut.u_slice0.result_valid
  };
  wire [7:0] slice_busy = {
    dut.u_slice7.busy, dut.u_slice6.busy, dut.u_slice5.busy, dut.u_slice4.busy,
    dut.u_slice3.busy, dut.u_slice2.busy, dut.u_slice1.busy, dut.u_slice0.busy
  };
  wire [7:0] slice_rsp_valid = {
    dut.u_slice7.cfg_rsp_valid, dut.u_slice6.cfg_rsp_valid, dut.u_slice5.cfg_rsp_valid, dut.u_slice4.cfg_rsp_valid,
    dut.u_slice3.cfg_rsp_valid, dut.u_slice2.cfg_rsp_valid, dut.u_slice1.cfg_rsp_valid, dut.u_slice0.cfg_rsp_valid
  };
  wire [7:0] slice_rst_n = {
    dut.u_slice7.rst_n, dut.u_slice6.rst_n, dut.u_slice5.rst_n, dut.u_slice4.rst_n,
    dut.u_slice3.rst_n, dut.u_slice2.rst_n, dut.u_slice1.rst_n, dut.u_slice0.rst_n
  };
  wire [7:0] slice_req_valid = {
    dut.u_slice7.cfg_req_valid, dut.u_slice6.cfg_req_valid, dut.u_slice5.cfg_req_valid, dut.u_slice4.cfg_req_valid,
    dut.u_slice3.cfg_req_valid, dut.u_slice2.cfg_req_valid, dut.u_slice1.cfg_req_valid, dut.u_slice0.cfg_req_valid
  };
  wire [511:0] slice_result = {
    dut.u_slice7.result, dut.u_slice6.result, dut.u_slice5.result, dut.u_slice4.result,
    dut.u_slice3.result, dut.u_slice2.result, dut.u_slice1.result, dut.u_slice0.result
  };

  // Run state
  integer cycle = 0;
  integer error_count = 0;
  integer checked_cycles = 0;
  integer traffic_left = 0;
  integer result_total [0:PIPES-1];
  reg checking = 1'b0;
  string phase = "power-up reset";
  integer pipe;

  // Report an unknown or a failure
  task fail(input string what);
    begin
      error_count = error_count + 1;
      if (error_count <= REPORT_LIMIT) begin
        $display("[%0d] ERROR in phase %0s: %0s", cycle, phase, what);
      end
    end
  endtask

  task expect_known(input string name, input integer index, input value_is_unknown);
    begin
      if (value_is_unknown) begin
        fail($sformatf("%0s[%0d] is unknown", name, index));
      end
    end
  endtask

  // Generate the clocks
  // axi_clk rises on every second rising edge of clk.
  always begin
    #(PERIOD_NS / 2.0);
    clk = !clk;
    if (clk) begin
      axi_clk = !axi_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive the descriptors
  // Every pipe gets SSID 0 and a client of its own, so each result is a
  // client miss once the tables are cleared.
  always @(negedge clk) begin
    if (traffic_left > 0) begin
      traffic_left = traffic_left - 1;
      desc_valid = 8'hFF;
      for (pipe = 0; pipe < PIPES; pipe = pipe + 1) begin
        desc_data[96 * pipe +: 96] = {49'd0, 14'd64, 8'd0, 12'd1, 3'd0, pipe[4:0], 5'd0};
      end
    end else begin
      desc_valid = 8'd0;
    end
  end

  // Check the outputs on every falling edge of clk
  // slice_reset_before holds each slice's rst_n at the falling edge before,
  // which is the level that the slice took at the rising edge between.
  integer bit_index;
  reg [7:0] slice_reset_before = 8'bx;
  integer reset_answers_checked = 0;
  integer answers_at_reset_edge = 0;
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;

      // Check the control outputs
      for (bit_index = 0; bit_index < PIPES; bit_index = bit_index + 1) begin
        expect_known("tm_result_valid", bit_index, tm_result_valid[bit_index] === 1'bx || tm_result_valid[bit_index] === 1'bz);
      end
      expect_known("s_axi_awready", 0, s_axi_awready === 1'bx || s_axi_awready === 1'bz);
      expect_known("s_axi_wready", 0, s_axi_wready === 1'bx || s_axi_wready === 1'bz);
      expect_known("s_axi_bvalid", 0, s_axi_bvalid === 1'bx || s_axi_bvalid === 1'bz);
      expect_known("s_axi_arready", 0, s_axi_arready === 1'bx || s_axi_arready === 1'bz);
      expect_known("s_axi_rvalid", 0, s_axi_rvalid === 1'bx || s_axi_rvalid === 1'bz);

      // Check the slice outputs
      for (bit_index = 0; bit_index < PIPES; bit_index = bit_index + 1) begin
        expect_known("u_slice.result_valid", bit_index, slice_result_valid[bit_index] === 1'bx || slice_result_valid[bit_index] === 1'bz);
        expect_known("u_slice.busy", bit_index, slice_busy[bit_index] === 1'bx || slice_busy[bit_index] === 1'bz);
        expect_known("u_slice.cfg_rsp_valid", bit_index, slice_rsp_valid[bit_index] === 1'bx || slice_rsp_valid[bit_index] === 1'bz);
      end

      // A slice gives no response after an edge of its core reset
      // The response is a one-cycle pulse, exactly one for each request
      // (specification, section Configuration engine), and the core reset
      // clears the slice's configuration logic, so a response that was
      // high at the first reset edge falls there.
      // Count the responses that stand at a slice's first reset edge, so a
      // run in which none does cannot pass.
      for (bit_index = 0; bit_index < PIPES; bit_index = bit_index + 1) begin
        if (slice_reset_before[bit_index] === 1'b0 && slice_rsp_valid[bit_index] !== 1'b0) begin
          fail($sformatf("u_slice.cfg_rsp_valid[%0d] is %b after an edge of the core reset", bit_index,
                         slice_rsp_valid[bit_index]));
        end
        if (slice_reset_before[bit_index] === 1'b1 && slice_rst_n[bit_index] === 1'b0 &&
            slice_rsp_valid[bit_index] === 1'b1) begin
          answers_at_reset_edge = answers_at_reset_edge + 1;
        end
      end

      // Check the data that a valid qualifies
      for (bit_index = 0; bit_index < PIPES; bit_index = bit_index + 1) begin
        if (tm_result_valid[bit_index] === 1'b1) begin
          result_total[bit_index] = result_total[bit_index] + 1;
          expect_known("tm_result of pipe", bit_index, ^tm_result[64 * bit_index +: 64] === 1'bx);
        end
        if (slice_result_valid[bit_index] === 1'b1) begin
          expect_known("u_slice.result", bit_index, ^slice_result[64 * bit_index +: 64] === 1'bx);
        end
      end
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", 0, ^s_axi_bresp === 1'bx);
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp and s_axi_rdata", 0, ^{s_axi_rresp, s_axi_rdata} === 1'bx);
      end
    end
    slice_reset_before = slice_rst_n;
  end

  // Wait for the next axi_clk edge
  // Inputs change a quarter period after the edge, and ready and valid are
  // read there, ahead of the edge that takes them.
  task axi_edge;
    begin
      @(posedge axi_clk);
      #(PERIOD_NS / 4.0);
    end
  endtask

  task axi_write(input [19:0] address, input [31:0] data);
    integer waited;
    reg address_taken;
    reg data_taken;
    begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      waited = 0;
      while ((s_axi_awvalid || s_axi_wvalid) && waited < HANDSHAKE_LIMIT) begin
        address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
        data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
        axi_edge;
        if (address_taken) begin
          s_axi_awvalid = 1'b0;
        end
        if (data_taken) begin
          s_axi_wvalid = 1'b0;
        end
        waited = waited + 1;
      end
      while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
        axi_edge;
        waited = waited + 1;
      end
      if (waited >= HANDSHAKE_LIMIT) begin
        fail($sformatf("write of %05h got no response", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else if (s_axi_bresp !== 2'd0) begin
        fail($sformatf("write of %05h answered %b", address, s_axi_bresp));
      end
      axi_edge;
    end
  endtask

  task axi_read(input [19:0] address, output [31:0] data);
    integer waited;
    begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      waited = 0;
      while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
        axi_edge;
        waited = waited + 1;
      end
      axi_edge;
      s_axi_arvalid = 1'b0;
      while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
        axi_edge;
        waited = waited + 1;
      end
      data = s_axi_rdata;
      if (waited >= HANDSHAKE_LIMIT) begin
        fail($sformatf("read of %05h got no response", address));
        s_axi_arvalid = 1'b0;
      end else if (s_axi_rresp !== 2'd0) begin
        fail($sformatf("read of %05h answered %b", address, s_axi_rresp));
      end
      axi_edge;
    end
  endtask

  // Read KEY_MASK[0] low of one slice and reset the core for two cycles,
  // rst_n falling a given number of falling edges after the slice's request
  // pulse. The read is answered at a fixed number of cycles after the
  // request, so one of the offsets 0 to 7 puts the slice's first reset edge
  // at an edge where its response register holds the answer. The response,
  // OKAY before the reset or SLVERR from the slave, is not judged.
  task read_with_core_reset(input integer slice, input integer offset);
    integer waited;
    integer request_waited;
    begin
      fork
        begin
          s_axi_araddr = {slice[3:0] + 4'd1, 16'h0040};
          s_axi_arvalid = 1'b1;
          waited = 0;
          while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
            axi_edge;
            waited = waited + 1;
          end
          axi_edge;
          s_axi_arvalid = 1'b0;
          while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
            axi_edge;
            waited = waited + 1;
          end
          if (waited >= HANDSHAKE_LIMIT) begin
            fail($sformatf("read of slice %0d with a core reset got no response", slice));
            s_axi_arvalid = 1'b0;
          end
          axi_edge;
        end
        begin
          request_waited = 0;
          @(negedge clk);
          while (slice_req_valid[slice] !== 1'b1 && request_waited < HANDSHAKE_LIMIT) begin
            @(negedge clk);
            request_waited = request_waited + 1;
          end
          if (request_waited >= HANDSHAKE_LIMIT) begin
            fail($sformatf("slice %0d saw no request", slice));
          end
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          wait_cycles(2);
          rst_n = 1'b1;
          reset_answers_checked = reset_answers_checked + 1;
        end
      join
    end
  endtask

  task wait_cycles(input integer count);
    begin
      repeat (count) @(negedge clk);
    end
  endtask

  task start_phase(input string name);
    begin
      phase = name;
      $display("[%0d] phase %0s", cycle, name);
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(RUN_LIMIT * PERIOD_NS);
    fail("watchdog: the run did not end");
    $display("RESET X FAIL");
    $finish_and_return(1);
  end

  // Run the phases
  reg [31:0] read_data;
  integer slice_index;
  integer results_before [0:PIPES-1];
  initial begin
    for (pipe = 0; pipe < PIPES; pipe = pipe + 1) begin
      result_total[pipe] = 0;
    end
    $display("[0] phase power-up reset");

    // Hold both resets from power-up
    // Both are sampled low at eight edges of their clocks, and the outputs
    // must be known once the resets have acted.
    wait_cycles(KNOWN_AFTER);
    checking = 1'b1;
    wait_cycles(16 - KNOWN_AFTER);
    @(posedge axi_clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // Stay idle after reset
    start_phase("idle");
    wait_cycles(64);

    // Configure the SSID profile and clear every table
    start_phase("configuration");
    axi_edge;
    axi_write(20'h00100, 32'h00000000);
    axi_write(20'hF0004, 32'h00000001);
    wait_cycles(600);
    axi_read(20'h00008, read_data);
    if (read_data !== 32'd0) begin
      fail($sformatf("STATUS reads %08h after the clear", read_data));
    end

    // Run traffic on every pipe
    start_phase("traffic");
    for (pipe = 0; pipe < PIPES; pipe = pipe + 1) begin
      results_before[pipe] = result_total[pipe];
    end
    @(posedge clk);
    traffic_left = TRAFFIC_CYCLES;
    wait_cycles(TRAFFIC_CYCLES + LATENCY + 8);
    for (pipe = 0; pipe < PIPES; pipe = pipe + 1) begin
      if (result_total[pipe] - results_before[pipe] != TRAFFIC_CYCLES) begin
        fail($sformatf("pipe %0d returned %0d results for %0d descriptors", pipe,
                       result_total[pipe] - results_before[pipe], TRAFFIC_CYCLES));
      end
    end

    // Reset the AXI slave alone under traffic
    start_phase("AXI reset alone");
    traffic_left = 4 * TRAFFIC_CYCLES;
    wait_cycles(8);
    axi_edge;
    s_axi_aresetn = 1'b0;
    repeat (4) axi_edge;
    s_axi_aresetn = 1'b1;
    axi_read(20'h00004, read_data);
    if (read_data !== 32'd16) begin
      fail($sformatf("DROP_THRESHOLD reads %08h after the AXI reset", read_data));
    end
    wait_cycles(32);

    // Reset the core alone under traffic, for one cycle and for eight
    start_phase("core reset alone");
    traffic_left = 4 * TRAFFIC_CYCLES;
    wait_cycles(16);
    rst_n = 1'b0;
    wait_cycles(1);
    rst_n = 1'b1;
    wait_cycles(24);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4 * TRAFFIC_CYCLES);
    axi_edge;
    axi_read(20'h00004, read_data);
    if (read_data !== 32'd16) begin
      fail($sformatf("DROP_THRESHOLD reads %08h after the core reset", read_data));
    end

    // Reset the core as a slice answers a configuration read
    // Slice k is read with rst_n falling k falling edges after its request.
    start_phase("core reset at a slice's answer");
    for (slice_index = 0; slice_index < PIPES; slice_index = slice_index + 1) begin
      axi_edge;
      read_with_core_reset(slice_index, slice_index);
      wait_cycles(24);
    end
    if (reset_answers_checked != PIPES) begin
      fail($sformatf("%0d of %0d reads with a core reset ran", reset_answers_checked, PIPES));
    end
    $display("%0d slice responses stood at a first core-reset edge", answers_at_reset_edge);
    if (answers_at_reset_edge == 0) begin
      fail("no slice response stood at a first core-reset edge");
    end

    // Drain and report
    start_phase("drain");
    wait_cycles(32);
    $display("%0d cycles checked, %0d unknown or failed values", checked_cycles, error_count);
    for (pipe = 0; pipe < PIPES; pipe = pipe + 1) begin
      $display("pipe %0d: %0d results", pipe, result_total[pipe]);
    end
    if (error_count == 0) begin
      $display("RESET X PASS");
      $finish;
    end else begin
      $display("RESET X FAIL");
      $finish_and_return(1);
    end
  end

endmodule
