`timescale 1ns/1ps
module axi_sweep;
  localparam real PERIOD = 16.632;
  localparam real MARGIN = 0.3;

  logic clk = 0;
  logic axi_rst_n = 0;
  logic core_rst_n = 0;
  logic test_mode = 0;
  logic [11:2] awaddr = 0;
  logic [11:2] araddr = 0;
  logic awvalid = 0;
  logic wvalid = 0;
  logic arvalid = 0;
  wire awready, wready, arready, bvalid, rvalid;
  wire [1:0] bresp, rresp;
  wire [31:0] rdata;
  wire request_valid, request_write;
  wire [9:0] request_address;
  wire [15:0] request_data;
  wire [1:0] request_strobe;

  tas_axi_slave dut (
    .clk (clk), .axi_rst_n (axi_rst_n), .core_rst_n (core_rst_n), .scan_en (1'b0), .test_mode (test_mode),
    .s_axi_awaddr (awaddr), .s_axi_awvalid (awvalid), .s_axi_awready (awready),
    .s_axi_wdata (16'h0055), .s_axi_wstrb (2'b11), .s_axi_wvalid (wvalid), .s_axi_wready (wready),
    .s_axi_bresp (bresp), .s_axi_bvalid (bvalid), .s_axi_bready (1'b1),
    .s_axi_araddr (araddr), .s_axi_arvalid (arvalid), .s_axi_arready (arready),
    .s_axi_rdata (rdata), .s_axi_rresp (rresp), .s_axi_rvalid (rvalid), .s_axi_rready (1'b1),
    .request_valid (request_valid), .request_write (request_write), .request_address (request_address),
    .request_data (request_data), .request_strobe (request_strobe),
    .response_data (32'h0000_1234), .response_error (1'b0)
  );

  always #(PERIOD / 2) clk = !clk;

  // port handshakes, engine requests and responses
  // Levels are taken just before each edge, as the master sees them.
  int handshakes, requests, responses, in_reset, hidden, off_edge, valid_in_reset;
  logic handshake_before, response_before, reset_before, handshake_last;

  always begin
    @(posedge clk);
    #(PERIOD - 0.1);
    handshake_before = (awvalid && wvalid && awready && wready) || (arvalid && arready);
    response_before = bvalid || rvalid;
    reset_before = !axi_rst_n || (test_mode && !core_rst_n);
  end

  always @(posedge clk) begin
    #0.01;
    if (handshake_before) handshakes++;
    if (handshake_before && reset_before) in_reset++;
    if (response_before) responses++;
  end

  always @(posedge request_valid) requests++;

  always @(posedge clk) handshake_last <= (awvalid && wvalid && awready && wready) || (arvalid && arready);

  always @(posedge clk) begin
    #0.02;
    if (request_valid && !handshake_last) hidden++;
  end

  // the request to the core side changes only on AXI edges
  always @(request_valid or request_write or request_address) begin
    real phase;
    phase = ($realtime - PERIOD / 2) - $floor(($realtime - PERIOD / 2) / PERIOD) * PERIOD;
    if (phase > 0.001 && phase < PERIOD - 0.001) off_edge++;
  end

  always @(bvalid or rvalid or axi_rst_n) #0.001 if (!axi_rst_n && (bvalid || rvalid)) valid_in_reset++;

  function automatic bit near_edge(real offset);
    real phase;
    phase = offset - $floor(offset / PERIOD) * PERIOD;
    return phase < MARGIN || phase > PERIOD - MARGIN;
  endfunction

  task automatic power_up(bit mode);
    axi_rst_n = 0;
    core_rst_n = 0;
    test_mode = mode;
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    repeat (4) @(posedge clk);
    #1;
    axi_rst_n = 1;
    core_rst_n = 1;
    repeat (8) @(posedge clk);
    handshakes = 0;
    requests = 0;
    responses = 0;
    in_reset = 0;
    hidden = 0;
    off_edge = 0;
    valid_in_reset = 0;
  endtask

  // The request is raised 4 ns after an edge, so its ready output rises at the next edge, E0. The master
  // holds the request until it has seen its handshake at the port.
  task automatic present(bit write);
    #4;
    if (write) begin
      awaddr = 10'h010;
      awvalid = 1;
      wvalid = 1;
    end else begin
      araddr = 10'h002;
      arvalid = 1;
    end
    while (handshakes == 0) begin
      @(posedge clk);
      #0.01;
    end
    #(PERIOD / 2);
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
  endtask

  int cases, fails;

  function automatic void judge(bit failed, string text);
    cases++;
    if (failed) begin
      fails++;
      if (fails <= 20) $display("FAIL %s", text);
    end
  endfunction

  // test mode: core_rst_n low from E0 + fall to E0 + rise
  task automatic core_case(bit write, real fall, real rise);
    power_up(1);
    fork
      present(write);
      begin
        #(PERIOD + fall);
        core_rst_n = 0;
        #(rise - fall);
        core_rst_n = 1;
      end
    join
    repeat (14) @(posedge clk);
    judge(handshakes != 1 || requests != 1 || responses != 1 || in_reset != 0,
          $sformatf("core_rst_n %s fall E0%+0.2f rise E0%+0.2f: %0d handshakes, %0d requests, %0d responses, %0d in reset",
                    write ? "write" : "read", fall, rise, handshakes, requests, responses, in_reset));
  endtask

  // axi_rst_n, alone or with core_rst_n, low from E0 + fall for its minimum length and more
  task automatic axi_case(bit mode, bit both, bit write, real fall, real length);
    power_up(mode);
    fork
      begin
        #4;
        if (write) begin
          awaddr = 10'h010;
          awvalid = 1;
          wvalid = 1;
        end else begin
          araddr = 10'h002;
          arvalid = 1;
        end
      end
      begin
        #(PERIOD + fall);
        axi_rst_n = 0;
        if (both) core_rst_n = 0;
        #(length);
        axi_rst_n = 1;
        if (both) core_rst_n = 1;
      end
    join
    repeat (14) @(posedge clk);
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    repeat (6) @(posedge clk);
    judge(hidden != 0 || valid_in_reset != 0 || (off_edge != 0 && !mode),
          $sformatf("axi_rst_n test_mode %0d with core_rst_n %0d %s fall E0%+0.2f length %0.2f: %0d requests without a handshake, %0d off an edge, %0d responses in reset",
                    mode, both, write ? "write" : "read", fall, length, hidden, off_edge, valid_in_reset));
  endtask

  initial begin
    string sweep;
    if (!$value$plusargs("sweep=%s", sweep)) sweep = "";
    if (sweep == "core_reset") begin
      for (int write = 0; write < 2; write++)
        for (real fall = -PERIOD + MARGIN; fall < 3 * PERIOD; fall += 0.9)
          for (real length = 0.7; length < 6 * PERIOD; length += 1.3)
            if (!near_edge(fall) && !near_edge(fall + length)) core_case(write, fall, fall + length);
    end else if (sweep == "axi_reset") begin
      for (int mode = 0; mode < 2; mode++)
        for (int both = 0; both < 2; both++)
          for (int write = 0; write < 2; write++)
            for (real fall = -PERIOD + MARGIN; fall < 3 * PERIOD; fall += 0.7)
              if (!near_edge(fall))
                for (int cycles = 16; cycles < 20; cycles++) axi_case(mode, both, write, fall, cycles * PERIOD + 2.0);
    end else begin
      $display("FAIL unknown sweep '%s'", sweep);
      $finish;
    end
    $display("%s: %0d of %0d cases fail", sweep, fails, cases);
    $finish;
  end
endmodule
