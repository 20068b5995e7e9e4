// Two LUTs in a ring ahead of a register, which has no finite depth.
module lut_levels_loop (
  input  wire clk,
  input  wire seed,
  output wire result
);

  wire first, second;

  LUT4 #(.INIT(16'h6666)) u_first  (.A(seed), .B(second), .C(1'b0), .D(1'b0), .Z(first));
  LUT4 #(.INIT(16'h6666)) u_second (.A(seed), .B(first),  .C(1'b0), .D(1'b0), .Z(second));
  TRELLIS_FF u_result (.CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(second), .Q(result));

endmodule
