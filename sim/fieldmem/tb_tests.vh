  // TEST SCENARIOS

  localparam [31:0] END_MASK    = 32'he00c_0000;
  localparam [31:0] BROKEN_MASK = 32'he000_03ff;

  function [31:0] end_event;
    input integer valid;
    input integer committed;
    begin
      end_event = {3'd3, 9'd0, valid[0], committed[0], 18'd0};
    end
  endfunction

  function [31:0] broken_event;
    input integer line;
    begin
      broken_event = {3'd2, 19'd0, line[9:0]};
    end
  endfunction

  // field start event with its ring slot noted for the field

  task expect_start;
    input integer field;
    input integer parity;
    input integer generation;
    input integer after_reset;
    input integer after_freeze;
    integer timeout;
    begin
      timeout = 0;
      while (event_next >= event_count && timeout < 2_000_000) begin
        @(posedge clk);
        timeout = timeout + 1;
      end
      ring_of_field[field] = event_list[event_next][28:26];
      expect_event(start_event(parity, generation, after_reset, after_freeze), START_MASK);
    end
  endtask

  task wait_cycles_until_idle;
    input integer cycles;
    begin
      repeat (cycles) @(posedge clk);
    end
  endtask

  // CAPTURE
  // Four small fields: events in order, ring slots, SDRAM contents.
  task test_capture;
    integer f, g;
    begin
      fork
        if (fault == 11)
          capture_field(0, 0, 3, 1, 20, 480, 0, 0, 0, 1);
        else
          for (f = 0; f < 4; f = f + 1)
            capture_field(f, f % 2, 3, f == 0, 20, 16, 2, 20, 1, 1);
        for (g = 0; g < ((fault == 11) ? 1 : 4); g = g + 1) begin
          expect_start(g, g % 2, 3, g == 0, 0);
          expect_event(end_event(1, 1), END_MASK);
        end
      join
      if (fault != 11) begin
        for (f = 1; f < 4; f = f + 1)
          if (ring_of_field[f] == ring_of_field[f-1] || (f > 1 && ring_of_field[f] == ring_of_field[f-2]))
            fail("ring slot reused for one of the last two fields");
        for (f = 0; f < 4; f = f + 1)
          check_field_memory(f, ring_of_field[f], 20, 16);
      end
    end
  endtask

  // WINDOW
  // Capture and the core model side by side, including the edge copies of
  // a height that is not a multiple of 8.
  task test_window;
    integer f;
    begin
      core_height = 21;
      core_width  = 64;
      core_fields = 5;
      core_row_cycles = 300;
      core_short_field = 2;
      fork
        for (f = 0; f < 5; f = f + 1)
          capture_field(f, f % 2, 2, 0, 21, 16, 3, 40, 2, 1);
        core_model;
      join
      for (f = 0; f < 5; f = f + 1)
        check_field_memory(f, ring_of_field[f], 21, 16);
    end
  endtask

  // VECTOR RING
  // Whole packets before a bridge reset, then from some later packet on to
  // the end of the expected list, each with its length entry.
  task check_resumed;
    input integer start;
    input integer mark;
    input integer first_seq;
    input integer fields;
    input integer rows;
    input integer blocks;
    integer position, index, total, seq, row, words, count;
    begin
      total = fields * (rows + 1);
      position = start;
      index = 0;
      // packets sent whole before the reset
      while (index < total && position + 1 + ((index % (rows + 1) == rows) ? 1 : blocks + 1) <= mark) begin
        seq = first_seq + index / (rows + 1);
        row = (index % (rows + 1) == rows) ? 127 : index % (rows + 1);
        expect_packet(position, seq, row, blocks, 0);
        index = index + 1;
      end
      // after the reset: the next length entry starts the resumed stream
      position = mark;
      if (position >= readout_count || readout_list[position][35:34] != 2'b01)
        fail("stream after the bridge reset does not start with a length entry");
      else begin
        count = 0;
        while (index < total && count == 0) begin
          seq = first_seq + index / (rows + 1);
          row = (index % (rows + 1) == rows) ? 127 : index % (rows + 1);
          if (readout_list[position + 1][31:0] == (header_word(seq, seq % 2, row)))
            count = 1;
          else
            index = index + 1;
        end
        if (count == 0)
          fail("resumed stream matches no expected packet");
        else
          $display("bridge reset: stream resumed at packet %0d of %0d", index, total);
        while (index < total) begin
          seq = first_seq + index / (rows + 1);
          row = (index % (rows + 1) == rows) ? 127 : index % (rows + 1);
          expect_packet(position, seq, row, blocks, 0);
          index = index + 1;
        end
        if (position != readout_count)
          fail("extra words after the resumed stream");
      end
    end
  endtask

  task test_vector;
    integer position, f, row, p;
    reg [22:0] address;
    reg [11:0] ring_row;
    begin
      // leading words of a packet cut before the reset are dropped
      vector_push({2'b00, 32'h1111_1111});
      vector_push({2'b10, 32'h2222_2222});
      position = 0;

      // round trip with readout stalls
      readout_stall = 30;
      for (f = 0; f < 3; f = f + 1)
        vector_field(f, 3, 8, 10);
      repeat (20000) @(posedge clk);
      for (f = 0; f < 3; f = f + 1) begin
        for (row = 0; row < 3; row = row + 1)
          expect_packet(position, f, row, 8, 0);
        expect_packet(position, f, 127, 8, 0);
      end

      // ring map of field 0, which opened slot 1
      for (p = 0; p < 4; p = p + 1) begin
        ring_row = 1098 + p / 4;
        address = {p[1:0], ring_row, 9'd0};
        if (sdram.mem[{address[22:21], address[19:9], address[8:0]}] !== header_word(0, 0, p == 3 ? 127 : p))
          fail("packet header not in its ring row");
        address = {p[1:0], ring_row, 9'd511};
        if (sdram.mem[{address[22:21], address[19:9], address[8:0]}] !== (p == 3 ? 1 : 9))
          fail("packet word count not in column 511");
      end

      // host stops reading: eight fields fit, the next two are lost
      readout_stall = 100;
      repeat (10) @(posedge clk);
      for (f = 3; f < 13; f = f + 1)
        vector_field(f, 3, 8, 10);
      repeat (30000) @(posedge clk);
      if (ring_status[7:0] != 8)
        fail("RING_STATUS does not count eight lost packets");
      readout_stall = 20;
      repeat (40000) @(posedge clk);
      vector_field(13, 3, 8, 10);
      repeat (20000) @(posedge clk);
      for (f = 3; f < 11; f = f + 1) begin
        for (row = 0; row < 3; row = row + 1)
          expect_packet(position, f, row, 8, 0);
        expect_packet(position, f, 127, 8, 0);
      end
      expect_packet(position, 13, 0, 8, 8);
      for (row = 1; row < 3; row = row + 1)
        expect_packet(position, 13, row, 8, 0);
      expect_packet(position, 13, 127, 8, 0);

      // a bridge reset in mid-packet: the stream resumes with whole packets
      readout_stall = 30;
      for (f = 20; f < 24; f = f + 1)
        vector_field(f, 3, 8, 10);
      while (readout_count < position + 5 * 10 + 3) @(posedge clk);
      usb_in_reset <= 1'b1;
      repeat (40) @(posedge clk);
      usb_mark = readout_count;
      usb_in_reset <= 1'b0;
      repeat (20000) @(posedge clk);
      check_resumed(position, usb_mark, 20, 4, 3, 8);
      position = readout_count;

      // a packet cut by a core reset is dropped and counted
      vector_push({2'b01, header_word(14, 0, 0)});
      vector_push({2'b00, vector_word(14, 0, 0)});
      vector_push({2'b00, vector_word(14, 0, 1)});
      repeat (100) @(posedge clk);
      vector_field(0, 3, 8, 10);
      repeat (20000) @(posedge clk);
      expect_packet(position, 0, 0, 8, 1);
      for (row = 1; row < 3; row = row + 1)
        expect_packet(position, 0, row, 8, 0);
      expect_packet(position, 0, 127, 8, 0);
      if (position != readout_count)
        fail("extra words in the vector stream");
    end
  endtask

  // HOST ACCESS
  task test_host;
    reg [31:0] result;
    integer k;
    begin
      // a request in the first cycle after reset waits for initialization
      host_access(1'b1, {2'd2, 12'd1500, 9'd17}, 32'hcafe_0001, result);
      for (k = 0; k < 8; k = k + 1)
        host_access(1'b1, {k[1:0], 12'd1300 + k, 9'd500 - k}, 32'h5a00_0000 + k, result);
      for (k = 0; k < 8; k = k + 1) begin
        host_access(1'b0, {k[1:0], 12'd1300 + k, 9'd500 - k}, 32'd0, result);
        if (result !== 32'h5a00_0000 + k)
          fail("host read differs from host write");
      end
      host_access(1'b0, {2'd2, 12'd1500, 9'd17}, 32'd0, result);
      if (result !== 32'hcafe_0001)
        fail("first host write lost");

      // a pixel written by capture
      fork
        capture_field(0, 0, 1, 1, 8, 16, 2, 20, 0, 1);
        begin
          expect_start(0, 0, 1, 1, 0);
          expect_event(end_event(1, 1), END_MASK);
        end
      join
      host_access(1'b0, field_address(ring_of_field[0], 6, 9), 32'd0, result);
      if (result !== pixel_word(0, 6, 9))
        fail("host read of a captured pixel");
    end
  endtask

  // VIDEO RESET AND FREEZE
  task test_video;
    begin
      fork
        begin
          capture_field(0, 0, 5, 1, 16, 16, 2, 20, 1, 1);
          capture_stop_line = 5;
          capture_field(1, 1, 5, 0, 16, 16, 2, 20, 1, 1);
          capture_stop_line = -1;
          repeat (3000) @(posedge clk);
          video_in_reset <= 1'b1;
          capture_head = capture_tail;
          repeat (40) @(posedge clk);
          video_in_reset <= 1'b0;
          capture_broken_line = 3;
          capture_field(2, 0, 6, 1, 16, 16, 2, 20, 1, 0);
          capture_broken_line = -1;
          repeat (3000) @(posedge clk);
          ring_freeze <= 1'b1;
          repeat (10) @(posedge clk);
          capture_field(3, 1, 6, 0, 16, 16, 2, 20, 1, 1);
          repeat (3000) @(posedge clk);
          ring_freeze <= 1'b0;
          capture_field(4, 0, 6, 0, 16, 16, 2, 20, 1, 1);
        end
        begin
          expect_start(0, 0, 5, 1, 0);
          expect_event(end_event(1, 1), END_MASK);
          expect_start(1, 1, 5, 0, 0);
          expect_event(broken_event(5), BROKEN_MASK);
          expect_event(end_event(0, 0), END_MASK);
          expect_start(2, 0, 6, 1, 0);
          expect_event(broken_event(3), BROKEN_MASK);
          expect_event(end_event(0, 1), END_MASK);
          expect_start(4, 0, 6, 1, 1);
          expect_event(end_event(1, 1), END_MASK);
        end
      join
      repeat (1000) @(posedge clk);
      if (event_next != event_count)
        fail("events for a field captured while frozen");
      check_field_memory(0, ring_of_field[0], 16, 16);
      check_field_memory(2, ring_of_field[2], 16, 16);
      check_field_memory(4, ring_of_field[4], 16, 16);
    end
  endtask

  // SDRAM RESET IN MID-TRAFFIC
  // Capture, refill, vector packets and a host access are under way when
  // rst_sdram is asserted in the middle of field 2.
  integer reset_mark;
  integer event_mark;

  task test_reset;
    integer f, g, h, position, row;
    reg [31:0] result;
    begin
      core_height = 24;
      core_width  = 64;
      core_fields = 4;
      core_row_cycles = 300;
      readout_stall = 10;
      fork
        begin
          for (f = 0; f < 3; f = f + 1)
            capture_field(f, f % 2, 4, f == 0, 24, 16, 3, 40, 2, 1);
          for (f = 3; f < 7; f = f + 1)
            capture_field(f, f % 2, 4, 0, 24, 16, 3, 40, 2, 1);
        end
        core_model;
        begin
          for (g = 0; g < 6; g = g + 1)
            vector_field(g, 3, 8, 100);
        end
        begin
          // reset in mid-line of field 2, with a packet half written
          while (capture_tail < 2 * 434 + 1 + 10 * 18 + 8) @(posedge clk);
          vector_push({2'b01, header_word(9, 1, 0)});
          vector_push({2'b00, vector_word(9, 0, 0)});
          vector_push({2'b00, vector_word(9, 0, 1)});
          repeat (10) @(posedge clk);
          core_abort = 1;
          sdram_reset(24);
          event_next = event_count;
          event_mark = event_count;
          field_number = 3;   // field 2 was cut, its start event may be skipped
          reset_mark = readout_count;

          // first cycle out of reset: the rest of that packet and a host request
          for (h = 2; h < 8; h = h + 1)
            vector_push({h == 7, 1'b0, vector_word(9, 0, h)});
          host_access(1'b1, {2'd1, 12'd1400, 9'd3}, 32'h0bad_cafe, result);
          host_access(1'b0, {2'd1, 12'd1400, 9'd3}, 32'd0, result);
          if (result !== 32'h0bad_cafe)
            fail("host access after reset");
          for (h = 10; h < 13; h = h + 1)
            vector_field(h, 3, 8, 300);
        end
      join
      repeat (20000) @(posedge clk);

      // after the reset: the first field is marked, the stream restarts with whole packets
      if (event_mark >= event_count || event_list[event_mark][31:29] != 3'd1 || !event_list[event_mark][20])
        fail("first field after the SDRAM reset not marked");
      position = reset_mark;
      for (f = 10; f < 13; f = f + 1) begin
        for (row = 0; row < 3; row = row + 1)
          expect_packet(position, f, row, 8, 0);
        expect_packet(position, f, 127, 8, 0);
      end
      if (position != readout_count)
        fail("extra words in the vector stream");
    end
  endtask

  // REAL-TIME TRAFFIC
  // Full-width lines at the video word rate, 1080i-size vector packets,
  // readout stalls and host reads, with the core model pacing its rows.
  task test_traffic;
    integer f, g, position, row;
    reg [31:0] result;
    begin
      core_height = 32;
      core_width  = 1920;
      core_fields = 3;
      core_row_cycles = 20000;
      readout_stall = 50;
      fork
        for (f = 0; f < 3; f = f + 1)
          capture_field(f, f % 2, 7, f == 0, 32, 480, 7, 590, 8, 1);
        core_model;
        for (g = 0; g < 3; g = g + 1)
          vector_field(g, 4, 240, 20000);
        while (!core_done) begin
          repeat (5000) @(posedge clk);
          host_access(1'b0, {2'd3, 12'd2000, 9'd0}, 32'd0, result);
        end
      join
      repeat (20000) @(posedge clk);
      position = 0;
      for (f = 0; f < 3; f = f + 1) begin
        for (row = 0; row < 4; row = row + 1)
          expect_packet(position, f, row, 240, 0);
        expect_packet(position, f, 127, 240, 0);
      end
      if (position != readout_count)
        fail("extra words in the vector stream");
      $display("largest wait for reference lines after the current lines: %0d cycles", core_ref_wait);
      if (core_ref_wait > 600)
        fail("refill behind the core");
    end
  endtask

  task run_test;
    begin
      if (test_name == "capture")      test_capture;
      else if (test_name == "window")  test_window;
      else if (test_name == "vector")  test_vector;
      else if (test_name == "host")    test_host;
      else if (test_name == "video")   test_video;
      else if (test_name == "reset")   test_reset;
      else if (test_name == "traffic") test_traffic;
      else if (test_name == "reuse")   test_reuse;
      else if (test_name == "follow")  test_follow;
      else if (test_name == "publish") test_publish;
      else if (test_name == "guard")   test_guard;
      else if (test_name == "status")  test_status;
      else run_reset_edges;
    end
  endtask
