// Line rotator with every stage at full width, the reference for the pruned one.
module me_rotate_full #(
  parameter N     = 32,                // inputs
  parameter K     = 10,                // outputs
  parameter WIDTH = 32,
  parameter SB    = 5,                 // shift bits, 2**SB >= N
  parameter CUT   = 2                  // stages for shift bits below CUT run in the second cycle
) (
  input  wire               clk,
  input  wire               ce,
  input  wire [N*WIDTH-1:0] din,
  input  wire [SB-1:0]      shift,
  output reg  [K*WIDTH-1:0] dout
);

  localparam TOP = K + (1 << SB) - 1;  // inputs with wrap copies
  localparam MID = K + (1 << CUT) - 1;

  genvar b, j;

  // WRAP COPIES
  wire [TOP*WIDTH-1:0] extended;

  generate
    for (j = 0; j < TOP; j = j + 1) begin : g_ext
      assign extended[j*WIDTH +: WIDTH] = din[(j % N)*WIDTH +: WIDTH];
    end
  endgenerate

  // FIRST CYCLE
  reg [MID*WIDTH-1:0] mid;
  reg [SB-1:0]        shift_mid;

  // Stage b keeps only the K + 2**b - 1 elements that later stages can still reach.
  generate
    for (b = 0; b < SB; b = b + 1) begin : g_stage
      localparam LEN = K + (1 << b) - 1;
      localparam LIN = K + (1 << (b + 1)) - 1;
      wire [LIN*WIDTH-1:0] in;
      wire [LEN*WIDTH-1:0] out;
      wire                 sel;

      if (b == SB - 1) begin : g_top
        assign in = extended;
      end else if (b == CUT - 1) begin : g_cut
        assign in = mid;
      end else begin : g_chain
        assign in = g_stage[b + 1].out;
      end

      if (b < CUT) begin : g_late
        assign sel = shift_mid[b];
      end else begin : g_early
        assign sel = shift[b];
      end

      for (j = 0; j < LEN; j = j + 1) begin : g_mux
        assign out[j*WIDTH +: WIDTH] = sel ? in[(j + (1 << b))*WIDTH +: WIDTH] : in[j*WIDTH +: WIDTH];
      end
    end
  endgenerate

  always @(posedge clk)
    if (ce) begin
      mid       <= g_stage[CUT].out;
      shift_mid <= shift;
    end

  // SECOND CYCLE
  always @(posedge clk)
    if (ce)
      dout <= g_stage[0].out;

endmodule
