# Top-level testbench

The testbench drives the FPGA top level `me_top` through Verilator, with the
PLL, I/O cells and block RAM of `sim/prims`, and checks every vector packet
against the bit-exact model. A thin SystemVerilog wrapper (`tb_harness.sv`)
resolves the two bidirectional buses. Everything else is C++: a video source,
an SDR SDRAM model, an FT232H-style host and the checker. We wrote it from the
specification and the interface note only, not from the RTL.

The C++ loop owns time in picoseconds. At each step it takes the earliest of
the oscillator, video and USB clock edges, the SDRAM read-data events and the
design's own timed events (the PLL model), applies the inputs due then and
evaluates the design once. Device outputs are sampled as they were before the
step, so a model that samples on a rising edge sees what was set up ahead of
that edge.

## Models

### Video source

Each line is EAV, horizontal blanking, SAV and the active samples, so a line
runs from one EAV to the next. The XYZ word is `1 F V H P3 P2 P1 P0 0 0`
with the protection bits of the interface note, on both buses. Luma on
`vid_y` is the pattern value in bits 9:2 with two random low bits, and chroma
is random, so only Y[9:2] can give the expected vectors. Pattern values are
kept in 1 to 254 so that no active sample forms a reserved code. A sequence
file is clipped the same way, and the run notes how many samples moved.

A raster gives the samples per line, active samples, active lines and, per
field, the total lines and the blanking lines before the first active line.
The standard 1080i60, 1080p30 and 1080i50 rasters are built in. A field starts
at the line where F changes, which is also where the design starts a field.

The source compares every line it sends with the raster the design was
configured with. The first line that differs in length, active samples, V bit
or protection bits, or a field that is too long or too short, gives the
field's first bad active line (clamped to 0 and H). Bad protection bits in
an EAV count for the line that the EAV ends, because capture takes that
line as good only at a good EAV (specification, Validity and flags). The clock can drift as a
slow sine, stop and restart, and restart at another position. Faults are bad
protection bits, a line of another length, an early F edge and a change of
raster at a given line or at the next field or frame start.

A pattern can change scene and carry luma effects, each from a given source
field on. A scene is another picture (pan, zoom, noise or a flat value) from
its first field to the next scene. The effects apply in this order: a fade
to black scales the distance from code 1 so that the mean of 128 falls by
the step per field, an additive fade adds the step once per field for a
number of fields and then holds the sum, a flash adds its codes to one
field, and added noise is uniform in plus or minus its amplitude, new in
every field. The value is then clipped to 1 to 254 as before.

### SDRAM

The model is one 8M x 32 SDR SDRAM with 4 banks of 4,096 rows and 512
columns. It samples commands on the rising edge of the `sdram_clk` pin and
drives the data of a READ at edge n from tAC after edge n+CL-1 to tOH after
edge n+CL. Outside that window it drives a scrambled copy until tHZ, so a
capture edge chosen with the wrong clock phase reads wrong data. It stores
data, honours DQM on writes and the two-clock DQM latency on reads, supports
burst lengths 1 to 8 and full page, both burst types and auto precharge. Every
check below is an error that fails the run, and `make selftest` shows each one
firing on a bad command sequence.

| Check | Figure used (assumed -7 class at 133 MHz) |
|---|---|
| Power-up wait before the first command | 100 us of NOP |
| Initialization | PRECHARGE ALL, two AUTO REFRESH and LOAD MODE REGISTER before any ACTIVE |
| tRCD, tRP, tRC, tRRD | 15, 15, 60, 14 ns |
| tRAS | 37 ns minimum, 100 us maximum |
| tWR, tMRD | 2 clocks each |
| tRFC | 66 ns |
| Refresh | every row within 64 ms at 8,192 refreshes, and no more than 64 intervals of 7.8125 us owed at any time |
| Bank state | no READ or WRITE to a closed bank, no ACTIVE to an open bank, every bank idle for AUTO REFRESH and LOAD MODE REGISTER |
| Mode | CAS latency 3, no reserved codes |
| CKE | high at the edge of every command and the edge before it; low without a command is power-down |
| DQM | read data due at or after a WRITE must be masked two clocks ahead |
| DQ contention | the FPGA must not drive DQ while the SDRAM drives it |
| Setup and hold | tIS 1.5 ns and tIH 0.8 ns on command, address and DQM pins, the same on write data |

The refresh limit of 64 owed intervals is our proxy for the 64 ms rule in runs
far shorter than 64 ms. It leaves room for a controller that waits 100 us
again after an SDRAM domain reset.

The design's I/O cells have no delay in simulation, but the board and the
pads do, so every read data time is moved by a round trip (clock-to-pad,
trace both ways and the input buffer). The SDRAM budget of the implementation
note puts it at 2.9 to 5.9 ns, and we use 4 ns unless a scenario sets another
figure with `sdram_board_delay`. With sdram_clk 2.97 ns behind clk_sdram,
data of a READ launched at t are then valid at the FPGA from t+27.4 ns to
t+32.0 ns, around the capture edge at t+30 ns. With no delay the window is
t+23.4 ns to t+28.0 ns and holds no clk_sdram edge. `tb_sdram_read_early` and
`tb_sdram_read_late` run at the two ends of the budget. A sweep of
`tb_basic_power_up` passed from 2.9 to 5.9 ns and failed at 0, 1, 2, 7, 8 and
9 ns, as the window predicts (2.03 to 6.63 ns).

### USB host

The host is the bridge chip side of the 245 synchronous FIFO at 60 MHz. It
presents request bytes with `usb_rxf_n`, drives `usb_d` while `usb_oe_n` is
low, takes a byte on every rising edge with `usb_wr_n` and `usb_txe_n` low,
and can hold `usb_txe_n` high for a pause or for short random stalls. Its
checks are:

- a read needs `usb_oe_n` low at the edge before,
- no device write while `usb_oe_n` is low, and no device drive of `usb_d` then,
- `usb_rd_n`, `usb_oe_n` and `usb_wr_n` may stay asserted for at most three
  edges after their flag went high,
- `usb_siwu_n` stays high, and `usb_reset_n` is low while the reset button is,
- the stream parses into responses (`D1`) and packets (`D2`, `D3`) with zero
  reserved bytes and a word count of at least one.

The three-edge allowance is the interface note's own. A byte moves only on an
edge where both the strobe and the flag are low, and with registered inputs
and outputs the strobes may stay low for up to three usb_clk cycles after the
flag rises.

Every request gets a tag. Responses must come in request order with the same
tag, one each. The status must be 0, or 2 for an unmapped address, except
within 2 us of a reset of the register's domain, where 1 and 3 are also
accepted. A read with a status other than 0 must return zero.

## Checker

At the end of a run the testbench builds one `me::Field` for every field the
source started: parity, size and generation from the configuration, luma from
the pattern, the first bad line and raster status from the source's own
comparison, and the flags for the first field after a video reset and for a
reset between two field starts. A field that starts while capture is still
in reset after the video clock started is absent, and the flags it carried
pass to the next field. It runs `me::Estimator` over them with the
configuration in force at each field start and aligns the expected packets
with the received ones by SEQ and ROW. Every word must be equal, with LOST
masked unless the scenario checks it.

A reset leaves some outcomes open, but only for the block rows whose timing
straddles it. A row is ready when its last line has arrived at the input (the
EAV that ends line min(8k+7, H-1)); it cannot be estimated earlier, and it has
left the core one block row period plus 10 us later at the latest, because
the core keeps up with the rows. Rows from a field's first bad line on are
sent unmatched and may leave as soon as the bad line starts. The verdict
covers the field up to the next F edge, so it is ready at the later of the
last row and that edge. A soft reset begins when the device has taken the
last byte of the SOFT_RESET write and lasts 64 clk_usb cycles plus 2 us
from 1 us after that, or after the response before it has left if that is
later, but never beyond its own response. Every other row must be equal:

| Event | Rows | Allowed |
|---|---|---|
| SDRAM domain reset | rows of a field started before it whose estimation window overlaps the reset | missing, cut short and completed with zeros, or all-invalid (same identity, VALID and SINGLE clear, zero words, and for a verdict the cut word zero with the settings word kept and the previous word kept or zero, zero when the field before was also written invalid) |
| SDRAM domain reset | rows of the field being captured that were not ready 2 lines before the reset, and its verdict | all-invalid (BROKEN open), verdict not committed; a reset in the blanking after the last active line leaves the verdict committed or not |
| SDRAM domain reset | a violation of such a field not surely reported before the reset (its line plus 2 us, or a clock stop plus 5 us) | rows without BROKEN for it, and the verdict BROKEN only when a video reset or clock stop follows before the next field start |
| SDRAM domain reset | such a field when the next F edge falls within the reset window and a video reset or clock stop begins after that edge but before the window ends plus 2 us | the verdict BROKEN or not, because capture holds the field start word until the field memory is out of reset and the loss may reach the core before or after that start |
| SDRAM domain reset | every row of a field that starts from 2 us before the reset to 2 us after it ends | all-invalid, because its field change may precede the reset; the field may also be absent |
| SDRAM domain reset | rows of a field started while the controller initializes that are ready before it is back | as the first line |
| SDRAM domain reset | packets of fields started before the reset ended that the host had not read when it began | missing, because the ring restarts empty; the packet in flight may be completed with zeros |
| SDRAM domain reset within 2 us of a field start, or still asserted at it | the next field | the stored fields' reference status kept or cleared |
| SDRAM domain reset | a field whose F edge came at most one block row period plus 10 us before it | the stored fields' reference status kept or cleared, because the core takes the field start only after the last row of the field before |
| Core domain reset | rows of a field started before it whose estimation window overlaps the reset | missing (the ring writer discards a cut packet) |
| Core domain reset | later rows of such a field | must be missing (the field in progress gives no further packets), except rows that an SDRAM reset before it had the core write at once |
| Core domain reset | a field starting within 2 us of the reset | absent, or equal as the first field after it |
| Core domain reset | the first field starting after it and before 2 us past the answer to the next SETTINGS_APPLY | captured on the 1080i reset values (below), or equal with the host's generation when it starts within 2 us of that answer |
| Core soft reset | a field starting after the reset's 64 clk_usb cycles and before the window's end | absent or on the 1080i reset values, because rst_core is released about 2.4 us after the bridge starts it and the reset values reach capture 0.15 us later |
| Video clock start or restart | starting before the capture restart window | absent |
| Video clock start or restart | starting inside the window | present or absent |
| Video clock stop | the field it cuts, when the clock stopped within the first 32 samples of a line | the line before may count as cut too |
| Video soft reset | starting within 20 us after it | present or absent |
| Video soft reset or clock stop | a field whose F edge came at most one block row period plus 10 us before it | the stored fields' reference status kept or cleared, because the core takes the field start only after the last row of the field before |
| Video soft reset | the field it cuts | first bad line at the line in progress when it begins, any line during it, or the next one, unless the source deviated earlier; the lines of overlapping resets add up |
| Video soft reset or clock stop | a field whose F edge came less than 1 us before it | absent, and then the verdict of the field before may be broken with its rows valid, because the field start and field end words may still be in the capture FIFO when the reset empties it |
| USB clock stop | packets not read when it began, up to its end | missing or cut, because the readout FIFO is emptied |
| End of run | fields whose next-but-one field had not started 0.5 field before the end | missing at the end |

