`timescale 1ns / 1ps
// Register bus testbench for tagged field memory access: late responses after an abort or core resets.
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
    .clk_core           (clk),
    .clk_regbus         (dclk),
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
    .usb_in_reset       (1'b0),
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
    input [8*72-1:0] name;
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

  // A drain request is a RING_STATUS write with tag 0
  function is_drain;
    input [60:0] word;
    is_drain = word[60] && word[55] && word[59:56] == 4'd0;
  endfunction

  // Sends an access and answers the drain that may come first
  task issue;
    input         write;
    input [15:0]  address;
    input [31:0]  data;
    integer       before_issue;
    begin
      before_issue = requests;
      send(write, address, data);
      wait_request(before_issue);
      if (is_drain(taken)) begin
        before_issue = requests;
        respond(4'd0, 32'd0);
        wait_request(before_issue);
      end
    end
  endtask

  task core_reset;
    begin
      repeat (6) @(negedge clk);
      rst_n = 1'b0;
      repeat (6) @(negedge clk);
      rst_n = 1'b1;
      repeat (6) @(negedge clk);
    end
  endtask

  integer    count;
  integer    before;
  integer    wraps;
  reg [3:0]  stale_tag;
  reg [3:0]  new_tag;
  reg [60:0] first;

  initial begin
    repeat (6) @(negedge clk);
    divider_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // DRAIN BEFORE THE FIRST ACCESS
    send(1'b1, 16'h2000, 32'h000123);
    wait_response(responses);
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    first = taken;
    check("drain: the first request after the reset is a drain", is_drain(first));
    repeat (20) @(negedge clk);
    check("drain: nothing else goes out before the drain is answered", requests == before + 1);
    check("drain: no response before the drain is answered", responses == count);
    before = requests;
    respond(4'd0, 32'd0);
    wait_request(before);
    check("drain: then the access, a MEM_DATA read of MEM_ADDR", taken[60] == 1'b0 && taken[55] == 1'b0 &&
          taken[54:32] == 23'h000123);
    check("drain: the access carries tag 1", taken[59:56] === 4'd1);
    repeat (20) @(negedge clk);
    check("plain read: no response before the field memory", responses == count);
    respond(taken[59:56], 32'h13579BDF);
    wait_response(count);
    check("plain read: status 0 and the word", last_rsp === {2'd0, 32'h13579BDF});

    // NO DRAIN ONCE DRAINED
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    check("drained: the next access goes out without a drain", !taken[60] && taken[59:56] === 4'd2);
    respond(taken[59:56], 32'h11112222);
    wait_response(count);
    check("drained: status 0 and the word", last_rsp === {2'd0, 32'h11112222});

    // LATE RESPONSE AFTER AN SDRAM RESET
    count = responses;
    issue(1'b0, 16'h2004, 32'd0);
    stale_tag = taken[59:56];
    repeat (10) @(negedge clk);
    sdram_in_reset = 1'b1;
    wait_response(count);
    check("SDRAM reset: the access in flight ends with status 3", last_rsp[33:32] === 2'd3 && last_rsp[31:0] === 32'd0);
    repeat (10) @(negedge clk);
    sdram_in_reset = 1'b0;
    repeat (10) @(negedge clk);

    count = responses;
    issue(1'b0, 16'h2004, 32'd0);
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
    issue(1'b0, 16'h2004, 32'd0);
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
    issue(1'b0, 16'h2008, 32'd0);
    new_tag = taken[59:56];
    check("idle: RING_STATUS read goes to the field memory", taken[60] == 1'b1 && taken[55] == 1'b0);
    repeat (30) @(negedge clk);
    check("idle: a response dropped while idle does not answer the next read", responses == count);
    respond(new_tag, 32'h00000304);
    wait_response(count);
    check("idle: RING_STATUS returns its own counters", last_rsp === {2'd0, 32'h00000304});

    // LATE RESPONSE AFTER A CORE RESET
    count = responses;
    issue(1'b0, 16'h2004, 32'd0);
    stale_tag = taken[59:56];
    core_reset;
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    check("core reset: the first request after it is a drain", is_drain(taken));
    respond(stale_tag, 32'hDEAD0003);
    repeat (30) @(negedge clk);
    check("core reset: a stale response is not taken as the answer", responses == count);
    if (is_drain(taken)) begin
      before = requests;
      respond(4'd0, 32'd0);
      wait_request(before);
    end
    new_tag = taken[59:56];
    respond(new_tag, 32'h0BADF00D);
    wait_response(count);
    check("core reset: the next read returns its own word", last_rsp === {2'd0, 32'h0BADF00D});

    // TWO CORE RESETS, THE FIRST ACCESS CUT BY THE SECOND
    // The first access after a core reset is cut by a second one and its
    // response arrives while the first access after the second waits.
    core_reset;
    count = responses;
    issue(1'b0, 16'h2004, 32'd0);
    stale_tag = taken[59:56];
    core_reset;
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    check("two core resets: the first request after the second is a drain", is_drain(taken));
    respond(stale_tag, 32'hDEAD0006);
    repeat (30) @(negedge clk);
    check("two core resets: the stale response is not taken as the answer", responses == count);
    if (is_drain(taken)) begin
      before = requests;
      respond(4'd0, 32'd0);
      wait_request(before);
    end
    new_tag = taken[59:56];
    respond(new_tag, 32'h7E57DA7A);
    wait_response(count);
    check("two core resets: the read returns its own word", last_rsp === {2'd0, 32'h7E57DA7A});

    // DRAIN CUT BY AN SDRAM RESET
    core_reset;
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    check("drain and SDRAM reset: a drain goes first", is_drain(taken));
    sdram_in_reset = 1'b1;
    wait_response(count);
    check("drain and SDRAM reset: the access ends with status 3", last_rsp === {2'd3, 32'd0});
    repeat (10) @(negedge clk);
    sdram_in_reset = 1'b0;
    repeat (10) @(negedge clk);
    count = responses;
    before = requests;
    send(1'b0, 16'h2004, 32'd0);
    wait_request(before);
    check("drain and SDRAM reset: the next access drains again", is_drain(taken));
    respond(4'd0, 32'd0);
    wait_request(before + 1);
    respond(taken[59:56], 32'h0C0FFEE0);
    wait_response(count);
    check("drain and SDRAM reset: the next read returns its own word", last_rsp === {2'd0, 32'h0C0FFEE0});

    // STALE RESPONSE RIGHT BEFORE THE OWN ONE
    count = responses;
    issue(1'b0, 16'h2004, 32'd0);
    new_tag = taken[59:56];
    respond(new_tag - 4'd1, 32'hDEAD0004);
    respond(new_tag, 32'h55AA33CC);
    wait_response(count);
    check("back to back: the own response wins", last_rsp === {2'd0, 32'h55AA33CC});

    // TAG WRAP
    wraps = 0;
    while (taken[59:56] != 4'd15 && wraps < 20) begin
      count = responses;
      issue(1'b0, 16'h2004, 32'd0);
      respond(taken[59:56], 32'h00000100 + wraps);
      wait_response(count);
      wraps = wraps + 1;
    end
    check("tag wrap: tag 15 reached", taken[59:56] === 4'd15);
    count = responses;
    issue(1'b0, 16'h2004, 32'd0);
    check("tag wrap: the request after tag 15 carries tag 1", taken[59:56] === 4'd1);
    respond(taken[59:56], 32'h600DCAFE);
    wait_response(count);
    check("tag wrap: the read returns its own word", last_rsp === {2'd0, 32'h600DCAFE});

    repeat (10) @(negedge clk);
    if (errors == 0)
      $display("PASS tb_regbus_memtag (%0d checks)", checks);
    else
      $display("FAIL tb_regbus_memtag (%0d of %0d checks)", errors, checks);
    $finish;
  end

endmodule
