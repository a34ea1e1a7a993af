// ports of drumlin_tas in one fixed order, for the record and its replay
`define POWER_INPUTS(scope) {scope``rx_clk, scope``rx_rst_n, scope``link_valid, scope``link_data, \
  scope``core_clk, scope``core_rst_n, scope``orbit_start, scope``axi_clk, scope``axi_rst_n, \
  scope``s_axi_awaddr, scope``s_axi_awprot, scope``s_axi_awvalid, scope``s_axi_wdata, scope``s_axi_wstrb, \
  scope``s_axi_wvalid, scope``s_axi_bready, scope``s_axi_araddr, scope``s_axi_arprot, scope``s_axi_arvalid, \
  scope``s_axi_rready, scope``scan_en, scope``test_mode, scope``scan_in}

`define POWER_OUTPUTS(scope) {scope``out_strobe, scope``out_crossing, scope``out_first, scope``out_second, \
  scope``s_axi_awready, scope``s_axi_wready, scope``s_axi_bresp, scope``s_axi_bvalid, scope``s_axi_arready, \
  scope``s_axi_rdata, scope``s_axi_rresp, scope``s_axi_rvalid, scope``scan_out}
