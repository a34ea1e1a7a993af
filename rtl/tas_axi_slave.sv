module tas_axi_slave (
  input  logic        clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // AXI4-Lite, used address and data bits
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_wdata,
  input  logic [1:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // request to the register block
  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [15:0] request_data,
  output logic [1:0]  request_strobe,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic reset_synced_n;
  logic engine_rst_n;
  logic core_running;
  logic core_open;
  logic port_rst_n;
  logic ready_rst_n;

  logic write_ready;
  logic read_ready;
  logic write_response;
  logic read_response;
  logic next_write_ready;
  logic next_read_ready;
  logic next_write_response;
  logic next_read_response;
  logic port_write_ready;
  logic idle;
  logic write_waiting;
  logic write_accept;
  logic read_accept;
  logic error;

  logic request_clk;
  logic response_clk;

  // reset of the engine on axi clock edges
  // both reset ports are sampled as data, so the engine's reset comes from a
  // flop and the request to the core side never changes between edges
  tas_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (axi_rst_n),
    .q     (reset_synced_n)
  );

  tas_sync u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign engine_rst_n = test_mode ? axi_rst_n : reset_synced_n;

  // handshakes
  assign idle = !(write_ready || read_ready || request_valid || write_response || read_response);
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign core_open = core_rst_n || !test_mode;
  assign write_accept = port_write_ready && core_open && write_waiting;
  assign read_accept = s_axi_arready && core_open && s_axi_arvalid;

  assign next_write_ready = idle && core_running && write_waiting;
  assign next_read_ready = idle && core_running && s_axi_arvalid && !write_waiting;
  assign next_write_response = (request_valid && request_write) || (write_response && !s_axi_bready);
  assign next_read_response = (request_valid && !request_write) || (read_response && !s_axi_rready);

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      write_ready    <= 1'b0;
      read_ready     <= 1'b0;
      request_valid  <= 1'b0;
      write_response <= 1'b0;
      read_response  <= 1'b0;
    end else begin
      write_ready    <= next_write_ready;
      read_ready     <= next_read_ready;
      request_valid  <= write_accept || read_accept;
      write_response <= next_write_response;
      read_response  <= next_read_response;
    end
  end

  // port copies of the ready and valid flops
  // The valid copies are also cleared straight from axi_rst_n, so that the master sees no response from the
  // fall on, while the engine's own reset follows on axi clock edges and axi_rst_n reaches no data input but
  // its synchronizer's. With test_mode high the registers are reset straight from core_rst_n, which clears
  // the ready copies as well. The handshake is taken on the ready copies, so it never takes a transfer that
  // the port does not show, and a copy cleared by a reset that has ended stays low until an edge loads it.
  assign port_rst_n = axi_rst_n && engine_rst_n;
  assign ready_rst_n = engine_rst_n && core_open;

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      port_write_ready <= 1'b0;
      s_axi_arready    <= 1'b0;
    end else begin
      port_write_ready <= next_write_ready;
      s_axi_arready    <= next_read_ready;
    end
  end

  assign s_axi_awready = port_write_ready;
  assign s_axi_wready = port_write_ready;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= next_write_response;
      s_axi_rvalid <= next_read_response;
    end
  end

  // accepted request
  // The request is loaded on every edge with a ready flop high, and not on the handshake, so that core_rst_n
  // falling at an edge in test mode can stop request_valid but never leaves it high over a request not loaded.
  // Every gate here also opens during reset, because simulators act on the falling edge of an asynchronous
  // reset and a reset net that starts low has none.
  tas_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (write_ready || read_ready || !engine_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_strobe  <= '0;
    end else begin
      request_write   <= write_ready;
      request_address <= write_ready ? s_axi_awaddr : s_axi_araddr;
      request_data    <= s_axi_wdata;
      request_strobe  <= s_axi_wstrb;
    end
  end

  // response, read back one axi cycle after the request
  tas_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request_valid || !engine_rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      s_axi_rdata <= '0;
      error       <= 1'b0;
    end else begin
      s_axi_rdata <= response_data;
      error       <= response_error;
    end
  end

  assign s_axi_bresp = {error, 1'b0};
  assign s_axi_rresp = {error, 1'b0};

endmodule
