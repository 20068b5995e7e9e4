# me_core out of context

We time the estimator core alone at 67 MHz, 4/3 of its 50 MHz clock. Synthesis uses the behavioural SRAM and multiplier cells, which yosys infers as DP16KD and MULT18X18D, and the FPGA view of the clock gate. The commands are `make -C sim/core ooc SEED=n` and `make -C sim/core units` for the figures by unit.

- yosys 0.69: `synth_ecp5 -top me_core -nowidelut`
- nextpnr-ecp5: `--85k --package CABGA554 --speed 8 --out-of-context --freq 67 --placer static --threads 1`, with clk_sdram at 178 MHz from `ooc_clocks.py`
- RTL with M = 32 and V = 7

## Result

Every seed meets 67 MHz on the committed RTL.

| Seed | Fmax clk_core (MHz) | Critical path |
|---|---|---|
| 1 | 79.85 | candidate generator, block row of the context to a clamped candidate, 12.52 ns |
| 2 | 83.86 | the same path, 11.93 ns |
| 3 | 81.56 | hit line of the current field through the row start check into the block issue, 12.26 ns |

```
Info: Max frequency for clock 'clk_core': 79.85 MHz (PASS at 67.00 MHz)
Info: Clock 'clk_sdram' has no interior paths
Info: 4.63 ns logic, 7.90 ns routing
```

The recursive loop did not appear as the critical path in any run. Every step of the loop ends in a register: winner, clamp, fetch parameters, RAM read, two rotator stages, collect, align, engine load, and the SAD stages. The block period it sets is 36 clk_core cycles, measured by the unit harness and read back from BLOCK_CYCLES. A 1920-wide block row takes 8,662 cycles (173 us at 50 MHz), against 237 us between block rows of the source.

## Resources

Device utilisation after packing, seed 1:

```
Info:               DP16KD:     132/    208    63%
Info:           MULT18X18D:      96/    156    61%
Info:           TRELLIS_FF:   19537/  83640    23%
Info:         TRELLIS_COMB:   24052/  83640    28%
Info:         TRELLIS_RAMW:       9/  10455     0%
```

By unit, from the synthesis with the hierarchy kept (LUT4 plus two per CCU2C):

| Unit | LUT4 | FF | EBR | MULT18X18D | Estimate |
|---|---|---|---|---|---|
| Line window: 96 RAMs, two 10-line rotators (2,304 LUT4 each), current-block rotator (768), collect and align | 9,394 | 6,040 | 96 | 0 | 8,400 |
| Matcher engine, each | 2,579 | 3,234 | 1 | 24 | 8,000 |
| Candidate generator, vector store, six clamps | 1,754 | 272 | 32 | 0 | 2,500 |
| Block pipeline: timetable, slot 6 and 7 clamps, selection | 852 | 809 | 0 | 0 | 1,500 |
| Field control, output queue, status | 1,641 | 1,124 | 0 | 0 | |
| Total with four engines | 23,957 | 21,181 | 132 | 96 | |

The estimates are the customer's unit table, except the line window, which was re-estimated in design review finding DR-1. The line window lands close to its estimate, and each rotator comes out at the 2,500 LUTs per field assumed there. The engines are far below the 8,000 each of the customer's table. A patch is held as half-lines in a shift register, so the multiplier inputs come from fixed taps and no pixel select is left inside an engine. The flat netlist is smaller (19,658 LUT4 and 1,669 CCU2C) because yosys then shares logic across units. Each engine also keeps 864 fabric flip-flops for the products, since the inferred multiplier does not absorb its output register. The FPGA view of me_mult uses the MULT18X18D output register instead.

## Runs and fixes

| Run | RTL | Fmax by seed (MHz) | Outcome |
|---|---|---|---|
| first | coefficient tap index multiplied by 10 | 68.01 (seed 1) | passes, but 101 MULT18X18D |
| round 1 | tap index by constant loops | 64.29, 62.29, 74.60 | two seeds fail |
| round 2 | registered enable per clock gate | none | static placer does not converge |
| B | as round 2, line RAM read enable high | none | static placer does not converge |
| A | round 2 netlist, heap placer | 60.25 after placement | stopped during routing |
| final | gate enables from the registered timeline | 79.85, 83.86, 81.56 | all pass |

