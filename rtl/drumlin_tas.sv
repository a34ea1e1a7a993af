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

  localparam int LATENCY_RESET = 128;
  localparam int LINK_DATA_BITS = STATION_LINKS * RECORD_BITS;
  localparam int OFFSET_BITS = STATION_LINKS * CROSSING_BITS;

  logic core_rst_sync_n;
  logic regs_rst_n;

  logic [1:0]               timer_phase;
  logic [CROSSING_BITS-1:0] timer_release;
  logic [POSITION_BITS-1:0] timer_position;
  logic                     timer_flush;
  logic                     release_edge;

  logic [7:0]                     latency;
  logic [LINKS-1:0]               link_enable;
  logic [LINKS*CROSSING_BITS-1:0] offset;
  logic [LINKS-1:0]               event_stored;
  logic [LINKS-1:0]               event_third;
  logic [LINKS-1:0]               event_late;

  logic [STATIONS*STATION_RESULT_BITS-1:0] station_first;
  logic [STATIONS*STATION_RESULT_BITS-1:0] station_second;
  logic [STATIONS-1:0]                     wake_pending;
  logic [STATIONS-1:0]                     wake_busy;
  logic [STATIONS-1:0]                     station_rx_clk;
  logic [STATIONS-1:0]                     station_core_clk;

  logic                          sort_capture;
  logic                          sort_order;
  logic                          sort_merge;
  logic [OUTPUT_RESULT_BITS-1:0] best_first;
  logic [OUTPUT_RESULT_BITS-1:0] best_second;

  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_address;
  logic [15:0] request_data;
  logic [1:0]  request_strobe;
  logic [31:0] response_data;
  logic        response_error;

  // core resets
  tas_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  tas_regs_reset u_regs_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .regs_rst_n (regs_rst_n)
  );

  // crossing timer
  tas_timer #(
    .LATENCY_RESET (LATENCY_RESET)
  ) u_timer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .orbit_start    (orbit_start),
    .latency        (latency),
    .timer_phase    (timer_phase),
    .timer_release  (timer_release),
    .timer_position (timer_position),
    .timer_flush    (timer_flush),
    .release_edge   (release_edge)
  );

  // station 0
  tas_root_gate u_root_gate0 (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .link_valid       (link_valid[0*STATION_LINKS +: STATION_LINKS]),
    .wake_pending     (wake_pending[0]),
    .wake_busy        (wake_busy[0]),
    .station_rx_clk   (station_rx_clk[0]),
    .station_core_clk (station_core_clk[0])
  );

  tas_station u_station0 (
    .rx_clk         (station_rx_clk[0]),
    .rx_rst_n       (rx_rst_n),
    .link_valid     (link_valid[0*STATION_LINKS +: STATION_LINKS]),
    .link_data      (link_data[0*LINK_DATA_BITS +: LINK_DATA_BITS]),
    .core_clk       (station_core_clk[0]),
    .core_rst_n     (core_rst_n),
    .timer_phase    (timer_phase),
    .timer_release  (timer_release),
    .timer_position (timer_position),
    .timer_flush    (timer_flush),
    .cfg_offset     (offset[0*OFFSET_BITS +: OFFSET_BITS]),
    .cfg_enable     (link_enable[0*STATION_LINKS +: STATION_LINKS]),
    .event_stored   (event_stored[0*STATION_LINKS +: STATION_LINKS]),
    .event_third    (event_third[0*STATION_LINKS +: STATION_LINKS]),
    .event_late     (event_late[0*STATION_LINKS +: STATION_LINKS]),
    .result_first   (station_first[0*STATION_RESULT_BITS +: STATION_RESULT_BITS]),
    .result_second  (station_second[0*STATION_RESULT_BITS +: STATION_RESULT_BITS]),
    .wake_pending   (wake_pending[0]),
    .wake_busy      (wake_busy[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0*STATION_CHAINS +: STATION_CHAINS]),
    .scan_out       (scan_out[0*STATION_CHAINS +: STATION_CHAINS])
  );

  // station 1
  tas_root_gate u_root_gate1 (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .link_valid       (link_valid[1*STATION_LINKS +: STATION_LINKS]),
    .wake_pending     (wake_pending[1]),
    .wake_busy        (wake_busy[1]),
    .station_rx_clk   (station_rx_clk[1]),
    .station_core_clk (station_core_clk[1])
  );

  tas_station u_station1 (
    .rx_clk         (station_rx_clk[1]),
    .rx_rst_n       (rx_rst_n),
    .link_valid     (link_valid[1*STATION_LINKS +: STATION_LINKS]),
    .link_data      (link_data[1*LINK_DATA_BITS +: LINK_DATA_BITS]),
    .core_clk       (station_core_clk[1]),
    .core_rst_n     (core_rst_n),
    .timer_phase    (timer_phase),
    .timer_release  (timer_release),
    .timer_position (timer_position),
    .timer_flush    (timer_flush),
    .cfg_offset     (offset[1*OFFSET_BITS +: OFFSET_BITS]),
    .cfg_enable     (link_enable[1*STATION_LINKS +: STATION_LINKS]),
    .event_stored   (event_stored[1*STATION_LINKS +: STATION_LINKS]),
    .event_third    (event_third[1*STATION_LINKS +: STATION_LINKS]),
    .event_late     (event_late[1*STATION_LINKS +: STATION_LINKS]),
    .result_first   (station_first[1*STATION_RESULT_BITS +: STATION_RESULT_BITS]),
    .result_second  (station_second[1*STATION_RESULT_BITS +: STATION_RESULT_BITS]),
    .wake_pending   (wake_pending[1]),
    .wake_busy      (wake_busy[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1*STATION_CHAINS +: STATION_CHAINS]),
    .scan_out       (scan_out[1*STATION_CHAINS +: STATION_CHAINS])
  );

  // station 2
  tas_root_gate u_root_gate2 (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .link_valid       (link_valid[2*STATION_LINKS +: STATION_LINKS]),
    .wake_pending     (wake_pending[2]),
    .wake_busy        (wake_busy[2]),
    .station_rx_clk   (station_rx_clk[2]),
    .station_core_clk (station_core_clk[2])
  );

  tas_station u_station2 (
    .rx_clk         (station_rx_clk[2]),
    .rx_rst_n       (rx_rst_n),
    .link_valid     (link_valid[2*STATION_LINKS +: STATION_LINKS]),
    .link_data      (link_data[2*LINK_DATA_BITS +: LINK_DATA_BITS]),
    .core_clk       (station_core_clk[2]),
    .core_rst_n     (core_rst_n),
    .timer_phase    (timer_phase),
    .timer_release  (timer_release),
    .timer_position (timer_position),
    .timer_flush    (timer_flush),
    .cfg_offset     (offset[2*OFFSET_BITS +: OFFSET_BITS]),
    .cfg_enable     (link_enable[2*STATION_LINKS +: STATION_LINKS]),
    .event_stored   (event_stored[2*STATION_LINKS +: STATION_LINKS]),
    .event_third    (event_third[2*STATION_LINKS +: STATION_LINKS]),
    .event_late     (event_late[2*STATION_LINKS +: STATION_LINKS]),
    .result_first   (station_first[2*STATION_RESULT_BITS +: STATION_RESULT_BITS]),
    .result_second  (station_second[2*STATION_RESULT_BITS +: STATION_RESULT_BITS]),
    .wake_pending   (wake_pending[2]),
    .wake_busy      (wake_busy[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*STATION_CHAINS +: STATION_CHAINS]),
    .scan_out       (scan_out[2*STATION_CHAINS +: STATION_CHAINS])
  );

  // station 3
  tas_root_gate u_root_gate3 (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .link_valid       (link_valid[3*STATION_LINKS +: STATION_LINKS]),
    .wake_pending     (wake_pending[3]),
    .wake_busy        (wake_busy[3]),
    .station_rx_clk   (station_rx_clk[3]),
    .station_core_clk (station_core_clk[3])
  );

  tas_station u_station3 (
    .rx_clk         (station_rx_clk[3]),
    .rx_rst_n       (rx_rst_n),
    .link_valid     (link_valid[3*STATION_LINKS +: STATION_LINKS]),
    .link_data      (link_data[3*LINK_DATA_BITS +: LINK_DATA_BITS]),
    .core_clk       (station_core_clk[3]),
    .core_rst_n     (core_rst_n),
    .timer_phase    (timer_phase),
    .timer_release  (timer_release),
    .timer_position (timer_position),
    .timer_flush    (timer_flush),
    .cfg_offset     (offset[3*OFFSET_BITS +: OFFSET_BITS]),
    .cfg_enable     (link_enable[3*STATION_LINKS +: STATION_LINKS]),
    .event_stored   (event_stored[3*STATION_LINKS +: STATION_LINKS]),
    .event_third    (event_third[3*STATION_LINKS +: STATION_LINKS]),
    .event_late     (event_late[3*STATION_LINKS +: STATION_LINKS]),
    .result_first   (station_first[3*STATION_RESULT_BITS +: STATION_RESULT_BITS]),
    .result_second  (station_second[3*STATION_RESULT_BITS +: STATION_RESULT_BITS]),
    .wake_pending   (wake_pending[3]),
    .wake_busy      (wake_busy[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*STATION_CHAINS +: STATION_CHAINS]),
    .scan_out       (scan_out[3*STATION_CHAINS +: STATION_CHAINS])
  );

  // sector sort and output
  tas_sector_sort u_sector_sort (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .capture        (sort_capture),
    .order          (sort_order),
    .merge          (sort_merge),
    .station_first  (station_first),
    .station_second (station_second),
    .best_first     (best_first),
    .best_second    (best_second)
  );

  tas_output u_output (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .release_edge     (release_edge),
    .release_crossing (timer_release),
    .best_first       (best_first),
    .best_second      (best_second),
    .sort_capture     (sort_capture),
    .sort_order       (sort_order),
    .sort_merge       (sort_merge),
    .out_strobe       (out_strobe),
    .out_crossing     (out_crossing),
    .out_first        (out_first),
    .out_second       (out_second)
  );

  // registers and counters
  tas_axi_slave u_axi_slave (
    .clk             (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .s_axi_awaddr    (s_axi_awaddr[11:2]),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata[15:0]),
    .s_axi_wstrb     (s_axi_wstrb[1:0]),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr[11:2]),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  tas_regs #(
    .LATENCY_RESET (LATENCY_RESET)
  ) u_regs (
    .clk             (core_clk),
    .rst_n           (regs_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_data   (response_data),
    .response_error  (response_error),
    .event_stored    (event_stored),
    .event_third     (event_third),
    .event_late      (event_late),
    .latency         (latency),
    .link_enable     (link_enable),
    .offset          (offset)
  );

  // the flow stitches the top's own chains
  assign scan_out[SCAN_CHAINS-1:STATIONS*STATION_CHAINS] = '0;

endmodule
