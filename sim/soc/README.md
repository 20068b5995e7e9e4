# SoC block bench

The bench powers up the SoC block me_estimator as the ASIC team would see it: built with the ASIC cell views (rtl/cells/asic), so that the register bus runs on a real clk_core / 2, and started from a random state in every flop. It runs in Verilator (`--timing`, `--x-assign unique --x-initial unique`), one power-up per start state with `+verilator+seed+N +verilator+rand+reset+2`, N = 1 to 16. The SDRAM is the behavioural model of sim/fieldmem with its timing checks, and the USB FIFO pins, with their I/O-cell registers, are modelled as in sim/estsdram.

## Clocks and resets

Every clock runs at its rated frequency from a random phase. Every reset is low from time zero and released in the order and with the hold times of the FPGA image's clock and reset unit: a reset is released through three flops and 64 further cycles of its own clock.

| Signal | Bench |
|---|---|
| clk_core, clk_sdram, clk_usb, clk_video | 50, 133.33, 60 and 74.25 MHz |
| rst_por_n | low from time zero, released at 1.00 to 1.04 us, never asserted again |
| rst_sdram_n, rst_core_n | after the main PLL locks at 2.56 us (64 oscillator cycles), about 3.1 and 3.9 us |
| rst_video_n, rst_usb_n | after the clock monitor has seen 1,024 toggles of clock / 32, about 221 and 274 us |
| SOFT_RESET bits | through two flops of the domain clock, then released as above |

A reset that is low from time zero has no edge, so in simulation an asynchronous reset acts only at the first edge of its clock. Until then the flops keep their random start state, and the first edge samples it. A flop without a reset whose function relies on an initial value shows up here.

me_estimator takes the power-on reset on its input rst_por_n. While the RTL has no such port, `run.sh` builds the bench without that connection (`+define+NO_POR_PORT`) and prints a note. It falls back only on Verilator's "Pin not found: 'rst_por_n'" error, because Verilator 5.046 stops with an internal fault under `-Wno-PINNOTFOUND`.

Each run powers up, lets the SDRAM initialize, resets the SDRAM domain 40 us later as a SOFT_RESET bit would, and once the USB domain is out of reset runs the register test. It ends with SOFT_RESET bit 1 written by the host and memory accesses after that reset.

## Tests

| Test | Checks |
|---|---|
| regbus | One request at a time: ID, RESET_STATUS (0xF38 after power-up, as the bring-up note gives, then 0x38 after the W1C clear), STREAM_STATUS and SDRAM_PHASE; the reset value of every core register of the interface note that has one and stays still without video; an unmapped address (status 2, data 0); 14 read-write core registers written and read back; COEF_ADDR counting three COEF_DATA writes, COEF_DATA reading zero and COEF_COMMIT reading 1 after the commit; MEM_ADDR, MEM_DATA writes and reads against the SDRAM model, before and after the SDRAM reset; RESET_STATUS bit 11 after SOFT_RESET bit 1. Every request must get exactly one answer, with its own tag, in order, with the expected status and data, within its bound. |
| sdram_init | The SDRAM pins decoded as every clk_sdram edge leaves them, from the first edge on: no command while rst_sdram_n is low. After power-up at least 13,334 cycles (INIT_CYCLES) from the release of rst_sdram_n, and as many consecutive cycles of COMMAND INHIBIT or NOP with CKE high, before PRECHARGE ALL, with DQM high during the wait; then two AUTO REFRESH commands, T_RP after the PRECHARGE and T_RFC apart, and LOAD MODE REGISTER with 0x030 T_RFC later, as the command schedule of the SDRAM note orders them. After each later SDRAM reset the short initialization: PRECHARGE ALL at most 64 cycles after the release, the same sequence, and rst_por_n high. No error of the SDRAM model, which is held blind (CKE low) at the first edge. |

The note's command schedule states the wait from the release of rst_sdram_n, and the device needs it with CKE high, so the bench requires both. A run of 16 start states fails a test if any one of them fails it, and a run stopped by an RTL check fails both.

## Answer bounds

A bound runs from the usb_clk edge that takes the last byte of the request to the edge that writes the last byte of the answer.

| Register | Bound | Derivation |
|---|---|---|
| host bridge | 74 usb_clk cycles, 1.233 us | A = 5 + 3 (15 + L + 8) of the specification's host link section, with L = 0, because neither the vector stream nor a trace dump runs |
| core | 2.233 us | A plus the register bus round trip, for which the specification gives no figure: two four-phase handshakes and a few clk_core / 2 cycles; we allow 1 us, twice the 0.48 us seen with the FPGA divider view |
| MEM_ADDR, MEM_DATA, RING_STATUS | 3.233 us | the core bound plus the field memory round trip, two more handshakes and one SDRAM burst behind at most a refresh (under 0.3 us with no other client); we allow 1 us |

The first request after a USB reset is allowed 1 us more for the fence that the host bridge sends ahead of it. An answer still missing 50 us after its request counts as lost, and after three lost answers the rest of the register test is skipped.

## Running

```
make -C sim/soc test        # both tests, 16 start states, about 30 s on 3 cores
make -C sim/soc selftest    # planted faults, each must fail its test
make -C sim/soc control     # the FPGA divider view in place of the ASIC one
```

`JOBS` sets the parallel builds and runs (3), and `SEEDS` the start states. `run.sh test RTL_DIR OUT` and `run.sh selftest RTL_DIR` take another copy of the RTL. The logs are in build/soc, one per start state.

## Self-test

Each planted fault must fail its test with its own failure line in at least one start state.

| Fault | Planted in | Test | Failure line |
|---|---|---|---|
| divider-stopped | the ASIC divider view holds its output | regbus | CORE_CTRL unanswered |
| penalty-reset | PENALTY_HI reset value 0x18001805 in me_regbus | regbus | PENALTY_HI read |
| id-value | ID 0x4D450003 in me_host | regbus | ID read |
| init-wait | INIT_CYCLES 13,330 in me_fieldmem, so 13,333 quiet cycles | sdram_init | PRECHARGE ALL after 13333 cycles |
| second-wait | the short path of me_sdram_ctrl removed | sdram_init | PRECHARGE ALL 13,339 cycles after a later reset |
| no-por | the bench, rst_por_n high from time zero | sdram_init | power-up PRECHARGE ALL too early |

On an RTL whose core registers are not answered, penalty-reset cannot show its line. The faults are written for an RTL whose tests pass.

## Results

On the RTL of e22b785, with the bench of c518df3:

| Run | regbus | sdram_init |
|---|---|---|
| test, ASIC views | fails in 16 of 16 start states | fails in 6 of 16 |
| control, FPGA divider view | fails in 1 of 16 (seed 6) | fails in 6 of 16 |
| selftest | 5 of 6 faults caught (not penalty-reset) | |
| selftest on the control copy | 5 of 6 caught (divider-stopped has no line to change) | |

With the ASIC divider the core registers are answered in one of three ways, depending on the start state: never (CORE_CTRL unanswered, 14 of the 16), with the data of the read before (seed 7, RASTER_LINES read 0x07800898, the RASTER_SAMPLES value), or with status 2 and 0xFE4C0000 whatever the address (seed 21 of a run of seeds 1 to 60). In start states 1, 3, 7, 10 and 14 PRECHARGE ALL comes 19 cycles after CKE rises and 21 after the release of rst_sdram_n. In seed 6 the run stops at the first clk_core edge, while rst_core_n is low, on the line index check of me_window, which is not qualified by the reset and sees the random start state (14 of 60 start states stop this way).
