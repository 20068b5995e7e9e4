# Dual-field motion estimator prototype

The estimator gives one motion vector per 8x8 block of every 1080i60
field. It matches each field directly against the two fields before it,
interpolating the references with a vertical polyphase filter whose
phase follows each candidate's vertical component, and chooses among
eight recursive candidates per block. It is written as it would be for
the SoC (clock gates, a clock divider, SRAM macros, a register map) and
mapped onto a Lattice LFE5U-85F, CABGA554, speed grade 8, with a 20-bit
4:2:2 video input, a 32-bit SDR SDRAM field memory and a synchronous USB
FIFO host link. A bit-exact C++ model is the reference for every vector
word.

## Test command

```
make test
```

It runs every CI check in turn and ends with a line `N passed, N failed`.
`.ci/run` installs the Debian packages it needs, checks that the machine's
yosys, nextpnr-ecp5, ecppack, Verilator and Icarus are present, and calls
it. A run of `.ci/run` on a clean clone of dcae7c2, with an empty HOME and no
build folder, ended with 22 passed, 0 failed in 15 min 53 s, and the CI stage
of the release run on dbb7cbd with 22 passed, 0 failed in 13 min 29 s
(runs/release-1.0.md).

The CI stages are: Verilator lint of all RTL and its self-test; the model
checks, the model unit tests and their self-test; the primitive model
tests; the flow checkers' self-test (timing report, pack report, routed
crossing check on a two-clock test design); the pin plan check; the unit
benches of capture, host bridge and register bus; the trace unit bench
and its self-test; the field memory bench; the window refill bench at
both window depths and its self-test; the core bench; the top-level
testbench's 40 reduced-raster scenarios, its self-test and seven
scenarios at the wider window; the cell models, the netlist probe and the
four-state run and their self-test; whole-design synthesis and a nextpnr
pack check; and the seven planted faults of `tests/mutants.tsv`, each
checked against a passing baseline.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the field-memory ordering protocol at M = 32 and M = 34 (Debian package rumur) |
| `make -C model accuracy` | vector accuracy of the model on generated 1080i sequences |
| `make -C sim/tb full` | full 1080i fields through the real top level, with the latency at the USB port |
| `make seeds` | place and route of the full device on seeds 2 (committed), 1, 3 and 4, with the routed crossing check, reports and bitstreams |
| `make seeds-wide` | the same at V = 8, M = 34 on seeds 2 and 3 |
| `make -C sim/gate fourstate smoke coverage` | four-state run after reset, netlist smoke test, line coverage |
| `make -C sim/tb knobs`, `make -C sim/core knobs`, `make -C sim/fieldmem knobs`, `make -C sim/window knobs` | each RTL test knob (a define that removes one ordering mechanism) against the test that must fail on it |
| `make release` | all of the full-size runs above side by side from committed files (tools/release.sh) |

## Release 1.0

Release 1.0 is commit dbb7cbd. `make release` on a clean clone of it passed
all seven stages in 27 min 55 s (runs/release-1.0.md). Every figure below
comes from that run unless another run is named. Later commits change only
documents and run records, apart from a trial of the field writer that was
returned to the release form.

## Documents

- doc/specification.rst: algorithm, sizes and margins, clocks, resets, internal interfaces, trace unit
- doc/interface.rst: ports, host packets, trace packets, registers, concurrent requests
- doc/implementation.rst: top level, clocks, pin and bank plan, floorplan, external interface budgets, SDRAM phase bring-up
- doc/sdram.rst: SDRAM command schedule, arbiter latency, FIFO depths
- doc/ordering.rst: ordering models of the field memory, what they found, and how each rule is met in the RTL
- doc/design_review.rst: review findings of the plan and of the trace unit, fixes and their covers
- doc/model.rst, doc/sequences.rst: reference model, sequence and truth files

## Status

