// Estimator core: line window, fetch, candidates, matcher engines and vector selection.
module me_core #(
  parameter V = 8,                     // search range in field lines
  parameter M = 34                     // line RAMs per window slot
) (
  input  wire         clk_core,
  input  wire         rst_core_n,

  // LINE RAM WRITE PORT (clk_sdram)
  input  wire         clk_sdram,
  input  wire         rst_sdram_n,
  input  wire         lw_en,
  input  wire [6:0]   lw_ram,          // slot * M + (line mod M)
  input  wire [8:0]   lw_addr,         // word of four pixels
  input  wire [31:0]  lw_data,

  // WINDOW COUNTERS
  input  wire [32:0]  lines_written_gray,  // three 11-bit Gray counters, synchronized to clk_core
  output wire [32:0]  lowest_needed_gray,  // three 11-bit Gray counters, registered on clk_core

  // WINDOW COMMAND TO FIELD MEMORY (clk_core, me_handshake source side)
  output wire         window_cmd_valid,
  output wire [63:0]  window_cmd,
  input  wire         window_cmd_ready,

  // FIELD MEMORY EVENTS AND COMMAND ACKNOWLEDGE (clk_core, me_handshake destination side)
  input  wire         event_valid,
  input  wire [31:0]  event_word,
  input  wire         sdram_in_reset,  // synchronized to clk_core
  input  wire         video_in_reset,  // synchronized to clk_core

  // VECTOR FIFO WRITE SIDE (clk_core)
  output wire         vector_wr_en,
  output wire [33:0]  vector_wr_data,  // last, first, word
  input  wire         vector_full,

  // SETTINGS AND CONTROL FROM THE REGISTER FILE (clk_core)
  input  wire [10:0]  active_samples,
  input  wire [9:0]   active_lines,
  input  wire [3:0]   generation,
  input  wire         estimate_enable,
  input  wire         force_single,
  input  wire [63:0]  penalties,       // eight 8-bit penalties, slot 0 at bit 0
  input  wire [31:0]  cut_ctrl,        // CUT_CTRL
  input  wire         coef_wr_en,      // shadow write
  input  wire [6:0]   coef_wr_addr,
  input  wire [9:0]   coef_wr_data,
  input  wire         coef_commit,     // pulse
  output wire         coef_commit_pending,

  // STATUS TO THE REGISTER FILE (clk_core)
  output wire [31:0]  core_status,     // CORE_STATUS layout
  output wire [31:0]  field_count,
  output wire [31:0]  raster_errors,
  output wire [31:0]  block_cycles,
  output wire [23:0]  field_margin,
  output wire [15:0]  watchdog_count,
  output wire [23:0]  watchdog_bound,
  output wire [31:0]  field_slots,     // FIELD_SLOTS layout
  output wire [15:0]  cut_count,
  output wire [31:0]  cut_figure,      // cut word of the last verdict
  output wire [31:0]  cut_previous,    // previous word of the last verdict
  output wire [31:0]  cut_base,        // base word of the last verdict
  output wire [7:0]   led_state,

  // TRACE TAP (clk_core)
  input  wire [3:0]   trace_group,     // registered in the trace unit
  output reg          trace_core_valid,
  output reg  [223:0] trace_core_data,
  output reg  [15:0]  trace_core_events
);

  localparam SB = clog2(M);
  localparam [10:0] CUR_ROW0 = 11'd16;            // lowest needed of row 0, offset 16
  localparam integer REF_LINE0 = 15 - V;
  localparam integer REF_NEED0 = 25 + V;
  localparam integer REF_STEP  = 10 + 2 * V;
  localparam [10:0] REF_ROW0  = REF_LINE0[10:0];
  localparam integer ROW_LINE0 = M - V - 1;       // RAM of line -V-1
  localparam [SB:0]  STEP_LINE = 8;
  localparam [SB:0]  DEPTH     = M[SB:0];
  localparam QUEUE = 8;

  // WINDOW DEPTH CHECK
  // M below 2V + 18 cannot hold a row and the next row's lines, and below
  // 2V + 10 row 0 deadlocks. The missing module stops elaboration in every
  // tool, which $error inside a generate does not do in Verilator.
`ifndef ME_KNOB_NO_DEPTH_CHECK
  generate
    if (M < 2 * V + 18) begin : g_window_too_shallow
      error_window_depth_below_2v_plus_18 u_error ();
    end
  endgenerate
`endif

  wire clk   = clk_core;
  wire rst_n = rst_core_n;

  // SETTINGS BY GENERATION
  // Capture applies new settings at its next field start, so a field start
  // may still carry the generation before the one on the register file ports.
  reg [3:0]  gen_seen, gen_old;
  reg [10:0] samples_seen, samples_old;
  reg [9:0]  lines_seen, lines_old;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gen_seen     <= 4'd0;
      gen_old      <= 4'd0;
      samples_seen <= 11'd0;
      samples_old  <= 11'd0;
      lines_seen   <= 10'd0;
      lines_old    <= 10'd0;
    end else begin
      gen_seen     <= generation;
      samples_seen <= active_samples;
      lines_seen   <= active_lines;
      if (generation != gen_seen) begin
        gen_old     <= gen_seen;
        samples_old <= samples_seen;
        lines_old   <= lines_seen;
      end
    end

  // EVENTS
  wire [2:0] event_kind  = event_word[31:29];
  wire [2:0] event_slot  = event_word[28:26];
  // An event that arrives while the core sees an SDRAM reset was sent just
  // before it and is dropped. The field writer has forgotten that field, so
  // a start taken now would wait for lines and an end that never come.
`ifdef ME_KNOB_NO_RESET_EVENT_DROP
  wire       event_taken = event_valid;
`else
  wire       event_taken = event_valid && !sdram_in_reset;
`endif
  wire [3:0] event_gen   = event_word[24:21];

  // A start whose generation the core does not hold was taken by capture with
  // settings from before a core reset, and its raster is unknown here, so it
  // is dropped as well.
`ifdef ME_KNOB_KEEP_UNKNOWN_GENERATION
  wire       gen_known   = 1'b1;
`else
  wire       gen_known   = event_gen == generation || event_gen == gen_seen || event_gen == gen_old;
`endif
  wire       event_start = event_taken && event_kind == 3'd1 && gen_known;
  wire       event_break = event_taken && event_kind == 3'd2;
  wire       event_end   = event_taken && event_kind == 3'd3;
  wire       event_done  = event_taken && event_kind == 3'd4;
  wire       start_seen  = event_valid && event_kind == 3'd1;   // parity follows dropped starts too
  wire       event_tag   = event_word[26];

  reg  video_reset_q, sdram_reset_q;
  wire video_loss = video_in_reset && !video_reset_q;
  wire sdram_loss = sdram_in_reset && !sdram_reset_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      video_reset_q <= 1'b0;
      sdram_reset_q <= 1'b0;
    end else begin
      video_reset_q <= video_in_reset;
      sdram_reset_q <= sdram_in_reset;
    end

  // FIELD TABLE, ONE ENTRY PER RING SLOT
  reg [7:0]  t_started, t_parity, t_parity_ok, t_ended, t_raster_ok, t_committed;
  reg [7:0]  t_broken, t_cleared, t_cut;
  reg [7:0]  t_abandoned;              // the watchdog gave the field up
  reg [7:0]  t_orphan;                 // taken from the field writer by an SDRAM reset
  reg [7:0]  t_scene;                  // flagged as the first field of a new scene
  reg [31:0] t_gen;
  reg [79:0] t_line;                   // first active line hit

  reg        last_valid, last_parity;  // field captured before
  reg [2:0]  prev1_slot, prev2_slot;
  reg        prev1_valid, prev2_valid;
  reg [3:0]  start_count;

  // Entries usable as a reference, apart from the settings generation
  wire [7:0] t_usable = t_started & t_ended & t_raster_ok & t_committed & t_parity_ok & ~t_cleared;

  reg        watchdog_fire;
  reg [2:0]  cur_slot;
  wire       scene_flagged;

  integer e;

  wire new_parity    = event_word[25];
  wire new_parity_ok = event_word[20] || !last_valid || new_parity != last_parity;
  // The first field written after a ring freeze takes no field from before
  // the freeze as a reference, since those may be many field periods old.
`ifdef ME_KNOB_FREEZE_KEEPS_REFERENCES
  wire new_thawed    = 1'b0;
`else
  wire new_thawed    = event_word[19];
