# Scene-cut decision at the top level

The runs were made twice on branch cuttb. The second set, first below, used
the model at d82214d and the RTL at ea74f0d, with the base rule, the five-word
verdict and the CUT_CTRL reset value 0x040D3001, all committed. The first set
used the model at 65d79f2 and the RTL at 5bfca45 with four-word verdicts, and
is kept after it.

## Five-word verdicts

`make -C sim/tb test` ran on 4 jobs in 1 min 55 s: 83 passed and 3 failed,
all three listed misses.

| Case | Result | Cause |
|---|---|---|
| tb_cut_flash | FAIL, listed | source field 10 flagged after the flash (S = 10,212 against P = 2,976), as before |
| tb_trace_dump_resets | FAIL, listed | its second core reset is now released 3.2 us before the F edge of source field 21, which capture starts on the 1080i reset values |
| tb_soak_55362 | FAIL, listed before | unchanged |
| tb_soak_56470, tb_trace_host_bridge | PASS | no longer listed |
| the other 14 cut cases | PASS | |

| Run | Result |
|---|---|
| `make cut-selftest` | 18 of 18 corrupted words and wrong expectations caught |
| `make watchdog` | 4 of 4, with watchdog_cut |
| `make knobs` on the four scene rows | 3 caught, 1 finding (ME_KNOB_SCENE_TEMPORAL passes tb_cut_parity0) |
| `tb_full1080i_cut` | PASS, 841 of 841 packets equal, minimum margin to field n+2 16,201.671 us, FIELD_MARGIN 0x000C97C9 |
| soak seeds 1 to 300 | 299 passed, seed 237 failed on the cut checks, see below |

The four CR-4 cases found the verdict write of source field 8 as before:

```
decision of source field 8: CUT_FIGURE taken at 1928.75027 us reads the verdict before, taken at 1928.75044 us reads it after (0.17 ns apart); SETTINGS_APPLY held for 6447 usb_clk edges with usb_clk 258.4 ppm slower from 1874.8100 us, before the decision
```

In soak seed 237 an SDRAM reset at 2,459.64 us cut the verdict of source
field 11, which was leaving at 2,459.32 us, after its base word. The host
bridge completed it with a zero settings word, the checker accepted it as
cut, and the cut checks still read it as a decision:

```
source field 11 verdict 0x0AFF1800 0xA0002F56 0x20006B38 0x20006B38 0x00000000: settings word 0x00000000 where CUT_CTRL held 0x040D3001
```

The cut checks now leave out the packets that the checker accepts as cut,
and the seed is kept as `tb_soak_237`, which passes. The soak drew 909 cuts,
626 of them in or after the field of a disturbance (75 to 109 per kind), 80
flashes, 88 fades and 64 fades to black, and checked 6,154 verdicts, of
which 4,095 were decided and 367 flagged.

# First runs, four-word verdicts
We ran the scene-cut cases, the CI scenarios, the cut self-test, the scene
knobs, `watchdog_cut`, `tb_full1080i_cut` and 300 soak seeds on the working
tree of branch cuttb after merging the model at 65d79f2 and the RTL at
5bfca45. The RTL there still resets CUT_CTRL to 0x04083001, while the
interface note gives 0x040D3001 (FALLBACK 13) since 246e1ac. On that RTL every
verdict fails its settings word against the model and the cut checks, in
every scenario, for example:

```
source field 3 verdict 0x02FF1800 0xA0001E76 0x20002844 0x04083001: settings word 0x04083001 where CUT_CTRL held 0x040D3001
```

So that the other checks could be seen, every run below used a scratch copy
of the merged RTL, outside the checkout, in which the reset value in
me_regbus.v was 24'h040D30 with the enable. Nothing else was changed, and
the copy is not committed.

## Reduced raster, four words

The CI set (the `tb_` and `wide_` cases except the full runs) ran on 3 jobs
in 2 min 18 s of wall time. 81 passed and 5 failed. The 15 cut cases take
78 s of CPU time together, 3 to 7 s each.

| Case | Result | Cause |
|---|---|---|
| tb_cut_flash | FAIL, listed | source field 10 flagged after the flash, see below |
| tb_trace_host_bridge | FAIL, listed | group 10 request count 157 where the host had 158, see below |
| tb_trace_dump_concurrency, tb_soak_55362 | FAIL, listed before | unchanged causes |
| tb_drifting_clocks | FAIL | the direct run lacked TB_BUILD for its sequence file; it passes with it |
| tb_soak_56470 | PASS | a listed miss that passes here, because the longer verdicts move its timing; the log still notes a field that may start on the 1080i reset values |
| the other 14 cut cases and 66 more | PASS | |

The flash of 40 codes on source field 9 lowers that field's figure and the
next field is compared with it. The RTL and the model agree bit for bit:

