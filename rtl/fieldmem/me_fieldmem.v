// Field memory: SDRAM controller, arbiter, field writer, window refill and vector ring.
module me_fieldmem #(
  parameter V = 8,
  parameter M = 34,
  parameter INIT_CYCLES     = 13334,   // 100 us at 133.33 MHz
  parameter T_RCD           = 3,
  parameter T_RP            = 3,
  parameter T_RAS           = 5,
  parameter T_RC            = 9,
  parameter T_RRD           = 2,
  parameter T_WR            = 2,
  parameter T_MRD           = 2,
  parameter T_RFC           = 9,
  parameter CAS_LATENCY     = 3,
  parameter READ_LATENCY    = 5,       // output register, CL, input register
  parameter REFRESH_REQUEST = 512,
  parameter REFRESH_LIMIT   = 1040,    // 7.8 us
  parameter VECTOR_WORDS    = 241
) (
  input  wire         clk_sdram,
  input  wire [6:0]   rst_unit_n,      // SDRAM reset per unit, each from its own release flop
  input  wire         rst_por_n,       // power-on reset, asynchronous

  // SDRAM PINS THROUGH I/O-CELL REGISTERS
  output wire         sd_cke,
  output wire         sd_cs_n,
  output wire         sd_ras_n,
  output wire         sd_cas_n,
  output wire         sd_we_n,
  output wire [1:0]   sd_ba,
  output wire [11:0]  sd_a,
  output wire [3:0]   sd_dqm,
  output wire [31:0]  sd_dq_out,
  output wire         sd_dq_oe,        // drive DQ with sd_dq_out
  input  wire [31:0]  sd_dq_in,        // input register output, READ_LATENCY cycles after the READ command

  // CAPTURE FIFO READ SIDE
  input  wire [35:0]  capture_data,
  input  wire         capture_empty,
  output wire         capture_rd_en,
  input  wire [11:0]  capture_level,   // read-side fill level of the capture FIFO
  input  wire         video_in_reset,  // synchronized to clk_sdram

  // LINE RAM WRITE PORT
  output wire         lw_en,
  output wire [6:0]   lw_ram,
  output wire [8:0]   lw_addr,
  output wire [31:0]  lw_data,

  // WINDOW COUNTERS
  output wire [32:0]  lines_written_gray,  // registered on clk_sdram
  input  wire [32:0]  lowest_needed_gray,  // synchronized to clk_sdram

  // WINDOW COMMAND FROM THE CORE (me_handshake destination side)
  input  wire         window_cmd_valid,
  input  wire [63:0]  window_cmd,

  // EVENTS TO THE CORE (me_handshake source side)
  output wire         event_valid,
  output wire [31:0]  event_word,
  input  wire         event_ready,

  // VECTOR FIFO READ SIDE (from the core)
  input  wire [33:0]  vector_data,     // last, first, word
  input  wire         vector_empty,
  output wire         vector_rd_en,

  // READOUT FIFO WRITE SIDE (to the host bridge)
  output wire         readout_wr_en,
  output wire [35:0]  readout_data,    // 35:34 = 01 length entry, 00 packet word
  input  wire         readout_full,
  input  wire         usb_in_reset,    // synchronized to clk_sdram

  // CONTROL (synchronized to clk_sdram)
  input  wire         ring_freeze,

  // HOST MEMORY ACCESS (me_handshake destination and source sides)
  input  wire         mem_req_valid,
  input  wire [60:0]  mem_req,         // 60 RING_STATUS (with 55 a drain), 59:56 tag, 55 write, 54:32 word address, 31:0 data
  output wire         mem_rsp_valid,
  output wire [35:0]  mem_rsp,         // 35:32 tag, 31:0 data
  input  wire         mem_rsp_ready,
  output wire [31:0]  ring_status,     // 7:0 rows lost since the SDRAM reset, for the LED

  // TRACE TAP (clk_sdram)
  output reg  [159:0] trace_fieldmem,  // group 9
  output reg          trace_fifo_high,
  output reg          trace_row_dropped
);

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

  // UNIT RESETS
  wire rst_ctrl_n   = rst_unit_n[0];
  wire rst_events_n = rst_unit_n[1];
  wire rst_writer_n = rst_unit_n[2];
  wire rst_refill_n = rst_unit_n[3];
  wire rst_ring_n   = rst_unit_n[4];
  wire rst_host_n   = rst_unit_n[5];   // host port and ring status counters
  wire rst_tap_n    = rst_unit_n[6];

  // CLIENTS
  localparam CLIENTS  = 5;
  localparam CAPTURE  = 0;
  localparam REFILL   = 1;
  localparam VEC_WR   = 2;
  localparam VEC_RD   = 3;
  localparam HOST     = 4;

  wire [CLIENTS-1:0]    req;
  wire [CLIENTS-1:0]    req_write;
  wire [CLIENTS*2-1:0]  req_bank;
  wire [CLIENTS*12-1:0] req_row;
  wire [CLIENTS*9-1:0]  req_col;
  wire [CLIENTS*10-1:0] req_count;
  wire [CLIENTS-1:0]    req_tail;
  wire [CLIENTS*2-1:0]  req_tag;
  wire [CLIENTS-1:0]    grant;
  wire [CLIENTS-1:0]    write_done;
  wire [CLIENTS-1:0]    fetch_en;
  wire [8:0]            fetch_col;
  wire [CLIENTS*32-1:0] wdata;
  wire [CLIENTS-1:0]    ret_valid;
  wire [8:0]            ret_col;
  wire                  ret_last;
  wire [1:0]            ret_tag;
  wire [31:0]           ret_data;
  wire                  sdram_ready;
  wire                  refresh_late;
  wire [3:0]            ctrl_state;
  wire [CLIENTS-1:0]    burst_client;
  wire [9:0]            burst_left;
  wire                  refresh_due;
  wire [17:0]           stage_command;

  me_sdram_ctrl #(
    .CLIENTS        (CLIENTS),
    .INIT_CYCLES    (INIT_CYCLES),
    .T_RCD          (T_RCD),
    .T_RP           (T_RP),
    .T_RAS          (T_RAS),
    .T_RC           (T_RC),
    .T_RRD          (T_RRD),
    .T_WR           (T_WR),
    .T_MRD          (T_MRD),
    .T_RFC          (T_RFC),
    .CAS_LATENCY    (CAS_LATENCY),
    .READ_LATENCY   (READ_LATENCY),
    .REFRESH_REQUEST(REFRESH_REQUEST),
    .REFRESH_LIMIT  (REFRESH_LIMIT)
  ) u_ctrl (
    .clk         (clk_sdram),
    .rst_n       (rst_ctrl_n),
    .rst_por_n   (rst_por_n),
    .req         (req),
    .req_write   (req_write),
    .req_bank    (req_bank),
    .req_row     (req_row),
    .req_col     (req_col),
    .req_count   (req_count),
    .req_tail    (req_tail),
    .req_tag     (req_tag),
    .grant       (grant),
    .write_done  (write_done),
    .fetch_en    (fetch_en),
    .fetch_col   (fetch_col),
    .wdata       (wdata),
    .ret_valid   (ret_valid),
    .ret_col     (ret_col),
    .ret_last    (ret_last),
    .ret_tag     (ret_tag),
    .ret_data    (ret_data),
    .ready       (sdram_ready),
    .refresh_late(refresh_late),
    .sd_cke      (sd_cke),
    .sd_cs_n     (sd_cs_n),
    .sd_ras_n    (sd_ras_n),
    .sd_cas_n    (sd_cas_n),
    .sd_we_n     (sd_we_n),
    .sd_ba       (sd_ba),
    .sd_a        (sd_a),
    .sd_dqm      (sd_dqm),
    .sd_dq_out   (sd_dq_out),
    .sd_dq_oe    (sd_dq_oe),
    .sd_dq_in    (sd_dq_in),
    .trace_state      (ctrl_state),
    .trace_client     (burst_client),
    .trace_left       (burst_left),
    .trace_refresh_due(refresh_due),
    .trace_command    (stage_command)
  );

  // EVENT QUEUE
  // Eight entries let the field writer go on while the core is slow to
  // take events. The command-done event goes first when both arrive.
  wire        writer_push;
  wire [31:0] writer_word;
  wire        done_push;
  reg  [31:0] event_queue [0:7];
  reg  [2:0]  event_head;
  reg  [2:0]  event_tail;
  reg  [3:0]  event_count;
  reg         event_full;              // event_count == 8
  reg         event_any;               // event_count != 0

  wire done_taken  = done_push && !event_full;
  wire writer_taken = writer_push && !done_push && !event_full;
  wire event_pop   = event_any && event_ready;
  wire [3:0] event_next = event_count + (done_taken || writer_taken) - event_pop;

  assign event_valid = event_any;
  assign event_word  = event_queue[event_head];

  always @(posedge clk_sdram or negedge rst_events_n)
    if (!rst_events_n) begin
      event_head  <= 3'd0;
      event_tail  <= 3'd0;
      event_count <= 4'd0;
      event_full  <= 1'b0;
      event_any   <= 1'b0;
    end else begin
      if (done_taken || writer_taken)
        event_tail <= event_tail + 1'b1;
      if (event_pop)
        event_head <= event_head + 1'b1;
      event_count <= event_next;
      event_full  <= event_next[3];
      event_any   <= event_next != 4'd0;
    end

  wire done_tag;

  always @(posedge clk_sdram)
    if (done_taken)
      event_queue[event_tail] <= {3'd4, 2'd0, done_tag, 26'd0};
    else if (writer_taken)
      event_queue[event_tail] <= writer_word;

  // FIELD WRITER
  wire [7:0] ring_in_use;
  wire       write_open;
  wire [2:0] write_slot;
  wire [9:0] committed_lines;
  wire       previous_valid;
  wire [2:0] previous_slot;
  wire [9:0] previous_lines;
  wire [2:0] writer_state;
  wire [9:0] writer_line;
  wire       writer_in_line;
  wire [9:0] writer_words;

  me_field_writer u_writer (
    .clk            (clk_sdram),
    .rst_n          (rst_writer_n),
    .capture_data   (capture_data),
    .capture_empty  (capture_empty),
    .capture_rd_en  (capture_rd_en),
    .video_in_reset (video_in_reset),
    .ring_freeze    (ring_freeze),
    .ring_in_use    (ring_in_use),
    .event_push     (writer_push),
    .event_push_word(writer_word),
    .event_taken    (writer_taken),
    .write_open     (write_open),
    .write_slot     (write_slot),
    .committed_lines(committed_lines),
    .previous_valid (previous_valid),
    .previous_slot  (previous_slot),
    .previous_lines (previous_lines),
    .req            (req[CAPTURE]),
    .req_bank       (req_bank[2*CAPTURE +: 2]),
    .req_row        (req_row[12*CAPTURE +: 12]),
    .req_count      (req_count[10*CAPTURE +: 10]),
    .grant          (grant[CAPTURE]),
    .write_done     (write_done[CAPTURE]),
    .fetch_en       (fetch_en[CAPTURE]),
    .fetch_col      (fetch_col),
    .wdata          (wdata[32*CAPTURE +: 32]),
    .trace_state    (writer_state),
    .trace_line     (writer_line),
    .trace_in_line  (writer_in_line),
    .trace_words    (writer_words)
  );

  assign req_write[CAPTURE]          = 1'b1;
  assign req_col[9*CAPTURE +: 9]     = 9'd0;
  assign req_tail[CAPTURE]           = 1'b0;
  assign req_tag[2*CAPTURE +: 2]     = 2'd0;

  // COMMITS SEEN BY THE REFILL
  wire [9:0] refill_committed;
  wire [9:0] refill_previous;

`ifdef ME_KNOB_WITHHOLD_COMMIT
  // Test knob: the refill never sees line 12 of the sixth field after the
  // SDRAM reset committed, so the window of that field stalls at block row 1
  // until the writer has gone two fields on and the refill stops following
  // the field's commits.
  reg [3:0] knob_starts;
  reg       knob_on;
  reg [2:0] knob_slot;

  always @(posedge clk_sdram or negedge rst_writer_n)
    if (!rst_writer_n) begin
      knob_starts <= 4'd0;
      knob_on     <= 1'b0;
      knob_slot   <= 3'd0;
    end else if (writer_taken && writer_word[31:29] == 3'd1) begin
      if (knob_starts != 4'd15)
        knob_starts <= knob_starts + 4'd1;
      if (knob_starts == 4'd5) begin
        knob_on   <= 1'b1;
        knob_slot <= writer_word[28:26];
      end else if (writer_word[28:26] == knob_slot)
        knob_on <= 1'b0;
    end

  assign refill_committed = (knob_on && write_slot == knob_slot && committed_lines > 10'd12) ? 10'd12 :
                            committed_lines;
  assign refill_previous  = (knob_on && previous_slot == knob_slot && previous_lines > 10'd12) ? 10'd12 :
                            previous_lines;
`else
  assign refill_committed = committed_lines;
  assign refill_previous  = previous_lines;
`endif

  // WINDOW REFILL
  wire [6:0] block_rows;
  wire [4:0] refill_control;
  wire [2:0] refill_ring;
  wire [9:0] refill_line;

  me_window_refill #(.V(V), .M(M)) u_refill (
    .clk               (clk_sdram),
    .rst_n             (rst_refill_n),
    .window_cmd_valid  (window_cmd_valid),
    .window_cmd        (window_cmd),
    .done_push         (done_push),
    .done_tag          (done_tag),
    .done_taken        (done_taken),
    .ring_in_use       (ring_in_use),
    .block_rows        (block_rows),
    .lowest_needed_gray(lowest_needed_gray),
    .lines_written_gray(lines_written_gray),
    .write_open        (write_open),
    .write_slot        (write_slot),
    .committed_lines   (refill_committed),
    .previous_valid    (previous_valid),
    .previous_slot     (previous_slot),
    .previous_lines    (refill_previous),
    .req               (req[REFILL]),
    .req_bank          (req_bank[2*REFILL +: 2]),
    .req_row           (req_row[12*REFILL +: 12]),
    .req_count         (req_count[10*REFILL +: 10]),
    .req_tag           (req_tag[2*REFILL +: 2]),
    .grant             (grant[REFILL]),
    .ret_valid         (ret_valid[REFILL]),
    .ret_col           (ret_col),
    .ret_last          (ret_last),
    .ret_tag           (ret_tag),
    .ret_data          (ret_data),
    .lw_en             (lw_en),
    .lw_ram            (lw_ram),
    .lw_addr           (lw_addr),
    .lw_data           (lw_data),
    .trace_control     (refill_control),
    .trace_ring        (refill_ring),
    .trace_line        (refill_line)
  );

  assign req_write[REFILL]          = 1'b0;
  assign req_col[9*REFILL +: 9]     = 9'd0;
  assign req_tail[REFILL]           = 1'b0;
  assign wdata[32*REFILL +: 32]     = 32'd0;

  // VECTOR RING
  wire [7:0] rows_lost;
  wire       row_lost;
  wire [37:0] ring_rows;

  me_vector_ring #(.MAX_WORDS(VECTOR_WORDS)) u_ring (
    .clk          (clk_sdram),
    .rst_n        (rst_ring_n),
    .vector_data  (vector_data),
    .vector_empty (vector_empty),
    .vector_rd_en (vector_rd_en),
    .readout_wr_en(readout_wr_en),
    .readout_data (readout_data),
    .readout_full (readout_full),
    .usb_in_reset (usb_in_reset),
    .block_rows   (block_rows),
    .lost_total   (rows_lost),
    .row_lost     (row_lost),
    .wr_req       (req[VEC_WR]),
    .wr_bank      (req_bank[2*VEC_WR +: 2]),
    .wr_row       (req_row[12*VEC_WR +: 12]),
    .wr_count     (req_count[10*VEC_WR +: 10]),
    .wr_grant     (grant[VEC_WR]),
    .wr_done      (write_done[VEC_WR]),
    .fetch_en     (fetch_en[VEC_WR]),
    .fetch_col    (fetch_col),
    .wdata        (wdata[32*VEC_WR +: 32]),
    .rd_req       (req[VEC_RD]),
    .rd_bank      (req_bank[2*VEC_RD +: 2]),
    .rd_row       (req_row[12*VEC_RD +: 12]),
    .rd_grant     (grant[VEC_RD]),
    .ret_valid    (ret_valid[VEC_RD]),
    .ret_col      (ret_col),
    .ret_last     (ret_last),
    .ret_data     (ret_data),
    .trace_rows   (ring_rows)
  );

  assign req_write[VEC_WR]          = 1'b1;
  assign req_col[9*VEC_WR +: 9]     = 9'd0;
  assign req_tail[VEC_WR]           = 1'b1;
  assign req_tag[2*VEC_WR +: 2]     = 2'd0;
  assign req_write[VEC_RD]          = 1'b0;
  assign req_col[9*VEC_RD +: 9]     = 9'd0;
  assign req_count[10*VEC_RD +: 10] = VECTOR_WORDS + 1;
  assign req_tail[VEC_RD]           = 1'b1;
  assign req_tag[2*VEC_RD +: 2]     = 2'd0;
  assign wdata[32*VEC_RD +: 32]     = 32'd0;

  // RING STATUS
  // The counters run from the SDRAM reset and saturate. A RING_STATUS read
  // returns them and restarts them in the same cycle, so an event of that
  // cycle is counted by the next read and none is lost.
  reg  [15:0] late_refreshes;
  reg  [7:0]  lost_rows;
  reg  [7:0]  high_water;              // capture FIFO level in units of 16 words
  reg  [7:0]  level_now;
  wire        status_read;

  always @(posedge clk_sdram or negedge rst_host_n)
    if (!rst_host_n) begin
      late_refreshes <= 16'd0;
      lost_rows      <= 8'd0;
      high_water     <= 8'd0;
      level_now      <= 8'd0;
    end else begin
      level_now <= capture_level[11:4];  // at most 128 for 2,048 words

      if (status_read) begin
        late_refreshes <= {15'd0, refresh_late};
        lost_rows      <= {7'd0, row_lost};
        high_water     <= level_now;
      end else begin
        if (refresh_late && late_refreshes != 16'hffff)
          late_refreshes <= late_refreshes + 1'b1;
        if (row_lost && lost_rows != 8'hff)
          lost_rows <= lost_rows + 1'b1;
        if (level_now > high_water)
          high_water <= level_now;
      end
    end

  assign ring_status = {24'd0, rows_lost};

  // HOST MEMORY ACCESS
  // One access at a time. A request that arrives while one is served waits
  // in next_request, and a later one replaces it, because the register bus
  // only sends a new request once it has given up the one before. Every
  // response carries the tag of its request. A RING_STATUS write is the
  // register bus's drain and leaves the counters running.
  reg        next_valid;
  reg [60:0] next_request;
  reg        host_busy;
  reg        host_req;
  reg        host_write;
  reg [22:0] host_address;
  reg [31:0] host_data;
  reg [3:0]  host_tag;
  reg        host_rsp_valid;
  reg [35:0] host_rsp;

  wire host_start = next_valid && !host_busy;

  assign status_read   = host_start && next_request[60] && !next_request[55];
  assign mem_rsp_valid = host_rsp_valid;
  assign mem_rsp       = host_rsp;

  always @(posedge clk_sdram or negedge rst_host_n)
    if (!rst_host_n) begin
      next_valid     <= 1'b0;
      next_request   <= 61'd0;
      host_busy      <= 1'b0;
      host_req       <= 1'b0;
      host_write     <= 1'b0;
      host_address   <= 23'd0;
      host_data      <= 32'd0;
      host_tag       <= 4'd0;
      host_rsp_valid <= 1'b0;
      host_rsp       <= 36'd0;
    end else begin
      if (host_start)
        next_valid <= 1'b0;
      if (mem_req_valid) begin
        next_valid   <= 1'b1;
        next_request <= mem_req;
      end

      if (host_start) begin
        host_busy    <= 1'b1;
        host_tag     <= next_request[59:56];
        host_write   <= next_request[55];
        host_address <= next_request[54:32];
        host_data    <= next_request[31:0];
        if (next_request[60]) begin
          host_rsp_valid <= 1'b1;
          host_rsp       <= {next_request[59:56], late_refreshes, high_water, lost_rows};
        end else
          host_req <= 1'b1;
      end
      if (grant[HOST])
        host_req <= 1'b0;
      if (write_done[HOST]) begin
        host_rsp_valid <= 1'b1;
        host_rsp       <= {host_tag, 32'd0};
      end
      if (ret_valid[HOST]) begin
        host_rsp_valid <= 1'b1;
        host_rsp       <= {host_tag, ret_data};
      end
      if (host_rsp_valid && mem_rsp_ready) begin
        host_rsp_valid <= 1'b0;
        host_busy      <= 1'b0;
      end
    end

  assign req[HOST]                = host_req;
  assign req_write[HOST]          = host_write;
  assign req_bank[2*HOST +: 2]    = host_address[22:21];
  assign req_row[12*HOST +: 12]   = host_address[20:9];
  assign req_col[9*HOST +: 9]     = host_address[8:0];
  assign req_count[10*HOST +: 10] = 10'd1;
  assign req_tail[HOST]           = 1'b0;
  assign req_tag[2*HOST +: 2]     = 2'd0;
  assign wdata[32*HOST +: 32]     = host_data;

  // TRACE TAP
  // Registers that sample existing state, so the field writer's control
  // paths gain a load at most. The last command is held from stage 0 of the
  // controller and reaches the pins three cycles later.
  reg [17:0] last_command;

  wire command_issued = !stage_command[17] && stage_command[17:14] != 4'b0111;

  always @(posedge clk_sdram or negedge rst_tap_n)
    if (!rst_tap_n) begin
      last_command      <= {4'b1111, 14'd0};
      trace_fieldmem    <= 160'd0;
      trace_fifo_high   <= 1'b0;
      trace_row_dropped <= 1'b0;
    end else begin
      if (command_issued)
        last_command <= stage_command;
      trace_fieldmem    <= {4'd0, ring_rows, refill_line, refill_ring, refill_control,
                            committed_lines, writer_words, writer_in_line, writer_line, write_open, write_slot,
                            writer_state, event_count, readout_full, vector_empty, capture_empty, capture_level,
                            refresh_due, burst_left, last_command[11:0], last_command[13:12], last_command[17:14],
                            ctrl_state, burst_client, req};
      trace_fifo_high   <= capture_level >= 12'd1024;
      trace_row_dropped <= row_lost;
    end

endmodule
