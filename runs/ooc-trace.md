# Trace unit, pulse synchronizer and dump FIFO out of context

The trace unit was rewritten at full scope, so we timed it alone again,
together with the dump FIFO, which carries trace words to the host clock, and
the pulse synchronizer, which brings single-cycle events from the other
clocks into clk_core. Every unit is
timed at 4/3 of the clock it runs on, three seeds each, with
`--placer static --threads 1` and no allow-fail option. The RTL is commit
be63a0f (2026-12-21). None of these files differed from it in the working tree
when the runs were made.

- me_trace at 67 MHz, with the method of the capture and host bridge runs: `synth_ecp5` on the unit with the FPGA views of the cells, then `nextpnr-ecp5 --out-of-context --freq 67`.
- me_pulse_sync with `STRETCH=12` (the setting of the clk_sdram event sources), source at 178 MHz and destination at 67 MHz, through `flow/ooc.sh`.
- The dump FIFO, me_async_fifo with `WIDTH=33 ADDR=4 DISTRIBUTED=1`, through `flow/ooc.sh` at 178 MHz on both sides. In the design it runs from clk_core to clk_usb, so 178 MHz is stricter than either clock needs.

The `flow/ooc.sh` harness drives every input from a shift register on the first clock of the unit and samples every output into one, so only the paths inside the unit are timed. Paths from the harness into the second clock domain are cross-domain and not timed.

## Results

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| me_trace | clk_core | 67 | 91.46 | 97.65 | 94.23 |
| me_pulse_sync | src_clk | 178 | 396.83 | 413.91 | 481.23 |
| me_pulse_sync | dst_clk | 67 | 848.90 | 839.63 | 847.46 |
| dump FIFO | wclk | 178 | 213.49 | 195.54 | 199.48 |
| dump FIFO | rclk | 178 | 199.64 | 216.59 | 219.49 |

All fifteen clock figures pass. No hold violation was reported in any of the
harness runs. Lines from seed 1:

```
Info: Max frequency for clock 'clk_core': 91.46 MHz (PASS at 67.00 MHz)          (me_trace)
  src_clk      178.03 MHz  Fmax   396.83 MHz  setup slack   3.097 ns  PASS       (me_pulse_sync)
  dst_clk       67.00 MHz  Fmax   848.90 MHz  setup slack  13.747 ns  PASS
  wclk         178.03 MHz  Fmax   213.49 MHz  setup slack   0.933 ns  PASS       (dump FIFO)
  rclk         178.03 MHz  Fmax   199.64 MHz  setup slack   0.608 ns  PASS
```

The worst trace path on every seed runs from the pending event registers
through the arming logic and the tap group's input select into the change
compare (`sample_changed`). On seed 1 it has 11 cells, 2.40 ns of logic and
8.53 ns of routing. The least margin, on seed 1, is 36% over 67 MHz.

## Before and after

| Unit | RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| me_trace | first version, in the capture and host bridge record | 130.80 | 124.86 | 130.11 |
| me_trace | full scope, be63a0f | 91.46 | 97.65 | 94.23 |

The pulse synchronizer and the dump FIFO had not been timed alone before.
The first trace unit was a smaller design (542 LUT4, 264 flip-flops), so the
drop in Fmax comes with the new scope and is not a regression of the same
logic.

## Resources

| Unit | LUT4 | CCU2C | FF | DP16KD | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|
| me_trace | 2,451 | 95 | 1,887 | 8 | 8 |
| me_pulse_sync, with harness | 15 | 0 | 16 | 0 | 0 |
| dump FIFO, with harness | 104 | 12 | 168 | 0 | 9 |

All counts are from synthesis. The two library parts are counted with the
harness shift registers, which hold 82 of the dump FIFO's flip-flops. The
trace unit stays inside the 2,500 LUTs and 8 RAMs of the customer's table
for LUT4 alone, but not with each carry cell counted as two LUTs (2,641).

## Not checked

- Hold of the trace unit. The capture and host bridge method does not print hold, and nextpnr reports hold only as violations.
- I/O timing and the paths into the unit from the core's tap bus, which belong to the full design.
- The pulse synchronizer at its other settings (`STRETCH=7` on the video source), and the dump FIFO at its real clock pair.
- A fourth seed.