A field that capture starts on the 1080i reset values is 1,920 x 540 with
GEN 0 in the model, broken at line 0 and NOREF, so its 68 rows and its
verdict carry BROKEN and 240 zero words. The core takes about 173 us a row,
so it holds the estimator for about 11.8 ms. The testbench takes the field
as present when its 241-word rows arrive and ends the hold at the core's
field change, or at the next core reset, which empties the queue and
leaves every field of the hold absent. The field change comes after 16,320
blocks of at least 36 cycles each (11,744.5 us with 500 ppm of drift
allowed) and before the first byte of the last row reaches the host, which
was 8.8 us after it in the traced run of `tb_soak_90339`. The verdict arrives about
48 us later still, behind the 964 bytes of that row. A field start between
the two bounds is checked both queued and not as whole runs. Any row of the field may be missing
or cut when a core or SDRAM reset comes within 14.4 ms of its start (68 rows
at 44 cycles a block). Capture stores every field meanwhile, and the core
keeps the two newest starts, so the fields before those are references in
the model (`store_field`) and give no packets. The older start kept has
waited since its arrival, and the watchdog gives it up at its first row when
its age at the earliest field change is past the bound that the specification
gives for a field with no block issued, may give it up at any row near that
bound, and leaves it alone below. Trace dumps taken during a hold check the line window (group 6)
and the ring writer (group 9) against the 240 columns and 68 rows of the
held field.
Each firing counts toward WATCHDOG_COUNT with those of the scenario. A field
whose start may fall either way is checked both ways as whole runs, and the
one with fewer errors is kept. At `finish` a run that may hold such a field
goes on until 14.4 ms after its start and six field periods more, and its
time limit grows by the same time. The hold is a disturbance that ends at
the verdict, for the recovery check.

The capture restart window follows from the clock monitor of the
specification. rst_video is held until 1,024 toggles of clk_video / 32 have
arrived, which is 16,369 to 16,384 clk_video cycles because the divider runs
free, and the implementation note releases it after a three-flop synchronizer
and 64 more cycles. The testbench counts the vid_clk edges it sends and opens
the window at rising edge 16,368 and closes it 3 us after edge 16,451, which
leaves time for the clk_core synchronizers and the settings handshake, plus
one line of the source raster, because capture takes a field start only at
an EAV whose line before it ended out of reset. A field whose F edge comes
earlier is never estimated. At 74.25 MHz and 400 samples a line the window
is 220.4 to 230.0 us after the clock starts. The directed scenarios keep
their F edges at least 12 us outside it, the soak does not, and the log
names the distance.

Video resets and clock losses give no row freedom beyond the first bad line
above. An error on a row that had freedom names the rule that gave it.

An all-invalid row is the model's `unmatched_row` of the expected one: VALID,
SINGLE and the words clear, BROKEN and NOREF as the row outcome gives them,
because an SDRAM reset neither sets nor clears BROKEN. The checker tries every
combination of the open outcomes and reports the one with fewest errors, so exact equality is required from the first field after
recovery. Above 4,096 combinations it tries runs of up to three neighbouring
open fields together, with the others at their best so far, until a pass over
the fields gains nothing. The report then gives a `flexible search` line, and
a failure says that the search was partial.

Capture finds a fault in a line's length, in its active part or in the
protection bits of its ending EAV only at that EAV, so the checker times such
a fault from the start of the next line when it compares it with an SDRAM
reset. The first error names the received packet, its arrival time, the
source field and row, and the first differing word.

`memory_map` also looks for the lines of the recent complete fields and the
packets of the last three fields in the SDRAM model, where the specification's
SDRAM map puts them. It takes the four pixels of a line word in the order of
the capture FIFO word, pixel 4w+k in bits 8k+7:8k, and the word count in
column 511 as the packet's word count with the header.

## Scenarios

A scenario file in `tests/cases/tb_*.txt` is a list of commands, one a line.
Set-up commands act when they are reached and take no time.

| Command | Action |
|---|---|
| `raster NAME [progressive] samples S active W lines H field0 L B field1 L B` (or `frame L B`) | defines a raster |
| `reference NAME`, `source NAME` | raster written to the registers, raster the source sends |
| `pattern pan DX DY [SEED]`, `pattern zoom RATE [SEED]`, `pattern noise [SEED]`, `pattern flat VALUE`, `pattern file PATH` | luma |
| `scene FIELD pan\|zoom\|noise\|flat ...` | another picture from source field FIELD on, with the arguments of `pattern` |
| `flash FIELD CODES`, `fade FIELD FIELDS STEP`, `fade_black FIELD STEP`, `added_noise AMPLITUDE [SEED]` | luma effects over the pattern, from source field FIELD on |
| `cut_ctrl VALUE` | CUT_CTRL written and read back by `configure` |
| `expect_cut FIELD [FOLLOWING]`, `expect_no_cut [FROM [TO]]`, `expect_decided FIELD 0\|1`, `expect_cut_count N`, `check_cuts` | end checks of the scene-cut decision (Scene cuts below) |
| `at_decision FIELD before\|after apply\|video_reset` | SETTINGS_APPLY or a video SOFT_RESET at the usb_clk edge before or after the one from which CUT_FIGURE shows the verdict of source field FIELD |
| `drift video\|usb\|osc PPM PERIOD_US [OFFSET_PPM]` | sinusoidal clock drift |
| `penalties P0 .. P7`, `force_single 0\|1` | configuration loaded by `configure` |
| `coef BANK PHASE TAP VALUE` | one entry of the coefficient table that `configure` loads and the model uses, in place of the generated value |
| `model_search_lines V` | the model's search range instead of the build's, for the self-test |
| `expect_vy first\|last\|ROW VY` | end check: a valid word with that vy on that block row in fields of both parities, among packets equal to the model |
| `usb_stalls EVERY CYCLES`, `check_lost`, `check_latency`, `timeout US`, `sdram_board_delay NS` | run options |
| `power_up [host]` | reset button, then wait for the PLL lock and the core and SDRAM domains, or with `host` only for an answer from the host bridge |
| `pll_unlock main\|usb on\|off` | holds the main or the USB PLL model unlocked through its `model_unlock` hook, or releases it; `usb on` is a USB link reset like `usb_stop` |
| `usb_input_delay PERCENT` | every DELAYG at PERCENT of its nominal delay (the plusarg `+delayg_percent`), set before time zero |
| `usb_output_delay NS` | the bridge model changes usb_rxf_n, usb_txe_n and usb_d NS after the rising edge of usb_clk instead of on its falling edge |
| `register_test` | reset values, read-only and unmapped registers, a bad opcode |
| `configure`, `reconfigure` | raster, SETTINGS_APPLY, penalties, CORE_CTRL, coefficients, COEF_COMMIT, read-back, stream enable |
| `video_start P L`, `video_stop`, `video_resume [P L]` | video clock and source position |
| `fault protection\|length\|field_end\|raster ...`, `switch_raster NAME` | source faults |
| `wait_field K [L]`, `wait_us T`, `wait_packet [BYTES]` | waits, the last one until a vector packet is that far into its words |
| `wait_next_field [L] [US]` | waits for line L of the next source field, counted back from its end when L is negative (-1 is its last line), at most US (400 by default, and the log notes a wait that ran out), and not at all while the video clock is stopped |
| `host_pause US`, `usb_stop US` | host stops reading, USB clock stops |
| `soft_reset core\|sdram\|video`, `burst core\|sdram\|usb N [may_miss]` | domain reset, back-to-back accesses across it; a core or SDRAM burst that meets no status 1 or 3 fails, and with `may_miss` it is only noted when it was queued behind the reset and the reset's answer came more than 64 clk_usb cycles after its last byte, with a device packet sent in between |
| `write A D`, `read A [expect D] [differs D] [range LOW HIGH] [mask M] [status S] [status_only S] [within US]`, `sync`, `expect_seen BITS` | register access; `differs` and `range` apply to the masked data and need status 0; `status_only` accepts no other status, also near a reset; `within` bounds the time from the request's last byte to its response |
| `poll A MASK VALUE [US]` | reads A until the masked data equal VALUE, 1 ms by default |
| `sdram_expect BANK ROW COLUMN VALUE`, `memory_map`, `stats`, `finish [DRAIN_US]` | end checks |
| `watchdog_expected N [FIELD ...]`, `expect_full FIELD` | firings of the progress watchdog that the run must count (0 by default) and the source fields it may give up; a source field whose block rows must all be VALID without SINGLE and equal to the model |
| `trace_match LOW HIGH VALUE` | data bits LOW to HIGH of the match mask and value for the next arm |
| `trace_arm GROUP MODE PRE POST COUNT EVENTS [changes]` | writes TRACE_POSITION, TRACE_COUNT, TRACE_EVENTS, the masks and values, then arms; MODE is `immediate`, `match`, `event` or `either` |
| `trace_stop`, `trace_dump [status S]` | TRACE_CTRL stop; STREAM_CTRL dump start, keeping the stream enable, with `status` accepting that status only |
| `trace_wait [US]`, `trace_wait_gap`, `wait_trace_packet BYTES` | waits for the end of the dump requested last, for a gap between two of its packets, or for a trace packet that far into its words |
| `trace_mark`, `trace_none US` | `trace_none` waits US and fails if a trace packet arrived since `trace_mark`, or since its own start without a mark |
| `trace_expect KEY [VALUES]` | check on the last dump: `entries N`, `trigger I` (-1 for none), `complete`, `early`, `dropped`, `event BIT` and `event_only` of the trigger entry, `seq S` and `block ROW COLUMN` of a group 0 or 1 trigger entry, `group G`, `same_as K` (equal to the dump K before it), `count BIT N` (N entries with that event), `before A B CYCLES` (the last entry with event A before the first with event B is at least CYCLES earlier) |
| `usb_clock_stop`, `usb_clock_start` | USB clock stopped until started again, for host sessions |
| `button US` | reset button held for US microseconds; the core, SDRAM and video domains get reset windows that end at the release |
| `usb_output_delay NS` | host outputs change NS after the rising edge of usb_clk (0 < NS < 16) instead of on the falling edge |
| `sdram_sweep on\|off` | SDRAM setup, hold and DQ contention errors counted apart, for a host phase sweep |
| `host_session` | last command: the link passes to a host program in the same process |
| `recovery_unchecked REASON`, `watchdog_quiet` | waive the recovery check with a written reason, which the log repeats; read WATCHDOG_COUNT at `finish` and require status 0 and a count of 0 |

