// Registers with known LUT4 depths on two clocks, mapped by synth_ecp5.
module lut_levels_depths (
  input  wire        clk,
  input  wire        clk_b,
  input  wire        rst_n,
  input  wire [63:0] wide,
  input  wire [15:0] pins,
  output wire [7:0]  result
);

  // SOURCE REGISTERS
  reg [63:0] source;
  reg [15:0] left, right;

  always @(posedge clk) begin
    source <= wide;
    left   <= source[15:0];
    right  <= source[31:16];
  end

  // PARITY TREES
  reg copy, parity4, parity16, from_pins;

  always @(posedge clk) begin
    copy      <= source[0];
    parity4   <= ^source[3:0];
    parity16  <= ^source[15:0];
    from_pins <= ^pins;
  end

  // ENABLE AND CARRY
  reg [7:0] held;
  reg       less;

  always @(posedge clk)
    if (^source[47:32])
      held <= source[55:48];

  always @(posedge clk)
    less <= left < right;

  // SECOND CLOCK
  reg [15:0] other;
  reg        other_parity;

  always @(posedge clk_b or negedge rst_n)
    if (!rst_n) begin
      other        <= 16'd0;
      other_parity <= 1'b0;
    end else begin
      other        <= source[15:0];
      other_parity <= ^other;
    end

  assign result = {other_parity, less, held[1:0], from_pins, parity16, parity4, copy};

endmodule
