module drumlin_tas
  import tas_pkg::*;
(
  // links, west edge, station 0 northmost
  input  logic                          rx_clk,
  input  logic                          rx_rst_n,
  input  logic [LINKS-1:0]              link_valid,
  input  logic [LINKS*RECORD_BITS-1:0]  link_data,

  // core clock, reset and orbit
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          orbit_start,

  // output to the serializer
  output logic                          out_strobe,
  output logic [CROSSING_BITS-1:0]      out_crossing,
  output logic [OUTPUT_RESULT_BITS-1:0] out_first,
  output logic [OUTPUT_RESULT_BITS-1:0] out_second,

  // AXI4-Lite slave
  input  logic                          axi_clk,
  input  logic                          axi_rst_n,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic [2:0]                    s_axi_awprot,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic [2:0]                    s_axi_arprot,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

endmodule
