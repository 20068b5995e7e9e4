# Out-of-context run of the asynchronous FIFO

We ran the new out-of-context script on the crossing FIFO of rtl/lib at 4/3 of clk_sdram, as a first user of the harness:

```
flow/ooc.sh me_async_fifo 178 rtl/lib/me_async_fifo.v rtl/lib/me_sync.v rtl/cells/fpga/me_sram_2p.v
```

Default parameters (36 bits, 512 words), seed 1, `--placer static`. Both clocks miss the target:

```
SETUP
  wclk         178.03 MHz  Fmax   170.42 MHz  setup slack  -0.251 ns  FAIL
  rclk         178.03 MHz  Fmax   175.93 MHz  setup slack  -0.067 ns  FAIL
```

The read-side path runs from `rd_gray` through the empty compare and the fetch decision into the clock enable of the read pointer and of the block RAM (8 LUT levels, 5.68 ns). The write side ends in `wr_level`. At 133.33 MHz (7.5 ns) both have more than 1.3 ns of slack, so the FIFO works in the design, but it does not reach the 4/3 margin. The finding goes to the owner of rtl/lib. We changed nothing there.

The harness feeds the inputs of both sides from registers on wclk, so paths from the harness to the read side cross domains and are not timed. The figures cover the paths inside the FIFO only.

## Capture FIFO and dump FIFO, three seeds

On commit be63a0f (2026-12-21) we timed the two settings that the design now
uses at 178 MHz on both clocks, three seeds each, with the same script and
harness (run from a copy that writes into another build folder):

```
PARAMS='WIDTH=36 ADDR=11' SEED=n flow/ooc.sh me_async_fifo 178 rtl/lib/me_async_fifo.v rtl/lib/me_sync.v rtl/cells/fpga/me_sram_2p.v
PARAMS='WIDTH=33 ADDR=4 DISTRIBUTED=1' SEED=n flow/ooc.sh me_async_fifo 178 ...
```

| FIFO | Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| first run, 36 x 512 | wclk | 170.42 (fail) | not run | not run |
| first run, 36 x 512 | rclk | 175.93 (fail) | not run | not run |
| capture, 36 x 2,048 | wclk | 179.95 | 169.18 (fail) | 189.47 |
| capture, 36 x 2,048 | rclk | 174.79 (fail) | 181.23 | 182.92 |
| dump, 33 x 16 in LUT RAM | wclk | 213.49 | 195.54 | 199.48 |
| dump, 33 x 16 in LUT RAM | rclk | 199.64 | 216.59 | 219.49 |

The dump FIFO passes on every seed with at least 0.5 ns of slack. The capture
FIFO still misses 178 MHz on seeds 1 and 2, one clock each:

```
  wclk         178.03 MHz  Fmax   169.18 MHz  setup slack  -0.294 ns  FAIL      (seed 2)
  rclk         178.03 MHz  Fmax   174.79 MHz  setup slack  -0.104 ns  FAIL      (seed 1)
Info: 1.99 ns logic, 3.92 ns routing
```

The read pointer's enable path of the first run no longer shows. Both failing
paths now end in a level output. On the write side the synchronized read
pointer goes through its Gray-to-binary decode (an XOR over up to 12 bits)
and the three-term sum into `wr_level`. On the read side the synchronized
write pointer goes the same way into `rd_level` (14 cells on seed 1).
Registering the decoded remote pointer one cycle before the subtract would
take the decode out of these paths. The field writer and capture read these
levels, but only the remote pointer would be one cycle older, so the read
side would see fewer words and the write side more, both on the safe side.

The same path limits the full device. One full-device run on the RTL of
commit 9b563d9 (`flow/pnr.sh 2`, the committed seed) met every clock, and its
worst clk_sdram path was this one, with 0.11 ns of slack at 133.33 MHz:

```
Info:   clk-to-q  0.40  0.40 Source u_estimator.u_capture_fifo.u_wr_ptr.stable_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  7.39 Source u_estimator.u_capture_fifo.rd_level_TRELLIS_FF_Q_9.DI
Info: 2.47 ns logic, 4.92 ns routing
```

## Levels from one cycle before

Both levels are now computed from the decoded remote pointer and the own
pointer of the same earlier cycle, each taken into a register first, so the
Gray decode and the subtract sit in different cycles. Each level is then the
exact level of one cycle before and can never come out negative, which a
late remote pointer alone would allow on the read side. The flags do not use
the levels. The same harness on the 36 x 2,048 capture FIFO, working tree of
21 December after commit dbb1519:

| Seed | wclk before | wclk after | rclk before | rclk after |
|---|---|---|---|---|
| 1 | see above | 232.94 MHz | 174.79 MHz, fail | 226.76 MHz |
| 2 | 169.18 MHz, fail | 236.91 MHz | see above | 243.31 MHz |
| 3 | pass | 227.58 MHz | pass | 246.85 MHz |

```
  wclk         178.03 MHz  Fmax   232.94 MHz  setup slack   1.324 ns  PASS
  rclk         178.03 MHz  Fmax   226.76 MHz  setup slack   1.207 ns  PASS
```

The top-level testbench (40 scenarios) and the field memory bench (12 tests)
pass on this RTL. No bench compares a level with a reference cycle by cycle
at the FIFO itself; the field memory bench drives the level input of the
field memory directly.

Hold was not reported as violated in any of the six runs. Paths from the
harness into the read side are still cross-domain and not timed, and the
dump FIFO was not timed at its real clock pair (clk_core to clk_usb).
