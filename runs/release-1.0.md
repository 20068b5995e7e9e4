# Release 1.0

Release 1.0 is commit dbb7cbd. We ran `make release` (tools/release.sh) on a
fresh clone of that commit, with an empty build folder and an empty HOME. All
seven stages passed in 27 min 55 s of wall time.

| Stage | Result | Wall time | Figures |
|---|---|---|---|
| ci (`make test`) | PASS | 13 min 29 s | 22 passed, 0 failed |
| full (1080i run) | PASS | 1 min 35 s | 427 of 427 packets equal, 36 cycles per block, 16.23 ms from the last verdict byte at the USB port to the start of field n+2 |
| model (`make model`) | PASS | 16 min 38 s | 41 runs, 13 passing variants and 28 broken variants with their expected counterexample |
| accuracy | PASS | 0 min 17 s | unchanged from runs/accuracy.md |
| seeds (`make seeds`) | PASS | 27 min 56 s | seeds 2, 1, 3 meet every clock, seed 4 misses clk_sdram |
| gate (four-state, smoke, coverage) | PASS | 14 min 54 s | 1,810 watched signals, 0 unknown; smoke 8 of 8; line coverage 95.6% |
| wide (V = 8, M = 34) | PASS | 26 min 07 s | seeds 2 and 3 meet every clock, 7 of 7 top-level scenarios |

## Place and route

| Seed | clk_core | clk_sdram | clk_video | clk_usb | Hold | Result |
|---|---|---|---|---|---|---|
| 2 (committed) | 77.79 MHz | 141.92 MHz, +0.454 ns | 88.72 MHz | 94.11 MHz | no violation reported | pass, bitstream packed |
| 1 | 79.37 MHz | 154.37 MHz, +1.022 ns | 82.56 MHz | 91.37 MHz | no violation reported | pass, bitstream packed |
| 3 | 82.22 MHz | 135.35 MHz, +0.112 ns | 87.34 MHz | 95.60 MHz | no violation reported | pass, bitstream packed |
| 4 | 82.28 MHz | 120.39 MHz, -0.806 ns | 94.22 MHz | 82.93 MHz | no violation reported | fail |
| 2, V = 8 | 80.01 MHz | 148.85 MHz, +0.782 ns | 88.49 MHz | 93.76 MHz | no violation reported | pass, bitstream packed |
| 3, V = 8 | 79.03 MHz | 145.86 MHz, +0.644 ns | 77.85 MHz | 93.41 MHz | no violation reported | pass, bitstream packed |

Targets: clk_core 50 MHz, clk_sdram 133.33 MHz, clk_video 74.25 MHz, clk_usb
60 MHz. Every seed used 31,653 TRELLIS_COMB (37.8%), 27,376 TRELLIS_FF, 150 of
208 DP16KD (156 at V = 8) and 96 of 156 MULT18X18D, put all 98 I/O registers
in I/O logic, and passed the routed crossing check, with every crossing of
the list found, none unlisted and none over its bound. The largest routed
delay between two clock domains was 5.02 ns (seed 1, from an asynchronous
reset input into clk_sdram).

Seed 4 misses clk_sdram on the field writer's take cone:

```
Info:   clk-to-q  0.40  0.40 Source u_estimator.u_video_rst_sdram.stable_TRELLIS_FF_DI.Q
Info:      setup  0.00  8.31 Source u_estimator.u_capture_skid.out_rd_en_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.DI
Info: 2.19 ns logic, 6.12 ns routing
ERROR: Max frequency for clock '$glbnet$clk_sdram': 120.39 MHz (FAIL at 133.33 MHz)
```

The synchronized video reset and the ring freeze enter the writer's take and
the capture skid's read enable through eleven LUT levels. The sign-off needs
the committed seed and one other, which holds, but the aim of all four seeds
is not met.

## The run before

The first release run, on commit 779ac56, passed every stage except the wider
window: its committed seed missed clk_sdram by 0.016 ns (133.05 MHz) on the
window refill's lines-written counter. Commit dbb7cbd takes that counter's
steps from registered terms (three LUT levels instead of five), and release
1.0 is the run on it.

| Run | Commit | Seeds 1 to 4 at V = 7 | Seeds 2 and 3 at V = 8 |
|---|---|---|---|
| first | 779ac56 | all four met (135.74 to 145.41 MHz clk_sdram) | seed 2 133.05 MHz (fail), seed 3 161.37 MHz |
| release 1.0 | dbb7cbd | seeds 1 to 3 met, seed 4 120.39 MHz | 148.85 and 145.86 MHz |

## The run after

A third run, on commit 275ac77, registered the video reset and freeze
terms inside the field writer, which cut the seed 4 cone above to two LUT
levels in synthesis. Every stage passed except the wider window, whose seed
3 missed clk_sdram at 133.17 MHz (-0.009 ns). At V = 7 seeds 1, 2 and 4 met
every clock (158.25, 149.50 and 152.81 MHz clk_sdram) and seed 3 missed at
132.40 MHz (-0.053 ns) on another path, from the vector ring's read buffer
block RAM to the readout skid's data register:

```
Info:   clk-to-q  4.26  4.26 Source u_estimator.u_fieldmem.u_ring.u_read_buffer.g_row[0].g_column[0].g_wide.u_ebr.DOB16
Info:      setup  0.00  7.55 Source u_estimator.u_readout_skid.in_data_LUT4_Z_29_C_TRELLIS_FF_Q.M
Info: 4.26 ns logic, 3.29 ns routing
```

Since that run failed a stage, commit a0829b5 returned the field writer to
the form of dbb7cbd, and release 1.0 stays dbb7cbd.

| Run | Commit | V = 7, clk_sdram seeds 2, 1, 3, 4 (MHz) | V = 8, seeds 2, 3 (MHz) | Stages passed |
|---|---|---|---|---|
| first | 779ac56 | 145.41, 135.74, pass, pass | 133.05 (fail), 161.37 | 6 of 7 |
| release 1.0 | dbb7cbd | 141.92, 154.37, 135.35, 120.39 (fail) | 148.85, 145.86 | 7 of 7 |
| third | 275ac77 | 149.50, 158.25, 132.40 (fail), 152.81 | 149.86, 133.17 (fail) | 6 of 7 |

## Not checked

- nextpnr reports hold only as violations, so no hold slack figure exists.
- nextpnr does not time the pins; the external interfaces rest on the
  budgets of the implementation note.
- The wider window was placed and routed on seeds 2 and 3 only, and the
  four-state run, the smoke test and coverage ran at V = 7 only.
