# Place and route at the wider vertical search

The later change widens the search to V = 8 and the line window to
M = 34, so each of the three slots gains two line RAMs. `make seeds-wide`
synthesizes with `TOP_PARAMS="V=8 M=34"` (chparam on me_top before
synth_ecp5) and runs the committed seed 2 and seed 3 side by side with
`flow/pnr.sh`, with the same constraints, placer and crossing check as
`make seeds`. We ran it on a copy of the working tree taken on 2026-12-21
at 21:29 UTC, whose rtl and constraints folders are those of commit
9b563d9. For a baseline we ran the same target at the default parameters
(`WIDE_PARAMS=`) on the same copy. Each run took about 20 minutes.

## Timing

| Clock | Target | V = 7 seed 2 | V = 7 seed 3 | V = 8 seed 2 | V = 8 seed 3 |
|---|---|---|---|---|---|
| clk_core | 50.00 MHz | 78.27 MHz | 79.01 MHz | 81.57 MHz | 75.86 MHz |
| clk_sdram | 133.33 MHz | 135.35 MHz (+0.112 ns) | 136.84 MHz (+0.192 ns) | 135.50 MHz (+0.120 ns) | 126.42 MHz (-0.410 ns) |
| clk_video | 74.25 MHz | 76.39 MHz | 79.42 MHz | 79.53 MHz | 75.14 MHz (+0.159 ns) |
| clk_usb | 60.00 MHz | 86.78 MHz | 96.05 MHz | 80.19 MHz | 87.75 MHz |
| Hold | | no violation reported | no violation reported | no violation reported | no violation reported |
| Result | | pass | pass | pass, bitstream packed | fail |

At V = 8 the committed seed meets every clock and seed 3 misses clk_sdram
by 0.41 ns. `make seeds-wide` needs both seeds to pass, so it fails. At
V = 7 on the same RTL both seeds pass.

## Seed 3 at V = 8

The failing path is not in the window logic. It runs from the read port of
the vector FIFO's block RAM, which has no output register, to the vector
skid register on the SDRAM side of the die:

```
Info:   clk-to-q  4.26  4.26 Source u_estimator.u_vector_fifo.g_macro.u_ram.g_row[0].g_column[0].g_wide.u_ebr.DOB7
Info:    routing  3.65  7.91 Net u_estimator.vector_fifo_data[7] (64,22) -> (118,33)
Info:                          Sink u_estimator.u_vector_skid.word1_TRELLIS_FF_Q_7.M
ERROR: Max frequency for clock '$glbnet$clk_sdram': 126.42 MHz (FAIL at 133.33 MHz)
```

The placer put that RAM at X64/Y22, in the middle of the die, and the skid
at column 118. In the three runs that pass, the same RAM sits at X116/Y46
or X118/Y46, next to the skid. We have not found why the placer moved it on
this seed. After the 4.26 ns clock-to-output of a RAM without
its output register, the 7.5 ns period leaves 3.24 ns for the route, and
this one took 3.65 ns. Two fixes are possible in the RTL: the output
register of the FIFO RAM (REGMODE_B "OUTREG", one more clk_sdram cycle of
read latency), or a register stage beside the RAM ahead of the skid.
Commit 2575c01, which came after these runs, registers the vector FIFO
read data next to its RAM. It has not been placed and routed at V = 8.

On the runs that pass, the worst clk_sdram path starts at the window
refill's control state (V = 8 seed 2, 1.12 ns logic and 6.26 ns routing),
its in-flight count (V = 7 seed 3) or the capture FIFO's write pointer
synchronizer (V = 7 seed 2). Their slack is 0.11 to 0.19 ns at both
depths, so clk_sdram has little margin on any seed.

## Seeds 1 and 4 at V = 8

Outside the target we also ran `flow/pnr.sh` on seeds 1 and 4 with the
same V = 8 netlist, to try the sign-off rule of the committed seed plus one
of three others.

| Clock | Seed 1 | Seed 4 |
|---|---|---|
| clk_core | 76.07 MHz | 78.72 MHz |
| clk_sdram | 125.91 MHz (-0.442 ns) | 127.49 MHz (-0.344 ns) |
| clk_video | 78.62 MHz | 86.58 MHz |
| clk_usb | 96.29 MHz | 86.06 MHz |
| Hold | no violation reported | no violation reported |
| Result | fail | fail |

Both miss clk_sdram on the window refill's line count registers
(`u_refill.gray`). Seed 4 runs from the refill's return-valid logic through
nine logic stages into `gray[0]` (2.02 ns logic, 5.83 ns routing). Seed 1
runs from the window command crossing's `dst_valid` into `gray[1]`
(1.29 ns logic, 6.65 ns routing). Seed 2 has its worst path on the same
register and passes with 0.12 ns. Neither V = 7 run ended its worst path
there, but two runs at V = 7 are too few to say that the wider window
caused it. In both runs the vector FIFO RAM sat next to the skid and all
50 crossing rows passed.

So at V = 8 only the committed seed meets every clock, and the sign-off
rule (the committed seed and one of the three others) is not met. The
refill's line count update needs a shorter path before the wider search
can be called closed.

## Resources

| Resource | V = 7 | V = 8 | Device |
|---|---|---|---|
| TRELLIS_COMB | 31,618 | 36,199 | 83,640 |
| LUT4 after synthesis | 25,218 | 29,887 | |
| TRELLIS_FF | 27,269 | 27,196 | 83,640 |
| DP16KD | 150 | 156 | 208 |
| MULT18X18D | 96 | 96 | 156 |
| I/O registers in I/O logic | 98 of 98 | 98 of 98 | |

The block RAM count rose by exactly six, the 102 line RAMs that the
crossing check lists. The logic rose by 4,581 cells (14.5%), far more than
the RAMs explain. At M = 34 the line count is no multiple of eight, so
me_window rotates the current field's lines with a full 34-line rotator
instead of picking one group of eight, and every rotator takes a six-bit
shift. We did not measure the units separately, so this cause is not
confirmed.

## Clock crossings

The routed crossing check needed no change to its list, since the
instance names are the same at both depths. All 50 rows passed on both
seeds. The largest routed delay between two domains was 4.61 ns at V = 8
(seed 3, clk_video to clk_sdram), and the largest delay in the crossing
list was 4.62 ns (seed 3, reset state, 1T bound). At V = 7 the figures
were 5.04 ns and 4.84 ns.

## Not run

- Seeds 1 and 4 at V = 8 were run by hand with `flow/pnr.sh`, not through
  a make target, and seeds 1 and 4 at V = 7 were not run on this RTL.
- No round with a fix for the seed 3 path was run.
- nextpnr reports hold only as violations, so no hold slack exists.
- The runs used a copy of the working tree, not a clean checkout, and the
  release stage `wide` was not run as a whole. The later commits 7b24813, dbb1519
  and 2575c01 (FIFO levels, skid reset, vector FIFO read register) were
  not run at either depth.
