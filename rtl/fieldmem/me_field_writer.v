// Field writer: takes capture FIFO words, writes each line to its SDRAM row and reports field events.
module me_field_writer (
  input  wire         clk,
  input  wire         rst_n,

  // CAPTURE FIFO READ SIDE
  input  wire [35:0]  capture_data,
  input  wire         capture_empty,
  output wire         capture_rd_en,
  input  wire         video_in_reset,
  input  wire         ring_freeze,

  // RING SLOTS HELD BY THE WINDOW
  input  wire [7:0]   ring_in_use,

  // EVENTS
  output reg          event_push,
  output reg  [31:0]  event_push_word,
  input  wire         event_taken,

  // CAPTURE PROGRESS FOR THE REFILL
  output reg          write_open,
  output reg  [2:0]   write_slot,
  output reg  [9:0]   committed_lines,
  output reg          previous_valid,  // the field written before this one
  output reg  [2:0]   previous_slot,
  output reg  [9:0]   previous_lines,

  // SDRAM CLIENT
  output reg          req,
  output reg  [1:0]   req_bank,
  output reg  [11:0]  req_row,
  output reg  [9:0]   req_count,
  input  wire         grant,
  input  wire         write_done,
  input  wire         fetch_en,
  input  wire [8:0]   fetch_col,
  output wire [31:0]  wdata,

  // TRACE TAP SOURCES, registers only
  output wire [2:0]   trace_state,
  output wire [9:0]   trace_line,
  output wire         trace_in_line,
  output wire [9:0]   trace_words
);

  localparam [2:0] K_PIXELS = 3'd0;
  localparam [2:0] K_START  = 3'd1;
  localparam [2:0] K_LINE   = 3'd2;
  localparam [2:0] K_END    = 3'd3;
  localparam [2:0] K_BROKEN = 3'd4;
  localparam [2:0] K_FIELD  = 3'd5;

  localparam [2:0] E_START  = 3'd1;
  localparam [2:0] E_BROKEN = 3'd2;
  localparam [2:0] E_END    = 3'd3;

  localparam [2:0] W_RUN    = 3'd0;
  localparam [2:0] W_PICK   = 3'd1;
  localparam [2:0] W_EVENT  = 3'd2;
  localparam [2:0] W_BURST  = 3'd3;
  localparam [2:0] W_CLOSE  = 3'd4;

  reg [2:0]  state;
  reg        running;         // state == W_RUN
  reg        picking;         // state == W_PICK
  reg        eventing;        // state == W_EVENT
  reg        bursting;        // state == W_BURST
  reg        closing;         // state == W_CLOSE
  reg [2:0]  after_event;     // state after the event is taken

  // WORD REGISTER
  reg        word_valid;
  reg [35:0] word;

  // The kind of the word is decoded as it is loaded.
  reg        word_pixels;
  reg        word_start;
  reg        word_line;
  reg        word_end;
  reg        word_broken;
  reg        word_field;
  reg        word_line_match; // word[9:0] == line

  // FIELD STATE
  reg        in_line;
  reg [9:0]  line;
  reg [9:0]  words;
  reg        overflow;
  reg        field_good;
  reg        parity;
  reg [3:0]  generation;
  reg        pending_reset_flag;
  reg        reset_flag;
  reg        pending_freeze_flag;
  reg        freeze_flag;      // first field written after a ring freeze
  reg        line_empty;       // words == 0
  reg        line_is_next;     // line == committed_lines, one cycle late
  reg        close_end;        // second half of a close: the field end event
  reg        video_reset_seen;
