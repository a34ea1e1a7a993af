module tas_output
  import tas_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          release_edge,
  input  logic [CROSSING_BITS-1:0]      release_crossing,
  input  logic [OUTPUT_RESULT_BITS-1:0] best_first,
  input  logic [OUTPUT_RESULT_BITS-1:0] best_second,
  output logic                          sort_capture,
  output logic                          sort_order,
  output logic                          sort_merge,
  output logic                          out_strobe,
  output logic [CROSSING_BITS-1:0]      out_crossing,
  output logic [OUTPUT_RESULT_BITS-1:0] out_first,
  output logic [OUTPUT_RESULT_BITS-1:0] out_second
);

  localparam int OUTPUT_EDGE = 10;
  localparam int CROSSING_STAGES = 4;

  logic [OUTPUT_EDGE-1:0]   in_flight;
  logic [CROSSING_BITS-1:0] crossing_line [CROSSING_STAGES];
  logic                     crossing_clk;
  logic                     output_clk;

  // releases in flight, bit k set in the cycle after edge k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[OUTPUT_EDGE-2:0], release_edge};
    end
  end

  assign sort_capture = in_flight[6];
  assign sort_order = in_flight[7];
  assign sort_merge = in_flight[8];

  // release crossing, moved on at every release edge
  // releases are exactly three cycles apart, so the crossing of the release at
  // edge 0 sits in the last stage from edge 9 to edge 12
  // every gate here also opens during reset, because simulators act on the
  // falling edge of an asynchronous reset and a reset net that starts low has none
  tas_clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (release_edge || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CROSSING_STAGES; k++) begin
        crossing_line[k] <= '0;
      end
    end else begin
      crossing_line[0] <= release_crossing;
      for (int k = 1; k < CROSSING_STAGES; k++) begin
        crossing_line[k] <= crossing_line[k-1];
      end
    end
  end

  // output register, edge 10
  tas_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (in_flight[OUTPUT_EDGE-1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_crossing <= '0;
      out_first    <= '0;
      out_second   <= '0;
    end else begin
      out_crossing <= crossing_line[CROSSING_STAGES-1];
      out_first    <= best_first;
      out_second   <= best_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_strobe <= 1'b0;
    end else begin
      out_strobe <= in_flight[OUTPUT_EDGE-1];
    end
  end

endmodule
