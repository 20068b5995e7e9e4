# Line window alone at M = 32 and M = 34

We timed me_window alone with flow/ooc.sh at V = 7, M = 32 and at V = 8, M = 34, three seeds each, and split its LUTs by submodule to find what grows at M = 34. The window still meets 67 MHz at M = 34 on every seed, with 89 to 95 MHz against 91 to 106 MHz at M = 32. The growth is the line rotation, and three quarters of it comes from the sixth bit of the line index rather than from the even-offset rotation.

## Runs

The RTL is commit e25e354 (me_window.v, me_rotate.v and the FPGA views of me_sram_2p and me_clock_gate). Each run had its own export of the tree in a build folder, since flow/ooc.sh writes build/ooc/me_window inside the tree that it runs from. The command was

```
CLOCKS='clk_sdram=178' SEED=n flow/ooc.sh me_window 67 rtl/core/me_window.v rtl/core/me_rotate.v \
  rtl/cells/fpga/me_sram_2p.v rtl/cells/fpga/me_clock_gate.v
```

with yosys 0.69 and nextpnr-ecp5 (static placer, one thread). Two things kept us from using PARAMS and the window's own defaults:

- With PARAMS set, chparam renames the module to `$paramod$...\me_window`, and tools/ooc_harness.py stops with "module me_window not found in build/ooc/me_window/ports.json". We set the depth by editing the parameter defaults in each export instead.
- me_window defaults to SB = 5 at M = 34, which breaks its own rule 2**SB >= M, so line indexes 32 and 33 cannot be given. me_core passes SB = clog2(M), which is 5 at M = 32 and 6 at M = 34, so the M = 34 runs use SB = 6. Our first three M = 34 runs used the default SB = 5 and are listed apart, because they time a window that is not the one in the design.

The LUT4 and flip-flop counts of the timing table are those of the out-of-context netlist, which adds the register harness (about 1,860 LUT4 for the sample multiplexers and 1,962 to 1,965 shift register flip-flops). The counts of the window alone come from `synth_ecp5 -top me_window -nowidelut` without the harness, flat and with `-noflatten`.

## Timing

| Depth | Seed | clk (MHz) | clk_sdram (MHz) | LUT4 | CCU2C | FF | EBR | Run time (s) |
|---|---|---|---|---|---|---|---|---|
| V = 7, M = 32 | 1 | 106.21 | 207.86 | 11,228 | 15 | 8,548 | 96 | 554 |
| V = 7, M = 32 | 2 | 97.19 | 189.54 | 11,228 | 15 | 8,548 | 96 | 949 |
| V = 7, M = 32 | 3 | 91.04 | 180.34 | 11,228 | 15 | 8,548 | 96 | 930 |
| V = 8, M = 34 | 1 | 94.62 | 205.55 | 16,326 | 15 | 8,443 | 102 | 981 |
| V = 8, M = 34 | 2 | 89.03 | 205.34 | 16,326 | 15 | 8,443 | 102 | 1,017 |
| V = 8, M = 34 | 3 | 92.95 | 244.08 | 16,326 | 15 | 8,443 | 102 | 697 |
| M = 34 with SB = 5, not the design | 1 | 106.97 | 185.19 | 12,452 | 15 | 8,434 | 102 | 765 |
| M = 34 with SB = 5, not the design | 2 | 104.34 | 215.15 | 12,452 | 15 | 8,434 | 102 | 851 |
| M = 34 with SB = 5, not the design | 3 | 104.64 | 193.57 | 12,452 | 15 | 8,434 | 102 | 1,249 |

clk is constrained at 67 MHz and clk_sdram at 178 MHz, and every run passed both with no hold violation reported. The worst clk path at M = 34 runs from a line RAM output (4.10 to 4.26 ns clock-to-output, no output register) through four LUTs of the first rotator cycle into its middle register:

```
Info:   clk-to-q  4.10  4.10 Source u_unit.g_slot[0].g_ram[23].u_line.g_row[0].g_column[0].g_wide.u_ebr.DOA8
Info: 4.82 ns logic, 5.75 ns routing
Info: Max frequency for clock       '$glbnet$clk$TRELLIS_IO_IN': 94.62 MHz (PASS at 67.00 MHz)
```