The first run used the engine's `coef_next[coef_tap*10 +: 10]` write. Yosys mapped the index product onto spare MULT18X18D, five in all, and that product formed the critical path. Every variable index with a factor that is not a power of two became a loop over constant indexes.

In round 1 the worst path ran from the row start check through `issue` into the clock-gate enable, which reaches every register behind the four engine gates and the window gate. That put a 2.6 to 2.9 ns net of thousands of loads at the end of a 10 ns decision:

```
Info: routing 2.03 12.67 Net pipe_busy (61,51) -> (40,37)
Info: routing 2.92 15.77 Net g_engine[1].u_engine.field2_TRELLIS_FF_Q_LSR (40,37) -> (79,19)
```

Round 2 registered one enable per gate. With those registers in the netlist, the static placer no longer legalised the block RAMs on any of the three seeds. RAM overlap stayed at 30.3% after more than 3,100 iterations, where round 1 had reached 0% at about 525. Tying the line RAM read enable high (run B) left it at 23.5% after 2,500 iterations. We did not find the cause inside the placer. The final RTL drops the `issue` term and takes the enables straight from the block timeline register (`busy = timeline != 0`). The first gated action is one cycle after the issue, so the gates still open in time. The static placer then converged at iteration 521 as in round 1, and all three seeds passed.

## Not checked

- clk_sdram has no interior paths here. The line RAM write port is driven from module ports, so the 96-way write fan-out is timed only in the full design.
- Port-to-register and register-to-port paths (events, settings, vector_full to vector_wr_en) are not timed out of context.
- Hold is not reported by nextpnr for this device.
- The later window (M = 34, V = 8) passes the unit harness but has not been placed and routed.
- The FPGA views of me_sram_2p and me_mult were not used in this synthesis. The harness runs them with the primitive models (`make -C sim/core fpga-views`) and gets the same vectors.

## Round of the window write-port copies (2026-12-21)

Since the write port of the line RAMs is registered inside me_window, the
core has clk_sdram paths of its own, from the copies to the 96 RAMs. With
me_window.v of commit be63a0f they missed 178 MHz on all three seeds. The
commands were those of `make -C sim/core ooc`, with the yosys script's paths
pointed at another build folder.

```
Info:   clk-to-q  0.40  0.40 Source u_window.lw_ram_q[11]_TRELLIS_FF_Q_6.Q
Info:    routing  0.70  1.10 Net u_window.lw_ram_q[0][6] (81,42) -> (81,43)
Info:    routing  4.42  5.70 Net u_window.g_slot[1].g_ram[8].u_line.wen_LUT4_Z_C[0] (81,43) -> (10,69)
ERROR: Max frequency for clock 'clk_sdram': 148.54 MHz (FAIL at 178.03 MHz)
```

The net `lw_ram_q[0]` driven by the flip-flop of `lw_ram_q[11]` shows the
cause. Yosys had merged the twelve copies of the RAM index, address and data
back into one register each, because they have the same inputs, and the
`keep` attribute on the register array did not stop it. The write-enable
decode was then shared over all 96 RAMs. Its first LUT sat near the single
copy, and 4.4 ns of routing carried its output across the die to the second
LUT beside each RAM. The netlist held 9 address and 32 data flip-flops in
place of 108 and 384.

The fix puts the `keep` attribute on the always block of each copy, which
yosys does honour, and keeps only the low three bits of the RAM index in each
copy, since the group's enable already decodes the rest. Each RAM enable is
now one LUT of four inputs from its own group's registers. The write path
keeps its single clk_sdram register. The refill scheduler steps the
lines-written counter on the same clk_sdram edge as the last RAM write of a
line or later, and the core sees the step only through its synchronizer, so
the order of write and counter is unchanged. Synthesis has 480 more
flip-flops (21,198) and 39 fewer LUT4 (20,054). The first run of the fix was
on the working tree before commit, with the rest of the core at be63a0f.

| Seed | clk_sdram before (MHz) | clk_sdram after (MHz) | clk_core before (MHz) | clk_core after (MHz) |
|---|---|---|---|---|
| 1 | 166.75 (fail) | 197.12 | 87.50 | 84.76 |
| 2 | 148.54 (fail) | 220.80 | 79.52 | 81.54 |
| 3 | 172.68 (fail) | 246.12 | 82.83 | 85.42 |

