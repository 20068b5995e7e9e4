# clk_sdram by structure

Release 1.0 met clk_sdram on three seeds of four, and each path-by-path
fix before it moved the miss to another path. This round changed the
structure of the clk_sdram logic once, by the three rules of the
implementation note's section on clk_sdram design rules, and then placed
and routed four seeds at each depth on the same commit. A second round
took the field writer's take, the sequencer and the FIFO look-ahead
further toward the third rule. Every one of the eight runs of release 1.1
meets every clock with no hold violation reported.

## Cause

We split the worst clk_sdram path of every routed run since release 1.0
with tools/path_split.py (LUT levels, logic and routing of nextpnr's last
critical path report). They fall into three groups:

- A synchronized reset or control term entering a deep decision cone.
  Release 1.0 seed 4 (V = 7) ran from the video reset synchronizer through
  the field writer's take into the capture skid's read enable, ten LUT
  levels with 2.19 ns of logic and 6.11 ns of routing:

  ```
  Info:   clk-to-q  0.40  0.40 Source u_estimator.u_video_rst_sdram.stable_TRELLIS_FF_DI.Q
  Info:    routing  1.61  2.00 Net u_estimator.u_capture_fifo.rd_en_LUT4_Z_B_LUT4_B_Z[0] (85,38) -> (101,32)
  ERROR: Max frequency for clock '$glbnet$clk_sdram': 120.39 MHz (FAIL at 133.33 MHz)
  ```

  The same cone was the worst path of release 1.0 seeds 1 and 2 and of
  the wider window's seed 2.
- A block RAM read port without its output register. On the third trial
  after release 1.0, seed 3 failed at 132.40 MHz on the vector ring's read
  buffer into the readout skid, 4.26 ns of clock-to-output and a single
  3.29 ns route.
- Counters and selects whose next value passes a tag mux, an adder and a
  priority chain in one cycle: the refill's lines-written counter and
  request row (release 1.0 seed 3 and the wider window's seed 3, eight LUT
  levels) and the sequencer's state decode.

## Fix

- Every clk_sdram block RAM read port uses its output register (me_sram_2p
  with OUTREG = 1): the capture and vector FIFOs, the field writer's line
  buffer and both vector ring buffers. The FIFOs feed a four-word
  look-ahead buffer, so empty, tag and take start at flops. The extra read
  cycles are counted in the SDRAM note and the ordering note.
- The video reset, the USB reset and the ring freeze reach their consumers
  through me_sync_held copies, which rise with the synchronizer output and
  release one cycle later. The copy that only registered the synchronized
  video reset, one cycle late, is gone.
- The refill, sequencer, event queue and ring reader decide from flops
  where they can (registered count tests, per-slot request rows, restart
  conditions one cycle ahead, full and non-empty flags).

The field memory bench, the window bench at both depths, the reset edge
tests, the async FIFO bench and the top-level set ran again on the changed
ports (runs/ooc-fieldmem.md gives the test list of the round).

## Units alone

At 178 MHz, three seeds each, setup slack in ns:

| Unit | Before | After |
|---|---|---|
| field memory (FPGA view of the RAMs) | -0.373, -0.250, +0.352 | +1.073, +1.111, +1.178 |
| capture FIFO, read side | +0.442, +0.491, +0.538 | +1.050, +1.110, +1.148 |
| vector FIFO, read side | +0.345, +0.352, +0.488 | +1.016, +1.329, +1.879 |

Before is the RTL of e25e354 and after that of 89f7636 (runs/ooc-fieldmem.md,
runs/ooc-sdram-fifos.md). Every unit now has at least 0.5 ns.

## Full device

Fmax in MHz of each clock (core 50, sdram 133.33, video 74.25, usb 60),
and the worst clk_sdram path as LUT levels and logic / routing in ns.
Before is release 1.0 (dbb7cbd): its release run for V = 7 and for V = 8
seeds 2 and 3, and a run of seeds 1 and 4 at V = 8 on cbb864d, whose RTL
is that of dbb7cbd. After is the release 1.1 run of 7483d4b
(runs/release-1.1.md), which holds this round and the second round on the
writer, sequencer and look-ahead cones (runs/sdram-cones.md).