Most CI scenarios use a 64 x 24 raster of 400 samples per line with fields
of 30 and 31 lines, about 165 us a field. The long horizontal blanking keeps
the time per block row near 43 us, so that the design's own latency, which
does not shrink with the raster, still fits within a field. A scenario of
ten fields runs in a few seconds.

| Scenario | Covers |
|---|---|
| `tb_basic_power_up` | bit-exact from the first field captured after power-up, zero invalid words, register reset values, host memory access (DR-7) |
| `tb_edges_zoom` | first and last block rows and columns with motion toward every edge, a padded last row (DR-10) |
| `tb_f_edge_last_row` | the F edge one line after the last active line, during the last block row (DR-9) |
| `tb_host_stalls` | host pauses of 1.5 and 4 fields, random stalls, a field broken at active line 10, LOST checked (DR-4) |
| `tb_raster_progressive`, `tb_raster_50hz` | changes to a progressive and to a 50 Hz raster fail on their first line (DR-6) |
| `tb_progressive_midfield` | a progressive switch after the active lines began: valid rows, invalid verdict |
| `tb_clock_loss_vblank` | clock loss in vertical blanking, recovery in two fields (DR-5) |
| `tb_clock_loss_same_parity` | the first field captured after the loss has the parity of the last one before it |
| `tb_protection_row_start` | bad protection bits in the EAV that ends active line 7 and starts line 8: capture breaks the field at line 7, so row 0 is BROKEN too |
| `tb_clock_loss_reduced_raster` | clock loss in active video with a reduced raster loaded (DR-8) |
| `tb_sdram_reset_field_start` | SDRAM domain reset across a field start (DR-5) |
| `tb_reset_core_field_start` | core domain reset across the F edge of field 5 on a raster with ten blanking lines after the active ones: capture takes that start with the generation from before the reset, and the core must drop it rather than size the field from the 1080i reset values (the variant ME_KNOB_KEEP_UNKNOWN_GENERATION sends 241-word rows) |
| `tb_sdram_reset_mid_packet` | SDRAM domain reset while a vector packet streams out |
| `tb_sdram_reset_broken_rows` | field 4 broken at active line 8 and an SDRAM domain reset about 5 us after the field writer reported it, while row 1 is written: rows 1 and 2 and the verdict keep BROKEN (the variant ME_KNOB_RESET_ROWS_UNBROKEN clears it on the rows written after the reset) |
| `tb_reset_core_midtraffic`, `tb_reset_sdram_midtraffic`, `tb_reset_video_midtraffic`, `tb_reset_usb_midtraffic` | each domain reset alone in mid-traffic, with accesses queued to land in the first cycles after it ends |
| `tb_reset_button` | the reset button in mid-traffic: core, SDRAM and video domains reset, the link kept, the core registers loaded again (without the second `configure` it fails on 1080i-sized packets) |
| `tb_drifting_clocks` | video and USB clocks drifting by 1000 ppm, luma from a sequence file |
| `tb_force_single_penalties` | CORE_CTRL bit 1 and penalties other than the reset values |
| `tb_force_single_field2_taps` | CORE_CTRL bit 1 with a table whose bank 1 field n-2 taps are 20 to 79 at every phase, on a 32 x 16 raster, so that the field n-2 lines must be read while field n-2 is a valid reference |
| `tb_narrow_one_column`, `tb_narrow_two_columns`, `tb_narrow_three_columns` | 8, 16 and 24 active samples under a pan of 2 pixels and 3 frame lines a field, so that slots 3, 4 and 6 read winners of the row above written one or two blocks before |
| `tb_watchdog_long_row` | one block row of 960 samples in fields of 12 and 13 lines of 1,000 samples: no watchdog firing (`watchdog_quiet`), fields 6 to 10 full and every verdict out before field n+2 starts |
| `tb_watchdog_short_field`, `tb_watchdog_short_field_wide` | one block row of 960 samples in fields of 10 and 18 lines of 1,400 samples, and of 1,920 samples in fields of 18 and 10 lines of 2,800 samples, each row after one blanking line: every row ends 1.38 short field lengths after its field start and well before field n+2, so no watchdog firing (`watchdog_quiet`), fields 6 to 10 (6 to 9 on the wide case) full and every verdict out before field n+2 starts. The bound of e22b785, 1.75 times one field length less the flush, gives up every armed field of both (13 and 12 firings). The scene-cut decision is off, because these unequal fields flag cuts that the model also flags |
| `tb_reduced_full_lines` | a 64 x 24 field on 1080i line timing, and the top-level self-test |
| `tb_line_rate_1920` | 1,920-sample active lines on 1080i line timing, 24 lines a field, so capture, refill and matching run at the full-size rate during active lines |
| `tb_sdram_read_early`, `tb_sdram_read_late` | read data round trips of 2.9 and 5.9 ns, the ends of the SDRAM budget |
| `tb_edge_rows_down`, `tb_edge_rows_up` | vertical pans of 8 frame lines a field down and up, so that the first and last block rows reach vy = +32 and -32 in both parities; row 0 at +32 reads reference line -9 and row 2 at -32 line 8R + 8 = 32, which only the edge copies hold |
| `wide_old_limit`, `wide_pan`, `wide_vertical` | pans with vy of 28, 30 and -34 (clamped to -32) |
| `tb_sdram_phase_step` | SDRAM_PHASE read-back, a target twenty steps later makes MEM_DATA reads wrong, the target 0 makes them right |
| `tb_sdram_phase_reopen` | a target of +10, usb_clk stopped and restarted with its PLL relocking, the same target written again: no step, applied offset 10, test words read back |
| `tb_usb_clock_loss_pll` | usb_clk lost in mid-traffic with the USB PLL relocking, requests queued to land in the first cycles after the USB reset, RESET_STATUS bit 12 |
| `tb_usb_pll_unlock` | the USB PLL alone unlocked for 5 us while usb_clk runs, the same recovery and bit 12 |
| `tb_main_pll_unlocked` | the main PLL held unlocked from power-up: ID and RESET_STATUS answered with bit 3 low, a core register with status 1, then a normal start once it locks |
| `tb_usb_input_delay_short`, `tb_usb_input_delay_long` | the USB input delay at 75% and 125% of 3.175 ns, with the bridge outputs 1.0 and 7.25 ns after the edge |
| `tb_ring_status` | RING_STATUS rows lost after host pauses, clear on read, no effect of a write, clear by an SDRAM domain reset, the high water within its bound |
| `tb_ordering_broken_rows`, `tb_ordering_core_reset_flush`, `tb_ordering_core_reset_stale_done`, `tb_ordering_sdram_reset_mid_field`, `tb_ordering_vector_cut_packet`, `tb_ordering_vector_reset_framing`, `tb_ordering_vector_ring_full` | the ordering cases of the same names that can be reached from the pins |
| `tb_trace_block_match` | group 0 on a block address, COUNT 3 from the arm before video and COUNT 1 on a later field sequence, every entry against the model, TRACE_STATUS, a repeated dump |
| `tb_trace_candidates` | group 1 against the model's clamped candidates, triggered by the field change event, then by match or field start |
| `tb_trace_capture_violation` | group 8, changes only, triggered by injected bad protection bits; the capture fields against the raster |
| `tb_trace_host_bridge` | group 10 counters, last address and opcode against the host's own requests and responses |
| `tb_trace_groups` | groups 9, 2 and 6 in immediate mode, group 6 with PRE + POST above 511 and changes only, event-only entries of group 7 |
| `tb_trace_event_only` | group 0 triggered by the video clock loss in the vertical blanking, an event-only trigger entry |
| `tb_trace_dump_concurrency` | register reads answered within the specification's bound and vector packets during a dump, a dump request during a dump, a dump while armed, a stop and an arm during a dump |
| `tb_trace_dump_resets` | a USB reset and core resets during a dump, a dump start while the core is in reset, resets while armed |
| `tb_trace_dump_register_pair` | two host-bridge reads queued together during a dump, each within the bound of a lone read |
| `tb_trace_model_immediate` | groups 0 and 1 in immediate mode against the model, and the top-level self-test of the trace checks |
| `tb_cut_parity0`, `tb_cut_parity1` | a cut into a parity 0 and a parity 1 field: flagged, the next field VALID and SINGLE in every row and carrying CUT in its previous word, the one after with both references, CUT_COUNT 1, a trace trigger on event 12 |
| `tb_cut_consecutive` | cuts in two consecutive fields, both flagged, the second by the fall-back test (CR-1) |
| `tb_cut_busier` | a cut from the pan into a zoom that costs about four times as much per block, and back four fields later: each cut flagged once (CR-2) |
| `tb_cut_fade`, `tb_cut_flash` | an additive fade and a fade to black of 4 codes per field, and a flash of 40 codes over added noise: the fields decided and none flagged (CR-3) |
| `tb_cut_flat` | a cut from one flat picture to another: decided and not flagged; the field after the cut has S = FLOOR x B exactly (96 on r64, from the penalty of 4 in each winner), so a floor test of S >= FLOOR x B would flag it |
| `tb_cut_after_recovery` | a cut into field g+1 after a clock loss: g+1 only seeds the figure and is not decided, g+2 is decided and not flagged |
| `tb_freeze_resume` | a ring freeze held for three fields: the first field written after the release is matched with NOREF, the next only seeds the figure, none is flagged (fails on ME_KNOB_FREEZE_KEEPS_REFERENCES) |
| `tb_cut_apply_before`, `tb_cut_apply_after`, `tb_cut_video_reset_before`, `tb_cut_video_reset_after` | SETTINGS_APPLY or a video SOFT_RESET at the usb_clk edge before and after the verdict write of a flagged field: the same decision and the same figures carried either way (CR-4) |
| `tb_cut_late_start` | a 128-sample raster with the F edge one line after the last active line, so the start of field n+1 is taken at least 5 us before the decision of field n, and field n+1 must still be single against field n (CR-5) |
| `tb_cut_force_single` | a cut with CORE_CTRL bit 1 forcing bank 1: decided and flagged (CR-1) |
| `tb_cut_disabled` | the enable cleared by `cut_ctrl`: no field decided, then CUT_CTRL written in mid-field, taken at the next field change, and a later cut flagged |
| `tb_soak_20803` | soak seed 20803 kept as a directed case (generated by `tools/soak.py generate --seed 20803 --watchdog`): the video clock stops before the XYZ word of an F edge, so that field is never started and the field before it ends broken |
| `tb_soak_21489` | soak seed 21489 kept as a directed case: two overlapping video soft resets, where the first bad line of the cut field may lie in either reset's lines |
| `tb_soak_21732` | soak seed 21732 kept as a directed case: the seed that drew an SDRAM reset with a burst during a raster change, where the SOFT_RESET answer waited behind a vector packet and the burst missed the reset; the generator now leaves that burst out |
| `tb_soak_21909` | soak seed 21909 kept as a directed case: a video soft reset asserted 0.13 us after an F edge empties the capture FIFO while the field end and field start words are in it, so the field is never estimated and every later packet is one field further on than the old checker expected (first read as a parity inversion) |
| `tb_soak_3` | soak seed 3 kept as a directed case (generated by `tools/soak.py generate --seed 3`): a group 9 capture shows the ring reader in state 7, its wait for the buffer's output register, which the specification's group 9 table lacked until it was added there |
| `tb_soak_2753` | soak seed 2753 kept as a directed case (generated by `tools/soak.py generate --seed 2753`): the wait for a field start before the core reset runs out during the progressive raster, the reset then spans an F edge, and that field was sized from the 1080i reset values with GEN 1 from before the reset until the core dropped such starts, as `tb_reset_core_field_start` checks |
| `tb_soak_11150` | soak seed 11150 kept as a directed case (generated by `tools/soak.py generate --seed 11150 --watchdog`): a vector packet starts just before the SDRAM soft reset and holds its answer until the reset is over, so the burst behind it misses the reset, which `may_miss` notes |
| `tb_soak_25340` | soak seed 25340 kept as a directed case (generated by `tools/soak.py generate --seed 25340 --watchdog`): the video clock stops six samples after an F edge, one clk_video cycle after capture wrote the field end word, so the field start word never leaves capture, the field before ends valid and the new field gives no packets, which the checker accepts for a video clock stop within 1 us of the F edge |
| `tb_soak_26468` | soak seed 26468 kept as a directed case (generated by `tools/soak.py generate --seed 26468 --watchdog`): a STREAM_STATUS read is taken at the end of a host pause while a vector packet is being sent. That packet reaches the host ahead of the answer and is counted by the final read, which then gives 80 packets where the host received 79 after the first answer |
| `tb_soak_51427` | soak seed 51427 kept as a directed case (generated by `tools/soak.py generate --seed 51427 --watchdog`): the video clock stops at active line 16 of a field and an SDRAM soft reset begins 1.4 us later, before the clock monitor declares the loss. The reset takes the field from the field writer, so the core must set BROKEN in that field's verdict when the loss arrives (the variant ME_KNOB_NO_ORPHAN_BREAK sends it with VALID and BROKEN clear) |
| `tb_soak_54814` | soak seed 54814 kept as a directed case (generated by `tools/soak.py generate --seed 54814 --watchdog`): as tb_soak_51427, with the SDRAM reset 1.5 us after a video clock stop |
| `tb_soak_55802` | soak seed 55802 kept as a directed case (generated by `tools/soak.py generate --seed 55802 --watchdog`): as tb_soak_51427, with the SDRAM reset 0.7 us after a video clock stop |
| `tb_soak_55243` | soak seed 55243 kept as a directed case (generated by `tools/soak.py generate --seed 55243 --watchdog`): an SDRAM reset 18.8 us after the F edge of source field 9 takes that field from the field writer, so no field end or field broken event comes for it, and the video clock stops 84 us later. The core reset at 2,576 us comes before any later field start, and the verdict, which waited in S_VERDICT for that start, was lost until the core ended such a field at the video loss (b71dec9). The verdict now leaves at the loss with BROKEN clear, which the checker's SDRAM reset rule leaves open |
| `tb_soak_56561` | soak seed 56561 kept as a directed case (generated by `tools/soak.py generate --seed 56561 --watchdog`): the cause of tb_soak_55243, with the SDRAM reset 2.6 us after the F edge of source field 3, the video clock stop 60 us after the reset and the core reset at 1,246 us |
| `tb_soak_57410` | soak seed 57410 kept as a directed case (generated by `tools/soak.py generate --seed 57410 --watchdog`): the cause of tb_soak_55243, with the SDRAM reset 4.3 us after the F edge of source field 10, a video clock stop of 391 us from 133 us after the reset and the core reset at 2,812 us |
| `tb_soak_237` | soak seed 237 kept as a directed case (generated by `tools/soak.py generate --seed 237 --watchdog`): an SDRAM reset cuts the verdict of source field 11 after its base word, and the host bridge completes it with a zero settings word, which the cut checks took for a decision until they left out packets that the checker accepts as cut |
| `tb_soak_91352` | soak seed 91352 kept as a directed case (generated by `tools/soak.py generate --seed 91352 --watchdog`): the F edge of source field 11 comes 0.3 us after an SDRAM reset takes source field 10 from the field writer, and capture holds its start word until the release. A video reset 1.3 us after the F edge reaches the core 60 ns before that start, so the verdict of field 10 carries BROKEN, which the checker allows for a loss behind a held start |
| `tb_soak_91693` | soak seed 91693 kept as a directed case (generated by `tools/soak.py generate --seed 91693 --watchdog`): as tb_soak_91352 for source fields 15 and 16, with the video reset emptying the held start word, so field 16 gives no packets and the verdict of field 15 carries BROKEN |
| `tb_soak_55362` | soak seed 55362 kept as a directed case (generated by `tools/soak.py generate --seed 55362 --watchdog`): the core reset came 3.1 us before an F edge, and capture started that field on the 1080i reset values 0.4 us before the host's SETTINGS_APPLY reached it. The core estimates it as 1,920 x 540, broken at line 0, with 241-word rows every 173 us, and is held for 11.8 ms. After it the watchdog gives the older start kept up, and the newest is estimated with NOREF. With the old queue rule (the variant ME_KNOB_KEEP_OLDEST_START) the start kept was 70 fields old, its ring slot held the newest field, and the watchdog marked that field broken |
| `tb_soak_56470` | soak seed 56470 kept as a directed case (generated by `tools/soak.py generate --seed 56470 --watchdog`): as tb_soak_55362, with the F edge one clk_video cycle before the host's SETTINGS_APPLY reached capture, and a second core reset 0.4 us after the core had written the last word of the field's first row, so the ring writer discards that row, the field gives no packets and the next packet carries LOST 1 |
| `tb_soak_80151` | soak seed 80151 kept as a directed case (generated by `tools/soak.py generate --seed 80151 --watchdog`): an SDRAM reset meets field 15, broken at line 0, while the core waits for its verdict, and the first field start after it takes the same ring slot because the field writer restarts at slot 0. The verdict went out without BROKEN until the core kept the field's flags from the reset (the variant ME_KNOB_NO_KEPT_FLAGS) |
| `tb_soak_80236` | soak seed 80236 kept as a directed case (generated by `tools/soak.py generate --seed 80236 --watchdog`): a field on the 1080i reset values holds the estimator for 11.8 ms, an SDRAM reset comes during it, and its later rows lost BROKEN to the slot entry of a new field in the same way. Timed from the field change, the hold also checks the watchdog bound behind it: the older start kept is 8,497 clk_core cycles old at its field change, below its bound, and is not given up. The held field issues every block, so it leaves no work in the bound of the next field, and ME_KNOB_STALE_BOUND passes this case (`watchdog_stale_bound` catches it) |
| `tb_soak_80241` | soak seed 80241 kept as a directed case (generated by `tools/soak.py generate --seed 80241 --watchdog`): an engine trace armed after a core reset and its COEF_COMMIT but before the next field change shows no table committed, which is right, and the trace check now needs the table only after that change |
| `tb_soak_80344` | soak seed 80344 kept as a directed case (generated by `tools/soak.py generate --seed 80344 --watchdog`): a video soft reset at line 1 of field 11 has its rows sent at once, and a core reset 117 us later in the same source field found row 2 already out, which the checker had required to be missing |
| `tb_soak_90258` | soak seed 90258 kept as a directed case (generated by `tools/soak.py generate --seed 90258 --watchdog`): a core soft reset began 3.72 us before the F edge of source field 9, which came 0.40 us before the end of the testbench's window for the reset, so the field was taken as absent although capture started it on the 1080i reset values. The testbench now takes a start after the reset's 64 cycles and before the window's end either way, as it does for tb_soak_55362 and tb_trace_dump_resets |
| `tb_soak_90374` | soak seed 90374 kept as a directed case (generated by `tools/soak.py generate --seed 90374 --watchdog`): as tb_soak_90258, the F edge of source field 11 3.55 us after the core reset began and 0.53 us before the window's end |
| `tb_soak_90534` | soak seed 90534 kept as a directed case (generated by `tools/soak.py generate --seed 90534 --watchdog`): as tb_soak_90258, source field 5, 2.99 us after the reset began and 1.09 us before the window's end |
| `tb_soak_90711` | soak seed 90711 kept as a directed case (generated by `tools/soak.py generate --seed 90711 --watchdog`): as tb_soak_90258, source field 13, 2.98 us and 1.10 us |
| `tb_soak_90780` | soak seed 90780 kept as a directed case (generated by `tools/soak.py generate --seed 90780 --watchdog`): as tb_soak_90258, source field 15, 3.81 us and 0.27 us |
| `tb_soak_90989` | soak seed 90989 kept as a directed case (generated by `tools/soak.py generate --seed 90989 --watchdog`): as tb_soak_90258, source field 14, 3.60 us and 0.58 us |
| `tb_soak_91052` | soak seed 91052 kept as a directed case (generated by `tools/soak.py generate --seed 91052 --watchdog`): as tb_soak_90258, source field 9, 2.98 us and 1.10 us |
| `tb_soak_91628` | soak seed 91628 kept as a directed case (generated by `tools/soak.py generate --seed 91628 --watchdog`): as tb_soak_90258, source field 19, 3.10 us and 0.98 us |
| `tb_soak_91973` | soak seed 91973 kept as a directed case (generated by `tools/soak.py generate --seed 91973 --watchdog`): as tb_soak_90258, source field 4, 3.26 us and 0.89 us, and a second core reset 682 us after that F edge ends the hold after three rows |
| `tb_soak_90339` | soak seed 90339 kept as a directed case (generated by `tools/soak.py generate --seed 90339 --watchdog`): a field on the 1080i reset values holds the estimator from 1,602 us. The core changed field at 13,358.83 us with the starts of source fields 74 and 75 queued, gave 74 up and sent 75 with NOREF. The start of source field 76 reached it at 13,403.63 us, before the verdict reached the host at 13,419.08 us, so the testbench had counted 76 as queued while it ended the hold at the verdict |
| `tb_soak_91020` | soak seed 91020 kept as a directed case (generated by `tools/soak.py generate --seed 91020 --watchdog`): as tb_soak_90339: the start of source field 80 came after the first byte of the hold's last row (13,694.84 us) and before its verdict (13,743.24 us), so the core kept 78 and 79, not 79 and 80 |
| `tb_soak_90422` | soak seed 90422 kept as a directed case (generated by `tools/soak.py generate --seed 90422 --watchdog`): a group 9 dump at 2,573 us, during the hold of a field on the 1080i reset values, showed 241 words in the ring writer's buffer, which the trace check bounded by the 9 words of an r64 packet; the line window and ring writer limits now follow the held field |
| `tb_soak_90633` | soak seed 90633 kept as a directed case (generated by `tools/soak.py generate --seed 90633 --watchdog`): as tb_soak_90422 with a group 6 dump, whose lowest needed line and next issue (block row 6, column 88) lie beyond the r64 raster |
| `tb_soak_90675` | soak seed 90675 kept as a directed case (generated by `tools/soak.py generate --seed 90675 --watchdog`): as tb_soak_90422, a group 9 dump with 162 words, in a hold that a second core reset ends 55 us later |
| `tb_soak_91590` | soak seed 91590 kept as a directed case (generated by `tools/soak.py generate --seed 91590 --watchdog`): as tb_soak_90422, a group 9 dump with 161 and 162 words |
| `tb_soak_94716` | soak seed 94716 kept as a directed case (generated by `tools/soak.py generate --seed 94716 --watchdog`): the source changes to 480-sample lines at the F edge of source field 13, and an SDRAM reset begins 6.0 us after that edge. Capture finds the long line at the EAV that ends it, 6.46 us after the edge, so the reset meets the field before the fault is reported, and the rows written invalid carry neither BROKEN nor NOREF. The checker took the fault at the line's start and required BROKEN |
| `tb_soak_95349` | soak seed 95349 kept as a directed case (generated by `tools/soak.py generate --seed 95349 --watchdog`): as tb_soak_94716 for source field 9, with the reset 0.17 us after the EAV that ends the long line, so BROKEN is open and the rows came without it |
| `tb_soak_95126` | soak seed 95126 kept as a directed case (generated by `tools/soak.py generate --seed 95126 --watchdog`): a second core reset ends the hold on a field captured on the 1080i reset values while row 4 is in the ring writer. A group 9 dump taken after the hold, before any field has started, reads the 114 words of that cut row, which stay until the next header |
| `tb_soak_94105` | soak seed 94105 kept as a directed case (generated by `tools/soak.py generate --seed 94105 --watchdog`): four SDRAM resets and a taller raster on ten fields leave more than 4,096 combinations of open outcomes, which the checker searches by runs of neighbouring fields |

