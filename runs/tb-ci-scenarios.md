# Top-level testbench CI scenarios

We ran `make -C sim/tb test` on the RTL of the working tree. The first run
ended with 1 passed and 18 failed, the last with 21 passed and 0 failed in
23 s of wall time on three cores. Every failure of the first run came from
the testbench except one, which the field memory RTL has since fixed.

## Capture restart after the video clock starts

Seventeen scenarios failed on their first packet in the same way:

```
received packet 0 at t=693.6697 us, source field 0 (started t=452.9386 us, parity 0) row 0: word 0 (header)
  got 00801100 expected 00001100 [got SEQ 0 PARITY 1 ROW 0 GEN 1 NOREF LOST 0; expected SEQ 0 PARITY 0 ROW 0 GEN 1 NOREF LOST 0]
```

The testbench assumed that capture takes every field starting more than
20 us after the video clock starts. The specification holds rst_video until
the clock has run for 1,024 toggles of clk_video / 32, which is 16,384
clk_video cycles or 220.7 us, and the implementation note adds a three-flop
synchronizer and 64 cycles. In tb_basic_power_up the clock started at
350.6 us, so capture restarted at about 572 us. Source field 0 (F edge at
452.9 us) was never captured and SEQ 0 was source field 1.

The testbench now counts the vid_clk edges it sends after every start and
restart. A field whose F edge comes before rising edge 16,368 is absent, one
after edge 16,451 plus 3 us is required, and one in between may go either way
(a window of 4.1 us). The log names the distance of the nearest F edge, which
is at least 12.5 us in every scenario. tb_f_edge_last_row started its video
one line later to get there (7.1 us before).

## Scenarios that then still failed

After that fix, 14 passed and 5 failed.

- tb_clock_loss_vblank and tb_clock_loss_same_parity reported row 2 of
  field 3 as BROKEN where the testbench expected it valid. The clock stopped
  one to three samples into line 29, the first line after the active lines,
  so the EAV that ends the last active line never passed the design's input
  pipeline. Both scenarios now stop the clock 2 us into the line, and a stop
  within the first 32 samples of a line lets the line before count as cut.
- The clock-loss scenarios were also rearranged for the restart. The first
  field after a restart is skipped, so tb_clock_loss_vblank now resumes with
  F=0 (field g alternates with the last field before the loss) and
  tb_clock_loss_same_parity with F=1 (field g has the same parity). Both wait
  one field longer, so that g+2 is complete.
- tb_progressive_midfield differed in rows 1 and 2 of field 4
  (`row 1: word 1 (block 0) got 80000454 expected 8001C36F`). After the
  change to the progressive raster in mid-field, the source took the pattern
  line from the progressive raster's own blanking (9 lines) while the design
  files the lines by the configured one (4 lines). The source now sends, on
  every line that the configured raster calls active, the pattern line that
  the checker expects there.
- tb_sdram_reset_mid_packet lost the rest of field 2 after the cut packet. A
  host pause had left those packets in the vector ring, and the specification
  empties the ring on an SDRAM reset. The checker now lets packets of fields
  started before the reset go missing when the host had not read them when
  it began, and lets the packet in flight end in zeros.
- tb_sdram_reset_field_start gave field 5 as single-reference (field 4 a
  valid reference) where the testbench expected NOREF. The F edge of field 4
  came while rst_sdram was asserted. The design held the field start in
  capture until the FIFO accepted words again and committed every line of
  field 4. The specification does not say whether a reset asserted across a
  field start counts as one since that start, so the checker accepts either
  when the reset came within 2 us of the F edge or across it. A field kept as
  a reference must still give bit-exact vectors, and here field 5 did.

The previous run also failed tb_reset_sdram_midtraffic on the SDRAM model:

```
t=1271.1955 us SDRAM tRAS-max: bank 1 open longer than 100000.00 ns
```

The controller waited 100 us after the reset before its PRECHARGE ALL while a
bank was still open from before the reset. The field memory RTL now issues
the PRECHARGE ALL 16 cycles after a later reset, and the scenario passes. The
tRAS check is unchanged and still fires in the self-test.

| Scenario | First run | Last run |
|---|---|---|
| tb_basic_power_up | FAIL, SEQ 0 is source field 1 | PASS |
| tb_clock_loss_reduced_raster | FAIL, SEQ 0 is source field 1 | PASS |
| tb_clock_loss_same_parity | FAIL, SEQ 0 is source field 1 | PASS |
| tb_clock_loss_vblank | FAIL, SEQ 0 is source field 1 | PASS |
| tb_drifting_clocks | FAIL, SEQ 0 is source field 1 | PASS |
| tb_edges_zoom | FAIL, SEQ 0 is source field 1 | PASS |
| tb_f_edge_last_row | FAIL, SEQ 0 is source field 1 | PASS |
| tb_force_single_penalties | FAIL, SEQ 0 is source field 1 | PASS |
| tb_host_stalls | FAIL, SEQ 0 is source field 1 | PASS |
| tb_progressive_midfield | FAIL, SEQ 0 is source field 1 | PASS |
| tb_raster_50hz | FAIL, SEQ 0 is source field 1 | PASS |
| tb_raster_progressive | FAIL, SEQ 0 is source field 1 | PASS |
| tb_reduced_full_lines | PASS | PASS |
| tb_reset_core_midtraffic | FAIL, SEQ 0 is source field 1 | PASS |
| tb_reset_sdram_midtraffic | FAIL, tRAS max | PASS |
| tb_reset_usb_midtraffic | FAIL, SEQ 0 is source field 1 | PASS |
| tb_reset_video_midtraffic | FAIL, SEQ 0 is source field 1 | PASS |
| tb_sdram_read_early | not yet written | PASS |
| tb_sdram_read_late | not yet written | PASS |
| tb_sdram_reset_field_start | FAIL, SEQ 0 is source field 1 | PASS |
| tb_sdram_reset_mid_packet | FAIL, SEQ 0 is source field 1 | PASS |

