`timescale 1ps/1ps
`include "power_ports.svh"

module power_replay;

  logic         rx_clk;
  logic         rx_rst_n;
  logic [15:0]  link_valid;
  logic [703:0] link_data;
  logic         core_clk;
  logic         core_rst_n;
  logic         orbit_start;
  wire          out_strobe;
  wire  [11:0]  out_crossing;
  wire  [36:0]  out_first;
  wire  [36:0]  out_second;
  logic         axi_clk;
  logic         axi_rst_n;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  drumlin_tas dut (.*);

  logic [$bits(`POWER_INPUTS())-1:0] inputs;
  logic [$bits(`POWER_OUTPUTS())-1:0] outputs;
  logic [$bits(`POWER_OUTPUTS())-1:0] expected;
  string  record;
  string  dump_file;
  longint start_ns;
  longint end_ns;
  longint at_ps;
  longint expected_ps;
  int     input_file;
  int     output_file;
  int     checked = 0;
  int     mismatches = 0;

  // Recorded port changes. The files are opened in this block rather than ahead of a #0 wait, because
  // a #0 here trips the same Verilator internal error as the bench's forked tasks.
  initial begin
    if (!$value$plusargs("record=%s", record)) $fatal(1, "no +record=PREFIX");
    input_file = $fopen({record, ".inputs"}, "r");
    output_file = $fopen({record, ".outputs"}, "r");
    if (input_file == 0 || output_file == 0) $fatal(1, "cannot read %s.*", record);
    while ($fscanf(input_file, "%d %h\n", at_ps, inputs) == 2) begin
      if (at_ps > $time) #(at_ps - $time);
      `POWER_INPUTS() = inputs;
    end
  end

  // outputs against the record, at the same edges
  always @(posedge core_clk) begin
    if ($fscanf(output_file, "%d %h\n", expected_ps, expected) == 2) begin
      outputs = `POWER_OUTPUTS();
      checked++;
      if (expected_ps != $time || outputs !== expected) begin
        mismatches++;
        if (mismatches <= 5)
          $display("MISMATCH at %0d ps (recorded at %0d ps): %h, recorded %h", $time, expected_ps, outputs, expected);
      end
    end
  end

  // the window
  initial begin
    if (!$value$plusargs("window_start_ns=%d", start_ns) || !$value$plusargs("window_end_ns=%d", end_ns)
        || !$value$plusargs("window_dump=%s", dump_file))
      $fatal(1, "needs +window_start_ns, +window_end_ns and +window_dump");
    #(start_ns * 1000);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    #((end_ns - start_ns) * 1000);
    $display("REPLAY %0d edges checked, %0d mismatches", checked, mismatches);
    if (mismatches == 0 && checked > 0) $display("WINDOW %0d %0d %s", start_ns, end_ns, dump_file);
    $finish;
  end

endmodule
