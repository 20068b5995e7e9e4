# Resuming after a ring freeze

The field writer flagged the first field written after a ring freeze as
after a reset, which only skipped its parity test. Every field stored
before the freeze kept its reference status, so that field was matched
against fields many field periods old, its figure came out several times
that of the field before the freeze, and it was flagged as a cut. The host
saw one false cut after every on-board check.

The freeze is now in the specification's validity rules. The field writer
marks the first field written after a freeze in bit 19 of its start event,
and the core then takes no earlier field as a reference and clears the
status of every stored field, as a video reset does. That field is matched
with NOREF and gives no figure, the next is matched with SINGLE and only
seeds the figure, and the one after it is decided again. The model clears
its history on `after_freeze`, and the testbench marks the first field
that the field writer takes after it has seen the freeze, not a field
kept at the freeze's own edge. ME_KNOB_FREEZE_KEEPS_REFERENCES restores
the old core.

## Runs

tb_freeze_resume freezes the ring in source field 4 and releases it in
field 7, on the 64 x 24 raster. On the knob build field 8 is matched
against fields 3 and 4 and flagged:

```
  note: scene cut: source field 8 (parity 0) flagged with S = 21358 against P = 4178
    t=1931.4030 us line 10 expect_decided 8: cut word 0xE000536E has DECIDED set
    received packet 16 at t=1840.9863 us, source field 8 (started t=1767.0568 us, parity 0) row 0: word 0 (header) got 04001800 expected 04001100 [got SEQ 4 PARITY 0 ROW 0 GEN 1 VALID LOST 0; expected SEQ 4 PARITY 0 ROW 0 GEN 1 NOREF LOST 0]
FAIL tb_freeze_resume (9 errors)
```

On the fixed core the run passes with no field flagged:

```
  note: scene cuts: 11 verdicts with cut words checked against the rule, 7 decided, 0 flagged
PASS tb_freeze_resume
```

host_check_resume runs the on-board check and then captures four fields.
The knob build of mectl-cosim reports
`capture ok 4 fields SEQ 7..10 to after.pkt, 0 with an invalid verdict, 1 flagged as a cut`
(S = 22874 against P = 2134), and the fixed build 0 flagged. In
host_freeze_parity the field after the second freeze (SEQ 11) has the
parity of field n before it, and the capture shows it NOREF, SEQ 12
SINGLE and not decided, and SEQ 13 decided.

| Run | Before (knob) | After |
|---|---|---|
| tb_freeze_resume, field 8 | VALID, decided, flagged at 5.1 times | NOREF, not decided |
| tb_freeze_resume, field 9 | decided | SINGLE, seeds the figure |
| host_check_resume, capture after the check | 1 flagged at 10.7 times | 0 flagged |
| tests/model flag cases with a freeze | 6 checks fail on the old model | 690 passed |
| sim/fieldmem video and edges_freeze | fail on the old field writer (bit 19 clear) | pass |

The CI scenario set (`make -C sim/tb test`, 94 scenarios with
tb_freeze_resume and tb_protection_row_start) gave 90 passed and 4 failed,
the four listed misses, each with the same error lines as on 97cc02c. The
host cases of `make host-test` passed, 21 of 21 with host_check_resume.

On the same tree the CI soak seeds 1 to 48 passed (48 of 48, with the
watchdog count read), and so did `make -C sim/tb selftest`, `make -C
sim/tb watchdog`, sim/core (44 of 44), sim/fieldmem (16 of 16, run two at
a time), sim/caphost (11 of 11) and the model tests with their self-test.
flow/synth.sh and flow/pack.sh passed, with no clk_video cone deeper than
four levels and 36,213 TRELLIS_COMB after packing.

## Not run

The full-size host run (make host-full), where the field after the check's
freeze was flagged at 351 times the figure before it, was not repeated,
and neither were `make knobs`, the V = 7 runs, the mutants and place and
route.