At M = 32 the same path has three LUTs (4.80 ns logic, 4.61 ns routing on seed 1). tools/lut_levels.py on the out-of-context netlists gives the same picture: the deepest clk cone is three levels at M = 32 and four at M = 34 (1,184 inputs at four). The worst clk_sdram path runs from a write-port copy to one line RAM. On four of the six runs it is a single route of 4.3 to 4.7 ns to a data or address pin, and on seed 3 at both depths it passes the write-enable LUT of the RAM (0.73 ns logic, 3.4 to 4.8 ns routing).

## Where the LUTs go

Window alone, hierarchy kept (`synth_ecp5 -noflatten`), LUT4 by submodule:

| Part | M = 32, SB = 5 | M = 34, SB = 6 | Growth |
|---|---|---|---|
| Field n-1 line rotator (34 or 32 RAMs to 10 lines) | 2,304 | 3,616 | +1,312 |
| Field n-2 line rotator | 2,304 | 3,616 | +1,312 |
| Current-block rotation (four groups at M = 32, any line at M = 34) | 768 | 3,200 | +2,432 |
| me_window itself (write copies and enables, read counters, tags, collect, align) | 3,996 | 4,003 | +7 |
| Clock gate | 1 | 1 | 0 |
| Total | 9,373 | 14,436 | +5,063 |
| Flat synthesis of the window | 9,374 | 14,468 | +5,094 |

The flip-flops fall from 6,586 to 6,478, because the line rotator for the current block keeps 11 lines in its middle register where the group rotator kept two groups of eight. The six extra line RAMs (102 against 96) bring one more write-port copy (45 flip-flops). For comparison, the whole design synthesized with flow/synth.sh at e25e354 grows from 25,409 LUT4 (TOP_PARAMS='V=7 M=32') to 29,917 LUT4 (defaults). With hierarchy kept, the rotators in the whole design have the sizes above, and me_core, me_blockpipe and the refill grow by 52 LUT4 together, so the growth of about 4,500 LUTs is in the window.

The parts split as follows:

- The sixth shift bit adds a full stage to every rotator. me_rotate sizes its stages by 2**SB, not by N, so at SB = 6 the top stage chooses between line j and line j + 32 for K + 31 positions, and the wrap copies extend to K + 63 inputs. The copies themselves are wiring, but they make that stage full width. This costs 1,312 LUT4 in each reference rotator and about 1,216 in the current-block rotator. The reference rotators are the same size at M = 32 and at M = 34 with SB = 5 (2,304 each), so the depth alone costs them nothing.
- The even-offset rotation of the current block, measured as the line rotator at SB = 5, costs 1,984 LUT4 against 768 for the choice of four groups, so it accounts for 1,216 LUT4.
- The counters do not grow. The read address counters are the same 15 CCU2C at both depths. The line counters that wrap at M live in me_core and the refill, outside the window.

## A cheaper form

Every line index that reaches the window is below M. me_core steps cur_line modulo M, and me_blockpipe reduces the reference lines with one subtraction of M, which is enough for the clamped vertical range. With SB = 6 and M = 34, a shift with bit 5 set is therefore 32 or 33, and the stages below the top one then move the data by at most one position. The top stage needs its multiplexer only at the first K + 2 positions, and the other positions can pass their input straight on. The current block starts on an even RAM at M = 34 (cur_line starts at 0 and steps by 8 modulo 34), so its rotator can also drop the stage of shift bit 0.

We measured both in a copy of me_rotate in the build folder. A function gives, for each stage, the largest shift still to come over the legal shifts with that stage's bit set, and positions beyond it pass through. An EVEN parameter restricts the legal shifts to even ones. The RTL was not changed.

| Form | Window LUT4 (flat) | Against M = 32 | FF |
|---|---|---|---|
| M = 32, SB = 5 | 9,374 | | 6,586 |
| M = 34, SB = 6, committed rotator | 14,468 | +5,094 | 6,478 |
| M = 34, top stage pruned to the legal shifts | 12,069 | +2,695 | 6,478 |
| M = 34, top stage pruned and even shifts for the current block | 11,846 | +2,472 | 6,446 |

