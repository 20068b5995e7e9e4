# Release 1.3.1

Release 1.3.1 is release 1.3 with the faults and checker gaps found by its
soak, and with a ring freeze that no longer leaves stale references:

- the first field written after a ring freeze is matched with NOREF and
  the next only seeds the cut figure (runs/freeze-resume.md), so the
  full-size host run no longer flags a cut after the on-board check
- the watchdog bound restarts its flush term at the field change, so the
  first field behind a field on the 1080i reset values is not given up at
  once (runs/soak.md)
- the testbench models a field on the 1080i reset values as the
  specification gives it, the SDRAM reset bounds of the checker follow
  the specification, and 17 soak seeds of release 1.3 are kept as
  directed cases (runs/soak.md)
- a bad EAV hits the line it ends, in the specification and the
  testbench as in capture (runs/trs-protection-line.md), and the core's
  four-state check expects the field its watchdog gives up
  (runs/core-xcheck.md)
- the place and route bound is 7,200 s, since seed 4 of release 1.3
  needed 4,473 s of routing (runs/release-1.3.md)

Release 1.3.1 is commit ba3b2f0. We ran `make release` (tools/release.sh)
on a fresh clone with an empty build folder (run 10), with a soak of
2,000 seeds beside it on 4 jobs. Every one of the 11 stages passed in
100 min 39 s, and all four seeds met every clock with no hold violation.

## Stages of run 10

| Stage | Result | Wall time | Figure |
|---|---|---|---|
| ci | PASS | 15 min 53 s | 34 passed, 0 failed (top level 111 scenarios, 110 passed, 1 listed miss tb_cut_flash) |
| full | PASS | 6 min 36 s | tb_full1080i: 427 of 427 packets equal, tb_full1080i_edges: 496 of 496, 36 cycles per block, minimum margin 16,201.587 us |
| full-cut | PASS | 5 min 16 s | tb_full1080i_cut: 841 of 841 packets equal, minimum margin 16,201.587 us over 10 fields |
| gate-coverage | PASS | 16 min 03 s | 3,743 of 3,877 points, 96.5% |
| watchdog-full | PASS | 5 min 22 s | source field 5 given up at block row 1, its verdict 1,414.787 us before field n+2, full vectors on field 8, WATCHDOG_COUNT 1 |
| accuracy | PASS | 1 min 58 s | 21 passed, 3 listed misses (cuts_cut_noise, cuts_cut_calm_busy, cuts_flash_strong); zoom_cut 92.1% (83.8% with the decision disabled) |
| model | PASS | 22 min 09 s | 41 of 41 runs as expected |
| seeds | PASS | 100 min 39 s | 4 passed, 0 failed; every clock met on seeds 3, 1, 2 and 4 |
| gate-fourstate | PASS | 0 min 54 s | 1,974 signals watched, 0 unknown |
| gate-smoke | PASS | 18 min 24 s | 8 passed, 0 failed |
| host-full | PASS | 23 min 33 s | 16,393 of 16,393 words equal; 760.528 ms simulated in 22 min 35 s; 6,234,200 bytes to the device, 6,631,248 from it, 435.5 ms at the pins |

The full-size host run checked 12 verdicts with cut words against the
rule, 8 decided and none flagged. On release 1.3 it flagged source field
41, the first field after the on-board check's freeze, at S = 16,380,252
against P = 46,648.

## Place and route of run 10

| Seed | clk_core | clk_sdram | clk_video | clk_usb | clk_ref | Routing | Result |
|---|---|---|---|---|---|---|---|
| 3 (committed) | 76.28 | 159.69, +1.238 ns | 147.47 | 93.14 | 132.49 | 3,890 s | PASS |
| 1 | 74.78 | 151.91, +0.917 ns | 143.72 | 86.48 | 155.52 | 1,577 s | PASS |
| 4 | 78.51 | 143.18, +0.516 ns | 135.57 | 94.05 | 154.27 | 2,397 s | PASS |
| 2 | 77.08 | 154.80, +1.040 ns | 179.95 | 82.07 | 142.65 | 5,125 s | PASS |

No hold violation was reported on a routed seed, and every routed
crossing was within its bound, the largest 5.63 ns (the reset assertion
from the PLL lock on seed 2). The design packs into 36,221 TRELLIS_COMB
(43.3%), 28,988 TRELLIS_FF (34.7%), 156 DP16KD and 96 MULT18X18D.
runs/pnr-release131-seed3-units.png is the placement of seed 3 by unit.

```
Info: Max frequency for clock  '$glbnet$clk_video': 147.47 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock  '$glbnet$clk_sdram': 159.69 MHz (PASS at 133.33 MHz)
```

Seed 2 routed in 5,125 s, with about 10,800 arcs queued from 4,100 s to
4,600 s, and would have been stopped by the 4,200 s bound of release 1.3.
The run took 100 min 39 s, set by seed 2.

## Runs around it

The core alone on ba3b2f0 gave 80.91 to 81.47 MHz against 67 on three
seeds (runs/ooc-core.md), and capture alone 250.82 to 276.78 MHz against
99 on three seeds of 97cc02c, whose capture RTL is the same
(runs/ooc-caphost.md). The soak of seeds 94000 to 95999 on ba3b2f0 passed
1,996 of 2,000 (runs/soak.md).

## Not run or not met

- The clk_sdram LUT-level rule is still not met, and was not worked on.
- Four soak seeds fail (94105, 94716, 95126 and 95349), listed in
  runs/soak.md.
- The window and the register bus were not timed alone.
