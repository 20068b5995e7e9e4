# Constrained-random soak on the reduced raster

The soak (tools/soak.py) draws two to six disturbances per seed on the r64
raster, with register traffic, MEM_ADDR and MEM_DATA accesses and trace
dumps between them, and checks every run with the top-level testbench:
vectors bit-exact against the model, the flags, every request answered
once, the time limit, and the recovery check (the third field after the end
of each disturbance has full vectors). With `--watchdog` it also reads
WATCHDOG_COUNT at the end of every seed and requires zero. The first long
run below was made before WATCHDOG_COUNT existed.

## Bring-up of the soak

The first 96 seeds failed in 16 to 30 percent of runs while the generator and
the testbench were brought up. Most failures were testbench expectations
that no directed scenario had reached, and were fixed in the testbench:

| Failure | Cause | Fix |
|---|---|---|
| header PARITY 1 where 0 was expected after a clock restart | capture needs the EAV of the line before a field start out of reset, so the restart window was one line short | window closes one source line later |
| GEN 0 NOREF expected for a field before a core reset | the reset's configuration points were placed at the queue time, not when the bridge took the write | the points move to the window start |
| BROKEN rows where VALID was expected, and the reverse | a video reset also cuts the line in progress, and an earlier source deviation stays the first bad line | both added to the first-bad-line set |
| NOREF where references were expected | a video reset up to a block row after an F edge clears the references before the core takes that field start | references open for that field |
| a packet cut with zeros during a host pause | the cut packet leaves only when the host reads again | ring reset window lasts to its answer |
| a verdict missing or early around a core reset | the verdict waits for the next field start, also after a clock stop, but a broken field's verdict and rows may leave at once | verdict and broken-row timing |
| field after a dropped field start invalid in the model | capture saw the dropped field, so the next one skips the parity test | parity test skipped after an SDRAM drop |
| a gone row took a later field's identical packet | two fields with SEQ 0 after two core resets | a gone row never takes a packet |

Other failures were scenarios the testbench cannot model, now kept out by
the generator: fields captured on the 1080i reset values after a core reset
(a core reset now comes at line 2 of a field, with every answer out and
the host reconfiguring at once), soft resets while a host pause or a USB
bridge reset holds the answers, USB clock stops shorter than the monitor's
loss time, the stream left disabled after a USB reset, bursts too short to
outlast a reset, and engine trace captures armed while the video was away.

## CI list

Seeds 1 to 48 run in CI on 4 jobs with `--watchdog`, beside the V = 7
runs, through tools/expect_misses.sh. They took 120 to 232 s with the
machine loaded to 20 to 30 (about 80 s of work on 4 idle cores), and
125 s in the ci stage of the release run on b0fb79d. Every one passes;
seeds 3 and 41 failed on the group 9 finding below until bf7489b.

## First long run

The first long run used the testbench and generator of 9976b37, seeds 2001 to
9000 on 8 jobs from 20:54, and was still going when this record was
written. At 21:51 it had finished 1,717 seeds:

| Result | Seeds |
|---|---|
| passed | 1,620 |
| failed on the ring reader's trace state 7 | 89 |
| failed on testbench expectations fixed after 9976b37 | 6 |
| failed, kept as a directed case (tb_soak_2753) | 1 |
| failed, not analysed | 1 |

| Disturbance | Drawn |
|---|---|
| video clock loss | 956 |
| raster change and back | 994 |
| core soft reset | 950 |
| SDRAM soft reset | 956 |
| video soft reset | 1,059 |
| USB clock stop | 1,000 |
| host pause | 978 |

Register groups 1,888, MEM_DATA groups 1,007 and trace captures 1,421 were
drawn with them. The most frequent overlaps of nominal windows were a host
pause with a clock loss (263), a raster change with a clock loss (238) and
a host pause with a raster change (218). Core resets overlapped host pauses
17 times and USB stops 20 times, fewer than the other pairs, because the
generator moves them clear of held answers. 2,530 recovery fields were
checked, and 6,462 disturbances were checked through a later one. The summary of the seeds finished so far
is written by `tools/soak.py summarize --out build/soak-long`.

The six testbench failures (seeds 2020, 2249, 2863, 2996, 3266 and 3385)
pass on aabf379. Seed 3606 fails there too: a field start 0.5 us inside
the capture restart window after a clock loss is not captured, and the
outcome with that field absent still leaves errors around two video resets
and an SDRAM reset in the next field, which we have not traced.

## Hour run on the release 1.2 RTL

`tools/soak.py run --seeds 20001-40000 --jobs 15 --watchdog` on the
testbench, generator and RTL of ff70335 (in simulation the same RTL as
b0fb79d, whose changes are synthesis attributes), stopped by a time-out
after 3,600 s. The machine also placed and routed four seeds during the
first 32 minutes. 7,143 seeds finished (20001 to 27147), 7.5 s each on
average; 7,133 passed and 10 failed, and every seed, failed ones too, read
WATCHDOG_COUNT as zero.

| Disturbance | Drawn |
|---|---|
| video clock loss | 3,730 |
| raster change and back | 4,006 |
| core soft reset | 4,095 |
| SDRAM soft reset | 4,045 |
| video soft reset | 4,442 |
| USB clock stop | 4,208 |
| host pause | 4,086 |

Register groups 7,645, MEM_DATA groups 4,279 and trace captures 5,964 were
drawn with them, two to six disturbances a seed (1,404 to 1,445 seeds for
each count). The most frequent overlaps of nominal windows were a host
pause with a raster change (991), a host pause with a video clock loss
(972) and a raster change with a video clock loss (914); the rarest were a
USB clock stop with a video reset (18) and a host pause with a video reset
(14). 11,054 recovery fields were checked, and 26,596 disturbances were
checked through a later one.

An earlier run of the previous testbench, seeds 10001 to 10500 and 11001
onward on 4 jobs, passed 500 of 500 and then 810 of 811; seed 11150 failed
and is the first row below. Its summary was not kept.

| Seeds | Failure | Cause | Fix, directed case |
|---|---|---|---|
| 11150; 21732, 22551, 26954 | accesses to 0x2000 never met the reset they were meant to cross | the SOFT_RESET answer waited for a vector packet that the reset had cut, so the burst behind it found the domain back | generator: `may_miss` on reset bursts, and SDRAM bursts at line 8 of a field, clear of row packets (tb_soak_11150, tb_soak_21732) |
| 20803, 21909 | the field after a video clock stop or video reset missing, and every later field paired with the wrong source field | the F edge came within 0.2 us before the disturbance, so its field start word was lost in capture or emptied from the capture FIFO, as the specification's video reset row now states | checker: a field whose F edge falls within 1 us before a video reset or clock stop may be absent (tb_soak_20803, tb_soak_21909) |
| 25340 | rows of a field missing | a clock stop one clk_video cycle after the field end word left the field start word in capture | the same checker rule (tb_soak_25340) |
| 21489 | row 1 VALID where BROKEN was expected | overlapping video resets: the second took the first one's earliest allowed bad line as a source deviation | checker: the lines of overlapping resets combined (tb_soak_21489) |
| 26468 | STREAM_STATUS counts one vector packet more than the host received | a packet in flight at a STREAM_STATUS read leaves before the answer and is counted by the next read | testbench, and a concurrent-requests row in the interface note (tb_soak_26468) |
| 25174, 26946 | recovery field not equal; row 2 VALID where BROKEN was expected | not traced separately | pass after the fixes above, on scenarios regenerated by the fixed generator |

