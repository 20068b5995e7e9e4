`timescale 1ns / 1ps
module tb_me_phase_step;
  reg  reference = 1'b0;
  reg  clk_usb = 1'b0;
  reg  rst_usb_n = 1'b0;
  reg  start = 1'b0;
  reg  [4:0] steps = 5'd0;
  reg  later = 1'b0;
  wire stepping;
  wire [7:0] offset;
  wire phase_direction;
  wire phase_step;
  wire clk_sdram;
  wire clk_sdram_out;
  wire clk_core;
  wire locked;
  integer errors = 0;

  always #20    reference = ~reference;     // 25 MHz
  always #8.333 clk_usb = ~clk_usb;         // 60 MHz

  me_phase_step dut (
    .clk_usb(clk_usb), .rst_usb_n(rst_usb_n), .start(start), .steps(steps), .later(later),
    .stepping(stepping), .offset(offset), .phase_direction(phase_direction), .phase_step(phase_step)
  );

  // the PLL as me_top sets it
`ifdef ME_FAULT_PHASE_STEP
  wire direction_pin = !phase_direction;
`else
  wire direction_pin = phase_direction;
`endif

  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(4), .CLKOS_FPHASE(3),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(16), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0)
  ) pll (
    .CLKI(reference), .CLKFB(clk_sdram), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(direction_pin), .PHASESTEP(phase_step), .PHASELOADREG(1'b0), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram), .CLKOS(clk_sdram_out), .CLKOS2(clk_core), .CLKOS3(),
    .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PHASES
  localparam real FINE = 0.15625;

  realtime phase_op;
  realtime phase_os;
  realtime phase_os2;
  realtime base_op;
  realtime base_os;
  realtime base_os2;

  function real modulo(input real value, input real period);
    modulo = value - period * $floor(value / period);
  endfunction

  function real moved(input real current, input real base, input real period);
    moved = modulo(current - base + period / 2.0, period) - period / 2.0;
  endfunction

  task measure;
    begin
      @(posedge clk_sdram)     phase_op  = modulo($realtime, 7.5);
      @(posedge clk_sdram_out) phase_os  = modulo($realtime, 7.5);
      @(posedge clk_core)      phase_os2 = modulo($realtime, 20.0);
    end
  endtask

  // offset against the PLL's own count, and CLKOS alone moved by that many steps
  task check_offset(input integer expected, input [8*32-1:0] what);
    real shift;
    begin
      measure;
      shift = moved(phase_os, base_os, 7.5);
      if ($signed(offset) != expected || pll.dynamic_steps[1] != expected) begin
        errors = errors + 1;
        $display("me_phase_step: %0s, offset %0d and PLL %0d steps, expected %0d", what,
                 $signed(offset), pll.dynamic_steps[1], expected);
      end
      if (moved(shift, moved(expected * FINE, 0.0, 7.5), 7.5) > 0.002 ||
          moved(shift, moved(expected * FINE, 0.0, 7.5), 7.5) < -0.002) begin
        errors = errors + 1;
        $display("me_phase_step: %0s, CLKOS moved %0.3f ns, expected %0d steps", what, shift, expected);
      end
      if (moved(phase_op, base_op, 7.5) > 0.002 || moved(phase_op, base_op, 7.5) < -0.002 ||
          moved(phase_os2, base_os2, 20.0) > 0.002 || moved(phase_os2, base_os2, 20.0) < -0.002) begin
        errors = errors + 1;
        $display("me_phase_step: %0s, clk_sdram or clk_core moved", what);
      end
    end
  endtask

  task request(input [4:0] count, input step_later);
    begin
      @(posedge clk_usb) #1;
      start = 1'b1;
      steps = count;
      later = step_later;
      @(posedge clk_usb) #1;
      start = 1'b0;
    end
  endtask

  realtime began;

  initial begin
    repeat (4) @(posedge clk_usb);
    rst_usb_n = 1'b1;
    wait (locked === 1'b1);
    repeat (4) @(posedge clk_core);
    measure;
    base_op  = phase_op;
    base_os  = phase_os;
    base_os2 = phase_os2;

    // five steps later at 68 clk_usb cycles each
    request(5'd5, 1'b1);
    began = $realtime;
    if (stepping !== 1'b1) begin errors = errors + 1; $display("me_phase_step: not stepping after a start"); end
    wait (stepping === 1'b0);
    if ($realtime - began < 5 * 68 * 16.666 - 20.0 || $realtime - began > 5 * 68 * 16.666 + 20.0) begin
      errors = errors + 1;
      $display("me_phase_step: five steps took %0.1f ns", $realtime - began);
    end
    check_offset(5, "five steps later");

    // a start while stepping is ignored
    request(5'd31, 1'b0);
    repeat (3) @(posedge clk_usb);
    request(5'd10, 1'b1);
    wait (stepping === 1'b0);
    check_offset(-26, "31 steps earlier");

    // a reset in the middle of a pulse lets that step finish and drops the rest
    request(5'd20, 1'b1);
    repeat (2) @(posedge phase_step);
    #1 rst_usb_n = 1'b0;
    repeat (8) @(posedge clk_usb);
    #1 rst_usb_n = 1'b1;
    wait (stepping === 1'b0);
    check_offset(-24, "reset during the second step");

    // a start in reset is ignored
    rst_usb_n = 1'b0;
    request(5'd4, 1'b1);
    repeat (4) @(posedge clk_usb);
    if (stepping !== 1'b0) begin errors = errors + 1; $display("me_phase_step: stepping after a start in reset"); end
    rst_usb_n = 1'b1;

    // the PLL saw every pulse with its select, direction and width in time
    if (pll.timing_errors != 0) begin
      errors = errors + 1;
      $display("me_phase_step: %0d dynamic-port errors in the PLL", pll.timing_errors);
    end

    if (errors == 0) $display("PASS tb_me_phase_step"); else $display("FAIL tb_me_phase_step: %0d errors", errors);
    $finish;
  end
endmodule
