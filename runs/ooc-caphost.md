# Out-of-context runs: capture, host bridge, register bus, trace

We placed and routed each unit alone to see that it closes at 4/3 of its clock before it goes into the SoC block. The script is `sim/caphost/ooc.sh` (seed from `SEED`, default 1). Each unit is synthesized with `synth_ecp5` from its own RTL and the FPGA views of `me_clock_div2`, `me_clock_gate` and `me_sram_2p`, then run through

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq <target> --seed <n>
```

with no allow-fail option. Every port of a unit stays unplaced in this mode, so the figures hold register-to-register paths only.

## Results

| Unit | Clock | Target (MHz) | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| me_capture | clk_video | 99 | 108.51 | 108.92 | 108.26 | 866 | 484 | 0 |
| me_host | clk_usb | 80 | 181.75 | 186.50 | 185.36 | 1,016 | 549 | 0 |
| me_regbus | clk_core | 67 | 166.89 | 160.77 | 170.79 | 1,242 | 508 | 0 |
| me_trace | clk_core | 67 | 130.80 | 124.86 | 130.11 | 542 | 264 | 8 |

All twelve runs pass. Lines from the seed 1 logs:

```
Info: Max frequency for clock 'clk_video': 108.51 MHz (PASS at 99.00 MHz)
Info: Max frequency for clock 'clk_usb': 181.75 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'clk_core': 166.89 MHz (PASS at 67.00 MHz)    (me_regbus)
Info: Max frequency for clock 'clk_core': 130.80 MHz (PASS at 67.00 MHz)    (me_trace)
Info: 	              DP16KD:       8/    208     3%                         (me_trace)
```

## Notes

- Capture has the least margin, about 10% over 99 MHz. Its critical path (3.17 ns logic, 6.04 ns routing) runs from the field line counter through the subtract and compare that give the active line of a violation into the control word queue. If it gets tight in the full design, that line number can be registered one cycle later, because the broken word is written from the queue anyway.
- The trace buffer maps to 8 DP16KD as planned. The capture FIFO and the readout FIFO are not in these units (they sit in the SoC block), so capture and the host bridge show no block RAM here.
- Against the customer's table, capture (866) and the host bridge (1,016) stay inside their 1,800 and 1,500 LUTs, and trace (542) well inside 2,500. The register bus alone takes 1,242 LUT4, which is more than the 1,200 given for clocks, resets, gate wrappers and the register bus together. Most of it is the 32-bit read multiplexer over 20 registers (yosys reports 419 PFUMX and 205 L6MUX21 in this unit). It was not trimmed in this round.

## Not checked

- Hold timing and I/O timing, which need the placed ports of the full design.
- Paths through the handshake cells and the FIFOs, which belong to the SoC block.
- The regbus was timed as a single clk_core domain with its phase enable as an ordinary signal, so the two-cycle paths of the divided clock are timed at the full clk_core period, as intended.

## Round of the full-scope trace unit

We ran capture, the host bridge and the register bus again on commit be63a0f
(2026-12-21), which changed all three, with the same synthesis and nextpnr
options plus `--threads 1`. The trace unit was rewritten in the same commit
and now has a record of its own, with the pulse synchronizer and the dump
FIFO.

| Unit | Target (MHz) | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|---|
| me_capture | 99 | 108.51, 108.92, 108.26 | 107.52, 109.39, 104.46 |
| me_host | 80 | 181.75, 186.50, 185.36 | 183.49, 185.67, 189.50 |
| me_regbus | 67 | 166.89, 160.77, 170.79 | 153.16, 157.38, 162.84 |

All nine runs pass.

```
Info: Max frequency for clock 'clk_video': 104.46 MHz (PASS at 99.00 MHz)    (me_capture, seed 3)
Info: 2.92 ns logic, 6.65 ns routing
Info: Max frequency for clock 'clk_usb': 183.49 MHz (PASS at 80.00 MHz)      (me_host, seed 1)
Info: Max frequency for clock 'clk_core': 153.16 MHz (PASS at 67.00 MHz)     (me_regbus, seed 1)
```

Capture is still the tightest unit. Its worst path on seed 3 (12 cells) runs
from the field line counter through the closing-line compare into the select
of the control word in `capture_data`. Seed 3 leaves 5.5% over 99 MHz, down
from about 10%. The register bus is about 10 MHz slower than before, with its
worst path from a register through the read multiplexer into `reg_rsp`, and
still has more than twice its target.

Synthesis counts after this round:

| Unit | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | LUT RAM (DPR16X4) |
|---|---|---|---|---|---|---|
| me_capture | 921 | 83 | 233 | 111 | 573 | 0 |
| me_host | 804 | 93 | 130 | 15 | 644 | 4 |
| me_regbus | 1,236 | 16 | 452 | 219 | 507 | 0 |

The PLL phase stepper on clk_usb (me_phase_step, new in be63a0f) was timed
for the first time, at 80 MHz through `flow/ooc.sh` with its register
harness. It reaches 323.31, 311.82 and 298.60 MHz on seeds 1 to 3, with no
hold violation reported. Synthesis gives 52 LUT4, 15 CCU2C and 43
flip-flops, of which 19 belong to the harness.

Not run in this round: a fourth seed, hold of capture, the host bridge and
the register bus (not printed by this method), and the I/O timing, which
needs the placed ports of the full design.

## Capture by structure, release 1.3 RTL

Capture was timed alone again on 97cc02c, after the decisions were cut into
stages of at most four LUT levels. The old script of this record reads
me_capture.v only, so the three capture files went through `flow/ooc.sh`,
whose harness registers every port of the unit:

```
SEED=n OUT=build/ooc-cap/sn flow/ooc.sh me_capture 99 \
  rtl/capture/me_capture.v rtl/capture/me_capture_decide.v rtl/capture/me_capture_write.v
```

| Seed | clk_video Fmax (MHz) | Setup slack at 99 MHz (ns) | First runs above (MHz) |
|---|---|---|---|
| 1 | 272.26 | 6.428 | 108.51 |
| 2 | 276.78 | 6.488 | 108.92 |
| 3 | 250.82 | 6.114 | 108.26 |

No hold violation was reported on any seed. The unit packs into 737
TRELLIS_COMB and 1,041 TRELLIS_FF (511 LUT4 and 83 CCU2C in synthesis),
against 866 LUT4 and 484 flip-flops before. The worst path of seed 3 runs
from the field line register through one carry chain of the code compare,
so the stages hold in placement as they do in synthesis. The harness
places the unit's ports, so the figures hold no pin delay, and the run
does not include the capture FIFO, which sits in the SoC block.
