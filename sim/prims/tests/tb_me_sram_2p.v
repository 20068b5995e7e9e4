`timescale 1ns / 1ps
module tb_me_sram_2p;
  integer errors = 0;
  integer finished = 0;
  reg     clock_w = 1'b0;
  reg     clock_r = 1'b0;

  always #5 clock_w = ~clock_w;
  always #6 clock_r = ~clock_r;

  // shapes of the design and a deep one that needs the output mux, each
  // without and with the output register
  localparam SHAPES = 6;
  localparam RUNS   = 2 * SHAPES;

  genvar run;
  generate
    for (run = 0; run < RUNS; run = run + 1) begin : g_shape
      localparam shape  = run % SHAPES;
      localparam OUTREG = run / SHAPES;
      localparam WORDS = (shape == 0) ? 512 : (shape == 1) ? 2048 : (shape == 2) ? 1024 :
                         (shape == 3) ? 128 : (shape == 4) ? 20000 : 1024;
      localparam BITS  = (shape == 0) ? 36 : (shape == 1) ? 36 : (shape == 2) ? 144 :
                         (shape == 3) ? 10 : (shape == 4) ? 4 : 17;
      localparam ADDR  = (shape == 0) ? 9 : (shape == 1) ? 11 : (shape == 2) ? 10 :
                         (shape == 3) ? 7 : (shape == 4) ? 15 : 10;

      reg  [ADDR-1:0] write_address = {ADDR{1'b0}};
      reg  [ADDR-1:0] read_address = {ADDR{1'b0}};
      reg  [BITS-1:0] write_data = {BITS{1'b0}};
      reg             write_enable = 1'b0;
      reg             read_enable = 1'b0;
      wire [BITS-1:0] read_data;
      reg  [BITS-1:0] expected [0:WORDS-1];
      reg  [BITS-1:0] last_read;
      reg  [BITS-1:0] latch_before;
      reg  [BITS-1:0] wanted;

      me_sram_2p #(.WORDS(WORDS), .BITS(BITS), .ADDR(ADDR), .OUTREG(OUTREG)) dut (
        .wclk(clock_w), .wen(write_enable), .waddr(write_address), .wdata(write_data),
        .rclk(clock_r), .ren(read_enable), .raddr(read_address), .rdata(read_data)
      );

      integer word;
      integer seed;
      integer local_errors;
      integer lane;
      reg [159:0] random_bits;

      initial begin
        local_errors = 0;
        seed = 101 + run;

        for (word = 0; word < WORDS; word = word + 1) begin
          @(negedge clock_w) begin
            write_address = word;
            for (lane = 0; lane < 160; lane = lane + 32)
              random_bits[lane +: 32] = $random(seed);
            write_data = random_bits[BITS-1:0];
            write_enable = 1'b1;
            expected[word] = write_data;
          end
        end
        @(negedge clock_w) write_enable = 1'b0;

        // Every third cycle has ren low, and the output must hold. With the
        // output register the word of a read appears one rclk cycle later.
        for (word = 0; word < WORDS; word = word + 1) begin
          @(negedge clock_r) begin
            read_address = (word * 3 + 1) % WORDS;
            read_enable  = (word % 3 != 2);
          end
          @(posedge clock_r) #1 begin
            latch_before = last_read;
            if (read_enable)
              last_read = expected[read_address];
            wanted = OUTREG ? latch_before : last_read;
            if (^wanted !== 1'bx && read_data !== wanted) begin
              local_errors = local_errors + 1;
              if (local_errors < 4)
                $display("me_sram_2p %0dx%0d OUTREG=%0d: word %0d read %h, expected %h", WORDS, BITS,
                         OUTREG, read_address, read_data, wanted);
            end
          end
        end
        errors   = errors + local_errors;
        finished = finished + 1;
      end
    end
  endgenerate

  initial begin
    wait (finished == RUNS);
    if (errors == 0) $display("PASS tb_me_sram_2p"); else $display("FAIL tb_me_sram_2p: %0d errors", errors);
    $finish;
  end
endmodule