The testbench adds 3 ns between the device's USB output registers and the
bridge model (usb_d as the bridge sees it is `usb_d_seen`), within the 2.1
to 4.4 ns of the USB budget, because clk_usb leads usb_clk by 0.35 ns in
simulation and an output launched just ahead of a usb_clk edge must still
be taken on the next one. The models have no pin delays, so the two USB
input delay cases show that the design takes the intended edge at the
ends of the delay spread, not the margins of the budget.

Every run reads WATCHDOG_COUNT at `finish`, and before each core reset
unless a trace dump is open then, and fails unless the firings add up to
the scenario's `watchdog_expected` and those that holds of fields on the
reset values give (above). Every CI scenario expects none.
`tb_raster_progressive` and `tb_progressive_midfield` name it, because
their broken field's verdict waits for a field end that the progressive
raster never brings, and the watchdog stays silent over that wait. A source field named in `watchdog_expected` may be estimated as
given up at any block row (the model's `abandoned_row`), and the checker
picks the row. Group 0 of a trace may skip the rest of a field after
event 11.

`make watchdog` builds the two stall knobs and runs the reduced-raster
scenarios `watchdog_withhold_commit` (ME_KNOB_WITHHOLD_COMMIT, the refill
never sees one line of source field 6 committed) and `watchdog_drop_done`
(ME_KNOB_DROP_DONE, the done report of that field's window command is
never sent). Each expects one firing on field 6, full vectors again on
field 9, every verdict out before field n+2 starts and a trace trigger on
event 11. The first scenario must also fail on a build with
ME_KNOB_NO_WATCHDOG, whose watchdog never fires. `watchdog_full1080i` is
the same stall on a 1080i field, run outside CI. `watchdog_cut` runs on the
ME_KNOB_WITHHOLD_COMMIT build with a cut into the field given up, which
must not be decided, and a second cut three fields later that must be.

Two more scenarios run on the ME_KNOB_DROP_DONE build. In
`watchdog_drop_done_short_field` the dropped report stalls source field 6
on the raster of `tb_watchdog_short_field`, and the field given up must
still leave before field 8 starts. `watchdog_stale_bound` has three block
rows of 960 samples in fields of 26 and 50 lines, with the rows of the long
field in its last 25 lines, so a long field ends about 11,400 cycles before
its bound. Source field 5 is given up before row 0 with 12,960 cycles of
work not issued. The variant ME_KNOB_STALE_BOUND keeps that work in the
bound of every later field, and `make knobs` builds it together with
ME_KNOB_DROP_DONE and expects the scenario to fail (seven firings where one
is expected). A knob entry `A+B` builds both defines in one variant.

`tb_sdram_phase_step` steps clk_sdram_out by 20 x 0.156 ns (one eighth of
the 1.25 ns VCO period) later. That moves the read window of 2.6 ns before to
2.0 ns after the capture edge past the edge, while commands keep 1.4 ns of
hold at the SDRAM.

Two full 1080i cases run outside CI. `tb_full1080i` is the pan of 3
pixels and 1 frame line a field over six fields. `tb_full1080i_edges` runs
the edge sequence that the model's sequence generator writes from
`tests/cases/seq_edge.txt` into the build folder. Its left half moves down
and its right half up by 8 frame lines a field, and the case needs
vy = +32 and -32 on rows 0 and 67 in both parities. The file holds 8 fields
and wraps after them, so the run stops early in field 7. Both read
BLOCK_CYCLES and FIELD_MARGIN. With `check_latency` they also time the last
byte of every field's verdict at the port (a rising usb_clk edge with
usb_wr_n and usb_txe_n low) against the F edge that starts field n+2, and
fail if it is late. The host takes a byte on every edge, 60 MB/s, with no
stalls. The records are `runs/tb-full1080i.md` (release 1.0, V = 7) and
`runs/tb-full1080i-v8.md`.