None of the ten was an RTL fault. Seed 2753 of the first long run was (the
findings below). With every fix merged (a23eed0), seed 11150 and the ten
seeds of this run pass (11 of 11), regenerated by the fixed generator.

## Runs on the fixed testbench

| Tree | Seeds | Jobs | Wall | Result | Beside it |
|---|---|---|---|---|---|
| a23eed0 | 30001 to 32128 | 5 | 2,700 s, stopped by its time-out | 2,128 of 2,128 passed, WATCHDOG_COUNT zero on every seed | release run 3 and other simulations |
| dfed509 | 40001 to 40434 | 5 | stopped after 12 minutes, when the SDRAM timing changed | 434 of 434 passed | release run 4, which was stopped |
| a5e2a87 (release 1.2) | 50001 to 58689 | 14 | 3,900 s, stopped by its time-out | 8,681 of 8,689 passed, WATCHDOG_COUNT zero on every seed | release run 5 for its first 11 minutes, and other simulations on two cores |

The a23eed0 run drew 1,102 video clock losses, 1,260 raster changes,
1,173 core resets, 1,213 SDRAM resets, 1,285 video resets, 1,229 USB clock
stops and 1,214 host pauses, checked 3,290 recovery fields, and drew 343
bursts across core and SDRAM resets, none of which missed its reset.

## Release run

The run on a5e2a87 is the soak of release 1.2: 14 jobs for 65 minutes,
about 15 core-hours, on the testbench, generator and RTL of the release.

| Disturbance | Drawn |
|---|---|
| video clock loss | 4,607 |
| raster change and back | 4,935 |
| core soft reset | 4,984 |
| SDRAM soft reset | 5,036 |
| video soft reset | 5,203 |
| USB clock stop | 5,101 |
| host pause | 4,925 |

Register groups 9,208, MEM_DATA groups 5,147 and trace captures 7,276 were
drawn with them, two to six disturbances a seed (1,690 to 1,770 seeds for
each count). The most frequent overlaps were a host pause with a raster
change (1,198), a host pause with a video clock loss (1,193) and a raster
change with a video clock loss (1,083). 13,487 recovery fields were
checked, 32,223 disturbances were checked through a later one, and 1,386
bursts crossed core and SDRAM resets, none of which missed its reset.

| Seeds | Failure | Cause | Kept as |
|---|---|---|---|
| 51427, 54814, 55802 | the verdict of a field with VALID and BROKEN both clear, where BROKEN was expected | RTL: the video clock stops and an SDRAM reset comes 0.7 to 1.5 us later, before the clock monitor declares the loss. The reset takes the field from the field writer, which then has no field to end as broken, and the core does not clear the field's raster status when the loss arrives. Fixed after the release by a per-slot mark (Findings) | tb_soak_51427, tb_soak_54814, tb_soak_55802, passing since the fix |
| 55243, 56561, 57410 | a verdict (row 127) never arrives | RTL: an SDRAM reset takes the field from the field writer, the video clock then stops, and the verdict waits for a field start that comes only after a core reset (below). Fixed in b71dec9 | tb_soak_55243, tb_soak_56561, tb_soak_57410, passing since b71dec9 |
| 55362 | after a core reset a field comes out with 241-word rows, sized from the 1080i reset values | generator: the core reset missed line 2 of its field, and the next field started on the reset values (below) | tb_soak_55362, listed miss |
| 56470 | the first field after a disturbance with GEN 1 and LOST 1 where GEN 0 and LOST 0 were expected | the same as 55362 | tb_soak_56470, listed miss |

All eight fail the same way on the testbench builds of a23eed0 and
dfed509, before the ring reader and SDRAM timing changes of the release,
so those changes did not bring them in. The 2,128 seeds on a23eed0 drew
none of them.

## Verdict lost after an SDRAM reset and a clock loss

In seeds 55243, 56561 and 57410 an SDRAM reset comes 2.6 to 18.8 us
after the F edge of a field, while the core estimates that field. The
reset takes the field from the field writer (write_open falls at the
reset), so no field end or field broken event ever comes for it. The core
sends the rows at once as invalid and waits in S_VERDICT, where the
verdict closes on a field end, on a field broken event after a video
loss, or on the next queued field start. The video clock then stops in
the same field. The video loss sets t_cut, but with no broken event the
verdict stays open until the next field start, which comes only after the
capture restart window. In all three seeds the generator's core reset
comes first and returns the core to S_IDLE, so the verdict is never sent.

The specification's table "A reset of one domain alone" ends the field
being captured at a video reset, and under "Estimator field change" every
field that capture starts gives all its packets. The field is over at the
loss, so we took it as an RTL fault. The core now keeps a flag,
writer_lost, set when an SDRAM reset meets the open field or when the
field change takes a start queued before such a reset. A video loss since
the field start then closes the verdict (b71dec9).

Seed 56561 on the TRACE=1 build, before the fix (u_core signals; no event
reaches the core between 943.67 and 1,246.11 us):

```
   945.49 us  sdram_loss 1, window_lost 1      state 5, cur_slot 2, seq 2
   963.27 us  state 7 (S_VERDICT)
  1007.25 us  video_loss 1, t_cut 0xff         t_ended 0x03, t_broken 0x00, queued 0
  1246.11 us  rst_n 0, state 0
```

After it:

```
  1007.25 us  video_loss 1
  1007.27 us  closed 1, verdict_push 1
  1007.29 us  vector_wr_data 0x302FF1000
```

| Seed | Field, F edge | SDRAM reset | Clock stop, loss at the core | Core reset | Verdict before | Verdict after |
|---|---|---|---|---|---|---|
| 56561 | 3, 942.81 us | 945.39 us | 1,005.09 us, 1,007.25 us | 1,245.75 us | lost after 283 us in S_VERDICT | 1,007.27 us, 02FF1000 |
| 55243 | 9, 1,967.80 us | 1,986.55 us | 2,070.17 us, 2,072.33 us | 2,575.60 us | lost after 572 us | 2,072.35 us, 07FF1100 |
| 57410 | 10, 2,081.40 us | 2,085.74 us | 2,218.85 us, 2,220.93 us | 2,812.12 us | lost after 709 us | 2,220.95 us, 07FF1100 |

