// Crossing FIFO with its clk_sdram reader, as a top for out-of-context timing.
module ooc_sdram_fifo #(
  parameter WIDTH  = 36,
  parameter ADDR   = 11,
  parameter OUTREG = 1
) (
  input  wire             wclk,
  input  wire             wrst_n,
  input  wire             wr_en,
  input  wire [WIDTH-1:0] wr_data,
  output wire             full,
  output wire [ADDR:0]    wr_level,
  input  wire             rclk,
  input  wire             rrst_n,
  input  wire             take,
  output reg  [WIDTH-1:0] word,
  output reg              word_valid,
  output reg  [ADDR:0]    level
);

  // READER INPUTS
  // The harness drives every input from wclk, so the reader's take is
  // registered on rclk to put the read side between rclk registers.
  reg take_held;

  always @(posedge rclk)
    take_held <= take;

  // FIFO
  wire [WIDTH-1:0] fifo_data;
  wire             fifo_empty;
  wire             fifo_rd_en;
  wire [ADDR:0]    fifo_level;
  wire [WIDTH-1:0] stage_data;
  wire             stage_empty;
  wire             stage_rd_en;

  generate
    if (OUTREG != 0) begin : g_outreg
      me_async_fifo #(.WIDTH(WIDTH), .ADDR(ADDR), .OUTREG(1)) u_fifo (
        .wclk(wclk), .wrst_n(wrst_n), .wr_en(wr_en), .wr_data(wr_data), .full(full), .wr_level(wr_level),
        .rclk(rclk), .rrst_n(rrst_n), .rd_en(fifo_rd_en), .rd_data(fifo_data), .empty(fifo_empty),
        .rd_level(fifo_level)
      );

      assign stage_data  = fifo_data;
      assign stage_empty = fifo_empty;
      assign fifo_rd_en  = stage_rd_en;
    end else begin : g_read_register
      // release form: a read register after the RAM, as in me_estimator
      me_async_fifo #(.WIDTH(WIDTH), .ADDR(ADDR)) u_fifo (
        .wclk(wclk), .wrst_n(wrst_n), .wr_en(wr_en), .wr_data(wr_data), .full(full), .wr_level(wr_level),
        .rclk(rclk), .rrst_n(rrst_n), .rd_en(fifo_rd_en), .rd_data(fifo_data), .empty(fifo_empty),
        .rd_level(fifo_level)
      );

      reg [WIDTH-1:0] read_data;
      reg             read_valid;

      assign fifo_rd_en = !fifo_empty && (!read_valid || stage_rd_en);

      always @(posedge rclk or negedge rrst_n)
        if (!rrst_n)
          read_valid <= 1'b0;
        else if (fifo_rd_en)
          read_valid <= 1'b1;
        else if (stage_rd_en)
          read_valid <= 1'b0;

      always @(posedge rclk)
        if (fifo_rd_en)
          read_data <= fifo_data;

      assign stage_data  = read_data;
      assign stage_empty = !read_valid;
    end
  endgenerate

  // READER
  wire [WIDTH-1:0] out_data;
  wire             out_empty;

  me_skid #(.WIDTH(WIDTH)) u_skid (
    .clk      (rclk),
    .rst_n    (rrst_n),
    .flush    (1'b0),
    .in_data  (stage_data),
    .in_empty (stage_empty),
    .in_rd_en (stage_rd_en),
    .out_data (out_data),
    .out_empty(out_empty),
    .out_rd_en(take_held)
  );

  always @(posedge rclk) begin
    word       <= out_data;
    word_valid <= !out_empty;
    level      <= fifo_level;
  end

endmodule
