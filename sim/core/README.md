# Core unit harness

The harness drives me_core alone in Verilator and compares every vector packet and every trace tap with the bit-exact model (`build/model/libme_model.a`). It stands in for the field memory and the capture side:

- Capture commits one line of the current field every few dozen clk_core cycles and sends the field start, field broken and field end events in capture order. The next field starts while the last block row of the field before is still being matched, so the core must queue the start.
- The refill writes lines -V-1 to 8R+V of every filled window slot through the lw_* port on clk_sdram (7.5 ns against 20 ns for clk_core). It takes a current-field line only after capture committed it, and writes line L only while L + 16 < lowest needed + M. Edge copies are ordinary lines.
- A window command restarts every lines-written counter at 0, and its done event follows 12 clk_core cycles later (`--done-delay`). Every command gets its own done event, in command order, carrying the tag of bit 7.
- The refill keeps serving the last command it took, through a core reset, until the next command arrives. The handshake takes no command while the core is in reset.
- vector_full can be asserted at random, and the refill can be slowed to one word every n clk_sdram cycles.
- The field starts come at the harness's own pace, not a raster's, so every harness build defines ME_KNOB_NO_WATCHDOG and the progress watchdog never fires here. The watchdog is tested at the top level.

The textures are generated in the harness: a hashed pattern on the frame grid, moved by a fixed vector per field and sampled on each field's own lines.

## Running

```
make -C sim/core test        # Verilator scenarios, M = 32/V = 7 and M = 34/V = 8
make -C sim/core selftest    # planted faults, each must make its check fail
make -C sim/core fpga-views  # small, broken and stall on the FPGA cell views and primitive models
make -C sim/core xcheck      # Icarus four-state run, FPGA and ASIC clock gate views
make -C sim/core xcheck-selftest
make -C sim/core knobs       # ordering knobs of me_core, each must fail its scenario, outside CI
make -C sim/core wide        # full 1920 x 540 fields at M = 32 and 34, outside CI
make -C sim/core ooc SEED=1  # yosys and nextpnr on me_core alone, outside CI
make -C sim/core units       # resources by unit, outside CI
```

The build folder is `build/core`. The model library is built by `make -C model` when it is missing.

## Scenarios

| Name | What it exercises |
|---|---|
| small, vertical | clean 64 x 24 fields, horizontal and mostly vertical motion, no references, single reference, then two |
| stall | vector_full 40% of the time and a refill three times slower |
| single | force single reference |
| single-taps | force single reference with bank 1 taps of 20 to 73 on field n-2, so field n-2 must be filled and read |
| narrow-8, narrow-16, narrow-24 | one to three block columns, whose spatial candidates read blocks still in the block pipeline at the preparation |
| broken | raster violation at line 9 of field 2, a violation after the last active line in field 4 |
| video-reset | video reset between fields, the next field with the same parity |
| video-loss | clock loss at line 10 of field 3, no field end, recovery over the next two fields |
| sdram-idle | SDRAM reset between fields |
| sdram-loss, sdram-stall | SDRAM reset at line 13 of field 3, packet in progress dropped by the ring writer |
| sdram-queued, m34-sdram-queued | SDRAM reset while field 2 is estimated and the start of field 3, on ring slot 0, waits in the queue |
| sdram-event, m34-sdram-event | the start of field 3, on ring slot 0, reaches the core in the fourth cycle of an SDRAM reset |
| sdram-verdict-0 to -3 | an SDRAM reset in the cycle after the header, the cut word, the previous word or the base word of field 2's verdict is written, with the start of field 3 queued; the verdict must be written again whole and match the model |
| generation | settings generation and field size change at field 3 |
| uncommitted | field end without every line committed |
| m34-small, m34-vertical | the later window, M = 34 and V = 8 |
| wide-row | three 1920 x 8 fields, block period at full width |
| event-order | field 3 breaks at line 3, and the break must reach the core while it still estimates field 2 |
| field-change, m34-field-change | the old lines written stay visible for 40 clk_core cycles after each command and the refill waits 300 clk_sdram cycles |
| reset-before-empty, reset-after-empty, reset-duplicate, reset-after-empty-done, reset-after-command, m34-reset-after-command | core-reset-stale: core reset while the command of a prologue field waits for its done report, which is then delivered at the point in the name |
| reset-flush, reset-flush-held | core-reset-flush: core reset at row 1 of a field with both references, the second with no command taken for 300 clk_core cycles after the reset |
| scene-cut, m34-scene-cut | a new texture from field 4, which must be flagged as a scene cut; field 5, queued before the decision, is matched against field 4 alone with zero temporal candidates |
| scene-single | the same with CORE_CTRL bit 1 forcing a single reference |
| scene-double, scene-stall | new textures from fields 4 and 5, both flagged, the second by the fall-back test; the second with vector_full 40% of the time |
| scene-off | the cut of scene-cut with the enable clear and other ratio, fall-back and floor values, so that no field is decided |
| scene-base | the cut of scene-cut with RATIO 200 and FALLBACK 0, so that only the test against the base keeps field 5 from being flagged |
| scene-floor-over, scene-floor-under | a faint cut of about 130 per block at one eighth of the contrast, with FLOOR 100 (flagged) and 150 (not flagged) |

