// Two-port SRAM macro, behavioural ASIC view with one write and one read port.
module me_sram_2p #(
  parameter WORDS  = 512,
  parameter BITS   = 36,
  parameter ADDR   = 9,
  parameter OUTREG = 0               // 1: output register, rdata two rclk cycles after ren
) (
  input  wire            wclk,
  input  wire            wen,
  input  wire [ADDR-1:0] waddr,
  input  wire [BITS-1:0] wdata,
  input  wire            rclk,
  input  wire            ren,
  input  wire [ADDR-1:0] raddr,
  output wire [BITS-1:0] rdata
);

  reg [BITS-1:0] mem [0:WORDS-1];
  reg [BITS-1:0] read_word;

  always @(posedge wclk)
    if (wen)
      mem[waddr] <= wdata;

  always @(posedge rclk)
    if (ren)
      read_word <= mem[raddr];

  // OUTPUT REGISTER
  generate
    if (OUTREG != 0) begin : g_outreg
      reg [BITS-1:0] read_held;

      always @(posedge rclk)
        read_held <= read_word;

      assign rdata = read_held;
    end else begin : g_direct
      assign rdata = read_word;
    end
  endgenerate

endmodule
