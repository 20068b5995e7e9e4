// Four-state check of me_core from power-up: no unknown control output or vector word.
`timescale 1ns / 1ps
module tb_core_x;

  localparam V = 7;
  localparam M = 32;
  localparam WIDTH = 64;
  localparam LINES = 16;

  reg          clk_core = 1'b0;
  reg          clk_sdram = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          lw_en = 1'b0;
  reg  [6:0]   lw_ram = 7'd0;
  reg  [8:0]   lw_addr = 9'd0;
  reg  [31:0]  lw_data = 32'd0;
  reg  [32:0]  lines_written_gray = 33'd0;
  reg          event_valid = 1'b0;
  reg  [31:0]  event_word = 32'd0;
  reg          vector_full = 1'b0;
  reg          coef_wr_en = 1'b0;
  reg  [6:0]   coef_wr_addr = 7'd0;
  reg  [9:0]   coef_wr_data = 10'd0;
  reg          coef_commit = 1'b0;

  wire [32:0]  lowest_needed_gray;
  wire         window_cmd_valid;
  wire [63:0]  window_cmd;
  wire         vector_wr_en;
  wire [33:0]  vector_wr_data;
  wire         coef_commit_pending;
  wire [31:0]  core_status, field_count, raster_errors, block_cycles;
  wire [23:0]  field_margin;
  wire [7:0]   led_state;
  wire         trace_core_valid;
  wire [223:0] trace_core_data;
  wire [15:0]  trace_core_events;
  wire [15:0]  cut_count;
  wire [31:0]  cut_figure, cut_previous, cut_base;
  wire [15:0]  watchdog_count;
  wire [23:0]  watchdog_bound;

  me_core #(.V(V), .M(M)) dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_sdram(clk_sdram), .rst_sdram_n(rst_core_n), .lw_en(lw_en), .lw_ram(lw_ram), .lw_addr(lw_addr), .lw_data(lw_data),
    .lines_written_gray(lines_written_gray), .lowest_needed_gray(lowest_needed_gray),
    .window_cmd_valid(window_cmd_valid), .window_cmd(window_cmd), .window_cmd_ready(1'b1),
    .event_valid(event_valid), .event_word(event_word), .sdram_in_reset(1'b0), .video_in_reset(1'b0),
    .vector_wr_en(vector_wr_en), .vector_wr_data(vector_wr_data), .vector_full(vector_full),
    .active_samples(WIDTH[10:0]), .active_lines(LINES[9:0]), .generation(4'd0),
    .estimate_enable(1'b1), .force_single(1'b0), .penalties(64'h1800_1804_0408_0800),
    .cut_ctrl(32'h040D_3001), .cut_count(cut_count), .cut_figure(cut_figure), .cut_previous(cut_previous),
    .cut_base(cut_base),
    .coef_wr_en(coef_wr_en), .coef_wr_addr(coef_wr_addr), .coef_wr_data(coef_wr_data),
    .coef_commit(coef_commit), .coef_commit_pending(coef_commit_pending),
    .core_status(core_status), .field_count(field_count), .raster_errors(raster_errors),
    .block_cycles(block_cycles), .field_margin(field_margin), .led_state(led_state),
    .watchdog_count(watchdog_count), .watchdog_bound(watchdog_bound),
    .trace_group(4'd0), .trace_core_valid(trace_core_valid), .trace_core_data(trace_core_data),
    .trace_core_events(trace_core_events)
  );

  always #10 clk_core = ~clk_core;
  always #3.75 clk_sdram = ~clk_sdram;

  // CHECKS ON EVERY CYCLE AFTER RESET
  integer errors = 0;
  integer words = 0;
  integer packets = 0;
  integer given_up = 0;        // packets of the field that the watchdog gave up
  integer dump;
  reg     field_3 = 1'b0;
  reg     verdict = 1'b0;
  reg     packet_good = 1'b1;

  always @(posedge clk_core)
    if (rst_core_n) begin
      if (^{vector_wr_en, window_cmd_valid, trace_core_valid, coef_commit_pending, core_status,
            lowest_needed_gray, led_state, trace_core_events, field_count, block_cycles,
            cut_count, cut_figure, cut_previous, cut_base, watchdog_count, watchdog_bound} === 1'bx) begin
        errors = errors + 1;
        if (errors < 5) $display("unknown control output at %0t", $time);
      end
      if (vector_wr_en && !vector_full) begin
        if (^vector_wr_data === 1'bx) begin
          errors = errors + 1;
          if (errors < 5) $display("unknown vector word %h at %0t", vector_wr_data, $time);
        end
        $fdisplay(dump, "%h", vector_wr_data);
        words = words + 1;

        // field 3 is given up: BROKEN headers without VALID and zero row words
        if (vector_wr_data[32]) begin
          field_3     = vector_wr_data[31:24] == 8'd3;
          verdict     = vector_wr_data[22:16] == 7'd127;
          packet_good = !field_3 || (vector_wr_data[9] && !vector_wr_data[11]);
        end else if (field_3 && !verdict && vector_wr_data[31:0] != 32'd0)
          packet_good = 1'b0;
        if (vector_wr_data[33]) begin
          packets = packets + 1;
          if (field_3)
            given_up = given_up + 1;
          if (!packet_good) begin
            errors = errors + 1;
            $display("packet %0d of field 3 not as the watchdog writes a field given up", packets);
          end
        end
      end
    end

  // STIMULUS
  task core_cycles;
    input integer count;
    integer k;
    for (k = 0; k < count; k = k + 1)
      @(posedge clk_core);
  endtask

  task send_event;
    input [31:0] word;
    begin
      @(negedge clk_core);
      event_valid = 1'b1;
      event_word  = word;
      @(negedge clk_core);
      event_valid = 1'b0;
      core_cycles(6);
    end
  endtask

  function [10:0] gray;
    input [10:0] value;
    gray = value ^ (value >> 1);
  endfunction

  // Each done report returns the tag of the last window command sent.
  reg command_tag = 1'b0;

  always @(posedge clk_core)
    if (rst_core_n && window_cmd_valid)
      command_tag <= window_cmd[7];

  integer ram, word, field, tap;

  initial begin
    dump = $fopen(`DUMP);
    core_cycles(3);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // every line RAM word written once
