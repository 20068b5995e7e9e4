  // RING STATUS
  // The test drives the capture FIFO level itself (forced between clock
  // edges, so the DUT samples a stable value) and fills the vector ring
  // with the readout stalled, then reads RING_STATUS through the memory
  // request port with bit 60 set.
  integer    status_tag;
  integer    status_reads;
  reg [11:0] level_drive;

  task status_read;
    output [31:0] result;
    reg    [3:0]  tag;
    integer t;
    begin
      tag = status_tag[3:0];
      status_tag = status_tag + 1;
      status_reads = status_reads + 1;
      mem_req       <= {1'b1, tag, 1'b0, 23'd0, 32'd0};
      mem_req_valid <= 1'b1;
      @(posedge clk);
      mem_req_valid <= 1'b0;
      t = 0;
      while (!mem_rsp_valid && t < 1000) begin
        @(posedge clk);
        t = t + 1;
      end
      if (!mem_rsp_valid) begin
        fail("no RING_STATUS response");
        result = 32'hffff_ffff;
      end else begin
        if (mem_rsp[35:32] !== tag) begin
          fail("RING_STATUS response tag differs from its request");
          $display("  tag %0d, response %h", tag, mem_rsp);
        end
        result = mem_rsp[31:0];
      end
      mem_rsp_ready <= 1'b1;
      @(posedge clk);
      mem_rsp_ready <= 1'b0;
    end
  endtask

  task set_level;
    input integer words;
    begin
      @(negedge clk);
      level_drive = words;
    end
  endtask

  task expect_high_water;
    input integer units;
    input [8*40-1:0] text;
    reg [31:0] result;
    begin
      status_read(result);
      if (result[15:8] !== units) begin
        fail(text);
        $display("  bits 15:8 read %0d, expected %0d", result[15:8], units);
      end
    end
  endtask

  // high water across reads: levels from the FIFO depth in words
  task status_levels;
    integer k, offset, first, second, third;
    integer before_read, after_read, restart_low, restart_high;
    integer words [0:9];
    reg [31:0] result [0:2];
    begin
      words[0] = 15;   words[1] = 16;   words[2] = 31;   words[3] = 32;   words[4] = 255;
      words[5] = 256;  words[6] = 1023; words[7] = 1024; words[8] = 2047; words[9] = 2048;

      // rising steps, one read each
      for (k = 0; k < 10; k = k + 1) begin
        set_level(words[k]);
        repeat (8) @(posedge clk);
        expect_high_water(words[k] / 16, "high water differs from the level step");
      end

      // the full FIFO is the bound, and a read restarts at the level held
      expect_high_water(128, "high water not restarted at the level");
      set_level(100);
      repeat (8) @(posedge clk);
      expect_high_water(128, "high water lost the full level");
      expect_high_water(6, "high water kept a level from before the read");

      // a peak between two reads
      set_level(40);
      repeat (8) @(posedge clk);
      expect_high_water(6, "high water lost the level held at the read");
      expect_high_water(2, "high water differs from the level");
      set_level(800);
      repeat (5) @(posedge clk);
      set_level(40);
      repeat (8) @(posedge clk);
      expect_high_water(50, "high water missed a peak of five cycles");
      expect_high_water(2, "high water kept a peak from before the read");

      // A one-cycle peak swept across the read: it must appear in exactly
      // one of the read and the next one.
      before_read = 0;
      after_read  = 0;
      for (offset = 1; offset <= 10; offset = offset + 1) begin
        set_level(160);
        repeat (4) @(posedge clk);
        status_read(result[0]);
        fork
          begin
            repeat (5) @(posedge clk);
            status_read(result[1]);
          end
          begin
            repeat (offset) @(negedge clk);
            level_drive = 800;
            @(negedge clk);
            level_drive = 160;
          end
        join
        repeat (8) @(posedge clk);
        status_read(result[2]);
        first  = result[1][15:8];
        second = result[2][15:8];
        if (first == 50 && second == 10)
          before_read = before_read + 1;
        else if (first == 10 && second == 50)
          after_read = after_read + 1;
        else begin
          fail("one-cycle peak not counted in exactly one read");
          $display("  offset %0d: reads %0d then %0d, level 10 with a peak of 50 units", offset, first, second);
        end
      end
      $display("ring status: one-cycle peak in the read at %0d offsets, in the next read at %0d", before_read, after_read);
      if (before_read == 0 || after_read == 0)
        fail("the peak sweep did not cross the read cycle");

      // A fall swept across the read: the restart takes the level before
      // or after the fall, and the read after that holds the low level.
      restart_low  = 0;
      restart_high = 0;
      for (offset = 1; offset <= 10; offset = offset + 1) begin
        set_level(800);
        repeat (4) @(posedge clk);
        status_read(result[0]);
        fork
          begin
            repeat (5) @(posedge clk);
            status_read(result[1]);
          end
          begin
            repeat (offset) @(negedge clk);
            level_drive = 160;
          end
        join
        repeat (8) @(posedge clk);
        status_read(result[2]);
        repeat (8) @(posedge clk);
        expect_high_water(10, "high water kept a level from before the fall");
        first  = result[1][15:8];
        second = result[2][15:8];
        if (first != 50)
          fail("high water lost the level held before the fall");
        if (second == 10)
          restart_low = restart_low + 1;
        else if (second == 50)
          restart_high = restart_high + 1;
        else begin
          fail("restart after the fall is neither level");
          $display("  offset %0d: reads %0d then %0d", offset, first, second);
        end
      end
      $display("ring status: restart after the fall at %0d offsets, before it at %0d", restart_low, restart_high);
      if (restart_low == 0 || restart_high == 0)
        fail("the fall sweep did not cross the read cycle");

      set_level(0);
      repeat (8) @(posedge clk);
      expect_high_water(10, "high water lost the level held at the read");
      expect_high_water(0, "high water not restarted at the empty FIFO");
    end
  endtask

  // Rows lost with the readout stalled. The ring holds eight fields, and
  // every later packet is lost. Reads run back to back while packets are
  // lost, so some fall in the cycle of a loss, and their sum must equal the
  // packets lost.
  task status_lost;
    input integer first_seq;
    input integer lost_fields;
    integer f, sum, reading, packets;
    reg [31:0] result;
    begin
      readout_stall = 100;
      repeat (10) @(posedge clk);
      for (f = 0; f < 8; f = f + 1)
        vector_field(first_seq + f, 3, 8, 10);
      repeat (5000) @(posedge clk);
      status_read(result);
      if (result[7:0] !== 0)
        fail("rows lost while the ring had room");

      sum = 0;
      reading = 1;
      packets = 0;
      fork
        begin
          for (f = 8; f < 8 + lost_fields; f = f + 1)
            vector_field(first_seq + f, 3, 8, 15 + f % 7);
          repeat (3000) @(posedge clk);
          reading = 0;
        end
        while (reading) begin
          status_read(result);
          sum = sum + result[7:0];
          packets = packets + 1;
          repeat (packets % 5) @(posedge clk);
        end
      join
      status_read(result);
      sum = sum + result[7:0];
      $display("ring status: %0d rows lost over %0d reads", sum, packets + 1);
      if (sum != 4 * lost_fields) begin
        fail("rows lost summed over the reads differ from the packets lost");
        $display("  sum %0d, packets lost %0d", sum, 4 * lost_fields);
      end
    end
  endtask

  task test_status;
    integer f;
    reg [31:0] result;
    begin
      status_tag   = 5;
      status_reads = 0;
      level_drive  = 12'd0;
      force capture_level = level_drive;
      repeat (INIT_CYCLES + 50) @(posedge clk);
      status_read(result);
      if (result !== 32'd0)
        fail("RING_STATUS not zero after the SDRAM reset");

      status_levels;
      status_lost(0, 40);

      // saturation at 255 rows
      for (f = 48; f < 48 + 70; f = f + 1)
        vector_field(f, 3, 8, 20);
      repeat (5000) @(posedge clk);
      status_read(result);
      if (result[7:0] !== 8'hff)
        fail("rows lost do not saturate at 255");
      status_read(result);
      if (result[7:0] !== 8'd0)
        fail("rows lost not cleared by the read");

      // drain the ring, fill it again and lose one field, twice
      readout_stall = 0;
      repeat (20000) @(posedge clk);
      readout_stall = 100;
      for (f = 120; f < 129; f = f + 1)
        vector_field(f, 3, 8, 10);
      set_level(900);
      repeat (5000) @(posedge clk);
      status_read(result);
      if (result !== {16'd0, 8'd56, 8'd4}) begin
        fail("RING_STATUS differs from one field lost at a level of 900 words");
        $display("  read %h", result);
      end
      vector_field(129, 3, 8, 10);
      repeat (5000) @(posedge clk);

      // an SDRAM reset clears both, and a read in its first cycle after
      // finds them cleared, with the crossing cells emptying the FIFO
      rst_n <= 1'b0;
      vector_head = vector_tail;
      level_drive = 12'd0;
      repeat (24) @(posedge clk);
      rst_n <= 1'b1;
      status_read(result);
      if (result !== 32'd0) begin
        fail("RING_STATUS not cleared by the SDRAM reset");
        $display("  read %h", result);
      end
      readout_stall = 0;
      repeat (INIT_CYCLES + 50) @(posedge clk);
      status_read(result);
      if (result !== 32'd0)
        fail("RING_STATUS counted after the SDRAM reset with nothing to count");
      release capture_level;
      $display("ring status: %0d reads", status_reads);
    end
  endtask
