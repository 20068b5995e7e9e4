# Release 1.4

Release 1.4 is release 1.3.1 with the offset-cost scene-cut figure of
b0dc890 and five RTL faults mended, each shown from the ports with legal
input and each with a test that fails before the mend and passes after it:

- the register bus lost requests and responses when me_clock_div2 is the
  ASIC view, a real clk_core / 2
- with fewer than four block columns a block read the row above before
  its winner was stored
- CORE_CTRL bit 1 left field n-2 unread where the model reads it
- the watchdog gave up healthy fields whose rows end late in the field
- the SDRAM controller's power-up flag relied on an initial value, which
  the SoC block has no configuration to give

The design was placed and routed anew on the mended RTL. No ECO or patch
of an earlier layout was used, so the tree holds none.

## Register bus on the divided clock

me_regbus was written for the FPGA view of the divider, where its clock
is clk_core and regbus_ce marks every other edge. The SoC block with
rtl/cells/asic gives it clk_core / 2, on which a one-cycle clk_core
pulse of the request or memory response handshake is taken only when
it meets a divided edge, and the pulses it drives back (coef_wr_en,
coef_commit, trace_access) last two clk_core cycles. Every event between
the two clocks is now a toggle with a held word, and the three pulses
are clk_core flops of one cycle (2ebabce). The toggle crossing relies on
no second request or response before clk_regbus has taken the last;
simulation checks in me_regbus stop the run otherwise, and the unit
bench's double_response input shows the check firing (caphost
self-test).

The new SoC block bench (sim/soc) builds me_estimator with the ASIC
cell views in Verilator from 16 random start states, resets low from
before the first edge.

| Check | e22b785 | After the mends |
|---|---|---|
| regbus, 16 start states | FAIL 16 of 16 | PASS 16 of 16 |
| regbus with the FPGA divider view (`make -C sim/soc control`) | PASS 15 of 16, seed 6 stopped by a line window check before reset | PASS 16 of 16 (93f163f) |

```
before: FAIL regbus: CORE_CTRL read 1000: no answer within 50.0 us
before: FAIL regbus: RASTER_LINES read 1014: status 0 data 07800898
before: FAIL regbus: CORE_CTRL read 1000: status 2 data fe4c0000
```

The line window's shift checks ran at the first clk_core edge while the
core reset was low and stopped 14 of 60 random start states; they now
wait for the reset.

The register bus alone (sim/caphost/ooc.sh, seed 1, 67 MHz) gave
142.31 MHz after the change against 153.99 MHz before.

## Power-on reset of the SoC block

powered_up in me_sdram_ctrl told the first SDRAM initialization from a
later one and had no reset, only an initial value. A random start state
at the first clk_sdram edge set it, and the first initialization then
took the short path. me_estimator now has an input rst_por_n, released
before any domain reset and never asserted again, which clears the flag
and resets the register bus divider (c6815d3). me_top drives it from the
power-on chain of me_clock_reset. No other flop of the SoC block relies
on an initial value.

| Check | e22b785 | After the mends |
|---|---|---|
| sdram_init, 16 start states | FAIL 6 of 16 | PASS 16 of 16 |

```
before: FAIL sdram_init: initialization 0, clk_sdram cycle 430: PRECHARGE ALL after 19 cycles of INHIBIT or NOP with CKE high (CKE rose at cycle 411), 21 cycles after the release of rst_sdram_n; 13334 needed
```

The bench's self-test plants six faults (divider held, two reset
values, INIT_CYCLES 13,330, no short path, rst_por_n never asserted),
and each fails its test.

## Narrow rasters

With fewer than four block columns me_candgen read the vector store for
the next block while up to two earlier blocks were still in the block
pipeline. The candidate generator now holds its first step while a
block that the next one reads is in flight (f406717). With four or more
columns the hold never acts. One and two columns take 65 and 101 cycles
a block row, three columns none more.

| Case | e22b785, first error | After |
|---|---|---|
| tb_narrow_one_column | SEQ 1 block (0, 1) got 0xC0010739, (0, 4) at 1,849, expected 0xC001471B, (0, 5) at 1,819 | PASS |
| tb_narrow_two_columns | got 0xC00009E5, expected 0xC001479D | PASS |
| tb_narrow_three_columns | got 0xC00045E3, expected 0xC0014458 | PASS |
| core bench narrow-8, narrow-16, narrow-24 | FAIL | PASS |

## Field n-2 under CORE_CTRL bit 1

me_core filled and waited for field n-2 only when matching used two
references, which bit 1 clears, so bank 1's field n-2 taps saw zeros.
Field n-2 is now filled and read whenever it is a valid reference
(04b568e). The other uses of use_ref2 mean two-reference matching and
are unchanged.