On b71dec9 alone the verdict left with BROKEN clear. The checker's SDRAM
reset rule leaves BROKEN open for the field being captured, so the three
seeds passed, but the verdict rule asks for BROKEN because the clock loss
hit the field before its next field start. That is the fault of seeds
51427, 54814 and 55802, fixed in 0bfeb93 (Findings). With both fixes
merged (6986075) the verdict of seed 56561 is 02FF1200, BROKEN set, from
`--dump` of the received packets.

On b71dec9 the three seeds pass, `make -C sim/tb test` gives 65 passed
and 6 failed (exactly the remaining listed misses), and the top-level
self-test, `make -C sim/tb watchdog`, `make -C sim/tb v7` (7 of 7),
`make -C sim/tb cosim-test`, `make -C sim/core test` (31 of 31) and the
lint pass. Soak seeds 1 to 48 pass with WATCHDOG_COUNT zero. An SDRAM
reset that meets a field already in S_VERDICT before its field end is
covered by the same flag, but no seed or directed case draws it, and no
knob removes the flag for `make knobs`. The host cases, the gate-level
runs and a long soak were not run on b71dec9.

## Run on the fixes

Seeds 60000 to 61999 on 0bfeb93 (the orphan break without the lost
verdict fix), 6 jobs, watchdog count required to be zero:

```
2000 seeds, 2000 passed, 0 failed, 2594 s wall time on 6 jobs
Recovery fields checked: 3079, disturbances checked through a later one: 7467.
```

| Disturbance | Drawn |
|---|---|
| video clock loss | 1,119 |
| raster change and back | 1,163 |
| core soft reset | 1,220 |
| SDRAM soft reset | 1,121 |
| video soft reset | 1,200 |
| USB clock stop | 1,118 |
| host pause | 1,122 |

An SDRAM reset overlapped a video clock loss in 226 seeds.

Seeds 70000 to 72599 on b9907b5 (release 1.2.1: both core fixes, the
generator fix and the third clk_sdram round), 8 jobs, with the testbench
that the release run's ci stage built, watchdog count required to be zero:

```
2600 seeds, 2600 passed, 0 failed, 1889 s wall time on 8 jobs
Recovery fields checked: 4044, disturbances checked through a later one: 9609.
```

| Disturbance | Drawn |
|---|---|
| video clock loss | 1,376 |
| raster change and back | 1,480 |
| core soft reset | 1,490 |
| SDRAM soft reset | 1,483 |
| video soft reset | 1,628 |
| USB clock stop | 1,464 |
| host pause | 1,496 |

Register groups 2,740, MEM_DATA groups 1,577 and trace captures 2,130
were drawn with them, two to six disturbances a seed (512 to 523 seeds for
each count), and an SDRAM reset overlapped a video clock loss in 260
seeds. This is about 4.2 core-hours, less than the hour on 15 cores of
the release 1.2 soak, which was not repeated on release 1.2.1.

## Core resets after the progressive raster (seeds 55362 and 56470)

The generator puts a core reset at line 2 of a field, so that the host's
SETTINGS_APPLY reaches capture about 150 us before the next F edge. In
both seeds the source had just been switched back from p48. That switch
takes effect at the end of the 61-line frame, and the next r64 field kept
parity 0, so no F edge came for 406 us after the wait began, the wait for
line 2 gave up at 400 us, and the core reset came a few microseconds before an F edge.
The register file had sent the reset values to capture by then, and
capture took that F edge with generation 0 just before the host's
generation 1 arrived (0.4 us before in 55362, one clk_video cycle in
56470). Generation 0 is one of the two the core holds, so it takes
the start and sizes the field from the reset values, 1,920 x 540. The r64
lines break the field at line 0, so every row goes out unmatched with 240
zero words, one row every 240 x 36 clk_core cycles (173 us).

This is what the specification gives (resets table, rst_core; estimator
field change; the interface note's core domain reset across a field
start), so the RTL is right and the scenarios lie outside what the
testbench models. In 55362 the checker accepted that field as absent,
then met its 241-word rows and no recovery field, because the estimator
stays in the field for about 11.8 ms, past the end of the run. In 56470 a
second core reset came 0.4 us after the core had written the last word of
the field's first row into the vector FIFO, so the ring writer discarded
the row, the field gave no packets and the next packet carried LOST 1. The
checker expected the field as a 64 x 24 field with GEN 0 and paired the
next field's packets with it.

From the waveforms of the TRACE=1 build (times in us):

| Event | 55362 | 56470 |
|---|---|---|
| SOFT_RESET taken (testbench window start) | 3622.85 | 2911.69 |
| rst_core asserted, released | 3623.45, 3625.85 | 2912.29, 2914.69 |
| reset values (generation 0) at capture | 3625.99 | 2914.84 |
| F edge taken by capture | 3628.93, generation 0 | 2918.29, generation 0 |
| host's generation 1 at the register file, at capture | 3629.21, 3629.32 | 2918.21, 2918.30 |
| SETTINGS_APPLY answered | 3629.76 | 2919.04 |
| start taken by the core | 3629.21, 1,920 x 540 | 2918.57, 1,920 x 540 |
| break event | 3634.49, line 0 | 2923.85, line 0 |
| first row | received at 3811.85, 241 words | last word into the vector FIFO at 3096.41, second core reset at 3096.81 |

The generator now moves a core reset that is drawn while the source sends
p48 past the switch back, and its wait for line 2 allows 600 us, one p48
frame and one 31-line field of 480 samples. The testbench notes the first
field per core reset that starts between the reset and 2 us after the
answer to the next SETTINGS_APPLY, and `tools/soak.py` fails a seed
whose log has that note. The kept cases hold the old scenarios and stay
listed misses; a testbench model of a field on the reset values was not
attempted.

```
note: line 45 'wait_next_field': no field start within 400 us, going on at t=3622.4900 us
received packet 336 at t=3811.8450 us, source field 16 (started t=3795.8850 us, parity 0) row 0: packet of 241 words, expected 9
note: source field 15 starts at t=3628.8817 us, after the soft reset core from t=3622.8450 us and before the SETTINGS_APPLY answered at t=3629.7617 us, so it may be captured on the 1080i reset values, which the checker does not model
```

The old scenarios were run on the new testbench, and the new ones on the
same build (3 or 4 jobs, beside other simulations):

| Scenarios | Old generator | New generator |
|---|---|---|
| seed 55362 | FAIL, 35 errors, wait gave up | PASS, core reset at 3640.05 us (line 2) |
| seed 56470 | FAIL, 4 errors, wait gave up | PASS, core reset at 2929.41 us (line 2) |
| 147 seeds of 1 to 48 and 50001 to 58689 whose core reset moves | 146 passed, 119 waits gave up, 55243 failed | 147 passed, no wait gave up |
| 173 other seeds of 50001 to 58689 with a core reset up to 550 us after a p48 change | 172 passed, 7 waits gave up, 56470 failed | 173 passed, no wait gave up |
| CI seeds 1 to 48 | 48 passed, 1 wait gave up (seed 6) | 48 passed, no wait gave up |

