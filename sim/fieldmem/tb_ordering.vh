  // ORDERING CHECKS
  // Always on, counted apart so a test can require that a check was evaluated.

  // SDRAM commands as the model sees them
  reg [11:0] open_row [0:3];
  wire       command_now = !sd_cs_n && sd_cke;
  wire       active_now  = command_now && !sd_ras_n && sd_cas_n && sd_we_n;
  wire       read_now    = command_now && sd_ras_n && !sd_cas_n && sd_we_n;
  wire       write_now   = command_now && sd_ras_n && !sd_cas_n && !sd_we_n;

  always @(posedge clk)
    if (active_now)
      open_row[sd_ba] <= sd_a;

  // Vector ring rows: a row is read only after its last word (column 511) is
  // written, and is never written again before it has been read.
  reg        ring_tail [0:575];
  integer    ring_index;
  integer    ring_checks;
  integer    ring_tails;
  integer    r;

  always @(posedge clk)
    if (!rst_n) begin
      for (r = 0; r < 576; r = r + 1)
        ring_tail[r] = 1'b0;
    end else if ((read_now || write_now) && open_row[sd_ba] >= 1080 && open_row[sd_ba] < 1224) begin
      ring_index = (open_row[sd_ba] - 1080) * 4 + sd_ba;
      if (write_now) begin
        if (ring_tail[ring_index])
          fail("vector ring row written again before it was read");
        if (sd_a[8:0] == 9'd511) begin
          ring_tails = ring_tails + 1;
          if (!(fault == 14 && ring_tails == 3))
            ring_tail[ring_index] = 1'b1;
        end
      end else begin
        ring_checks = ring_checks + 1;
        if (!ring_tail[ring_index]) begin
          fail("vector ring row read before its last word was written");
          $display("  bank %0d row %0d column %0d", sd_ba, open_row[sd_ba], sd_a[8:0]);
        end
        if (sd_a[8:0] == 9'd511)
          ring_tail[ring_index] = 1'b0;
      end
    end

  // Capture never writes a ring slot that the window names as a reference.
  // Between a command and its done report both commands count.
  reg [7:0] guard_now;
  reg [7:0] guard_before;
  integer   guard_done;
  integer   guard_checks;
  integer   guard_ring;

  function [7:0] reference_mask;
    input [63:0] command;
    integer k;
    begin
      reference_mask = 8'd0;
      for (k = 0; k < 3; k = k + 1)
        if (command[8*k + 4] && (!command[8*k + 3] || fault == 15))
          reference_mask = reference_mask | (8'd1 << command[8*k +: 3]);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      guard_now    = 8'd0;
      guard_before = 8'd0;
    end
    if (window_cmd_valid) begin
      guard_before = guard_now;
      guard_now    = reference_mask(window_cmd);
      guard_done   = done_count;
    end
    if (done_count != guard_done)
      guard_before = 8'd0;
    if (write_now && open_row[sd_ba] < 1080) begin
      guard_ring = open_row[sd_ba] / 135;
      guard_checks = guard_checks + 1;
      if ((guard_now | guard_before) & (8'd1 << guard_ring)) begin
        fail("capture writes a ring slot that the window reads as a reference");
        $display("  ring slot %0d, references %b", guard_ring, guard_now | guard_before);
      end
    end
  end

  // The field writer passes a field start on at once, whatever the window holds.
  integer start_taken;
  integer start_checks;
  integer start_limit;

  always @(posedge clk)
    if (!rst_n)
      start_taken = -1;
    else begin
      if (video_in_reset || ring_freeze)
        start_taken = -1;
      else if (capture_rd_en && capture_data[35:32] == 4'd1 && start_taken < 0)
        start_taken = cycle;
      if (dut.u_writer.event_push && dut.u_writer.event_push_word[31:29] == 3'd1 && start_taken >= 0) begin
        start_checks = start_checks + 1;
        if (cycle - start_taken > start_limit) begin
          fail("field start held back by the field writer");
          $display("  %0d cycles from the start word to its event", cycle - start_taken);
        end
        start_taken = -1;
      end
    end

  initial begin
    ring_checks  = 0;
    ring_tails   = 0;
    guard_done   = 0;
    guard_checks = 0;
    start_checks = 0;
    start_limit  = 40;
    guard_now    = 8'd0;
    guard_before = 8'd0;
    #2;
    if (fault == 16)
      start_limit = 1;
  end

  // ORDERING TESTS

  // Ten fields through the eight ring slots, line 0 two line times after
  // each field start, so the refill of the current slot must wait for it.
  task test_reuse;
    integer f, g, reused;
    begin
      core_height = 24;
      core_width  = 64;
      core_fields = 10;
      core_row_cycles = 100;
      fork
        for (f = 0; f < 10; f = f + 1)
          capture_field(f, f % 2, 2, f == 0, 24, 16, 3, 40, 2, 1);
        core_model;
      join
      reused = 0;
      for (f = 8; f < 10; f = f + 1)
        for (g = 0; g < f - 2; g = g + 1)
          if (ring_of_field[f] == ring_of_field[g])
            reused = reused + 1;
      if (reused == 0)
        fail("no ring slot was reused");
      for (f = 8; f < 10; f = f + 1)
        check_field_memory(f, ring_of_field[f], 24, 16);
      if (guard_checks == 0 || start_checks < 10)
        fail("ring guard or field start check never evaluated");
    end
  endtask

  // Field 3 breaks at line 9 and capture goes on with field 4. The refill
  // of the current slot must stop at line 8, also once the writer has left.
  task test_follow;
    integer f, k, highest, current_ring;
    reg [31:0] word;
    begin
      core_height = 24;
      core_width  = 64;
      core_fields = 3;
      core_row_cycles = 100;
      fork
        begin
          for (f = 0; f < 3; f = f + 1)
            capture_field(f, f % 2, 2, f == 0, 24, 16, 3, 40, 2, 1);
          capture_stop_line = 9;
          capture_field(3, 1, 2, 0, 24, 16, 3, 40, 2, 1);
          capture_stop_line = -1;
          repeat (400) @(posedge clk);
          capture_field(4, 0, 2, 0, 24, 16, 3, 40, 2, 1);
        end
        begin
          core_model;

          // field 3 in the window, row 0 matched, then released
          word = 32'd0;
          while (word[31:29] != 3'd1)
            wait_event(word);
          current_ring = word[28:26];
          field_of_ring[current_ring] = 3;
          ring_of_field[3] = current_ring;
          field_number = field_number + 1;
          send_window(current_ring, ring_of_field[2], ring_of_field[1], 24, 64);
          k = 0;
          while (written(0) < 24 && k < 20000) begin
            @(posedge clk);
            k = k + 1;
          end
          if (k >= 20000)
            fail("row 0 of the broken field never ready");
          check_window(0, 0, 7);
          set_lowest(0, 24);
          set_lowest(1, 23 - V);
          set_lowest(2, 23 - V);

          // the current slot must stop at line 8 (lines written 25)
          highest = 0;
          for (k = 0; k < 6000; k = k + 1) begin
            @(posedge clk);
            if (written(0) > highest)
              highest = written(0);
          end
          if (highest > 9 + 16) begin
            fail("refill of the current slot ran past the commits of a broken field");
            $display("  lines written %0d, commits end at line 8", highest);
          end else if (highest < 9 + 16)
            fail("refill of the current slot stopped before the broken line");
          check_window(0, 0, 8);
        end
      join
    end
  endtask

  // Vector packets while capture keeps the arbiter busy, the host reading
  // without pause, so the ring reader waits on every row the writer opens.
  task test_publish;
    integer position, f, g, row;
    begin
      readout_stall = 0;
      fork
        for (f = 0; f < 2; f = f + 1)
          capture_field(f, f % 2, 1, f == 0, 8, 480, 2, 20, 0, 1);
        begin
          repeat (100) @(posedge clk);
          for (g = 0; g < 3; g = g + 1)
            vector_field(g, 4, 240, 1500);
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
      if (ring_checks == 0)
        fail("no vector ring read checked");
    end
  endtask

  // The core names as references the two slots after its current one,
  // which are the slots the field writer would take next. Once the ring
  // has wrapped, every field start finds its next slot referenced, and the
  // core is still in its last row when line 0 of the next field commits.
  task test_guard;
    integer f, g, k, ring, skipped, ahead;
    integer reference [0:1];
    reg [31:0] word;
    begin
      core_height = 24;
      core_width  = 64;
      core_row_cycles = 1500;
      for (k = 0; k < 8; k = k + 1)
        field_of_ring[k] = -1;
      fork
        for (f = 0; f < 11; f = f + 1)
          capture_field(f, f % 2, 2, f == 0, 24, 16, 3, 150, 2, 1);
        for (g = 0; g < 11; g = g + 1) begin
          word = 32'd0;
          while (word[31:29] != 3'd1)
            wait_event(word);
          ring = word[28:26];
          field_of_ring[ring] = field_number;
          ring_of_field[field_number] = ring;
          field_number = field_number + 1;
          for (k = 0; k < 2; k = k + 1) begin
            reference[k] = (ring + 1 + k) % 8;
            if (field_of_ring[reference[k]] < 0)
              reference[k] = -1;
          end
          // capture must not have started the next field yet (rule 16)
          ahead = 0;
          for (k = event_next; k < event_count; k = k + 1)
            if (event_list[k][31:29] == 3'd1)
              ahead = 1;
          if (ahead)
            fail("capture started a field before the core model took the one before");
          send_window(ring, reference[0], reference[1], 24, 64);
          core_rows(24);
        end
      join
      skipped = 0;
      for (f = 1; f < 11; f = f + 1)
        if (ring_of_field[f] != (ring_of_field[f - 1] + 1) % 8)
          skipped = skipped + 1;
      $display("ring guard: %0d of 10 fields skipped a referenced slot", skipped);
      if (skipped == 0)
        fail("no field start found its next slot referenced");
      if (guard_checks == 0 || start_checks < 11)
        fail("ring guard or field start check never evaluated");
    end
  endtask
