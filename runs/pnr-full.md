# Place and route of the full device

Every run below is `flow/synth.sh` then `flow/pnr.sh <seed>` on the whole
design: LFE5U-85F, CABGA554, speed 8, `--placer static`, one thread per
seed, the committed constraint file with FREQUENCY on all four clocks, and
no allow-fail or allow-unconstrained option. nextpnr times setup on each
clock and reports hold only when it finds a violation.

## Rounds

| Round | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 1 | working tree before the field memory landed | placer did not legalize the block RAMs | same | same | not run |
| 2 | same, window write port registered per eight RAMs | clk_sdram 129.47 MHz | not run | not run | not run |
| 3 | f90f83e | clk_sdram 123.08 MHz | 131.13 MHz | 128.68 MHz | 133.07 MHz |
| 4 | 4c55028 | all clocks met, clk_sdram 136.72 MHz | all met, 138.91 MHz | clk_sdram 124.02 MHz | clk_sdram 118.13 MHz |
| 5 | 4f8daa1 | all met, clk_sdram 140.37 MHz | all met, 138.66 MHz | clk_sdram 129.13 MHz | all met, 138.12 MHz |

clk_core, clk_video and clk_usb met their clocks in every round that
routed. The release run of the final commit is recorded at the end.

## Round 1: block RAMs not legalized

The static placer kept the block RAM overlap at 22 to 26% for more than
3,000 iterations on every seed and never reached the 15% at which it
legalizes. A test design with 150 block RAMs on one bus legalized, so the
count was not the cause. The 96 line RAMs shared one write port, 41 nets
of 96 loads each from the field memory's registers, which pulled every
line RAM toward one point. Registering the write port once per group of
eight RAMs (one clk_sdram cycle, with the line counters delayed by the
same cycle) cut each net to one load per group:

```
Info: overlap: COMB=5.3%, FF=2.2%, RAM=14.7%, MUL=0.0%
Info: overlap: COMB=5.5%, FF=2.3%, RAM=0.0%, MUL=0.0%
```

## Rounds 2 to 5: clk_sdram

Only clk_sdram missed. Each round's worst paths ran through the SDRAM
side of the design, with 6 to 6.6 ns of routing against 1.7 to 2 ns of
logic:

- round 2: the vector ring's readout word logic,
- round 3: the field writer's take decision through the capture FIFO's
  read pointer and RAM enable, and the freeze and video-reset
  synchronizers into the writer's enables,
- round 4: the reader's take into the capture stage's data registers, and
  the readout FIFO's full flag into the ring reader.

The fixes, each in the next round: a two-word register stage behind the
capture and vector FIFO read sides, one more register on the writer's
freeze and video-reset inputs, a registered slot test in the writer's ring
slot scan, a read stage whose take moves only a pointer, and a write-side
stage that gives the ring reader a registered full flag.

Round 5 meets every clock on seeds 1, 2 and 4. Seed 3 still misses by
0.24 ns on a path inside the field writer, from its state through eight
LUT levels to the enable of its slot registers:

```
Info: clk-to-q  0.40  0.40 Source u_estimator.u_fieldmem.u_writer.awake_..._TRELLIS_FF_Q_1.Q
Info:    setup  0.00  7.74 Source u_estimator.u_fieldmem.u_writer.awake_..._TRELLIS_FF_Q.CE
Info: 1.65 ns logic, 6.09 ns routing
ERROR: Max frequency for clock '$glbnet$clk_sdram': 129.13 MHz (FAIL at 133.33 MHz)
```

## Resources (round 5, seed 1)

```
  TRELLIS_COMB   28998 /  83640   34.7 %
  TRELLIS_FF     22800 /  83640   27.3 %
  DP16KD           150 /    208   72.1 %
  MULT18X18D        96 /    156   61.5 %
  I/O registers in I/O logic: 98 of 98 planned
```

## Clock crossings (round 5, seed 1, largest routed delay)

```
  <async>                -> clk_sdram                3.65 ns
  clk_sdram              -> clk_core                 2.42 ns
  clk_usb                -> clk_sdram                1.86 ns
  clk_video              -> clk_sdram                2.89 ns
```

Every pair stays below the 7.5 ns bound of the specification's clock
crossings section in every round (largest seen 6.48 ns, round 4 seed 3,
from an asynchronous reset input).

## Not checked

- Hold is reported by nextpnr only as violations. None was reported in
  any routed run, but no hold slack figure exists.
- nextpnr does not time the pins. The I/O timing rests on the budgets of
  the implementation note.

## Release run

`make seeds` on a clean clone of commit 6887bac, the final RTL:

| Seed | clk_core | clk_sdram | clk_video | clk_usb | Hold | Result |
|---|---|---|---|---|---|---|
| 1 | 77.71 MHz | 125.34 MHz, slack -0.478 ns | 99.95 MHz | 120.19 MHz | no violation reported | fail |
| 2 | 82.51 MHz | 139.02 MHz, slack +0.307 ns | 82.29 MHz | 110.64 MHz | no violation reported | pass, bitstream packed |
| 3 | 77.92 MHz | 141.28 MHz, slack +0.422 ns | 91.42 MHz | 105.25 MHz | no violation reported | pass, bitstream packed |
| 4 | 79.18 MHz | 140.96 MHz, slack +0.406 ns | 95.22 MHz | 98.80 MHz | no violation reported | pass, bitstream packed |

Targets: clk_core 50 MHz, clk_sdram 133.33 MHz, clk_video 74.25 MHz,
clk_usb 60 MHz. Seed 2 met every clock in rounds 4, 5 and this run, so the
flow now commits seed 2, and seeds 1, 3 and 4 are the others. Seed 1, which
met every clock in rounds 4 and 5, misses clk_sdram here by 0.48 ns.
Every seed packed all 98 I/O registers into the I/O logic, and the largest
routed delay between two clock domains was 4.44 ns (seed 1, clk_core to
clk_video), below the 7.5 ns bound.

runs/pnr-release-seed2-units.png shows the placement of seed 2, one pixel
block per tile in the colour of the unit with most cells there: line window
red, engines blue, candidate generator and vector store green, core control
and selection purple, field memory orange, capture cyan, host bridge
magenta, register bus and trace olive, crossings and top level grey. The
field memory sits by the SDRAM banks on the right and the host bridge by
the USB banks at the top. Capture logic was placed near the field memory,
away from its video pins on the left, with the capture FIFO between them.

## Release 1.0

The full trace unit and the closure rounds of runs/pnr-closure.md followed
the release run above. Release 1.0 (commit dbb7cbd) is recorded in
runs/release-1.0.md: seeds 2, 1 and 3 meet every clock, seed 4 misses
clk_sdram at 120.39 MHz. runs/pnr-release-seed2-units.png now shows the
placement of seed 2 of release 1.0.