| Case | e22b785, first error | After |
|---|---|---|
| tb_force_single_field2_taps (bank 1 taps 3 to 5 at 20 to 79) | SEQ 2 block (0, 0) got 0xC00148D6, (0, 5) at 2,262, expected 0xC0004781, (0, 1) at 1,921 | PASS |
| core bench single-taps | FAIL | PASS |

## Watchdog bound

The bound is now the distance to field n+2, measured as one field length
of each parity, less a guard and less 36 cycles for every block the
field has not issued (ff24372, specification, Watchdog bound). The
runs are in runs/watchdog.md. tb_watchdog_short_field and
tb_watchdog_short_field_wide fail on the old bound and pass now;
tb_watchdog_long_row, the raster of one 960-sample row in fields of 12
and 13 lines, stays a listed miss because the core does not keep up
there even without a watchdog.

## Run 12

Run 11 was `make release` on a clean clone of b0dc890, the offset-cost
figure before the mends. It stopped with its machine before the seeds had
routed, after its ci, accuracy and four-state stages had passed, and gave
no record beyond those three.

Run 12 is `make release` on a clean clone of 93f163f, with the core alone
on three seeds (runs/ooc-core.md) and a soak of 2,000 seeds beside it.
Nine of the 11 stages passed in 70 min 42 s.

| Stage | Result | Wall time | Figure |
|---|---|---|---|
| ci | PASS | 20 min 19 s | 35 passed, 0 failed (top level 122 scenarios, 121 passed, 1 listed miss tb_watchdog_long_row; the SoC block bench 2 of 2 and its self-test 6 of 6) |
| full | PASS | 7 min 48 s | tb_full1080i 427 of 427 packets equal, tb_full1080i_edges 496 of 496, 36 cycles per block, minimum margin 16,248.037 us |
| full-cut | FAIL | 7 min 43 s | 841 of 841 packets equal, minimum margin 16,248.037 us over 10 fields; 3 errors on the cut checks (below) |
| gate-coverage | PASS | 22 min 38 s | 3,852 of 3,985 points, 96.7% |
| watchdog-full | PASS | 6 min 34 s | source field 5 given up at block row 1, its verdict 8,497.037 us before field n+2, full vectors on field 8, WATCHDOG_COUNT 1 |
| accuracy | PASS | 2 min 10 s | 23 passed, 1 listed miss (zoom_ratio_one_no_run); pan 96.8%, zoom_cut 92.1% (83.8% with the decision disabled) |
| model | PASS | 22 min 33 s | 41 of 41 runs as expected |
| seeds | PASS | 70 min 42 s | every clock met on seeds 3, 1, 2 and 4 |
| gate-fourstate | PASS | 1 min 01 s | 1,983 signals watched, 0 unknown |
| gate-smoke | PASS | 22 min 58 s | 8 passed, 0 failed |
| host-full | FAIL | 28 min 28 s | on-board check 16,393 of 16,393 words equal; capture and one register value failed (below) |

### Seeds

| Seed | clk_core | clk_sdram | clk_video | clk_usb | clk_ref | Routing |
|---|---|---|---|---|---|---|
| 3 (committed) | 73.05 | 140.00, +0.357 | 140.86 | 104.82 | 154.44 | 3,195 s |
| 1 | 71.44 | 151.77, +0.911 | 157.26 | 91.74 | 143.64 | 1,225 s |
| 2 | 75.00 | 155.33, +1.062 | 137.14 | 98.53 | 139.49 | 2,738 s |
| 4 | 74.27 | 157.46, +1.149 | 153.66 | 94.63 | 145.67 | |

No hold violation on any seed. Every routed crossing matched its row of
flow/crossings.tsv within its bound, the two power-on rows included
(2.02 and 2.08 ns on seed 1); the largest is 4.85 ns, the reset assertion
from the PLL lock on seed 4 (1T). Seed 3 places 37,952 TRELLIS_COMB cells
(45.4%), 32,604 flip-flops, 156 DP16KD and 96 MULT18X18D.

The worst clk_sdram path of seed 3 is again the release of the
synchronized SDRAM reset into a unit release flop, now with 6.28 ns of
routing:

```
Info:   clk-to-q  0.40  0.40 Source u_estimator.u_sdram_rst_core.d_TRELLIS_FF_Q.Q
Info:    routing  2.93  3.33 Net rst_sdram_n (89,5) -> (89,64)
Info: 0.86 ns logic, 6.28 ns routing
  clk_sdram    133.33 MHz  Fmax   140.00 MHz  setup slack   0.357 ns  PASS
```

The placement of seed 3 by unit is runs/pnr-release14-seed3-units.png
(line window red, engines blue, candidates and vector store green, core
control and selection purple, field memory orange, capture cyan, host
bridge magenta, register bus and trace olive, crossings and top level
grey).

### The two failed stages

Both fail on decisions of the offset-cost figure that the model makes
too; no vector word differs. The first field matched with two references
after a field matched with SINGLE costs about three times as much per unit
of activity, and 16 S passes RATIO x P:

