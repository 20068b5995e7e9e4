  // RESET EDGES
  // Each port is offered an access in the last cycle before its reset, in
  // every cycle of it and in the first cycle after it. The port checks run
  // on every edge from the first edge of a reset, unlike the checks above.
  // The tests look at the ports on the falling edge and move a reset 1 ns
  // after a rising edge, so that Icarus and Verilator order them alike.

  reg        edges_watch = 1'b0;
  integer    edges_dones = 0;
  integer    edges_done_tag = -1;
  integer    edges_line_writes = 0;
  integer    edges_sdram_writes = 0;
  integer    edges_responses = 0;
  integer    edges_left = 0;          // words still due in the readout packet
  integer    edges_round;
  integer    edges_dones_mark;
  integer    edges_source;            // field the refill copies

  // The port checks keep their own messages, so that the first of them is
  // shown even after other errors, and the test stops once errors pile up.
  integer edges_errors = 0;

  task edges_error;
    input [8*64-1:0] text;
    begin
      errors = errors + 1;
      edges_errors = edges_errors + 1;
      if (edges_errors <= 10)
        $display("ERROR cycle %0d: %0s", cycle, text);
    end
  endtask

  // the same for the checks of the test threads
  task edges_report;
    input [8*80-1:0] text;
    begin
      errors = errors + 1;
      edges_errors = edges_errors + 1;
      if (edges_errors <= 10)
        $display("ERROR cycle %0d: %0s", cycle, text);
    end
  endtask

  always @(posedge clk)
    if (edges_watch) begin
      if (video_in_reset && capture_rd_en) edges_error("capture word taken while video_in_reset is asserted");
      if (usb_in_reset && readout_wr_en)   edges_error("readout word written while usb_in_reset is asserted");
      if (!rst_n) begin
        if (capture_rd_en) edges_error("capture word taken in an SDRAM reset");
        if (vector_rd_en)  edges_error("vector word taken in an SDRAM reset");
        if (readout_wr_en) edges_error("readout word written in an SDRAM reset");
        if (event_valid)   edges_error("event offered in an SDRAM reset");
        if (mem_rsp_valid) edges_error("memory response offered in an SDRAM reset");
        if (lw_en)         edges_error("line RAM written in an SDRAM reset");
        if (!sd_cs_n)      edges_error("SDRAM command in an SDRAM reset");
      end
      if (errors >= 30) begin
        $display("FAIL %0s (stopped after %0d errors)", test_name, errors);
        $finish;
      end

      if (event_valid && event_ready && event_word[31:29] == 3'd4) begin
        edges_dones    = edges_dones + 1;
        edges_done_tag = event_word[26];
      end
      if (lw_en)
        edges_line_writes = edges_line_writes + 1;
      if (!sd_cs_n && sd_ras_n && !sd_cas_n && !sd_we_n)
        edges_sdram_writes = edges_sdram_writes + 1;
      if (mem_rsp_valid && mem_rsp_ready)
        edges_responses = edges_responses + 1;
      if (readout_wr_en && !readout_full)
        edges_left <= (readout_data[35:34] == 2'b01) ? readout_data[15:0] : edges_left - 1;
    end

  // CAPTURE WORDS
  function [35:0] start_word;
    input integer parity;
    input integer generation;
    input integer after_reset;
    begin
      start_word = {4'd1, 16'd0, after_reset[0], generation[3:0], parity[0], 10'd0};
    end
  endfunction

  // lines first to first + count - 1, one word every gap cycles
  task edges_lines;
    input integer field;
    input integer first;
    input integer count;
    input integer words;
    input integer gap;
    integer line, word;
    begin
      for (line = first; line < first + count; line = line + 1) begin
        capture_push({4'd2, 22'd0, line[9:0]});
        for (word = 0; word < words; word = word + 1) begin
          capture_push({4'd0, pixel_word(field, line, word)});
          repeat (gap) @(posedge clk);
        end
        capture_push({4'd3, 22'd0, line[9:0]});
        repeat (20) @(posedge clk);
      end
    end
  endtask

  // The next field event, skipping none, with a time-out.
  task edges_event;
    output [31:0] word;
    integer t;
    begin
      t = 0;
      while (event_next >= event_count && t < 200000) begin
        @(posedge clk);
        t = t + 1;
      end
      if (event_next >= event_count) begin
        fail("field event missing");
        word = 32'd0;
      end else begin
        word = event_list[event_next];
        event_next = event_next + 1;
      end
    end
  endtask

  // Returns 1 ns after the edge that ends a cycle in which a capture word
  // of the given kind (or any kind for -1) was offered.
  task edges_capture_offered;
    input integer kind;
    integer t;
    begin
      t = 0;
      @(negedge clk);
      while ((capture_empty || (kind >= 0 && capture_data[35:32] != kind)) && t < 1000) begin
        @(negedge clk);
        t = t + 1;
      end
      if (t >= 1000)
        fail("bench: no capture word offered");
      @(posedge clk);
      #1;
    end
  endtask

  // VIDEO RESET
  // Round one cuts line 3 of field 1 with a pixel word offered, and the
  // next field start is offered through the reset and in its first cycle
  // after. Round two cuts field 3 with the end of line 3 offered in the
  // last cycle, so that line either counts or not, but its broken line
  // must match what was committed.
  task test_edges_video;
    reg [31:0] word;
    integer cut_line;
    begin
      edges_watch = 1'b1;
      fork
        begin
          capture_push(start_word(0, 2, 1));
          repeat (300) @(posedge clk);
          edges_lines(0, 0, 8, 16, 2);
          capture_push({4'd5, 32'd1});
          repeat (300) @(posedge clk);

          // round one
          capture_push(start_word(1, 2, 0));
          repeat (300) @(posedge clk);
          edges_lines(1, 0, 3, 16, 2);
          repeat (400) @(posedge clk);
          capture_push({4'd2, 22'd0, 10'd3});
          for (cut_line = 0; cut_line < 12; cut_line = cut_line + 1)
            capture_push({4'd0, pixel_word(1, 3, cut_line)});
          repeat (4) @(posedge clk);
          edges_capture_offered(-1);
          video_in_reset = 1'b1;
          repeat (3) @(posedge clk);
          #1 capture_head = capture_tail;
          repeat (12) @(posedge clk);
          #1 capture_push(start_word(0, 3, 1));
          repeat (8) @(posedge clk);
          #1 video_in_reset = 1'b0;
          repeat (300) @(posedge clk);
          edges_lines(2, 0, 8, 16, 2);
          capture_push({4'd5, 32'd1});
          repeat (300) @(posedge clk);

          // round two
          capture_push(start_word(1, 3, 0));
          repeat (300) @(posedge clk);
          edges_lines(3, 0, 3, 16, 2);
          repeat (400) @(posedge clk);
          capture_push({4'd2, 22'd0, 10'd3});
          for (cut_line = 0; cut_line < 16; cut_line = cut_line + 1)
            capture_push({4'd0, pixel_word(3, 3, cut_line)});
          capture_push({4'd3, 22'd0, 10'd3});
          edges_capture_offered(3);
          video_in_reset = 1'b1;
          repeat (3) @(posedge clk);
          #1 capture_head = capture_tail;
          repeat (20) @(posedge clk);
          #1 video_in_reset = 1'b0;
          repeat (600) @(posedge clk);
          capture_push(start_word(0, 3, 1));
          repeat (300) @(posedge clk);
          edges_lines(4, 0, 8, 16, 2);
          capture_push({4'd5, 32'd1});
        end
        begin
          expect_start(0, 0, 2, 1, 0);
          expect_event(end_event(1, 1), END_MASK);
          expect_start(1, 1, 2, 0, 0);
          expect_event(broken_event(3), BROKEN_MASK);
          expect_event(end_event(0, 0), END_MASK);
          expect_start(2, 0, 3, 1, 0);
          expect_event(end_event(1, 1), END_MASK);
          expect_start(3, 1, 3, 0, 0);
          edges_event(word);
          if (word[31:29] != 3'd2 || (word[9:0] != 10'd3 && word[9:0] != 10'd4)) begin
            fail("field cut after a line end not broken at line 3 or 4");
            $display("  got %h", word);
          end
          cut_line = word[9:0];
          expect_event(end_event(0, 0), END_MASK);
          expect_start(4, 0, 3, 1, 0);
          expect_event(end_event(1, 1), END_MASK);
        end
      join
      repeat (1000) @(posedge clk);
      if (event_next != event_count)
        fail("extra field events");
      check_field_memory(0, ring_of_field[0], 8, 16);
      check_field_memory(1, ring_of_field[1], 3, 16);
      check_field_memory(2, ring_of_field[2], 8, 16);
      check_field_memory(3, ring_of_field[3], cut_line, 16);
      check_field_memory(4, ring_of_field[4], 8, 16);
      $display("field cut after a line end broken at line %0d", cut_line);
    end
  endtask

  // BRIDGE RESET
  // Three resets of the readout port. Kind 0 follows a word inside a packet
  // and kind 1 a length entry, both written in the last cycle before the
  // reset. Kind 2 holds the readout full inside a packet and gives space in
  // the first cycle of the reset. Space is offered in every cycle of the
  // reset and in the first after it. The packet being sent is dropped, and
  // the stream goes on with the next packet, whole.
  integer edges_mark [0:2];

  task edges_usb_reset;
    input integer kind;
    integer t;
    begin
      t = 0;
      @(negedge clk);
      while (!(readout_wr_en && !readout_full &&
               ((kind == 1) ? (readout_data[35:34] == 2'b01 && readout_data[15:0] > 1)
                            : (readout_data[35:34] == 2'b00 && edges_left >= 3))) && t < 100000) begin
        @(negedge clk);
        t = t + 1;
      end
      if (t >= 100000)
        fail("bench: readout never reached the reset point");
      @(posedge clk);
      #1;
      if (kind == 2) begin
        readout_stall = 100;
        repeat (8) @(posedge clk);
        #1 readout_stall = 0;
        @(posedge clk);
        #1;
      end
      usb_in_reset = 1'b1;
      readout_stall = 0;
      repeat (40) @(posedge clk);
      #1 usb_in_reset = 1'b0;
      repeat (10) @(posedge clk);
      readout_stall = 30;
    end
  endtask

  // Expected packets in order: row packets of the field, then its verdict.
  task edges_packet;
    input  integer index;
    output integer seq;
    output integer row;
    output integer words;
    begin
      seq   = index / 4;
      row   = (index % 4 == 3) ? 127 : index % 4;
      words = (row == 127) ? 1 : 9;
    end
  endtask

  task test_edges_usb;
    integer f, position, index, segment, seq, row, words, k, limit;
    begin
      edges_watch = 1'b1;
      readout_stall = 30;
      fork
        for (f = 0; f < 6; f = f + 1)
          vector_field(f, 3, 8, 30);
        for (k = 0; k < 3; k = k + 1) begin
          edges_usb_reset(k);
          edges_mark[k] = readout_count;
        end
      join
      repeat (20000) @(posedge clk);

      // whole packets up to each reset, then a prefix of the cut one
      position = 0;
      index = 0;
      for (segment = 0; segment < 4; segment = segment + 1) begin
        limit = (segment < 3) ? edges_mark[segment] : readout_count;
        edges_packet(index, seq, row, words);
        while (index < 24 && position + 1 + words <= limit) begin
          expect_packet(position, seq, row, 8, 0);
          index = index + 1;
          edges_packet(index, seq, row, words);
        end
        if (segment < 3) begin
          if (position == limit)
            fail("bench: the reset fell between packets");
          else if (readout_list[position] !== {2'b01, 18'd0, words[15:0]})
            fail("cut packet does not start with its length entry");
          for (k = position + 1; k < limit; k = k + 1)
            if (readout_list[k] !== {4'b0000, (k == position + 1) ? header_word(seq, seq % 2, row)
                                                                  : vector_word(seq, row, k - position - 2)})
              fail("cut packet words differ from the packet");
          $display("bridge reset %0d cut packet %0d after %0d of %0d words", segment, index,
                   limit - position, words + 1);
          position = limit;
          index = index + 1;
        end
      end
      if (index != 24)
        fail("stream after the bridge resets ends early");
      if (position != readout_count)
        fail("stream after the bridge resets has extra words");
    end
  endtask

  // RING FREEZE
  // The freeze asserts right after a field start was offered, so that
  // field is either captured whole or not at all. A field captured while
  // frozen writes nothing. The freeze releases in the cycle in which the
  // next field start is first offered, and that field is captured.
  task test_edges_freeze;
    integer writes, boundary;
    begin
      edges_watch = 1'b1;
      capture_push(start_word(0, 4, 1));
      repeat (300) @(posedge clk);
      edges_lines(0, 0, 8, 16, 2);
      capture_push({4'd5, 32'd1});
      expect_start(0, 0, 4, 1, 0);
      expect_event(end_event(1, 1), END_MASK);

      // field 1 at the freeze
      @(posedge clk);
      #1 capture_push(start_word(1, 4, 0));
      @(posedge clk);
      @(posedge clk);
      #1 ring_freeze = 1'b1;
      repeat (300) @(posedge clk);
      writes = edges_sdram_writes;
      edges_lines(1, 0, 8, 16, 2);
      capture_push({4'd5, 32'd1});
      repeat (1000) @(posedge clk);
      boundary = event_next < event_count;
      if (boundary) begin
        expect_start(1, 1, 4, 0, 0);
        expect_event(end_event(1, 1), END_MASK);
        check_field_memory(1, ring_of_field[1], 8, 16);
      end else if (edges_sdram_writes != writes)
        fail("field dropped at the freeze but written to SDRAM");
      $display("field offered before the freeze %0s", boundary ? "captured" : "dropped");

      // field 2 while frozen
      writes = edges_sdram_writes;
      capture_push(start_word(0, 4, 0));
      repeat (300) @(posedge clk);
      edges_lines(2, 0, 8, 16, 2);
      capture_push({4'd5, 32'd1});
      repeat (1000) @(posedge clk);
      if (event_next != event_count)
        fail("events for a field captured while frozen");
      if (edges_sdram_writes != writes)
        fail("SDRAM written while frozen");

      // field 3 offered in the first cycle after the release
      @(posedge clk);
      #1 capture_push(start_word(1, 4, 0));
      @(posedge clk);
      #1 ring_freeze = 1'b0;
      repeat (300) @(posedge clk);
      edges_lines(3, 0, 8, 16, 2);
      capture_push({4'd5, 32'd1});
      repeat (1000) @(posedge clk);
      if (event_next >= event_count)
        edges_report("field offered in the first cycle after the freeze not captured");
      else begin
        ring_of_field[3] = event_list[event_next][28:26];
        expect_event(start_event(1, 4, 0, 1), START_MASK & ~32'h0010_0000);
        expect_event(end_event(1, 1), END_MASK);
        repeat (500) @(posedge clk);
        check_field_memory(3, ring_of_field[3], 8, 16);
        if (event_next != event_count)
          fail("extra field events");
      end
    end
  endtask

  // SDRAM RESET
  // Capture, refill, vector packets, readout and a host request are under
  // way when rst_sdram asserts between two edges. A window command and a
  // host request are offered in the last cycle before it and in its
  // cycles. In the first cycle after it a pixel word, a vector word inside
  // a packet, readout space and a host request are offered. Reset one
  // offers no window command after it, and the window must stay empty.
  // Reset two offers one in its first cycle, which must be done with its
  // tag.

  task edges_command;
    input integer ring;
    input integer tag;
    begin
      window_cmd = 64'd0;
      window_cmd[10:8]  = ring;
      window_cmd[12]    = 1'b1;
      window_cmd[7]     = tag;
      window_cmd[33:24] = 8;
      window_cmd[44:34] = 64;
      window_cmd_valid = 1'b1;
    end
  endtask

  task edges_request;
    input integer tag;
    input integer write;
    input [22:0]  address;
    input [31:0]  data;
    begin
      mem_req = {1'b0, tag[3:0], write[0], address, data};
      mem_req_valid = 1'b1;
    end
  endtask

  // the response to the request of this tag, with a time-out
  task edges_response_wait;
    input  integer tag;
    output [31:0]  data;
    integer t;
    begin
      t = 0;
      while (!mem_rsp_valid && t < 100000) begin
        @(posedge clk);
        t = t + 1;
      end
      data = mem_rsp[31:0];
      if (!mem_rsp_valid)
        fail("no memory response after the SDRAM reset");
      else if (mem_rsp[35:32] != tag) begin
        fail("memory response with the tag of another request");
        $display("  tag %0d expected %0d", mem_rsp[35:32], tag);
      end
      #1 mem_rsp_ready = 1'b1;
      @(posedge clk);
      #1 mem_rsp_ready = 1'b0;
      @(posedge clk);
    end
  endtask

  integer edges_reset_events;
  integer edges_reset_lines;
  integer edges_reset_stream;

  task edges_sdram_reset;
    input integer round;
    integer k;
    begin
      // a burst of capture words and a packet, so both FIFOs offer a word
      capture_push({4'd2, 22'd0, 10'd5});
      for (k = 0; k < 10; k = k + 1)
        capture_push({4'd0, pixel_word(1, 5, k)});
      vector_push({2'b01, header_word(40 + round, 0, 0)});
      for (k = 0; k < 4; k = k + 1)
        vector_push({2'b00, vector_word(40 + round, 0, k)});
      readout_stall = 0;
      @(posedge clk);
      #1 edges_command(ring_of_field[edges_source], 1);
      edges_request(5, 0, field_address(ring_of_field[edges_source], 2, 3), 32'd0);
      @(posedge clk);
      #1 window_cmd_valid = 1'b0;
      mem_req_valid = 1'b0;

      // asserted between two edges, the FIFOs emptied with it
      @(negedge clk);
      #1 rst_n = 1'b0;
      if (capture_empty || vector_empty || readout_full)
        fail("bench: a FIFO port idle when the SDRAM reset asserts");
      edges_reset_lines = edges_line_writes;
      capture_head = capture_tail;
      vector_head  = vector_tail;
      for (k = 0; k < 3; k = k + 1)
        window_field[k] = -1;
      edges_command(ring_of_field[edges_source], 1);
      edges_request(6, 0, field_address(ring_of_field[edges_source], 2, 3), 32'd0);
      @(posedge clk);
      #1 window_cmd_valid = 1'b0;
      mem_req_valid = 1'b0;
      repeat (20) @(posedge clk);

      // words for the first cycle after the release
      #1;
      capture_push({4'd0, pixel_word(1, 5, 11)});
      capture_push({4'd3, 22'd0, 10'd5});
      vector_push({2'b00, vector_word(40 + round, 0, 4)});
      vector_push({2'b10, vector_word(40 + round, 0, 5)});
      @(posedge clk);
      #1 rst_n = 1'b1;
      if (capture_empty || vector_empty || readout_full)
        fail("bench: a FIFO port idle in the first cycle after the SDRAM reset");
      edges_request(9 + round, 1, {2'd1, 12'd1400, 9'd7 + round[8:0]}, 32'h5eed_0000 + round);
      if (round == 1)
        edges_command(ring_of_field[edges_source], 0);
      edges_reset_events = event_count;
      edges_reset_stream = readout_count;
      @(posedge clk);
      #1 window_cmd_valid = 1'b0;
      mem_req_valid = 1'b0;
    end
  endtask

  // the line RAM checks follow the command of the first cycle after the reset
  task edges_window_taken;
    integer k, t;
    begin
      t = 0;
      while (edges_dones == edges_dones_mark && t < 400) begin
        @(posedge clk);
        t = t + 1;
      end
      if (edges_dones == edges_dones_mark)
        edges_report("window command of the first cycle after the SDRAM reset not done once");
      $display("window command after the SDRAM reset done in %0d cycles", t);
      window_height = 8;
      window_words  = 16;
      window_field[0] = -1;
      window_field[1] = edges_source;
      window_field[2] = -1;
      for (k = 0; k < 3; k = k + 1) begin
        write_line[k]   = -V - 1;
        write_word[k]   = 0;
        completed[k]    = -100;
        lowest_check[k] = lowest_value[k];
      end
    end
  endtask

  task test_edges_sdram;
    reg [31:0] data;
    integer f, k, dones, position, row;
    begin
      edges_watch = 1'b1;
      readout_stall = 20;

      // field 0 is the refill source
      capture_push(start_word(0, 5, 1));
      repeat (300) @(posedge clk);
      edges_lines(0, 0, 8, 16, 2);
      capture_push({4'd5, 32'd1});
      expect_start(0, 0, 5, 1, 0);
      expect_event(end_event(1, 1), END_MASK);
      field_of_ring[ring_of_field[0]] = 0;
      edges_source = 0;

      for (edges_round = 0; edges_round < 2; edges_round = edges_round + 1) begin
        // traffic: a refill of field 0, field 1 in capture, packets
        send_window(ring_of_field[edges_source], -1, -1, 8, 64);
        capture_push(start_word(1, 5, 0));
        fork
          vector_field(30 + edges_round, 2, 8, 10);
          edges_lines(1, 0, 1, 16, 1);
        join
        k = 0;
        @(negedge clk);
        while (!lw_en && k < 3000) begin
          @(negedge clk);
          k = k + 1;
        end
        if (!lw_en)
          fail("bench: no refill under way at the SDRAM reset");
        repeat (3) @(posedge clk);
        dones = edges_dones;
        edges_dones_mark = dones;
        edges_sdram_reset(edges_round);

        // the cut packet's last words are dropped; the field start after
        // the stray capture words is taken and flagged
        fork
          begin
            edges_response_wait(9 + edges_round, data);
            #1 edges_request(11, 0, {2'd1, 12'd1400, 9'd7 + edges_round[8:0]}, 32'd0);
            @(posedge clk);
            #1 mem_req_valid = 1'b0;
            edges_response_wait(11, data);
            if (data !== 32'h5eed_0000 + edges_round)
              fail("host write in the first cycle after the SDRAM reset lost");
          end
          begin
            repeat (400) @(posedge clk);
            capture_push(start_word(0, 6, 0));
            repeat (300) @(posedge clk);
            edges_lines(2 + edges_round, 0, 8, 16, 2);
            capture_push({4'd5, 32'd1});
          end
          vector_field(50 + edges_round, 3, 8, 40);
          if (edges_round == 1)
            edges_window_taken;
        join
        repeat (3000) @(posedge clk);

        // events: the flagged start, then its end
        event_next = edges_reset_events;
        expect_start(2 + edges_round, 0, 6, 1, 0);
        expect_event(end_event(1, 1), END_MASK);
        if (event_next != event_count)
          fail("extra field events after the SDRAM reset");
        check_field_memory(2 + edges_round, ring_of_field[2 + edges_round], 8, 16);

        // the ring restarts at slot 0 after the reset, so the new field is the next source
        edges_source = 2 + edges_round;
        field_of_ring[ring_of_field[edges_source]] = edges_source;

        // the stream restarts with the whole packets of field 50 + edges_round
        position = edges_reset_stream;
        for (row = 0; row < 3; row = row + 1)
          expect_packet(position, 50 + edges_round, row, 8, 0);
        expect_packet(position, 50 + edges_round, 127, 8, 0);
        if (position != readout_count)
          fail("extra words in the stream after the SDRAM reset");

        // window: no command after reset one, the command of reset two done
        if (edges_round == 0) begin
          if (edges_dones != dones)
            fail("window command done after the SDRAM reset with no command sent");
          if (edges_line_writes != edges_reset_lines)
            fail("line RAM written after the SDRAM reset with no command sent");
        end else begin
          if (edges_dones != dones + 1)
            edges_report("window command of the first cycle after the SDRAM reset not done once");
          else if (edges_done_tag != 0)
            fail("done report after the SDRAM reset has the tag of an older command");
          if (edges_line_writes == edges_reset_lines)
            fail("window command of the first cycle after the SDRAM reset not refilled");
        end
        if (edges_responses != 2 * edges_round + 2)
          fail("memory responses to requests offered before or in the SDRAM reset");
        event_next = event_count;
      end
    end
  endtask

  task run_reset_edges;
    begin
      if (test_name == "edges_video")       test_edges_video;
      else if (test_name == "edges_usb")    test_edges_usb;
      else if (test_name == "edges_freeze") test_edges_freeze;
      else if (test_name == "edges_sdram")  test_edges_sdram;
      else fail("unknown test");
    end
  endtask
