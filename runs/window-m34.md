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

## Not checked

- Hold is reported only as violations, and none was reported.
- The paths between the window's ports and the harness are not those of the design, so the timing above covers the paths inside the window only. The clk to clk_sdram paths (2.3 to 2.8 ns routed) are not timed.
- The window was not run at M = 34 in the full device for this record.
- The proof covers me_rotate alone. A change of the window to use the pruned form would still need the unit, core and top-level benches at both depths, and an assertion that cur_line is below M (and even at M = 34).
