# Latency on rasters of few block rows

These scratch runs checked the least field length of the specification
(Latency) against the testbench: a raster whose fields all last at least
L = max(F + R C + E, X + F' + G) must keep every verdict ahead of field
n+2 with no watchdog firing. They ran on 25 December on the Verilator top
level of c42a9ff (`make -C sim/tb tb`, and `DEFINES=ME_KNOB_NO_WATCHDOG`
for the build without the watchdog). The scenarios were written for these
runs and are not committed. Each is the template below with its raster
line and field count:

```
raster rx samples S active W lines H field0 L0 B0 field1 L1 B1
reference rx
source rx
pattern pan 3 1 71
cut_ctrl 0x040D3000
timeout 60000
check_latency

power_up
configure
video_start 1 6
wait_field 41
finish 900
```

B0 and B1 are the blanking lines ahead of the active lines. The
100-sample scenarios named j, k and p ran to field 61, the scenarios
named i to l had finish 400, and the l scenarios timeout 30000. The
scene-cut decision is off, because a steady pan over fields of unequal length flags cuts (README known issues), and
the field after a flagged field is matched with SINGLE and refills one
slot less, which changes the work of a field. L was evaluated from the
specification's formula in a scratch script (not committed), with G at
the raster's own D. The margin is the testbench's least margin of the
last verdict byte at the USB port to the start of field n+2 over the run.
A run fails on a negative margin, on a watchdog firing or on a packet
that differs from the model.

| Scenario | S, W, H | Fields, lines (B) | Field lengths | L | Condition | Default build: result, firings, least margin | Without the watchdog |
|---|---|---|---|---|---|---|---|
| i1920_18 | 2200, 1920, 8 | 18 (2) and 18 (2) | 533 and 533 us | 636 us (21.5 lines) | outside | PASS, 0, 529.4 us | not run |
| i64_24 | 100, 64, 8 | 24 (2) and 24 (2) | 32 and 32 us | 56 us (41.7 lines) | outside | PASS, 0, 28.4 us | not run |
| i8_13 | 100, 8, 8 | 13 (2) and 13 (2) | 18 and 18 us | 38 us (28.6 lines) | outside | FAIL, 49, 13.6 us | not run |
| i960_s2000 | 2000, 960, 8 | 10 (1) and 11 (1) | 269 and 296 us | 325 us (12.1 lines) | outside | PASS, 0, 91.4 us | not run |
| i960r1_b1 | 1000, 960, 8 | 20 (1) and 21 (1) | 269 and 283 us | 339 us (25.2 lines) | outside | PASS, 0, 265.5 us | not run |
| i960r1_b8 | 1000, 960, 8 | 20 (8) and 20 (10) | 269 and 269 us | 339 us (25.2 lines) | outside | PASS, 0, 58.9 us | not run |
| i960r2_27 | 1000, 960, 16 | 27 (2) and 28 (2) | 364 and 377 us | 393 us (29.2 lines) | outside | PASS, 0, 359.7 us | not run |
| j128r5 | 400, 128, 40 | 45 (2) and 45 (2) | 242 and 242 us | 94 us (17.5 lines) | inside | PASS, 0, 238.5 us | PASS, 238.5 us |
| j64r1_31 | 100, 64, 8 | 31 (2) and 31 (2) | 42 and 42 us | 56 us (41.8 lines) | outside | PASS, 0, 37.9 us | PASS, 37.9 us |
| j8r1_26 | 100, 8, 8 | 26 (2) and 26 (2) | 35 and 35 us | 39 us (28.7 lines) | outside | PASS, 0, 31.1 us | PASS, 31.1 us |
| j8r1_26b | 100, 8, 8 | 26 (16) and 26 (17) | 35 and 35 us | 39 us (28.7 lines) | outside | PASS, 0, 25.7 us | PASS, 25.7 us |
| j8r3_27 | 100, 8, 24 | 27 (2) and 27 (2) | 36 and 36 us | 41 us (30.3 lines) | outside | PASS, 0, 28.5 us | PASS, 28.5 us |
| j960_1200_17 | 1200, 960, 8 | 17 (2) and 17 (2) | 275 and 275 us | 334 us (20.7 lines) | outside | PASS, 0, 268.1 us | PASS, 268.1 us |
| j960r1_21b | 1000, 960, 8 | 21 (12) and 21 (1) | 283 and 283 us | 339 us (25.2 lines) | outside | PASS, 0, 45.8 us | PASS, 45.8 us |
| j960r3_33 | 1000, 960, 24 | 33 (2) and 34 (2) | 444 and 458 us | 444 us (33.0 lines) | inside | PASS, 0, 268.8 us | PASS, 268.8 us |
| k64r1_24 | 100, 64, 8 | 24 (2) and 24 (2) | 32 and 32 us | 56 us (41.7 lines) | outside | PASS, 0, 28.4 us | PASS, 28.4 us |
| k8r1_18 | 100, 8, 8 | 18 (2) and 18 (2) | 24 and 24 us | 39 us (28.6 lines) | outside | PASS, 0, 20.4 us | PASS, 20.4 us |
| k8r1_22 | 100, 8, 8 | 22 (2) and 22 (2) | 30 and 30 us | 39 us (28.6 lines) | outside | PASS, 0, 25.7 us | PASS, 25.7 us |
| l11_19_1200 | 1200, 960, 8 | 11 (2) and 19 (2) | 178 and 307 us | 334 us (20.7 lines) | outside | PASS, 0, 18.5 us | PASS, 18.5 us |
| l12_13 | 1000, 960, 8 | 12 (2) and 13 (2) | 162 and 175 us | 339 us (25.1 lines) | outside | FAIL, 14, -53.5 us | FAIL, -2128.8 us |
| l16_17 | 1000, 960, 8 | 16 (2) and 17 (2) | 215 and 229 us | 339 us (25.2 lines) | outside | FAIL, 3, -106.0 us | FAIL, -681.4 us |
| l17_17 | 1000, 960, 8 | 17 (2) and 17 (2) | 229 and 229 us | 339 us (25.2 lines) | outside | FAIL, 2, -104.6 us | FAIL, -387.6 us |
| l17_18 | 1000, 960, 8 | 17 (2) and 18 (2) | 229 and 242 us | 339 us (25.2 lines) | outside | PASS, 0, 64.1 us | PASS, 64.1 us |
| l18_18 | 1000, 960, 8 | 18 (2) and 18 (2) | 242 and 242 us | 339 us (25.2 lines) | outside | PASS, 0, 222.7 us | PASS, 222.7 us |
| l18_19 | 1000, 960, 8 | 18 (2) and 19 (2) | 242 and 256 us | 339 us (25.2 lines) | outside | PASS, 0, 236.2 us | PASS, 236.2 us |
| l19_19 | 1000, 960, 8 | 19 (2) and 19 (2) | 256 and 256 us | 339 us (25.2 lines) | outside | PASS, 0, 249.6 us | PASS, 249.6 us |
| l20_21 | 1000, 960, 8 | 20 (2) and 21 (2) | 269 and 283 us | 339 us (25.2 lines) | outside | PASS, 0, 265.5 us | PASS, 265.5 us |
| m1920_end | 2800, 1920, 8 | 10 (2) and 18 (10) | 377 and 679 us | 625 us (16.6 lines) | outside | FAIL, 0, -120.2 us | FAIL, -120.2 us |
| m1920_end2 | 2800, 1920, 8 | 18 (10) and 10 (2) | 679 and 377 us | 625 us (16.6 lines) | outside | FAIL, 0, -120.2 us | FAIL, -120.2 us |
| m960r2_end | 1100, 960, 16 | 18 (2) and 40 (24) | 267 and 593 us | 390 us (26.3 lines) | outside | FAIL, 0, -43.7 us | FAIL, -43.7 us |
| m960r2_end2 | 1100, 960, 16 | 40 (24) and 18 (2) | 593 and 267 us | 390 us (26.3 lines) | outside | FAIL, 0, -43.7 us | FAIL, -43.7 us |
| n20 | 1000, 960, 8 | 20 (11) and 20 (1) | 269 and 269 us | 339 us (25.2 lines) | outside | PASS, 0, 32.3 us | PASS, 32.3 us |
| n22 | 1000, 960, 8 | 22 (13) and 22 (1) | 296 and 296 us | 340 us (25.2 lines) | outside | PASS, 0, 59.3 us | PASS, 59.3 us |
| n24 | 1000, 960, 8 | 24 (15) and 24 (1) | 323 and 323 us | 340 us (25.2 lines) | outside | PASS, 0, 86.2 us | PASS, 86.2 us |
| n25 | 1000, 960, 8 | 25 (16) and 25 (1) | 337 and 337 us | 340 us (25.2 lines) | outside | PASS, 0, 99.7 us | PASS, 99.7 us |
| n27 | 1000, 960, 8 | 27 (18) and 27 (1) | 364 and 364 us | 340 us (25.3 lines) | inside | PASS, 0, 126.6 us | PASS, 126.6 us |
| o1920_15 | 2200, 1920, 8 | 15 (2) and 16 (2) | 444 and 474 us | 636 us (21.5 lines) | outside | FAIL, 1, -239.0 us | not run |
| o960r2_22 | 1000, 960, 16 | 22 (2) and 23 (2) | 296 and 310 us | 392 us (29.1 lines) | outside | FAIL, 4, -154.8 us | not run |
| p1920r1 | 2200, 1920, 8 | 22 (13) and 22 (1) | 652 and 652 us | 637 us (21.5 lines) | inside | PASS, 0, 144.5 us | PASS, 144.5 us |
| p64r1 | 100, 64, 8 | 42 (33) and 42 (1) | 57 and 57 us | 56 us (41.8 lines) | inside | PASS, 0, 31.4 us | PASS, 31.4 us |
| p8r1 | 100, 8, 8 | 29 (20) and 29 (1) | 39 and 39 us | 39 us (28.7 lines) | inside | PASS, 0, 33.1 us | PASS, 33.1 us |
| p960r1 | 1000, 960, 8 | 26 (17) and 26 (1) | 350 and 350 us | 340 us (25.2 lines) | inside | PASS, 0, 113.1 us | PASS, 113.1 us |
| p960r1u | 1000, 960, 8 | 26 (17) and 40 (1) | 350 and 539 us | 341 us (25.3 lines) | inside | PASS, 0, 301.7 us | PASS, 301.7 us |
| p960r1v | 1000, 960, 8 | 26 (1) and 26 (17) | 350 and 350 us | 340 us (25.2 lines) | inside | PASS, 0, 113.2 us | PASS, 113.2 us |
| p960r2 | 1000, 960, 16 | 30 (13) and 30 (1) | 404 and 404 us | 393 us (29.2 lines) | inside | PASS, 0, 107.2 us | PASS, 107.2 us |
| p960r3 | 1000, 960, 24 | 34 (9) and 34 (1) | 458 and 458 us | 444 us (33.0 lines) | inside | PASS, 0, 162.9 us | PASS, 162.9 us |

Every raster inside the condition (11) passed on both builds with no
firing. Of the 35 outside it, 10 failed and 25 passed, so the condition
is sufficient and not tight: one row of 960 samples in lines of 1,000
samples kept up with fields of 17 and 18 lines (two blanking lines ahead
of the row), where the condition asks for 25.2, and failed with fields of
17 and 17. The rasters that fail with no firing put the rows at the end
of both fields (m1920_end, m960r2_end and their parity swaps).

## Where the time goes

With the watchdog built out, l12_13 falls behind from the first estimated
field, and its verdicts leave the port mostly 245.0 to 250.7 us apart
(with two pairs of 271 and 223 us), against fields of 162 and 175 us
and the 270.7 us that F + R C + E gives for this raster.

A local copy of c42a9ff with `$display` lines in me_core (state changes)
and me_window_refill (restart, every grant with its slot and line), not
committed, ran m1920_end. The core wrote the verdict of source field 9 at
6,265.95 us and changed to field 10 at 6,265.97 us, the refill restarted
at 6,266.21 us and granted its 78 bursts of field 10 from 6,268.21 to
6,573.58 us, with capture bursts between them and no vector ring burst
(every gap between two grants is one capture burst), and the verdict's last byte left the port at 6,580.59 us, 120.2 us
after field 11 started at 6,460.39 us. Field 9's verdict waited in the
vector ring behind that refill run, which is the F' term of the condition.

Not run: a raster of more than five block rows other than 1080i, V = 7,
a trace dump during these runs, the scene-cut decision on, and a firing
in the last block row of a field (README known issues).