`endif
  wire new_ref1      = prev1_valid && t_usable[prev1_slot] && t_gen[prev1_slot*4 +: 4] == event_gen && !new_thawed;
  wire new_ref2      = prev2_valid && t_usable[prev2_slot] && t_gen[prev2_slot*4 +: 4] == event_gen &&
                       t_raster_ok[prev1_slot] && !new_thawed;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      t_started   <= 8'd0;
      t_parity    <= 8'd0;
      t_parity_ok <= 8'd0;
      t_ended     <= 8'd0;
      t_raster_ok <= 8'd0;
      t_committed <= 8'd0;
      t_broken    <= 8'd0;
      t_cleared   <= 8'd0;
      t_cut       <= 8'd0;
      t_abandoned <= 8'd0;
      t_orphan    <= 8'd0;
      t_scene     <= 8'd0;
      t_gen       <= 32'd0;
      t_line      <= 80'd0;
      last_valid  <= 1'b0;
      last_parity <= 1'b0;
      prev1_slot  <= 3'd0;
      prev2_slot  <= 3'd0;
      prev1_valid <= 1'b0;
      prev2_valid <= 1'b0;
      start_count <= 4'd0;
    end else begin
      // Every stored field loses its reference status on a video or SDRAM reset.
      if (video_loss || sdram_loss)
        t_cleared <= 8'hFF;
      if (video_loss)
        t_cut <= 8'hFF;

      // The field writer restarts its ring at slot 0 after an SDRAM reset, so
      // a slot named here may soon hold a new field that clears its entry.
      if (sdram_loss) begin
        prev1_valid <= 1'b0;
        prev2_valid <= 1'b0;
      end

      if (start_seen) begin
        last_valid  <= 1'b1;
        last_parity <= new_parity;
      end

      // A field that an SDRAM reset took from the field writer gets no break
      // event, so a video loss before the next field start breaks it here.
`ifndef ME_KNOB_NO_ORPHAN_BREAK
      if (start_seen)
        t_orphan <= 8'd0;
      if (sdram_loss)
        t_orphan <= t_started & ~t_ended;
      if (video_in_reset)
        t_raster_ok <= t_raster_ok & ~t_orphan;
