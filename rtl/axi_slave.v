// AXI4-Lite slave

module axi_slave (
  input  wire        axi_clk,
  input  wire        s_axi_aresetn,
  input  wire        scan_en,
  output reg         axi_sampled_reset_n,

  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [19:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [19:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,

  input  wire        core_in_reset,
  input  wire        bridge_busy,
  input  wire        response_toggle,
  input  wire        response_error,
  input  wire [31:0] response_rdata,

  output reg         request_toggle,
  output reg         request_write,
  output wire [19:0] request_address,
  output wire [31:0] request_wdata,
  output wire [3:0]  request_strobe
);

  reg         write_address_ready;
  reg         write_data_ready;
  reg         read_address_ready;
  reg         write_address_held;
  reg         write_data_held;
  reg         read_address_held;
  reg  [19:0] write_address;
  reg  [31:0] write_data;
  reg  [3:0]  write_strobe;
  reg  [19:0] read_address;
  reg         in_flight;
  reg         write_abort;
  reg         read_abort;
  reg         wait_idle;
  reg         write_response_valid;
  reg         write_response_error;
  reg         read_response_valid;
  reg         read_response_error;
  reg  [31:0] read_response_data;

  wire        write_address_take;
  wire        write_data_take;
  wire        read_address_take;
  wire        write_response_done;
  wire        read_response_done;
  wire        write_address_held_next;
  wire        write_data_held_next;
  wire        read_address_held_next;
  wire        core_idle;
  wire        wait_idle_next;
  wire        channels_open_next;
  wire        write_complete;
  wire        acknowledge;
  wire        write_pending;
  wire        read_pending;
  wire        launch_allowed;
  wire        launch_write;
  wire        launch_read;
  wire        write_error_now;
  wire        read_error_now;
  wire        write_respond;
  wire        read_respond;
  wire        read_data_load;
  wire        write_address_clk;
  wire        write_data_clk;
  wire        read_address_clk;
  wire        read_response_clk;

  // Sample the AXI reset for the core side
  always @(posedge axi_clk) begin
    axi_sampled_reset_n <= s_axi_aresetn;
  end

  // Handshakes
  assign write_address_take = s_axi_awvalid && write_address_ready;
  assign write_data_take = s_axi_wvalid && write_data_ready;
  assign read_address_take = s_axi_arvalid && read_address_ready;
  assign write_response_done = write_response_valid && s_axi_bready;
  assign read_response_done = read_response_valid && s_axi_rready;

  // Capture the payloads
  clock_gate u_write_address_gate (
    .clk         (axi_clk),
    .enable      (write_address_take),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always @(posedge write_address_clk) begin
    write_address <= s_axi_awaddr;
  end

  clock_gate u_write_data_gate (
    .clk         (axi_clk),
    .enable      (write_data_take),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always @(posedge write_data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  clock_gate u_read_address_gate (
    .clk         (axi_clk),
    .enable      (read_address_take),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always @(posedge read_address_clk) begin
    read_address <= s_axi_araddr;
  end

  // Track the held channels
  assign write_address_held_next = write_address_take || (write_address_held && !write_response_done);
  assign write_data_held_next = write_data_take || (write_data_held && !write_response_done);
  assign read_address_held_next = read_address_take || (read_address_held && !read_response_done);

  always @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
    end
  end

  // Wait for the core after an AXI reset
  // Accesses that the core began before the reset finish there, and their
  // responses are dropped, so the channels stay closed until the core is idle.
  assign core_idle = !bridge_busy && (response_toggle == request_toggle);
  assign wait_idle_next = wait_idle && !core_idle;

  always @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      wait_idle <= 1'b1;
    end else begin
      wait_idle <= wait_idle_next;
    end
  end

  // Open the channels for the next cycle
  // The readies are registers, so they are set from the next state of the
  // held flags. A core reset seen at this edge closes them from the next
  // cycle on, and an access taken at this edge is failed below.
  assign channels_open_next = !core_in_reset && !wait_idle_next && !(write_address_held_next && write_data_held_next) && !read_address_held_next;

  always @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
      read_address_ready <= 1'b0;
    end else begin
      write_address_ready <= channels_open_next && !write_address_held_next;
      write_data_ready <= channels_open_next && !write_data_held_next;
      read_address_ready <= channels_open_next;
    end
  end

  assign s_axi_awready = write_address_ready;
  assign s_axi_wready = write_data_ready;
  assign s_axi_arready = read_address_ready;

  // Fail accesses that a core reset ends
  // An access held or taken at an edge that sees the core in reset is
  // answered with SLVERR once it is complete, and is never performed.
  always @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      write_abort <= 1'b0;
    end else if (write_response_done) begin
      write_abort <= 1'b0;
    end else if (core_in_reset && (write_address_held_next || write_data_held_next)) begin
      write_abort <= 1'b1;
    end
  end

  always @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      read_abort <= 1'b0;
    end else if (read_response_done) begin
      read_abort <= 1'b0;
    end else if (core_in_reset && read_address_held_next) begin
      read_abort <= 1'b1;
    end
  end

  // Choose the next access
  // A complete write goes ahead of a held read, so a write and a read taken
  // together are performed in that order.
  assign write_complete = write_address_held && write_data_held;
  assign acknowledge = in_flight && (response_toggle == request_toggle);
  assign write_pending = write_complete && !write_response_valid;
  assign read_pending = read_address_held && !read_response_valid;
  assign launch_allowed = !core_in_reset && !in_flight && !wait_idle;
  assign launch_write = launch_allowed && write_pending && !write_abort;
  assign launch_read = launch_allowed && !write_pending && read_pending && !read_abort;

  // Launch a request toward the core
  // Reset the toggle from the sampled AXI reset, one axi_clk edge after the
  // rest of the slave. The bridge's copy of the reset is low at the next clk
  // edge, so the bridge follows the change instead of taking it as a request.
  always @(posedge axi_clk) begin
    if (!axi_sampled_reset_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
    end else if (launch_write || launch_read) begin
      request_toggle <= !request_toggle;
      request_write <= launch_write;
    end
  end

  always @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      in_flight <= 1'b0;
    end else if (launch_write || launch_read) begin
      in_flight <= 1'b1;
    end else if (core_in_reset || acknowledge) begin
      in_flight <= 1'b0;
    end
  end

  assign request_address = request_write ? write_address : read_address;
  assign request_wdata = write_data;
  assign request_strobe = write_strobe;

  // Decide the responses
  assign write_error_now = write_pending && (core_in_reset || write_abort);
  assign read_error_now = read_pending && (core_in_reset || read_abort);
  assign write_respond = write_error_now || (acknowledge && request_write && !core_in_reset);
  assign read_respond = read_error_now || (acknowledge && !request_write && !core_in_reset);

  // Write response channel
  always @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      write_response_valid <= 1'b0;
      write_response_error <= 1'b0;
    end else if (write_respond) begin
      write_response_valid <= 1'b1;
      write_response_error <= write_error_now || response_error;
    end else if (write_response_done) begin
      write_response_valid <= 1'b0;
    end
  end

  assign s_axi_bvalid = write_response_valid;
  assign s_axi_bresp = {write_response_error, 1'b0};

  // Read response channel
  always @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      read_response_valid <= 1'b0;
      read_response_error <= 1'b0;
    end else if (read_respond) begin
      read_response_valid <= 1'b1;
      read_response_error <= read_error_now || response_error;
    end else if (read_response_done) begin
      read_response_valid <= 1'b0;
    end
  end

  // Keep the read data through an AXI reset
  assign read_data_load = read_respond && s_axi_aresetn;

  clock_gate u_read_response_gate (
    .clk         (axi_clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_response_clk)
  );

  always @(posedge read_response_clk) begin
    read_response_data <= read_error_now ? 32'd0 : response_rdata;
  end

  assign s_axi_rvalid = read_response_valid;
  assign s_axi_rdata = read_response_data;
  assign s_axi_rresp = {read_response_error, 1'b0};

endmodule
