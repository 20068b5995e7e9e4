`timescale 1ns / 1ps
// Register bus testbench: register file, pulses, settings, memory forwarding, resets, trace register access.
module tb_regbus;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #10 clk = ~clk;

  // CLOCK DIVIDER
  wire dclk;
  wire ce;

  me_clock_div2 u_div (.clk(clk), .rst_n(rst_n), .dclk(dclk), .dce(ce));

  // DUT
  reg         req_valid = 1'b0;
  reg  [48:0] req = 49'd0;
  wire        rsp_valid;
  wire [33:0] rsp;
  reg         rsp_ready = 1'b1;
  wire        settings_valid;
  wire [95:0] settings;
  reg         settings_ready = 1'b0;
  reg         video_in_reset = 1'b0;
  reg         sdram_in_reset = 1'b0;
  wire [10:0] active_samples;
  wire [9:0]  active_lines;
  wire [3:0]  generation;
  wire        estimate_enable;
  wire        force_single;
  wire        ring_freeze;
  wire [63:0] penalties;
  wire [31:0] cut_ctrl;
  wire        coef_wr_en;
  wire [6:0]  coef_wr_addr;
  wire [9:0]  coef_wr_data;
  wire        coef_commit;
  reg         coef_commit_pending = 1'b0;
  wire        trace_access;
  wire        trace_write;
  wire [5:0]  trace_register;
  wire [31:0] trace_wdata;
  wire [31:0] trace_rdata;
  wire        mem_req_valid;
  wire [60:0] mem_req;
  reg         mem_req_ready = 1'b1;
  reg         mem_rsp_valid = 1'b0;
  reg  [35:0] mem_rsp = 36'd0;
  wire        trace_triggered;


  me_regbus dut (
    .clk_core           (clk),
    .clk_regbus         (dclk),
    .regbus_ce          (ce),
    .rst_core_n         (rst_n),
    .reg_req_valid      (req_valid),
    .reg_req            (req),
    .reg_rsp_valid      (rsp_valid),
    .reg_rsp            (rsp),
    .reg_rsp_ready      (rsp_ready),
    .settings_valid     (settings_valid),
    .settings           (settings),
    .settings_ready     (settings_ready),
    .video_in_reset     (video_in_reset),
    .sdram_in_reset     (sdram_in_reset),
    .usb_in_reset       (1'b0),
    .active_samples     (active_samples),
    .active_lines       (active_lines),
    .generation         (generation),
    .estimate_enable    (estimate_enable),
    .force_single       (force_single),
    .ring_freeze        (ring_freeze),
    .penalties          (penalties),
    .cut_ctrl           (cut_ctrl),
    .coef_wr_en         (coef_wr_en),
    .coef_wr_addr       (coef_wr_addr),
    .coef_wr_data       (coef_wr_data),
    .coef_commit        (coef_commit),
    .coef_commit_pending(coef_commit_pending),
    .core_status        (32'h00512345),
    .field_count        (32'd77),
    .raster_errors      (32'd3),
    .block_cycles       (32'h0A000028),
    .field_margin       (24'h123456),
    .watchdog_count     (16'h0003),
    .watchdog_bound     (24'h00ABCD),
    .field_slots        (32'h04070321),
    .cut_count          (16'hBEEF),
    .cut_figure         (32'hE0012345),
    .cut_previous       (32'h20006789),
    .cut_base           (32'h20001357),
    .trace_access       (trace_access),
    .trace_write        (trace_write),
    .trace_register     (trace_register),
    .trace_wdata        (trace_wdata),
    .trace_rdata        (trace_rdata),
    .mem_req_valid      (mem_req_valid),
    .mem_req            (mem_req),
    .mem_req_ready      (mem_req_ready),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp            (mem_rsp)
  );

  me_trace u_trace (
    .clk_core       (clk),
    .rst_core_n     (rst_n),
    .test_enable    (1'b0),
    .trace_group      (),
    .trace_core_valid (1'b0),
    .trace_core_data  (224'd0),
    .trace_core_events(16'd0),
    .capture_valid    (1'b0),
    .capture_data     (96'd0),
    .fieldmem_valid   (1'b0),
    .fieldmem_data    (160'd0),
    .host_valid       (1'b0),
    .host_data        (96'd0),
    .async_events     (16'd0),
    .dump_start       (1'b0),
    .usb_in_reset     (1'b0),
    .dump_wr_en       (),
    .dump_wr_data     (),
    .dump_full        (1'b0),
    .trace_access     (trace_access),
    .trace_write      (trace_write),
    .trace_register   (trace_register),
    .trace_wdata      (trace_wdata),
    .trace_rdata      (trace_rdata),
    .trace_triggered  (trace_triggered)
  );

  // CHECKING
  integer errors = 0;
  integer checks = 0;

  task check;
    input [8*48-1:0] name;
    input            ok;
    begin
      checks = checks + 1;
      if (!ok) begin
        errors = errors + 1;
        $display("%t FAIL %0s", $time, name);
      end
    end
  endtask

  // RESPONSE MONITOR
  // Every response is counted so that a second one for one request shows up.
  integer responses = 0;
  reg [33:0] last_rsp;

  always @(posedge clk)
    if (rsp_valid && rsp_ready) begin
      responses = responses + 1;
      last_rsp  = rsp;
    end

  // PULSE MONITORS
  integer coef_writes = 0;
  integer commits = 0;
  integer ring_reads = 0;
  integer settings_sent = 0;
  reg [6:0]  last_coef_addr;
  reg [9:0]  last_coef_data;
  reg [95:0] last_settings;

  always @(posedge clk) begin
    if (coef_wr_en) begin
      coef_writes    = coef_writes + 1;
      last_coef_addr = coef_wr_addr;
      last_coef_data = coef_wr_data;
    end
    if (coef_commit)
      commits = commits + 1;
    if (settings_valid && settings_ready) begin
      settings_sent = settings_sent + 1;
      last_settings = settings;
    end
  end

  // Handshake models: ready some cycles after valid, dropped after acceptance
  always @(posedge clk)
    settings_ready <= settings_valid && !settings_ready && !video_in_reset && ($random % 3 == 0);

  always @(posedge clk)
    if (coef_commit)
      coef_commit_pending <= 1'b1;

  // FIELD MEMORY MODEL
  reg  [31:0] memory [0:255];
  reg         mem_busy = 1'b0;
  reg  [60:0] mem_held;
  integer     mem_delay;
  integer     mem_accepted = 0;
  reg         mem_drop = 1'b0;          // requests are lost as in an SDRAM reset

  always @(posedge clk) begin
    mem_rsp_valid <= 1'b0;
    if (mem_req_valid && mem_req_ready && !mem_busy) begin
      mem_busy     <= 1'b1;
      mem_held     <= mem_req;
      mem_delay     = 6 + ($random & 7);
      mem_accepted  = mem_accepted + 1;
      if (mem_req[60])
        ring_reads = ring_reads + 1;
    end else if (mem_busy) begin
      if (mem_drop)
        mem_busy <= 1'b0;
      else if (mem_delay > 0)
        mem_delay = mem_delay - 1;
      else begin
        mem_busy      <= 1'b0;
        mem_rsp_valid <= 1'b1;
        if (mem_held[60])
          mem_rsp <= {mem_held[59:56], 32'h00C30207};
        else if (mem_held[55]) begin
          memory[mem_held[39:32]] = mem_held[31:0];
          mem_rsp <= {mem_held[59:56], 32'd0};
        end else
          mem_rsp <= {mem_held[59:56], memory[mem_held[39:32]]};
      end
    end
  end

  // REGISTER ACCESS
  // The request pulse lands on a random clk_core phase, as from the handshake.
  task access;
    input         write;
    input [15:0]  address;
    input [31:0]  data;
    output [1:0]  status;
    output [31:0] value;
    integer count;
    integer wait_cycles;
    begin
      count = responses;
      @(negedge clk);
      if ($random & 1)
        @(negedge clk);
      req       = {write, address, data};
      req_valid = 1'b1;
      @(negedge clk);
      req_valid = 1'b0;
      wait_cycles = 0;
      while (responses == count && wait_cycles < 2000) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      status = last_rsp[33:32];
      value  = last_rsp[31:0];
      if (wait_cycles >= 2000) begin
        status = 2'bxx;
        value  = 32'hxxxxxxxx;
      end
      // no second response
      repeat (8) @(negedge clk);
      if (responses != count + 1) begin
        errors = errors + 1;
        $display("%t FAIL %0d responses to one request at %h", $time, responses - count, address);
      end
    end
  endtask

  reg [1:0]  status;
  reg [31:0] value;

  task expect_read;
    input [8*48-1:0] name;
    input [15:0]     address;
    input [1:0]      want_status;
    input [31:0]     want;
    begin
      access(1'b0, address, 32'd0, status, value);
      check(name, status === want_status && value === want);
      if (status !== want_status || value !== want)
        $display("    read %h: status %0d data %h, expected %0d %h", address, status, value,
                 want_status, want);
    end
  endtask

  task expect_write;
    input [8*48-1:0] name;
    input [15:0]     address;
    input [31:0]     data;
    input [1:0]      want_status;
    begin
      access(1'b1, address, data, status, value);
      check(name, status === want_status);
      if (status !== want_status)
        $display("    write %h: status %0d, expected %0d", address, status, want_status);
    end
  endtask

  // SCENARIOS
  integer index;
  integer count;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_regbus.vcd");
      $dumpvars(0, tb_regbus);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // settings go out once after the core reset, with the reset values
    repeat (40) @(negedge clk);
    check("settings after core reset", settings_sent == 1 && last_settings ==
          {14'd0, 4'd0, 11'd20, 11'd562, 11'd20, 11'd563, 10'd540, 12'd1920, 12'd2200});

    // RESET VALUES
    expect_read("CORE_CTRL reset", 16'h1000, 2'd0, 32'h1);
    expect_read("CORE_STATUS", 16'h1004, 2'd0, 32'h00512345);
    expect_read("RASTER_SAMPLES reset", 16'h1010, 2'd0, {4'd0, 12'd1920, 4'd0, 12'd2200});
    expect_read("RASTER_LINES reset", 16'h1014, 2'd0, 32'd540);
    expect_read("RASTER_FIELD0 reset", 16'h1018, 2'd0, {16'd20, 16'd563});
    expect_read("RASTER_FIELD1 reset", 16'h101C, 2'd0, {16'd20, 16'd562});
    expect_read("SETTINGS_APPLY reads 0", 16'h1020, 2'd0, 32'd0);
    expect_read("PENALTY_LO reset", 16'h1030, 2'd0, 32'h04080800);
    expect_read("PENALTY_HI reset", 16'h1034, 2'd0, 32'h18001804);
    expect_read("COEF_ADDR reset", 16'h1040, 2'd0, 32'd0);
    expect_read("COEF_DATA reads 0", 16'h1044, 2'd0, 32'd0);
    expect_read("COEF_COMMIT reset", 16'h1048, 2'd0, 32'd0);
    expect_read("CUT_BASE", 16'h104C, 2'd0, 32'h20001357);
    expect_read("CUT_CTRL reset", 16'h1050, 2'd0, 32'h040D3001);
    expect_read("CUT_COUNT", 16'h1054, 2'd0, 32'h0000BEEF);
    expect_read("CUT_FIGURE", 16'h1058, 2'd0, 32'hE0012345);
    expect_read("CUT_PREVIOUS", 16'h105C, 2'd0, 32'h20006789);
    expect_read("FIELD_COUNT", 16'h1060, 2'd0, 32'd77);
    expect_read("RASTER_ERRORS", 16'h1064, 2'd0, 32'd3);
    expect_read("BLOCK_CYCLES", 16'h1068, 2'd0, 32'h0A000028);
    expect_read("FIELD_MARGIN", 16'h106C, 2'd0, 32'h00123456);
    expect_read("TRACE_CTRL reset", 16'h1080, 2'd0, 32'd0);
    expect_read("TRACE_STATUS reset", 16'h1084, 2'd0, 32'd0);
    expect_read("TRACE_POSITION reset", 16'h1088, 2'd0, 32'd0);
    expect_read("MEM_ADDR reset", 16'h2000, 2'd0, 32'd0);
    expect_read("unmapped core address", 16'h1024, 2'd2, 32'd0);
    expect_read("unaligned address", 16'h1002, 2'd2, 32'd0);
    expect_read("unmapped memory address", 16'h200C, 2'd2, 32'd0);
    check("core outputs at reset", estimate_enable && !force_single && !ring_freeze &&
          penalties == 64'h1800180404080800 && active_samples == 11'd1920 &&
          active_lines == 10'd540 && generation == 4'd0 && cut_ctrl == 32'h040D3001);

    // READ AND WRITE
    expect_write("CORE_CTRL write", 16'h1000, 32'hFFFFFFFE, 2'd0);
    expect_read("CORE_CTRL unlisted bits", 16'h1000, 2'd0, 32'h6);
    check("CORE_CTRL outputs", !estimate_enable && force_single && ring_freeze);
    expect_write("PENALTY_LO write", 16'h1030, 32'h01020304, 2'd0);
    expect_write("PENALTY_HI write", 16'h1034, 32'h05060708, 2'd0);
    check("penalties", penalties == 64'h0506070801020304);
    expect_write("read-only write ignored", 16'h1060, 32'h12345678, 2'd0);
    expect_read("read-only after write", 16'h1060, 2'd0, 32'd77);
    expect_write("unmapped write", 16'h1024, 32'h1, 2'd2);

    // CUT_CTRL keeps bits 31:8 and 0, the cut figures are read-only
    expect_write("CUT_CTRL write", 16'h1050, 32'hFFFFFFFE, 2'd0);
    expect_read("CUT_CTRL unlisted bits", 16'h1050, 2'd0, 32'hFFFFFF00);
    check("CUT_CTRL output", cut_ctrl == 32'hFFFFFF00);
    expect_write("CUT_CTRL write", 16'h1050, 32'h11223345, 2'd0);
    expect_read("CUT_CTRL read back", 16'h1050, 2'd0, 32'h11223301);
    check("CUT_CTRL output", cut_ctrl == 32'h11223301);
    expect_write("CUT_COUNT write ignored", 16'h1054, 32'h0, 2'd0);
    expect_write("CUT_FIGURE write ignored", 16'h1058, 32'h0, 2'd0);
    expect_write("CUT_PREVIOUS write ignored", 16'h105C, 32'h0, 2'd0);
    expect_write("CUT_BASE write ignored", 16'h104C, 32'h0, 2'd0);
    expect_read("CUT_COUNT after write", 16'h1054, 2'd0, 32'h0000BEEF);
    expect_read("CUT_FIGURE after write", 16'h1058, 2'd0, 32'hE0012345);
    expect_read("CUT_PREVIOUS after write", 16'h105C, 2'd0, 32'h20006789);
    expect_read("CUT_BASE after write", 16'h104C, 2'd0, 32'h20001357);
    expect_read("CUT_CTRL after read-only writes", 16'h1050, 2'd0, 32'h11223301);
    access(1'b1, 16'h10FC, 32'hFE4C0005, status, value);
    check("fence write echoes its data", status == 2'd2 && value == 32'hFE4C0005);
    expect_read("fence read", 16'h10FC, 2'd2, 32'd0);

    // COEFFICIENTS
    expect_write("COEF_ADDR write", 16'h1040, 32'd62, 2'd0);
    count = coef_writes;
    expect_write("COEF_DATA write", 16'h1044, 32'h3FF, 2'd0);
    check("coefficient pulse 62", coef_writes == count + 1 && last_coef_addr == 7'd62 &&
          last_coef_data == 10'h3FF);
    expect_write("COEF_DATA write", 16'h1044, 32'h0155, 2'd0);
    check("coefficient pulse 63", coef_writes == count + 2 && last_coef_addr == 7'd63 &&
          last_coef_data == 10'h155);
    expect_read("COEF_ADDR increments", 16'h1040, 2'd0, 32'd64);
    expect_write("COEF_ADDR wraps", 16'h1040, 32'd127, 2'd0);
    expect_write("COEF_DATA write", 16'h1044, 32'h2, 2'd0);
    expect_read("COEF_ADDR after wrap", 16'h1040, 2'd0, 32'd0);
    expect_write("COEF_COMMIT write", 16'h1048, 32'd1, 2'd0);
    check("one commit pulse", commits == 1);
    expect_read("COEF_COMMIT pending", 16'h1048, 2'd0, 32'd1);
    coef_commit_pending = 1'b0;
    expect_read("COEF_COMMIT done", 16'h1048, 2'd0, 32'd0);

    // SETTINGS
    expect_write("RASTER_SAMPLES write", 16'h1010, {4'd0, 12'd24, 4'd0, 12'd48}, 2'd0);
    expect_write("RASTER_LINES write", 16'h1014, 32'd5, 2'd0);
    expect_write("RASTER_FIELD0 write", 16'h1018, {16'd2, 16'd13}, 2'd0);
    expect_write("RASTER_FIELD1 write", 16'h101C, {16'd3, 16'd14}, 2'd0);
    check("no settings before apply", settings_sent == 1 && active_samples == 11'd1920);
    expect_write("SETTINGS_APPLY write", 16'h1020, 32'd1, 2'd0);
    repeat (20) @(negedge clk);
    check("settings after apply", settings_sent == 2 && last_settings ==
          {14'd0, 4'd1, 11'd3, 11'd14, 11'd2, 11'd13, 10'd5, 12'd24, 12'd48});
    check("core settings after apply", active_samples == 11'd24 && active_lines == 10'd5 &&
          generation == 4'd1);
    expect_write("SETTINGS_APPLY zero", 16'h1020, 32'd0, 2'd0);
    repeat (20) @(negedge clk);
    check("apply with bit 0 clear does nothing", settings_sent == 2 && generation == 4'd1);
    expect_write("RASTER_LINES write", 16'h1014, 32'd6, 2'd0);
    expect_write("SETTINGS_APPLY write", 16'h1020, 32'd1, 2'd0);
    expect_write("SETTINGS_APPLY write", 16'h1020, 32'd1, 2'd0);
    repeat (20) @(negedge clk);
    check("two applies advance the generation twice", generation == 4'd3 &&
          last_settings[81:78] == 4'd3 && last_settings[33:24] == 10'd6);

    // video reset: the same settings go out again once capture is back
    count = settings_sent;
    @(negedge clk);
    video_in_reset = 1'b1;
    repeat (30) @(negedge clk);
    check("nothing sent during the video reset", settings_sent == count);
    video_in_reset = 1'b0;
    repeat (30) @(negedge clk);
    check("settings again after video reset", settings_sent >= count + 1 &&
          last_settings[81:78] == 4'd3 && last_settings[33:24] == 10'd6);

    // FIELD MEMORY ACCESS
    repeat (40) @(negedge clk);
    expect_write("MEM_ADDR write", 16'h2000, 32'h00000010, 2'd0);
    expect_write("MEM_DATA write", 16'h2004, 32'hCAFE0001, 2'd0);
    expect_write("MEM_DATA write", 16'h2004, 32'hCAFE0002, 2'd0);
    expect_read("MEM_ADDR increments", 16'h2000, 2'd0, 32'h12);
    expect_write("MEM_ADDR write", 16'h2000, 32'h7FFF0010, 2'd0);
    expect_read("MEM_ADDR width", 16'h2000, 2'd0, 32'h7F0010);
    expect_write("MEM_ADDR write", 16'h2000, 32'h00000010, 2'd0);
    expect_read("MEM_DATA read", 16'h2004, 2'd0, 32'hCAFE0001);
    expect_read("MEM_DATA read", 16'h2004, 2'd0, 32'hCAFE0002);
    count = ring_reads;
    expect_read("RING_STATUS read", 16'h2008, 2'd0, 32'h00C30207);
    check("RING_STATUS read pulse", ring_reads == count + 1);

    // SDRAM domain in reset: status 1 at once, nothing forwarded
    count = mem_accepted;
    sdram_in_reset = 1'b1;
    expect_read("MEM_DATA in SDRAM reset", 16'h2004, 2'd1, 32'd0);
    expect_write("MEM_ADDR in SDRAM reset", 16'h2000, 32'h55, 2'd1);
    expect_read("RING_STATUS in SDRAM reset", 16'h2008, 2'd1, 32'd0);
    expect_read("core register in SDRAM reset", 16'h1014, 2'd0, 32'd6);
    sdram_in_reset = 1'b0;
    check("no request in SDRAM reset", mem_accepted == count);
    expect_read("MEM_ADDR kept", 16'h2000, 2'd0, 32'h12);

    // SDRAM reset while the access is in flight: status 3
    mem_drop = 1'b1;
    fork
      access(1'b0, 16'h2004, 32'd0, status, value);
      begin
        repeat (14) @(negedge clk);
        sdram_in_reset = 1'b1;
        repeat (6) @(negedge clk);
        sdram_in_reset = 1'b0;
      end
    join
    check("reset in flight gives status 3", status == 2'd3 && value == 32'd0);
    mem_drop = 1'b0;

    // a late response after the abort is dropped and the next access works
    @(negedge clk);
    mem_rsp       = 36'hDEAD0000;
    mem_rsp_valid = 1'b1;
    @(negedge clk);
    mem_rsp_valid = $test$plusargs("double_response");
    @(negedge clk);
    mem_rsp_valid = 1'b0;
    expect_write("MEM_ADDR write", 16'h2000, 32'h00000011, 2'd0);
    expect_read("MEM_DATA after abort", 16'h2004, 2'd0, 32'hCAFE0002);

    // CORE RESET
    // registers return to their reset values and the first access after the
    // reset is served
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_read("first access after core reset", 16'h1014, 2'd0, 32'd540);
    expect_read("CORE_CTRL after core reset", 16'h1000, 2'd0, 32'h1);
    expect_read("CUT_CTRL after core reset", 16'h1050, 2'd0, 32'h040D3001);
    check("generation after core reset", generation == 4'd0);

    $display("regbus: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS tb_regbus");
    else
      $display("FAIL tb_regbus");
    $finish;
  end

endmodule
