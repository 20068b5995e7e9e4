// Line window: three slots of line RAMs, line order, alignment and broadcast to the engines.
module me_window #(
  parameter V  = 8,
  parameter M  = 34,
  parameter SB = $clog2(M)             // bits of a line index, 2**SB >= M
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          active,         // clock gate enable

  // LINE RAM WRITE PORT (clk_sdram)
  input  wire          clk_sdram,
  input  wire          rst_sdram_n,
  input  wire          lw_en,
  input  wire [6:0]    lw_ram,
  input  wire [8:0]    lw_addr,
  input  wire [31:0]   lw_data,

  // CANDIDATE FETCH, three words from the cycle after fetch_go
  input  wire          fetch_go,
  input  wire [8:0]    f1_word,
  input  wire [SB-1:0] f1_line,        // RAM of the first of 10 field n-1 lines
  input  wire [1:0]    f1_offset,
  input  wire [8:0]    f2_word,
  input  wire [SB-1:0] f2_line,
  input  wire [1:0]    f2_offset,
  input  wire          ref1_on,        // field n-1 lines read as zero when clear
  input  wire          ref2_on,

  // CURRENT BLOCK, two words from the cycle after cur_go
  input  wire          cur_go,
  input  wire [8:0]    cur_word,
  input  wire [SB-1:0] cur_line,

  output reg  [1279:0] patch,          // valid 8 cycles after fetch_go
  output reg  [511:0]  cur,            // valid 6 cycles after cur_go

  // TRACE TAP SOURCE, registers only
  output wire [67:0]   trace_window
);

  wire gclk;
  wire gce;

  me_clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(1'b0),
    .gclk       (gclk),
    .gce        (gce)
  );

  // READ ADDRESSES AND TAGS
  reg [8:0]    addr0, addr1, addr2;    // current, field n-1, field n-2
  reg [1:0]    fetch_left;
  reg          cur_left;
  reg [SB-1:0] line1_a, line2_a, line0_a;
  reg [1:0]    offset1_a, offset2_a;
  reg          fetch_last_a;

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      fetch_left   <= 2'd0;
      cur_left     <= 1'b0;
      fetch_last_a <= 1'b0;
    end else if (gce) begin
      if (fetch_go)
        fetch_left <= 2'd2;
      else if (fetch_left != 2'd0)
        fetch_left <= fetch_left - 2'd1;
      fetch_last_a <= fetch_left == 2'd1;

      cur_left <= cur_go;
    end

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge gclk)
    if (gce && rst_n) begin
      if (fetch_go) begin
        addr1   <= f1_word;
        addr2   <= f2_word;
        line1_a   <= f1_line;
        line2_a   <= f2_line;
        offset1_a <= f1_offset;
        offset2_a <= f2_offset;
      end else if (fetch_left != 2'd0) begin
        addr1 <= addr1 + 9'd1;
        addr2 <= addr2 + 9'd1;
      end

      if (cur_go) begin
        addr0 <= cur_word;
        line0_a <= cur_line;
      end else if (cur_left)
        addr0 <= addr0 + 9'd1;
    end

  // WRITE PORT COPIES
  // The write port reaches every line RAM. It is registered once per group of
  // eight RAMs, which keeps each copy near its RAMs and the fan-out of the
  // field memory's registers at one load per group. The field memory's line
  // counters are delayed by the same cycle before they cross.
  // The copies are kept, because yosys otherwise merges them back into one
  // register and shares the RAM index decode across the die.
  localparam integer WRITE_GROUPS = (3*M + 7) / 8;

  reg [WRITE_GROUPS-1:0] lw_en_q;
  reg [2:0]              lw_ram_q  [0:WRITE_GROUPS-1];   // RAM within the group
  reg [8:0]              lw_addr_q [0:WRITE_GROUPS-1];
  reg [31:0]             lw_data_q [0:WRITE_GROUPS-1];

  genvar g;
  generate
    for (g = 0; g < WRITE_GROUPS; g = g + 1) begin : g_write
      // Each group takes the SDRAM reset through its own release flop, so
      // the reset's route across the die ends at a flop by the group. It
      // releases one edge after rst_sdram_n, on the same edge as the field
      // memory's units.
      (* keep *) reg released;

      (* keep *) always @(posedge clk_sdram or negedge rst_sdram_n)
        if (!rst_sdram_n)
          released <= 1'b0;
        else
          released <= 1'b1;

      always @(posedge clk_sdram or negedge released)
        if (!released)
          lw_en_q[g] <= 1'b0;
        else
          lw_en_q[g] <= lw_en && lw_ram[6:3] == g;

      (* keep *)
      always @(posedge clk_sdram) begin
        lw_ram_q[g]  <= lw_ram[2:0];
        lw_addr_q[g] <= lw_addr;
        lw_data_q[g] <= lw_data;
      end
    end
  endgenerate

  // LINE RAMS
  wire [3*M*32-1:0] rdata;             // slot, RAM

  genvar s, r;
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_slot
      for (r = 0; r < M; r = r + 1) begin : g_ram
        localparam integer INDEX = s*M + r;
        localparam integer GROUP = INDEX / 8;
        wire [35:0] word;

        me_sram_2p #(.WORDS(512), .BITS(36), .ADDR(9)) u_line (
          .wclk (clk_sdram),
          .wen  (lw_en_q[GROUP] && lw_ram_q[GROUP] == INDEX[2:0]),
          .waddr(lw_addr_q[GROUP]),
          .wdata({4'd0, lw_data_q[GROUP]}),
          .rclk (gclk),
          .ren  (gce),
          .raddr(s == 0 ? addr0 : s == 1 ? addr1 : addr2),
          .rdata(word)
        );

        assign rdata[(s*M + r)*32 +: 32] = word[31:0];
      end
    end
  endgenerate

  // Tags follow the data through the RAM read and the two rotator stages.
  reg [SB-1:0] line1_b, line2_b, line0_b;
  reg [1:0]    offset1_b, offset2_b, offset1_c, offset2_c, offset1_d, offset2_d, offset1_e, offset2_e;
  reg [3:0]    fetch_last_pipe;        // stages b, c, d, e
  reg [2:0]    cur_pipe;               // stages b, c, d
  reg          cur_read;

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      fetch_last_pipe <= 4'd0;
      cur_pipe        <= 3'd0;
      cur_read        <= 1'b0;
    end else if (gce) begin
      fetch_last_pipe <= {fetch_last_pipe[2:0], fetch_last_a};
      cur_read        <= cur_go || cur_left;
      cur_pipe        <= {cur_pipe[1:0], cur_read};
    end

  always @(posedge gclk)
    if (gce) begin
      line1_b   <= line1_a;
      line2_b   <= line2_a;
      line0_b   <= line0_a;
      offset1_b <= offset1_a;
      offset2_b <= offset2_a;
      offset1_c <= offset1_b;
      offset2_c <= offset2_b;
      offset1_d <= offset1_c;
      offset2_d <= offset2_c;
      offset1_e <= offset1_d;
      offset2_e <= offset2_d;
    end

  // LINE ORDER
  wire [319:0] lines1;
  wire [319:0] lines2;
  wire [255:0] lines0;

  me_rotate #(.N(M), .K(10), .WIDTH(32), .SB(SB), .CUT(2), .LIMIT(M)) u_rotate1 (
    .clk(gclk), .ce(gce), .din(rdata[M*32 +: M*32]), .shift(line1_b), .dout(lines1)
  );

  me_rotate #(.N(M), .K(10), .WIDTH(32), .SB(SB), .CUT(2), .LIMIT(M)) u_rotate2 (
    .clk(gclk), .ce(gce), .din(rdata[2*M*32 +: M*32]), .shift(line2_b), .dout(lines2)
  );

  // The current block starts on a line that is a multiple of 8, so with M a
  // multiple of 8 the lines move in groups of eight, and with M even its RAM
  // index is even.
  generate
    if (M % 8 == 0) begin : g_cur_groups
      localparam GROUPS = M / 8;
      localparam GB     = (GROUPS > 1) ? clog2(GROUPS) : 1;
      wire [GB-1:0] group = line0_b[SB-1:3];

      me_rotate #(.N(GROUPS), .K(1), .WIDTH(256), .SB(GB), .CUT(GB > 1 ? 1 : 0)) u_rotate0 (
        .clk(gclk), .ce(gce), .din(rdata[0 +: M*32]), .shift(group), .dout(lines0)
      );
    end else begin : g_cur_lines
      me_rotate #(.N(M), .K(8), .WIDTH(32), .SB(SB), .CUT(2), .LIMIT(M), .EVEN(M % 2 == 0)) u_rotate0 (
        .clk(gclk), .ce(gce), .din(rdata[0 +: M*32]), .shift(line0_b), .dout(lines0)
      );
    end
  endgenerate

  // SHIFT CHECKS
  // The rotators are pruned to the line indexes that the core can give, so an
  // index outside them would read wrong lines without any other symptom.
  // The checks wait for the reset, because an ASIC start state is random.
