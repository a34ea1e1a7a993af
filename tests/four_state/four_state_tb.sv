`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 8.316;
  localparam realtime RX_PERIOD = 8.0;
  localparam int CHECK_CYCLES = 400;

  logic         rx_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [15:0]  link_valid = '0;
  logic [703:0] link_data = 'x;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         orbit_start = 1'b0;
  wire          out_strobe;
  wire  [11:0]  out_crossing;
  wire  [36:0]  out_first;
  wire  [36:0]  out_second;
  logic         axi_clk = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [11:0]  s_axi_awaddr = 'x;
  logic [2:0]   s_axi_awprot = 'x;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = 'x;
  logic [2:0]   s_axi_arprot = 'x;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = 'x;
  wire  [35:0]  scan_out;

  drumlin_tas dut (.*);

  // axi_clk is core_clk divided by two, rising with it
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  // the three resets from power-up, each at its minimum length
  initial begin
    #(32 * RX_PERIOD) rx_rst_n = 1'b1;
  end

  initial begin
    #(32 * CORE_PERIOD) core_rst_n = 1'b1;
  end

  initial begin
    #(32 * CORE_PERIOD) axi_rst_n = 1'b1;
  end

  int unknown = 0;

  initial begin
    wait (core_rst_n && rx_rst_n && axi_rst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      // a reduction rather than $isunknown, which Icarus gets wrong on a concatenation
      if (^{out_strobe, out_first[36], out_second[36], s_axi_awready, s_axi_wready, s_axi_arready,
            s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp} === 1'bx) begin
        unknown++;
        if (unknown <= 10)
          $display("%0t: unknown control output: strobe %b valid %b %b ready %b %b %b bvalid %b rvalid %b bresp %b rresp %b",
                   $realtime, out_strobe, out_first[36], out_second[36], s_axi_awready, s_axi_wready, s_axi_arready,
                   s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp);
      end
    end
    if (unknown == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
