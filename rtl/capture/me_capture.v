// Video capture: decisions by the video pins, carried across the die to the capture FIFO write side.
module me_capture (
  input  wire         clk_video,
  input  wire         rst_video_n,

  // VIDEO PINS THROUGH I/O-CELL REGISTERS
  input  wire [9:0]   vid_y,
  input  wire [9:0]   vid_c,

  // SETTINGS FROM THE CORE (me_handshake destination side)
  input  wire         settings_valid,
  input  wire [95:0]  settings,        // layout in the specification
  input  wire         ring_freeze,     // synchronized to clk_video

  // CAPTURE FIFO WRITE SIDE
  output wire         capture_wr_en,
  output wire [35:0]  capture_data,
  input  wire         capture_full,

  input  wire [11:0]  capture_wr_level, // write-side level of the capture FIFO

  // STATUS (clk_video)
  output wire         settings_loaded,
  output wire         raster_error,    // pulse per violation

  // TRACE TAP (clk_video)
  output reg  [95:0]  trace_capture,   // group 8
  output wire         trace_violation
);

  // DECISIONS
  wire        decided_write;
  wire [35:0] decided_word;
  wire        decided_edge;
  wire        decided_start;
  wire        decided_open;
  wire        decided_broken;
  wire        decided_violation;
  wire [9:0]  decided_line;
  wire        decided_first;
  wire [3:0]  decided_generation;
  wire        decided_parity;
  wire [43:0] trace_state;

  me_capture_decide u_decide (
    .clk_video         (clk_video),
    .rst_video_n       (rst_video_n),
    .vid_y             (vid_y),
    .vid_c             (vid_c),
    .settings_valid    (settings_valid),
    .settings          (settings),
    .ring_freeze       (ring_freeze),
    .settings_loaded   (settings_loaded),
    .decided_write     (decided_write),
    .decided_word      (decided_word),
    .decided_edge      (decided_edge),
    .decided_start     (decided_start),
    .decided_open      (decided_open),
    .decided_broken    (decided_broken),
    .decided_violation (decided_violation),
    .decided_line      (decided_line),
    .decided_first     (decided_first),
    .decided_generation(decided_generation),
    .decided_parity    (decided_parity),
    .trace_state       (trace_state)
  );

  // CARRY STAGES
  // Plain registers with no logic between them, so the placer can spread
  // them along the route from the pins to the FIFO.
  localparam WIDTH = 58;

  wire [WIDTH-1:0] decided = {decided_write, decided_word, decided_edge, decided_start, decided_open,
                              decided_broken, decided_violation, decided_line, decided_first,
                              decided_generation, decided_parity};
  reg  [WIDTH-1:0] carry_first;
  reg  [WIDTH-1:0] carry_second;

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      carry_first  <= {WIDTH{1'b0}};
      carry_second <= {WIDTH{1'b0}};
    end else begin
      carry_first  <= decided;
      carry_second <= carry_first;
    end

  wire        carried_write;
  wire [35:0] carried_word;
  wire        carried_edge;
  wire        carried_start;
  wire        carried_open;
  wire        carried_broken;
  wire        carried_violation;
  wire [9:0]  carried_line;
  wire        carried_first;
  wire [3:0]  carried_generation;
  wire        carried_parity;

  assign {carried_write, carried_word, carried_edge, carried_start, carried_open, carried_broken,
          carried_violation, carried_line, carried_first, carried_generation, carried_parity} = carry_second;

  // WRITE SIDE
  wire overrun_broken;

  me_capture_write u_write (
    .clk_video         (clk_video),
    .rst_video_n       (rst_video_n),
    .decided_write     (carried_write),
    .decided_word      (carried_word),
    .decided_edge      (carried_edge),
    .decided_start     (carried_start),
    .decided_open      (carried_open),
    .decided_broken    (carried_broken),
    .decided_violation (carried_violation),
    .decided_line      (carried_line),
    .decided_first     (carried_first),
    .decided_generation(carried_generation),
    .decided_parity    (carried_parity),
    .capture_wr_en     (capture_wr_en),
    .capture_data      (capture_data),
    .capture_full      (capture_full),
    .raster_error      (raster_error),
    .overrun_broken    (overrun_broken)
  );

  // TRACE TAP
  // The decision state is sampled ahead of the write side, so a lost line
  // word shows in bits 35 and 37 three cycles after the decisions moved on.
  reg [15:0] violations;              // since the video reset, saturating

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      violations    <= 16'd0;
      trace_capture <= 96'd0;
    end else begin
      if (raster_error && violations != 16'hFFFF)
        violations <= violations + 16'd1;
      trace_capture <= {24'd0, violations, capture_wr_level, trace_state[43:38],
                        trace_state[37] || overrun_broken, trace_state[36],
                        trace_state[35] && !overrun_broken, trace_state[34:0]};
    end

  assign trace_violation = raster_error;

endmodule
