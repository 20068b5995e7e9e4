# clk_sdram closure

The release run of commit 6887bac (runs/pnr-full.md) missed clk_sdram on
seed 1 at 125.34 MHz and met it on seeds 2 to 4 with 0.31 to 0.42 ns of
slack. We traced the miss to the field writer's take logic and shortened
it in the RTL, then shortened the two field memory paths that became the
limit next, in the vector ring and the SDRAM arbiter. The final RTL meets
every clock on all four seeds without a placement constraint.

## Cause

The seed 1 path starts at bit 33 of the writer's word register (the word
kind) and ends on the clock enable of a writer register after eight LUT4
levels, with 1.84 ns of logic against 6.14 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_estimator.u_fieldmem.u_writer.awake_LUT4_A_Z_LUT4_Z_1_C_TRELLIS_FF_Q_1.Q
Info:    routing  1.89  3.13 Net u_estimator.u_fieldmem.u_writer.awake_LUT4_A_Z_LUT4_Z_1_A_LUT4_B_Z[1] (75,75) -> (109,76)
Info:      setup  0.00  7.98 Source u_estimator.u_fieldmem.u_writer.awake_..._TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.CE
Info: 1.84 ns logic, 6.14 ns routing
ERROR: Max frequency for clock '$glbnet$clk_sdram': 125.34 MHz (FAIL at 133.33 MHz)
```

The source flip-flop loads capture_data[33] under capture_rd_en, so it is
the word register. The first LUT decodes word[34:32]. The chain then runs
through take (word_valid, the state decode, the video resets and the field
start test) and through the kind case and the state case, which share the
enables of most writer registers.

Depth and spread both count:

- In the synthesized netlist, 4 writer flip-flop inputs were eight LUT
  levels deep, 20 were seven and 94 were six.
- On the seed 1 placement, the capture FIFO's four block RAMs sat in
  columns 55 to 60 of RAM rows 70 and 82, at the left end of the rows that
  the candidate generator's 32 RAMs filled from column 60 to 98. The
  capture read stage sat in columns 61 to 74, and the word register
  followed its 36 data nets to (75,74). The writer's control logic was in
  columns 106 to 113, its line buffer at (116,70) and the SDRAM pins in
  column 126, so the writer's cells spanned columns 65 to 119.
- On seed 2 of the same netlist, the capture RAMs landed in columns 102
  to 109, the writer spanned columns 106 to 124, and the same eight levels
  met timing.

The long hop is placement luck, and the cone behind it is what the RTL
can shorten.

## Fix

All changes are in rtl/fieldmem. The writer and the arbiter keep every
port cycle for cycle. The ring's readout_data now takes a new length one
or more cycles later, while readout_wr_en is still low, so the words
written are the same.

- Field writer. The word kind is decoded into one-hot flags when the word
  is loaded, with a streaming flag (pixels or an unknown kind) and the
  compare of the word's line number with the current line. Flags for the
  run and pick states, for words == 0 and for the line compare of the
  burst are kept beside their registers, and words == 512 becomes
  words[9]. The actions of a taken word and of the slot scan sit outside
  the state case, because take implies the run state. capture_rd_en is
  two LUT levels, and a try of the slot scan decides in one LUT on two
  flags (pick_ready, tries_last).
- Vector ring. The test of the packet's length word (zero or above
  MAX_WORDS) was six LUT levels and a carry chain from the SDRAM read
  register at (121,71) to send_words, which the placer keeps by the
  readout stage at the top of the die. The test is now registered with
  the read data and applied in R_COUNT, before the length word is sent.
- SDRAM arbiter. The one-word and two-word tests of the chosen burst run
  on each client's own count ahead of the choice multiplexer.

The writer's deepest flip-flop input in the synthesized netlist went from
eight LUT levels to six (2 inputs at six, 15 at five). These counts move
with unrelated changes, because ABC maps the whole flattened design, so
they are a guide and the routed runs decide.

## Rounds

Each round is flow/synth.sh, then flow/pnr.sh on four seeds side by side
(static placer, one thread each). The tree is an export of commit 0844ff9
(rtl, sim/prims, constraints, flow and tools) with the changed
rtl/fieldmem files, because other units were being changed in the working
tree at the time.

| Round | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| release | 6887bac | 125.34 fail | 139.02 | 141.28 | 140.96 |
| A | writer kind flags, take and read enable | 135.74 | 133.99 | 125.02 fail | 131.96 fail |
| B | A, with run and pick flags and the actions outside the state case | 146.18 | 135.43 | 143.31 | 131.60 fail |
| C | B, ring length test, arbiter length tests, burst line compare | 132.56 fail | 140.43 | 135.35 | 145.94 |
| D | C, slot scan decision on flags (final) | 144.36 | 135.45 | 142.23 | 154.73 |

clk_sdram Fmax in MHz. Round A failed on the ring's length test (seed 3)
and on the writer's slot scan (seed 4, nine LUT levels with no hop above
0.9 ns). Round B failed on the ring's length test. On round C seed 3 the
worst path was the capture FIFO's read port into the read stage, one net
of 3.12 ns from (40,46) to (94,42) behind the 4.26 ns clock-to-out of the
block RAM. Round C seed 1 failed on the same kind of net, 3.28 ns into the
read stage's word0.

## Before and after

| Seed | Before Fmax | Before slack | Before logic / routing | After Fmax | After slack | After logic / routing |
|---|---|---|---|---|---|---|
| 1 | 125.34 MHz | -0.478 ns | 1.84 / 6.14 ns (23% / 77%) | 144.36 MHz | +0.573 ns | 0.91 / 6.01 ns (13% / 87%) |
| 2 | 139.02 MHz | +0.307 ns | 1.65 / 5.54 ns (23% / 77%) | 135.45 MHz | +0.117 ns | 0.91 / 6.47 ns (12% / 88%) |
| 3 | 141.28 MHz | +0.422 ns | 0.60 / 6.48 ns (8% / 92%) | 142.23 MHz | +0.469 ns | 0.91 / 6.12 ns (13% / 87%) |
| 4 | 140.96 MHz | +0.406 ns | 0.91 / 6.18 ns (13% / 87%) | 154.73 MHz | +1.037 ns | 1.65 / 4.81 ns (26% / 74%) |

Worst clk_sdram path before: seed 1 the writer's take logic, seed 2 the
arbiter's choice into the burst registers, seeds 3 and 4 the line window's
write port. After: seeds 1 to 3 the line window's write port
(lw_ram_q through two LUTs into a line RAM's CEA), seed 4 the arbiter's
pick logic. The field writer is no longer the worst path on any seed.

In round D every seed met every clock (clk_core 74.54 to 79.92 MHz,
clk_video 84.47 to 96.67 MHz, clk_usb 88.93 to 105.74 MHz), no hold
violation was reported, all 98 I/O registers were packed into I/O logic,
every bitstream packed, and the largest routed delay between two clock
domains was 5.39 ns (seed 3), below the 7.5 ns bound.

## Checks of the change

- make -C sim/fieldmem test in the working tree with the change: 11
  passed, 0 failed.
- make -C sim/window test in the working tree with the change: the 4
  failures were exactly the listed misses of tests/known_misses.txt.
- make -C sim/fieldmem selftest: 16 of 16 planted faults caught. make -C
  sim/fieldmem knobs: 4 passed, with the same failing cycles as the RTL
  before the change. make -C sim/window selftest: 21 passed.
- The whole design of the working tree elaborates with yosys (me_top).
- Bounded equivalence of the writer with yosys: a miter of the old and
  the new module, with the line buffer's inputs exposed as outputs and
  sat -prove-asserts over 16 clk_sdram cycles from reset, found no
  difference. The same check found a difference in a copy whose streaming
  flag left out the unknown kinds, and in a copy with the burst's line
  compare forced true.
- Out of context at 178 MHz (the flow of runs/ooc-fieldmem.md, seeds 1
  to 3), me_fieldmem gave 180.12, 180.51 and 180.73 MHz, against 183.05,
  184.06 and 183.05 MHz before. Seeds 1 and 3 still end on a block RAM
  read port, and seed 2 on the ring's readout full flag.

## Floorplan trial

A pre-place script (ctx.createRectangularRegion and
ctx.constrainCellToRegion) held the field memory, the capture FIFO and its
read stage in columns 88 to 126 and rows 20 to 91. nextpnr kept the cells
in the region (on the first trial the writer sat in columns 112 to 123).
It helped seed 2 only:

| Netlist | Seed | Without region | With region |
|---|---|---|---|
| round B | 1 | 146.18 MHz | 138.99 MHz |
| round D | 1 | 144.36 MHz | 138.72 MHz |
| round D | 2 | 135.45 MHz | 139.16 MHz |
| round D | 3 | 142.23 MHz | 130.60 MHz, fail |
| round D | 4 | 154.73 MHz | 146.18 MHz |

Every round D run with the region ended on the line window's write port
(lw_ram_q into a line RAM's CEA). On seeds 1 to 3 that path had 6.27 to
6.74 ns of routing with the region and 6.01 to 6.47 ns without it. No
constraint was added.

## Not run or not checked

- The equivalence check is bounded to 16 cycles and covers the writer
  alone. The ring and arbiter changes were checked by simulation only.
- The full-device rounds ran on the export of 0844ff9 with the changed
  files, not on the working tree with the other units' later changes, and
  with the flow/pnr.sh of that commit, which has no routed crossing
  script. The whole CI (make test) was not run.
- Hold slack of a passing run is not reported by nextpnr.
- The line window's write port now limits seeds 1 to 3, with 0.12 to
  0.57 ns of slack. It lies in rtl/core and was not changed.
- The capture FIFO's read port feeds the read stage with no register in
  between, so a seed that places the FIFO's block RAM far from the stage
  leaves 3.24 ns for one net. Round C failed seed 1 that way (3.28 ns)
  and passed seed 3 by 0.11 ns (3.12 ns). Round D did not show it, but
  nothing in the RTL or the flow prevents it.

## Round with the full trace unit

With the trace unit at full scope (8bb9b03 and the field memory changes
above), seed 4 missed clk_sdram at 131.82 MHz. Seeds 1 and 2 ended on
the same path and passed it with less margin, and seed 3 passed by
0.03 ns on the vector FIFO's empty test.

### Cause

The path runs inside the vector ring, from the reader's read_field
through the ring full test (write_field + 1 - read_field), the writer's
lose decision in V_OPEN and the state decode, to the clock enables of
write_field and the slot table entries:

```
Info:   clk-to-q  0.40  0.40 Source u_estimator.u_fieldmem.u_ring.read_field_TRELLIS_FF_Q_2.Q
Info:    routing  0.69  1.08 Net u_estimator.u_fieldmem.ring_rows[19] (118,29) -> (118,30)
Info:      setup  0.00  7.59 Source u_estimator.u_fieldmem.u_ring.write_field_..._TRELLIS_FF_CE_6_Q_TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 5.75 ns routing
ERROR: Max frequency for clock '$glbnet$clk_sdram': 131.82 MHz (FAIL at 133.33 MHz)
```

In the synthesized netlist of the whole design (synth_ecp5 -nowidelut)
these enables were eight LUT levels deep (7 inputs at eight, 124 at six
or seven). The out-of-context netlist of me_fieldmem maps the same logic
in four, which is why runs/ooc-fieldmem.md did not show it.

### Fix

- Vector ring. The ring full test is registered every cycle as
  ring_full, and V_SLOT folds it with the slot overflow and the field
  test into two flags, open_lost (drop the packet) and open_slot (start
  the next slot). V_OPEN acts on registers only. The ring now sees the
  read_field of V_PLACE, two cycles old. read_field only moves forward
  and write_field moves only in V_OPEN, so the old view can drop a row
  that a slot freed in those two cycles could have kept, but it never
  opens a slot that the reader has not finished (ordering rule 23).
- Capture FIFO read port. me_estimator puts one register (with its valid
  flag) between the FIFO and the capture skid stage, so the block RAM
  output drives a single register that can be placed beside the RAM. The
  register is flushed with the skid stage by the video reset. The
  capture path is one clk_sdram cycle longer and keeps one word per
  cycle. me_async_fifo is unchanged.

The deepest ring input in the whole-design netlist went from eight LUT
levels to five (7 inputs at five, none deeper).

### Before and after

All four seeds from one snapshot of the working tree (flow/seeds.sh,
static placer, one thread each, 19 minutes).

| Seed | Before Fmax | Before slack | Before logic / routing | After Fmax | After slack | After logic / routing |
|---|---|---|---|---|---|---|
| 1 | 143.55 MHz | +0.534 ns | 1.84 / 5.13 ns | 138.75 MHz | +0.293 ns | 2.02 / 5.19 ns |
| 2 | 137.85 MHz | +0.246 ns | 1.84 / 5.42 ns | 135.35 MHz | +0.112 ns | 2.47 / 4.92 ns |
| 3 | 133.92 MHz | +0.033 ns | 1.84 / 5.63 ns | 136.84 MHz | +0.192 ns | 1.29 / 6.01 ns |
| 4 | 131.82 MHz | -0.086 ns | 1.84 / 5.75 ns | 142.43 MHz | +0.479 ns | 1.84 / 5.19 ns |

Worst clk_sdram path before: seeds 1, 2 and 4 the ring's enables, seed 3
the vector FIFO's empty test (wr_gray_r against rd_gray into fetch, six
LUT levels). After: seed 1 the field writer's take cone from
video_in_reset_late (eight LUT levels), seed 2 the capture FIFO's
rd_level subtract, seeds 3 and 4 the refill's gray counter update. The
ring is not the worst path on any seed. Every seed met every clock
(clk_core 78.27 to 80.50 MHz, clk_video 76.38 to 79.42 MHz, clk_usb 78.22
to 96.05 MHz), no hold violation was reported, every crossing met its
bound and every bitstream packed.

Out of context at 178 MHz (runs/ooc-fieldmem.md, seeds 1 to 3),
me_fieldmem gave 181.65, 180.21 and 178.79 MHz. Every seed ends on a
block RAM read port into a register (the ring's write buffer on seeds 1
and 2, the writer's line buffer on seed 3).

### Checks

- make -C sim/fieldmem test: 12 passed. selftest: 21 of 21 faults
  caught. make -C sim/window test: 30 and 6 passed. make -C sim/tb test:
  40 passed. The Verilator command of tools/lint.sh gives no warning in
  rtl/.
- A copy of the ring with ring_full held low fails the field memory
  bench's vector test ("vector ring row written again before it was
  read", 1,882 errors).
- yosys k-induction (sat -tempinduct, block RAMs replaced by a stub)
  proves on a copy of the ring that write_field - read_field never
  exceeds 7 and that V_OPEN never opens a slot at a distance of 8. It
  succeeds at length 3. The copy with ring_full held low is not proven
  within 20 steps.

### Not run or not checked

- The whole CI (make test) was not run.
- The snapshot held the line window changes in rtl/core as they were at
  the time.
- The stale view can drop a row that the previous RTL kept. The benches
  check that no unread row is overwritten but do not reach that case on
  purpose.
- The vector FIFO's empty test and the field writer's take cone are still
  six and eight LUT levels deep. Neither failed here.
- The capture register's routed net from the block RAM was not measured
  on every seed.
