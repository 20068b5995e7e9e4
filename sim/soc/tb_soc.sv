`timescale 1ns / 1ps
// SoC block me_estimator on its ASIC cell views: power-up from a random state, register bus and SDRAM initialization.
module tb_soc;

  // SDRAM initialization figures of the SDRAM note, in clk_sdram cycles
  localparam integer INIT_CYCLES = 13334;
  localparam integer T_RP        = 3;
  localparam integer T_RFC       = 9;
  localparam integer SHORT_LIMIT = 64;     // PRECHARGE ALL after a later reset, at most

  // Answer bounds in ns from the last request byte to the last answer byte
  localparam real BOUND_HOST   = 74 * 16.667;          // A with no packet in the stream (L = 0)
  localparam real BOUND_CORE   = BOUND_HOST + 1000.0;  // plus the register bus round trip
  localparam real BOUND_MEMORY = BOUND_CORE + 1000.0;  // plus the field memory's service
  localparam real BOUND_FIRST  = 1000.0;               // added to the first request after a USB reset
  localparam real LATE_LIMIT   = 50000.0;              // an answer later than this counts as lost

  // CLOCKS
  // Rated frequencies, each started at a random phase of its period
  reg clk_core  = 1'b0;
  reg clk_sdram = 1'b0;
  reg clk_usb   = 1'b0;
  reg clk_video = 1'b0;

  real start_core, start_sdram, start_usb, start_video;

  initial begin
    start_core  = ($urandom % 20000) / 1000.0;
    start_sdram = ($urandom % 7500) / 1000.0;
    start_usb   = ($urandom % 16667) / 1000.0;
    start_video = ($urandom % 13468) / 1000.0;
  end

  initial begin
    #(start_core);
    forever #10.000 clk_core = ~clk_core;
  end

  initial begin
    #(start_sdram);
    forever #3.750 clk_sdram = ~clk_sdram;
  end

  initial begin
    #(start_usb);
    forever #8.333 clk_usb = ~clk_usb;
  end

  initial begin
    #(start_video);
    forever #6.734 clk_video = ~clk_video;
  end

  // POWER-ON RESET
  // Low from time zero, released once the clocks run and before any domain
  // reset, never asserted again.
  reg rst_por_n = 1'b0;
  reg por_released = 1'b0;
  integer por_errors = 0;

  initial begin
    if ($test$plusargs("no_por"))
      rst_por_n = 1'b1;
    #(1000.0 + ($urandom % 40000) / 1000.0);
    rst_por_n = 1'b1;
    por_released = 1'b1;
  end

  always @(negedge rst_por_n)
    if (por_released) begin
      por_errors = por_errors + 1;
      $display("%t FAIL sdram_init: rst_por_n asserted after power-up", $time);
    end

  // DOMAIN RESETS
  // As the FPGA image's clock and reset unit makes them: asserted at once,
  // released through three flops and 64 further cycles of the domain clock.
  // core and sdram wait for the main PLL (64 oscillator cycles), video and
  // usb for their clock monitor (1,024 toggles of clock / 32 and a clk_ref
  // synchronizer). A SOFT_RESET bit reaches its domain through two flops.
  reg pll_locked = 1'b0;
  reg video_present = 1'b0;
  reg usb_ready = 1'b0;
  reg sdram_pulse = 1'b0;      // a later SDRAM reset driven by the bench
  wire [2:0] soft_reset;

  initial begin
    #2560.0;
    pll_locked = 1'b1;
  end

  initial begin
    repeat (16384) @(posedge clk_video);
    #80.0;
    video_present = 1'b1;
  end

  initial begin
    repeat (16384) @(posedge clk_usb);
    #120.0;
    usb_ready = 1'b1;
  end

  reg [1:0] soft_core_sync  = 2'b00;
  reg [1:0] soft_sdram_sync = 2'b00;
  reg [1:0] soft_video_sync = 2'b00;

  always @(posedge clk_core or negedge pll_locked)
    if (!pll_locked) soft_core_sync <= 2'b00;
    else             soft_core_sync <= {soft_core_sync[0], soft_reset[0]};

  always @(posedge clk_sdram or negedge pll_locked)
    if (!pll_locked) soft_sdram_sync <= 2'b00;
    else             soft_sdram_sync <= {soft_sdram_sync[0], soft_reset[1]};

  always @(posedge clk_video or negedge video_present)
    if (!video_present) soft_video_sync <= 2'b00;
    else                soft_video_sync <= {soft_video_sync[0], soft_reset[2]};

  wire core_assert_n  = pll_locked && !soft_core_sync[1];
  wire sdram_assert_n = pll_locked && !soft_sdram_sync[1] && !sdram_pulse;
  wire video_assert_n = video_present && !soft_video_sync[1];
  wire usb_assert_n   = usb_ready;

  reg [2:0] core_sync  = 3'b000, sdram_sync = 3'b000, video_sync = 3'b000, usb_sync = 3'b000;
  reg [6:0] core_hold  = 7'd0,   sdram_hold = 7'd0,   video_hold = 7'd0,   usb_hold = 7'd0;

  always @(posedge clk_core or negedge core_assert_n)
    if (!core_assert_n) begin
      core_sync <= 3'b000;
      core_hold <= 7'd0;
    end else begin
      core_sync <= {core_sync[1:0], 1'b1};
      if (core_sync[2] && !core_hold[6])
        core_hold <= core_hold + 7'd1;
    end

  always @(posedge clk_sdram or negedge sdram_assert_n)
    if (!sdram_assert_n) begin
      sdram_sync <= 3'b000;
      sdram_hold <= 7'd0;
    end else begin
      sdram_sync <= {sdram_sync[1:0], 1'b1};
      if (sdram_sync[2] && !sdram_hold[6])
        sdram_hold <= sdram_hold + 7'd1;
    end

  always @(posedge clk_video or negedge video_assert_n)
    if (!video_assert_n) begin
      video_sync <= 3'b000;
      video_hold <= 7'd0;
    end else begin
      video_sync <= {video_sync[1:0], 1'b1};
      if (video_sync[2] && !video_hold[6])
        video_hold <= video_hold + 7'd1;
    end

  always @(posedge clk_usb or negedge usb_assert_n)
    if (!usb_assert_n) begin
      usb_sync <= 3'b000;
      usb_hold <= 7'd0;
    end else begin
      usb_sync <= {usb_sync[1:0], 1'b1};
      if (usb_sync[2] && !usb_hold[6])
        usb_hold <= usb_hold + 7'd1;
    end

  wire rst_core_n  = core_hold[6];
  wire rst_sdram_n = sdram_hold[6];
  wire rst_video_n = video_hold[6];
  wire rst_usb_n   = usb_hold[6];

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
  wire        usb_siwu_n;
  wire [7:0]  led;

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

  // FT232H pins, inputs through I/O-cell registers
  reg        rxf_pin = 1'b1;
  wire [7:0] d_pin;
  reg  [7:0] usb_d_in = 8'd0;
  reg        usb_rxf_n = 1'b1;
  reg        usb_txe_n = 1'b1;

  always @(posedge clk_usb) begin
    usb_d_in  <= d_pin;
    usb_rxf_n <= rxf_pin;
    usb_txe_n <= 1'b0;
  end

  me_estimator dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_sdram          (clk_sdram),
    .rst_sdram_n        (rst_sdram_n),
    .clk_video          (clk_video),
    .rst_video_n        (rst_video_n),
    .clk_usb            (clk_usb),
    .rst_usb_n          (rst_usb_n),
`ifndef NO_POR_PORT
    .rst_por_n          (rst_por_n),