| Source field | Cut word | S per block | Previous word | Decision |
|---|---|---|---|---|
| 8 | 0xA0000FAC | 167 | | |
| 9 (flash) | 0xA0000BA0 | 124 | 0x20000FAC | 16 S = 47,616, RATIO x P = 192,576 |
| 10 | 0xE00027E4 | 425 | 0x20000BA0 | 16 S = 163,392, RATIO x P = 142,848, flagged |
| 11 | 0xA0001DE4 | 319 | 0x600027E4 | 16 S = 122,432, FALLBACK x P = 132,756, not flagged |

`tb_trace_host_bridge` passes with the same testbench on the RTL of 40e1457.
On the merged RTL group 10 entry 13 (time stamp 245) reads 157 requests
taken. The arm write's last byte was taken at 792.303 us, so the entry was
sampled at 797.2 us or later, and the host's 158th request was taken at
796.003 us. The bridge counts a request when it hands it on (request_take in
me_host.v), and the check allows 1 us for the crossing.

## Decision and knobs

`at_decision` found the verdict write of source field 8 in the four CR-4
cases, with the read on either side taken 0.17 ns apart:

```
decision of source field 8: CUT_FIGURE taken at 1929.83020 us reads the verdict before, taken at 1929.83037 us reads it after (0.17 ns apart); SETTINGS_APPLY held for 6447 usb_clk edges with usb_clk 195.3 ppm slower from 1875.8900 us, before the decision
```

`tb_cut_late_start` shows the field start of source field 9 taken 358
clk_core cycles (7.2 us) before event 12 of field 8, with field 9 single
against field 8. `make cut-selftest` caught 16 of 16 corrupted verdict words
and wrong expectations. `watchdog_cut` and `watchdog_withhold_commit` pass on
the ME_KNOB_WITHHOLD_COMMIT build, with field 6 given up and not decided and
the cut into field 10 flagged (S = 22,272 against P = 2,108).

| Knob | Case | Result |
|---|---|---|
| ME_KNOB_NO_SCENE_MARK | tb_cut_late_start | fails: source field 9 rows VALID without SINGLE, 0 of 3 rows single |
| ME_KNOB_NO_SCENE_MARK | tb_cut_parity1 | fails: source field 10 rows VALID without SINGLE |
| ME_KNOB_SCENE_TEMPORAL | tb_cut_busier, tb_cut_consecutive | fail on field 9's vector words |
| ME_KNOB_SCENE_TEMPORAL | tb_cut_parity0, tb_cut_parity1, tb_cut_late_start, tb_cut_force_single, tb_cut_disabled | pass, the winners of the field after the cut are the same |

## Full 1080i

`tb_full1080i_cut` passes in about 5 min of wall time on one core. Every
one of the 841 packets received was equal to the model, both cuts were
flagged and the fields after them single against them alone:

```
  vectors: 13 fields estimated by the model, 897 packets expected, 841 received, 841 equal, 0 all-invalid, 0 cut, 56 missing where allowed; 182650 valid words (48964 single-reference)
  BLOCK_CYCLES = 0x21D60024
  FIELD_MARGIN = 0x000C97CA
  note: scene cut: source field 3 (parity 1) flagged with S = 15904344 against P = 125206
  note: scene cut: source field 6 (parity 0) flagged with S = 16102262 against P = 346778
  note: verdict out before field n+2 starts: minimum margin 16201.872 us over 10 fields
PASS tb_full1080i_cut
```

| Figure | runs/tb-full1080i-v8.md | tb_full1080i_cut |
|---|---|---|
| BLOCK_CYCLES | 0x21D60024 | 0x21D60024 |
| FIELD_MARGIN | 825,294 cycles | 825,290 cycles |
| last verdict byte before field n+2 | 16,219.6 us | 16,201.9 us |

The margins differ by the pan and the longer verdicts, and stay above 16 ms.

## Soak

Seeds 1 to 300 with `--watchdog` passed, in 625 s of wall time on 3 jobs.

| Scene effect | Drawn | Seeds |
|---|---|---|
| cut | 283 | 187 |
| cut in or after a disturbance's field | 626 | 278 |
| flash | 80 | 80 |
| fade | 88 | 88 |
| fade to black | 64 | 64 |

Cuts were drawn at every kind of disturbance, from 75 at a video loss to 109
at a host pause. Over all seeds 6,153 verdicts were checked against the
rule, 4,094 were decided and 368 flagged.

## Not run

The CI lanes other than the testbench's (synthesis, gate, host, cosim) and
`make knobs` as a whole were not run. The V = 7 subset was not run with cut
words. No run used the committed RTL with its own CUT_CTRL reset value
beyond the first look above.
