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

  reg [WIDTH-1:0] word0;
  reg [WIDTH-1:0] word1;
  reg             write_pointer;
  reg             read_pointer;
  reg [1:0]       count;

  // The FIFO is read on registered state alone, and the reader's take moves
  // only the read pointer, so neither side's logic reaches the other's data
  // registers.
  wire put  = !in_empty && count != 2'd2;
  wire take = out_rd_en && count != 2'd0;

  assign in_rd_en  = put;
  assign out_empty = count == 2'd0;
  assign out_data  = read_pointer ? word1 : word0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else if (flush) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count + {1'b0, put} - {1'b0, take};
      if (put)
        write_pointer <= ~write_pointer;
      if (take)
        read_pointer <= ~read_pointer;
    end

  // The words are reset so that the reader's decode of an empty stage is
  // never unknown.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word0 <= {WIDTH{1'b0}};
      word1 <= {WIDTH{1'b0}};
    end else if (put) begin
      if (write_pointer)
        word1 <= in_data;
      else
        word0 <= in_data;
    end

endmodule
