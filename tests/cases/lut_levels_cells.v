// Hand-placed ECP5 cells: a LUT chain, a carry chain, block and LUT RAM, a PLL and a buffered clock.
module lut_levels_cells (
  input  wire       osc,
  input  wire       clk_b,
  input  wire       rst,
  input  wire [3:0] seed,
  output wire       result
);

  // CLOCKS
  wire osc_in, clk_fast, clk_slow, clk_b_global;

  TRELLIS_IO #(.DIR("INPUT")) u_osc_pad (.B(osc), .I(1'b0), .T(1'b1), .O(osc_in));

  EHXPLLL u_pll (
    .CLKI(osc_in), .CLKFB(clk_fast), .CLKOP(clk_fast), .CLKOS(clk_slow),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  DCCA u_buffer (.CLKI(clk_b), .CE(1'b1), .CLKO(clk_b_global));

  // SOURCE REGISTERS
  wire [3:0] r;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_source
      TRELLIS_FF u_ff (.CLK(clk_fast), .CE(1'b1), .LSR(rst), .DI(seed[i]), .Q(r[i]));
    end
  endgenerate

  // LUT CHAIN
  wire [6:1] chain;

  LUT4 #(.INIT(16'h6996)) u_lut1 (.A(r[0]), .B(r[1]), .C(r[2]), .D(r[3]), .Z(chain[1]));
  generate
    for (i = 2; i <= 6; i = i + 1) begin : g_chain
      LUT4 #(.INIT(16'h6996)) u_lut (.A(chain[i-1]), .B(r[1]), .C(r[2]), .D(r[3]), .Z(chain[i]));
    end
  endgenerate

  wire deep6, enabled, copy;

  TRELLIS_FF u_deep6   (.CLK(clk_fast), .CE(1'b1),     .LSR(rst),  .DI(chain[6]), .Q(deep6));
  TRELLIS_FF u_enabled (.CLK(clk_fast), .CE(chain[1]), .LSR(1'b0), .DI(r[0]),     .Q(enabled));
  TRELLIS_FF u_copy    (.CLK(clk_fast), .CE(1'b1),     .LSR(1'b0), .DI(r[3]),     .Q(copy));

  // CARRY CHAIN
  wire [2:0] carry;
  wire [5:0] sum;

  CCU2C #(.INIT0(16'h6666), .INIT1(16'h6666)) u_carry0 (
    .A0(r[0]), .B0(r[1]), .C0(1'b0), .D0(1'b1), .A1(r[2]), .B1(r[3]), .C1(1'b0), .D1(1'b1),
    .CIN(1'b0), .S0(sum[0]), .S1(sum[1]), .COUT(carry[0]));
  CCU2C #(.INIT0(16'h6666), .INIT1(16'h6666)) u_carry1 (
    .A0(chain[1]), .B0(r[1]), .C0(1'b0), .D0(1'b1), .A1(r[2]), .B1(r[3]), .C1(1'b0), .D1(1'b1),
    .CIN(carry[0]), .S0(sum[2]), .S1(sum[3]), .COUT(carry[1]));
  CCU2C #(.INIT0(16'h6666), .INIT1(16'h6666)) u_carry2 (
    .A0(r[0]), .B0(r[1]), .C0(1'b0), .D0(1'b1), .A1(r[2]), .B1(r[3]), .C1(1'b0), .D1(1'b1),
    .CIN(carry[1]), .S0(sum[4]), .S1(sum[5]), .COUT(carry[2]));

  wire sum_low, sum_high;

  TRELLIS_FF u_sum_low  (.CLK(clk_fast), .CE(1'b1), .LSR(1'b0), .DI(sum[0]), .Q(sum_low));
  TRELLIS_FF u_sum_high (.CLK(clk_fast), .CE(1'b1), .LSR(1'b0), .DI(sum[5]), .Q(sum_high));

  // BLOCK RAM, WRITE ON clk_fast AND READ ON clk_slow
  wire [17:0] word;

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_B("NOREG")) u_ram (
    .CLKA(clk_fast), .CEA(1'b1), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
    .ADA5(chain[2]), .DIA0(r[0]),
    .CLKB(clk_slow), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
    .ADB5(r[1]), .DOB0(word[0]));

  wire ram_bit, slow_bit;

  LUT4 #(.INIT(16'h6996)) u_ram_lut (.A(word[0]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(ram_bit));
  TRELLIS_FF u_from_ram (.CLK(clk_slow), .CE(1'b1), .LSR(1'b0), .DI(ram_bit), .Q(slow_bit));

  // LUT RAM
  wire [3:0] lut_word;
  wire       from_lut_ram;

  TRELLIS_DPR16X4 u_lut_ram (
    .DI(r), .WAD(r), .WRE(1'b1), .WCK(clk_fast), .RAD({r[3:1], chain[1]}), .DO(lut_word));
  TRELLIS_FF u_from_lut_ram (.CLK(clk_fast), .CE(1'b1), .LSR(1'b0), .DI(lut_word[0]), .Q(from_lut_ram));

  // SECOND CLOCK
  wire pin_bit, from_pins, crossing;

  LUT4 #(.INIT(16'h6996)) u_pin_lut (.A(seed[0]), .B(seed[1]), .C(seed[2]), .D(seed[3]), .Z(pin_bit));
  TRELLIS_FF u_from_pins (.CLK(clk_b_global), .CE(1'b1), .LSR(1'b0), .DI(pin_bit), .Q(from_pins));
  TRELLIS_FF u_crossing  (.CLK(clk_b_global), .CE(1'b1), .LSR(1'b0), .DI(chain[3]), .Q(crossing));

  assign result = deep6;

endmodule