The fix went into commit 9b563d9, which also changed me_core.v for the
ordering rules, so we ran the three seeds again on that commit:

| Seed | clk_sdram, 9b563d9 (MHz) | clk_core, 9b563d9 (MHz) |
|---|---|---|
| 1 | 213.54 | 81.63 |
| 2 | 210.57 | 80.97 |
| 3 | 250.56 | 81.08 |

Every seed meets both clocks in both runs. On 9b563d9 the worst clk_sdram
path runs from a group's enable or index register through the enable LUT of
one RAM (0.78 ns of logic, 3.2 to 4.0 ns of routing). In the first run of the fix, the worst on seeds 1
and 2 was a single net from a copy to one RAM of its group, with no logic:

```
Info:   clk-to-q  0.40  0.40 Source u_window.lw_addr_q[6]_TRELLIS_FF_Q_5.Q
Info:    routing  4.48  4.87 Net u_window.lw_addr_q[6][5] (36,49) -> (71,46)
Info:      setup  0.20  5.07 Source u_window.g_slot[1].g_ram[20].u_line.mem.0.0.ADA10
Info: Max frequency for clock 'clk_sdram': 197.12 MHz (PASS at 178.03 MHz)
```

The RAMs are placed for their read side, so the route from a copy to the
farthest RAM of its group spans 28 to 48 columns on these seeds. That route,
not logic, is the remaining limit. Smaller groups would shorten it at the
cost of more copies. The worst clk_core paths end in the candidate generator
(the vector store read into `word3` on seed 2 of the first run, and the reset
of the candidate registers in the five others) and do not pass through the
window.

The paths from the field memory into the copies are timed only in the full
device. One full-device run on the RTL of 9b563d9, taken from the working
tree just before that commit (`flow/pnr.sh 2`, the committed seed), met every
clock, with clk_sdram at 135.35 MHz against 133.33 MHz. The static placer
legalized the block RAMs (`RAM=14.3%`, then `RAM=0.0%`), and the worst
clk_sdram path was in the capture FIFO, not in the window.

Not run in this round: hold out of context, a fourth seed, the other three
full-device seeds, and the later window (M = 34, V = 8), where the last of 13
groups has six RAMs. The M = 34 window passes the unit harness.

## Release 1.2 RTL

`make -C sim/core ooc SEED=n` on 08cd024 (V = 8, M = 34), which has the
watchdog, the dropped field start of an unknown settings generation and the
window's release flops kept apart, but the P/8 guard. The guard's change
to P/4 (3d8485e) moves one shift of the bound and was not run alone.

| Seed | clk_core (67 MHz target) | clk_sdram (178 MHz target) | Worst clk_core path |
|---|---|---|---|
| 1 | 85.27 MHz | 253.29 MHz | a row counter's carry chain into a clock enable, 11.73 ns |
| 2 | 80.15 MHz | 215.61 MHz | window line register, 12.48 ns |
| 3 | 80.11 MHz | 240.67 MHz | engine 3 current-block sum, 12.48 ns |

Every seed meets both clocks with a third in hand. The 73.00 MHz of the
single watchdog run (runs/watchdog.md) did not come back on these three
seeds.

## Release 1.3 scene-cut decision

The scene-cut decision adds a signed sum beside the SAD in every engine,
the |D| of each slot and the winner's compensated cost in the block
pipeline, and in me_core the field figure, the floor sum, two shift-and-add
products (RATIO or FALLBACK times P, RATIO times Q) of eight cycles after
the field change, the decision at the verdict push, four cut words per
verdict and copies of the sent cut words for a verdict cut by an SDRAM
reset. Every product and compare starts at flops, so the decision adds no
logic to the block loop or to the row start check.

We ran `make -C sim/core ooc SEED=n` (the nextpnr command of the Makefile,
seeds 1 to 3) on the RTL of d8e1c85, and on a copy of 40e1457 as the
before run. Both netlists come from the same yosys 0.69 script.