`make full-cut` runs `tb_full1080i_cut`, the same pan with a new texture
from source field 3 (parity 1) and another from field 6 (parity 0). Both
cuts must be flagged, each following field matched with SINGLE against the
flagged field alone and the next with both references, every packet equal
to the model, CUT_COUNT 2 and two event 12 entries in the trace. It reads
BLOCK_CYCLES and FIELD_MARGIN and times every verdict against field n+2 as
the full runs do. The record of the first runs is `runs/tb-scene-cut.md`.

## Host sessions

A scenario that ends with `host_session` hands the link to a host program
that runs in the same process, such as `mectl-cosim` or the co-simulation
self-test. The scenario's own commands set up the run as usual (power-up,
configuration, video), and the session begins at the first item boundary
of the device stream after every request of the testbench is answered.
From then on the design runs only while the host program waits for bytes
or runs a control, so simulated time is the host's clock.

`CosimTransport` (`cosim_transport.h`) implements the host library's
transport on top of the testbench:

| Call | Action |
|---|---|
| `write` | queues the bytes behind any not yet read by the device |
| `read(capacity, timeout)` | runs until a device byte is available, then until the device has been quiet for 100 ns or `capacity` bytes wait; returns 0 if no byte came within `timeout` simulated seconds |
| `now` | simulated seconds |
| `control(command)` | runs a scenario command at the current time, advancing time while it waits (`wait_us 50`, `wait_field 9`), and returns its result |
| destructor, `finish` | waits up to 2 ms for responses still owed, then runs every end check once |

The scenario's `timeout` still ends the run, so a host scenario sets it for
the whole session. After a time-out or another stop every `read` returns 0
without advancing `now`, and the verdict fails. The host library turns
three such reads in a row into a link error that names what it waited for.

At `finish` the run goes on alone for five more source fields and half a
field period, so that the fields of the session and the recovery fields of
a disturbance late in the session are complete when the checks run. A
vector stream that the host program leaves off to the end of the run is no
disturbance with a recovery of its own, but it outlasts every earlier one.

