// Event crossing: rising edge stretched at the source, me_sync and edge detect at the destination.
module me_pulse_sync #(
  parameter STRETCH = 8                   // source cycles high, then as many low
) (
  // SOURCE SIDE
  input  wire src_clk,
  input  wire src_rst_n,
  input  wire src_event,                  // strobe or level, taken on its rising edge

  // DESTINATION SIDE
  input  wire dst_clk,
  input  wire dst_rst_n,
  output reg  dst_pulse                   // one cycle per source pulse
);

  localparam            BITS = $clog2(STRETCH + 1);
  localparam [BITS-1:0] LAST = STRETCH - 1;

  // SOURCE
  reg            event_before;
  reg            pending;
  reg            pulse;
  reg            gap;
  reg [BITS-1:0] count;

  wire rising = src_event && !event_before;

  // An event during the high phase is merged into it. One during the low
  // phase waits as pending and starts the next pulse when the gap ends.
  always @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      event_before <= 1'b0;
      pending      <= 1'b0;
      pulse        <= 1'b0;
      gap          <= 1'b0;
      count        <= {BITS{1'b0}};
    end else begin
      event_before <= src_event;

      if (pulse) begin
        if (count == LAST) begin
          pulse <= 1'b0;
          gap   <= 1'b1;
          count <= {BITS{1'b0}};
        end else
          count <= count + 1'b1;
      end else if (gap) begin
        if (count == LAST) begin
          gap   <= 1'b0;
          count <= {BITS{1'b0}};
        end else
          count <= count + 1'b1;
        if (rising)
          pending <= 1'b1;
      end else if (rising || pending) begin
        pulse   <= 1'b1;
        pending <= 1'b0;
      end
    end

  // DESTINATION
  wire pulse_seen;
  reg  seen_before;

  me_sync u_pulse_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(pulse), .q(pulse_seen));

  always @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      seen_before <= 1'b0;
      dst_pulse   <= 1'b0;
    end else begin
      seen_before <= pulse_seen;
      dst_pulse   <= pulse_seen && !seen_before;
    end

endmodule