| Depth | Seed | Before core / sdram / video / usb | Before worst clk_sdram path | After core / sdram / video / usb | After worst clk_sdram path |
|---|---|---|---|---|---|
| V = 8 | 2 | 80.01 / 148.85 / 88.49 / 93.76 | 7 levels, 1.65 / 5.06 | 79.85 / 145.92 / 84.24 / 84.31 | 1 level, 0.86 / 5.99 |
| V = 8 | 1 | 77.56 / 153.47 / 84.25 / 84.45 | 4 levels, 1.27 / 5.24 | 78.07 / 161.19 / 91.50 / 93.89 | 1 level, 0.86 / 5.34 |
| V = 8 | 3 | 79.03 / 145.86 / 77.85 / 93.41 | 8 levels, 1.84 / 5.02 | 78.09 / 162.76 / 92.85 / 98.31 | 8 levels, 1.84 / 4.31 |
| V = 8 | 4 | 77.11 / 149.19 / 91.06 / 95.68 | 6 levels, 1.48 / 5.23 | 78.02 / 156.74 / 91.42 / 95.45 | 5 levels, 1.29 / 5.09 |
| V = 7 | 2 | 77.79 / 141.92 / 88.72 / 94.11 | 10 levels, 2.19 / 4.85 | 84.17 / 162.10 / 91.89 / 98.88 | 5 levels, 1.29 / 4.87 |
| V = 7 | 1 | 79.37 / 154.37 / 82.56 / 91.37 | 10 levels, 2.19 / 4.28 | 79.59 / 149.66 / 82.88 / 95.58 | 5 levels, 1.29 / 5.39 |
| V = 7 | 3 | 82.22 / 135.35 / 87.34 / 95.60 | 8 levels, 1.67 / 5.71 | 83.19 / 150.49 / 88.35 / 93.87 | 5 levels, 1.29 / 5.35 |
| V = 7 | 4 | 82.28 / 120.39 (fail) / 94.22 / 82.93 | 10 levels, 2.19 / 6.11 | 81.09 / 158.38 / 87.78 / 89.23 | 1 level, 0.86 / 5.45 |

Two earlier runs of this round also met every clock on all eight: 89f7636
(before the pruned line rotator) with clk_sdram 138.22 to 156.35 MHz, and
ed03680 (the release runs 1 and 2, before the second round) with 139.94
to 150.74 MHz at V = 8 and 140.67 to 160.44 MHz at V = 7. The least
clk_sdram slack over eight runs went from -0.806 ns (release 1.0) to
0.265 ns (89f7636), 0.354 ns (ed03680) and 0.647 ns (7483d4b).

The deep cones are gone from the worst paths. On 7483d4b the worst
clk_sdram path is one of three kinds:

- On three runs, the synchronized SDRAM reset: one LUT and a single route
  of 3.9 to 5.0 ns to the reset input of a line RAM write copy or the
  refill. The reset net spans the die, and it is the next structure to
  change (a release flop per unit), not a cone.
- On three runs, the event queue's pop, five levels from its full flag.
- On one run each, the sequencer's ready (eight levels, no hop above
  0.9 ns) and the readout skid's data (five levels).

## Cones above four levels

tools/lut_levels.py on the synthesized netlist (flow/synth.sh, V = 8):

| Netlist | clk_sdram cones above four levels | Above five | Deepest |
|---|---|---|---|
| e25e354 (release 1.0 RTL at V = 8) | 352 | | 8 |
| ed03680 (this round) | 154 | 78 | 8 |
| 7483d4b (release 1.1, with the second round) | 77 | 13 | 8 |

The third rule is not met. runs/sdram-cones.md lists the cones and what
was done with each group. On 7483d4b they are the sequencer (cones
through the decrement carry of its counters, one of eight levels), the
field writer (two of six, from the armed word into the event word and the
state), the refill's lowest and range terms, the vector ring, the event
queue and one cone of six in the vector FIFO's space test. The counts
move by up to about 50 between synthesis runs, because ABC maps the whole
flattened design. Every one of these paths met timing on all eight runs.

## Planted fault

M08 (tests/mutants.tsv, drawn by tools/mutants.py) changes the read
pointer's Gray increment of me_async_fifo, the port this round changed
most. The async FIFO bench caught it in the CI stage of the release run,
and on a faulted copy run alone all 64 tests of the bench failed.

## Not checked

- Hold has no slack figure, because nextpnr reports hold only as
  violations, and none was reported.
- The eight runs are one placement each. A seed that met here can still
  miss after an unrelated change, as before.
