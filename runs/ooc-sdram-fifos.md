# Capture and vector FIFOs, out-of-context timing at 178 MHz

The two crossing FIFOs that clk_sdram reads must meet 178 MHz (4/3 of
133.33 MHz) with at least 0.5 ns of slack on the worst path, on three
seeds. We timed each with its skid as the clk_sdram reader, in the top
`tests/cases/ooc_sdram_fifo.v`, with both clocks at 178 MHz:

```
PARAMS='WIDTH=36 ADDR=11 OUTREG=x' SEED=n CLOCKS='wclk=178 rclk=178' \
  flow/ooc.sh ooc_sdram_fifo 178 tests/cases/ooc_sdram_fifo.v rtl/lib/me_async_fifo.v \
  rtl/lib/me_skid.v rtl/lib/me_sync.v rtl/cells/fpga/me_sram_2p.v
```

The vector FIFO is `WIDTH=34 ADDR=9`. The harness of `flow/ooc.sh` drives
every input from its first clock (wclk), so the top registers the
reader's take on rclk and samples the reader's outputs on rclk. The read
side then sits between rclk registers. With `OUTREG=0` the top has the
release structure of me_estimator (the FIFO, a read register after the
block RAM, then the skid), and with `OUTREG=1` the new one (the FIFO with
the RAM output register and its look-ahead buffer, then the skid).

Both runs used copies of the working tree of 22 December before commit.
Before is the FIFO, the skid and the cell of commit e25e354. After has the
FIFO with the look-ahead buffer, the registered full flag and the empty
flag that follows the write reset at once, and the skid that shows its
head word from flops.

## Result

Fmax in MHz and setup slack in ns at 178 MHz:

| FIFO | Clock | Before seed 1 | Seed 2 | Seed 3 | After seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| capture, 36 x 2,048 | rclk | 196.89, 0.538 | 193.24, 0.442 | 195.08, 0.491 | 223.76, 1.148 | 218.96, 1.050 | 221.88, 1.110 |
| capture, 36 x 2,048 | wclk | 260.76, 1.782 | 230.41, 1.277 | 241.14, 1.470 | 221.04, 1.093 | 210.53, 0.867 | 228.36, 1.238 |
| vector, 34 x 512 | rclk | 189.93, 0.352 | 194.97, 0.488 | 189.68, 0.345 | 267.52, 1.879 | 233.21, 1.329 | 217.34, 1.016 |
| vector, 34 x 512 | wclk | 250.44, 1.624 | 223.51, 1.143 | 274.80, 1.978 | 227.58, 1.223 | 221.93, 1.111 | 232.07, 1.308 |

Every run met 178 MHz and reported no hold violation. Before, the read
side missed the 0.5 ns margin on five of six runs. After, every clock has
at least 0.87 ns. An earlier after run with the release skid gave 0.63 to
1.47 ns on the read side.

## Cause and fix

Before, every read-side worst path started at the block RAM output
without its register, whose clock-to-output alone is 4.26 ns of the
5.62 ns period:

```
Info:   clk-to-q  4.26  4.26 Source u_unit.g_read_register.u_fifo.g_macro.u_ram.g_row[0].g_column[2].g_narrow.u_ebr.DOB6
Info:      setup  0.00  5.18 Source u_unit.g_read_register.read_data_TRELLIS_FF_Q_11.M
Info: 4.26 ns logic, 0.91 ns routing
```

The FIFO now reads through the RAM output register into a four-word
look-ahead buffer and presents the word, empty and the take from flops.
The fetch decision is one LUT on flops. The worst read-side path is now
the readable count (the late write pointer minus the read pointer) into
its flag:

```
Info:   clk-to-q  0.40  0.40 Source u_unit.g_outreg.u_fifo.rd_bin_TRELLIS_FF_Q_9.Q
Info:      setup  0.00  4.47 Source u_unit.g_outreg.u_fifo.g_look_ahead.arrive_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.DI
Info: 1.73 ns logic, 2.74 ns routing
```

The write side lost 0.03 to 0.69 ns, because full is now decided from
flops that the fill subtract feeds, and the worst wclk path is that
subtract (2.00 to 2.05 ns of logic). It keeps at least 0.87 ns.

The FIFO bench of sim/lib failed every write-reset and both-reset case
(32 of 64), with and without the output register, until empty was made to
follow the synchronized write reset in the cycle it arrives. The release
read side has the same fault: a word could be taken in the first cycle in
which the read side saw the write reset.

## Resources

Seed 1 after packing:

| FIFO | TRELLIS_COMB before | after | TRELLIS_FF before | after | DP16KD |
|---|---|---|---|---|---|
| capture with its reader | 328 | 416 | 424 | 402 | 4 |
| vector with its reader | 293 | 370 | 380 | 360 | 1 |

The look-ahead buffer replaces the read register, so the flip-flops fall,
and its four-word mux and the credit logic add about 80 LUTs.

## Not checked

- Paths between the two clocks are not timed by nextpnr, and the
  summary lists them only as routed delays (6.09 ns from the
  asynchronous reset input at most).
- Hold has no slack figure, because nextpnr reports hold only as
  violations.
- A fourth seed was not run, and the skid's flush input is tied low in
  the top.
