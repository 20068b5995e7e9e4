# Progress watchdog runs

The core now gives up a field that is still open when its age reaches
WATCHDOG_BOUND, 2P - P/8 - (R + 36)(W/8 + 1) clk_core cycles after its
start, where P is the last clean field period (the specification's
watchdog bound). The runs below used the Verilator top level of the
watchdog branch on 22 December, built with the stall knobs
ME_KNOB_WITHHOLD_COMMIT (the refill never sees line 12 of the sixth field
committed) and ME_KNOB_DROP_DONE (the done report of the seventh window
command is never sent).

## Reduced raster (CI, `make -C sim/tb watchdog`)

Both knob scenarios pass. Source field 6 is given up, at block row 1 with
the withheld commit and at row 0 with the dropped report, and every packet
of the run equals the model with that field estimated as given up there.
Field 7 comes back with NOREF, field 8 single and field 9 with both
references, and the trace unit triggers on event 11.

```
  vectors: 11 fields estimated by the model, 44 packets expected, 42 received, 42 equal, 0 all-invalid, 0 cut, 2 missing where allowed; 192 valid words (48 single-reference)
  flexible fields: source field 6: committed, first bad line -1, given up at block row 1;
  WATCHDOG_BOUND = 0x000039D3
  WATCHDOG_COUNT = 0x00000001
  note: source field 6: verdict last byte at 1734.370 us, field 8 starts at 1752.857 us, margin 18.487 us
  note: source field 9: every block row VALID with two references
PASS watchdog_withhold_commit
```

WATCHDOG_BOUND reads 14,803, the table's 14,801 for P = 8,081 plus the
start jitter of the measured interval (8,082 cycles).

On a build that also defines ME_KNOB_NO_WATCHDOG the same scenario fails.
Without the watchdog the refill follows the field's commits until the
writer has gone two fields on, so field 6 resumes only as field 8 starts
and its verdict is late at the port:

```
    t=3364.0697 us the watchdog fired 0 times, the scenario expects 1
    t=1788.4197 us verdict of source field 6 left the port after field 8 started
    t=3209.2530 us line 25 trace_expect trigger 2 failed on dump 0: trigger entry -1
FAIL watchdog_withhold_commit (6 errors)
```

The first version of the bound used a guard of P/16. It passed on the
reduced raster but left only 1.0 ms on 1080i, less than the USB readout of
the flushed field, so the guard became P/8 before the 1080i run below.

## Full-size 1080i field (outside CI)

`watchdog_full1080i` on the ME_KNOB_WITHHOLD_COMMIT build passes. Here
source field 0 is captured, so the sixth field started is source field 5.
It took 10 min 41 s of wall time on one core under the load of a CI run.

```
  vectors: 11 fields estimated by the model, 759 packets expected, 703 received, 703 equal, 0 all-invalid, 0 cut, 56 missing where allowed; 117600 valid words (32640 single-reference)
  flexible fields: source field 5: committed, first bad line -1, given up at block row 1;
  WATCHDOG_BOUND = 0x0017702B
  WATCHDOG_COUNT = 0x00000001
  note: source field 8: every block row VALID with two references
PASS watchdog_full1080i
```

| Source field | Verdict last byte | Field n+2 starts | Margin |
|---|---|---|---|
| 4 | 85,953.486 us | 102,173.059 us | 16,219.572 us |
| 5, given up | 118,459.753 us | 118,854.540 us | 394.787 us |
| 6, NOREF | 128,751.353 us | 135,506.392 us | 6,755.039 us |
| 7, single | 140,863.853 us | 152,187.874 us | 11,324.021 us |

WATCHDOG_BOUND reads 1,536,043 cycles (30.72 ms), against 1,536,048 in the
table for P = 832,593. The given-up field left the USB port 0.39 ms before
field n+2, so its 67 flushed rows took about 2.2 ms from the firing to the
last verdict byte, more than the 1.64 ms that 40 MB/s would give. The first
attempt of this run named source field 6 in the scenario, and the
checker duly failed on field 5 (254 errors); the scenario was corrected.

## Full-size run on the merged design

