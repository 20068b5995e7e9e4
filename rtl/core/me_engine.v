// Matcher engine: six-tap dual-field interpolator for 4 pixels per cycle and SAD of one candidate.
module me_engine (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          active,         // clock gate enable

  // COEFFICIENT SHADOW WRITES (ungated clock)
  input  wire          coef_wr_en,
  input  wire [7:0]    coef_wr_addr,   // copy, bank, phase, tap
  input  wire [9:0]    coef_wr_data,

  // COEFFICIENT READ, 6 taps from coef_go
  input  wire          coef_go,
  input  wire [4:0]    coef_base,      // copy, bank, phase
  input  wire          coef_zero,      // no table loaded since reset

  // CANDIDATE LOAD
  input  wire          load,
  input  wire [1279:0] patch,          // field n-1 lines 0-9, then field n-2 lines 0-9
  input  wire [511:0]  cur,            // current block lines 0-7
  input  wire [7:0]    penalty,

  output reg  [14:0]   sad,            // SAD plus penalty, valid 23 cycles after load
  output reg  [14:0]   offset_cost,    // sum of |cur - pred - block offset|, 19 cycles after sad
  output reg  [13:0]   activity,       // horizontal activity of the block, with sad

  // TRACE TAP (ungated clock)
  input  wire          trace_select,
  input  wire [17:0]   trace_candidate, // slot and vector of the candidate loaded last
  output reg  [117:0]  trace_tap
);

  wire gclk;
  wire gce;

  me_clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(1'b0),
    .gclk       (gclk),
    .gce        (gce)
  );

  // COEFFICIENT RAM
  reg  [7:0] coef_raddr;
  wire [9:0] coef_rdata;
  reg  [2:0] coef_count;
  reg        coef_reading;
  reg  [2:0] coef_tap;                 // tap of the word on coef_rdata
  reg        coef_arrive;

  me_sram_2p #(.WORDS(256), .BITS(10), .ADDR(8)) u_coef (
    .wclk (clk),
    .wen  (coef_wr_en),
    .waddr(coef_wr_addr),
    .wdata(coef_wr_data),
    .rclk (gclk),
    .ren  (gce),
    .raddr(coef_raddr),
    .rdata(coef_rdata)
  );

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      coef_reading <= 1'b0;
      coef_count   <= 3'd0;
      coef_raddr   <= 8'd0;
      coef_arrive  <= 1'b0;
      coef_tap     <= 3'd0;
    end else if (gce) begin
      coef_arrive <= coef_reading;
      coef_tap    <= coef_count;
      if (coef_go) begin
        coef_reading <= 1'b1;
        coef_count   <= 3'd0;
        coef_raddr   <= {coef_base, 3'd0};
      end else if (coef_reading) begin
        coef_count <= coef_count + 3'd1;
        coef_raddr <= coef_raddr + 8'd1;
        if (coef_count == 3'd5)
          coef_reading <= 1'b0;
      end
    end

  reg [59:0] coef_next;
  reg [59:0] coef;

  integer c;

  always @(posedge gclk)
    if (gce && coef_arrive)
      for (c = 0; c < 6; c = c + 1)
        if ({29'd0, coef_tap} == c)
          coef_next[c*10 +: 10] <= coef_rdata;

  // PATCH SHIFT REGISTERS
  // Each field's patch is held as 20 half-lines of 4 pixels. The taps at
  // half-lines 0, 2 and 4 give the three lines of the current row and half,
  // and the registers move by one half-line per match cycle.
  reg [639:0] field1;
  reg [639:0] field2;
  reg [511:0] block;
  reg [14:0]  penalty_q;

  always @(posedge gclk)
    if (gce) begin
      if (load) begin
        field1    <= patch[639:0];
        field2    <= patch[1279:640];
        block     <= cur;
        coef      <= coef_zero ? 60'd0 : coef_next;
        penalty_q <= {7'd0, penalty};
      end else begin
        field1 <= {32'd0, field1[639:32]};
        field2 <= {32'd0, field2[639:32]};
      end
    end

  // MATCH CONTROL
  reg [3:0] match_count;
  reg       matching;
  reg [24:0] run_pipe;                 // match cycle, delayed by stage
  reg [24:0] first_pipe;
  reg [6:0]  last_pipe;
  reg [3:0] half0, half1, half2;      // half-line index, delayed by stage

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      matching    <= 1'b0;
      match_count <= 4'd0;
      run_pipe    <= 25'd0;
      first_pipe  <= 25'd0;
      last_pipe   <= 7'd0;
    end else if (gce) begin
      if (load) begin
        matching    <= 1'b1;
        match_count <= 4'd0;
      end else if (matching) begin
        match_count <= match_count + 4'd1;
        if (match_count == 4'd15)
          matching <= 1'b0;
      end
      run_pipe   <= {run_pipe[23:0], matching};
      first_pipe <= {first_pipe[23:0], matching && match_count == 4'd0};
      last_pipe  <= {last_pipe[5:0], matching && match_count == 4'd15};
    end

  always @(posedge gclk)
    if (gce) begin
      half0 <= match_count;
      half1 <= half0;
      half2 <= half1;
    end

  // MULTIPLIERS
  // Pixels enter as positive 18-bit values and coefficients sign-extended,
  // so every product fits in 18 bits.
  wire [24*36-1:0] product;

  genvar p, t;
  integer q;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pixel
      for (t = 0; t < 6; t = t + 1) begin : g_tap
        wire [7:0] pixel;
        wire [9:0] weight = coef[t*10 +: 10];

        if (t < 3) begin : g_field1
          assign pixel = field1[(2*t)*32 + 8*p +: 8];
        end else begin : g_field2
          assign pixel = field2[(2*t - 6)*32 + 8*p +: 8];
        end

        me_mult u_mult (
          .clk(gclk),
          .ce (gce),
          .a  ({10'd0, pixel}),
          .b  ({{8{weight[9]}}, weight}),
          .p  (product[(p*6 + t)*36 +: 36])
        );
      end
    end
  endgenerate

  // ACCUMULATE, ROUND, CLIP, DIFFERENCE
  reg [9:0]  difference_sum;
  reg [10:0] offset_sum;
  reg  [31:0] current_half;

  always @(*) begin
    current_half = block[31:0];
    for (q = 1; q < 16; q = q + 1)
      if ({28'd0, half2} == q)
        current_half = block[q*32 +: 32];
  end
  wire [31:0] difference;
  wire [35:0] offset;
  wire [31:0] predicted_tap;
  wire [31:0] current_tap;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_sum
      reg signed [18:0] pair0, pair1, pair2;
      reg signed [20:0] sum;
      reg [7:0]         predicted;
      reg [7:0]         current;
      reg [7:0]         distance;
      reg [8:0]         signed_difference;

      always @(posedge gclk)
        if (gce) begin
          pair0     <= $signed(product[(6*p)*36 +: 18])     + $signed(product[(6*p + 1)*36 +: 18]);
          pair1     <= $signed(product[(6*p + 2)*36 +: 18]) + $signed(product[(6*p + 3)*36 +: 18]);
          pair2     <= $signed(product[(6*p + 4)*36 +: 18]) + $signed(product[(6*p + 5)*36 +: 18]);
          sum       <= {{2{pair0[18]}}, pair0} + {{2{pair1[18]}}, pair1} + {{2{pair2[18]}}, pair2};
          predicted <= clip(sum);
          current   <= current_half[8*p +: 8];
          distance  <= (current > predicted) ? current - predicted : predicted - current;
          signed_difference <= {1'b0, current} - {1'b0, predicted};
        end

      assign difference[8*p +: 8] = distance;
      assign offset[9*p +: 9]     = signed_difference;
      assign predicted_tap[8*p +: 8] = predicted;
      assign current_tap[8*p +: 8]   = current;
    end
  endgenerate

  always @(posedge gclk)
    if (gce)
      difference_sum <= {2'd0, difference[7:0]} + {2'd0, difference[15:8]} +
                        {2'd0, difference[23:16]} + {2'd0, difference[31:24]};

  always @(posedge gclk)
    if (gce)
      offset_sum <= {{2{offset[8]}}, offset[8:0]}   + {{2{offset[17]}}, offset[17:9]} +
                    {{2{offset[26]}}, offset[26:18]} + {{2{offset[35]}}, offset[35:27]};

  // BLOCK OFFSET
  // The offset of a candidate is D / 64 rounded down after adding 32. The
  // differences wait in an 18-stage delay line until D is known and are
  // taken again, so the offset cost ends 19 cycles after the SAD while the
  // next candidate is matched.
  localparam WAIT = 18;

  reg  [14:0]       block_sum;
  reg  [8:0]        block_offset;
  reg  [36*WAIT-1:0] waiting;
  wire [15:0]       rounded_sum = {block_sum[14], block_sum} + 16'd32;
  wire [35:0]       waiting_out = waiting[36*WAIT-1 -: 36];

  always @(posedge gclk)
    if (gce) begin
      if (run_pipe[5])
        block_sum <= (first_pipe[5] ? 15'd0 : block_sum) + {{4{offset_sum[10]}}, offset_sum};
      if (last_pipe[6])
        block_offset <= rounded_sum[14:6];
      waiting <= {waiting[36*WAIT-37:0], offset};
    end

  wire [35:0] offset_difference;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_offset
      wire signed [10:0] shifted = $signed({{2{waiting_out[9*p + 8]}}, waiting_out[9*p +: 9]}) -
                                   $signed({{2{block_offset[8]}}, block_offset});
      reg         [8:0]  offset_distance;

      always @(posedge gclk)
        if (gce)
          offset_distance <= shifted[10] ? 9'd0 - shifted[8:0] : shifted[8:0];

      assign offset_difference[9*p +: 9] = offset_distance;
    end
  endgenerate

  reg [10:0] offset_distance_sum;

  always @(posedge gclk)
    if (gce)
      offset_distance_sum <= {2'd0, offset_difference[8:0]}   + {2'd0, offset_difference[17:9]} +
                             {2'd0, offset_difference[26:18]} + {2'd0, offset_difference[35:27]};

  // HORIZONTAL ACTIVITY
  // Neighbours inside the four pixels, and across the two halves of a line
  // with the last pixel of the half before.
  reg [7:0]  current_last;
  reg [7:0]  step1, step2, step3, step_across;
  reg [9:0]  activity_sum;
  reg [3:0]  half3;                    // match cycle of the pixels at the predicted stage

  function [7:0] distance_of;
    input [7:0] a;
    input [7:0] b;
    distance_of = (a > b) ? a - b : b - a;
  endfunction

  always @(posedge gclk)
    if (gce) begin
      current_last <= current_tap[31:24];
      step1        <= distance_of(current_tap[15:8], current_tap[7:0]);
      step2        <= distance_of(current_tap[23:16], current_tap[15:8]);
      step3        <= distance_of(current_tap[31:24], current_tap[23:16]);
      step_across  <= half3[0] ? distance_of(current_tap[7:0], current_last) : 8'd0;
      activity_sum <= {2'd0, step1} + {2'd0, step2} + {2'd0, step3} + {2'd0, step_across};
    end

  always @(posedge gclk)
    if (gce && run_pipe[5]) begin
      sad         <= (first_pipe[5] ? penalty_q : sad) + {5'd0, difference_sum};
      activity    <= (first_pipe[5] ? 14'd0 : activity) + {4'd0, activity_sum};
    end

  always @(posedge gclk)
    if (gce && run_pipe[24])
      offset_cost <= (first_pipe[24] ? 15'd0 : offset_cost) + {4'd0, offset_distance_sum};

  // TRACE TAP
  // The coefficient base stays in the upper read address bits until the
  // next coefficient read, which starts after the load.
  reg [4:0] base_loaded;               // copy, bank, phase

  always @(posedge gclk)
    if (gce) begin
      half3 <= half2;
      if (load)
        base_loaded <= coef_raddr[7:3];
    end

  // The select clears the tap rather than a reset, so it maps onto the
  // flip-flops' synchronous reset and costs no LUT.
  always @(posedge clk)
    if (trace_select)
      trace_tap <= {penalty_q[7:0], coef_zero, base_loaded, trace_candidate, load && gce,
                    first_pipe[3], run_pipe[3], half3, sad, current_tap, predicted_tap};
    else
      trace_tap <= 118'd0;

  // Round to nearest with +128, arithmetic shift by 8, clip to 0..255
  function [7:0] clip;
    input signed [20:0] value;
    reg   signed [21:0] rounded;
    begin
      rounded = {value[20], value} + 22'sd128;
      if (rounded[21])
        clip = 8'd0;
      else if (|rounded[20:16])
        clip = 8'd255;
      else
        clip = rounded[15:8];
    end
  endfunction

endmodule
