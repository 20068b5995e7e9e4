// Two-word buffer behind a show-ahead FIFO, so that the reader's take decision stays local.
module me_skid #(
  parameter WIDTH = 36
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             flush,

  // FIFO SIDE
  input  wire [WIDTH-1:0] in_data,
  input  wire             in_empty,
  output wire             in_rd_en,

  // READER SIDE
  output wire [WIDTH-1:0] out_data,
  output wire             out_empty,
  input  wire             out_rd_en
);

  reg [WIDTH-1:0] head;
  reg [WIDTH-1:0] second;
  reg             head_valid;
  reg             second_valid;

  // The FIFO is read while the second word is free, which is a flop, and
  // the reader sees the head word and its valid flag straight from flops.
  wire put  = !in_empty && !second_valid;
  wire take = out_rd_en && head_valid;

  assign in_rd_en  = put;
  assign out_empty = !head_valid;
  assign out_data  = head;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else if (flush) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (take)
        head_valid <= second_valid || put;
      else if (put)
        head_valid <= 1'b1;

      if (take)
        second_valid <= 1'b0;
      else if (put && head_valid)
        second_valid <= 1'b1;
    end

  // The words are reset so that the reader's decode of an empty stage is
  // never unknown. A put never meets a valid second word.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head   <= {WIDTH{1'b0}};
      second <= {WIDTH{1'b0}};
    end else begin
      if (take) begin
        if (second_valid)
          head <= second;
        else if (put)
          head <= in_data;
      end else if (put && !head_valid)
        head <= in_data;

      if (put && head_valid && !take)
        second <= in_data;
    end

endmodule