`ifdef ME_KNOB_LATE_COMMIT_CLEAR
  reg        first_commit;     // commit count still from the field before
`endif
  reg [2:0]  recent0;
  reg [2:0]  recent1;
  reg [1:0]  recent_valid;

  // Nothing is taken from the FIFO while this side is in reset.
  reg        awake;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      awake <= 1'b0;
    else
      awake <= 1'b1;

  // TAKE
  // A word is armed one cycle before it is taken, and its actions are
  // decoded into flops as it is armed, so the take cones start at flops.
  // Only a take changes the terms of the decode, so a word is armed only
  // in a cycle without a take. The exception is a pixel word behind a
  // pixel word, which is armed during the take of the one before, so that
  // a line still streams at one word per cycle.
  reg        armed;
  reg        arm_start;        // field start while no field is open
  reg        arm_frozen;       // the same while the ring is frozen
  reg        arm_pixel;        // pixel word written to the line buffer
  reg        arm_overflow;     // pixel word beyond the line buffer
  reg        arm_line;
  reg        arm_cut;          // line word inside a line
  reg        arm_end;
  reg        arm_end_good;     // line end that starts a burst
  reg        arm_broken;
  reg        arm_field;
  reg        words_near_end;   // words >= 510, one cycle late

  // A late words_near_end of zero leaves room for two more pixel words.
  wire arm    = word_valid && !armed && running && !video_in_reset && !video_reset_seen &&
                !(write_open && word_start);
  wire take   = armed && !video_in_reset;
  wire stream = take && arm_pixel && !words_near_end && awake && !capture_empty &&
                capture_data[35:32] == {1'b0, K_PIXELS};

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      armed <= 1'b0;
    else
      armed <= arm || stream;

  always @(posedge clk) begin
    words_near_end <= words >= 10'd510;
    arm_pixel      <= armed || (write_open && word_pixels && in_line && !words[9]);
    arm_overflow   <= !armed && write_open && word_pixels && in_line && words[9];
    arm_line       <= !armed && write_open && word_line;
    arm_cut        <= !armed && write_open && word_line && in_line;
    arm_end        <= !armed && write_open && word_end;
    arm_end_good   <= !armed && write_open && word_end && in_line && word_line_match &&
                      !overflow && !line_empty;
    arm_broken     <= !armed && write_open && word_broken;
    arm_field      <= !armed && write_open && word_field;
  end

  assign capture_rd_en = awake && !capture_empty && !video_in_reset && (!word_valid || armed);

  // KIND DECODE
  wire [3:0] load_kind  = capture_data[35:32];

  // The line cannot change between the load of a word and its take, because
  // only a line word changes it and the next word is loaded after that take.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_pixels     <= 1'b1;
      word_start      <= 1'b0;
      word_line       <= 1'b0;
      word_end        <= 1'b0;
      word_broken     <= 1'b0;
      word_field      <= 1'b0;
      word_line_match <= 1'b1;
    end else if (capture_rd_en) begin
      word_pixels     <= load_kind == {1'b0, K_PIXELS};
      word_start      <= load_kind == {1'b0, K_START};
      word_line       <= load_kind == {1'b0, K_LINE};
      word_end        <= load_kind == {1'b0, K_END};
      word_broken     <= load_kind == {1'b0, K_BROKEN};
      word_field      <= load_kind == {1'b0, K_FIELD};
      word_line_match <= capture_data[9:0] == line;
    end

  // RING SLOT CHOICE
  // The new field never takes a slot named by the window, nor one of the two
  // fields written last, which are the next references. The scan tries one
  // slot per cycle from the slot after the last one written.
  reg  [7:0] excluded;
  reg  [2:0] candidate;
  reg  [3:0] tries;
  reg        candidate_hit;    // excluded[candidate], one cycle behind
  reg        pick_settled;     // candidate_hit belongs to the current candidate
  reg        pick_ready;       // picking, tries != 0 and pick_settled
  reg        tries_last;       // tries == 9

  always @(posedge clk)
    candidate_hit <= excluded[candidate];

`ifdef ME_KNOB_NO_RING_GUARD
  wire [7:0] guarded = 8'd0;
`else
  wire [7:0] guarded = ring_in_use;
`endif

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      excluded <= 8'd0;
    else
      excluded <= guarded |
                  (recent_valid[0] ? (8'd1 << recent0) : 8'd0) |
                  (recent_valid[1] ? (8'd1 << recent1) : 8'd0);

  // LINE BUFFER
  reg        buffer_wen;
  reg [8:0]  buffer_waddr;
  reg [31:0] buffer_wdata;
  wire [31:0] buffer_rdata;

  // The output register stands in for the client's write data register, so
  // the words still reach the controller two cycles after the fetch.
  me_sram_2p #(.WORDS(512), .BITS(32), .ADDR(9), .OUTREG(1)) u_line_buffer (
    .wclk (clk),
    .wen  (buffer_wen),
    .waddr(buffer_waddr),
    .wdata(buffer_wdata),
    .rclk (clk),
    .ren  (fetch_en),
    .raddr(fetch_col),
    .rdata(buffer_rdata)
  );

  assign wdata = buffer_rdata;

  // ROW OF THE LINE
  function [11:0] field_row;
    input [2:0] slot;
    input [9:0] field_line;
    reg   [11:0] base;
    begin
      case (slot)
        3'd0: base = 12'd0;
        3'd1: base = 12'd135;
        3'd2: base = 12'd270;
        3'd3: base = 12'd405;
        3'd4: base = 12'd540;
        3'd5: base = 12'd675;
        3'd6: base = 12'd810;
        default: base = 12'd945;
      endcase
      field_row = base + {4'd0, field_line[9:2]};
    end
  endfunction

  // WRITER
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      after_event        <= W_RUN;
      word_valid         <= 1'b0;
      word               <= 36'd0;
      in_line            <= 1'b0;
      line               <= 10'd0;
      words              <= 10'd0;
      line_empty         <= 1'b1;
      line_is_next       <= 1'b0;
      overflow           <= 1'b0;
      field_good         <= 1'b0;
      parity             <= 1'b0;
      generation         <= 4'd0;
      // The first field after an SDRAM reset skips the parity test, because
      // its predecessor's field start may have been lost with the FIFO.
      pending_reset_flag <= 1'b1;
      pending_freeze_flag <= 1'b0;
      freeze_flag        <= 1'b0;
      close_end          <= 1'b0;
      arm_start          <= 1'b0;
      arm_frozen         <= 1'b0;
      video_reset_seen   <= 1'b0;
      reset_flag         <= 1'b0;
      candidate          <= 3'd0;
      tries              <= 4'd0;
      pick_settled       <= 1'b0;
      pick_ready         <= 1'b0;
      tries_last         <= 1'b0;
      recent0            <= 3'd7;
      recent1            <= 3'd6;
      recent_valid       <= 2'b00;
      write_open         <= 1'b0;
      write_slot         <= 3'd0;
      committed_lines    <= 10'd0;
      previous_valid     <= 1'b0;
      previous_slot      <= 3'd0;
      previous_lines     <= 10'd0;
`ifdef ME_KNOB_LATE_COMMIT_CLEAR
      first_commit       <= 1'b0;
`endif
      event_push         <= 1'b0;
      event_push_word    <= 32'd0;
      req                <= 1'b0;
      req_bank           <= 2'd0;
      req_row            <= 12'd0;
      req_count          <= 10'd0;
      buffer_wen         <= 1'b0;
      buffer_waddr       <= 9'd0;
      buffer_wdata       <= 32'd0;
    end else begin
      buffer_wen <= 1'b0;

      // Both terms hold still from the take of a line end to the end of
      // its burst, so the late compare is valid in W_BURST.
      line_is_next <= line == committed_lines;

      if (ring_freeze) begin
        pending_reset_flag  <= 1'b1;
        pending_freeze_flag <= 1'b1;
      end

      // A video reset may come and go while a burst is waiting.
      if (video_in_reset && write_open)
        video_reset_seen <= 1'b1;

      if (capture_rd_en) begin
        word_valid <= 1'b1;
        word       <= capture_data;
      end else if (take)
        word_valid <= 1'b0;

      // A video reset empties the FIFO, so a word already taken is stale.
      if (video_in_reset)
        word_valid <= 1'b0;

      // RING SLOT SCAN
      // The mask is two cycles behind a window command, so the first try
      // waits. Each try then takes two cycles, so that the slot test is a
      // register and the writer's wide enables do not hang on the mask
      // multiplexer. The try itself decides on pick_ready and tries_last,
      // which follow the scan registers, so the decision is one LUT.
      if (pick_ready) begin
        if (candidate_hit && !tries_last) begin
          candidate    <= candidate + 3'd1;
          tries        <= tries + 1'b1;
          tries_last   <= tries == 4'd8;
          pick_settled <= 1'b0;
          pick_ready   <= 1'b0;
        end else begin
          write_open      <= 1'b1;
          write_slot      <= candidate;
          previous_valid  <= recent_valid[0];
          previous_slot   <= write_slot;
          previous_lines  <= committed_lines;
`ifdef ME_KNOB_LATE_COMMIT_CLEAR
          first_commit    <= 1'b1;
`else
          committed_lines <= 10'd0;
`endif
          in_line         <= 1'b0;
          field_good      <= 1'b1;
          recent0         <= candidate;
          recent1         <= recent0;
          recent_valid    <= {recent_valid[0], 1'b1};
          event_push      <= 1'b1;
          event_push_word <= {E_START, candidate, parity, generation, reset_flag, freeze_flag, 19'd0};
          pending_reset_flag  <= ring_freeze;
          pending_freeze_flag <= ring_freeze;
          after_event     <= W_RUN;
          pick_ready      <= 1'b0;
        end
      end else if (picking) begin
        if (tries == 4'd0) begin
          tries        <= 4'd1;
          pick_settled <= 1'b0;
        end else begin
          pick_settled <= 1'b1;
          pick_ready   <= 1'b1;
        end
      end

      // A field start in an open field waits for the close, and so does any
      // word after a video reset. Neither case can take the word.
      (* parallel_case *)
      case (1'b1)
        running:
          if (write_open && (video_in_reset || video_reset_seen || (word_valid && word_start))) begin
            close_end <= 1'b0;
          end

        picking: ;

        eventing:
          if (event_taken) begin
            event_push <= 1'b0;
          end

        bursting: begin
          if (grant)
            req <= 1'b0;
          if (write_done) begin
`ifdef ME_KNOB_LATE_COMMIT_CLEAR
            first_commit <= 1'b0;
            if (first_commit)
              committed_lines <= (line == 10'd0) ? 10'd1 : 10'd0;
            else
`endif
            if (line_is_next)
              committed_lines <= committed_lines + 1'b1;
            else
              field_good <= 1'b0;
          end
        end

        // A field cut by a video reset or a missing field end is ended as
        // broken at its next line, then with an end event marked invalid.
        closing: begin
          in_line         <= 1'b0;
          event_push      <= 1'b1;
          if (!close_end)
            event_push_word <= {E_BROKEN, write_slot, parity, generation, 11'd0, committed_lines};
          else
            event_push_word <= {E_END, write_slot, parity, generation, 1'b0, 1'b0, 1'b0, 18'd0};
          if (close_end) begin
            write_open       <= 1'b0;
            video_reset_seen <= 1'b0;
          end
          close_end   <= !close_end;
          after_event <= close_end ? W_RUN : W_CLOSE;
        end

        default: ;
      endcase

      // FIELD START ARMED
      // The freeze is sampled as the start is armed, which is the cycle in
      // which a start without the arm step was taken.
      arm_start  <= 1'b0;
      arm_frozen <= 1'b0;
      if (arm) begin
        if (!write_open) begin
          if (word_start) begin
            if (ring_freeze)
              arm_frozen <= 1'b1;
            else
              arm_start <= 1'b1;
          end
        end
      end

      // WORD TAKEN
      // A take happens only in W_RUN without a close, so it excludes every
      // branch above. It comes last so that the video reset term reaches the
      // registers through the final mux only.
      if (take) begin
        if (arm_frozen) begin
          pending_reset_flag  <= 1'b1;
          pending_freeze_flag <= 1'b1;
        end

        if (arm_start) begin
          parity     <= word[10];
          generation <= word[14:11];
          reset_flag <= pending_reset_flag | word[15];
          freeze_flag <= pending_freeze_flag;
          candidate  <= recent0 + 3'd1;
          tries      <= 4'd0;
          tries_last <= 1'b0;
        end

        if (arm_overflow)
          overflow <= 1'b1;

        if (arm_pixel) begin
          buffer_wen   <= 1'b1;
          buffer_waddr <= words[8:0];
          buffer_wdata <= word[31:0];
          words        <= words + 1'b1;
          line_empty   <= 1'b0;
        end

        if (arm_cut)
          field_good <= 1'b0;

        if (arm_line) begin
          in_line    <= 1'b1;
          line       <= word[9:0];
          words      <= 10'd0;
          line_empty <= 1'b1;
          overflow   <= 1'b0;
        end

        if (arm_end)
          in_line <= 1'b0;

        if (arm_end && !arm_end_good)
          field_good <= 1'b0;

        if (arm_end_good) begin
          req       <= 1'b1;
          req_bank  <= line[1:0];
          req_row   <= field_row(write_slot, line);
          req_count <= words;
        end

        if (arm_broken) begin
          event_push      <= 1'b1;
          event_push_word <= {E_BROKEN, write_slot, parity, generation, 11'd0, word[9:0]};
          after_event     <= W_RUN;
        end

        if (arm_field) begin
          event_push      <= 1'b1;
          event_push_word <= {E_END, write_slot, parity, generation, 1'b0,
                              word[0], field_good && !in_line, 18'd0};
          write_open      <= 1'b0;
          in_line         <= 1'b0;
          after_event     <= W_RUN;
        end
      end
    end

  // STATE
  // The next state is written out per one-hot flag, so that each flag and
  // state bit is one sum of products over flops and no branch order of the
  // block above sits in its cone. A take and a close exclude each other.
  wire take_pick  = take && arm_start;
  wire take_burst = take && arm_end_good;
  wire take_event = take && (arm_broken || arm_field);
  wire pick_done  = pick_ready && !(candidate_hit && !tries_last);
  wire run_close  = running && write_open &&
                    (video_in_reset || video_reset_seen || (word_valid && word_start));
  wire event_done = eventing && event_taken;

  wire next_run   = (running && !take_pick && !take_burst && !take_event && !run_close) ||
                    (event_done && after_event == W_RUN) || (bursting && write_done);
  wire next_pick  = take_pick || (picking && !pick_done);
  wire next_event = take_event || pick_done || closing || (eventing && !event_taken);
  wire next_burst = take_burst || (bursting && !write_done);
  wire next_close = run_close || (event_done && after_event == W_CLOSE);

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state    <= W_RUN;
      running  <= 1'b1;
      picking  <= 1'b0;
      eventing <= 1'b0;
      bursting <= 1'b0;
      closing  <= 1'b0;
    end else begin
      state    <= {next_close, next_event || next_burst, next_pick || next_burst};
      running  <= next_run;
      picking  <= next_pick;
      eventing <= next_event;
      bursting <= next_burst;
      closing  <= next_close;
    end

  // TRACE TAP SOURCES
  assign trace_state   = state;
  assign trace_line    = line;
  assign trace_in_line = in_line;
  assign trace_words   = words;

endmodule
