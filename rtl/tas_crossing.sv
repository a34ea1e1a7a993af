module tas_crossing
  import tas_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // configuration and timer, as registered in the partition
  input  logic [CROSSING_BITS-1:0] offset,
  input  logic [CROSSING_BITS-1:0] release_crossing,
  input  logic [POSITION_BITS-1:0] release_position,

  // popped record
  input  logic                     in_valid,
  input  logic [RECORD_BITS-1:0]   in_record,

  // record for the ring
  output logic                     out_valid,
  output logic [POSITION_BITS-1:0] out_slot,
  output logic                     out_window,
  output logic                     out_window_advanced,
  output logic [STORED_BITS-1:0]   out_data,
  output logic                     busy
);

  // signed widths hold every intermediate sum without overflow
  localparam int SUM_BITS = CROSSING_BITS + 2;
  localparam int AHEAD_BITS = CROSSING_BITS + 4;

  // distance limits for the current release crossing and for the next one
  localparam logic signed [SUM_BITS-1:0] WINDOW_LAST = SUM_BITS'(RING_DEPTH - 1);
  localparam logic signed [SUM_BITS-1:0] WRAPPED_LAST = SUM_BITS'(RING_DEPTH - 1 - ORBIT);
  localparam logic signed [SUM_BITS-1:0] ADVANCED_LAST = SUM_BITS'(RING_DEPTH);
  localparam logic signed [SUM_BITS-1:0] WRAPPED_ADVANCED_FIRST = SUM_BITS'(2 - ORBIT);
  localparam logic signed [SUM_BITS-1:0] WRAPPED_ADVANCED_LAST = SUM_BITS'(RING_DEPTH - ORBIT);

  logic                            aligned_clk;
  logic [SUM_BITS-1:0]             sum;
  logic [SUM_BITS-1:0]             sum_less_orbit;
  logic [SUM_BITS-1:0]             sum_less_two_orbits;
  logic [CROSSING_BITS-1:0]        aligned;
  logic                            aligned_valid;
  logic [CROSSING_BITS-1:0]        aligned_crossing;
  logic [STORED_BITS-1:0]          aligned_data;
  logic signed [SUM_BITS-1:0]      distance;
  logic signed [AHEAD_BITS-1:0]    ahead;
  logic signed [AHEAD_BITS-1:0]    ahead_less_ring;
  logic [POSITION_BITS-1:0]        ahead_wrapped;
  logic signed [AHEAD_BITS-1:0]    ahead_wrapped_less_ring;
  logic [POSITION_BITS-1:0]        ahead_slot;
  logic                            window;
  logic                            window_advanced;
  logic                            slot_clk;

  // aligned crossing, (count + offset) mod ORBIT
  assign sum = SUM_BITS'(in_record[RECORD_BITS-1:STORED_BITS]) + SUM_BITS'(offset);
  assign sum_less_orbit = sum - SUM_BITS'(ORBIT);
  assign sum_less_two_orbits = sum - SUM_BITS'(2 * ORBIT);

  assign aligned = !sum_less_two_orbits[SUM_BITS-1] ? sum_less_two_orbits[CROSSING_BITS-1:0]
                 : !sum_less_orbit[SUM_BITS-1] ? sum_less_orbit[CROSSING_BITS-1:0]
                 : sum[CROSSING_BITS-1:0];

  tas_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_crossing <= aligned;
    aligned_data <= in_record[STORED_BITS-1:0];
  end

  // distance ahead of the release crossing, before the modulo
  assign distance = SUM_BITS'(aligned_crossing) - SUM_BITS'(release_crossing);

  assign window = (distance >= 1 && distance <= WINDOW_LAST)
               || distance <= WRAPPED_LAST;
  assign window_advanced = (distance >= 2 && distance <= ADVANCED_LAST)
                        || (distance >= WRAPPED_ADVANCED_FIRST && distance <= WRAPPED_ADVANCED_LAST);

  // The slot is chosen among four sums formed side by side, to keep the modulo
  // of the distance and the modulo of the ring position out of one carry chain.
  assign ahead = AHEAD_BITS'(release_position) + AHEAD_BITS'(aligned_crossing) - AHEAD_BITS'(release_crossing);
  assign ahead_less_ring = ahead - AHEAD_BITS'(RING_DEPTH);
  assign ahead_wrapped = ahead[POSITION_BITS-1:0] + POSITION_BITS'(ORBIT);
  assign ahead_wrapped_less_ring = ahead + AHEAD_BITS'(ORBIT - RING_DEPTH);

  assign ahead_slot = distance < 0 ? (ahead_wrapped_less_ring >= 0 ? ahead_wrapped_less_ring[POSITION_BITS-1:0] : ahead_wrapped)
                    : (ahead_less_ring >= 0 ? ahead_less_ring[POSITION_BITS-1:0] : ahead[POSITION_BITS-1:0]);

  tas_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    out_slot <= ahead_slot;
    out_window <= window;
    out_window_advanced <= window_advanced;
    out_data <= aligned_data;
  end

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      aligned_valid <= in_valid;
      out_valid <= aligned_valid;
    end
  end

  assign busy = aligned_valid || out_valid;

endmodule
