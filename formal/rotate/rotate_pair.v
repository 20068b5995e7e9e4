// Full and pruned line rotators, each behind the same filter of legal shifts.
module rotate_full_legal (
  input  wire                   clk,
  input  wire [`N*`WIDTH-1:0]   din,
  input  wire [`SB-1:0]         shift,
  output wire [`K*`WIDTH-1:0]   dout
);

  // Illegal shifts become 0, so the proof covers every legal shift and no other.
  wire legal = shift < `LIMIT && (`EVEN == 0 || !shift[0]);

  me_rotate_full #(.N(`N), .K(`K), .WIDTH(`WIDTH), .SB(`SB), .CUT(`CUT)) u_rotate (
    .clk(clk), .ce(1'b1), .din(din), .shift(legal ? shift : {`SB{1'b0}}), .dout(dout)
  );

endmodule

module rotate_pruned_legal (
  input  wire                   clk,
  input  wire [`N*`WIDTH-1:0]   din,
  input  wire [`SB-1:0]         shift,
  output wire [`K*`WIDTH-1:0]   dout
);

  wire legal = shift < `LIMIT && (`EVEN == 0 || !shift[0]);

  me_rotate #(.N(`N), .K(`K), .WIDTH(`WIDTH), .SB(`SB), .CUT(`CUT), .LIMIT(`LIMIT), .EVEN(`EVEN)) u_rotate (
    .clk(clk), .ce(1'b1), .din(din), .shift(legal ? shift : {`SB{1'b0}}), .dout(dout)
  );

endmodule
