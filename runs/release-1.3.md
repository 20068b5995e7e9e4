# Release 1.3

Release 1.3 adds the scene-cut decision, cuts the capture logic into
register stages of at most four LUT levels, derives the host link bounds
again from the 20 MB/s that the bridge writes, and settles the open soak
and reset cases of release 1.2.1:

- scene cut: signed sums in the engines, the field figure, base and
  decision in the core, the per-slot mark and zeroed temporal candidates
  after a cut, the verdict of a header and four words, CUT_CTRL, CUT_COUNT,
  CUT_FIGURE, CUT_PREVIOUS and CUT_BASE, trace event 12; the model, the
  accuracy bars (runs/accuracy.md), the top-level cut scenarios
  (runs/tb-scene-cut.md) and the host program's carried cut state
  (runs/host-full1080i.md)
- capture: decisions by the video pins in stages of at most four LUT
  levels and plain carry stages to the write side by the capture FIFO;
  synthesis fails on a clk_video cone above four levels
- host link: every bound that depends on the write rate derived at
  20 MB/s (runs/host-link-bounds.md), so tb_trace_dump_concurrency passes
- soak and resets: BROKEN of rows written at an SDRAM reset settled, the
  kept flags of a field that an SDRAM reset took, the knob for the verdict
  close at a video loss, fields on the 1080i reset values modelled, core
  resets at any line and an SDRAM reset in the last 5 us of a field drawn

Release 1.3 is commit 6b8bc19. We ran `make release` (tools/release.sh)
on fresh clones with an empty build folder.

## Runs

| Run | Commit | Result | Wall time | Cause and fix |
|---|---|---|---|---|
| 8 | bb5966c | 10 of 11 stages | seeds stopped after 47 min | Every stage but the seeds passed. Seed 3 met every clock with clk_video at 229.99 MHz, and seeds 1, 2 and 4 stopped in the static placer's strict legalisation ("Unable to find legal placement for all cells"). The pre-place region that held the 1,034 cells of the capture decisions in columns 2 to 15 and rows 48 to 57 left them too little room once the scene-cut logic had grown the design to 34,459 LUTs. The region was removed (6b8bc19). On the capture change alone, without the region, four seeds had given clk_video 149.93 to 165.34 MHz. |
| 9 | 6b8bc19 | 10 of 11 stages finished and passed; seeds 3, 1 and 2 met every clock | over 55 min, seed 4 still routing | Without the region. clk_video 140.59 to 152.11 MHz on three seeds. Seed 4 had not finished routing when this record was written, on a machine also running a soak and the unit runs of the capture and core changes. |

## Stages of run 9

| Stage | Result | Wall time | Figure |
|---|---|---|---|
| ci | PASS | 21 min 14 s | 34 passed, 0 failed (top level 88 passed, 4 listed misses) |
| full | PASS | 7 min 28 s | tb_full1080i: 427 of 427 packets equal, tb_full1080i_edges: 496 of 496, 36 cycles per block, minimum margin 16,201.587 us |
| full-cut | PASS | 6 min 10 s | tb_full1080i_cut: 841 of 841 packets equal, 36 cycles per block, minimum margin 16,201.587 us over 10 fields |
| gate-coverage | PASS | 9 min 13 s | 3,728 of 3,868 points, 96.4% |
| watchdog-full | PASS | 5 min 03 s | source field 5 given up at block row 1, its verdict 1,414.787 us before field n+2, full vectors on field 8, WATCHDOG_COUNT 1 |
| accuracy | PASS | 2 min 10 s | 21 passed, 3 listed misses (cuts_cut_noise, cuts_cut_calm_busy, cuts_flash_strong); zoom_cut 92.1% (83.8% with the decision disabled) |
| model | PASS | 29 min 32 s | 41 of 41 runs as expected |
| seeds | running | | seeds 3, 1, 2 PASS; seed 4 not finished |
| gate-fourstate | PASS | 0 min 54 s | 1,973 signals watched, 0 unknown |
| gate-smoke | PASS | 27 min 24 s | 8 passed, 0 failed |
| host-full | PASS | 22 min 16 s | 16,393 of 16,393 words equal; 760.528 ms simulated in 21 min 13 s; 6,234,200 bytes to the device, 6,631,248 from it, 435.5 ms at the pins |

Run 8's stages other than the seeds gave the same figures on the same
RTL, with the ci stage in 11 min 35 s.

## Place and route of run 9