| Target | Figure | Met | Commit, record |
|---|---|---|---|
| One vector per 8x8 block of every 1080i field | 16,320 blocks per field, 427 of 427 packets bit-exact with the model over 7 fields | yes | dbb7cbd, runs/release-1.0.md, runs/tb-full1080i.md |
| At most 44 clk_core cycles per block (aim 40) | 36 cycles per block, 8,662 per 1,920-wide block row (BLOCK_CYCLES 0x21D60024) | yes | dbb7cbd, runs/tb-full1080i.md |
| Vectors of field n out before field n+2 starts | last verdict byte at the USB port 16.23 ms before field n+2 starts (minimum over 4 fields, host reading every usb_clk cycle); FIELD_MARGIN 16.51 ms | yes | dbb7cbd, runs/tb-full1080i.md |
| Resume within two fields after a clock loss, invalid vectors flagged | field g invalid, g+1 single reference, g+2 full, either parity; reset tolerances bounded by block rows | yes | dbb7cbd, scenarios tb_clock_loss_vblank and tb_clock_loss_same_parity |
| Top-level testbench bit-exact against the model (CI set) | 40 of 40 scenarios, self-test 77 checks | yes | dbb7cbd, runs/release-1.0.md, runs/tb-ci-scenarios.md |
| Later change (V = 8, M = 34) | 7 of 7 scenarios bit-exact, 156 of 208 block RAMs; committed seed 2 148.85 MHz and seed 3 145.86 MHz clk_sdram | yes on the two seeds run | dbb7cbd, runs/release-1.0.md, runs/pnr-wide.md, runs/tb-wide.md |
| Trace unit: taps from every unit, mask-and-value and event trigger, occurrence count, PRE and POST, time stamp, dump at the USB rate | 10 top-level trace scenarios checked against the model and the driven inputs, 26 trace unit bench cases | yes | dbb7cbd, runs/release-1.0.md |
| Every clock meets on the committed seed and one other, hold too, no allow-fail option | seed 2: clk_core 77.79, clk_sdram 141.92, clk_video 88.72, clk_usb 94.11 MHz; seeds 1 and 3 meet every clock; seed 4 misses clk_sdram at 120.39 MHz | yes (3 of 4 seeds) | dbb7cbd, runs/release-1.0.md |
| Hold | no violation reported on any routed seed | yes, with the caveat in the known issues | dbb7cbd, runs/release-1.0.md |
| Every clock crossing listed, synchronized and bounded in the routed delays | every routed crossing matched to a row of flow/crossings.tsv and within its bound on all six routed runs; largest delay between domains 5.02 ns | yes | dbb7cbd, runs/release-1.0.md |
| Each unit alone 4/3 faster than its clock | core 80.97 to 81.63 MHz (67) and clk_sdram part 210.57 to 250.56 MHz (178); field memory 178.79 to 181.65 MHz (178); capture 104.46 to 109.39 MHz (99); host 183.49 to 189.50 MHz (80); register bus 153.16 to 162.84 MHz (67); trace 91.46 to 97.65 MHz (67); capture FIFO 226.76 to 246.85 MHz (178) | yes | runs/ooc-core.md, runs/ooc-fieldmem.md, runs/ooc-caphost.md, runs/ooc-trace.md, runs/infra-ooc-async-fifo.md |
| Every port has its pin and I/O standard | 105 pins, LVCMOS33, banks as planned, 98 I/O registers in I/O logic | yes | dbb7cbd, runs/release-1.0.md |
| External interfaces have timing budgets, assumed figures marked | SDRAM with run-time phase stepping (SDRAM_PHASE, 156.25 ps per step, passing range in the testbench k = -9 to +16), video, USB | yes, on assumed figures | implementation note |
| Line coverage of the RTL at least 90%, no file below 90% without a reason | 95.6% (3,078 of 3,220 points); me_trace 99.1%, me_host 92.7%; one file below with its reason | yes | dbb7cbd, runs/coverage.md |
| No unknown control output after reset (Icarus) | 0 of 1,810 watched signals unknown | yes | dbb7cbd, runs/release-1.0.md |
| Netlist smoke test (Icarus) | 8 of 8 checks on the synthesized netlist | yes | dbb7cbd, runs/release-1.0.md |
| Bitstream packs | seeds 1, 2, 3 and both wide seeds packed with ecppack | yes | dbb7cbd, runs/release-1.0.md |
| Planted faults caught by CI | 6 of 6, one more shown equivalent | yes | dbb7cbd, runs/mutants.md |
| Ordering models at M = 32 and M = 34 | 13 runs pass, 28 broken variants give their counterexample | yes | dbb7cbd, runs/release-1.0.md, runs/ordering-model.md |
| Ordering rules in the RTL | every rule of the ordering note met, each with its test; each of the nine ordering knobs fails its unit-bench or core-bench test | yes | doc/ordering.rst |
| Vector accuracy from the model, 1080i | 96.8% (pan), 100% (vertical, critical velocities), 99.6% (vertical with noise), 83.8% (zoom and cut) of blocks within 0.5 pixel and 0.5 frame line | recorded | dbb7cbd (model unchanged since 6783400), runs/accuracy.md |

## Resources

Against the customer's table, from the per-unit synthesis of
tools/unit_resources.py on the working tree of 21 December before commit
3d8a14c (the RTL of release 1.0 but for the refill counter change) and the
full device in runs/release-1.0.md:

| | Customer | This design | Difference |
|---|---|---|---|
| LUTs | 48,500 | 30,081 by unit, 31,653 placed | 30,081 - 48,500 = -18,419 (-38.0%) |
| Line window LUTs | 3,000 | 10,364 | +7,364, the line shifters and aligner (the design review estimated 8,400) |
| Engine LUTs | 4 x 8,000 | 4 x 2,608 | -21,568, the products sit in the multipliers and the patch is a shift register |
| Trace LUTs | 2,500 | 2,378 with its dump FIFO and crossing cells | -122 |
| Block RAMs | 150 | 150 of 208 (156 at V = 8) | 0 |
| Multipliers | 96 | 96 of 156 | 0 |

Nothing was added or removed to reach the customer's figures.

## Known issues

