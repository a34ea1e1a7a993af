module tas_link_fifo
  import tas_pkg::*;
(
  // receive side
  input  logic                   rx_clk,
  input  logic                   rx_clear_n,
  input  logic                   rx_accept,
  input  logic                   link_valid,
  input  logic [RECORD_BITS-1:0] link_data,
  output logic                   rx_pending,

  // core side
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   link_enable,
  output logic                   pop_valid,
  output logic [RECORD_BITS-1:0] pop_record,
  output logic                   core_pending,

  input  logic                   scan_en
);

  localparam int ENTRIES = 8;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic                    capture_clk;
  logic                    capture_valid;
  logic [RECORD_BITS-1:0]  capture_data;
  logic                    publish;
  logic                    write_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_rx;
  logic                    not_empty;
  logic                    pop_clk;
  logic [RECORD_BITS-1:0]  entries [ENTRIES];

  // link capture
  tas_clock_gate u_capture_gate (
    .clk         (rx_clk),
    .enable      (link_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= link_data;
  end

  always_ff @(posedge rx_clk) begin
    capture_valid <= link_valid;
  end

  assign publish = capture_valid && rx_accept;

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] entry_data;

    tas_clock_gate u_entry_gate (
      .clk         (rx_clk),
      .enable      (publish && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= capture_data;
    end

    assign entries[entry] = entry_data;
  end

  // write pointer, cleared synchronously
  assign write_next = write_pointer + 1'b1;

  tas_clock_gate u_write_gate (
    .clk         (rx_clk),
    .enable      (publish || !rx_clear_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rx_clear_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // read pointer seen on the receive side
  tas_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  assign rx_pending = write_gray != read_gray_rx;

  // write pointer seen on the core side
  tas_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign not_empty = write_gray_core != read_gray;
  assign read_next = read_pointer + 1'b1;

  // pop
  tas_clock_gate u_pop_gate (
    .clk         (core_clk),
    .enable      (not_empty || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge pop_clk) begin
    pop_record <= entries[read_pointer[INDEX_BITS-1:0]];
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= not_empty && link_enable;
    end
  end

  assign core_pending = not_empty || pop_valid;

endmodule