| Seed | clk_core | clk_sdram | clk_video | clk_usb | clk_ref | Result |
|---|---|---|---|---|---|---|
| 3 (committed) | 75.41 | 148.06, +0.746 ns | 152.11 | 97.25 | 131.39 | PASS |
| 1 | 79.11 | 150.17, +0.841 ns | 140.59 | 90.93 | 140.55 | PASS |
| 2 | 78.21 | 159.80, +1.242 ns | 145.79 | 92.95 | 135.37 | PASS |
| 4 | | | | | | not finished |

Seed 3 uses 36,157 TRELLIS_COMB (43.2%), 28,986 TRELLIS_FF, 156 DP16KD and
96 MULT18X18D; no hold violation is reported on any routed seed, and the
largest routed delay between domains is 5.67 ns (seed 1, the reset
assertion from the PLL lock, bound 24 ns). The committed seed's unit
placement is runs/pnr-release13-seed3-units.png.

| Seed | Release 1.2.1, clk_video (MHz) | Release 1.3, clk_video (MHz) |
|---|---|---|
| 3 | 81.70 | 152.11 |
| 1 | 84.51 | 140.59 |
| 2 | 84.15 | 145.79 |
| 4 | 87.60 | not finished |

## Scene cut at full size

tb_full1080i_cut puts a cut at source field 3 (parity 1) and source field
6 (parity 0) of a 1080i sequence. Both are flagged, with S = 15,904,344
against P = 125,206 and S = 16,102,262 against P = 346,778, the fields
after them are SINGLE in every row, and the fields after those are matched
with both references. 841 of 841 packets equal the model, 12 verdicts were
checked against the rule (10 decided, 2 flagged), CUT_COUNT reads 2, and
the least margin from the last verdict byte to the start of field n+2 is
16,201.587 us over 10 fields, against 16,202.489 us on release 1.2.1. The
verdict's four added words cost 0.9 us there.

## Soak on the release RTL

2,000 seeds (90000 to 91999) ran on the RTL of bb5966c, which run 9
keeps unchanged, on 6 jobs in 50 min 17 s beside the release run (runs/soak.md).
1,983 passed. Fifteen of the 17 failures are seeds with a field that may
be captured on the 1080i reset values after a core reset, whose 241-word
rows the checker pairs with the wrong source field, the cause listed for
tb_soak_55362. Two (91352 and 91693) have a verdict with BROKEN set where
the model has it clear, on a field whose rows an SDRAM reset had written
invalid. None of the 17 causes is traced.

## Not run or not met

- The clk_sdram LUT-level rule (at most about four levels) is still not
  met; it was not worked on in this release.
- The core alone gave 77.79, 79.73 and 81.89 MHz on seeds 1 to 3 against
  67 MHz on the scene-cut change (runs/ooc-core.md), not on the merged RTL
  with the kept flags. The window and the register bus were not timed
  alone, and capture alone was not timed on the merged RTL.
- The four top-level listed misses and the three accuracy listed misses
  are in the README's known issues.

## Seed 4 after run 9

Seed 4 of run 9 was stopped by the 4,200 s bound of `flow/pnr.sh` with
11,160 arcs still queued after 3,302 s of routing, on a machine loaded to
about 35. We ran it again on the netlist of run 9 on a quieter machine
(load 4 to 9), with the bound raised to 7,200 s. It placed in about 380 s
and routed in 4,473.5 s, most of that in a tail that took the queue from
20,385 to zero in the last 1,470 s. Seeds 1 to 3 of run 9 routed in 905 s to
1,793 s.

```
Info:     586532 |   187476     395513 |  131   357 |         0|       2.66    4473.50|
Info: Max frequency for clock  '$glbnet$clk_video': 145.24 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock  '$glbnet$clk_sdram': 149.30 MHz (PASS at 133.33 MHz)
```

| Seed 4 | clk_core | clk_sdram | clk_video | clk_usb | clk_ref |
|---|---|---|---|---|---|
| Run 9, 4,200 s bound | not routed | | | | |
| Same netlist, 7,200 s bound | 75.89 | 149.30, +0.802 | 145.24 | 82.25 | 149.10 |

No hold violation was reported, and every routed crossing was within its
bound, the largest 5.26 ns from the PLL lock. The bound of `flow/pnr.sh`
is now 7,200 s.

Two trials did not help. With `--router router2` on the same netlist, seeds
1 to 4 kept 3,171 to 11,444 overused wires after 11 to 26 iterations, and
seed 1 rose again to 8,247 by iteration 37, so the runs were stopped. The
congestion map of router2 on seed 4 (iteration 5) puts most overuse in
columns 40 to 100 and rows 48 to 87, and by net 14,394 of the overused
wire counts belong to the line window, 7,668 to the four engines and
2,079 to the candidate generator. The line rotators are the densest
wiring of the design, as in the resources table of the README.