With hierarchy kept the pruned reference rotator is 2,880 LUT4 (from 3,616) and the pruned current-block rotator 2,432 (from 3,200), or 2,144 with even shifts.

The pruned rotator was proved equal to the committed one at its outputs with a yosys SAT miter (`miter -equiv`, `sat -seq 3 -prove-skip 2`), for every input word and every legal shift, at N = 34, SB = 6, with K = 10, with K = 8, and with K = 8 and even shifts. Illegal shifts were mapped to zero in front of both copies, so the proof says nothing about them. A copy pruned one position too far gave a counterexample, and an Icarus simulation of all 34 shifts with 40 random inputs each agreed with the proof. The even form also rests on cur_line being even, which holds by construction in me_core but is not checked by any assertion.

The pruned copies were also timed with flow/ooc.sh as above:

| Form | Seed | clk (MHz) | clk_sdram (MHz) | LUT4 | FF | Run time (s) |
|---|---|---|---|---|---|---|
| top stage pruned | 1 | 103.98 | 213.49 | 13,935 | 8,443 | 992 |
| top stage pruned | 2 | 96.41 | 173.94 (fails) | 13,935 | 8,443 | 1,770 |
| top stage pruned | 3 | 94.72 | 195.43 | 13,935 | 8,443 | 1,149 |
| pruned, even shifts for the current block | 1 | 103.98 | 219.78 | 13,708 | 8,411 | 778 |

clk met 67 MHz on every run, with no hold violation reported. The LUT4 and flip-flop counts include the harness, as in the first table. The pruned form was 9.4, 7.4 and 1.8 MHz faster on clk than the committed rotator on seeds 1, 2 and 3, and on seed 1 its worst clk path has three LUTs again. Seed 2 missed clk_sdram by 0.132 ns on a write-port copy, a single 5.18 ns route across 50 columns to the data pin of one line RAM with no logic:

```
Info:    routing  5.18  5.57 Net u_unit.lw_data_q[7][14] (63,45) -> (13,46)
Info:                          Sink u_unit.g_slot[1].g_ram[22].u_line.g_row[0].g_column[0].g_wide.u_ebr.DIA14
ERROR: Max frequency for clock '$glbnet$clk_sdram$TRELLIS_IO_IN': 173.94 MHz (FAIL at 178.03 MHz)
```

The rotators are on clk only, so this miss comes from where the placer put the copy and the RAM, the limit that runs/ooc-core.md already names for the write copies. It shows that the write port can miss 178 MHz alone at M = 34 on some placements. The committed M = 34 runs had 0.75 to 1.52 ns of clk_sdram slack on seeds 1 to 3. The saving of 2,400 to 2,600 LUT4 is the firm result of the pruned form, and three seeds are too few to claim a clk gain.

## Adopted

The pruned form is now the RTL. me_rotate has two new parameters, LIMIT (legal shifts are below it) and EVEN (legal shifts are even). A function gives, for each stage, the largest shift still to come over the legal shifts that set the stage's bit, and the stage multiplexes only the positions that this shift can reach. The other positions pass straight on. The defaults (LIMIT = 2**SB, EVEN = 0) give every stage its full width, which is the rotator as first committed. me_window passes LIMIT = M to all three rotators and EVEN = 1 to the current-block rotator when M is even and not a multiple of 8. At M = 32 nothing changes, because 2**SB = M and the current block keeps its choice of four groups. The window's SB default is now $clog2(M), so its own defaults give SB = 6 at M = 34.

The pruned rotators return wrong lines for an illegal shift, so me_window stops a simulation with $fatal when fetch_go carries f1_line or f2_line at or above M, or cur_go carries cur_line at or above M, odd at an even M, or not a multiple of 8 when M is. These checks are compiled out under SYNTHESIS.

### Proof and checks

`make -C formal/rotate test` builds a yosys miter of me_rotate against formal/rotate/me_rotate_full.v, which is the rotator of 1288a04 (unchanged since 0f7dac0) under another name. A filter maps illegal shifts to 0 in front of both copies, the enable is held at 1, and `sat -seq 3 -prove-skip 2` proves the outputs equal for every input word and legal shift. Only "no model found: SUCCESS" passes, and a SAT time-out, a yosys error or a missing file fails. The same target drives tb_shift_check (Icarus) through every legal index at M = 34 and M = 32 without a stop. `make -C formal/rotate selftest` proves a copy with every stage pruned one position too far and needs a counterexample, and drives one illegal index per run, which must stop the bench with its message.

