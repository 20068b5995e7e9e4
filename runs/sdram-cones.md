# clk_sdram LUT levels in synthesis

We counted the LUT4 levels in front of every clk_sdram register of the whole design, because the release 1.1 rule for clk_sdram allows a decision path (grant, take, freeze, skid enable, line count) about four LUT levels in synthesis. The count is the work list for the restructuring of the clk_sdram logic, and the same command will show the result of that work.

## Run

The RTL is commit e25e354 with a clean working tree (V = 8, M = 34). Synthesis took 1 min 43 s and 0.96 GB with yosys 0.69, and each count took about 2 s.

```
flow/synth.sh <folder>
tools/lut_levels.py <folder>/me_top.json clk_sdram --units
tools/lut_levels.py <folder>/me_top.json clk_sdram --markdown
```

The netlist holds 29,917 LUT4, 2,310 CCU2C and 27,480 TRELLIS_FF. The tool finds clk_sdram as the CLKOP output of u_pll, with 3,747 flip-flops, 115 block RAM ports and 7 LUT RAM write ports on it.

A LUT4 is one level. A path that enters a CCU2C counts one level for the LUT in front of the carry and one more for the ripple, whatever the chain length, because the routed reports of this design show about 0.06 ns per CCU2C. A cone stops at flip-flops, block RAM and multiplier outputs, ports and the PLL.

## Histogram

| Levels | Flip-flop inputs | Block RAM inputs | LUT RAM inputs |
|---|---|---|---|
| 0 | 2,491 | 4,408 | 21 |
| 1 | 3,465 | 136 | 0 |
| 2 | 598 | 2 | 35 |
| 3 | 694 | 0 | 0 |
| 4 | 407 | 3 | 0 |
| 5 | 214 | 4 | 0 |
| 6 | 80 | 0 | 0 |
| 7 | 40 | 0 | 0 |
| 8 | 14 | 0 | 0 |

352 cones are deeper than four levels, 348 of them at flip-flop inputs and 4 at block RAM read enables.

| RTL file | Cones above four | Deepest |
|---|---|---|
| rtl/fieldmem/me_window_refill.v | 142 | 8 |
| rtl/fieldmem/me_field_writer.v | 52 | 8 |
| rtl/lib/me_async_fifo.v (capture, vector and readout FIFOs) | 69 | 7 |
| rtl/fieldmem/me_sdram_ctrl.v | 64 | 7 |
| rtl/fieldmem/me_fieldmem.v | 4 | 7 |
| rtl/fieldmem/me_vector_ring.v | 14 | 6 |
| rtl/lib/me_skid_write.v | 3 | 6 |
| capture FIFO block RAM (read enable) | 4 | 5 |

## Findings

- The deepest cones (eight levels) end in the field writer's state register and in one more writer register of the always block at line 219, and start at the decoded word flags of the block at line 128. The release 1.0 seed 4 miss also ran through the writer, but we did not trace whether these cones hold the same take path.
- Twelve bits of the refill scheduler (always block at line 238) are also eight levels deep, from its own registers, and 74 more are at five.
- In each FIFO the binary and Gray pointer enables (CE) on the clk_sdram side are five or six levels from the synchronized pointer of the other side. That is the read side of the capture and vector FIFOs and the write side of the readout FIFO. The capture FIFO's block RAM read enables (CEB) are five levels deep. These are the empty and full decisions that the release 1.1 rules start at a flop.
- Yosys removed the wires of many registers during mapping and named the flip-flops after neighbouring cells. The tool then gives such a register as "register at" its always block (file and line at e25e354), so the tables below name a register only where yosys kept its name.
- ABC maps the flattened design, so a count can move by a level with an unrelated change elsewhere. The routed runs decide timing, and the count is a guide to the cones that need work.

## Cones above four levels

The tables are the output of the `--markdown` command above. One line covers the bits of one register that share the pin, depth and start register. A line number alone refers to the file of the heading.

### rtl/fieldmem/me_field_writer.v, 52 cones

