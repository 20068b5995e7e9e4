// Event crossing testbench over one source and destination clock pair and phase.
`timescale 1ps/1ps
module tb_pulse_sync;

  parameter STRETCH = 7;

  // CLOCKS
  integer src_period = 13468;
  integer dst_period = 20000;
  integer dst_phase  = 0;

  reg src_clk = 1'b0;
  reg dst_clk = 1'b0;
  reg src_rst_n = 1'b0;
  reg dst_rst_n = 1'b0;
  reg src_event = 1'b0;
  wire dst_pulse;

  me_pulse_sync #(.STRETCH(STRETCH)) dut (
    .src_clk  (src_clk),
    .src_rst_n(src_rst_n),
    .src_event(src_event),
    .dst_clk  (dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_pulse(dst_pulse)
  );

  initial begin
    if (!$value$plusargs("src=%d", src_period)) src_period = 13468;
    if (!$value$plusargs("dst=%d", dst_period)) dst_period = 20000;
    if (!$value$plusargs("phase=%d", dst_phase)) dst_phase = 0;
  end

  always begin
    #(src_period / 2) src_clk = 1'b1;
    #(src_period - src_period / 2) src_clk = 1'b0;
  end

  initial begin
    #(dst_phase + 1);
    forever begin
      #(dst_period / 2) dst_clk = 1'b1;
      #(dst_period - dst_period / 2) dst_clk = 1'b0;
    end
  end

  // PULSE LOG
  integer pulses = 0;
  time    last_pulse = 0;
  integer errors = 0;
  integer high_cycles = 0;
  time    pulse_time [0:4095];
  time    strobe_time [0:4095];
  integer strobes = 0;

  always @(posedge dst_clk) begin
    if (dst_pulse) begin
      high_cycles = high_cycles + 1;
      if (high_cycles > 1) begin
        $display("FAIL dst_pulse high for more than one cycle at %0t", $time);
        errors = errors + 1;
      end
      if (pulses > 0 && $time - last_pulse < 7 * dst_period) begin
        $display("FAIL pulses %0t ps apart, less than seven destination periods", $time - last_pulse);
        errors = errors + 1;
      end
      if (pulses < 4096) pulse_time[pulses] = $time;
      pulses = pulses + 1;
      last_pulse = $time;
    end else
      high_cycles = 0;
  end

  // SOURCE EVENTS
  task source_cycles(input integer cycles);
    integer i;
    for (i = 0; i < cycles; i = i + 1) @(posedge src_clk);
  endtask

  // one strobe of one source cycle, driven after the edge
  task strobe;
    begin
      if (strobes < 4096) strobe_time[strobes] = $time;
      strobes = strobes + 1;
      #1 src_event = 1'b1;
      @(posedge src_clk);
      #1 src_event = 1'b0;
    end
  endtask

  // cycles for a pulse and its gap to drain, with a crossing behind it
  function integer settle_cycles(input integer dummy);
    settle_cycles = 3 * STRETCH + 4 + (4 * dst_period) / src_period;
  endfunction

  task expect_pulses(input [8*40-1:0] what, input integer seen, input integer low, input integer high);
    if (seen < low || seen > high) begin
      $display("FAIL %0s: %0d destination pulses, expected %0d to %0d", what, seen, low, high);
      errors = errors + 1;
    end
  endtask

  // Every strobe since first must be followed by a pulse whose source pulse
  // may have begun up to STRETCH source cycles before it.
  task expect_covered(input [8*40-1:0] what, input integer first);
    integer s, p, found;
    for (s = first; s < strobes && s < 4096; s = s + 1) begin
      found = 0;
      for (p = 0; p < pulses && p < 4096; p = p + 1)
        if (pulse_time[p] + STRETCH * src_period >= strobe_time[s] &&
            pulse_time[p] <= strobe_time[s] + (2 * STRETCH + 3) * src_period + 5 * dst_period)
          found = 1;
      if (!found) begin
        $display("FAIL %0s: strobe at %0t ps has no pulse", what, strobe_time[s]);
        errors = errors + 1;
      end
    end
  endtask

  integer first_strobe;
  integer start;
  integer n;
  integer k;
  integer gap;
  integer length;
  integer limit;

  initial begin
    // A pulse of STRETCH source cycles must span four destination periods.
    if (STRETCH * src_period < 4 * dst_period) begin
      $display("FAIL STRETCH %0d at %0d ps is shorter than four periods of %0d ps", STRETCH, src_period,
               dst_period);
      errors = errors + 1;
    end

    #(3 * dst_period);
    src_rst_n = 1'b1;
    dst_rst_n = 1'b1;
    source_cycles(10);

    // SINGLE EVENTS
    // Each isolated strobe must give exactly one pulse within its latency.
    for (n = 0; n < 12; n = n + 1) begin
      start = pulses;
      strobe;
      source_cycles(n % 3);
      limit = 3 + (4 * dst_period + src_period - 1) / src_period;
      source_cycles(limit);
      expect_pulses("single event latency", pulses - start, 1, 1);
      source_cycles(settle_cycles(0));
      expect_pulses("single event", pulses - start, 1, 1);
    end

    // BURSTS
    // Strobes on consecutive or alternate source cycles merge, but never into none.
    for (length = 1; length <= 2 * STRETCH + 3; length = length + 1) begin
      start = pulses;
      #1 src_event = 1'b1;
      source_cycles(length);
      #1 src_event = 1'b0;
      source_cycles(settle_cycles(0));
      expect_pulses("level burst", pulses - start, 1, 1);

      start = pulses;
      first_strobe = strobes;
      for (k = 0; k < length; k = k + 1) begin
        strobe;
        source_cycles(1);
      end
      source_cycles(settle_cycles(0));
      expect_pulses("alternate burst", pulses - start, 1, length);
      expect_covered("alternate burst", first_strobe);
    end

    // SPACED EVENTS
    // Spaced wider than a pulse and its gap, every strobe is seen once. Closer
    // than that, strobes merge and the last one is still followed by a pulse.
    for (gap = STRETCH + 1; gap <= 2 * STRETCH + 6; gap = gap + 1) begin
      start = pulses;
      first_strobe = strobes;
      for (k = 0; k < 8; k = k + 1) begin
        strobe;
        source_cycles(gap - 1);
      end
      source_cycles(settle_cycles(0));
      expect_covered("spaced events", first_strobe);
      if (gap >= 2 * STRETCH + 2)
        expect_pulses("spaced events", pulses - start, 8, 8);
      else
        expect_pulses("close events", pulses - start, 2, 8);
    end

    // SOURCE RESET WHILE THE PULSE IS HIGH
    // The cut pulse gives at most one event and its fall none; a pulse held
    // longer than a destination period before the reset must be seen.
    for (k = 1; k < STRETCH; k = k + 1) begin
      start = pulses;
      strobe;
      source_cycles(k);
      #1 src_rst_n = 1'b0;
      source_cycles(3);
      #1 src_rst_n = 1'b1;
      source_cycles(settle_cycles(0));
      if ((k - 1) * src_period > dst_period)
        expect_pulses("reset while high", pulses - start, 1, 1);
      else
        expect_pulses("reset while high", pulses - start, 0, 1);

      start = pulses;
      strobe;
      source_cycles(settle_cycles(0));
      expect_pulses("event after a source reset", pulses - start, 1, 1);
    end

    if (errors == 0)
      $display("PASS tb_pulse_sync STRETCH %0d src %0d ps dst %0d ps phase %0d ps, %0d pulses", STRETCH,
               src_period, dst_period, dst_phase, pulses);
    else
      $display("FAIL tb_pulse_sync with %0d errors", errors);
    $finish;
  end

endmodule
