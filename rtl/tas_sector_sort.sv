module tas_sector_sort
  import tas_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   capture,
  input  logic                                   order,
  input  logic                                   merge,
  input  logic [STATIONS*STATION_RESULT_BITS-1:0] station_first,
  input  logic [STATIONS*STATION_RESULT_BITS-1:0] station_second,
  output logic [OUTPUT_RESULT_BITS-1:0]          best_first,
  output logic [OUTPUT_RESULT_BITS-1:0]          best_second
);

  localparam int KEY_BITS = 1 + QUALITY_BITS;
  localparam int PAIRS = STATIONS / 2;

  typedef logic [STATION_RESULT_BITS-1:0] result_t;
  typedef logic [OUTPUT_RESULT_BITS-1:0] entry_t;

  function automatic logic [KEY_BITS-1:0] result_key(result_t result);
    return {result[STATION_RESULT_BITS-1], result[QUALITY_BITS-1:0]};
  endfunction

  function automatic logic [KEY_BITS-1:0] entry_key(entry_t entry);
    return {entry[OUTPUT_RESULT_BITS-1], entry[QUALITY_BITS-1:0]};
  endfunction

  function automatic entry_t to_entry(result_t result, logic [1:0] station);
    return {result[STATION_RESULT_BITS-1], station, result[STATION_RESULT_BITS-2:0]};
  endfunction

  result_t first [STATIONS];
  result_t second [STATIONS];

  logic [PAIRS-1:0] upper_first;
  logic [PAIRS-1:0] upper_second;

  entry_t pair_first [PAIRS];
  entry_t pair_second [PAIRS];
  logic   upper_best;
  logic   upper_next;

  logic capture_clk;
  logic order_clk;
  logic merge_clk;

  // input register, edge 7
  // every gate here also opens during reset, because simulators act on the
  // falling edge of an asynchronous reset and a reset net that starts low has none
  tas_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STATIONS; s++) begin
        first[s]  <= '0;
        second[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        first[s]  <= station_first[s*STATION_RESULT_BITS +: STATION_RESULT_BITS];
        second[s] <= station_second[s*STATION_RESULT_BITS +: STATION_RESULT_BITS];
      end
    end
  end

  // order within each pair of stations, edge 8
  // only decisions are registered, since releases are exactly three cycles
  // apart and the input register holds its data until edge 10
  tas_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (order || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_first  <= '0;
      upper_second <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (result_key(first[2*p+1]) > result_key(first[2*p])) begin
          upper_first[p]  <= 1'b1;
          upper_second[p] <= result_key(second[2*p+1]) > result_key(first[2*p]);
        end else begin
          upper_first[p]  <= 1'b0;
          upper_second[p] <= result_key(first[2*p+1]) > result_key(second[2*p]);
        end
      end
    end
  end

  // best two of each pair
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      if (upper_first[p]) begin
        pair_first[p]  = to_entry(first[2*p+1], 2'(2*p+1));
        pair_second[p] = upper_second[p] ? to_entry(second[2*p+1], 2'(2*p+1))
                                         : to_entry(first[2*p], 2'(2*p));
      end else begin
        pair_first[p]  = to_entry(first[2*p], 2'(2*p));
        pair_second[p] = upper_second[p] ? to_entry(first[2*p+1], 2'(2*p+1))
                                         : to_entry(second[2*p], 2'(2*p));
      end
    end
  end

  // order between the pairs, edge 9
  tas_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_best <= 1'b0;
      upper_next <= 1'b0;
    end else if (entry_key(pair_first[1]) > entry_key(pair_first[0])) begin
      upper_best <= 1'b1;
      upper_next <= entry_key(pair_second[1]) > entry_key(pair_first[0]);
    end else begin
      upper_best <= 1'b0;
      upper_next <= entry_key(pair_first[1]) > entry_key(pair_second[0]);
    end
  end

  // best two of the sector, taken by the output register at edge 10
  // an invalid result always comes from station 0, the first in the tie order,
  // so its station field is already zero
  assign best_first = upper_best ? pair_first[1] : pair_first[0];
  assign best_second = upper_best ? (upper_next ? pair_second[1] : pair_first[0])
                                  : (upper_next ? pair_first[1] : pair_second[0]);

endmodule
