module tas_station
  import tas_pkg::*;
(
  // west edge
  input  logic                                   rx_clk,
  input  logic                                   rx_rst_n,
  input  logic [STATION_LINKS-1:0]               link_valid,
  input  logic [STATION_LINKS*RECORD_BITS-1:0]   link_data,

  // east edge
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic [1:0]                             timer_phase,
  input  logic [CROSSING_BITS-1:0]               timer_release,
  input  logic [POSITION_BITS-1:0]               timer_position,
  input  logic                                   timer_flush,
  input  logic [STATION_LINKS*CROSSING_BITS-1:0] cfg_offset,
  input  logic [STATION_LINKS-1:0]               cfg_enable,
  output logic [STATION_LINKS-1:0]               event_stored,
  output logic [STATION_LINKS-1:0]               event_third,
  output logic [STATION_LINKS-1:0]               event_late,
  output logic [STATION_RESULT_BITS-1:0]         result_first,
  output logic [STATION_RESULT_BITS-1:0]         result_second,
  output logic                                   wake_pending,
  output logic                                   wake_busy,
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic [STATION_CHAINS-1:0]              scan_in,
  output logic [STATION_CHAINS-1:0]              scan_out
);

endmodule
