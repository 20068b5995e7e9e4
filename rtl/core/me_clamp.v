// Candidate clamp to the search range and to the horizontal limits of the block.
module me_clamp #(
  parameter V = 8
) (
  input  wire [7:0] base_vx,
  input  wire [7:0] base_vy,
  input  wire [7:0] update_vx,
  input  wire [7:0] update_vy,
  input  wire [7:0] vx_low,            // max(-64, -4 (W/8 - 1 - bx))
  input  wire [7:0] vx_high,           // min(63, 4 bx)
  output wire [7:0] vx,
  output wire [7:0] vy
);

  wire signed [8:0] sum_vx = $signed({base_vx[7], base_vx}) + $signed({update_vx[7], update_vx});
  wire signed [8:0] sum_vy = $signed({base_vy[7], base_vy}) + $signed({update_vy[7], update_vy});
  wire signed [8:0] low    = $signed({vx_low[7], vx_low});
  wire signed [8:0] high   = $signed({vx_high[7], vx_high});
  localparam integer RANGE = 4 * V;
  wire signed [8:0] range  = RANGE[8:0];

  assign vx = (sum_vx < low)    ? vx_low :
              (sum_vx > high)   ? vx_high : sum_vx[7:0];
  assign vy = (sum_vy < -range) ? 8'd0 - range[7:0] :
              (sum_vy > range)  ? range[7:0] : sum_vy[7:0];

endmodule
