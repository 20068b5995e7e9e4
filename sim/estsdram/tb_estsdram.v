`timescale 1ns / 1ps
// me_estimator with its domain resets driven by the bench: host memory access across SDRAM, core and USB resets.
module tb_estsdram;

  // SDRAM power-up wait in clk_sdram cycles. The host port waits for it, so
  // it is also the stall of the first memory accesses.
  parameter INIT = 4000;

  // CLOCKS
  // The video clock stays stopped and the video domain in reset, so only the
  // host port, the refresh and the vector ring use the SDRAM.
  reg clk_usb = 1'b0;
  reg clk_core = 1'b0;
  reg clk_sdram = 1'b0;

  always #8.333 clk_usb = ~clk_usb;
  always #10 clk_core = ~clk_core;
  always #3.75 clk_sdram = ~clk_sdram;

  // RESETS
  // Each reset is asserted and released just after an edge of its own clock,
  // held at least 67 cycles as by the clock and reset unit. The power-on
  // reset is released eight clk_core cycles before the first of them.
  reg rst_por_n = 1'b1;
  reg rst_core_n = 1'b1;
  reg rst_sdram_n = 1'b1;
  reg rst_usb_n = 1'b1;

  initial begin
    #1;
    rst_por_n = 1'b0;
    rst_core_n = 1'b0;
    rst_sdram_n = 1'b0;
    rst_usb_n = 1'b0;
  end

  integer sdram_cycle = 0;

  always @(posedge clk_sdram)
    sdram_cycle <= sdram_cycle + 1;

  // DUT
  wire        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0]  sd_ba;
  wire [11:0] sd_a;
  wire [3:0]  sd_dqm;
  wire [31:0] sd_dq_out;
  wire        sd_dq_oe;
  wire [31:0] sd_dq_in;
  wire [7:0]  usb_d_out_core;
  wire        usb_d_oe_core;
  wire        usb_rd_n_core;
  wire        usb_wr_n_core;
  wire        usb_oe_n_core;

  // FT232H pins, outputs through I/O-cell registers as in me_top
  reg  [7:0]  usb_d_out = 8'd0;
  reg         usb_d_oe = 1'b0;
  reg         usb_rd_n = 1'b1;
  reg         usb_wr_n = 1'b1;
  reg         usb_oe_n = 1'b1;

  always @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      usb_d_oe <= 1'b0;
      usb_rd_n <= 1'b1;
      usb_wr_n <= 1'b1;
      usb_oe_n <= 1'b1;
    end else begin
      usb_d_out <= usb_d_out_core;
      usb_d_oe  <= usb_d_oe_core;
      usb_rd_n  <= usb_rd_n_core;
      usb_wr_n  <= usb_wr_n_core;
      usb_oe_n  <= usb_oe_n_core;
    end
  wire        usb_siwu_n;
  wire [2:0]  soft_reset;
  wire [7:0]  led;

  // FT232H pins, inputs through I/O-cell registers
  reg        rxf_pin = 1'b1;
  reg        txe_pin = 1'b1;
  wire [7:0] d_pin;
  reg  [7:0] usb_d_in = 8'd0;
  reg        usb_rxf_n = 1'b1;
  reg        usb_txe_n = 1'b1;

  always @(posedge clk_usb) begin
    usb_d_in  <= d_pin;
    usb_rxf_n <= rxf_pin;
    usb_txe_n <= txe_pin;
  end

  me_estimator dut (
    .rst_por_n          (rst_por_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_sdram          (clk_sdram),
    .rst_sdram_n        (rst_sdram_n),
    .clk_video          (1'b0),
    .rst_video_n        (1'b0),
    .clk_usb            (clk_usb),
    .rst_usb_n          (rst_usb_n),
    .vid_y              (10'd0),
    .vid_c              (10'd0),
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
    .usb_d_in           (usb_d_in),
    .usb_d_out          (usb_d_out_core),
    .usb_d_oe           (usb_d_oe_core),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_rd_n           (usb_rd_n_core),
    .usb_wr_n           (usb_wr_n_core),
    .usb_oe_n           (usb_oe_n_core),
    .usb_siwu_n         (usb_siwu_n),
    .pll_locked         (1'b1),
    .video_clock_present(1'b0),
    .usb_pll_locked     (1'b1),
    .soft_reset         (soft_reset),
    .usb_loss_seen      (1'b0),
    .usb_loss_clear     (),
    .phase_write        (),
    .phase_target_write (),
    .phase_stepping     (1'b0),
    .phase_applied      (8'd0),
    .phase_target       (8'd0),
    .led                (led)
  );

  defparam dut.u_fieldmem.INIT_CYCLES = INIT;

  sdram_model #(.READ_LATENCY(5), .INIT_MIN(INIT / 2)) sdram (
    .clk(clk_sdram), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq_out(sd_dq_out), .dq_oe(sd_dq_oe), .dq_in(sd_dq_in)
  );

  // Word address to the model's index (rows below 2,048 only)
  function [21:0] model_index;
    input [22:0] address;
    model_index = {address[22:21], address[19:0]};
  endfunction

  // CHECKING
  integer errors = 0;
  integer checks = 0;

  task check;
    input [8*80-1:0] name;
    input            ok;
    begin
      checks = checks + 1;
      if (!ok) begin
        errors = errors + 1;
        if (errors <= 40)
          $display("%t FAIL %0s", $time, name);
      end
    end
  endtask

  // FT232H MODEL
  // Host to device: a byte is taken on a rising edge with RD# and RXF# low,
  // and D shows the next byte while OE# is low. Device to host: a byte is
  // written on a rising edge with WR# and TXE# low.
  reg [7:0] host_bytes [0:65535];
  integer   host_in = 0;
  integer   host_out = 0;
  reg [7:0] device_bytes [0:65535];
  integer   device_in = 0;
  integer   device_out = 0;
  integer   consumed;

  assign d_pin = !usb_oe_n ? host_bytes[host_out % 65536] : (usb_d_oe ? usb_d_out : 8'hzz);

  always @(posedge clk_usb) begin
    consumed = !usb_rd_n && !rxf_pin;
    if (consumed)
      host_out <= host_out + 1;
    if (!usb_wr_n && !txe_pin) begin
      device_bytes[device_in % 65536] = usb_d_out;
      device_in = device_in + 1;
    end
    rxf_pin <= (host_out + consumed >= host_in);
    txe_pin <= 1'b0;
  end

  task send_request;
    input [7:0]  opcode;
    input [7:0]  tag;
    input [15:0] address;
    input [31:0] data;
    begin
      host_bytes[(host_in + 0) % 65536] = opcode;
      host_bytes[(host_in + 1) % 65536] = tag;
      host_bytes[(host_in + 2) % 65536] = address[7:0];
      host_bytes[(host_in + 3) % 65536] = address[15:8];
      host_bytes[(host_in + 4) % 65536] = data[7:0];
      host_bytes[(host_in + 5) % 65536] = data[15:8];
      host_bytes[(host_in + 6) % 65536] = data[23:16];
      host_bytes[(host_in + 7) % 65536] = data[31:24];
      host_in = host_in + 8;
    end
  endtask

  // RESPONSE PARSER
  // Only register responses are expected, the vector stream stays off.
  reg [7:0]  rsp_tag [0:1023];
  reg [1:0]  rsp_status [0:1023];
  reg [31:0] rsp_data [0:1023];
  integer    rsp_in = 0;
  integer    rsp_out = 0;

  task next_byte;
    output [7:0] value;
    begin
      while (device_out >= device_in)
        @(posedge clk_usb);
      value = device_bytes[device_out % 65536];
      device_out = device_out + 1;
    end
  endtask

  reg [7:0] kind, b0, b1, b2, b3;

  initial
    forever begin
      next_byte(kind);
      if (kind != 8'hD1)
        check("only register responses from the device", 1'b0);
      next_byte(b0);
      rsp_tag[rsp_in % 1024] = b0;
      next_byte(b1);
      rsp_status[rsp_in % 1024] = b1[1:0];
      next_byte(b2);
      next_byte(b0); next_byte(b1); next_byte(b2); next_byte(b3);
      rsp_data[rsp_in % 1024] = {b3, b2, b1, b0};
      rsp_in = rsp_in + 1;
    end

  // TRANSACTIONS
  reg [7:0] next_tag = 8'd1;

  task take_response;
    input  [7:0]  tag;
    output [1:0]  status;
    output [31:0] data;
    integer cycles;
    begin
      cycles = 0;
      while (rsp_out >= rsp_in && cycles < 20000) begin
        @(posedge clk_usb);
        cycles = cycles + 1;
      end
      if (rsp_out >= rsp_in) begin
        check("a response arrives", 1'b0);
        status = 2'bxx;
        data   = 32'hxxxxxxxx;
      end else begin
        check("responses in request order", rsp_tag[rsp_out % 1024] === tag);
        status  = rsp_status[rsp_out % 1024];
        data    = rsp_data[rsp_out % 1024];
        rsp_out = rsp_out + 1;
      end
    end
  endtask

  reg [1:0]  status;
  reg [31:0] value;

  task transact;
    input         write;
    input  [15:0] address;
    input  [31:0] data;
    begin
      send_request(write ? 8'h57 : 8'h52, next_tag, address, data);
      take_response(next_tag, status, value);
      next_tag = next_tag + 8'd1;
    end
  endtask

  // RESET CONTROL
  task pulse_sdram_reset;
    input integer length;
    begin
      @(posedge clk_sdram);
      #0.5 rst_sdram_n = 1'b0;
      repeat (length) @(posedge clk_sdram);
      #0.5 rst_sdram_n = 1'b1;
    end
  endtask

  task pulse_core_reset;
    begin
      @(posedge clk_core);
      #0.5 rst_core_n = 1'b0;
      repeat (67) @(posedge clk_core);
      #0.5 rst_core_n = 1'b1;
    end
  endtask

  // The USB domain sees the other domains' reset state two edges late
  task wait_usb_sees;
    begin
      repeat (4) @(posedge clk_usb);
      while (dut.core_in_reset_usb || dut.sdram_in_reset_usb)
        @(posedge clk_usb);
    end
  endtask

  // FIELD MEMORY PROBES
  // Times of the host port's requests and responses at the field memory
  integer mem_requests = 0;
  integer mem_responses = 0;
  integer request_cycle = 0;
  integer response_cycle = 0;
  realtime last_response_at = 0.0;

  always @(posedge clk_sdram) begin
    if (dut.mem_req_sdram_valid) begin
      mem_requests   = mem_requests + 1;
      request_cycle  = sdram_cycle;
    end
    if (dut.mem_rsp_sdram_valid && dut.mem_rsp_sdram_ready) begin
      mem_responses    = mem_responses + 1;
      response_cycle   = sdram_cycle;
      last_response_at = $realtime;
    end
  end

  // SCENARIOS
  reg [8*32-1:0] test;
  reg [22:0]     word_x;
  reg [22:0]     word_y;
  realtime       requested_at;
  integer        gap;

  task start_up;
    begin
      sdram.mem[model_index(word_x)] = 32'h5A5A0001;
      sdram.mem[model_index(word_y)] = 32'hA5A50002;
      repeat (4) @(posedge clk_sdram);
      rst_por_n = 1'b1;
      repeat (8) @(posedge clk_core);
      @(posedge clk_sdram);
      #0.5 rst_sdram_n = 1'b1;
      @(posedge clk_core);
      #0.5 rst_core_n = 1'b1;
      @(posedge clk_usb);
      #0.5 rst_usb_n = 1'b1;
      wait_usb_sees;
    end
  endtask

  // Sends a MEM_DATA read of word_x and waits until the field memory holds it
  task stalled_read;
    begin
      transact(1'b1, 16'h2000, {9'd0, word_x});
      check("MEM_ADDR written", status == 2'd0);
      send_request(8'h52, next_tag, 16'h2004, 32'd0);
      wait (dut.u_fieldmem.host_req === 1'b1);
      repeat (10) @(posedge clk_sdram);
      check("the read waits for the SDRAM", dut.u_fieldmem.host_req === 1'b1);
    end
  endtask

  // Queues MEM_ADDR = word_y and a MEM_DATA read, then takes both answers
  task read_other;
    input [8*24-1:0] name;
    begin
      check({name, ": the stalled read is still unanswered at the field memory"}, dut.u_fieldmem.host_busy === 1'b1);
      send_request(8'h57, next_tag, 16'h2000, {9'd0, word_y});
      send_request(8'h52, next_tag + 8'd1, 16'h2004, 32'd0);
    end
  endtask

  task take_other;
    input [8*24-1:0] name;
    begin
      take_response(next_tag, status, value);
      check({name, ": MEM_ADDR write answered with status 0"}, status == 2'd0 && value == 32'd0);
      if (status != 2'd0 || value != 32'd0)
        $display("    MEM_ADDR write: status %0d data %h", status, value);
      take_response(next_tag + 8'd1, status, value);
      check({name, ": the read of another word returns that word"}, status == 2'd0 && value == 32'hA5A50002);
      if (status != 2'd0 || value != 32'hA5A50002)
        $display("    read of word %h: status %0d data %h", word_y, status, value);
      next_tag = next_tag + 8'd2;
    end
  endtask

  // SWEEP
  integer offset;
  integer arrival;
  integer sweeps = 0;
  integer covered_before = 0;
  integer covered_with = 0;
  integer covered_status [0:3];

  initial begin
    covered_status[0] = 0;
    covered_status[1] = 0;
    covered_status[2] = 0;
    covered_status[3] = 0;
  end
  reg [31:0] before_word;
  reg [31:0] new_word;
  reg [22:0] word_a;
  reg [1:0]  write_status;
  integer    errors_before = 0;

  // One MEM_DATA write with an SDRAM reset delay cycles after it is sent
  // (mode 0) or after the field memory took it (mode 1). A write answered
  // with status 0 must be in the SDRAM, one answered with 3 may be, one
  // answered with 1 must not be, and the words next to it never change.
  // Then MEM_ADDR and a read-back must agree with the SDRAM.
  task sweep_write;
    input integer mode;
    input integer delay;
    integer settled;
    begin
      sweeps = sweeps + 1;
      word_a = 23'h000300 + sweeps;
      before_word = 32'hB0000000 + sweeps;
      new_word = 32'hC0000000 + sweeps;
      sdram.mem[model_index(word_a)] = before_word;
      transact(1'b1, 16'h2000, {9'd0, word_a});
      check("sweep: MEM_ADDR written", status == 2'd0);

      arrival = mem_requests;
      @(posedge clk_sdram);
      send_request(8'h57, next_tag, 16'h2004, new_word);
      if (mode == 1) begin
        @(posedge clk_sdram);
        #0.1;
        while (mem_requests == arrival) begin
          @(posedge clk_sdram);
          #0.1;
        end
        #0.4;
      end else
        #0.5;
      repeat (delay) @(posedge clk_sdram);
      if (delay > 0)
        #0.5;
      rst_sdram_n = 1'b0;
      settled = sdram_cycle;
      if (mem_requests > arrival && request_cycle == settled - 1)
        covered_before = covered_before + 1;
      if (mem_requests > arrival && mem_responses > 0 && response_cycle >= settled - 2)
        covered_with = covered_with + 1;
      repeat (67) @(posedge clk_sdram);
      #0.5 rst_sdram_n = 1'b1;

      take_response(next_tag, status, value);
      next_tag = next_tag + 8'd1;
      write_status = status;
      covered_status[status] = covered_status[status] + 1;
      check("sweep: the write answered with status 0, 1 or 3", status != 2'd2);
      wait (dut.u_fieldmem.sdram_ready === 1'b1);
      wait_usb_sees;
      if (status == 2'd0)
        check("sweep: a write answered with status 0 is in the SDRAM", sdram.mem[model_index(word_a)] === new_word);
      else if (status == 2'd1)
        check("sweep: a write answered with status 1 left the SDRAM alone",
              sdram.mem[model_index(word_a)] === before_word);
      else
        check("sweep: a write answered with status 3 wrote its word or nothing",
              sdram.mem[model_index(word_a)] === before_word || sdram.mem[model_index(word_a)] === new_word);
      check("sweep: the words next to it are untouched", sdram.mem[model_index(word_a - 23'd1)] !== new_word &&
            sdram.mem[model_index(word_a + 23'd1)] !== new_word);

      // MEM_ADDR, then a read-back of the word, queued together
      send_request(8'h52, next_tag, 16'h2000, 32'd0);
      send_request(8'h57, next_tag + 8'd1, 16'h2000, {9'd0, word_a});
      send_request(8'h52, next_tag + 8'd2, 16'h2004, 32'd0);
      take_response(next_tag, status, value);
      check("sweep: MEM_ADDR advanced only on status 0",
            status == 2'd0 && value == {9'd0, word_a + (write_status == 2'd0 ? 23'd1 : 23'd0)});
      take_response(next_tag + 8'd1, status, value);
      take_response(next_tag + 8'd2, status, value);
      check("sweep: the read-back after the reset returns the SDRAM's word",
            status == 2'd0 && value === sdram.mem[model_index(word_a)]);
      next_tag = next_tag + 8'd3;
      $display("sweep: reset %0d cycles after the write was %0s, status %0d", delay, mode ? "taken" : "sent",
               write_status);
      if (errors != errors_before)
        $display("    reset %0d cycles after the write was %0s: status %0d", delay, mode ? "taken" : "sent",
                 write_status);
      errors_before = errors;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "two_core_resets";
    word_x = 23'h000105;
    word_y = 23'h00020A;

    if (test == "two_core_resets") begin
      // The first read after a core reset is cut by a second core reset
      // while the field memory still holds it. The read after the second
      // reset must not take its late response.
      start_up;
      pulse_core_reset;
      wait_usb_sees;
      stalled_read;
      pulse_core_reset;
      take_response(next_tag, status, value);
      check("two core resets: the cut read is answered with status 3", status == 2'd3 && value == 32'd0);
      next_tag = next_tag + 8'd1;
      wait_usb_sees;
      read_other("two core resets");
      requested_at = $realtime;
      take_other("two core resets");
      check("two core resets: the cut read's response came after the next read was sent",
            last_response_at > requested_at);
    end

    else if (test == "usb_reset") begin
      // A USB reset while the read waits. The next session's MEM_ADDR write
      // and read are queued during the reset, so they are taken in the first
      // cycles after it.
      start_up;
      stalled_read;
      next_tag = next_tag + 8'd1;
      @(posedge clk_usb);
      #0.5 rst_usb_n = 1'b0;
      read_other("USB reset");
      repeat (70) @(posedge clk_usb);
      #0.5 rst_usb_n = 1'b1;
      requested_at = $realtime;
      take_other("USB reset");
      check("USB reset: the stalled read's response came after the reset", last_response_at > requested_at);
    end

    else if (test == "two_usb_resets") begin
      // Two USB resets while the read waits. The session between them
      // queues a request, so its fence waits in the register bus behind
      // the read. The third session's MEM_ADDR write and read are queued
      // gap clk_usb cycles after the SDRAM comes out of initialization.
      if (!$value$plusargs("gap=%d", gap))
        gap = 0;
      start_up;
      stalled_read;
      next_tag = next_tag + 8'd1;
      @(posedge clk_usb);
      #0.5 rst_usb_n = 1'b0;
      send_request(8'h52, next_tag, 16'h2000, 32'd0);
      next_tag = next_tag + 8'd1;
      repeat (70) @(posedge clk_usb);
      #0.5 rst_usb_n = 1'b1;
      wait (dut.u_regbus.request_pending === 1'b1);
      repeat (4) @(posedge clk_usb);
      #0.5 rst_usb_n = 1'b0;
      repeat (70) @(posedge clk_usb);
      #0.5 rst_usb_n = 1'b1;
      rsp_out = rsp_in;
      wait (dut.u_fieldmem.sdram_ready === 1'b1);
      repeat (gap) @(posedge clk_usb);
      read_other("two USB resets");
      take_other("two USB resets");
    end

    else if (test == "sdram_reset") begin
      // An SDRAM reset while the read waits, then a read of another word in
      // the first cycles the host bridge lets a memory access through.
      start_up;
      stalled_read;
      pulse_sdram_reset(67);
      take_response(next_tag, status, value);
      check("SDRAM reset: the cut read is answered with status 3", status == 2'd3 && value == 32'd0);
      next_tag = next_tag + 8'd1;
      wait_usb_sees;
      send_request(8'h57, next_tag, 16'h2000, {9'd0, word_y});
      send_request(8'h52, next_tag + 8'd1, 16'h2004, 32'd0);
      take_other("SDRAM reset");
    end

    else if (test == "sweep") begin
      // The SDRAM reset falls in every clk_sdram cycle from the moment a
      // MEM_DATA write is sent until after its response has left the field
      // memory: first counted from the send, then from the edge at which the
      // field memory took the request.
      start_up;
      for (offset = 0; offset < 256; offset = offset + 1)
        sdram.mem[model_index(23'h000300 + offset)] = 32'hD0000000 + offset;
      wait (dut.u_fieldmem.sdram_ready === 1'b1);
      // Up to about 44 cycles after the send the host bridge still holds
      // the write, so that stretch is sampled sparsely.
      for (offset = 0; offset < 40; offset = offset + 10)
        sweep_write(0, offset);
      for (offset = 40; offset <= 60; offset = offset + 2)
        sweep_write(0, offset);
      for (offset = 0; offset <= 24; offset = offset + 1)
        sweep_write(1, offset);
      $display("sweep: %0d resets, the write taken at the last edge before the reset %0d times, its response accepted within two edges of the reset %0d times, answers with status 0/1/3: %0d/%0d/%0d",
               sweeps, covered_before, covered_with, covered_status[0], covered_status[1], covered_status[3]);
      check("sweep: a write taken by the field memory at the last edge before a reset", covered_before > 0);
      check("sweep: a reset met a write's response on its way out", covered_with > 0);
      check("sweep: writes answered with status 0, 1 and 3",
            covered_status[0] > 0 && covered_status[1] > 0 && covered_status[3] > 0);
    end

    else begin
      $display("FAIL tb_estsdram: unknown test %0s", test);
      $finish;
    end

    repeat (50) @(posedge clk_usb);
    check("no response left over", rsp_out == rsp_in);
    check("no SDRAM protocol error", sdram.errors == 0);
    if (errors == 0)
      $display("PASS %0s (%0d checks)", test, checks);
    else
      $display("FAIL %0s (%0d of %0d checks)", test, errors, checks);
    $finish;
  end

  // a hung bench fails
  initial begin
    #20000000;
    $display("FAIL %0s: time-out", test);
    $finish;
  end

endmodule
