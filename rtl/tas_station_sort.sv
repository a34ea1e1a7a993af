module tas_station_sort
  import tas_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // two candidates per link from the rings, link 0 first, earlier record first
  input  logic                                     load,
  input  logic [2*STATION_LINKS-1:0]               candidate_valid,
  input  logic [2*STATION_LINKS*STORED_BITS-1:0]   candidate_data,

  output logic [STATION_RESULT_BITS-1:0]           result_first,
  output logic [STATION_RESULT_BITS-1:0]           result_second,
  output logic                                     busy
);

  localparam int CANDIDATES = 2 * STATION_LINKS;
  localparam int INDEX_BITS = $clog2(CANDIDATES);
  localparam int KEY_BITS = 1 + QUALITY_BITS;

  // An entry is {valid, index, record}. The index is the link followed by the record
  // within the slot, so the lower index wins a tie.
  localparam int ENTRY_BITS = 1 + INDEX_BITS + STORED_BITS;
  localparam int VALID_BIT = ENTRY_BITS - 1;

  function automatic logic [KEY_BITS-1:0] key(logic [ENTRY_BITS-1:0] entry);
    return entry[VALID_BIT] ? {1'b1, entry[QUALITY_BITS-1:0]} : '0;
  endfunction

  // best two of four, the lower position first on equal keys; returns {second, first}
  function automatic logic [2*ENTRY_BITS-1:0] best_two(logic [4*ENTRY_BITS-1:0] group);
    logic [15:0]           above;
    logic [1:0]            wins;
    logic [ENTRY_BITS-1:0] first;
    logic [ENTRY_BITS-1:0] second;

    above = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        above[4*i+j] = key(group[i*ENTRY_BITS +: ENTRY_BITS]) >= key(group[j*ENTRY_BITS +: ENTRY_BITS]);
        above[4*j+i] = !above[4*i+j];
      end
    end

    first = '0;
    second = '0;
    for (int i = 0; i < 4; i++) begin
      wins = 2'(above[4*i]) + 2'(above[4*i+1]) + 2'(above[4*i+2]) + 2'(above[4*i+3]);
      first = first | ({ENTRY_BITS{wins == 2'd3}} & group[i*ENTRY_BITS +: ENTRY_BITS]);
      second = second | ({ENTRY_BITS{wins == 2'd2}} & group[i*ENTRY_BITS +: ENTRY_BITS]);
    end
    return {second, first};
  endfunction

  // the link is the upper part of the index
  function automatic logic [STATION_RESULT_BITS-1:0] result(logic [ENTRY_BITS-1:0] entry);
    return entry[VALID_BIT] ? {1'b1, entry[VALID_BIT-1 -: INDEX_BITS-1], entry[STORED_BITS-1:0]} : '0;
  endfunction

  logic                             sort_tick;
  logic                             merge_tick;
  logic                             result_tick;
  logic [CANDIDATES-1:0]            transport_valid;
  logic                             transport_valid_clk;
  logic [CANDIDATES*ENTRY_BITS-1:0] transport;
  logic [4*ENTRY_BITS-1:0]          half;
  logic                             half_clk;
  logic                             half_active;
  logic [2*ENTRY_BITS-1:0]          merge;
  logic                             merge_clk;
  logic                             merge_active;
  logic                             result_clk;
  logic                             result_active;

  // stage ticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_tick <= 1'b0;
      merge_tick <= 1'b0;
      result_tick <= 1'b0;
    end else begin
      sort_tick <= load;
      merge_tick <= sort_tick;
      result_tick <= merge_tick;
    end
  end

  // transport register, data loaded only for a record
  tas_clock_gate u_transport_valid_gate (
    .clk         (clk),
    .enable      (load && (|candidate_valid || |transport_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (transport_valid_clk)
  );

  always_ff @(posedge transport_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= '0;
    end else begin
      transport_valid <= candidate_valid;
    end
  end

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_transport
    logic                   data_clk;
    logic [STORED_BITS-1:0] data;

    tas_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load && candidate_valid[candidate]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= candidate_data[candidate*STORED_BITS +: STORED_BITS];
    end

    assign transport[candidate*ENTRY_BITS +: ENTRY_BITS] = {transport_valid[candidate], INDEX_BITS'(candidate), data};
  end

  // best two of each half
  assign half_active = |transport_valid || half[VALID_BIT] || half[2*ENTRY_BITS+VALID_BIT];

  tas_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (sort_tick && half_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= '0;
    end else begin
      half <= {best_two(transport[4*ENTRY_BITS +: 4*ENTRY_BITS]), best_two(transport[0 +: 4*ENTRY_BITS])};
    end
  end

  // best two of the station
  assign merge_active = half[VALID_BIT] || half[2*ENTRY_BITS+VALID_BIT] || merge[VALID_BIT];

  tas_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_tick && merge_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge <= '0;
    end else begin
      merge <= best_two(half);
    end
  end

  // result registers at the east pins
  assign result_active = merge[VALID_BIT] || result_first[STATION_RESULT_BITS-1];

  tas_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_tick && result_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_first <= '0;
      result_second <= '0;
    end else begin
      result_first <= result(merge[0 +: ENTRY_BITS]);
      result_second <= result(merge[ENTRY_BITS +: ENTRY_BITS]);
    end
  end

  assign busy = |transport_valid || half_active || merge_active || result_active;

endmodule