`endif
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
    .pll_locked         (pll_locked),
    .video_clock_present(video_present),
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

  // The model sees CKE low at the first edge, which samples the pins'
  // random start state.
  reg model_on = 1'b0;

  always @(posedge clk_sdram)
    model_on <= 1'b1;

  sdram_model #(.READ_LATENCY(5), .INIT_MIN(INIT_CYCLES)) sdram (
    .clk(clk_sdram), .cke(sd_cke && model_on), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq_out(sd_dq_out), .dq_oe(sd_dq_oe), .dq_in(sd_dq_in)
  );

  // SDRAM COMMAND DECODER
  // The pins are decoded as each clk_sdram edge leaves them, from the first
  // edge on. Before that edge the flops hold their random start state,
  // because an asynchronous reset low from time zero acts in simulation only
  // at the first edge.
  localparam [2:0] C_ACTIVE = 3'b011, C_READ = 3'b101, C_WRITE = 3'b100, C_PRECHARGE = 3'b010,
                   C_REFRESH = 3'b001, C_MODE = 3'b000, C_NOP = 3'b111;

  integer sdram_cycle   = 0;
  integer init_errors   = 0;
  integer inits_done    = 0;
  integer init_step     = 0;       // 0 wait, 1 and 2 refreshes, 3 LOAD MODE, 4 running
  integer quiet         = 0;       // cycles of INHIBIT or NOP with CKE high
  integer release_cycle = -1;
  integer last_command  = 0;
  integer cke_rise      = -1;
  integer first_wait    = -1;      // power-up: quiet cycles before PRECHARGE ALL
  integer first_release = -1;      // power-up: cycles from the release to PRECHARGE ALL
  integer short_count   = 0;       // later initializations seen
  integer short_longest = 0;
  reg     sdram_rst_seen = 1'b0;
  reg     cke_seen       = 1'b0;
  reg     show_commands  = 1'b0;

  initial show_commands = $test$plusargs("show_commands");

  task init_fail(input string text);
    begin
      init_errors = init_errors + 1;
      if (init_errors <= 10)
        $display("%t FAIL sdram_init: initialization %0d, clk_sdram cycle %0d: %0s", $time, inits_done, sdram_cycle,
                 text);
    end
  endtask

  wire       pin_command = sd_cke && !sd_cs_n;
  wire [2:0] pin_code    = pin_command ? {sd_ras_n, sd_cas_n, sd_we_n} : C_NOP;

  always @(posedge clk_sdram) begin
    sdram_cycle = sdram_cycle + 1;
    if (sdram_cycle > 1) begin
      if (sd_cke && !cke_seen)
        cke_rise = sdram_cycle;
      cke_seen = sd_cke;
      if (show_commands && pin_code != C_NOP)
        $display("%t sdram cycle %0d: command %b a %h ba %0d dqm %h cke %b rst %b", $time, sdram_cycle, pin_code, sd_a,
                 sd_ba, sd_dqm, sd_cke, sdram_rst_seen);

      if (!sdram_rst_seen) begin
        // in reset: no command, and a running controller starts again
        if (pin_code != C_NOP)
          init_fail($sformatf("command %b while rst_sdram_n is low", pin_code));
        if (init_step == 4)
          init_step = 0;
        quiet = 0;
      end else if (init_step < 4) begin
        if (init_step == 0 && sd_dqm != 4'hF)
          init_fail($sformatf("DQM %h during the initialization wait", sd_dqm));
        if (pin_code == C_NOP) begin
          quiet = sd_cke ? quiet + 1 : 0;
        end else begin
          case (init_step)
            0: begin
              if (pin_code != C_PRECHARGE || !sd_a[10])
                init_fail($sformatf("first command %b is not PRECHARGE ALL", pin_code));
              else if (inits_done == 0) begin
                first_wait    = quiet;
                first_release = sdram_cycle - release_cycle;
                if (quiet < INIT_CYCLES || sdram_cycle - release_cycle < INIT_CYCLES)
                  init_fail($sformatf("PRECHARGE ALL after %0d cycles of INHIBIT or NOP with CKE high (CKE rose at cycle %0d), %0d cycles after the release of rst_sdram_n; %0d needed",
                                      quiet, cke_rise, sdram_cycle - release_cycle, INIT_CYCLES));
              end else begin
                if (sdram_cycle - release_cycle > short_longest)
                  short_longest = sdram_cycle - release_cycle;
                if (sdram_cycle - release_cycle > SHORT_LIMIT)
                  init_fail($sformatf("PRECHARGE ALL %0d cycles after the release of a later reset, more than %0d",
                                      sdram_cycle - release_cycle, SHORT_LIMIT));
                if (!rst_por_n)
                  init_fail("rst_por_n low at a later initialization");
              end
            end
            1: if (pin_code != C_REFRESH)
                 init_fail($sformatf("command %b after PRECHARGE ALL is not AUTO REFRESH", pin_code));
               else if (sdram_cycle - last_command < T_RP)
                 init_fail("AUTO REFRESH within T_RP of PRECHARGE ALL");
            2: if (pin_code != C_REFRESH)
                 init_fail($sformatf("command %b is not the second AUTO REFRESH", pin_code));
               else if (sdram_cycle - last_command < T_RFC)
                 init_fail("second AUTO REFRESH within T_RFC of the first");
            3: if (pin_code != C_MODE)
                 init_fail($sformatf("command %b is not LOAD MODE REGISTER", pin_code));
               else if (sdram_cycle - last_command < T_RFC)
                 init_fail("LOAD MODE REGISTER within T_RFC of the second AUTO REFRESH");
               else if (sd_a != 12'h030 || sd_ba != 2'd0)
                 init_fail($sformatf("mode word %h, bank %0d, not 0x030", sd_a, sd_ba));
            default: ;
          endcase
          last_command = sdram_cycle;
          init_step = init_step + 1;
          if (init_step == 4) begin
            if (inits_done > 0)
              short_count = short_count + 1;
            inits_done = inits_done + 1;
          end
        end
      end

      if (!sdram_rst_seen && rst_sdram_n)
        release_cycle = sdram_cycle;
    end
    sdram_rst_seen = rst_sdram_n;
  end

  // FT232H MODEL
  // Host to device: a byte is taken on a rising edge with RD# and RXF# low,
  // and D shows the next byte while OE# is low. Device to host: a byte is
  // written on a rising edge with WR# and TXE# low; TXE# stays low.
  reg [7:0] host_bytes [0:4095];
  integer   host_in = 0;
  integer   host_out = 0;
  reg [7:0] device_bytes [0:4095];
  integer   device_in = 0;
  integer   device_out = 0;
  realtime  request_done [0:511];
  realtime  byte_time [0:4095];
  integer   consumed;

  assign d_pin = !usb_oe_n ? host_bytes[host_out % 4096] : (usb_d_oe ? usb_d_out : 8'hzz);

  always @(posedge clk_usb) begin
    consumed = (!usb_rd_n && !rxf_pin) ? 1 : 0;
    if (consumed == 1) begin
      if ((host_out + 1) % 8 == 0)
        request_done[(host_out / 8) % 512] = $realtime;
      host_out <= host_out + 1;
    end
    if (!usb_wr_n) begin
      device_bytes[device_in % 4096] = usb_d_out;
      byte_time[device_in % 4096]    = $realtime;
      device_in = device_in + 1;
    end
    rxf_pin <= (host_out + consumed >= host_in);
  end

  task send_request(input [7:0] opcode, input [7:0] tag, input [15:0] address, input [31:0] data);
    begin
      host_bytes[(host_in + 0) % 4096] = opcode;
      host_bytes[(host_in + 1) % 4096] = tag;
      host_bytes[(host_in + 2) % 4096] = address[7:0];
      host_bytes[(host_in + 3) % 4096] = address[15:8];
      host_bytes[(host_in + 4) % 4096] = data[7:0];
      host_bytes[(host_in + 5) % 4096] = data[15:8];
      host_bytes[(host_in + 6) % 4096] = data[23:16];
      host_bytes[(host_in + 7) % 4096] = data[31:24];
      host_in = host_in + 8;
    end
  endtask

  // RESPONSE PARSER
  // Only register responses are expected, because the vector stream stays off.
  reg [7:0]  rsp_tag    [0:511];
  reg [1:0]  rsp_status [0:511];
  reg [31:0] rsp_data   [0:511];
  realtime   rsp_time   [0:511];
  integer    rsp_in = 0;
  integer    rsp_out = 0;
  integer    stray = 0;

  task next_byte(output [7:0] value);
    begin
      while (device_out >= device_in)
        @(posedge clk_usb);
      value = device_bytes[device_out % 4096];
      device_out = device_out + 1;
    end
  endtask

  reg [7:0] kind, b0, b1, b2, b3;

  initial
    forever begin
      next_byte(kind);
      if (kind != 8'hD1) begin
        stray = stray + 1;
        if (stray <= 4)
          $display("%t FAIL regbus: device byte %h where a register response should start", $time, kind);
      end else begin
        next_byte(b0);
        rsp_tag[rsp_in % 512] = b0;
        next_byte(b1);
        rsp_status[rsp_in % 512] = b1[1:0];
        next_byte(b2);
        next_byte(b0); next_byte(b1); next_byte(b2); next_byte(b3);
        rsp_data[rsp_in % 512] = {b3, b2, b1, b0};
        rsp_time[rsp_in % 512] = byte_time[(device_out - 1) % 4096];
        rsp_in = rsp_in + 1;
      end
    end

  // REGISTER ACCESSES
  // One request at a time. Each must get exactly one answer, with its own
  // tag, the status and data given, within its bound.
  localparam integer HOST = 0, CORE = 1, MEMORY = 2;

  integer   bus_errors = 0;
  integer   accesses = 0;
  integer   lost = 0;
  integer   requests = 0;
  real      longest [0:2];
  reg [7:0] next_tag = 8'd1;
  reg       first_after_reset = 1'b1;
  reg [1:0] status;
  reg [31:0] value;

  initial begin
    longest[0] = 0.0;
    longest[1] = 0.0;
    longest[2] = 0.0;
  end

  task bus_fail(input string text);
    begin
      bus_errors = bus_errors + 1;
      if (bus_errors <= 12)
        $display("%t FAIL regbus: %0s", $time, text);
    end
  endtask

  task access(input string name, input integer kind, input write, input [15:0] address, input [31:0] data,
              input [1:0] want_status, input check_data, input [31:0] want_data);
    real    bound, waited;
    integer index;
    begin
      if (lost >= 3)
        return;
      accesses = accesses + 1;
      index = requests;
      send_request(write ? 8'h57 : 8'h52, next_tag, address, data);
      requests = requests + 1;
      bound = (kind == HOST) ? BOUND_HOST : (kind == CORE) ? BOUND_CORE : BOUND_MEMORY;
      if (first_after_reset)
        bound = bound + BOUND_FIRST;
      first_after_reset = 1'b0;

      while (host_out < host_in)
        @(posedge clk_usb);
      while (rsp_out >= rsp_in && $realtime - request_done[index % 512] < LATE_LIMIT)
        @(posedge clk_usb);

      if (rsp_out >= rsp_in) begin
        lost = lost + 1;
        bus_fail($sformatf("%0s %0s %h: no answer within %0.1f us", name, write ? "write" : "read", address,
                           LATE_LIMIT / 1000.0));
        if (lost == 3)
          $display("%t FAIL regbus: the rest of the accesses given up after 3 unanswered", $time);
      end else begin
        waited = rsp_time[rsp_out % 512] - request_done[index % 512];
        status = rsp_status[rsp_out % 512];
        value  = rsp_data[rsp_out % 512];
        if (waited > longest[kind])
          longest[kind] = waited;
        if (rsp_tag[rsp_out % 512] != next_tag)
          bus_fail($sformatf("%0s %0s %h: answer with tag %0d, request tag %0d (status %0d, data %h)", name,
                             write ? "write" : "read", address, rsp_tag[rsp_out % 512], next_tag, status, value));
        else if (status != want_status || (check_data && value != want_data))
          bus_fail($sformatf("%0s %0s %h: status %0d data %h, expected status %0d data %h", name,
                             write ? "write" : "read", address, status, value, want_status, want_data));
        else if (waited > bound)
          bus_fail($sformatf("%0s %0s %h: answered after %0.3f us, bound %0.3f us", name, write ? "write" : "read",
                             address, waited / 1000.0, bound / 1000.0));
        rsp_out = rsp_out + 1;
      end
      next_tag = (next_tag == 8'd255) ? 8'd1 : next_tag + 8'd1;
    end
  endtask

  task read_reg(input string name, input integer kind, input [15:0] address, input [31:0] want);
    access(name, kind, 1'b0, address, 32'd0, 2'd0, 1'b1, want);
  endtask

  task write_reg(input string name, input integer kind, input [15:0] address, input [31:0] data);
    access(name, kind, 1'b1, address, data, 2'd0, 1'b0, 32'd0);
  endtask

  task write_read(input string name, input [15:0] address, input [31:0] data);
    begin
      write_reg(name, address[13] ? MEMORY : CORE, address, data);
      read_reg(name, address[13] ? MEMORY : CORE, address, data);
    end
  endtask

  // REGISTER BUS TEST
  // Reset values of the interface note, then written values read back, the
  // coefficient shadow address and commit flag, and host memory access.
  integer index;

  task register_test;
    begin
      // host bridge
      read_reg("ID", HOST, 16'h0000, 32'h4D450002);
      // bits 8 to 11 are set by the power-up itself (bring-up note)
      read_reg("RESET_STATUS", HOST, 16'h0008, 32'h00000F38);
      write_reg("RESET_STATUS", HOST, 16'h0008, 32'h00000F00);
      read_reg("RESET_STATUS cleared", HOST, 16'h0008, 32'h00000038);
      read_reg("STREAM_STATUS", HOST, 16'h0010, 32'd0);
      read_reg("SDRAM_PHASE", HOST, 16'h0014, 32'd0);

      // core reset values
      read_reg("CORE_CTRL", CORE, 16'h1000, 32'h00000001);
      read_reg("CORE_STATUS", CORE, 16'h1004, 32'd0);
      read_reg("RASTER_SAMPLES", CORE, 16'h1010, {4'd0, 12'd1920, 4'd0, 12'd2200});
      read_reg("RASTER_LINES", CORE, 16'h1014, 32'd540);
      read_reg("RASTER_FIELD0", CORE, 16'h1018, {5'd0, 11'd20, 5'd0, 11'd563});
      read_reg("RASTER_FIELD1", CORE, 16'h101C, {5'd0, 11'd20, 5'd0, 11'd562});
      read_reg("SETTINGS_APPLY", CORE, 16'h1020, 32'd0);
      read_reg("PENALTY_LO", CORE, 16'h1030, 32'h04080800);
      read_reg("PENALTY_HI", CORE, 16'h1034, 32'h18001804);
      read_reg("COEF_ADDR", CORE, 16'h1040, 32'd0);
      read_reg("COEF_DATA", CORE, 16'h1044, 32'd0);
      read_reg("COEF_COMMIT", CORE, 16'h1048, 32'd0);
      read_reg("CUT_BASE", CORE, 16'h104C, 32'd0);
      read_reg("CUT_CTRL", CORE, 16'h1050, 32'h040D3001);
      read_reg("CUT_COUNT", CORE, 16'h1054, 32'd0);
      read_reg("CUT_FIGURE", CORE, 16'h1058, 32'd0);
      read_reg("CUT_PREVIOUS", CORE, 16'h105C, 32'd0);
      read_reg("FIELD_COUNT", CORE, 16'h1060, 32'd0);
      read_reg("RASTER_ERRORS", CORE, 16'h1064, 32'd0);
      read_reg("BLOCK_CYCLES", CORE, 16'h1068, 32'd0);
      read_reg("FIELD_MARGIN", CORE, 16'h106C, 32'd0);
      read_reg("WATCHDOG_COUNT", CORE, 16'h1070, 32'd0);
      read_reg("WATCHDOG_BOUND", CORE, 16'h1074, 32'd0);
      read_reg("FIELD_SLOTS", CORE, 16'h1078, 32'd0);
      read_reg("TRACE_CTRL", CORE, 16'h1080, 32'd0);
      read_reg("TRACE_STATUS", CORE, 16'h1084, 32'd0);
      read_reg("TRACE_POSITION", CORE, 16'h1088, 32'd0);
      read_reg("TRACE_COUNT", CORE, 16'h108C, 32'd0);
      read_reg("TRACE_EVENTS", CORE, 16'h1090, 32'd0);
      for (index = 0; index < 7; index = index + 1) begin
        read_reg($sformatf("TRACE_MASK%0d", index), CORE, 16'h10A0 + 16'(4 * index), 32'd0);
        read_reg($sformatf("TRACE_VALUE%0d", index), CORE, 16'h10C0 + 16'(4 * index), 32'd0);
      end
      access("no register", CORE, 1'b0, 16'h1100, 32'd0, 2'd2, 1'b1, 32'd0);
      read_reg("MEM_ADDR", MEMORY, 16'h2000, 32'd0);
      read_reg("RING_STATUS", MEMORY, 16'h2008, 32'd0);

      // written values read back
      write_read("CORE_CTRL", 16'h1000, 32'h00000000);
      write_read("CORE_CTRL", 16'h1000, 32'h00000001);
      write_read("RASTER_SAMPLES", 16'h1010, {4'd0, 12'd64, 4'd0, 12'd200});
      write_read("RASTER_LINES", 16'h1014, 32'd24);
      write_read("RASTER_FIELD0", 16'h1018, {5'd0, 11'd3, 5'd0, 11'd30});
      write_read("RASTER_FIELD1", 16'h101C, {5'd0, 11'd3, 5'd0, 11'd31});
      write_read("PENALTY_LO", 16'h1030, 32'h01020304);
      write_read("PENALTY_HI", 16'h1034, 32'h05060708);
      write_read("CUT_CTRL", 16'h1050, 32'h020C2801);
      write_read("TRACE_CTRL", 16'h1080, 32'h00000304);
      write_read("TRACE_POSITION", 16'h1088, {7'd0, 9'd16, 7'd0, 9'd8});
      write_read("TRACE_COUNT", 16'h108C, 32'd3);
      write_read("TRACE_EVENTS", 16'h1090, 32'h00000A5A);
      write_read("TRACE_MASK3", 16'h10AC, 32'hDEADBEEF);
      write_read("TRACE_VALUE6", 16'h10D8, 32'h12345678);

      // coefficient shadow: the address counts the data writes, and the
      // commit reads 1 until the next estimator field change, which cannot
      // come without video
      write_read("COEF_ADDR", 16'h1040, 32'd64);
      write_reg("COEF_DATA", CORE, 16'h1044, 32'h000001F0);
      write_reg("COEF_DATA", CORE, 16'h1044, 32'h00000010);
      write_reg("COEF_DATA", CORE, 16'h1044, 32'h00000200);
      read_reg("COEF_ADDR after three COEF_DATA writes", CORE, 16'h1040, 32'd67);
      read_reg("COEF_DATA", CORE, 16'h1044, 32'd0);
      write_reg("COEF_COMMIT", CORE, 16'h1048, 32'd1);
      read_reg("COEF_COMMIT pending", CORE, 16'h1048, 32'd1);

      // host memory access
      sdram.mem[22'h000107] = 32'h5A5A0107;
      write_read("MEM_ADDR", 16'h2000, 32'h00000105);
      write_reg("MEM_DATA", MEMORY, 16'h2004, 32'hC0FFEE01);
      read_reg("MEM_ADDR after a MEM_DATA write", MEMORY, 16'h2000, 32'h00000106);
      if (lost < 3 && sdram.mem[22'h000105] !== 32'hC0FFEE01)
        bus_fail($sformatf("MEM_DATA write: SDRAM word 0x105 holds %h", sdram.mem[22'h000105]));
      write_reg("MEM_ADDR", MEMORY, 16'h2000, 32'h00000105);
      read_reg("MEM_DATA", MEMORY, 16'h2004, 32'hC0FFEE01);
      read_reg("MEM_DATA", MEMORY, 16'h2004, 32'hA5A50106);
      read_reg("MEM_DATA", MEMORY, 16'h2004, 32'h5A5A0107);
      read_reg("MEM_ADDR after three reads", MEMORY, 16'h2000, 32'h00000108);
    end
  endtask

  // SCENARIO
  integer  seed = 0;
  realtime pulse_at;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    sdram.mem[22'h000106] = 32'hA5A50106;

    // A later SDRAM reset while the USB domain is still in reset, held as a
    // SOFT_RESET bit (64 clk_usb cycles)
    wait (inits_done == 1);
    #40000.0;
    @(posedge clk_sdram);
    #0.5 sdram_pulse = 1'b1;
    repeat (144) @(posedge clk_sdram);
    #0.5 sdram_pulse = 1'b0;

    // register bus once the USB domain is out of reset
    wait (rst_usb_n === 1'b1);
    @(posedge clk_usb);
    register_test;

    // SOFT_RESET bit 1 from the host: another later initialization, seen by
    // the host bridge
    if (lost < 3) begin
      pulse_at = $realtime;
      write_reg("SOFT_RESET", HOST, 16'h0004, 32'd2);
      while (inits_done < 3 && $realtime - pulse_at < 20000.0)
        @(posedge clk_usb);
      repeat (20) @(posedge clk_usb);
      read_reg("RESET_STATUS after SOFT_RESET bit 1", HOST, 16'h0008, 32'h00000838);
      write_reg("RESET_STATUS", HOST, 16'h0008, 32'h00000800);
      read_reg("RESET_STATUS cleared", HOST, 16'h0008, 32'h00000038);
      write_reg("MEM_ADDR", MEMORY, 16'h2000, 32'h00000200);
      write_reg("MEM_DATA", MEMORY, 16'h2004, 32'h0BADF00D);
      write_reg("MEM_ADDR", MEMORY, 16'h2000, 32'h00000200);
      read_reg("MEM_DATA after an SDRAM reset", MEMORY, 16'h2004, 32'h0BADF00D);
    end

    repeat (100) @(posedge clk_usb);
    if (rsp_in != rsp_out)
      bus_fail($sformatf("%0d answers more than requests", rsp_in - rsp_out));

    // RESULTS
    if (inits_done < 1)
      init_fail("no power-up initialization");
    if (short_count < 1)
      init_fail("no later initialization");
    init_errors = init_errors + por_errors;
    if (sdram.errors != 0) begin
      init_errors = init_errors + sdram.errors;
      $display("%t FAIL sdram_init: %0d errors of the SDRAM model (its SDRAM ERROR lines)", $time, sdram.errors);
    end

    if (bus_errors == 0 && stray == 0)
      $display("RESULT PASS regbus seed %0d: %0d accesses, longest answer %0.3f us host, %0.3f us core, %0.3f us memory",
               seed, accesses, longest[0] / 1000.0, longest[1] / 1000.0, longest[2] / 1000.0);
    else
      $display("RESULT FAIL regbus seed %0d: %0d of %0d accesses failed, %0d unanswered", seed, bus_errors, accesses,
               lost);
    if (init_errors == 0)
      $display("RESULT PASS sdram_init seed %0d: PRECHARGE ALL after %0d quiet cycles, %0d after the release; %0d later initializations, PRECHARGE ALL at most %0d cycles after the release",
               seed, first_wait, first_release, short_count, short_longest);
    else
      $display("RESULT FAIL sdram_init seed %0d: %0d errors; power-up PRECHARGE ALL after %0d quiet cycles, %0d after the release",
               seed, init_errors, first_wait, first_release);
    $finish;
  end

  // a hung bench fails
  initial begin
    #5000000.0;
    $display("RESULT FAIL regbus seed %0d: time-out", seed);
    $display("RESULT FAIL sdram_init seed %0d: time-out", seed);
    $finish;
  end

endmodule
