`timescale 1ns / 1ps
// Held copies of me_sync_held against its synchronizer output.
module tb_sync_held;

  localparam COPIES = 3;

  reg               clk = 1'b0;
  reg               rst_n = 1'b0;
  reg               d = 1'b0;
  wire              q;
  wire [COPIES-1:0] held;
  integer           errors = 0;
  integer           rises = 0;
  integer           cycle = 0;
  integer           released [0:COPIES];   // cycles since q fell, per copy
  integer           n;
  reg               q_before;
  reg  [COPIES-1:0] held_before;

  me_sync_held #(.RESET(1), .COPIES(COPIES)) u_dut (.clk(clk), .rst_n(rst_n), .d(d), .q(q), .held(held));

  always #5 clk = ~clk;

  // STIMULUS
  // Pulses of one to six cycles at random gaps, changed away from the edge.
  initial begin
    #23 rst_n = 1'b1;
    repeat (400) begin
      @(posedge clk);
      #2 d = ($random % 4 == 0) ? ~d : d;
    end
    if (rises < 20) begin
      $display("FAIL sync_held: only %0d rising edges of q seen", rises);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS sync_held");
    else
      $display("FAIL sync_held: %0d errors", errors);
    $finish;
  end

  // CHECKS
  // Every copy is high whenever q is, rises on the edge where q rises, and
  // copy n falls n + 1 edges after q.
  always @(posedge clk) begin
    #1;
    cycle = cycle + 1;
    if (rst_n) begin
      if (q && !q_before)
        rises = rises + 1;
      for (n = 0; n < COPIES; n = n + 1) begin
        if (q && !held[n]) begin
          $display("ERROR %0d: copy %0d low while q is high", cycle, n);
          errors = errors + 1;
        end
        if (q && !q_before && !(held[n] && !held_before[n]) && !held_before[n]) begin
          $display("ERROR %0d: copy %0d did not rise with q", cycle, n);
          errors = errors + 1;
        end
      end
      if (q)
        released[0] = 0;
      else
        released[0] = released[0] + 1;
      for (n = 0; n < COPIES; n = n + 1) begin
        if (!q && released[0] >= 1 && released[0] <= n + 1 && !held[n]) begin
          $display("ERROR %0d: copy %0d released %0d cycles after q fell", cycle, n, released[0]);
          errors = errors + 1;
        end
        if (!q && released[0] > n + 1 && held[n] && !d_recent(n)) begin
          $display("ERROR %0d: copy %0d still high %0d cycles after q fell", cycle, n, released[0]);
          errors = errors + 1;
        end
      end
    end
    q_before    = q;
    held_before = held;
  end

  // A copy may stay high while meta already shows a new assertion.
  reg [7:0] d_history = 8'd0;

  always @(posedge clk)
    d_history <= {d_history[6:0], d};

  function d_recent;
    input integer copy;
    begin
      d_recent = |(d_history & ((8'd1 << (copy + 2)) - 1));
    end
  endfunction

  initial released[0] = 100;

endmodule
