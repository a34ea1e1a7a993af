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

  logic write_ready;
  logic read_ready;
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
  assign idle = !(write_ready || read_ready || request_valid || s_axi_bvalid || s_axi_rvalid);
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign write_accept = write_ready && write_waiting;
  assign read_accept = read_ready && s_axi_arvalid;

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      write_ready   <= 1'b0;
      read_ready    <= 1'b0;
      request_valid <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      write_ready   <= idle && core_running && write_waiting;
      read_ready    <= idle && core_running && s_axi_arvalid && !write_waiting;
      request_valid <= write_accept || read_accept;
      s_axi_bvalid  <= (request_valid && request_write) || (s_axi_bvalid && !s_axi_bready);
      s_axi_rvalid  <= (request_valid && !request_write) || (s_axi_rvalid && !s_axi_rready);
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // accepted request
  // every gate here also opens during reset, because simulators act on the
  // falling edge of an asynchronous reset and a reset net that starts low has none
  tas_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (write_accept || read_accept || !engine_rst_n),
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
      request_write   <= write_accept;
      request_address <= write_accept ? s_axi_awaddr : s_axi_araddr;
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
