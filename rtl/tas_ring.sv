module tas_ring
  import tas_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // timer, as registered in the partition for this cycle
  input  logic                     release_cycle,
  input  logic                     flush_cycle,
  input  logic [POSITION_BITS-1:0] release_position,

  // record from the crossing computation, landing at the end of this cycle
  input  logic                     record_valid,
  input  logic [POSITION_BITS-1:0] record_slot,
  input  logic                     record_window,
  input  logic                     record_window_advanced,
  input  logic [STORED_BITS-1:0]   record_data,

  output logic                     event_stored,
  output logic                     event_third,
  output logic                     event_late,

  // released records, valid after edge 2
  output logic [1:0]               candidate_valid,
  output logic [2*STORED_BITS-1:0] candidate_data,
  output logic                     busy
);

  localparam int GROUP_SLOTS = 16;
  localparam int MEMBER_BITS = $clog2(GROUP_SLOTS);
  localparam int GROUPS = (RING_DEPTH + GROUP_SLOTS - 1) / GROUP_SLOTS;
  localparam int GROUP_BITS = POSITION_BITS - MEMBER_BITS;
  localparam int COUNT_BITS = $clog2(2 * RING_DEPTH + 1);
  localparam int PENDING_BITS = $clog2(2 * RING_DEPTH + 2);
  localparam int ADDRESS_BITS = 9;

  logic                     resetting;
  logic [RING_DEPTH-1:0]    slot_used;
  logic [RING_DEPTH-1:0]    slot_full;
  logic                     accept;
  logic                     target_used;
  logic                     target_full;
  logic                     store;
  logic                     third;
  logic                     late;
  logic [GROUPS-1:0]        write_group;
  logic [GROUP_SLOTS-1:0]   write_member;
  logic [GROUPS-1:0]        clear_group;
  logic [GROUP_SLOTS-1:0]   clear_member;
  logic                     release_used;
  logic                     release_full;
  logic                     count_clk;
  logic [COUNT_BITS-1:0]    stored_count;
  logic [COUNT_BITS-1:0]    held_count;
  logic                     pending_clk;
  logic [PENDING_BITS-1:0]  pending_late;
  logic [PENDING_BITS-1:0]  late_sum;
  logic                     event_clk;
  logic                     release_clk;
  logic [POSITION_BITS-1:0] read_slot;
  logic                     read_first;
  logic                     read_second;
  logic                     captured_first;
  logic                     reading_second;
  logic                     first_clk;
  logic                     second_clk;
  logic                     read_enable;
  logic [ADDRESS_BITS-1:0]  read_address;
  logic [STORED_BITS-1:0]   read_data;
  logic [STORED_BITS-1:0]   word_first;
  logic [STORED_BITS-1:0]   word_second;

  // A record whose distance was formed before a phase-0 cycle began is judged against
  // the advanced release crossing, and one that lands on a flush edge is late.
  assign accept = record_valid && !flush_cycle && (release_cycle ? record_window_advanced : record_window);
  assign target_used = slot_used[record_slot];
  assign target_full = slot_full[record_slot];
  assign store = accept && !target_full;
  assign third = accept && target_full;
  assign late = record_valid && !accept;

  // release snapshot, none on a flush edge
  assign release_used = release_cycle && slot_used[release_position];
  assign release_full = release_cycle && slot_full[release_position];

  // slot decode, by group and by member
  for (genvar group = 0; group < GROUPS; group++) begin : g_group_decode
    assign write_group[group] = accept && record_slot[POSITION_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group);
    assign clear_group[group] = release_cycle && release_position[POSITION_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group);
  end

  for (genvar member = 0; member < GROUP_SLOTS; member++) begin : g_member_decode
    assign write_member[member] = record_slot[MEMBER_BITS-1:0] == MEMBER_BITS'(member);
    assign clear_member[member] = release_position[MEMBER_BITS-1:0] == MEMBER_BITS'(member);
  end

  // Every gate over reset flops also opens while the reset is asserted. A simulation that
  // starts with the reset already low sees no falling edge, so a flop behind a closed gate
  // would keep its random start value.
  assign resetting = !rst_n;

  // occupancy, one gate per group of slots
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_SLOTS;
    localparam int SIZE = RING_DEPTH - FIRST < GROUP_SLOTS ? RING_DEPTH - FIRST : GROUP_SLOTS;

    logic group_clk;

    tas_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (write_group[group] || clear_group[group] || flush_cycle || resetting),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar member = 0; member < SIZE; member++) begin : g_slot
      logic used;
      logic full;

      // each slot takes its own full bit, so the per-slot update stays off the slot multiplexer
      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          used <= 1'b0;
          full <= 1'b0;
        end else if (flush_cycle || (clear_group[group] && clear_member[member])) begin
          used <= 1'b0;
          full <= 1'b0;
        end else if (write_group[group] && write_member[member] && !full) begin
          used <= 1'b1;
          full <= used;
        end
      end

      assign slot_used[FIRST + member] = used;
      assign slot_full[FIRST + member] = full;
    end
  end

  // The count follows the event and release flags one edge late, so that no slot
  // multiplexer sits in front of its adder. The records held are the count plus the store
  // of the last edge less the snapshot of the last edge.
  assign held_count = stored_count + COUNT_BITS'(event_stored) - COUNT_BITS'(read_first) - COUNT_BITS'(read_second);

  tas_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (event_stored || read_first || flush_cycle || resetting),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= '0;
    end else if (flush_cycle) begin
      stored_count <= '0;
    end else begin
      stored_count <= held_count;
    end
  end

  // Every late record passes through the pending count, so that the records discarded by a
  // flush and a record landing on the flush edge leave as one event_late pulse per cycle.
  assign late_sum = pending_late + PENDING_BITS'(late) + (flush_cycle ? PENDING_BITS'(held_count) : '0);

  tas_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_late != '0 || record_valid || flush_cycle || resetting),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_late <= '0;
    end else if (late_sum != '0) begin
      pending_late <= late_sum - 1'b1;
    end
  end

  // event registers
  tas_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (record_valid || flush_cycle || pending_late != '0 || event_stored || event_third || event_late || resetting),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_stored <= 1'b0;
      event_third <= 1'b0;
      event_late <= 1'b0;
    end else begin
      event_stored <= store;
      event_third <= third;
      event_late <= late_sum != '0;
    end
  end

  // memory, port A writes on the landing edge and port B reads the released slot
  tas_ring_ram u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (store),
    .write_address (ADDRESS_BITS'({record_slot, target_used})),
    .write_data    (record_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // The slot is kept for the word-1 read, because an orbit start in timer phase 0 puts a
  // flush edge, with a new ring position, on edge 1 of a release.
  tas_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_cycle),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    read_slot <= release_position;
  end

  assign read_enable = release_used || read_second;
  assign read_address = read_second ? ADDRESS_BITS'({read_slot, 1'b1}) : ADDRESS_BITS'({release_position, 1'b0});

  // release flags, edges 0 to 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      captured_first <= 1'b0;
      reading_second <= 1'b0;
      candidate_valid <= '0;
    end else begin
      read_first <= release_used;
      read_second <= release_full;
      captured_first <= read_first;
      reading_second <= read_second;
      candidate_valid <= {reading_second, captured_first};
    end
  end

  // capture flops at the macro pins, with nothing between DOUT and them
  tas_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (read_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  tas_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (reading_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    word_first <= read_data;
  end

  always_ff @(posedge second_clk) begin
    word_second <= read_data;
  end

  assign candidate_data = {word_second, word_first};

  assign busy = stored_count != '0 || pending_late != '0 || read_first || read_second || captured_first
             || reading_second || |candidate_valid || event_stored || event_third || event_late;

endmodule
