// Register bus and core register file on the divided core clock.
module me_regbus (
  // CLOCKS (me_clock_div2 gives clk_regbus and its phase enable)
  input  wire         clk_core,
  input  wire         clk_regbus,
  input  wire         regbus_ce,
  input  wire         rst_core_n,

  // REGISTER REQUESTS (me_handshake destination side, clk_core)
  input  wire         reg_req_valid,
  input  wire [48:0]  reg_req,         // 48 write, 47:32 byte address, 31:0 data

  // REGISTER RESPONSES (me_handshake source side, clk_core)
  output wire         reg_rsp_valid,
  output reg  [33:0]  reg_rsp,         // 33:32 status, 31:0 data
  input  wire         reg_rsp_ready,

  // SETTINGS TO CAPTURE (me_handshake source side, clk_core)
  output wire         settings_valid,
  output wire [95:0]  settings,
  input  wire         settings_ready,

  // RESET STATE (synchronized to clk_core)
  input  wire         video_in_reset,
  input  wire         sdram_in_reset,
  input  wire         usb_in_reset,

  // SETTINGS AND CONTROL TO THE CORE
  output wire [10:0]  active_samples,
  output wire [9:0]   active_lines,
  output wire [3:0]   generation,
  output wire         estimate_enable,
  output wire         force_single,
  output wire         ring_freeze,
  output wire [63:0]  penalties,
  output wire [31:0]  cut_ctrl,
  output reg          coef_wr_en,      // one clk_core cycle
  output reg  [6:0]   coef_wr_addr,
  output reg  [9:0]   coef_wr_data,
  output reg          coef_commit,     // one clk_core cycle
  input  wire         coef_commit_pending,

  // STATUS FROM THE CORE
  input  wire [31:0]  core_status,
  input  wire [31:0]  field_count,
  input  wire [31:0]  raster_errors,
  input  wire [31:0]  block_cycles,
  input  wire [23:0]  field_margin,
  input  wire [15:0]  watchdog_count,
  input  wire [23:0]  watchdog_bound,
  input  wire [31:0]  field_slots,
  input  wire [15:0]  cut_count,
  input  wire [31:0]  cut_figure,
  input  wire [31:0]  cut_previous,
  input  wire [31:0]  cut_base,

  // TRACE REGISTERS (me_trace, clk_core)
  output reg          trace_access,    // one clk_core cycle
  output reg          trace_write,
  output reg  [5:0]   trace_register,  // (address - 0x1080) / 4
  output reg  [31:0]  trace_wdata,
  input  wire [31:0]  trace_rdata,     // registered by me_trace on trace_access

  // FIELD MEMORY ACCESS (me_handshake source and destination sides, clk_core)
  output wire         mem_req_valid,
  output reg  [60:0]  mem_req,         // 60 RING_STATUS (with 55 a drain), 59:56 tag, 55 write, 54:32 word address, 31:0 data
  input  wire         mem_req_ready,
  input  wire         mem_rsp_valid,
  input  wire [35:0]  mem_rsp          // 35:32 tag, 31:0 data
);

  localparam DONE     = 2'd0;
  localparam IN_RESET = 2'd1;
  localparam NO_REG   = 2'd2;
  localparam ABORTED  = 2'd3;

  // Address that answers a write with status 2 and the written data. The host
  // bridge uses it to find the end of responses left over from a core reset.
  localparam FENCE    = 16'h10FC;

  wire ce = regbus_ce;

  // CROSSINGS WITH CLK_CORE
  // The handshakes, the trace unit and the core run on clk_core. With the
  // ASIC divider clk_regbus is a clock of its own, on which a one-cycle
  // clk_core pulse can be missed and a level lasts two clk_core cycles.
  // Every event between the two clocks is therefore a toggle with a held
  // word, taken where the toggle differs from the receiver's copy, so each
  // is seen once with either view of the divider.
  reg        request_toggle;              // clk_core
  reg [48:0] request;                     // clk_core, held for clk_regbus
  reg        request_taken;
  wire       request_pending = request_toggle != request_taken;

  reg        mem_rsp_toggle;              // clk_core
  reg [35:0] mem_rsp_word;                // clk_core, held for clk_regbus
  reg        mem_rsp_seen;
  wire       mem_rsp_new = mem_rsp_toggle != mem_rsp_seen;

  reg        response_toggle;
  reg        response_sent;               // clk_core
  wire       response_open = response_toggle != response_sent;

  reg        mem_req_toggle;
  reg        mem_req_sent;                // clk_core
  wire       mem_req_open = mem_req_toggle != mem_req_sent;

  reg        settings_toggle;
  reg        settings_sent;               // clk_core
  wire       settings_open = settings_toggle != settings_sent;

  reg        coef_wr_toggle;
  reg        coef_commit_toggle;
  reg        trace_toggle;
  reg        coef_wr_seen;                // clk_core
  reg        coef_commit_seen;            // clk_core
  reg        trace_seen;                  // clk_core

  // A USB reset takes no request and withdraws a response not yet sent. An
  // SDRAM reset withdraws a memory request not yet accepted.
  assign reg_rsp_valid  = response_open && !usb_in_reset;
  assign mem_req_valid  = mem_req_open && !sdram_in_reset;
  assign settings_valid = settings_open;

  // The handshake gives at most one word in four clk_core cycles, so
  // clk_regbus sees every toggle of mem_rsp_toggle.
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      request_toggle   <= 1'b0;
      request          <= 49'd0;
      mem_rsp_toggle   <= 1'b0;
      mem_rsp_word     <= 36'd0;
      response_sent    <= 1'b0;
      mem_req_sent     <= 1'b0;
      settings_sent    <= 1'b0;
      coef_wr_seen     <= 1'b0;
      coef_commit_seen <= 1'b0;
      trace_seen       <= 1'b0;
      coef_wr_en       <= 1'b0;
      coef_commit      <= 1'b0;
      trace_access     <= 1'b0;
    end else begin
      if (reg_req_valid && !usb_in_reset) begin
        request_toggle <= !request_toggle;
        request        <= reg_req;
      end
      if (mem_rsp_valid) begin
        mem_rsp_toggle <= !mem_rsp_toggle;
        mem_rsp_word   <= mem_rsp;
      end
      if ((reg_rsp_valid && reg_rsp_ready) || usb_in_reset)
        response_sent <= response_toggle;
      if ((mem_req_valid && mem_req_ready) || sdram_in_reset)
        mem_req_sent <= mem_req_toggle;
      if (settings_valid && settings_ready)
        settings_sent <= settings_toggle;

      coef_wr_seen     <= coef_wr_toggle;
      coef_commit_seen <= coef_commit_toggle;
      trace_seen       <= trace_toggle;
      coef_wr_en       <= coef_wr_toggle != coef_wr_seen;
      coef_commit      <= coef_commit_toggle != coef_commit_seen;
      trace_access     <= trace_toggle != trace_seen;
    end

  // TOGGLE SPACING
  // A second event before clk_regbus has taken the first would undo its
  // toggle, so the request and response handshakes must leave that time.
