// The event counter of tas_regs in its split form (low half, high half and a registered carry) against the
// plain 32-bit saturating counter that it replaced. Both advance on a gated clock edge (tick).
module counter_split (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic tick
);

  // plain form
  logic [31:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (tick) begin
      if (clear) begin
        count <= '0;
      end else if (count != '1) begin
        count <= count + 1'b1;
      end
    end
  end

  // split form, as in tas_regs
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;
  logic        saturated;

  assign saturated = low_full && high == '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else if (tick) begin
      if (clear) begin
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
  end

  // properties
  initial assume (!rst_n);

  always_comb begin
    if (rst_n) begin
      assert ({high, low} == count);
      assert (low_full == (low == 16'hffff));
    end
  end

endmodule
