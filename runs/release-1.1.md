# Release 1.1

Release 1.1 is the wider vertical search as the product (V = 8, M = 34),
commit 7483d4b. We ran `make release` (tools/release.sh) three times, each
on a fresh clone with an empty build folder. The third run passed all nine
stages in 49 min 53 s and is the release.

## Runs

| Run | Commit | Result | Wall time | Cause and fix |
|---|---|---|---|---|
| 1 | ed03680 | 8 of 9 stages | 42 min 29 s | Coverage stopped on rtl/core/me_rotate.v at 53.3% with no written reason. Every uncovered line is inside the constant function `reach`, which runs at elaboration only. b01ca0e adds the reason to sim/gate/coverage/reasons.tsv and makes the full-run stage check the 44-cycle block budget. Every seed met every clock at both depths (runs/pnr-sdram-rules.md). |
| 2 | b01ca0e | 9 of 9 stages | 47 min 27 s | Every stage passed, with the same place and route figures as run 1 on every seed, as the RTL and the flow are the same. Coverage 3,178 of 3,326 points (95.6%). clk_sdram still had 154 cones above four LUT levels, so the field writer's take, the sequencer and the FIFO look-ahead were reworked (e7b0d93, runs/sdram-cones.md). |
| 3 | 7483d4b | 9 of 9 stages | 49 min 53 s | Release 1.1. The least clk_sdram slack rose from 0.354 to 0.647 ns, and the cones above four levels fell to 77. |

## Stages of run 3

| Stage | Result | Wall time | Figures |
|---|---|---|---|
| ci (`make test`) | PASS | 19 min 32 s | 25 passed, 0 failed, beside the other stages |
| full (1080i, V = 8) | PASS | 4 min 08 s | pan: 427 of 427 packets equal, 36 cycles per block, 16,219.554 us from the last verdict byte at the USB port to the start of field n+2 (least of 4 fields); edge sequence: 496 of 496 equal, 36 cycles per block, 16,219.554 us (least of 5 fields) |
| gate-coverage | PASS | 4 min 54 s | 3,211 of 3,359 points, 95.6%; me_sram_2p and me_rotate below 90% with their reasons |
| accuracy | PASS | 0 min 40 s | V = 8: pan 96.8, vertical 100.0, vertical_noise 99.6, zoom_cut 83.8, vertical_fast 99.7, vertical_fast_noise 99.2; V = 7: the same but vertical_fast 62.2 and vertical_fast_noise 62.0 (% of blocks within 0.5 pixel and 0.5 frame line) |
| model (`make model`) | PASS | 18 min 28 s | 41 of 41 runs as expected |
| seeds (`make seeds`, V = 8) | PASS | 49 min 53 s | 4 of 4 seeds meet every clock |
| seeds-v7 (`make seeds-v7`) | PASS | 47 min 09 s | 4 of 4 seeds meet every clock |
| gate-fourstate | PASS | 0 min 45 s | 1,866 watched signals, 0 unknown; the memory tag and the window command valid known from the core reset release |
| gate-smoke | PASS | 13 min 32 s | 8 of 8 checks on the synthesized V = 8 netlist |

## Place and route

Targets: clk_core 50 MHz, clk_sdram 133.33 MHz, clk_video 74.25 MHz, clk_usb
60 MHz. Fmax in MHz, clk_sdram slack in ns, worst clk_sdram path split by
tools/path_split.py.

| Depth | Seed | clk_core | clk_sdram | clk_video | clk_usb | Worst clk_sdram path |
|---|---|---|---|---|---|---|
| V = 8 | 2 (committed) | 79.85 | 145.92, +0.647 | 84.24 | 84.31 | SDRAM reset into a line RAM write copy, 1 level, 0.86 / 5.99 ns |
| V = 8 | 1 | 78.07 | 161.19, +1.296 | 91.50 | 93.89 | SDRAM reset into a line RAM write copy, 1 level, 0.86 / 5.34 ns |
| V = 8 | 3 | 78.09 | 162.76, +1.356 | 92.85 | 98.31 | sequencer ready, 8 levels, 1.84 / 4.31 ns |
| V = 8 | 4 | 78.02 | 156.74, +1.120 | 91.42 | 95.45 | event queue pop, 5 levels, 1.29 / 5.09 ns |
| V = 7 | 2 | 84.17 | 162.10, +1.331 | 91.89 | 98.88 | event queue pop, 5 levels, 1.29 / 4.87 ns |
| V = 7 | 1 | 79.59 | 149.66, +0.818 | 82.88 | 95.58 | readout skid data, 5 levels, 1.29 / 5.39 ns |
| V = 7 | 3 | 83.19 | 150.49, +0.855 | 88.35 | 93.87 | event queue pop, 5 levels, 1.29 / 5.35 ns |
| V = 7 | 4 | 81.09 | 158.38, +1.186 | 87.78 | 89.23 | SDRAM reset into the refill, 1 level, 0.86 / 5.45 ns |

No hold violation was reported on any run, every run put all 98 I/O
registers in I/O logic and passed the routed crossing check (every
crossing of flow/crossings.tsv found, none unlisted, none over its bound),
and every bitstream packed. The largest routed delay between two clock
domains was 5.28 ns (V = 8 seed 2). At V = 8 the committed seed used
33,992 TRELLIS_COMB (40.6%), 27,353 TRELLIS_FF, 156 of 208 DP16KD and 96 of
156 MULT18X18D; at V = 7, 32,185 TRELLIS_COMB and 150 DP16KD.
runs/pnr-release11-seed2-units.png shows the units of the committed seed.

The lowest slack is on the committed seed at V = 8, and on runs 1 and 2
the same kind of path was the worst there too (139.94 MHz):

```
Info:   clk-to-q  0.40  0.40 Source u_estimator.u_capture_fifo.u_rrst_w.d_TRELLIS_FF_Q.Q
Info:    routing  1.52  1.91 Net rst_sdram_n (96,3) -> (107,14)
Info:      logic  0.18  2.10 Source u_estimator.u_sdram_rst_core.d_LUT4_Z.F
Info:    routing  4.76  6.86 Net u_estimator.u_sdram_rst_core.d (107,14) -> (55,67)
Info: 0.86 ns logic, 6.28 ns routing
Info: Max frequency for clock '$glbnet$clk_sdram': 139.94 MHz (PASS at 133.33 MHz)
```

(run 1). The flop drives rst_sdram_n. Synthesis shares its inverter with
the core's synchronizer of that reset, and the inverted net reaches the
reset pins of the line RAM write copies across the die. A release flop per
unit would cut the route, which was not done. runs/pnr-sdram-rules.md
compares these runs with release 1.0.

## Not run or not checked

- Hold slack, which nextpnr does not report for a passing run.
- Pin timing, which nextpnr does not do; the external budgets rest on
  assumed figures.
