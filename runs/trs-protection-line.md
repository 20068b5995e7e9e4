# Line of a bad EAV

A scenario with only `fault protection 4 12` failed on block row 0 of
source field 4: the design sent it BROKEN where the testbench expected it
VALID. The source corrupts the protection bits of the EAV that starts
field line 12, active line 8 on the F=0 field of the 64 x 24 raster, and
counted the fault on line 8. Capture placed it on line 7.

In capture a TRS word with bad protection bits is no EAV (coded_eav
needs the code to check), so the field line does not advance, and the
violation is placed on the active line of the current field line
(hit_current), the line that the bad EAV ends. The same EAV is where line
7 would have been ended as good (line_good needs a good EAV), so line 7
gets no line end word and the field writer never commits it. Row 0 cannot
be matched from a field whose line 7 is missing, so line 7 is the right
answer. The capture unit bench expects the same ("the bad EAV ends the
line before, which is then not good"). The specification did not say on
which line a fault found at an EAV lies. It now says that a line runs
from its EAV to the next and is ended as good there, so a fault in that
EAV hits the line it ends, while a wrong V bit hits the line it starts and
a bad SAV its own line. The testbench's source now counts a bad EAV on the
line that it ends.

| Run | Source of 97cc02c | This change |
|---|---|---|
| tb_protection_row_start | FAIL, row 0 BROKEN sent, VALID expected | PASS |
| tb_host_stalls, field 3 | line 16 counted as active line 11 (row 1) | active line 10 (row 1), PASS |
| tb_sdram_reset_broken_rows, field 4 | active line 9 (row 1) | active line 8 (row 1), PASS |
| tb_trace_capture_violation, field 5 | active line 10 (row 1) | active line 9 (row 1), PASS |
| tb_ordering_sdram_reset_mid_field, field 4 | active line 20 (row 2) | active line 19 (row 2), PASS |

```
  note: source field 4 deviates at line 12: bad protection bits
    received packet 12 at t=1185.6030 us, source field 4 (started t=1109.8177 us, parity 0) row 0: word 0 (header) got 03001200 expected 03001800 [got SEQ 3 PARITY 0 ROW 0 GEN 1 BROKEN LOST 0; expected SEQ 3 PARITY 0 ROW 0 GEN 1 VALID LOST 0]
FAIL tb_protection_row_start (1 errors)
```

```
  note: source field 4 deviates at line 11: bad protection bits in the EAV
PASS tb_protection_row_start
```

The four earlier cases with a protection fault all had it inside a block
row, so both counts gave the same rows, which is why none failed. The RTL
is unchanged. A bad EAV that is also the F edge of a field is still
counted on line 0 of the new field, and no case puts one there.
