package tas_pkg;

  // ring sizing
  localparam int RING_DEPTH = 160;
  localparam int POSITION_BITS = $clog2(RING_DEPTH);
  localparam int LATENCY_MAX = RING_DEPTH - 16;

  // orbit
  localparam int ORBIT = 3564;
  localparam int CROSSING_BITS = 12;

  // links and stations
  localparam int STATIONS = 4;
  localparam int STATION_LINKS = 4;
  localparam int LINKS = STATIONS * STATION_LINKS;
  localparam int RECORD_BITS = 44;
  localparam int STORED_BITS = 32;
  localparam int QUALITY_BITS = 4;

  // result words
  localparam int STATION_RESULT_BITS = 1 + 2 + STORED_BITS;
  localparam int OUTPUT_RESULT_BITS = 1 + 2 + 2 + STORED_BITS;

  // scan
  localparam int STATION_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = STATIONS * STATION_CHAINS + TOP_CHAINS;

endpackage
