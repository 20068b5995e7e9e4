// Four-state run of me_top from power-up with nothing initialised.
module tb_fourstate;

  // BOARD
  reg clk_osc      = 1'b0;
  reg usb_clk      = 1'b0;
  reg rst_button_n;

  always #20    clk_osc = ~clk_osc;        // 25 MHz
  always #8.333 usb_clk = ~usb_clk;        // 60 MHz

  // The button is unknown at power-up and pressed from 1 ns.
  initial begin
    #1    rst_button_n = 1'b0;
    #1000 rst_button_n = 1'b1;
  end

  // The PLL model drives LOCK low from time 0, and an asynchronous reset
  // whose process starts after that sees no edge and never clears. LOCK is
  // therefore held unknown for the first nanosecond, as at power-up.
  initial begin
    force u_top.pll_locked = 1'bx;
    #1 release u_top.pll_locked;
  end

  wire        vid_clk;
  wire [9:0]  vid_y;
  wire [9:0]  vid_c;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [11:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire [7:0]  usb_d;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_siwu_n;
  wire        usb_reset_n;
  wire [7:0]  led;
  wire [1:0]  spare;

  // The raster starts nine lines before the F=1 field, so the first field
  // start comes soon after the video reset is released.
  video_source #(.START_LINE(554)) u_video (.run(1'b1), .clk(vid_clk), .y(vid_y), .c(vid_c));

  sdram_dq u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dq(sdram_dq)
  );

  // The USB bridge has nothing to send and room to receive.
  me_top u_top (
    .clk_osc(clk_osc), .rst_button_n(rst_button_n), .led(led), .spare(spare),
    .vid_clk(vid_clk), .vid_y(vid_y), .vid_c(vid_c),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_d(usb_d), .usb_rxf_n(1'b1), .usb_txe_n(1'b0),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n)
  );

  // WINDOW
  // The check starts once the PLL is locked and every domain reset is
  // released, or at +limit ns if that never happens, which fails on its own.
  // It then runs for +window ns.
  real       window = 200000.0;
  real       limit  = 1000000.0;

  reg  watching = 1'b0;
  real window_start;
  wire all_released = u_top.pll_locked && u_top.rst_core_n && u_top.rst_sdram_n &&
                      u_top.rst_video_n && u_top.rst_usb_n;

  reg     released;
  integer unknown_count = 0;
  integer still_unknown = 0;
  integer watched_count = 0;
  integer report;
  reg [8*256-1:0] report_name;

  // A few core signals are watched from the release of the core reset,
  // well before the window, which waits for the USB domain.
  reg  watching_core = 1'b0;
  real core_start;
  wire core_released = u_top.pll_locked && u_top.rst_core_n;

`ifdef WATCH_LIST
  `include "watch.vh"
`else
  task check_core_now;
    begin
    end
  endtask

  task check_all_now;
    begin
    end
  endtask

  task check_all_end;
    begin
    end
  endtask
`endif

  initial begin
    #0.001;
    while (core_released !== 1'b1 && $realtime < limit)
      #10;
    core_start = $realtime;
    watching_core = 1'b1;
    #0.001;
    check_core_now;
  end

  initial begin
    if ($value$plusargs("window=%f", window)) ;
    if ($value$plusargs("limit=%f", limit)) ;
    // Without +report the results go to standard output.
    if ($value$plusargs("report=%s", report_name))
      report = $fopen(report_name, "w");
    else
      report = 32'h8000_0001;

    while (all_released !== 1'b1 && $realtime < limit)
      #100;

    released = (all_released === 1'b1);
    if (!released)
      $fdisplay(report, "FAIL resets not released by %0.1f ns: pll_locked %b, core %b, sdram %b, video %b, usb %b",
                limit, u_top.pll_locked, u_top.rst_core_n, u_top.rst_sdram_n, u_top.rst_video_n, u_top.rst_usb_n);

    window_start = $realtime;
    $fdisplay(report, "window from %0.1f ns to %0.1f ns", window_start, window_start + window);
    watching = 1'b1;
    #0.001;
    check_all_now;
    #(window);
    check_all_end;

    if (watched_count == 0)
      $fdisplay(report, "FAIL no signal was watched");
    $fdisplay(report, "%0d signals watched, %0d unknown in the window, %0d still unknown at the end",
              watched_count, unknown_count, still_unknown);

    // Every watched signal counts once, and so does the release of the resets.
    $fdisplay(report, "%0d passed, %0d failed", watched_count - unknown_count + released,
              unknown_count + !released + (watched_count == 0));
    if (report != 32'h8000_0001)
      $fclose(report);
    $finish;
  end

endmodule
