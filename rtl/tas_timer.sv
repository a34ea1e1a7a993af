module tas_timer
  import tas_pkg::*;
#(
  parameter int LATENCY_RESET
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     orbit_start,
  input  logic [7:0]               latency,
  output logic [1:0]               timer_phase,
  output logic [CROSSING_BITS-1:0] timer_release,
  output logic [POSITION_BITS-1:0] timer_position,
  output logic                     timer_flush,
  output logic                     release_edge
);

  localparam logic [CROSSING_BITS-1:0] LAST_CROSSING = CROSSING_BITS'(ORBIT - 1);
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(RING_DEPTH - 1);
  localparam logic [CROSSING_BITS-1:0] ORBIT_LENGTH = CROSSING_BITS'(ORBIT);
  localparam logic [POSITION_BITS-1:0] RING_LENGTH = POSITION_BITS'(RING_DEPTH);
  localparam logic [CROSSING_BITS-1:0] RELEASE_RESET = CROSSING_BITS'((ORBIT - LATENCY_RESET) % ORBIT);
  localparam logic [POSITION_BITS-1:0] POSITION_RESET = POSITION_BITS'((RING_DEPTH - LATENCY_RESET) % RING_DEPTH);

  logic                     orbit_seen;
  logic                     orbit_before;
  logic                     orbit_rise;
  logic                     orbit_waiting;
  logic                     orbit_load;
  logic [CROSSING_BITS-1:0] crossing;
  logic [POSITION_BITS-1:0] position;
  logic [7:0]               latency_in_force;

  logic                     crossing_start;
  logic                     last_crossing;
  logic [CROSSING_BITS-1:0] next_crossing;
  logic [POSITION_BITS-1:0] next_position;
  logic [CROSSING_BITS:0]   release_difference;
  logic [POSITION_BITS:0]   position_difference;
  logic [CROSSING_BITS-1:0] next_release;
  logic [POSITION_BITS-1:0] next_release_position;
  logic                     next_flush;

  // orbit start port register and rise
  // orbit_seen has no reset, so the first cycle after the release is judged
  // against the one before it, and orbit_before leaves reset high so that a
  // level held through the reset is not taken as a rise
  always_ff @(posedge clk) begin
    orbit_seen <= orbit_start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orbit_before <= 1'b1;
    end else begin
      orbit_before <= orbit_seen;
    end
  end

  assign orbit_rise = orbit_seen && !orbit_before;

  // an orbit start waits for the next crossing boundary
  assign crossing_start = timer_phase == 2'd2;
  assign orbit_load = orbit_rise || orbit_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orbit_waiting <= 1'b0;
    end else begin
      orbit_waiting <= orbit_load && !crossing_start;
    end
  end

  // next crossing
  assign last_crossing = crossing == LAST_CROSSING;
  assign next_crossing = (orbit_load || last_crossing) ? '0 : crossing + 1'b1;
  assign next_position = (position == LAST_POSITION) ? '0 : position + 1'b1;

  // release crossing and its ring position under the latency about to take force
  assign release_difference = {1'b0, next_crossing} - (CROSSING_BITS + 1)'(latency);
  assign next_release = release_difference[CROSSING_BITS]
                      ? release_difference[CROSSING_BITS-1:0] + ORBIT_LENGTH
                      : release_difference[CROSSING_BITS-1:0];

  assign position_difference = {1'b0, next_position} - (POSITION_BITS + 1)'(latency);
  assign next_release_position = position_difference[POSITION_BITS]
                               ? position_difference[POSITION_BITS-1:0] + RING_LENGTH
                               : position_difference[POSITION_BITS-1:0];

  // a jump of the crossing or a new latency empties every ring at the coming release edge
  assign next_flush = (orbit_load && !last_crossing) || latency != latency_in_force;

  // phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_phase <= 2'd0;
    end else if (crossing_start) begin
      timer_phase <= 2'd0;
    end else begin
      timer_phase <= timer_phase + 1'b1;
    end
  end

  // crossing, ring position and the values broadcast to the stations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing         <= '0;
      position         <= '0;
      latency_in_force <= 8'(LATENCY_RESET);
      timer_release    <= RELEASE_RESET;
      timer_position   <= POSITION_RESET;
      timer_flush      <= 1'b0;
    end else if (crossing_start) begin
      crossing         <= next_crossing;
      position         <= next_position;
      latency_in_force <= latency;
      timer_release    <= next_release;
      timer_position   <= next_release_position;
      timer_flush      <= next_flush;
    end
  end

  // the edge that ends phase 1 is a release edge
  assign release_edge = timer_phase == 2'd1;

endmodule
