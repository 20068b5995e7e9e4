# Dual-field motion estimator prototype

The estimator gives one motion vector per 8x8 block of every 1080i60
field. It matches each field directly against the two fields before it,
interpolating the references with a vertical polyphase filter whose
phase follows each candidate's vertical component, and chooses among
eight recursive candidates per block, with vy in [-32, +32] quarter
frame lines (V = 8). It is written as it would be for the SoC (clock
gates, a clock divider, SRAM macros, a register map) and mapped onto a
Lattice LFE5U-85F, CABGA554, speed grade 8, with a 20-bit 4:2:2 video
input, a 32-bit SDR SDRAM field memory and a synchronous USB FIFO host
link. A bit-exact C++ model is the reference for every vector word. The
core also decides for every field whether it is the first field of a new
scene and flags it in the field's verdict, so that the frame rate
converter does not interpolate across a cut. The host program mectl (sw/) drives the image over the USB link, and its
on-board check compares a captured field with the model.

## Test command

```
make test
```

It runs every CI check (tools/run_tests.sh): the model library and the
top-level testbench are built first, then 33 stages run in six lanes side
by side, and the run ends with a line `N passed, N failed`; a stage that
leaves no result counts as failed. `.ci/run` installs the Debian packages
it needs (libftdi1-dev and pkg-config among them, for the host software),
checks that the machine's yosys, nextpnr-ecp5, ecppack, Verilator and
Icarus are present, and calls it. `make test` passed 35 of 35 stages in
20 min 19 s as the ci stage of release run 12 on 93f163f, beside the other
release stages and three place and route runs of the core
(runs/release-1.4.md). `.ci/run` on a clean clone of 29adbe7 with an
empty HOME passed 35 of 35 stages in 14 min 9 s alone on the machine
(runs/ci-lanes.md), and 16 min 53 s on c83b003 beside the full-size host
run.

The CI stages are:

- lint of all RTL with Verilator, and its self-test
- the model checks (the edge sequence must reach vy = +32 and -32 on the first and last block rows), the model unit tests and their self-test
- the primitive and cell model tests (PLL, DELAYG, block RAM, multiplier, I/O registers, the clock and reset cell and the phase stepper)
- the flow checkers' self-test: timing report, pack report, routed crossing check, LUT levels, critical path split, the reset release flop check and the pin plan cases; and the pin plan check
- the unit benches of capture, host bridge and register bus, and their self-test (planted faults, and the register bus's memory tag and drain knobs); the trace unit bench and its self-test; the field memory bench with its reset edge tests; the estimator bench of host memory access across SDRAM, core and USB resets with its reset sweep and self-test; the SoC block bench on the ASIC cell views, from 16 random start states, of the register bus and the SDRAM initialization, with its self-test; the async FIFO and held synchronizer benches; the window refill bench at both window depths; the proof of the pruned line rotator; the core bench; each with its self-test where it has one
- the top-level testbench: 122 reduced-raster scenarios at V = 8, 15 of them scene cuts and one listed miss (tools/expect_misses.sh), the scene-cut checks' self-test, its self-test, seven scenarios at V = 7, the co-simulation transport's test, and the two watchdog stall knobs on six scenarios with the build without the watchdog that must fail
- the constrained-random soak, seeds 1 to 48 on four jobs with the watchdog count required to be zero
- the netlist cell models, the netlist probe, the four-state run and their self-test
- whole-design synthesis (with the reset release flop check) and a nextpnr pack check
- the planted faults of tests/mutants.tsv, each checked against a passing baseline
- the host software: library, mectl, the fake-device test and the on-board check's tests; the spec tests of the host protocol, the stream parser and the capture framing with their self-test (`make host-spec`); and the host program's cases in co-simulation with the runner's self-test (`make host-test`, 20 cases four at a time, listed misses matched)

Outside CI:

| Target | What it runs |
|---|---|
| `make release` | every stage below that a release needs, side by side, from committed files (tools/release.sh): `make test`, the full 1080i runs, coverage, the 1080i watchdog run, accuracy, `make model`, `make seeds`, the four-state run, the netlist smoke test and `make host-full`; installs missing Debian packages and stops, naming the tool, when one is missing |
| `make seeds` | place and route of the product (V = 8, M = 34) on seeds 3 (committed), 1, 2 and 4, four at a time, with the routed crossing check, reports, placement pictures and bitstreams; a run not routed in 120 minutes fails; passes when the committed seed and one other meet every clock |
| `make -C sim/tb full` | full 1080i fields through the real top level at V = 8 (the pan and the edge sequence), with the latency at the USB port |
| `make -C sim/tb full-cut` | a 1080i sequence with a scene cut at each parity through the real top level, bit-exact with the model, the fields after the cuts SINGLE, with the latency at the USB port |
| `make -C sim/tb watchdog-full` | the withheld line commit on a 1080i field: the field given up, its verdict out before field n+2 starts, full vectors on field n+3 |
| `make host-full` | mectl-cosim on a full 1080i60 session: identity, status, three captured fields and the on-board check of field n (777,600 read-back words), with the wall and simulated time and the bytes on the link (tests/cases/host_full1080i.mectl) |
| `make model` | Murphi models of the field-memory ordering protocol at M = 32 and M = 34 (Debian package rumur) |
| `make -C model accuracy` | vector accuracy of the model on generated 1080i sequences at V = 8 and V = 7 |
| `make -C sim/gate fourstate smoke coverage` | four-state run after reset, netlist smoke test, line coverage |
| `tools/soak.py run --seeds A-B --jobs J --watchdog` | a long soak run; `tools/soak.py summarize` writes the distribution of what was drawn |
| `make seeds-v7` | the four seeds at V = 7, M = 32 into build/pnr-v7, for the comparison of the two depths; not a release stage since release 1.2 |
| `make -C sim/tb cosim` | builds mectl-cosim for running a host script by hand against the top level |
| `make -C sim/tb knobs`, `make -C sim/core knobs`, `make -C sim/fieldmem knobs`, `make -C sim/window knobs` | each RTL test knob (a define that removes one ordering or reset mechanism) against the test that must fail on it |

## Release 1.4

Release 1.4 adds to release 1.3.1 the offset-cost scene-cut figure
(each block's lowest sum of |cur - pred - D/64| per unit of the field's
horizontal activity, specification, Scene cut) and mends five faults
shown from the ports:

- the register bus works on either view of me_clock_div2, since every
  event between clk_core and the divided clock is a toggle with a held word
- a block on a raster of one to three block columns waits for the winners
  that its spatial candidates read
- field n-2 is filled and read whenever it is a valid reference, CORE_CTRL
  bit 1 included
- the watchdog bound is the distance to field n+2, one field length of each
  parity, less a guard and 36 cycles for every block not yet issued
- the SoC block takes a power-on reset, rst_por_n, so the SDRAM power-up
  wait does not rely on an initial value

Release 1.4 is commit 93f163f. `make release` on a clean clone of it (run
12) passed 9 of 11 stages (runs/release-1.4.md). The full-size cut run and
the full-size host run failed on the offset-cost figure, which flags the
first two-reference field after a SINGLE field at about three times that
field's figure (known issues), and the host run also on mectl's check of
the floor, which the verdict cannot show. Every vector word of those runs
was bit-exact with the model, and the on-board check passed. Run 13 on
36009ac, the same RTL with mectl's check mended and the cut run a listed
miss, passed 10 of 11 stages; the host session passed there, and its
stage failed only because it was still listed. The stage alone passed
on db46153. The layout is a new place and route of the mended RTL; no ECO
was used. Every figure below comes from run 12 unless another run is
named.

## Release 1.3.1

Release 1.3.1 is release 1.3 with the faults and checker gaps found by
its soak. The first field after a ring freeze is matched with NOREF, so
the host no longer sees a false cut after each on-board check, the
watchdog bound restarts its flush term at the field change, the
testbench models a field on the 1080i reset values and the SDRAM reset
cases as the specification gives them, and 17 failing soak seeds of
release 1.3 are kept as directed cases.

Release 1.3.1 is commit ba3b2f0. `make release` on a clean clone of it
(run 10) passed all 11 stages in 100 min 39 s, and all four seeds met
every clock (runs/release-1.3.1.md). Every figure below comes from run
10 unless another run is named.

## Release 1.3

Release 1.3 adds a scene-cut decision per field for the frame rate
converter, cuts the capture logic into register stages of at most four
LUT levels, derives the host link bounds again from the 20 MB/s that the
bridge writes, and settles the open soak and reset cases of release 1.2.1.
The design review of these changes is CR-1 to CR-6 in
doc/design_review.rst.

Release 1.3 is commit 6b8bc19. `make release` on a clean clone of it
(run 9) passed every stage but the seeds, which was still placing seed 4
when this was written, with seeds 3, 1 and 2 meeting every clock
(runs/release-1.3.md, with run 8 on bb5966c, where the capture placement
region left three seeds without a legal placement). Seed 4 of run 9 was
later routed on its own in 4,473 s and met every clock.

## Release 1.2.1

Release 1.2.1 is release 1.2 with the fixes found by its soak and a third
round of the clk_sdram logic. The core breaks and closes a field that an
SDRAM reset took from the field writer when a video loss follows before
the next field start, the soak generator keeps core resets at line 2 of a
field, and the SDRAM sequencer, window refill and vector ring take their
decisions from flops.

Release 1.2.1 is commit b9907b5. `make release` on a clean clone of it
passed all 10 stages in 36 min 02 s (runs/release-1.2.1.md, which also
records run 6 on 6986075, where clk_video missed on three seeds, and two
trials on the capture cone behind that miss). Every figure below comes
from that run unless another run is named. Later commits change run
records and documents only.

## Release 1.2

Release 1.2 adds the host software and the on-board check, takes usb_clk
through a second PLL with the USB inputs on a fixed input delay, runs the
clock monitors and the SDRAM phase stepper on the oscillator, adds the
progress watchdog, closes the open reset cases of MEM_DATA, gives every
clk_sdram unit its own reset release flop, and adds the constrained-random
soak. The design review of these changes is RB-1 to RB-5 in
doc/design_review.rst, each with the test or run that covers it.

Release 1.2 is commit a5e2a87. `make release` on a clean clone of it
passed all 10 stages in 53 min 20 s (runs/release-1.2.md, with the runs
before it on 17a21e0, b0fb79d, cc9db21 and dfed509).

Release 1.1 (commit 7483d4b) and release 1.0 (commit dbb7cbd, V = 7) keep
their records in runs/release-1.1.md and runs/release-1.0.md.

## Documents

- doc/specification.rst: algorithm, sizes and margins, clocks, resets, watchdog, internal interfaces, trace unit
- doc/interface.rst: ports, host packets, trace packets, registers, concurrent requests
- doc/implementation.rst: top level, clocks, pin and bank plan, floorplan, external interface budgets (USB through its PLL), SDRAM phase bring-up, clk_sdram design rules, reset release
- doc/sdram.rst: SDRAM command schedule, arbiter latency, FIFO depths
- doc/ordering.rst: ordering models of the field memory, what they found, and how each rule is met in the RTL
- doc/design_review.rst: review findings of the plan, of the trace unit, of the wider vertical search and of the release 1.2 changes, fixes and their covers
- doc/model.rst, doc/sequences.rst: reference model, its entry point for the on-board check, sequence and truth files
- doc/bringup.rst: board bring-up with mectl, the FT232H EEPROM, loading, status bits and LEDs, SDRAM phase, check and trace
- sw/README.md: the host library, mectl and its transports
- sim/tb/README.md: the top-level testbench, its scenarios, the soak and the co-simulation transport
- sim/soc/README.md: the SoC block bench on the ASIC cell views

## Status

REL below is release 1.4, commit 93f163f, and its record runs/release-1.4.md (run 12). R131 is release 1.3.1, commit ba3b2f0, and runs/release-1.3.1.md (run 10). R13 is release 1.3, commit 6b8bc19, and runs/release-1.3.md (run 9). R121 is release 1.2.1, commit b9907b5, and runs/release-1.2.1.md. R12 is release 1.2, commit a5e2a87, and runs/release-1.2.md.

| Target | Figure | Met | Commit, record |
|---|---|---|---|
| One vector per 8x8 block of every 1080i field at V = 8 | 16,320 blocks per field; 427 of 427 packets (pan, 7 fields), 496 of 496 (edge sequence, 8 fields) and 841 of 841 (two scene cuts, 11 fields, whose cut checks are a listed miss) bit-exact with the model | yes | REL |
| Vectors reach vy = +32 and -32 on the first and last block rows, both parities (edge copies lines -9 to 552) | release 1.1 full edge run: 145 to 438 words at each limit, row and parity; the CI scenarios tb_edge_rows_down and tb_edge_rows_up pass on every CI run | yes | 7483d4b, runs/tb-full1080i-v8.md; R121 |
| At most 44 clk_core cycles per block (aim 40) | 36 cycles per block (BLOCK_CYCLES 0x21D60024), checked against 44 by the release script | yes | REL |
| Vectors of field n out before field n+2 starts | last verdict byte at the USB port 16.25 ms (16,248.037 us, least of the 4, 5 and 10 fields of the three full runs) before field n+2 starts; a field given up by the watchdog 8.50 ms before; on rasters whose fields are shorter than the least field length of the specification (Latency) a verdict can leave after field n+2 starts, and so can one after a stall that no event reports and that ends just short of the watchdog bound (known issues) | yes on 1080i | REL |
| Resume within two fields after a clock loss or raster change, invalid vectors flagged | field g invalid, g+1 single reference, g+2 full, either parity; every top-level run checks that the third field after each disturbance's end has full vectors, and the soak checked 13,487 such fields over 8,689 seeds on release 1.2 and 4,044 over 2,600 seeds on release 1.2.1 | yes | R121, R12, scenarios tb_clock_loss_vblank and tb_clock_loss_same_parity; runs/soak.md |
| Top-level testbench bit-exact against the model (CI set) | 122 reduced-raster scenarios at V = 8, 121 passing and 1 listed miss (tb_watchdog_long_row, a one-row raster on which the core does not keep up); the scene-cut checks' self-test; 7 of 7 at V = 7 | yes, 1 listed miss | REL (ci stage), sim/tb/README.md |
| Every clock meets on the committed seed and one other, hold too, no allow-fail option | seeds 3 (committed), 1, 2 and 4 meet every clock, clk_ref and the USB clock included (table below); least clk_sdram slack 0.357 ns (committed seed); clk_video 137.14 to 157.26 MHz, above the 90 MHz aimed for | yes, 4 of 4 | REL |
| Hold | no violation reported on any routed seed | yes, with the caveat in the known issues | REL |
| clk_sdram decision paths at most about four LUT levels | 58 clk_sdram cones above four levels, 6 above five, the deepest seven in the ring reader's state, none above four in the SDRAM sequencer (86, 14 and nine on release 1.2; 77, 13 and eight on release 1.1) | no | R121, runs/sdram-cones.md |
| Every clock crossing listed, synchronized and bounded in the routed delays | every routed crossing matched to a row of flow/crossings.tsv and within its bound on every routed seed; largest routed delay between domains 4.85 ns (the reset assertion from the PLL lock, 1T bound), the power-on reset rows at 1.64 to 2.08 ns | yes | REL |
| Each clk_sdram unit takes the SDRAM reset through its own release flop | 26 flops for 26 copies after synthesis, checked after every synthesis (tools/release_flops.py; 1 flop for 26 on ff70335); the worst clk_sdram path of the committed seed is the release of the synchronized SDRAM reset into these flops (6.28 ns of routing, +0.357 ns), on release 1.2 the SDRAM sequencer | yes | REL, R121, R12 |
| Each unit alone 4/3 faster than its clock | core 73.80 to 76.96 MHz (67) on three seeds of 93f163f (80.91 to 81.47 on ba3b2f0); register bus 142.31 MHz (67) on seed 1 of 84e6b1b, with the toggle crossings; capture 250.82 to 276.78 MHz (99) on three seeds; field memory 216.40 to 226.24 MHz (178) on three seeds of the third clk_sdram round; host bridge 161.19 and 167.56 MHz (80); me_phase_step 184.77 MHz and me_clock_reset 298.33 MHz on clk_ref (33.3); trace as in release 1.0; the line window at M = 34 as in release 1.1 and not again since its release flops | yes for the units run | runs/ooc-core.md, runs/ooc-caphost.md, runs/release-1.4.md, runs/sdram-cones.md, runs/rb3-memdata.md, runs/usb-pll.md, runs/window-m34.md |
| Every port has its pin and I/O standard | 105 pins, LVCMOS33, banks as planned, usb_clk on the USB PLL's input A2 (the pin plan check fails on the old D13), 98 I/O registers in I/O logic on every seed | yes | R121, runs/usb-pll.md |
| External interfaces have timing budgets, assumed figures marked | USB through its PLL and DELAYG: every path at least 1.06 ns (write setup 0.27 ns before); SDRAM with run-time phase stepping (SDRAM_PHASE, absolute, 156.25 ps per step); video | yes, on assumed figures | implementation note, runs/usb-pll.md |
| Line coverage of the RTL at least 90%, no file below 90% without a reason | 96.7% (3,852 of 3,985 points) at V = 8 | yes | REL, runs/coverage.md |
| No unknown control output after reset (Icarus) | 0 of 1,983 watched signals unknown; the memory tag and the window command valid known from the core reset release | yes | REL |
| Netlist smoke test (Icarus) | 8 of 8 checks on the synthesized netlist | yes | REL |
| Bitstream packs | seeds 3, 1, 2 and 4 packed with ecppack | yes | REL |
| Planted faults caught by CI | 10 of 10 (M02 to M11; M11 in the scene-cut floor of the core), M01 shown equivalent | yes | REL (ci stage), runs/mutants.md |
| Ordering models at M = 32 and M = 34 | 41 of 41 runs as expected (13 pass, 28 broken variants give their counterexample) | yes | REL, runs/ordering-model.md |
| Ordering rules in the RTL | every rule of the ordering note met, each with its test; rules 26 to 28 (host memory access across resets) in the estimator and register bus benches | yes | doc/ordering.rst |
| Vector accuracy from the model, 1080i, V = 8 | 96.8% (pan), 100% (vertical), 99.6% (vertical with noise), 92.1% (zoom and cut, 83.8% with the cut decision disabled), 99.7% and 99.2% (vertical 7 to 8 frame lines per field, without and with noise; 62.2% and 62.0% at V = 7) of blocks within 0.5 pixel and 0.5 frame line; every row without a flagged field unchanged | recorded | REL, runs/accuracy.md |
| Host program with board and co-simulation transports | mectl and the host library build with both transports in CI; 21 of 21 host cases pass in co-simulation on the reduced raster (the ci stage), among them host_check_resume, with no false cut after the on-board check's freeze, among them the check of a field after a scene cut with the cut state rebuilt from the stream and five flipped verdict bits that must fail; the board transport has not run on a board | yes, in co-simulation | REL, runs/host-cosim.md |
| On-board check | full 1080i session on run 13: 16,393 of 16,393 words of field n equal, the four cut words of the verdict included, after the read-back of fields n, n-1 and n-2 (777,600 words); SEQ 2 is flagged as a cut, a false cut of the offset-cost figure (release 1.3.1 flagged none of its 12 verdicts); fails on the RTL knob that corrupts one vector word and on one flipped luma byte (CI cases host_check_knob and host_check_flip) | yes, with one false cut | 36009ac (run 13), R131, runs/host-full1080i.md |
| Full 1080i host run, wall time and link bytes | 793.9 ms simulated in 32 min 11 s of wall time; 6,234,200 bytes to the device and 6,631,248 from it, 435.5 ms at the pins at 60 MB/s in and 20 MB/s out | recorded | 36009ac (run 13) |
| Progress watchdog | bound from the distance to field n+2 and the blocks not yet issued; fires on a withheld line commit and on a dropped done report on the reduced raster and on one-row short fields (CI) and on a 1080i field: source field 5 given up at block row 1, its verdict 8.50 ms (8,497.037 us) before field n+2 starts, field 8 (n+3) with full vectors, WATCHDOG_COUNT 1; zero firings in every other CI scenario, in tb_watchdog_short_field and tb_watchdog_short_field_wide (healthy one-row fields that the bound of release 1.3.1 gave up) and in the full 1080i runs | yes | REL, runs/watchdog.md |
| USB clock loss, USB PLL unlock, main PLL held unlocked, input delay at both ends | top-level scenarios, each failing on the release 1.1 RTL; the applied SDRAM phase survives USB resets and clock loss (host cases host_phase_usb_restart and host_phase_usb_pll) | yes | runs/usb-pll.md, runs/host-cosim.md |
| Late MEM_DATA response never answers a newer access across core, SDRAM and USB resets | estimator bench with two core resets, two USB resets, a USB reset during a stalled read and an SDRAM reset sweep; each case failed on the old design | yes, below the pins | runs/rb3-memdata.md |
| Random soak | CI: seeds 1 to 48 with the watchdog count, all passing; release 1.4 soak on 93f163f, 4 jobs for 96 minutes beside release runs 12 and 13: 2,000 of 2,000 seeds passed, with cuts, fades and flashes drawn (2,645 flagged of 30,897 decided verdicts) and 3,113 recovery fields full; release 1.3.1: 1,996 of 2,000, the 4 failures traced to the testbench and kept as directed cases; release 1.3: 1,983 of 2,000, the 17 failures traced and kept as directed cases; release 1.2.1: 2,600 of 2,600 | yes | 93f163f, runs/soak.md |
| Scene-cut decision per field | the figure (offset cost per unit of activity), the decision with its fall-back and base tests, the mark and the zeroed temporal candidates bit-exact with the model at the top level and at full size; every cut of the committed 1080i cut sequences and of the reduced-raster cut scenarios flagged on its own field; no field flagged on pan, vertical, edge, zoom, both fades at 4 codes per field and the flashes of 40 and 60 codes in the model's 1080i accuracy runs; at full size the first two-reference field after a SINGLE field is flagged at 3.05 to 3.25 times its figure (source fields 2 and 8 of the cut run, SEQ 2 of the host run, field 8 after the watchdog firing), so the full-size cut run is a listed miss; at RATIO = 16 the zoom flags two consecutive fields (zoom_ratio_one_no_run, a listed miss) | no, false cuts at full size and 2 listed misses | REL, b0dc890 (runs/accuracy.md), runs/tb-scene-cut.md |
| SoC block on the ASIC cell views | me_estimator with rtl/cells/asic from 16 random start states: every register request answered once, in order, with status 0 and its value, and the 100 us SDRAM power-up wait after every power-on, with the short initialization after a later SDRAM reset (sim/soc, a CI stage, failing on release 1.3.1's RTL); the same bench with the FPGA divider view passes too | yes | REL (ci stage), runs/release-1.4.md |
| Rasters of one to three block columns | every vector word bit-exact with the model at 8, 16 and 24 active samples (tb_narrow_one_column, tb_narrow_two_columns, tb_narrow_three_columns, failing on release 1.3.1's RTL); 65 and 101 cycles a block row at one and two columns | yes | REL (ci stage), runs/release-1.4.md |
| CORE_CTRL bit 1 with a valid field n-2 | field n-2 read under bank 1's own taps, bit-exact with the model with taps 3 to 5 of bank 1 at 20 to 79 (tb_force_single_field2_taps, failing on release 1.3.1's RTL) | yes | REL (ci stage), runs/release-1.4.md |
| No clk_video cone above four LUT levels | synthesis fails on a deeper clk_video cone, and none is above four on the release netlist (13 levels and 448 cones above four before) | yes | REL (ci stage), runs/release-1.3.md |
| Host link bounds from the bridge's 20 MB/s | a read during a trace dump answered within 206 usb_clk cycles (3,433 ns) on r64, tb_trace_dump_concurrency at 2,533 ns; a field given up by the watchdog at the link end 3.62 ms after the firing on 1080i; the stream 19.7% of the link | yes, on the derived bounds | REL, runs/host-link-bounds.md |

Place and route of release 1.4 (clk_core 50, clk_sdram 133.33,
clk_video 74.25, clk_usb 60, clk_ref 25 MHz; Fmax in MHz, clk_sdram slack
in ns), 93f163f, V = 8, run 12:

| Seed | clk_core | clk_sdram | clk_video | clk_usb | clk_ref | Logic cells | Block RAMs |
|---|---|---|---|---|---|---|---|
| 3 (committed) | 73.05 | 140.00, +0.357 | 140.86 | 104.82 | 154.44 | 37,952 (45.4%) | 156 |
| 1 | 71.44 | 151.77, +0.911 | 157.26 | 91.74 | 143.64 | | |
| 2 | 75.00 | 155.33, +1.062 | 137.14 | 98.53 | 139.49 | | |
| 4 | 74.27 | 157.46, +1.149 | 153.66 | 94.63 | 145.67 | | |

Release 1.3.1's place and route (ba3b2f0, run 10, clk_sdram slack +0.516
to +1.238 ns, 36,221 logic cells) is in runs/release-1.3.1.md.
Release 1.3's place and route (6b8bc19, seeds 3, 1 and 2 in run 9 and
seed 4 on its own, clk_video 140.59 to 152.11 MHz) is in
runs/release-1.3.md.
Release 1.2.1's place and route (b9907b5, committed seed 3, clk_video
81.70 to 87.60 MHz on four seeds) is in runs/release-1.2.1.md.
Release 1.2's place and route (a5e2a87, committed seed 3, 34,605 logic
cells) is in runs/release-1.2.md.
Release 1.1's place and route (V = 8 and V = 7, committed seed 2) is in
runs/release-1.1.md.