Seed 55243 also had a core reset inside a p48 change, and passes on the
new generator. Its kept case fails before that reset on the old RTL, on
the lost verdict of the section above.

## SDRAM reset rows, core resets at any line and the verdict draw

The specification's SDRAM reset row said that the rows of the field being
estimated are written invalid "with VALID clear and BROKEN clear, because no
raster violation hit their lines", while the row outcome table under
validity and flags and the interface note's header word set BROKEN on every
row that a raster violation or clock loss hit. We settled it for the row
flag rule, because BROKEN tells the host that its input was hit and an
SDRAM reset is neither. A row keeps BROKEN for a violation reported before
the reset, and the field writer reports nothing after it, so a later clock
loss reaches only the verdict through the core's own mark. The RTL already
kept BROKEN on those rows. The checker had accepted any BROKEN and NOREF in
an all-invalid row and in the verdict of a field captured across the reset;
it now takes the all-invalid row from the model (`unmatched_row`) and gives
a field whose violation the reset may have met an outcome without it.

The generator's core resets came at line 2 of a field so that no field
started on the 1080i reset values. The testbench now models such a field
(1,920 x 540, GEN 0, broken at line 0, 68 rows of 240 zero words) and the
12 ms for which it holds the estimator on r64, so core resets come at any
line again. Traced on tb_soak_55362 run past the hold, the old queue rule
kept the oldest start. Its ring slot held the newest field by then, so the
watchdog gave the old start up on the newest field's entry (cur_slot 6 for
SEQ 1 and SEQ 2 at 15,385.45 us), and that good field went out BROKEN with
the next one NOREF. The core now drops the older of two queued starts, as
the specification states, and the model stores the fields dropped from the
queue as references.

A new draw, `sdram_reset_verdict`, places an SDRAM reset in the last 5 us of
a field. The core was in S_VERDICT at the reset in 20 of 23 draws probed on
the waveform build, and in the last row, its drain or the next field change
in the other three. Two of the seven failures of the first run below were RTL
faults. The field writer restarts its ring at slot 0 after an SDRAM reset, and
a new field start took the slot entry of a field whose verdict the core
still waited for (seed 80151) or whose rows it still wrote (seed 80236, a field
on the reset values), which cleared that field's broken status:

```
  3041.29 us  sdram_in_reset 1       state 7, cur_slot 0, t_raster_ok 0111_1110
  3124.85 us  field start, slot 0    t_raster_ok 0111_1111
  3124.87 us  verdict_push 1         before: 0EFF1100, BROKEN clear; now 0EFF1300
```

The core now keeps the broken line and raster status of such a field from
the reset to its verdict. The five other failures were checker rules that
core resets at line 2 never reached: rows that an SDRAM or video reset had
the core write early arrived before a later core reset (seeds 80197, 80344),
and engine trace entries were required to show a committed table before the
field change that takes it (seeds 80241, 80256, 80323).

| Run | Tree | Seeds | Jobs | Wall | Result |
|---|---|---|---|---|---|
| first | 3c84175 | 80000 to 80399 | 4 | 672 s | 393 of 400; 80151 and 80236 RTL, five checker |
| after the fixes | e0dec73 | 80000 to 80399 | 4 | 667 s | 400 of 400, WATCHDOG_COUNT as expected on every seed |
| CI seeds | 3b56aeb | 1 to 48 | 4 | 96 s | 48 of 48 |

The 400 seeds drew 209 core resets, 208 SDRAM resets and 198 SDRAM resets
late in a field (12.6%), checked 621 recovery fields, and 10 of them had a
field that may start on the reset values. One of those, seed 80236, was held
to the field's verdict (71 field starts meanwhile, the older start kept near
the watchdog bound). In the others the field started within the reset or
after the host's generation, and the kept cases tb_soak_55362 and
tb_soak_56470 cover the hold and a hold cut by a second core reset.

| Case | Before | After |
|---|---|---|
| tb_soak_55362, tb_soak_56470 | listed misses | pass |
| tb_soak_80151, tb_soak_80236 | new | pass; fail on ME_KNOB_NO_KEPT_FLAGS |
| tb_sdram_reset_broken_rows | new | pass; fails on ME_KNOB_RESET_ROWS_UNBROKEN |
| tb_soak_55243, 56561, 57410 on ME_KNOB_NO_ORPHAN_BREAK | pass (BROKEN open) | fail, verdict without BROKEN (07FF1100 where 07FF1300 is due in 55243) |
| tb_soak_55243, 56561, 57410 on ME_KNOB_NO_WRITER_LOST_CLOSE | no knob | fail, verdict missing |
| tb_soak_55362 on ME_KNOB_KEEP_OLDEST_START | listed miss | fails with 28 errors |
| make -C sim/tb knobs | 12 caught, 7 findings | 15 caught, 7 findings, 0 missed |
| make -C sim/tb test | 68 of 71, 3 listed | 75 of 76, tb_trace_dump_concurrency listed |

The old checker was run on the knob builds of ME_KNOB_RESET_ROWS_UNBROKEN and
ME_KNOB_NO_ORPHAN_BREAK and passed tb_sdram_reset_broken_rows and the three
verdict cases, and the self-test gains a check that an all-invalid row with
the wrong BROKEN fails next to a reset.

Not settled or not run:

- A raster violation of a field after an SDRAM reset took it, other than a
  clock loss, reaches neither its rows nor its verdict; the specification
  now says so, and the verdict is invalid anyway.
- The hold is taken from the stream, so the testbench does not predict when
  the field on the reset values ends, and a field start within the
  verdict's transit before its arrival counts as kept.
- While tracing we saw capture report a bad protection code on the EAV that
  starts active line 8 as a break at line 7 (event word line 0x007). A run
  with only `fault protection 4 12` fails on row 0, got 03001200 (BROKEN)
  where the checker expects 03001800 (VALID), so the design and the
  testbench disagree on which line such a fault hits. We did not settle
  which is right; no CI case puts a fault on the first line of a row.
- On 3b56aeb the synthesis and pack passed (27,942 LUT4 and 28,011
  TRELLIS_FF), and so did the gate stage (cells, probe, four-state), the core
  bench (31 of 31), lint, the top-level self-test, `make v7`, `make
  watchdog` and `make cosim-test`. The host cases, the mutants (no row lies
  in a changed file), the full 1080i runs and a soak longer than 400 seeds
  were not run.

## Findings

- Trace group 9 shows the ring reader in state 7 (R_ALIGN, the wait for the
  block RAM output register), which the specification's group 9 table
  (0 to 6) did not list. The ring reader passes through it for every word,
  so any group 9 capture long enough shows it. Kept as tb_soak_3; the
  table lists state 7 since bf7489b.
- After a core reset while the source sends the progressive raster, the
  field after the host's reconfiguration came out 1,920 samples wide with
  GEN 1 (seed 2753, kept as tb_soak_2753). The F edge of that field fell
  inside the core reset, so capture started it with generation 1 of its
  old settings while the core held generation 0 and sized it from the
  1080i reset values. The core now drops a field start whose generation it
  does not hold (f57772e, directed case tb_reset_core_field_start, knob
  ME_KNOB_KEEP_UNKNOWN_GENERATION), and tb_soak_2753 passes.
