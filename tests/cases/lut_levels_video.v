// Hand-placed ECP5 cells: a pin clock with falling-edge input registers, a four-level and a five-level cone.
module lut_levels_video (
  input  wire       vid_clk,
  input  wire [3:0] vid_y,
  output wire       decided_out,
  output wire       deep_out
);

  // CLOCK FROM ITS PIN
  wire clk_video;

  TRELLIS_IO #(.DIR("INPUT")) u_clock_pad (.B(vid_clk), .I(1'b0), .T(1'b1), .O(clk_video));

  // INPUT REGISTERS ON THE FALLING EDGE
  wire [3:0] y;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_input
      TRELLIS_FF #(.CLKMUX("INV")) u_ff (.CLK(clk_video), .CE(1'b1), .LSR(1'b0), .DI(vid_y[i]), .Q(y[i]));
    end
  endgenerate

  // DECISION CONES
  wire [5:1] chain;

  LUT4 #(.INIT(16'h8000)) u_lut1 (.A(y[0]), .B(y[1]), .C(y[2]), .D(y[3]), .Z(chain[1]));
  generate
    for (i = 2; i <= 5; i = i + 1) begin : g_chain
      LUT4 #(.INIT(16'h6996)) u_lut (.A(chain[i-1]), .B(y[1]), .C(y[2]), .D(y[3]), .Z(chain[i]));
    end
  endgenerate

  wire decided, too_deep, carried;

  TRELLIS_FF u_decided  (.CLK(clk_video), .CE(1'b1), .LSR(1'b0), .DI(chain[4]), .Q(decided));
  TRELLIS_FF u_too_deep (.CLK(clk_video), .CE(1'b1), .LSR(1'b0), .DI(chain[5]), .Q(too_deep));
  TRELLIS_FF u_carried  (.CLK(clk_video), .CE(1'b1), .LSR(1'b0), .DI(decided),  .Q(carried));

  assign decided_out = carried;
  assign deep_out    = too_deep;

endmodule