## Resources

Against the customer's table, from the per-unit synthesis of
tools/unit_resources.py on 93f163f (V = 8, M = 34) and the full device of
release 1.4 (run 12, seed 3):

| | Customer | This design | Difference |
|---|---|---|---|
| LUTs | 48,500 | 34,465 by unit on 93f163f, 37,952 placed | 34,465 - 48,500 = -14,035 (-28.9%); placed 37,952 - 48,500 = -10,548 (-21.7%) |
| Line window LUTs | 3,000 | 12,725 | +9,725, the line rotators and the aligner (the design review estimated 8,400 at V = 7); the pruned rotators saved about 2,800 at M = 34 (runs/window-m34.md) |
| Engine LUTs | 4 x 8,000 | 4 x 3,063 | -19,748, the products sit in the multipliers and the patch is a shift register; 481 more each than on release 1.2, from the scene-cut sums |
| Trace LUTs | 2,500 | 2,378 | -122 |
| Clocks, resets, gate wrappers, register bus LUTs | 1,200 | 1,084 | -116, with the phase stepper, the reference link, the memory drain and the register bus toggle crossings |
| Block RAMs | 150 | 156 of 208 | +6, the six line RAMs of M = 34 (3 x 34 - 96); the requirements' later change adds about six |
| Multipliers | 96 | 96 of 156 | 0 |
| PLLs | | 2 of 4 | the main PLL and the USB PLL |