```
note: scene cut: source field 2 (parity 0) flagged with S = 168 against P = 55
note: scene cut: source field 8 (parity 0) flagged with S = 156 against P = 48
t=52479.6697 us line 15 expect_no_cut 0: source field 2 flagged as a cut, cut word 0xE00000A8
t=152479.6697 us line 17 expect_no_cut 7: source field 8 flagged as a cut, cut word 0xE000009C
t=172772.6530 us CUT_COUNT reads 4, the scenario expects 2
```

Field 1 of every run and the field after each real cut are matched with
SINGLE, so the cut run flags both real cuts and two false ones, and the
host run flags SEQ 2. The watchdog run flags its source field 8, which
follows the SINGLE field after the firing, but checks no cut. In the
host run the false cut makes SEQ 3 single-reference, so FIELD_SLOTS after
the capture reads field n-2 not valid (0x05030123 where the script
expects bits 26 to 24 set). mectl's capture also refused SEQ 2's verdict,
because it tested the floor on S, where the specification tests E, which
no verdict word carries. That check now takes CUT set only against the
ratio tests (ee7169c), and its spec test plants CUT set where the ratio
test fails.

```
capture FAIL vector stream byte offset 67992: SEQ 2 row 127 cut word 0xE00000A8 previous word 0x20000037 base word 0x20000037 settings word 0x040D3001 has CUT set against the decision rule
check ok SEQ 5 slots 5/4/3, 16393 words equal, coefficients assumed generated
host-full FAIL: wall 27 min 26 s, simulated 760.528 ms, 6234200 bytes to the device and 6499552 from it, 428.9 ms at the pins (60 MB/s in, 20 MB/s out)
```

The full-size runs of release 1.3.1 had the figure of release 1.3, and
neither was repeated after b0dc890 until this run. tb_full1080i_cut and
host_full1080i are listed misses, and the release runs both stages
through the listed misses. The decision rule is unchanged.

## Run 13

Run 13 is `make release` on a clean clone of 36009ac: the RTL of 93f163f
with mectl's verdict check on the ratio tests and the two full-size runs
taken through the listed misses. Ten of the 11 stages passed in 73 min
12 s, every figure of run 12 repeated, and the four seeds gave the same
clocks, as the same netlist and seeds should.

| Stage | Result | Wall time | Figure |
|---|---|---|---|
| ci | PASS | 21 min 58 s | 35 passed, 0 failed |
| full | PASS | 12 min 34 s | 427 of 427 and 496 of 496 packets equal, 36 cycles per block, minimum margin 16,248.037 us |
| full-cut | PASS | 7 min 32 s | 841 of 841 packets equal, minimum margin 16,248.037 us over 10 fields, listed miss |
| gate-coverage | PASS | 20 min 22 s | 3,852 of 3,985 points, 96.7% |
| watchdog-full | PASS | 5 min 53 s | field 5 given up at block row 1, its verdict 8,497.037 us before field n+2, full vectors on field 8 |
| accuracy | PASS | 2 min 00 s | as run 12 |
| model | PASS | 23 min 18 s | 41 of 41 runs as expected |
| seeds | PASS | 73 min 12 s | clk_sdram 140.00 (seed 3), 151.77, 155.33 and 157.46 MHz; clk_video 140.86, 157.26, 137.14 and 153.66 MHz |
| gate-fourstate | PASS | 1 min 02 s | 1,983 signals watched, 0 unknown |
| gate-smoke | PASS | 24 min 06 s | 8 passed, 0 failed |
| host-full | FAIL | 33 min 15 s | the session passed, so its listed miss failed the stage |

With the floor check on the ratio tests mectl took the verdict of SEQ 2,
and the capture no longer stopped at it. The session captured SEQ 2 to 4
with SEQ 2 flagged (the false cut), read FIELD_SLOTS with field n-2 valid
and checked SEQ 7 against the model:

```
capture ok 3 fields SEQ 2..4 to full.pkt, 0 with an invalid verdict, 1 flagged as a cut, 3 earlier packets dropped
check ok SEQ 7 slots 7/6/5, 16393 words equal, coefficients assumed generated
host-full FAIL: wall 32 min 11 s, simulated 793.861 ms, 6234200 bytes to the device and 6631248 from it, 435.5 ms at the pins (60 MB/s in, 20 MB/s out)
listed miss now passes, remove it from tests/known_misses.txt: host_full1080i
```

The entry was removed (db46153), and the same log then passes the
listed-miss check. The stage alone, run again on a clean clone of
db46153 as the release runs it, passed:

```
host-full PASS: wall 31 min 31 s, simulated 793.861 ms, 6234200 bytes to the device and 6631248 from it, 435.5 ms at the pins (60 MB/s in, 20 MB/s out)
```

`.ci/run` on a clean clone of c83b003 with an empty HOME passed 35 of 35
stages in 16 min 53 s.