| Run | Parameters | Result |
|---|---|---|
| m34-reference | N = 34, K = 10, SB = 6, LIMIT = 34 | proved |
| m34-current | N = 34, K = 8, SB = 6, LIMIT = 34, even | proved |
| m34-any-line | N = 34, K = 8, SB = 6, LIMIT = 34 | proved |
| m32-reference | N = 32, K = 10, SB = 5, LIMIT = 32 | proved |
| m32-current | N = 4, K = 1, WIDTH = 256, SB = 2, CUT = 1 | proved |
| short-m34-reference, -current, -any-line, short-m32-reference | one position too far | counterexamples at shifts 13, 14, 19 and 9 |
| illegal-fetch-m34 | f2_line = 34 | stops: "fetch line index 33 or 34 is not below M = 34" |
| illegal-current-m34 | cur_line = 33 | stops: "current line index 33 is odd" |
| illegal-current-m32 | cur_line = 4 | stops: "current line index 4 is not a multiple of 8" |

WIDTH is 32 unless given. Both targets took 14.5 s together with `make -j3` (the m34-reference proof alone 14.6 s on one core). They run in CI as the stage rotate. With `SAT_TIMEOUT=2` the m34-reference proof stopped with "Interrupted SAT solver: TIMEOUT!" and failed as undecided.

In the core bench at M = 34 we also built a copy of me_core whose cur_line starts at 1, and a copy of me_blockpipe without the subtraction of M. Both stopped in the first field ("current line index 1 is odd", "fetch line index 34 or 1 is not below M = 34"). A copy of me_window that printed every index showed how far the benches reach at M = 34. The CI cases of the core bench (24-line fields) reach reference indexes 0 to 17 and 29 to 33 and current indexes 0, 8 and 16. The 46 CI scenarios of the top-level testbench reach all 34 reference indexes but only the current indexes 0, 8, 16, 24 and 32, since no field there has more than five block rows. A 32 x 144 field in the core bench (`--scenario vertical --height 144 --width 32 --fields 4`, outside CI) reaches all 34 reference indexes and all 17 even current indexes, and passes bit-exact at M = 34 and M = 32.

### Tests

All runs were on the working tree of 22 December before commit, with every build in a folder outside the tree.

| Command | Result |
|---|---|
| tools/lint.sh and tools/lint.sh --selftest (on a copy of rtl, sim and tools) | 0 errors, 0 warnings in rtl/; the planted fault failed |
| make -C sim/core test | 30 passed, 0 failed, lint of me_core at both depths clean |
| make -C sim/core selftest, xcheck | 14 passed, 0 failed; both gate views agree |
| make -C sim/window test, selftest | 30 cases and 6 depth checks passed; selftest 21 passed, 0 failed |
| make -C sim/tb test | 46 passed, 0 failed |
| make -C sim/tb selftest | 75 passed, 0 failed, and the five top-level checks caught their faults |
| make -C sim/tb v7 | 7 passed, 0 failed, and tb_edge_rows_down fails its reach check alone |
| tools/flow_selftest.sh (on a copy of the tree) | 59 passed, 0 failed |
| flow/synth.sh (on a copy of the tree) | 27,188 LUT4, 27,483 FF, 156 block RAMs, 96 MULT18X18D |

sim/window runs the field memory and not me_window, so it does not reach the rotators. Uncommitted changes to the field memory, rtl/lib and the block RAM views were in the tree for these runs.

### Size and timing

| Form | Window LUT4 (flat) | FF | EBR |
|---|---|---|---|
| M = 32, SB = 5 | 9,374 | 6,586 | 96 |
| M = 34, rotator of e25e354 | 14,468 | 6,478 | 102 |
| M = 34, adopted | 11,625 | 6,445 | 102 |