Nothing was added or removed to reach the customer's figures.

## Known issues

Scene cut
- At full size the first field matched with two references after a field matched with SINGLE gives about three times that field's figure, and the model and the device flag it: source fields 2 and 8 of tb_full1080i_cut (S = 168 against 55 and 156 against 48, 3.05 and 3.25 times), SEQ 2 of host_full1080i and source field 8 of the 1080i watchdog run (run 12, runs/release-1.4.md). Field 1 of every run and the field after every flagged or given-up field are matched with SINGLE, so each real cut is followed by a false one two fields later when the scene is calm. tb_full1080i_cut is a listed miss, and host_full1080i passes with SEQ 2 flagged. The reduced-raster scenarios and the model's accuracy runs do not show it, and the decision rule has not been changed for it.
- mectl checks a verdict's CUT only against the ratio tests, because the floor test takes E, which no verdict word carries; a verdict with CUT clear where the ratio tests pass is accepted.
- The figure of a field is its blocks' offset cost per unit of horizontal activity, 4096 E / (A + B), where each block gives the lowest sum of |cur - pred - D/64| of its candidates (specification, Scene cut). At the defaults RATIO = 48, FALLBACK = 13 and FLOOR = 4 every scene-cut bar of the accuracy runs and every reduced-raster cut scenario passes. The cuts give 4.01 to 67.9 times the field before them at 1080i and 5.26 to 19.96 on the reduced raster, and the largest ratio within a scene is 1.56 at 1080i (the additive fade) and 2.31 on the reduced raster (the first field of the fade to black of tb_cut_fade), so the margins are 1.30 below RATIO and 1.34 above it (runs/accuracy.md).
- The second of two consecutive cuts gives 0.87 of the first, 7% above FALLBACK = 13. On four other seeds of seq_cut_double.txt it gave 1.05 to 1.54.
- A flagged field no longer starts a run of flags at the defaults, since the field after it must also be RATIO above the base, the figure of the last unflagged field. At RATIO = 16 (1.0) the base test cannot end a run, because the field after a flag sits at 0.98 to 1.02 of the base, and the zoom is flagged on fields 2, 4, 6, 7 and 8 (zoom_ratio_one_no_run, a listed miss). The field after a flag gives 0.86 to 0.87 of it there, the same as the second of two consecutive cuts, so no FALLBACK separates the two.
- On four other seeds each of the cut sequences, 3 of 20 cuts gave 2.38 to 2.63 times the field before and are not flagged at RATIO = 48 (a cut under noise, a cut at parity 0, a zoom-and-cut), while no field within a scene gave more than 1.69 on those seeds. These seeds are not committed.
- On the 24-line 1920-sample raster of tb_line_rate_1920, a pan with no cut, the fields matched with both references cost several times the fields matched with SINGLE, because two of the three block rows read edge copies, and source field 4 is flagged. The scenario checks no cut, so it passes.
- The first field written after a ring freeze is matched with NOREF and the next one only seeds the figure, so a freeze no longer flags a false cut (runs/freeze-resume.md). It runs on the reduced raster in CI (tb_freeze_resume, host_check_resume), and the full-size host run of release 1.3.1 checked its 12 verdicts against the rule with none flagged, where release 1.3 flagged the field after the check's freeze at 351 times the figure before it (runs/release-1.3.1.md). Every on-board check now costs the FRC one field without vectors and one with a single reference, and a cut into either of those two fields is not flagged.