`endif

      // Every stored field loses its status at the first start written after
      // a ring freeze, also at one dropped for its generation.
      if (event_taken && event_kind == 3'd1 && new_thawed)
        t_cleared <= 8'hFF;

      if (event_start) begin
        t_started[event_slot]     <= 1'b1;
        t_parity[event_slot]      <= new_parity;
        t_parity_ok[event_slot]   <= new_parity_ok;
        t_ended[event_slot]       <= 1'b0;
        t_raster_ok[event_slot]   <= 1'b1;
        t_committed[event_slot]   <= 1'b0;
        t_broken[event_slot]      <= 1'b0;
        t_cleared[event_slot]     <= 1'b0;
        t_cut[event_slot]         <= 1'b0;
        t_abandoned[event_slot]   <= 1'b0;
        t_scene[event_slot]       <= 1'b0;
        t_gen[event_slot*4 +: 4]  <= event_gen;
        prev1_slot  <= event_slot;
        prev1_valid <= 1'b1;
        prev2_slot  <= prev1_slot;
        prev2_valid <= prev1_valid;
        start_count <= start_count + 4'd1;
      end

      if (event_break) begin
        t_raster_ok[event_slot] <= 1'b0;
        if (!t_broken[event_slot]) begin
          t_broken[event_slot] <= 1'b1;
          for (e = 0; e < 8; e = e + 1)
            if ({29'd0, event_slot} == e)
              t_line[e*10 +: 10] <= event_word[9:0];
        end
      end

      if (event_end) begin
        t_ended[event_slot]     <= 1'b1;
        t_committed[event_slot] <= event_word[18];
        if (!event_word[19])
          t_raster_ok[event_slot] <= 1'b0;
      end

      // An abandoned field counts as broken, so no later field takes it or
      // an older one as a reference.
      if (watchdog_fire) begin
        t_raster_ok[cur_slot] <= 1'b0;
        t_abandoned[cur_slot] <= 1'b1;
      end

      if (scene_flagged)
        t_scene[cur_slot] <= 1'b1;
    end

  // FIELD START QUEUE
  // Entry: index, ref2, ref1, prev2 valid, prev2, prev1 valid, prev1, lines, samples, gen, parity, slot
  localparam QW = 4 + 1 + 1 + 1 + 3 + 1 + 3 + 10 + 11 + 4 + 1 + 3;

  wire [10:0] new_samples = (event_gen == generation) ? active_samples :
                            (event_gen == gen_seen)   ? samples_seen :
                            (event_gen == gen_old)    ? samples_old : active_samples;
  wire [9:0]  new_lines   = (event_gen == generation) ? active_lines :
                            (event_gen == gen_seen)   ? lines_seen :
                            (event_gen == gen_old)    ? lines_old : active_lines;
  wire [QW-1:0] new_entry = {start_count, new_ref2, new_ref1, prev2_valid, prev2_slot, prev1_valid,
                             prev1_slot, new_lines, new_samples, event_gen, new_parity, event_slot};

  reg [QW-1:0] queue0, queue1;
  reg          queue0_lost, queue1_lost;   // start taken before an SDRAM reset
  reg [23:0]   stamp0, stamp1;             // arrival of the start, low bits of now
  reg [31:0]   now;
  reg [1:0]    queued;
  wire         take_start;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queued      <= 2'd0;
      queue0      <= {QW{1'b0}};
      queue1      <= {QW{1'b0}};
      queue0_lost <= 1'b0;
      queue1_lost <= 1'b0;
      stamp0      <= 24'd0;
      stamp1      <= 24'd0;
    end else begin
      // A third start while two wait drops the older one. Capture reuses the
      // ring slots of a start held that long, while the two newest are safe.
      case ({take_start, event_start})
        2'b10: begin
          queue0      <= queue1;
          queue0_lost <= queue1_lost;
          stamp0      <= stamp1;
          queued      <= queued - 2'd1;
        end
        2'b01: begin
          if (queued == 2'd0) begin
            queue0      <= new_entry;
            queue0_lost <= 1'b0;
            stamp0      <= now[23:0];
          end else begin
`ifndef ME_KNOB_KEEP_OLDEST_START
            if (queued == 2'd2) begin
              queue0      <= queue1;
              queue0_lost <= queue1_lost;
              stamp0      <= stamp1;
            end
`endif
            queue1      <= new_entry;
            queue1_lost <= 1'b0;
            stamp1      <= now[23:0];
          end
          if (queued != 2'd2)
            queued <= queued + 2'd1;
        end
        2'b11:
          if (queued == 2'd1) begin
            queue0      <= new_entry;
            queue0_lost <= 1'b0;
            stamp0      <= now[23:0];
          end else begin
            queue0      <= queue1;
            queue0_lost <= queue1_lost;
            stamp0      <= stamp1;
            queue1      <= new_entry;
            queue1_lost <= 1'b0;
            stamp1      <= now[23:0];
          end
        default: ;
      endcase

      // An SDRAM reset loses the fields a queued start would refer to, and
      // the lines of the queued fields themselves.
      if (sdram_loss) begin
        queue0[QW-5 -: 2] <= 2'b00;
        queue1[QW-5 -: 2] <= 2'b00;
`ifndef ME_KNOB_NO_QUEUE_LOST
        queue0_lost       <= 1'b1;
        queue1_lost       <= 1'b1;
`endif
      end
    end

  // FIELD CONTROL
  localparam S_IDLE = 3'd0, S_CHANGE = 3'd1, S_HOLD = 3'd2, S_COMMAND = 3'd3, S_DONE = 3'd4,
             S_ROWS = 3'd5, S_DRAIN = 3'd6, S_VERDICT = 3'd7;

  reg [2:0]  state;
  reg [3:0]  hold;
  reg        have_field;
  reg [7:0]  seq;
  reg [31:0] fields;
  reg [2:0]  ref1_slot, ref2_slot;
  reg        cur_parity;
  reg [3:0]  cur_gen;
  reg [3:0]  cur_index;
  reg [10:0] cur_samples;
  reg [9:0]  cur_lines;
  reg [7:0]  columns, prev_columns;
  reg [6:0]  rows, prev_rows;
  reg        ref1_ok, ref2_ok, use_ref2;
  reg        bank;
  reg        window_lost;
  reg        field_lost;               // started before an SDRAM reset, rows go out at once
  reg        coef_copy, coef_loaded, coef_pending;
  reg        command_tag;              // tag of the last window command sent
  reg        flush_send, flush_wait;   // empty command after the core reset
  reg        released;                 // first cycle after the core reset on
  reg        abandon;                  // watchdog fired in this field
  reg [7:0]  bx;
  reg [6:0]  by;
  reg [31:0] scene_word;               // cut word of the last verdict
  wire        scene_divided;           // figure division finished
  wire [27:0] scene_quotient;          // figure of the field, 4096 E / (A + B)

  // The temporal slots of the field after a cut read zero vectors, since
  // field n's vectors were matched across the cut.
`ifdef ME_KNOB_SCENE_TEMPORAL
  wire       temporal_zero = 1'b0;
`else
  wire       temporal_zero = scene_word[30];
`endif

  wire [QW-1:0] head = queue0;
  wire [9:0]    row_count = (head[28:19] + 10'd7) >> 3;
  wire [2:0]    head_ref1 = head[31:29];
  wire [2:0]    head_ref2 = head[35:33];
  wire          head_ok1  = head[QW-6] && !t_abandoned[head_ref1];
  // A start queued before a cut was decided carries a field n-2 from the
  // scene before, so the mark of its field n-1 clears it at the change.
`ifdef ME_KNOB_NO_SCENE_MARK
  wire          head_ok2  = head[QW-5] && !t_abandoned[head_ref2] && !t_abandoned[head_ref1];
`else
  wire          head_ok2  = head[QW-5] && !t_abandoned[head_ref2] && !t_abandoned[head_ref1] &&
                            !t_scene[head_ref1];
`endif
  wire          field_open  = state != S_IDLE && state != S_CHANGE;
  wire          verdict_push;
  wire          verdict_last;
  wire          all_issued;
  reg  [1:0]    inflight;
  reg           word_pending;

  wire          flushing = flush_send || flush_wait;

  // A done report counts only with the tag of the last command sent. Reports
  // of commands from before a core reset are dropped this way, and so is the
  // second report of the empty command when an older one had its tag.
`ifdef ME_KNOB_NO_COMMAND_TAG
  wire          done_match = event_done;
`else
  wire          done_match = event_done && event_tag == command_tag;
`endif

  assign take_start = state == S_CHANGE || (state == S_IDLE && queued != 2'd0 && !estimate_enable && !flushing);

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= S_IDLE;
      hold         <= 4'd0;
      have_field   <= 1'b0;
      seq          <= 8'd0;
      fields       <= 32'd0;
      cur_slot     <= 3'd0;
      ref1_slot    <= 3'd0;
      ref2_slot    <= 3'd0;
      cur_parity   <= 1'b0;
      cur_gen      <= 4'd0;
      cur_index    <= 4'd0;
      cur_samples  <= 11'd0;
      cur_lines    <= 10'd0;
      columns      <= 8'd0;
      rows         <= 7'd0;
      prev_columns <= 8'd0;
      prev_rows    <= 7'd0;
      ref1_ok      <= 1'b0;
      ref2_ok      <= 1'b0;
      use_ref2     <= 1'b0;
      bank         <= 1'b0;
      window_lost  <= 1'b0;
      field_lost   <= 1'b0;
      coef_copy    <= 1'b0;
      coef_loaded  <= 1'b0;
      coef_pending <= 1'b0;
      command_tag  <= 1'b0;
`ifdef ME_KNOB_NO_FLUSH_COMMAND
      flush_send   <= 1'b0;
`else
      flush_send   <= 1'b1;
`endif
      flush_wait   <= 1'b0;
      released     <= 1'b0;
      abandon      <= 1'b0;
    end else begin
      released <= 1'b1;

      if (watchdog_fire)
        abandon <= 1'b1;

      if (coef_commit)
        coef_pending <= 1'b1;

      if (window_cmd_valid && window_cmd_ready)
        command_tag <= ~command_tag;

      // An SDRAM reset empties the refill and drops a command or report in
      // flight, so the wait ends there. The command itself waits for the
      // handshake, which takes nothing while the field memory is in reset.
      if (flush_send && released && window_cmd_ready) begin
        flush_send <= 1'b0;
        flush_wait <= 1'b1;
      end
      if (sdram_in_reset || (flush_wait && done_match))
        flush_wait <= 1'b0;

      if (sdram_loss && field_open && state != S_VERDICT)
        window_lost <= 1'b1;

      case (state)
        S_IDLE:
          if (queued != 2'd0 && !flushing)
            state <= estimate_enable ? S_CHANGE : S_IDLE;

        S_CHANGE: begin
          cur_slot     <= head[2:0];
          cur_parity   <= head[3];
          cur_gen      <= head[7:4];
          cur_samples  <= head[18:8];
          cur_lines    <= head[28:19];
          ref1_slot    <= head_ref1;
          ref2_slot    <= head_ref2;
          ref1_ok      <= head_ok1;
          ref2_ok      <= head_ok2;
          use_ref2     <= head_ok1 && head_ok2 && !force_single;
          abandon      <= 1'b0;
          cur_index    <= head[QW-1 -: 4];
          columns      <= head[18:11];
          rows         <= row_count[6:0];
          prev_columns <= have_field && !temporal_zero ? columns : 8'd0;
          prev_rows    <= have_field && !temporal_zero ? rows : 7'd0;
          seq          <= have_field ? seq + 8'd1 : 8'd0;
          have_field   <= 1'b1;
          fields       <= fields + 32'd1;
          bank         <= ~bank;
          window_lost  <= sdram_in_reset;
          field_lost   <= queue0_lost;
          if (coef_pending && !coef_commit) begin
            coef_copy    <= ~coef_copy;
            coef_loaded  <= 1'b1;
            coef_pending <= 1'b0;
          end
          hold  <= 4'd9;
`ifdef ME_KNOB_NO_LOWEST_HOLD
          state <= S_COMMAND;
`else
          state <= S_HOLD;
`endif
        end

        // The lowest-needed counters jump to row 0. Their Gray register shows
        // the new value one cycle later, so nine cycles here give the field
        // memory eight settled cycles before the command.
        S_HOLD: begin
          hold <= hold - 4'd1;
          if (abandon)
            state <= S_DRAIN;
          else if (hold == 4'd1)
            state <= S_COMMAND;
        end

        S_COMMAND:
          if (window_cmd_ready)
            state <= S_DONE;
          else if (abandon)
            state <= S_DRAIN;

`ifdef ME_KNOB_NO_DONE_WAIT
        S_DONE:
          state <= S_ROWS;
`else
        S_DONE:
          if (abandon)
            state <= S_DRAIN;
          else if (done_match || window_lost)
            state <= S_ROWS;
`endif

        // An abandoned field stops at a row boundary. The rows left are
        // written as zero words from S_DRAIN.
        S_ROWS:
          if (all_issued || (abandon && bx == 8'd0))
            state <= S_DRAIN;

        S_DRAIN:
          if (inflight == 2'd0 && !word_pending && all_issued)
            state <= S_VERDICT;

        default:
          if (verdict_last)
            state <= S_IDLE;
      endcase
    end

  // FIELD DROPPED BY THE FIELD WRITER
  // An SDRAM reset makes the field writer forget the field it was writing, so
  // no end or break event comes for it. A video loss then ends it in the core.
  reg writer_lost;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      writer_lost <= 1'b0;
    else if (state == S_CHANGE)
      writer_lost <= sdram_in_reset || queue0_lost;
    else if (sdram_loss && field_open)
      writer_lost <= 1'b1;

  // Field n-2 is filled whenever it is a valid reference, also when CORE_CTRL
  // bit 1 matches with field n-1 alone, because bank 1 has its own taps on it.
  wire filled1 = ref1_ok;
  wire filled2 = ref1_ok && ref2_ok;

  // The empty command is sent from S_IDLE, which never overlaps S_COMMAND.
  // Valid stays low while the reset is asserted, so the empty command goes
  // out one cycle after the release.
  assign window_cmd_valid = released && (state == S_COMMAND || flush_send);
  assign window_cmd = flush_send ? {56'd0, ~command_tag, 7'd0} :
                      {19'd0, cur_samples, cur_lines,
                       3'd0, filled2, 1'b0, ref2_slot,
                       3'd0, filled1, 1'b0, ref1_slot,
                       ~command_tag, 2'd0, 1'b1, 1'b1, cur_slot};

  // WINDOW COUNTERS
  wire [32:0] written;
  reg  [10:0] written0, written1, written2;
  reg  [10:0] needed_cur, needed_ref;
  reg  [10:0] target_cur, target_ref;
  reg  [32:0] needed_gray;

  genvar w, i;
  generate
    for (w = 0; w < 3; w = w + 1) begin : g_written
      for (i = 0; i < 11; i = i + 1) begin : g_bit
        assign written[w*11 + i] = ^lines_written_gray[w*11 + i +: 11 - i];
      end
    end
  endgenerate

  always @(posedge clk) begin
    written0 <= written[10:0];
    written1 <= written[21:11];
    written2 <= written[32:22];
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      needed_cur  <= CUR_ROW0;
      needed_ref  <= REF_ROW0;
      needed_gray <= {gray(REF_ROW0), gray(REF_ROW0), gray(CUR_ROW0)};
    end else begin
      if (state == S_CHANGE) begin
        needed_cur <= CUR_ROW0;
        needed_ref <= REF_ROW0;
      end else begin
        if (needed_cur != target_cur)
          needed_cur <= needed_cur + 11'd1;
        if (needed_ref != target_ref)
          needed_ref <= needed_ref + 11'd1;
      end
      needed_gray <= {gray(needed_ref), gray(needed_ref), gray(needed_cur)};
    end

  assign lowest_needed_gray = needed_gray;

  // BLOCK SEQUENCE
  reg  [13:0]   row_address;
  reg  [3:0]    update_count;
  reg  [SB-1:0] row_line, cur_line;
  reg  [10:0]   need_cur, need_ref;
  reg  [9:0]    row_end;               // last field line of the row
  reg           prep_start;
  reg           row_matched, row_single, row_broken, row_noref;

  wire          cand_ready;
  wire          can_issue;
  wire          pipe_busy;
  reg  [3:0]    queue_count;
  reg           all_issued_q;

  wire last_column = bx == columns - 8'd1;
  wire last_row    = by == rows - 7'd1;
  reg  [9:0] hit_line;
  integer    h;

  always @(*) begin
    hit_line = 10'd0;
    for (h = 0; h < 8; h = h + 1)
      if ({29'd0, cur_slot} == h)
        hit_line = t_line[h*10 +: 10];
  end

  // FLAGS OF THE FIELD TAKEN BY AN SDRAM RESET
  // The field writer restarts its ring at slot 0 after an SDRAM reset, so a new
  // field may take the slot entry of the field still being estimated. Its
  // broken line and raster status are kept from the reset, or from the cycle
  // after the change into a field queued before one, to its verdict.
  reg        kept, kept_next, kept_broken, kept_raster_ok, kept_orphan;
  reg [9:0]  kept_line;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      kept           <= 1'b0;
      kept_next      <= 1'b0;
      kept_broken    <= 1'b0;
      kept_raster_ok <= 1'b0;
      kept_orphan    <= 1'b0;
      kept_line      <= 10'd0;
    end else begin
      if (!kept) begin
        kept_broken    <= t_broken[cur_slot];
        kept_line      <= hit_line;
        kept_raster_ok <= t_raster_ok[cur_slot];
        kept_orphan    <= t_started[cur_slot] && !t_ended[cur_slot];
      end else begin
`ifndef ME_KNOB_NO_ORPHAN_BREAK
        if (video_in_reset && kept_orphan)
          kept_raster_ok <= 1'b0;
`endif
        if (start_seen)
          kept_orphan <= 1'b0;
        if (watchdog_fire)
          kept_raster_ok <= 1'b0;
      end

      kept_next <= 1'b0;
      if (state == S_CHANGE) begin
        kept      <= 1'b0;
        kept_next <= sdram_in_reset || queue0_lost;
      end else if (kept_next || (sdram_loss && field_open))
        kept <= 1'b1;
    end

`ifdef ME_KNOB_NO_KEPT_FLAGS
  wire cur_broken    = t_broken[cur_slot];
  wire cur_raster_ok = t_raster_ok[cur_slot];
  wire [9:0] cur_hit_line = hit_line;
`else
  wire cur_broken    = kept ? kept_broken : t_broken[cur_slot];
  wire cur_raster_ok = kept ? kept_raster_ok : t_raster_ok[cur_slot];
  wire [9:0] cur_hit_line = kept ? kept_line : hit_line;
`endif

  wire row_hit     = cur_broken && cur_hit_line <= row_end;
  wire lines_in    = written0 >= need_cur &&
                     (!filled1 || (written1 >= need_ref && (!filled2 || written2 >= need_ref)));
  wire row_ready   = window_lost || field_lost || row_hit || lines_in;
  wire room        = {1'b0, queue_count} + {2'b00, inflight, 1'b0} + {4'd0, word_pending} <= QUEUE - 2;
  wire issue       = state == S_ROWS && !all_issued_q && cand_ready && can_issue && room &&
                     (bx != 8'd0 || (row_ready && !abandon));

  // ROW FLUSH AFTER THE WATCHDOG
  reg  flush_header_sent;
  wire flush_go     = abandon && state == S_DRAIN && !all_issued_q && inflight == 2'd0 && !word_pending &&
                      queue_count <= QUEUE - 2;
  wire flush_header = flush_go && !flush_header_sent;
  wire flush_word   = flush_go && flush_header_sent;
  wire matched_now = (bx == 8'd0) ? (ref1_ok && !row_hit && !window_lost) : row_matched;

  assign all_issued = all_issued_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bx           <= 8'd0;
      by           <= 7'd0;
      row_address  <= 14'd0;
      update_count <= 4'd0;
      row_line     <= ROW_LINE0[SB-1:0];
      cur_line     <= {SB{1'b0}};
      need_cur     <= 11'd24;
      need_ref     <= REF_NEED0[10:0];
      row_end      <= 10'd7;
      prep_start   <= 1'b0;
      all_issued_q <= 1'b0;
      row_matched  <= 1'b0;
      row_single   <= 1'b0;
      row_broken   <= 1'b0;
      row_noref    <= 1'b0;
      target_cur   <= CUR_ROW0;
      target_ref   <= REF_ROW0;
      flush_header_sent <= 1'b0;
    end else begin
      prep_start <= 1'b0;

      if (flush_header)
        flush_header_sent <= 1'b1;

      if (state == S_CHANGE) begin
        bx           <= 8'd0;
        by           <= 7'd0;
        row_address  <= 14'd0;
        update_count <= 4'd0;
        row_line     <= ROW_LINE0[SB-1:0];
        cur_line     <= {SB{1'b0}};
        need_cur     <= 11'd24;
        need_ref     <= REF_NEED0[10:0];
        row_end      <= (head[28:19] < 10'd8) ? head[28:19] - 10'd1 : 10'd7;
        prep_start   <= 1'b1;
        all_issued_q <= 1'b0;
        target_cur   <= CUR_ROW0;
        target_ref   <= REF_ROW0;
        flush_header_sent <= 1'b0;
      end else if (flush_word) begin
        if (last_column) begin
          bx <= 8'd0;
          by <= by + 7'd1;
          flush_header_sent <= 1'b0;
        end else
          bx <= bx + 8'd1;
        if (last_column && last_row)
          all_issued_q <= 1'b1;
      end else if (issue) begin
        if (bx == 8'd0) begin
          row_matched <= matched_now;
          row_single  <= matched_now && !use_ref2;
          row_broken  <= row_hit;
          row_noref   <= !ref1_ok;
`ifdef ME_KNOB_EARLY_RELEASE
          target_cur  <= need_cur;
          target_ref  <= need_ref - REF_STEP[10:0] + 11'd8;
`else
          target_cur  <= need_cur - 11'd8;
          target_ref  <= need_ref - REF_STEP[10:0];
`endif
        end

        update_count <= update_count + 4'd1;
        if (last_column) begin
          bx          <= 8'd0;
          by          <= by + 7'd1;
          row_address <= row_address + 14'd240;
          row_line    <= next_line(row_line);
          cur_line    <= next_line(cur_line);
          need_cur    <= need_cur + 11'd8;
          need_ref    <= need_ref + 11'd8;
          row_end     <= (row_end + 10'd8 > cur_lines - 10'd1) ? cur_lines - 10'd1 : row_end + 10'd8;
        end else
          bx <= bx + 8'd1;

        if (last_column && last_row)
          all_issued_q <= 1'b1;
        else
          prep_start <= 1'b1;
      end
    end

  // SPATIAL READ HAZARD
  // After an issue, bx and by name the next block, whose slots 3 to 7 read
  // the winners of W/8 - 1 to W/8 + 1 blocks back. A winner is stored 58
  // cycles after its issue, so with fewer than four block columns the
  // candidate generator holds its reads while a block they need is still in
  // flight. The slack is how many of the last blocks issued they do not need.
  wire [7:0] read_slack  = !last_column ? columns - 8'd2 :
                           (bx == 8'd0) ? columns - 8'd1 : columns;
  wire       spatial_hold = by != 7'd0 && {6'd0, inflight} > read_slack;

  // Tag carried through the block pipeline
  wire [39:0] tag = {bx, by, row_address + {6'd0, bx}, update_count,
                     bx == 8'd0, last_column, last_column && last_row, matched_now,
                     (bx == 8'd0) ? (matched_now && !use_ref2) : row_single,
                     (bx == 8'd0) ? row_hit : row_broken,
                     !ref1_ok};

  // CANDIDATES AND VECTOR STORE
  wire [95:0]  candidates;
  wire [15:0]  base6, update2;
  wire [7:0]   vx_low, vx_high;
  wire         result_valid;
  wire [7:0]   win_vx, win_vy;
  wire [13:0]  win_cost;
  wire         figure_valid;
  wire [13:0]  win_offset_cost;
  wire [13:0]  win_activity;
  wire [2:0]   win_slot;
  wire [111:0] costs;
  wire [39:0]  result_tag;

  wire [7:0]  r_bx      = result_tag[39:32];
  wire [6:0]  r_by      = result_tag[31:25];
  wire [13:0] r_address = result_tag[24:11];
  wire [3:0]  r_count   = result_tag[10:7];
  wire        r_first   = result_tag[6];
  wire        r_last    = result_tag[5];
  wire        r_final   = result_tag[4];
  wire        r_matched = result_tag[3];
  wire        r_single  = result_tag[2];
  wire        r_broken  = result_tag[1];
  wire        r_noref   = result_tag[0];
  wire        r_valid   = r_matched && !window_lost;

  me_candgen #(.V(V)) u_candgen (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank         (bank),
    .columns      (columns),
    .rows         (rows),
    .prev_columns (prev_columns),
    .prev_rows    (prev_rows),
    .prep_go      (prep_start),
    .bx           (bx),
    .by           (by),
    .address      (row_address + {6'd0, bx}),
    .update_count (update_count),
    .hold         (spatial_hold),
    .ready        (cand_ready),
    .candidates   (candidates),
    .base6        (base6),
    .update2      (update2),
    .vx_low       (vx_low),
    .vx_high      (vx_high),
    .store_en     (result_valid),
    .store_address(r_address),
    .store_word   (r_valid ? {1'b1, win_vx, win_vy} : 17'd0)
  );

  // BLOCK PIPELINE
  wire          fetch_go, cur_go;
  wire [8:0]    f1_word, f2_word, cur_word;
  wire [SB-1:0] f1_line, f2_line, cur_line_out;
  wire [1:0]    f1_offset, f2_offset;
  wire [3:0]    coef_go, load;
  wire [4:0]    coef_base;
  wire [7:0]    penalty;
  wire [59:0]   sad;
  wire [59:0]   offset_cost;
  wire [55:0]   activity;
  wire          trace_formed;
  wire [127:0]  trace_candidates;
  wire [39:0]   trace_tag;
  wire [71:0]   trace_engines;

  me_blockpipe #(.V(V), .M(M), .SB(SB), .TAGW(40)) u_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue       (issue),
    .can_issue   (can_issue),
    .busy        (pipe_busy),
    .bx          (bx),
    .row_line    (row_line),
    .cur_line    (cur_line),
    .parity      (cur_parity),
    .first_in_row(bx == 8'd0),
    .single      (!use_ref2),
    .candidates  (candidates),
    .base6       (base6),
    .update2     (update2),
    .vx_low      (vx_low),
    .vx_high     (vx_high),
    .penalties   (penalties),
    .coef_copy   (coef_copy),
    .tag         (tag),
    .fetch_go    (fetch_go),
    .f1_word     (f1_word),
    .f1_line     (f1_line),
    .f1_offset   (f1_offset),
    .f2_word     (f2_word),
    .f2_line     (f2_line),
    .f2_offset   (f2_offset),
    .cur_go      (cur_go),
    .cur_word    (cur_word),
    .cur_line_out(cur_line_out),
    .coef_go     (coef_go),
    .coef_base   (coef_base),
    .load        (load),
    .penalty     (penalty),
    .sad         (sad),
    .offset_cost (offset_cost),
    .activity    (activity[13:0]),
    .result_valid(result_valid),
    .win_vx      (win_vx),
    .win_vy      (win_vy),
    .win_cost    (win_cost),
    .figure_valid   (figure_valid),
    .win_offset_cost(win_offset_cost),
    .win_activity   (win_activity),
    .win_slot    (win_slot),
    .costs       (costs),
    .result_tag  (result_tag),
    .trace_formed    (trace_formed),
    .trace_candidates(trace_candidates),
    .trace_tag       (trace_tag),
    .trace_engines   (trace_engines)
  );

  // LINE WINDOW
  wire [1279:0] patch;
  wire [511:0]  cur_block;
  wire [67:0]   trace_window;

  me_window #(.V(V), .M(M), .SB(SB)) u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .active   (pipe_busy),
    .clk_sdram(clk_sdram),
    .rst_sdram_n(rst_sdram_n),
    .lw_en    (lw_en),
    .lw_ram   (lw_ram),
    .lw_addr  (lw_addr),
    .lw_data  (lw_data),
    .fetch_go (fetch_go),
    .f1_word  (f1_word),
    .f1_line  (f1_line),
    .f1_offset(f1_offset),
    .f2_word  (f2_word),
    .f2_line  (f2_line),
    .f2_offset(f2_offset),
    .ref1_on  (filled1),
    .ref2_on  (filled2),
    .cur_go   (cur_go),
    .cur_word (cur_word),
    .cur_line (cur_line_out),
    .patch    (patch),
    .cur      (cur_block),
    .trace_window(trace_window)
  );

  // MATCHER ENGINES
  reg  [6:0]   trace_select;           // one-hot group select
  wire [471:0] engine_taps;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_engine
      me_engine u_engine (
        .clk         (clk),
        .rst_n       (rst_n),
        .active      (pipe_busy),
        .coef_wr_en  (coef_wr_en),
        .coef_wr_addr({~coef_copy, coef_wr_addr}),
        .coef_wr_data(coef_wr_data),
        .coef_go     (coef_go[n]),
        .coef_base   (coef_base),
        .coef_zero   (!coef_loaded),
        .load        (load[n]),
        .patch       (patch),
        .cur         (cur_block),
        .penalty     (penalty),
        .sad         (sad[n*15 +: 15]),
        .offset_cost (offset_cost[n*15 +: 15]),
        .activity    (activity[n*14 +: 14]),
        .trace_select   (trace_select[2 + n]),
        .trace_candidate(trace_engines[n*18 +: 18]),
        .trace_tap      (engine_taps[n*118 +: 118])
      );
    end
  endgenerate

  assign coef_commit_pending = coef_pending;

  // RESULTS INTO THE OUTPUT QUEUE
  wire [31:0] r_header = {seq, cur_parity, r_by, cur_gen, r_matched, r_single, r_broken, r_noref, 8'd0};
  wire [31:0] r_word   = r_valid ? {1'b1, r_single, win_vx, win_vy, win_cost} : 32'd0;

  wire        verdict_valid = t_ended[cur_slot] && cur_raster_ok && t_committed[cur_slot] &&
                              !window_lost && !kept;
`ifdef ME_KNOB_NO_WRITER_LOST_CLOSE
  wire        closed        = t_ended[cur_slot] || queued != 2'd0 || (t_broken[cur_slot] && t_cut[cur_slot]) || abandon;
`else
  wire        closed        = t_ended[cur_slot] || queued != 2'd0 || (t_broken[cur_slot] && t_cut[cur_slot]) || abandon ||
                              (writer_lost && t_cut[cur_slot]);
`endif
  wire [31:0] verdict       = {seq, cur_parity, 7'd127, cur_gen, verdict_valid, 1'b0,
                               !cur_raster_ok, !ref1_ok, 8'd0};

  // VERDICT PACKET
  // The header goes in with room for the four cut words behind it, which
  // follow in the next four cycles. No row word is pushed meanwhile, as
  // every row is out before S_VERDICT.
  reg         verdict_open;            // header pushed, cut words to follow
  reg  [1:0]  verdict_index;
  reg  [31:0] scene_carried;           // previous word of this field
  reg  [31:0] scene_base;              // base word of this field
  reg  [31:0] scene_settings;          // CUT_CTRL taken at the field change
  wire [31:0] verdict_word = verdict_index == 2'd0 ? scene_word :
                             verdict_index == 2'd1 ? scene_carried :
                             verdict_index == 2'd2 ? scene_base : scene_settings;

  assign verdict_push = state == S_VERDICT && !verdict_open && closed && queue_count <= QUEUE - 5 &&
                        !result_valid && !word_pending && !watchdog_fire && scene_divided;
  assign verdict_last = verdict_open && verdict_index == 2'd3;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      verdict_open  <= 1'b0;
      verdict_index <= 2'd0;
    end else if (verdict_push) begin
      verdict_open  <= 1'b1;
      verdict_index <= 2'd0;
    end else if (verdict_open) begin
      verdict_open  <= !verdict_last;
      verdict_index <= verdict_index + 2'd1;
    end

  reg  [33:0] pending_word;
  reg  [33:0] queue [0:QUEUE-1];
  reg  [2:0]  queue_write, queue_read;
  wire        push_header  = result_valid && r_first;
  wire        push_word    = (result_valid && !r_first) || word_pending;
  wire        push         = push_header || push_word || verdict_push || verdict_open || flush_header || flush_word;
  wire [31:0] flush_row    = {seq, cur_parity, by, cur_gen, 2'b00, 1'b1, !ref1_ok, 8'd0};
  wire [33:0] push_data    = push_header  ? {2'b01, r_header} :
                             word_pending ? pending_word :
                             result_valid ? {r_last, 1'b0, r_word} :
                             flush_header ? {2'b01, flush_row} :
                             flush_word   ? {last_column, 33'd0} :
                             verdict_open ? {verdict_last, 1'b0, verdict_word} : {2'b01, verdict};
  wire        pop;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_pending <= 1'b0;
      pending_word <= 34'd0;
      inflight     <= 2'd0;
    end else begin
      word_pending <= push_header;
      if (push_header)
        pending_word <= {r_last, 1'b0, r_word};
      inflight <= inflight + {1'b0, issue} - {1'b0, result_valid};
    end

  always @(posedge clk)
    if (push)
      queue[queue_write] <= push_data;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push)
        queue_write <= queue_write + 3'd1;
      if (pop)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
    end

  // OUTPUT TO THE VECTOR FIFO
  // An SDRAM reset empties the vector FIFO and the ring writer drops words up
  // to the next header, so the packet in progress is written again from a new
  // header, with zero words for the blocks already sent. Every word of the
  // field after the reset is written invalid. A verdict is written again
  // whole, from copies of the cut words already sent, since its words carry
  // the cut state and never a vector.
  wire [33:0] head_entry = queue[queue_read];
  wire        head_is_verdict = head_entry[32] && head_entry[22:16] == 7'd127;
  reg         resync, lost_out;
  reg         resend_header;
  reg  [7:0]  sent_words, zero_left;
  reg  [31:0] last_header;
  reg         in_verdict;              // last header sent was a verdict
  reg  [31:0] verdict_sent0, verdict_sent1, verdict_sent2, verdict_sent3;
`ifdef ME_KNOB_RESET_FIELD_INVALID
  reg         invalid_next;            // the field after the one being written invalid
`endif

  // Rows written after the reset keep BROKEN and NOREF, only VALID and SINGLE clear
`ifdef ME_KNOB_RESET_ROWS_UNBROKEN
  localparam [31:0] LOST_HEADER = 32'hFFFFF1FF;
`else
  localparam [31:0] LOST_HEADER = 32'hFFFFF3FF;
`endif

  wire        have_entry = queue_count != 4'd0;
  wire        start_resend = resync && have_entry && !head_entry[32] && !resend_header && zero_left == 8'd0;
  wire        emit_header = resend_header || start_resend;
  wire        emit_zero   = !emit_header && zero_left != 8'd0;
  wire        emit_entry  = !emit_header && !emit_zero && have_entry;
  wire [31:0] head_word   = !lost_out      ? head_entry[31:0] :
                            head_entry[32] ? (head_is_verdict ? head_entry[31:0] : head_entry[31:0] & LOST_HEADER) :
                            in_verdict     ? head_entry[31:0] : 32'd0;
  wire [31:0] resent_header = in_verdict ? last_header : last_header & LOST_HEADER;
  wire [7:0]  resent_index  = sent_words - zero_left;
  wire [31:0] resent_word   = !in_verdict               ? 32'd0 :
                              resent_index == 8'd0      ? verdict_sent0 :
                              resent_index == 8'd1      ? verdict_sent1 :
                              resent_index == 8'd2      ? verdict_sent2 : verdict_sent3;

  assign vector_wr_en   = !vector_full && (emit_header || emit_zero || emit_entry);
  assign vector_wr_data = emit_header ? {2'b01, resent_header} :
                          emit_zero   ? {2'b00, resent_word} : {head_entry[33:32], head_word};
  assign pop            = vector_wr_en && emit_entry;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      resync        <= 1'b0;
      lost_out      <= 1'b0;
      resend_header <= 1'b0;
      sent_words    <= 8'd0;
      zero_left     <= 8'd0;
      last_header   <= 32'd0;
      in_verdict    <= 1'b0;
      verdict_sent0 <= 32'd0;
      verdict_sent1 <= 32'd0;
      verdict_sent2 <= 32'd0;
      verdict_sent3 <= 32'd0;
`ifdef ME_KNOB_RESET_FIELD_INVALID
      invalid_next  <= 1'b0;
`endif
    end else begin
      if (sdram_loss) begin
        resync <= 1'b1;
        if (field_open || have_entry)
          lost_out <= 1'b1;
      end
`ifdef ME_KNOB_RESET_FIELD_INVALID
      if ((sdram_loss || video_loss) && have_field) begin
        lost_out     <= 1'b1;
        invalid_next <= 1'b1;
      end
`endif

      if (start_resend && vector_full)
        resend_header <= 1'b1;

      if (vector_wr_en && emit_header) begin
        resend_header <= 1'b0;
        resync        <= 1'b0;
        zero_left     <= sent_words;
      end else if (vector_wr_en && emit_zero)
        zero_left <= zero_left - 8'd1;
      else if (pop) begin
        if (head_entry[32]) begin
          resync      <= 1'b0;
          sent_words  <= 8'd0;
          last_header <= head_word;
          in_verdict  <= head_is_verdict;
          if (head_is_verdict) begin
`ifdef ME_KNOB_RESET_FIELD_INVALID
            invalid_next <= 1'b0;
            if (!invalid_next)
`endif
            lost_out <= 1'b0;
          end
        end else begin
          sent_words <= sent_words + 8'd1;
          if (sent_words == 8'd0)
            verdict_sent0 <= head_word;
          if (sent_words == 8'd1)
            verdict_sent1 <= head_word;
          if (sent_words == 8'd2)
            verdict_sent2 <= head_word;
          if (sent_words == 8'd3)
            verdict_sent3 <= head_word;
        end
      end
    end

  // SCENE CUT
  // E sums the offset cost of every matched block and A + B its activity
  // plus one, and the figure is 4096 E / (A + B). The floor adds FLOOR for
  // every block, which is B x FLOOR in a field that gives a figure, since
  // such a field has every block matched.
  reg        scene_block;              // the last result was matched
  reg [27:0] scene_figure;
  reg [27:0] scene_activity;
  reg [21:0] scene_floor;
  reg [7:0]  scene_factor;             // factor bits still to add
  reg [7:0]  scene_ratio;              // RATIO bits still to add
  reg [35:0] scene_addend, scene_base_addend;
  reg [35:0] scene_limit;              // RATIO or FALLBACK times P
  reg [35:0] scene_base_limit;         // RATIO times Q
  reg [31:0] scene_reported;           // previous word of the last verdict
  reg [31:0] scene_reported_base;      // base word of the last verdict
  reg [15:0] scene_count;

  // After a flagged field the figure must also rise RATIO above the base,
  // so a field flagged within its scene does not start a run of flags.
  wire [35:0] scene_scaled  = {4'd0, scene_quotient, 4'd0};
  wire        scene_given   = verdict_valid && ref1_ok;
  wire        scene_decided = scene_given && scene_carried[29] && scene_settings[0];
  wire        scene_above   = scene_scaled > scene_limit && (!scene_carried[30] || scene_scaled > scene_base_limit) &&
                              scene_figure > {6'd0, scene_floor};

  assign scene_flagged = verdict_open && verdict_index == 2'd0 && scene_word[30];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scene_block    <= 1'b0;
      scene_figure   <= 28'd0;
      scene_activity <= 28'd0;
      scene_floor    <= 22'd0;
      scene_settings <= 32'd0;
      scene_carried  <= 32'd0;
      scene_word     <= 32'd0;
      scene_reported <= 32'd0;
      scene_base     <= 32'd0;
      scene_reported_base <= 32'd0;
      scene_count    <= 16'd0;
    end else begin
      // The state moves on only at the field change, so an event near the
      // decision reaches it through the fields it leaves without a figure.
      if (state == S_CHANGE) begin
        scene_figure   <= 28'd0;
        scene_activity <= 28'd0;
        scene_floor    <= 22'd0;
        scene_settings <= cut_ctrl;
        scene_carried  <= {1'b0, scene_word[30:0]};
        if (!scene_word[30])
          scene_base <= {2'b00, scene_word[29:0]};
      end else if (result_valid) begin
        scene_block <= r_valid;
        scene_floor <= scene_floor + {14'd0, scene_settings[31:24]};
      end else if (figure_valid && scene_block) begin
        scene_figure   <= scene_figure + {14'd0, win_offset_cost};
        scene_activity <= scene_activity + {14'd0, win_activity} + 28'd1;
      end

      if (verdict_push) begin
        scene_word     <= scene_given ? {scene_decided, scene_decided && scene_above, 2'b10, scene_quotient} : 32'd0;
        scene_reported <= scene_carried;
        scene_reported_base <= scene_base;
      end

      if (scene_flagged && scene_count != 16'hFFFF)
        scene_count <= scene_count + 16'd1;
    end

  // FIGURE DIVISION
  // Restoring division of 4096 E by A + B, one quotient bit per cycle once
  // the field is in S_VERDICT and the block pipeline has run empty, since
  // the last offset cost follows the last result. The numerator register
  // takes the quotient bits as its own bits shift out.
  reg  [5:0]  divide_step;
  reg  [39:0] divide_numerator;
  reg  [28:0] divide_remainder;
  wire [28:0] divide_trial      = {divide_remainder[27:0], divide_numerator[39]};
  wire [29:0] divide_difference = {1'b0, divide_trial} - {2'd0, scene_activity};

  assign scene_divided  = divide_step == 6'd40;
  assign scene_quotient = scene_activity == 28'd0 ? 28'd0 :
                          |divide_numerator[39:28] ? 28'hFFFFFFF : divide_numerator[27:0];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      divide_step      <= 6'd0;
      divide_numerator <= 40'd0;
      divide_remainder <= 29'd0;
    end else if (state != S_VERDICT || pipe_busy) begin
      divide_step      <= 6'd0;
      divide_numerator <= {scene_figure, 12'd0};
      divide_remainder <= 29'd0;
    end else if (!scene_divided) begin
      divide_step      <= divide_step + 6'd1;
      divide_numerator <= {divide_numerator[38:0], !divide_difference[29]};
      divide_remainder <= divide_difference[29] ? divide_trial : divide_difference[28:0];
    end

  // Factor times P and RATIO times Q by shift and add over the eight factor
  // bits. The limits are ready eight cycles after the field change, long
  // before the verdict of any field that gives a figure.
  wire [27:0] next_base = scene_word[30] ? scene_base[27:0] : scene_word[27:0];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scene_factor      <= 8'd0;
      scene_ratio       <= 8'd0;
      scene_addend      <= 36'd0;
      scene_base_addend <= 36'd0;
      scene_limit       <= 36'd0;
      scene_base_limit  <= 36'd0;
    end else if (state == S_CHANGE) begin
      scene_factor      <= scene_word[30] ? cut_ctrl[23:16] : cut_ctrl[15:8];
      scene_ratio       <= cut_ctrl[15:8];
      scene_addend      <= {8'd0, scene_word[27:0]};
      scene_base_addend <= {8'd0, next_base};
      scene_limit       <= 36'd0;
      scene_base_limit  <= 36'd0;
    end else begin
      if (scene_factor[0])
        scene_limit <= scene_limit + scene_addend;
      if (scene_ratio[0])
        scene_base_limit <= scene_base_limit + scene_base_addend;
      scene_addend      <= {scene_addend[34:0], 1'b0};
      scene_base_addend <= {scene_base_addend[34:0], 1'b0};
      scene_factor      <= {1'b0, scene_factor[7:1]};
      scene_ratio       <= {1'b0, scene_ratio[7:1]};
    end

  assign cut_count    = scene_count;
  assign cut_figure   = scene_word;
  assign cut_previous = scene_reported;
  assign cut_base     = scene_reported_base;

  // STATISTICS
  reg [15:0] block_timer, block_max, block_last;
  reg [15:0] row_max, row_last;
  reg [31:0] row_start_even, row_start_odd;
  reg [31:0] errors;
  reg [23:0] margin_timer, margin;
  reg        margin_run;
  reg [3:0]  margin_index;
  reg        last_verdict_valid;
  reg [15:0] wait_timer;
  reg        wait_event;

  wire [31:0] row_start  = r_by[0] ? row_start_odd : row_start_even;
  wire [31:0] row_cycles = now - row_start;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      now                <= 32'd0;
      block_timer        <= 16'd0;
      block_max          <= 16'd0;
      block_last         <= 16'd0;
      row_max            <= 16'd0;
      row_last           <= 16'd0;
      row_start_even     <= 32'd0;
      row_start_odd      <= 32'd0;
      errors             <= 32'd0;
      margin_timer       <= 24'd0;
      margin             <= 24'd0;
      margin_run         <= 1'b0;
      margin_index       <= 4'd0;
      last_verdict_valid <= 1'b0;
      wait_timer         <= 16'd0;
      wait_event         <= 1'b0;
    end else begin
      now <= now + 32'd1;
      if (block_timer != 16'hFFFF)
        block_timer <= block_timer + 16'd1;

      if (issue) begin
        block_timer <= 16'd1;
        if (bx != 8'd0 && block_timer > block_max)
          block_max <= block_timer;
        if (bx == 8'd0) begin
          if (by[0])
            row_start_odd <= now;
          else
            row_start_even <= now;
        end
      end

      if (result_valid && r_last && row_cycles[15:0] > row_max)
        row_max <= (row_cycles > 32'hFFFF) ? 16'hFFFF : row_cycles[15:0];

      if (state == S_CHANGE) begin
        block_last <= block_max;
        row_last   <= row_max;
        block_max  <= 16'd0;
        row_max    <= 16'd0;
      end

      if (event_break)
        errors <= errors + 32'd1;

      if (verdict_push)
        last_verdict_valid <= verdict_valid;

      // Margin from the last word of field n to the start of field n+2
      if (margin_run && margin_timer != 24'hFFFFFF)
        margin_timer <= margin_timer + 24'd1;
      if (verdict_last) begin
        margin_index <= cur_index + 4'd2;
        if (start_count - cur_index >= 4'd3) begin
          margin     <= 24'd0;
          margin_run <= 1'b0;
        end else begin
          margin_timer <= 24'd0;
          margin_run   <= 1'b1;
        end
      end else if (margin_run && event_start && start_count == margin_index) begin
        margin     <= margin_timer;
        margin_run <= 1'b0;
      end

      // Window wait longer than one block period
      wait_event <= 1'b0;
      if (state == S_ROWS && bx == 8'd0 && !all_issued_q && !row_ready) begin
        if (wait_timer != 16'hFFFF)
          wait_timer <= wait_timer + 16'd1;
        wait_event <= wait_timer == 16'd36;
      end else
        wait_timer <= 16'd0;
    end

  // WATCHDOG
  // Field n+2 starts one field of each parity after field n. The bound is
  // that distance, less the blocks the field has not issued at 36 cycles
  // each, a guard of 1/256 of it for drift and the readout tail of one row
  // and the verdict, 10 W/8 + 1,024 cycles.
  localparam [23:0] TAIL_CYCLES = 24'd1024;

  reg [23:0] since_start;              // cycles since the last field start
  reg        since_on, since_clean, since_parity;
  reg [3:0]  since_gen;
  reg [47:0] lengths;                  // last clean field length of each parity
  reg [7:0]  length_gen;
  reg [1:0]  length_valid;
  reg [23:0] distance, distance_late, guard, limit, tail;
  reg        distance_on, guard_on, limit_on;
  reg [3:0]  distance_gen, guard_gen, limit_gen;
  reg [23:0] work;                     // 36 cycles for every block not yet issued
  reg [23:0] work_step;
  reg [6:0]  work_rows;
  reg [3:0]  settle;                   // cycles until the new field's bound holds
  reg [23:0] bound;
  reg        bound_on;                 // bound and its generation follow the lengths
  reg [3:0]  bound_gen;
  reg [23:0] age;                      // cycles since the start of field n
  reg        overdue;
  reg [15:0] firings;

  wire [24:0] distance_full = {1'b0, lengths[23:0]} + {1'b0, lengths[47:24]};
  wire [24:0] limit_full    = {1'b0, distance_late} - {1'b0, guard};
  wire [24:0] bound_full    = {1'b0, limit} - {1'b0, work};
  wire [13:0] row_work      = {1'b0, head[18:11], 5'd0} + {4'd0, head[18:11], 2'd0};
  wire        armed         = bound_on && bound_gen == cur_gen && settle == 4'd0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      since_start    <= 24'd0;
      since_on       <= 1'b0;
      since_clean    <= 1'b0;
      since_parity   <= 1'b0;
      since_gen      <= 4'd0;
      lengths        <= 48'd0;
      length_gen     <= 8'd0;
      length_valid   <= 2'b00;
      distance       <= 24'd0;
      distance_late  <= 24'd0;
      guard          <= 24'd0;
      limit          <= 24'd0;
      tail           <= 24'd0;
      distance_on    <= 1'b0;
      guard_on       <= 1'b0;
      limit_on       <= 1'b0;
      distance_gen   <= 4'd0;
      guard_gen      <= 4'd0;
      limit_gen      <= 4'd0;
      work           <= 24'd0;
      work_step      <= 24'd0;
      work_rows      <= 7'd0;
      settle         <= 4'd0;
      bound          <= 24'd0;
      bound_on       <= 1'b0;
      bound_gen      <= 4'd0;
      age            <= 24'd0;
      overdue        <= 1'b0;
      watchdog_fire  <= 1'b0;
      firings        <= 16'd0;
    end else begin
      // Field length from starts of one generation and opposite parity with a
      // clean raster between
      if (since_start != 24'hFFFFFF)
        since_start   <= since_start + 24'd1;
      if (event_break || (event_end && !event_word[19]) || video_loss || sdram_loss)
        since_clean   <= 1'b0;
      if (event_start) begin
        if (since_on && since_clean && since_gen == event_gen && since_parity != new_parity &&
            since_start != 24'hFFFFFF) begin
          lengths[since_parity*24 +: 24] <= since_start;
          length_gen[since_parity*4 +: 4] <= event_gen;
          length_valid[since_parity] <= 1'b1;
        end
        since_start   <= 24'd1;
        since_on      <= 1'b1;
        since_clean   <= 1'b1;
        since_parity  <= new_parity;
        since_gen     <= event_gen;
      end

      // Distance to field n+2 less the guard, one adder a stage
      distance       <= distance_full[24] ? 24'hFFFFFF : distance_full[23:0];
      distance_on    <= length_valid == 2'b11 && length_gen[3:0] == length_gen[7:4];
      distance_gen   <= length_gen[3:0];
      tail           <= {13'd0, columns, 3'd0} + {15'd0, columns, 1'b0} + TAIL_CYCLES;
      guard          <= {8'd0, distance[23:8]} + tail;
      distance_late  <= distance;
      guard_on       <= distance_on;
      guard_gen      <= distance_gen;
      limit          <= limit_full[24] ? 24'd0 : limit_full[23:0];
      limit_on       <= guard_on;
      limit_gen      <= guard_gen;

      // Work of the field, R x 36 W/8 by shift and add after the change, less
      // 36 cycles at every block issued
`ifdef ME_KNOB_STALE_BOUND
      if (state == S_CHANGE) begin
        work_step     <= {10'd0, row_work};
        work_rows     <= row_count[6:0];
      end else begin
`else
      if (state == S_CHANGE) begin
        work          <= 24'd0;
        work_step     <= {10'd0, row_work};
        work_rows     <= row_count[6:0];
        settle        <= 4'd12;
      end else begin
`endif
        work          <= work + (work_rows[0] ? work_step : 24'd0) - (issue ? 24'd36 : 24'd0);
        work_step     <= {work_step[22:0], 1'b0};
        work_rows     <= {1'b0, work_rows[6:1]};
        if (settle != 4'd0)
          settle      <= settle - 4'd1;
      end

      bound          <= bound_full[24] ? 24'd0 : bound_full[23:0];
      bound_on       <= limit_on;
      bound_gen      <= limit_gen;

      if (state == S_CHANGE)
        age           <= now[23:0] - stamp0;
      else if (age != 24'hFFFFFF)
        age           <= age + 24'd1;

      // A field in S_VERDICT has every row out and waits only for its field
      // end, which a raster violation or clock loss can hold back for any
      // time. That wait is reported by its own event, so it is not a stall.
      overdue        <= field_open && state != S_VERDICT && armed && age >= bound;
`ifdef ME_KNOB_NO_WATCHDOG
      watchdog_fire  <= 1'b0;
`else
      watchdog_fire  <= overdue && field_open && state != S_VERDICT && !abandon && !watchdog_fire && !verdict_push;
`endif
      if (watchdog_fire && firings != 16'hFFFF)
        firings       <= firings + 16'd1;
    end

  assign watchdog_count = firings;
  assign watchdog_bound = bound_on ? bound : 24'd0;
  assign field_slots    = {5'd0, have_field, ref2_ok, ref1_ok, seq, 5'd0, ref2_slot, 1'b0, ref1_slot,
                           1'b0, cur_slot};

  // STATUS
  assign core_status   = {9'd0, ref2_ok, ref1_ok, state != S_IDLE, cur_gen, by, cur_parity, seq};
  assign field_count   = fields;
  assign raster_errors = errors;
  assign block_cycles  = {row_last, block_last};
  assign field_margin  = margin;
  assign led_state     = {fields[6], 2'b00, field_open && ref1_ok && !use_ref2,
                          field_open && ref1_ok && use_ref2, last_verdict_valid, 2'b00};

  // TRACE TAPS
  // Every group is registered at its source with its select bit, and the
  // selected group reaches the trace unit through one OR stage. Valid and
  // events take the same two stages.
  reg  [6:0]   group_valid;
  reg  [175:0] group0;
  reg  [148:0] group1;
  reg  [181:0] group6;
  reg  [15:0]  core_events;

  wire [119:0] candidates_packed;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_packed
      assign candidates_packed[15*c +: 15] = {trace_candidates[16*c +: 7], trace_candidates[16*c + 8 +: 8]};
    end
  endgenerate

  // A header written with VALID clear, including one cleared after an SDRAM reset
  wire row_written_invalid = vector_wr_en && vector_wr_data[33:32] == 2'b01 && !vector_wr_data[11];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_select      <= 7'd0;
      group_valid       <= 7'd0;
      core_events       <= 16'd0;
      trace_core_valid  <= 1'b0;
      trace_core_events <= 16'd0;
    end else begin
      trace_select      <= (trace_group < 4'd7) ? 7'd1 << trace_group : 7'd0;
      group_valid       <= trace_select & {1'b1, {4{pipe_busy}}, trace_formed, result_valid};
      core_events       <= {3'd0, scene_flagged, watchdog_fire, 1'b0, issue && bx == 8'd0 && !matched_now, wait_event, row_written_invalid,
                            3'd0, event_break, 1'b0, state == S_CHANGE, event_start};
      trace_core_valid  <= group_valid != 7'd0;
      trace_core_events <= core_events;
    end

  // SELECTION AND OUTPUT, ONE SAMPLE PER BLOCK
  always @(posedge clk)
    if (trace_select[0])
      group0 <= {r_word, seq, r_by, r_bx, r_count, r_valid && r_single, r_valid, win_slot, costs};
    else
      group0 <= 176'd0;

  // CANDIDATE GENERATOR, ONE SAMPLE PER BLOCK
  always @(posedge clk)
    if (trace_select[1])
      group1 <= {ref2_ok, ref1_ok, trace_tag[10:7], seq, trace_tag[31:25], trace_tag[39:32], candidates_packed};
    else
      group1 <= 149'd0;

  // LINE WINDOW, FETCH AND FIELD CONTROL, EVERY CYCLE
  always @(posedge clk)
    if (trace_select[6])
      group6 <= {video_in_reset, sdram_in_reset, queue_count, inflight, cand_ready, issue, row_ready,
                 by, bx, seq, window_lost, queued, state,
                 flush_wait, flush_send, window_cmd_ready, window_cmd_valid, command_tag,
                 filled2, filled1, ref2_slot, ref1_slot, cur_slot,
                 pipe_busy, cur_go, fetch_go, trace_window,
                 needed_ref, needed_cur, written2, written1, written0};
    else
      group6 <= 182'd0;

  // OR STAGE
  always @(posedge clk)
    trace_core_data <= {48'd0, group0} | {75'd0, group1} | {42'd0, group6} |
                       {106'd0, engine_taps[0 +: 118]}   | {106'd0, engine_taps[118 +: 118]} |
                       {106'd0, engine_taps[236 +: 118]} | {106'd0, engine_taps[354 +: 118]};

  // Line RAM index eight lines on, modulo M
  function [SB-1:0] next_line;
    input [SB-1:0] line;
    reg   [SB:0]   sum;
    reg   [SB:0]   wrapped;
    begin
      sum       = {1'b0, line} + STEP_LINE;
      wrapped   = (sum >= DEPTH) ? sum - DEPTH : sum;
      next_line = wrapped[SB-1:0];
    end
  endfunction

  function [10:0] gray;
    input [10:0] value;
    gray = value ^ (value >> 1);
  endfunction

  function integer clog2;
    input integer value;
    integer v;
    begin
      clog2 = 0;
      for (v = value - 1; v > 0; v = v >> 1)
        clog2 = clog2 + 1;
    end
  endfunction

endmodule
