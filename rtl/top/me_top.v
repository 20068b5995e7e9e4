// FPGA top level: PLLs, resets, I/O cells and the motion estimator SoC block.
module me_top #(
  parameter V = 8,
  parameter M = 34
) (
  // BOARD
  input  wire        clk_osc,
  input  wire        rst_button_n,
  output wire [7:0]  led,
  inout  wire [1:0]  spare,

  // VIDEO
  input  wire        vid_clk,
  input  wire [9:0]  vid_y,
  input  wire [9:0]  vid_c,

  // SDRAM
  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [11:0] sdram_a,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,

  // USB FIFO
  input  wire        usb_clk,
  inout  wire [7:0]  usb_d,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,
  output wire        usb_reset_n
);

  // CLOCK INPUTS
  // The oscillator is also clk_ref, which clocks the monitors and the phase
  // stepper and runs whether or not either PLL locks.
  wire osc_in;
  wire clk_ref;
  wire clk_video;
  wire usb_clk_in;
  wire button_n;

  IB u_osc_pad    (.I(clk_osc),      .O(osc_in));
  IB u_vclk_pad   (.I(vid_clk),      .O(clk_video));
  IB u_uclk_pad   (.I(usb_clk),      .O(usb_clk_in));
  IB u_button_pad (.I(rst_button_n), .O(button_n));

  assign clk_ref = osc_in;

  // PLL
  // VCO 800 MHz from 25 MHz / 3 x 16 in the CLKOP feedback loop. CLKOP and
  // CLKOS divide by 6 (133.33 MHz), CLKOS2 by 16 (50 MHz). CLKOS lags CLKOP by
  // 2 coarse and 3 fine VCO steps, 19 x 156.25 ps = 2.97 ns (142.5 degrees),
  // the phase chosen in the SDRAM budget. The dynamic phase port moves CLKOS
  // alone (PHASESEL 00) by one fine step per PHASESTEP pulse.
  wire clk_sdram;
  wire clk_sdram_out;
  wire clk_core;
  wire pll_locked;
  wire phase_direction;
  wire phase_step;

  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("ENABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(3),
    .CLKFB_DIV(16),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(4),
    .CLKOS_FPHASE(3),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(16),
    .CLKOS2_CPHASE(2),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("DISABLED")
  ) u_pll (
    .CLKI        (osc_in),
    .CLKFB       (clk_sdram),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (phase_direction),
    .PHASESTEP   (phase_step),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clk_sdram),
    .CLKOS       (clk_sdram_out),
    .CLKOS2      (clk_core),
    .CLKOS3      (),
    .LOCK        (pll_locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  // USB PLL
  // usb_clk enters on the PLL input pin of bank 0. VCO 720 MHz (60 MHz x 12),
  // one fine step 173.6 ps. CLKOP is the feedback and drives nothing else, so
  // the loop cancels the clock network delay. clk_usb is CLKOS, 2 fine steps
  // (0.35 ns) ahead of CLKOP, the phase chosen in the USB budget.
  wire clk_usb;
  wire usb_feedback;
  wire usb_pll_locked;

  // The clock monitor watches the pin itself. nextpnr finds no route from
  // REFCLK of the PLL to a global network, so the monitor cannot use it.
  wire usb_clk_pin = usb_clk_in;

  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(12),
    .CLKOP_CPHASE(11),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(12),
    .CLKOS_CPHASE(10),
    .CLKOS_FPHASE(6),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("DISABLED")
  ) u_usb_pll (
    .CLKI        (usb_clk_in),
    .CLKFB       (usb_feedback),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (usb_feedback),
    .CLKOS       (clk_usb),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (usb_pll_locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  // RESETS AND CLOCK MONITORS
  wire       rst_core_n;
  wire       rst_sdram_n;
  wire       rst_video_n;
  wire       rst_usb_n;
  wire       rst_ref_n;
  wire       video_clock_present;
  wire [2:0] soft_reset;
  wire       usb_loss_seen;
  wire       usb_loss_clear;

  me_clock_reset u_clock_reset (
    .clk_ref            (clk_ref),
    .clk_core           (clk_core),
    .clk_sdram          (clk_sdram),
    .clk_video          (clk_video),
    .clk_usb            (clk_usb),
    .usb_clk_pin        (usb_clk_pin),
    .pll_locked         (pll_locked),
    .usb_pll_locked     (usb_pll_locked),
    .rst_button_n       (button_n),
    .soft_reset         (soft_reset),
    .usb_loss_clear     (usb_loss_clear),
    .rst_core_n         (rst_core_n),
    .rst_sdram_n        (rst_sdram_n),
    .rst_video_n        (rst_video_n),
    .rst_usb_n          (rst_usb_n),
    .rst_ref_n          (rst_ref_n),
    .video_clock_present(video_clock_present),
    .usb_clock_present  (),
    .usb_loss_seen      (usb_loss_seen)
  );

  // SDRAM CLOCK PHASE STEPPER
  // The stepper and its applied count sit on clk_ref behind the power-up
  // reset alone, so no USB reset, usb_clk loss or USB PLL unlock reaches
  // them. The host bridge only forwards the target.
  wire       phase_write;
  wire [7:0] phase_target_write;
  wire       phase_stepping_usb;
  wire [7:0] phase_applied_usb;
  wire [7:0] phase_target_usb;
  wire       loss_seen_usb;
  wire       loss_clear_write;
  wire       target_load;
  wire [7:0] target_ref;
  wire [7:0] phase_target;
  wire [7:0] phase_applied_gray;
  wire       phase_stepping;

  me_ref_link u_ref_link (
    .clk_usb         (clk_usb),
    .rst_usb_n       (rst_usb_n),
    .target_write    (phase_write),
    .target_data     (phase_target_write),
    .loss_clear_write(loss_clear_write),
    .stepping_usb    (phase_stepping_usb),
    .applied_usb     (phase_applied_usb),
    .target_usb      (phase_target_usb),
    .loss_seen_usb   (loss_seen_usb),
    .clk_ref         (clk_ref),
    .rst_ref_n       (rst_ref_n),
    .target_load     (target_load),
    .target_ref      (target_ref),
    .loss_clear      (usb_loss_clear),
    .applied_gray    (phase_applied_gray),
    .target_now      (phase_target),
    .stepping        (phase_stepping),
    .loss_seen       (usb_loss_seen)
  );

  me_phase_step u_phase_step (
    .clk_ref        (clk_ref),
    .rst_ref_n      (rst_ref_n),
    .load           (target_load),
    .target_in      (target_ref),
    .target         (phase_target),
    .applied        (),
    .applied_gray   (phase_applied_gray),
    .stepping       (phase_stepping),
    .phase_direction(phase_direction),
    .phase_step     (phase_step)
  );

  // SOC BLOCK
  wire [9:0]  vid_y_reg;
  wire [9:0]  vid_c_reg;
  wire        sd_cke;
  wire        sd_cs_n;
  wire        sd_ras_n;
  wire        sd_cas_n;
  wire        sd_we_n;
  wire [1:0]  sd_ba;
  wire [11:0] sd_a;
  wire [3:0]  sd_dqm;
  wire [31:0] sd_dq_out;
  wire        sd_dq_oe;
  wire [31:0] sd_dq_in;
  wire [7:0]  usb_d_in;
  wire [7:0]  usb_d_out;
  wire        usb_d_oe;
  wire        usb_rxf_reg_n;
  wire        usb_txe_reg_n;
  wire        usb_rd_next_n;
  wire        usb_wr_next_n;
  wire        usb_oe_next_n;
  wire        usb_siwu_next_n;
  wire [7:0]  led_state;

  me_estimator #(
    .V(V),
    .M(M)
  ) u_estimator (
    .rst_por_n          (rst_ref_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_sdram          (clk_sdram),
    .rst_sdram_n        (rst_sdram_n),
    .clk_video          (clk_video),
    .rst_video_n        (rst_video_n),
    .clk_usb            (clk_usb),
    .rst_usb_n          (rst_usb_n),
    .vid_y              (vid_y_reg),
    .vid_c              (vid_c_reg),
    .sd_cke             (sd_cke),
    .sd_cs_n            (sd_cs_n),
    .sd_ras_n           (sd_ras_n),
    .sd_cas_n           (sd_cas_n),
    .sd_we_n            (sd_we_n),
    .sd_ba              (sd_ba),
    .sd_a               (sd_a),
    .sd_dqm             (sd_dqm),
    .sd_dq_out          (sd_dq_out),
    .sd_dq_oe           (sd_dq_oe),
    .sd_dq_in           (sd_dq_in),
    .usb_d_in           (usb_d_in),
    .usb_d_out          (usb_d_out),
    .usb_d_oe           (usb_d_oe),
    .usb_rxf_n          (usb_rxf_reg_n),
    .usb_txe_n          (usb_txe_reg_n),
    .usb_rd_n           (usb_rd_next_n),
    .usb_wr_n           (usb_wr_next_n),
    .usb_oe_n           (usb_oe_next_n),
    .usb_siwu_n         (usb_siwu_next_n),
    .pll_locked         (pll_locked),
    .video_clock_present(video_clock_present),
    .usb_pll_locked     (usb_pll_locked),
    .soft_reset         (soft_reset),
    .usb_loss_seen      (loss_seen_usb),
    .usb_loss_clear     (loss_clear_write),
    .phase_write        (phase_write),
    .phase_target_write (phase_target_write),
    .phase_stepping     (phase_stepping_usb),
    .phase_applied      (phase_applied_usb),
    .phase_target       (phase_target_usb),
    .led                (led_state)
  );

  // VIDEO INPUT REGISTERS
  // Taken on the falling edge of vid_clk, because the insertion delay of the
  // clock network puts every rising edge inside a data transition.
  genvar index;
  generate
    for (index = 0; index < 10; index = index + 1) begin : g_video
      wire y_pad;
      wire c_pad;

      (* syn_useioff, ioff_dir = "input" *) reg y_capture;
      (* syn_useioff, ioff_dir = "input" *) reg c_capture;

      initial begin
        y_capture = 1'b0;
        c_capture = 1'b0;
      end

      IB u_y_pad (.I(vid_y[index]), .O(y_pad));
      IB u_c_pad (.I(vid_c[index]), .O(c_pad));

      always @(negedge clk_video) begin
        y_capture <= y_pad;
        c_capture <= c_pad;
      end

      assign vid_y_reg[index] = y_capture;
      assign vid_c_reg[index] = c_capture;
    end
  endgenerate

  // SDRAM CLOCK
  wire sdram_clk_ddr;

  ODDRX1F u_sdram_clk_ddr (.SCLK(clk_sdram_out), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk_ddr));
  OB      u_sdram_clk_pad (.I(sdram_clk_ddr), .O(sdram_clk));

  // SDRAM COMMAND AND ADDRESS REGISTERS
  // The active-low strobes start high from configuration, CKE starts low.
  wire [3:0] strobe_next = {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
  wire [3:0] strobe_reg;
  wire [3:0] strobe_pad;
  wire [18:0] command_next = {sd_cke, sd_ba, sd_a, sd_dqm};
  wire [18:0] command_reg;
  wire [18:0] command_pad;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_strobe
      OFS1P3BX u_reg (.D(strobe_next[index]), .SP(1'b1), .SCLK(clk_sdram), .PD(1'b0), .Q(strobe_reg[index]));
      OB       u_pad (.I(strobe_reg[index]), .O(strobe_pad[index]));
    end

    for (index = 0; index < 19; index = index + 1) begin : g_command
      OFS1P3DX u_reg (.D(command_next[index]), .SP(1'b1), .SCLK(clk_sdram), .CD(1'b0), .Q(command_reg[index]));
      OB       u_pad (.I(command_reg[index]), .O(command_pad[index]));
    end
  endgenerate

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = strobe_pad;
  assign {sdram_cke, sdram_ba, sdram_a, sdram_dqm}          = command_pad;

  // SDRAM DATA REGISTERS
  // Every pin has its own tristate register, because nextpnr packs a
  // register into the I/O cell only when it drives that one pin.
  generate
    for (index = 0; index < 32; index = index + 1) begin : g_dq
      wire out_reg;
      wire hold_reg;
      wire in_pad;

      OFS1P3DX            u_out  (.D(sd_dq_out[index]), .SP(1'b1), .SCLK(clk_sdram), .CD(1'b0), .Q(out_reg));
      (* keep *) OFS1P3BX u_hiz  (.D(~sd_dq_oe),        .SP(1'b1), .SCLK(clk_sdram), .PD(1'b0), .Q(hold_reg));
      IFS1P3DX            u_in   (.D(in_pad),           .SP(1'b1), .SCLK(clk_sdram), .CD(1'b0), .Q(sd_dq_in[index]));
      BB                  u_pad  (.I(out_reg), .T(hold_reg), .O(in_pad), .B(sdram_dq[index]));
    end
  endgenerate

  // USB FIFO REGISTERS
  // clk_usb comes from the USB PLL, whose phase is set so that inputs are
  // taken on the rising edge after the one that launched them at the
  // bridge. Each input passes a fixed delay of 127 taps first, which moves
  // the read hold margin out of the PLL phase spread.
  localparam USB_INPUT_DELAY = 127;

  // The USB pins go to their safe values as soon as rst_usb_n asserts.
  // clk_usb stops with its PLL and runs again only after relock, so a
  // register that waited for a clock edge would hold usb_wr_n or usb_rd_n
  // low for the first 64 usb_clk cycles after the bridge restarts.
  wire usb_pins_reset = !rst_usb_n;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_usb_data
      wire out_reg;
      wire hold_reg;
      wire in_pad;
      wire in_late;

      (* syn_useioff, ioff_dir = "input" *) reg in_capture;

      initial in_capture = 1'b0;

      OFS1P3DX            u_out (.D(usb_d_out[index]), .SP(1'b1), .SCLK(clk_usb), .CD(usb_pins_reset), .Q(out_reg));
      (* keep *) OFS1P3BX u_hiz (.D(~usb_d_oe),        .SP(1'b1), .SCLK(clk_usb), .PD(usb_pins_reset), .Q(hold_reg));
      BB                  u_pad (.I(out_reg), .T(hold_reg), .O(in_pad), .B(usb_d[index]));

      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_INPUT_DELAY)) u_delay (.A(in_pad), .Z(in_late));

      always @(posedge clk_usb or posedge usb_pins_reset)
        if (usb_pins_reset)
          in_capture <= 1'b0;
        else
          in_capture <= in_late;

      assign usb_d_in[index] = in_capture;
    end
  endgenerate

  wire [1:0] status_pad;
  wire [1:0] status_late;
  wire [1:0] status_pin = {usb_rxf_n, usb_txe_n};

  generate
    for (index = 0; index < 2; index = index + 1) begin : g_usb_status
      (* syn_useioff, ioff_dir = "input" *) reg status_capture;

      initial status_capture = 1'b1;

      IB     u_pad   (.I(status_pin[index]), .O(status_pad[index]));
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_INPUT_DELAY)) u_delay (.A(status_pad[index]), .Z(status_late[index]));

      always @(posedge clk_usb)
        status_capture <= status_late[index];

      if (index == 1) begin : g_rxf
        assign usb_rxf_reg_n = status_capture;
      end else begin : g_txe
        assign usb_txe_reg_n = status_capture;
      end
    end
  endgenerate

  wire [3:0] control_next = {usb_rd_next_n, usb_wr_next_n, usb_oe_next_n, usb_siwu_next_n};
  wire [3:0] control_reg;
  wire [3:0] control_pad;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_usb_control
      OFS1P3BX u_reg (.D(control_next[index]), .SP(1'b1), .SCLK(clk_usb), .PD(usb_pins_reset), .Q(control_reg[index]));
      OB       u_pad (.I(control_reg[index]), .O(control_pad[index]));
    end
  endgenerate

  assign {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} = control_pad;

  // The bridge reset follows the button without a clock, because clk_usb
  // comes from the bridge and stops while it is in reset.
  OB u_usb_reset_pad (.I(button_n), .O(usb_reset_n));

  // LEDS
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_led
      wire led_reg;

      OFS1P3DX u_reg (.D(led_state[index]), .SP(1'b1), .SCLK(clk_core), .CD(1'b0), .Q(led_reg));
      OB       u_pad (.I(led_reg), .O(led[index]));
    end
  endgenerate

  // SPARE PINS
  // Held as inputs, the pull-down is set in the constraints.
  generate
    for (index = 0; index < 2; index = index + 1) begin : g_spare
      BB u_pad (.I(1'b0), .T(1'b1), .O(), .B(spare[index]));
    end
  endgenerate

endmodule