## Read data round trip

tb_sdram_read_early and tb_sdram_read_late run at the two ends of the read
round trip in the SDRAM budget of the implementation note, 2.9 and 5.9 ns.
A sweep of tb_basic_power_up passed from 2.9 to 5.9 ns and failed at 0, 1, 2,
7, 8 and 9 ns, which fits the window of 2.03 to 6.63 ns that the phase of
sdram_clk (2.97 ns) gives. `make -C sim/tb selftest` runs tb_sdram_read_early
at 2.0 ns and expects it to fail.

## What was not checked

- The field memory RTL changed between the first and the last run, so the
  tRAS fix is seen only as the scenario passing, not by a run of the old
  controller with the new testbench.
- The SDRAM reset rules now accept any number of lost packets from before the
  reset, as long as the host had not read them. They do not check that the
  ring held them.
- The flexible outcomes around resets are still judged per field, so a design
  that gave all-invalid rows for a whole field next to a reset would pass.

## Release 1.0

On a clean clone of commit dbb7cbd the CI set has 40 scenarios, all passing
in 78 s with three jobs (runs/release-1.0.md): the 21 earlier ones, the seven
ordering cases that the pins can reach (tb_ordering_*), ten trace scenarios
(tb_trace_*), tb_sdram_phase_step and tb_ring_status. The reset and clock-loss
scenarios now bound each flexible outcome to the block rows whose timing
straddles the reset and demand bit-exact words elsewhere. The self-test
shows this check failing on ME_KNOB_RESET_FIELD_INVALID, a build that writes
every remaining row of the field in progress and of the next field invalid
at any reset, on tb_clock_loss_vblank. tests/known_misses.txt lists no miss.

## Release 1.1 at V = 8

The testbench now builds me_top with V and M read from its parameter
defaults, V = 8 and M = 34 since e25e354, and every scenario log says
`note: model search range V = 8 from the RTL build`. The CI set has 46
scenarios: the 40 of release 1.0, the three pans that only `make wide` ran
before (wide_old_limit, wide_pan and wide_vertical, the other four of its
seven being in the set already), two edge scenarios and a scenario at the
full line rate.

We ran `make -C sim/tb BUILD=... MODEL_LIB=... RTL_FILES=... test`, cold,
with the testbench of the working tree of 22 December before commit and
the RTL files of commit e25e354 (a copy taken with `git archive`), because
the working tree held uncommitted RTL edits of the day.

```
46 passed, 0 failed
```

An earlier run on the working tree RTL of 02:01 UTC, before
tb_line_rate_1920 was added, gave 45 passed, 0 failed.

No scenario file held a figure that depended on V, so none changed. The
checker held two, in the trace content checks, and both now follow V from
the specification:

| Check | Release 1.0 | Now | At V = 8 |
|---|---|---|---|
| engine candidate vy (groups 2 to 5) | within ±32 | within ±4V | ±32 |
| group 6 lines written and lowest needed | at most 8R + 32 | at most 8R + V + 17 | 49 on the 64 x 24 raster, 569 at 1080i |

The second bound follows from the line window protocol of the
specification. The refill writes lines -V-1 to 8R+V of every slot, the
counters hold a line as L + 16, and lines written is one past the last line
in. The self-test now has a synthetic entry for each bound that passes at
V = 8 and is caught at V = 7.

## Edge rows at the limits

tb_edge_rows_down pans 8 frame lines a field down (vy = +32) and
tb_edge_rows_up 8 frame lines up (vy = -32) on the 64 x 24 raster, over 22
fields. Row 0 at vy = +32 reads reference line -9 through the first field
n-2 tap (coefficient -5 at phase 0), and row 2 at vy = -32 reads line
8R + 8 = 32 through the last one (coefficient 7). Both are edge copies that
exist only at V = 8. The scenario command `expect_vy` counts valid words
with the given vy on the given row among packets equal to the model, and
fails for each parity with none.

| Scenario | Packets equal | vy on row 0, parity 0 / 1 | vy on row 2, parity 0 / 1 |
|---|---|---|---|
| tb_edge_rows_down | 86 of 86 | +32: 18 / 19 | +32: 60 / 67 |
| tb_edge_rows_up | 86 of 86 | -32: 57 / 54 | -32: 9 / 18 |

