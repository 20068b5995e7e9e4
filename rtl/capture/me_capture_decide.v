// Capture decisions by the video pins: TRS decode, line and field state, raster checks and line words.
module me_capture_decide (
  input  wire         clk_video,
  input  wire         rst_video_n,

  // VIDEO PINS THROUGH I/O-CELL REGISTERS
  input  wire [9:0]   vid_y,
  input  wire [9:0]   vid_c,

  // SETTINGS FROM THE CORE
  input  wire         settings_valid,
  input  wire [95:0]  settings,
  input  wire         ring_freeze,
  output reg          settings_loaded,

  // DECISIONS OF ONE SAMPLE, TO THE WRITE STAGE
  output reg          decided_write,      // line word
  output reg  [35:0]  decided_word,
  output reg          decided_edge,       // F edge
  output reg          decided_start,      // a field starts at the edge
  output reg          decided_open,       // inside a field before the sample
  output reg          decided_broken,     // field broken by a violation before the sample
  output reg          decided_violation,
  output reg  [9:0]   decided_line,       // active line of a broken word
  output reg          decided_first,      // no field start since the video reset
  output reg  [3:0]   decided_generation, // generation of a field start
  output reg          decided_parity,

  // STATE FOR THE TRACE TAP
  output wire [43:0]  trace_state
);

  localparam KIND_PIXELS = 4'd0;
  localparam KIND_LINE   = 4'd2;
  localparam KIND_GOOD   = 4'd3;

  // INPUT STAGE
  // Plain registers, so the half-cycle path from the falling-edge I/O
  // registers carries no logic.
  reg [9:0] y_word;
  reg [9:0] c_word;

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      y_word <= 10'd0;
      c_word <= 10'd0;
    end else begin
      y_word <= vid_y;
      c_word <= vid_c;
    end

  // WORD FLAGS
  // The flags are split in parts of at most six inputs, so each part takes
  // two LUT levels, and the decode joins them one stage later.
  wire word_f = y_word[8];
  wire word_v = y_word[7];
  wire word_h = y_word[6];

  reg [9:0] y_flagged;
  reg       y_ones, y_zero, c_ones, c_zero;
  reg       c_same_high, c_same_low;  // chroma word equals luma word
  reg       protection_high;          // protection bits 5 and 4 right
  reg       code_high;                // bit 9 set, protection bits 5 and 4 right
  reg       code_low;                 // protection bits 3 and 2 right

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      y_flagged       <= 10'd0;
      y_ones          <= 1'b0;
      y_zero          <= 1'b0;
      c_ones          <= 1'b0;
      c_zero          <= 1'b0;
      c_same_high     <= 1'b0;
      c_same_low      <= 1'b0;
      protection_high <= 1'b0;
      code_high       <= 1'b0;
      code_low        <= 1'b0;
    end else begin
      y_flagged       <= y_word;
      y_ones          <= y_word == 10'h3FF;
      y_zero          <= y_word == 10'h000;
      c_ones          <= c_word == 10'h3FF;
      c_zero          <= c_word == 10'h000;
      c_same_high     <= c_word[9:5] == y_word[9:5];
      c_same_low      <= c_word[4:0] == y_word[4:0];
      protection_high <= (y_word[5] == (word_v ^ word_h)) && (y_word[4] == (word_f ^ word_h));
      code_high       <= y_word[9] && (y_word[5] == (word_v ^ word_h)) && (y_word[4] == (word_f ^ word_h));
      code_low        <= (y_word[3] == (word_f ^ word_v)) && (y_word[2] == (word_f ^ word_v ^ word_h));
    end

  // PREAMBLE
  // y_preamble is set while y_flagged follows 3FF, 000, 000.
  reg y_after_ones, y_after_zero, y_preamble;
  reg c_after_ones, c_after_zero, c_preamble;

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      {y_after_ones, y_after_zero, y_preamble} <= 3'b000;
      {c_after_ones, c_after_zero, c_preamble} <= 3'b000;
    end else begin
      y_after_ones <= y_ones;
      y_after_zero <= y_after_ones && y_zero;
      y_preamble   <= y_after_zero && y_zero;
      c_after_ones <= c_ones;
      c_after_zero <= c_after_ones && c_zero;
      c_preamble   <= c_after_zero && c_zero;
    end

  // TRS DECODE
  wire code_ok_next = code_high && code_low && c_preamble && c_same_high && c_same_low;

  reg [9:0] y_coded;
  reg       coded_trs, coded_eav, coded_sav, coded_bad;
  reg       coded_protection;

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      y_coded          <= 10'd0;
      coded_trs        <= 1'b0;
      coded_eav        <= 1'b0;
      coded_sav        <= 1'b0;
      coded_bad        <= 1'b0;
      coded_protection <= 1'b0;
    end else begin
      y_coded          <= y_flagged;
      coded_trs        <= y_preamble;
      coded_eav        <= y_preamble && code_ok_next && y_flagged[6];
      coded_sav        <= y_preamble && code_ok_next && !y_flagged[6];
      coded_bad        <= y_preamble && !code_ok_next;
      coded_protection <= protection_high && code_low;
    end

  // SETTINGS
  // A received word waits here until the next field start, so the field in
  // progress is checked against the settings it started with.
  reg [81:0] next_settings;
  reg        next_pending;
  reg [1:0]  next_first_zero;         // first active line 0 in the waiting word, per parity

  reg [11:0] line_samples;
  reg [11:0] active_samples;
  reg [9:0]  active_lines;
  reg [10:0] field_lines [0:1];
  reg [10:0] first_active [0:1];
  reg [10:0] end_active [0:1];
  reg [3:0]  generation;
  reg [1:0]  first_zero;              // first active line 0 in use, per parity

  // LINE STATE
  reg        line_known;              // an EAV has been seen
  reg [12:0] since_eav;               // cycles since the last EAV XYZ, saturating
  reg [12:0] since_sav;               // cycles since the last SAV XYZ, saturating
  reg        sav_seen;                // SAV in the current line
  reg        line_f;
  reg        line_v;
  reg        line_active;             // current line is captured
  reg [9:0]  line_number;             // active line of the current line
  reg [1:0]  pixel;                   // next pixel of the current line, modulo 4
  reg [11:0] pixels_left;             // active samples less pixels taken
  reg        pixel_more;              // pixels_left above 0
  reg        pixel_last;              // pixels_left is 1
  reg [23:0] pixel_shift;

  // FIELD STATE
  reg        in_field;
  reg        field_parity;
  reg [10:0] field_line;              // line of the current field, 0 at the F edge
  reg [10:0] line_next;               // field_line + 1
  reg        field_broken;
  reg        after_reset;             // no field start since reset
  reg        first_violation;         // first line of a new field has the wrong V

  // LOOK-AHEAD TERMS
  // Each term follows its sources two or three cycles late. Sources change
  // only at an EAV or an F edge, and the next TRS XYZ word comes at least
  // four cycles later, so every term is current when a decision reads it.
  reg [11:0] samples_less_two;        // line_samples - 2
  reg        samples_two;             // line_samples at least 2
  reg [12:0] active_plus_two;         // active_samples + 2
  reg [10:0] first_select;
  reg [10:0] end_select;
  reg [10:0] lines_select;
  reg        active_nonzero;
  reg        active_one;

  reg        length_soon;             // since_eav reaches line_samples in two cycles
  reg        active_soon;             // since_sav reaches active_samples + 4 in two cycles
  reg        current_below, current_beyond;
  reg [9:0]  current_offset;
  reg        next_below, next_beyond;
  reg [9:0]  next_offset;
  reg        expect_active;           // line_next is an active line
  reg        lines_equal;             // line_next equals the lines of the field
  reg        lines_reached;

  reg [9:0]  hit_current;             // active line hit by a violation of field_line
  reg [9:0]  hit_following;           // the same for line_next

  // Equalities in halves, kept apart so that synthesis cannot chain them
  (* keep *) wire length_low  = since_eav[6:0] == samples_less_two[6:0];
  (* keep *) wire length_high = since_eav[12:7] == {1'b0, samples_less_two[11:7]};
  (* keep *) wire active_low  = since_sav[6:0] == active_plus_two[6:0];
  (* keep *) wire active_high = since_sav[12:7] == active_plus_two[12:7];

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      samples_less_two <= 12'd0;
      samples_two      <= 1'b0;
      active_plus_two  <= 13'd0;
      first_select     <= 11'd0;
      end_select       <= 11'd0;
      lines_select     <= 11'd0;
      active_nonzero   <= 1'b0;
      active_one       <= 1'b0;
      length_soon      <= 1'b0;
      active_soon      <= 1'b0;
      current_below    <= 1'b0;
      current_beyond   <= 1'b0;
      current_offset   <= 10'd0;
      next_below       <= 1'b0;
      next_beyond      <= 1'b0;
      next_offset      <= 10'd0;
      expect_active    <= 1'b0;
      lines_equal      <= 1'b0;
      lines_reached    <= 1'b0;
      hit_current      <= 10'd0;
      hit_following    <= 10'd0;
    end else begin
      samples_less_two <= line_samples - 12'd2;
      samples_two      <= line_samples >= 12'd2;
      active_plus_two  <= {1'b0, active_samples} + 13'd2;
      first_select     <= first_active[field_parity];
      end_select       <= end_active[field_parity];
      lines_select     <= field_lines[field_parity];
      active_nonzero   <= active_samples != 12'd0;
      active_one       <= active_samples == 12'd1;

      length_soon      <= samples_two && length_low && length_high;
      active_soon      <= active_low && active_high;
      current_below    <= field_line < first_select;
      current_beyond   <= field_line >= end_select;
      current_offset   <= field_line[9:0] - first_select[9:0];
      next_below       <= line_next < first_select;
      next_beyond      <= line_next >= end_select;
      next_offset      <= line_next[9:0] - first_select[9:0];
      expect_active    <= (line_next >= first_select) && (line_next < end_select);
      lines_equal      <= line_next == lines_select;
      lines_reached    <= line_next >= lines_select;

      hit_current      <= current_below ? 10'd0 : current_beyond ? active_lines : current_offset;
      hit_following    <= next_below ? 10'd0 : next_beyond ? active_lines : next_offset;
    end

  // TRS CHECKS
  // A TRS word is checked one cycle before its decision. The state read here
  // is one sample old, which is the same for a TRS word, because the three
  // preamble words before it change only the counters.
  wire code_f   = y_coded[8];
  wire code_v   = y_coded[7];
  wire trs      = coded_trs;
  wire eav      = coded_eav;
  wire sav      = coded_sav;
  wire code_bad = coded_bad;

  wire f_edge        = eav && line_known && (code_f != line_f);

  // At an EAV the line that ends is checked: EAV-to-EAV length, SAV present
  // with matching F and V, active length.
  wire end_line_bad  = line_known && (!length_soon || !sav_seen || !active_soon);

  // Vertical check of the line that starts at this EAV
  wire field_short   = f_edge && !lines_equal;
  wire field_long    = !f_edge && lines_reached;
  wire vertical_bad  = !f_edge && (field_long || (code_v == expect_active));

  // SAV check against its EAV
  wire sav_bad       = sav && (!line_known || sav_seen || (code_f != line_f) || (code_v != line_v));

  wire violation_line = in_field && !field_broken && eav && end_line_bad;
  wire violation_code = in_field && !field_broken && (code_bad || sav_bad);
  wire violation_vert = in_field && !field_broken && eav && line_known && (vertical_bad || field_short);

  reg [9:0] y0;
  reg       trs_seen, eav_seen, sav_seen_now, code_bad_seen;
  reg       protection_seen;
  reg       edge_seen;                // F edge
  reg       line_good;                // line word of a good line end
  reg       line_start;               // line word of a captured line's SAV
  reg       trs_violation;
  reg       violation_current;        // the violation hits field_line

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      y0                <= 10'd0;
      trs_seen          <= 1'b0;
      eav_seen          <= 1'b0;
      sav_seen_now      <= 1'b0;
      code_bad_seen     <= 1'b0;
      protection_seen   <= 1'b0;
      edge_seen         <= 1'b0;
      line_good         <= 1'b0;
      line_start        <= 1'b0;
      trs_violation     <= 1'b0;
      violation_current <= 1'b0;
    end else begin
      y0                <= y_coded;
      trs_seen          <= trs;
      eav_seen          <= eav;
      sav_seen_now      <= sav;
      code_bad_seen     <= code_bad;
      protection_seen   <= coded_protection;
      edge_seen         <= f_edge;
      line_good         <= eav && line_active && !end_line_bad;
      line_start        <= sav && !sav_bad && in_field && !field_broken && !line_v;
      trs_violation     <= violation_line || violation_code || violation_vert;
      violation_current <= violation_line || violation_code;
    end

  // DECISION
  wire decision_f = y0[8];
  wire decision_v = y0[7];

  wire start_field = edge_seen && settings_loaded && !ring_freeze;
  wire load_field  = start_field && next_pending;
  wire violation   = trs_violation || first_violation;

  // Pixel cycle of a captured line
  wire pixel_cycle = line_active && sav_seen && !trs_seen && pixel_more;

  // The word is chosen by the kind of sample alone, because it only matters
  // when line_write is set.
  wire line_write = line_good || line_start || (pixel_cycle && (pixel == 2'd3));
  wire [35:0] line_word = eav_seen     ? {KIND_GOOD, 22'd0, line_number} :
                          sav_seen_now ? {KIND_LINE, 22'd0, line_number} :
                          {KIND_PIXELS, y0[9:2], pixel_shift};

  wire [9:0] violation_at = violation_current ? hit_current :
                            first_violation ? 10'd0 :
                            hit_following;

  // The field that closes at an F edge is broken by a violation or a lost
  // line word found in that same cycle.
  wire [9:0] closing_line = violation ? violation_at : line_number;

  // Line 0 of a new field is checked in the cycle after its F edge, against
  // the settings of the new field.
  wire first_zero_next = next_pending ? next_first_zero[decision_f] : first_zero[decision_f];

  integer index;

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      next_settings   <= 82'd0;
      next_pending    <= 1'b0;
      next_first_zero <= 2'b00;
      settings_loaded <= 1'b0;
      line_samples    <= 12'd0;
      active_samples  <= 12'd0;
      active_lines    <= 10'd0;
      for (index = 0; index < 2; index = index + 1) begin
        field_lines[index]  <= 11'd0;
        first_active[index] <= 11'd0;
        end_active[index]   <= 11'd0;
      end
      generation      <= 4'd0;
      first_zero      <= 2'b00;
      line_known      <= 1'b0;
      since_eav       <= 13'd0;
      since_sav       <= 13'd0;
      sav_seen        <= 1'b0;
      line_f          <= 1'b0;
      line_v          <= 1'b1;
      line_active     <= 1'b0;
      line_number     <= 10'd0;
      pixel           <= 2'd0;
      pixels_left     <= 12'd0;
      pixel_more      <= 1'b0;
      pixel_last      <= 1'b0;
      pixel_shift     <= 24'd0;
      in_field        <= 1'b0;
      field_parity    <= 1'b0;
      field_line      <= 11'd0;
      line_next       <= 11'd1;
      field_broken    <= 1'b0;
      after_reset     <= 1'b1;
      first_violation <= 1'b0;
    end else begin
      first_violation <= start_field && (decision_v == first_zero_next);

      // horizontal counters
      if (since_eav != 13'h1FFF)
        since_eav <= since_eav + 13'd1;
      if (since_sav != 13'h1FFF)
        since_sav <= since_sav + 13'd1;

      if (pixel_cycle) begin
        pixel       <= pixel + 2'd1;
        pixels_left <= pixels_left - 12'd1;
        pixel_more  <= !pixel_last;
        pixel_last  <= pixels_left == 12'd2;
        pixel_shift <= {y0[9:2], pixel_shift[23:8]};
      end

      if (sav_seen_now) begin
        since_sav   <= 13'd1;
        sav_seen    <= 1'b1;
        pixel       <= 2'd0;
        pixels_left <= active_samples;
        pixel_more  <= active_nonzero;
        pixel_last  <= active_one;
        if (line_start)
          line_active <= 1'b1;
      end

      if (eav_seen) begin
        since_eav   <= 13'd1;
        sav_seen    <= 1'b0;
        line_known  <= 1'b1;
        line_f      <= decision_f;
        line_v      <= decision_v;
        line_active <= 1'b0;
      end

      if (code_bad_seen)
        line_active <= 1'b0;

      // field broken
      if (violation) begin
        field_broken <= 1'b1;
        line_active  <= 1'b0;
      end

      // next line
      if (eav_seen && in_field) begin
        field_line <= line_next;
        line_next  <= line_next + 11'd1;
      end
      if (eav_seen && in_field && !edge_seen)
        line_number <= next_offset;

      // field edge
      if (edge_seen) begin
        field_parity <= decision_f;
        field_line   <= 11'd0;
        line_next    <= 11'd1;
        field_broken <= 1'b0;
        line_number  <= 10'd0;

        if (load_field) begin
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
          first_zero      <= next_first_zero;
        end

        in_field <= start_field;
        if (start_field)
          after_reset <= 1'b0;
      end

      // New settings after the F edge so that a word arriving in the edge
      // cycle waits for the next field start.
      if (settings_valid) begin
        next_settings      <= settings[81:0];
        next_pending       <= 1'b1;
        settings_loaded    <= 1'b1;
        next_first_zero[0] <= (settings[55:45] == 11'd0) && (settings[33:24] != 10'd0);
        next_first_zero[1] <= (settings[77:67] == 11'd0) && (settings[33:24] != 10'd0);
      end
    end

  // DECISIONS
  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n) begin
      decided_write      <= 1'b0;
      decided_word       <= 36'd0;
      decided_edge       <= 1'b0;
      decided_start      <= 1'b0;
      decided_open       <= 1'b0;
      decided_broken     <= 1'b0;
      decided_violation  <= 1'b0;
      decided_line       <= 10'd0;
      decided_first      <= 1'b0;
      decided_generation <= 4'd0;
      decided_parity     <= 1'b0;
    end else begin
      decided_write      <= line_write;
      decided_word       <= line_word;
      decided_edge       <= edge_seen;
      decided_start      <= start_field;
      decided_open       <= in_field;
      decided_broken     <= field_broken;
      decided_violation  <= violation;
      decided_line       <= closing_line;
      decided_first      <= after_reset;
      decided_generation <= next_pending ? next_settings[81:78] : generation;
      decided_parity     <= decision_f;
    end

  // TRACE TAP
  // Registers that sample existing state only, so the raster checks gain no
  // logic depth.
  reg protection_bad;                 // last timing reference

  always @(posedge clk_video or negedge rst_video_n)
    if (!rst_video_n)
      protection_bad <= 1'b0;
    else if (trs_seen)
      protection_bad <= !protection_seen;

  wire [11:0] samples_seen = since_eav[12] ? 12'hFFF : since_eav[11:0];

  assign trace_state = {generation, protection_bad, after_reset, field_broken, in_field, line_active,
                        line_v, line_f, samples_seen, line_number, field_line};

endmodule