The two core reset scenarios run one to three prologue fields in ring slots 5 to 7, reset the core for 64 clk_core cycles, load the coefficients again and then run the fields of the plan, which are compared with the model from the first. Packets and trace samples from before the reset are dropped. The tag resets with the core, so the empty command after a reset carries tag 1 and the first filled command tag 0. One prologue field leaves a stale done report with tag 0, which the core must drop wherever it arrives. Two leave tag 1, which the core may take in place of the done report of the empty command, and must then drop that report as the duplicate. In the stale scenarios every done report comes 600 clk_core cycles after its command, later than the lines of row 0, so a done report taken for the wrong command also shows in the row 0 check.

The two queue scenarios put fields 0 to 2 on ring slots 5 to 7 and field 3 on slot 0, and restart the ring at slot 0 after the reset, as the field writer does. In sdram-queued the field writer drops field 3 at the reset, so it gets no lines and no field end, and the model sees it as uncommitted and after a reset. Every row of field 3 must be out before the start of field 4, which follows 3,000 cycles later. In sdram-event field 3 gives no packets and the model never sees it. The core keeps the parity of the dropped start, so the model gets field 4 with its parity test skipped, which is the same outcome for a field of the other parity. Each scenario fails unless its case was reached: a start of ring slot 0 queued behind the field being estimated at the reset, or a field start delivered after the first cycle of the reset.

After an SDRAM reset inside a field the model has no timing to follow, so that field is checked by rule. Each row must match the model or be written invalid (header VALID and SINGLE clear, zero words). Every row after an invalid one must be invalid, and the verdict must not be valid. The model gets that field as not committed, as the field writer drops it, so the cut words of its verdict and the state carried into the next field are the model's. The trace taps of that field are not compared. The fields after it are compared with the model as usual.

The selftest plants these faults: one refill word with a flipped bit, one vector word dropped from the stream, a block budget of 30 cycles, and a copy of me_core that holds the lowest-needed counters for 6 cycles instead of 8 before the window command. Each must fail with its own message. Three more faults cover the scene-cut checks: a cut asked for in a field of no new scene, a copy of me_core whose cut counter steps by two, a copy whose CUT_FIGURE shows the previous word, a copy without the test against the base, and a copy that sends a verdict cut by an SDRAM reset again as an invalid header and zero words. The four-state check answers the window commands of three fields, the empty one after the reset included, with a done report that carries its tag, and fails on purpose when the line RAMs are never written. It keeps the progress watchdog, unlike the other core runs. The fourth field start, which lets field 2 close, gets no done report, so once the three fields have measured the field period the watchdog gives that field up, 2,368 cycles after its start against a bound of 2,364. The check waits 4,000 cycles. It waited 2,500 until the guard of the bound became P/4, which brought the firing inside the wait and three more packets than the 9 it expected. The check expects 12 packets, the last three (two rows and the verdict of field 3) with BROKEN set, VALID clear and zero row words, and WATCHDOG_COUNT 1, and a core built with ME_KNOB_NO_WATCHDOG fails it with 9 packets.