Nine fields, the length of the wide pans, were not enough. The row that
reads outside the field converges last, and after nine fields
tb_edge_rows_up had no word at -32 on row 2 and tb_edge_rows_down only two
per parity on row 0. At 16 fields the thinnest count was 2 (row 2 of
tb_edge_rows_up, parity 0), so both scenarios run 22 fields, about 4 s
each. The counts above are from the working tree RTL of 02:50 UTC, and
the timed run on e25e354 below gave the same.

To see that these scenarios catch edge copies sized for V = 7, we built a
scratch copy of the RTL, not kept, in which me_window_refill starts every
slot at line -8 (FIRST_LINE = 16 - V, FIRST_RAM = M - V). tb_edge_rows_down,
wide_pan and wide_old_limit then failed on row 0 words, for example

```
received packet 28 at t=1826.6697 us, source field 8 (started t=1752.8568 us, parity 0) row 0: word 7 (block 6) got 8008047F expected 80080482
```

while tb_edge_rows_up, wide_vertical, tb_basic_power_up, tb_edges_zoom and
tb_reduced_full_lines passed. The same copy fails the 22-field tb_edge_rows_down with 16 of 86 packets
different. A second scratch copy that ends the refill one
line early (8R + V - 1) left row 2 of the first matched field waiting for
ever, which failed every scenario tried (tb_edge_rows_down, tb_edge_rows_up,
tb_basic_power_up) with missing rows.

The Makefile reads V and M from the parameter defaults of me_top and
stops when it finds none. With `PRODUCT_V=` on the command line the build
stopped with `no V and M defaults found in rtl/top/me_top.v`.

The self-test (`make -C sim/tb selftest`) now also runs wide_pan with
`model_search_lines 7` on the default build and needs the vector check to
fail (17 of 34 packets differ), the check that `make wide` ran before. The
reach check itself is seen to fail in `make -C sim/tb v7` (runs/tb-v7.md).

## Full line rate

Every other CI scenario has 64 active samples a line, so capture and the
refill run far below their full-size rate. tb_line_rate_1920 sends
1,920-sample lines on 1080i line timing with 24 lines a field, which gives
the full-size traffic during active lines in 9 s of run time. It passes on
the RTL of e25e354 (22 of 22 packets equal, 3,360 valid words,
RING_STATUS 0x00000300). On the working tree RTL of 02:13 UTC it failed
with every row BROKEN, as the full 1080i run did on that RTL
(runs/tb-full1080i-v8.md):

```
    received packet 16 at t=5319.3863 us, source field 4 (started t=4513.7995 us, parity 0) row 0: word 0 (header) got 04001300 expected 04001800 [got SEQ 4 PARITY 0 ROW 0 GEN 1 BROKEN NOREF LOST 0; expected SEQ 4 PARITY 0 ROW 0 GEN 1 VALID LOST 0]
FAIL tb_line_rate_1920 (27 errors)
```

With me_sdram_ctrl.v of e25e354 in that working tree it passed again, and
it passed in the run of the whole set on the working tree RTL of 02:37 UTC
(46 passed, 0 failed, 106 s), after the controller edit had been reworked.

## CI time

Cold runs, one after the other in fresh build folders, with the RTL files
of e25e354 and the machine under a load of 10 to 11 from other work. The
release 1.0 targets were run from a copy of sim/tb and tests/cases at
e25e354.

| Stage | Release 1.0 (s) | Now, 16-field edge scenarios (s) | Now, final (s) |
|---|---|---|---|
| tb, `make -C sim/tb test` | 103 (40 scenarios) | 104 (46 scenarios) | 94 (46 scenarios) |
| tb-self, `make -C sim/tb selftest` | 45 (77 checks) | 53 (80 checks) | 54 (80 checks) |
| tb-wide, `make -C sim/tb wide`, now tb-v7, `make -C sim/tb v7` | 45 | 45 | 46 |
| Total | 193 | 202 | 194 |

The added scenarios take about 21 s of run time on three jobs (4, 4, 7 and
three times 2 s), and the self-test one run of about 2 s more, so we expect
about 9 s more per CI run. The two measured totals (+9 s and +1 s) and the
spread of earlier runs at other loads (one self-test took 86 s) are within
the noise of the machine.

## Knobs at V = 8

`make -C sim/tb knobs` on the RTL files of e25e354 at V = 8 gave 5 caught,
7 findings and 0 missed in 421 s, the split that the list expects. On the
working tree RTL of 02:05 UTC it gave 5 caught, 6 findings and 1 missed:

```
FAIL ME_KNOB_NO_RING_GUARD now fails tb_ordering_vector_ring_full, update the list
```

There the run read RING_STATUS 0x02208000 where it expected a lost-row
count, and no row after source field 29 arrived. On the working tree RTL of
02:45 UTC the knob passed its scenario again, as listed, so the list is
unchanged. We did not trace what the intermediate RTL did differently.