The growth over M = 32 falls from 5,094 to 2,251 LUT4. With hierarchy kept, each reference rotator is 2,880 LUT4 (from 3,616) and the current-block rotator 1,920 (from 3,200), with 4,003 in me_window itself. The trial copy of the previous section measured 2,144 for the current-block rotator with even shifts. That copy was not kept, so the difference of 224 LUT4 was not traced. The whole design synthesized with flow/synth.sh gives 27,188 LUT4, against 29,917 at e25e354.

We timed the window with the same command as above, now with OUT set to a folder of its own per run, from a copy of the four RTL files, flow/ooc.sh and tools/ooc_harness.py, tools/pnr_report.py and tools/crossings.py. The V = 7, M = 32 run used `PARAMS='V=7 M=32'`.

| Form | Seed | clk (MHz) | clk_sdram (MHz) | LUT4 | FF | EBR | Run time (s) |
|---|---|---|---|---|---|---|---|
| M = 34, adopted | 1 | 100.63 | 220.17 | 13,476 | 8,410 | 102 | 889 |
| M = 34, adopted | 2 | 101.07 | 218.48 | 13,476 | 8,410 | 102 | 815 |
| M = 34, adopted | 3 | 90.38 | 197.16 | 13,476 | 8,410 | 102 | 1,567 |
| V = 7, M = 32 with PARAMS | 1 | 114.53 | 221.14 | 11,228 | 8,548 | 96 | 368 |

clk is constrained at 67 MHz and clk_sdram at 178 MHz. Every run passed both, and none reported a hold violation. The counts include the harness. Against the rotator of e25e354 on the same seeds, clk gained 6.0 MHz on seed 1 and 12.0 MHz on seed 2 and lost 2.6 MHz on seed 3 (90.38 against 92.95 MHz). The worst clk path still starts at a line RAM output and ends in the middle register of a reference rotator:

```
Info:   clk-to-q  4.26  4.26 Source u_unit.g_slot[2].g_ram[3].u_line.g_row[0].g_column[0].g_wide.u_ebr.DOB1
Info: 4.80 ns logic, 5.13 ns routing
Info: Max frequency for clock       '$glbnet$clk$TRELLIS_IO_IN': 100.63 MHz (PASS at 67.00 MHz)
```

It has three LUTs on seed 1 and four on seeds 2 and 3. On seed 3 the RAM output alone is routed 4.57 ns across 58 columns (4.98 ns logic, 6.08 ns routing), so three seeds still do not show a clk gain that holds on every placement. The three runs ran in parallel with the M = 32 run, one thread each. The M = 32 run has the same LUT4 and flip-flop counts as the first table, which matches a rotator that the pruning leaves unchanged. Its clk figure is 114.53 MHz against 106.21 MHz for seed 1 in the first table. The harness now instantiates the unit with parameters and the block RAM view in the tree has changed since e25e354, so the netlist names differ, and we did not check whether that alone explains the change of placement.

### Out-of-context script

flow/ooc.sh with PARAMS failed as described under Runs. The script now renames the unit back to its own name after chparam (`rename -top`) before it writes the port list, and tools/ooc_harness.py takes `--param NAME=VALUE` and sets the parameters on its instance of the unit, so the synthesis no longer needs chparam. OUT gives a folder for the run, and build/ooc/<top> stays the default. On the same copy of the tree, the committed script stopped with "error: module me_window not found in build/ooc/me_window/ports.json", and the changed one ran through with 96 block RAMs at V = 7, M = 32. A wrong parameter name stops the first yosys run ("Can't find object for defparam"), and a malformed `--param` stops the harness.

## Not checked

- Hold is reported only as violations, and none was reported.
- The paths between the window's ports and the harness are not those of the design, so the timing above covers the paths inside the window only. The clk to clk_sdram paths (2.3 to 2.8 ns routed) are not timed.
- The window was not run at M = 34 in the full device for this record.
- The proof covers me_rotate alone, and the window relies on its $fatal checks in simulation for the legal indexes. No formal proof shows that me_core and me_blockpipe only give legal indexes.
- The adopted form was not placed in the full device, at either depth.
- In CI the current-block rotator at M = 34 sees only the indexes 0, 8, 16, 24 and 32 (top-level testbench) and 0, 8 and 16 (core bench). The 144-line core bench run that reaches every even index is outside CI.