`ifndef SKIP_LINES
    for (ram = 0; ram < 3 * M; ram = ram + 1)
      for (word = 0; word < WIDTH / 4; word = word + 1) begin
        @(negedge clk_sdram);
        lw_en   = 1'b1;
        lw_ram  = ram;
        lw_addr = word;
        lw_data = {ram[7:0] ^ word[7:0], ram[7:0] + 8'd3, word[7:0] * 8'd5, ram[7:0] * 8'd7 + word[7:0]};
      end
    @(negedge clk_sdram);
    lw_en = 1'b0;
`endif

    // a smooth three-tap table in both banks
    for (field = 0; field < 16; field = field + 1)
      for (tap = 0; tap < 6; tap = tap + 1) begin
        @(negedge clk_core);
        coef_wr_en   = 1'b1;
        coef_wr_addr = field * 8 + tap;
        coef_wr_data = (tap == 0 || tap == 2) ? 10'd64 : (tap == 1) ? 10'd128 : 10'd0;
      end
    @(negedge clk_core);
    coef_wr_en  = 1'b0;
    coef_commit = 1'b1;
    @(negedge clk_core);
    coef_commit = 1'b0;

    // done of the empty command after the reset
    send_event({3'd4, 2'd0, command_tag, 26'd0});

    // three fields; every line is reported written at once
    lines_written_gray = {gray(11'd600), gray(11'd600), gray(11'd600)};
    for (field = 0; field < 3; field = field + 1) begin
      send_event({3'd1, field[2:0], field[0], 4'd0, 1'b0, 20'd0});
      wait (window_cmd_valid);
      core_cycles(20);
      send_event({3'd4, 2'd0, command_tag, 26'd0});
      core_cycles(1500);
      send_event({3'd3, field[2:0], 6'd0, 1'b1, 1'b1, 18'd0});
    end
    send_event({3'd1, 3'd3, 1'b1, 4'd0, 1'b0, 20'd0});
    core_cycles(4000);

    // Field 3 gets no done report, so once fields 0 to 2 have measured the
    // field period the watchdog gives it up with two rows and its verdict.
    // The bound is 2,364 cycles here, and the wait leaves about 1,600 more.
    if (packets != 3 * 3 + 3 || given_up != 3 || watchdog_count !== 16'd1) begin
      errors = errors + 1;
      $display("%0d packets, %0d of them from field 3, WATCHDOG_COUNT %0d; expected 12, 3 and 1",
               packets, given_up, watchdog_count);
    end
    $display("%0d vector words in %0d packets, %0d errors", words, packets, errors);
    $display("%s", errors == 0 ? "PASS xcheck" : "FAIL xcheck");
    $fclose(dump);
    $finish;
  end

endmodule
