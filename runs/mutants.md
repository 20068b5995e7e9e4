# Planted faults

tests/mutants.tsv holds the faults drawn by `tools/mutants.py draw` from
its fixed operator list, before any run. CI runs `tools/mutants.py run`,
which copies the tree once per fault, applies the fault to the line whose
text was drawn, and runs the row's check, which must fail. Each check must
first pass on an unfaulted copy.

| Id | File | Operator | Check | Outcome |
|---|---|---|---|---|
| M01 | rtl/core/me_clamp.v | less-to-less-equal | core bench | equivalent, listed in tests/mutants_equivalent.tsv |
| M02 | rtl/fieldmem/me_window_refill.v | invert-if (reset) | window refill bench | caught |
| M03 | constraints/me_top.lpf | io-type-change | pin plan check | caught |
| M04 | rtl/capture/me_capture.v | invert-if | capture and host benches | caught |
| M05 | rtl/core/me_candgen.v | less-to-less-equal (generate bound) | core bench | caught since the bench lints first |
| M06 | rtl/trace/me_trace.v | and-to-or (`store && triggered` in the post count) | trace unit bench | caught |
| M07 | flow/pack.sh | package-change (CABGA554 to CABGA381) | synthesis and pack check | caught |
| M08 | rtl/lib/me_async_fifo.v | plus-to-minus (read pointer's Gray increment) | async FIFO bench | caught |
| M09 | rtl/fieldmem/me_window_refill.v | and-to-or (`done_push && done_taken` clears the done report) | window refill bench | caught since the bench fills the event queue |
| M10 | rtl/top/me_clock_reset.v | and-to-or (`usb_ready && usb_pll_locked` releases the USB domain) | primitive and cell benches | caught (me_clock_reset, 35 passed, 1 failed) |
| M11 | rtl/core/me_core.v | constant-plus-one (`14'd0` to `14'd1` in the floor sum, so FLOOR x B grows by 256 per block) | core bench | caught (wide-row and scene-floor-over) |

M01 compares the horizontal sum with the low clamp limit. When the two
are equal, both sides of the compare select the same value, so no output
can change. M05 was drawn in its place.

## Runs

| Run | Tree | Result | Cause and fix |
|---|---|---|---|
| 1 | working tree, no baseline | 4 caught | Not trusted: the faulted copies lacked the window bench's build folder, so at least that check failed for the copy and not for the fault. The runner now checks every check on an unfaulted copy first, and the window bench creates its folders. |
| 2 | clean clone of 6887bac in CI | M02 to M04 caught, M05 missed | M05 raises the bound of the vector-store generate loop to 17 RAMs. The extra instance drives the read-data slice of the other bank's first RAM a second time. Verilator resolved the double driver to the right RAM, so the core bench passed. The core lint flags it (SELRANGE, and the double driver), so `make -C sim/core test` now lints the core first. |
| 3 | working tree of 6887bac with the lint step | 4 of 4 caught, M01 equivalent | |
| 4 | working tree of 8bb9b03, rows M06 and M07 drawn and committed before it | 6 of 6 caught, M01 equivalent, 3 min 15 s with four copies at a time | The runner now runs copies side by side. The pack check also fails on a device with another LUT count, so a device change in the flow scripts is caught as well. |
| 5 | clean clone of dbb7cbd (release 1.0, CI stage) | 6 of 6 caught, M01 equivalent, 205 s | |
| 6 | copies of the working tree of 22 December with 4c7ab6b, rows M08 and M09 drawn and committed before it, each row run alone | M08 caught (64 of 64 async FIFO tests fail), M09 missed | M09 clears the done report when it is not taken, which differs only while the field memory's eight-entry event queue is full. No bench filled the queue. The window bench now holds the event path until the queue is full while a done report waits (cases ordering_done_queue_full_m32 and _m34, 0f7d2e2), and M09 fails them. |
| 7 | clean clone of ed03680 (release 1.1 run, CI stage) | 8 of 8 caught, M01 equivalent, 295 s | |

M10 was drawn with `tools/mutants.py draw --seed 12 --lines 114-150` from the USB clock-loss
logic of me_clock_reset.v (the USB PLL lock and the USB domain's release), before any run of it.
The option --lines limits the draw to that range of the source.

M11 was drawn with `tools/mutants.py draw --seed 13 --lines 1151-1222 --source
rtl/core/me_core.v invert-if,and-to-or,plus-to-minus,less-to-less-equal,constant-plus-one
"make -C sim/core test"`, the scene-cut section of me_core.v, and committed
(d0e86d8) before any run of it. The fault raises the floor of every field
from FLOOR to FLOOR + 256 per block, so it shows only where a flagged field's
figure lies below 260 per block. We applied it alone with the runner's
`apply` to two trees and ran its check:

| Tree | Result |
|---|---|
| d0e86d8, the row's commit, core bench without floor cases | caught, 39 passed and 1 failed: wide-row (1920 x 8), whose field 2 is flagged at 167 per block |
| d8e1c85, with scene-floor-over and -under | caught, 42 passed and 2 failed: wide-row and scene-floor-over, a faint cut at 130 per block with FLOOR 100 |

wide-row catches it only because its field 2 happens to be flagged, so
scene-floor-over now holds the case on purpose.

## Not checked

- M07 is the only row in the flow scripts, and its operator list holds a
  package and a device change. A speed grade change would not be caught,
  because the pack run reports no timing.
- M11 has been run alone, not within `tools/mutants.py run` with the other
  ten rows.
