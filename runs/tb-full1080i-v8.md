# Full-size 1080i testbench run at V = 8

Release 1.1 makes V = 8 and M = 34 the product, so the full-size run is
repeated on that build. We ran `make -C sim/tb full` with the build folder
outside the checkout (`BUILD=... MODEL_LIB=...`) and the testbench of the
working tree of 22 December before commit. The RTL files were those of
commit e25e354 (`RTL_FILES=...` on a copy taken with `git archive`),
because the working tree held uncommitted RTL edits of the day. The harness
built me_top at its defaults and both logs say `note: model search range
V = 8 from the RTL build`. The two cases took 294 s of wall time together
on one core, under a load of about 15 on the machine.

## Edge sequence

The edge sequence comes from the model's sequence generator and
`tests/cases/seq_edge.txt`, written into the build folder by the target
(`seqgen tests/cases/seq_edge.txt .../edge.seq .../edge.truth`). Columns 0
to 959 move down and columns 960 to 1919 up by 8 frame lines a field, so the
true vectors sit on the clamp at vy = +32 and -32. The first block row at
+32 reads reference line -9 and the last at -32 reads line 552, the edge
copies that release 1.0 did not write. The file holds 8 fields, and the
testbench's sequence file wraps after them, so `tb_full1080i_edges` stops
30 lines into field 7.

The case passes. Every one of the 496 packets that arrived was equal to the
model, bit for bit: fields 0 to 6 complete (69 packets each) and the first
13 rows of field 7. Field 0 came back with NOREF and zero words, field 1
single-reference and fields 2 to 6 with both references.

```
  vectors: 8 fields estimated by the model, 552 packets expected, 496 received, 496 equal, 0 all-invalid, 0 cut, 56 missing where allowed; 101040 valid words (16320 single-reference)
  BLOCK_CYCLES = 0x21D60024
  FIELD_MARGIN = 0x000C97D0
  note: verdict out before field n+2 starts: minimum margin 16219.606 us over 5 fields
  note: vy 32 on block row 0 (first): 152 words in parity 0 fields, 145 in parity 1
  note: vy -32 on block row 0 (first): 342 words in parity 0 fields, 438 in parity 1
  note: vy 32 on block row 67 (last): 344 words in parity 0 fields, 345 in parity 1
  note: vy -32 on block row 67 (last): 176 words in parity 0 fields, 203 in parity 1
PASS tb_full1080i_edges
```

The vy counts are of valid words in packets equal to the model, so each
limit on each edge row is reached in both parities and checked bit-exact.

| Source field | Last verdict byte | Field n+2 starts | Margin |
|---|---|---|---|
| 0 | 19,162.070 us | 35,506.392 us | 16,344.322 us |
| 1 | 35,968.253 us | 52,187.874 us | 16,219.621 us |
| 2 | 52,620.103 us | 68,839.725 us | 16,219.622 us |
| 3 | 69,301.586 us | 85,521.207 us | 16,219.621 us |
| 4 | 85,953.453 us | 102,173.059 us | 16,219.606 us |

## Pan of release 1.0

`tb_full1080i` (3 pixels and 1 frame line a field, six fields) also passes
at V = 8, with 427 of 427 packets equal, the count of release 1.0.

```
  vectors: 7 fields estimated by the model, 483 packets expected, 427 received, 427 equal, 0 all-invalid, 0 cut, 56 missing where allowed; 84720 valid words (16320 single-reference)
  BLOCK_CYCLES = 0x21D60024
  FIELD_MARGIN = 0x000C97CE
  note: verdict out before field n+2 starts: minimum margin 16219.621 us over 4 fields
PASS tb_full1080i
```

## Figures

| Figure | Release 1.0, V = 7, pan | V = 8, pan | V = 8, edge sequence | Limit |
|---|---|---|---|---|
| Packets equal to the model | 427 of 427 | 427 of 427 | 496 of 496 | all |
| Largest clk_core cycles per block (BLOCK_CYCLES 15:0) | 36 | 36 | 36 | 40 aimed, 44 at most |
| Largest clk_core cycles per block row (BLOCK_CYCLES 31:16) | 8,662 | 8,662 | 8,662 | 9,600 aimed, 10,560 at most |
| FIELD_MARGIN, last read | 825,294 cycles | 825,294 cycles | 825,296 cycles | above 0 |
| Least margin of a verdict to the start of field n+2 | 16,234.287 us over 4 fields | 16,219.621 us over 4 fields | 16,219.606 us over 5 fields | above 0 |