- Seeds 51427, 54814 and 55802 of the release run give a verdict with
  VALID and BROKEN clear for a field whose video clock stopped 0.7 to
  1.5 us before an SDRAM reset. The reset takes the field from the field
  writer before the clock monitor declares the loss, so no field broken
  event ever comes for it. The core now marks, at an SDRAM reset, every
  slot that is started and not ended, and a video reset seen before the
  next field start clears the raster status of the marked slots, which
  sets BROKEN in their verdicts. The three cases pass and are no longer
  listed misses, and the variant ME_KNOB_NO_ORPHAN_BREAK fails
  tb_soak_51427 with the old verdict:

  ```
  row 127: word 0 (header) got 02FF1000 expected 02FF1200
  [got SEQ 2 PARITY 1 ROW 127 GEN 1 LOST 0; expected ... GEN 1 BROKEN LOST 0]
  FAIL tb_soak_51427 (1 errors)
  ```

  With the mark, the CI top-level set passes with the five other soak
  cases and tb_trace_dump_concurrency as its only failures, all listed,
  the core bench passes 31 of 31, and CI seeds 1 to 48 pass.

## Checks seen to fail

- `--corrupt-recovery` clears VALID in the first recovered field, and
  `make -C sim/tb selftest` expects tb_reset_core_midtraffic to fail the
  recovery check with it.
- Seeds 1 to 16 on the ME_KNOB_RESET_FIELD_INVALID build: seeds 6, 9 and 12
  fail the vector check (seed 3 fails on the group 9 finding).
- A wall time-out of 2 s gives "no verdict within the wall time-out" and a
  failed seed; a missing testbench gives "0 passed, 1 failed".
- With soak_3 removed from tests/known_misses.txt, the CI stage failed
  while seed 3 still failed on the group 9 finding.
- A seed log that passes but notes a field that may be on the reset
  values (the log of tb_reset_core_field_start) is a failed seed in
  `tools/soak.py`, with the note as its first error, and the same log
  without the note passes.

## Not checked

- The watchdog in the first long run (WATCHDOG_COUNT did not exist).
- Soft resets while answers are held, USB clock stops under 3 us.
- Directed scenarios keep F edges 12 us clear of the capture restart
  window; the soak does not, and relies on the window's bounds.

## Release 1.3 soak

Seeds 90000 to 91999 ran on the RTL and testbench of bb5966c (the RTL of
release 1.3, which 6b8bc19 keeps) with `--watchdog`, on 6 jobs in
50 min 17 s beside release run 9. 1,983 passed and 17 failed.

| Drawn | Count |
|---|---|
| video_loss, raster_change, core_reset, sdram_reset | 919, 984, 1,014, 1,010 |
| sdram_reset_verdict, video_reset, usb_stop, host_pause | 1,014, 1,018, 1,002, 952 |
| cuts anywhere, cuts at a disturbance | 2,000 (1,336 seeds), 3,927 (1,787 seeds) |
| flashes, additive fades, fades to black | 624, 576, 403 |
| verdicts checked against the cut rule, decided, flagged | 45,921, 30,928, 2,528 |
| recovery fields checked | 3,097 |
| seeds with a field that may be on the 1080i reset values | 67 |

Fifteen failures (90258, 90339, 90374, 90422, 90534, 90633, 90675,
90711, 90780, 90989, 91020, 91052, 91590, 91628, 91973) have a field that
may be captured on the 1080i reset values after a core reset. The core
sends its 241-word rows, the checker pairs them with the next source
field, and some seeds then see the watchdog fire once or a trace dump
with 241-word packets. This is the failure of tb_soak_55362 and
tb_trace_dump_resets in the merged tree. Two (91352, 91693) have a
verdict with BROKEN set where the model has it clear, on a field whose
rows an SDRAM reset wrote invalid:

```
row 127: word 0 (header) got 097F1200 expected 097F1000
[got SEQ 9 PARITY 0 ROW 127 GEN 1 BROKEN LOST 0; expected ... GEN 1 LOST 0]
(open by rst_sdram, rows not finished are written invalid)
```

None of the 17 causes is traced, and none is kept as a directed case yet.

## SDRAM resets near a field change (tb_sdram_reset_mid_packet, seeds 91352 and 91693)

All three failures were in the checker, and the RTL is unchanged. We
traced them on the TRACE=1 build of 97cc02c. Neither the per-slot cut mark
nor the cut state takes part: t_scene and t_abandoned stay zero through
tb_sdram_reset_mid_packet, and in seed 91352 the only mark (t_scene bit 0,
source field 9 flagged) clears when source field 11 takes slot 0.

In tb_sdram_reset_mid_packet the core is still matching the last row of
source field 3 when the SDRAM reset arrives, 2.0 us after the F edge of
field 4. The start of field 4 is queued, so the reset clears its reference
bits and every row and the verdict carry NOREF. This is the specification's
outcome. The core changes field only after the last block of field n, and
the reference status is taken at that change. The checker left the status
open only for a reset up to 2 us after the F edge, but on this raster the
change comes 14.3 us after it. On the kept-flag tree (e0dec73) the reset
came at 1,111.05 us, 1.2 us after the F edge, because one-word verdicts let
packet 40 arrive 0.8 us earlier. That is why the case passed there and
failed once the verdict had five words.

```
  1110.25 us  field 4 start queued, head_ok1 1     core in S_ROWS, field 3 (slot 2)
  1111.95 us  sdram_in_reset 1
  1111.97 us  head_ok1 0, prev1_valid 0
  1124.15 us  field change: cur_slot 3, ref1_ok 0
```

In seeds 91352 and 91693 the F edge of the next field reaches capture
0.3 us (0.15 us) after the field writer has entered reset. Capture holds
that start word (start_waiting) until the release. The video reset drawn
beside the SDRAM reset begins 1.3 us (1.4 us) after the F edge. In 91352 the start
word enters the FIFO at 2,290.84 us, but the video loss reaches the core
at 2,290.97 us and the start at 2,291.03 us. The core had marked slot 1
(source field 10) as taken from the field writer, so the loss clears its
raster status and the verdict carries BROKEN. In 91693 the video reset
empties the held word, so field 16 is never estimated and field 15 breaks
the same way. The specification gives BROKEN for a loss seen before the
next field start, which the core sees only after the release. The checker
compared the loss with the F edge at the source instead.

