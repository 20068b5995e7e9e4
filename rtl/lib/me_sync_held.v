// Two-flop synchronizer with held copies that assert with its output and release one cycle apart after it.
module me_sync_held #(
  parameter RESET  = 0,
  parameter COPIES = 1
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              d,
  output wire              q,
  output wire [COPIES-1:0] held
);

  (* keep *) reg              meta;
  (* keep *) reg              stable;
  reg            [COPIES-1:0] late;    // one flop per consumer, placed by it
  integer                     n;

  // The first copy samples both stages, so it rises on the same edge as
  // stable and falls one edge after it. A consumer that takes a copy never
  // sees the term released while the logic behind it still sees it
  // asserted. Each further copy takes meta and the copy before it, so it
  // also rises with stable and falls one edge after the copy before. Equal
  // copies would be merged by synthesis into one flop.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta   <= RESET[0];
      stable <= RESET[0];
      late   <= {COPIES{RESET[0]}};
    end else begin
      meta    <= d;
      stable  <= meta;
      late[0] <= meta | stable;
      for (n = 1; n < COPIES; n = n + 1)
        late[n] <= meta | late[n-1];
    end

  assign q    = stable;
  assign held = late;

endmodule
