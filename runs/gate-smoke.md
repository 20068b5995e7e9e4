# Netlist smoke test

We synthesized me_top at its defaults, V = 8 and M = 34, with
`read_verilog -DSYNTHESIS` of rtl/ (without rtl/cells/asic),
`synth_ecp5 -top me_top -nowidelut` and `write_verilog -noattr`, and ran
the register smoke test of sim/gate on the netlist in Icarus with our own
slice cell models and the primitive models of sim/prims
(`make -C sim/gate smoke`). The run was made on the working tree of
2026-12-22 at 02:50 UTC, on top of commit e9eb526 with the uncommitted
register bus, core, field memory and SRAM wrapper changes of that day.
Synthesis, compile and simulation took 14 min 01 s. The same test on the
RTL (`make -C sim/gate smoke-rtl`) ran at 02:58 UTC, after a change to
rtl/lib/me_skid.v, in 24 s.

## Netlist

celltypes.py found a model for every cell type of the netlist.

| Cell | Count | Model |
|---|---|---|
| LUT4 | 29,959 | sim/gate/cells |
| TRELLIS_FF | 27,513 | sim/gate/cells |
| CCU2C | 2,393 | sim/gate/cells |
| TRELLIS_IO | 105 | sim/gate/cells |
| TRELLIS_DPR16X4 | 55 | sim/gate/cells |
| PDPW16KD | 114 | sim/prims |
| MULT18X18D | 96 | sim/prims |
| DP16KD | 42 | sim/prims |
| EHXPLLL | 1 | sim/prims |
| ODDRX1F | 1 | sim/prims |

The 156 block RAMs are those of V = 8 (150 at V = 7). The I/O-cell
registers of me_top are written as TRELLIS_FF and the I/O buffers as
TRELLIS_IO, so neither IB, OB, BB nor the OFS and IFS registers of
sim/prims appear in the netlist.

## Result

```
277547.2 ns read ID response d1 11 00 00 data 4d450001
278180.5 ns read PENALTY_LO reset value response d1 12 00 00 data 04080800
278480.5 ns write PENALTY_LO response d1 13 00 00 data 00000000
278880.5 ns read PENALTY_LO back response d1 14 00 00 data 5a3ce187
8 passed, 0 failed
```

| Check | RTL, V = 8 | Netlist, V = 8 |
|---|---|---|
| read ID | pass | pass |
| read PENALTY_LO reset value | pass | pass |
| write PENALTY_LO | pass | pass |
| read PENALTY_LO back | pass | pass |
| LED 0 lit with the PLL locked | pass | pass |
| every top-level output known at the end | pass | pass |
| FIFO protocol | pass | pass |
| no bytes beyond the responses | pass | pass |
| summary | 8 passed, 0 failed | 8 passed, 0 failed |
| run time | 24 s | 14 min 01 s with synthesis |

Both runs answer at the same times as the V = 7 runs of the first
landing, to the tenth of a nanosecond. The host bridge and the register
bus do not depend on the window depth.

## Speed of the cell models

The first flip-flop model evaluated its muxes in a function per clock
edge, and the netlist ran at about 0.15 us of simulated time per second,
so the host bridge, which leaves reset at 277 us, was not reached in half
an hour. Writing the update inline, with one process per edge
combination and the muxes taken from the ports, brought 10 us from 88 s to
38 s (12 s of it loading), against 33 s for a flip-flop without any
unknown handling. An earlier version with nets for the muxes raced the
clear edge in the cell test, so the muxes stay inside the process.

| Flip-flop model | 10 us of the netlist |
|---|---|
| function per edge | 88 s |
| task per edge | 105 s |
| inline update | 38 s |
| plain register, no unknown handling, for comparison | 33 s |

The 277 us before the first response is set by the USB clock monitor of
me_clock_reset, which waits for 1,024 toggles of clk_usb / 32. Nothing in
the testbench shortens it.

## Not checked

- Only the host bridge and one core register are exercised. No video is
  captured into SDRAM and no vector packet is produced within the run.
- The netlist has no timing. The simulation is zero-delay, so it shows
  the logic of the netlist but not that it meets any clock.
- The flip-flops start at their configuration values, as on the device,
  so the netlist run cannot show a missing reset. That is the job of the
  four-state run on the RTL.
- V = 7 was not run at release 1.1.

## Release 1.0 and before

On a clean clone of commit dbb7cbd (runs/release-1.0.md) the smoke test on
the synthesized netlist passed 8 of 8 checks, among them the ID read, the
PENALTY_LO reset value read back, the LED with the PLL locked, every output
known at the end and the FIFO protocol.

The first landing (commit df8f00a) ran the same test at V = 7 on the
netlist and on the RTL. Both answered every request at the same time, the
netlist in 14 min, of which about 3 min compile, and the RTL in 23 s.
Synthesis added about 3 min. That netlist had 23,248 LUT4, 22,903
TRELLIS_FF, 2,206 CCU2C, 20 TRELLIS_DPR16X4, 100 PDPW16KD and 50 DP16KD.
