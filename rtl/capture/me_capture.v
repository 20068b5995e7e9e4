// Video capture: TRS decode, whole-raster check, luma packing and capture FIFO write side.
module me_capture (
  input  wire         clk_video,
  input  wire         rst_video_n,

  // VIDEO PINS THROUGH I/O-CELL REGISTERS
  input  wire [9:0]   vid_y,
  input  wire [9:0]   vid_c,

  // SETTINGS FROM THE CORE (me_handshake destination side)
  input  wire         settings_valid,
  input  wire [95:0]  settings,        // layout in the specification
  input  wire         ring_freeze,     // synchronized to clk_video

  // CAPTURE FIFO WRITE SIDE
  output wire         capture_wr_en,
  output wire [35:0]  capture_data,
  input  wire         capture_full,

  input  wire [11:0]  capture_wr_level, // write-side level of the capture FIFO

  // STATUS (clk_video)
  output reg          settings_loaded,
  output reg          raster_error,    // pulse per violation

  // TRACE TAP (clk_video)
  output reg  [95:0]  trace_capture,   // group 8
  output wire         trace_violation
);

  localparam KIND_PIXELS = 4'd0;
  localparam KIND_START  = 4'd1;
  localparam KIND_LINE   = 4'd2;
  localparam KIND_GOOD   = 4'd3;
  localparam KIND_BROKEN = 4'd4;
  localparam KIND_END    = 4'd5;

  // INPUT STAGE
  reg [9:0] y0, y1, y2, y3;
  reg [9:0] c0, c1, c2, c3;

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      {y0, y1, y2, y3} <= 40'd0;
      {c0, c1, c2, c3} <= 40'd0;
    end else begin
      {y0, y1, y2, y3} <= {vid_y, y0, y1, y2};
      {c0, c1, c2, c3} <= {vid_c, c0, c1, c2};
    end

  // TRS DECODE
  // y0 is the word under decision. A TRS code ends with XYZ in y0 after the
  // preamble 3FF, 000, 000 in y3, y2, y1.
  wire y_preamble = (y3 == 10'h3FF) && (y2 == 10'h000) && (y1 == 10'h000);
  wire c_preamble = (c3 == 10'h3FF) && (c2 == 10'h000) && (c1 == 10'h000);
  wire code_f     = y0[8];
  wire code_v     = y0[7];
  wire code_h     = y0[6];
  wire [3:0] protection = {code_v ^ code_h, code_f ^ code_h, code_f ^ code_v, code_f ^ code_v ^ code_h};
  wire code_ok    = y0[9] && (y0[5:2] == protection) && c_preamble && (c0 == y0);
  wire trs        = y_preamble;
  wire eav        = trs && code_ok && code_h;
  wire sav        = trs && code_ok && !code_h;
  wire code_bad   = trs && !code_ok;

  // SETTINGS
  // A received word waits here until the next field start, so the field in
  // progress is checked against the settings it started with.
  reg [81:0] next_settings;
  reg        next_pending;

  reg [11:0] line_samples;
  reg [11:0] active_samples;
  reg [9:0]  active_lines;
  reg [10:0] field_lines [0:1];
  reg [10:0] first_active [0:1];
  reg [10:0] end_active [0:1];
  reg [3:0]  generation;

  // LINE STATE
  reg        line_known;        // an EAV has been seen
  reg [12:0] since_eav;         // cycles since the last EAV XYZ, saturating
  reg [12:0] since_sav;         // cycles since the last SAV XYZ, saturating
  reg        sav_seen;          // SAV in the current line
  reg        line_f;
  reg        line_v;
  reg        line_active;       // current line is captured
  reg [9:0]  line_number;       // active line of the current line
  reg [11:0] pixel;             // next pixel of the current line
  reg [23:0] pixel_shift;

  // FIELD STATE
  reg        in_field;
  reg        field_parity;
  reg [10:0] field_line;        // line of the current field, 0 at the F edge
  reg        field_broken;
  reg        after_reset;       // no field started since reset

  // CONTROL WORD QUEUE
  // Field start, end and broken words wait here when the FIFO is full. Line
  // words are never queued: one that cannot be written breaks the field.
  reg [35:0] queue [0:3];
  reg [2:0]  queue_count;

  // FIELD TIMING
  wire        parity_next   = code_f;
  wire [10:0] line_next     = field_line + 11'd1;
  wire        f_edge        = eav && line_known && (code_f != line_f);
  wire        expect_active = (line_next >= first_active[field_parity]) &&
                              (line_next <  end_active[field_parity]);
  wire [10:0] active_offset = line_next - first_active[field_parity];

  // Active line hit by a violation of line n of the field
  function [9:0] hit_line;
    input [10:0] line;
    input        parity;
    reg   [10:0] offset;
    begin
      offset = line - first_active[parity];
      if (line < first_active[parity])
        hit_line = 10'd0;
      else if (line >= end_active[parity])
        hit_line = active_lines;
      else
        hit_line = offset[9:0];
    end
  endfunction

  // LINE CHECKS
  // At an EAV the line that ends is checked: EAV-to-EAV length, SAV present
  // with matching F and V, active length.
  wire line_length_bad = (since_eav != {1'b0, line_samples});
  wire active_bad      = !sav_seen || (since_sav != {1'b0, active_samples} + 13'd4);
  wire end_line_bad    = line_known && (line_length_bad || active_bad);

  // Vertical check of the line that starts at this EAV
  wire field_short     = f_edge && (line_next != field_lines[field_parity]);
  wire field_long      = !f_edge && (line_next >= field_lines[field_parity]);
  wire vertical_bad    = !f_edge && (field_long || (code_v == expect_active));

  // SAV check against its EAV
  wire sav_bad         = sav && (!line_known || sav_seen || (code_f != line_f) || (code_v != line_v));

  // Pixel cycle of a captured line
  wire pixel_cycle     = line_active && sav_seen && !trs && (pixel < active_samples);

  // WORD SELECTION
  reg        line_write;
  reg [35:0] line_word;

  always @(*) begin
    line_write = 1'b0;
    line_word  = 36'd0;
    if (eav && line_active && !end_line_bad) begin
      line_write = 1'b1;
      line_word  = {KIND_GOOD, 22'd0, line_number};
    end else if (sav && !sav_bad && in_field && !field_broken && !line_v) begin
      line_write = 1'b1;
      line_word  = {KIND_LINE, 22'd0, line_number};
    end else if (pixel_cycle && (pixel[1:0] == 2'd3)) begin
      line_write = 1'b1;
      line_word  = {KIND_PIXELS, y0[9:2], pixel_shift};
    end
  end

  // The write side is combinational so that the word and capture_full are
  // judged in the same cycle as the FIFO takes the word.
  wire queue_write = (queue_count != 3'd0) && !capture_full;
  wire line_taken  = line_write && (queue_count == 3'd0) && !capture_full;
  wire overrun     = line_write && !line_taken && in_field && !field_broken;

  assign capture_wr_en = queue_write || line_taken;
  assign capture_data  = queue_write ? queue[0] : line_word;

  // RASTER AND FIELD CONTROL
  // Violations of the current field, in the order they are found
  // Line 0 of a new field is checked in the cycle after its F edge, once the
  // settings of the new field are in place.
  reg  first_line;
  wire first_active_zero = (first_active[field_parity] == 11'd0) && (active_lines != 10'd0);

  wire violation_line   = in_field && !field_broken && eav && end_line_bad;
  wire violation_code   = in_field && !field_broken && (code_bad || sav_bad);
  wire violation_vert   = in_field && !field_broken && eav && line_known && (vertical_bad || field_short);
  wire violation_first  = in_field && !field_broken && first_line && (line_v == first_active_zero);
  wire violation        = violation_line || violation_code || violation_vert || violation_first;

  wire [9:0] violation_at = (violation_line || violation_code) ? hit_line(field_line, field_parity) :
                            violation_first ? 10'd0 :
                            hit_line(line_next, field_parity);

  // The field that closes at an F edge is broken by a violation or a lost
  // line word found in that same cycle.
  wire [9:0] closing_line = violation ? violation_at : line_number;

  wire start_field = f_edge && settings_loaded && !ring_freeze;

  // The queue must be empty at an F edge. If it is not, the FIFO was full
  // for a whole field and every queued word is dropped, and the field writer
  // ends the open field itself when the next field start arrives.
  wire keep_queue = (queue_count != 3'd0);

  wire [2:0] queue_next = queue_count - (queue_write ? 3'd1 : 3'd0);
  wire [1:0] queue_slot = queue_next[1:0];

  integer index;

  // TRACE TAP
  // Registers that sample existing state only, so the raster checks gain no
  // logic depth.
  reg [15:0] violations;              // since the video reset, saturating
  reg        protection_bad;          // last timing reference

  wire [11:0] samples_seen = since_eav[12] ? 12'hFFF : since_eav[11:0];

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      violations     <= 16'd0;
      protection_bad <= 1'b0;
      trace_capture  <= 96'd0;
    end else begin
      if (raster_error && violations != 16'hFFFF)
        violations <= violations + 16'd1;
      if (trs)
        protection_bad <= y0[5:2] != protection;
      trace_capture <= {24'd0, violations, capture_wr_level, generation, protection_bad, after_reset,
                        field_broken, in_field, line_active, line_v, line_f, samples_seen,
                        line_number, field_line};
    end

  assign trace_violation = raster_error;

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      next_settings   <= 82'd0;
      next_pending    <= 1'b0;
      settings_loaded <= 1'b0;
      line_samples    <= 12'd0;
      active_samples  <= 12'd0;
      active_lines    <= 10'd0;
      field_lines[0]  <= 11'd0;
      field_lines[1]  <= 11'd0;
      first_active[0] <= 11'd0;
      first_active[1] <= 11'd0;
      end_active[0]   <= 11'd0;
      end_active[1]   <= 11'd0;
      generation      <= 4'd0;
      line_known      <= 1'b0;
      since_eav       <= 13'd0;
      since_sav       <= 13'd0;
      sav_seen        <= 1'b0;
      line_f          <= 1'b0;
      line_v          <= 1'b1;
      line_active     <= 1'b0;
      line_number     <= 10'd0;
      pixel           <= 12'd0;
      pixel_shift     <= 24'd0;
      in_field        <= 1'b0;
      field_parity    <= 1'b0;
      field_line      <= 11'd0;
      field_broken    <= 1'b0;
      after_reset     <= 1'b1;
      raster_error    <= 1'b0;
      first_line      <= 1'b0;
      queue_count     <= 3'd0;
      for (index = 0; index < 4; index = index + 1)
        queue[index] <= 36'd0;
    end else begin
      raster_error <= violation;
      first_line   <= f_edge && start_field;

      // horizontal counters
      if (since_eav != 13'h1FFF)
        since_eav <= since_eav + 13'd1;
      if (since_sav != 13'h1FFF)
        since_sav <= since_sav + 13'd1;

      if (pixel_cycle) begin
        pixel       <= pixel + 12'd1;
        pixel_shift <= {y0[9:2], pixel_shift[23:8]};
      end

      if (sav) begin
        since_sav <= 13'd1;
        sav_seen  <= 1'b1;
        pixel     <= 12'd0;
        if (!sav_bad && in_field && !field_broken && !line_v && !violation)
          line_active <= 1'b1;
      end

      if (eav) begin
        since_eav   <= 13'd1;
        sav_seen    <= 1'b0;
        line_known  <= 1'b1;
        line_f      <= code_f;
        line_v      <= code_v;
        line_active <= 1'b0;
      end

      if (code_bad)
        line_active <= 1'b0;

      // queue drain
      if (queue_write) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
        queue[2] <= queue[3];
        queue_count <= queue_count - 3'd1;
      end

      // field broken
      if (violation || overrun) begin
        field_broken <= 1'b1;
        line_active  <= 1'b0;
      end

      if ((violation || overrun) && !f_edge) begin
        queue[queue_slot] <=
          {KIND_BROKEN, 22'd0, closing_line};
        queue_count <= queue_count + (queue_write ? 3'd0 : 3'd1);
      end

      // next line
      if (eav && in_field)
        field_line <= line_next;
      if (eav && in_field && !f_edge)
        line_number <= active_offset[9:0];

      // field edge
      if (f_edge) begin
        field_parity <= parity_next;
        field_line   <= 11'd0;
        field_broken <= 1'b0;
        line_number  <= 10'd0;

        if (start_field && next_pending) begin
          next_pending    <= 1'b0;
          line_samples    <= next_settings[11:0];
          active_samples  <= next_settings[23:12];
          active_lines    <= next_settings[33:24];
          field_lines[0]  <= next_settings[44:34];
          first_active[0] <= next_settings[55:45];
          end_active[0]   <= next_settings[55:45] + {1'b0, next_settings[33:24]};
          field_lines[1]  <= next_settings[66:56];
          first_active[1] <= next_settings[77:67];
          end_active[1]   <= next_settings[77:67] + {1'b0, next_settings[33:24]};
          generation      <= next_settings[81:78];
        end

        in_field <= start_field;
        if (start_field)
          after_reset <= 1'b0;

        if (keep_queue) begin
          queue[0]    <= {KIND_START, 16'd0, after_reset,
                          (next_pending ? next_settings[81:78] : generation), parity_next, 10'd0};
          queue_count <= start_field ? 3'd1 : 3'd0;
        end else if (in_field) begin
          // broken, end, start of the closing and the opening field
          if (!field_broken && (violation || overrun)) begin
            queue[0] <= {KIND_BROKEN, 22'd0, closing_line};
            queue[1] <= {KIND_END, 31'd0, 1'b0};
            queue[2] <= {KIND_START, 16'd0, after_reset,
                         (next_pending ? next_settings[81:78] : generation), parity_next, 10'd0};
            queue_count <= start_field ? 3'd3 : 3'd2;
          end else begin
            queue[0] <= {KIND_END, 31'd0, !field_broken};
            queue[1] <= {KIND_START, 16'd0, after_reset,
                         (next_pending ? next_settings[81:78] : generation), parity_next, 10'd0};
            queue_count <= start_field ? 3'd2 : 3'd1;
          end
        end else begin
          queue[0]    <= {KIND_START, 16'd0, after_reset,
                          (next_pending ? next_settings[81:78] : generation), parity_next, 10'd0};
          queue_count <= start_field ? 3'd1 : 3'd0;
        end
      end

      // New settings after the F edge so that a word arriving in the edge
      // cycle waits for the next field start.
      if (settings_valid) begin
        next_settings   <= settings[81:0];
        next_pending    <= 1'b1;
        settings_loaded <= 1'b1;
      end
    end

endmodule