Besides the packets and taps, the harness checks the window protocol. Each lowest-needed counter moves one Gray bit at a time, except for the jump to row 0, and that jump must stand for 8 cycles before the window command. The core must never write while vector_full is high, and the largest block period (BLOCK_CYCLES) must be within 44 cycles.

Three ordering checks read me_core's bx, by, fetch_go, row_matched, row_broken, field_lost and window_lost through the Verilator root, so they follow those names. Row 0 must be issued after the done report of its command, and a matched row 0 must read only line RAMs written after that command. A row given out unmatched after an SDRAM reset is exempt from the line check, because it reads no lines of its own. Lowest needed must stay at the value of a row while a read of that row is still to come, which is from the block's issue until three cycles after its eighth fetch. Each window command must find lowest needed at the row 0 values, held for 8 cycles. The selftest also plants a stale line RAM, a late read and a late break for these checks.

The window command checks read me_core's state through the root as well. The core must leave S_DONE only in the cycle after the done report of its own command, not on a report of an earlier command or one from before a core reset. A field changed into while the SDRAM reset is seen (``window_lost``) is exempt from this and from the row 0 check, because it writes every row invalid, as the specification has it for the field being estimated or queued at that reset. Each command must carry the opposite tag of the command before it, and window command valid must be low in every cycle with the core reset asserted. After every core reset, power-up included, the first command must fill no slot, and the core must not take a field start (S_CHANGE) before a done report with the tag of that empty command. The core reset scenarios also check that the stale done report arrived at the point asked for and that the refill served words of the old command after the reset. The selftest plants a repeated tag, a stale report delivered late, a stale report never delivered, a refill stopped at the reset and a stale point with no command outstanding.

The field start queue checks read queued, queue0, state, ref1_ok, ref2_ok, ref1_slot, ref2_slot and seq through the root. A field that reads both references must name two ring slots, also when CORE_CTRL bit 1 matches it with field n-1 alone. The selftest plants an SDRAM reset before the start of sdram-queued is queued (early-reset) and a start of sdram-event sent before the reset (early-start).

`make knobs` builds me_core at M = 32 with ME_KNOB_NO_DONE_WAIT, ME_KNOB_NO_LOWEST_HOLD, ME_KNOB_EARLY_RELEASE, ME_KNOB_NO_COMMAND_TAG, ME_KNOB_NO_FLUSH_COMMAND, ME_KNOB_NO_QUEUE_LOST, ME_KNOB_NO_RESET_EVENT_DROP, ME_KNOB_NO_SCENE_MARK and ME_KNOB_SCENE_TEMPORAL, and each must fail its scenarios. ME_KNOB_NO_COMMAND_TAG fails reset-after-empty, reset-duplicate and reset-after-command. It passes reset-before-empty and reset-after-empty-done, where the stale report reaches a core that waits for no done report. ME_KNOB_NO_FLUSH_COMMAND fails reset-flush and reset-flush-held, and every other scenario at power-up. ME_KNOB_NO_QUEUE_LOST fails sdram-queued, whose field 3 then waits for the lines of field 4 and takes its verdict from field 4's entry. ME_KNOB_NO_RESET_EVENT_DROP fails sdram-event, whose dropped start is then estimated and whose field 5 is matched with ring slot 0 as both references. ME_KNOB_NO_SCENE_MARK fails scene-cut, whose field 5 is then matched with both references, one of them from the scene before. ME_KNOB_SCENE_TEMPORAL fails scene-cut through the vectors of field 5.

## Not covered

- The coefficient commit at a later field change. The model takes one table for the whole run, so every scenario loads and commits the table before the first field.
- CORE_CTRL estimate enable cleared, and the field margin and trace event outputs, which are only observed, not checked.
- A scene cut whose verdict is written by an SDRAM reset's resend, between its header and its cut words.
- A field start queue overflow (three starts while one field is estimated).
- A stale done report with tag 0 after the first filled command of a reset core. The one-bit tag cannot tell it from the done report of that command. The field memory reports in command order, so the stale report always comes before the done report of the empty command, but the bench does not model that order for the stale report.
- A field broken, field end or done report inside the SDRAM reset window. Only a field start is sent there.
- The field writer and its ring guard. The core reset scenarios check the empty command and the wait for its done report, not the deadlock that a field writer waiting on a referenced slot would show.
