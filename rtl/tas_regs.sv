module tas_regs
  import tas_pkg::*;
#(
  parameter int LATENCY_RESET
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,

  // request from the AXI slave
  input  logic                           request_valid,
  input  logic                           request_write,
  input  logic [9:0]                     request_address,
  input  logic [15:0]                    request_data,
  input  logic [1:0]                     request_strobe,
  output logic [31:0]                    response_data,
  output logic                           response_error,

  // counter events from the stations
  input  logic [LINKS-1:0]               event_stored,
  input  logic [LINKS-1:0]               event_third,
  input  logic [LINKS-1:0]               event_late,

  // configuration
  output logic [7:0]                     latency,
  output logic [LINKS-1:0]               link_enable,
  output logic [LINKS*CROSSING_BITS-1:0] offset
);

  localparam logic [31:0] IDENTIFIER = 32'h5441_5301;
  localparam int COUNTERS = 3 * LINKS;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_RING = 10'h001;
  localparam logic [9:0] WORD_LATENCY = 10'h002;
  localparam logic [9:0] WORD_LINK_ENABLE = 10'h003;
  localparam logic [9:0] WORD_CLEAR_STORED = 10'h004;
  localparam logic [9:0] WORD_CLEAR_THIRD = 10'h005;
  localparam logic [9:0] WORD_CLEAR_LATE = 10'h006;
  localparam logic [5:0] BLOCK_OFFSET = 6'h01;
  localparam logic [3:0] BLOCK_COUNTER = 4'h1;

  logic request_seen;
  logic request_take;
  logic write_take;
  logic read_take;

  logic is_id;
  logic is_ring;
  logic is_latency;
  logic is_link_enable;
  logic is_clear;
  logic is_offset;
  logic is_counter;
  logic mapped;
  logic writable;

  logic [CROSSING_BITS-1:0] offset_value [LINKS];
  logic [31:0]              counter_value [COUNTERS];
  logic [3:0]               link;
  logic [5:0]               counter_index;

  logic [31:0]        read_value;
  logic [15:0]        write_old;
  logic [15:0]        byte_mask;
  logic [15:0]        merged;
  logic               in_range;
  logic               write_error;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] clear;
  logic [LINKS-1:0]    clear_bits;

  logic latency_clk;
  logic link_enable_clk;
  logic read_clk;
  logic response_clk;
  logic response_rst_n;

  // one action per request
  // the request stays high for one axi cycle, two core edges, and only the
  // first of them acts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_valid;
    end
  end

  assign request_take = request_valid && !request_seen;
  assign write_take = request_take && request_write;
  assign read_take = request_take && !request_write;

  // decode
  assign link = request_address[3:0];
  assign counter_index = request_address[5:0];

  assign is_id = request_address == WORD_ID;
  assign is_ring = request_address == WORD_RING;
  assign is_latency = request_address == WORD_LATENCY;
  assign is_link_enable = request_address == WORD_LINK_ENABLE;
  assign is_clear = request_address == WORD_CLEAR_STORED
                 || request_address == WORD_CLEAR_THIRD
                 || request_address == WORD_CLEAR_LATE;
  assign is_offset = request_address[9:4] == BLOCK_OFFSET;
  assign is_counter = request_address[9:6] == BLOCK_COUNTER && request_address[5:4] != 2'd3;

  assign mapped = is_id || is_ring || is_latency || is_link_enable || is_clear || is_offset || is_counter;
  assign writable = is_latency || is_link_enable || is_clear || is_offset;

  // read value
  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = IDENTIFIER;
    end else if (is_ring) begin
      read_value = 32'(RING_DEPTH);
    end else if (is_latency) begin
      read_value = 32'(latency);
    end else if (is_link_enable) begin
      read_value = 32'(link_enable);
    end else if (is_offset) begin
      read_value = 32'(offset_value[link]);
    end else if (is_counter) begin
      read_value = counter_value[counter_index];
    end
  end

  // old value under a partial write
  // only writable words are muxed here, to keep the counters' mux off the write
  // path
  always_comb begin
    write_old = '0;
    if (is_latency) begin
      write_old = 16'(latency);
    end else if (is_link_enable) begin
      write_old = 16'(link_enable);
    end else if (is_offset) begin
      write_old = 16'(offset_value[link]);
    end
  end

  // byte merge and range checks on the used bits
  // no writable register uses bits above 15, so the request carries only the
  // lower two byte lanes
  assign byte_mask = {{8{request_strobe[1]}}, {8{request_strobe[0]}}};
  assign merged = (request_data & byte_mask) | (write_old & ~byte_mask);

  always_comb begin
    in_range = 1'b1;
    if (is_latency) begin
      in_range = merged[7:0] <= 8'(LATENCY_MAX);
    end else if (is_offset) begin
      in_range = merged[CROSSING_BITS-1:0] <= CROSSING_BITS'(ORBIT - 1);
    end
  end

  assign write_error = !writable || !in_range;

  // response
  // With test_mode high the register reset follows core_rst_n at once, so the response flops are left out of
  // it there and loaded on every edge of the reset: a read that the slave took just before the fall returns
  // the register's value from before or after it, not a cleared word. In functional mode the register reset
  // comes long after the slave's last transfer. Every gate here also opens during reset, because simulators
  // act on the falling edge of an asynchronous reset and a reset net that starts low has none.
  assign response_rst_n = rst_n || test_mode;

  tas_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= read_value;
    end
  end

  tas_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      response_error <= 1'b0;
    end else begin
      response_error <= request_write ? write_error : !mapped;
    end
  end

  // latency and link enables
  // an out-of-range value is dropped at the register and not at its gate,
  // because the gates are clocked ahead of the registers and the range check
  // on their enables missed setup by 1.19 ns
  tas_clock_gate u_latency_gate (
    .clk         (clk),
    .enable      ((write_take && is_latency) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= 8'(LATENCY_RESET);
    end else if (in_range) begin
      latency <= merged[7:0];
    end
  end

  tas_clock_gate u_link_enable_gate (
    .clk         (clk),
    .enable      ((write_take && is_link_enable) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (link_enable_clk)
  );

  always_ff @(posedge link_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= '1;
    end else begin
      link_enable <= merged[LINKS-1:0];
    end
  end

  // offsets
  for (genvar i = 0; i < LINKS; i++) begin : g_offset
    logic                     offset_clk;
    logic [CROSSING_BITS-1:0] offset_word;

    tas_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_take && is_offset && link == 4'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_word <= '0;
      end else if (in_range) begin
        offset_word <= merged[CROSSING_BITS-1:0];
      end
    end

    assign offset_value[i] = offset_word;
    assign offset[i*CROSSING_BITS +: CROSSING_BITS] = offset_word;
  end

  // counter clears, lane by lane
  assign clear_bits = request_data & byte_mask;

  always_comb begin
    clear = '0;
    if (write_take) begin
      if (request_address == WORD_CLEAR_STORED) begin
        clear[0 +: LINKS] = clear_bits;
      end
      if (request_address == WORD_CLEAR_THIRD) begin
        clear[LINKS +: LINKS] = clear_bits;
      end
      if (request_address == WORD_CLEAR_LATE) begin
        clear[2*LINKS +: LINKS] = clear_bits;
      end
    end
  end

  // counters, in address order
  assign events = {event_late, event_third, event_stored};

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;
    logic        saturated;

    tas_clock_gate u_gate (
      .clk         (clk),
      .enable      (events[n] || clear[n] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // The carry into the high half is kept in a flop (low_full, set exactly while the low half is all ones),
    // so no path runs through all 32 bits. A 32-bit ripple missed setup by 0.69 ns at sign-off.
    assign saturated = low_full && high == '1;

    // a clear in the cycle of an event wins
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        low      <= '0;
        high     <= '0;
        low_full <= 1'b0;
      end else if (clear[n]) begin
        low      <= '0;
        high     <= '0;
        low_full <= 1'b0;
      end else if (!saturated) begin
        low      <= low + 1'b1;
        low_full <= low == 16'hfffe;
        if (low_full) begin
          high <= high + 1'b1;
        end
      end
    end

    assign counter_value[n] = {high, low};
  end

endmodule