`ifndef SYNTHESIS
  localparam [SB:0] LINES = M[SB:0];

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge gclk)
    if (gce && rst_n) begin
      if (fetch_go && ({1'b0, f1_line} >= LINES || {1'b0, f2_line} >= LINES))
        $fatal(1, "me_window: fetch line index %0d or %0d is not below M = %0d", f1_line, f2_line, M);
      if (cur_go && {1'b0, cur_line} >= LINES)
        $fatal(1, "me_window: current line index %0d is not below M = %0d", cur_line, M);
      if (cur_go && M % 8 == 0 && cur_line % 8 != 0)
        $fatal(1, "me_window: current line index %0d is not a multiple of 8", cur_line);
      if (cur_go && M % 2 == 0 && cur_line % 2 != 0)
        $fatal(1, "me_window: current line index %0d is odd", cur_line);
    end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // COLLECT AND ALIGN
  reg [1919:0] collect;                // 20 lines of 3 words

  integer k;

  always @(posedge gclk)
    if (gce) begin
      for (k = 0; k < 10; k = k + 1) begin
        collect[k*96 +: 96]       <= {lines1[k*32 +: 32], collect[k*96 + 32 +: 64]};
        collect[(k+10)*96 +: 96]  <= {lines2[k*32 +: 32], collect[(k+10)*96 + 32 +: 64]};
      end
      if (cur_pipe[2])
        for (k = 0; k < 8; k = k + 1)
          cur[k*64 +: 64] <= {lines0[k*32 +: 32], cur[k*64 + 32 +: 32]};
    end

  genvar a, x;
  generate
    for (a = 0; a < 20; a = a + 1) begin : g_align
      wire [95:0] line   = collect[a*96 +: 96];
      wire [1:0]  offset = (a < 10) ? offset1_e : offset2_e;
      wire        on     = (a < 10) ? ref1_on : ref2_on;

      for (x = 0; x < 8; x = x + 1) begin : g_pixel
        reg [7:0] pixel;

        always @(*)
          case (offset)
            2'd0:    pixel = line[x*8 +: 8];
            2'd1:    pixel = line[(x+1)*8 +: 8];
            2'd2:    pixel = line[(x+2)*8 +: 8];
            default: pixel = line[(x+3)*8 +: 8];
          endcase

        always @(posedge gclk)
          if (gce && fetch_last_pipe[3])
            patch[a*64 + x*8 +: 8] <= on ? pixel : 8'd0;
      end
    end
  endgenerate

  // TRACE TAP SOURCE
  assign trace_window = {fetch_last_pipe[3], offset2_e, offset1_e,
                         widen(line2_b), widen(line1_b), widen(line0_b),
                         widen(line2_a), widen(line1_a), widen(line0_a),
                         addr2, addr1, addr0};

  function [5:0] widen;
    input [SB-1:0] line;
    begin
      widen         = 6'd0;
      widen[SB-1:0] = line;
    end
  endfunction

  function integer clog2;
    input integer value;
    integer v;
    begin
      clog2 = 0;
      for (v = value - 1; v > 0; v = v >> 1)
        clog2 = clog2 + 1;
    end
  endfunction

endmodule
