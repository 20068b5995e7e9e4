# CI synthesis: the capture FIFO's full flag at five LUT levels

After the offset-cost figure (1d058b6) the clk_video check of `flow/synth.sh` found one cone of five LUT levels, from `wr_bin[0]` of the capture FIFO into the flop of its full flag (rtl/lib/me_async_fifo.v, `space_one` and `space_two`). The FIFO's RTL did not change, and the same script passes on 97cc02c.

## Cause

We traced the cone through the netlist from the end point back to its start. The compare piece `apart_one[0]`, which is `(wr_bin[0] != rd_wrapped[0]) || (wr_bin[1] != rd_wrapped[1])`, was not mapped as one LUT4. Bit 0 of the write level (`wr_level <= wr_bin - rd_bin_late`) is the same XOR of `wr_bin[0]` and `rd_bin_late[0]`, and abc took it from the S0 output of that subtract's CCU2C, so the piece sat at level 2. The OR tree over the twelve pieces and the synchronized reset was then mapped three levels deep, where two are enough:

```
5 ..capture_full_LUT4_Z_C_TRELLIS_FF_Q_1_DI        LUT4
  4 ..DI_LUT4_Z_D[3]                                LUT4
    2 u_capture_fifo.apart_one[0]                   LUT4
      1 ..apart_one_LUT4_Z_D[2]                     CCU2C S0 (me_async_fifo.v:129, the level subtract)
        0 u_capture_fifo.wr_bin[0]
```

The whole design is flattened before abc maps it, and abc bounds only its deepest path. Its target was 6,770 on the branch and 6,813 on 97cc02c, so the core did not deepen the target. The FIFO's cones are far below it, so their depth follows abc's area recovery on whatever else is in the netlist, and a change anywhere can move them by a level. The capture decisions and write side had the same problem before and are already mapped as modules of their own.

We first took the sharing away in the RTL. The full-flag tests compared the Gray codes of the pointers (a registered `rd_gray_late` and a `wr_gray_next`), so that no bit of them equals a bit of the subtract. The flag then stayed at four levels, but abc stretched another unchanged cone of the same FIFO, the Gray decode of the read pointer into `rd_bin_late`, to five levels on two bits. That change was not kept.

## Fix

`flow/synth.sh` now maps every async FIFO as a module of its own, as it does the capture decisions and write side, and flattens after. The FIFOs are parameterized, so the attribute is set on the derived modules after `hierarchy`. The RTL is unchanged.

```
before  FAIL: 1 cones deeper than 4 levels on clk_video, deepest 5 at u_estimator.u_capture.capture_full_LUT4_Z_C[0] (rtl/lib/me_async_fifo.v:94) DI
Gray    FAIL: 2 cones deeper than 4 levels on clk_video, deepest 5 at u_estimator.u_capture_fifo.apart_one_LUT4_Z_C_CCU2C_B1_S1_LUT4_D_Z_LUT4_Z_2_D_CCU2C_S1_B1 (rtl/lib/me_async_fifo.v:115) DI
after   PASS: no cone deeper than 4 levels on clk_video
```

| clk_video end points by depth | Before, whole design | Gray compare in the RTL | After, FIFOs mapped alone |
|---|---|---|---|
| 3 levels | 143 | 169 | 161 |
| 4 levels | 64 | 59 | 49 |
| 5 levels | 1 | 2 | 0 |

The FIFO benches (`make -C sim/lib test`, 64 passed) ran on the Gray compare before it was dropped.

The CI run on 22a1f90 gave the same counts as the last column, and packing placed 37,705 TRELLIS_COMB and 32,373 TRELLIS_FF.

## Not checked

Place and route was not run on the new netlist, so the effect of the separate mapping on clk_video and clk_sdram timing is not known. The clk_sdram cone counts were not taken.
