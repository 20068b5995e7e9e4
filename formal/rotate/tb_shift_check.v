// Line window driven with every legal line index, then with one illegal index when a define asks for it.
`timescale 1ns/1ps
module tb_shift_check;

  parameter M = 34;
  localparam V  = (M - 18) / 2;
  localparam SB = $clog2(M);

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          fetch_go = 1'b0;
  reg          cur_go = 1'b0;
  reg [SB-1:0] f1_line = 0;
  reg [SB-1:0] f2_line = 0;
  reg [SB-1:0] cur_line = 0;

  wire [1279:0] patch;
  wire [511:0]  cur;
  wire [67:0]   trace_window;

  me_window #(.V(V), .M(M)) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .active     (1'b1),
    .clk_sdram  (clk),
    .rst_sdram_n(rst_n),
    .lw_en      (1'b0),
    .lw_ram     (7'd0),
    .lw_addr    (9'd0),
    .lw_data    (32'd0),
    .fetch_go   (fetch_go),
    .f1_word    (9'd0),
    .f1_line    (f1_line),
    .f1_offset  (2'd0),
    .f2_word    (9'd0),
    .f2_line    (f2_line),
    .f2_offset  (2'd0),
    .ref1_on    (1'b1),
    .ref2_on    (1'b1),
    .cur_go     (cur_go),
    .cur_word   (9'd0),
    .cur_line   (cur_line),
    .patch      (patch),
    .cur        (cur),
    .trace_window(trace_window)
  );

  always #10 clk = ~clk;

  integer line;

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // LEGAL INDEXES
    for (line = 0; line < M; line = line + 1) begin
      @(negedge clk);
      fetch_go = 1'b1;
      f1_line  = line;
      f2_line  = M - 1 - line;
      cur_go   = (M % 8 == 0) ? line % 8 == 0 : line % 2 == 0;
      cur_line = line;
      @(negedge clk);
      fetch_go = 1'b0;
      cur_go   = 1'b0;
    end

    // ONE ILLEGAL INDEX
`ifdef ILLEGAL_FETCH
    @(negedge clk);
    fetch_go = 1'b1;
    f2_line  = M;
`endif
`ifdef ILLEGAL_CURRENT
    @(negedge clk);
    cur_go   = 1'b1;
    cur_line = (M % 8 == 0) ? 4 : M - 1;
`endif
    repeat (4) @(posedge clk);
    $display("PASS tb_shift_check at M = %0d", M);
    $finish;
  end

endmodule
