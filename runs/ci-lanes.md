# CI in lanes and a release run on a new machine

`make test` now runs its stages in five lanes side by side after the model
library and the top-level testbench are built (tools/run_tests.sh). Each
stage writes a result file, and a stage that leaves none counts as failed.

| Run | Source | Stages | Wall time |
|---|---|---|---|
| `make test`, stages in turn (release 1.1 CI) | b2aeaa4 | 25 passed, 0 failed | 18 min 30 s |
| `make test`, five lanes | 4ac66fe with the lane runner of a37b172 | 26 passed, 0 failed | 5 min 20 s |
| `make release`, ci stage beside the other stages | ce39e06 | 26 passed, 0 failed | 6 min 32 s |

Stage times of the lane run: mutants 185 s, gate-self 130 s, fieldmem
116 s, synth-pack 82 s, tb 59 s, gate 51 s, tb-self 40 s, tb-v7 36 s, the
rest under 35 s each. The synth-pack and mutants lane (267 s) sets the
total.

`make release` on a clean checkout of ce39e06, whose RTL, tests and flow
are those of release 1.1, passed all nine stages in 38 min 47 s on a newly
laid machine, and gave the figures of runs/release-1.1.md unchanged:

```
| seeds | PASS | 38 min 47 s | clk_sdram seed 2 145.92 MHz PASS, seed 1 161.19 MHz PASS, seed 3 162.76 MHz PASS, seed 4 156.74 MHz PASS; 4 passed, 0 failed |
| seeds-v7 | PASS | 35 min 52 s | clk_sdram seed 2 162.10 MHz PASS, seed 1 149.66 MHz PASS, seed 3 150.49 MHz PASS, seed 4 158.38 MHz PASS; 4 passed, 0 failed |
| gate-coverage | PASS | 3 min 43 s | 3211 of 3359 points, 95.6% |
| model | PASS | 16 min 18 s | 41 of 41 runs as expected |
```

The release script installed rumur and librsvg2-bin on the new machine
before its stages, as it does when a tool is missing.

## cb05cac (the least field length in the specification)

`.ci/run` on a clean clone of cb05cac with an empty HOME, alone on the
machine, passed 35 of 35 stages in 13 min 0 s (`real 13m0.004s`). The tb
stage left the listed miss tb_watchdog_long_row with its new reason. The
commit after it, a2bca0f, changes README.md only.

```
PASS tb (442 s)
PASS mutants (271 s)
PASS caphost-self (261 s)
35 passed, 0 failed
```

## 29adbe7 (the Watchdog bound's account of the refill run after a firing)

`.ci/run` on a clean clone of 29adbe7 with an empty HOME, alone on the
machine, passed 35 of 35 stages in 14 min 9 s (849 s by the shell's
clock). The commit changes doc/specification.rst and README.md only; the
tb stage left the listed miss tb_watchdog_long_row as before.

```
PASS tb (494 s)
PASS mutants (273 s)
PASS caphost-self (292 s)
35 passed, 0 failed
```