The bytes handed up are exactly the device's, in order, with any item cut
by a USB clock stop left as it is. The host program parses them itself. A
`mectl-cosim` run fails (exit 1) when the testbench's checks fail, even if
every command passed.

Controls that send requests on the link (`read`, `write`, `poll`, `sync`,
`burst`, `configure`, `soft_reset`, `stats`, `finish`, `trace_arm` and the
like) are refused in a session, because their responses would reach the
host program with tags it never sent. `raster` and `reference` are refused
too, since the checker models one raster for the whole run. A control
whose wait fails returns false with the error, and the error stays in the
run's verdict. The controls `sdram_window` (below) and `sdram_errors` (the SDRAM
model's error count and the pin timing errors waived so far) are queries.

### Requests of the host program

The testbench parses the host program's bytes into 8-byte requests as they
are queued and enters each one in its own request table. The response
checks then apply to them as to the testbench's requests: responses in
request order with the host's tag, exactly one each, status 0 (2 for an
unmapped address, 1 or 3 near a reset of the register's domain) and zero
data with any other status. A request with an unknown opcode expects no
response. The testbench does not check the data of host reads.

Host writes that change what the checker models are followed, starting
from the configuration that the scenario's own commands loaded (without
that start, one host write of PENALTY_LO put a table of zeros in force and
failed 31 vector words):

| Register | Effect in the testbench |
|---|---|
| SOFT_RESET | a reset window per domain bit, as `soft_reset` opens |
| RASTER_*, SETTINGS_APPLY | the settings generation steps on each answered apply, and an apply of a raster other than the scenario's `reference` is an error |
| PENALTY_LO, PENALTY_HI, CORE_CTRL bit 1 | a new configuration from the answer on |
| CORE_CTRL bit 2 | a ring freeze from the request to the answer of the write that sets it, until the answer of the write that clears it |
| COEF_ADDR, COEF_DATA, COEF_COMMIT | the table written, in force from the commit's answer |
| STREAM_CTRL | rows of a time with the stream off get the freedom of a host pause, because the vector ring can fill |
| TRACE_* and the TRACE_CTRL arm | the arm that the trace checks compare each dump with |

The ring freeze follows the specification's validity rules. Capture takes
no field start while frozen, and the field writer drops a start word that
reaches it frozen, so a source field that starts while the ring is frozen
is never written, estimated or counted in SEQ. A field whose start came
before the freeze is captured, written and estimated as usual. A field
start within 5 us of either write's request and answer may go either way.
The first field written after a freeze skips the parity test (its
predecessor may have the same parity) and is matched with NOREF, because
every field stored before the freeze loses its reference status, as the
model's `after_freeze` gives. A field kept at the freeze's own edge is not
marked, since its start was taken before the field writer saw the freeze.
tb_freeze_resume holds the ring for three fields and checks that the field
after the release is not decided, the next only seeds the figure and no
field is flagged; it fails on the ME_KNOB_FREEZE_KEEPS_REFERENCES build.

A USB clock restart clears STREAM_CTRL, so the stream counts as off from
then until the host enables it again. The reset button leaves the USB
domain and STREAM_CTRL alone and resets the core registers, so the
testbench's view of them returns to the reset values. Clearing CORE_CTRL
bit 0 is only noted, and the checker still expects every field. A session
must see vector packets, as any other run must, so a host scenario either
leaves the stream on from `configure` or has its program enable it.

### SDRAM phase window

The control `sdram_window` answers, for example,
`SDRAM_PHASE -9..+16 at board delay 4.000 ns (read data -12..+16, commands
-9..+23; sdram_clk now 2.969 ns after the command pins)`. It gives the
SDRAM_PHASE offsets k from -24 to +23 at which the SDRAM model accepts the
pins and returns good data at the current `sdram_board_delay`. The I/O
cells have no delay in simulation, so sdram_clk lags the command pins by
D = (19 + k) x 156.25 ps. With T = 7.5 ns and the board delay B:

- read data: D + 2T + tAC + B <= 4T and D + 3T + tOH + B > 4T, with the capture edge 4T after the edge that launches READ,
- commands and write data: D >= tIS and T - D >= tIH.

The last figure is the lag measured at the last command pin change, so a
test can also see the applied phase. The model's tIS of 1.5 ns sets the
low end at 4 ns, which is why the window is narrower than the read window
alone. A sweep in simulation therefore finds the read data window, not the
joint one. The phase cases require exactly that window and its middle, and
the chosen offset inside the joint window. A host phase sweep takes commands outside that range on purpose,
and the SDRAM model reports each as a setup error. `sdram_sweep on` before
the sweep and `sdram_sweep off` after it count those errors (setup, hold
and DQ contention only) apart, and the log gives their number. A sweep
with video running also reads wrong reference lines at bad phases, so a
host scenario sweeps before it starts the video.

### Host output delay

`usb_output_delay NS` moves the host's outputs (usb_rxf_n, usb_txe_n and
usb_d) to NS after the rising edge of usb_clk, as the bridge's data sheet
gives them, instead of the falling edge. The default is unchanged. The
design of release 1.1 takes its USB inputs on the falling edge, so
`tb_basic_power_up` passes with 1.0 and 7.15 ns and fails from 8.4 ns on,
where the inputs change after that edge. The testbench has no setup or
hold check on the device's input registers, so the command shows which
edge takes a byte, not the margin.

## Soak

`tools/soak.py` draws constrained-random scenarios on the r64 raster. After
the normal bring-up each seed has two to six disturbances at random times
within 1.5 fields each, overlapping where they fall: a video clock loss of
10 to 600 us with a resume in place or at another position, a change to
another raster (480 samples a line, 34 and 35 lines a field, or progressive)
and back, a core, SDRAM or video soft reset, a USB clock stop of 3 to 150 us
and a host pause of 20 to 800 us. Bursts across resets, one to four groups
of register traffic (status reads, MEM_ADDR and MEM_DATA writes read back),
trace captures of groups 2, 6 and 9 with their dumps, random host stalls and
clock drift are drawn as well. The recovery check above runs on every seed,
and the run ends 7 fields after the last disturbance. A generator of its
own, so that a seed's disturbances stay as drawn, adds scene changes and
luma effects to the pattern: a cut in or after the field of each
disturbance with a chance of one half, up to two cuts anywhere, a flash
of 20 or 40 codes, an additive fade of plus or minus 4 codes per field and a
fade to black. Every seed runs with `check_cuts`. A second kind of SDRAM
reset (`sdram_reset_verdict`) waits for the last line of the next field and
then 1 to 5 us, so that it reaches the core in the last 5 us before the F
edge, after the last block row and before the field end. In 20 of 23 draws
probed on the waveform build the core was waiting for the verdict (S_VERDICT)
when the reset came; the others met the last row, its drain or the next field
start. The generator keeps
the scenarios within what the testbench models:

- an SDRAM reset with a burst comes at line 8 of a field, clear of row packets
  and verdicts, and has no burst around a raster change or video loss,
  because the SOFT_RESET answer waits for the vector packet in progress
  (about 2 us at 20 MB/s) and the burst behind it would miss the reset,
- a core reset comes with every answer out, at any line, and the host
  reconfigures at once, so only an F edge within about 4 us of the reset
  starts a field on the reset values,
- no soft reset is queued while a host pause or a USB bridge reset holds the
  answers,
- MEM_DATA traffic stays 400 us clear of core and SDRAM resets,
- engine trace groups are not armed while the video is away, because the
  blocking capture would hold back the command that brings it back,
- after a USB clock stop the host enables the stream again (STREAM_CTRL is
  in the USB domain),
- a burst across a core or SDRAM reset carries `may_miss`, because a vector
  or trace packet that is being sent when the bridge takes the SOFT_RESET
  write holds its answer, and the bridge takes the burst only after that
  answer, which can be after the 64-cycle reset has ended.

```
tools/soak.py generate --seed N [--out FILE] [--watchdog]
tools/soak.py run --seeds A-B[,C] --jobs J [--tb PATH] [--out DIR] [--timeout S] [--watchdog]
tools/soak.py summarize --out DIR
```

`run` uses the testbench that `make tb` built (`build/tb/obj/tb`), gives
each seed a wall time-out (300 s), and ends with the failing seeds, their
scenario files and the line "N passed, M failed". `DIR/summary.md` holds the
counts and shares per disturbance kind, the seeds with a field that may be
captured on the 1080i reset values, the overlapping pairs of nominal windows, the
bursts drawn across core and SDRAM resets with those that missed their reset,
the scene effects drawn with the seeds that have each, the cuts drawn at each
kind of disturbance, the verdicts checked, decided and flagged over all
seeds, and one line per seed. `--watchdog` adds `watchdog_quiet`, which needs
WATCHDOG_COUNT in the RTL; without it every summary says that the watchdog
was not checked. CI runs seeds 1 to 48 on 4 jobs through
`tools/expect_misses.sh`. A failing seed is kept as
`tests/cases/tb_soak_<seed>.txt`, which holds the scenario as the generator
wrote it then, so later changes to the generator leave the kept case as it
is.

## Running

```
make -C sim/tb test       # CI scenarios, ends with "N passed, N failed"
make -C sim/tb selftest   # every check fails on a bad input, then a corrupted expected word and a wrong trigger entry at top level
make -C sim/tb v7         # seven scenarios at V = 7 and M = 32, and the reach check failing there
make -C sim/tb full       # full-size 1080i runs, FULL_CASES=NAME for one of them
make -C sim/tb full-cut   # the 1080i scene-cut run, outside CI
make -C sim/tb cut-selftest # each scene-cut check on a corrupted verdict word or a wrong expectation (part of selftest)
make -C sim/tb knobs      # broken RTL variants, each against its scenario (outside CI)
make -C sim/tb cosim-test # the co-simulation transport against cosim_selftest, then five bad inputs
make -C sim/tb cosim      # build/tb/mectl-cosim, the command code of mectl on the co-simulation transport
```

