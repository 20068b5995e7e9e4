// Field memory with the crossing cells the line window uses, for the window testbench.
module tb_window_top #(
  parameter V = 7,
  parameter M = 32
) (
  input  wire         clk_sdram,
  input  wire         rst_sdram_n,
  input  wire         clk_core,
  input  wire         rst_core_n,

  // SDRAM PINS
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

  // CAPTURE FIFO READ SIDE
  input  wire [35:0]  capture_data,
  input  wire         capture_empty,
  output wire         capture_rd_en,

  // LINE RAM WRITE PORT
  output wire         lw_en,
  output wire [6:0]   lw_ram,
  output wire [8:0]   lw_addr,
  output wire [31:0]  lw_data,

  // WINDOW COUNTERS
  output wire [32:0]  lines_written_gray,   // at the field memory port
  output wire [32:0]  lines_written_core,   // synchronized to clk_core
  input  wire [32:0]  lowest_needed_core,   // core register
  output wire [32:0]  lowest_needed_port,   // synchronized to clk_sdram
  input  wire [10:0]  lowest_needed_skew,   // added at the field memory input, zero except in the selftest
  input  wire [32:0]  written_late_bits,    // bits taken one edge late at the core side
  input  wire [32:0]  lowest_late_bits,     // bits taken one edge late at the field memory side
  input  wire [4:0]   written_delay,        // extra clk_core cycles on lines written
  input  wire [4:0]   lowest_delay,         // extra clk_sdram cycles on lowest needed

  // WINDOW COMMAND
  input  wire         cmd_valid,
  input  wire [63:0]  cmd,
  output wire         cmd_ready,
  output wire         window_cmd_valid,
  output wire [63:0]  window_cmd,

  // EVENTS
  output wire         event_valid,
  output wire         event_ready,
  output wire [31:0]  event_word,
  output wire         core_event_valid,
  output wire [31:0]  core_event_word,
  input  wire         event_hold,           // nothing leaves the event queue while high
  output wire         event_full,           // all eight words of the event queue in use
  output wire         done_push             // refill offers its done report to the queue
);

  // COUNTER CROSSINGS
  wire [32:0] written_synced;
  wire [32:0] lowest_synced;

  me_sync #(.WIDTH(33)) u_lines_written_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(lines_written_gray), .q(written_synced));

  me_sync #(.WIDTH(33)) u_lowest_needed_sync (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .d(lowest_needed_core), .q(lowest_synced));

  // SKEW AND DELAY OF THE CROSSINGS
  // A changed bit named in the late mask keeps its old value for one more
  // edge, as a synchronizer that resolves one bit a cycle late would show.
  reg [32:0] written_before, lowest_before;
  reg [32:0] written_line [0:31];
  reg [32:0] lowest_line  [0:31];
  integer    tap;

  wire [32:0] written_skewed = written_synced ^ ((written_synced ^ written_before) & written_late_bits);
  wire [32:0] lowest_skewed  = lowest_synced ^ ((lowest_synced ^ lowest_before) & lowest_late_bits);

  always @(posedge clk_core) begin
    written_before <= written_synced;
    written_line[0] <= written_skewed;
    for (tap = 1; tap < 32; tap = tap + 1)
      written_line[tap] <= written_line[tap - 1];
  end

  always @(posedge clk_sdram) begin
    lowest_before <= lowest_synced;
    lowest_line[0] <= lowest_skewed;
    for (tap = 1; tap < 32; tap = tap + 1)
      lowest_line[tap] <= lowest_line[tap - 1];
  end

  assign lines_written_core = (written_delay == 5'd0) ? written_skewed : written_line[written_delay - 5'd1];
  assign lowest_needed_port = (lowest_delay == 5'd0) ? lowest_skewed : lowest_line[lowest_delay - 5'd1];

  function [10:0] gray_add;
    input [10:0] gray;
    input [10:0] offset;
    reg   [10:0] binary;
    integer i;
    begin
      binary[10] = gray[10];
      for (i = 9; i >= 0; i = i - 1)
        binary[i] = binary[i + 1] ^ gray[i];
      binary   = binary + offset;
      gray_add = binary ^ (binary >> 1);
    end
  endfunction

  wire [32:0] lowest_needed_dut = {gray_add(lowest_needed_port[32:22], lowest_needed_skew),
                                   gray_add(lowest_needed_port[21:11], lowest_needed_skew),
                                   gray_add(lowest_needed_port[10:0],  lowest_needed_skew)};

  // HANDSHAKES
  me_handshake #(.WIDTH(64)) u_window_cmd (
    .src_clk(clk_core), .src_rst_n(rst_core_n),
    .src_valid(cmd_valid), .src_data(cmd), .src_ready(cmd_ready),
    .dst_clk(clk_sdram), .dst_rst_n(rst_sdram_n),
    .dst_valid(window_cmd_valid), .dst_data(window_cmd));

  // The hold takes both sides of the source handshake low, so a word is
  // neither accepted by the crossing nor popped from the queue.
  wire events_ready;

  assign event_ready = events_ready && !event_hold;

  me_handshake #(.WIDTH(32)) u_events (
    .src_clk(clk_sdram), .src_rst_n(rst_sdram_n),
    .src_valid(event_valid && !event_hold), .src_data(event_word), .src_ready(events_ready),
    .dst_clk(clk_core), .dst_rst_n(rst_core_n),
    .dst_valid(core_event_valid), .dst_data(core_event_word));

  // FIELD MEMORY
  wire        vector_rd_en;
  wire        readout_wr_en;
  wire [35:0] readout_data;
  wire        mem_rsp_valid;
  wire [35:0] mem_rsp;
  wire [31:0] ring_status;

  // Power-on reset, released on the first edge of the first SDRAM reset
  reg rst_por_n = 1'b0;

  always @(posedge clk_sdram)
    if (!rst_sdram_n)
      rst_por_n <= 1'b1;

  me_fieldmem #(.V(V), .M(M)) u_dut (
    .clk_sdram          (clk_sdram),
    .rst_unit_n         ({7{rst_sdram_n}}),
    .rst_por_n          (rst_por_n),
    .sd_cke             (sd_cke),
    .sd_cs_n            (sd_cs_n),
    .sd_ras_n           (sd_ras_n),
    .sd_cas_n           (sd_cas_n),
    .sd_we_n            (sd_we_n),
    .sd_ba              (sd_ba),
    .sd_a               (sd_a),
    .sd_dqm             (sd_dqm),
    .sd_dq_out          (sd_dq_out),
    .sd_dq_oe           (sd_dq_oe),
    .sd_dq_in           (sd_dq_in),
    .capture_data       (capture_data),
    .capture_empty      (capture_empty),
    .capture_rd_en      (capture_rd_en),
    .capture_level      (12'd0),
    .video_in_reset     (1'b0),
    .lw_en              (lw_en),
    .lw_ram             (lw_ram),
    .lw_addr            (lw_addr),
    .lw_data            (lw_data),
    .lines_written_gray (lines_written_gray),
    .lowest_needed_gray (lowest_needed_dut),
    .window_cmd_valid   (window_cmd_valid),
    .window_cmd         (window_cmd),
    .event_valid        (event_valid),
    .event_word         (event_word),
    .event_ready        (event_ready),
    .vector_data        (34'd0),
    .vector_empty       (1'b1),
    .vector_rd_en       (vector_rd_en),
    .readout_wr_en      (readout_wr_en),
    .readout_data       (readout_data),
    .readout_full       (1'b0),
    .usb_in_reset       (1'b0),
    .ring_freeze        (1'b0),
    .mem_req_valid      (1'b0),
    .mem_req            (61'd0),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp            (mem_rsp),
    .mem_rsp_ready      (1'b1),
    .ring_status        (ring_status)
  );

  // EVENT QUEUE PROBES
  assign event_full = u_dut.event_full;
  assign done_push  = u_dut.done_push;

endmodule
