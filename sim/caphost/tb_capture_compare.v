`timescale 1ns / 1ps
// Capture against the release 1.2.1 capture on a random raster with faults, full periods, freezes and resets.
module tb_capture_compare;

  localparam LATENCY = 6;             // write side behind the reference, clk_video cycles
  localparam FRONT   = 3;             // decision state behind the reference

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [9:0]  vid_y = 10'h040;
  reg  [9:0]  vid_c = 10'h200;
  reg         settings_valid = 1'b0;
  reg  [95:0] settings = 96'd0;
  reg         ring_freeze = 1'b0;
  reg         full = 1'b0;
  reg  [11:0] level = 12'd0;

  always #5 clk = ~clk;

  // DEVICES
  wire        reference_wr_en, design_wr_en;
  wire [35:0] reference_data, design_data;
  wire        reference_error, design_error;
  wire [95:0] reference_trace, design_trace;
  wire        reference_loaded, design_loaded;
  wire        unused_reference, unused_design;

  // Settings and the freeze meet the decisions FRONT samples later than in
  // the reference, so they reach the design that much later.
  reg  [FRONT*98-1:0] side_history = 0;
  wire        design_settings_valid;
  wire [95:0] design_settings;
  wire        design_freeze;

  assign {design_settings_valid, design_settings, design_freeze} = side_history[FRONT*98-1 -: 98];

  always @(posedge clk)
    side_history <= {side_history[(FRONT-1)*98-1:0], settings_valid, settings, ring_freeze};

  reg  [LATENCY:0] full_history = 0;
  wire design_full = full_history[LATENCY - 1];

  always @(posedge clk)
    full_history <= {full_history[LATENCY - 1:0], full};

  me_capture_reference u_reference (
    .clk_video(clk), .rst_video_n(rst_n), .vid_y(vid_y), .vid_c(vid_c),
    .settings_valid(settings_valid), .settings(settings), .ring_freeze(ring_freeze),
    .capture_wr_en(reference_wr_en), .capture_data(reference_data), .capture_full(full),
    .capture_wr_level(level), .settings_loaded(reference_loaded), .raster_error(reference_error),
    .trace_capture(reference_trace), .trace_violation(unused_reference));

  me_capture u_design (
    .clk_video(clk), .rst_video_n(rst_n), .vid_y(vid_y), .vid_c(vid_c),
    .settings_valid(design_settings_valid), .settings(design_settings), .ring_freeze(design_freeze),
    .capture_wr_en(design_wr_en), .capture_data(design_data), .capture_full(design_full),
    .capture_wr_level(level), .settings_loaded(design_loaded), .raster_error(design_error),
    .trace_capture(design_trace), .trace_violation(unused_design));

  // REFERENCE HISTORY
  // A video reset drops the decisions still on their way to the write side,
  // so the history is cleared when it asserts.
  reg        past_valid [0:LATENCY];
  reg        past_write [0:LATENCY];
  reg [35:0] past_data  [0:LATENCY];
  reg        past_error [0:LATENCY];
  reg [95:0] past_trace [0:LATENCY];
  integer    k;
  integer    overruns = 0, kept = 0, first_lines = 0, frees = 0;
  integer    cycles = 0, words = 0, errors = 0, mismatches = 0, fields = 0, broken = 0, lost = 0, good = 0, pixels = 0;

  initial
    for (k = 0; k <= LATENCY; k = k + 1) begin
      past_valid[k] = 1'b0;
      past_write[k] = 1'b0;
      past_data[k]  = 36'd0;
      past_error[k] = 1'b0;
      past_trace[k] = 96'd0;
    end

  always @(negedge rst_n)
    for (k = 0; k <= LATENCY; k = k + 1)
      past_valid[k] = 1'b0;

  task mismatch;
    input [8*32-1:0] what;
    input [95:0]     seen;
    input [95:0]     wanted;
    begin
      mismatches = mismatches + 1;
      if (mismatches <= 30)
        $display("%t %0s: design %h, reference %h", $time, what, seen, wanted);
    end
  endtask

  integer settled = 0;

  always @(posedge clk) begin
    cycles = cycles + 1;
    settled = rst_n ? settled + 1 : 0;
    for (k = LATENCY; k > 0; k = k - 1) begin
      past_valid[k] = past_valid[k - 1];
      past_write[k] = past_write[k - 1];
      past_data[k]  = past_data[k - 1];
      past_error[k] = past_error[k - 1];
      past_trace[k] = past_trace[k - 1];
    end
    past_valid[0] = rst_n;
    past_write[0] = reference_wr_en && !full;
    past_data[0]  = reference_data;
    past_error[0] = reference_error;
    past_trace[0] = reference_trace;

    if (reference_wr_en && !full) begin
      words = words + 1;
      if (reference_data[35:32] == 4'd1) fields = fields + 1;
      if (reference_data[35:32] == 4'd4) broken = broken + 1;
      if (reference_data[35:32] == 4'd5 && reference_data[0]) good = good + 1;
      if (reference_data[35:32] == 4'd0) pixels = pixels + 1;
    end
    if (reference_error)
      errors = errors + 1;
    if (rst_n && u_reference.overrun)
      overruns = overruns + 1;
    if (rst_n && u_reference.f_edge && u_reference.keep_queue)
      kept = kept + 1;
    if (rst_n && u_reference.violation_first)
      first_lines = first_lines + 1;

    if (rst_n && past_valid[LATENCY]) begin
      if ((design_wr_en && !design_full) !== past_write[LATENCY])
        mismatch("write", design_wr_en && !design_full, past_write[LATENCY]);
      else if (past_write[LATENCY] && design_data !== past_data[LATENCY])
        mismatch("word", design_data, past_data[LATENCY]);
      if (design_error !== past_error[LATENCY])
        mismatch("raster error", design_error, past_error[LATENCY]);
      if (design_trace[71:56] !== past_trace[LATENCY][71:56])
        mismatch("trace violations", design_trace[71:56], past_trace[LATENCY][71:56]);
    end else if (rst_n && design_wr_en && !design_full) begin
      lost = lost + 1;
    end
    if (rst_n && past_valid[FRONT] && settled > 100) begin
      if ({design_trace[43:38], design_trace[36], design_trace[34:0]} !==
          {past_trace[FRONT][43:38], past_trace[FRONT][36], past_trace[FRONT][34:0]})
        mismatch("trace state", design_trace[43:0], past_trace[FRONT][43:0]);
    end
    if (design_trace[55:44] !== reference_trace[55:44])
      mismatch("trace level", design_trace[55:44], reference_trace[55:44]);
    level <= level + 12'd7;
  end

  // RANDOM RASTER
  integer seed;
  integer first_seed;
  integer samples_per_line, active_samples, active_lines;
  integer field_lines [0:1];
  integer field_blank [0:1];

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

  integer scale;                      // fault rate in percent of the default

  function integer chance;
    input integer percent;
    chance = ($unsigned($random(seed)) % 1000) < percent * 10;
  endfunction

  function integer fault;
    input integer percent;
    fault = ($unsigned($random(seed)) % 100000) < percent * 10 * scale;
  endfunction

  function [9:0] pixel;
    input integer dummy;
    begin
      if (fault(2))
        pixel = chance(50) ? 10'h3FF : 10'h000;
      else
        pixel = 10'h004 + ($unsigned($random(seed)) % 10'h3F8);
    end
  endfunction

  task trs;
    input [9:0] code;
    input       chroma_bad;
    input       preamble_bad;
    begin
      put(10'h3FF, 10'h3FF);
      put(preamble_bad ? 10'h001 : 10'h000, 10'h000);
      put(10'h000, 10'h000);
      put(code, chroma_bad ? code ^ 10'h040 : code);
    end
  endtask

  // one line with a random fault now and then
  task vline;
    input f;
    input v;
    integer x, blank, width;
    reg [9:0] code;
    begin
      code = xyz(f ^ fault(1), v ^ fault(1), 1'b1);
      if (fault(1))
        code = code ^ (10'h004 << ($unsigned($random(seed)) % 4));
      trs(code, fault(1), fault(1));
      width = active_samples;
      blank = samples_per_line - 8 - width;
      if (fault(2))
        blank = blank + ($unsigned($random(seed)) % 5) - 2;
      if (fault(2)) begin
        width = width - 1;
        blank = blank + 1;
      end
      for (x = 0; x < blank; x = x + 1)
        put(10'h040, 10'h200);
      if (!fault(1)) begin
        code = xyz(f ^ fault(1), v ^ fault(1), 1'b0);
        if (fault(1))
          code = code ^ (10'h004 << ($unsigned($random(seed)) % 4));
        trs(code, fault(1), fault(1));
        if (fault(1))
          trs(xyz(f, v, 1'b0), 1'b0, 1'b0);
      end else
        for (x = 0; x < 4; x = x + 1)
          put(10'h040, 10'h200);
      for (x = 0; x < width; x = x + 1)
        if (fault(1) && x + 4 < width) begin
          trs(chance(50) ? xyz(f, v, chance(50)) : pixel(0), 1'b0, 1'b0);
          x = x + 3;
        end else
          put(v ? 10'h040 : pixel(0), 10'h200);
    end
  endtask

  task raster;
    begin
      samples_per_line = 36 + ($unsigned($random(seed)) % 12);
      active_samples   = 12 + ($unsigned($random(seed)) % (samples_per_line - 8 - 16));
      active_lines     = 2 + ($unsigned($random(seed)) % 4);
      field_blank[0]   = chance(20) ? 0 : 1 + ($unsigned($random(seed)) % 3);
      field_blank[1]   = chance(20) ? 0 : 1 + ($unsigned($random(seed)) % 3);
      field_lines[0]   = field_blank[0] + active_lines + 1 + ($unsigned($random(seed)) % 3);
      field_lines[1]   = field_blank[1] + active_lines + 1 + ($unsigned($random(seed)) % 3);
    end
  endtask

  reg [3:0] generation = 4'd0;

  task send_settings;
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
      settings[95:82] = $random(seed);
      generation      = generation + 4'd1;
      @(negedge clk);
      settings_valid = 1'b1;
      @(negedge clk);
      settings_valid = 1'b0;
    end
  endtask

  integer field_count;
  integer line;
  integer lines;
  reg     parity = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed = seed;
    if (!$value$plusargs("faults=%d", scale))
      scale = 100;
    if (!$value$plusargs("fields=%d", field_count))
      field_count = 3000;
    raster;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        repeat (field_count) begin
          lines = field_lines[parity];
          if (fault(3))
            lines = lines + ($unsigned($random(seed)) % 5) - 2;
          for (line = 0; line < lines; line = line + 1)
            vline(parity, !(line >= field_blank[parity] && line < field_blank[parity] + active_lines) ^
                          (fault(1) && line == field_blank[parity]));
          if (!fault(2))
            parity = !parity;
        end
      end
      // settings now and then, the raster in use or a new one
      forever begin
        repeat (200 + ($unsigned($random(seed)) % 4000)) @(negedge clk);
        if (chance(20))
          raster;
        send_settings;
      end
      // full periods, short and long
      forever begin
        repeat (1 + ($unsigned($random(seed)) % 3000)) @(negedge clk);
        full = 1'b1;
        repeat (1 + (chance(20) ? $unsigned($random(seed)) % 2000 : $unsigned($random(seed)) % 12)) @(negedge clk);
        full = 1'b0;
      end
      // ring freeze
      forever begin
        repeat (1000 + ($unsigned($random(seed)) % 20000)) @(negedge clk);
        ring_freeze = 1'b1;
        repeat (1 + ($unsigned($random(seed)) % 2000)) @(negedge clk);
        ring_freeze = 1'b0;
      end
      // video reset
      forever begin
        repeat (5000 + ($unsigned($random(seed)) % 60000)) @(negedge clk);
        #2 rst_n = 1'b0;
        repeat (1 + ($unsigned($random(seed)) % 4)) @(negedge clk);
        #2 rst_n = 1'b1;
      end
    join_any
    repeat (20) @(posedge clk);
    $display("compare seed %0d: %0d cycles, %0d words, %0d pixel words, %0d field starts, %0d whole fields, %0d broken words, %0d raster errors, %0d mismatches",
             first_seed, cycles, words, pixels, fields, good, broken, errors, mismatches);
    $display("compare seed %0d: %0d lost line words, %0d queues dropped at an F edge, %0d first lines with the wrong V",
             first_seed, overruns, kept, first_lines);
    if (mismatches == 0 && overruns > 10 && fields > 10 && good > 10 && broken > 10)
      $display("PASS tb_capture_compare");
    else
      $display("FAIL tb_capture_compare");
    $finish;
  end

endmodule