Host software and bring-up
- The board transport of mectl builds in CI and has never run on a board. ftdi_eeprom has not been run against a chip, no bitstream has been loaded, and openFPGALoader has not been seen to detect this device. Every mectl output in the bring-up guide comes from co-simulation.
- A step of SDRAM_PHASE earlier shortens one period of clk_sdram_out to 7.34 ns. T_RCD, T_RP and T_RC keep a cycle in hand for it (host_phase_usb_pll), T_RAS and T_RFC keep 0.34 ns, and the SDRAM part should be rated for 143 MHz or faster.
- The SDRAM model of the testbench does not corrupt commands at a bad phase, so the co-simulated phase sweep sees only the read data window. On the assumed figures the read window is two offsets wide, less than one step of margin on each side.
- The read-back of the on-board check ran at about 22 MB/s in co-simulation (runs/host-full1080i.md). The host bridge reads up to 60 MB/s and writes 20 MB/s, so the bytes of that read-back take 414.7 ms at the pins (specification, Host link). The rest of the 554.7 ms that the ring was frozen, bus turnarounds and MEM_DATA round trips included, has not been broken down.
- The full-size host run compares field n only, takes its raster and coefficients from the scenario rather than from mectl's raster and coef-load, runs no phase sweep, and its model compare was shown failing on the reduced raster only. The on-board check refuses a field n or n-1 that is BROKEN or not VALID, and assumes the generated coefficients unless they were loaded in the same session.
- The testbench does not check the data that the host program reads back, only the program's own checks do. The bring-up sweep time on a board (about 0.25 s) is an estimate.
- A field start within 5 us of the CORE_CTRL write that sets or clears the ring freeze may be captured or dropped, and the testbench accepts either. tb_freeze_resume holds the freeze for whole fields, and host_freeze_parity is the only case where the first field after a freeze has the parity of the field before it.

