`timescale 1ns / 1ps
// Host bridge testbench: FT232H pin model, register path through the handshakes, packets, dumps, resets.
module tb_host;

  // CLOCKS
  reg clk_usb = 1'b0;
  reg clk_core = 1'b0;
  reg clk_sdram = 1'b0;

  always #8.33 clk_usb = ~clk_usb;
  always #10 clk_core = ~clk_core;
  always #3.75 clk_sdram = ~clk_sdram;

  // RESETS
  reg  rst_usb_n = 1'b0;
  reg  core_reset = 1'b1;
  reg  sdram_reset = 1'b1;
  wire [2:0] soft_reset;
  wire rst_core_n;
  wire rst_sdram_n;
  wire core_in_reset;
  wire sdram_in_reset;
  wire sdram_in_reset_core;
  wire usb_in_reset_core;

  me_reset_sync u_core_rst (.clk(clk_core), .arst_n(!(core_reset || soft_reset[0])), .rst_n(rst_core_n));
  me_reset_sync u_sdram_rst (.clk(clk_sdram), .arst_n(!(sdram_reset || soft_reset[1])), .rst_n(rst_sdram_n));
  me_sync #(.RESET(1)) u_core_state (.clk(clk_usb), .rst_n(rst_usb_n), .d(!rst_core_n), .q(core_in_reset));
  me_sync #(.RESET(1)) u_sdram_state (.clk(clk_usb), .rst_n(rst_usb_n), .d(!rst_sdram_n), .q(sdram_in_reset));
  me_sync #(.RESET(1)) u_sdram_core (.clk(clk_core), .rst_n(rst_core_n), .d(!rst_sdram_n), .q(sdram_in_reset_core));
  me_sync #(.RESET(1)) u_usb_core (.clk(clk_core), .rst_n(rst_core_n), .d(!rst_usb_n), .q(usb_in_reset_core));

  // FT232H PINS
  wire [7:0] usb_d_out;
  wire       usb_d_oe;
  wire       usb_rd_n;
  wire       usb_wr_n;
  wire       usb_oe_n;
  wire       usb_siwu_n;
  reg        rxf_pin = 1'b1;
  reg        txe_pin = 1'b1;
  wire [7:0] d_pin;

  // I/O-cell input registers
  reg  [7:0] usb_d_in = 8'd0;
  reg        usb_rxf_n = 1'b1;
  reg        usb_txe_n = 1'b1;

  always @(posedge clk_usb) begin
    usb_d_in  <= d_pin;
    usb_rxf_n <= rxf_pin;
    usb_txe_n <= txe_pin;
  end

  // HOST BRIDGE
  wire        reg_req_valid;
  wire [48:0] reg_req;
  wire        reg_req_ready;
  wire        reg_rsp_valid;
  wire [33:0] reg_rsp;
  wire [35:0] readout_data;
  wire        readout_empty;
  wire        readout_rd_en;
  reg         late_valid = 1'b0;     // a late core answer put on the response port
  wire        dump_request_valid;
  wire        dump_request_ready;
  wire [32:0] dump_data;
  wire        dump_empty;
  wire        dump_take;
  wire [95:0] trace_host;
  wire        phase_write;
  wire [7:0]  phase_target_write;
  reg         phase_stepping = 1'b0;
  reg  [7:0]  phase_applied = 8'd0;
  reg  [7:0]  phase_target = 8'd0;
  reg         usb_loss_seen = 1'b0;
  wire        usb_loss_clear;

  me_host #(.LOOP(2)) dut (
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
    .core_in_reset      (core_in_reset),
    .sdram_in_reset     (sdram_in_reset),
    .video_in_reset     (1'b0),
    .pll_locked         (1'b1),
    .video_clock_present(1'b1),
    .usb_pll_locked     (1'b1),
    .usb_loss_seen      (usb_loss_seen),
    .usb_loss_clear     (usb_loss_clear),
    .soft_reset         (soft_reset),
    .phase_write        (phase_write),
    .phase_target_write (phase_target_write),
    .phase_stepping     (phase_stepping),
    .phase_applied      (phase_applied),
    .phase_target       (phase_target),
    .reg_req_valid      (reg_req_valid),
    .reg_req            (reg_req),
    .reg_req_ready      (reg_req_ready),
    .reg_rsp_valid      (reg_rsp_valid || late_valid),
    .reg_rsp            (late_valid ? {2'd0, 32'hBADCAFE0} : reg_rsp),
    .readout_data       (readout_data),
    .readout_empty      (readout_empty),
    .readout_rd_en      (readout_rd_en),
    .dump_request_valid (dump_request_valid),
    .dump_request_ready (dump_request_ready),
    .dump_data          (dump_data),
    .dump_empty         (dump_empty),
    .dump_take          (dump_take),
    .trace_host         (trace_host)
  );

  // PHASE STEPPER AND LOSS FLAG STAND-IN
  // Takes every target at once, so it reads back in the next access.
  integer phase_writes = 0;
  integer loss_clears = 0;

  always @(posedge clk_usb) begin
    if (phase_write) begin
      phase_writes = phase_writes + 1;
      phase_target <= phase_target_write;
    end
    if (usb_loss_clear) begin
      loss_clears = loss_clears + 1;
      usb_loss_seen <= 1'b0;
    end
  end

  // REGISTER PATH
  wire        core_req_valid;
  wire [48:0] core_req;
  wire        core_rsp_valid;
  wire [33:0] core_rsp;
  wire        core_rsp_ready;

  me_handshake #(.WIDTH(49)) u_req (
    .src_clk(clk_usb), .src_rst_n(rst_usb_n), .src_valid(reg_req_valid), .src_data(reg_req),
    .src_ready(reg_req_ready),
    .dst_clk(clk_core), .dst_rst_n(rst_core_n), .dst_valid(core_req_valid), .dst_data(core_req)
  );

  me_handshake #(.WIDTH(34)) u_rsp (
    .src_clk(clk_core), .src_rst_n(rst_core_n), .src_valid(core_rsp_valid), .src_data(core_rsp),
    .src_ready(core_rsp_ready),
    .dst_clk(clk_usb), .dst_rst_n(rst_usb_n), .dst_valid(reg_rsp_valid), .dst_data(reg_rsp)
  );

  wire        dclk;
  wire        ce;
  wire        trace_access;
  wire        trace_write;
  wire [5:0]  trace_register;
  wire [31:0] trace_wdata;
  reg  [31:0] trace_rdata = 32'd0;
  wire        mem_req_valid;
  wire [60:0] mem_req;
  reg         mem_rsp_valid = 1'b0;
  reg  [35:0] mem_rsp = 36'd0;

  me_clock_div2 u_div (.clk(clk_core), .rst_n(rst_core_n), .dclk(dclk), .dce(ce));

  me_regbus u_regbus (
    .clk_core(clk_core), .clk_regbus(dclk), .regbus_ce(ce), .rst_core_n(rst_core_n),
    .reg_req_valid(core_req_valid), .reg_req(core_req),
    .reg_rsp_valid(core_rsp_valid), .reg_rsp(core_rsp), .reg_rsp_ready(core_rsp_ready),
    .settings_valid(), .settings(), .settings_ready(1'b1),
    .video_in_reset(1'b0), .sdram_in_reset(sdram_in_reset_core), .usb_in_reset(usb_in_reset_core),
    .active_samples(), .active_lines(), .generation(), .estimate_enable(), .force_single(),
    .ring_freeze(), .penalties(), .coef_wr_en(), .coef_wr_addr(), .coef_wr_data(),
    .coef_commit(), .coef_commit_pending(1'b0),
    .core_status(32'd0), .field_count(32'd0), .raster_errors(32'd0), .block_cycles(32'd0),
    .field_margin(24'd0),
    .trace_access(trace_access), .trace_write(trace_write), .trace_register(trace_register),
    .trace_wdata(trace_wdata), .trace_rdata(trace_rdata),
    .mem_req_valid(mem_req_valid), .mem_req(mem_req), .mem_req_ready(1'b1),
    .mem_rsp_valid(mem_rsp_valid), .mem_rsp(mem_rsp)
  );

  // Trace registers stand-in: the dump path below replaces the trace unit
  always @(posedge clk_core)
    if (trace_access)
      trace_rdata <= {26'd0, trace_register};

  // Field memory access model: answers after mem_delay core cycles
  reg [31:0] memory [0:255];
  integer    mem_delay = 10;
  integer    mem_count = -1;
  reg [60:0] mem_held;
  integer    word_index;

  initial
    for (word_index = 0; word_index < 256; word_index = word_index + 1)
      memory[word_index] = 32'd0;

  realtime   mem_answered_at = 0.0;
  realtime   usb_release_at = 0.0;

  always @(posedge clk_core) begin
    mem_rsp_valid <= 1'b0;
    if (!rst_core_n)
      mem_count = -1;
    else if (mem_req_valid && mem_count < 0) begin
      mem_held  = mem_req;
      mem_count = mem_delay;
    end else if (mem_count == 0) begin
      mem_count = -1;
      mem_rsp_valid <= 1'b1;
      mem_answered_at = $realtime;
      if (mem_held[60])
        mem_rsp <= {mem_held[59:56], 32'd0};
      else if (mem_held[55]) begin
        memory[mem_held[39:32]] = mem_held[31:0];
        mem_rsp <= {mem_held[59:56], 32'd0};
      end else
        mem_rsp <= {mem_held[59:56], memory[mem_held[39:32]]};
    end else if (mem_count > 0)
      mem_count = mem_count - 1;
  end

  // TRACE DUMP SOURCE (clk_core)
  // Answers each dump request with dump_entries packets: a header and nine
  // words tagged with the dump number, or a lone header for an empty dump.
  wire        dump_start_core;
  reg         dump_write = 1'b0;
  reg  [32:0] dump_word = 33'd0;
  wire        dump_full;
  integer     dump_entries = 0;
  integer     dumps_started = 0;

  me_handshake #(.WIDTH(1)) u_dump_request (
    .src_clk(clk_usb), .src_rst_n(rst_usb_n), .src_valid(dump_request_valid), .src_data(1'b1),
    .src_ready(dump_request_ready),
    .dst_clk(clk_core), .dst_rst_n(rst_core_n), .dst_valid(dump_start_core), .dst_data()
  );

  me_async_fifo #(.WIDTH(33), .ADDR(4)) u_dump (
    .wclk(clk_core), .wrst_n(rst_core_n), .wr_en(dump_write), .wr_data(dump_word), .full(dump_full),
    .wr_level(),
    .rclk(clk_usb), .rrst_n(rst_usb_n), .rd_en(dump_take), .rd_data(dump_data),
    .empty(dump_empty), .rd_level()
  );

  function [31:0] entry_word;
    input integer dump;
    input integer entry;
    input integer index;
    entry_word = {dump[7:0], entry[11:0], index[11:0]};
  endfunction

  // A core reset ends the dump, as it does in the trace unit
  reg dump_cut = 1'b0;

  always @(negedge rst_core_n)
    dump_cut = 1'b1;

  task put_dump_word;
    input [32:0] value;
    begin
      @(negedge clk_core);
      while (dump_full && !dump_cut)
        @(negedge clk_core);
      if (!dump_cut) begin
        dump_write = 1'b1;
        dump_word  = value;
        @(negedge clk_core);
        dump_write = 1'b0;
      end
    end
  endtask

  integer dump_entry;
  integer dump_index;

  always @(posedge clk_core)
    if (dump_start_core) begin
      dump_cut      = 1'b0;
      dumps_started = dumps_started + 1;
      if (dump_entries == 0)
        put_dump_word({1'b1, 32'h80000000});
      else
        for (dump_entry = 0; dump_entry < dump_entries && !dump_cut; dump_entry = dump_entry + 1) begin
          put_dump_word({1'b1, dump_entry == dump_entries - 1, 5'd0, dump_entries[9:0], 6'd0,
                         dump_entry[9:0]});
          for (dump_index = 1; dump_index < 10; dump_index = dump_index + 1)
            put_dump_word({1'b0, entry_word(dumps_started, dump_entry, dump_index)});
        end
    end

  // READOUT FIFO
  reg        gen_write = 1'b0;
  reg [35:0] gen_data = 36'd0;
  wire       gen_full;

  me_async_fifo #(.WIDTH(36), .ADDR(10)) u_readout (
    .wclk(clk_sdram), .wrst_n(rst_sdram_n), .wr_en(gen_write), .wr_data(gen_data), .full(gen_full),
    .wr_level(),
    .rclk(clk_usb), .rrst_n(rst_usb_n), .rd_en(readout_rd_en), .rd_data(readout_data),
    .empty(readout_empty), .rd_level()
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

  // FT232H MODEL
  // Host to device: bytes wait in host_bytes. A byte is taken on a rising
  // edge with RD# and RXF# low; D shows the next byte while OE# is low.
  reg [7:0] host_bytes [0:65535];
  integer   host_in = 0;
  integer   host_out = 0;
  reg       rx_pause = 1'b0;

  assign d_pin = !usb_oe_n ? host_bytes[host_out % 65536] : (usb_d_oe ? usb_d_out : 8'hzz);

  // Device to host: bytes written on a rising edge with WR# and TXE# low.
  reg [7:0] device_bytes [0:262143];
  integer   device_in = 0;
  integer   device_out = 0;
  integer   lost_writes = 0;
  integer   stall_rate = 0;               // percent of cycles with TXE# high
  reg       oe_last = 1'b1;
  integer   protocol_errors = 0;
  integer   consumed;

  always @(posedge clk_usb) begin
    // pin protocol
    if (rst_usb_n) begin
      if (!usb_oe_n && usb_d_oe) begin
        protocol_errors = protocol_errors + 1;
        if (protocol_errors < 5) $display("%t bus driven by both sides", $time);
      end
      if (!usb_rd_n && (usb_oe_n || oe_last)) begin
        protocol_errors = protocol_errors + 1;
        if (protocol_errors < 5) $display("%t RD# without OE# a cycle before", $time);
      end
      if (!usb_wr_n && (!usb_d_oe || !usb_oe_n)) begin
        protocol_errors = protocol_errors + 1;
        if (protocol_errors < 5) $display("%t WR# with the bus not driven", $time);
      end
      if (!usb_siwu_n) begin
        protocol_errors = protocol_errors + 1;
        if (protocol_errors < 5) $display("%t SIWU# driven low", $time);
      end
    end
    oe_last = usb_oe_n;

    // host_out moves with the edge, after the input registers took D
    consumed = !usb_rd_n && !rxf_pin;
    if (consumed)
      host_out <= host_out + 1;
    if (!usb_wr_n && !txe_pin) begin
      device_bytes[device_in % 262144] = usb_d_out;
      device_in = device_in + 1;
    end else if (!usb_wr_n)
      lost_writes = lost_writes + 1;

    rxf_pin <= (host_out + consumed >= host_in) || rx_pause;
    txe_pin <= (($random & 32'h7FFFFFFF) % 100) < stall_rate;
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

  // PACKET PARSER
  // Responses go to a queue; vector and trace packets are stored by kind.
  reg [7:0]  rsp_tag [0:1023];
  integer    rsp_trace [0:1023];       // trace packets parsed before the response
  reg [1:0]  rsp_status [0:1023];
  reg [31:0] rsp_data [0:1023];
  integer    rsp_in = 0;
  integer    rsp_out = 0;

  reg [31:0] vec_words [0:65535];
  integer    vec_start [0:255];
  integer    vec_length [0:255];
  integer    vec_packets = 0;
  integer    vec_word_in = 0;

  reg [31:0] trace_words [0:8191];
  integer    trace_start [0:255];
  integer    trace_length [0:255];
  integer    trace_packets = 0;
  integer    trace_word_in = 0;
  integer    packet_errors = 0;
  reg        parser_idle = 1'b1;

  task next_byte;
    output [7:0] value;
    begin
      while (device_out >= device_in)
        @(posedge clk_usb);
      value = device_bytes[device_out % 262144];
      device_out = device_out + 1;
    end
  endtask

  reg [7:0]  kind;
  reg [7:0]  b0, b1, b2, b3;
  integer    n;
  integer    k;

  initial begin
    forever begin
      parser_idle = 1'b1;
      next_byte(kind);
      parser_idle = 1'b0;
      case (kind)
        8'hD1: begin
          next_byte(b0);
          rsp_tag[rsp_in % 1024] = b0;
          next_byte(b1);
          rsp_status[rsp_in % 1024] = b1[1:0];
          next_byte(b2);
          if (b1[7:2] != 6'd0 || b2 != 8'd0) begin
            packet_errors = packet_errors + 1;
            $display("%t bad response bytes %h %h", $time, b1, b2);
          end
          next_byte(b0); next_byte(b1); next_byte(b2); next_byte(b3);
          rsp_data[rsp_in % 1024] = {b3, b2, b1, b0};
          rsp_trace[rsp_in % 1024] = trace_packets;
          rsp_in = rsp_in + 1;
        end
        8'hD2, 8'hD3: begin
          next_byte(b0);
          if (b0 != 8'd0) begin
            packet_errors = packet_errors + 1;
            $display("%t bad packet byte 1: %h", $time, b0);
          end
          next_byte(b0); next_byte(b1);
          n = {b1, b0};
          if (kind == 8'hD2) begin
            vec_start[vec_packets % 256]  = vec_word_in;
            vec_length[vec_packets % 256] = n;
          end else begin
            trace_start[trace_packets % 256]  = trace_word_in;
            trace_length[trace_packets % 256] = n;
          end
          for (k = 0; k < n; k = k + 1) begin
            next_byte(b0); next_byte(b1); next_byte(b2); next_byte(b3);
            if (kind == 8'hD2) begin
              vec_words[vec_word_in % 65536] = {b3, b2, b1, b0};
              vec_word_in = vec_word_in + 1;
            end else begin
              trace_words[trace_word_in % 8192] = {b3, b2, b1, b0};
              trace_word_in = trace_word_in + 1;
            end
          end
          if (kind == 8'hD2)
            vec_packets = vec_packets + 1;
          else
            trace_packets = trace_packets + 1;
        end
        default: begin
          packet_errors = packet_errors + 1;
          $display("%t unknown packet type %h", $time, kind);
        end
      endcase
    end
  end

  // Responses that arrive while no access waits for one, other than fences
  integer stale_dropped = 0;

  always @(posedge clk_usb)
    if (dut.path != 3'd4 && reg_rsp_valid && reg_rsp[33:32] != 2'd2)
      stale_dropped = stale_dropped + 1;

  // TRANSACTIONS
  reg [7:0] next_tag = 8'd1;

  // Waits for the response of the oldest open request, which must carry tag
  task take_response;
    input  [7:0]  tag;
    output [1:0]  status;
    output [31:0] data;
    integer cycles;
    begin
      cycles = 0;
      while (rsp_out >= rsp_in && cycles < 200000) begin
        @(posedge clk_usb);
        cycles = cycles + 1;
      end
      if (rsp_out >= rsp_in) begin
        errors = errors + 1;
        $display("%t FAIL no response for tag %0d", $time, tag);
        status = 2'bxx;
        data   = 32'hxxxxxxxx;
      end else begin
        if (rsp_tag[rsp_out % 1024] !== tag) begin
          errors = errors + 1;
          $display("%t FAIL response tag %0d, expected %0d", $time, rsp_tag[rsp_out % 1024], tag);
        end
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
    output [1:0]  status_out;
    output [31:0] value_out;
    begin
      send_request(write ? 8'h57 : 8'h52, next_tag, address, data);
      take_response(next_tag, status_out, value_out);
      next_tag = next_tag + 8'd1;
    end
  endtask

  task expect_read;
    input [8*72-1:0] name;
    input [15:0]     address;
    input [1:0]      want_status;
    input [31:0]     want;
    begin
      transact(1'b0, address, 32'd0, status, value);
      check(name, status === want_status && value === want);
      if (status !== want_status || value !== want)
        $display("    read %h: status %0d data %h, expected %0d %h", address, status, value,
                 want_status, want);
    end
  endtask

  task expect_write;
    input [8*72-1:0] name;
    input [15:0]     address;
    input [31:0]     data;
    input [1:0]      want_status;
    begin
      transact(1'b1, address, data, status, value);
      check(name, status === want_status);
      if (status !== want_status)
        $display("    write %h: status %0d, expected %0d", address, status, want_status);
    end
  endtask

  // VECTOR PACKET SOURCE (clk_sdram)
  reg [31:0] sent_words [0:65535];
  integer    sent_start [0:255];
  integer    sent_length [0:255];
  integer    sent_packets = 0;
  integer    sent_word_in = 0;

  task put_entry;
    input [35:0] entry;
    begin
      @(negedge clk_sdram);
      while (gen_full)
        @(negedge clk_sdram);
      gen_write = 1'b1;
      gen_data  = entry;
      @(negedge clk_sdram);
      gen_write = 1'b0;
    end
  endtask

  // Writes a packet of length words, stopping after written of them
  task put_packet;
    input integer length;
    input integer written;
    input integer seed;
    integer index;
    reg [31:0] word;
    begin
      sent_start[sent_packets % 256]  = sent_word_in;
      sent_length[sent_packets % 256] = length;
      sent_packets = sent_packets + 1;
      put_entry({2'b01, 18'd0, length[15:0]});
      for (index = 0; index < written; index = index + 1) begin
        word = {seed[7:0], 8'hA5, index[15:0]};
        sent_words[sent_word_in % 65536] = word;
        sent_word_in = sent_word_in + 1;
        put_entry({2'b00, 2'b00, word});
      end
      for (index = written; index < length; index = index + 1) begin
        sent_words[sent_word_in % 65536] = 32'd0;
        sent_word_in = sent_word_in + 1;
      end
    end
  endtask

  // Compares received packet p with sent packet p. A cut packet must hold a
  // prefix of the sent words and then zeros.
  task check_packet;
    input integer packet;
    input         may_cut;
    integer index;
    reg     zeros;
    reg     ok;
    begin
      ok = (vec_length[packet % 256] == sent_length[packet % 256]);
      zeros = 1'b0;
      for (index = 0; index < vec_length[packet % 256]; index = index + 1) begin
        if (vec_words[(vec_start[packet % 256] + index) % 65536] !==
            sent_words[(sent_start[packet % 256] + index) % 65536]) begin
          if (may_cut && vec_words[(vec_start[packet % 256] + index) % 65536] === 32'd0)
            zeros = 1'b1;
          else
            ok = 1'b0;
        end else if (zeros && sent_words[(sent_start[packet % 256] + index) % 65536] !== 32'd0)
          ok = 1'b0;
      end
      check("vector packet", ok);
      if (!ok)
        $display("    packet %0d: length %0d, sent %0d", packet, vec_length[packet % 256],
                 sent_length[packet % 256]);
    end
  endtask

  // Compares trace packets first to first + entries - 1 with a dump of
  // that many entries sent as dump number dump
  task check_dump;
    input [8*72-1:0] name;
    input integer    first;
    input integer    entries;
    input integer    dump;
    integer entry;
    integer index;
    integer start;
    reg     ok;
    begin
      ok = 1'b1;
      for (entry = 0; entry < entries; entry = entry + 1) begin
        start = trace_start[(first + entry) % 256];
        if (trace_length[(first + entry) % 256] != 10 ||
            trace_words[start % 8192] !== {entry == entries - 1, 5'd0, entries[9:0], 6'd0, entry[9:0]})
          ok = 1'b0;
        for (index = 1; index < 10; index = index + 1)
          if (trace_words[(start + index) % 8192] !== entry_word(dump, entry, index))
            ok = 1'b0;
      end
      check(name, ok);
    end
  endtask

  // A missing or misframed packet fails here instead of at the time-out
  task wait_trace_packets;
    input integer count;
    integer cycles;
    begin
      cycles = 0;
      while (!(trace_packets >= count && parser_idle) && cycles < 100000) begin
        @(posedge clk_usb);
        cycles = cycles + 1;
      end
      check("trace packets arrive", trace_packets == count);
      if (trace_packets != count)
        $display("    %0d trace packets, expected %0d", trace_packets, count);
    end
  endtask

  // SCENARIOS
  integer index;
  integer count;
  integer first;
  reg     ordered;
  reg [7:0] tag_hold;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_host.vcd");
      $dumpvars(0, tb_host);
    end

    repeat (5) @(posedge clk_usb);
    rst_usb_n   = 1'b1;
    core_reset  = 1'b0;
    sdram_reset = 1'b0;
    repeat (20) @(posedge clk_usb);

    // HOST BRIDGE REGISTERS
    expect_read("ID", 16'h0000, 2'd0, 32'h4D450002);
    expect_read("STREAM_CTRL reset", 16'h000C, 2'd0, 32'd0);
    expect_read("unmapped host address", 16'h0018, 2'd2, 32'd0);
    expect_read("address above the map", 16'h3000, 2'd2, 32'd0);
    expect_write("fence address from the host", 16'h10FC, 32'hFE4C0000, 2'd2);
    check("fence from the host answered locally", value == 32'd0);
    expect_read("RESET_STATUS after power-up", 16'h0008, 2'd0, 32'h00000C38);
    expect_write("RESET_STATUS clear", 16'h0008, 32'h00000F00, 2'd0);
    expect_read("RESET_STATUS cleared", 16'h0008, 2'd0, 32'h00000038);

    // the USB loss flag is held outside the USB domain and cleared through it
    usb_loss_seen = 1'b1;
    expect_read("RESET_STATUS USB loss seen", 16'h0008, 2'd0, 32'h00001038);
    expect_write("RESET_STATUS clear without bit 12", 16'h0008, 32'h00000F00, 2'd0);
    check("USB loss kept without bit 12", loss_clears == 0 && usb_loss_seen);
    expect_write("RESET_STATUS clear bit 12", 16'h0008, 32'h00001000, 2'd0);
    check("USB loss clear sent once", loss_clears == 1);
    expect_read("RESET_STATUS USB loss cleared", 16'h0008, 2'd0, 32'h00000038);

    // SDRAM_PHASE forwards an absolute target and reads back the stand-in
    expect_read("SDRAM_PHASE reset", 16'h0014, 2'd0, 32'd0);
    expect_write("SDRAM_PHASE target +5", 16'h0014, 32'h00000105, 2'd0);
    check("SDRAM_PHASE target +5 forwarded", phase_writes == 1 && phase_target == 8'd5);
    phase_applied = 8'd3;
    phase_stepping = 1'b1;
    expect_read("SDRAM_PHASE stepping", 16'h0014, 2'd0, 32'h00010503);
    expect_write("SDRAM_PHASE while stepping", 16'h0014, 32'h000000F9, 2'd0);
    check("SDRAM_PHASE write while stepping forwarded", phase_writes == 2 && phase_target == 8'hF9);
    phase_applied = 8'hF9;
    phase_stepping = 1'b0;
    expect_read("SDRAM_PHASE at -7", 16'h0014, 2'd0, 32'h0000F9F9);

    // bad opcodes are dropped with their 7 bytes and counted
    send_request(8'h00, 8'd200, 16'h0000, 32'd0);
    send_request(8'h51, 8'd201, 16'h0000, 32'd0);
    expect_read("ID after bad requests", 16'h0000, 2'd0, 32'h4D450002);
    expect_read("STREAM_STATUS bad requests", 16'h0010, 2'd0, 32'h00020000);
    expect_read("STREAM_STATUS cleared on read", 16'h0010, 2'd0, 32'h00000000);

    // CORE REGISTERS THROUGH THE HANDSHAKES
    expect_read("PENALTY_LO", 16'h1030, 2'd0, 32'h04080800);
    expect_write("PENALTY_LO write", 16'h1030, 32'h11223344, 2'd0);
    expect_read("PENALTY_LO read back", 16'h1030, 2'd0, 32'h11223344);
    expect_read("unmapped core address", 16'h1024, 2'd2, 32'd0);
    expect_write("MEM_ADDR", 16'h2000, 32'd5, 2'd0);
    expect_write("MEM_DATA write", 16'h2004, 32'h600DF00D, 2'd0);
    expect_write("MEM_ADDR", 16'h2000, 32'd5, 2'd0);
    expect_read("MEM_DATA read", 16'h2004, 2'd0, 32'h600DF00D);

    // a burst of requests sent back to back, answered in order
    first = next_tag;
    for (index = 0; index < 12; index = index + 1) begin
      send_request(8'h52, next_tag, (index % 2) ? 16'h1030 : 16'h0000, 32'd0);
      next_tag = next_tag + 8'd1;
    end
    ordered = 1'b1;
    for (index = 0; index < 12; index = index + 1) begin
      take_response(first + index, status, value);
      if (value !== ((index % 2) ? 32'h11223344 : 32'h4D450002))
        ordered = 1'b0;
    end
    check("back-to-back requests in order", ordered);

    // with the host stalling TXE# on a third of the cycles
    stall_rate = 33;
    for (index = 0; index < 8; index = index + 1)
      expect_read("PENALTY_LO with TXE# stalls", 16'h1030, 2'd0, 32'h11223344);
    check("bytes were refused while TXE# was high", lost_writes > 0);
    stall_rate = 0;

    // CORE IN RESET: status 1 at once for core and memory registers
    core_reset = 1'b1;
    wait (core_in_reset == 1'b1);
    expect_read("core register in core reset", 16'h1030, 2'd1, 32'd0);
    expect_write("core register write in core reset", 16'h1030, 32'h1, 2'd1);
    expect_read("MEM_DATA in core reset", 16'h2004, 2'd1, 32'd0);
    expect_read("trace register in core reset", 16'h1088, 2'd1, 32'd0);
    core_reset = 1'b0;
    wait (core_in_reset == 1'b0);
    expect_read("core register keeps its reset value", 16'h1030, 2'd0, 32'h04080800);
    expect_write("PENALTY_LO write", 16'h1030, 32'h11223344, 2'd0);

    // SOFT RESET OF THE CORE
    expect_write("SOFT_RESET core", 16'h0004, 32'h1, 2'd0);
    expect_read("core register during soft reset", 16'h1030, 2'd1, 32'd0);
    expect_read("host register during soft reset", 16'h0000, 2'd0, 32'h4D450002);
    // the first access that finds the core out of reset
    wait (soft_reset[0] == 1'b0);
    wait (core_in_reset == 1'b0);
    expect_read("first access after core reset", 16'h1030, 2'd0, 32'h04080800);
    expect_read("core reset seen", 16'h0008, 2'd0, 32'h00000438);

    // SDRAM SOFT RESET: memory registers answer 1, core registers 0
    expect_write("SOFT_RESET sdram", 16'h0004, 32'h2, 2'd0);
    expect_read("MEM_ADDR during SDRAM reset", 16'h2000, 2'd1, 32'd0);
    expect_read("core register during SDRAM reset", 16'h1030, 2'd0, 32'h04080800);
    wait (sdram_in_reset == 1'b0);
    repeat (10) @(posedge clk_usb);
    expect_read("MEM_ADDR after SDRAM reset", 16'h2000, 2'd0, 32'd0);

    // CORE RESET WITH AN ACCESS IN FLIGHT
    // The memory model holds the access long enough for the reset to land.
    mem_delay = 400;
    send_request(8'h52, next_tag, 16'h2004, 32'd0);
    tag_hold = next_tag;
    next_tag = next_tag + 8'd1;
    repeat (150) @(posedge clk_usb);
    core_reset = 1'b1;
    take_response(tag_hold, status, value);
    check("reset in flight gives status 3", status == 2'd3 && value == 32'd0);
    repeat (20) @(posedge clk_usb);
    core_reset = 1'b0;
    mem_delay = 10;
    repeat (20) @(posedge clk_usb);
    expect_read("access after the aborted one", 16'h1030, 2'd0, 32'h04080800);

    // CORE RESET WHILE THE REQUEST WAITS IN THE HANDSHAKE
    // The handshake withdraws the request when the core is reset. Should an
    // answer to it still come back, the fence keeps it from being taken for
    // the next request.
    send_request(8'h57, next_tag, 16'h1030, 32'hABCD0001);
    tag_hold = next_tag;
    next_tag = next_tag + 8'd1;
    wait (reg_req_valid == 1'b1);
    @(posedge clk_core);
    core_reset = 1'b1;
    take_response(tag_hold, status, value);
    check("request caught in the reset: status 3 or 1", status == 2'd3 || status == 2'd1);
    repeat (10) @(posedge clk_usb);
    core_reset = 1'b0;
    expect_read("read after the stale request", 16'h1034, 2'd0, 32'h18001804);
    check("no stale response was taken", stale_dropped <= 1);
    transact(1'b0, 16'h1030, 32'd0, status, value);
    check("stale write may land", status == 2'd0 && (value == 32'hABCD0001 || value == 32'h04080800));

    // the same with a slow memory read caught in the handshake: its late
    // answer comes while the next access waits
    mem_delay = 300;
    count = stale_dropped;
    send_request(8'h52, next_tag, 16'h2004, 32'd0);
    tag_hold = next_tag;
    next_tag = next_tag + 8'd1;
    wait (reg_req_valid == 1'b1);
    @(posedge clk_core);
    core_reset = 1'b1;
    take_response(tag_hold, status, value);
    check("memory read caught in the reset: status 3 or 1", status == 2'd3 || status == 2'd1);
    repeat (10) @(posedge clk_usb);
    core_reset = 1'b0;
    expect_read("read while the stale memory read completes", 16'h1034, 2'd0, 32'h18001804);
    mem_delay = 10;

    // an access in the first cycles after a core reset
    core_reset = 1'b1;
    repeat (10) @(posedge clk_usb);
    core_reset = 1'b0;
    wait (core_in_reset == 1'b0);
    send_request(8'h52, next_tag, 16'h1034, 32'd0);
    take_response(next_tag, status, value);
    next_tag = next_tag + 8'd1;
    check("access right after a core reset", status == 2'd0 && value == 32'h18001804);

    // VECTOR PACKETS
    expect_write("vector stream on", 16'h000C, 32'h1, 2'd0);
    fork
      begin
        put_packet(5, 5, 1);
        put_packet(0, 0, 2);
        put_packet(241, 241, 3);
        put_packet(241, 241, 4);
      end
      begin
        // requests in between, answered between packets
        for (index = 0; index < 6; index = index + 1)
          expect_read("ID between packets", 16'h0000, 2'd0, 32'h4D450002);
      end
    join
    stall_rate = 20;
    put_packet(241, 241, 5);
    wait (vec_packets == 5 && parser_idle);
    stall_rate = 0;
    for (index = 0; index < 5; index = index + 1)
      check_packet(index, 1'b0);
    expect_read("vector packets counted", 16'h0010, 2'd0, 32'h00000005);

    // stream off: packets wait in the FIFO
    expect_write("vector stream off", 16'h000C, 32'h0, 2'd0);
    put_packet(16, 16, 6);
    repeat (400) @(posedge clk_usb);
    check("no packet while the stream is off", vec_packets == 5);
    expect_write("vector stream on", 16'h000C, 32'h1, 2'd0);
    wait (vec_packets == 6 && parser_idle);
    check_packet(5, 1'b0);

    // SDRAM reset in mid-packet: completed with zeros and counted
    stall_rate = 60;
    put_packet(241, 120, 7);
    repeat (300) @(posedge clk_usb);
    sdram_reset = 1'b1;
    repeat (20) @(posedge clk_usb);
    sdram_reset = 1'b0;
    repeat (20) @(posedge clk_usb);
    stall_rate = 0;
    wait (vec_packets == 7 && parser_idle);
    check_packet(6, 1'b1);
    put_packet(30, 30, 8);
    wait (vec_packets == 8 && parser_idle);
    check_packet(7, 1'b0);
    expect_read("cut packet counted", 16'h0010, 2'd0, 32'h01000003);

    // TRACE DUMP
    // six entries with the host stalling TXE#, register reads and vector
    // packets on the way; every response lands between two packets
    dump_entries = 6;
    stall_rate = 40;
    expect_write("trace dump", 16'h000C, 32'h3, 2'd0);
    expect_read("STREAM_CTRL during a dump", 16'h000C, 2'd0, 32'h3);
    fork
      begin
        first = trace_packets;
        put_packet(30, 30, 9);
        wait (vec_packets == 9);
        count = trace_packets - first;
      end
      for (index = 0; index < 4; index = index + 1) begin
        // two host-bridge reads sent together are answered in one gap
        send_request(8'h52, next_tag, 16'h0000, 32'd0);
        send_request(8'h52, next_tag + 8'd1, 16'h0000, 32'd0);
        take_response(next_tag, status, value);
        check("ID during a dump", status == 2'd0 && value == 32'h4D450002);
        take_response(next_tag + 8'd1, status, value);
        check("second ID during a dump", status == 2'd0 && value == 32'h4D450002);
        check("queued host reads answered in one gap",
              rsp_trace[(rsp_out - 1) % 1024] == rsp_trace[(rsp_out - 2) % 1024]);
        next_tag = next_tag + 8'd2;
        expect_read("core register during a dump", 16'h1030, 2'd0, 32'h04080800);
      end
    join
    wait_trace_packets(6);
    wait (vec_packets == 9 && parser_idle);
    stall_rate = 0;
    check_dump("dump of six entries", 0, 6, 1);
    check_packet(8, 1'b0);
    check("vector packet sent between trace packets", count <= 2);
    check("one dump request reached the core", dumps_started == 1);
    expect_read("STREAM_CTRL after the dump", 16'h000C, 2'd0, 32'h1);
    expect_read("no cut packet after the dump", 16'h0010, 2'd0, 32'h00000001);

    // an empty dump is one header word with bit 31 set
    dump_entries = 0;
    expect_write("empty trace dump", 16'h000C, 32'h3, 2'd0);
    wait_trace_packets(7);
    check("empty dump is one word", trace_length[6] == 1 && trace_words[trace_start[6] % 8192] === 32'h80000000);
    expect_read("dump closed after the empty dump", 16'h000C, 2'd0, 32'h1);

    // no dump while the core is in reset
    dump_entries = 2;
    core_reset = 1'b1;
    wait (core_in_reset == 1'b1);
    expect_write("dump start in core reset", 16'h000C, 32'h2, 2'd1);
    expect_read("stream enable kept by the refused write", 16'h000C, 2'd0, 32'h1);
    core_reset = 1'b0;
    wait (core_in_reset == 1'b0);
    repeat (200) @(posedge clk_usb);
    check("no dump from a write in core reset", trace_packets == 7 && dumps_started == 2);
    expect_write("trace dump after the core reset", 16'h000C, 32'h3, 2'd0);
    wait_trace_packets(9);
    check_dump("dump of two entries", 7, 2, 3);

    // TAP GROUP 10
    // bytes since the USB reset give the requests taken, every response
    // the host parsed was sent
    repeat (20) @(posedge clk_usb);
    check("tap requests taken", trace_host[15:0] == host_in / 8);
    check("tap responses sent", trace_host[31:16] == rsp_in);
    check("tap last request", trace_host[47:32] == 16'h000C && trace_host[55:48] == 8'h57);
    check("tap idle framer, no dump open", trace_host[75:56] == 20'd0 && trace_host[95:78] == 18'd0);
    check("tap FIFO pins", trace_host[77:76] == {usb_txe_n, usb_rxf_n});

    // A late answer to an aborted access, as the core can give once it
    // leaves reset, is put on the response port. The fence must keep it
    // from being taken for the next access.
    mem_delay = 400;
    send_request(8'h52, next_tag, 16'h2004, 32'd0);
    tag_hold = next_tag;
    next_tag = next_tag + 8'd1;
    repeat (150) @(posedge clk_usb);
    core_reset = 1'b1;
    take_response(tag_hold, status, value);
    check("second reset in flight gives status 3", status == 2'd3);
    repeat (20) @(posedge clk_usb);
    core_reset = 1'b0;
    mem_delay = 10;
    wait (core_in_reset == 1'b0);
    send_request(8'h52, next_tag, 16'h1034, 32'd0);
    wait (dut.path == 3'd2 || dut.path == 3'd4);
    @(negedge clk_usb);
    late_valid = 1'b1;
    @(negedge clk_usb);
    late_valid = 1'b0;
    take_response(next_tag, status, value);
    next_tag = next_tag + 8'd1;
    check("late answer not taken for the next access", status == 2'd0 && value == 32'h18001804);

    // USB RESET
    // everything in the bridge restarts and the next access is served
    rst_usb_n = 1'b0;
    repeat (5) @(posedge clk_usb);
    rst_usb_n = 1'b1;
    repeat (20) @(posedge clk_usb);
    expect_read("access after USB reset", 16'h1034, 2'd0, 32'h18001804);
    expect_read("stream off after USB reset", 16'h000C, 2'd0, 32'd0);

    // USB RESET DURING A STALLED MEMORY READ
    // The read of word 5 waits in the field memory across a USB reset. The
    // next session writes MEM_ADDR and reads word 9 in the first cycles
    // after the reset, while word 5's answer is still to come.
    transact(1'b1, 16'h2000, 32'd5, status, value);
    transact(1'b1, 16'h2004, 32'h11110005, status, value);
    transact(1'b1, 16'h2000, 32'd9, status, value);
    transact(1'b1, 16'h2004, 32'h22220009, status, value);
    transact(1'b1, 16'h2000, 32'd5, status, value);
    mem_delay = 600;
    send_request(8'h52, next_tag, 16'h2004, 32'd0);
    next_tag = next_tag + 8'd1;
    wait (u_regbus.state == 3'd4);
    repeat (20) @(posedge clk_usb);
    @(negedge clk_usb);
    rst_usb_n = 1'b0;
    send_request(8'h57, next_tag, 16'h2000, 32'd9);
    send_request(8'h52, next_tag + 8'd1, 16'h2004, 32'd0);
    repeat (64) @(posedge clk_usb);
    @(negedge clk_usb);
    rst_usb_n = 1'b1;
    usb_release_at = $realtime;
    take_response(next_tag, status, value);
    check("USB reset in a stalled read: MEM_ADDR written after it", status == 2'd0 && value == 32'd0);
    check("USB reset in a stalled read: word 5 answered after the reset", mem_answered_at > usb_release_at + 1000.0);
    take_response(next_tag + 8'd1, status, value);
    check("USB reset in a stalled read: the next read gets its own word", status == 2'd0 && value == 32'h22220009);
    if (status != 2'd0 || value != 32'h22220009)
      $display("    read of word 9: status %0d data %h", status, value);
    next_tag = next_tag + 8'd2;
    mem_delay = 10;

    repeat (100) @(posedge clk_usb);
    check("no packet errors", packet_errors == 0);
    check("FT232H pin protocol kept", protocol_errors == 0);
    check("no response left over", rsp_out == rsp_in);

    $display("host: %0d checks, %0d errors, %0d refused writes", checks, errors, lost_writes);
    if (errors == 0)
      $display("PASS tb_host");
    else
      $display("FAIL tb_host");
    $finish;
  end

  // a hung bench fails
  initial begin
    #50000000;
    $display("FAIL tb_host: time-out");
    $finish;
  end

endmodule