| Levels | Bits | Pin | End point | Start point |
|---|---|---|---|---|
| 8 | 1 | DI | register at line 219 | register at rtl/fieldmem/me_field_writer.v:128 |
| 8 | 1 | DI | u_estimator.u_fieldmem.u_writer.state (line 219) | register at rtl/fieldmem/me_field_writer.v:128 |
| 7 | 11 | DI | register at line 219 | register at rtl/fieldmem/me_field_writer.v:128 |
| 7 | 1 | DI | u_estimator.u_fieldmem.u_writer.state (line 219) | register at rtl/fieldmem/me_field_writer.v:128 |
| 6 | 20 | DI | register at line 219 | register at rtl/fieldmem/me_field_writer.v:128 |
| 5 | 2 | DI | register at line 219 | register at rtl/fieldmem/me_field_writer.v:128 |
| 5 | 2 | DI | u_estimator.u_fieldmem.u_writer.candidate (line 219) | register at rtl/fieldmem/me_field_writer.v:128 |
| 5 | 1 | DI | u_estimator.u_fieldmem.u_writer.in_line (line 219) | register at rtl/fieldmem/me_field_writer.v:128 |
| 5 | 1 | DI | u_estimator.u_fieldmem.u_writer.req (line 219) | register at rtl/fieldmem/me_field_writer.v:128 |
| 5 | 9 | CE | u_estimator.u_fieldmem.u_writer.words (line 219) | register at rtl/fieldmem/me_field_writer.v:128 |
| 5 | 2 | CE | register at line 219 | register at rtl/fieldmem/me_field_writer.v:128 |
| 5 | 1 | DI | register at line 128 | register at rtl/lib/me_skid.v:55 |

### rtl/fieldmem/me_window_refill.v, 142 cones

| Levels | Bits | Pin | End point | Start point |
|---|---|---|---|---|
| 8 | 12 | DI | register at line 238 | register at rtl/fieldmem/me_window_refill.v:238 |
| 6 | 8 | DI | register at line 238 | register at rtl/fieldmem/me_window_refill.v:238 |
| 6 | 1 | DI | u_estimator.u_fieldmem.u_refill.lowest[0] (line 170) | u_estimator.u_lowest_needed_sync.stable (rtl/lib/me_sync.v:15) |
| 6 | 2 | DI | register at line 170 | register at rtl/fieldmem/me_window_refill.v:238 |
| 6 | 1 | DI | register at line 170 | u_estimator.u_lowest_needed_sync.stable (rtl/lib/me_sync.v:15) |
| 5 | 21 | DI | register at line 238 | u_estimator.u_fieldmem.u_refill.req_tag (rtl/fieldmem/me_window_refill.v:238) |
| 5 | 74 | DI | register at line 238 | register at rtl/fieldmem/me_window_refill.v:238 |
| 5 | 1 | DI | register at line 170 | register at rtl/fieldmem/me_window_refill.v:238 |
| 5 | 5 | DI | register at line 170 | u_estimator.u_lowest_needed_sync.stable (rtl/lib/me_sync.v:15) |
| 5 | 1 | DI | u_estimator.u_fieldmem.u_refill.lowest[1] (line 170) | u_estimator.u_lowest_needed_sync.stable (rtl/lib/me_sync.v:15) |
| 5 | 3 | DI | u_estimator.u_fieldmem.u_refill.next_line[0] (line 238) | u_estimator.u_fieldmem.u_refill.req_tag (rtl/fieldmem/me_window_refill.v:238) |
| 5 | 3 | DI | u_estimator.u_fieldmem.u_refill.next_line[1] (line 238) | u_estimator.u_fieldmem.u_refill.req_tag (rtl/fieldmem/me_window_refill.v:238) |
| 5 | 3 | DI | u_estimator.u_fieldmem.u_refill.next_line[2] (line 238) | u_estimator.u_fieldmem.u_refill.req_tag (rtl/fieldmem/me_window_refill.v:238) |
| 5 | 7 | CE | register at line 238 | u_estimator.u_fieldmem.u_refill.pending_cmd (rtl/fieldmem/me_window_refill.v:238) |

### rtl/fieldmem/me_fieldmem.v, 4 cones