| Seed | clk_core before (MHz) | clk_core after (MHz) | clk_sdram before (MHz) | clk_sdram after (MHz) | Worst clk_core path after |
|---|---|---|---|---|---|
| 1 | 84.62 | 77.79 | 221.88 | 232.88 | ring slot through the row start check into the field start queue enable, 12.85 ns |
| 2 | 85.06 | 79.73 | 268.67 | 231.21 | vector store read into the candidate generator (`word4`), 12.54 ns |
| 3 | 80.23 | 81.89 | 222.62 | 256.67 | engine 3 current-block select (`half2` to `current`), 12.21 ns |

```
Info: Max frequency for clock 'clk_sdram': 232.88 MHz (PASS at 178.03 MHz)
Info: Max frequency for clock  'clk_core': 77.79 MHz (PASS at 67.00 MHz)
Info: 3.05 ns logic, 9.81 ns routing
```

Every seed meets 67 MHz with at least 10.79 MHz in hand. No worst path
on any seed passes the new logic. They are the row start check, the
vector store read and the engine's current-block select, which were
already in the list of earlier rounds. Seed 1 lost 6.8 MHz on a path
that the change did not touch, as placement moved around 1,500 more LUTs.

tools/lut_levels.py on the two netlists counts the clk_core cones above
four LUT levels, and the deepest, by the RTL file of their end point:

| File | Before | After |
|---|---|---|
| me_core.v | 672, deepest 12 | 972, deepest 12 |
| me_blockpipe.v | 345, deepest 12 | 353, deepest 11 |
| me_engine.v | 1,064, deepest 12 | 1,172, deepest 13 |
| me_window.v | 3,134, deepest 14 | 3,134, deepest 15 |

The new cones are at most nine levels: `win_magnitude` at eight (the same
winner select as `win_cost`), `scene_word` at eight (the verdict flags
of the ring slot and the 36-bit compares) and the enables of the output
stage's header and cut word copies at nine from `vector_full`. The
engine and window files hold no new logic in their deepest cones, and
their deepest moved by one level with abc's mapping of the whole core.

Resources after packing, seed 1:

| Cell | Before | After |
|---|---|---|
| TRELLIS_COMB | 26,757 | 28,274 |
| TRELLIS_FF | 21,329 | 22,222 |
| DP16KD | 138 | 138 |
| MULT18X18D | 96 | 96 |

The whole design still synthesizes and packs (`flow/synth.sh
build/ci-synth && flow/pack.sh build/ci-synth`, the CI stage, RESULT
PASS). It packs into 36,237 TRELLIS_COMB (43.3%) and 28,733 TRELLIS_FF
(34.4%), from 34,653 and 27,819 on 40e1457, with 156 DP16KD and 96
MULT18X18D as before.

Not run in this round: hold, a fourth seed, and the full device in place
and route, where the core shares the die with the field memory and the
host bridge.

## Merged release RTL

The core of ba3b2f0 holds the scene-cut decision, the kept flags of a
field that an SDRAM reset took, the reference clear after a ring freeze
and the watchdog bound that restarts its flush term at the field change.
We ran `make -C sim/core ooc SEED=n` on it, seeds 1 to 3, with the
nextpnr command of the Makefile.

| Seed | clk_core (MHz) | clk_sdram (MHz) | Worst clk_core path |
|---|---|---|---|
| 1 | 80.91 | 205.97 | engine 2 current-block select (`half2` to `current_half`), 2.56 ns logic, 9.81 ns routing |
| 2 | 81.20 | 235.68 | engine 0, the same path, 2.56 ns logic, 9.76 ns routing |
| 3 | 81.47 | 215.42 | trace capture enable into the block pipeline's output copy, 1.76 ns logic, 10.51 ns routing |

Every seed meets 67 and 178 MHz. On seed 1 the unit packs into 28,346
TRELLIS_COMB and 22,269 TRELLIS_FF, with 138 DP16KD and 96 MULT18X18D.
No worst path runs through the freeze clear or the watchdog bound. Hold
and a fourth seed were not run.

## After the offset-cost figure

Each engine now keeps its 64 signed differences in an 18-stage delay line (36 bits a stage), forms the offset cost in a second pass and sums the horizontal activity of the block. The block pipeline takes the eight offset costs 19 cycles after the costs and finds the lowest in a compare tree over four cycles, and the core divides 4096 E by A + B with a restoring divider of one bit a cycle before the verdict. Every stage of the new logic starts and ends at flops.