- clk_sdram misses on seed 4 of release 1.0 (120.39 MHz, -0.806 ns), while the committed seed and seeds 1 and 3 meet it. The path runs from the synchronized video reset through the field writer's take decision and the ring freeze into the capture skid's read enable, eleven LUT levels with 6.12 ns of routing (runs/release-1.0.md). Earlier rounds removed the field writer's word decode, the vector ring's full test and the refill counter from the worst paths (runs/pnr-closure.md). A later trial that registered this cone moved the miss to seed 3 (132.40 MHz, the vector ring's read buffer port into the readout skid) and missed the wider window's seed 3 by 0.009 ns, so it was returned (runs/release-1.0.md). The aim of all four seeds is not met; the best run met three of four in each try.
- The wider window (V = 8, M = 34) was placed and routed on seeds 2 and 3 only in release 1.0, and both met every clock. On the RTL before the refill counter change, seeds 1, 3 and 4 had missed by 0.34 to 0.44 ns (runs/pnr-wide.md). The four-state run, the smoke test and coverage were run at V = 7 only.
- Hold has no slack figure, because nextpnr reports hold only as violations. None was reported on any routed seed.
- nextpnr does not time the pins. The external interfaces rest on the budgets of the implementation note, on assumed part and board figures. The SDRAM read window is now found at bring-up by stepping clk_sdram_out (SDRAM_PHASE), but the USB write setup margin stays at 0.27 ns on assumed figures; the note gives the arithmetic and the fix (a PLL on usb_clk with its lock in the clock-loss detection), which is not built.
- The EHXPLLL dynamic phase behaviour (select encoding, direction, the falling edge of PHASESTEP, a step of 1/8 of the VCO period, 48 steps per output period, settling within 1 us) is taken from the module that the Trellis PLL calculator writes with its dynamic option, not from the vendor's PLL guide, which was not available. Our PLL model follows it, so the model and the design share that assumption. A step earlier shortens one SDRAM clock period to 7.34 ns, which a part rated for 133 MHz only may not accept.
- The bring-up sweep time (about 0.25 s with each phase's requests sent in one batch) is an estimate, not a measurement.
- The top-level scenarios for ordering rules 8 and 9 cannot reach their cases from the pins, so they also pass on the knobs ME_KNOB_NO_COMMAND_TAG and ME_KNOB_NO_FLUSH_COMMAND. The core bench shows both knobs failing. ME_KNOB_NO_LOWEST_HOLD, ME_KNOB_NO_WRITTEN_HOLD, ME_KNOB_NO_RING_GUARD and ME_KNOB_NO_FOLLOW_COMMITS likewise pass their top-level scenarios and fail only in the unit benches.
- No test reaches the two rule 17 cases fixed by reading (a queued field on ring slot 0 at an SDRAM reset, and an event arriving while the core sees the reset). A field start dropped that way gives no packets, and a dropped field-broken event can leave a verdict's BROKEN bit clear.
- The refill follows a field's commit count (rule 12), so a field whose lines stop committing without a field-broken event would hold its row for ever. Every path we know of (raster violation, clock loss, video reset) sends the event.
- The field writer skips a ring slot that the window names instead of waiting for it (rule 10), and after nine tries takes its candidate anyway. With eight slots and at most four in use this never happens.
- The pace of the lines-written counter leaves 22.5 ns against the 20 ns clk_core period.
- The register bus's memory tag has no reset and relies on its initial value, which the FPGA gives and an ASIC view would not.
- In normal operation the capture FIFO never reaches 16 words, so RING_STATUS bits 15:8 read zero at the top level; the field memory bench checks the high water with a driven level.
- Trace: the snapshot groups (capture, field memory, host bridge) are sampled every 6 to 10 clk_core cycles, not every cycle. Group 10 has no parser, framer or FIFO-level fields, and group 8 no queue count, because the fixed layouts left no room. The costs and candidates of unmatched blocks in groups 0 and 1 are not defined and not checked. The time stamp wraps after 85.9 s.
- The host bridge's status 3 (a reset during an access in flight) cannot be produced from the pins and is covered only by the host bridge unit bench. The priority of a waiting response over the next trace packet is not checked directly. A few dump words written in the first cycles of a USB reset are dropped by the host bridge's rule, which is argued, not proved.
- The routed crossing check uses fixed cell delays and no setup or recovery, and does not trace the PLL's dynamic phase inputs, which are driven from clk_usb.
- Units alone: the field memory meets 178 MHz with 0.02 to 0.3 ns to spare on block RAM read ports, and capture has about 10% margin over 99 MHz (runs/ooc-fieldmem.md, runs/ooc-caphost.md).
- The register bus row of the customer's table (clocks, resets, gate wrappers and register bus, 1,200 LUTs) is now 946 LUT4 with the phase stepper, but the register bus alone is the largest part of it.
- The model does not detect scene cuts, so the field after a cut is matched against the pre-cut field n-2 (runs/accuracy.md).
- The PLL model drives LOCK low from time 0. In Icarus the reset release counters of me_clock_reset can then miss their reset, depending on the order in which processes start, so the four-state and smoke benches hold LOCK unknown for the first nanosecond.
- me_core raises its window command valid while its reset is asserted; the handshake source is held in reset at the same time, so nothing is transferred.
