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

  logic                                   core_reset_n;
  logic                                   rx_port_level;
  logic                                   rx_core_level;
  logic                                   rx_clear_n;
  logic                                   rx_accept;
  logic [STATION_LINKS-1:0]               rx_pending;
  logic [1:0]                             phase;
  logic                                   timer_clk;
  logic [CROSSING_BITS-1:0]               release_crossing;
  logic [POSITION_BITS-1:0]               release_position;
  logic                                   flush;
  logic                                   release_cycle;
  logic                                   flush_cycle;
  logic                                   config_clk;
  logic [STATION_LINKS*CROSSING_BITS-1:0] offset;
  logic [STATION_LINKS-1:0]               link_enable;
  logic [3:1]                             release_tick;
  logic [2*STATION_LINKS-1:0]             candidate_valid;
  logic [2*STATION_LINKS*STORED_BITS-1:0] candidate_data;
  logic [STATION_LINKS-1:0]               link_busy;
  logic                                   sort_busy;

  // core reset
  tas_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  // The receive side of the FIFOs is reset only synchronously, so that a write pointer
  // never jumps under the core-side synchronizer.
  tas_sync u_rx_port_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (rx_rst_n),
    .q     (rx_port_level)
  );

  tas_sync u_rx_core_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (rx_core_level)
  );

  assign rx_clear_n = test_mode ? core_rst_n : rx_core_level;
  assign rx_accept = test_mode ? rx_rst_n && core_rst_n : rx_port_level && rx_core_level;

  // timer inputs, phase on every edge and the rest at phase 0
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      // phase 2, so that no release edge comes before the timer's first phase 0
      phase <= 2'd2;
    end else begin
      phase <= timer_phase;
    end
  end

  tas_clock_gate u_timer_gate (
    .clk         (core_clk),
    .enable      (timer_phase == 2'd0 || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      release_crossing <= '0;
      release_position <= '0;
      flush <= 1'b0;
    end else begin
      release_crossing <= timer_release;
      release_position <= timer_position;
      flush <= timer_flush;
    end
  end

  assign release_cycle = phase == 2'd0 && !flush;
  assign flush_cycle = phase == 2'd0 && flush;

  // configuration inputs, clocked only on a change
  tas_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (cfg_offset != offset || cfg_enable != link_enable || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      offset <= '0;
      link_enable <= '0;
    end else begin
      offset <= cfg_offset;
      link_enable <= cfg_enable;
    end
  end

  // links
  for (genvar link = 0; link < STATION_LINKS; link++) begin : g_link
    logic                     pop_valid;
    logic [RECORD_BITS-1:0]   pop_record;
    logic                     fifo_busy;
    logic                     record_valid;
    logic [POSITION_BITS-1:0] record_slot;
    logic                     record_window;
    logic                     record_window_advanced;
    logic [STORED_BITS-1:0]   record_data;
    logic                     crossing_busy;
    logic                     ring_busy;

    tas_link_fifo u_fifo (
      .rx_clk       (rx_clk),
      .rx_clear_n   (rx_clear_n),
      .rx_accept    (rx_accept),
      .link_valid   (link_valid[link]),
      .link_data    (link_data[link*RECORD_BITS +: RECORD_BITS]),
      .rx_pending   (rx_pending[link]),
      .core_clk     (core_clk),
      .core_reset_n (core_reset_n),
      .link_enable  (link_enable[link]),
      .pop_valid    (pop_valid),
      .pop_record   (pop_record),
      .core_pending (fifo_busy),
      .scan_en      (scan_en)
    );

    tas_crossing u_crossing (
      .clk                 (core_clk),
      .rst_n               (core_reset_n),
      .scan_en             (scan_en),
      .offset              (offset[link*CROSSING_BITS +: CROSSING_BITS]),
      .release_crossing    (release_crossing),
      .release_position    (release_position),
      .in_valid            (pop_valid),
      .in_record           (pop_record),
      .out_valid           (record_valid),
      .out_slot            (record_slot),
      .out_window          (record_window),
      .out_window_advanced (record_window_advanced),
      .out_data            (record_data),
      .busy                (crossing_busy)
    );

    tas_ring u_ring (
      .clk                    (core_clk),
      .rst_n                  (core_reset_n),
      .scan_en                (scan_en),
      .release_cycle          (release_cycle),
      .flush_cycle            (flush_cycle),
      .release_position       (release_position),
      .record_valid           (record_valid),
      .record_slot            (record_slot),
      .record_window          (record_window),
      .record_window_advanced (record_window_advanced),
      .record_data            (record_data),
      .event_stored           (event_stored[link]),
      .event_third            (event_third[link]),
      .event_late             (event_late[link]),
      .candidate_valid        (candidate_valid[2*link +: 2]),
      .candidate_data         (candidate_data[2*link*STORED_BITS +: 2*STORED_BITS]),
      .busy                   (ring_busy)
    );

    assign link_busy[link] = fifo_busy || crossing_busy || ring_busy;
  end

  // release pipeline, started by every release and flush edge
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      release_tick <= '0;
    end else begin
      release_tick <= {release_tick[2:1], phase == 2'd0};
    end
  end

  tas_station_sort u_sort (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .load            (release_tick[3]),
    .candidate_valid (candidate_valid),
    .candidate_data  (candidate_data),
    .result_first    (result_first),
    .result_second   (result_second),
    .busy            (sort_busy)
  );

  // wake outputs
  always_ff @(posedge rx_clk) begin
    wake_pending <= |rx_pending;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      wake_busy <= 1'b0;
    end else begin
      wake_busy <= |link_busy || sort_busy;
    end
  end

  // the scan flow stitches the chains and drives scan_out
  assign scan_out = '0;

endmodule
