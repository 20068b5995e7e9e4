// Motion estimator SoC block: units and the clock crossings between them.
module me_estimator #(
  parameter V = 8,
  parameter M = 34
) (
  // CLOCKS AND RESETS (each reset asserted asynchronously, released on its own clock)
  input  wire         rst_por_n,       // power-on only, asynchronous, released before every other reset
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_sdram,
  input  wire         rst_sdram_n,
  input  wire         clk_video,
  input  wire         rst_video_n,
  input  wire         clk_usb,
  input  wire         rst_usb_n,

  // VIDEO (clk_video, after the input registers)
  input  wire [9:0]   vid_y,
  input  wire [9:0]   vid_c,

  // SDRAM (clk_sdram, to and from the I/O-cell registers)
  output wire         sd_cke,
  output wire         sd_cs_n,
  output wire         sd_ras_n,
  output wire         sd_cas_n,
  output wire         sd_we_n,
  output wire [1:0]   sd_ba,
  output wire [11:0]  sd_a,
  output wire [3:0]   sd_dqm,
  output wire [31:0]  sd_dq_out,
  output wire         sd_dq_oe,
  input  wire [31:0]  sd_dq_in,

  // USB FIFO (clk_usb, to and from the I/O-cell registers)
  input  wire [7:0]   usb_d_in,
  output wire [7:0]   usb_d_out,
  output wire         usb_d_oe,
  input  wire         usb_rxf_n,
  input  wire         usb_txe_n,
  output wire         usb_rd_n,
  output wire         usb_wr_n,
  output wire         usb_oe_n,
  output wire         usb_siwu_n,

  // CLOCK AND RESET STATUS (asynchronous)
  input  wire         pll_locked,
  input  wire         video_clock_present,
  input  wire         usb_pll_locked,
  output wire [2:0]   soft_reset,      // clk_usb: core, sdram, video
  input  wire         usb_loss_seen,   // clk_usb
  output wire         usb_loss_clear,  // clk_usb

  // SDRAM CLOCK PHASE STEPPER (clk_usb side of its crossing)
  output wire         phase_write,
  output wire [7:0]   phase_target_write,
  input  wire         phase_stepping,
  input  wire [7:0]   phase_applied,
  input  wire [7:0]   phase_target,
  output wire [7:0]   led              // clk_core
);

  // SDRAM RESET RELEASE PER UNIT
  // Each clk_sdram unit takes the reset through its own flop, which the
  // placer puts by the unit. The flop clears with rst_sdram_n and releases
  // one edge after it, so the route across the die ends at a flop with no
  // logic on it. Every copy releases on the same edge. The other domains
  // see the release through two flops of their own clock, later than that
  // edge.
  localparam RELEASES = 13;

  wire [RELEASES-1:0] sdram_release_n;

  genvar release_index;
  generate
    for (release_index = 0; release_index < RELEASES; release_index = release_index + 1) begin : g_sdram_release
      (* keep *) reg released;

      // keep on the process marks the flop itself: synthesis would
      // otherwise merge the identical copies into one flop.
      (* keep *) always @(posedge clk_sdram or negedge rst_sdram_n)
        if (!rst_sdram_n)
          released <= 1'b0;
        else
          released <= 1'b1;

      assign sdram_release_n[release_index] = released;
    end
  endgenerate

  wire [6:0] rst_fieldmem_n    = sdram_release_n[6:0];   // controller, events, writer, refill, ring, host port, tap
  wire       rst_capture_rd_n  = sdram_release_n[7];     // capture FIFO read side, skid, video reset and freeze
  wire       rst_vector_rd_n   = sdram_release_n[8];     // vector FIFO read side and skid
  wire       rst_readout_wr_n  = sdram_release_n[9];     // readout skid, FIFO write side, USB reset
  wire       rst_window_sdram_n = sdram_release_n[10];   // window counters, command and events
  wire       rst_memory_sdram_n = sdram_release_n[11];   // memory access and ring status
  wire       rst_trace_sdram_n  = sdram_release_n[12];   // trace snapshot and events

  // RESET STATE IN EACH DOMAIN
  wire video_in_reset_core;
  wire video_in_reset_sdram;          // field writer copy
  wire video_in_reset_skid;           // capture skid copy
  wire video_in_reset_usb;
  wire sdram_in_reset_core;
  wire sdram_in_reset_usb;
  wire core_in_reset_usb;
  wire usb_in_reset_sdram;            // vector ring copy
  wire usb_in_reset_skid;             // readout skid copy
  wire usb_in_reset_core;
  wire video_clock_present_core;

  me_sync #(.RESET(1)) u_video_rst_core  (.clk(clk_core),  .rst_n(rst_core_n),  .d(~rst_video_n), .q(video_in_reset_core));
  me_sync_held #(.RESET(1), .COPIES(2)) u_video_rst_sdram (.clk(clk_sdram), .rst_n(rst_capture_rd_n), .d(~rst_video_n), .q(),
                                                           .held({video_in_reset_skid, video_in_reset_sdram}));
  me_sync #(.RESET(1)) u_video_rst_usb   (.clk(clk_usb),   .rst_n(rst_usb_n),   .d(~rst_video_n), .q(video_in_reset_usb));
  wire sdram_running_core;
  wire sdram_running_usb;

  // Taken in its own polarity, so no inverter is shared with the reset pins
  me_sync u_sdram_rst_core (.clk(clk_core), .rst_n(rst_core_n), .d(rst_sdram_n), .q(sdram_running_core));
  me_sync u_sdram_rst_usb  (.clk(clk_usb),  .rst_n(rst_usb_n),  .d(rst_sdram_n), .q(sdram_running_usb));

  assign sdram_in_reset_core = !sdram_running_core;
  assign sdram_in_reset_usb  = !sdram_running_usb;
  me_sync #(.RESET(1)) u_core_rst_usb    (.clk(clk_usb),   .rst_n(rst_usb_n),   .d(~rst_core_n),  .q(core_in_reset_usb));
  me_sync #(.RESET(1)) u_usb_rst_core    (.clk(clk_core),  .rst_n(rst_core_n),  .d(~rst_usb_n),   .q(usb_in_reset_core));
  me_sync_held #(.RESET(1), .COPIES(2)) u_usb_rst_sdram   (.clk(clk_sdram), .rst_n(rst_readout_wr_n), .d(~rst_usb_n), .q(),
                                                           .held({usb_in_reset_skid, usb_in_reset_sdram}));

  // STATUS TO THE HOST BRIDGE
  wire pll_locked_usb;
  wire usb_pll_locked_usb;
  wire video_clock_present_usb;

  me_sync u_locked_usb  (.clk(clk_usb), .rst_n(rst_usb_n), .d(pll_locked),          .q(pll_locked_usb));
  me_sync u_usb_locked  (.clk(clk_usb), .rst_n(rst_usb_n), .d(usb_pll_locked),      .q(usb_pll_locked_usb));
  me_sync u_present_usb (.clk(clk_usb), .rst_n(rst_usb_n), .d(video_clock_present), .q(video_clock_present_usb));

  // REGISTER BUS CLOCK
  // The divider is reset at power-on alone, so clk_regbus runs through a
  // core reset and the register bus sees it on its own clock.
  wire rst_divider_n;
  wire clk_regbus;
  wire regbus_ce;

  me_reset_sync u_por_core (.clk(clk_core), .arst_n(rst_por_n), .rst_n(rst_divider_n));

  me_clock_div2 u_regbus_div (.clk(clk_core), .rst_n(rst_divider_n), .dclk(clk_regbus), .dce(regbus_ce));

  // CAPTURE
  wire        settings_core_valid;
  wire [95:0] settings_core;
  wire        settings_core_ready;
  wire        settings_video_valid;
  wire [95:0] settings_video;
  wire        ring_freeze_core;
  wire        ring_freeze_video;
  wire        ring_freeze_sdram;
  wire        capture_wr_en;
  wire [35:0] capture_wr_data;
  wire        capture_full;
  wire [35:0] capture_rd_data;
  wire        capture_empty;
  wire        capture_rd_en;
  wire        settings_loaded;
  wire        raster_error;

  me_handshake #(.WIDTH(96)) u_settings_cross (
    .src_clk  (clk_core),
    .src_rst_n(rst_core_n),
    .src_valid(settings_core_valid),
    .src_data (settings_core),
    .src_ready(settings_core_ready),
    .dst_clk  (clk_video),
    .dst_rst_n(rst_video_n),
    .dst_valid(settings_video_valid),
    .dst_data (settings_video)
  );

  me_sync u_freeze_video (.clk(clk_video), .rst_n(rst_video_n), .d(ring_freeze_core), .q(ring_freeze_video));
  me_sync_held u_freeze_sdram (.clk(clk_sdram), .rst_n(rst_capture_rd_n), .d(ring_freeze_core), .q(), .held(ring_freeze_sdram));

  wire [95:0] trace_capture_video;
  wire        trace_violation_video;

  wire [11:0] capture_wr_level;

  me_capture u_capture (
    .clk_video      (clk_video),
    .rst_video_n    (rst_video_n),
    .vid_y          (vid_y),
    .vid_c          (vid_c),
    .settings_valid (settings_video_valid),
    .settings       (settings_video),
    .ring_freeze    (ring_freeze_video),
    .capture_wr_en  (capture_wr_en),
    .capture_data   (capture_wr_data),
    .capture_full   (capture_full),
    .settings_loaded(settings_loaded),
    .raster_error   (raster_error),
    .capture_wr_level(capture_wr_level),
    .trace_capture  (trace_capture_video),
    .trace_violation(trace_violation_video)
  );

  wire [35:0] capture_fifo_data;
  wire        capture_fifo_empty;
  wire        capture_fifo_rd_en;
  wire [11:0] capture_level;

  me_async_fifo #(.WIDTH(36), .ADDR(11), .OUTREG(1)) u_capture_fifo (
    .wclk    (clk_video),
    .wrst_n  (rst_video_n),
    .wr_en   (capture_wr_en),
    .wr_data (capture_wr_data),
    .full    (capture_full),
    .wr_level(capture_wr_level),
    .rclk    (clk_sdram),
    .rrst_n  (rst_capture_rd_n),
    .rd_en   (capture_fifo_rd_en),
    .rd_data (capture_fifo_data),
    .empty   (capture_fifo_empty),
    .rd_level(capture_level)
  );

  // The FIFO presents its words from its look-ahead flops. A video reset
  // flushes the stage through its own held copy, and the FIFO clears its
  // buffer on its own view of the reset, which is at most one cycle apart
  // and falls inside the copy.
  me_skid #(.WIDTH(36)) u_capture_skid (
    .clk      (clk_sdram),
    .rst_n    (rst_capture_rd_n),
    .flush    (video_in_reset_skid),
    .in_data  (capture_fifo_data),
    .in_empty (capture_fifo_empty),
    .in_rd_en (capture_fifo_rd_en),
    .out_data (capture_rd_data),
    .out_empty(capture_empty),
    .out_rd_en(capture_rd_en)
  );

  // LINE WINDOW CROSSINGS
  wire        lw_en;
  wire [6:0]  lw_ram;
  wire [8:0]  lw_addr;
  wire [31:0] lw_data;
  wire [32:0] lines_written_sdram;
  wire [32:0] lines_written_core;
  wire [32:0] lowest_needed_core;
  wire [32:0] lowest_needed_sdram;

  // The line RAMs take their writes one clk_sdram cycle late through the
  // write-port copies of the window, so the counters wait one cycle too.
  reg [32:0] lines_written_late;

  always @(posedge clk_sdram or negedge rst_window_sdram_n)
    if (!rst_window_sdram_n)
      lines_written_late <= 33'd0;
    else
      lines_written_late <= lines_written_sdram;

  me_sync #(.WIDTH(33)) u_lines_written_sync (.clk(clk_core),  .rst_n(rst_core_n),  .d(lines_written_late), .q(lines_written_core));
  me_sync #(.WIDTH(33)) u_lowest_needed_sync (.clk(clk_sdram), .rst_n(rst_window_sdram_n), .d(lowest_needed_core),  .q(lowest_needed_sdram));

  wire        window_cmd_core_valid;
  wire [63:0] window_cmd_core;
  wire        window_cmd_core_ready;
  wire        window_cmd_sdram_valid;
  wire [63:0] window_cmd_sdram;

  me_handshake #(.WIDTH(64)) u_window_cmd_cross (
    .src_clk  (clk_core),
    .src_rst_n(rst_core_n),
    .src_valid(window_cmd_core_valid),
    .src_data (window_cmd_core),
    .src_ready(window_cmd_core_ready),
    .dst_clk  (clk_sdram),
    .dst_rst_n(rst_window_sdram_n),
    .dst_valid(window_cmd_sdram_valid),
    .dst_data (window_cmd_sdram)
  );

  wire        event_sdram_valid;
  wire [31:0] event_sdram;
  wire        event_sdram_ready;
  wire        event_core_valid;
  wire [31:0] event_core;

  me_handshake #(.WIDTH(32)) u_event_cross (
    .src_clk  (clk_sdram),
    .src_rst_n(rst_window_sdram_n),
    .src_valid(event_sdram_valid),
    .src_data (event_sdram),
    .src_ready(event_sdram_ready),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_valid(event_core_valid),
    .dst_data (event_core)
  );

  // VECTOR PATH
  wire        vector_wr_en;
  wire [33:0] vector_wr_data;
  wire        vector_full;
  wire [33:0] vector_rd_data;
  wire        vector_empty;
  wire        vector_rd_en;
  wire        readout_wr_en;
  wire [35:0] readout_wr_data;
  wire        readout_full;
  wire [35:0] readout_rd_data;
  wire        readout_empty;
  wire        readout_rd_en;

  wire [33:0] vector_fifo_data;
  wire        vector_fifo_empty;
  wire        vector_fifo_rd_en;

  me_async_fifo #(.WIDTH(34), .ADDR(9), .OUTREG(1)) u_vector_fifo (
    .wclk    (clk_core),
    .wrst_n  (rst_core_n),
    .wr_en   (vector_wr_en),
    .wr_data (vector_wr_data),
    .full    (vector_full),
    .wr_level(),
    .rclk    (clk_sdram),
    .rrst_n  (rst_vector_rd_n),
    .rd_en   (vector_fifo_rd_en),
    .rd_data (vector_fifo_data),
    .empty   (vector_fifo_empty),
    .rd_level()
  );

  me_skid #(.WIDTH(34)) u_vector_skid (
    .clk      (clk_sdram),
    .rst_n    (rst_vector_rd_n),
    .flush    (1'b0),
    .in_data  (vector_fifo_data),
    .in_empty (vector_fifo_empty),
    .in_rd_en (vector_fifo_rd_en),
    .out_data (vector_rd_data),
    .out_empty(vector_empty),
    .out_rd_en(vector_rd_en)
  );

  // A USB reset flushes the stage together with the ring reader's view of
  // it, so the readout restarts on a whole packet.
  wire        readout_fifo_wr_en;
  wire [35:0] readout_fifo_data;
  wire        readout_fifo_full;

  me_skid_write #(.WIDTH(36)) u_readout_skid (
    .clk      (clk_sdram),
    .rst_n    (rst_readout_wr_n),
    .flush    (usb_in_reset_skid),
    .in_wr_en (readout_wr_en),
    .in_data  (readout_wr_data),
    .in_full  (readout_full),
    .out_wr_en(readout_fifo_wr_en),
    .out_data (readout_fifo_data),
    .out_full (readout_fifo_full)
  );

  me_async_fifo #(.WIDTH(36), .ADDR(10)) u_readout_fifo (
    .wclk    (clk_sdram),
    .wrst_n  (rst_readout_wr_n),
    .wr_en   (readout_fifo_wr_en),
    .wr_data (readout_fifo_data),
    .full    (readout_fifo_full),
    .wr_level(),
    .rclk    (clk_usb),
    .rrst_n  (rst_usb_n),
    .rd_en   (readout_rd_en),
    .rd_data (readout_rd_data),
    .empty   (readout_empty),
    .rd_level()
  );

  // REGISTER PATH
  wire        reg_req_usb_valid;
  wire [48:0] reg_req_usb;
  wire        reg_req_usb_ready;
  wire        reg_req_core_valid;
  wire [48:0] reg_req_core;
  wire        reg_rsp_core_valid;
  wire [33:0] reg_rsp_core;
  wire        reg_rsp_core_ready;
  wire        reg_rsp_usb_valid;
  wire [33:0] reg_rsp_usb;

  me_handshake #(.WIDTH(49)) u_reg_req_cross (
    .src_clk  (clk_usb),
    .src_rst_n(rst_usb_n),
    .src_valid(reg_req_usb_valid),
    .src_data (reg_req_usb),
    .src_ready(reg_req_usb_ready),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_valid(reg_req_core_valid),
    .dst_data (reg_req_core)
  );

  me_handshake #(.WIDTH(34)) u_reg_rsp_cross (
    .src_clk  (clk_core),
    .src_rst_n(rst_core_n),
    .src_valid(reg_rsp_core_valid),
    .src_data (reg_rsp_core),
    .src_ready(reg_rsp_core_ready),
    .dst_clk  (clk_usb),
    .dst_rst_n(rst_usb_n),
    .dst_valid(reg_rsp_usb_valid),
    .dst_data (reg_rsp_usb)
  );

  wire        mem_req_core_valid;
  wire [60:0] mem_req_core;
  wire        mem_req_core_ready;
  wire        mem_req_sdram_valid;
  wire [60:0] mem_req_sdram;
  wire        mem_rsp_sdram_valid;
  wire [35:0] mem_rsp_sdram;
  wire        mem_rsp_sdram_ready;
  wire        mem_rsp_core_valid;
  wire [35:0] mem_rsp_core;

  me_handshake #(.WIDTH(61)) u_mem_req_cross (
    .src_clk  (clk_core),
    .src_rst_n(rst_core_n),
    .src_valid(mem_req_core_valid),
    .src_data (mem_req_core),
    .src_ready(mem_req_core_ready),
    .dst_clk  (clk_sdram),
    .dst_rst_n(rst_memory_sdram_n),
    .dst_valid(mem_req_sdram_valid),
    .dst_data (mem_req_sdram)
  );

  me_handshake #(.WIDTH(36)) u_mem_rsp_cross (
    .src_clk  (clk_sdram),
    .src_rst_n(rst_memory_sdram_n),
    .src_valid(mem_rsp_sdram_valid),
    .src_data (mem_rsp_sdram),
    .src_ready(mem_rsp_sdram_ready),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_valid(mem_rsp_core_valid),
    .dst_data (mem_rsp_core)
  );

  // The rows lost since the SDRAM reset are sampled continuously for the
  // LED. RING_STATUS itself is read through the memory access path.
  wire [31:0] ring_status_sdram;
  wire        ring_status_ready;
  wire        ring_status_core_valid;
  wire [31:0] ring_status_core_word;
  reg  [31:0] ring_status_core;

  me_handshake #(.WIDTH(32)) u_ring_status_cross (
    .src_clk  (clk_sdram),
    .src_rst_n(rst_memory_sdram_n),
    .src_valid(1'b1),
    .src_data (ring_status_sdram),
    .src_ready(ring_status_ready),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_valid(ring_status_core_valid),
    .dst_data (ring_status_core_word)
  );

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      ring_status_core <= 32'd0;
    else if (ring_status_core_valid)
      ring_status_core <= ring_status_core_word;

  // FIELD MEMORY
  wire [159:0] trace_fieldmem_sdram;
  wire         trace_fifo_high_sdram;
  wire         trace_row_dropped_sdram;

  me_fieldmem #(.V(V), .M(M)) u_fieldmem (
    .clk_sdram         (clk_sdram),
    .rst_unit_n        (rst_fieldmem_n),
    .rst_por_n         (rst_por_n),
    .sd_cke            (sd_cke),
    .sd_cs_n           (sd_cs_n),
    .sd_ras_n          (sd_ras_n),
    .sd_cas_n          (sd_cas_n),
    .sd_we_n           (sd_we_n),
    .sd_ba             (sd_ba),
    .sd_a              (sd_a),
    .sd_dqm            (sd_dqm),
    .sd_dq_out         (sd_dq_out),
    .sd_dq_oe          (sd_dq_oe),
    .sd_dq_in          (sd_dq_in),
    .capture_data      (capture_rd_data),
    .capture_empty     (capture_empty),
    .capture_rd_en     (capture_rd_en),
    .capture_level     (capture_level),
    .video_in_reset    (video_in_reset_sdram),
    .lw_en             (lw_en),
    .lw_ram            (lw_ram),
    .lw_addr           (lw_addr),
    .lw_data           (lw_data),
    .lines_written_gray(lines_written_sdram),
    .lowest_needed_gray(lowest_needed_sdram),
    .window_cmd_valid  (window_cmd_sdram_valid),
    .window_cmd        (window_cmd_sdram),
    .event_valid       (event_sdram_valid),
    .event_word        (event_sdram),
    .event_ready       (event_sdram_ready),
    .vector_data       (vector_rd_data),
    .vector_empty      (vector_empty),
    .vector_rd_en      (vector_rd_en),
    .readout_wr_en     (readout_wr_en),
    .readout_data      (readout_wr_data),
    .readout_full      (readout_full),
    .usb_in_reset      (usb_in_reset_sdram),
    .ring_freeze       (ring_freeze_sdram),
    .mem_req_valid     (mem_req_sdram_valid),
    .mem_req           (mem_req_sdram),
    .mem_rsp_valid     (mem_rsp_sdram_valid),
    .mem_rsp           (mem_rsp_sdram),
    .mem_rsp_ready     (mem_rsp_sdram_ready),
    .ring_status       (ring_status_sdram),
    .trace_fieldmem    (trace_fieldmem_sdram),
    .trace_fifo_high   (trace_fifo_high_sdram),
    .trace_row_dropped (trace_row_dropped_sdram)
  );

  // CORE
  wire [10:0]  active_samples;
  wire [9:0]   active_lines;
  wire [3:0]   generation;
  wire         estimate_enable;
  wire         force_single;
  wire [63:0]  penalties;
  wire [31:0]  cut_ctrl;
  wire         coef_wr_en;
  wire [6:0]   coef_wr_addr;
  wire [9:0]   coef_wr_data;
  wire         coef_commit;
  wire         coef_commit_pending;
  wire [31:0]  core_status;
  wire [31:0]  field_count;
  wire [31:0]  raster_errors;
  wire [31:0]  block_cycles;
  wire [23:0]  field_margin;
  wire [15:0]  watchdog_count;
  wire [23:0]  watchdog_bound;
  wire [31:0]  field_slots;
  wire [15:0]  cut_count;
  wire [31:0]  cut_figure;
  wire [31:0]  cut_previous;
  wire [31:0]  cut_base;
  wire [3:0]   trace_group;
  wire         trace_core_valid;
  wire [223:0] trace_core_data;
  wire [15:0]  trace_core_events;
  wire [7:0]   led_state;

  me_core #(.V(V), .M(M)) u_core (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_sdram          (clk_sdram),
    .rst_sdram_n        (rst_sdram_n),
    .lw_en              (lw_en),
    .lw_ram             (lw_ram),
    .lw_addr            (lw_addr),
    .lw_data            (lw_data),
    .lines_written_gray (lines_written_core),
    .lowest_needed_gray (lowest_needed_core),
    .window_cmd_valid   (window_cmd_core_valid),
    .window_cmd         (window_cmd_core),
    .window_cmd_ready   (window_cmd_core_ready),
    .event_valid        (event_core_valid),
    .event_word         (event_core),
    .sdram_in_reset     (sdram_in_reset_core),
    .video_in_reset     (video_in_reset_core),
    .vector_wr_en       (vector_wr_en),
    .vector_wr_data     (vector_wr_data),
    .vector_full        (vector_full),
    .active_samples     (active_samples),
    .active_lines       (active_lines),
    .generation         (generation),
    .estimate_enable    (estimate_enable),
    .force_single       (force_single),
    .penalties          (penalties),
    .cut_ctrl           (cut_ctrl),
    .coef_wr_en         (coef_wr_en),
    .coef_wr_addr       (coef_wr_addr),
    .coef_wr_data       (coef_wr_data),
    .coef_commit        (coef_commit),
    .coef_commit_pending(coef_commit_pending),
    .core_status        (core_status),
    .field_count        (field_count),
    .raster_errors      (raster_errors),
    .block_cycles       (block_cycles),
    .field_margin       (field_margin),
    .watchdog_count     (watchdog_count),
    .watchdog_bound     (watchdog_bound),
    .field_slots        (field_slots),
    .cut_count          (cut_count),
    .cut_figure         (cut_figure),
    .cut_previous       (cut_previous),
    .cut_base           (cut_base),
    .led_state          (led_state),
    .trace_group        (trace_group),
    .trace_core_valid   (trace_core_valid),
    .trace_core_data    (trace_core_data),
    .trace_core_events  (trace_core_events)
  );

  // REGISTER BUS
  wire        trace_access;
  wire        trace_write;
  wire [5:0]  trace_register;
  wire [31:0] trace_wdata;
  wire [31:0] trace_rdata;
  wire        trace_triggered;

  me_regbus u_regbus (
    .clk_core           (clk_core),
    .clk_regbus         (clk_regbus),
    .regbus_ce          (regbus_ce),
    .rst_core_n         (rst_core_n),
    .reg_req_valid      (reg_req_core_valid),
    .reg_req            (reg_req_core),
    .reg_rsp_valid      (reg_rsp_core_valid),
    .reg_rsp            (reg_rsp_core),
    .reg_rsp_ready      (reg_rsp_core_ready),
    .settings_valid     (settings_core_valid),
    .settings           (settings_core),
    .settings_ready     (settings_core_ready),
    .video_in_reset     (video_in_reset_core),
    .sdram_in_reset     (sdram_in_reset_core),
    .usb_in_reset       (usb_in_reset_core),
    .active_samples     (active_samples),
    .active_lines       (active_lines),
    .generation         (generation),
    .estimate_enable    (estimate_enable),
    .force_single       (force_single),
    .ring_freeze        (ring_freeze_core),
    .penalties          (penalties),
    .cut_ctrl           (cut_ctrl),
    .coef_wr_en         (coef_wr_en),
    .coef_wr_addr       (coef_wr_addr),
    .coef_wr_data       (coef_wr_data),
    .coef_commit        (coef_commit),
    .coef_commit_pending(coef_commit_pending),
    .core_status        (core_status),
    .field_count        (field_count),
    .raster_errors      (raster_errors),
    .block_cycles       (block_cycles),
    .field_margin       (field_margin),
    .watchdog_count     (watchdog_count),
    .watchdog_bound     (watchdog_bound),
    .field_slots        (field_slots),
    .cut_count          (cut_count),
    .cut_figure         (cut_figure),
    .cut_previous       (cut_previous),
    .cut_base           (cut_base),
    .trace_access       (trace_access),
    .trace_write        (trace_write),
    .trace_register     (trace_register),
    .trace_wdata        (trace_wdata),
    .trace_rdata        (trace_rdata),
    .mem_req_valid      (mem_req_core_valid),
    .mem_req            (mem_req_core),
    .mem_req_ready      (mem_req_core_ready),
    .mem_rsp_valid      (mem_rsp_core_valid),
    .mem_rsp            (mem_rsp_core)
  );

  // TRACE SNAPSHOTS
  // The tap groups of the other domains cross as held words through
  // handshakes that run freely, one sample every 6 to 10 clk_core cycles.
  wire         capture_snapshot_valid;
  wire [95:0]  capture_snapshot;
  wire         fieldmem_snapshot_valid;
  wire [159:0] fieldmem_snapshot;
  wire         host_snapshot_valid;
  wire [95:0]  host_snapshot;
  wire [95:0]  trace_host_usb;

  me_handshake #(.WIDTH(96)) u_capture_snapshot (
    .src_clk  (clk_video),
    .src_rst_n(rst_video_n),
    .src_valid(1'b1),
    .src_data (trace_capture_video),
    .src_ready(),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_valid(capture_snapshot_valid),
    .dst_data (capture_snapshot)
  );

  me_handshake #(.WIDTH(160)) u_fieldmem_snapshot (
    .src_clk  (clk_sdram),
    .src_rst_n(rst_trace_sdram_n),
    .src_valid(1'b1),
    .src_data (trace_fieldmem_sdram),
    .src_ready(),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_valid(fieldmem_snapshot_valid),
    .dst_data (fieldmem_snapshot)
  );

  me_handshake #(.WIDTH(96)) u_host_snapshot (
    .src_clk  (clk_usb),
    .src_rst_n(rst_usb_n),
    .src_valid(1'b1),
    .src_data (trace_host_usb),
    .src_ready(),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_valid(host_snapshot_valid),
    .dst_data (host_snapshot)
  );

  // TRACE EVENTS
  // Pulses are stretched at the source to at least four clk_core periods
  // high and low (STRETCH source cycles at 74.25 and 133.33 MHz, one spare).
  wire violation_core;
  wire fifo_high_core;
  wire row_dropped_core;

  me_pulse_sync #(.STRETCH(7)) u_violation_event (
    .src_clk  (clk_video),
    .src_rst_n(rst_video_n),
    .src_event(trace_violation_video),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_pulse(violation_core)
  );

  me_pulse_sync #(.STRETCH(12)) u_fifo_high_event (
    .src_clk  (clk_sdram),
    .src_rst_n(rst_trace_sdram_n),
    .src_event(trace_fifo_high_sdram),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_pulse(fifo_high_core)
  );

  me_pulse_sync #(.STRETCH(12)) u_row_dropped_event (
    .src_clk  (clk_sdram),
    .src_rst_n(rst_trace_sdram_n),
    .src_event(trace_row_dropped_sdram),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_pulse(row_dropped_core)
  );

  // Clock loss and reset releases are edges of levels already in clk_core.
  reg        clock_present_before;
  reg  [2:0] in_reset_before;
  reg        clock_lost_core;
  reg        reset_release_core;
  wire [2:0] in_reset_core = {usb_in_reset_core, sdram_in_reset_core, video_in_reset_core};

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      clock_present_before <= 1'b0;
      in_reset_before      <= 3'b111;
      clock_lost_core      <= 1'b0;
      reset_release_core   <= 1'b0;
    end else begin
      clock_present_before <= video_clock_present_core;
      in_reset_before      <= in_reset_core;
      clock_lost_core      <= clock_present_before && !video_clock_present_core;
      reset_release_core   <= (in_reset_before & ~in_reset_core) != 3'b000;
    end

  wire [15:0] trace_async_events = {5'd0, row_dropped_core, 3'd0, fifo_high_core, reset_release_core,
                                    clock_lost_core, 1'b0, violation_core, 2'd0};

  // TRACE DUMP CROSSINGS
  wire        dump_request_valid;
  wire        dump_request_ready;
  wire        dump_start_core;
  wire        dump_wr_en;
  wire [32:0] dump_wr_data;
  wire        dump_full;
  wire [32:0] dump_data;
  wire        dump_empty;
  wire        dump_take;

  me_handshake #(.WIDTH(1)) u_dump_request_cross (
    .src_clk  (clk_usb),
    .src_rst_n(rst_usb_n),
    .src_valid(dump_request_valid),
    .src_data (1'b1),
    .src_ready(dump_request_ready),
    .dst_clk  (clk_core),
    .dst_rst_n(rst_core_n),
    .dst_valid(dump_start_core),
    .dst_data ()
  );

  me_async_fifo #(.WIDTH(33), .ADDR(4), .DISTRIBUTED(1)) u_dump_fifo (
    .wclk    (clk_core),
    .wrst_n  (rst_core_n),
    .wr_en   (dump_wr_en),
    .wr_data (dump_wr_data),
    .full    (dump_full),
    .wr_level(),
    .rclk    (clk_usb),
    .rrst_n  (rst_usb_n),
    .rd_en   (dump_take),
    .rd_data (dump_data),
    .empty   (dump_empty),
    .rd_level()
  );

  // TRACE
  me_trace u_trace (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .test_enable      (1'b0),
    .trace_group      (trace_group),
    .trace_core_valid (trace_core_valid),
    .trace_core_data  (trace_core_data),
    .trace_core_events(trace_core_events),
    .capture_valid    (capture_snapshot_valid),
    .capture_data     (capture_snapshot),
    .fieldmem_valid   (fieldmem_snapshot_valid),
    .fieldmem_data    (fieldmem_snapshot),
    .host_valid       (host_snapshot_valid),
    .host_data        (host_snapshot),
    .async_events     (trace_async_events),
    .dump_start       (dump_start_core),
    .usb_in_reset     (usb_in_reset_core),
    .dump_wr_en       (dump_wr_en),
    .dump_wr_data     (dump_wr_data),
    .dump_full        (dump_full),
    .trace_access     (trace_access),
    .trace_write      (trace_write),
    .trace_register   (trace_register),
    .trace_wdata      (trace_wdata),
    .trace_rdata      (trace_rdata),
    .trace_triggered  (trace_triggered)
  );

  // HOST BRIDGE
  me_host u_host (
    .clk_usb            (clk_usb),
    .rst_usb_n          (rst_usb_n),
    .usb_d_in           (usb_d_in),
    .usb_d_out          (usb_d_out),
    .usb_d_oe           (usb_d_oe),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .usb_siwu_n         (usb_siwu_n),
    .core_in_reset      (core_in_reset_usb),
    .sdram_in_reset     (sdram_in_reset_usb),
    .video_in_reset     (video_in_reset_usb),
    .pll_locked         (pll_locked_usb),
    .video_clock_present(video_clock_present_usb),
    .usb_pll_locked     (usb_pll_locked_usb),
    .usb_loss_seen      (usb_loss_seen),
    .usb_loss_clear     (usb_loss_clear),
    .soft_reset         (soft_reset),
    .phase_write        (phase_write),
    .phase_target_write (phase_target_write),
    .phase_stepping     (phase_stepping),
    .phase_applied      (phase_applied),
    .phase_target       (phase_target),
    .reg_req_valid      (reg_req_usb_valid),
    .reg_req            (reg_req_usb),
    .reg_req_ready      (reg_req_usb_ready),
    .reg_rsp_valid      (reg_rsp_usb_valid),
    .reg_rsp            (reg_rsp_usb),
    .readout_data       (readout_rd_data),
    .readout_empty      (readout_empty),
    .readout_rd_en      (readout_rd_en),
    .trace_host         (trace_host_usb),
    .dump_request_valid (dump_request_valid),
    .dump_request_ready (dump_request_ready),
    .dump_data          (dump_data),
    .dump_empty         (dump_empty),
    .dump_take          (dump_take)
  );

  // STATUS LIGHTS
  wire pll_locked_core;

  me_sync u_locked_core  (.clk(clk_core), .rst_n(rst_core_n), .d(pll_locked),          .q(pll_locked_core));
  me_sync u_present_core (.clk(clk_core), .rst_n(rst_core_n), .d(video_clock_present), .q(video_clock_present_core));

  assign led = {led_state[7], trace_triggered, ring_status_core[7:0] != 8'd0, led_state[4:2],
                video_clock_present_core, pll_locked_core};

endmodule