USB clocking and pins
- The USB timing rests on assumed figures only. usb_clk enters on A2 into a second PLL, the USB inputs pass a DELAYG of 127 taps and are taken on the rising edge, and every USB path keeps at least 1.0 ns on paper (write hold 1.06 ns the smallest), but the DELAYG tap (25 ps), the PLL phase error and jitter and the pin-to-PLL delay are not sourced. With 20 ps taps the read hold would be 0.66 ns. The phase is fixed in the bitstream, the USB PLL's dynamic phase port is not used, so a board with other figures needs a new bitstream, and nextpnr does not time the pins. The simulation models have no pin delays, so the input delay scenarios show the capture edge, not the margins.
- nextpnr cannot route the USB PLL's reference output to a global network, so the USB clock monitor watches the pin buffer.
- nextpnr does not time any pin. The external interfaces rest on the budgets of the implementation note, on assumed part and board figures, and the SDRAM read window is found at bring-up with SDRAM_PHASE.
- The EHXPLLL dynamic phase behaviour (select encoding, direction, the falling edge of PHASESTEP, a step of 1/8 of the VCO period, 48 steps per output period, settling within 1 us) and the feedback alignment of the USB PLL are taken from the module that the Trellis PLL calculator writes and from our reading of it, not from the vendor's PLL guide, which was not available. Our PLL and DELAYG models follow the same assumptions.

Watchdog and recovery
- The progress watchdog is armed only once a clean field period of the field's settings generation has been measured, so a stall in the first fields after a core reset or a SETTINGS_APPLY holds the estimator until one is. It stays silent while a field waits only for its field end. A start queued more than 2^24 clk_core cycles (335 ms) is timed from a wrong age.
- After a firing on field n, field n+1 is estimated with NOREF, n+2 with one reference and n+3 with both, as after a raster violation. The firing comes before field n+2 starts, so n+3 is the second field to start after it. The 1080i run gives a field up at block row 1 only, and no knob produces a stall in S_COMMAND or a firing in the middle of a block row.
- Firings before a core reset are not counted by the testbench where the reset falls inside a trace dump. The core bench and the core knobs are built without the watchdog.
- The refill follows a field's commit count (rule 12), so a field whose lines stop committing without a field-broken event holds its row until the watchdog gives the field up, which needs the watchdog armed.

Soak and recovery
- The release soak of 2,000 seeds (90000 to 91999) on the release RTL failed 17 (runs/soak.md). Fifteen have a field captured on the 1080i reset values after a core reset, and each was traced to the testbench, whose model of that field had three gaps. Its window for a core soft reset ends 2 us after the reset's estimated release, and a field whose F edge fell in that margin was taken as dropped, though rst_core is released about 2.4 us after the bridge starts it and capture had the reset values 0.5 us before the edge (90258, 90374, 90534, 90711, 90780, 90989, 91052, 91628, 91973, and tb_soak_55362 and tb_trace_dump_resets of the CI set). The hold was ended at the verdict's arrival, about 60 us after the core's field change, so a start in between was counted as queued (90339, 91020). Trace dumps during a hold were checked against the r64 limits of the line window and ring writer (90422, 90633, 90675, 91590). The field on the reset values is what the specification gives in every one. Timing the hold from the field change showed one RTL fault, now fixed: the watchdog compared the first field behind a hold with the bound of zero that the held field's flush time left, so that field was given up at once whatever its age (tb_soak_80236, ME_KNOB_STALE_BOUND). All fifteen pass and are kept as directed cases, and a fresh soak of seeds 92000 to 92299 is in runs/soak.md.
- Soak seeds 91352 and 91693 of that run, and tb_sdram_reset_mid_packet, failed on checker bounds tighter than the specification and pass since e39f91a (runs/soak.md). They are kept as tb_soak_91352 and tb_soak_91693. The checker now leaves the reference status of a field open for an SDRAM reset up to one block row period plus 10 us after its F edge, and BROKEN of a field taken by an SDRAM reset open for a video loss that begins after the next F edge while that start waits behind the reset, up to 2 us past the reset window. Both bounds are the testbench's own, so a core that changed field later than a block row after the F edge, or broke the field on a loss after its start had reached the core, could pass inside them.
- The soak of seeds 94000 to 95999 on e787e3c failed 4 of 2,000 seeds (94105, 94716, 95126 and 95349), each on the testbench (runs/soak.md). The checker took a line-length fault at the line's start, where capture finds it at the EAV that ends the line, and so required BROKEN after an SDRAM reset that came before the fault was found (94716, 95349). The trace check held the ring writer to r64 packets after a core reset had cut a row of a field on the 1080i reset values, whose words stay until the next header (95126). With more than 4,096 combinations of open outcomes the vector check gave up (94105), and it now searches runs of neighbouring fields there, so a failure above that size may miss a combination that passes. The four seeds pass and are kept as directed cases, and the release 1.4 soak of 2,000 seeds passed on the fixed testbench.
- `make -C sim/core xcheck` is not a CI stage. It failed from 3d8485e on, when the watchdog's P/4 guard brought the firing on its unanswered fourth field inside the bench's wait (12 packets where it expected 9), and it now expects that field given up (runs/core-xcheck.md).
- A bad EAV that is also the F edge of a field is counted by the testbench on line 0 of the new field, which capture never starts there, and no case puts one there. A bad EAV elsewhere hits the line that it ends, in the specification, capture and the testbench alike (tb_protection_row_start, runs/trs-protection-line.md).
- The soak draws core resets at any line again. A field captured on the 1080i reset values after a core reset is modelled in the testbench and the model (1,920 x 540, GEN 0, broken at line 0, holding the estimator for its 68 rows), and a third queued field start now drops the older one, as the specification gives it, so tb_soak_55362 and tb_soak_56470 passed on that change alone. The field change that ends such a hold is bounded by 36 cycles a block and by the first byte of the last row, and a start between the bounds is checked both queued and not. The row being written when an SDRAM reset comes keeps the row outcome, so a row hit by a violation reported before the reset keeps BROKEN and the reset never sets it; the checker requires this through the model, and ME_KNOB_RESET_ROWS_UNBROKEN fails tb_sdram_reset_broken_rows. ME_KNOB_NO_WRITER_LOST_CLOSE removes the verdict close at a video loss for a field that an SDRAM reset took, and fails tb_soak_55243, tb_soak_56561 and tb_soak_57410. The soak draws an SDRAM reset in the last 5 us of a field (sdram_reset_verdict), which met a field waiting for its verdict in 20 of 23 draws probed on the waveform build. A field whose broken line and raster status an SDRAM reset would have lost keeps them to its verdict (ME_KNOB_NO_KEPT_FLAGS fails tb_soak_80151 and tb_soak_80236).
- The testbench accepts a field as absent when a video reset or clock stop begins within 1 us after its F edge. That bound is the testbench's own, the specification gives none, and the host then sees two fields of the same parity in a row. Where video resets overlap, the checker accepts the earliest bad line of either, which is looser than before. The STREAM_STATUS check accepts one packet more than the host received when a packet was in flight at the read, so a device that counts one packet too many can pass there.
- The core drops a field start whose settings generation it does not hold after a core reset (tb_reset_core_field_start). A start from before the reset is still taken if its generation equals one the host applied after the reset, and the 4-bit generation wraps after 16 applies; in the traced runs the start reached the core before any host write. A field whose F edge falls between the reset values reaching capture and the host's apply is captured on the 1080i reset values, sized 1,920 x 540 and broken at line 0 on a reduced source, and holds the estimator for about 11.8 ms because the watchdog is not armed after a core reset. The testbench models such a field from the stream, and the soak draws it.
- With the generator's SDRAM reset bursts moved clear of row packets, no soak case has a SOFT_RESET answer waiting behind a cut packet any more.
- The soak leaves out what the testbench does not model: soft resets while answers are held, USB clock stops shorter than 3 us, and MEM_DATA traffic within 400 us of a core or SDRAM reset. Directed scenarios keep F edges 12 us clear of the capture restart window, and the soak relies on the window's bounds instead.

