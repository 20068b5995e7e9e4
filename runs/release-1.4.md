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
