// Two-clock test design for the routed crossing check.
module crossing_top (
  input  wire pin_clk_a,
  input  wire pin_clk_b,
  input  wire rst_n,
  input  wire d,
  output wire q,
  output wire q_raw
);

  // GLOBAL CLOCKS
  // Both clocks go through a DCCA, so they are routed as globals and the
  // few registers see no local clock skew.
  wire clk_a;
  wire clk_b;

  DCCA u_clk_a (.CLKI(pin_clk_a), .CE(1'b1), .CLKO(clk_a));
  DCCA u_clk_b (.CLKI(pin_clk_b), .CE(1'b1), .CLKO(clk_b));

  // SOURCE DOMAIN
  reg toggle;

  always @(posedge clk_a)
    if (d)
      toggle <= !toggle;

  // DESTINATION DOMAIN
  wire toggle_seen;
  reg  toggle_last;

  me_sync u_sync (.clk(clk_b), .rst_n(rst_n), .d(toggle), .q(toggle_seen));

  always @(posedge clk_b)
    toggle_last <= toggle_seen;

  assign q = toggle_seen ^ toggle_last;

`ifdef UNSYNCHRONIZED
  // Samples the source without a synchronizer.
  reg raw;

  always @(posedge clk_b)
    raw <= toggle;

  assign q_raw = raw;
`elsif LUT_RAM
  // Distributed RAM written on clk_a and read on clk_b.
  reg [3:0] memory [0:15];
  reg [3:0] write_address;
  reg [3:0] read_address;
  reg [3:0] read_word;

  always @(posedge clk_a) begin
    write_address <= write_address + 4'd1;
    memory[write_address] <= {4{toggle}};
  end

  always @(posedge clk_b) begin
    read_address <= read_address + 4'd1;
    read_word    <= memory[read_address];
  end

  assign q_raw = ^read_word;
`else
  assign q_raw = 1'b0;
`endif

endmodule