Estimator and its rasters
- The latency to field n+2 holds on rasters whose fields last at least the least field length of the specification (Latency). The raster of tb_watchdog_long_row, one 960-sample block row in fields of 12 and 13 lines of 1,000 samples, lies below it (fields of 162 and 175 us against 339 us), so the case stays a listed miss: the watchdog gives up four of its fields, and a build without the watchdog (ME_KNOB_NO_WATCHDOG) falls further behind field n+2 with every field. Below that length verdicts can also leave late with no watchdog firing, the last packets of a field waiting in the vector ring behind the refill run of the next field: 120.2 us late with 2,800 samples, 1,920 active and fields of 10 and 18 lines, whose field 9 verdict the core wrote at 6,265.95 us and which left the port at 6,580.59 us, after the 78 refill bursts of field 10 granted from 6,268.21 to 6,573.58 us (scratch runs on c42a9ff, runs/latency-rasters.md, no CI case). The condition is sufficient, not necessary: tb_watchdog_short_field and tb_watchdog_short_field_wide lie below it and keep up. The 1080i rasters are well inside it (16.2 ms of margin).
- Found by reasoning, not run, because the case needs a stall that no event reports: the watchdog's guard G does not count the refill run at the change to field n+1 that the last packets of field n can wait behind in the vector ring. After a firing the specification (Watchdog bound) states when the flushed words still leave the USB port before field n+2 starts and how late the verdict can leave otherwise, after a firing during the last block row. A field that a stall holds until just short of the bound, so that its last block issues just over G before field n+2 starts, is not given up, and its last packets wait in the same way behind the full run F' of the specification's Latency section, with both references: 474 us on 1080i against the 130 us of D/256, so its verdict can leave up to 344 us after field n+2 starts.
- On a steady pan with fields of unequal length, or of one long block row, the model and the RTL flag scene cuts (source fields 4 and 10 on the raster of tb_watchdog_long_row at the default CUT_CTRL). The watchdog cases on such rasters turn the decision off.
- With one and two block columns a block row takes 65 and 101 cycles, because each block waits for the winners it reads. BLOCK_CYCLES times blocks within a row, so it does not show that wait, and it reads 0 blocks with one column.
- PENALTY_LO and PENALTY_HI apply from the next block that starts matching, so a host that writes both in mid-field gets the blocks between the two writes with one new and one old. The model takes its settings once per field, so no test covers a mid-field penalty write.
- The watchdog bound takes K = 36 cycles for every block not issued, 29 cycles a row less than one and two block columns take, so there a field that can no longer keep up is given up later than it could be; its flush still leaves in time, because the rows not started are written at one word a cycle and G covers the row in progress. With a trace dump running and fewer than five columns, a flushed stalled field can leave the USB port up to 130 - 26 W/8 cycles a row late (specification, Watchdog bound). The bound arms only once a length of each parity is measured, from the third field after a reset or SETTINGS_APPLY. ME_KNOB_STALE_BOUND is caught only with the stall knob ME_KNOB_DROP_DONE beside it (watchdog_stale_bound); tb_soak_80236 no longer fails on it.

SoC block and its cell views
- The register bus passes with the ASIC divider in Verilator (sim/soc), but the unit bench tb_regbus built in Icarus with the ASIC divider view fails 20 checks, because Icarus orders the divided clock's edge and the clk_core updates of the same time step at will. The CI benches of the register bus use the FPGA view in Icarus. On silicon the divided clock must be timed as a generated clock of clk_core with hold met.
- rst_por_n is released before rst_sdram_n because the main PLL cannot lock before configuration ends, which the FPGA image takes as given. Its two routed crossing rows take any clk_ref source, since synthesis merges the power-on chain with its twin in me_ref_link.
- The SoC block bench builds against RTL without rst_por_n only through its NO_POR_PORT define, because Verilator stops with an internal fault on -Wno-PINNOTFOUND. With random start states the SDRAM model saw DQ driven at the first cycle on 3 of 16 seeds in a scratch bench, from output flops before their reset acted.
- RASTER_ERRORS counts a field once for its raster violations and once more if a video reset then cuts it (interface note, RASTER_ERRORS).

Memory access across resets
- The cases of a late MEM_DATA response across core, SDRAM and USB resets cannot be reached from the pins and are run in the estimator bench and the register bus benches. The two-USB-reset case runs at one timing only, the sweep's edge cases rest on one and two of 40 resets, the drain after a core reset waits for ever if the field memory never answers, and the host bridge has no time-out. host_mem_usb_reset has not been seen to fail without the drain. The host memory path is not in the Murphi models, and rule 28 of the ordering note has no knob.
- The host bridge's status 3 (a reset during an access in flight) cannot be produced from the pins. The priority of a waiting response over the next trace packet is not checked directly. A few dump words written in the first cycles of a USB reset are dropped by the host bridge's rule, which is argued, not proved.