The same scenario on the merged RTL of b0fb79d, whose host bridge writes
20 MB/s, failed with the P/8 guard. The
field was given up at block row 1 as before, but its 67 flushed rows left
the port 0.67 ms after field n+2 started:

```
  note: source field 5: verdict last byte at 119538.436 us, field 7 starts at 118868.740 us, margin -669.696 us
    t=119538.4363 us verdict of source field 5 left the port after field 7 started
FAIL watchdog_full1080i (1 errors)
```

The guard became P/4 (the specification's watchdog bound), which moves the
firing 2.08 ms earlier on 1080i and keeps 11.7 ms between a healthy field's
end and the bound. On the RTL of 3d8485e (the P/4 guard) the run passes
in 4 min 6 s:

```
  WATCHDOG_BOUND = 0x0015D9A6
  WATCHDOG_COUNT = 0x00000001
  note: source field 5: verdict last byte at 117453.153 us, field 7 starts at 118868.740 us, margin 1415.587 us
  note: source field 6: verdict last byte at 126696.753 us, field 8 starts at 135520.592 us, margin 8823.839 us
  note: source field 8: every block row VALID with two references
PASS watchdog_full1080i
```

WATCHDOG_BOUND reads 1,431,974 cycles, the table's value for P = 832,593.
The last verdict byte left 3.28 ms after the firing, about 19.7 MB/s for
the 64.6 kB of flushed rows. `make -C sim/tb watchdog` passes on that
RTL (both knobs, and the build without the watchdog fails). The run is a
stage of `make release` from this change on.

| Guard | Given-up field's verdict before field n+2 | Field n+1 | Host bridge |
|---|---|---|---|
| P/8 (watchdog branch) | 0.39 ms | 6.76 ms | 30 MB/s |
| P/8 (b0fb79d) | -0.67 ms, failed | 6.74 ms | 20 MB/s |
| P/4 | 1.42 ms | 8.82 ms | 20 MB/s |

## CI scenarios

All 46 CI scenarios pass with the end check of WATCHDOG_COUNT. Before the
bound was registered together with its valid flag, the first clean
interval armed the watchdog one cycle early with a bound of zero, and nine
scenarios failed on their first estimated field:

```
    t=3003.1363 us the watchdog fired 1 times, the scenario expects 0
    received packet 5 at t=989.4197 us, source field 1 ... row 127: word 0 (header) got 00FF1300 expected 00FF1900
```

`tb_raster_progressive` and `tb_progressive_midfield` expected one firing
at first. Their broken field waits for a field end that the progressive
raster never brings, and the verdict is BROKEN either way. Since bf7489b
the watchdog stays silent while a field waits only for its field end, and
both expect none.

## Bound from the distance to field n+2 and the work left

The bound 2P - P/4 - F assumed that a field ends about one field period
after its start. A field of one long block row issues its row only after
its last line is in, so on 960 of 1,000 samples, 8 active lines and
fields of 12 and 13 lines the core gave up every field at 10,843 cycles
(WATCHDOG_BOUND 0x2A5B) while its row ran, 13 firings in 14 fields.

The bound is now D - D/256 - (10 W/8 + 1,024) - K, where D is the sum of
the last clean length of each parity and K is 36 cycles for every block
not yet issued (the specification's watchdog bound). A field is given up
only when, issued at the full rate from then on, it could not leave the
core the guard ahead of field n+2. The hardware is adders only: one
stage each for D, the guard and D less the guard, and a seven-step shift
and add for 36 (W/8) R after the field change, with the watchdog held
for 12 cycles meanwhile.

The fault raster still fails, for another reason. With the watchdog
built out, the core falls behind on it by about 80 us a field (margins
-5 to -578 us over 12 fields), so no bound can give every field out in
time there. We take the cause to be the refill of a full window of
reference lines for a field of so few lines, but did not measure it. The same shape with 1,300 samples a line also
falls behind; with 1,400 it keeps up, and there the old bound did not
fire either. We found no raster that both keeps up and trips the old
bound. On the fault raster the new bound fires only at fields that can
no longer make it.

| Run (scratch scenarios, not committed) | Before (e22b785) | After (ff24372 and the rename after it) |
|---|---|---|
| 1,000 samples, 960 active, 8 lines, 12 and 13 lines a field | 13 firings, every verdict BROKEN, no valid word | 4 firings, 480 valid words; fields late without the watchdog too |
| the same with 1,400 samples a line | PASS, 0 firings, WATCHDOG_BOUND 16,970 | PASS, 0 firings, least margin 24.8 us |
| `watchdog_withhold_commit` (r64, stall at row 1) | PASS | PASS, field 6 verdict 18.8 us before field 8 |

```
  WATCHDOG_BOUND = 0x00003A7F
  WATCHDOG_COUNT = 0x00000001
  note: source field 6: verdict last byte at 1748.236 us, field 8 starts at 1767.057 us, margin 18.820 us
PASS watchdog_withhold_commit
```

`make -C sim/tb watchdog` passes (both knobs, the cut case, and the
build without the watchdog fails). `make -C sim/core test` passes 44 of
44 and `make -C sim/core xcheck` passes, its field 3 still given up within
the wait. The 115 scenarios of the CI set passed on the new RTL with the
testbench's old hold rule, and all 115 passed again with the new one on 35be91f.

Not run: `make -C sim/tb watchdog-full` on the new bound, the core out of
context, and `make knobs`. ME_KNOB_STALE_BOUND is taken up in a section
below.

## Rasters that keep up and that the old bound gave up

We looked for rasters on which the core keeps up and the bound of
e22b785 (1.75P - F, P the last interval between two field starts) gives
healthy fields up. The old RTL was built with the testbench of 2f63565,
and a local copy of each RTL printed the age and bound at every field
change, firing and verdict (not committed).

Fields of equal length do not get there. A one-row field ends about
4,500 cycles (W = 960) after its last line, and the old bound fires only
when that exceeds 0.75P - F plus a line. A shorter field leaves too
little time for the refill of its whole window, which for one row reads
all 26 lines of each slot. With 1,400 samples, 960 active, 8 lines and 12
and 13 lines a field, the rows one line before the F edge, the 12-line
field ended 44 cycles short of the old bound, and the build without the
watchdog already missed field n+2 at the port by 12.9 us. At 1,700
samples the old bound kept about 3,300 cycles in hand.

Fields of different length do. The old bound of the short field is 1.75
times its own length, while field n+2 starts after the long one, and a
long field that ends before the next start arrives gets the short
field's interval. Both new CI scenarios put one block row after one
blanking line in each field.

| Scenario | Raster | e22b785 | 2f63565 | 2f63565, ME_KNOB_NO_WATCHDOG | Least margin to field n+2 |
|---|---|---|---|---|---|
| `tb_watchdog_short_field` | 1,400 samples, 960 active, 8 lines, fields of 10 and 18 lines with 1 blanking line | FAIL, 13 firings, at age 12,021 against a healthy end of 13,011, 120 valid words | PASS, 0 firings, 1,560 valid words | PASS | 103.95 us |
| `tb_watchdog_short_field_wide` | 2,800 samples, 1,920 active, 8 lines, fields of 18 and 10 lines with 1 blanking line | FAIL, 12 firings, at age 24,082 against 25,996, no valid word | PASS, 0 firings, 2,640 valid words | PASS | 219.19 us |

```
e22b785, tb_watchdog_short_field:
    received packet 3 at t=1399.4530 us, source field 2 (started t=1105.5105 us, parity 0) row 127: word 0 (header) got 017F1200 expected 017F1800
    t=4565.2100 us the watchdog fired 13 times, the scenario expects 0
FAIL tb_watchdog_short_field (32 errors)
e22b785, tb_watchdog_short_field_wide:
    received packet 1 at t=1762.6530 us, source field 1 (started t=1180.9314 us, parity 1) row 127: word 0 (header) got 00FF1300 expected 00FF1900
FAIL tb_watchdog_short_field_wide (31 errors)
```

On 2f63565 the least distance from a field's age to its bound while it
was open was 8,234 cycles (tb_watchdog_short_field) and 17,889 cycles
(the wide case). Each run takes 8 to 14 s. Both scenarios turn off the
scene-cut decision. These unequal fields flag cuts, as the model does,
and the field after a cut is matched single, so the wide case failed its
full-field checks on fields 7 and 9 with the decision on.

With ME_KNOB_DROP_DONE on the first raster (`watchdog_drop_done_short_field`)
source field 6 is given up before its row at age 19,752 and its verdict
leaves 75.0 us before field 8 starts. `make -C sim/tb watchdog` passes on
2f63565 with this scenario and `watchdog_stale_bound` added:

```
ok   watchdog_withhold_commit on the ME_KNOB_WITHHOLD_COMMIT build
ok   watchdog_drop_done on the ME_KNOB_DROP_DONE build
ok   watchdog_cut on the ME_KNOB_WITHHOLD_COMMIT build
ok   watchdog_drop_done_short_field on the ME_KNOB_DROP_DONE build
ok   watchdog_stale_bound on the ME_KNOB_DROP_DONE build
ok   watchdog_withhold_commit fails on the ME_KNOB_WITHHOLD_COMMIT+ME_KNOB_NO_WATCHDOG build
```

The stalled r64 field of `watchdog_withhold_commit` left 18.8 us before
field n+2, and that of `watchdog_drop_done` 20.6 us.

## ME_KNOB_STALE_BOUND

With the new bound the knob keeps the work term across the field change
and leaves out the 12-cycle settle wait. Its listed case `tb_soak_80236`
passes on it (0 firings). The work falls to zero at every field whose
blocks all issue, which includes a field cut by an SDRAM reset and the
field held on the 1080i reset values, so only a field given up by the
watchdog leaves work behind. The settle wait alone changes nothing seen
at the ports, because the bound is higher while the work builds up.

`watchdog_stale_bound` gives up a field before row 0 with 12,960 cycles
of work (three rows of 960 samples) on a raster where a long field ends
11,414 cycles before its bound. On ME_KNOB_DROP_DONE it passes with one
firing. With ME_KNOB_STALE_BOUND added, every later bound is 12,960
cycles low and the run fails:

```
    t=8059.0500 us source field 8: 0 of 3 block rows equal to the model with VALID and without SINGLE
    t=8059.0500 us the watchdog fired 7 times, the scenario expects 1
FAIL watchdog_stale_bound (31 errors)
```

A carried work term cannot fail the field right after the one given up,
because the core issues a row faster than its lines arrive. It fails the
later fields whose own margin is below the work left behind, which needs
a raster this dense. The knob list now holds
`ME_KNOB_DROP_DONE+ME_KNOB_STALE_BOUND:watchdog_stale_bound` in place of
`tb_soak_80236`. The other entries of `make knobs` were not run.

## Core out of context

`make -C sim/core ooc SEED=1` (67 MHz target, a third above 50 MHz) on the
RTL before the watchdog, on an early version of it (P/16 guard) and on
the RTL of 50e3925, all with the harness defaults V = 8 and M = 34.

| | Before (d5aab84) | P/16 guard | 50e3925 |
|---|---|---|---|
| Fmax clk_core | 82.03 MHz | 79.17 MHz | 73.00 MHz |
| Critical path | candidate generator, block row to a clamped candidate, 12.19 ns | engine 2, half select into a current-block sum, 12.63 ns (10.08 ns routing) | engine 0, the same path, 13.70 ns (10.96 ns routing) |
| TRELLIS_FF | 21,093 | 21,307 | 21,307 |
| TRELLIS_COMB | 26,208 | 26,691 | 26,680 |

Every run meets 67 MHz, and no critical path runs through the watchdog.
The drop to 73 MHz is on an engine path that the change does not touch,
with most of its delay in routing; only seed 1 was run, so we cannot
separate placement noise from the 472 added cells.

## Not run

- The two knob scenarios at V = 7 and the core harness with the watchdog
  (its field starts follow no raster, so it is built out there).
- A stall in S_COMMAND (the window command never taken) and a firing in
  the middle of a block row, which no knob produces.
- Line coverage of the new RTL in the coverage run.
