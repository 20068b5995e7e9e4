`timescale 1ns / 1ps
module tb_EHXPLLL;
  reg  reference = 1'b0;
  reg  running = 1'b1;
  wire clk_sdram;
  wire clk_sdram_out;
  wire clk_core;
  wire locked;
  reg  [1:0] select = 2'b00;
  reg  direction = 1'b0;
  reg  step = 1'b0;
  reg  load = 1'b0;
  wire fixed_sdram;
  wire fixed_sdram_out;
  integer errors = 0;

  // the settings of me_top
  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(4), .CLKOS_FPHASE(3),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(16), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0)
  ) dut (
    .CLKI(reference), .CLKFB(clk_sdram), .PHASESEL1(select[1]), .PHASESEL0(select[0]),
    .PHASEDIR(direction), .PHASESTEP(step), .PHASELOADREG(load), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram), .CLKOS(clk_sdram_out), .CLKOS2(clk_core), .CLKOS3(),
    .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // the same with the dynamic port disabled, driven alike
  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("DISABLED"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(4), .CLKOS_FPHASE(3)
  ) fixed (
    .CLKI(reference), .CLKFB(fixed_sdram), .PHASESEL1(select[1]), .PHASESEL0(select[0]),
    .PHASEDIR(direction), .PHASESTEP(step), .PHASELOADREG(load), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(fixed_sdram), .CLKOS(fixed_sdram_out), .CLKOS2(), .CLKOS3(),
    .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // 25 MHz reference that can be stopped
  always begin
    #20;
    if (running)
      reference = ~reference;
  end

  realtime sdram_rise;
  realtime sdram_out_rise;
  realtime core_rise;
  realtime sdram_period;
  realtime core_period;
  realtime lag;

  task check_near(input realtime value, input realtime expected, input [8*32-1:0] what);
    begin
      if (value < expected - 0.002 || value > expected + 0.002) begin
        errors = errors + 1;
        $display("EHXPLLL: %0s %0.3f ns, expected %0.3f ns", what, value, expected);
      end
    end
  endtask

  // PHASE MEASUREMENT
  // The phase of an output is the time of a rising edge modulo its period,
  // which stays put as long as the PLL does not relock.
  localparam real FINE = 0.15625;

  realtime phase_op;
  realtime phase_os;
  realtime phase_os2;
  realtime phase_fixed;
  realtime base_op;
  realtime base_os;
  realtime base_os2;
  realtime base_fixed;

  function real modulo(input real value, input real period);
    modulo = value - period * $floor(value / period);
  endfunction

  // difference in (-period / 2, period / 2]
  function real moved(input real current, input real base, input real period);
    moved = modulo(current - base + period / 2.0, period) - period / 2.0;
  endfunction

  task measure;
    begin
      @(posedge clk_sdram)       phase_op    = modulo($realtime, 7.5);
      @(posedge clk_sdram_out)   phase_os    = modulo($realtime, 7.5);
      @(posedge clk_core)        phase_os2   = modulo($realtime, 20.0);
      @(posedge fixed_sdram_out) phase_fixed = modulo($realtime, 7.5);
    end
  endtask

  task check_moves(input real op, input real os, input real os2, input [8*32-1:0] what);
    begin
      measure;
      check_near(moved(phase_op, base_op, 7.5), op, {what, ", CLKOP"});
      check_near(moved(phase_os, base_os, 7.5), os, {what, ", CLKOS"});
      check_near(moved(phase_os2, base_os2, 20.0), os2, {what, ", CLKOS2"});
      check_near(moved(phase_fixed, base_fixed, 7.5), 0.0, {what, ", static PLL"});
    end
  endtask

  // one step pulse of 20 ns with the select and direction set 20 ns ahead
  task pulse(input [1:0] output_select, input later);
    begin
      select    = output_select;
      direction = !later;
      #20 step  = 1'b1;
      #20 step  = 1'b0;
      #100;
    end
  endtask

  task phase_load(input [1:0] output_select);
    begin
      select    = output_select;
      #20 load  = 1'b1;
      #20 load  = 1'b0;
      #100;
    end
  endtask

  integer index;
  integer refused;

  initial begin
    // locks after 64 reference cycles, not before
    #(60 * 40);
    if (locked !== 1'b0) begin errors = errors + 1; $display("EHXPLLL: LOCK before 64 cycles"); end
    #(10 * 40);
    if (locked !== 1'b1) begin errors = errors + 1; $display("EHXPLLL: no LOCK after 70 cycles"); end

    // periods and the phase of CLKOS against CLKOP
    repeat (4) @(posedge clk_core);
    @(posedge clk_sdram) sdram_rise = $realtime;
    @(posedge clk_sdram_out) sdram_out_rise = $realtime;
    @(posedge clk_sdram) sdram_period = $realtime - sdram_rise;
    lag = sdram_out_rise - sdram_rise;
    @(posedge clk_core) core_rise = $realtime;
    @(posedge clk_core) core_period = $realtime - core_rise;
    check_near(sdram_period, 7.5, "CLKOP period");
    check_near(core_period, 20.0, "CLKOS2 period");
    check_near(lag, 2.96875, "CLKOS lag");

    // DYNAMIC STEPS
    measure;
    base_op    = phase_op;
    base_os    = phase_os;
    base_os2   = phase_os2;
    base_fixed = phase_fixed;

    pulse(2'b00, 1'b1);
    check_moves(0.0, FINE, 0.0, "CLKOS one step later");
    pulse(2'b00, 1'b0);
    pulse(2'b00, 1'b0);
    check_moves(0.0, -FINE, 0.0, "CLKOS two steps earlier");

    // the falling edge of PHASESTEP acts, not the rising edge
    select    = 2'b00;
    direction = 1'b0;
    #20 step  = 1'b1;
    #100;
    check_moves(0.0, -FINE, 0.0, "PHASESTEP held high");
    step = 1'b0;
    #100;
    check_moves(0.0, 0.0, 0.0, "PHASESTEP released");

    // eight steps later make one VCO period
    for (index = 0; index < 8; index = index + 1)
      pulse(2'b00, 1'b1);
    check_moves(0.0, 1.25, 0.0, "CLKOS eight steps later");

    // CLKOS2 alone moves when selected
    pulse(2'b01, 1'b1);
    check_moves(0.0, 1.25, FINE, "CLKOS2 one step later");

    // the phase load puts the selected output back
    phase_load(2'b00);
    check_moves(0.0, 0.0, FINE, "CLKOS phase load");
    phase_load(2'b01);
    check_moves(0.0, 0.0, 0.0, "CLKOS2 phase load");

    // a step of the feedback output and a short pulse are refused
    refused = dut.timing_errors;
    pulse(2'b11, 1'b1);
    select   = 2'b00;
    #20 step = 1'b1;
    #2  step = 1'b0;
    #100;
    check_moves(0.0, FINE, 0.0, "refused steps");
    if (dut.timing_errors != refused + 2) begin
      errors = errors + 1;
      $display("EHXPLLL: %0d dynamic-port errors reported, expected 2", dut.timing_errors - refused);
    end
    phase_load(2'b00);
    if (dut.timing_errors != refused + 2 || fixed.timing_errors != 0) begin
      errors = errors + 1;
      $display("EHXPLLL: unexpected dynamic-port errors");
    end

    // reference loss drops LOCK and stops the outputs, return relocks
    pulse(2'b00, 1'b0);
    running = 1'b0;
    #200;
    if (locked !== 1'b0) begin errors = errors + 1; $display("EHXPLLL: LOCK held without reference"); end
    #100;
    if (clk_sdram !== 1'b0 || clk_core !== 1'b0) begin
      errors = errors + 1;
      $display("EHXPLLL: outputs run without lock");
    end
    running = 1'b1;
    #(70 * 40);
    if (locked !== 1'b1) begin errors = errors + 1; $display("EHXPLLL: no relock"); end

    // a step taken before the loss is kept
    repeat (4) @(posedge clk_core);
    @(posedge clk_sdram) sdram_rise = $realtime;
    @(posedge clk_sdram_out) sdram_out_rise = $realtime;
    check_near(sdram_out_rise - sdram_rise, 2.96875 - FINE, "CLKOS lag after relock");

    if (errors == 0) $display("PASS tb_EHXPLLL"); else $display("FAIL tb_EHXPLLL: %0d errors", errors);
    $finish;
  end
endmodule
