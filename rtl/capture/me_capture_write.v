// Capture FIFO write side: control word queue, lost line words and the word written each cycle.
module me_capture_write (
  input  wire         clk_video,
  input  wire         rst_video_n,

  // DECISIONS OF ONE SAMPLE
  input  wire         decided_write,
  input  wire [35:0]  decided_word,
  input  wire         decided_edge,
  input  wire         decided_start,
  input  wire         decided_open,
  input  wire         decided_broken,
  input  wire         decided_violation,
  input  wire [9:0]   decided_line,
  input  wire         decided_first,
  input  wire [3:0]   decided_generation,
  input  wire         decided_parity,

  // CAPTURE FIFO WRITE SIDE
  output wire         capture_wr_en,
  output wire [35:0]  capture_data,
  input  wire         capture_full,

  // STATUS
  output reg          raster_error,       // pulse per violation
  output reg          overrun_broken      // field broken by a lost line word
);

  localparam KIND_START  = 4'd1;
  localparam KIND_BROKEN = 4'd4;
  localparam KIND_END    = 4'd5;

  // A lost line word breaks the field here, where the FIFO is, so the
  // decisions by the pins never wait for capture_full. From then on this
  // stage drops the field's line words and violations, as the decisions
  // would have done.
  wire       f_edge       = decided_edge;
  wire       start_field  = decided_start;
  wire       in_field     = decided_open;
  wire       field_broken = decided_broken || overrun_broken;
  wire       violation    = decided_violation && !overrun_broken;
  wire       line_write   = decided_write && !overrun_broken;
  wire [9:0] closing_line = decided_line;

  // CONTROL WORD QUEUE
  // Field start, end and broken words wait here when the FIFO is full. Line
  // words are never queued: one that cannot be written breaks the field.
  // The queue holds at most the broken and end words of the field that
  // closed, the start of the next field and one broken word of that field,
  // in this order, so each has its own slot and flag instead of a position.
  reg       closing_waiting;          // broken word of the closed field
  reg [9:0] closing_held;
  reg       end_waiting;
  reg       end_valid;
  reg       start_waiting;
  reg [5:0] start_held;               // first field, generation, parity
  reg       broken_waiting;           // broken word of the open field
  reg [9:0] broken_held;
  reg       queue_waiting;            // any of the four

  // The write side is combinational so that the word and capture_full are
  // judged in the same cycle as the FIFO takes the word. capture_full is one
  // LUT from the FIFO's flops, so it enters each cone as late as it can.
  wire line_due    = decided_write && in_field && !field_broken;  // lost if not written now
  wire queue_write = queue_waiting && !capture_full;
  wire overrun     = line_due && (queue_waiting || capture_full);

  assign capture_wr_en = !capture_full && (queue_waiting || line_write);
  assign capture_data  = closing_waiting ? {KIND_BROKEN, 22'd0, closing_held} :
                         end_waiting     ? {KIND_END, 31'd0, end_valid} :
                         start_waiting   ? {KIND_START, 16'd0, start_held, 10'd0} :
                         broken_waiting  ? {KIND_BROKEN, 22'd0, broken_held} :
                         decided_word;

  // The queue must be empty at an F edge. If it is not, the FIFO was full
  // for a whole field and every queued word is dropped, and the field writer
  // ends the open field itself when the next field start arrives.
  wire keep_queue = queue_waiting;

  // Each flag stays unless its word is the one taken, which is the first
  // waiting word when the FIFO is not full.
  wire several = (closing_waiting && (end_waiting || start_waiting || broken_waiting)) ||
                 (end_waiting && (start_waiting || broken_waiting)) || (start_waiting && broken_waiting);

  reg closing_next, end_next, start_next, broken_next, waiting_next;

  always @(*) begin
    closing_next = closing_waiting && !queue_write;
    end_next     = end_waiting && (!queue_write || closing_waiting);
    start_next   = start_waiting && (!queue_write || closing_waiting || end_waiting);
    broken_next  = broken_waiting && (!queue_write || closing_waiting || end_waiting || start_waiting);
    waiting_next = violation || overrun || (queue_waiting && (capture_full || several));

    if ((violation || overrun) && !f_edge) begin
      broken_next = 1'b1;
    end

    // field edge
    if (f_edge) begin
      closing_next = 1'b0;
      end_next     = 1'b0;
      start_next   = start_field;
      broken_next  = 1'b0;
      waiting_next = start_field || (!keep_queue && in_field);
      if (!keep_queue && in_field) begin
        // broken, end, start of the closing and the opening field
        closing_next = !field_broken && (violation || overrun);
        end_next     = 1'b1;
      end
    end
  end

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      raster_error    <= 1'b0;
      overrun_broken  <= 1'b0;
      closing_waiting <= 1'b0;
      closing_held    <= 10'd0;
      end_waiting     <= 1'b0;
      end_valid       <= 1'b0;
      start_waiting   <= 1'b0;
      start_held      <= 6'd0;
      broken_waiting  <= 1'b0;
      broken_held     <= 10'd0;
      queue_waiting   <= 1'b0;
    end else begin
      raster_error    <= violation;
      closing_waiting <= closing_next;
      end_waiting     <= end_next;
      start_waiting   <= start_next;
      broken_waiting  <= broken_next;
      queue_waiting   <= waiting_next;

      // field broken
      if (overrun)
        overrun_broken <= 1'b1;

      // A broken word of the open field is taken in the cycle it is found.
      if (!broken_waiting)
        broken_held <= closing_line;

      // field edge
      if (f_edge) begin
        overrun_broken <= 1'b0;
        closing_held   <= closing_line;
        end_valid      <= !field_broken && !(violation || overrun);
        start_held     <= {decided_first, decided_generation, decided_parity};
      end
    end

endmodule
