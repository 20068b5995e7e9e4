// Unit testbench of the field memory: capture, window refill, vector ring, host access and resets.
`timescale 1ns/1ps
module tb_fieldmem;

  // CONFIGURATION
  parameter integer V            = 7;
  parameter integer M            = 32;
  parameter integer DUT_M        = M;      // a wrong value here must trip the window checks
  parameter integer INIT_CYCLES  = 200;
  parameter integer T_RCD        = 3;
  parameter integer REFRESH_REQUEST = 512;
  parameter integer CORRUPT_AT   = -1;
  parameter integer READ_LATENCY = 5;
  parameter integer DUT_READ_LATENCY = READ_LATENCY;   // a wrong value here must trip the data checks

  localparam integer CAPTURE_DEPTH = 2048;
  localparam integer VECTOR_DEPTH  = 512;

  reg [8*16-1:0] test_name;
  integer        fault;        // deliberate fault for the self-test
  integer        errors;
  integer        cycle;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b1;   // falls at 1 ns, so every simulator sees the reset edge
  reg rst_por_n = 1'b1;
  always #3.75 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  wire        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  wire [1:0]  sd_ba;
  wire [11:0] sd_a;
  wire [3:0]  sd_dqm;
  wire [31:0] sd_dq_out, sd_dq_in;

  reg  [35:0] capture_data;
  reg  [11:0] capture_level = 12'd0;
  reg         capture_empty = 1'b1;
  wire        capture_rd_en;
  reg         video_in_reset = 1'b0;

  wire        lw_en;
  wire [6:0]  lw_ram;
  wire [8:0]  lw_addr;
  wire [31:0] lw_data;
  wire [32:0] lines_written_gray;
  reg  [32:0] lowest_needed_gray = 33'd0;

  reg         window_cmd_valid = 1'b0;
  reg  [63:0] window_cmd = 64'd0;

  wire        event_valid;
  wire [31:0] event_word;
  reg         event_ready = 1'b0;

  reg  [33:0] vector_data;
  reg         vector_empty = 1'b1;
  wire        vector_rd_en;

  wire        readout_wr_en;
  wire [35:0] readout_data;
  reg         readout_full = 1'b0;
  reg         usb_in_reset = 1'b0;
  reg         ring_freeze = 1'b0;

  reg         mem_req_valid = 1'b0;
  reg  [60:0] mem_req = 61'd0;
  wire        mem_rsp_valid;
  wire [35:0] mem_rsp;
  reg         mem_rsp_ready = 1'b0;
  wire [31:0] ring_status;
  wire [159:0] trace_fieldmem;
  wire        trace_fifo_high;
  wire        trace_row_dropped;

  me_fieldmem #(
    .V(V), .M(DUT_M), .INIT_CYCLES(INIT_CYCLES), .T_RCD(T_RCD),
    .REFRESH_REQUEST(REFRESH_REQUEST), .READ_LATENCY(DUT_READ_LATENCY)
  ) dut (
    .clk_sdram(clk), .rst_unit_n({7{rst_n}}), .rst_por_n(rst_por_n),
    .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm),
    .sd_dq_out(sd_dq_out), .sd_dq_oe(sd_dq_oe), .sd_dq_in(sd_dq_in),
    .capture_data(capture_data), .capture_empty(capture_empty), .capture_rd_en(capture_rd_en),
    .capture_level(capture_level),
    .video_in_reset(video_in_reset),
    .lw_en(lw_en), .lw_ram(lw_ram), .lw_addr(lw_addr), .lw_data(lw_data),
    .lines_written_gray(lines_written_gray), .lowest_needed_gray(lowest_needed_gray),
    .window_cmd_valid(window_cmd_valid), .window_cmd(window_cmd),
    .event_valid(event_valid), .event_word(event_word), .event_ready(event_ready),
    .vector_data(vector_data), .vector_empty(vector_empty), .vector_rd_en(vector_rd_en),
    .readout_wr_en(readout_wr_en), .readout_data(readout_data), .readout_full(readout_full),
    .usb_in_reset(usb_in_reset), .ring_freeze(ring_freeze),
    .mem_req_valid(mem_req_valid), .mem_req(mem_req), .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp(mem_rsp), .mem_rsp_ready(mem_rsp_ready), .ring_status(ring_status),
    .trace_fieldmem(trace_fieldmem), .trace_fifo_high(trace_fifo_high), .trace_row_dropped(trace_row_dropped)
  );

  sdram_model #(.READ_LATENCY(READ_LATENCY), .INIT_MIN(INIT_CYCLES), .CORRUPT_AT(CORRUPT_AT)) sdram (
    .clk(clk), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq_out(sd_dq_out), .dq_oe(sd_dq_oe), .dq_in(sd_dq_in)
  );

  task fail;
    input [8*96-1:0] text;
    begin
      errors = errors + 1;
      if (errors <= 30)
        $display("ERROR cycle %0d: %0s", cycle, text);
    end
  endtask

  // TRACE TAP
  // Group 9 holds the last command one cycle ahead of the pins, and the FIFO
  // flag follows the level by one cycle.
  reg [159:0] trace_before = 160'd0;
  reg [17:0]  pins_last = {14'd0, 4'b1111};
  reg [11:0]  level_before = 12'd0;
  reg [1:0]   tap_known = 2'b00;      // two cycles out of reset

  always @(posedge clk) begin
    if (!rst_n)
      pins_last = {14'd0, 4'b1111};
    else if (!sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} != 3'b111)
      pins_last = {sd_a, sd_ba, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
    if (rst_n && tap_known[1] && trace_before[31:14] !== pins_last)
      fail("group 9 last command differs from the pins");
    if (rst_n && tap_known[1] && trace_fifo_high !== (level_before >= 12'd1024))
      fail("trace_fifo_high differs from the capture FIFO level");
    trace_before <= trace_fieldmem;
    level_before <= capture_level;
    tap_known    <= rst_n ? {tap_known[0], 1'b1} : 2'b00;
  end

  // PIXEL CONTENT
  function [31:0] pixel_word;
    input integer field;
    input integer line;
    input integer word;
    begin
      pixel_word = {field[7:0], line[9:0], word[8:0], 5'b10101};
    end
  endfunction

  function integer clamp_line;
    input integer line;
    input integer height;
    begin
      clamp_line = (line < 0) ? 0 : (line > height - 1) ? height - 1 : line;
    end
  endfunction

  // CAPTURE FIFO MODEL
  reg [35:0] capture_queue [0:65535];
  integer    capture_head;
  integer    capture_tail;
  integer    capture_high;

  // show-ahead outputs, registered like the real FIFO
  always @(posedge clk) begin
    if (capture_rd_en) begin
      if (capture_head == capture_tail) fail("capture read while empty");
      capture_head = capture_head + 1;
    end
    capture_empty <= (capture_head == capture_tail);
    capture_data  <= capture_queue[capture_head[15:0]];
    capture_level <= capture_tail - capture_head;
    if (capture_tail - capture_head > capture_high)
      capture_high = capture_tail - capture_head;
    if (capture_tail - capture_head > CAPTURE_DEPTH)
      fail("capture FIFO would overflow");
  end

  task capture_push;
    input [35:0] word;
    begin
      capture_queue[capture_tail[15:0]] = word;
      capture_tail = capture_tail + 1;
    end
  endtask

  // Words of one field: gap is the clk_sdram cycles per pixel word, line_gap
  // the cycles of horizontal blanking, blank_lines the lines before line 0.
  integer capture_stop_line;   // video reset at this line, -1 for none
  integer capture_broken_line; // raster violation reported after this line, -1 for none

  task capture_field;
    input integer field;
    input integer parity;
    input integer generation;
    input integer after_reset;
    input integer height;
    input integer words;
    input integer gap;
    input integer line_gap;
    input integer blank_lines;
    input integer valid;
    integer line, word;
    begin : body
      capture_push({4'd1, 16'd0, after_reset[0], generation[3:0], parity[0], 10'd0});
      repeat (blank_lines * (words * gap + line_gap)) @(posedge clk);
      for (line = 0; line < height; line = line + 1) begin
        if (line == capture_stop_line)
          disable body;
        capture_push({4'd2, 22'd0, line[9:0]});
        for (word = 0; word < words; word = word + 1) begin
          capture_push({4'd0, pixel_word(field, line, word)});
          repeat (gap) @(posedge clk);
        end
        capture_push({4'd3, 22'd0, line[9:0]});
        if (line == capture_broken_line)
          capture_push({4'd4, 22'd0, line[9:0]});
        repeat (line_gap) @(posedge clk);
      end
      capture_push({4'd5, 31'd0, valid[0]});
    end
  endtask

  // EVENT COLLECTOR
  // Command-done events are counted apart, the others kept in order.
  reg [31:0] event_list [0:1023];
  integer    event_count;
  integer    done_count;
  integer    field_events;

  always @(posedge clk) begin
    event_ready <= ($random % 4 != 0);
    if (event_valid && event_ready) begin
      if (event_word[31:29] == 3'd4)
        done_count = done_count + 1;
      else begin
        event_list[event_count] = (fault == 2 && field_events == 1) ? event_word ^ 32'h0008_0000 : event_word;
        event_count  = event_count + 1;
        field_events = field_events + 1;
      end
    end
  end

  // VECTOR FIFO MODEL
  reg [33:0] vector_queue [0:65535];
  integer    vector_head;
  integer    vector_tail;

  always @(posedge clk) begin
    if (vector_rd_en) begin
      if (vector_head == vector_tail) fail("vector read while empty");
      vector_head = vector_head + 1;
    end
    vector_empty <= (vector_head == vector_tail);
    vector_data  <= vector_queue[vector_head[15:0]];
    if (vector_tail - vector_head > VECTOR_DEPTH)
      fail("vector FIFO would overflow");
  end

  task vector_push;
    input [33:0] word;
    begin
      vector_queue[vector_tail[15:0]] = word;
      vector_tail = vector_tail + 1;
    end
  endtask

  function [31:0] header_word;
    input integer seq;
    input integer parity;
    input integer row;
    begin
      header_word = {seq[7:0], parity[0], row[6:0], 4'd3, 4'b1000, 8'd0};
    end
  endfunction

  function [31:0] vector_word;
    input integer seq;
    input integer row;
    input integer block;
    begin
      vector_word = {1'b1, 1'b0, seq[7:0], row[6:0], block[7:0], 7'h5a};
    end
  endfunction

  // packets of one field: rows of blocks words plus the verdict
  task vector_field;
    input integer seq;
    input integer rows;
    input integer blocks;
    input integer gap;
    integer row, block;
    begin
      for (row = 0; row < rows; row = row + 1) begin
        vector_push({2'b01, header_word(seq, seq % 2, row)});
        for (block = 0; block < blocks; block = block + 1)
          vector_push({block == blocks - 1, 1'b0, vector_word(seq, row, block)});
        repeat (gap) @(posedge clk);
      end
      vector_push({2'b11, header_word(seq, seq % 2, 127)});
    end
  endtask

  // READOUT COLLECTOR
  reg     usb_in_reset_seen = 1'b0;
  integer usb_mark = 0;

  always @(posedge clk)
    if (usb_in_reset)
      usb_in_reset_seen <= 1'b1;

  reg [35:0] readout_list [0:65535];
  integer    readout_count;
  integer    readout_stall;   // percent of cycles with full set

  always @(posedge clk) begin
    if (readout_wr_en) begin
      if (readout_full) fail("readout write while full");
      if (usb_in_reset) fail("readout write while the bridge is in reset");
      readout_list[readout_count[15:0]] = ((fault == 6 && readout_count == 3) ||
                                           (fault == 13 && usb_in_reset_seen && readout_count == usb_mark + 1)) ?
                                          readout_data ^ 36'd4 : readout_data;
      readout_count = readout_count + 1;
    end
    readout_full <= (($random & 32'h7fffffff) % 100) < readout_stall;
  end

  // Expected stream of one packet; returns the next stream index.
  task expect_packet;
    inout integer position;
    input integer seq;
    input integer row;
    input integer blocks;
    input integer lost;
    integer words, k;
    reg [31:0] expected;
    begin
      words = (row == 127) ? 1 : blocks + 1;
      if (position >= readout_count) begin
        fail("vector stream ends early");
        $display("  missing seq %0d row %0d", seq, row);
      end else begin
        if (readout_list[position] !== {2'b01, 18'd0, words[15:0]}) begin
          fail("wrong length entry");
          $display("  seq %0d row %0d: got %h", seq, row, readout_list[position]);
        end
        for (k = 0; k < words; k = k + 1) begin
          expected = (k == 0) ? {header_word(seq, seq % 2, row) | lost[7:0]} : vector_word(seq, row, k - 1);
          if (readout_list[position + 1 + k] !== {4'b0000, expected}) begin
            fail("wrong vector packet word");
            $display("  seq %0d row %0d word %0d: got %h expected %h", seq, row, k,
                     readout_list[position + 1 + k], expected);
          end
        end
      end
      position = position + 1 + words;
    end
  endtask

  // LINE RAM SHADOW AND WINDOW CHECKS
  reg [31:0] line_ram [0:127][0:511];
  integer    window_field   [0:2];    // field held by each window slot, -1 for none
  integer    window_current [0:2];
  integer    window_height;
  integer    window_words;
  integer    write_line     [0:2];    // line being written in each slot
  integer    write_word     [0:2];
  integer    lowest_check   [0:2];    // highest lowest-needed value of this window
  integer    lowest_value   [0:2];
  integer    completed      [0:2];    // last whole line, or -100
  integer    field_of_ring  [0:7];
  reg [10:0] last_count     [0:2];
  integer    s;

  function integer gray_value;
    input [10:0] code;
    integer b;
    reg [10:0] value;
    begin
      for (b = 0; b < 11; b = b + 1)
        value[b] = ^(code >> b);
      gray_value = value;
    end
  endfunction

  function integer written;
    input integer slot;
    begin
      written = gray_value(lines_written_gray[11*slot +: 11]);
    end
  endfunction

  task set_lowest;
    input integer slot;
    input integer value;
    reg [10:0] code;
    begin
      code = value;
      lowest_needed_gray[11*slot +: 11] <= code ^ (code >> 1);
      lowest_value[slot] = value;
      if (value > lowest_check[slot])
        lowest_check[slot] = value;
    end
  endtask

  function integer modulo;
    input integer value;
    input integer divisor;
    begin
      modulo = value % divisor;
      if (modulo < 0)
        modulo = modulo + divisor;
    end
  endfunction

  // every line RAM write: order, RAM index, data and the lowest-needed rule
  integer slot_seen;
  reg [31:0] observed_data;

  always @(posedge clk) begin
    if (lw_en) begin
      observed_data = (fault == 3 && write_line[0] == 5) ? lw_data ^ 32'h100 : lw_data;
      slot_seen = lw_ram / M;
      if (slot_seen > 2 || window_field[slot_seen] < 0)
        fail("line RAM write to a slot not filled");
      else begin
        if (lw_ram !== slot_seen * M + modulo(write_line[slot_seen], M))
          fail("line RAM index is not slot*M + (L mod M)");
        if (lw_addr !== write_word[slot_seen])
          fail("line RAM words out of order");
        if (observed_data !== pixel_word(window_field[slot_seen],
                                         clamp_line(write_line[slot_seen], window_height),
                                         write_word[slot_seen])) begin
          fail("line RAM data differ from the field line");
          $display("  slot %0d line %0d word %0d: got %h", slot_seen, write_line[slot_seen],
                   write_word[slot_seen], lw_data);
        end
        if (!(write_line[slot_seen] + 16 < lowest_check[slot_seen] + M)) begin
          fail("line written over a line still needed");
          $display("  slot %0d line %0d lowest %0d", slot_seen, write_line[slot_seen], lowest_check[slot_seen]);
        end
        line_ram[lw_ram][lw_addr] = observed_data;
        if (write_word[slot_seen] == window_words - 1) begin
          write_word[slot_seen] = 0;
          completed[slot_seen]  = write_line[slot_seen];
          write_line[slot_seen] = write_line[slot_seen] + 1;
        end else
          write_word[slot_seen] = write_word[slot_seen] + 1;
      end
    end

    // lines written: one Gray step at a time, never ahead of the RAMs
    for (s = 0; s < 3; s = s + 1) begin
      if (lines_written_gray[11*s +: 11] !== last_count[s]) begin
        if (gray_value(lines_written_gray[11*s +: 11]) != 0 &&
            gray_value(lines_written_gray[11*s +: 11]) != gray_value(last_count[s]) + 1)
          fail("lines written moved by more than one line");
        if (fault == 4 && s == 1 && gray_value(lines_written_gray[11*s +: 11]) == 20)
          fail("lines written moved by more than one line");
      end
      last_count[s] = lines_written_gray[11*s +: 11];
      if (window_field[s] >= 0 && written(s) != 0 &&
          (completed[s] == -100 || written(s) > completed[s] + 17)) begin
        fail("lines written ahead of the line RAMs");
        $display("  slot %0d written %0d completed %0d", s, written(s), completed[s]);
      end
    end
  end

  // verify the lines a block row reads
  task check_window;
    input integer slot;
    input integer first;
    input integer last;
    integer line, word;
    reg [31:0] expected;
    begin
      for (line = first; line <= last; line = line + 1)
        for (word = 0; word < window_words; word = word + 1) begin
          expected = pixel_word(window_field[slot], clamp_line(line, window_height), word);
          if (line_ram[slot * M + modulo(line, M)][word] !== expected) begin
            fail("window line missing or overwritten");
            $display("  slot %0d line %0d word %0d: got %h expected %h", slot, line, word,
                     line_ram[slot * M + modulo(line, M)][word], expected);
            word = window_words;
            line = last;
          end
        end
    end
  endtask

  // EVENT HELPERS
  integer event_next;    // next event the core model looks at

  task wait_event;
    output [31:0] word;
    begin
      while (event_next >= event_count) @(posedge clk);
      word = event_list[event_next];
      event_next = event_next + 1;
    end
  endtask

  task expect_event;
    input [31:0] expected;
    input [31:0] mask;
    reg   [31:0] word;
    integer timeout;
    begin
      timeout = 0;
      while (event_next >= event_count && timeout < 200000) begin
        @(posedge clk);
        timeout = timeout + 1;
      end
      if (event_next >= event_count)
        fail("event missing");
      else begin
        word = event_list[event_next];
        event_next = event_next + 1;
        if ((word & mask) !== (expected & mask)) begin
          fail("wrong event");
          $display("  got %h expected %h mask %h", word, expected, mask);
        end
      end
    end
  endtask

  // Field start event: kind 1, parity, generation, the reset and freeze flags.
  function [31:0] start_event;
    input integer parity;
    input integer generation;
    input integer after_reset;
    input integer after_freeze;
    begin
      start_event = {3'd1, 3'd0, parity[0], generation[3:0], after_reset[0], after_freeze[0], 19'd0};
    end
  endfunction

  localparam [31:0] START_MASK = 32'he3f8_0000;   // slot checked separately

  // CORE MODEL
  // For every field start it sends a window command with the field as the
  // current slot and the two fields before it as references, then walks
  // the block rows, checking the window contents before and after each.
  integer core_fields;         // fields to estimate
  integer core_row_cycles;
  integer core_done;
  integer core_ref_wait;       // largest wait for references once the current lines were in
  integer core_abort;
  integer field_number;        // captured fields seen by the core model
  integer core_short_field;    // field left after its first row, as a broken one

  task send_window;
    input integer current_ring;
    input integer ref1_ring;
    input integer ref2_ring;
    input integer height;
    input integer width;
    integer ready_cycle, start_cycle, k, done_before;
    begin
      done_before = done_count;
      for (k = 0; k < 3; k = k + 1)
        set_lowest(k, (k == 0) ? 16 : 15 - V);
      repeat (8) @(posedge clk);
      window_cmd = 64'd0;
      window_cmd[2:0]   = current_ring;
      window_cmd[3]     = 1'b1;
      window_cmd[4]     = 1'b1;
      window_cmd[10:8]  = (ref1_ring < 0) ? 0 : ref1_ring;
      window_cmd[12]    = ref1_ring >= 0;
      window_cmd[18:16] = (ref2_ring < 0) ? 0 : ref2_ring;
      window_cmd[20]    = ref2_ring >= 0;
      window_cmd[33:24] = height;
      window_cmd[44:34] = width;
      window_cmd_valid <= 1'b1;
      @(posedge clk);
      window_cmd_valid <= 1'b0;
      start_cycle = cycle;

      // counters reach zero, stay there, and the done event follows 16 cycles later
      ready_cycle = -1;
      while (done_count == done_before && cycle - start_cycle <= 100000 && !core_abort) begin
        @(posedge clk);
        if (lines_written_gray != 33'd0)
          ready_cycle = -1;
        else if (ready_cycle < 0)
          ready_cycle = cycle;
      end
      if (done_count == done_before && !core_abort)
        fail("window command never done");
      if (done_count > done_before + 1)
        fail("more than one command-done event");
      if (!core_abort && (ready_cycle < 0 || cycle - ready_cycle < 16))
        fail("command done before the counters were held at zero for 16 cycles");

      // switch the checker to the new window
      window_height = height;
      window_words  = width / 4;
      window_field[0] = field_of_ring[current_ring];
      window_field[1] = (ref1_ring < 0) ? -1 : field_of_ring[ref1_ring];
      window_field[2] = (ref2_ring < 0) ? -1 : field_of_ring[ref2_ring];
      for (k = 0; k < 3; k = k + 1) begin
        write_line[k]   = -V - 1;
        write_word[k]   = 0;
        completed[k]    = -100;
        lowest_check[k] = lowest_value[k];
      end
    end
  endtask

  task core_rows;
    input integer height;
    integer rows, k, slot, ready_cycle, t;
    begin
      rows = (height + 7) / 8;
      if (field_number - 1 == core_short_field)
        rows = 1;
      for (k = 0; k < rows; k = k + 1) begin
        // A core that releases reference lines a row late must show as a refill wait.
        set_lowest(0, 8 * k + 16);
        if (fault != 12 || k == 0) begin
          set_lowest(1, 8 * k + 15 - V);
          set_lowest(2, 8 * k + 15 - V);
        end

        // the current lines first, then the references
        t = 0;
        while (written(0) < 8 * k + 24 && t < 2000000 && !core_abort) begin
          @(posedge clk);
          t = t + 1;
        end
        ready_cycle = cycle;
        if (fault == 12 && k > 0) begin
          set_lowest(1, 8 * k + 7 - V);
          set_lowest(2, 8 * k + 7 - V);
        end
        t = 0;
        while (((window_field[1] >= 0 && written(1) < 8 * k + 25 + V) ||
                (window_field[2] >= 0 && written(2) < 8 * k + 25 + V)) && t < 2000000 && !core_abort) begin
          @(posedge clk);
          t = t + 1;
        end
        if (core_abort)
          k = rows;
        else if (t >= 2000000)
          fail("window never ready");
        if (k > 0 && cycle - ready_cycle > core_ref_wait)
          core_ref_wait = cycle - ready_cycle;

        // two synchronizer cycles on the core side
        if (!core_abort)
          repeat (3) @(posedge clk);
        if (!core_abort) begin
        check_window(0, 8 * k, 8 * k + 7);
        for (slot = 1; slot < 3; slot = slot + 1)
          if (window_field[slot] >= 0)
            check_window(slot, 8 * k - V - 1, 8 * k + 8 + V);
        repeat (core_row_cycles) @(posedge clk);
        if (!core_abort) begin
          check_window(0, 8 * k, 8 * k + 7);
          for (slot = 1; slot < 3; slot = slot + 1)
            if (window_field[slot] >= 0)
              check_window(slot, 8 * k - V - 1, 8 * k + 8 + V);
        end
        end
      end
    end
  endtask

  integer ring_of_field [0:63];
  integer core_height;
  integer core_width;

  task core_model;
    integer field, k;
    integer rings [0:2];
    reg [31:0] word;
    begin
      rings[0] = -1;
      rings[1] = -1;
      rings[2] = -1;
      field = 0;
      while (field < core_fields) begin
        wait_event(word);
        if (word[31:29] == 3'd1) begin
          field_of_ring[word[28:26]] = field_number;
          ring_of_field[field_number] = word[28:26];
          field_number = field_number + 1;
          rings[2] = rings[1];
          rings[1] = rings[0];
          rings[0] = word[28:26];
          send_window(rings[0], rings[1], rings[2], core_height, core_width);
          core_rows(core_height);
          if (field_number - 1 == core_short_field && !core_abort) begin
            // a second command while the refill is busy with the first
            set_lowest(0, 16 + 8);
            repeat (2) @(posedge clk);
            send_window(rings[0], rings[1], rings[2], core_height, core_width);
            core_short_field = -1;
            core_rows(core_height);
          end
          if (core_abort) begin
            // an SDRAM reset cleared every stored field
            rings[0] = -1;
            rings[1] = -1;
            rings[2] = -1;
            for (k = 0; k < 3; k = k + 1)
              window_field[k] = -1;
            core_abort = 0;
          end else
            field = field + 1;
        end
      end
      core_done = 1;
    end
  endtask

  // HOST ACCESS
  task host_access;
    input         write;
    input  [22:0] address;
    input  [31:0] data;
    output [31:0] result;
    integer t;
    begin
      mem_req       <= {5'd0, write, address, data};
      mem_req_valid <= 1'b1;
      @(posedge clk);
      mem_req_valid <= 1'b0;
      t = 0;
      while (!mem_rsp_valid && t < 100000) begin
        @(posedge clk);
        t = t + 1;
      end
      if (!mem_rsp_valid)
        fail("no memory response");
      result = mem_rsp[31:0];
      mem_rsp_ready <= 1'b1;
      @(posedge clk);
      mem_rsp_ready <= 1'b0;
    end
  endtask

  function [22:0] field_address;
    input integer ring;
    input integer line;
    input integer word;
    reg [1:0]  bank;
    reg [11:0] row;
    begin
      bank = line % 4;
      row  = 135 * ring + line / 4;
      field_address = {bank, row, word[8:0]};
    end
  endfunction

  // check a stored field against its pixels through the model memory
  task check_field_memory;
    input integer field;
    input integer ring;
    input integer height;
    input integer words;
    integer line, word;
    reg [22:0] address;
    begin
      for (line = 0; line < height; line = line + 1)
        for (word = 0; word < words; word = word + 1) begin
          address = field_address(ring, line, word);
          if (sdram.mem[{address[22:21], address[19:9], address[8:0]}] !== pixel_word(field, line, word)) begin
            fail("field line wrong in SDRAM");
            $display("  field %0d ring %0d line %0d word %0d: got %h", field, ring, line, word,
                     sdram.mem[{address[22:21], address[19:9], address[8:0]}]);
            word = words;
            line = height;
          end
        end
    end
  endtask

  // PORTS IN RESET
  // Checked from the second edge of a reset, because simulators order the
  // reset assertion against the first edge differently.
  reg reset_held = 1'b0;

  always @(posedge clk)
    reset_held <= !rst_n;

  always @(posedge clk)
    if (!rst_n && reset_held) begin
      if (capture_rd_en || (fault == 7))  fail("capture FIFO read during reset");
      if (vector_rd_en)                   fail("vector FIFO read during reset");
      if (readout_wr_en)                  fail("readout FIFO write during reset");
      if (event_valid)                    fail("event offered during reset");
      if (mem_rsp_valid)                  fail("memory response during reset");
      if (lw_en)                          fail("line RAM write during reset");
      if (!sd_cs_n)                       fail("SDRAM command during reset");
    end

  // SDRAM reset: the crossing cells empty every FIFO
  task sdram_reset;
    input integer cycles;
    begin
      rst_n <= 1'b0;
      capture_head = capture_tail;
      vector_head  = vector_tail;
      repeat (cycles) @(posedge clk);
      rst_n <= 1'b1;
    end
  endtask

  `include "tb_ordering.vh"
  `include "tb_ring_status.vh"
  `include "tb_tests.vh"
  `include "tb_reset_edges.vh"

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    capture_head = 0;
    capture_tail = 0;
    capture_high = 0;
    capture_stop_line = -1;
    vector_head = 0;
    vector_tail = 0;
    event_count = 0;
    event_next = 0;
    done_count = 0;
    field_events = 0;
    readout_count = 0;
    readout_stall = 0;
    core_done = 0;
    core_abort = 0;
    field_number = 0;
    core_short_field = -1;
    capture_broken_line = -1;
    core_ref_wait = 0;
    core_row_cycles = 100;
    for (s = 0; s < 3; s = s + 1) begin
      window_field[s] = -1;
      write_line[s] = 0;
      write_word[s] = 0;
      completed[s] = -100;
      lowest_check[s] = 0;
      lowest_value[s] = 0;
      last_count[s] = 11'd0;
    end
    #1 rst_n = 1'b0;
    rst_por_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "capture";
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;

    repeat (3) @(posedge clk);
    rst_por_n <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;

    run_test;

    repeat (200) @(posedge clk);
    if (sdram.errors != 0)
      errors = errors + sdram.errors;
    if (ring_status[31:16] != 0)
      fail("late refresh counted");
    $display("capture FIFO high water %0d words, refreshes %0d, cycles %0d", capture_high, sdram.refreshes, cycle);
    if (errors == 0)
      $display("PASS %0s", test_name);
    else
      $display("FAIL %0s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #400_000_000;
    $display("FAIL %0s (time-out)", test_name);
    $finish;
  end

endmodule