| Levels | Bits | Pin | End point | Start point |
|---|---|---|---|---|
| 7 | 1 | DI | u_estimator.u_fieldmem.event_count (line 211) | u_estimator.u_fieldmem.event_count (rtl/fieldmem/me_fieldmem.v:211) |
| 7 | 1 | DI | u_estimator.u_fieldmem.event_full (line 211) | u_estimator.u_fieldmem.event_count (rtl/fieldmem/me_fieldmem.v:211) |
| 6 | 1 | DI | u_estimator.u_fieldmem.event_count (line 211) | u_estimator.u_fieldmem.event_count (rtl/fieldmem/me_fieldmem.v:211) |
| 5 | 1 | DI | u_estimator.u_fieldmem.event_count (line 211) | u_estimator.u_fieldmem.event_count (rtl/fieldmem/me_fieldmem.v:211) |

### rtl/fieldmem/me_sdram_ctrl.v, 64 cones

| Levels | Bits | Pin | End point | Start point |
|---|---|---|---|---|
| 7 | 9 | DI | register at line 187 | register at rtl/fieldmem/me_field_writer.v:219 |
| 7 | 12 | DI | register at line 187 | register at rtl/fieldmem/me_sdram_ctrl.v:187 |
| 7 | 4 | CE | u_estimator.u_fieldmem.u_ctrl.state (line 187) | register at rtl/fieldmem/me_sdram_ctrl.v:187 |
| 6 | 12 | CE | u_estimator.u_fieldmem.u_ctrl.a0 (line 187) | u_estimator.u_fieldmem.u_ctrl.state (rtl/fieldmem/me_sdram_ctrl.v:187) |
| 6 | 3 | DI | u_estimator.u_fieldmem.u_ctrl.cmd0 (line 187) | u_estimator.u_fieldmem.u_ctrl.state (rtl/fieldmem/me_sdram_ctrl.v:187) |
| 6 | 1 | DI | u_estimator.u_fieldmem.u_ctrl.cmd0 (line 187) | register at rtl/fieldmem/me_sdram_ctrl.v:187 |
| 6 | 1 | DI | register at line 187 | register at rtl/fieldmem/me_field_writer.v:219 |
| 6 | 1 | DI | register at line 187 | u_estimator.u_fieldmem.u_ctrl.state (rtl/fieldmem/me_sdram_ctrl.v:187) |
| 5 | 6 | DI | register at line 187 | register at rtl/fieldmem/me_sdram_ctrl.v:187 |
| 5 | 2 | DI | u_estimator.u_fieldmem.u_ctrl.a0 (line 187) | u_estimator.u_fieldmem.u_ctrl.state (rtl/fieldmem/me_sdram_ctrl.v:187) |
| 5 | 2 | CE | u_estimator.u_fieldmem.u_ctrl.ba0 (line 187) | u_estimator.u_fieldmem.u_ctrl.state (rtl/fieldmem/me_sdram_ctrl.v:187) |
| 5 | 2 | DI | u_estimator.u_fieldmem.u_ctrl.ba0 (line 187) | u_estimator.u_fieldmem.u_ctrl.state (rtl/fieldmem/me_sdram_ctrl.v:187) |
| 5 | 1 | DI | register at line 187 | register at rtl/fieldmem/me_window_refill.v:238 |
| 5 | 7 | DI | register at line 187 | u_estimator.u_fieldmem.u_ctrl.state (rtl/fieldmem/me_sdram_ctrl.v:187) |
| 5 | 1 | DI | u_estimator.u_fieldmem.u_ctrl.refresh_due (line 187) | register at rtl/fieldmem/me_sdram_ctrl.v:187 |

### rtl/lib/me_async_fifo.v, 69 cones

| Levels | Bits | Pin | End point | Start point |
|---|---|---|---|---|
| 7 | 1 | CE | register at line 99 | u_estimator.u_capture_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 6 | 12 | CE | u_estimator.u_capture_fifo.rd_bin (line 99) | u_estimator.u_capture_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 6 | 1 | DI | register at line 99 | u_estimator.u_capture_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 6 | 11 | CE | u_estimator.u_capture_fifo.rd_gray (line 99) | u_estimator.u_capture_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 6 | 1 | CE | register at line 99 | u_estimator.u_vector_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 2 | DI | register at line 99 | u_estimator.u_capture_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 10 | CE | u_estimator.u_readout_fifo.wr_bin (line 59) | u_estimator.u_readout_fifo.u_rd_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 11 | CE | u_estimator.u_readout_fifo.wr_gray (line 59) | u_estimator.u_readout_fifo.u_rd_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 1 | DI | register at line 99 | u_estimator.u_vector_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 10 | CE | u_estimator.u_vector_fifo.rd_bin (line 99) | u_estimator.u_vector_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 9 | CE | u_estimator.u_vector_fifo.rd_gray (line 99) | u_estimator.u_vector_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |

