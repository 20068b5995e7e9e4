// Block timetable: fetch and engine schedule, the slot 6 and 7 loop and winner selection.
module me_blockpipe #(
  parameter V    = 8,
  parameter M    = 34,
  parameter SB   = 5,
  parameter TAGW = 40
) (
  input  wire            clk,
  input  wire            rst_n,

  // BLOCK ISSUE
  input  wire            issue,
  output wire            can_issue,
  output wire            busy,
  input  wire [7:0]      bx,
  input  wire [SB-1:0]   row_line,       // RAM of line 8 by - V - 1
  input  wire [SB-1:0]   cur_line,       // RAM of line 8 by
  input  wire            parity,
  input  wire            first_in_row,
  input  wire            single,         // coefficient bank 1
  input  wire [95:0]     candidates,     // slots 0-5
  input  wire [15:0]     base6,
  input  wire [15:0]     update2,
  input  wire [7:0]      vx_low,
  input  wire [7:0]      vx_high,
  input  wire [63:0]     penalties,
  input  wire            coef_copy,
  input  wire [TAGW-1:0] tag,

  // WINDOW
  output wire            fetch_go,
  output wire [8:0]      f1_word,
  output wire [SB-1:0]   f1_line,
  output wire [1:0]      f1_offset,
  output wire [8:0]      f2_word,
  output wire [SB-1:0]   f2_line,
  output wire [1:0]      f2_offset,
  output wire            cur_go,
  output wire [8:0]      cur_word,
  output wire [SB-1:0]   cur_line_out,

  // ENGINES
  output wire [3:0]      coef_go,
  output wire [4:0]      coef_base,
  output wire [3:0]      load,
  output wire [7:0]      penalty,
  input  wire [59:0]     sad,
  input  wire [59:0]     offset_cost,
  input  wire [13:0]     activity,       // engine 0

  // RESULT
  output reg             result_valid,
  output reg  [7:0]      win_vx,
  output reg  [7:0]      win_vy,
  output reg  [13:0]     win_cost,
  output reg             figure_valid,     // offset cost and activity of the last result
  output reg  [13:0]     win_offset_cost,  // lowest offset cost of the block's candidates, saturated
  output reg  [13:0]     win_activity,
  output reg  [2:0]      win_slot,
  output reg  [111:0]    costs,
  output reg  [TAGW-1:0] result_tag,

  // TRACE TAP SOURCES
  output wire            trace_formed,     // the block's eight candidates are in place
  output wire [127:0]    trace_candidates, // slots 0-7, vx in 15:8 and vy in 7:0
  output wire [TAGW-1:0] trace_tag,
  output wire [71:0]     trace_engines     // per engine: vy, vx, slot of the candidate loaded last
);

  // TIMETABLE
  // Offsets from the issue cycle. Slot k is fetched at FETCH_k and matched on
  // engine k mod 4 from FETCH_k + 9; its cost leaves the engine at FETCH_k + 31.
  // Slots 6 and 7 are clamped at FETCH_6 - 1 from the winner of the block to
  // the left, which is ready at offset 58 of that block, so blocks are issued
  // at least PERIOD cycles apart.
  localparam FETCH0 = 1,  FETCH1 = 4,  FETCH2 = 7,  FETCH3 = 10;
  localparam FETCH4 = 17, FETCH5 = 20, FETCH6 = 23, FETCH7 = 26;
  localparam CUR    = 1;
  localparam CLAMP  = FETCH6 - 1;
  localparam HANDOVER = 30;            // block context moves to the result side
  localparam BEST   = FETCH5 + 32;
  localparam FINAL  = FETCH7 + 31;
  localparam PERIOD = FINAL + 1 - CLAMP;

  reg [95:0] timeline;
  reg [6:0]  since;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      timeline <= 96'd0;
      since    <= 7'd127;
    end else begin
      timeline <= {timeline[94:0], issue};
      if (issue)
        since <= 7'd1;
      else if (since != 7'd127)
        since <= since + 7'd1;
    end

  assign can_issue = since >= PERIOD;
  // The gates open one cycle after the issue, when the first fetch and
  // coefficient reads start, so the enables depend on registers only.
  assign busy      = timeline != 96'd0;

  function at;
    input [95:0] line;
    input integer offset;
    at = line[offset - 1];
  endfunction

  // ISSUE CONTEXT
  reg [7:0]      bx_a;
  reg [SB-1:0]   row_line_a, cur_line_a;
  reg            parity_a, first_a, single_a, copy_a;
  reg [95:0]     cand_a;
  reg [15:0]     base6_a, update2_a;
  reg [7:0]      low_a, high_a;
  reg [63:0]     penalties_a;
  reg [TAGW-1:0] tag_a;

  always @(posedge clk)
    if (issue) begin
      bx_a        <= bx;
      row_line_a  <= row_line;
      cur_line_a  <= cur_line;
      parity_a    <= parity;
      first_a     <= first_in_row;
      single_a    <= single;
      copy_a      <= coef_copy;
      cand_a      <= candidates;
      base6_a     <= base6;
      update2_a   <= update2;
      low_a       <= vx_low;
      high_a      <= vx_high;
      penalties_a <= penalties;
      tag_a       <= tag;
    end

  // SLOTS 6 AND 7
  reg  [7:0]  win_vx_loop, win_vy_loop;
  reg  [15:0] cand6, cand7;
  wire [15:0] base = first_a ? base6_a : {win_vx_loop, win_vy_loop};
  wire [7:0]  vx6, vy6, vx7, vy7;

  me_clamp #(.V(V)) u_clamp6 (.base_vx(base[15:8]), .base_vy(base[7:0]), .update_vx(8'd0), .update_vy(8'd0),
    .vx_low(low_a), .vx_high(high_a), .vx(vx6), .vy(vy6));
  me_clamp #(.V(V)) u_clamp7 (.base_vx(base[15:8]), .base_vy(base[7:0]), .update_vx(update2_a[15:8]),
    .update_vy(update2_a[7:0]), .vx_low(low_a), .vx_high(high_a), .vx(vx7), .vy(vy7));

  always @(posedge clk)
    if (at(timeline, CLAMP)) begin
      cand6 <= {vx6, vy6};
      cand7 <= {vx7, vy7};
    end

  // FETCH PARAMETERS
  wire go0 = at(timeline, FETCH0), go1 = at(timeline, FETCH1), go2 = at(timeline, FETCH2);
  wire go3 = at(timeline, FETCH3), go4 = at(timeline, FETCH4), go5 = at(timeline, FETCH5);
  wire go6 = at(timeline, FETCH6), go7 = at(timeline, FETCH7);

  wire [15:0] vector = go0 ? cand_a[15:0]  : go1 ? cand_a[31:16] : go2 ? cand_a[47:32] :
                       go3 ? cand_a[63:48] : go4 ? cand_a[79:64] : go5 ? cand_a[95:80] :
                       go6 ? cand6 : cand7;

  wire signed [8:0]  vx = $signed({vector[15], vector[15:8]});
  wire signed [8:0]  vy = $signed({vector[7], vector[7:0]});
  wire signed [12:0] origin = $signed({2'b00, bx_a, 3'b000});
  wire signed [12:0] vx_wide = {{4{vx[8]}}, vx};
  wire signed [12:0] x1 = origin - vx_wide;
  wire signed [12:0] x2 = origin - (vx_wide <<< 1);
  wire signed [8:0]  a1 = $signed({8'd0, parity_a}) + ((-vy) >>> 3);
  wire signed [8:0]  a2 = (9'sd2 - vy) >>> 2;
  localparam integer SPAN_INT  = V;
  localparam integer DEPTH_INT = M;
  localparam [7:0]   SPAN  = SPAN_INT[7:0];
  localparam [7:0]   DEPTH = DEPTH_INT[7:0];
  wire [7:0]         reach1 = {{(8-SB){1'b0}}, row_line_a} + a1[7:0] + SPAN;
  wire [7:0]         reach2 = {{(8-SB){1'b0}}, row_line_a} + a2[7:0] + SPAN;
  wire [7:0]         wrap1  = (reach1 >= DEPTH) ? reach1 - DEPTH : reach1;
  wire [7:0]         wrap2  = (reach2 >= DEPTH) ? reach2 - DEPTH : reach2;

  assign fetch_go  = go0 | go1 | go2 | go3 | go4 | go5 | go6 | go7;
  assign f1_word   = x1[10:2];
  assign f1_offset = x1[1:0];
  assign f2_word   = x2[10:2];
  assign f2_offset = x2[1:0];
  assign f1_line   = wrap1[SB-1:0];
  assign f2_line   = wrap2[SB-1:0];

  assign cur_go       = at(timeline, CUR);
  assign cur_word     = {bx_a, 1'b0};
  assign cur_line_out = cur_line_a;

  // ENGINE CONTROL
  assign coef_go   = {go3 | go7, go2 | go6, go1 | go5, go0 | go4};
  assign coef_base = {copy_a, single_a, vector[2:0]};

  wire [7:0] loading = {at(timeline, FETCH7 + 8), at(timeline, FETCH6 + 8),
                        at(timeline, FETCH5 + 8), at(timeline, FETCH4 + 8),
                        at(timeline, FETCH3 + 8), at(timeline, FETCH2 + 8),
                        at(timeline, FETCH1 + 8), at(timeline, FETCH0 + 8)};

  assign load    = loading[7:4] | loading[3:0];
  assign penalty = loading[0] ? penalties_a[7:0]   : loading[1] ? penalties_a[15:8]  :
                   loading[2] ? penalties_a[23:16] : loading[3] ? penalties_a[31:24] :
                   loading[4] ? penalties_a[39:32] : loading[5] ? penalties_a[47:40] :
                   loading[6] ? penalties_a[55:48] : penalties_a[63:56];

  // TRACE TAP SOURCES
  // Registers and one 2:1 select per engine behind them, so the slot 6 and 7
  // loop gains a load but no logic.
  wire [127:0] all_candidates = {cand7, cand6, cand_a};

  assign trace_formed     = at(timeline, CLAMP + 1);
  assign trace_candidates = all_candidates;
  assign trace_tag        = tag_a;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_engine_candidate
      localparam [2:0] LOW  = e;
      localparam [2:0] HIGH = e + 4;
      wire [15:0] low_vector  = all_candidates[16*e +: 16];
      wire [15:0] high_vector = all_candidates[16*(e+4) +: 16];
      reg  [17:0] loaded;

      always @(posedge clk)
        if (loading[e + 4])
          loaded <= {high_vector[6:0], high_vector[15:8], HIGH};
        else if (loading[e])
          loaded <= {low_vector[6:0], low_vector[15:8], LOW};

      assign trace_engines[18*e +: 18] = loaded;
    end
  endgenerate

  // RESULT CONTEXT
  reg [95:0]     cand_b;
  reg [TAGW-1:0] tag_b;

  always @(posedge clk)
    if (at(timeline, HANDOVER)) begin
      cand_b <= cand_a;
      tag_b  <= tag_a;
    end

  // COSTS
  function [13:0] saturate;
    input [14:0] value;
    saturate = value[14] ? 14'h3FFF : value[13:0];
  endfunction

  reg [13:0] cost0, cost1, cost2, cost3, cost4, cost5, cost6;
  reg [13:0] offset_cost0, offset_cost1, offset_cost2, offset_cost3, offset_cost4, offset_cost5, offset_cost6;
  reg [13:0] activity0;

  always @(posedge clk) begin
    if (at(timeline, FETCH0 + 31)) cost0 <= saturate(sad[14:0]);
    if (at(timeline, FETCH1 + 31)) cost1 <= saturate(sad[29:15]);
    if (at(timeline, FETCH2 + 31)) cost2 <= saturate(sad[44:30]);
    if (at(timeline, FETCH3 + 31)) cost3 <= saturate(sad[59:45]);
    if (at(timeline, FETCH4 + 31)) cost4 <= saturate(sad[14:0]);
    if (at(timeline, FETCH5 + 31)) cost5 <= saturate(sad[29:15]);
    if (at(timeline, FETCH6 + 31)) cost6 <= saturate(sad[44:30]);
  end

  // Offset cost of each slot, 19 cycles after its cost, and the activity
  // of the block from slot 0
  always @(posedge clk) begin
    if (at(timeline, FETCH0 + 50)) offset_cost0 <= saturate(offset_cost[14:0]);
    if (at(timeline, FETCH1 + 50)) offset_cost1 <= saturate(offset_cost[29:15]);
    if (at(timeline, FETCH2 + 50)) offset_cost2 <= saturate(offset_cost[44:30]);
    if (at(timeline, FETCH3 + 50)) offset_cost3 <= saturate(offset_cost[59:45]);
    if (at(timeline, FETCH4 + 50)) offset_cost4 <= saturate(offset_cost[14:0]);
    if (at(timeline, FETCH5 + 50)) offset_cost5 <= saturate(offset_cost[29:15]);
    if (at(timeline, FETCH6 + 50)) offset_cost6 <= saturate(offset_cost[44:30]);
    if (at(timeline, FETCH0 + 31)) activity0    <= activity;
  end

  // BEST OF SLOTS 0 TO 5
  reg [13:0] best_cost;
  reg [2:0]  best_slot;
  reg [13:0] scan_cost;
  reg [2:0]  scan_slot;

  // Pairwise tree, the left operand keeps a tie
  wire        pick01 = cost1 < cost0;
  wire        pick23 = cost3 < cost2;
  wire        pick45 = cost5 < cost4;
  wire [13:0] cost01 = pick01 ? cost1 : cost0;
  wire [13:0] cost23 = pick23 ? cost3 : cost2;
  wire [13:0] cost45 = pick45 ? cost5 : cost4;
  wire [2:0]  slot01 = pick01 ? 3'd1 : 3'd0;
  wire [2:0]  slot23 = pick23 ? 3'd3 : 3'd2;
  wire [2:0]  slot45 = pick45 ? 3'd5 : 3'd4;
  wire        pick03 = cost23 < cost01;
  wire [13:0] cost03 = pick03 ? cost23 : cost01;
  wire [2:0]  slot03 = pick03 ? slot23 : slot01;

  always @(*) begin
    scan_cost = cost03;
    scan_slot = slot03;
    if (cost45 < cost03) begin
      scan_cost = cost45;
      scan_slot = slot45;
    end
  end

  always @(posedge clk)
    if (at(timeline, BEST)) begin
      best_cost <= scan_cost;
      best_slot <= scan_slot;
    end


  // WINNER
  // Ties go to the lower slot, so slot 6 and 7 win only when strictly lower.
  wire [13:0] cost7 = saturate(sad[59:45]);
  wire        take6 = (cost6 < best_cost) && (cost6 <= cost7);
  wire        take7 = (cost7 < best_cost) && (cost7 < cost6);

  reg [15:0] best_vector;

  always @(*)
    case (best_slot)
      3'd0:    best_vector = cand_b[15:0];
      3'd1:    best_vector = cand_b[31:16];
      3'd2:    best_vector = cand_b[47:32];
      3'd3:    best_vector = cand_b[63:48];
      3'd4:    best_vector = cand_b[79:64];
      default: best_vector = cand_b[95:80];
    endcase

  wire [15:0] chosen = take7 ? cand7 : take6 ? cand6 : best_vector;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= at(timeline, FINAL);

  always @(posedge clk)
    if (at(timeline, FINAL)) begin
      win_vx_loop <= chosen[15:8];
      win_vy_loop <= chosen[7:0];
      win_vx      <= chosen[15:8];
      win_vy      <= chosen[7:0];
      win_cost    <= take7 ? cost7 : take6 ? cost6 : best_cost;
      win_activity <= activity0;
      win_slot    <= take7 ? 3'd7 : take6 ? 3'd6 : best_slot;
      costs       <= {cost7, cost6, cost5, cost4, cost3, cost2, cost1, cost0};
    end

  // SCENE-CUT FIGURE
  // The figure takes the lowest offset cost of the eight candidates, in a
  // compare tree over four cycles. Slot 7 leaves its engine 19 cycles after
  // FINAL, so the block's offset cost follows its result by 20. The block
  // after it takes its first slot's offset cost 13 cycles after the tree
  // has read the slots.
  function [13:0] lower;
    input [13:0] a;
    input [13:0] b;
    lower = (b < a) ? b : a;
  endfunction

  reg [13:0] lower01, lower23, lower45, lower6, lower03, lower46, lower06, offset_cost7;

  always @(posedge clk) begin
    if (at(timeline, FINAL + 17)) begin
      lower01 <= lower(offset_cost0, offset_cost1);
      lower23 <= lower(offset_cost2, offset_cost3);
      lower45 <= lower(offset_cost4, offset_cost5);
      lower6  <= offset_cost6;
    end
    if (at(timeline, FINAL + 18)) begin
      lower03 <= lower(lower01, lower23);
      lower46 <= lower(lower45, lower6);
    end
    if (at(timeline, FINAL + 19)) begin
      lower06      <= lower(lower03, lower46);
      offset_cost7 <= saturate(offset_cost[59:45]);
    end
    if (at(timeline, FINAL + 20))
      win_offset_cost <= lower(lower06, offset_cost7);
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      figure_valid <= 1'b0;
    else
      figure_valid <= at(timeline, FINAL + 20);

  // The result tag carries the block's flags, so it has a reset and is
  // known from power-up.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      result_tag <= {TAGW{1'b0}};
    else if (at(timeline, FINAL))
      result_tag <= tag_b;

endmodule
