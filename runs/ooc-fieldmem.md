# Field memory, out-of-context timing at 178 MHz

me_fieldmem was synthesized alone with `synth_ecp5` and placed and routed
with nextpnr-ecp5 for the LFE5U-85F, CABGA554, speed grade 8, at 4/3 of
clk_sdram (178 MHz), with the static placer. The run is repeated with

    make -C sim/fieldmem ooc SEED=1

and the yosys script is `sim/fieldmem/ooc.ys`. Runs 1 to 9 and the round of
the field writer rework used the behavioural `me_sram_2p` view, which
yosys maps to DP16KD without the output register. From the round of the
clk_sdram design rules on, the script reads the FPGA view and synthesizes
with `-nowidelut`, as `flow/synth.sh` does, so the block RAMs and their
output registers map as in the device.

## Result

Final RTL, three seeds, all from the same netlist:

| Seed | Fmax (MHz) | Slack at 178 MHz (ns) | Critical path |
|---|---|---|---|
| 1 | 184.26 | 0.19 | u_ring.u_read_buffer DOB to readout word register |
| 2 | 181.32 | 0.10 | u_writer.u_line_buffer DOB to write data register |
| 3 | 183.05 | 0.15 | u_ring.u_read_buffer DOB to readout word register |

A path of the same kind, from the seed 2 log of run 8:

    Info:   clk-to-q  4.26  4.26 Source u_ring.u_read_buffer.mem.0.0.DOB5
    Info:    routing  0.95  5.21 Net u_ring.u_read_buffer.mem.0.0_DOB17[23] (62,46) -> (64,44)
    Info:      logic  0.18  5.39 Source u_ring.u_read_buffer.rdata_LUT4_Z_6.F
    Info:      setup  0.00  5.51 Source readout_data_LUT4_Z_3_C_TRELLIS_FF_Q.DI
    Info: Max frequency for clock 'clk_sdram': 181.49 MHz (PASS at 178.00 MHz)

Every seed now ends on a block RAM read port feeding a register. The
DP16KD clock-to-out without its output register is 4.26 ns of the 5.62 ns
period, so this is the floor of the unit as written. The LUT in the path
is the read-during-write bypass that yosys adds because both ports of
`me_sram_2p` run on clk_sdram. A 512 x 32 instance with one clock on
both ports synthesizes to one DP16KD, 56 LUT4 and 107 flip-flops, and
to one DP16KD and 32 flip-flops once its array is marked `no_rw_check`.
An FPGA view of the cell with that attribute would save about 170 LUTs
and 220 flip-flops in this unit and about 0.3 ns on these paths. Place
and route with such a view was not run.

Resources after placement (seed 1):

| Resource | Used | Of the device |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 2,763 | 3% |
| TRELLIS_FF | 2,008 | 2% |
| DP16KD | 3 | 1% |
| TRELLIS_RAMW (event queue) | 8 | 0% |

Synthesis counts 1,943 LUT4 and 273 CCU2C. The three block RAMs are the
capture line buffer and the vector ring's write and read packet buffers.
The unit is within the customer's 2,500 LUTs and 4 RAMs for the
controller and arbiter, even with the field writer, the refill scheduler
and the vector ring inside it.

## Cause and fix

The first run routed at 129.6 MHz. Its critical path was the ring slot
choice of the field writer, a rotating 8-way priority over the excluded
slots computed in one cycle. Field starts are rare, so the choice now
tries one slot per cycle over a registered mask. That gave 162.4 MHz.

The next limit was logic after a block RAM output: the column 0 and
column 511 patch of the vector packet, and the length-or-word select of
the readout word. With 4.26 ns of clock-to-out no logic fits there. Every
RAM output now goes straight into a register and the selects sit behind
it, with one more cycle in the write data stage of those clients. The
reader's last-word compare was precomputed as well. That gave 181.8 MHz
on seed 1 and 179.2 MHz on seed 2.

