# Top-level testbench at the wider vertical search

We built the whole design at V = 8 and M = 34 (`make -C sim/tb WIDE=1 tb`,
Verilator `-GV=8 -GM=34` on tb_harness, passed down to me_top) and ran
`make -C sim/tb wide` on the working tree of 2026-12-21. Every build below
was made between 21:33 and 21:46 UTC, while the RTL was that of commit
9b563d9. The model takes V from the build through the
harness output `search_lines`, and every log says so
(`note: model search range V = 8 from the RTL build`). The target passed at
the first run, so no fault was found in the RTL, the model or the testbench.

The interface note gives VY eight bits (21:14) in two's complement, and the
model packs the same eight bits, so -32 to +32 needs no change at the port.
The trace candidate fields (seven bits of vy) also hold the range.

## Results

| Scenario | Result | Valid words | vy beyond ±28 | vy at ±32 |
|---|---|---|---|---|
| tb_basic_power_up | pass, 26 of 26 packets equal | 136 | 0 | 0 |
| wide_old_limit (vy 28) | pass | 184 | 4 | 2 |
| wide_pan (vx 3, vy 30) | pass | 184 | 96 | 18 |
| wide_vertical (vy -34) | pass | 184 | 45 | 39 |
| tb_reduced_full_lines | pass, 24 of 24 packets equal | 120 | 0 | 0 |
| tb_clock_loss_vblank | pass | 136 | 0 | 0 |
| tb_reset_core_midtraffic | pass | 160 | 0 | 0 |

The vy columns count the received vector words (taken with `--dump`). The
same three pans on the V = 7 build pass against a V = 7 model and give no
word beyond ±28 (97 words at vy = 28 in wide_pan, 54 at -28 in
wide_vertical), so the new scenarios reach the added window lines only in
the wide build.

The target ends by running wide_pan with `model_search_lines 7`, a model
held at the old range, and expects it to fail:

```
FAIL wide_pan_model7 (17 errors)
    received packet 10 at t=1093.9363 us, source field 3 (started t=928.6143 us, parity 1) row 2: word 6 (block 5) got 80C801A9 expected 80C70140
ok   wide_pan fails against a model held at V = 7
```

That word carries vy = 32 from the RTL against vy = 28 from the model. To
see the check itself fail, we replaced wide_pan by a copy of
tb_basic_power_up in a scratch case folder (`CASES=...`). The held model
then passed and the target stopped with "FAIL wide_pan passes against a
model held at V = 7, so it never leaves the old range".

wide_vertical first used 9 frame lines a field (vy = -36). The candidates
never locked onto it and no received word went beyond ±28, so it reached
none of the added lines. At 8.5 frame lines 39 words settle on the clamp at
-32, which is the case we kept.

A cold `make -C sim/tb wide` took 39 s of wall time (29 s of it the
Verilator build on three jobs), and 9 s with the build in place, so it is a
CI stage (`tb-wide`). The last cold run, after the final testbench edit and
still on the RTL of 9b563d9, took 37 s with the same results. The CI set at V = 7 (`make -C sim/tb test selftest`)
still passed with the harness change, 40 passed and 0 failed with all 77
self-test checks ok, every log noting V = 7.

## Full 1080i field rate

Outside the target we ran `build/tb/obj_wide/tb tests/cases/tb_full1080i.txt`
and the same case on the V = 7 build of the same RTL, each in about
1 min 34 s. Both passed with 427 of 427 received packets equal.

| Figure | V = 7 | V = 8, M = 34 |
|---|---|---|
| BLOCK_CYCLES | 0x21D60024 (36 per block, 8,662 per row) | 0x21D60024 |
| FIELD_MARGIN, last read | 0x000C97CF (825,295 cycles) | 0x000C97CF |
| Least margin of a verdict to the start of field n+2 | 16.234 ms | 16.220 ms |

BLOCK_CYCLES is the same at both depths, so the two extra lines per slot
added no matching time in this run.

## Not run

- Trace scenarios, SDRAM, USB and video resets other than the core reset,
  raster changes and the drifting clocks were not run at V = 8.
- The gate-level smoke test, the four-state run and coverage were not run
  on the wide build.

## Open points

- The ID register does not tell V, so a host cannot see which window a
  bitstream has.
- The model follows the V of the build, so a harness that reported the
  wrong V would pass. The `model_search_lines 7` run guards only the
  direction of a model narrower than the RTL.
