`timescale 1ns/1ps

module drumlin_tas_tb;

  localparam int ORBIT = 3564;
  localparam int LINKS = 16;
  localparam int WRITE_PATH = 16;
  localparam int COUNT_PATH = 32;
  localparam int RELEASE_TO_OUTPUT = 10;
  localparam int CASE_WORDS = 8192;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_RING = 12'h004;
  localparam logic [11:0] ADDR_LATENCY = 12'h008;
  localparam logic [11:0] ADDR_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_CLEAR_STORED = 12'h010;
  localparam logic [11:0] ADDR_CLEAR_THIRD = 12'h014;
  localparam logic [11:0] ADDR_CLEAR_LATE = 12'h018;
  localparam logic [11:0] ADDR_OFFSET = 12'h040;
  localparam logic [11:0] ADDR_STORED = 12'h100;
  localparam logic [11:0] ADDR_THIRD = 12'h140;
  localparam logic [11:0] ADDR_LATE = 12'h180;
  localparam logic [31:0] ID_VALUE = 32'h5441_5301;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // record states in the scoreboard
  localparam byte RELEASABLE = 1;
  localparam byte RELEASED = 2;
  localparam byte FORBIDDEN = 3;

  // record classes
  localparam int AMBIGUOUS = 0;
  localparam int WINDOW = 1;
  localparam int LATE = 2;

  // traffic modes
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_TRACKED = 1;
  localparam int TRAFFIC_FREE = 2;

  logic         rx_clk = 1'b0;
  logic         rx_rst_n = 1'b1;
  logic [15:0]  link_valid = '0;
  logic [703:0] link_data = '0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         orbit_start = 1'b0;
  logic         out_strobe;
  logic [11:0]  out_crossing;
  logic [36:0]  out_first;
  logic [36:0]  out_second;
  logic         axi_clk = 1'b0;
  logic         axi_rst_n = 1'b1;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  drumlin_tas dut (.*);

  // run control
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  longint core_ps = 8316;
  longint rx_ps = 8000;
  longint rx_phase_ps;
  realtime core_period;
  realtime rx_period;

  // clock state
  longint core_edge = 0;
  longint rx_edge = 0;
  bit     core_clock_held = 1'b0;

  // ring and register shadows
  int ring_depth = 256;
  int latency_max = 240;
  int latency_register = 128;
  logic [15:0] enable_register = 16'hFFFF;
  int offset_register [LINKS];

  // timer as derived from the ports
  bit     timer_known = 1'b0;
  longint anchor = 0;
  int     latency_force = 128;
  bit     flush_pending = 1'b0;
  int     latency_next = 0;
  longint check_from = 0;
  longint latency_write_response = 0;

  // output monitor state
  bit     monitor_on = 1'b0;
  bit     have_previous = 1'b0;
  int     previous_crossing = 0;
  longint previous_strobe = 0;
  logic [85:0] held_output = '0;
  int     measured_latency_max = -1;
  int     measured_latency_min = 1000;
  longint strobe_count = 0;
  longint valid_count = 0;
  bit     allow_jump = 1'b0;
  longint flush_edge = 0;

  // traffic
  int  traffic_mode = TRAFFIC_OFF;
  int  traffic_percent = 100;
  int  late_percent = 10;
  int  depth_low = 8;
  int  depth_high = 0;
  bit  traffic_unique_slots = 1'b0;
  int  traffic_budget = -1;
  logic [15:0] traffic_links = 16'hFFFF;
  int  sequence_number = 1;

  typedef struct {
    int          link;
    logic [43:0] data;
    int          crossing;
    int          klass;
    bit          stored;
    longint      cycle;
    longint      sample_ps;
    longint      sample_edge;
    bit          sampled;
    bit          check_cycle;
  } record_t;

  record_t records [$];
  int link_queue [LINKS][$];
  bit drove [LINKS];
  int driving_tag [LINKS];

  // scoreboard
  byte offered [logic [47:0]];
  int  slot_count [LINKS][ORBIT];
  int  slot_tag [LINKS][ORBIT][2];
  longint expected_stored [LINKS];
  longint expected_third [LINKS];
  longint expected_late [LINKS];
  longint counted_min [LINKS];
  longint counted_max [LINKS];
  bit  tracking = 1'b0;

  // reset bookkeeping, in receive edges for the record windows
  longint rx_fall_edge = -100;
  longint rx_release_edge = -100;
  longint core_fall_rx_edge = -100;
  longint core_release_rx_edge = -100;
  longint core_release_edge = 0;
  bit     first_strobe_pending = 1'b0;

  // axi bookkeeping
  bit     axi_lock = 1'b0;
  bit     axi_abort = 1'b0;
  longint last_aw_edge = 0;
  longint last_b_edge = 0;
  longint last_ar_edge = 0;
  longint last_r_edge = 0;
  longint accept_edges [$];

  // directed case
  logic [127:0] case_stimulus [CASE_WORDS*4];
  logic [127:0] case_expected [CASE_WORDS];
  logic [31:0]  case_config [0:127];
  bit     replay = 1'b0;
  int     replay_index = 0;
  int     replay_count = 0;
  longint replay_first = 0;

  // inside a product Verilator truncates $realtime to whole ns, so it is read into a variable first
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic int wrap(longint value);
    longint result = value % ORBIT;
    if (result < 0) result += ORBIT;
    return int'(result);
  endfunction

  function automatic int urandom_range_int(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0t edge=%0d: %s", $realtime, core_edge, message);
    if (errors >= 25) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  task automatic run_core_clock();
    #(core_period);
    forever begin
      // a held clock still counts its edges, which keeps edge numbers tied to time
      if (!core_clock_held) begin
        core_clk = 1'b1;
        axi_clk = ~axi_clk;
      end
      core_edge++;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  task automatic run_receive_clock();
    #(rx_phase_ps / 1000.0);
    forever begin
      rx_clk = 1'b1;
      rx_edge++;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  endtask

  function automatic longint edge_time_ps(longint at_edge);
    return at_edge * core_ps;
  endfunction

  function automatic longint edge_at_ps(longint time_ps);
    return time_ps / core_ps;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_edge(longint at_edge);
    while (core_edge < at_edge) @(negedge core_clk);
  endtask

  // timer
  function automatic int release_at(longint at_edge);
    longint cycle = at_edge - anchor;
    if (cycle < 2) return -1;
    return wrap((cycle - 2) / 3 - latency_force);
  endfunction

  function automatic int classify(int crossing, longint cycle);
    int klass = -1;
    for (longint at_edge = cycle + 1; at_edge <= cycle + WRITE_PATH; at_edge++) begin
      int release_crossing = release_at(at_edge);
      int distance;
      int this_class;
      if (release_crossing < 0) return AMBIGUOUS;
      distance = wrap(crossing - release_crossing);
      this_class = (distance >= 1 && distance <= ring_depth - 1) ? WINDOW : LATE;
      if (klass >= 0 && klass != this_class) return AMBIGUOUS;
      klass = this_class;
    end
    return klass;
  endfunction

  function automatic logic [47:0] record_key(int link, int crossing, logic [31:0] word);
    return {link[3:0], crossing[11:0], word};
  endfunction

  function automatic logic [36:0] result_of(int tag);
    int link = records[tag].link;
    return {1'b1, link[3:2], link[1:0], records[tag].data[31:0]};
  endfunction

  // record generation
  function automatic logic [43:0] make_data(int count, int quality);
    logic [43:0] data;
    int number = sequence_number;
    sequence_number++;
    data[43:32] = count[11:0];
    data[31:27] = 5'($urandom);
    data[26:14] = number[12:0];
    data[13:4] = {number[14:13], 8'($urandom)};
    data[3:0] = quality[3:0];
    return data;
  endfunction

  function automatic int count_for(int link, int crossing);
    int count = wrap(crossing - offset_register[link]);
    if (($urandom % 8) == 0 && count + ORBIT <= 4095) count += ORBIT;
    return count;
  endfunction

  function automatic int new_record(int link, logic [43:0] data, int crossing, longint cycle);
    record_t entry;
    entry.link = link;
    entry.data = data;
    entry.crossing = crossing;
    entry.klass = AMBIGUOUS;
    entry.stored = 1'b0;
    entry.cycle = cycle;
    entry.sample_ps = 0;
    entry.sample_edge = 0;
    entry.sampled = 1'b0;
    entry.check_cycle = 1'b0;
    records.push_back(entry);
    return records.size() - 1;
  endfunction

  // tracked records are judged when they are made, since each link keeps its order
  function automatic void track(int tag);
    int link = records[tag].link;
    int crossing = records[tag].crossing;
    if (!enable_register[link]) begin
      offered[record_key(link, crossing, records[tag].data[31:0])] = FORBIDDEN;
      return;
    end
    if (records[tag].klass == WINDOW) begin
      if (slot_count[link][crossing] < 2) begin
        slot_tag[link][crossing][slot_count[link][crossing]] = tag;
        slot_count[link][crossing]++;
        records[tag].stored = 1'b1;
        expected_stored[link]++;
      end else begin
        expected_third[link]++;
      end
    end else begin
      expected_late[link]++;
    end
    offered[record_key(link, crossing, records[tag].data[31:0])] = records[tag].stored ? RELEASABLE : FORBIDDEN;
  endfunction

  function automatic int tracked_record(int link, longint cycle);
    int crossing;
    int klass;
    int base = release_at(cycle + 1);
    if (base < 0) return -1;
    for (int attempt = 0; attempt < 40; attempt++) begin
      int distance;
      if (int'($urandom % 100) < late_percent)
        distance = urandom_range_int(ring_depth + WRITE_PATH / 3 + 2, ORBIT - 1);
      else
        distance = urandom_range_int(depth_low, depth_high > 0 ? depth_high : ring_depth - 1);
      crossing = wrap(base + distance);
      if (traffic_unique_slots && slot_count[link][crossing] != 0) continue;
      klass = classify(crossing, cycle);
      if (klass != AMBIGUOUS) begin
        int tag = new_record(link, make_data(count_for(link, crossing), int'($urandom % 16)), crossing, cycle);
        records[tag].klass = klass;
        track(tag);
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic int free_record(int link);
    int crossing = int'($urandom % ORBIT);
    int count = count_for(link, crossing);
    return new_record(link, make_data(count, int'($urandom % 16)), crossing, 0);
  endfunction

  // receive side, driven at the falling edge and sampled at the rising edge
  task automatic receive_driver();
    forever begin
      @(negedge rx_clk);
      begin
        longint next_ps = now_ps() + rx_ps / 2;
        longint cycle = edge_at_ps(next_ps);
        for (int link = 0; link < LINKS; link++) begin
          drive_link(link, next_ps, cycle);
        end
      end
    end
  endtask

  function automatic void drive_link(int link, longint next_ps, longint cycle);
    int tag = -1;
    if (drove[link]) begin
      drove[link] = 1'b0;
      link_valid[link] = 1'b0;
      return;
    end
    if (link_queue[link].size() != 0) begin
      int head = link_queue[link][0];
      if (records[head].cycle * core_ps <= next_ps) begin
        tag = link_queue[link].pop_front();
        if (records[tag].check_cycle && edge_at_ps(next_ps) != records[tag].cycle)
          fail($sformatf("stimulus of link %0d for cycle %0d is sampled in cycle %0d",
                         link, records[tag].cycle, edge_at_ps(next_ps)));
      end
    end else if (traffic_mode != TRAFFIC_OFF && traffic_links[link] && traffic_budget != 0
                 && int'($urandom % 100) < traffic_percent) begin
      if (traffic_mode == TRAFFIC_TRACKED) tag = tracked_record(link, cycle);
      else tag = free_record(link);
      if (tag >= 0 && traffic_budget > 0) traffic_budget--;
    end
    if (tag < 0) begin
      link_valid[link] = 1'b0;
      return;
    end
    drove[link] = 1'b1;
    driving_tag[link] = tag;
    link_valid[link] = 1'b1;
    link_data[44*link +: 44] = records[tag].data;
  endfunction

  task automatic receive_sampler();
    forever begin
      @(posedge rx_clk);
      for (int link = 0; link < LINKS; link++) begin
        if (drove[link] && link_valid[link]) on_sample(driving_tag[link]);
      end
    end
  endtask

  function automatic void on_sample(int tag);
    int link = records[tag].link;
    logic [47:0] key;
    bit ignored;
    bit maybe;
    records[tag].sampled = 1'b1;
    records[tag].sample_ps = now_ps();
    records[tag].sample_edge = edge_at_ps(now_ps());
    if (tracking) return;
    key = record_key(link, records[tag].crossing, records[tag].data[31:0]);

    // records near a reset edge may be ignored or handled
    ignored = 1'b0;
    maybe = 1'b0;
    if (!rx_rst_n) begin
      if (rx_edge - rx_fall_edge <= 2) maybe = 1'b1;
      else ignored = 1'b1;
    end else if (rx_edge - rx_release_edge <= 3) begin
      maybe = 1'b1;
    end
    if (!core_rst_n) begin
      if (rx_edge - core_fall_rx_edge <= 2) maybe = 1'b1;
      else ignored = 1'b1;
    end else if (rx_edge - core_release_rx_edge <= 3) begin
      maybe = 1'b1;
    end
    if (!enable_register[link]) ignored = 1'b1;
    if (ignored) begin
      offered[key] = FORBIDDEN;
    end else if (maybe) begin
      offered[key] = RELEASABLE;
      counted_max[link]++;
    end else begin
      offered[key] = RELEASABLE;
      counted_min[link]++;
      counted_max[link]++;
    end
  endfunction

  // scoreboard of released records
  task automatic check_released(logic [36:0] result, int crossing, string which);
    int link = {result[35:34], result[33:32]};
    logic [47:0] key = record_key(link, crossing, result[31:0]);
    if (!offered.exists(key)) begin
      fail($sformatf("%s %h of crossing %0d was never offered on link %0d", which, result, crossing, link));
    end else if (offered[key] == RELEASED) begin
      fail($sformatf("%s %h of crossing %0d released twice", which, result, crossing));
    end else if (offered[key] == FORBIDDEN) begin
      fail($sformatf("%s %h of crossing %0d was ignored, dropped or flushed, yet released", which, result, crossing));
    end else begin
      offered[key] = RELEASED;
    end
  endtask

  function automatic bit better(int candidate, int incumbent);
    if (incumbent < 0) return 1'b1;
    return records[candidate].data[3:0] > records[incumbent].data[3:0];
  endfunction

  task automatic expected_release(int crossing, output logic [36:0] first, output logic [36:0] second);
    int best = -1;
    int next = -1;
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < slot_count[link][crossing]; index++) begin
        int tag = slot_tag[link][crossing][index];
        if (better(tag, best)) begin
          next = best;
          best = tag;
        end else if (better(tag, next)) begin
          next = tag;
        end
      end
      slot_count[link][crossing] = 0;
    end
    first = best >= 0 ? result_of(best) : '0;
    second = next >= 0 ? result_of(next) : '0;
  endtask

  task automatic flush_tracker();
    for (int link = 0; link < LINKS; link++) begin
      for (int crossing = 0; crossing < ORBIT; crossing++) begin
        for (int index = 0; index < slot_count[link][crossing]; index++) begin
          int tag = slot_tag[link][crossing][index];
          offered[record_key(link, crossing, records[tag].data[31:0])] = FORBIDDEN;
        end
        expected_late[link] += slot_count[link][crossing];
        slot_count[link][crossing] = 0;
      end
    end
  endtask

  // release edge of the result shown at a strobe, from the anchored timer
  function automatic int measure_latency(longint at_edge, int crossing, int latency);
    int target = wrap(crossing + latency);
    longint number = (at_edge - anchor - 2) / 3;
    for (int step = 0; step < 40; step++) begin
      if (number < 0) return -1;
      if (wrap(number) == target) return int'(at_edge - (anchor + 3 * number + 2));
      number--;
    end
    return -1;
  endfunction

  task automatic record_latency(int value);
    if (value < 0) return;
    if (value > measured_latency_max) measured_latency_max = value;
    if (value < measured_latency_min) measured_latency_min = value;
  endtask

  task automatic check_format(logic [36:0] result, string which);
    if (!result[36] && result != '0) fail($sformatf("%s is not valid but not zero: %h", which, result));
  endtask

  task automatic on_strobe(longint at_edge);
    logic [36:0] first;
    logic [36:0] second;
    int crossing = out_crossing;
    strobe_count++;
    check_format(out_first, "out_first");
    check_format(out_second, "out_second");
    if (out_second[36] && !out_first[36]) fail("out_second valid without out_first");
    if (out_first[36] && out_second[36]) begin
      int first_link = out_first[35:32];
      int second_link = out_second[35:32];
      if (out_first[3:0] < out_second[3:0]
          || (out_first[3:0] == out_second[3:0] && first_link > second_link))
        fail($sformatf("results out of order: first %h second %h", out_first, out_second));
    end
    if (out_first[36]) valid_count++;
    if (at_edge < check_from) return;

    if (replay) begin
      replay_strobe(at_edge);
      if (out_first[36]) check_released(out_first, crossing, "out_first");
      if (out_second[36]) check_released(out_second, crossing, "out_second");
      return;
    end

    // spacing and crossing sequence
    if (have_previous) begin
      if (at_edge - previous_strobe != 3)
        fail($sformatf("strobes %0d cycles apart", at_edge - previous_strobe));
    end
    if (tracking && timer_known) begin
      if (flush_pending && have_previous
          && crossing == wrap(previous_crossing + 1 + latency_force - latency_next)) begin
        if (out_first != '0 || out_second != '0)
          fail($sformatf("flush crossing %0d presented with a valid result", crossing));
        flush_tracker();
        latency_force = latency_next;
        flush_pending = 1'b0;
        flush_edge = at_edge - RELEASE_TO_OUTPUT;
        if (latency_write_response >= flush_edge)
          fail($sformatf("write response at edge %0d is not before the flush edge %0d",
                         latency_write_response, flush_edge));
        record_latency(measure_latency(at_edge, crossing, latency_force));
      end else begin
        int latency_now;
        if (have_previous && crossing != wrap(previous_crossing + 1))
          fail($sformatf("out_crossing %0d follows %0d", crossing, previous_crossing));
        expected_release(crossing, first, second);
        if (out_first != first || out_second != second)
          fail($sformatf("crossing %0d: expected %h %h, seen %h %h", crossing, first, second, out_first, out_second));
        latency_now = measure_latency(at_edge, crossing, latency_force);
        record_latency(latency_now);
        if (latency_now != RELEASE_TO_OUTPUT)
          fail($sformatf("crossing %0d shown %0d cycles after its release edge", crossing, latency_now));
      end
    end else if (have_previous && crossing != wrap(previous_crossing + 1)) begin
      if (allow_jump) begin
        allow_jump = 1'b0;
        if (out_first != '0 || out_second != '0)
          fail($sformatf("flush crossing %0d presented with a valid result", crossing));
      end else begin
        fail($sformatf("out_crossing %0d follows %0d", crossing, previous_crossing));
      end
    end
    if (out_first[36]) check_released(out_first, crossing, "out_first");
    if (out_second[36]) check_released(out_second, crossing, "out_second");
    have_previous = 1'b1;
    previous_crossing = crossing;
    previous_strobe = at_edge;
  endtask

  // output monitor, sampled after each rising edge
  task automatic output_monitor();
    forever begin
      @(negedge core_clk);
      if (!core_rst_n) begin
        if ({out_strobe, out_crossing, out_first, out_second} !== '0) fail("out_* not zero during the core reset");
      end else begin
        if (out_strobe === 1'b1 && first_strobe_pending) begin
          if (core_edge != core_release_edge + 14 && core_edge != core_release_edge + 15)
            fail($sformatf("first strobe %0d edges after the core reset rises", core_edge - core_release_edge));
          if (out_crossing !== wrap(-latency_force) || {out_first, out_second} !== '0)
            fail($sformatf("first strobe after the core reset shows crossing %0d with %h %h, expected %0d and no result",
                           out_crossing, out_first, out_second, wrap(-latency_force)));
          first_strobe_pending = 1'b0;
        end else if (first_strobe_pending && {out_strobe, out_crossing, out_first, out_second} !== '0) begin
          fail("out_* not zero between the core reset and the first strobe");
        end
      end
      if (core_rst_n && monitor_on) begin
        if (out_strobe === 1'b1) begin
          on_strobe(core_edge);
        end else if (out_strobe !== 1'b0) begin
          fail("out_strobe unknown");
        end else if ({out_crossing, out_first, out_second} !== held_output && have_previous) begin
          fail("out_* changed without a strobe");
        end
      end
      held_output = {out_crossing, out_first, out_second};
    end
  endtask

  // axi master, driven in the middle of the first core cycle of each AXI cycle
  task automatic axi_drive_point();
    @(posedge axi_clk);
    #(core_period / 2.0);
  endtask

  task automatic take_bus();
    while (axi_lock) @(negedge core_clk);
    axi_lock = 1'b1;
  endtask

  task automatic axi_write_skewed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int skew, output logic [1:0] response, output bit done);
    int waited = 0;
    bit address_sent = 1'b0;
    done = 1'b0;
    response = 2'bxx;
    take_bus();
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (skew <= 0);
    s_axi_wvalid = (skew >= 0);
    forever begin
      bit ready = s_axi_awready && s_axi_wready && s_axi_awvalid && s_axi_wvalid;
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready)
        fail("AWREADY and WREADY differ");
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_lock = 1'b0;
        return;
      end
      @(posedge axi_clk);
      if (ready && axi_rst_n) break;
      #(core_period / 2.0);
      waited++;
      if (waited == (skew < 0 ? -skew : skew)) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
      end
      if (waited > 400) begin
        fail($sformatf("write to %h never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_lock = 1'b0;
        return;
      end
    end
    last_aw_edge = core_edge;
    accept_edges.push_back(core_edge);
    #(core_period / 2.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    forever begin
      bit valid = s_axi_bvalid;
      logic [1:0] seen = s_axi_bresp;
      if (axi_abort) begin
        axi_lock = 1'b0;
        return;
      end
      @(posedge axi_clk);
      if (valid) begin
        response = seen;
        break;
      end
      #(core_period / 2.0);
      waited++;
      if (waited > 200) begin
        fail($sformatf("write to %h accepted but never answered", address));
        axi_lock = 1'b0;
        return;
      end
    end
    last_b_edge = core_edge;
    done = 1'b1;
    axi_lock = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit done;
    axi_write_skewed(address, data, 4'hF, 0, response, done);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    data = 'x;
    response = 2'bxx;
    take_bus();
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      bit ready = s_axi_arready;
      if (axi_abort) begin
        s_axi_arvalid = 1'b0;
        axi_lock = 1'b0;
        return;
      end
      @(posedge axi_clk);
      if (ready && axi_rst_n) break;
      #(core_period / 2.0);
      waited++;
      if (waited > 400) begin
        fail($sformatf("read of %h never accepted", address));
        s_axi_arvalid = 1'b0;
        axi_lock = 1'b0;
        return;
      end
    end
    last_ar_edge = core_edge;
    accept_edges.push_back(core_edge);
    #(core_period / 2.0);
    s_axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      bit valid = s_axi_rvalid;
      logic [31:0] seen = s_axi_rdata;
      logic [1:0] seen_response = s_axi_rresp;
      if (axi_abort) begin
        axi_lock = 1'b0;
        return;
      end
      @(posedge axi_clk);
      if (valid) begin
        data = seen;
        response = seen_response;
        break;
      end
      #(core_period / 2.0);
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %h accepted but never answered", address));
        axi_lock = 1'b0;
        return;
      end
    end
    last_r_edge = core_edge;
    axi_lock = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0] seen;
    axi_read(address, data, seen);
    if (data !== value || seen !== response)
      fail($sformatf("read of %h: expected %h/%0d, seen %h/%0d", address, value, response, data, seen));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [1:0] seen;
    axi_write(address, value, seen);
    if (seen !== response)
      fail($sformatf("write of %h to %h: expected response %0d, seen %0d", value, address, response, seen));
  endtask

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result = old;
    for (int lane = 0; lane < 4; lane++) if (strobe[lane]) result[8*lane +: 8] = data[8*lane +: 8];
    return result;
  endfunction

  // register writes that keep the shadows
  task automatic set_latency(int value);
    logic [1:0] response;
    bit change = (value != latency_register);
    if (change && tracking) begin
      flush_pending = 1'b1;
      latency_next = value;
    end
    if (change && !tracking) allow_jump = 1'b1;
    axi_write(ADDR_LATENCY, value, response);
    if (response !== OKAY) fail($sformatf("LATENCY write of %0d answered %0d", value, response));
    latency_register = value;
    latency_write_response = last_b_edge;
    if (!tracking) latency_force = value;
  endtask

  task automatic set_offset(int link, int value);
    logic [1:0] response;
    axi_write(ADDR_OFFSET + 12'(4 * link), value, response);
    if (response !== OKAY) fail($sformatf("OFFSET[%0d] write answered %0d", link, response));
    offset_register[link] = value;
  endtask

  task automatic set_enable(logic [15:0] value);
    logic [1:0] response;
    axi_write(ADDR_ENABLE, {16'h0, value}, response);
    if (response !== OKAY) fail($sformatf("LINK_ENABLE write answered %0d", response));
    enable_register = value;
  endtask

  task automatic clear_counters();
    logic [1:0] response;
    axi_write(ADDR_CLEAR_STORED, 32'hFFFF, response);
    axi_write(ADDR_CLEAR_THIRD, 32'hFFFF, response);
    axi_write(ADDR_CLEAR_LATE, 32'hFFFF, response);
    for (int link = 0; link < LINKS; link++) begin
      expected_stored[link] = 0;
      expected_third[link] = 0;
      expected_late[link] = 0;
      counted_min[link] = 0;
      counted_max[link] = 0;
    end
  endtask

  task automatic read_counters(output longint stored [LINKS], output longint third [LINKS], output longint late [LINKS]);
    logic [31:0] data;
    logic [1:0] response;
    for (int link = 0; link < LINKS; link++) begin
      axi_read(ADDR_STORED + 12'(4 * link), data, response);
      stored[link] = data;
      axi_read(ADDR_THIRD + 12'(4 * link), data, response);
      third[link] = data;
      axi_read(ADDR_LATE + 12'(4 * link), data, response);
      late[link] = data;
    end
  endtask

  task automatic check_counters_exact(string where);
    longint stored [LINKS];
    longint third [LINKS];
    longint late [LINKS];
    read_counters(stored, third, late);
    for (int link = 0; link < LINKS; link++) begin
      if (stored[link] != expected_stored[link] || third[link] != expected_third[link]
          || late[link] != expected_late[link])
        fail($sformatf("%s: link %0d counters stored/third/late %0d/%0d/%0d, expected %0d/%0d/%0d", where, link,
                       stored[link], third[link], late[link],
                       expected_stored[link], expected_third[link], expected_late[link]));
    end
  endtask

  task automatic check_counters_bounded(string where);
    longint stored [LINKS];
    longint third [LINKS];
    longint late [LINKS];
    read_counters(stored, third, late);
    for (int link = 0; link < LINKS; link++) begin
      longint total = stored[link] + third[link] + late[link];
      if (total < counted_min[link] || total > counted_max[link])
        fail($sformatf("%s: link %0d counted %0d records (%0d/%0d/%0d), expected %0d to %0d", where, link, total,
                       stored[link], third[link], late[link], counted_min[link], counted_max[link]));
    end
  endtask

  task automatic check_registers(string where);
    expect_read(ADDR_LATENCY, latency_register, OKAY);
    expect_read(ADDR_ENABLE, {16'h0, enable_register}, OKAY);
    for (int link = 0; link < LINKS; link++) expect_read(ADDR_OFFSET + 12'(4 * link), offset_register[link], OKAY);
    if (errors != 0) $display("  after %s", where);
  endtask

  // resets
  task automatic reset_shadows();
    latency_register = 128;
    latency_force = 128;
    enable_register = 16'hFFFF;
    for (int link = 0; link < LINKS; link++) offset_register[link] = 0;
    flush_pending = 1'b0;
    timer_known = 1'b0;
    have_previous = 1'b0;
  endtask

  task automatic forbid_all_offered();
    foreach (offered[key]) if (offered[key] == RELEASABLE) offered[key] = FORBIDDEN;
    for (int link = 0; link < LINKS; link++) begin
      counted_min[link] = 0;
      counted_max[link] = 0;
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_fall_edge = rx_edge;
    core_fall_rx_edge = rx_edge;
    #(32 * rx_period);
    rx_rst_n = 1'b1;
    rx_release_edge = rx_edge;
    #(32 * core_period - 32 * rx_period);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release_rx_edge = rx_edge;
    core_release_edge = core_edge;
    first_strobe_pending = 1'b1;
    reset_shadows();
  endtask

  task automatic pulse_orbit_start(longint at_edge);
    wait_until_edge(at_edge - 1);
    orbit_start = 1'b1;
    @(negedge core_clk);
    orbit_start = 1'b0;
  endtask

  // the first strobe after the core reset is phase 0 of crossing 4
  task automatic anchor_timer();
    int waited = 0;
    while (out_strobe !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (out_strobe !== 1'b1) fail("no strobe after the core reset");
    anchor = core_edge - 12;
    if (anchor != core_release_edge + 2 && anchor != core_release_edge + 3)
      fail($sformatf("timer starts %0d edges after the core reset rises", anchor - core_release_edge));
    first_strobe_pending = 1'b0;
    timer_known = 1'b1;
    check_from = core_edge + 1;
    have_previous = 1'b0;
    monitor_on = 1'b1;
  endtask

  // strobes are phase 0 at the timer, and each shows crossing R = T - LATENCY - 4
  task automatic anchor_from_strobe();
    int waited = 0;
    @(negedge core_clk);
    while (out_strobe !== 1'b1 && waited < 10) begin
      @(negedge core_clk);
      waited++;
    end
    anchor = core_edge - 3 * longint'(wrap(out_crossing + latency_force + 4));
    timer_known = 1'b1;
    check_from = core_edge + 1;
    have_previous = 1'b0;
    monitor_on = 1'b1;
  endtask

  task automatic start_tracking();
    tracking = 1'b1;
    for (int link = 0; link < LINKS; link++)
      for (int crossing = 0; crossing < ORBIT; crossing++) slot_count[link][crossing] = 0;
  endtask

  task automatic read_ring_depth();
    logic [31:0] data;
    logic [1:0] response;
    axi_read(ADDR_RING, data, response);
    if (response !== OKAY || data < 160 || data > 256)
      fail($sformatf("RING reads %0d/%0d", data, response));
    else ring_depth = int'(data);
    latency_max = ring_depth - 16;
  endtask

  task automatic stop_traffic_and_drain();
    traffic_mode = TRAFFIC_OFF;
    wait_edges(2 * WRITE_PATH + 4);
  endtask

  task automatic wait_all_released();
    wait_edges(3 * (ring_depth + 2) + RELEASE_TO_OUTPUT + 6);
  endtask

  task automatic print_latency_figure();
    if (measured_latency_max >= 0) begin
      $display("FIGURE release_latency_cycles %0d", measured_latency_max);
      if (measured_latency_min != measured_latency_max)
        fail($sformatf("release latency varies from %0d to %0d", measured_latency_min, measured_latency_max));
    end
  endtask

  `include "drumlin_tas_tests.svh"

  initial begin
    real period_ns;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period_ns)) core_ps = longint'(period_ns * 1000.0);
    void'($urandom(seed));
    rx_phase_ps = 100 + (longint'(seed) * 2713) % 7800;
    if ($value$plusargs("rx_phase_ps=%d", rx_phase_ps)) ;
    core_period = core_ps / 1000.0;
    rx_period = rx_ps / 1000.0;
    for (int link = 0; link < LINKS; link++) offset_register[link] = 0;
    $display("test %s seed %0d core %0d ps rx %0d ps phase %0d ps", test_name, seed, core_ps, rx_ps, rx_phase_ps);
    fork
      run_core_clock();
      run_receive_clock();
      receive_driver();
      receive_sampler();
      output_monitor();
      watchdog();
    join_none
    run_test();
    finish_run();
  end

endmodule
