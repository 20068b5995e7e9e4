# Core unit harness

The harness drives me_core alone in Verilator and compares every vector packet and every trace tap with the bit-exact model (`build/model/libme_model.a`). It stands in for the field memory and the capture side:

- Capture commits one line of the current field every few dozen clk_core cycles and sends the field start, field broken and field end events in capture order. The next field starts while the last block row of the field before is still being matched, so the core must queue the start.
- The refill writes lines -V-1 to 8R+V of every filled window slot through the lw_* port on clk_sdram (7.5 ns against 20 ns for clk_core). It takes a current-field line only after capture committed it, and writes line L only while L + 16 < lowest needed + M. Edge copies are ordinary lines.
- A window command restarts every lines-written counter at 0, and the command-done event follows 12 clk_core cycles later.
- vector_full can be asserted at random, and the refill can be slowed to one word every n clk_sdram cycles.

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
| broken | raster violation at line 9 of field 2, a violation after the last active line in field 4 |
| video-reset | video reset between fields, the next field with the same parity |
| video-loss | clock loss at line 10 of field 3, no field end, recovery over the next two fields |
| sdram-idle | SDRAM reset between fields |
| sdram-loss, sdram-stall | SDRAM reset at line 13 of field 3, packet in progress dropped by the ring writer |
| generation | settings generation and field size change at field 3 |
| uncommitted | field end without every line committed |
| m34-small, m34-vertical | the later window, M = 34 and V = 8 |
| wide-row | three 1920 x 8 fields, block period at full width |
| event-order | field 3 breaks at line 3, and the break must reach the core while it still estimates field 2 |
| field-change, m34-field-change | the old lines written stay visible for 40 clk_core cycles after each command and the refill waits 300 clk_sdram cycles |

After an SDRAM reset inside a field the model has no timing to follow, so that field is checked by rule. Each row must match the model or be written invalid (header VALID and SINGLE clear, zero words). Every row after an invalid one must be invalid, and the verdict must not be valid. The trace taps of that field are not compared. The fields after it are compared with the model as usual.

The selftest plants these faults: one refill word with a flipped bit, one vector word dropped from the stream, a block budget of 30 cycles, and a copy of me_core that holds the lowest-needed counters for 6 cycles instead of 8 before the window command. Each must fail with its own message. The four-state check fails on purpose when the line RAMs are never written.

Besides the packets and taps, the harness checks the window protocol. Each lowest-needed counter moves one Gray bit at a time, except for the jump to row 0, and that jump must stand for 8 cycles before the window command. The core must never write while vector_full is high, and the largest block period (BLOCK_CYCLES) must be within 44 cycles.

Three ordering checks read me_core's bx, by, fetch_go, row_matched and row_broken through the Verilator root, so they follow those names. Row 0 must be issued after the done report of its command, and a matched row 0 must read only line RAMs written after that command. Lowest needed must stay at the value of a row while a read of that row is still to come, which is from the block's issue until three cycles after its eighth fetch. Each window command must find lowest needed at the row 0 values, held for 8 cycles. The selftest also plants a stale line RAM, a late read and a late break for these checks. `make knobs` builds me_core with ME_KNOB_NO_DONE_WAIT, ME_KNOB_NO_LOWEST_HOLD and ME_KNOB_EARLY_RELEASE, and each must fail its scenario.

## Not covered

- The coefficient commit at a later field change. The model takes one table for the whole run, so every scenario loads and commits the table before the first field.
- CORE_CTRL estimate enable cleared, and the field margin and trace event outputs, which are only observed, not checked.
- A field start queue overflow (three starts while one field is estimated).
