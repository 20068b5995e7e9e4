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
  reg [2:0]  after_event;     // state after the event is taken

  // WORD REGISTER
  reg        word_valid;
  reg [35:0] word;

  // The kind of the word is decoded as it is loaded, so that the take and
  // read enables start from registers and stay within two or three LUTs.
  reg        word_pixels;
  reg        word_start;
  reg        word_line;
  reg        word_end;
  reg        word_broken;
  reg        word_field;
  reg        word_streams;    // pixels or an unknown kind, taken without a stall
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
  reg        line_empty;       // words == 0
  reg        line_is_next;     // line == committed_lines, taken as the burst starts
  reg        close_end;        // second half of a close: the field end event
  reg        video_reset_seen;
`ifdef ME_KNOB_LATE_COMMIT_CLEAR
  reg        first_commit;     // commit count still from the field before
`endif
  reg [2:0]  recent0;
  reg [2:0]  recent1;
  reg [1:0]  recent_valid;

  // Control words wait in the word register until the writer can take them.
  wire take = word_valid && running && !video_in_reset && !video_reset_seen &&
              !(write_open && word_start);

  // Nothing is taken from the FIFO while this side is in reset.
  reg        awake;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      awake <= 1'b0;
    else
      awake <= 1'b1;

  // A streaming word is never a field start, so take reduces to the run test.
  assign capture_rd_en = awake && !capture_empty && !video_in_reset &&
                         (!word_valid || (word_streams && running && !video_reset_seen));

  // KIND DECODE
  wire [3:0] load_kind  = capture_data[35:32];
  wire       load_known = load_kind <= {1'b0, K_FIELD};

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
      word_streams    <= 1'b1;
      word_line_match <= 1'b1;
    end else if (capture_rd_en) begin
      word_pixels     <= load_kind == {1'b0, K_PIXELS};
      word_start      <= load_kind == {1'b0, K_START};
      word_line       <= load_kind == {1'b0, K_LINE};
      word_end        <= load_kind == {1'b0, K_END};
      word_broken     <= load_kind == {1'b0, K_BROKEN};
      word_field      <= load_kind == {1'b0, K_FIELD};
      word_streams    <= load_kind == {1'b0, K_PIXELS} || !load_known;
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
      state              <= W_RUN;
      running            <= 1'b1;
      picking            <= 1'b0;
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
      close_end          <= 1'b0;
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

      if (ring_freeze)
        pending_reset_flag <= 1'b1;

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

      // WORD TAKEN
      // Take implies the run state, so these actions sit outside the state
      // case and their enables do not decode the state register.
      if (take) begin
        if (!write_open) begin
          if (word_start) begin
            if (ring_freeze)
              pending_reset_flag <= 1'b1;
            else begin
              parity     <= word[10];
              generation <= word[14:11];
              reset_flag <= pending_reset_flag | word[15];
              candidate  <= recent0 + 3'd1;
              tries      <= 4'd0;
              tries_last <= 1'b0;
              state      <= W_PICK;
              running    <= 1'b0;
              picking    <= 1'b1;
            end
          end
        end else begin
          if (word_pixels && in_line) begin
            if (words[9])
              overflow <= 1'b1;
            else begin
              buffer_wen   <= 1'b1;
              buffer_waddr <= words[8:0];
              buffer_wdata <= word[31:0];
              words        <= words + 1'b1;
              line_empty   <= 1'b0;
            end
          end

          if (word_line) begin
            if (in_line)
              field_good <= 1'b0;
            in_line    <= 1'b1;
            line       <= word[9:0];
            words      <= 10'd0;
            line_empty <= 1'b1;
            overflow   <= 1'b0;
          end

          if (word_end) begin
            in_line <= 1'b0;
            if (!in_line || !word_line_match || overflow || line_empty)
              field_good <= 1'b0;
            else begin
              req       <= 1'b1;
              req_bank  <= line[1:0];
              req_row   <= field_row(write_slot, line);
              req_count <= words;
              state     <= W_BURST;
              running   <= 1'b0;
              line_is_next <= line == committed_lines;
            end
          end

          if (word_broken) begin
            event_push      <= 1'b1;
            event_push_word <= {E_BROKEN, write_slot, parity, generation, 11'd0, word[9:0]};
            after_event     <= W_RUN;
            state           <= W_EVENT;
            running         <= 1'b0;
          end

          if (word_field) begin
            event_push      <= 1'b1;
            event_push_word <= {E_END, write_slot, parity, generation, 1'b0,
                                word[0], field_good && !in_line, 18'd0};
            write_open      <= 1'b0;
            in_line         <= 1'b0;
            after_event     <= W_RUN;
            state           <= W_EVENT;
            running         <= 1'b0;
          end
        end
      end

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
          event_push_word <= {E_START, candidate, parity, generation, reset_flag, 20'd0};
          pending_reset_flag <= ring_freeze;
          after_event     <= W_RUN;
          state           <= W_EVENT;
          picking         <= 1'b0;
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
      case (state)
        W_RUN:
          if (write_open && (video_in_reset || video_reset_seen || (word_valid && word_start))) begin
            close_end <= 1'b0;
            state     <= W_CLOSE;
            running   <= 1'b0;
          end

        W_PICK: ;

        W_EVENT:
          if (event_taken) begin
            event_push <= 1'b0;
            state      <= after_event;
            running    <= after_event == W_RUN;
          end

        W_BURST: begin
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
            state   <= W_RUN;
            running <= 1'b1;
          end
        end

        // A field cut by a video reset or a missing field end is ended as
        // broken at its next line, then with an end event marked invalid.
        W_CLOSE: begin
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
          state       <= W_EVENT;
        end

        default: begin
          state   <= W_RUN;
          running <= 1'b1;
        end
      endcase
    end

  // TRACE TAP SOURCES
  assign trace_state   = state;
  assign trace_line    = line;
  assign trace_in_line = in_line;
  assign trace_words   = words;

endmodule