FIELD_MARGIN counts clk_core cycles at 50 MHz, so 825,294 cycles are
16.51 ms. The release 1.0 column is the release run of
runs/tb-full1080i.md. The margin at the port is 14.7 us smaller at V = 8,
as it was in the release 1.0 run of both depths on one RTL (16.220 against
16.234 ms, runs/tb-wide.md). Row k starts once reference line 8k + 8 + V is
in, one line (29.6 us) later at V = 8, which is the direction seen. We did
not trace the exact figure. RING_STATUS read 0x00000300 in both runs, a
capture FIFO high water of 3 units of 16 words.

## The same cases at V = 7

`make -C sim/tb full V7=1` on the same RTL files (`-GV=7 -GM=32`) passed
`tb_full1080i` with 427 of 427 packets equal and a least margin of
16,234.287 us over 4 fields, the figure of release 1.0, and RING_STATUS
0x00000300 as at V = 8. `tb_full1080i_edges` failed, as it must:

```
  vectors: 8 fields estimated by the model, 552 packets expected, 496 received, 496 equal, 0 all-invalid, 0 cut, 56 missing where allowed; 101040 valid words (16320 single-reference)
  note: vy 32 on block row 0 (first): 0 words in parity 0 fields, 0 in parity 1
    t=122753.8500 us vy 32 on block row 0 (first) never reached in a parity 0 field
FAIL tb_full1080i_edges (8 errors)
```

Every packet was equal to the V = 7 model, and all eight `expect_vy`
checks (two limits, two rows, two parities) failed, so the reach check
fails at full size when the limits cannot be reached.

## Runs on the working tree RTL

The edge case was first run at 02:00 UTC on the working tree RTL of the
time. It passed with the same packets and counts and a least margin of
16,219.571 us. A run of `tb_full1080i` at 02:13 UTC, after further
uncommitted edits to the field memory RTL (me_sdram_ctrl, me_window_refill,
the FIFOs and the field writer), failed:

```
  vectors: 7 fields estimated by the model, 483 packets expected, 430 received, 0 equal, 0 all-invalid, 0 cut, 53 missing where allowed; 0 valid words (0 single-reference)
  RING_STATUS = 0x017C8000
    received packet 0 at t=3452.8030 us, source field 0 (started t=2173.0588 us, parity 0) row 0: word 0 (header) got 00001300 expected 00001100 [got SEQ 0 PARITY 0 ROW 0 GEN 1 BROKEN NOREF LOST 0; expected SEQ 0 PARITY 0 ROW 0 GEN 1 NOREF LOST 0]
FAIL tb_full1080i (432 errors)
```

Every row came back BROKEN and the capture FIFO high water read 128 units,
so capture overflowed at the full line rate. The reduced-raster CI set still
passed on that RTL. The new CI scenario tb_line_rate_1920 (1,920-sample
lines, 24 lines a field) fails the same way on it and passes on the RTL of
e25e354, so this failure is now caught in CI. With the working tree RTL but
me_sdram_ctrl.v of e25e354, tb_line_rate_1920 passed again, and with
me_field_writer.v of e25e354 instead it still failed, so the fault lies in
the uncommitted controller edit.

By 02:37 UTC that edit had been reworked in the working tree. The CI set
then passed 46 of 46, tb_line_rate_1920 included, and `make -C sim/tb full`
on that RTL passed both cases (427 of 427 and 496 of 496 packets equal,
BLOCK_CYCLES 0x21D60024, least margin 16,219.571 us, the same vy counts on
the edge rows).

## Not checked

- BLOCK_CYCLES and FIELD_MARGIN are compared with their limits here by
  hand. The testbench records them but does not fail on them.
- Fields 5 to 7 have no field n+2 inside the run, and the last field was
  cut by the end of the run, so its last rows and verdict were not required.
- The read round trip is the assumed 4 ns. Resets, trace dumps, host pauses
  and host memory access were not exercised at full size.