Timing closure
- All four seeds of release 1.4 meet every clock, with 0.357 ns of clk_sdram slack at the least (committed seed 3, the release of the synchronized SDRAM reset into a unit release flop with 6.28 ns of routing), against 0.516 ns on release 1.3.1. Seeds 3 and 2 routed in 3,195 s and 2,738 s (runs/release-1.4.md); seed 2 of release 1.3.1 needed 5,125 s, so the place and route bound is 7,200 s. router2 did not converge on the release 1.3.1 netlist. Run 8 (bb5966c) placed the capture decisions in a pre-place region, and three of four seeds found no legal placement, so the region is not used. Release run 3 of release 1.2 (cc9db21) missed clk_sdram on seed 1 by 0.023 ns. The clk_sdram slack differs between seeds and runs by up to 0.8 ns, so a seed may miss after a later change.
- The capture logic is cut into register stages of at most four LUT levels with plain carry stages to the write side by the capture FIFO, and synthesis fails on a deeper clk_video cone. clk_video then closes at 137.14 to 157.26 MHz on four seeds of run 12, 135.57 to 179.95 MHz on four seeds of run 10 and 140.59 to 152.11 MHz on three seeds of run 9 (81.70 to 87.60 on release 1.2.1, and 62.04 to 69.99 on three seeds of run 6). The placer does not keep the capture decisions by the video pins; a region that did gave about 240 MHz on the capture branch but cost legal placement on the full design, and a region for the write side was not tried on the release RTL. Capture alone gave 250.82 to 276.78 MHz against 99 on three seeds (runs/ooc-caphost.md).
- The third clk_sdram design rule (a decision path at most about four LUT levels in synthesis) is not met after three rounds of restructuring. On the release netlist 58 clk_sdram cones are deeper than four levels and 6 deeper than five, the deepest seven in the ring reader's state, and the rest in the field writer's take, the refill and the FIFO look-ahead (86, 14 and nine on release 1.2, 77, 13 and eight on release 1.1; runs/sdram-cones.md, runs/release-1.2.1.md). The SDRAM sequencer keeps none above four. The counts move by tens of cones between synthesis runs of the same RTL.
- The worst clk_sdram path of the committed seed is the release of the synchronized SDRAM reset into the LSR pins of the unit release flops, which are placed by their units: 0.86 ns of logic and 6.28 ns of routing, +0.357 ns on run 12 (+1.158 ns on release 1.2.1).
- Hold has no slack figure, because nextpnr reports hold only as violations.
- The routed crossing check uses fixed cell delays and no setup or recovery, and does not trace the PLL's dynamic phase inputs, which are driven from clk_ref.
- Units alone: the line window at M = 34 had 0.545 ns of clk_sdram slack on one seed of the pruned form (runs/window-m34.md), and the window was not timed alone after its release 1.2 changes. The register bus with its toggle crossings gave 142.31 MHz on one seed of 84e6b1b (153.99 MHz before), with clk_regbus tied to clk_core as the FPGA view runs it, so the ASIC view's divided clock was not timed. The core alone gave 73.80 to 76.96 MHz on three seeds of release 1.4 (runs/ooc-core.md), 80.91 to 81.47 MHz on three seeds of release 1.3.1, and 73.00 MHz on one seed of the watchdog's first version (67 MHz target). me_phase_step and me_clock_reset were timed on one seed.
- The pace of the lines-written counter leaves 22.5 ns against the 20 ns clk_core period.
- The field writer's control words (field start, line end, broken line, field end) act one clk_sdram cycle later than its pixel words.

Ordering and field memory
- The top-level scenarios for ordering rules 8 and 9 cannot reach their cases from the pins, so they also pass on the knobs ME_KNOB_NO_COMMAND_TAG and ME_KNOB_NO_FLUSH_COMMAND. The core bench shows both knobs failing. ME_KNOB_NO_LOWEST_HOLD, ME_KNOB_NO_WRITTEN_HOLD, ME_KNOB_NO_RING_GUARD and ME_KNOB_NO_FOLLOW_COMMITS likewise pass their top-level scenarios and fail only in the unit benches. The core knobs are built at M = 32 only.
- The rule 17 tests send only a field start into the core's SDRAM reset window, not a break, an end or a done report, and the model's copy marks the next field as after a video reset, which holds only for a field of the other parity.
- The field writer skips a ring slot that the window names instead of waiting for it (rule 10), and after nine tries takes its candidate anyway. With eight slots and at most four in use this never happens.
- The refill marks a window command done when its report enters the event queue. Behind a full queue the report reaches the core after the refill has started counting, which the ordering note argues is safe.
- RING_STATUS bits 15:8 (the capture FIFO's high water in units of 16 words) read 3 in the release 1.1 full 1080i run and 0 in the reduced-raster CI set; the field memory bench checks the high water with a driven level.

Other checks
- The ring reader's handling of a length word that cannot be a packet (sent as one header word) has no directed test. dfed509 moved its compare after the length register; the old and new tests are equal because a length above 241 either has a bit above bit 8 set or has its low nine bits above 241.
- The LC-3 case at the top level (a held reset copy in the clk_sdram part of me_estimator while video is captured) is not driven: the estimator bench resets the SDRAM domain in a chosen cycle with the video domain in reset.
- The pruned line rotator is proved equal to the unpruned one for every legal shift. That me_core and me_blockpipe give only legal indexes rests on simulation checks in me_window, not on a proof.
- The full-size edge run counts vector words at vy = +32 and -32 on the first and last block rows; it does not show that each block read an edge line with a nonzero weight. Parity 0 rests on one field.
- The four-state run excludes the SRAM cell's row-select registers (unknown until the first read) as data by name, and registers with an initial value in me_clock_reset and me_top cannot show a missing reset there. The PLL model drives LOCK low from time 0, so the four-state and smoke benches hold the main PLL's LOCK unknown for the first nanosecond; the USB PLL's lock is not forced.
- The V = 7 subset holds seven scenarios; the trace, raster, drift, USB, watchdog, host and soak checks run at V = 8 only.
- Trace: the snapshot groups (capture, field memory, host bridge) are sampled every 6 to 10 clk_core cycles, not every cycle. Group 10 has no parser, framer or FIFO-level fields, and group 8 no queue count. The costs and candidates of unmatched blocks in groups 0 and 1 are not defined and not checked. The time stamp wraps after 85.9 s.
- Planted fault M10 was drawn from a chosen line range of me_clock_reset.v (`--lines 114-150`). M07 is the only row in the flow scripts.
- tools/lut_levels.py counts levels, not delay, and ABC moves the counts by about 50 cones between synthesis runs. tools/release.sh records whether the checkout was clean but does not refuse a dirty one.
