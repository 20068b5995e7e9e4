# Four-state run after reset

We ran `make -C sim/gate fourstate` at V = 8 and M = 34, the defaults of
me_top and the product of release 1.1, on the RTL of rtl/ with the
primitive models of sim/prims and nothing initialised. The window of
200 us opens when the PLL is locked and all four domain resets are
released. The register bus's memory tag and me_core's window command valid
are also watched from the release of the core reset. The run was made on
the working tree of 2026-12-22 at 02:50 UTC, on top of commit e9eb526 with
the uncommitted register bus, core, field memory and SRAM wrapper changes
of that day. With the cell tests and the probe (`make -C sim/gate cells
probe fourstate`, the CI stage) it took 54 s.

## Result

| Run | Signals watched | Window | Unknown in the window | Still unknown at the end |
|---|---|---|---|---|
| V = 8, M = 34 | 1,857 (15 outputs, 2 from the core reset release) | 276.9 to 476.9 us | 0 | 0 |

```
window from 276900.0 ns to 476900.0 ns
known tb_fourstate.u_top.u_estimator.u_core.window_cmd_valid from the core reset release at 3950.0 ns
known tb_fourstate.u_top.u_estimator.u_regbus.mem_tag from the core reset release at 3950.0 ns
1857 signals watched, 0 unknown in the window, 0 still unknown at the end
1858 passed, 0 failed
```

The extra pass is the release of the domain resets.

## Memory tag and window command valid

Both signals are given to watchlist.py by name, so a rename fails the
run instead of dropping them from the list. The memory tag had no reset
and an initial value of 0, which Icarus applies, so the run could not have
seen a missing reset. It is therefore set unknown 1 ps after time 0.

The first run of the day, on the register bus before its reset was added,
reported the tag as expected:

```
known tb_fourstate.u_top.u_estimator.u_core.window_cmd_valid from the core reset release at 3950.0 ns
FAIL tb_fourstate.u_top.u_estimator.u_regbus.mem_tag (core) unknown from 3950.0 ns, still unknown at the end
```

With the tag reset by rst_core_n it is known from the release of the
core reset. The window command valid was known from the release in both
runs. The self-test keeps this case: a copy of me_regbus.v with the reset
of mem_tag removed and an initial value put back must fail.

## Read row selects of the SRAM wrapper

The output register option of me_sram_2p added read_row_late and
read_row_out, the one-cycle-late select of the block row that drives the
read data. The first run with them reported 238 signals unknown for the
whole window, two in each of 119 instances (the 102 line RAMs, 8 trace
RAMs, 4 coefficient RAMs and 5 FIFO and ring buffers). They follow the
address of the last read, have no reset and stay unknown until the first
read, as read_row_held always did, which the data word in its name had
left out. They steer only read data, so the run now leaves them out as
data by name. No other signal was reported.

| Run (working tree of 2026-12-22) | Watched | Unknown |
|---|---|---|
| about 01:54 UTC, before the register bus reset, with the row selects | 2,151 | 239 (mem_tag and 238 row selects) |
| 01:58 UTC, register bus reset in, with the row selects | 2,151 | 238 |
| 02:06 UTC, row selects left out as data | 1,849 | 0 |
| 02:50 UTC, the run above | 1,857 | 0 |

## Faults found on the way to release 1.0

The first compile failed in Icarus because rtl/lib/me_async_fifo.v used
rd_gray before its declaration. Yosys and Verilator accept that, Icarus
does not. The declaration was moved up in rtl/lib.

The first run on the full design reported one signal:

```
FAIL tb_fourstate.u_top.u_estimator.u_core.r_valid (control) unknown from 276900.0 ns, still unknown at the end
1654 signals watched, 1 unknown in the window, 1 still unknown at the end
1654 passed, 1 failed
```

r_valid is bit 3 of the block result tag, which me_blockpipe carried
without a reset, so it stayed unknown until the first block result. A
1.2 ms run showed it known at the end. The vector store and the vector
FIFO take it only with result_valid, but the name says control and the
check counts it. result_tag now has a reset in
me_blockpipe, and the runs above are after that change.

A trial build under build/gate, with a stand-in for me_estimator, kept
rst_core_n and rst_sdram_n unknown for the whole run. The PLL model drives
LOCK low from time 0, so assert_n of the core and SDRAM domains in
me_clock_reset is low from time 0 and its release counters (hold) see no
falling edge when their processes start later. Whether an edge is seen
depends on the order in which Icarus starts processes. The testbench now
holds u_top.pll_locked unknown for the first nanosecond, which gives every
asynchronous reset a real edge. On the device the counters start at their
configuration values, so this is a hazard of simulation only. A lasting
fix belongs to the PLL model, which could drive LOCK unknown at time 0 and
low from 1 ps.

| Case | Before | After |
|---|---|---|
| me_async_fifo.v in Icarus | does not elaborate | elaborates |
| stand-in build, domain resets | rst_core_n and rst_sdram_n unknown up to the 2 ms limit | all released by 277 us |
| full RTL, 200 us window | 1 of 1,654 unknown (r_valid) | 0 of 1,662 unknown |

## Not checked

- Data signals are not watched, only names with a control word and at
  most 8 bits wide. A control signal with a name outside the word list is
  missed, and a watched data signal can give a false report.
- The window opens at 277 us, when the USB domain leaves reset. Apart
  from the two signals above, the core and SDRAM domains are not checked
  between their own release (about 4 us) and then.
- Other registers with an initial value in the RTL keep it in the run, so
  a missing reset there would not show. They are the power-on counter and
  clock monitor divider of me_clock_reset, the input pin registers of
  me_top, the power-up flag of me_sdram_ctrl and the state of
  me_phase_step. The FPGA gives them the same values.
- The SDRAM model returns a fixed word and is not the timing model of
  sim/tb. DQ is open between reads, so captured read data is unknown
  outside read cycles, and the USB data bus is open while the host sends
  nothing.
- No host request is made, so the request and response paths are checked
  only in their idle state.
- V = 7 was not run at release 1.1.

## Release 1.0 and before

On a clean clone of commit dbb7cbd (runs/release-1.0.md) the run watched
1,810 signals, with 0 unknown in the window from 276.9 us to 476.9 us and 0
still unknown at the end. An earlier CI run of the same week found two
unknown signals, the field writer's decode of the word at the capture skid
output while the skid was still empty. The skid words are now reset.

The first landing (commit df8f00a) watched 1,662 signals with 0 unknown
in the 200 us window and in a 1.2 ms window (`FOURSTATE_ARGS=+window=1200000`,
282 s), long enough for the first field start, the first active lines
and the first matched blocks.