Fix (e39f91a). The checker now leaves the reference status open for an
SDRAM reset up to one block row period plus 10 us after an F edge, as it
already did for a video reset. BROKEN of a field taken by an SDRAM reset
is left open for a video loss that begins after the next F edge, when that
edge falls in the reset window, up to 2 us past the window. Any loss before
the edge still requires BROKEN. The specification's resets table now says
that a held start reaches the core only after the release. The interface
note's concurrency table gives both orders, plus a cut flagged just before
an SDRAM reset. The specification also states that an SDRAM reset leaves
the cut state and a pending per-slot mark as they are. RTL and model
already behave that way, since the reset clears every reference status and
the fields it meets give no figure. The two seeds are kept as
tb_soak_91352 and tb_soak_91693, and the top-level self-test checks the
new rule both ways. That check fails with the rule removed from the
variants (82 passed, 1 failed).

| Case | Checker of 97cc02c | Checker of e39f91a |
|---|---|---|
| tb_sdram_reset_mid_packet | FAIL, 4 errors (rows 0 to 2 and verdict NOREF) | PASS, field 4 references cleared |
| tb_soak_91352 | FAIL, 1 error, verdict 097F1200 against 097F1000 | PASS, field 10 raster invalid |
| tb_soak_91693 | FAIL, 1 error, verdict 0EFF1300 against 0EFF1100 | PASS, field 15 raster invalid, field 16 absent |

Runs on e39f91a, 3 jobs beside other simulations:

```
make -C sim/tb test: 91 passed, 3 failed (tb_cut_flash, tb_soak_55362, tb_trace_dump_resets, the listed misses)
build/tb/selftest: 83 passed, 0 failed
200 seeds, 200 passed, 0 failed, 733 s wall time on 3 jobs
Recovery fields checked: 324, disturbances checked through a later one: 723.
```

The soak used seeds 93000 to 93199 with `--watchdog`. It drew 105 SDRAM
resets and 106 SDRAM resets in the last 5 us of a field, and 4,444
verdicts were checked against the cut rule (250 flagged). The same 200
seeds also pass 200 of 200 with the checker of 97cc02c, so none of them
reaches either new bound. The release soak met such a draw in 2 of 2,000
seeds.

A subset of `make -C sim/tb knobs` ran against the new checker. Every
listed pair that touches an SDRAM reset still fails as before:
ME_KNOB_NO_ORPHAN_BREAK (tb_soak_51427, tb_soak_56561),
ME_KNOB_NO_WRITER_LOST_CLOSE (tb_soak_55243, tb_soak_56561,
tb_soak_57410), ME_KNOB_NO_KEPT_FLAGS (tb_soak_80151, tb_soak_80236),
ME_KNOB_RESET_ROWS_UNBROKEN, ME_KNOB_LATE_COMMIT_CLEAR and
ME_KNOB_RESET_FIELD_INVALID on their cases. No RTL knob fails the three
cases, as expected for checker faults. ME_KNOB_NO_ORPHAN_BREAK passes
tb_soak_91352 and tb_soak_91693, ME_KNOB_NO_WRITER_LOST_CLOSE passes
tb_soak_91693, ME_KNOB_NO_KEPT_FLAGS passes tb_soak_91352 and
ME_KNOB_NO_QUEUE_LOST passes tb_sdram_reset_mid_packet. None of these
pairs was added to the list. The cases therefore guard the checker rules
and not the RTL.

`make -C sim/tb selftest` passed, with the nine top-level checks of
bad inputs and 18 of 18 in the cut self-test.

Not run: the rest of the knob list, V = 7, the watchdog runs,
co-simulation, the host cases and the full-size runs. The
model was not changed, so `make model-test` was not run. The checker
accepts a verdict with or without BROKEN for 91693, although the core must
break field 15 once the video reset has emptied field 16's start word.
The variants are chosen field by field, so this is not tied to the absence
of field 16.
## Fields on the 1080i reset values after the scene-cut merge

The fifteen failures of the release soak with a field on the 1080i reset
values, and tb_soak_55362 and tb_trace_dump_resets of the CI set, were
traced on the waveform build of the merged tree. In every one the field
itself is what the specification gives: a field whose F edge falls after
the register file's settings word has reached capture is started with
generation 0 and sized 1,920 x 540 (specification, estimator field change;
interface note, core domain reset across a field start), and the core keeps
the two newest starts behind it. The testbench's model of that field had
three gaps, and each seed fell into one of them. Closing the second showed
an RTL fault in the watchdog bound at the end of such a hold.

Times from the waveform build, in us:

| Event | tb_soak_55362 | tb_trace_dump_resets |
|---|---|---|
| testbench window of the core soft reset | 3,625.25 to 3,629.53 | 3,897.34 to 3,900.97 |
| SOFT_RESET pulse from the bridge (64 clk_usb cycles) | 3,625.81 to 3,626.88 | 3,897.40 to 3,898.47 |
| rst_core asserted, released | 3,625.85, 3,628.25 | 3,897.43, 3,899.85 |
| reset values at capture (decided generation 0) | 3,628.42 | 3,900.01 |
| F edge at the source, taken by capture with generation 0 | 3,628.88, 3,628.97 | 3,900.39, 3,900.48 |
| start taken by the core | 3,629.37 | 3,900.87 |
| host's generation 1 at capture | 3,631.73 | 3,903.13 |

- Window margin. The testbench ends a soft reset window 2 us after its
  estimate of the release and took a field as on the reset values only when
  its F edge came after that end. rst_core is released 2.4 us after the
  bridge starts the reset, and here the reset values reached capture 0.55
  and 0.47 us before the F edge. The checker had both fields as dropped and
  paired their 241-word rows with the next source field. The scene-cut
  merge had moved the host's SOFT_RESET 2.4 us later in tb_soak_55362 (the
  wait for a field start gave up at 3,624.89 us, 3,622.49 us before the
  merge), which put the F edge into the margin. An F edge after the reset's
  64 clk_usb cycles and before the window's end is now taken either way,
  dropped or on the reset values, and both are tried as whole runs
  (9035226). Nine seeds had this alone (90258, 90374, 90534, 90711, 90780,
  90989, 91052, 91628, 91973), with the F edge 2.98 to 3.81 us after the
  window began and 0.27 to 1.10 us before its end.