We ran `make -C sim/core ooc SEED=n` on the RTL of 1d058b6, with the same yosys script and nextpnr command as the round above.

| Seed | clk_core before (MHz) | clk_core after (MHz) | clk_sdram after (MHz) | Worst clk_core path after |
|---|---|---|---|---|
| 1 | 77.79 | 75.99 | 222.87 | block pipeline fetch step (`go5`) through the field n-1 line sum (`reach1`) into the window's line register, 13.16 ns |
| 2 | 79.73 | not finished | | |
| 3 | 81.89 | 76.10 | 191.75 | engine 0 current-block select (`half2` to `current`), 13.14 ns |

```
Info: Max frequency for clock  'clk_core': 75.99 MHz (PASS at 67.00 MHz)
Info: 4.21 ns logic, 8.95 ns routing
Info: Max frequency for clock  'clk_core': 76.10 MHz (PASS at 67.00 MHz)
Info: 2.73 ns logic, 10.40 ns routing
```

Both finished seeds meet 67 MHz with at least 8.99 MHz in hand, and neither worst path passes the new logic. Both were on the list of earlier rounds. The estimate after placement was 57.31 MHz on both, and routing took the larger part of the run.

Resources after packing, seed 1:

| Cell | Before | After |
|---|---|---|
| TRELLIS_COMB | 28,274 | 30,077 |
| TRELLIS_FF | 22,222 | 25,650 |
| DP16KD | 138 | 138 |
| MULT18X18D | 96 | 96 |

The delay lines take 2,592 of the 3,428 added flip-flops.

The whole design no longer passes the CI synthesis stage (`flow/synth.sh build/ci-synth`). Its clk_video check finds one cone of five LUT levels, outside the core:

```
FAIL: 1 cones deeper than 4 levels on clk_video, deepest 5 at u_estimator.u_capture.capture_full_LUT4_Z_C[0] (rtl/lib/me_async_fifo.v:94) DI
```

The same script on an export of 97cc02c passes. The cause was abc's mapping of the flattened design, which took the full flag's bit 0 from the level subtract's carry cell, and synthesis now maps every async FIFO alone (runs/synth-fifo-cone.md).

Seed 2 did not finish in two attempts. The first, on 1d058b6, was stopped after 52 minutes of place and route with 22,356 arcs left to route. The second, on the tree that merges main (ebe2308, whose core adds the freeze clear of the reference status and the watchdog's restarted flush term), was stopped after 24 minutes to free cores for the CI run, still in routing with 110,570 of 140,345 arcs left after 1,155 s:

```
Info: Routing 140345 arcs.
Info:     183000 |    29142     153857 |  224   776 |    110570|       3.05    1154.86|
```

Not run in this round: seed 2 to its end, seeds 1 and 3 on the merged core, lut_levels.py on the core, hold, and place and route of the whole design.

## Release 1.4 RTL

The core alone on 93f163f, the RTL of release 1.4 (narrow-raster hold in
the candidate generator, field n-2 filled under CORE_CTRL bit 1, the
watchdog bound from the field lengths of both parities and the work
left), three seeds side by side beside the release run:

| Seed | clk_core (67 MHz) | clk_sdram (178 MHz) | Routing |
|---|---|---|---|
| 1 | 76.39 | 252.14 | 1,244 s |
| 2 | 73.80 | 221.98 | 1,247 s |
| 3 | 76.96 | 240.38 | 2,706 s |

Every seed keeps at least 6.8 MHz above 67 MHz, against 80.91 to 81.47
MHz on the release 1.3.1 RTL. The worst path of seed 1 runs from the
block pipeline's timeline through the scene-cut figure's valid term into
the pipeline's go7 decision, and that of seed 3 from the trace enable
into the pipeline's parity select. Neither passes the watchdog or the
narrow-raster hold. The core packs into 30,135 TRELLIS_COMB cells and 25,830 flip-flops.

```
Info: Max frequency for clock  'clk_core': 76.39 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock  'clk_core': 73.80 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock  'clk_core': 76.96 MHz (PASS at 67.00 MHz)
```

Not run: hold and lut_levels.py on the core alone.
