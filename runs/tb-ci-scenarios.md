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