The remaining paths near the limit were placement-dependent: the
refill's line clamp (subtract, compare and select in one cycle), the
lines-written counter update fed from the read-return tag, and the ring
writer's place-or-lose decision. Each was split into registered steps.
The refill waits four cycles instead of three after a grant for its
terms to settle, which costs nothing because a line burst takes 485
cycles.

| Run | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 1 | first RTL | 129.63 | | |
| 2 | slot choice by scan | 162.39 | | |
| 3 | registers after RAM outputs | 181.75 | | |
| 4 | reader last-word flag | 184.40 | 179.18 | |
| 5 | refill line clamp in two steps | 183.05 | 181.75 | 181.46 |
| 6 | apply fix of a refill race (functional) | 181.75 | 178.54 | 179.86 |
| 7 | lines-written counter by equality | 175.99 (fail) | 179.44 | 179.69 |
| 8 | line-done strobe, ring writer decision in steps | 181.16 | 181.49 | 181.39 |
| 9 | refill eligibility flags as one vector (same logic) | 184.26 | 181.32 | 183.05 |

Run 7 failed on seed 1 with the ring writer decision (1.82 ns logic,
3.86 ns routing), which run 8 fixed. Run 6 changed function only, and its
seed 2 result shows how little margin the unpipelined paths had.

## Not checked

- Out of context, the ports have no I/O timing. The register stages
  toward the SDRAM pins and the read data input register are placed by
  the top level, and the SDRAM interface budget belongs to it.
- Hold was not analysed.
- A fourth seed was not run.
- The run fails as it should when the target is raised: `make -C
  sim/fieldmem ooc FREQ=200` stops with nextpnr's timing error.
- Runs 1 to 9 hold for the behavioural RAM view. The round of the
  clk_sdram design rules below uses the FPGA view with the output
  registers.

## Round of the field writer rework (2026-12-21)

The field writer was reworked for the full-device miss on clk_sdram, with
smaller changes in the SDRAM controller, the vector ring, the refill
scheduler and the unit's top level. We ran the unit again with the same yosys
script and nextpnr options plus `--threads 1`, on two states of the RTL of
2026-12-21. State A is the working tree before commit, on top of commit
8bb9b03. State B is commit 9b563d9, which differs from state A only in the
vector ring, where the ring-full test and the slot-open decision are
registered before they are used.

| Seed | Run 9 (MHz) | State A (MHz) | State B (MHz) | Critical path of state B |
|---|---|---|---|---|
| 1 | 184.26 | 176.21 (fail) | 181.65 | u_ring.u_write_buffer DOB to `buffer_word` |
| 2 | 181.32 | 180.86 | 180.21 | u_ring.u_write_buffer DOA to `buffer_word` |
| 3 | 183.05 | 181.52 | 178.79 | u_writer.u_line_buffer DOB to write data register |

State B meets 178 MHz on every seed. Seed 3 has 0.02 ns of slack:

```
Info:   clk-to-q  4.26  4.26 Source u_writer.u_line_buffer.mem.0.0.DOB8
Info:    routing  1.12  5.38 Net u_writer.u_line_buffer.mem.0.0_DOB17[26] (60,46) -> (60,47)
Info: Max frequency for clock 'clk_sdram': 178.79 MHz (PASS at 178.00 MHz)
```

State A failed on seed 1 by 0.06 ns, on the read buffer of the ring:

```
Info:   clk-to-q  4.26  4.26 Source u_ring.u_read_buffer.mem.0.0.DOB4
Info:    routing  1.11  5.38 Net u_ring.u_read_buffer.mem.0.0_DOB17[22] (62,46) -> (62,44)
ERROR: Max frequency for clock 'clk_sdram': 176.21 MHz (FAIL at 178.00 MHz)
```

In both states every seed ends on a block RAM read port through the
read-during-write bypass LUT into a register, the floor of the unit described
above. None of the reworked writer paths is the worst path on any seed, and
the change between the two states only moved placement. Whether a seed
passes now depends on 0.1 to 0.2 ns of routing on the RAM output net (0.94
to 1.12 ns here). The fix named above, an FPGA view of `me_sram_2p` whose
array is marked `no_rw_check`, would remove the LUT from these paths. It was
not made in this round.