- Hold end. The hold was ended at the verdict's arrival, but the core
  changes field after its last row, and the verdict follows that row's 964
  bytes on the link. In seed 90339 the core changed field at 13,358.83 us,
  the first byte of the last row left the USB port at 13,367.60 us and the
  verdict arrived at 13,419.08 us. The start of source field 76 reached the
  core at 13,403.63 us, after the change, so the core had 74 and 75 queued,
  gave 74 up and sent 75 with NOREF, where the checker expected 75 and 76.
  The field change is now bounded below by 16,320 blocks of 36 cycles
  (11,744.5 us with 500 ppm allowed, the block period that the
  specification's watchdog section gives for unmatched blocks) and above by
  the first byte of the last row. A start between the bounds is tried both
  queued and not, and the watchdog age of the older start is left open over
  them (c4e4fef). Seeds 90339 and 91020.
- Trace limits. Group 6 and group 9 dumps taken during a hold see the line
  window and the ring writer working on the 1,920 x 540 field (241 words in
  the ring writer's buffer, next issue at block row 6, column 88), and the
  checks held them to the r64 limits. While a hold overlaps the dump they
  now take 240 columns and 68 rows (c4e4fef). Seeds 90422, 90633, 90675
  and 91590.

- Watchdog bound after a hold (RTL). With the hold timed from the field
  change, tb_soak_80236 failed in the CI run: source field 75 was given up
  at its first row, 172.8 us after its start, against a bound of about
  285 us. The bound register follows the flush time of the field in
  progress, (R + 36)(W/8 + 1) cycles, which for the held field is
  104 x 241 = 25,064 cycles, more than 2P - P/4, so the bound reads zero
  through the hold. The flush term restarts at the field change, but the
  bound takes it one cycle later, so in the first cycle of the next field
  its age met a bound of zero. In seed 90339 at 13,358.85 us the age was
  14,191 cycles, the bound still 0, `overdue` rose at 13,358.87 us and the
  watchdog fired at 13,358.89 us, while the bound settled to 14,611 and
  then 14,260 cycles. Every hold so far ended with one firing this way,
  which the checker's "may be given up" had let pass. The specification
  gives up a field when its age reaches B with its own flush time, so the
  RTL was wrong. The flush term now reads zero in S_CHANGE, so the bound is
  2P - P/4 in the first cycle of the field and falls to B within R + 36
  cycles (c5da36c). ME_KNOB_STALE_BOUND keeps the old term and fails
  tb_soak_80236 (20 errors, WATCHDOG_COUNT 1 where 0 is expected).
  With the fix, WATCHDOG_COUNT of the kept cases fell from 1 to 0 in
  tb_soak_80236, tb_soak_90534 and tb_soak_90633, where the older start
  kept now ends below its bound.

```
before: received packet 336 at t=3811.9283 us, source field 16 (started t=3795.8850 us, parity 0) row 0: packet of 241 words, expected 9
before: FAIL tb_soak_55362 (428 errors)
after:  note: source field 15 on the 1080i reset values holds the estimator from t=3628.8817 us to its verdict at t=15441.8783 us,
        71 field starts before its field change (last row at t=15393.4783 us), the older start kept, source field 85, may be given up by the watchdog
after:  PASS tb_soak_55362
```

None of these causes touches the two failures with BROKEN after an SDRAM
reset (91352, 91693) or tb_sdram_reset_mid_packet, none of which has a core
reset. Those were not worked on here.

The testbench of f239ba8 (the merged tree before these changes) is the
reverted fix, and every kept case fails on it. Runs on 3 jobs beside other
work:

| Cases | f239ba8 | 9035226 (window) | c4e4fef (hold end, trace limits) | c5da36c (watchdog bound) |
|---|---|---|---|---|
| tb_soak_55362, tb_trace_dump_resets | fail (428, 1 errors) | pass | pass | pass |
| nine window seeds, 90258 to 91973 | fail (424 to 436 errors, 10 for 91973) | pass | pass | pass |
| 90339, 91020 | fail (143, 105) | fail (143, 105) | pass | pass |
| 90422, 90633, 90675, 91590 | fail (40, 40, 40, 120) | fail (40, 40, 40, 120) | pass | pass |
| tb_soak_80236 | pass in the release CI | not run | fail (20) | pass; fails on ME_KNOB_STALE_BOUND (20) |
| `make -C sim/tb test`, 107 scenarios | 92 scenarios in the release CI, 4 listed misses | not run | 104 passed, 3 failed (2 listed, tb_soak_80236) | 105 passed, 2 failed, both listed, about 7 min |
| seeds 92000 to 92299, `--watchdog` | not run | not run | 300 of 300 in 18 min 16 s | 300 of 300 in 17 min 26 s |

Checks seen to fail:

- The testbench of f239ba8 fails every kept case (table above).
- ME_KNOB_STALE_BOUND fails tb_soak_80236, and is in the `make knobs` list.
- `--corrupt-trace 7 27` on tb_soak_90422 flips the top bit of the ring
  writer's word count in the middle entry of its group 9 dump, taken during
  the hold, and fails it: `entry 112 (...group 9): 753 words in the ring
  writer's buffer, a packet has 241`.
- ME_KNOB_KEEP_OLDEST_START, the queue rule of release 1.2.1, fails
  tb_soak_55362 (35 errors) and tb_soak_90339 (16 errors), so the hold
  model still tells which starts the core keeps; both are in the
  `make knobs` list.

Both soaks of seeds 92000 to 92299 drew 15 seeds with a field that may be
on the reset values, 4 of which held the estimator, 470 recovery fields
and 7,281 verdicts checked against the cut rule (368 flagged). Lint of the
RTL passes, `make -C sim/tb selftest` passes (107 checks, the model
self-test 80 of 80) and `make v7` passes 7 of 7 with its reach check
failing as it must. Not run: `make knobs` as a whole (only the
ME_KNOB_STALE_BOUND and ME_KNOB_KEEP_OLDEST_START variants were built),
the co-simulation and host
cases, the full 1080i runs, the mutants, synthesis and place and route of
the changed core (one more multiplexer on the watchdog bound), and the
2,000 seeds of the release soak on the new tree. The two failures with
BROKEN after an SDRAM reset (91352, 91693) and tb_sdram_reset_mid_packet
stay open.

## Release 1.3.1 soak

2,000 seeds (94000 to 95999) ran with `--watchdog` on a clean clone of
ba3b2f0, the commit of release 1.3.1, on 4 jobs in 78 min beside the
release run. 1,996 passed. The draws, from `tools/soak.py summarize`:

| Disturbance | Drawn | | Scene effect | Drawn | Seeds |
|---|---|---|---|---|---|
| video_loss | 1,012 | | cut | 2,004 | 1,354 |
| raster_change | 1,025 | | cut at a disturbance | 4,049 | 1,807 |
| core_reset | 967 | | flash | 612 | 612 |
| sdram_reset | 955 | | fade | 628 | 628 |
| sdram_reset_verdict | 995 | | fade to black | 407 | 407 |
| video_reset | 1,097 | | | | |
| usb_stop | 952 | | | | |
| host_pause | 1,007 | | | | |

46,005 verdicts with cut words were checked against the rule, 31,043 of
them decided and 2,379 flagged. Each seed drew two to six disturbances.

The four failures, as the logs give them:

| Seed | Drawn | What the checker reported |
|---|---|---|
| 94105 | an SDRAM reset, three SDRAM resets in the last 5 us of a field, a raster change | more than 4,096 outcomes of the flexible fields to try, so the vector check did not run; two recovery fields with no rows; CUT_FIGURE, CUT_PREVIOUS and CUT_BASE not a word of the last three verdicts |
| 94716 | an SDRAM reset, an SDRAM reset late in a field, a host pause, a raster change | four rows of the field being captured at the SDRAM reset sent without BROKEN and NOREF, one of them row 127 |
| 95126 | two core resets, a video loss, a USB stop | a trace dump of group 9 with 114 words in the ring writer's buffer, where a packet has 9 |
| 95349 | SDRAM resets | three rows of the field being captured at the SDRAM reset sent with NOREF and without BROKEN |

The four were traced after this run; the next section gives the causes.
## Soak of seeds 94000 to 95999 on the release commit

The soak of seeds 94000 to 95999 with `--watchdog` on the RTL of e787e3c
passed 1,996 of 2,000 seeds. All four failures were traced to the
testbench, and the RTL is unchanged. Times are from the waveform build of e787e3c.

- Fault time (94716, 95349). The source changes to 480-sample lines at an F
  edge, and an SDRAM reset begins 6.0 us (6.6 us) later. Capture checks a
  line's length at the EAV that ends it, 6.46 us after the edge, and the
  specification places the fault there. The checker took it at the line's
  start, so it counted the fault as reported before the reset and required
  BROKEN on the rows written invalid. In 94716 rst_sdram falls at
  2,591.98 us and capture's raster_error pulses at 2,592.52 us, after the
  reset. In 95349 raster_error pulses at 2,066.65 us and the broken word
  reaches the field writer at 2,066.73 us, two clk_sdram cycles before
  rst_sdram falls at 2,066.745 us, too late for the core. The specification
  gives BROKEN only for a violation reported before the reset hit, so both
  rows were right. A fault in a line's length, active part or ending EAV is
  now timed from the start of the next line (83e1ae5, 1db9040).
- Ring writer after a hold (95126). Source field 4 was captured on the
  1080i reset values and held the estimator. The second core reset
  (rst_core at 1,889.07 us) cut row 4 of that field with 114 words in the
  ring writer's buffer, and the ring writer keeps them until the next
  header, as the specification's rule for a cut packet allows. The video
  clock was stopped, so no field started before 2,201 us. A group 9 dump
  armed at 2,076.97 us read 114 words in every entry, which the trace check
  held to the r64 packet of 9 words because the hold had ended. The ring
  writer's fields now keep the 1080i bounds up to the first vector packet
  after the hold (4bc1e1b).
- Search size (94105). Four SDRAM resets and a taller raster on ten fields
  left 8 flexible fields with 4,800 combinations, above the checker's limit
  of 4,096, so the vector check gave up. The recovery check and the
  CUT_FIGURE, CUT_PREVIOUS and CUT_BASE checks take their fields from the
  vector check, so they failed too. Above the limit the checker now tries
  runs of up to three neighbouring open fields together, with the others
  at their best so far, until a pass gains nothing (264382f, 5a405ad). A
  pass is one of the combinations, so it is as strict as the full search.
  Seed 94105 passes after 238 outcomes.

```
before: received packet 359 at t=2600.5863 us, source field 13 (started t=2585.9120 us, parity 1) row 0: word 0 (header)
        got 0C801000 expected 0C801300 (open by rst_sdram, the field being captured is broken)
before: t=2743.6796 us trace dump 0: entry 0 (time 10, events 0x0000, group 9): 114 words in the ring writer's buffer, a packet has 9
before: checker: more than 4096 outcomes of the flexible fields to try
after:  flexible search: 238 outcomes of the 8 flexible fields tried by neighbouring fields, 4800 in all
```

The four seeds are kept as tb_soak_94105, tb_soak_94716, tb_soak_95126
and tb_soak_95349.

| Case | Testbench of e787e3c | Fixed testbench |
|---|---|---|
| tb_soak_94716 | FAIL, 4 errors (rows 0 to 2 and verdict without BROKEN and NOREF) | PASS |
| tb_soak_95349 | FAIL, 4 errors (rows 0 to 2 and verdict without BROKEN) | PASS |
| tb_soak_95126 | FAIL, 40 errors (every entry of the group 9 dump) | PASS |
| tb_soak_94105 | FAIL, 8 errors (search limit, two recovery fields, three CUT registers) | PASS |

Checks seen to fail:

- The testbench of e787e3c fails every kept case (table above).
- `--corrupt-trace 7 27` on tb_soak_95126 flips the top bit of the ring
  writer's word count in the middle entry of the dump and fails it
  (`entry 137 ...: 626 words in the ring writer's buffer, a packet has
  241`).
- `--corrupt-first-exact` on tb_soak_94105 fails it through the new
  search, which tried 501 outcomes and reports that the search was partial.
- ME_KNOB_RESET_ROWS_UNBROKEN still fails tb_sdram_reset_broken_rows
  (2 errors, rows 1 and 2 without BROKEN), whose fault is in the
  protection bits of an EAV and is now timed from the line end.
  ME_KNOB_NO_KEPT_FLAGS still fails tb_soak_80151 (1 error) and
  tb_soak_80236 (56 errors). These variants were built from 3e4ec6a, whose
  checker had a 2 us margin on the reset window that 1db9040 removed, so
  they ran against a looser checker than the final one.

Runs on 1db9040, 3 jobs beside the release run:

```
make -C sim/tb test: 114 passed, 1 failed (tb_cut_flash, the listed miss)
PASS tb_soak_94105 (16 s), PASS tb_soak_94716 (13 s), PASS tb_soak_95126 (41 s), PASS tb_soak_95349 (13 s)
100 seeds 94000 to 94099 with --watchdog: 100 passed, 0 failed (94105 is outside this range)
```

Not run: the other 1,900 seeds of the soak on the fixed testbench,
`make knobs` as a whole (only ME_KNOB_NO_KEPT_FLAGS and
ME_KNOB_RESET_ROWS_UNBROKEN were built), `make -C sim/tb selftest`, V = 7,
the watchdog runs, co-simulation, the host cases and the full-size runs.
The model and the RTL were not changed. The neighbouring-field search has
only been met by seed 94105, whose full product is 4,800, so a failure it
reports on a larger draw may still be a checker limit rather than a fault.

## Release 1.4 soak

2,000 seeds (96000 to 97999) ran with `--watchdog` on a clean clone of
93f163f, the release 1.4 RTL, on 4 jobs beside release runs 12 and 13.
All 2,000 passed in 5,766 s of wall time. The checker is the fixed one of
the previous section, so the whole soak now runs on it.

```
2000 seeds, 2000 passed, 0 failed, 5766 s wall time on 4 jobs
Verdicts with cut words checked against the rule: 45795, decided 30897, flagged 2645.
```

| Drawn | Count |
|---|---|
| video loss, raster change, core reset, SDRAM reset, SDRAM reset in the last 5 us of a field, video reset, USB clock stop, host pause | 939, 1,006, 1,066, 943, 1,034, 1,019, 1,007, 992 |
| register, memory and trace traffic | 2,261, 1,055, 1,679 |
| cuts, cuts at a disturbance, flashes, fades, fades to black | 2,020, 3,902, 589, 578, 400 |
| recovery fields checked for full vectors | 3,113, none short |

The soak checks the scene-cut words against the decision rule but, as in
the earlier soaks, not against a list of true cuts, so it does not see the
false cuts of the first two-reference field after a SINGLE field
(runs/release-1.4.md).