`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk_core)
    if (rst_core_n) begin
      if (mem_rsp_valid && mem_rsp_new)
        $fatal(1, "me_regbus: memory response before clk_regbus took the last one");
      if (reg_req_valid && !usb_in_reset && request_pending)
        $fatal(1, "me_regbus: register request before clk_regbus took the last one");
    end
  /* verilator lint_on SYNCASYNCNET */
`endif

  localparam IDLE        = 3'd0;
  localparam TRACE_ISSUE = 3'd1;
  localparam TRACE_TAKE  = 3'd2;
  localparam MEM_ISSUE   = 3'd3;
  localparam MEM_WAIT    = 3'd4;

  reg [2:0] state;

  wire        write   = request[48];
  wire [15:0] address = request[47:32];
  wire [31:0] data    = request[31:0];

  // FIELD MEMORY RESPONSE CAPTURE
  // After an aborted access or a core reset the response of the access
  // before can still arrive, however late. Only a response with the tag of
  // the request in flight is taken.
  reg        mem_rsp_pending;
  reg [31:0] mem_rsp_data;

  wire        start      = ce && (state == IDLE) && request_pending && !response_open && !usb_in_reset;

  // A USB reset ends the host's session. A request taken before it is
  // dropped, and an access in progress when it comes gives no response, so
  // nothing from the old session reaches the next one.
  always @(posedge clk_regbus or negedge rst_core_n)
    if (!rst_core_n)
      request_taken <= 1'b0;
    else if (start || (ce && usb_in_reset))
      request_taken <= request_toggle;

  // REGISTERS
  reg [2:0]  core_ctrl;
  reg [11:0] raster_line_samples;
  reg [11:0] raster_active_samples;
  reg [9:0]  raster_lines;
  reg [10:0] field0_lines;
  reg [10:0] field0_blank;
  reg [10:0] field1_lines;
  reg [10:0] field1_blank;
  reg [31:0] penalty_lo;
  reg [31:0] penalty_hi;
  reg [24:0] cut_settings;             // CUT_CTRL bits 31:8 and 0
  reg [6:0]  coef_addr;
  reg [22:0] mem_addr;
  reg [81:0] applied;                 // settings word of the last SETTINGS_APPLY

  assign estimate_enable = core_ctrl[0];
  assign force_single    = core_ctrl[1];
  assign ring_freeze     = core_ctrl[2];
  assign penalties       = {penalty_hi, penalty_lo};
  assign cut_ctrl        = {cut_settings[24:1], 7'd0, cut_settings[0]};
  assign settings        = {14'd0, applied};
  assign active_samples  = applied[22:12];
  assign active_lines    = applied[33:24];
  assign generation      = applied[81:78];

  // DECODE
  localparam SPACE_CORE  = 2'd0;
  localparam SPACE_TRACE = 2'd1;
  localparam SPACE_MEM   = 2'd2;
  localparam SPACE_NONE  = 2'd3;

  reg [1:0]  space;
  reg [31:0] read_data;
  reg        known;

  always @(*) begin
    space     = SPACE_CORE;
    known     = 1'b1;
    read_data = 32'd0;
    case (address)
      16'h1000: read_data = {29'd0, core_ctrl};
      16'h1004: read_data = core_status;
      16'h1010: read_data = {4'd0, raster_active_samples, 4'd0, raster_line_samples};
      16'h1014: read_data = {22'd0, raster_lines};
      16'h1018: read_data = {5'd0, field0_blank, 5'd0, field0_lines};
      16'h101C: read_data = {5'd0, field1_blank, 5'd0, field1_lines};
      16'h1020: read_data = 32'd0;
      16'h1030: read_data = penalty_lo;
      16'h1034: read_data = penalty_hi;
      16'h1040: read_data = {25'd0, coef_addr};
      16'h1044: read_data = 32'd0;
      16'h1048: read_data = {31'd0, coef_commit_pending};
      16'h104C: read_data = cut_base;
      16'h1050: read_data = cut_ctrl;
      16'h1054: read_data = {16'd0, cut_count};
      16'h1058: read_data = cut_figure;
      16'h105C: read_data = cut_previous;
      16'h1060: read_data = field_count;
      16'h1064: read_data = raster_errors;
      16'h1068: read_data = block_cycles;
      16'h106C: read_data = {8'd0, field_margin};
      16'h1070: read_data = {16'd0, watchdog_count};
      16'h1074: read_data = {8'd0, watchdog_bound};
      16'h1078: read_data = field_slots;
      16'h1080, 16'h1084, 16'h1088, 16'h108C, 16'h1090,
      16'h10A0, 16'h10A4, 16'h10A8, 16'h10AC, 16'h10B0, 16'h10B4, 16'h10B8,
      16'h10C0, 16'h10C4, 16'h10C8, 16'h10CC, 16'h10D0, 16'h10D4, 16'h10D8:
                space = SPACE_TRACE;
      16'h2000: begin
                space     = SPACE_MEM;
                read_data = {9'd0, mem_addr};
                end
      16'h2004, 16'h2008:
                space = SPACE_MEM;
      default: begin
                space = SPACE_NONE;
                known = 1'b0;
                end
    endcase
  end

  // MEMORY TAG
  // Host accesses carry tags 1 to 15. After a core reset the first access
  // is preceded by a drain request with tag 0, and the access goes out only
  // once the drain is answered. The field memory serves its requests in
  // order, so by then every response from before the reset has arrived,
  // however many core resets came between.
  reg  [3:0] mem_tag;
  reg        drained;
  reg        draining;
  reg [60:0] mem_access;

  wire mem_issue = start && !sdram_in_reset && (address == 16'h2004 || (address == 16'h2008 && !write));

  always @(posedge clk_regbus or negedge rst_core_n)
    if (!rst_core_n)
      mem_tag <= 4'd1;
    else if (mem_issue)
      mem_tag <= (mem_tag == 4'd15) ? 4'd1 : mem_tag + 4'd1;

  // The drain is a RING_STATUS write, which the field memory answers at
  // once without touching its counters.
  always @(*) begin
    mem_req = mem_access;
    if (draining)
      mem_req[60:55] = {1'b1, 4'd0, 1'b1};
  end

  wire mem_expected = (state == MEM_WAIT) || ((state == MEM_ISSUE) && !mem_req_open);
`ifdef ME_KNOB_NO_MEM_TAG
  wire mem_match    = 1'b1;
`else
  wire mem_match    = mem_rsp_word[35:32] == mem_req[59:56];
`endif

  always @(posedge clk_regbus or negedge rst_core_n)
    if (!rst_core_n) begin
      mem_rsp_seen    <= 1'b0;
      mem_rsp_pending <= 1'b0;
      mem_rsp_data    <= 32'd0;
    end else if (ce) begin
      mem_rsp_seen <= mem_rsp_toggle;
      if (mem_rsp_new && mem_expected && mem_match) begin
        mem_rsp_pending <= 1'b1;
        mem_rsp_data    <= mem_rsp_word[31:0];
      end else if (!mem_expected || (state == MEM_WAIT))
        mem_rsp_pending <= 1'b0;
    end

  // SETTINGS
  // The applied word is sent after every SETTINGS_APPLY, after the core
  // reset and after every video reset, to a capture unit that waits for it.
  reg apply;
  reg send_pending;

  always @(posedge clk_regbus or negedge rst_core_n)
    if (!rst_core_n) begin
      applied         <= {4'd0, 11'd20, 11'd562, 11'd20, 11'd563, 10'd540, 12'd1920, 12'd2200};
      send_pending    <= 1'b1;
      settings_toggle <= 1'b0;
    end else if (ce) begin
      if (apply) begin
        applied      <= {applied[81:78] + 4'd1, field1_blank, field1_lines, field0_blank,
                         field0_lines, raster_lines, raster_active_samples, raster_line_samples};
        send_pending <= 1'b1;
      end else if (video_in_reset)
        send_pending <= 1'b1;
      else if (send_pending && !settings_open) begin
        settings_toggle <= !settings_toggle;
        send_pending    <= 1'b0;
      end
    end

  // SESSION END
  // orphan marks an access in progress when the USB domain was reset. Its
  // response is withheld when it ends, as is any response still waiting.
  reg orphan;

  always @(posedge clk_regbus or negedge rst_core_n)
    if (!rst_core_n)
      orphan <= 1'b0;
    else if (ce) begin
      if (usb_in_reset && state != IDLE)
        orphan <= 1'b1;
      else if (state == IDLE)
        orphan <= 1'b0;
    end

  wire withhold = usb_in_reset || (orphan && state != IDLE);

  // ACCESS SEQUENCER
  // An answer of an access that the USB reset ended is withheld.
  wire answer = (start && space != SPACE_TRACE && !mem_issue) ||
                (ce && state == TRACE_TAKE) ||
                (ce && state == MEM_ISSUE && sdram_in_reset) ||
                (ce && state == MEM_WAIT && (mem_rsp_pending ? !draining : sdram_in_reset));

  always @(posedge clk_regbus or negedge rst_core_n)
    if (!rst_core_n) begin
      state                 <= IDLE;
      core_ctrl             <= 3'b001;
      raster_line_samples   <= 12'd2200;
      raster_active_samples <= 12'd1920;
      raster_lines          <= 10'd540;
      field0_lines          <= 11'd563;
      field0_blank          <= 11'd20;
      field1_lines          <= 11'd562;
      field1_blank          <= 11'd20;
      penalty_lo            <= 32'h04080800;
      penalty_hi            <= 32'h18001804;
      cut_settings          <= {24'h040D30, 1'b1};
      coef_addr             <= 7'd0;
      coef_wr_addr          <= 7'd0;
      coef_wr_data          <= 10'd0;
      mem_addr              <= 23'd0;
      coef_wr_toggle        <= 1'b0;
      coef_commit_toggle    <= 1'b0;
      trace_toggle          <= 1'b0;
      trace_write           <= 1'b0;
      trace_register        <= 6'd0;
      trace_wdata           <= 32'd0;
      mem_req_toggle        <= 1'b0;
      mem_access            <= 61'd0;
`ifdef ME_KNOB_NO_MEM_DRAIN
      drained               <= 1'b1;
`else
      drained               <= 1'b0;
`endif
      draining              <= 1'b0;
      response_toggle       <= 1'b0;
      reg_rsp               <= 34'd0;
      apply                 <= 1'b0;
    end else if (ce) begin
      apply <= 1'b0;

      case (state)
        IDLE:
          if (start) begin
            if (space == SPACE_TRACE) begin
              trace_toggle   <= !trace_toggle;
              trace_write    <= write;
              trace_register <= {1'b0, address[6:2]};
              trace_wdata    <= data;
              state          <= TRACE_ISSUE;
            end else if (space == SPACE_MEM && sdram_in_reset)
              reg_rsp <= {IN_RESET, 32'd0};
            else if (address == 16'h2004) begin
              mem_req_toggle <= !mem_req_toggle;
              mem_access     <= {1'b0, mem_tag, write, mem_addr, data};
              draining       <= !drained;
              state          <= MEM_ISSUE;
            end else if (address == 16'h2008 && !write) begin
              mem_req_toggle <= !mem_req_toggle;
              mem_access     <= {1'b1, mem_tag, 1'b0, 23'd0, 32'd0};
              draining       <= !drained;
              state          <= MEM_ISSUE;
            end else begin
              reg_rsp <= {(known ? DONE : NO_REG), write ? 32'd0 : read_data};
              if (!known && write && address == FENCE)
                reg_rsp <= {NO_REG, data};
              if (write)
                case (address)
                  16'h1000: core_ctrl <= data[2:0];
                  16'h1010: begin
                            raster_line_samples   <= data[11:0];
                            raster_active_samples <= data[27:16];
                            end
                  16'h1014: raster_lines <= data[9:0];
                  16'h1018: begin
                            field0_lines <= data[10:0];
                            field0_blank <= data[26:16];
                            end
                  16'h101C: begin
                            field1_lines <= data[10:0];
                            field1_blank <= data[26:16];
                            end
                  16'h1020: apply <= data[0];
                  16'h1030: penalty_lo <= data;
                  16'h1034: penalty_hi <= data;
                  16'h1040: coef_addr <= data[6:0];
                  16'h1044: begin
                            coef_wr_toggle <= !coef_wr_toggle;
                            coef_wr_addr  <= coef_addr;
                            coef_wr_data  <= data[9:0];
                            coef_addr     <= coef_addr + 7'd1;
                            end
                  16'h1048: if (data[0])
                              coef_commit_toggle <= !coef_commit_toggle;
                  16'h1050: cut_settings <= {data[31:8], data[0]};
                  16'h2000: mem_addr <= data[22:0];
                  default: ;
                endcase
            end
          end

        TRACE_ISSUE:
          state <= TRACE_TAKE;

        TRACE_TAKE: begin
          reg_rsp <= {DONE, trace_write ? 32'd0 : trace_rdata};
          state   <= IDLE;
        end

        MEM_ISSUE:
          if (sdram_in_reset) begin
            draining      <= 1'b0;
            reg_rsp       <= {ABORTED, 32'd0};
            state         <= IDLE;
          end else if (!mem_req_open)
            state <= MEM_WAIT;

        MEM_WAIT:
          if (mem_rsp_pending && draining) begin
            drained        <= 1'b1;
            draining       <= 1'b0;
            mem_req_toggle <= !mem_req_toggle;
            state          <= MEM_ISSUE;
          end else if (mem_rsp_pending) begin
            reg_rsp       <= {DONE, mem_access[55] ? 32'd0 : mem_rsp_data};
            if (!mem_access[60])
              mem_addr <= mem_addr + 23'd1;
            state         <= IDLE;
          end else if (sdram_in_reset) begin
            draining      <= 1'b0;
            reg_rsp       <= {ABORTED, 32'd0};
            state         <= IDLE;
          end

        default:
          state <= IDLE;
      endcase

      if (answer && !withhold)
        response_toggle <= !response_toggle;
    end

endmodule
