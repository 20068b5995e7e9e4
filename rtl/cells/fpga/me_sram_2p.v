// Two-port SRAM macro, FPGA view on ECP5 block RAM.
module me_sram_2p #(
  parameter WORDS  = 512,
  parameter BITS   = 36,
  parameter ADDR   = 9,
  parameter OUTREG = 0               // 1: block output registers, rdata two rclk cycles after ren
) (
  input  wire            wclk,
  input  wire            wen,
  input  wire [ADDR-1:0] waddr,
  input  wire [BITS-1:0] wdata,
  input  wire            rclk,
  input  wire            ren,
  input  wire [ADDR-1:0] raddr,
  output wire [BITS-1:0] rdata
);

  // BLOCK SHAPE
  // Every EBR is 18 kbit. The shape with the fewest blocks wins, and on a
  // tie the deeper shape, so that most memories need no output mux.
  function integer shape_width;
    input integer index;
    begin
      case (index)
        0:       shape_width = 36;
        1:       shape_width = 18;
        2:       shape_width = 9;
        3:       shape_width = 4;
        4:       shape_width = 2;
        default: shape_width = 1;
      endcase
    end
  endfunction

  function integer shape_depth_bits;
    input integer index;
    begin
      shape_depth_bits = 9 + index;
    end
  endfunction

  function integer shape_blocks;
    input integer index;
    begin
      shape_blocks = ((WORDS + (1 << shape_depth_bits(index)) - 1) >> shape_depth_bits(index)) *
                     ((BITS + shape_width(index) - 1) / shape_width(index));
    end
  endfunction

  function integer best_shape;
    input integer unused;
    integer index;
    begin
      best_shape = 0;
      for (index = 1; index < 6; index = index + 1)
        if (shape_blocks(index) <= shape_blocks(best_shape))
          best_shape = index;
    end
  endfunction

  localparam SHAPE      = best_shape(0);
  localparam WIDTH      = shape_width(SHAPE);
  localparam DEPTH_BITS = shape_depth_bits(SHAPE);
  localparam COLUMNS    = (BITS + WIDTH - 1) / WIDTH;
  localparam ROWS       = (WORDS + (1 << DEPTH_BITS) - 1) >> DEPTH_BITS;
  localparam ROW_BITS   = (ROWS > 1) ? ADDR - DEPTH_BITS : 1;
  localparam PADDED     = COLUMNS * WIDTH;
  localparam REGMODE    = (OUTREG != 0) ? "OUTREG" : "NOREG";

  // ADDRESS SPLIT
  // The word address sits in the upper DEPTH_BITS of the 14-bit block address.
  function [13:0] block_address;
    input [ADDR-1:0] address;
    integer          bit_index;
    begin
      block_address = 14'd0;
      for (bit_index = 0; bit_index < DEPTH_BITS; bit_index = bit_index + 1)
        if (bit_index < ADDR)
          block_address[14 - DEPTH_BITS + bit_index] = address[bit_index];
    end
  endfunction

  wire [13:0]         write_word = block_address(waddr);
  wire [13:0]         read_word  = block_address(raddr);
  wire [ROW_BITS-1:0] write_row;
  wire [ROW_BITS-1:0] read_row;
  reg  [ROW_BITS-1:0] read_row_held;

  generate
    if (ROWS > 1) begin : g_rows
      assign write_row = waddr[ADDR-1:DEPTH_BITS];
      assign read_row  = raddr[ADDR-1:DEPTH_BITS];
    end else begin : g_single_row
      assign write_row = 1'b0;
      assign read_row  = 1'b0;
    end
  endgenerate

  // The output mux follows the row of the last read, so it holds with ren low
  // exactly as the block outputs do.
  always @(posedge rclk)
    if (ren)
      read_row_held <= read_row;

  // With the output registers the blocks show the latch one cycle late, so
  // the mux select follows one cycle late as well.
  reg [ROW_BITS-1:0] read_row_late;

  always @(posedge rclk)
    read_row_late <= read_row_held;

  wire [ROW_BITS-1:0] read_row_out = (OUTREG != 0) ? read_row_late : read_row_held;

  // BLOCKS
  wire [PADDED-1:0] write_padded;

  generate
    if (PADDED > BITS) begin : g_pad
      assign write_padded = {{(PADDED - BITS){1'b0}}, wdata};
    end else begin : g_no_pad
      assign write_padded = wdata;
    end
  endgenerate

  wire [PADDED-1:0] row_data [0:ROWS-1];

  genvar row, column;
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_row
      localparam [ROW_BITS-1:0] ROW_INDEX = row;

      wire row_write = wen && (write_row == ROW_INDEX);
      wire row_read  = ren && (read_row == ROW_INDEX);

      for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
        wire [WIDTH-1:0] column_in = write_padded[column*WIDTH +: WIDTH];
        wire [WIDTH-1:0] column_out;

        if (WIDTH == 36) begin : g_wide
          wire [35:0] out;

          PDPW16KD #(
            .DATA_WIDTH_W(36),
            .DATA_WIDTH_R(36),
            .REGMODE(REGMODE),
            .RESETMODE("SYNC"),
            .GSR("DISABLED")
          ) u_ebr (
            .CLKW(wclk), .CEW(row_write), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
            .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
            .ADW8(write_word[13]), .ADW7(write_word[12]), .ADW6(write_word[11]),
            .ADW5(write_word[10]), .ADW4(write_word[9]), .ADW3(write_word[8]),
            .ADW2(write_word[7]), .ADW1(write_word[6]), .ADW0(write_word[5]),
            .DI35(column_in[35]), .DI34(column_in[34]), .DI33(column_in[33]), .DI32(column_in[32]),
            .DI31(column_in[31]), .DI30(column_in[30]), .DI29(column_in[29]), .DI28(column_in[28]),
            .DI27(column_in[27]), .DI26(column_in[26]), .DI25(column_in[25]), .DI24(column_in[24]),
            .DI23(column_in[23]), .DI22(column_in[22]), .DI21(column_in[21]), .DI20(column_in[20]),
            .DI19(column_in[19]), .DI18(column_in[18]), .DI17(column_in[17]), .DI16(column_in[16]),
            .DI15(column_in[15]), .DI14(column_in[14]), .DI13(column_in[13]), .DI12(column_in[12]),
            .DI11(column_in[11]), .DI10(column_in[10]), .DI9(column_in[9]), .DI8(column_in[8]),
            .DI7(column_in[7]), .DI6(column_in[6]), .DI5(column_in[5]), .DI4(column_in[4]),
            .DI3(column_in[3]), .DI2(column_in[2]), .DI1(column_in[1]), .DI0(column_in[0]),
            .CLKR(rclk), .CER(row_read), .OCER(1'b1), .RST(1'b0),
            .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
            .ADR13(read_word[13]), .ADR12(read_word[12]), .ADR11(read_word[11]),
            .ADR10(read_word[10]), .ADR9(read_word[9]), .ADR8(read_word[8]),
            .ADR7(read_word[7]), .ADR6(read_word[6]), .ADR5(read_word[5]),
            .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
            .DO35(out[35]), .DO34(out[34]), .DO33(out[33]), .DO32(out[32]),
            .DO31(out[31]), .DO30(out[30]), .DO29(out[29]), .DO28(out[28]),
            .DO27(out[27]), .DO26(out[26]), .DO25(out[25]), .DO24(out[24]),
            .DO23(out[23]), .DO22(out[22]), .DO21(out[21]), .DO20(out[20]),
            .DO19(out[19]), .DO18(out[18]), .DO17(out[17]), .DO16(out[16]),
            .DO15(out[15]), .DO14(out[14]), .DO13(out[13]), .DO12(out[12]),
            .DO11(out[11]), .DO10(out[10]), .DO9(out[9]), .DO8(out[8]),
            .DO7(out[7]), .DO6(out[6]), .DO5(out[5]), .DO4(out[4]),
            .DO3(out[3]), .DO2(out[2]), .DO1(out[1]), .DO0(out[0])
          );

          assign column_out = out;
        end else begin : g_narrow
          wire [17:0] in  = {{(18 - WIDTH){1'b0}}, column_in};
          wire [17:0] out;

          // In the 18-bit shape the two lowest address bits are byte enables.
          wire [1:0]  low_bits = (WIDTH == 18) ? 2'b11 : write_word[1:0];

          DP16KD #(
            .DATA_WIDTH_A(WIDTH),
            .DATA_WIDTH_B(WIDTH),
            .REGMODE_A("NOREG"),
            .REGMODE_B(REGMODE),
            .RESETMODE("SYNC"),
            .WRITEMODE_A("NORMAL"),
            .WRITEMODE_B("NORMAL"),
            .GSR("DISABLED")
          ) u_ebr (
            .CLKA(wclk), .CEA(row_write), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
            .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
            .ADA13(write_word[13]), .ADA12(write_word[12]), .ADA11(write_word[11]),
            .ADA10(write_word[10]), .ADA9(write_word[9]), .ADA8(write_word[8]),
            .ADA7(write_word[7]), .ADA6(write_word[6]), .ADA5(write_word[5]),
            .ADA4(write_word[4]), .ADA3(write_word[3]), .ADA2(write_word[2]),
            .ADA1(low_bits[1]), .ADA0(low_bits[0]),
            .DIA17(in[17]), .DIA16(in[16]), .DIA15(in[15]), .DIA14(in[14]), .DIA13(in[13]),
            .DIA12(in[12]), .DIA11(in[11]), .DIA10(in[10]), .DIA9(in[9]), .DIA8(in[8]),
            .DIA7(in[7]), .DIA6(in[6]), .DIA5(in[5]), .DIA4(in[4]), .DIA3(in[3]),
            .DIA2(in[2]), .DIA1(in[1]), .DIA0(in[0]),
            .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(),
            .DOA9(), .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(),
            .DOA1(), .DOA0(),
            .CLKB(rclk), .CEB(row_read), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
            .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
            .ADB13(read_word[13]), .ADB12(read_word[12]), .ADB11(read_word[11]),
            .ADB10(read_word[10]), .ADB9(read_word[9]), .ADB8(read_word[8]),
            .ADB7(read_word[7]), .ADB6(read_word[6]), .ADB5(read_word[5]),
            .ADB4(read_word[4]), .ADB3(read_word[3]), .ADB2(read_word[2]),
            .ADB1(read_word[1]), .ADB0(read_word[0]),
            .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0),
            .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0),
            .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
            .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
            .DOB17(out[17]), .DOB16(out[16]), .DOB15(out[15]), .DOB14(out[14]), .DOB13(out[13]),
            .DOB12(out[12]), .DOB11(out[11]), .DOB10(out[10]), .DOB9(out[9]), .DOB8(out[8]),
            .DOB7(out[7]), .DOB6(out[6]), .DOB5(out[5]), .DOB4(out[4]), .DOB3(out[3]),
            .DOB2(out[2]), .DOB1(out[1]), .DOB0(out[0])
          );

          assign column_out = out[WIDTH-1:0];
        end

        assign row_data[row][column*WIDTH +: WIDTH] = column_out;
      end
    end
  endgenerate

  // OUTPUT
  generate
    if (ROWS > 1) begin : g_mux
      assign rdata = row_data[read_row_out][BITS-1:0];
    end else begin : g_direct
      assign rdata = row_data[0][BITS-1:0];
    end
  endgenerate

endmodule
