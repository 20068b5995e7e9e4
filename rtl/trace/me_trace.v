// Trace unit: tap group select, trigger, time stamp, 512-entry trace buffer and dump.
module me_trace #(
  parameter SETTLE = 4                    // cycles for the core tap bus to follow a new group
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         test_enable,

  // CORE TAP BUS
  output reg  [3:0]   trace_group,
  input  wire         trace_core_valid,
  input  wire [223:0] trace_core_data,
  input  wire [15:0]  trace_core_events,

  // SNAPSHOTS OF THE OTHER DOMAINS (from the handshakes)
  input  wire         capture_valid,
  input  wire [95:0]  capture_data,
  input  wire         fieldmem_valid,
  input  wire [159:0] fieldmem_data,
  input  wire         host_valid,
  input  wire [95:0]  host_data,
  input  wire [15:0]  async_events,       // one-cycle strobes, bits 2, 4, 5, 6 and 10

  // DUMP
  input  wire         dump_start,         // one-cycle pulse
  input  wire         usb_in_reset,
  output wire         dump_wr_en,
  output wire [32:0]  dump_wr_data,       // bit 32 marks a header word
  input  wire         dump_full,

  // REGISTER ACCESS (one clk_core cycle)
  input  wire         trace_access,
  input  wire         trace_write,
  input  wire [5:0]   trace_register,     // (address - 0x1080) / 4
  input  wire [31:0]  trace_wdata,
  output reg  [31:0]  trace_rdata,

  output wire         trace_triggered
);

  localparam MODE_IMMEDIATE = 2'd0;
  localparam MODE_MATCH     = 2'd1;
  localparam MODE_EVENT     = 2'd2;

  localparam [15:0] CORE_EVENTS  = 16'h1B8B;
  localparam [15:0] ASYNC_EVENTS = 16'h0474;

  // REGISTER DECODE
  wire register_write = trace_access && trace_write;
  wire ctrl_write     = register_write && trace_register == 6'd0;
  wire stop_write     = ctrl_write && trace_wdata[1];
  wire arm_write      = ctrl_write && trace_wdata[0] && !trace_wdata[1];

  reg  armed;
  reg  dumping;
  reg  [2:0] settle;
  wire dump_begin = dump_start && !dumping && !usb_in_reset;

  // CLOCK GATE
  // The gate stays open for two cycles after a register access, so a read
  // of the registered read data and the group select update both complete.
  reg  [1:0] access_hold;
  wire       gclk;
  wire       gce;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      access_hold <= 2'b00;
    else
      access_hold <= {access_hold[0], trace_access};

  me_clock_gate u_gate (
    .clk        (clk_core),
    .enable     (armed || dumping || trace_access || dump_start || access_hold != 2'b00 ||
                 settle != 3'd0),
    .test_enable(test_enable),
    .gclk       (gclk),
    .gce        (gce)
  );

  // SETTINGS
  reg  [1:0]   ctrl_mode;
  reg          ctrl_changes;
  reg  [3:0]   ctrl_group;
  reg  [8:0]   pre_setting;
  reg  [8:0]   post_setting;
  reg  [15:0]  count_setting;
  reg  [15:0]  event_setting;
  reg  [223:0] mask_setting;
  reg  [223:0] value_setting;

  wire [2:0] setting_word = trace_register[2:0];

  integer word;

  always @(posedge gclk or negedge rst_core_n)
    if (!rst_core_n) begin
      ctrl_mode     <= 2'd0;
      ctrl_changes  <= 1'b0;
      ctrl_group    <= 4'd0;
      pre_setting   <= 9'd0;
      post_setting  <= 9'd0;
      count_setting <= 16'd0;
      event_setting <= 16'd0;
      mask_setting  <= 224'd0;
      value_setting <= 224'd0;
    end else if (gce && register_write) begin
      case (trace_register)
        6'd0: begin
              ctrl_mode    <= trace_wdata[3:2];
              ctrl_changes <= trace_wdata[4];
              ctrl_group   <= trace_wdata[11:8];
              end
        6'd2: begin
              pre_setting  <= trace_wdata[8:0];
              post_setting <= trace_wdata[24:16];
              end
        6'd3: count_setting <= trace_wdata[15:0];
        6'd4: event_setting <= trace_wdata[15:0];
        default: ;
      endcase
      for (word = 0; word < 7; word = word + 1) begin
        if (trace_register[5:3] == 3'd1 && setting_word == word[2:0])
          mask_setting[32*word +: 32] <= trace_wdata;
        if (trace_register[5:3] == 3'd2 && setting_word == word[2:0])
          value_setting[32*word +: 32] <= trace_wdata;
      end
    end

  // The match registers read back from a distributed RAM copy, which is far
  // smaller than a 14-way read multiplexer. The RAM has no reset, so a word
  // not written since the core reset reads zero through its written flag.
  wire       match_register = (trace_register[5:3] == 3'd1 || trace_register[5:3] == 3'd2) &&
                              setting_word != 3'd7;
  wire [3:0] copy_address   = {trace_register[4], setting_word};
  reg [31:0] match_copy [0:15];
  reg [15:0] copy_written;

  always @(posedge gclk)
    if (gce && register_write && match_register)
      match_copy[copy_address] <= trace_wdata;

  always @(posedge gclk or negedge rst_core_n)
    if (!rst_core_n)
      copy_written <= 16'd0;
    else if (gce && register_write && match_register)
      copy_written[copy_address] <= 1'b1;

  // Latched at arm for the whole capture
  reg  [1:0]   mode;
  reg          changes_only;
  reg  [3:0]   group;
  reg  [8:0]   pre;
  reg  [8:0]   post;
  reg  [15:0]  event_mask;
  reg  [223:0] match_mask;
  reg  [223:0] match_value;

  always @(posedge gclk)
    if (gce && arm_write) begin
      match_mask  <= mask_setting;
      match_value <= value_setting;
    end

  // GROUP SELECT
  // The core needs a few cycles to switch its tap bus to a new group, so no
  // sample of any group is taken for SETTLE cycles after the select changes.
  wire [3:0] group_next = arm_write ? trace_wdata[11:8] : armed ? group : ctrl_group;
  reg        select_core;
  reg        select_capture;
  reg        select_fieldmem;
  reg        select_host;

  always @(posedge gclk or negedge rst_core_n)
    if (!rst_core_n) begin
      trace_group     <= 4'd0;
      select_core     <= 1'b1;
      select_capture  <= 1'b0;
      select_fieldmem <= 1'b0;
      select_host     <= 1'b0;
      settle          <= 3'd0;
    end else if (gce) begin
      trace_group     <= group_next;
      select_core     <= (group_next <= 4'd6);
      select_capture  <= group_next == 4'd8;
      select_fieldmem <= group_next == 4'd9;
      select_host     <= group_next == 4'd10;
      if (group_next != trace_group)
        settle <= SETTLE;
      else if (settle != 3'd0)
        settle <= settle - 3'd1;
    end

  // INPUT STAGE
  reg          input_valid;
  reg  [223:0] input_data;
  reg  [15:0]  input_events;

  wire [159:0] snapshot_data = ({160{select_fieldmem}} & fieldmem_data) |
                               {64'd0, {96{select_capture}} & capture_data} |
                               {64'd0, {96{select_host}} & host_data};

  always @(posedge gclk or negedge rst_core_n)
    if (!rst_core_n)
      input_valid <= 1'b0;
    else if (gce)
      input_valid <= settle == 3'd0 && group_next == trace_group &&
                     ((select_core && trace_core_valid) || (select_capture && capture_valid) ||
                      (select_fieldmem && fieldmem_valid) || (select_host && host_valid));

  always @(posedge gclk)
    if (gce) begin
      input_data   <= ({224{select_core}} & trace_core_data) | {64'd0, snapshot_data};
      input_events <= (trace_core_events & CORE_EVENTS) | (async_events & ASYNC_EVENTS);
    end

  // COMPARE STAGE
  // With changes-only, every sample that equals the last stored one is
  // dropped, so the last stored entry is the last valid sample or an
  // event-only entry with zero data. The compare runs a stage early against
  // that entry.
  reg  [223:0] previous;
  reg          sample_changed;
  reg          sample_valid;
  reg  [223:0] sample;                  // zero without a valid sample
  reg  [15:0]  sample_events;
  reg          sample_match;
  reg          armed_before;

  always @(posedge gclk or negedge rst_core_n)
    if (!rst_core_n) begin
      sample_valid   <= 1'b0;
      sample_events  <= 16'd0;
      sample_match   <= 1'b0;
      armed_before   <= 1'b0;
    end else if (gce) begin
      sample_valid   <= input_valid;
      sample_events  <= input_events;
      sample_match   <= ((input_data ^ match_value) & match_mask) == 224'd0;
      armed_before   <= armed;
    end

  always @(posedge gclk)
    if (gce) begin
      if (input_valid)
        sample <= input_data;
      else
        sample <= 224'd0;
    end

  // STORE DECISION
  reg          last_valid;
  reg  [15:0]  pending_events;
  reg  [9:0]   stored;                  // entries since arm, saturating at 512
  reg  [8:0]   write_address;
  reg  [15:0]  hits_left;
  reg  [8:0]   post_left;
  reg          triggered;
  reg          post_done;
  reg  [8:0]   trigger_address;
  reg  [31:0]  timestamp;

  wire live       = armed && armed_before && !stop_write && !dump_begin;
  wire forced     = (sample_events & event_mask) != 16'd0;
  wire changed    = !last_valid || sample_changed;
  wire has_sample = sample_valid && (forced || !changes_only || changed);
  wire store      = live && (has_sample || forced);

  wire         event_only = store && !sample_valid;
  wire [223:0] reference  = event_only ? 224'd0 : previous;

  always @(posedge gclk)
    if (gce) begin
      sample_changed <= input_data != reference;
      if (input_valid)
        previous <= input_data;
      else if (event_only)
        previous <= 224'd0;
    end

  reg hit;

  always @(*)
    case (mode)
      MODE_IMMEDIATE: hit = 1'b1;
      MODE_MATCH:     hit = has_sample && sample_match;
      MODE_EVENT:     hit = forced;
      default:        hit = (has_sample && sample_match) || forced;
    endcase

  wire counted     = store && hit && !triggered && stored >= {1'b0, pre};
  wire trigger_now = counted && hits_left == 16'd0;
  wire post_stop   = (trigger_now && post == 9'd0) ||
                     (store && triggered && post_left == 9'd1);

  wire [15:0] entry_events = pending_events | sample_events;
  wire [31:0] entry_info   = {10'd0, !sample_valid, trigger_now, group, entry_events};

  // CAPTURE CONTROL
  always @(posedge gclk or negedge rst_core_n)
    if (!rst_core_n) begin
      armed           <= 1'b0;
      mode            <= MODE_IMMEDIATE;
      changes_only    <= 1'b0;
      group           <= 4'd0;
      pre             <= 9'd0;
      post            <= 9'd0;
      event_mask      <= 16'd0;
      last_valid      <= 1'b0;
      pending_events  <= 16'd0;
      stored          <= 10'd0;
      write_address   <= 9'd0;
      hits_left       <= 16'd0;
      post_left       <= 9'd0;
      triggered       <= 1'b0;
      post_done       <= 1'b0;
      trigger_address <= 9'd0;
      timestamp       <= 32'd0;
    end else if (gce) begin
      // The stamp restarts one cycle early, so it reads zero at the compare
      // stage for the first sample taken into the input stage after the arm.
      if (arm_write)
        timestamp <= 32'hFFFFFFFF;
      else if (armed)
        timestamp <= timestamp + 32'd1;

      if (live)
        pending_events <= store ? 16'd0 : entry_events;

      if (store) begin
        write_address <= write_address + 9'd1;
        if (!stored[9])
          stored <= stored + 10'd1;
        last_valid <= 1'b1;
      end

      if (trigger_now) begin
        triggered       <= 1'b1;
        trigger_address <= write_address;
        post_left       <= post;
      end else begin
        if (counted)
          hits_left <= hits_left - 16'd1;
        if (store && triggered)
          post_left <= post_left - 9'd1;
      end

      if (post_stop) begin
        armed     <= 1'b0;
        post_done <= 1'b1;
      end

      // Stop wins over arm, and a dump request stops capture too.
      if (stop_write || dump_begin)
        armed <= 1'b0;
      else if (arm_write) begin
        armed           <= 1'b1;
        mode            <= trace_wdata[3:2];
        changes_only    <= trace_wdata[4];
        group           <= trace_wdata[11:8];
        pre             <= pre_setting;
        post            <= post_setting;
        event_mask      <= event_setting;
        hits_left       <= (count_setting == 16'd0) ? 16'd0 : count_setting - 16'd1;
        last_valid      <= 1'b0;
        pending_events  <= 16'd0;
        stored          <= 10'd0;
        write_address   <= 9'd0;
        triggered       <= 1'b0;
        post_done       <= 1'b0;
        trigger_address <= 9'd0;
      end
    end

  assign trace_triggered = triggered;

  // BUFFER
  // RAM r holds entry word r in bits 31:0 and bits 4r+3:4r of word 8 in bits 35:32.
  wire [287:0] entry_out;
  wire         dump_read;
  reg  [8:0]   dump_address;

  genvar ram;
  generate
    for (ram = 0; ram < 8; ram = ram + 1) begin : g_ram
      wire [31:0] entry_word;

      if (ram == 0) begin : g_stamp
        assign entry_word = timestamp;
      end else if (ram == 1) begin : g_info
        assign entry_word = entry_info;
      end else begin : g_data
        assign entry_word = sample[32*(ram-2) +: 32];
      end

      me_sram_2p #(.WORDS(512), .BITS(36), .ADDR(9)) u_ram (
        .wclk (gclk),
        .wen  (gce && store),
        .waddr(write_address),
        .wdata({sample[192 + 4*ram +: 4], entry_word}),
        .rclk (gclk),
        .ren  (gce && dump_read),
        .raddr(dump_address),
        .rdata(entry_out[36*ram +: 36])
      );
    end
  endgenerate

  // DUMP
  // A stop or an arm during a dump ends it after the packet in progress
  // with a closing header (bits 31 and 30). The arm itself takes effect at
  // once, because the packet in progress is sent from the read data held at
  // the RAM outputs.
  reg  [9:0] dump_count;
  reg  [9:0] dump_index;
  reg  [3:0] dump_word;                 // 0 header, 1 to 9 entry words
  reg        dump_end;

  // KEPT ENTRIES
  // After a trigger the dump keeps PRE entries before the trigger entry
  // and those stored after it, or everything stored when that is less.
  wire [8:0]  after_trigger  = write_address - trigger_address - 9'd1;
  wire [10:0] window         = {2'd0, pre} + {2'd0, after_trigger} + 11'd1;
  wire        keep_all       = !triggered || window >= {1'b0, stored};
  wire [8:0]  oldest_address = !keep_all ? trigger_address - pre :
                               stored[9] ? write_address : 9'd0;
  wire [9:0]  kept           = keep_all ? stored : window[9:0];
  wire       dump_last      = dump_count == 10'd0 || dump_index == dump_count - 10'd1;
  wire       dump_write     = dumping && !dump_full && !usb_in_reset;

  assign dump_read = dumping && dump_word == 4'd0;

  reg [31:0] dump_entry_word;

  always @(*)
    case (dump_word)
      4'd1:    dump_entry_word = entry_out[31:0];
      4'd2:    dump_entry_word = entry_out[67:36];
      4'd3:    dump_entry_word = entry_out[103:72];
      4'd4:    dump_entry_word = entry_out[139:108];
      4'd5:    dump_entry_word = entry_out[175:144];
      4'd6:    dump_entry_word = entry_out[211:180];
      4'd7:    dump_entry_word = entry_out[247:216];
      4'd8:    dump_entry_word = entry_out[283:252];
      default: dump_entry_word = {entry_out[287:284], entry_out[251:248], entry_out[215:212],
                                  entry_out[179:176], entry_out[143:140], entry_out[107:104],
                                  entry_out[71:68], entry_out[35:32]};
    endcase

  wire [31:0] dump_header = {dump_last || dump_end, dump_end, 4'd0, dump_count, 6'd0, dump_index};

  assign dump_wr_en   = dump_write;
  assign dump_wr_data = (dump_word == 4'd0) ? {1'b1, dump_header} : {1'b0, dump_entry_word};

  always @(posedge gclk or negedge rst_core_n)
    if (!rst_core_n) begin
      dumping      <= 1'b0;
      dump_count   <= 10'd0;
      dump_index   <= 10'd0;
      dump_word    <= 4'd0;
      dump_address <= 9'd0;
      dump_end     <= 1'b0;
    end else if (gce) begin
      if (dump_begin) begin
        dumping      <= 1'b1;
        dump_count   <= kept;
        dump_index   <= 10'd0;
        dump_word    <= 4'd0;
        dump_address <= oldest_address;
        dump_end     <= 1'b0;
      end else if (dump_write) begin
        if (dump_word == 4'd0) begin
          if (dump_end || dump_count == 10'd0)
            dumping <= 1'b0;
          else
            dump_word <= 4'd1;
        end else if (dump_word == 4'd9) begin
          dump_word    <= 4'd0;
          dump_index   <= dump_index + 10'd1;
          dump_address <= dump_address + 9'd1;
          if (dump_last)
            dumping <= 1'b0;
        end else
          dump_word <= dump_word + 4'd1;
      end

      // A USB reset empties the dump FIFO, so the dump ends without a word.
      if (usb_in_reset)
        dumping <= 1'b0;

      if ((dumping || dump_begin) && (stop_write || arm_write))
        dump_end <= 1'b1;
    end

  // STATUS AND READ DATA
  wire [8:0] trigger_index = triggered ? trigger_address - oldest_address : 9'd0;

  always @(posedge gclk or negedge rst_core_n)
    if (!rst_core_n)
      trace_rdata <= 32'd0;
    else if (gce && trace_access) begin
      trace_rdata <= 32'd0;
      case (trace_register[5:3])
        3'd0:
          case (setting_word)
            3'd0: trace_rdata <= {20'd0, ctrl_group, 3'd0, ctrl_changes, ctrl_mode, 2'd0};
            3'd1: trace_rdata <= {6'd0, kept, 3'd0, trigger_index, dumping, post_done, triggered, armed};
            3'd2: trace_rdata <= {7'd0, post_setting, 7'd0, pre_setting};
            3'd3: trace_rdata <= {16'd0, count_setting};
            3'd4: trace_rdata <= {16'd0, event_setting};
            default: ;
          endcase
        3'd1, 3'd2:
          if (match_register && copy_written[copy_address])
            trace_rdata <= match_copy[copy_address];
        default: ;
      endcase
    end

endmodule
