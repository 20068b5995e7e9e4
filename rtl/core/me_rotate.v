// Pruned logarithmic line shifter in two pipeline stages: output i is input (shift + i) mod N.
module me_rotate #(
  parameter N     = 32,                // inputs
  parameter K     = 10,                // outputs
  parameter WIDTH = 32,
  parameter SB    = 5,                 // shift bits, 2**SB >= N
  parameter CUT   = 2,                 // stages for shift bits below CUT run in the second cycle
  parameter LIMIT = 1 << SB,           // legal shifts are below LIMIT
  parameter EVEN  = 0                  // legal shifts are even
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

  // Stage b keeps only the K + 2**b - 1 elements that later stages can still
  // reach, and multiplexes only the first K + reach(b) of them. A shift outside
  // LIMIT and EVEN gives wrong lines, so the user must never present one.
  generate
    for (b = 0; b < SB; b = b + 1) begin : g_stage
      localparam LEN = K + (1 << b) - 1;
      localparam LIN = K + (1 << (b + 1)) - 1;
      localparam MUX = K + reach(b);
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
        if (j < MUX) begin : g_select
          assign out[j*WIDTH +: WIDTH] = sel ? in[(j + (1 << b))*WIDTH +: WIDTH] : in[j*WIDTH +: WIDTH];
        end else begin : g_pass
          assign out[j*WIDTH +: WIDTH] = in[j*WIDTH +: WIDTH];
        end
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

  // Largest shift still to come after a stage over the legal shifts that set
  // its bit, or -K when none does
  function integer reach;
    input integer stage;
    integer s;
    begin
      reach = -K;
      for (s = 0; s < LIMIT && s < (1 << SB); s = s + 1)
        if ((s >> stage) % 2 == 1 && (EVEN == 0 || s % 2 == 0) && s % (1 << stage) > reach)
          reach = s % (1 << stage);
    end
  endfunction

endmodule
