// Asynchronous FIFO with Gray pointers on a two-port SRAM macro.
module me_async_fifo #(
  parameter WIDTH       = 36,
  parameter ADDR        = 9,
  parameter DISTRIBUTED = 0      // 1: storage in LUT RAM instead of the SRAM macro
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
  output wire [WIDTH-1:0] rd_data,     // show-ahead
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
  reg  [ADDR:0] wr_gray;
  reg  [ADDR:0] rd_bin;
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

  assign full = !rrst_seen_n ||
                (wr_gray == {~rd_gray_w[ADDR:ADDR-1], rd_gray_w[ADDR-2:0]});

  // Each level is the exact level of one cycle before. Taking the decoded
  // remote pointer and the own pointer from the same earlier cycle keeps the
  // Gray decode out of the subtract and never gives a negative level.
  reg [ADDR:0] rd_bin_late;

  always @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      wr_bin      <= {(ADDR+1){1'b0}};
      wr_gray     <= {(ADDR+1){1'b0}};
      wr_level    <= {(ADDR+1){1'b0}};
      rd_bin_late <= {(ADDR+1){1'b0}};
    end else if (!rrst_seen_n) begin
      wr_bin      <= {(ADDR+1){1'b0}};
      wr_gray     <= {(ADDR+1){1'b0}};
      wr_level    <= {(ADDR+1){1'b0}};
      rd_bin_late <= {(ADDR+1){1'b0}};
    end else begin
      if (wr_take) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
      end
      rd_bin_late <= rd_bin_w;
      wr_level    <= wr_bin - rd_bin_late;
    end

  // READ POINTER
  wire [ADDR:0] wr_gray_r;
  reg           out_valid;
  wire          mem_empty = (rd_gray == wr_gray_r);
  wire          rd_take   = rd_en && out_valid;
  wire          fetch     = !mem_empty && (!out_valid || rd_take);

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
      rd_bin      <= {(ADDR+1){1'b0}};
      rd_gray     <= {(ADDR+1){1'b0}};
      out_valid   <= 1'b0;
      rd_level      <= {(ADDR+1){1'b0}};
      wr_bin_late   <= {(ADDR+1){1'b0}};
      rd_bin_before <= {(ADDR+1){1'b0}};
    end else if (!wrst_seen_n) begin
      rd_bin      <= {(ADDR+1){1'b0}};
      rd_gray     <= {(ADDR+1){1'b0}};
      out_valid   <= 1'b0;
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
      end
      if (fetch)
        out_valid <= 1'b1;
      else if (rd_take)
        out_valid <= 1'b0;
    end

  assign empty = !out_valid;

  // STORAGE
  // Both views read one rclk cycle after fetch, as the macro does.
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

      assign rd_data = read_word;
    end else begin : g_macro
      me_sram_2p #(.WORDS(1 << ADDR), .BITS(WIDTH), .ADDR(ADDR)) u_ram (
        .wclk (wclk),
        .wen  (wr_take),
        .waddr(wr_bin[ADDR-1:0]),
        .wdata(wr_data),
        .rclk (rclk),
        .ren  (fetch),
        .raddr(rd_bin[ADDR-1:0]),
        .rdata(rd_data)
      );
    end
  endgenerate

endmodule
