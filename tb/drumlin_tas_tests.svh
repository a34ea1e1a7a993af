  // simulated time allowed for each test
  task automatic watchdog();
    realtime limit = 400us;
    if (test_name == "workload") limit = 300us;
    if (test_name == "orbit") limit = 200us;
    if (test_name == "reset_cases") limit = 1500us;
    #(limit);
    $display("ERROR watchdog: test %s still running at %0t", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "idle_wake": test_idle_wake();
      "latency": test_latency();
      "window": test_replay("window");
      "orbit": test_replay("orbit");
      "registers": begin
        test_registers();
        test_reset_held_response();
        test_mode_reads();
        test_mode_ready_drop();
      end
      "ring_protocol": test_ring_protocol();
      "bypass": test_bypass();
      "reset_ports": test_reset_ports();
      "reset_fifo": test_reset_fifo();
      "reset_wake": test_reset_wake();
      "reset_bus": test_reset_bus();
      "reset_start": test_reset_start();
      "reset_cases": test_reset_cases();
      "test_mode_reads": test_mode_reads();
      "reset_held_response": test_reset_held_response();
      "test_mode_ready_drop": test_mode_ready_drop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  typedef enum int {RESET_CORE, RESET_RX, RESET_AXI, RESET_ALL} reset_kind_t;

  // workload of sixteen links at the full link rate, with register traffic
  bit bus_traffic_on = 1'b0;

  task automatic bus_traffic();
    longint last_seen [3][LINKS];
    for (int kind = 0; kind < 3; kind++) for (int link = 0; link < LINKS; link++) last_seen[kind][link] = 0;
    while (bus_traffic_on) begin
      int choice = int'($urandom % 8);
      int link = int'($urandom % LINKS);
      int kind = int'($urandom % 3);
      logic [31:0] data;
      logic [1:0] response;
      if (choice < 5) begin
        logic [11:0] base = kind == 0 ? ADDR_STORED : (kind == 1 ? ADDR_THIRD : ADDR_LATE);
        longint ceiling = kind == 0 ? expected_stored[link] : (kind == 1 ? expected_third[link] : expected_late[link]);
        axi_read(base + 12'(4 * link), data, response);
        if (response !== OKAY) fail("counter read not OKAY");
        if (data < last_seen[kind][link] || data > ceiling)
          fail($sformatf("counter %0d of link %0d reads %0d after %0d, at most %0d", kind, link, data,
                         last_seen[kind][link], ceiling));
        last_seen[kind][link] = data;
      end else if (choice == 5) begin
        set_latency(latency_register);
      end else if (choice == 6) begin
        set_offset(link, offset_register[link]);
      end else begin
        expect_read(ADDR_ID, ID_VALUE, OKAY);
      end
    end
  endtask

  task automatic test_workload();
    longint idle_start;
    longint idle_end;
    longint load_start;
    longint load_end;
    longint offered_before;
    longint offered_count;
    longint stored [LINKS];
    longint third [LINKS];
    longint late [LINKS];
    longint total = 0;

    power_up();
    anchor_timer();
    start_tracking();
    read_ring_depth();

    // Offsets near the top of their range put count plus offset above two orbits for counts past 3563.
    for (int link = 0; link < LINKS; link++) set_offset(link, ORBIT - 1 - int'($urandom % 32));

    // idle window, after the root gates' hold count
    wait_edges(80);
    idle_start = now_ps();
    wait_edges(400);
    idle_end = now_ps();

    // full load
    offered_before = records.size();
    traffic_percent = 100;
    late_percent = 5;
    depth_low = 8;
    depth_high = 0;
    traffic_mode = TRAFFIC_TRACKED;
    bus_traffic_on = 1'b1;
    fork
      bus_traffic();
    join_none
    wait_edges(400);
    load_start = now_ps();
    wait_edges(6000);
    load_end = now_ps();
    traffic_mode = TRAFFIC_OFF;
    bus_traffic_on = 1'b0;
    wait (!axi_lock);
    wait_all_released();
    offered_count = 0;
    for (int tag = int'(offered_before); tag < records.size(); tag++) if (records[tag].sampled) offered_count++;

    read_counters(stored, third, late);
    for (int link = 0; link < LINKS; link++) begin
      total += stored[link] + third[link] + late[link];
      if (stored[link] != expected_stored[link] || third[link] != expected_third[link]
          || late[link] != expected_late[link])
        fail($sformatf("link %0d counters stored/third/late %0d/%0d/%0d, expected %0d/%0d/%0d", link,
                       stored[link], third[link], late[link],
                       expected_stored[link], expected_third[link], expected_late[link]));
    end
    $display("offered %0d records, %0d strobes, %0d with a valid result", offered_count, strobe_count, valid_count);
    $display("FIGURE full_rate_pct %0.2f", offered_count == 0 ? 0.0 : 100.0 * total / offered_count);
    $display("FIGURE idle_start_ns %0d", idle_start / 1000);
    $display("FIGURE idle_end_ns %0d", idle_end / 1000);
    $display("FIGURE load_start_ns %0d", load_start / 1000);
    $display("FIGURE load_end_ns %0d", load_end / 1000);
    print_latency_figure();

    // offset changes of one bit, a flush with full rings, and a core reset in mid-traffic
    traffic_mode = TRAFFIC_TRACKED;
    offset_walk();
    stop_traffic_and_drain();
    set_latency(latency_max / 2);
    while (flush_pending) @(negedge core_clk);
    traffic_mode = TRAFFIC_TRACKED;
    wait_edges(600);
    stop_traffic_and_drain();
    wait_all_released();
    check_counters_exact("after the offset changes and the flush");

    tracking = 1'b0;
    traffic_mode = TRAFFIC_FREE;
    wait_edges(urandom_range_int(60, 200));
    apply_reset(RESET_CORE);
    wait_edges(150);
    stop_traffic_and_drain();
    wait_all_released();
    check_counters_bounded("after the core reset");
  endtask

  // Every partition sees one changed offset bit at a time. Each write is followed by traffic on its link
  // before the next write to the same partition, and the link is idle for the write path before its write.
  task automatic offset_walk();
    int flips [$] = '{11, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 10};
    for (int step = -1; step < flips.size(); step++) begin
      for (int position = 0; position < 4; position++) begin
        logic [15:0] group = 16'h1111 << position;
        traffic_links = ~group;
        wait_edges(WRITE_PATH);
        for (int station = 0; station < 4; station++) begin
          int link = 4 * station + position;
          set_offset(link, step < 0 ? 0 : offset_register[link] ^ (1 << flips[step]));
        end
        traffic_links = 16'hFFFF;
      end
    end
  endtask

  // latency changes and the flush
  task automatic latency_phase(int value, int cycles);
    stop_traffic_and_drain();
    set_latency(value);
    while (flush_pending) @(negedge core_clk);
    traffic_mode = TRAFFIC_TRACKED;
    wait_edges(cycles);
  endtask

  task automatic test_latency();
    longint stored [LINKS];
    longint third [LINKS];
    longint late [LINKS];
    longint late_before = 0;
    longint late_after = 0;

    power_up();
    anchor_timer();
    start_tracking();
    read_ring_depth();
    traffic_percent = 50;
    late_percent = 10;
    traffic_mode = TRAFFIC_TRACKED;
    wait_edges(600);

    // lowered, raised, both ends of the range
    latency_phase(60, 600);
    latency_phase(latency_max * 5 / 6, 600);
    latency_phase(0, 600);
    latency_phase(latency_max, 900);
    latency_phase(128, 300);
    stop_traffic_and_drain();
    wait_all_released();
    check_counters_exact("after the latency steps");

    // about 200 stored records, then a flush with idle links
    traffic_unique_slots = 1'b1;
    late_percent = 0;
    depth_low = ring_depth / 2;
    depth_high = ring_depth - 1;
    traffic_budget = 200;
    traffic_mode = TRAFFIC_TRACKED;
    while (traffic_budget != 0) @(negedge core_clk);
    stop_traffic_and_drain();
    traffic_unique_slots = 1'b0;
    traffic_budget = -1;
    for (int link = 0; link < LINKS; link++) late_before += expected_late[link];
    set_latency(100);
    while (flush_pending) @(negedge core_clk);
    for (int link = 0; link < LINKS; link++) late_after += expected_late[link];
    if (late_after - late_before != 200)
      fail($sformatf("tracker holds %0d records at the flush, not 200", late_after - late_before));
    wait_until_edge(flush_edge + 600);
    check_counters_exact("600 cycles after the flush");
    wait_edges(1000);
    check_counters_exact("1600 cycles after the flush");
    print_latency_figure();
  endtask

  // isolated records after idle gaps, swept over the receive-to-core phase
  task automatic test_idle_wake();
    int phase_bins = 16;
    power_up();
    anchor_timer();
    start_tracking();
    read_ring_depth();
    late_percent = 0;
    depth_low = 8;
    depth_high = 24;
    for (int index = 0; index < 4 * phase_bins; index++) begin
      int phase_bin = index % phase_bins;
      int link = 4 * (index / phase_bins) + int'($urandom % 4);
      int tag = -1;
      logic [47:0] key;
      int waited = 0;
      wait_edges(urandom_range_int(40, 100));
      while (tag < 0) begin
        longint next_ps;
        @(posedge rx_clk);
        next_ps = now_ps() + rx_ps;
        if (((next_ps % core_ps) * phase_bins) / core_ps == phase_bin) tag = tracked_record(link, edge_at_ps(next_ps));
      end
      link_queue[link].push_back(tag);
      key = record_key(link, records[tag].crossing, records[tag].data[31:0]);
      while (offered[key] != RELEASED && waited < 3 * (depth_high + 4) + 40) begin
        @(negedge core_clk);
        waited++;
      end
      if (offered[key] != RELEASED)
        fail($sformatf("isolated record on link %0d in phase phase_bin %0d was not released", link, phase_bin));
    end
    wait_edges(60);
    check_counters_exact("after the isolated records");
    print_latency_figure();
  endtask

  // register map, responses, strobes and counters
  task automatic expect_write_strobed(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                      input int skew, input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    axi_write_skewed(address, value, strobe, skew, response, done);
    if (response !== expected)
      fail($sformatf("write of %h/%b to %h answered %0d, expected %0d", value, strobe, address, response, expected));
  endtask

  function automatic longint sampled_between(int link, longint first_edge, longint last_edge);
    longint count = 0;
    foreach (records[tag])
      if (records[tag].link == link && records[tag].sampled
          && records[tag].sample_edge >= first_edge && records[tag].sample_edge <= last_edge) count++;
    return count;
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped [$] = '{12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h1C0, 12'h200, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [$] = '{ADDR_ID, ADDR_RING, ADDR_STORED, ADDR_THIRD + 12'h00C, ADDR_LATE + 12'h03C};
    int link = 5;
    longint low;
    longint high;
    longint previous = 0;

    power_up();
    read_ring_depth();

    // reset values
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(ADDR_RING, ring_depth, OKAY);
    expect_read(ADDR_LATENCY, 128, OKAY);
    expect_read(ADDR_ENABLE, 32'hFFFF, OKAY);
    expect_read(ADDR_CLEAR_STORED, 0, OKAY);
    expect_read(ADDR_CLEAR_THIRD, 0, OKAY);
    expect_read(ADDR_CLEAR_LATE, 0, OKAY);
    for (int index = 0; index < LINKS; index++) begin
      expect_read(ADDR_OFFSET + 12'(4 * index), 0, OKAY);
      expect_read(ADDR_STORED + 12'(4 * index), 0, OKAY);
      expect_read(ADDR_THIRD + 12'(4 * index), 0, OKAY);
      expect_read(ADDR_LATE + 12'(4 * index), 0, OKAY);
    end

    // unmapped and read-only addresses, low address bits and protection bits
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 0, SLVERR);
      expect_write(unmapped[index], 32'hFFFF_FFFF, SLVERR);
    end
    foreach (read_only[index]) expect_write(read_only[index], 32'h0000_0055, SLVERR);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(ADDR_RING, ring_depth, OKAY);
    expect_read(12'h001, ID_VALUE, OKAY);
    expect_read(12'h00B, 128, OKAY);
    s_axi_awprot = 3'b111;
    s_axi_arprot = 3'b101;
    expect_read(ADDR_LATENCY, 128, OKAY);

    // range checks after the byte merge
    expect_write(ADDR_LATENCY, latency_max + 1, SLVERR);
    expect_read(ADDR_LATENCY, 128, OKAY);
    set_latency(latency_max);
    expect_read(ADDR_LATENCY, latency_max, OKAY);
    set_latency(0);
    expect_read(ADDR_LATENCY, 0, OKAY);
    expect_write(ADDR_OFFSET + 12'h004, 3564, SLVERR);
    expect_write(ADDR_OFFSET + 12'h004, 4095, SLVERR);
    expect_read(ADDR_OFFSET + 12'h004, 0, OKAY);
    set_offset(1, 3563);
    expect_read(ADDR_OFFSET + 12'h004, 3563, OKAY);
    set_offset(2, 12'h123);
    expect_write_strobed(ADDR_OFFSET + 12'h008, 32'h0000_0E00, 4'b0010, 0, SLVERR);
    expect_read(ADDR_OFFSET + 12'h008, 12'h123, OKAY);
    expect_write_strobed(ADDR_OFFSET + 12'h008, 32'h0000_0A45, 4'b0001, 0, OKAY);
    expect_read(ADDR_OFFSET + 12'h008, 12'h145, OKAY);
    offset_register[2] = 12'h145;
    expect_write_strobed(ADDR_LATENCY, 32'h0000_0077, 4'b0000, 0, OKAY);
    expect_read(ADDR_LATENCY, 0, OKAY);
    expect_write_strobed(ADDR_LATENCY, 32'h0000_FF00 | 32'(latency_max + 1), 4'b0001, 0, SLVERR);
    expect_write(ADDR_OFFSET + 12'h018, 32'hABCD_0123, OKAY);
    expect_read(ADDR_OFFSET + 12'h018, 32'h123, OKAY);
    expect_write(ADDR_OFFSET + 12'h018, 32'hFFFF_FDEB, OKAY);
    expect_read(ADDR_OFFSET + 12'h018, 3563, OKAY);
    offset_register[6] = 3563;
    expect_write(ADDR_LATENCY, 32'h0000_0132, OKAY);
    expect_read(ADDR_LATENCY, 32'h32, OKAY);
    latency_register = 32'h32;
    expect_write_strobed(ADDR_ENABLE, 32'h0000_0000, 4'b0001, 0, OKAY);
    expect_read(ADDR_ENABLE, 32'hFF00, OKAY);
    expect_write_strobed(ADDR_ENABLE, 32'hFFFF_00FF, 4'b1111, 0, OKAY);
    expect_read(ADDR_ENABLE, 32'h00FF, OKAY);
    set_enable(16'hFFFF);

    // address and data in either order
    expect_write_strobed(ADDR_OFFSET + 12'h00C, 32'd17, 4'hF, 2, OKAY);
    expect_write_strobed(ADDR_OFFSET + 12'h010, 32'd18, 4'hF, -2, OKAY);
    expect_read(ADDR_OFFSET + 12'h00C, 17, OKAY);
    expect_read(ADDR_OFFSET + 12'h010, 18, OKAY);
    offset_register[3] = 17;
    offset_register[4] = 18;

    // a write and a read in the same cycle
    test_write_and_read(ADDR_OFFSET + 12'h014, 32'd1234);
    offset_register[5] = 1234;
    test_write_and_read(ADDR_LATENCY, 32'd90);
    latency_register = 90;
    latency_force = 90;
    test_write_and_read(ADDR_OFFSET + 12'h014, 32'd4000, 32'd1234);
    check_registers("register writes");

    // counters under load
    set_latency(128);
    wait_edges(30);
    anchor_from_strobe();
    start_tracking();
    clear_counters();
    late_percent = 100;
    traffic_links = 16'h0001 << link;
    traffic_percent = 100;
    traffic_mode = TRAFFIC_TRACKED;
    for (int read = 0; read < 200 && previous < 300; read++) begin
      axi_read(ADDR_LATE + 12'(4 * link), data, response);
      low = sampled_between(link, 0, last_ar_edge - COUNT_PATH - 1);
      high = sampled_between(link, 0, last_r_edge);
      if (response !== OKAY || data < low || data > high || data < previous)
        fail($sformatf("LATE[%0d] read while counting: %0d, expected %0d to %0d, after %0d", link, data, low, high, previous));
      previous = data;
    end
    if (previous < 300) fail($sformatf("LATE[%0d] reached only %0d", link, previous));

    // clears while the counter runs, where a clear wins over an event in its cycle
    for (int clear = 0; clear < 8; clear++) begin
      longint clear_accept;
      longint clear_response;
      axi_write(ADDR_CLEAR_LATE, 32'h1 << link, response);
      clear_accept = last_aw_edge;
      clear_response = last_b_edge;
      axi_read(ADDR_LATE + 12'(4 * link), data, response);
      low = sampled_between(link, clear_response + 1, last_ar_edge - COUNT_PATH - 1);
      high = sampled_between(link, clear_accept - COUNT_PATH, last_r_edge);
      if (data < low || data > high)
        fail($sformatf("LATE[%0d] after a clear reads %0d, expected %0d to %0d", link, data, low, high));
      wait_edges(urandom_range_int(1, 9));
    end
    stop_traffic_and_drain();

    // strobes on the clear registers
    axi_read(ADDR_LATE + 12'(4 * link), data, response);
    expect_write_strobed(ADDR_CLEAR_LATE, 32'hFFFF, 4'b0000, 0, OKAY);
    expect_read(ADDR_LATE + 12'(4 * link), data, OKAY);
    expect_write_strobed(ADDR_CLEAR_LATE, 32'hFFFF, 4'b0010, 0, OKAY);
    expect_read(ADDR_LATE + 12'(4 * link), data, OKAY);
    expect_write_strobed(ADDR_CLEAR_LATE, 32'hFFFF, 4'b0001, 0, OKAY);
    expect_read(ADDR_LATE + 12'(4 * link), 0, OKAY);
    expect_read(ADDR_CLEAR_LATE, 0, OKAY);
    expected_late[link] = 0;
    check_counters_exact("after the clears");
    check_registers("counter traffic");
  endtask

  task automatic test_write_and_read(logic [11:0] address, logic [31:0] value, logic [31:0] after = value);
    bit write_taken = 1'b0;
    bit read_taken = 1'b0;
    longint write_edge = 0;
    longint read_edge = 0;
    bit have_b = 1'b0;
    bit have_r = 1'b0;
    int waited = 0;
    take_bus();
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    while (!(have_b && have_r) && waited < 100) begin
      bit write_ready = s_axi_awvalid && s_axi_awready && s_axi_wready;
      bit read_ready = s_axi_arvalid && s_axi_arready;
      bit b_valid = s_axi_bvalid;
      bit r_valid = s_axi_rvalid;
      logic [31:0] r_data = s_axi_rdata;
      logic [1:0] r_response = s_axi_rresp;
      logic [1:0] b_response = s_axi_bresp;
      @(posedge axi_clk);
      if (write_ready) begin
        write_taken = 1'b1;
        write_edge = core_edge;
      end
      if (read_ready) begin
        read_taken = 1'b1;
        read_edge = core_edge;
      end
      if (b_valid && !have_b) begin
        have_b = 1'b1;
        if (b_response !== (after == value ? OKAY : SLVERR))
          fail($sformatf("same-cycle write to %h answered %0d", address, b_response));
      end
      if (r_valid && !have_r) begin
        have_r = 1'b1;
        if (r_data !== after || r_response !== OKAY)
          fail($sformatf("same-cycle read of %h returned %h/%0d, expected %h", address, r_data, r_response, after));
      end
      #(core_period / 2.0);
      if (write_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) s_axi_arvalid = 1'b0;
      waited++;
    end
    if (!(have_b && have_r)) fail("same-cycle write and read did not both complete");
    if (read_edge <= write_edge) fail($sformatf("read taken at edge %0d, write at %0d", read_edge, write_edge));
    axi_lock = 1'b0;
  endtask

  // directed cases from the reference model
  longint orbit_edges [$];
  longint replay_last = 0;

  function automatic bit near_orbit_start(longint at_edge);
    foreach (orbit_edges[index])
      if (at_edge > orbit_edges[index] && at_edge <= orbit_edges[index] + RELEASE_TO_OUTPUT + 5) return 1'b1;
    return 1'b0;
  endfunction

  task automatic replay_strobe(longint at_edge);
    longint relative = at_edge - anchor;
    logic [127:0] word;
    if (at_edge > replay_last) return;
    while (replay_index < replay_count && longint'(case_expected[replay_index][127:108]) < relative) begin
      if (case_expected[replay_index][107])
        fail($sformatf("no strobe at case edge %0d", case_expected[replay_index][127:108]));
      replay_index++;
    end
    if (replay_index < replay_count && longint'(case_expected[replay_index][127:108]) == relative) begin
      word = case_expected[replay_index];
      replay_index++;
      if (word[107] && (out_crossing !== word[106:95] || out_first !== word[94:58] || out_second !== word[57:21]))
        fail($sformatf("case edge %0d: expected crossing %0d %h %h, seen %0d %h %h", relative,
                       word[106:95], word[94:58], word[57:21], out_crossing, out_first, out_second));
    end else if (!near_orbit_start(relative)) begin
      fail($sformatf("strobe at case edge %0d not expected", relative));
    end
  endtask

  task automatic replay_orbit(longint at_edge);
    pulse_orbit_start(at_edge);
  endtask

  task automatic replay_write(logic [11:0] address, logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response !== OKAY) fail($sformatf("case write to %h answered %0d", address, response));
  endtask

  task automatic test_replay(string name);
    int stimulus_count = 0;
    longint start_edge;
    longint end_edge;

    for (int index = 0; index < CASE_WORDS; index++) case_expected[index] = 'x;
    for (int index = 0; index < 4 * CASE_WORDS; index++) case_stimulus[index] = 'x;
    $readmemh({"tests/cases/", name, ".config"}, case_config);
    $readmemh({"tests/cases/", name, ".stimulus"}, case_stimulus);
    $readmemh({"tests/cases/", name, ".expected"}, case_expected);
    replay_count = int'(case_config[19]);
    end_edge = case_config[20];
    start_edge = case_config[21];

    power_up();
    anchor_timer();
    monitor_on = 1'b0;
    read_ring_depth();
    if (ring_depth != int'(case_config[0]))
      fail($sformatf("case %s was made for a ring depth of %0d, RING reads %0d", name, case_config[0], ring_depth));
    if (case_config[1] != 128) set_latency(int'(case_config[1]));
    latency_force = int'(case_config[1]);
    if (case_config[2] != 32'hFFFF) set_enable(case_config[2][15:0]);
    for (int link = 0; link < LINKS; link++)
      if (case_config[3 + link] != 0) set_offset(link, int'(case_config[3 + link]));
    if (core_edge > anchor + start_edge - 30) fail("setup of the case ran past its start");

    replay = 1'b1;
    check_from = anchor + start_edge + 2 + RELEASE_TO_OUTPUT;
    replay_last = anchor + end_edge;
    monitor_on = 1'b1;
    for (int index = 0; index < 4 * CASE_WORDS; index++) begin
      logic [127:0] word = case_stimulus[index];
      longint at_edge;
      int kind;
      if ($isunknown(word)) break;
      at_edge = longint'(word[127:108]);
      kind = int'(word[107:104]);
      if (kind == 15) break;
      wait_until_edge(anchor + at_edge - 4);
      if (kind == 1) begin
        int link = int'(word[103:100]);
        logic [43:0] data = word[99:56];
        int crossing = wrap(longint'(data[43:32]) + offset_register[link]);
        int tag = new_record(link, data, crossing, anchor + at_edge);
        records[tag].check_cycle = 1'b1;
        link_queue[link].push_back(tag);
      end else if (kind == 2) begin
        automatic longint orbit_edge = anchor + at_edge;
        orbit_edges.push_back(at_edge);
        fork
          replay_orbit(orbit_edge);
        join_none
      end else if (kind == 3) begin
        automatic logic [11:0] write_address = word[43:32];
        automatic logic [31:0] write_value = word[31:0];
        fork
          replay_write(write_address, write_value);
        join_none
      end
      stimulus_count++;
    end
    wait_until_edge(anchor + end_edge + 2);
    while (replay_index < replay_count) begin
      if (case_expected[replay_index][107])
        fail($sformatf("no strobe at case edge %0d", case_expected[replay_index][127:108]));
      replay_index++;
    end
    for (int link = 0; link < LINKS; link++) begin
      expected_stored[link] = case_config[22 + link];
      expected_third[link] = case_config[38 + link];
      expected_late[link] = case_config[54 + link];
    end
    check_counters_exact({"case ", name});
    $display("case %s: %0d events, %0d strobes checked, %0d with a valid result", name, stimulus_count,
             replay_count, valid_count);
  endtask

  // resets alone and together, swept over the transfer between clocks
  longint core_assert_edge;
  longint axi_assert_edge;
  longint axi_release_edge;

  function automatic longint next_axi_edge_after_ps(longint time_ps, int count);
    longint at_edge = time_ps / core_ps + 1;
    if (at_edge % 2 == 0) at_edge++;
    return at_edge + 2 * (count - 1);
  endfunction

  task automatic randomize_state(bit new_latency);
    // a flush may count late records for up to 600 cycles, so the counters are cleared after that
    if (new_latency) begin
      set_latency(urandom_range_int(0, latency_max));
      wait_edges(620);
    end
    set_enable(16'hFFFF & ~(16'h1 << ($urandom % LINKS)));
    for (int index = 0; index < 4; index++) set_offset(int'($urandom % LINKS), int'($urandom % ORBIT));
    wait_edges(40);
    have_previous = 1'b0;
    allow_jump = 1'b0;
    clear_counters();
  endtask

  // from the third AXI edge after the fall until the reset ends
  task automatic axi_silence_check(longint until_ps, bit responses);
    repeat (3) @(posedge axi_clk);
    #(core_period / 2.0);
    while (now_ps() < until_ps) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready output high during a reset");
      if (responses && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("BVALID or RVALID high during the AXI reset");
      axi_drive_point();
    end
  endtask

  task automatic apply_reset(reset_kind_t kind);
    longint start_ps = now_ps();
    bit core = (kind == RESET_CORE || kind == RESET_ALL);
    bit receive = (kind == RESET_RX || kind == RESET_ALL);
    bit bus = (kind == RESET_AXI || kind == RESET_ALL);
    if (receive) begin
      rx_rst_n = 1'b0;
      rx_fall_edge = rx_edge;
    end
    if (core) begin
      core_rst_n = 1'b0;
      core_assert_edge = core_edge;
      core_fall_rx_edge = rx_edge;
      forbid_all_offered();
      have_previous = 1'b0;
      monitor_on = 1'b1;
      fork
        axi_silence_check(start_ps + 32 * core_ps, 1'b0);
      join_none
    end
    if (bus) begin
      axi_rst_n = 1'b0;
      axi_abort = 1'b1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      axi_assert_edge = core_edge;
      fork
        axi_silence_check(start_ps + 32 * core_ps, 1'b1);
      join_none
    end
    if (receive) begin
      #(32 * rx_period);
      rx_rst_n = 1'b1;
      rx_release_edge = rx_edge;
    end
    if (core || bus) #((32 * core_ps - (receive ? 32 * rx_ps : 0)) / 1000.0);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_edge = core_edge;
      core_release_rx_edge = rx_edge;
      first_strobe_pending = 1'b1;
      reset_shadows();
    end
    if (bus) begin
      axi_rst_n = 1'b1;
      axi_release_edge = core_edge;
      axi_abort = 1'b0;
    end
  endtask

  task automatic test_resets();
    int iterations = 16;
    int step_offset = seed % 4;
    power_up();
    read_ring_depth();
    monitor_on = 1'b1;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      reset_kind_t kind = reset_kind_t'(iteration % 4);
      int step = (iteration / 4) * 4 + step_offset;
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [1:0] response;
      bit done = 1'b0;
      bit write_accepted_before = 1'b0;
      longint first_allowed;
      longint last_allowed_before;
      int target = int'($urandom % LINKS);

      randomize_state(iteration % 4 == 0);
      traffic_links = 16'hFFFF & ~(16'h1 << target);
      traffic_percent = urandom_range_int(30, 100);
      traffic_mode = TRAFFIC_FREE;
      wait_edges(urandom_range_int(60, 200));

      // a register write, and the reset asserted at a swept time after it starts
      address = ADDR_OFFSET + 12'(4 * target);
      old_value = offset_register[target];
      new_value = $urandom % ORBIT;
      accept_edges.delete();
      fork
        begin
          axi_write_skewed(address, new_value, 4'hF, 0, response, done);
        end
        begin
          axi_drive_point();
          #((step * core_ps + $urandom % core_ps) / 1000.0);
          apply_reset(kind);
        end
      join

      // the access in the first cycle after the reset ends
      axi_read(address, data, response);
      if (kind == RESET_CORE || kind == RESET_ALL) first_allowed = next_axi_edge_after_ps(edge_time_ps(core_release_edge) + 1, 4);
      else if (kind == RESET_AXI) first_allowed = next_axi_edge_after_ps(edge_time_ps(axi_release_edge) + 1, 4);
      else first_allowed = 0;
      if (kind != RESET_RX) begin
        longint first_after = last_ar_edge;
        foreach (accept_edges[index]) if (accept_edges[index] >= first_allowed - 6 && accept_edges[index] < first_after)
          first_after = accept_edges[index];
        if (first_after != first_allowed && first_after != first_allowed + 2)
          fail($sformatf("first access after reset kind %0d accepted at edge %0d, expected at %0d or %0d", kind,
                         first_after, first_allowed, first_allowed + 2));
      end

      // nothing accepted while the registers or the slave are in reset
      if (kind == RESET_CORE || kind == RESET_ALL) last_allowed_before = next_axi_edge_after_ps(edge_time_ps(core_assert_edge) + 1, 3);
      else last_allowed_before = axi_assert_edge;
      foreach (accept_edges[index]) begin
        if (kind != RESET_RX && accept_edges[index] > last_allowed_before && accept_edges[index] < first_allowed)
          fail($sformatf("transfer accepted at edge %0d during reset kind %0d (%0d to %0d)", accept_edges[index], kind,
                         last_allowed_before, first_allowed));
        if (kind != RESET_RX && accept_edges[index] < first_allowed && accept_edges[index] != last_ar_edge)
          write_accepted_before = 1'b1;
      end

      // the write was applied in full or not at all
      if (kind == RESET_RX) begin
        if (!done || response !== OKAY) fail("register write during the receive reset failed");
        if (data !== new_value) fail($sformatf("OFFSET[%0d] reads %h after the receive reset, expected %h", target, data, new_value));
        offset_register[target] = new_value;
      end else if (kind == RESET_AXI) begin
        if (data !== old_value && data !== new_value)
          fail($sformatf("OFFSET[%0d] reads %h after the AXI reset, expected %h or %h", target, data, old_value, new_value));
        if (done && data !== new_value) fail("a write answered before the AXI reset was lost");
        offset_register[target] = data;
      end else begin
        if (kind == RESET_CORE && write_accepted_before && !done) fail("a write accepted before the core reset got no response");
        if (!write_accepted_before && done && data !== new_value)
          fail($sformatf("a write accepted after the core reset is lost: %h", data));
        if (kind == RESET_CORE && !write_accepted_before && done) offset_register[target] = new_value;
        if (data !== offset_register[target])
          fail($sformatf("OFFSET[%0d] reads %h after the core reset, expected %h", target, data, offset_register[target]));
      end

      traffic_links = 16'hFFFF;

      // traffic after the reset, then the count and the registers
      wait_edges(150);
      stop_traffic_and_drain();
      check_counters_bounded($sformatf("iteration %0d, reset kind %0d", iteration, kind));
      check_registers($sformatf("iteration %0d", iteration));
    end

    // a read swept over the fall of the core reset
    for (int step = 0; step < 10; step++) read_across_core_reset(step);

    test_mode_bypass();
  endtask

  // A read accepted before the slave drops its ready outputs must return the value from before the
  // reset. The reset falls from two core cycles before the read is driven to past its response.
  task automatic read_across_core_reset(int step);
    int link = int'($urandom % LINKS);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] reset_value;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    longint last_allowed_before;
    longint first_allowed;

    set_enable(16'hFFFF & ~(16'h1 << link) & 16'($urandom | 32'h0101));
    set_offset(link, urandom_range_int(1, ORBIT - 1));
    case (step % 3)
      0: begin
        address = ADDR_ENABLE;
        old_value = {16'h0, enable_register};
        reset_value = 32'hFFFF;
      end
      1: begin
        address = ADDR_OFFSET + 12'(4 * link);
        old_value = offset_register[link];
        reset_value = 0;
      end
      default: begin
        address = ADDR_ID;
        old_value = ID_VALUE;
        reset_value = ID_VALUE;
      end
    endcase
    wait_edges(4);

    fork
      begin
        axi_drive_point();
        axi_read(address, data, response);
      end
      begin
        axi_drive_point();
        #((step * core_ps + $urandom % core_ps) / 1000.0);
        apply_reset(RESET_CORE);
      end
    join

    last_allowed_before = next_axi_edge_after_ps(edge_time_ps(core_assert_edge) + 1, 3);
    first_allowed = next_axi_edge_after_ps(edge_time_ps(core_release_edge) + 1, 4);
    if (last_ar_edge > last_allowed_before && last_ar_edge < first_allowed)
      fail($sformatf("read accepted at edge %0d during the core reset (%0d to %0d)", last_ar_edge,
                     last_allowed_before, first_allowed));
    expected = last_ar_edge < first_allowed ? old_value : reset_value;
    if (data !== expected || response !== OKAY)
      fail($sformatf("read of %h accepted at edge %0d, core reset from edge %0d: %h/%0d, expected %h", address,
                     last_ar_edge, core_assert_edge, data, response, expected));
    wait_edges(20);
  endtask

  // test mode, where each reset port drives its flops with no synchronizer or delay
  task automatic anchor_after_test_reset();
    int waited = 0;
    while (out_strobe !== 1'b1 && waited < 40) begin
      @(negedge core_clk);
      waited++;
    end
    if (out_strobe !== 1'b1) begin
      fail("no strobe after the core reset in test mode");
      return;
    end
    if (out_crossing != wrap(-latency_force))
      fail($sformatf("first strobe after the core reset in test mode shows crossing %0d, expected %0d", out_crossing,
                     wrap(-latency_force)));
    $display("test mode: first strobe %0d edges after the core reset rises", core_edge - core_release_edge);
    anchor = core_edge - 12;
    timer_known = 1'b1;
    check_from = core_edge + 1;
    have_previous = 1'b0;
    monitor_on = 1'b1;
  endtask

  task automatic enter_test_mode();
    longint start_ps;
    stop_traffic_and_drain();
    wait (!axi_lock);
    @(negedge rx_clk);
    start_ps = now_ps();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_fall_edge = rx_edge;
    core_assert_edge = core_edge;
    core_fall_rx_edge = rx_edge;
    forbid_all_offered();
    have_previous = 1'b0;
    fork
      axi_silence_check(start_ps + 32 * core_ps, 1'b1);
    join_none
    wait_edges(4);
    test_mode = 1'b1;
    wait_edges(36);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    rx_release_edge = rx_edge;
    core_release_edge = core_edge;
    core_release_rx_edge = rx_edge;
    reset_shadows();
    anchor_after_test_reset();
  endtask

  // The functional windows around a port edge do not hold once the synchronizers are bypassed,
  // so no record is sampled within three receive edges of either edge of the reset.
  task automatic bypass_port_reset(bit core);
    int length = core ? 36 : 34;
    int mode = traffic_mode;
    traffic_mode = TRAFFIC_OFF;
    repeat (4) @(negedge rx_clk);
    if (core) begin
      core_rst_n = 1'b0;
      core_assert_edge = core_edge;
      core_fall_rx_edge = rx_edge;
      forbid_all_offered();
      have_previous = 1'b0;
      fork
        axi_silence_check(now_ps() + 32 * core_ps, 1'b0);
      join_none
    end else begin
      rx_rst_n = 1'b0;
      rx_fall_edge = rx_edge;
    end
    repeat (3) @(negedge rx_clk);
    traffic_mode = mode;
    repeat (length - 6) @(negedge rx_clk);
    traffic_mode = TRAFFIC_OFF;
    repeat (3) @(negedge rx_clk);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_edge = core_edge;
      core_release_rx_edge = rx_edge;
      reset_shadows();
    end else begin
      rx_rst_n = 1'b1;
      rx_release_edge = rx_edge;
    end
    repeat (4) @(negedge rx_clk);
    traffic_mode = mode;
  endtask

  function automatic bit axi_outputs_quiet();
    return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0
        && s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0;
  endfunction

  // A response is held with its ready low, and axi_rst_n falls in the middle of an AXI cycle.
  // With the engine reset straight from the port, the outputs fall before the next AXI edge.
  task automatic held_response_reset(bit write, logic [11:0] address, logic [31:0] value);
    int waited = 0;
    string kind = write ? "write" : "read";
    take_bus();
    axi_drive_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    forever begin
      bit ready = write ? (s_axi_awready && s_axi_wready) : s_axi_arready;
      @(posedge axi_clk);
      if (ready) break;
      #(core_period / 2.0);
      waited++;
      if (waited > 100) begin
        fail($sformatf("%s of %h never accepted in test mode", kind, address));
        break;
      end
    end
    #(core_period / 2.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    waited = 0;
    while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 && waited < 20) begin
      axi_drive_point();
      waited++;
    end
    axi_drive_point();
    if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1)
      fail($sformatf("no held response to the %s of %h in test mode", kind, address));

    axi_rst_n = 1'b0;
    #(core_period / 4.0);
    if (!axi_outputs_quiet())
      fail($sformatf("test mode: AXI outputs %b%b%b%b%b a quarter cycle after axi_rst_n falls with a %s response held",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, kind));
    repeat (16) begin
      axi_drive_point();
      if (!axi_outputs_quiet()) fail("test mode: AXI output high during the AXI reset");
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_rst_n = 1'b1;
    axi_lock = 1'b0;
  endtask

  // A core reset pulse with core_clk, and so axi_clk, held low. The bypassed synchronizers leave
  // the pulse alone to clear the core side, while rx_clk runs and clears the FIFO write pointers.
  task automatic reset_with_core_clock_held();
    longint held_ps;
    longint restart_ps;
    stop_traffic_and_drain();
    wait (!axi_lock);
    @(negedge core_clk);
    held_ps = now_ps();
    core_clock_held = 1'b1;
    #(core_period);
    core_rst_n = 1'b0;
    core_assert_edge = core_edge;
    core_fall_rx_edge = rx_edge;
    forbid_all_offered();
    have_previous = 1'b0;
    #(core_period / 4.0);
    if ({out_strobe, out_crossing, out_first, out_second} !== '0)
      fail("out_* not zero after core_rst_n falls with core_clk held");
    #(8 * rx_period);
    core_rst_n = 1'b1;
    core_release_edge = core_edge;
    core_release_rx_edge = rx_edge;
    reset_shadows();
    for (int index = 0; index < LINKS; index++) begin
      expected_stored[index] = 0;
      expected_third[index] = 0;
      expected_late[index] = 0;
    end

    // restart after an even number of held edges, so that axi_clk keeps its phase
    restart_ps = held_ps + 2 * core_ps;
    while (restart_ps < now_ps() + 4 * rx_ps) restart_ps += 2 * core_ps;
    #((restart_ps - now_ps()) / 1000.0);
    core_clock_held = 1'b0;
    anchor_after_test_reset();
  endtask

  // Each round passes three or four records through every link FIFO, which leaves no write
  // pointer at zero for the next reset.
  task automatic held_clock_resets();
    for (int round = 0; round < 2; round++) begin
      reset_with_core_clock_held();
      check_registers("a core reset with core_clk held");
      wait_edges(60);
      check_counters_exact("a core reset with core_clk held");

      // tracked records on every link
      start_tracking();
      late_percent = 0;
      depth_low = 8;
      depth_high = 0;
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 3 + round; index++) begin
          int tag = tracked_record(link, core_edge + 2 + 2 * index);
          if (tag < 0) fail($sformatf("no record made for link %0d", link));
          else link_queue[link].push_back(tag);
        end
      end
      wait_edges(40);
      wait_all_released();
      check_counters_exact("records after a core reset with core_clk held");
      tracking = 1'b0;
    end
  endtask

  task automatic test_mode_bypass();
    int link = int'($urandom % LINKS);
    logic [31:0] value = $urandom % ORBIT;

    // raised under a reset of all three domains
    enter_test_mode();
    check_registers("the core reset in test mode");
    for (int index = 0; index < LINKS; index++) begin
      expected_stored[index] = 0;
      expected_third[index] = 0;
      expected_late[index] = 0;
    end
    check_counters_exact("the core reset in test mode");

    // tracked records through the datapath
    start_tracking();
    late_percent = 10;
    depth_low = 8;
    depth_high = 0;
    traffic_links = 16'hFFFF;
    traffic_percent = 50;
    traffic_mode = TRAFFIC_TRACKED;
    wait_edges(400);
    stop_traffic_and_drain();
    wait_all_released();
    check_counters_exact("tracked traffic in test mode");
    tracking = 1'b0;

    // engine reset straight from the port
    held_response_reset(1'b1, ADDR_OFFSET + 12'(4 * link), value);
    offset_register[link] = value;
    held_response_reset(1'b0, ADDR_LATENCY, 0);
    wait_edges(8);
    check_registers("the AXI resets in test mode");

    // receive and core resets alone in mid-traffic
    for (int core = 0; core < 2; core++) begin
      clear_counters();
      traffic_percent = urandom_range_int(30, 100);
      traffic_mode = TRAFFIC_FREE;
      wait_edges(urandom_range_int(60, 200));
      bypass_port_reset(core[0]);
      if (core) anchor_after_test_reset();
      wait_edges(150);
      stop_traffic_and_drain();
      check_counters_bounded(core ? "the core reset in test mode" : "the receive reset in test mode");
      check_registers(core ? "the core reset in test mode" : "the receive reset in test mode");
    end

    // core resets with the core clock held
    held_clock_resets();
  endtask

  // test-mode bypass alone
  task automatic test_bypass();
    power_up();
    anchor_timer();
    read_ring_depth();
    test_mode_bypass();
  endtask

  // ring protocol counterexamples at full size
  function automatic longint release_edge_of(longint crossing_index);
    return anchor + 3 * crossing_index + 2;
  endfunction

  function automatic longint crossing_index_at(longint at_edge);
    return (at_edge - anchor) / 3;
  endfunction

  bit protocol_used [ORBIT];

  task automatic protocol_record(int link, int crossing, longint cycle, ref int tags [$]);
    int tag;
    if (protocol_used[crossing]) return;
    protocol_used[crossing] = 1'b1;
    tag = new_record(link, make_data(wrap(crossing - offset_register[link]), int'($urandom % 16)), crossing, cycle);
    link_queue[link].push_back(tag);
    tags.push_back(tag);
  endtask

  // every record not released is counted late exactly once
  task automatic protocol_check(int tags [$], bit flushed, string what);
    longint stored [LINKS];
    longint third [LINKS];
    longint late [LINKS];
    longint offered_count [LINKS];
    longint released [LINKS];
    for (int link = 0; link < LINKS; link++) begin
      offered_count[link] = 0;
      released[link] = 0;
    end
    wait_all_released();
    wait_edges(620);
    foreach (tags[index]) begin
      int tag = tags[index];
      int link = records[tag].link;
      offered_count[link]++;
      if (offered[record_key(link, records[tag].crossing, records[tag].data[31:0])] == RELEASED) released[link]++;
    end
    read_counters(stored, third, late);
    begin
      longint total_offered = 0;
      longint total_released = 0;
      longint total_stored = 0;
      for (int link = 0; link < LINKS; link++) begin
        total_offered += offered_count[link];
        total_released += released[link];
        total_stored += stored[link];
      end
      $display("%s: %0d records, %0d released, %0d stored", what, total_offered, total_released, total_stored);
    end
    for (int link = 0; link < LINKS; link++) begin
      if (third[link] != 0 || late[link] != offered_count[link] - released[link] || stored[link] < released[link]
          || (flushed ? stored[link] - released[link] > late[link] : stored[link] != released[link]))
        fail($sformatf("%s: link %0d offered %0d, released %0d, counted stored/third/late %0d/%0d/%0d", what, link,
                       offered_count[link], released[link], stored[link], third[link], late[link]));
    end
    clear_counters();
    for (int crossing = 0; crossing < ORBIT; crossing++) protocol_used[crossing] = 1'b0;
  endtask

  task automatic test_ring_protocol();
    int tags [$];
    power_up();
    anchor_timer();
    read_ring_depth();
    for (int crossing = 0; crossing < ORBIT; crossing++) protocol_used[crossing] = 1'b0;

    // a record of crossing c sampled across the release edge of c, so that some land on it
    begin
      longint first_index = crossing_index_at(core_edge) + 12;
      for (int index = 0; index < 96; index++) begin
        longint target = first_index + index;
        int crossing = wrap(target - latency_force);
        longint cycle = release_edge_of(target) - 1 - (index * 7) % (WRITE_PATH + 3);
        protocol_record(index % LINKS, crossing, cycle, tags);
      end
      protocol_check(tags, 1'b0, "records across their release edge");
      tags.delete();
    end

    // records at the ring's far edge and near the flush edge of an orbit start in each timer phase
    for (int episode = 0; episode < 6; episode++) begin
      int phase = episode % 3;
      longint orbit_edge = core_edge + 120;
      longint jump;
      longint flush_at;
      while (wrap((orbit_edge - 1 - anchor) % 3) != phase) orbit_edge++;
      jump = orbit_edge + 1;
      while ((jump - anchor) % 3 != 0) jump++;
      flush_at = jump + 2;
      for (int offset = -WRITE_PATH - 10; offset <= 10; offset++) begin
        longint cycle = flush_at + offset;
        int link = wrap(offset + 2 * LINKS) % LINKS;
        int old_release = release_at(cycle < jump ? cycle : jump - 1);
        int new_release = wrap(0 - latency_force);
        int crossing;
        case (wrap(offset + 40) % 4)
          0: crossing = wrap(old_release + ring_depth + episode % 2);
          1: crossing = wrap(old_release + 1 + episode % 2);
          2: crossing = wrap(new_release + 8 + offset + WRITE_PATH + 10);
          default: crossing = wrap(old_release + ring_depth / 2 + offset);
        endcase
        protocol_record(link, crossing, cycle, tags);
      end
      allow_jump = 1'b1;
      pulse_orbit_start(orbit_edge);
      anchor = jump;
      protocol_check(tags, 1'b1, $sformatf("orbit start in phase %0d", phase));
      tags.delete();
      have_previous = 1'b0;
    end
    print_latency_figure();
  endtask

  // reset cases: first accesses, resets swept over the transfers between clocks, random start states
  localparam byte SAMPLED_HANDLED = 1;
  localparam byte SAMPLED_EITHER = 2;
  localparam byte SAMPLED_IGNORED = 3;

  byte    sample_window [int];
  int     directed [$];
  longint crossing_busy_until [ORBIT];
  bit     window_sampler_running = 1'b0;
  bit     reset_cases_started = 1'b0;
  longint normal_read_delay = -1;
  longint normal_write_delay = -1;
  logic [1:0]  held_response;
  logic [31:0] held_data;
  bit     held_done;

  // the record windows of the Resets section, as the scoreboard applies them
  function automatic byte window_of(int link);
    bit ignored = 1'b0;
    bit either = 1'b0;
    if (!rx_rst_n) begin
      if (rx_edge - rx_fall_edge <= 2) either = 1'b1;
      else ignored = 1'b1;
    end else if (rx_edge - rx_release_edge <= 3) begin
      either = 1'b1;
    end
    if (!core_rst_n) begin
      if (rx_edge - core_fall_rx_edge <= 2) either = 1'b1;
      else ignored = 1'b1;
    end else if (rx_edge - core_release_rx_edge <= 3) begin
      either = 1'b1;
    end
    if (!enable_register[link]) ignored = 1'b1;
    if (ignored) return SAMPLED_IGNORED;
    if (either) return SAMPLED_EITHER;
    return SAMPLED_HANDLED;
  endfunction

  task automatic window_sampler();
    forever begin
      @(posedge rx_clk);
      for (int link = 0; link < LINKS; link++)
        if (drove[link] && link_valid[link]) sample_window[driving_tag[link]] = window_of(link);
    end
  endtask

  function automatic void free_crossings();
    for (int crossing = 0; crossing < ORBIT; crossing++) crossing_busy_until[crossing] = 0;
  endfunction

  // Only the best two records of a crossing leave the block, so a record that must be seen at the output
  // gets a crossing that no other reserved record of any link uses until it has been released.
  function automatic int directed_record(int link, int distance, bit reserve);
    longint index = core_edge > anchor ? (core_edge - anchor) / 3 : 0;
    int crossing;
    int tag;
    if (!reserve) begin
      crossing = wrap(index + distance - latency_force);
    end else begin
      crossing = -1;
      for (int step = 0; distance + step <= ring_depth - 14 && crossing < 0; step++) begin
        int candidate = wrap(index + distance + step - latency_force);
        if (crossing_busy_until[candidate] <= core_edge) begin
          crossing = candidate;
          crossing_busy_until[candidate] = core_edge + 3 * (distance + step) + WRITE_PATH + RELEASE_TO_OUTPUT + 30;
        end
      end
      if (crossing < 0) begin
        fail($sformatf("no free crossing for a record of link %0d", link));
        crossing = wrap(index + distance - latency_force);
      end
    end
    tag = new_record(link, make_data(count_for(link, crossing), int'($urandom % 16)), crossing, 0);
    directed.push_back(tag);
    return tag;
  endfunction

  // a record of a crossing released 40 crossings ago, which is counted late
  function automatic int late_directed_record(int link);
    longint index = core_edge > anchor ? (core_edge - anchor) / 3 : 0;
    int crossing = wrap(index - 40 - latency_force);
    return new_record(link, make_data(count_for(link, crossing), int'($urandom % 16)), crossing, 0);
  endfunction

  // One record on each free link at the next receive edge, so every link carries one every second edge.
  // A distance of zero gives late records, which only the counters show.
  task automatic feed_links(int edges, int distance, bit reserve, logic [15:0] links = 16'hFFFF);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int link = 0; link < LINKS; link++)
        if (links[link] && !drove[link] && link_queue[link].size() == 0)
          link_queue[link].push_back(distance == 0 ? late_directed_record(link) : directed_record(link, distance, reserve));
      @(posedge rx_clk);
    end
  endtask

  function automatic bit must_come_out(int tag);
    logic [47:0] key = record_key(records[tag].link, records[tag].crossing, records[tag].data[31:0]);
    if (!records[tag].sampled) return 1'b1;
    if (!sample_window.exists(tag) || sample_window[tag] != SAMPLED_HANDLED) return 1'b0;
    // a core reset discards what it finds in the block
    if (offered.exists(key) && offered[key] == FORBIDDEN) return 1'b0;
    return !(offered.exists(key) && offered[key] == RELEASED);
  endfunction

  // every directed record sampled outside the reset windows must be released
  task automatic wait_directed(string where);
    int waited = 0;
    int missing = 1;
    int reported = 0;
    while (missing != 0 && waited < 3 * ring_depth + 80) begin
      missing = 0;
      foreach (directed[index]) if (must_come_out(directed[index])) missing++;
      if (missing != 0) begin
        wait_edges(3);
        waited += 3;
      end
    end
    foreach (directed[index]) begin
      int tag = directed[index];
      if (must_come_out(tag) && reported < 4) begin
        reported++;
        if (!records[tag].sampled)
          fail($sformatf("%s: a record for link %0d was never driven", where, records[tag].link));
        else
          fail($sformatf("%s: record %h of link %0d for crossing %0d, sampled outside the reset windows in core cycle %0d, was not released",
                         where, records[tag].data, records[tag].link, records[tag].crossing, records[tag].sample_edge));
      end
    end
    directed.delete();
  endtask

  task automatic check_link_counters(int link, string where);
    logic [31:0] data;
    logic [1:0] response;
    longint total = 0;
    axi_read(ADDR_STORED + 12'(4 * link), data, response);
    total += data;
    axi_read(ADDR_THIRD + 12'(4 * link), data, response);
    total += data;
    axi_read(ADDR_LATE + 12'(4 * link), data, response);
    total += data;
    if (total < counted_min[link] || total > counted_max[link])
      fail($sformatf("%s: link %0d counted %0d records, expected %0d to %0d", where, link, total,
                     counted_min[link], counted_max[link]));
  endtask

  task automatic reset_cases_begin();
    if (!reset_cases_started) begin
      power_up();
    end else begin
      traffic_mode = TRAFFIC_OFF;
      tracking = 1'b0;
      wait (!axi_lock);
      @(negedge core_clk);
      apply_reset(RESET_ALL);
    end
    reset_cases_started = 1'b1;
    anchor_timer();
    read_ring_depth();
    tracking = 1'b0;
    allow_jump = 1'b0;
    traffic_mode = TRAFFIC_OFF;
    traffic_links = 16'hFFFF;
    for (int link = 0; link < LINKS; link++) begin
      expected_stored[link] = 0;
      expected_third[link] = 0;
      expected_late[link] = 0;
      counted_min[link] = 0;
      counted_max[link] = 0;
    end
    free_crossings();
    directed.delete();
    if (!window_sampler_running) begin
      window_sampler_running = 1'b1;
      fork
        window_sampler();
      join_none
    end
  endtask

  task automatic reset_cases_end(string where);
    traffic_mode = TRAFFIC_OFF;
    wait (!axi_lock);
    wait_directed(where);
    wait_all_released();
    check_counters_bounded(where);
    check_registers(where);
  endtask

  // after a core reset the timer restarts two or three edges after the rise, and the rings are empty
  task automatic after_core_reset();
    anchor = core_release_edge + 2;
    latency_force = latency_register;
    free_crossings();
  endtask

  // The bench samples the outputs at the falling core edge and the netlists' flops answer a reset after
  // 100 ps, so a reset is moved 1 ns away when it would fall within 0.5 ns of a core edge.
  function automatic longint clear_of_core_edges(longint delay_ps);
    longint phase = (now_ps() + delay_ps) % (core_ps / 2);
    if (phase < 500 || phase > core_ps / 2 - 500) return delay_ps + 1000;
    return delay_ps;
  endfunction

  function automatic longint first_allowed_after(longint release_edge);
    return next_axi_edge_after_ps(edge_time_ps(release_edge) + 1, 4);
  endfunction

  task automatic measure_bus_delays();
    logic [31:0] data;
    logic [1:0] response;
    longint first_edge;
    wait (!axi_lock);
    wait_edges(3);
    first_edge = next_axi_edge_after_ps(now_ps(), 1);
    axi_read(ADDR_ID, data, response);
    normal_read_delay = last_ar_edge - first_edge;
    wait_edges(3);
    first_edge = next_axi_edge_after_ps(now_ps(), 1);
    axi_write(ADDR_ENABLE, 32'hFFFF, response);
    normal_write_delay = last_aw_edge - first_edge;
  endtask

  // a request that waits at the port from inside the reset until it is taken
  task automatic held_request(bit write, logic [11:0] address, logic [31:0] value);
    bit done;
    longint answered = last_r_edge;
    held_done = 1'b0;
    if (write) begin
      axi_write_skewed(address, value, 4'hF, 0, held_response, done);
      held_done = done;
    end else begin
      axi_read(address, held_data, held_response);
      held_done = last_r_edge != answered;
    end
  endtask

  // Every port is offered a transfer in the first cycles after each reset ends: a record on every link at
  // each receive edge (each link every second edge), a request on the AXI port, and an orbit start in the
  // first core cycle. While the reset lasts, records keep arriving, an AXI request waits at the port
  // (core reset), and orbit_start pulses once; none of them may be taken.
  task automatic port_round(reset_kind_t kind, int round);
    bit core = (kind == RESET_CORE || kind == RESET_ALL);
    bit bus = (kind == RESET_AXI || kind == RESET_ALL);
    bit write = round[2];
    int target = (3 * round + 1) % LINKS;
    logic [11:0] address = ADDR_OFFSET + 12'(4 * target);
    logic [31:0] value = 1 + $urandom % (ORBIT - 1);
    logic [31:0] data;
    logic [1:0] response;
    longint call_edge;
    bit locked;
    longint first_allowed;
    longint last_allowed_before;
    longint accepted;
    longint start_ps = 1000 + longint'($urandom % 6000);
    // the written link carries no records, since a new offset moves them to other crossings
    logic [15:0] others = 16'hFFFF & ~(16'h1 << target);
    string where = $sformatf("first accesses, round %0d, reset kind %0d", round, kind);

    // records on every link up to the reset
    feed_links(urandom_range_int(8, 30), 0, 1'b0, others);
    @(posedge core_clk);
    start_ps = clear_of_core_edges(start_ps);
    #(start_ps / 1000.0);
    accept_edges.delete();
    fork
      apply_reset(kind);
      begin
        fork
          begin
            wait_edges(10);
            if (core && !bus) begin
              fork
                held_request(write, address, value);
              join_none
            end
          end
          begin
            repeat (3) @(posedge rx_clk);
            feed_links(22, kind == RESET_AXI ? 0 : 40, 1'b0, others);
          end
          begin
            if (core) begin
              wait_edges(urandom_range_int(4, 26));
              orbit_start = 1'b1;
              @(negedge core_clk);
              orbit_start = 1'b0;
            end
          end
        join
      end
    join

    // the first cycle after the rise
    if (core) begin
      orbit_start = 1'b1;
      after_core_reset();
    end
    call_edge = next_axi_edge_after_ps(now_ps(), 1);
    locked = axi_lock;
    fork
      begin
        if (core) begin
          @(posedge core_clk);
          @(negedge core_clk);
          orbit_start = 1'b0;
        end
      end
      feed_links(8, 12, 1'b1, others);
      begin
        if (core) anchor_timer();
      end
      begin
        if (!(core && !bus)) begin
          if (write) begin
            axi_write(address, value, response);
            accepted = last_aw_edge;
          end else begin
            axi_read(address, data, response);
            accepted = last_ar_edge;
          end
        end
      end
    join
    if (core && !bus) begin
      wait (!axi_lock);
      accepted = write ? last_aw_edge : last_ar_edge;
      response = held_response;
      data = held_data;
      if (!held_done) fail($sformatf("%s: the request held through the reset was not answered", where));
    end

    // the request's edge
    if (kind == RESET_RX) begin
      if (accepted - call_edge != (write ? normal_write_delay : normal_read_delay))
        fail($sformatf("%s: request taken at edge %0d, %0d edges after edge %0d where it was raised (%0d without a reset, bus %s)",
                       where, accepted, accepted - call_edge, call_edge, write ? normal_write_delay : normal_read_delay,
                       locked ? "busy" : "free"));
    end else begin
      first_allowed = first_allowed_after(core ? core_release_edge : axi_release_edge);
      last_allowed_before = core ? next_axi_edge_after_ps(edge_time_ps(core_assert_edge) + 1, 3) : axi_assert_edge;
      foreach (accept_edges[index])
        if (accept_edges[index] > last_allowed_before && accept_edges[index] < first_allowed)
          fail($sformatf("%s: transfer taken at edge %0d while the reset lasts (%0d to %0d)", where,
                         accept_edges[index], last_allowed_before, first_allowed));
      if (accepted != first_allowed && accepted != first_allowed + 2)
        fail($sformatf("%s: first request taken at edge %0d, expected %0d or %0d", where, accepted,
                       first_allowed, first_allowed + 2));
    end

    // its outcome
    if (response !== OKAY) fail($sformatf("%s: first request answered %0d", where, response));
    if (write) begin
      offset_register[target] = value;
    end else if (data !== offset_register[target]) begin
      fail($sformatf("%s: OFFSET[%0d] reads %h, expected %h", where, target, data, offset_register[target]));
    end
    expect_read(address, offset_register[target], OKAY);
    wait_directed(where);
    check_link_counters((target + 1) % LINKS, where);
  endtask

  task automatic test_reset_ports();
    reset_kind_t order [4] = '{RESET_CORE, RESET_ALL, RESET_RX, RESET_AXI};
    reset_cases_begin();
    measure_bus_delays();
    for (int round = 0; round < 16; round++) port_round(order[round % 4], round);
    reset_cases_end("first accesses");
  endtask

  // The reset falls in each half receive cycle from two cycles before a record's sampling edge to 14 after it,
  // while every link FIFO holds a different pointer value and three records pass through it.
  task automatic fifo_round(reset_kind_t kind, int step);
    int shift = step + 4;
    longint delay_ps = 3 * rx_ps + longint'(step) * rx_ps / 2 + 1000;
    string where = $sformatf("link FIFO, reset kind %0d, %0d half receive cycles after the record", kind, step);
    for (int round = 0; round < 15; round++) begin
      @(posedge rx_clk);
      for (int link = 0; link < LINKS; link++)
        if (round < (link + shift) % 16 && !drove[link] && link_queue[link].size() == 0)
          link_queue[link].push_back(late_directed_record(link));
      @(posedge rx_clk);
    end
    wait_edges(24);

    @(posedge rx_clk);
    delay_ps = clear_of_core_edges(delay_ps);
    fork
      begin
        #(delay_ps / 1000.0);
        apply_reset(kind);
      end
      begin
        @(posedge rx_clk);
        for (int index = 0; index < 3; index++) begin
          @(posedge rx_clk);
          for (int link = 0; link < LINKS; link++)
            link_queue[link].push_back(index == 2 ? late_directed_record(link) : directed_record(link, 12, 1'b1));
          @(posedge rx_clk);
        end
      end
    join

    if (kind == RESET_CORE) begin
      after_core_reset();
      anchor_timer();
    end else begin
      wait_edges(8);
    end
    for (int index = 0; index < 2; index++) begin
      @(posedge rx_clk);
      for (int link = 0; link < LINKS; link++)
        link_queue[link].push_back(index == 1 ? late_directed_record(link) : directed_record(link, 12, 1'b1));
      @(posedge rx_clk);
    end
    wait_directed(where);
    check_link_counters(shift % LINKS, where);
  endtask

  task automatic test_reset_fifo();
    reset_cases_begin();
    for (int step = -4; step < 28; step++) fifo_round(RESET_RX, step);
    $display("link FIFO sweep with rx_rst_n done at %0t", $realtime);
    for (int step = -4; step < 28; step++) fifo_round(RESET_CORE, step);
    $display("link FIFO sweep with core_rst_n done at %0t", $realtime);
    reset_cases_end("link FIFO sweep");
  endtask

  // A record reaches a station whose clocks are stopped, and the reset falls in each half core cycle from one
  // cycle before its sampling edge to 11.5 after it, across wake_pending's synchronizer and the root gate.
  // A second record after another idle gap must wake the station again.
  task automatic wake_round(reset_kind_t kind, int step);
    int index = step + 2;
    int link = 4 * (index % 4) + (index / 4) % 4;
    longint delay_ps = 3 * rx_ps + longint'(step) * core_ps / 2 + 700;
    string where = $sformatf("wake, reset kind %0d, %0d half core cycles after the record", kind, step);
    wait_edges(80);
    @(posedge rx_clk);
    delay_ps = clear_of_core_edges(delay_ps);
    fork
      begin
        #(delay_ps / 1000.0);
        apply_reset(kind);
      end
      begin
        @(posedge rx_clk);
        @(posedge rx_clk);
        link_queue[link].push_back(directed_record(link, 10, 1'b1));
      end
    join
    if (kind == RESET_CORE) begin
      after_core_reset();
      anchor_timer();
    end
    wait_directed(where);
    wait_edges(80);
    @(posedge rx_clk);
    link_queue[link].push_back(directed_record(link, 10, 1'b1));
    wait_directed({where, ", next record"});
  endtask

  task automatic test_reset_wake();
    reset_cases_begin();
    for (int step = -2; step < 24; step++) wake_round(RESET_RX, step);
    $display("wake sweep with rx_rst_n done at %0t", $realtime);
    for (int step = -2; step < 24; step++) wake_round(RESET_CORE, step);
    $display("wake sweep with core_rst_n done at %0t", $realtime);
    reset_cases_end("wake sweep");
  endtask

  // The reset falls 0.1 ns before and after each core edge, on both edges of axi_clk, from the cycle in which a
  // register write or read is raised to 17 core cycles after, across the request, its hold at the core side and
  // the response.
  task automatic bus_round(reset_kind_t kind, bit write, int position);
    bit core = (kind == RESET_CORE);
    int target = position % LINKS;
    logic [11:0] address = ADDR_OFFSET + 12'(4 * target);
    logic [31:0] old_value = offset_register[target];
    logic [31:0] new_value = wrap(old_value + 1 + $urandom % (ORBIT - 2));
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    longint first_allowed;
    longint last_allowed_before;
    longint first_after = -1;
    bit accepted_before = 1'b0;
    longint delay_ps = longint'(position / 2) * core_ps + core_ps / 2 + (position % 2 ? 100 : -100);
    string where = $sformatf("bus, reset kind %0d, %s, reset 0.1 ns %s core edge %0d", kind,
                             write ? "write" : "read", position % 2 ? "after" : "before", position / 2 + 1);
    wait (!axi_lock);
    accept_edges.delete();
    held_done = 1'b0;
    fork
      held_request(write, address, new_value);
      begin
        axi_drive_point();
        #(delay_ps / 1000.0);
        apply_reset(kind);
      end
    join

    // the access in the first cycle after the reset ends
    axi_read(address, data, response);
    first_allowed = first_allowed_after(core ? core_release_edge : axi_release_edge);
    last_allowed_before = core ? next_axi_edge_after_ps(edge_time_ps(core_assert_edge) + 1, 3) : axi_assert_edge;
    foreach (accept_edges[index]) begin
      if (accept_edges[index] > last_allowed_before && accept_edges[index] < first_allowed)
        fail($sformatf("%s: transfer taken at edge %0d while the reset lasts (%0d to %0d)", where,
                       accept_edges[index], last_allowed_before, first_allowed));
      if (accept_edges[index] <= last_allowed_before) accepted_before = 1'b1;
      else if (first_after < 0 || accept_edges[index] < first_after) first_after = accept_edges[index];
    end
    if (first_after != first_allowed && first_after != first_allowed + 2)
      fail($sformatf("%s: first transfer after the reset taken at edge %0d, expected %0d or %0d", where,
                     first_after, first_allowed, first_allowed + 2));
    if (response !== OKAY) fail($sformatf("%s: read after the reset answered %0d", where, response));

    // applied in full or not at all, answered when accepted before a core reset
    if (!core) begin
      if (write) begin
        if (data !== old_value && data !== new_value)
          fail($sformatf("%s: OFFSET[%0d] reads %h, expected %h or %h", where, target, data, old_value, new_value));
        if (held_done && (held_response !== OKAY || data !== new_value))
          fail($sformatf("%s: a write answered %0d before the reset reads back %h", where, held_response, data));
        offset_register[target] = data;
      end else if (held_done && (held_data !== old_value || held_response !== OKAY)) begin
        fail($sformatf("%s: read returned %h/%0d, expected %h", where, held_data, held_response, old_value));
      end
    end else begin
      if (!held_done || held_response !== OKAY)
        fail($sformatf("%s: the transfer got no OKAY response (%0d)", where, held_response));
      if (write) begin
        expected = accepted_before ? 0 : new_value;
        offset_register[target] = expected;
      end else begin
        expected = 0;
        if (held_done && held_data !== (accepted_before ? old_value : 0))
          fail($sformatf("%s: read returned %h, expected %h", where, held_data, accepted_before ? old_value : 0));
      end
      if (data !== expected)
        fail($sformatf("%s: OFFSET[%0d] reads %h, expected %h", where, target, data, expected));
    end
    wait_edges(4);
  endtask

  task automatic test_reset_bus();
    reset_cases_begin();
    for (int kind = 0; kind < 2; kind++)
      for (int write = 0; write < 2; write++)
        for (int position = 0; position < 36; position++) begin
          bus_round(kind == 0 ? RESET_AXI : RESET_CORE, write[0], position);
          if (position == 35) $display("bus sweep, reset kind %0d, write %0d done at %0t", kind == 0 ? RESET_AXI : RESET_CORE, write, $realtime);
        end
    reset_cases_end("bus sweep");
  endtask

  // exact counts and results from a clean ring
  task automatic tracked_segment(string where);
    // records that free traffic left in the rings are released first
    traffic_mode = TRAFFIC_OFF;
    wait_edges(2 * WRITE_PATH + 4);
    wait_all_released();
    clear_counters();
    start_tracking();
    allow_jump = 1'b0;
    late_percent = 10;
    depth_low = 8;
    depth_high = 0;
    traffic_percent = 50;
    traffic_links = 16'hFFFF;
    traffic_mode = TRAFFIC_TRACKED;
    wait_edges(300);
    stop_traffic_and_drain();
    wait_all_released();
    check_counters_exact(where);
    tracking = 1'b0;
  endtask

  // Each reset at its minimum length from a random working state: registers, free traffic in the FIFOs,
  // a latency flush in progress in every second round, and a register read on the bus.
  task automatic start_round(reset_kind_t kind, int round);
    bit core = (kind == RESET_CORE || kind == RESET_ALL);
    longint start_ps = longint'($urandom % (4 * core_ps));
    string where = $sformatf("random state, round %0d, reset kind %0d", round, kind);
    if (round % 2 == 0) set_latency(urandom_range_int(0, latency_max));
    set_enable(16'hFFFF & ~(16'h1 << ($urandom % LINKS)));
    for (int index = 0; index < 4; index++) set_offset(int'($urandom % LINKS), int'($urandom % ORBIT));
    traffic_percent = urandom_range_int(30, 100);
    traffic_mode = TRAFFIC_FREE;
    wait_edges(urandom_range_int(10, 120));
    start_ps = clear_of_core_edges(start_ps);
    fork
      begin
        logic [31:0] data;
        logic [1:0] response;
        axi_read(ADDR_LATE + 12'(4 * ($urandom % LINKS)), data, response);
      end
      begin
        #(start_ps / 1000.0);
        apply_reset(kind);
      end
    join
    traffic_mode = TRAFFIC_OFF;
    if (core) anchor_timer();
    else if (round % 2 == 0) wait_edges(620);
    check_registers(where);
    tracked_segment(where);
  endtask

  task automatic test_reset_start();
    reset_cases_begin();
    // no traffic at first, so the root gates stay closed after the power-up reset
    wait_edges(300);
    tracked_segment("traffic after the power-up reset");
    for (int round = 0; round < 8; round++) start_round(reset_kind_t'(round % 4), round);
    check_registers("random states");
  endtask

  task automatic test_reset_cases();
    test_reset_start();
    test_reset_ports();
    test_reset_fifo();
    test_reset_wake();
    test_reset_bus();
  endtask

  // handshakes judged at each AXI edge, from the port levels 100 ps before it
  bit handshake_monitor_running = 1'b0;

  function automatic string transfer_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic before_axi_edge();
    longint at_ps = edge_time_ps(next_axi_edge_after_ps(now_ps(), 1)) - 100;
    if (at_ps <= now_ps()) at_ps += 2 * core_ps;
    #((at_ps - now_ps()) / 1000.0);
  endtask

  // Nothing may be taken while the engine is in reset, from the third AXI edge after axi_rst_n falls or from its
  // fall in test mode, nor while core_rst_n is low in test mode, where the registers are reset from its fall.
  task automatic handshake_monitor();
    int bus_reset_edges = 0;
    forever begin
      bit write;
      bit read;
      bit bus_reset;
      bit core_reset;
      before_axi_edge();
      write = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      read = s_axi_arvalid && s_axi_arready;
      bus_reset = !axi_rst_n && (test_mode || bus_reset_edges >= 2);
      bus_reset_edges = axi_rst_n ? 0 : bus_reset_edges + 1;
      core_reset = test_mode && !core_rst_n;
      @(posedge axi_clk);
      if ((write || read) && (bus_reset || core_reset))
        fail($sformatf("%s taken at AXI edge %0d while %s is low", transfer_name(write), core_edge,
                       bus_reset ? string'("axi_rst_n") : string'("core_rst_n")));
    end
  endtask

  task automatic start_handshake_monitor();
    if (handshake_monitor_running) return;
    handshake_monitor_running = 1'b1;
    fork
      handshake_monitor();
    join_none
  endtask

  // a request raised at once and held until it is taken, then answered with its ready as the bench holds it
  task automatic timed_request(input bit write, input logic [11:0] address, input logic [31:0] value,
                               output longint accepted, output logic [31:0] data, output logic [1:0] response);
    bit ready;
    bit valid;
    logic [31:0] seen_data;
    logic [1:0] seen_response;
    int waited = 0;
    accepted = -1;
    data = 'x;
    response = 2'bxx;
    take_bus();
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end

    forever begin
      before_axi_edge();
      ready = write ? s_axi_awready && s_axi_wready : s_axi_arready;
      @(posedge axi_clk);
      if (ready) break;
      waited++;
      if (waited > 100) begin
        fail($sformatf("%s of %h never accepted", transfer_name(write), address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        axi_lock = 1'b0;
        return;
      end
    end
    accepted = core_edge;
    if (write) last_aw_edge = core_edge;
    else last_ar_edge = core_edge;
    accept_edges.push_back(core_edge);
    #(core_period / 2.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    waited = 0;
    forever begin
      before_axi_edge();
      valid = write ? s_axi_bvalid && s_axi_bready : s_axi_rvalid && s_axi_rready;
      seen_data = s_axi_rdata;
      seen_response = write ? s_axi_bresp : s_axi_rresp;
      @(posedge axi_clk);
      if (valid) break;
      waited++;
      if (waited > 100) begin
        fail($sformatf("%s of %h accepted at edge %0d but never answered", transfer_name(write), address,
                       accepted));
        axi_lock = 1'b0;
        return;
      end
    end
    data = seen_data;
    response = seen_response;
    axi_lock = 1'b0;
  endtask

  // a core reset of 36 core cycles in test mode, with the timer found again after it
  task automatic test_mode_core_reset();
    core_rst_n = 1'b0;
    core_assert_edge = core_edge;
    core_fall_rx_edge = rx_edge;
    forbid_all_offered();
    have_previous = 1'b0;
    #(36 * core_period);
    core_rst_n = 1'b1;
    core_release_edge = core_edge;
    core_release_rx_edge = rx_edge;
    reset_shadows();
    allow_jump = 1'b0;
    anchor_after_test_reset();
  endtask

  // A read of ID or LATENCY is raised a quarter into core cycle fall_edge + position, where the cycle of the
  // fall starts at an AXI edge (kinds 0 and 2) or between two (kind 1). core_rst_n falls 0.4 of the way into
  // that cycle, clear of the falling edge at which the bench samples out_*, or 79 ps after its edge (kind 2).
  // Kind 3 lets it fall 79 ps after the edge that takes the read.
  task automatic test_mode_read_round(bit latency, int kind, int position);
    logic [11:0] address = latency ? ADDR_LATENCY : ADDR_ID;
    logic [31:0] written_value = latency ? 32'h28 : ID_VALUE;
    logic [31:0] reset_value = latency ? 32'd128 : ID_VALUE;
    longint fall_edge;
    longint fall_ps = -1;
    longint raise_ps;
    longint accepted;
    logic [31:0] data;
    logic [1:0] response;
    string where = kind == 3 ? $sformatf("test mode, %s read, core_rst_n falls 79 ps after the edge that takes it",
                                         latency ? string'("LATENCY") : string'("ID"))
                             : $sformatf("test mode, %s read raised in core cycle %0d from the fall, fall kind %0d",
                                         latency ? string'("LATENCY") : string'("ID"), position, kind);
    wait (!axi_lock);
    if (latency) set_latency(32'h28);
    fall_edge = core_edge + 8;
    if (fall_edge % 2 != (kind == 1 ? 0 : 1)) fall_edge++;
    raise_ps = edge_time_ps(fall_edge + position) + core_ps / 4;
    if (kind != 3) fall_ps = edge_time_ps(fall_edge) + (kind == 2 ? 79 : 2 * core_ps / 5);

    fork
      begin
        #((raise_ps - now_ps()) / 1000.0);
        timed_request(1'b0, address, 0, accepted, data, response);
      end
      begin
        if (kind == 3) begin
          bit taken = 1'b0;
          int waited = 0;
          while (!taken && waited < 100) begin
            before_axi_edge();
            taken = s_axi_arvalid && s_axi_arready;
            @(posedge axi_clk);
            waited++;
          end
          #(0.079);
          fall_ps = now_ps();
        end else begin
          #((fall_ps - now_ps()) / 1000.0);
        end
        test_mode_core_reset();
      end
    join

    // a read taken before the fall sees the register before or after its reset, and one taken later after it
    if (accepted < 0) return;
    if (edge_time_ps(accepted) < fall_ps) begin
      if ((data !== written_value && data !== reset_value) || response !== OKAY)
        fail($sformatf("%s: read taken at edge %0d before the fall returned %h/%0d, expected %h or %h", where,
                       accepted, data, response, reset_value, written_value));
    end else if (data !== reset_value || response !== OKAY) begin
      fail($sformatf("%s: read taken at edge %0d after the fall returned %h/%0d, expected %h", where, accepted,
                     data, response, reset_value));
    end
  endtask

  task automatic test_mode_reads();
    power_up();
    anchor_timer();
    read_ring_depth();
    enter_test_mode();
    start_handshake_monitor();
    for (int latency = 0; latency < 2; latency++) begin
      for (int kind = 0; kind < 3; kind++)
        for (int position = -4; position <= 6; position++) test_mode_read_round(latency[0], kind, position);
      test_mode_read_round(latency[0], 3, 0);
    end
    check_registers("reads across core resets in test mode");
  endtask

  // BVALID and RVALID from the first AXI edge after the fall of axi_rst_n until its rise, and the held response
  // not presented again in the 12 AXI cycles after it
  task automatic response_silence(string where, bit write);
    @(posedge axi_clk);
    #(0.1);
    while (axi_rst_n === 1'b0) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("%s: BVALID %b RVALID %b at AXI edge %0d or later, with axi_rst_n low since edge %0d", where,
                       s_axi_bvalid, s_axi_rvalid, core_edge, axi_assert_edge));
        break;
      end
      @(s_axi_bvalid or s_axi_rvalid or axi_rst_n);
    end
    wait (axi_rst_n === 1'b1);
    repeat (12) begin
      @(posedge axi_clk);
      #(0.1);
      if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b0) begin
        fail($sformatf("%s: the held %s response is presented at AXI edge %0d after the reset", where,
                       transfer_name(write), core_edge));
        break;
      end
    end
  endtask

  // A write or read of OFFSET[15] is answered with BREADY or RREADY low, and axi_rst_n falls for 16 AXI cycles at
  // one of eight points of the AXI cycle, in the cycle in which the response rises or in the next. A request of
  // the other kind is raised after the fall and waits at the port through the reset.
  task automatic held_response_round(bit write, bit next_cycle, int point);
    int target = LINKS - 1;
    logic [11:0] address = ADDR_OFFSET + 12'(4 * target);
    logic [31:0] value = 1 + $urandom % (ORBIT - 1);
    logic [31:0] waiting_value = 1 + $urandom % (ORBIT - 1);
    longint offset_ps = 300 + longint'(point) * core_ps / 4;
    longint accepted;
    logic [31:0] data;
    logic [1:0] response;
    int waited = 0;
    string where = $sformatf("%s response held, axi_rst_n falls %0d ps after AXI edge %0d of the response",
                             transfer_name(write), offset_ps, next_cycle ? 2 : 1);
    wait (!axi_lock);
    take_bus();
    axi_drive_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    forever begin
      bit ready;
      before_axi_edge();
      ready = write ? s_axi_awready && s_axi_wready : s_axi_arready;
      @(posedge axi_clk);
      if (ready || waited > 100) break;
      waited++;
    end
    if (waited > 100) fail($sformatf("%s: request never accepted", where));
    #(core_period / 2.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (write) offset_register[target] = value;

    // the response's edge
    waited = 0;
    do begin
      @(posedge axi_clk);
      #(0.1);
      waited++;
    end while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 && waited < 20);
    if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1) fail($sformatf("%s: no response to hold", where));
    if (next_cycle) begin
      @(posedge axi_clk);
      #(offset_ps / 1000.0);
    end else begin
      #((offset_ps - 100) / 1000.0);
    end

    axi_rst_n = 1'b0;
    axi_assert_edge = core_edge;
    axi_lock = 1'b0;
    fork
      response_silence(where, write);
      begin
        axi_drive_point();
        timed_request(!write, write ? ADDR_ID : address, waiting_value, accepted, data, response);
      end
      begin
        #(32 * core_period);
        axi_rst_n = 1'b1;
        axi_release_edge = core_edge;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    join

    // the request that waited, and a read of ID
    if (accepted >= 0) begin
      if (response !== OKAY || (write && data !== ID_VALUE))
        fail($sformatf("%s: the waiting %s, taken at edge %0d, answered %h/%0d", where, transfer_name(!write),
                       accepted, data, response));
      if (!write) offset_register[target] = waiting_value;
    end
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(address, offset_register[target], OKAY);
  endtask

  task automatic test_reset_held_response();
    power_up();
    anchor_timer();
    read_ring_depth();
    start_handshake_monitor();
    for (int write = 1; write >= 0; write--)
      for (int next_cycle = 0; next_cycle < 2; next_cycle++)
        for (int point = 0; point < 8; point++) held_response_round(write[0], next_cycle[0], point);
    check_registers("responses held across AXI resets");
  endtask

  // handshakes and responses at the port, judged from the levels 100 ps before each AXI edge
  bit port_monitor_running = 1'b0;
  int port_ar_handshakes = 0;
  int port_aw_handshakes = 0;
  int port_w_handshakes = 0;
  int port_r_responses = 0;
  int port_b_responses = 0;

  function automatic int open_reads();
    return port_ar_handshakes - port_r_responses;
  endfunction

  function automatic int open_writes();
    int taken = port_aw_handshakes < port_w_handshakes ? port_aw_handshakes : port_w_handshakes;
    return taken - port_b_responses;
  endfunction

  function automatic void clear_port_counts();
    port_ar_handshakes = 0;
    port_aw_handshakes = 0;
    port_w_handshakes = 0;
    port_r_responses = 0;
    port_b_responses = 0;
  endfunction

  // A response that rises at an edge needs a handshake at an earlier edge, so the open counts are kept from
  // before the previous edge's transfers.
  task automatic port_monitor();
    int reads_before = 0;
    int writes_before = 0;
    bit rvalid_before = 1'b0;
    bit bvalid_before = 1'b0;
    forever begin
      bit read_handshake;
      bit address_handshake;
      bit data_handshake;
      bit read_response;
      bit write_response;
      before_axi_edge();
      if (s_axi_rvalid === 1'b1 && !rvalid_before && reads_before <= 0)
        fail($sformatf("RVALID rises at AXI edge %0d with no read handshake unanswered at the port", core_edge - 1));
      if (s_axi_bvalid === 1'b1 && !bvalid_before && writes_before <= 0)
        fail($sformatf("BVALID rises at AXI edge %0d with no write handshake unanswered at the port", core_edge - 1));
      reads_before = open_reads();
      writes_before = open_writes();
      rvalid_before = s_axi_rvalid === 1'b1;
      bvalid_before = s_axi_bvalid === 1'b1;

      read_handshake = s_axi_arvalid && s_axi_arready;
      address_handshake = s_axi_awvalid && s_axi_awready;
      data_handshake = s_axi_wvalid && s_axi_wready;
      read_response = s_axi_rvalid && s_axi_rready;
      write_response = s_axi_bvalid && s_axi_bready;
      @(posedge axi_clk);

      // an AXI reset ends every transaction without a response
      if (!axi_rst_n) begin
        clear_port_counts();
        continue;
      end
      port_ar_handshakes += read_handshake;
      port_aw_handshakes += address_handshake;
      port_w_handshakes += data_handshake;
      port_r_responses += read_response;
      port_b_responses += write_response;
    end
  endtask

  task automatic start_port_monitor();
    if (port_monitor_running) return;
    port_monitor_running = 1'b1;
    fork
      port_monitor();
    join_none
  endtask

  // A master that raises RREADY or BREADY only once its own request has been taken at the port. A response
  // given without that handshake then leaves the port stuck, which the bounded waits report.
  task automatic request_ready_after_handshake(input bit write, input logic [11:0] address, input logic [31:0] value,
                                               input string where, output longint accepted, output longint answered,
                                               output logic [31:0] data, output logic [1:0] response);
    bit ready;
    bit valid;
    logic [31:0] seen_data;
    logic [1:0] seen_response;
    int waited = 0;
    accepted = -1;
    answered = -1;
    data = 'x;
    response = 2'bxx;
    take_bus();
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end

    forever begin
      before_axi_edge();
      ready = write ? s_axi_awready && s_axi_wready : s_axi_arready;
      @(posedge axi_clk);
      if (ready) break;
      waited++;
      if (waited >= 16) begin
        fail($sformatf("%s: not taken at the port within 16 AXI edges, at edge %0d BVALID %b RVALID %b", where,
                       core_edge, s_axi_bvalid, s_axi_rvalid));

        // give up, and take any response so that the next request finds the slave idle
        #(core_period / 2.0);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        s_axi_bready = 1'b1;
        axi_lock = 1'b0;
        return;
      end
    end
    accepted = core_edge;
    if (write) last_aw_edge = core_edge;
    else last_ar_edge = core_edge;
    accept_edges.push_back(core_edge);
    #(core_period / 2.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (write) s_axi_bready = 1'b1;
    else s_axi_rready = 1'b1;

    waited = 0;
    forever begin
      before_axi_edge();
      valid = write ? s_axi_bvalid && s_axi_bready : s_axi_rvalid && s_axi_rready;
      seen_data = s_axi_rdata;
      seen_response = write ? s_axi_bresp : s_axi_rresp;
      @(posedge axi_clk);
      if (valid) break;
      waited++;
      if (waited >= 16) begin
        fail($sformatf("%s: taken at edge %0d but not answered within 16 AXI edges", where, accepted));
        s_axi_rready = 1'b1;
        s_axi_bready = 1'b1;
        axi_lock = 1'b0;
        return;
      end
    end
    answered = core_edge;
    if (write) last_b_edge = core_edge;
    else last_r_edge = core_edge;
    data = seen_data;
    response = seen_response;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    axi_lock = 1'b0;
  endtask

  // The tester's margins for a reset change in test mode, from every core edge (and so every AXI edge) and every
  // receive edge.
  localparam longint TEST_RESET_CORE_MARGIN_PS = 1500;
  localparam longint TEST_RESET_RECEIVE_MARGIN_PS = 1000;

  function automatic bit within_tester_margins(longint time_ps);
    longint core_phase = time_ps % core_ps;
    longint receive_phase = (time_ps - rx_phase_ps) % rx_ps;
    if (receive_phase < 0) receive_phase += rx_ps;
    return core_phase >= TEST_RESET_CORE_MARGIN_PS && core_ps - core_phase >= TEST_RESET_CORE_MARGIN_PS
        && receive_phase >= TEST_RESET_RECEIVE_MARGIN_PS && rx_ps - receive_phase >= TEST_RESET_RECEIVE_MARGIN_PS;
  endfunction

  function automatic bit ready_output(bit write);
    if (write) return s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    return s_axi_arready === 1'b1;
  endfunction

  // A read of ID or a write of OFFSET[i] is raised so that its ready output rises at AXI edge E0. core_rst_n
  // falls 2,200 ps after E0 and rises 10,500 ps after E0 (before E1) or after E2 (between E2 and E3). E0 is
  // chosen so that both reset edges keep the tester's margins to the receive edges as well.
  task automatic ready_drop_round(bit write, bit long_reset);
    int target = int'($urandom % LINKS);
    logic [11:0] address = write ? ADDR_OFFSET + 12'(4 * target) : ADDR_ID;
    logic [31:0] value = write ? 1 + $urandom % (ORBIT - 1) : 0;
    longint fall_delay_ps = 2200;
    longint rise_delay_ps = (long_reset ? 4 * core_ps : 0) + 10500;
    longint ready_edge = -1;
    longint ready_ps;
    longint accepted;
    longint answered;
    logic [31:0] data;
    logic [1:0] response;
    string where;

    wait (!axi_lock);
    wait_edges(4);
    for (longint candidate = next_axi_edge_after_ps(now_ps(), 2); ready_edge < 0; candidate += 2) begin
      if (within_tester_margins(edge_time_ps(candidate) + fall_delay_ps)
          && within_tester_margins(edge_time_ps(candidate) + rise_delay_ps))
        ready_edge = candidate;
      if (candidate > core_edge + 40) break;
    end
    where = $sformatf("test mode, %s of %h, core_rst_n low from %0d to %0d ps after AXI edge %0d", transfer_name(write),
                      address, fall_delay_ps, rise_delay_ps, ready_edge);
    if (ready_edge < 0) begin
      fail($sformatf("test mode, %s: no AXI edge keeps both reset edges within the tester's margins",
                     transfer_name(write)));
      return;
    end
    ready_ps = edge_time_ps(ready_edge);
    clear_port_counts();

    fork
      begin
        #((ready_ps - 2 * core_ps + core_ps / 2 - now_ps()) / 1000.0);
        request_ready_after_handshake(write, address, value, where, accepted, answered, data, response);
      end
      begin
        #((ready_ps + 1000 - now_ps()) / 1000.0);
        if (!ready_output(write)) fail($sformatf("%s: the ready output did not rise at AXI edge %0d", where, ready_edge));

        #((ready_ps + fall_delay_ps - now_ps()) / 1000.0);
        core_rst_n = 1'b0;
        core_assert_edge = core_edge;
        core_fall_rx_edge = rx_edge;
        forbid_all_offered();
        have_previous = 1'b0;
        #(0.5);
        if (ready_output(write)) fail($sformatf("%s: the ready output is high 500 ps after core_rst_n falls", where));

        #((ready_ps + rise_delay_ps - now_ps()) / 1000.0);
        core_rst_n = 1'b1;
        core_release_edge = core_edge;
        core_release_rx_edge = rx_edge;
        reset_shadows();
        allow_jump = 1'b0;
        anchor_after_test_reset();
      end
    join

    // stray transfers after the answer
    repeat (8) @(posedge axi_clk);
    if (write && (port_aw_handshakes != 1 || port_w_handshakes != 1 || port_b_responses != 1))
      fail($sformatf("%s: %0d AW and %0d W handshakes and %0d responses at the port, expected one each", where,
                     port_aw_handshakes, port_w_handshakes, port_b_responses));
    if (!write && (port_ar_handshakes != 1 || port_r_responses != 1))
      fail($sformatf("%s: %0d AR handshakes and %0d responses at the port, expected one each", where,
                     port_ar_handshakes, port_r_responses));

    // the written register, also after a write that the port never took
    if (write) begin
      logic [31:0] stored;
      logic [1:0] read_response;
      axi_read(address, stored, read_response);
      if (accepted < 0 && stored === value)
        fail($sformatf("%s: OFFSET[%0d] holds the written value %h although the write was never taken at the port",
                       where, target, value));
      else if (accepted >= 0 && (stored !== value || read_response !== OKAY))
        fail($sformatf("%s: OFFSET[%0d] reads %h/%0d after the write, expected %h", where, target, stored,
                       read_response, value));
      offset_register[target] = stored;
    end
    if (accepted < 0 || answered < 0) return;
    $display("%s: taken at edge %0d, answered at edge %0d", where, accepted, answered);

    // both resets end before the fourth AXI edge after the fall, so the ready output rises again by the third
    // AXI edge after the rise
    if (accepted > next_axi_edge_after_ps(ready_ps + rise_delay_ps, 4))
      fail($sformatf("%s: taken at edge %0d, after the fourth AXI edge from the rise", where, accepted));
    if (write && response !== OKAY)
      fail($sformatf("%s: answered %0d", where, response));
    if (!write && (data !== ID_VALUE || response !== OKAY))
      fail($sformatf("%s: returned %h/%0d, expected %h", where, data, response, ID_VALUE));
  endtask

  task automatic test_mode_ready_drop();
    // leave the test mode of the run's earlier parts
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    power_up();
    anchor_timer();
    read_ring_depth();
    enter_test_mode();
    start_handshake_monitor();
    start_port_monitor();
    for (int write = 0; write < 2; write++)
      for (int long_reset = 0; long_reset < 2; long_reset++) ready_drop_round(write[0], long_reset[0]);
    check_registers("requests across short core resets in test mode");
  endtask
