// Run-time phase steps of clk_sdram_out through the dynamic phase port of the PLL.
module me_phase_step #(
  parameter SETUP_CYCLES  = 2,         // PHASEDIR steady before PHASESTEP rises
  parameter PULSE_CYCLES  = 2,         // PHASESTEP high time
  parameter SETTLE_CYCLES = 64         // wait after each step before the next one
) (
  input  wire       clk_usb,
  input  wire       rst_usb_n,

  // REQUEST FROM SDRAM_PHASE
  input  wire       start,
  input  wire [4:0] steps,
  input  wire       later,
  output wire       stepping,
  output reg  [7:0] offset,            // steps from the bitstream setting, two's complement

  // PLL DYNAMIC PHASE PORT
  output reg        phase_direction,   // PHASEDIR, low for later
  output reg        phase_step         // PHASESTEP, acts on its falling edge
);

  localparam IDLE   = 2'd0;
  localparam SETUP  = 2'd1;
  localparam PULSE  = 2'd2;
  localparam SETTLE = 2'd3;

  reg [1:0] state;
  reg [6:0] timer;
  reg [4:0] pending;

  // The PLL keeps its phase through a USB domain reset, so neither the
  // offset nor a pulse in flight may be cut by one. Every register here
  // starts from its configuration value, and rst_usb_n is taken
  // synchronously and only drops the steps not yet begun.
  initial begin
    state           = IDLE;
    timer           = 7'd0;
    pending         = 5'd0;
    offset          = 8'd0;
    phase_direction = 1'b0;
    phase_step      = 1'b0;
  end

  assign stepping = (state != IDLE);

  always @(posedge clk_usb) begin
    if (timer != 7'd0)
      timer <= timer - 7'd1;

    case (state)
      IDLE:
        if (rst_usb_n && start && steps != 5'd0) begin
          pending         <= steps;
          phase_direction <= !later;
          timer           <= SETUP_CYCLES[6:0] - 7'd1;
          state           <= SETUP;
        end

      SETUP:
        if (!rst_usb_n)
          state <= IDLE;
        else if (timer == 7'd0) begin
          phase_step <= 1'b1;
          timer      <= PULSE_CYCLES[6:0] - 7'd1;
          state      <= PULSE;
        end

      // the step is taken on this falling edge and counted with it
      PULSE:
        if (timer == 7'd0) begin
          phase_step <= 1'b0;
          offset     <= phase_direction ? offset - 8'd1 : offset + 8'd1;
          pending    <= pending - 5'd1;
          timer      <= SETTLE_CYCLES[6:0] - 7'd1;
          state      <= SETTLE;
        end

      SETTLE:
        if (timer == 7'd0) begin
          if (pending != 5'd0) begin
            timer <= SETUP_CYCLES[6:0] - 7'd1;
            state <= SETUP;
          end else
            state <= IDLE;
        end

      default:
        state <= IDLE;
    endcase

    if (!rst_usb_n)
      pending <= 5'd0;
  end

endmodule
