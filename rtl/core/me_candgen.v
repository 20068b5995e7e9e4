// Candidate generator and the two vector store banks.
module me_candgen #(
  parameter V = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  // FIELD
  input  wire        bank,             // bank written in this field
  input  wire [7:0]  columns,          // W/8
  input  wire [6:0]  rows,
  input  wire [7:0]  prev_columns,     // size of the estimator field before, 0 for none
  input  wire [6:0]  prev_rows,

  // BLOCK PREPARATION
  input  wire        prep_go,
  input  wire [7:0]  bx,
  input  wire [6:0]  by,
  input  wire [13:0] address,          // 240 by + bx
  input  wire [3:0]  update_count,
  input  wire        hold,             // a block read by the spatial slots is not stored yet
  output reg         ready,
  output reg  [95:0] candidates,       // slots 0-5, vx in 15:8 and vy in 7:0
  output reg  [15:0] base6,            // this field's vector at (bx, by-1)
  output reg  [15:0] update2,
  output reg  [7:0]  vx_low,
  output reg  [7:0]  vx_high,

  // WINNER WRITE
  input  wire        store_en,
  input  wire [13:0] store_address,
  input  wire [16:0] store_word        // valid, vx, vy
);

  // VECTOR STORE
  reg  [13:0] read_cur;                // bank of this field
  reg  [13:0] read_prev;               // bank of the field before
  reg  [3:0]  ram_cur_q;
  reg  [3:0]  ram_prev_q;
  wire [18*32-1:0] rdata;             // bank, RAM

  genvar g, r;
  generate
    for (g = 0; g < 2; g = g + 1) begin : g_bank
      wire [13:0] raddr = (bank == g) ? read_cur : read_prev;

      for (r = 0; r < 16; r = r + 1) begin : g_ram
        me_sram_2p #(.WORDS(1024), .BITS(18), .ADDR(10)) u_vectors (
          .wclk (clk),
          .wen  (store_en && bank == g && store_address[13:10] == r),
          .waddr(store_address[9:0]),
          .wdata({1'b0, store_word}),
          .rclk (clk),
          .ren  (1'b1),
          .raddr(raddr[9:0]),
          .rdata(rdata[(g*16 + r)*18 +: 18])
        );
      end
    end
  endgenerate

  reg  [17:0] word_cur, word_prev;
  integer     n;

  always @(*) begin
    word_cur  = 18'd0;
    word_prev = 18'd0;
    for (n = 0; n < 32; n = n + 1) begin
      if ({27'd0, bank, ram_cur_q} == n)
        word_cur = rdata[n*18 +: 18];
      if ({27'd0, ~bank, ram_prev_q} == n)
        word_prev = rdata[n*18 +: 18];
    end
  end

  // SEQUENCE
  // Step 1 repeats while hold is high, so no spatial read is taken before
  // the winner it needs is stored.
  reg [2:0]  step;
  reg [7:0]  bx_q;
  reg [6:0]  by_q;
  reg [13:0] address_q;
  reg [3:0]  count_q;
  reg [16:0] word1, word2, word3, word4, word6;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step  <= 3'd0;
      ready <= 1'b0;
    end else if (prep_go) begin
      step  <= 3'd1;
      ready <= 1'b0;
    end else if (step != 3'd0 && !(step == 3'd1 && hold)) begin
      step  <= (step == 3'd6) ? 3'd0 : step + 3'd1;
      ready <= step == 3'd6;
    end

  always @(posedge clk)
    if (prep_go) begin
      bx_q      <= bx;
      by_q      <= by;
      address_q <= address;
      count_q   <= update_count;
    end

  always @(*) begin
    read_cur  = address_q - 14'd239;
    read_prev = address_q + 14'd240;
    case (step)
      3'd2: begin
        read_cur  = address_q - 14'd241;
        read_prev = address_q + 14'd1;
      end
      3'd3:
        read_cur  = address_q - 14'd240;
      default: ;
    endcase
  end

  always @(posedge clk) begin
    ram_cur_q  <= read_cur[13:10];
    ram_prev_q <= read_prev[13:10];
    case (step)
      3'd2: begin
        word1 <= word_prev[16:0];
        word3 <= word_cur[16:0];
      end
      3'd3: begin
        word2 <= word_prev[16:0];
        word4 <= word_cur[16:0];
      end
      3'd4:
        word6 <= word_cur[16:0];
      default: ;
    endcase
  end

  // BASES
  // A neighbor outside the field, or outside the field before for the
  // temporal slots, reads as zero, and so does an entry with its valid bit clear.
  wire last_column = bx_q == columns - 8'd1;
  wire in1 = (by_q + 7'd1 < rows) && (by_q + 7'd1 < prev_rows) && (bx_q < prev_columns);
  wire in2 = !last_column && (bx_q + 8'd1 < prev_columns) && (by_q < prev_rows);
  wire in3 = (by_q != 7'd0) && !last_column;
  wire in4 = (by_q != 7'd0) && (bx_q != 8'd0);
  wire in6 = by_q != 7'd0;

  wire [15:0] base1 = (in1 && word1[16]) ? word1[15:0] : 16'd0;
  wire [15:0] base2 = (in2 && word2[16]) ? word2[15:0] : 16'd0;
  wire [15:0] base3 = (in3 && word3[16]) ? word3[15:0] : 16'd0;
  wire [15:0] base4 = (in4 && word4[16]) ? word4[15:0] : 16'd0;

  // LIMITS AND UPDATES
  wire [9:0] right_room = {(columns - 8'd1 - bx_q), 2'b00};
  wire [9:0] left_room  = {bx_q, 2'b00};
  wire [7:0] low        = (right_room >= 10'd64) ? 8'hC0 : 8'd0 - right_room[7:0];
  wire [7:0] high       = (left_room >= 10'd63) ? 8'd63 : left_room[7:0];
  wire [15:0] update1   = update_entry(count_q);

  // CLAMPS
  wire [95:0] slot;

  me_clamp #(.V(V)) u_clamp0 (.base_vx(8'd0), .base_vy(8'd0), .update_vx(8'd0), .update_vy(8'd0),
    .vx_low(low), .vx_high(high), .vx(slot[0*16+8 +: 8]), .vy(slot[0*16 +: 8]));
  me_clamp #(.V(V)) u_clamp1 (.base_vx(base1[15:8]), .base_vy(base1[7:0]), .update_vx(8'd0), .update_vy(8'd0),
    .vx_low(low), .vx_high(high), .vx(slot[1*16+8 +: 8]), .vy(slot[1*16 +: 8]));
  me_clamp #(.V(V)) u_clamp2 (.base_vx(base2[15:8]), .base_vy(base2[7:0]), .update_vx(8'd0), .update_vy(8'd0),
    .vx_low(low), .vx_high(high), .vx(slot[2*16+8 +: 8]), .vy(slot[2*16 +: 8]));
  me_clamp #(.V(V)) u_clamp3 (.base_vx(base3[15:8]), .base_vy(base3[7:0]), .update_vx(8'd0), .update_vy(8'd0),
    .vx_low(low), .vx_high(high), .vx(slot[3*16+8 +: 8]), .vy(slot[3*16 +: 8]));
  me_clamp #(.V(V)) u_clamp4 (.base_vx(base4[15:8]), .base_vy(base4[7:0]), .update_vx(8'd0), .update_vy(8'd0),
    .vx_low(low), .vx_high(high), .vx(slot[4*16+8 +: 8]), .vy(slot[4*16 +: 8]));
  me_clamp #(.V(V)) u_clamp5 (.base_vx(base3[15:8]), .base_vy(base3[7:0]), .update_vx(update1[15:8]),
    .update_vy(update1[7:0]), .vx_low(low), .vx_high(high), .vx(slot[5*16+8 +: 8]), .vy(slot[5*16 +: 8]));

  always @(posedge clk)
    if (step == 3'd5) begin
      candidates <= slot;
      base6      <= (in6 && word6[16]) ? word6[15:0] : 16'd0;
      update2    <= update_entry(count_q + 4'd5);
      vx_low     <= low;
      vx_high    <= high;
    end

  // Update table, vx in 15:8 and vy in 7:0
  function [15:0] update_entry;
    input [3:0] index;
    case (index)
      4'd0:  update_entry = {8'd0, 8'd1};
      4'd1:  update_entry = {8'd0, 8'hFF};
      4'd2:  update_entry = {8'd1, 8'd0};
      4'd3:  update_entry = {8'hFF, 8'd0};
      4'd4:  update_entry = {8'd0, 8'd2};
      4'd5:  update_entry = {8'd0, 8'hFE};
      4'd6:  update_entry = {8'd0, 8'd4};
      4'd7:  update_entry = {8'd0, 8'hFC};
      4'd8:  update_entry = {8'd2, 8'd0};
      4'd9:  update_entry = {8'hFE, 8'd0};
      4'd10: update_entry = {8'd0, 8'd8};
      4'd11: update_entry = {8'd0, 8'hF8};
      4'd12: update_entry = {8'd3, 8'd0};
      4'd13: update_entry = {8'hFD, 8'd0};
      4'd14: update_entry = {8'd1, 8'd2};
      default: update_entry = {8'hFF, 8'hFE};
    endcase
  endfunction

endmodule
