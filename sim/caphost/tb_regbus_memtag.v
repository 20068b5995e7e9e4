`timescale 1ns / 1ps
// Register bus testbench for tagged field memory access: late responses after an abort or a core reset.
module tb_regbus_memtag;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg divider_rst_n = 1'b0;

  always #10 clk = ~clk;

  // CLOCK DIVIDER
  wire dclk;
  wire ce;

  me_clock_div2 u_div (.clk(clk), .rst_n(divider_rst_n), .dclk(dclk), .dce(ce));

  // DUT
  reg         req_valid = 1'b0;
  reg  [48:0] req = 49'd0;
  wire        rsp_valid;
  wire [33:0] rsp;
  wire        settings_valid;
  wire [95:0] settings;
  reg         sdram_in_reset = 1'b0;
  wire        mem_req_valid;
  wire [60:0] mem_req;
  reg         mem_req_ready = 1'b0;
  reg         mem_rsp_valid = 1'b0;
  reg  [35:0] mem_rsp = 36'd0;

  me_regbus dut (
    .clk_core           (dclk),
    .regbus_ce          (ce),
    .rst_core_n         (rst_n),
    .reg_req_valid      (req_valid),
    .reg_req            (req),
    .reg_rsp_valid      (rsp_valid),
    .reg_rsp            (rsp),
    .reg_rsp_ready      (1'b1),
    .settings_valid     (settings_valid),
    .settings           (settings),
    .settings_ready     (settings_valid),
    .video_in_reset     (1'b0),
    .sdram_in_reset     (sdram_in_reset),
    .active_samples     (),
    .active_lines       (),
    .generation         (),
    .estimate_enable    (),
    .force_single       (),
    .ring_freeze        (),
    .penalties          (),
    .coef_wr_en         (),
    .coef_wr_addr       (),
    .coef_wr_data       (),
    .coef_commit        (),
    .coef_commit_pending(1'b0),
    .core_status        (32'd0),
    .field_count        (32'd0),
    .raster_errors      (32'd0),
    .block_cycles       (32'd0),
    .field_margin       (24'd0),
    .trace_access       (),
    .trace_write        (),
    .trace_register     (),
    .trace_wdata        (),
    .trace_rdata        (32'd0),
    .mem_req_valid      (mem_req_valid),
    .mem_req            (mem_req),
    .mem_req_ready      (mem_req_ready),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp            (mem_rsp)
  );

  // CHECKING
  integer errors = 0;
  integer checks = 0;

  task check;
    input [8*56-1:0] name;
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
  integer    responses = 0;
  reg [33:0] last_rsp;

  always @(posedge clk)
    if (rsp_valid) begin
      responses = responses + 1;
      last_rsp  = rsp;
    end

  // FIELD MEMORY MODEL
  // Requests are taken at once and answered only when the test says so, with
  // any tag and data, so a response can be made as late as wanted.
  integer    requests = 0;
  reg [60:0] taken;

  always @(posedge clk) begin
    mem_req_ready <= 1'b0;
    if (mem_req_valid && !mem_req_ready) begin
      mem_req_ready <= 1'b1;
      taken          = mem_req;
      requests       = requests + 1;
    end
  end

  task respond;
    input [3:0]  tag;
    input [31:0] data;
    begin
      @(negedge clk);
      mem_rsp       = {tag, data};
      mem_rsp_valid = 1'b1;
      @(negedge clk);
      mem_rsp_valid = 1'b0;
    end
  endtask

  // REGISTER ACCESS
  task send;
    input         write;
    input [15:0]  address;
    input [31:0]  data;
    begin
      @(negedge clk);
      req       = {write, address, data};
      req_valid = 1'b1;
      @(negedge clk);
      req_valid = 1'b0;
    end
  endtask

  task wait_response;
    input integer count;
    integer cycles;
    begin
      cycles = 0;
      while (responses == count && cycles < 400) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      if (cycles >= 400)
        last_rsp = 34'bx;
    end
  endtask

  task wait_request;
    input integer count;
    integer cycles;
    begin
      cycles = 0;
      while (requests == count && cycles < 400) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
    end
  endtask

  integer    count;
  integer    before;
  integer    wraps;
  reg [3:0]  stale_tag;
  reg [3:0]  new_tag;

  initial begin
    repeat (6) @(negedge clk);
    divider_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // PLAIN READ
    send(1'b1, 16'h2000, 32'h000123);
    wait_response(responses);
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    check("plain read: request is a MEM_DATA read of MEM_ADDR", taken[60] == 1'b0 && taken[55] == 1'b0 && taken[54:32] == 23'h000123);
    repeat (20) @(negedge clk);
    check("plain read: no response before the field memory", responses == count);
    respond(taken[59:56], 32'h13579BDF);
    wait_response(count);
    check("plain read: status 0 and the word", last_rsp === {2'd0, 32'h13579BDF});

    // LATE RESPONSE AFTER AN SDRAM RESET
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    stale_tag = taken[59:56];
    repeat (10) @(negedge clk);
    sdram_in_reset = 1'b1;
    wait_response(count);
    check("SDRAM reset: the access in flight ends with status 3", last_rsp[33:32] === 2'd3 && last_rsp[31:0] === 32'd0);
    repeat (10) @(negedge clk);
    sdram_in_reset = 1'b0;
    repeat (10) @(negedge clk);

    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    new_tag = taken[59:56];
    check("SDRAM reset: the next request carries another tag", new_tag != stale_tag);
    respond(stale_tag, 32'hDEAD0001);
    repeat (30) @(negedge clk);
    check("SDRAM reset: a stale response is not taken as the answer", responses == count);
    respond(new_tag, 32'h2468ACE0);
    wait_response(count);
    check("SDRAM reset: the next read returns its own word", last_rsp === {2'd0, 32'h2468ACE0});

    // STALE RESPONSE WHILE IDLE
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    stale_tag = taken[59:56];
    sdram_in_reset = 1'b1;
    wait_response(count);
    check("idle: status 3 on the reset", last_rsp[33:32] === 2'd3);
    repeat (4) @(negedge clk);
    sdram_in_reset = 1'b0;
    repeat (4) @(negedge clk);
    respond(stale_tag, 32'hDEAD0002);
    repeat (10) @(negedge clk);
    count = responses;
    before = requests;
    send(1'b0, 16'h2008, 32'd0);
    wait_request(before);
    new_tag = taken[59:56];
    check("idle: RING_STATUS read goes to the field memory", taken[60] == 1'b1);
    repeat (30) @(negedge clk);
    check("idle: a response dropped while idle does not answer the next read", responses == count);
    respond(new_tag, 32'h00000304);
    wait_response(count);
    check("idle: RING_STATUS returns its own counters", last_rsp === {2'd0, 32'h00000304});

    // LATE RESPONSE AFTER A CORE RESET
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    stale_tag = taken[59:56];
    repeat (6) @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    new_tag = taken[59:56];
    check("core reset: the first request after it carries tag 0", new_tag === 4'd0);
    check("core reset: the next request carries another tag", new_tag != stale_tag);
    respond(stale_tag, 32'hDEAD0003);
    repeat (30) @(negedge clk);
    check("core reset: a stale response is not taken as the answer", responses == count);
    respond(new_tag, 32'h0BADF00D);
    wait_response(count);
    check("core reset: the next read returns its own word", last_rsp === {2'd0, 32'h0BADF00D});

    // STALE RESPONSE RIGHT BEFORE THE OWN ONE
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    new_tag = taken[59:56];
    respond(new_tag - 4'd1, 32'hDEAD0004);
    respond(new_tag, 32'h55AA33CC);
    wait_response(count);
    check("back to back: the own response wins", last_rsp === {2'd0, 32'h55AA33CC});

    // CORE RESET AFTER THE TAG WRAPS
    wraps = 0;
    while (taken[59:56] != 4'd15 && wraps < 20) begin
      count = responses;
      before = requests;
      send(1'b0, 16'h2004, 32'd0);
      wait_request(before);
      respond(taken[59:56], 32'h00000100 + wraps);
      wait_response(count);
      wraps = wraps + 1;
    end
    check("tag wrap: tag 15 reached", taken[59:56] === 4'd15);
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    stale_tag = taken[59:56];
    check("tag wrap: the request after tag 15 does not carry tag 0", stale_tag !== 4'd0);
    repeat (6) @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    new_tag = taken[59:56];
    check("tag wrap: the request after the reset has another tag", new_tag != stale_tag);
    respond(stale_tag, 32'hDEAD0005);
    repeat (30) @(negedge clk);
    check("tag wrap: a stale response is not taken as the answer", responses == count);
    respond(new_tag, 32'h600DCAFE);
    wait_response(count);
    check("tag wrap: the next read returns its own word", last_rsp === {2'd0, 32'h600DCAFE});

    repeat (10) @(negedge clk);
    if (errors == 0)
      $display("PASS tb_regbus_memtag (%0d checks)", checks);
    else
      $display("FAIL tb_regbus_memtag (%0d of %0d checks)", errors, checks);
    $finish;
  end

endmodule
