// Unit testbench of the asynchronous FIFO against its port rules, with resets of either side.
`timescale 1ns/1ps
module tb_async_fifo;

  // CONFIGURATION
  parameter integer WIDTH       = 24;
  parameter integer ADDR        = 4;
  parameter integer DISTRIBUTED = 1;
  parameter integer OUTREG      = 0;
  parameter integer WPERIOD_PS  = 2900;
  parameter integer RPERIOD_PS  = 7700;
  parameter integer WORDS       = 3000;    // words per traffic phase

  localparam integer DEPTH = 1 << ADDR;
  localparam integer SLOW_PS = (WPERIOD_PS > RPERIOD_PS) ? WPERIOD_PS : RPERIOD_PS;

  reg [8*16-1:0] scenario;
  integer        errors;

  task fail;
    input [8*80-1:0] text;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR %0t ps: %0s", $time, text);
      if (errors >= 200) begin
        $display("FAIL %0s (stopped after %0d errors)", scenario, errors);
        $finish;
      end
    end
  endtask

  // CLOCKS AND RESETS
  reg wclk = 1'b0;
  reg rclk = 1'b0;
  reg wrst_n = 1'b0;
  reg rrst_n = 1'b0;

  always #(WPERIOD_PS / 2000.0) wclk = ~wclk;
  always #(RPERIOD_PS / 2000.0) rclk = ~rclk;

  // DUT
  reg              wr_en = 1'b0;
  reg  [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
  wire             full;
  wire [ADDR:0]    wr_level;
  reg              rd_en = 1'b0;
  wire [WIDTH-1:0] rd_data;
  wire             empty;
  wire [ADDR:0]    rd_level;

  me_async_fifo #(
    .WIDTH(WIDTH), .ADDR(ADDR), .DISTRIBUTED(DISTRIBUTED), .OUTREG(OUTREG)
  ) dut (
    .wclk(wclk), .wrst_n(wrst_n), .wr_en(wr_en), .wr_data(wr_data), .full(full), .wr_level(wr_level),
    .rclk(rclk), .rrst_n(rrst_n), .rd_en(rd_en), .rd_data(rd_data), .empty(empty), .rd_level(rd_level)
  );

  // WORD CONTENT
  function [WIDTH-1:0] pattern;
    input integer seq;
    reg [63:0] wide;
    begin
      wide    = {seq[31:0] ^ 32'h5a3c_96e1, seq[31:0]};
      pattern = wide[WIDTH-1:0];
    end
  endfunction

  // STREAM MODEL
  // Words carry a sequence number. A reset may lose the words in the FIFO,
  // and once the read side has seen it the next word must be the first one
  // the write side accepted with both sides out of reset.
  integer write_seq;        // next word to offer
  integer read_seq;         // next word of the unbroken stream
  integer taken;
  integer first_after;      // first word accepted after the last reset, -1 until then
  reg     first_pending;
  reg     cut;              // the read side has seen a reset since its last word

  function acceptable;
    input [WIDTH-1:0] word;
    begin
      if (cut)
        acceptable = first_after >= 0 && word === pattern(first_after);
      else
        acceptable = word === pattern(read_seq);
    end
  endfunction

  // WRITE SIDE
  integer write_percent;
  reg     rrst_at_w1;       // rrst_n at the last wclk edge
  reg     rrst_at_w2;       // and at the edge before, which the write side sees now
  reg     write_accept;
  integer full_run;         // wclk edges in a row with an offer refused

  always @(posedge wclk) begin
    write_accept = wr_en && !full;
    if (write_accept) begin
      if (!wrst_n)
        fail("word accepted while the write side is in reset");
      if (!rrst_at_w2)
        fail("word accepted while the write side sees the read reset");
      if (first_pending && wrst_n && rrst_n) begin
        first_after   = write_seq;
        first_pending = 1'b0;
      end
      write_seq = write_seq + 1;
    end
    full_run = (wr_en && full) ? full_run + 1 : 0;
    if (wr_level > DEPTH)
      fail("write level negative or above the depth");
    rrst_at_w2 = rrst_at_w1;
    rrst_at_w1 = rrst_n;
    wr_en   <= (($random & 32'h7fffffff) % 100) < write_percent;
    wr_data <= pattern(write_seq);
  end

  // READ SIDE
  integer read_percent;
  reg     wrst_at_r1;
  reg     wrst_at_r2;
  reg     read_take;
  integer empty_run;        // rclk edges in a row with empty set

  always @(posedge rclk) begin
    read_take = rd_en && !empty;
    if (!rrst_n || !wrst_at_r2)
      cut = 1'b1;
    if (read_take) begin
      if (!rrst_n)
        fail("word taken while the read side is in reset");
      if (!wrst_at_r2)
        fail("word taken while the read side sees the write reset");
    end
    if (!empty && rrst_n && wrst_at_r2) begin
      if (!acceptable(rd_data)) begin
        fail(read_take ? "word taken out of order, lost or duplicated" : "shown word is not the next one");
        $display("  got %h, stream at %0d, first after reset %0d, cut %b", rd_data, read_seq, first_after, cut);
      end
      if (read_take && acceptable(rd_data)) begin
        if (cut)
          read_seq = first_after;
        cut      = 1'b0;
        read_seq = read_seq + 1;
        taken    = taken + 1;
      end
    end
    empty_run = empty ? empty_run + 1 : 0;
    if (rd_level > DEPTH)
      fail("read level negative or above the depth");
    wrst_at_r2 = wrst_at_r1;
    wrst_at_r1 = wrst_n;
    rd_en <= (($random & 32'h7fffffff) % 100) < read_percent;
  end

  // RESETS
  // Each side's reset asserts in mid-cycle of its own clock, releases just
  // after a rising edge, as from a reset synchronizer, and lasts 20 cycles
  // of the slower clock.
  task offer_all;
    begin
      write_percent = 100;
      read_percent  = 100;
    end
  endtask

  task write_reset;
    begin
      @(negedge wclk);
      #0.37 wrst_n = 1'b0;
      first_pending = 1'b1;
      #(20 * SLOW_PS / 1000.0);
      @(posedge wclk);
      #0.1 wrst_n = 1'b1;
    end
  endtask

  task read_reset;
    begin
      @(negedge rclk);
      #0.41 rrst_n = 1'b0;
      first_pending = 1'b1;
      #(20 * SLOW_PS / 1000.0);
      @(posedge rclk);
      #0.1 rrst_n = 1'b1;
    end
  endtask

  integer guard;
  integer stored;

  // traffic until count more words were taken
  task run_words;
    input integer count;
    input integer write_chance;
    input integer read_chance;
    integer target;
    begin
      write_percent = write_chance;
      read_percent  = read_chance;
      target = taken + count;
      guard  = 0;
      while (taken < target && guard < 50 * count + 10000) begin
        @(posedge rclk);
        guard = guard + 1;
      end
      if (taken < target)
        fail("traffic stopped");
    end
  endtask

  // Every word accepted since the last reset must come out, and the FIFO
  // must then show empty with both levels at zero.
  task drain;
    begin
      write_percent = 0;
      read_percent  = 70;
      repeat (8) @(posedge wclk);
      guard = 0;
      while (empty_run < 40 + 4 * DEPTH && guard < 100000) begin
        @(posedge rclk);
        guard = guard + 1;
      end
      if (empty_run < 40 + 4 * DEPTH)
        fail("empty never settles");
      if (cut ? !first_pending : read_seq != write_seq) begin
        fail("words left behind an empty flag");
        $display("  accepted %0d, stream at %0d, cut %b", write_seq, read_seq, cut);
      end
      repeat (6) @(posedge wclk);
      repeat (6) @(posedge rclk);
      if (wr_level != 0 || rd_level != 0)
        fail("levels not zero on an empty FIFO");
    end
  endtask

  // The read side stops, and full must hold the write side back with at
  // least the depth stored.
  task fill;
    begin
      read_percent  = 0;
      write_percent = 100;
      full_run = 0;
      guard = 0;
      while (full_run < 40 && guard < 100000) begin
        @(posedge wclk);
        guard = guard + 1;
      end
      stored = cut ? (first_pending ? 0 : write_seq - first_after) : write_seq - read_seq;
      if (full_run < 40)
        fail("full never asserts");
      else if (stored < DEPTH) begin
        fail("full asserted before the depth was stored");
        $display("  %0d words stored", stored);
      end
      repeat (4) @(posedge wclk);
      if (wr_level > DEPTH || wr_level + 6 < DEPTH)
        fail("write level wrong on a full FIFO");
    end
  endtask

  // SCENARIOS
  task scenario_traffic;
    begin
      run_words(WORDS, 60, 60);
      fill;
      run_words(WORDS / 4, 30, 70);
      drain;
      run_words(WORDS / 2, 95, 15);
      run_words(WORDS / 2, 15, 95);
      fill;
      drain;
    end
  endtask

  // A reset of one side alone, in mid-traffic, with both sides offering in
  // the cycles before, during and after it. The FIFO is partly full at the
  // first reset and full at the second.
  task scenario_reset;
    input integer side;       // 0 write, 1 read, 2 both overlapping
    integer round;
    begin
      for (round = 0; round < 3; round = round + 1) begin
        run_words(WORDS / 3, 70, 40);
        if (round == 1)
          fill;
        offer_all;
        repeat (3) @(posedge wclk);
        repeat (3) @(posedge rclk);
        if (side == 0)
          write_reset;
        else if (side == 1)
          read_reset;
        else
          fork
            write_reset;
            begin
              #(7 * SLOW_PS / 1000.0);
              read_reset;
            end
          join
        repeat (10) @(posedge wclk);
        repeat (10) @(posedge rclk);
        if (round == 2)
          drain;
      end
      run_words(WORDS / 3, 50, 50);
      drain;
    end
  endtask

  // MAIN
  initial begin
    errors = 0;
    write_seq = 0;
    read_seq = 0;
    taken = 0;
    first_after = -1;
    first_pending = 1'b1;
    cut = 1'b1;
    write_percent = 0;
    read_percent = 0;
    full_run = 0;
    empty_run = 0;
    rrst_at_w1 = 1'b0;
    rrst_at_w2 = 1'b0;
    wrst_at_r1 = 1'b0;
    wrst_at_r2 = 1'b0;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "traffic";

    #(20 * SLOW_PS / 1000.0);
    @(posedge wclk) #0.1 wrst_n = 1'b1;
    @(posedge rclk) #0.1 rrst_n = 1'b1;

    if (scenario == "traffic")       scenario_traffic;
    else if (scenario == "wreset")   scenario_reset(0);
    else if (scenario == "rreset")   scenario_reset(1);
    else if (scenario == "breset")   scenario_reset(2);
    else fail("unknown scenario");

    $display("%0d words taken, %0d offered", taken, write_seq);
    if (errors == 0)
      $display("PASS %0s", scenario);
    else
      $display("FAIL %0s (%0d errors)", scenario, errors);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL %0s (time-out)", scenario);
    $finish;
  end

endmodule
