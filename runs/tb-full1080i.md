# Full-size 1080i testbench run

We ran `make -C sim/tb full`, which runs `tests/cases/tb_full1080i.txt` on
`me_top` with the 1080i60 raster of the interface note (2,200 samples per
line, 1,920 active samples, 540 active lines, an F=0 field of 563 lines and
an F=1 field of 562 lines, each with 20 blanking lines before its first active
line), a texture panning 3 pixels and 1 frame line per field, and compares
every vector packet with `me::Estimator`. The run covers power-up,
configuration, seven field starts and the throughput registers. Two runs
took 2 min 12 s and 2 min 36 s of wall time for 106 ms of simulated time on
one core, with the same result.

This run used the testbench with the capture restart model of the clock
monitor (1,024 toggles of clk_video / 32 before rst_video is released). The
video clock started at 336.0 us, so capture could restart between 556.5 and
560.6 us, and the first F edge came 1.6 ms after that. Every source field was
therefore captured, and source field 0 is SEQ 0.

## Result

The run passes. All 427 vector packets that arrived were equal to the model,
bit for bit: fields 0 to 5 complete (69 packets each) and the first 13 rows of
field 6. Field 0 came back with NOREF and zero words, field 1 single-reference
and fields 2 to 5 with both references. The SDRAM model saw no timing, refresh
or bus violation, the USB host saw no protocol or framing error, and
STREAM_STATUS counted 427 packets sent, the number received.

```
  vectors: 7 fields estimated by the model, 483 packets expected, 427 received, 427 equal, 0 all-invalid, 0 cut, 56 missing where allowed; 84720 valid words (16320 single-reference)
  SDRAM: ACTIVE 12980, READ 4315334, WRITE 1710374, PRECHARGE 12981, AUTO REFRESH 22773, LOAD MODE 1, BURST TERMINATE 0
  LED at the end: 0x0000000F
  BLOCK_CYCLES = 0x21D60024
  FIELD_MARGIN = 0x000C97D0
  STREAM_STATUS = 0x000001AB
PASS tb_full1080i
```

| Figure | Value | Limit |
|---|---|---|
| Blocks per field | 16,320 (68 packets of 240 words) | 16,320 |
| Largest clk_core cycles per block (BLOCK_CYCLES 15:0) | 36 | 40 aimed, 44 at most |
| Largest clk_core cycles per block row (BLOCK_CYCLES 31:16) | 8,662 (173 us) | 9,600 aimed, 10,560 at most |
| Margin to the start of field n+2 (FIELD_MARGIN) | 825,296 cycles (16.51 ms) | above 0 |

The margin says that the last vector word of a field was written about
0.16 ms after the next field started, against a limit one field period
(16.67 ms) later.

## Before and after

| Run | Verdict | Errors |
|---|---|---|
| Previous record | FAIL | LED 0 (PLL locked) off after configuration, LED bus 0x00 |
| This run | PASS | none |

The LED check itself is unchanged. With the current RTL the LED bus reads
0x0F at the end of the run, and the interface note now gives the polarity
(high is lit). The vector figures, BLOCK_CYCLES and FIELD_MARGIN are the same
as in the previous record to within one cycle.

## What was not checked

- BLOCK_CYCLES and FIELD_MARGIN are read and compared with their limits here
  by hand. The testbench records them but does not fail on them.
- Read data come back with the assumed round trip of 4 ns. The ends of the
  SDRAM budget (2.9 and 5.9 ns) are run only on the reduced raster in CI.
- The 64 ms refresh rule was checked over the run's 106 ms. The trace dump,
  host memory access and all resets were not exercised at full size.
- Field 6 was cut by the end of the run, so its last rows and verdict were not
  required.

## Repeat on a clean clone

`make -C sim/tb full` was repeated on a clean clone of commit 6887bac. It
passed with the same figures: 427 of 427 received packets equal, BLOCK_CYCLES
0x21D60024 (36 cycles per block, 8,662 per block row) and FIELD_MARGIN
0x000C97CF (825,295 clk_core cycles, 16.51 ms).

## Release 1.0 and the latency at the port

The release run (commit dbb7cbd, runs/release-1.0.md) repeated the full run
with the trace unit in the design and with a new check of the time at which
each field's last byte leaves the USB port. The host model takes one byte on
every rising usb_clk edge (60 MB/s) with no pause. For each field n the check
takes the rising usb_clk edge that writes the last byte of the verdict packet
(usb_wr_n low with usb_txe_n low) and the EAV where F changes at the start of
field n+2, and fails if the first comes after the second.

| Source field | Last verdict byte | Field n+2 starts | Margin |
|---|---|---|---|
| 0 | 19,154.736 us | 35,506.392 us | 16,351.656 us |
| 1 | 35,953.570 us | 52,187.874 us | 16,234.304 us |
| 2 | 52,605.436 us | 68,839.725 us | 16,234.289 us |
| 3 | 69,286.920 us | 85,521.207 us | 16,234.287 us |

```
  vectors: 7 fields estimated by the model, 483 packets expected, 427 received, 427 equal, 0 all-invalid, 0 cut, 56 missing where allowed; 84720 valid words (16320 single-reference)
  BLOCK_CYCLES = 0x21D60024
  FIELD_MARGIN = 0x000C97CE
  note: verdict out before field n+2 starts: minimum margin 16234.287 us over 4 fields
PASS tb_full1080i
```

The margin at the port (16.23 ms) is 0.27 ms below the core's own
FIELD_MARGIN (825,294 cycles, 16.51 ms), which counts to the last vector word
leaving the core. The difference is the ring write, the readout and the USB
transfer of the field's packets. Fields 4 to 6 have no field n+2 inside the
run. A host that pauses was not run at full size.