### rtl/fieldmem/me_vector_ring.v, 14 cones

| Levels | Bits | Pin | End point | Start point |
|---|---|---|---|---|
| 6 | 1 | DI | register at line 372 | u_estimator.u_fieldmem.u_ctrl.ret_data (rtl/fieldmem/me_sdram_ctrl.v:428) |
| 6 | 1 | DI | register at line 372 | register at rtl/fieldmem/me_vector_ring.v:372 |
| 5 | 1 | DI | u_estimator.u_fieldmem.u_ring.lose (line 163) | u_estimator.u_fieldmem.u_ring.length (rtl/fieldmem/me_vector_ring.v:163) |
| 5 | 7 | CE | u_estimator.u_fieldmem.u_ring.read_packet (line 372) | register at rtl/lib/me_skid_write.v:33 |
| 5 | 3 | CE | u_estimator.u_fieldmem.u_ring.rstate (line 372) | register at rtl/lib/me_skid_write.v:33 |
| 5 | 1 | CE | register at line 372 | u_estimator.u_fieldmem.u_ctrl.ret_col (rtl/fieldmem/me_sdram_ctrl.v:428) |

### rtl/lib/me_skid_write.v, 3 cones

| Levels | Bits | Pin | End point | Start point |
|---|---|---|---|---|
| 6 | 2 | DI | register at line 33 | u_estimator.u_readout_fifo.u_rd_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 1 | CE | register at line 33 | u_estimator.u_readout_fifo.u_rd_ptr.stable (rtl/lib/me_sync.v:15) |

### u_estimator.u_capture_fifo, 4 cones

| Levels | Bits | Pin | End point | Start point |
|---|---|---|---|---|
| 5 | 1 | CEB | u_estimator.u_capture_fifo.g_macro.u_ram.g_row[0].g_column[0].g_narrow.u_ebr | u_estimator.u_capture_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 1 | CEB | u_estimator.u_capture_fifo.g_macro.u_ram.g_row[0].g_column[1].g_narrow.u_ebr | u_estimator.u_capture_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 1 | CEB | u_estimator.u_capture_fifo.g_macro.u_ram.g_row[0].g_column[2].g_narrow.u_ebr | u_estimator.u_capture_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |
| 5 | 1 | CEB | u_estimator.u_capture_fifo.g_macro.u_ram.g_row[0].g_column[3].g_narrow.u_ebr | u_estimator.u_capture_fifo.u_wr_ptr.stable (rtl/lib/me_sync.v:15) |

## Other clocks

The same netlist counted for the other clocks, for the record. The rule applies to clk_sdram only.

| Clock | Source | Flip-flops | Deepest | Cones above four |
|---|---|---|---|---|
| clk_core | u_pll CLKOS2 | 21,881 | 15 | 6,832 |
| clk_video | vid_clk pad | 855 (20 on the falling edge) | 13 | 437 |
| clk_usb | usb_clk pad | 997 (10 on the falling edge) | 10 | 464 |

clk_sdram_out (u_pll CLKOS) clocks only the output DDR cell of the SDRAM clock pin, so the tool stops with "no flip-flop is clocked by clk_sdram_out".

## Not checked

- LUT levels are not delay. A block RAM read port without its output register costs about 4.3 ns before its first LUT, and the tool marks such start points "(no output register)" but counts them as level zero. No clk_sdram cone above four levels starts at one in this netlist.
- Routing was not run for this record, so no level count is tied to a routed path here.
- Multiplier inputs count as end points only where the multiplier's register parameters put them on the clock. No multiplier is on clk_sdram.
- The tool follows a clock through I/O and clock buffers, never through LUTs. This design has no LUT on a clock net, because the FPGA views of the clock gate and divider pass the clock through.
