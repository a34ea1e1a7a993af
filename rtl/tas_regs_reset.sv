module tas_regs_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic regs_rst_n
);

  localparam int DELAY = 14;

  logic             rst_seen_n;
  logic [DELAY-1:0] low_run_n;
  logic             hold_n;

  tas_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_seen_n)
  );

  // core reset seen low on each of the last DELAY edges
  // these flops have no reset because they count while the core reset lasts,
  // and a high sample sets every stage, so a power-up value clears by itself
  always_ff @(posedge clk) begin
    low_run_n <= {low_run_n[DELAY-2:0], rst_seen_n} | {DELAY{rst_seen_n}};
  end

  // assert on the 16th edge after the fall, release two edges after the rise
  // the OR can glitch only for a core reset shorter than its minimum, or for one
  // asserted again on the edge after its release, while the registers still
  // hold their reset values
  assign hold_n = rst_n || (low_run_n[DELAY-1] && !test_mode);

  tas_reset_sync u_release (
    .clk        (clk),
    .rst_n      (hold_n),
    .test_mode  (test_mode),
    .sync_rst_n (regs_rst_n)
  );

endmodule
