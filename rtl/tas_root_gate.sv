module tas_root_gate
  import tas_pkg::*;
(
  input  logic                     rx_clk,
  input  logic                     rx_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     core_rst_sync_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [STATION_LINKS-1:0] link_valid,
  input  logic                     wake_pending,
  input  logic                     wake_busy,
  output logic                     station_rx_clk,
  output logic                     station_core_clk
);

  localparam int HOLD = 32;
  localparam int HOLD_BITS = $clog2(HOLD + 1);

  logic                 rx_hold_rst_n;
  logic                 rx_reason;
  logic [HOLD_BITS-1:0] rx_hold;
  logic                 rx_enable;

  logic                 pending;
  logic [HOLD_BITS-1:0] core_hold;
  logic                 core_enable;

  // receive gate
  // link_valid comes straight from the ports, so the edge that samples a
  // record is already passed, and the hold counter is held full by its reset
  // while either reset port is low
  tas_reset_sync u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n && core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (rx_hold_rst_n)
  );

  assign rx_reason = |link_valid || wake_pending;

  always_ff @(posedge rx_clk or negedge rx_hold_rst_n) begin
    if (!rx_hold_rst_n) begin
      rx_hold <= HOLD_BITS'(HOLD);
    end else if (rx_reason) begin
      rx_hold <= HOLD_BITS'(HOLD);
    end else if (rx_hold != '0) begin
      rx_hold <= rx_hold - 1'b1;
    end
  end

  assign rx_enable = rx_reason || rx_hold != '0 || !rx_rst_n || !core_rst_n;

  tas_clock_gate u_rx_gate (
    .clk         (rx_clk),
    .enable      (rx_enable),
    .test_enable (scan_en),
    .gated_clk   (station_rx_clk)
  );

  // core gate
  // the hold counter is held full while the core reset synchronizer is low
  tas_sync u_pending_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (wake_pending),
    .q     (pending)
  );

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_hold <= HOLD_BITS'(HOLD);
    end else if (pending || wake_busy) begin
      core_hold <= HOLD_BITS'(HOLD);
    end else if (core_hold != '0) begin
      core_hold <= core_hold - 1'b1;
    end
  end

  assign core_enable = pending || wake_busy || !core_rst_n || !core_rst_sync_n || core_hold != '0;

  tas_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (station_core_clk)
  );

endmodule