`cosim-selftest` and `mectl-cosim` link the testbench objects and the
Verilated model of the `tb` build, so the RTL is compiled once. `cosim`
stops with a message while `sw/mectl/mectl.cpp` does not exist. The self-test
reads ID, writes and reads TRACE_MASK0, enables the stream and takes twelve
vector packets, stops and restarts the video clock and the USB clock,
reads ID again after the USB restart, and checks `sdram_window` at 4.0 and
5.5 ns. Its bad inputs are a flipped bit of the ID response
(`--corrupt-byte 4`), a wrong expected ID, a corrupted expected vector word,
a host request that the testbench records with the wrong tag and a raster
that the host applies against the scenario's. Each must fail the run.

With `--phase-edges` on `cosim_phase.txt` the self-test steps SDRAM_PHASE
to both ends of the `sdram_window` range and one step past each, resets the
SDRAM domain and runs a 16-word memory test at every offset, with
`sdram_sweep on`. At -9 and +16 every word reads back without a pin timing
error, at -10 the model reports setup errors (238 in the run) and at +17
the words read back wrong, as the window predicts. The measured sdram_clk
lag equals (19 + k) x 156.25 ps at each offset. The same test on a window
moved one step later must fail. The test writes SDRAM_PHASE in the
relative form of release 1.1 (bits 4:0 steps, bit 8 later).

`--speed US` reads the stream for US simulated microseconds as a capturing
host does and prints the rate. On r64 with video and the stream on, a
session ran 5,004 us in 7.26 s of wall time (689 us per second), and the
testbench alone ran the same raster to 5,781 us in 8.05 s including
power-up and configuration, so the transport costs a few percent.

The Makefile reads V and M from the parameter defaults of `me_top`
(V = 8 and M = 34) and passes them to the harness, and the build stops if
it cannot find them. The reference model takes V from the build through
the harness output `search_lines`, and every log names it (`note: model
search range V = 8 from the RTL build`). The checks that depend on the
range follow V. An engine candidate in the trace must lie within 4V
quarter frame lines. The refill writes lines -V-1 to 8R+V of every slot and
the window counters hold a line as L + 16, so lines written and lowest
needed in group 6 stay at or below 8R + V + 17. VY is eight bits wide at
the port, so +32 and -32 need no change there.

`V7=1` builds the release 1.0 range (`-GV=7 -GM=32`) in `build/tb/obj_v7`.
`make v7` runs seven scenarios on it (power-up, the reduced full-line
raster, the zoom toward every edge, the pan at vy = 28, a clock loss in
vertical blanking and the core and SDRAM domain resets in mid-traffic),
with logs in `build/tb/runs-v7`. It then runs `tb_edge_rows_down` on the
same build, where the vectors stop at vy = 28, and passes only if that run
fails with exactly its four `expect_vy` errors and no vector error. This is
the self-test of the reach check. The main self-test runs `wide_pan` with
`model_search_lines 7` on the default build and expects the vector check to
fail, which guards against a model narrower than the RTL. It also queues
the burst of `tb_reset_sdram_midtraffic` 20 us after its reset with
`may_miss` and expects the burst check to fail, so the option excuses only
a burst held behind the reset's answer. The release 1.0
runs of the wider window are in `runs/tb-wide.md` and those of the V = 7
subset in `runs/tb-v7.md`.

`DEFINES=NAME` builds the testbench with `+define+NAME` in its own object
folder. The self-test builds the ME_KNOB_RESET_FIELD_INVALID variant and
expects `tb_clock_loss_vblank` to fail on it. `make knobs` does the same
for every knob and its scenario and ends with the counts caught, known
findings and missed. A knob listed as a finding passes its scenario, and
the reasons are under Known weaknesses.

Each scenario writes its log to `build/tb/runs/NAME.log`. The testbench itself
is `build/tb/obj/tb SCENARIO [--coef FILE]`, `--corrupt-trace WORD BIT` flips
one bit of the middle entry of every dump before the trace checks, and `--dump PREFIX` writes the
received packets and those of the chosen model outcome as packet files
(`PREFIX.received`, `PREFIX.expected`) for a diff. `make TRACE=1 tb` builds a
copy that writes FST waveforms with `--trace FILE FROM_US TO_US`. The model library
comes from `make -C model`. The testbench builds with Verilator `--timing`
because the PLL model uses delays.

### Trace dumps

The host groups the trace packets (`D3`) into dumps as they arrive between
responses and vector packets. Every packet holds 10 words or 1. The entries
of a dump must come in index order from 0 with one entry count, bit 31 on
the last, bit 30 only on a one-word closing packet with bit 31, and an empty
dump is one word with bit 31 and zero entries. A USB reset abandons the dump
in progress. Every dump is then checked against the arm that preceded it:

