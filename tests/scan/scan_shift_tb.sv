`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_params.svh"

  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int STATION_CHAINS = 8;
  localparam int PATTERN_BITS = 512;
  localparam int LONGEST = STATION_SCAN_FLOPS > OWN_SCAN_FLOPS ? STATION_SCAN_FLOPS : OWN_SCAN_FLOPS;
  localparam int LIMIT = LONGEST + PATTERN_BITS + 64;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // every clock port rises at 20 ns and every 40 ns after
  always #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  logic [30:0] prbs;
  logic        pattern [CHAINS][PATTERN_BITS];
  int          first_known [CHAINS];
  int          compared [CHAINS];
  int          first_error [CHAINS];
  int          errors [CHAINS];
  int          given_up [CHAINS];
  int          cycle;
  int          finished;
  int          failures;
  int          checks;
  logic        observed;

  // PRBS31 per chain, each from its own seed
  function automatic logic [30:0] prbs_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // A chain cannot hold more than the scan flops that its partition's other chains leave over, so a chain
  // without output is given up once that many cycles have passed.
  function automatic int flops_left(int chain);
    int first;
    int count;
    int left;
    if (chain < STATION_CHAINS * STATIONS) begin
      first = chain - chain % STATION_CHAINS;
      count = STATION_CHAINS;
      left = STATION_SCAN_FLOPS;
    end else begin
      first = STATION_CHAINS * STATIONS;
      count = CHAINS - first;
      left = OWN_SCAN_FLOPS;
    end
    for (int other = first; other < first + count; other++)
      if (other != chain && first_known[other] >= 0)
        left -= first_known[other];
    return left;
  endfunction

  task automatic report_chain(int chain);
    string name;
    if (chain < STATION_CHAINS * STATIONS && STATIONS > 1)
      name = $sformatf("chain %2d (station %0d chain %0d)", chain, chain / STATION_CHAINS, chain % STATION_CHAINS);
    else if (chain < STATION_CHAINS * STATIONS)
      name = $sformatf("chain %2d (station chain %0d)", chain, chain);
    else
      name = $sformatf("chain %2d (top)", chain);
    if (first_known[chain] < 0) begin
      $display("%-30sFAIL  no known bit at scan_out after %0d cycles", name,
               given_up[chain] >= 0 ? given_up[chain] : cycle);
      failures++;
    end else if (compared[chain] < PATTERN_BITS) begin
      $display("%-30sFAIL  first known bit after %0d cycles, only %0d of %0d pattern bits seen", name,
               first_known[chain], compared[chain], PATTERN_BITS);
      failures++;
    end else if (errors[chain] > 0) begin
      $display("%-30sFAIL  first known bit after %0d cycles, %0d of %0d pattern bits wrong, the first at bit %0d",
               name, first_known[chain], errors[chain], PATTERN_BITS, first_error[chain]);
      failures++;
    end else begin
      $display("%-30sok    length %0d, %0d pattern bits intact", name, first_known[chain], PATTERN_BITS);
    end
  endtask

  // the lengths of a partition's chains must add up to its scan flops
  task automatic report_partition(string name, int first, int count, int scan_flops, int plain_flops);
    int total;
    bit known;
    total = 0;
    known = 1;
    for (int chain = first; chain < first + count; chain++) begin
      if (first_known[chain] < 0 || errors[chain] > 0 || compared[chain] < PATTERN_BITS)
        known = 0;
      total += first_known[chain];
    end
    if (!known) begin
      $display("%-30sFAIL  chain lengths not all measured, %0d scan flops in the netlist", name, scan_flops);
      failures++;
    end else if (total != scan_flops || plain_flops != 0) begin
      $display("%-30sFAIL  %0d flops on %0d chains, %0d scan flops and %0d flops without scan in the netlist",
               name, total, count, scan_flops, plain_flops);
      failures++;
    end else begin
      $display("%-30sok    %0d flops on %0d chains, every scan flop of the netlist", name, total, count);
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs = 31'h2a3c_5e01 ^ (31'(chain + 1) * 31'h0001_9e37);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        prbs = prbs_step(prbs);
        pattern[chain][bit_index] = prbs[0];
      end
      first_known[chain] = -1;
      compared[chain] = 0;
      first_error[chain] = -1;
      errors[chain] = 0;
      given_up[chain] = -1;
    end
    $display("%0s: %0d chains, shift clock %0.1f ns on %0s, scan_en and test_mode asserted", LEVEL, CHAINS,
             SHIFT_PERIOD, CLOCKS);

    // Sample and drive 10 ns before each rising edge. Zeros follow the pattern, so that the stations fall
    // quiet while the top's longer chains are still shifting.
    #(SHIFT_PERIOD / 4.0);
    finished = 0;
    for (cycle = 0; cycle < LIMIT && finished < CHAINS; cycle++) begin
      finished = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (first_known[chain] < 0 && (observed === 1'b0 || observed === 1'b1))
          first_known[chain] = cycle;
        if (first_known[chain] >= 0 && compared[chain] < PATTERN_BITS) begin
          if (observed !== pattern[chain][compared[chain]]) begin
            if (errors[chain] == 0)
              first_error[chain] = compared[chain];
            errors[chain]++;
          end
          compared[chain]++;
        end
        if (first_known[chain] < 0 && given_up[chain] < 0 && cycle > flops_left(chain))
          given_up[chain] = cycle;
        if (compared[chain] == PATTERN_BITS || given_up[chain] >= 0)
          finished++;
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      #(SHIFT_PERIOD);
    end

    failures = 0;
    checks = CHAINS + STATIONS + (CHAINS > STATION_CHAINS * STATIONS);
    for (int chain = 0; chain < CHAINS; chain++)
      report_chain(chain);
    for (int station = 0; station < STATIONS; station++)
      report_partition($sformatf("station %0d", station), STATION_CHAINS * station, STATION_CHAINS,
                       STATION_SCAN_FLOPS, STATION_PLAIN_FLOPS);
    if (CHAINS > STATION_CHAINS * STATIONS)
      report_partition("top", STATION_CHAINS * STATIONS, CHAINS - STATION_CHAINS * STATIONS, OWN_SCAN_FLOPS,
                       OWN_PLAIN_FLOPS);
    if (failures == 0)
      $display("SCAN SHIFT PASS %0s: %0d chains after %0d cycles", LEVEL, CHAINS, cycle);
    else
      $display("SCAN SHIFT FAIL %0s: %0d of %0d checks failed after %0d cycles", LEVEL, failures, checks, cycle);
    $finish;
  end

endmodule