Resources after packing (seed 1):

| Resource | Run 9 | State B |
|---|---|---|
| TRELLIS_COMB | 2,763 | 2,835 |
| TRELLIS_FF | 2,008 | 2,363 |
| DP16KD | 3 | 3 |
| TRELLIS_RAMW | 8 | 8 |

Not run in this round: a fourth seed, hold, and the I/O paths toward the
SDRAM pins.

## Round of the clk_sdram design rules (2026-12-22)

The unit must meet 178 MHz with at least 0.5 ns of slack on the worst path
(Fmax 195.4 MHz or more) on three seeds. We ran `make -C sim/fieldmem ooc
SEED=n OOC=folder` for seeds 1 to 3 on two states, each a copy of the
working tree of 22 December before commit. Before is the RTL of commit
e25e354 (release 1.0 with V = 8 and M = 34 as defaults) read through the
new script. After has the output registers on the line buffer and the two
ring buffers and the decision paths below.

| Seed | Before (MHz) | Slack (ns) | After (MHz) | Slack (ns) | Critical path after |
|---|---|---|---|---|---|
| 1 | 170.42 (fail) | -0.250 | 221.88 | 1.111 | host access start into the response valid enable |
| 2 | 189.90 | 0.352 | 220.02 | 1.073 | refill `last_line` through the range compare |
| 3 | 166.92 (fail) | -0.373 | 225.23 | 1.178 | sequencer refresh timer compare |

Before, the worst paths were decision cones in the refill and the
arbiter, not the block RAMs. On seed 1 the command's slot mask was
decoded from `pending_cmd` into the clock enable of `block_rows`, and on
seeds 2 and 3 the line-done tag selected a slot's `done_line` in front of
its adder (six LUT levels and a carry chain):

```
Info:   clk-to-q  0.40  0.40 Source u_ctrl.ret_tag_TRELLIS_FF_DI.Q
Info:      setup  0.00  5.99 Source u_refill.ret_valid_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.DI
Info: 1.76 ns logic, 4.23 ns routing
ERROR: Max frequency for clock 'clk_sdram': 166.92 MHz (FAIL at 178.00 MHz)
```

The fixes, in the order of the runs between the two states:

- Every block RAM read port of the unit uses its output register. The
  output register replaces the client's write data register and the ring
  writer's buffer word register, and the ring reader waits one cycle more
  per word.
- The refill keeps the slot mask of a pending command in a register, takes
  the line-done and grant tags as one bit per slot, so no tag mux sits in
  front of an adder, and takes the request row from a per-slot register.
- The sequencer's counter tests are flops loaded with each count, and the
  count tests of each client's request are registered, so the burst load
  is a mux on the registered choice. A trial that also registered the
  whole descriptor with the choice moved the mux behind the priority
  encoder and gave 194.48 MHz on seed 3 (five LUT levels from the
  refill's request), so it was taken out again.
- The ring reader's packet test is registered, and `R_HOLD` lasts two
  cycles.
- The refill's restart conditions are registered one cycle ahead, which
  removed a run at 185.22 MHz on seed 2 whose high-fanout restart net had
  4.28 ns of routing.
- The refill's eligibility compares are registered apart from
  `eligible`, and the event queue keeps its full and non-empty flags in
  flops.

Intermediate runs on seeds 1 to 3 gave 195.31, 181.09 and 190.62 MHz
with the output registers and the refill's slot mask, line-done bits and
row register only, and 202.51, 221.24 and 207.34 MHz with every step up
to the restart (and the descriptor trial) but not the last.

Resources after packing (seed 1):

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB | 2,659 | 2,776 |
| TRELLIS_FF | 2,174 | 2,171 |
| DP16KD | 3 | 3 |
| TRELLIS_RAMW | 8 | 8 |

Not run in this round: a fourth seed, hold, and the I/O paths toward the
SDRAM pins.

