# Top-level testbench at the release 1.0 search range

Release 1.1 builds the design at V = 8 and M = 34. V = 7 stays a parameter,
so CI keeps a small set of top-level scenarios on a build with
`-GV=7 -GM=32` (`make -C sim/tb v7`, CI stage `tb-v7`, which replaces the
`tb-wide` stage of release 1.0). The model takes V from the build through
the harness output `search_lines`, and every log of the target says
`note: model search range V = 7 from the RTL build`.

We ran the target with the build folder outside the checkout
(`make -C sim/tb BUILD=... MODEL_LIB=... v7`), first at 02:04 UTC on the
working tree RTL of 22 December, which held uncommitted edits of the day,
and then cold with the RTL files of commit e25e354 (`RTL_FILES=...`). The
testbench was that of the working tree before commit. Both runs gave the
results below. The scenario was later lengthened from 16 to 22 fields,
and a run of the target on the working tree RTL of 02:50 UTC gave the same
verdicts with the 22-field figures quoted below.

## Results

| Scenario | Covers at V = 7 | Result |
|---|---|---|
| tb_basic_power_up | bit-exact from the first field, register reset values, host memory access | pass |
| tb_reduced_full_lines | 64 x 24 field on 1080i line timing | pass |
| tb_edges_zoom | motion toward every edge, padded last row | pass |
| wide_old_limit | pan at vy = 28, the V = 7 limit | pass |
| tb_clock_loss_vblank | clock loss in vertical blanking, recovery in two fields | pass |
| tb_reset_core_midtraffic | core domain reset alone in mid-traffic | pass |
| tb_reset_sdram_midtraffic | SDRAM domain reset alone in mid-traffic | pass |

```
7 passed, 0 failed
ok   tb_edge_rows_down fails its reach check at V = 7 with every vector equal
```

## Reach check on a build that cannot reach the limits

The target ends by running `tb_edge_rows_down` (a pan at vy = +32) on the
V = 7 build. There every candidate is clamped to vy = 28, so the vectors
are still bit-exact with the V = 7 model but never reach +32. The target
passes only if the run fails with exactly the four `expect_vy` errors (two
rows, two parities) and no vector error:

```
  vectors: 22 fields estimated by the model, 88 packets expected, 86 received, 86 equal, 0 all-invalid, 0 cut, 2 missing where allowed; 496 valid words (24 single-reference)
  note: vy 32 on block row 0 (first): 0 words in parity 0 fields, 0 in parity 1
    t=3221.0100 us vy 32 on block row 0 (first) never reached in a parity 0 field
FAIL tb_edge_rows_down (4 errors)
```

The same scenario passes at V = 8 with 18 and 19 words at vy = +32 on
row 0 and 60 and 67 on row 2 (runs/tb-ci-scenarios.md), so this is the reach
check failing on a bad input, once in every CI run.

The target's own test of that run was seen to fail once. With a scratch
case folder (`CASES=...`) whose copy of tb_edge_rows_down expects vy = 28,
which the V = 7 build reaches (37 and 34 words on row 0, 39 and 43 on
row 2), the scenario passed and the target stopped with

```
FAIL tb_edge_rows_down at V = 7 did not fail on its reach check alone
```

## Time

The cold run on e25e354 took 45 s, 33 s of it the Verilator build on three
jobs, and the `wide` target of release 1.0 took 45 s just before it on the
same machine (runs/tb-ci-scenarios.md).

## Not run at V = 7

- The trace scenarios, the USB and video domain resets, the raster
  changes, the drifting clocks and the ordering scenarios.
- The full 1080i runs. The release 1.0 record of that run is
  runs/tb-full1080i.md.
