# Four-state run after reset

We ran `make -C sim/gate fourstate` on the RTL of rtl/ with the primitive
models of sim/prims, nothing initialised, and a 200 us window that opens
when the PLL is locked and all four domain resets are released. A second
run took a 1.2 ms window (`FOURSTATE_ARGS=+window=1200000`), long enough
for the first field start, the first active lines and the first matched
blocks.

## Result

| Run | Signals watched | Window | Unknown in the window | Still unknown at the end | Time |
|---|---|---|---|---|---|
| 200 us window | 1,662 (15 outputs) | 276.9 to 476.9 us | 0 | 0 | 43 s |
| 1.2 ms window | 1,662 (15 outputs) | 276.9 to 1,476.9 us | 0 | 0 | 282 s |

```
window from 276900.0 ns to 476900.0 ns
1662 signals watched, 0 unknown in the window, 0 still unknown at the end
1663 passed, 0 failed
```

Every top-level output, both pin output enables and every watched control
signal of the units is known from the start of the window. The extra pass
is the release of the domain resets.

## Faults found on the way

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
- The window opens at 277 us, when the USB domain leaves reset. Signals of
  the core and SDRAM domains are not checked between their own release
  (about 4 us) and then.
- The SDRAM model returns a fixed word and is not the timing model of
  sim/tb. DQ is open between reads, so captured read data is unknown
  outside read cycles, and the USB data bus is open while the host sends
  nothing.
- No host request is made, so the request and response paths are checked
  only in their idle state.

## Release 1.0

On a clean clone of commit dbb7cbd (runs/release-1.0.md) the run watched
1,810 signals, with 0 unknown in the window from 276.9 us to 476.9 us and 0
still unknown at the end. An earlier CI run of the same week found two
unknown signals, the field writer's decode of the word at the capture skid
output while the skid was still empty. The skid words are now reset.