- every entry carries the armed group, zero in word 1 bits 31:22 and events bits 15:11, and increasing time stamps,
- an event-only entry has zero data, and groups 7 and 11 to 15 give no other entries,
- there is at most one trigger entry, and it meets the armed match or event condition,
- with changes only, an entry stored without a masked event differs from the entry before it,
- data bits above a group's layout read zero (groups 0, 1, 8 and 10),
- group 0 gives one entry for every block in raster order, and each is equal to the model's record of the field with that sequence number: vector word as sent, matched flag and update counter, and for matched blocks the eight costs, winning slot and single flag,
- group 1 entries are equal to the model's update counter and reference flags, and for matched blocks to its eight clamped candidates,
- group 8 entries keep the line counter within the longest field, the active line within the active lines while capturing, and the samples since EAV within two lines (an EAV with bad protection bits is not taken), V and the capturing flag where the configured raster puts them (away from the line ends), the settings generation the host applied, and a violation count that never falls and rises across a violation trigger,
- engine entries (groups 2 to 5) hold a candidate within the search range, the penalty the host loaded for the candidate's slot, and bit 109 clear once a table is committed,
- group 6 keeps lines written and lowest needed lines at or below 8R + V + 17, and the next issue within the block raster,
- group 9 grants at most one client, keeps the controller, field writer and ring states within their codes, and the line, word and packet counters within the field,
- group 10 counters lie between the host's own request and response counts at the ends of the entry's time window (the arm write's last byte to its response, plus the time stamp at 50 MHz, plus 1 us either side and 2 us more for responses), and the last address and opcode are those of the request that the counter names.

Host-bridge reads during a dump are checked with `within 3.434`, the bound
of the specification's host link section for the reduced raster. The bridge
writes one byte every three usb_clk cycles, and a lone answer's last byte
leaves 5 + 3B cycles after the request's last byte, where B counts the
device bytes up to it. B is at most the 15 bytes queued in the bridge, one
44-byte trace packet and the answer's own 8 bytes, so 67 bytes and 206
cycles (3,433 ns). Core registers get 10 us for their round trip. Every
answer checked this way is noted in the log with its time and B. A request
sent before the one ahead of it is answered adds its own read burst to that
wait, which the bound does not cover.

The last entry before a closing packet may be a packet cut by a core reset
and completed with zeros, so it is excluded from the content checks.

### Recovery

Every run also checks the recovery rule of the specification. Each
disturbance has an end, and the third field that starts at or after that
end must come back in full: every block row and the verdict received and
equal to the model, VALID set and SINGLE, BROKEN and NOREF clear in every
header (SINGLE set under `force_single` and after a field whose verdict has
CUT), and every block word valid.

| Disturbance | End |
|---|---|
| video clock start or restart | the late end of the capture restart window |
| video soft reset | its window plus 20 us |
| core soft reset | the answer to the next COEF_COMMIT, because the host must load the reduced raster again |
| SDRAM soft reset | the controller's next mode register load, plus 2 us |
| USB clock stop | its window |
| host pause | its end |
| a source field off the configured raster | that field's end |

A disturbance is checked through a later one when that one begins before
the recovery field's vectors are due (the start of the field two later)
and ends after it. A disturbance that never ends, or a run that stops
before the recovery field is complete, fails the check unless the scenario
gives `recovery_unchecked` with its reason. The log ends its notes with
the counts, for example `recovery: 2 disturbances, 1 recovery fields
checked, 0 not full, 1 outlasted by a later disturbance, 0 not checkable`.
`--corrupt-recovery` clears VALID in the first header of the first
recovered field checked, and the self-test expects
`tb_reset_core_midtraffic` to fail on it.

On the reduced raster the capture restart window opens 1.3 fields after
the video clock returns, so measured from the clock's return a clock loss
recovers in about three fields there. On 1080i the window is 0.013 field.

### Scene cuts

Every verdict of five words (header, cut, previous, base and settings words)
is checked against the Scene cut section and the interface note, whatever
the scenario, and a scenario with any cut key fails on a verdict of another
length:

- bit 28 of the first three cut words, bit 31 of the previous word and bits 31 and 30 of the base word are zero,
- FIGURE is set exactly when the header has VALID and not NOREF, and the figure is zero without it, and the same holds for the carried figure and base,
- DECIDED is set exactly when FIGURE, the carried FIGURE and the enable of the settings word are set, and CUT only with DECIDED,
- a decided field is flagged exactly when 16 S exceeds RATIO x P and S exceeds FLOOR x B, with B = (W/8) R, and after a flagged field when 16 S exceeds FALLBACK x P, RATIO x Q and FLOOR x B, with Q the base,
- the settings word is CUT_CTRL as the testbench last wrote it before the field's F edge,
- when two verdicts have consecutive SEQ and no core reset lies between them, the previous word is the cut word of the field before with bit 31 clear, and the base word is the base word of the field before if that field was flagged, else its cut word with bits 31 and 30 clear,
- the previous and base words are zero in the first field after a core reset,
- every block row with VALID that follows a flagged field has SINGLE.

A packet that a reset cut short and the host bridge completed with zeros is
left out of these checks.

The scenario's keys add their own checks. `expect_cut FIELD` needs DECIDED and
CUT in that field, every block row of the next field with VALID and SINGLE
alone and a previous word with CUT and FIGURE, and every row of the field
after that with VALID alone (with SINGLE under `force_single`, and not
checked when the next field is a second cut). A second argument of 1 or 0
checks fewer of the following fields, for scenarios whose events change
them. `expect_no_cut` needs CUT clear in every verdict of its range and at
least one verdict there. `expect_decided` checks DECIDED. Any cut key also
reads CUT_COUNT, CUT_FIGURE, CUT_PREVIOUS and CUT_BASE at `finish`. CUT_COUNT must lie
between the flagged verdicts received before its answer and those received
by the end, plus the verdicts missing since the last core reset, and must
equal `expect_cut_count` where given. Each register must equal its word of
one of the last three verdicts that arrived within a field period of its
answer (CUT_BASE against the base word), and the run goes on for two field periods
after the answers, so that a verdict written before the read and sent
after its answer has arrived. `check_cuts` turns on the length and
register checks without expectations.

CUT_CTRL is taken at the field change into a field, which follows its F edge
by up to a block row period. The testbench passes the value in force at the
F edge to the model, and it notes a write answered within that period,
after which the settings word may hold either value. Scenarios write
CUT_CTRL in mid-field.

`at_decision` finds the decision by forking the run at the first line of
the last block row of the field, and every copy exits without a report.
The first copy reads CUT_FIGURE back to back until the value changes. The
bridge alternates between request bytes and vector bytes, so from then on
the host takes no device byte until 10 us after that change, and each
further copy holds one CUT_FIGURE read until a given count of usb_clk edges
from the fork. A bisection over that count leaves two reads 50 ns apart,
because the bridge takes a byte every third usb_clk cycle. The last copies
hold the early read to its edge and run usb_clk up to about 0.1% slower
from the fork on, which moves that edge later by a chosen fraction of the
50 ns, until the read that sees the verdict and the one that does not are
taken less than 0.2 ns apart. The run then sends its event the same way,
so it is taken at the edge of the probe on its side, and the run fails if
it is taken at another edge. The log gives both edges and the clock offset.
This places the event at the last or first usb_clk edge from which a
register access meets the verdict write on its side, and assumes that a
write reaches the core registers in the same clk_core cycle as a read
issued the same way is sampled. A video SOFT_RESET placed this way is placed
at the bridge, and the video domain's reset reaches the core later through
capture. `--corrupt-decision NS` presents the event later by NS rounded up
to a bridge byte, and the self-test expects the edge check to fail on it.

`make cut-selftest` (run by `selftest`) flips single bits of verdict words
with `--corrupt-verdict FIELD|register WORD BIT` (`register` for the verdict that CUT_FIGURE read) before the cut checks, or
edits one expectation of a cut scenario, and needs each of sixteen runs to
fail with the message of its check. The rows after a flagged field are
checked on the RTL knob ME_KNOB_NO_SCENE_MARK in `make knobs`.

## Interpretations

The specification leaves these points open. We chose as follows and the
checker depends on them.

- A field starts at the line where F changes. A progressive raster has no F
  edge, so the field in progress when it begins goes on until F changes again.
- The first bad active line of a field is the line whose timing differs from
  the configured raster. A violation before the first active line hits line 0,
  and one after the last active line hits none, so all rows stay valid and only
  the verdict is invalid.
- A clock loss or video reset cuts the field at the line in progress. A line
  ends at the next EAV, so a clock that stops within the first samples of a
  line may leave that EAV in the design's input pipeline.
- A reset that is still asserted when a field starts counts as a reset since
  that field's start, except for the SDRAM domain. There the field start may
  wait in capture until the capture FIFO accepts words again, the field can
  then be committed in full, and the checker accepts it as a reference or not
  when the reset came within 2 us of its F edge or was asserted across it.
  A field used as a reference must still give bit-exact vectors.
- Lines that the configured raster calls active carry the pattern line that
  the design files them under, also after a change of raster in mid-field.
- After a core reset the host loads the core registers again; the coefficient
  table takes effect from the first field that starts after COEF_COMMIT is
  answered.
- A trace capture stopped after POST entries holds PRE entries before the
  trigger entry, or 511 - POST when PRE + POST exceeds 511, so a dump then has
  min(PRE, 511 - POST) + 1 + POST entries whatever the trigger's index since
  the arm.
- The costs, winning slot and single flag of group 0, and the candidates of
  group 1, are compared for matched blocks only, because the specification
  does not give them for a block that is not matched.

## Known weaknesses

- In a host session the USB clock monitor holds rst_usb for 1,024 edges of
  usb_clk / 32 after the clock returns, 16,384 cycles or 273 us, and the
  first request after `usb_clock_start` is answered about 275 us later.
  The USB clock stop window of the checker still ends 2 us after the
  restart.
- A host program that queues part of a request just before a USB clock
  stop can leave the testbench's request parse out of step with the
  device, which drops the rest of the request it was reading.

- The FPGA input register has no setup or hold check in simulation, so the
  read data window is checked against the capture edge only.
- The row estimation window is a bound from the specification's latency
  argument, not a measured figure; the log prints the latency measured at the
  port for comparison.
- The 1 us after an F edge within which a video reset or clock stop may lose
  that field's start is our bound, not the specification's. In soak seed
  21909 the field end and field start words were on the read side of the
  capture FIFO 0.12 us after the first word of the EAV, and the field writer
  has no stated limit on when it takes them.
- The SOFT_RESET window begins when the device has taken the write's last
  byte. The bridge may take the write while earlier answers wait in its
  framer, so while the host pauses the reset can come at any time up to the
  answer, and the testbench then places it at the start of the window. The
  soak issues no soft reset while answers are held for that reason.
- A USB clock stop resets the link model when the clock returns. A stop
  shorter than the monitor's 2 us, or one that ends before the loss is seen,
  leaves the bridge out of reset or resets it after the clock is back, and the
  link model then drops the wrong bytes. Scenarios stop usb_clk for 3 us or
  more.
- The hold of a field on the 1080i reset values is taken from the stream,
  by its 241-word rows and the first byte of its last row. The field change
  is only bounded, by 36 cycles a block and by that byte, so a start within
  those bounds is tried both ways and the older start's age is open over
  them. A USB clock stop or host pause that delays the last row widens the
  upper bound, and the lower one assumes the oscillator within 500 ppm.
- Only the first field per core reset on the reset values is modelled. A
  run whose host never applies its settings after a core reset sends every
  later field on them, and the testbench does not model the fields queued
  behind the first.
- LOST is not checked across a core reset, because rows the core never wrote
  are not counted by the ring writer.
- The STREAM_STATUS packet count is compared only in runs without resets. It
  allows one packet in flight at the last read, and one more counted when a
  packet reached the host after an earlier read was taken, because the device
  counts the packet it was sending then in the next read. The cut-packet count
  is read but not checked.
- Trace groups 2 to 6 and 9 are checked for plausibility only (zero bits above
  the layout, states and counters within their ranges, the engine penalty
  against its slot), not against a model of their state.
- The group 10 window is a bound from the arm write's round trip, not the
  exact sampling time, so a counter that is off by one request within the
  window passes.
- A packet cut by a core reset is recognized by its position before the
  closing packet, not by its zero words, and the cut count in STREAM_STATUS
  is checked only where a scenario reads it.
- Contention on DQ or `usb_d` is found only where the two drivers differ,
  because the wrapper resolves the buses in two-state logic.
- `tb_ring_status` checks the capture FIFO high water (RING_STATUS bits
  15:8) against its bound only. The field writer drains the FIFO as words
  arrive, so the level stays under one unit of 16 words and the field reads
  0 in every run. The field memory bench drives the level itself and checks
  the field exactly.
- ME_KNOB_NO_COMMAND_TAG passes `tb_ordering_core_reset_stale_done`. The
  resets queued 0.3 and 0.35 us after a field start land between the window
  command and its done report, and that done report arrives just after the
  empty command is sent, so without the tag it ends the flush wait early.
  The next field start is a field period away, though, and the real done
  report of the empty command has arrived long before, so no window command
  ever takes a stale report at the pins.
- ME_KNOB_NO_FLUSH_COMMAND passes `tb_ordering_core_reset_flush`. Without
  the empty command, the case in the ordering note is a field writer waiting
  for ever on a slot that the old command reads. The field writer skips such
  a slot instead of waiting, so that case cannot arise.
- ME_KNOB_RESET_FIELD_INVALID passes `tb_reset_sdram_midtraffic` and fails
  `tb_clock_loss_vblank`. We have not traced why. The rows it writes invalid
  may all lie within the freedom that an SDRAM domain reset gives.
- `tb_cut_flash` passes since the figure is the offset cost per unit of
  activity. With the compensated cost the flash of 40 codes on source
  field 9 lowered that field's figure, and field 10 was flagged at 3.43
  times it (S = 10,212 against P = 2,976). The offset cost keeps the
  differences of both signs around the flash's offset, so the flashed
  field's figure no longer falls, and no field is flagged
  (runs/accuracy.md).
- The group 10 check allows 1 us for the bridge to hand a request on behind
  the one before it, which is close to what the bridge takes. With four-word
  verdicts `tb_trace_host_bridge` failed, its group 10 entry 13 counting 157
  requests where the host's 158th had been taken 1.2 us before the entry
  could be sampled, and with five it passes again. `tb_soak_56470` passes
  with five words and is no longer listed.
- ME_KNOB_SCENE_TEMPORAL, which keeps the temporal candidates of the field
  after a cut, passes `tb_cut_parity0`, `tb_cut_parity1`, `tb_cut_late_start`,
  `tb_cut_force_single` and `tb_cut_disabled`, whose fields after the cut end
  with the same winners either way on the 24 blocks of r64, and fails
  `tb_cut_busier` and `tb_cut_consecutive` on the vector words of field 9.
  `make knobs` runs it against `tb_cut_busier` and keeps `tb_cut_parity0` as
  a finding.
- ME_KNOB_NO_LOWEST_HOLD, ME_KNOB_NO_WRITTEN_HOLD, ME_KNOB_NO_RING_GUARD and
  ME_KNOB_NO_FOLLOW_COMMITS pass their top-level scenarios. No scenario
  reaches their cases from the pins. The unit benches named in the ordering
  note are meant to catch them, and `make knobs` here does not run those.
- `expect_vy` counts words at a vy on a row. It does not show that each of
  those blocks read the edge lines with a tap of nonzero weight. A scratch
  RTL whose refill started at line -8 failed `tb_edge_rows_down`, but no
  scenario was tried against a bottom edge copy with wrong content, only
  against a refill that stops one line short, which hangs the last row.
- The reduced-raster edge scenarios run 22 fields because the row that
  reads outside the field converges last. `tb_edge_rows_up` has 9 and 18
  words at -32 on row 2, so a change of the candidate order or the update
  table can take it to none and fail the reach check without a fault in
  the window.
- The `v7` target runs seven scenarios. The trace, ordering, USB and video
  reset, raster change and drift scenarios run at V = 8 only.
