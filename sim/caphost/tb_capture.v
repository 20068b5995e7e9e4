`timescale 1ns / 1ps
// Capture testbench: reduced and 1080i rasters, raster errors, overrun, freeze and video reset.
module tb_capture;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [9:0]  vid_y = 10'h040;
  reg  [9:0]  vid_c = 10'h200;
  reg         settings_valid = 1'b0;
  reg  [95:0] settings = 96'd0;
  reg         ring_freeze = 1'b0;
  reg         capture_full = 1'b0;
  wire        capture_wr_en;
  wire [35:0] capture_data;
  wire        settings_loaded;
  wire        raster_error;
  wire [95:0] trace_capture;
  wire        trace_violation;
  reg  [11:0] capture_wr_level = 12'd0;

  always #5 clk = ~clk;

  // A sample reaches the FIFO write side this many cycles after it enters
  // capture, beyond the cycle of the input register.
  localparam LATENCY = 6;

  me_capture dut (
    .clk_video      (clk),
    .rst_video_n    (rst_n),
    .vid_y          (vid_y),
    .vid_c          (vid_c),
    .settings_valid (settings_valid),
    .settings       (settings),
    .ring_freeze    (ring_freeze),
    .capture_wr_en  (capture_wr_en),
    .capture_data   (capture_data),
    .capture_full   (capture_full),
    .capture_wr_level(capture_wr_level),
    .settings_loaded(settings_loaded),
    .raster_error   (raster_error),
    .trace_capture  (trace_capture),
    .trace_violation(trace_violation)
  );

  // SCOREBOARD
  reg  [35:0] expected [0:8191];
  integer     expect_in = 0;
  integer     expect_out = 0;
  integer     errors = 0;
  integer     words = 0;
  integer     raster_errors = 0;
  integer     checks = 0;

  task push;
    input [35:0] word;
    begin
      expected[expect_in % 8192] = word;
      expect_in = expect_in + 1;
    end
  endtask

  always @(posedge clk)
    if (rst_n && raster_error)
      raster_errors = raster_errors + 1;

  // TRACE TAP
  // The level input is a free-running count, so the group 8 word must show
  // it two samples later. Violations are counted since the video reset.
  integer violation_total = 0;
  reg [11:0] level_before = 12'd0;
  reg        level_known = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      violation_total = 0;
    else if (raster_error)
      violation_total = violation_total + 1;
    if (trace_violation !== raster_error) begin
      errors = errors + 1;
      if (errors < 10)
        $display("%t trace_violation %b, raster_error %b", $time, trace_violation, raster_error);
    end
    if (rst_n && level_known && trace_capture[55:44] !== level_before) begin
      errors = errors + 1;
      if (errors < 10)
        $display("%t group 8 level %h, expected %h", $time, trace_capture[55:44], level_before);
    end
    level_before <= capture_wr_level;
    level_known  <= rst_n;
    capture_wr_level <= capture_wr_level + 12'd3;
  end

  always @(posedge clk)
    if (capture_wr_en && !capture_full) begin
      words = words + 1;
      if (expect_out >= expect_in) begin
        errors = errors + 1;
        if (errors < 10)
          $display("%t unexpected word %h", $time, capture_data);
      end else begin
        if (capture_data !== expected[expect_out % 8192]) begin
          errors = errors + 1;
          if (errors < 10)
            $display("%t word %0d is %h, expected %h", $time, expect_out,
                     capture_data, expected[expect_out % 8192]);
        end
        expect_out = expect_out + 1;
      end
    end

  // CHECKPOINTS
  // The video cannot pause, so a checkpoint is judged 12 samples into the
  // next line: every word expected so far must be out by then, and the
  // raster errors since the last checkpoint must match.
  reg [8*40-1:0] check_name;
  integer        check_target;
  integer        check_count;
  integer        check_wait = -1;

  task checkpoint;
    input [8*40-1:0] name;
    input integer    count;
    begin
      check_name   = name;
      check_target = expect_in;
      check_count  = count;
      check_wait   = 12;
    end
  endtask

  always @(negedge clk)
    if (check_wait > 0)
      check_wait = check_wait - 1;
    else if (check_wait == 0) begin
      check_wait = -1;
      checks = checks + 1;
      if (expect_out < check_target) begin
        errors = errors + 1;
        $display("%0s: %0d expected words missing, next %h", check_name, check_target - expect_out,
                 expected[expect_out % 8192]);
        expect_out = check_target;
      end
      if (raster_errors != check_count) begin
        errors = errors + 1;
        $display("%0s: %0d raster errors, expected %0d", check_name, raster_errors, check_count);
      end
      if (trace_capture[71:56] !== violation_total) begin
        errors = errors + 1;
        $display("%0s: group 8 counts %0d violations, expected %0d", check_name, trace_capture[71:56],
                 violation_total);
      end
      if (trace_capture[95:72] !== 24'd0) begin
        errors = errors + 1;
        $display("%0s: group 8 bits 95:72 not zero", check_name);
      end
      raster_errors = 0;
    end

  // EXPECTED WORDS
  task expect_start;
    input       parity;
    input [3:0] generation;
    input       first;
    push({4'd1, 16'd0, first, generation, parity, 10'd0});
  endtask

  task expect_end;
    input valid;
    push({4'd5, 31'd0, valid});
  endtask

  task expect_broken;
    input integer line;
    push({4'd4, 22'd0, line[9:0]});
  endtask

  function [7:0] pixel;
    input integer seed;
    input integer x;
    pixel = ((seed * 37 + x * 5) % 250) + 1;
  endfunction

  // start, pixel words up to but not including word stop_word, end if whole
  task expect_line;
    input integer number;
    input integer seed;
    input integer width;
    input integer stop_word;
    input         whole;
    integer w;
    begin
      push({4'd2, 22'd0, number[9:0]});
      for (w = 0; w < width / 4 && w < stop_word; w = w + 1)
        push({4'd0, pixel(seed, 4*w+3), pixel(seed, 4*w+2), pixel(seed, 4*w+1), pixel(seed, 4*w)});
      if (whole)
        push({4'd3, 22'd0, number[9:0]});
    end
  endtask

  // VIDEO SOURCE
  task put;
    input [9:0] y;
    input [9:0] c;
    begin
      @(negedge clk);
      vid_y = y;
      vid_c = c;
    end
  endtask

  function [9:0] xyz;
    input f;
    input v;
    input h;
    xyz = {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  // line faults
  localparam CLEAN     = 0;
  localparam SHORT     = 1;   // one blanking word missing
  localparam LONG      = 2;   // one blanking word extra
  localparam EAV_BAD   = 3;   // protection bit flipped in the EAV
  localparam SAV_BAD   = 4;   // protection bit flipped in the SAV
  localparam ACTIVE_LO = 5;   // one active sample missing, line length kept
  localparam C_BAD     = 6;   // chroma TRS differs from luma

  task vline;
    input         f;
    input         v;
    input integer samples;
    input integer width;
    input integer seed;
    input integer fault;
    integer x;
    integer blank;
    reg [9:0] code;
    begin
      code = xyz(f, v, 1'b1) ^ ((fault == EAV_BAD) ? 10'h010 : 10'h000);
      put(10'h3FF, 10'h3FF);
      put(10'h000, 10'h000);
      put(10'h000, 10'h000);
      put(code, code);
      blank = samples - 8 - width + ((fault == SHORT) ? -1 : (fault == LONG) ? 1 : 0) +
              ((fault == ACTIVE_LO) ? 1 : 0);
      for (x = 0; x < blank; x = x + 1)
        put(10'h040, 10'h200);
      code = xyz(f, v, 1'b0) ^ ((fault == SAV_BAD) ? 10'h004 : 10'h000);
      put(10'h3FF, 10'h3FF);
      put(10'h000, 10'h000);
      put(10'h000, 10'h000);
      put(code, (fault == C_BAD) ? code ^ 10'h080 : code);
      for (x = 0; x < width - ((fault == ACTIVE_LO) ? 1 : 0); x = x + 1)
        put(v ? 10'h040 : {pixel(seed, x), x[1:0]}, 10'h200);
    end
  endtask

  // RASTER
  integer samples_per_line;
  integer active_samples;
  integer active_lines;
  integer field_lines [0:1];
  integer field_blank [0:1];

  task raster;
    input integer samples;
    input integer width;
    input integer lines;
    input integer lines0;
    input integer blank0;
    input integer lines1;
    input integer blank1;
    begin
      samples_per_line = samples;
      active_samples   = width;
      active_lines     = lines;
      field_lines[0]   = lines0;
      field_blank[0]   = blank0;
      field_lines[1]   = lines1;
      field_blank[1]   = blank1;
    end
  endtask

  // The settings pulse goes out on the next falling edge, so the video
  // source does not pause.
  reg settings_go = 1'b0;

  always @(negedge clk) begin
    settings_valid = settings_go;
    settings_go    = 1'b0;
  end

  task send_settings;
    input [3:0] generation;
    begin
      settings = 96'd0;
      settings[11:0]  = samples_per_line;
      settings[23:12] = active_samples;
      settings[33:24] = active_lines;
      settings[44:34] = field_lines[0];
      settings[55:45] = field_blank[0];
      settings[66:56] = field_lines[1];
      settings[77:67] = field_blank[1];
      settings[81:78] = generation;
      settings_go     = 1'b1;
    end
  endtask

  // Field of the current raster. capture: words are expected for it.
  // Lines from first to last only, with one fault at fault_line.
  integer fault_line = -1;
  integer fault_kind = CLEAN;
  integer seed_base = 0;
  reg     broken_seen;
  reg     last_parity;

  task field;
    input         f;
    input integer first;
    input integer last;
    input         capture;
    integer i;
    integer number;
    integer seed;
    reg     v;
    begin
      broken_seen = 1'b0;
      last_parity = f;
      for (i = first; i <= last && i < field_lines[f]; i = i + 1) begin
        v      = !(i >= field_blank[f] && i < field_blank[f] + active_lines);
        number = i - field_blank[f];
        seed   = seed_base + i;
        if (capture && !broken_seen && i == fault_line) begin
          broken_seen = 1'b1;
          case (fault_kind)
            ACTIVE_LO: begin
              // the EAV preamble fills the last sample of the last word
              expect_line(number, seed, active_samples, active_samples / 4 - 1, 1'b0);
              push({4'd0, 8'hFF, pixel(seed, active_samples - 2), pixel(seed, active_samples - 3),
                    pixel(seed, active_samples - 4)});
              expect_broken(number);
            end
            SHORT, LONG: begin
              if (!v)
                expect_line(number, seed, active_samples, 9999, 1'b0);
              expect_broken(v ? ((i < field_blank[f]) ? 0 : active_lines) : number);
            end
            SAV_BAD, C_BAD:
              expect_broken(v ? ((i < field_blank[f]) ? 0 : active_lines) : number);
            EAV_BAD:
              // the bad EAV ends the line before, which is then not good
              expect_broken((i - 1 < field_blank[f]) ? 0 :
                            (i - 1 >= field_blank[f] + active_lines) ? active_lines : number - 1);
          endcase
        end else if (capture && !broken_seen && !v) begin
          // the line end of a line followed by a bad EAV never comes
          expect_line(number, seed, active_samples, 9999,
                      !(fault_kind == EAV_BAD && i + 1 == fault_line));
        end
        vline(f, v, samples_per_line, active_samples, seed, (i == fault_line) ? fault_kind : CLEAN);
      end
      fault_line = -1;
      fault_kind = CLEAN;
    end
  endtask

  // SCENARIOS
  integer line;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_capture.vcd");
      $dumpvars(0, tb_capture);
    end

    // reduced raster: 40 samples, 16 active, 4 active lines, fields of 12 and 13 lines
    raster(40, 16, 4, 12, 3, 13, 4);
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // no settings yet: nothing is captured
    field(1, 5, 12, 0);
    field(0, 0, 11, 0);
    field(1, 0, 3, 0);
    send_settings(4'd3);
    field(1, 4, 12, 0);

    // first fields after reset
    expect_start(0, 4'd3, 1'b1);
    field(0, 0, 11, 1);
    expect_end(1'b1);
    expect_start(1, 4'd3, 1'b0);
    field(1, 0, 12, 1);
    checkpoint("reduced raster", 0);

    // short line in the middle of active line 2
    expect_end(1'b1);
    expect_start(0, 4'd3, 1'b0);
    fault_line = 5; fault_kind = SHORT;
    field(0, 0, 11, 1);
    checkpoint("short line", 1);

    // long line at active line 0
    expect_end(1'b0);
    expect_start(1, 4'd3, 1'b0);
    fault_line = 4; fault_kind = LONG;
    field(1, 0, 12, 1);
    checkpoint("long line", 1);

    // bad protection bits in the SAV of active line 3
    expect_end(1'b0);
    expect_start(0, 4'd3, 1'b0);
    fault_line = 6; fault_kind = SAV_BAD;
    field(0, 0, 11, 1);
    checkpoint("bad SAV protection", 1);

    // bad protection bits in the EAV that ends active line 1
    expect_end(1'b0);
    expect_start(1, 4'd3, 1'b0);
    fault_line = 6; fault_kind = EAV_BAD;
    field(1, 0, 12, 1);
    checkpoint("bad EAV protection", 1);

    // active part one sample short with the line length kept
    expect_end(1'b0);
    expect_start(0, 4'd3, 1'b0);
    fault_line = 4; fault_kind = ACTIVE_LO;
    field(0, 0, 11, 1);
    checkpoint("short active part", 1);

    // chroma TRS not matching luma
    expect_end(1'b0);
    expect_start(1, 4'd3, 1'b0);
    fault_line = 5; fault_kind = C_BAD;
    field(1, 0, 12, 1);
    checkpoint("chroma TRS mismatch", 1);

    // clean field after the errors
    expect_end(1'b0);
    expect_start(0, 4'd3, 1'b0);
    field(0, 0, 11, 1);
    checkpoint("recovery", 0);

    // one blanking line too few in the F=1 field: V falls a line early
    expect_end(1'b1);
    expect_start(1, 4'd3, 1'b0);
    expect_broken(0);
    raster(40, 16, 4, 12, 3, 13, 3);
    field(1, 0, 12, 0);
    raster(40, 16, 4, 12, 3, 13, 4);
    checkpoint("wrong blanking count", 1);

    // F=0 field one line too short: the F edge comes early
    expect_end(1'b0);
    expect_start(0, 4'd3, 1'b0);
    field(0, 0, 10, 1);
    expect_broken(4);
    expect_end(1'b0);
    expect_start(1, 4'd3, 1'b0);
    field(1, 0, 12, 1);
    checkpoint("field too short", 1);

    // F=0 field three lines too long: broken at the first extra line
    expect_end(1'b1);
    expect_start(0, 4'd3, 1'b0);
    field(0, 0, 11, 1);
    expect_broken(4);
    vline(1'b0, 1'b1, 40, 16, 0, CLEAN);
    checkpoint("field too long", 1);
    vline(1'b0, 1'b1, 40, 16, 0, CLEAN);
    vline(1'b0, 1'b1, 40, 16, 0, CLEAN);
    expect_end(1'b0);
    expect_start(1, 4'd3, 1'b0);
    field(1, 0, 12, 1);
    checkpoint("field after a long one", 0);

    // new settings in mid-field take effect at the next field start
    expect_end(1'b1);
    expect_start(0, 4'd3, 1'b0);
    field(0, 0, 5, 1);
    raster(48, 24, 5, 13, 2, 14, 3);
    send_settings(4'd4);
    raster(40, 16, 4, 12, 3, 13, 4);
    field(0, 6, 11, 1);
    expect_end(1'b1);
    raster(48, 24, 5, 13, 2, 14, 3);
    expect_start(1, 4'd4, 1'b0);
    field(1, 0, 13, 1);
    expect_end(1'b1);
    expect_start(0, 4'd4, 1'b0);
    field(0, 0, 12, 1);
    checkpoint("settings change", 0);

    // capture FIFO full in mid-line breaks the field at that line
    expect_end(1'b1);
    expect_start(1, 4'd4, 1'b0);
    field(1, 0, 2, 1);
    expect_line(0, seed_base + 3, 24, 2, 1'b0);
    expect_broken(0);
    fork
      vline(1'b1, 1'b0, 48, 24, seed_base + 3, CLEAN);
      begin
        // the third pixel word falls in the full period
        repeat (37 + LATENCY) @(negedge clk);
        capture_full = 1'b1;
        repeat (20) @(negedge clk);
        capture_full = 1'b0;
      end
    join
    field(1, 4, 13, 0);
    checkpoint("capture FIFO full", 0);

    // full across the F edge: the closing and opening words wait
    expect_end(1'b0);
    expect_start(0, 4'd4, 1'b0);
    @(negedge clk);
    capture_full = 1'b1;
    fork
      field(0, 0, 12, 1);
      begin
        repeat (30) @(negedge clk);
        capture_full = 1'b0;
      end
    join
    checkpoint("full at the field start", 0);

    // freeze: the field ends and no new one starts until it clears
    expect_end(1'b1);
    ring_freeze = 1'b1;
    field(1, 0, 13, 0);
    ring_freeze = 1'b0;
    expect_start(0, 4'd4, 1'b0);
    field(0, 0, 12, 1);
    checkpoint("ring freeze", 0);

    // video reset in mid-field: settings again, first-field flag set
    expect_end(1'b1);
    expect_start(1, 4'd4, 1'b0);
    field(1, 0, 8, 1);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    field(1, 9, 13, 0);
    send_settings(4'd4);
    expect_start(0, 4'd4, 1'b1);
    field(0, 0, 12, 1);
    expect_end(1'b1);
    expect_start(1, 4'd4, 1'b0);
    field(1, 0, 13, 1);
    checkpoint("video reset", 0);

    // 1080i with the reset values of the raster registers
    if (!$test$plusargs("short")) begin
      rst_n = 1'b0;
      raster(2200, 1920, 540, 562, 20, 563, 21);
      repeat (3) @(posedge clk);
      rst_n = 1'b1;
      field(1, 500, 562, 0);
      send_settings(4'd0);
      expect_start(0, 4'd0, 1'b1);
      field(0, 0, 561, 1);
      expect_end(1'b1);
      expect_start(1, 4'd0, 1'b0);
      field(1, 0, 562, 1);
      checkpoint("1080i", 0);

      // switch to 1080p30 at active line 100 of the F=0 field: line 1 of
      // the progressive raster has V=1 where active video is expected
      expect_end(1'b1);
      expect_start(0, 4'd0, 1'b0);
      field(0, 0, 119, 1);
      expect_broken(100);
      for (line = 0; line < 60; line = line + 1)
        vline(1'b0, (line < 41), 2200, 1920, line, CLEAN);
      checkpoint("1080p30 in mid-field", 1);

      // 1080p30 from a field start: the F=0 field starts as usual and its
      // first active line finds V=1
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      rst_n = 1'b1;
      field(0, 540, 561, 0);
      send_settings(4'd0);
      expect_start(1, 4'd0, 1'b1);
      field(1, 0, 562, 1);
      expect_end(1'b1);
      expect_start(0, 4'd0, 1'b0);
      expect_broken(0);
      for (line = 0; line < 30; line = line + 1)
        vline(1'b0, (line < 41), 2200, 1920, line, CLEAN);
      checkpoint("1080p30 at a field start", 1);

      // 1080i50: 2640 samples per line fail at the end of the first line
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      rst_n = 1'b1;
      field(1, 540, 562, 0);
      send_settings(4'd0);
      expect_start(0, 4'd0, 1'b1);
      field(0, 0, 561, 1);
      expect_end(1'b1);
      expect_start(1, 4'd0, 1'b0);
      expect_broken(0);
      raster(2640, 1920, 540, 562, 20, 563, 21);
      field(1, 0, 25, 0);
      checkpoint("1080i50", 1);
      expect_end(1'b0);
    end else
      expect_end(1'b1);

    // closing F edge with the ring frozen
    ring_freeze = 1'b1;
    vline(!last_parity, 1'b1, samples_per_line, active_samples, 0, CLEAN);
    vline(!last_parity, 1'b1, samples_per_line, active_samples, 0, CLEAN);
    checkpoint("last field end", 0);
    vline(!last_parity, 1'b1, samples_per_line, active_samples, 0, CLEAN);

    $display("capture: %0d checks, %0d words, %0d errors", checks, words, errors);
    if (errors == 0)
      $display("PASS tb_capture");
    else
      $display("FAIL tb_capture");
    $finish;
  end

endmodule
