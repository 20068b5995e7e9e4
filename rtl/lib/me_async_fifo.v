// Asynchronous FIFO with Gray pointers on a two-port SRAM macro.
module me_async_fifo #(
  parameter WIDTH       = 36,
  parameter ADDR        = 9,
  parameter DISTRIBUTED = 0,     // 1: storage in LUT RAM instead of the SRAM macro
  parameter OUTREG      = 0      // 1: RAM output register and a look-ahead buffer in the fabric
) (
  // WRITE SIDE
  input  wire             wclk,
  input  wire             wrst_n,
  input  wire             wr_en,
  input  wire [WIDTH-1:0] wr_data,
  output wire             full,
  output reg  [ADDR:0]    wr_level,

  // READ SIDE
  input  wire             rclk,
  input  wire             rrst_n,
  input  wire             rd_en,       // takes rd_data when !empty
  output wire [WIDTH-1:0] rd_data,     // show-ahead, from flops with OUTREG
  output wire             empty,
  output reg  [ADDR:0]    rd_level     // words not yet fetched, as seen on the read side
);

  // Either side's reset empties the FIFO. Each side sees the other's reset
  // through a synchronizer and holds its own pointers at zero until both
  // sides are out of reset, so no word is written into a side being reset.
  wire rrst_seen_n;
  wire wrst_seen_n;

  me_sync u_rrst_w (.clk(wclk), .rst_n(wrst_n), .d(rrst_n), .q(rrst_seen_n));
  me_sync u_wrst_r (.clk(rclk), .rst_n(rrst_n), .d(wrst_n), .q(wrst_seen_n));

  // WRITE POINTER
  reg  [ADDR:0] wr_bin;
  reg  [ADDR:0] wr_bin_next;     // wr_bin + 1
  reg  [ADDR:0] wr_gray;
  reg  [ADDR:0] rd_bin;
  reg  [ADDR:0] rd_bin_next;     // rd_bin + 1
  reg  [ADDR:0] rd_gray;
  wire [ADDR:0] rd_gray_w;
  wire [ADDR:0] rd_bin_w;
  wire          wr_take = wr_en && !full;

  me_sync #(.WIDTH(ADDR+1)) u_rd_ptr (.clk(wclk), .rst_n(wrst_n), .d(rd_gray), .q(rd_gray_w));

  genvar i;
  generate
    for (i = 0; i <= ADDR; i = i + 1) begin : g_rd_bin
      assign rd_bin_w[i] = ^rd_gray_w[ADDR:i];
    end
  endgenerate

  // Each level is the exact level of one cycle before. Taking the decoded
  // remote pointer and the own pointer from the same earlier cycle keeps the
  // Gray decode out of the subtract and never gives a negative level.
  reg [ADDR:0] rd_bin_late;

  // FULL FLAG
  // Full is decided on flops. The fill is taken against the read pointer
  // of one cycle before, and the write of the last cycle is discounted, so
  // a late view only holds a write back and the FIFO still fills to depth.
  localparam [ADDR:0] DEPTH = 1 << ADDR;

  reg           space_one;       // fill below the depth last cycle
  reg           space_two;       // fill below the depth minus one last cycle
  reg           wrote;           // a word was taken last cycle

  // The fill never exceeds the depth, so both tests are equalities with
  // the late read pointer moved on by the depth, and no carry is needed.
  wire [ADDR:0] rd_wrapped = rd_bin_late ^ {1'b1, {ADDR{1'b0}}};

  assign full = !rrst_seen_n || !(space_two || (space_one && !wrote));

  // Each compare is built from kept pieces of at most four inputs, so the
  // flags stay three and four LUT levels deep wherever synthesis maps them.
  localparam PAIRS = (ADDR + 2) / 2;

  wire [ADDR+1:0] wr_even      = {1'b0, wr_bin};
  wire [ADDR+1:0] wr_next_even = {1'b0, wr_bin_next};
  wire [ADDR+1:0] rd_even      = {1'b0, rd_wrapped};
  (* keep *) wire [PAIRS-1:0] apart_one;   // a pair of wr_bin bits differs
  (* keep *) wire [PAIRS-1:0] apart_two;   // a pair of wr_bin_next bits differs

  genvar pair;
  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
      assign apart_one[pair] = (wr_even[2*pair] != rd_even[2*pair]) || (wr_even[2*pair+1] != rd_even[2*pair+1]);
      assign apart_two[pair] = (wr_next_even[2*pair] != rd_even[2*pair]) ||
                               (wr_next_even[2*pair+1] != rd_even[2*pair+1]);
    end
  endgenerate

  always @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      space_one <= 1'b1;
      space_two <= 1'b1;
      wrote     <= 1'b0;
    end else if (!rrst_seen_n) begin
      space_one <= 1'b1;
      space_two <= 1'b1;
      wrote     <= 1'b0;
    end else begin
      space_one <= |apart_one;
      space_two <= |apart_one && |apart_two;
      wrote     <= wr_take;
    end

  always @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      wr_bin      <= {(ADDR+1){1'b0}};
      wr_bin_next <= {{ADDR{1'b0}}, 1'b1};
      wr_gray     <= {(ADDR+1){1'b0}};
      wr_level    <= {(ADDR+1){1'b0}};
      rd_bin_late <= {(ADDR+1){1'b0}};
    end else if (!rrst_seen_n) begin
      wr_bin      <= {(ADDR+1){1'b0}};
      wr_bin_next <= {{ADDR{1'b0}}, 1'b1};
      wr_gray     <= {(ADDR+1){1'b0}};
      wr_level    <= {(ADDR+1){1'b0}};
      rd_bin_late <= {(ADDR+1){1'b0}};
    end else begin
      if (wr_take) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
        wr_bin_next <= wr_bin_next + 1'b1;
      end
      rd_bin_late <= rd_bin_w;
      wr_level    <= wr_bin - rd_bin_late;
    end

  // READ POINTER
  wire [ADDR:0] wr_gray_r;
  wire          mem_empty = (rd_gray == wr_gray_r);
  wire          fetch;

  wire [ADDR:0] wr_bin_r;

  me_sync #(.WIDTH(ADDR+1)) u_wr_ptr (.clk(rclk), .rst_n(rrst_n), .d(wr_gray), .q(wr_gray_r));

  generate
    for (i = 0; i <= ADDR; i = i + 1) begin : g_wr_bin
      assign wr_bin_r[i] = ^wr_gray_r[ADDR:i];
    end
  endgenerate

  reg [ADDR:0] wr_bin_late;
  reg [ADDR:0] rd_bin_before;

  always @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      rd_bin        <= {(ADDR+1){1'b0}};
      rd_bin_next   <= {{ADDR{1'b0}}, 1'b1};
      rd_gray       <= {(ADDR+1){1'b0}};
      rd_level      <= {(ADDR+1){1'b0}};
      wr_bin_late   <= {(ADDR+1){1'b0}};
      rd_bin_before <= {(ADDR+1){1'b0}};
    end else if (!wrst_seen_n) begin
      rd_bin        <= {(ADDR+1){1'b0}};
      rd_bin_next   <= {{ADDR{1'b0}}, 1'b1};
      rd_gray       <= {(ADDR+1){1'b0}};
      rd_level      <= {(ADDR+1){1'b0}};
      wr_bin_late   <= {(ADDR+1){1'b0}};
      rd_bin_before <= {(ADDR+1){1'b0}};
    end else begin
      wr_bin_late   <= wr_bin_r;
      rd_bin_before <= rd_bin;
      rd_level      <= wr_bin_late - rd_bin_before;
      if (fetch) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
        rd_bin_next <= rd_bin_next + 1'b1;
      end
    end

  // STORAGE
  // Both views read one rclk cycle after fetch, as the macro does, and one
  // more with the output register.
  wire [WIDTH-1:0] ram_data;

  generate
    if (DISTRIBUTED != 0) begin : g_lut_ram
      reg [WIDTH-1:0] mem [0:(1 << ADDR)-1];
      reg [WIDTH-1:0] read_word;

      always @(posedge wclk)
        if (wr_take)
          mem[wr_bin[ADDR-1:0]] <= wr_data;

      always @(posedge rclk)
        if (fetch)
          read_word <= mem[rd_bin[ADDR-1:0]];

      if (OUTREG != 0) begin : g_outreg
        reg [WIDTH-1:0] read_held;

        always @(posedge rclk)
          read_held <= read_word;

        assign ram_data = read_held;
      end else begin : g_direct
        assign ram_data = read_word;
      end
    end else begin : g_macro
      me_sram_2p #(.WORDS(1 << ADDR), .BITS(WIDTH), .ADDR(ADDR), .OUTREG(OUTREG)) u_ram (
        .wclk (wclk),
        .wen  (wr_take),
        .waddr(wr_bin[ADDR-1:0]),
        .wdata(wr_data),
        .rclk (rclk),
        .ren  (fetch),
        .raddr(rd_bin[ADDR-1:0]),
        .rdata(ram_data)
      );
    end
  endgenerate

  // READ DATA
  // Empty follows the synchronized write reset in the cycle it arrives, so
  // no word is taken in the cycle after the read side went into reset.
  generate
    if (OUTREG == 0) begin : g_show_ahead
      reg  out_valid;
      wire rd_take = rd_en && !empty;

      assign fetch = !mem_empty && (!out_valid || rd_take);

      always @(posedge rclk or negedge rrst_n)
        if (!rrst_n)
          out_valid <= 1'b0;
        else if (!wrst_seen_n)
          out_valid <= 1'b0;
        else if (fetch)
          out_valid <= 1'b1;
        else if (rd_take)
          out_valid <= 1'b0;

      assign empty   = !out_valid || !wrst_seen_n;
      assign rd_data = ram_data;
    end else begin : g_look_ahead
      // LOOK-AHEAD BUFFER
      // A word reaches the RAM output two cycles after its fetch and is
      // written into a four-word buffer, which presents it from flops.
      // Credits count words in flight and held, so the buffer never
      // overflows and four credits keep one word per cycle.
      reg [WIDTH-1:0] ahead [0:3];
      reg [1:0]       ahead_write;
      reg [1:0]       ahead_read;
      reg [2:0]       held;          // words in the buffer
      reg             out_valid;
      reg [3:0]       credits_used;  // words in flight and held, bit k set above k
      reg [1:0]       arriving;      // fetch one and two cycles ago

      // The fetch decision uses the written words one cycle late and
      // discounts the fetch of the last cycle, so it is one LUT on flops.
      // The write pointer only grows outside reset, so the late view never
      // shows a word that is not there.
      reg           room_one;        // a word was readable last cycle
      reg           room_two;        // two words were readable last cycle

      always @(posedge rclk or negedge rrst_n)
        if (!rrst_n) begin
          room_one <= 1'b0;
          room_two <= 1'b0;
        end else if (!wrst_seen_n) begin
          room_one <= 1'b0;
          room_two <= 1'b0;
        end else begin
          room_one <= wr_bin_late != rd_bin;
          room_two <= wr_bin_late != rd_bin && wr_bin_late != rd_bin_next;
        end

      wire rd_take = rd_en && !empty;
      wire arrive  = arriving[1];

      assign fetch = !credits_used[3] && (room_two || (room_one && !arriving[0]));

      // The valid flag is decoded from the held count before the step, and
      // the credits are a thermometer code, so no carry sits in either
      // decision.
      always @(posedge rclk or negedge rrst_n)
        if (!rrst_n) begin
          ahead_write  <= 2'd0;
          ahead_read   <= 2'd0;
          held         <= 3'd0;
          credits_used <= 4'd0;
          arriving     <= 2'b00;
          out_valid    <= 1'b0;
        end else if (!wrst_seen_n) begin
          ahead_write  <= 2'd0;
          ahead_read   <= 2'd0;
          held         <= 3'd0;
          credits_used <= 4'd0;
          arriving     <= 2'b00;
          out_valid    <= 1'b0;
        end else begin
          arriving <= {arriving[0], fetch};

          held      <= held + {2'd0, arrive} - {2'd0, rd_take};
          out_valid <= arrive || held[2] || held[1] || (held[0] && !rd_take);

          if (fetch && !rd_take)
            credits_used <= {credits_used[2:0], 1'b1};
          else if (rd_take && !fetch)
            credits_used <= {1'b0, credits_used[3:1]};

          if (arrive)
            ahead_write <= ahead_write + 1'b1;
          if (rd_take)
            ahead_read <= ahead_read + 1'b1;
        end

      always @(posedge rclk)
        if (arrive)
          ahead[ahead_write] <= ram_data;

      assign empty   = !out_valid || !wrst_seen_n;
      assign rd_data = ahead[ahead_read];
    end
  endgenerate

endmodule
