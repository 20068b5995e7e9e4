# Release 1.1

Release 1.1 is the wider vertical search as the product (V = 8, M = 34).
We ran `make release` (tools/release.sh) twice, each time on a fresh clone
with an empty build folder. The first run, on ed03680, passed every stage
but line coverage. The second, on b01ca0e, which adds the missing written
reason and a check of the block budget to the release script and changes
no RTL, is release 1.1.

## Runs

| Run | Commit | Result | Wall time | Cause and fix |
|---|---|---|---|---|
| 1 | ed03680 | 8 of 9 stages | 42 min 29 s | Coverage stopped on rtl/core/me_rotate.v at 53.3% with no written reason. Every uncovered line is inside the constant function `reach`, which runs at elaboration only. b01ca0e adds the reason to sim/gate/coverage/reasons.tsv. |
| 2 | b01ca0e | 9 of 9 stages | 47 min 27 s | Every stage passed. Place and route gave the same figures as run 1 on every seed, as the RTL and the flow are the same. Coverage passed with 3,178 of 3,326 points (95.6%), me_sram_2p and me_rotate below 90% with their reasons. The CI stage passed 25 of 25 in 22 min 57 s beside the other stages. |

## Stages of run 1 (ed03680)

| Stage | Result | Wall time | Figures |
|---|---|---|---|
| ci (`make test`) | PASS | 18 min 35 s | 25 passed, 0 failed |
| full (1080i, V = 8) | PASS | 3 min 51 s | pan: 427 of 427 packets equal, 36 cycles per block, 16,219.571 us from the last verdict byte at the USB port to the start of field n+2 (least of 4 fields); edge sequence: 496 of 496 equal, 36 cycles per block, 16,219.571 us (least of 5 fields) |
| gate-coverage | FAIL | 4 min 34 s | 3,178 of 3,326 points, 95.6%; me_rotate.v below 90% without a reason |
| accuracy | PASS | 0 min 31 s | V = 8: pan 96.8, vertical 100.0, vertical_noise 99.6, zoom_cut 83.8, vertical_fast 99.7, vertical_fast_noise 99.2; V = 7: the same but vertical_fast 62.2 and vertical_fast_noise 62.0 (% of blocks within 0.5 pixel and 0.5 frame line) |
| model (`make model`) | PASS | 17 min 50 s | 41 of 41 runs as expected |
| seeds (`make seeds`, V = 8) | PASS | 40 min 27 s | 4 of 4 seeds meet every clock |
| seeds-v7 (`make seeds-v7`) | PASS | 42 min 29 s | 4 of 4 seeds meet every clock |
| gate-fourstate | PASS | 0 min 39 s | 1,857 watched signals, 0 unknown; the memory tag and the window command valid known from the core reset release |
| gate-smoke | PASS | 12 min 41 s | 8 of 8 checks on the synthesized V = 8 netlist |

## Place and route

Targets: clk_core 50 MHz, clk_sdram 133.33 MHz, clk_video 74.25 MHz, clk_usb
60 MHz. Fmax in MHz, clk_sdram slack in ns, worst clk_sdram path split by
tools/path_split.py.

| Depth | Seed | clk_core | clk_sdram | clk_video | clk_usb | Worst clk_sdram path |
|---|---|---|---|---|---|---|
| V = 8 | 2 (committed) | 75.30 | 139.94, +0.354 | 84.17 | 96.29 | SDRAM reset into a line RAM write copy, 1 level, 0.86 / 6.28 ns |
| V = 8 | 1 | 75.15 | 150.74, +0.866 | 85.15 | 85.20 | sequencer state into refresh_due, 7 levels, 1.65 / 4.98 ns |
| V = 8 | 3 | 80.19 | 150.15, +0.840 | 90.37 | 89.93 | SDRAM reset into a line RAM write copy, 1 level, 0.86 / 5.80 ns |
| V = 8 | 4 | 77.48 | 143.49, +0.531 | 77.79 | 94.88 | sequencer state into refresh_due, 7 levels, 1.65 / 5.31 ns |
| V = 7 | 2 | 77.96 | 160.44, +1.267 | 87.15 | 100.12 | capture FIFO look-ahead arrival, 7 levels, 1.98 / 4.26 ns |
| V = 7 | 1 | 77.65 | 153.63, +0.991 | 84.32 | 92.18 | field writer words, 6 levels, 1.48 / 5.03 ns |
| V = 7 | 3 | 77.92 | 140.67, +0.391 | 88.87 | 68.02 | SDRAM reset into the refill, 1 level, 0.86 / 6.25 ns |
| V = 7 | 4 | 77.20 | 154.87, +1.043 | 100.84 | 95.26 | sequencer state enable, 6 levels, 1.48 / 4.98 ns |

No hold violation was reported on any run, every run put all 98 I/O
registers in I/O logic and passed the routed crossing check (every
crossing of flow/crossings.tsv found, none unlisted, none over its bound),
and every bitstream packed. The largest routed delay between two clock
domains was 5.27 ns (V = 8 seed 3). At V = 8 the committed seed used
33,816 TRELLIS_COMB (40.4%), 27,269 TRELLIS_FF, 156 of 208 DP16KD and 96 of
156 MULT18X18D; at V = 7, 32,021 TRELLIS_COMB and 150 DP16KD.
runs/pnr-release11-seed2-units.png shows the units of the committed seed.

The lowest slack is on the committed seed at V = 8:

```
Info:   clk-to-q  0.40  0.40 Source u_estimator.u_capture_fifo.u_rrst_w.d_TRELLIS_FF_Q.Q
Info:    routing  1.52  1.91 Net rst_sdram_n (96,3) -> (107,14)
Info:      logic  0.18  2.10 Source u_estimator.u_sdram_rst_core.d_LUT4_Z.F
Info:    routing  4.76  6.86 Net u_estimator.u_sdram_rst_core.d (107,14) -> (55,67)
Info: 0.86 ns logic, 6.28 ns routing
Info: Max frequency for clock '$glbnet$clk_sdram': 139.94 MHz (PASS at 133.33 MHz)
```

The flop drives rst_sdram_n. Synthesis shares its inverter with the
core's synchronizer of that reset, and the inverted net reaches the reset
pins of the line RAM write copies across the die. A release flop per unit
would cut the route, which was not done. runs/pnr-sdram-rules.md
compares these runs with release 1.0.

## Not run or not checked

- Hold slack, which nextpnr does not report for a passing run.
- Pin timing, which nextpnr does not do; the external budgets rest on
  assumed figures.
