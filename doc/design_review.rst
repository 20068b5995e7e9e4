Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below is a fault they showed with a
failing case, the fix now in the design, and the test or run that covers
it. A row whose cover is not yet built says so.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The line select of the fetch (20 slots x 32 bits x 32:1) costs about 11,500 LUTs and the aligner 2,560, against 3,000 for the whole line-window unit.
     - A pruned logarithmic shifter per reference field over the M RAM outputs and nine wrap copies. The unit is re-estimated at about 8,400 LUTs and the design at about 54,000. The overrun against the customer's table is recorded, and nothing is padded or cut.
     - per-unit resource table (runs/infra-unit-resources.md) and the full place-and-route record (runs/pnr-full.md)
   * - DR-2
     - high
     - With row-granular counters, the wider window (V = 8, M = 34) deadlocks at block row 2, because row 4 maps onto RAMs that still hold row 0.
     - Both window counters count lines. Row k starts once line 8k+8+V is written, and the refill writes line L only when line L-M is below the lowest line needed.
     - window refill testbench at M = 32 and M = 34, including the row-granular counters that deadlock at M = 34 (sim/window, window_m34_row_counters); ordering models (doc/ordering.rst)
   * - DR-3
     - high
     - SDRAM read data captured on clk_sdram_out and used on clk_sdram cross between PLL outputs that nextpnr does not time.
     - clk_sdram_out drives only the sdram_clk pin through an output DDR cell. DQ is captured on clk_sdram, with the phase chosen from the SDRAM budget.
     - SDRAM budget in the implementation note; testbench scenarios tb_sdram_read_early and tb_sdram_read_late at the ends of the read window; routed clk_sdram timing in runs/pnr-full.md
   * - DR-4
     - high
     - A broken field flushed at once into a 1,024-word vector FIFO overflows, and a normal host pause shifts every later packet.
     - Packets go by block row into a vector ring in SDRAM and the host bridge streams the ring. Invalid words have fixed content. A packet not read before its slot is reused is counted in the LOST field of the next header.
     - testbench scenario tb_host_stalls (host pauses of 1.5 and 4.3 fields, field 3 broken at active line 11, LOST checked)
   * - DR-5
     - high
     - The clock stops in vertical blanking and returns after 1 s, and the fields before the loss stay valid references. An SDRAM-only reset across a field start loses lines of a field the video side calls valid.
     - A reference must be committed in full, have a valid raster, alternate in parity and carry the current generation. Any clock loss, reset or raster violation clears the reference status of every stored field.
     - testbench scenarios tb_clock_loss_vblank and tb_sdram_reset_field_start
   * - DR-6
     - high
     - A change to 1080p30 is seen only at the 541st active line, and a change to 1080i50 is never seen.
     - The raster check compares the whole raster with the settings (samples per line, active samples, blanking lines, V and F change lines, lines per field).
     - testbench scenarios tb_raster_progressive and tb_raster_50hz; capture unit bench (1080p30 and 50 Hz fail on their first line)
   * - DR-7
     - medium
     - At power-up the first field is matched against SDRAM never written, and unknown values reach the winner in a four-state run.
     - Invalid words have fixed content, every vector store entry carries a valid bit, lines of an invalid reference are forced to zero, and nothing is matched without field n-1.
     - testbench scenario tb_basic_power_up (bit-exact from the first field, invalid words zero); core four-state run (sim/core xcheck); top-level four-state run (sim/gate fourstate)
   * - DR-8
     - medium
     - A video reset clears the settings handshake, so a reduced raster reverts to 1080i after a clock loss.
     - The settings are held in the register file and sent again after every video reset, and capture waits for them. Each field carries its settings generation.
     - testbench scenario tb_clock_loss_reduced_raster
   * - DR-9
     - medium
     - In 1080i the F bit changes while the last block row is still matched, and a field change taken from the F edge corrupts about 180 blocks.
     - The core changes field after the last block of field n and queues the next field start until then.
     - testbench scenario tb_f_edge_last_row
   * - DR-10
     - medium
     - The last block row waits for lines beyond the field, and edge reads hit stale RAMs.
     - The refill writes edge copies as lines -V-1 to -1 and H to 8R+V, counted as lines like any other.
     - testbench scenario tb_edges_zoom (zoom toward every edge, padded last row)

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - The clock returns during a field of the same parity as the last field before the loss. The first whole field g fails the parity test and cannot serve as a reference, so the first valid vectors come in field g+2.
     - The parity test is skipped for the first field captured after a video reset or clock loss. Only the sequence number is kept through the reset.
     - model unit tests (flags group) and testbench scenario tb_clock_loss_same_parity
   * - SR-2
     - high
     - A switch to 1080p30 at a line boundary in mid-field passes every line check until line 561, so most of the field's vectors go out as valid.
     - Every field ends with a verdict packet. Any raster violation up to the next field start makes it invalid, and the host discards a field whose verdict is invalid.
     - model unit tests (flags group) and testbench scenario tb_progressive_midfield
   * - SR-3
     - high
     - The Gray-coded line counters restart at every field change. If the acknowledge of the change is seen before the counters' upper bits, the core starts row 0 on the previous field's lines.
     - At a field change the core holds its lowest-needed counters for 8 cycles before the window command, and the field writer holds the restarted lines-written counters for 16 cycles before it reports the command done. The core ignores the counters until then.
     - ordering models (doc/ordering.rst) and the window refill testbench, which checks every line read against its field
   * - SR-4
     - high
     - An SDRAM reset alone in mid-packet makes the ring writer take the next vector word as a header, which shifts all later rows. The USB stream has the same fault when a packet is cut.
     - The vector FIFO carries first and last marks, and after any reset the ring writer discards words up to the next header. The host bridge completes a cut packet with zero words.
     - testbench scenario tb_sdram_reset_mid_packet
   * - SR-5
     - medium
     - A register access in flight when the core is reset never gets a response, so the host waits forever or matches a late response to the wrong request.
     - The host bridge keeps the pending request outside the core reset and answers it with status 3 once the reset is seen. A write answered so may have taken effect.
     - host bridge unit bench (status 3 for an access in flight, stale request withdrawn) and testbench scenario tb_reset_core_midtraffic
   * - SR-6
     - medium
     - A raster violation in mid-row clears the reference status while the row is matched, so a block may be matched partly on real pixels and partly on zeros, with a flag that depends on clock phase.
     - The reference status is taken once at the field change and holds for the field. The rows of field n are invalid by the line number of its first violation, which does not depend on timing.
     - model unit tests (flags group) and testbench scenario tb_host_stalls

Ordering models
---------------

The ordering models of the field memory (see the ordering note) found the
cases below while the protocol was being settled. Each is a rule of the
ordering note and a broken variant that `make model` must still fail on.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - OM-1
     - high
     - A ring slot's commit count is cleared at the first commit of its new field. While the ring guard holds that commit back, the refill of the current slot copies the previous field's lines as line 0 and up.
     - The count is cleared when the field writer takes the field start.
     - broken variant messages-commit-count; the field writer clears the count at the slot choice
   * - OM-2
     - high
     - The refill reads a ring slot freely once the field writer has left it. A field broken at line 0 is then refilled from old data before the broken event reaches the core.
     - The refill follows the commit count even after the writer has left the field.
     - broken variant messages-follow-commits; testbench scenarios with broken fields
   * - OM-3
     - high
     - After a core reset, the done report of the last command before the reset carries the tag of the next command, so the core takes it for the done of a command whose refill has not restarted.
     - A one-bit command tag echoed in the done report, an empty command after a core reset, and every done report before it dropped.
     - broken variant messages-command-tag; top-level scenarios tb_ordering_core_reset_stale_done and tb_ordering_core_reset_flush
   * - OM-4
     - high
     - After an SDRAM reset, a field already broken further down keeps its broken line, and row 0 waits for lines that the restarted refill never writes.
     - The SDRAM reset point always lowers the broken line, so every unstarted row is written invalid.
     - broken variant messages-sdram-abort; testbench scenario tb_reset_sdram_midtraffic
   * - OM-5
     - medium
     - Without the field-change handshake, row 0 of the new field starts on the previous field's line counters.
     - The holds and the done report of the specification's line window protocol.
     - broken variants pipeline-m32-no-handshake and pipeline-m34-no-handshake

Review of the trace unit
------------------------

The trace unit at its full scope changes the architecture, so its plan
was reviewed before RTL in the same way, independently of its design and
with only the requirements and the plan. The rows below are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TR-1
     - high
     - A USB reset in mid-dump empties the dump FIFO while the trace unit stalls on it, and after the reset the rest of the entry is framed as new packets, so every later packet is shifted.
     - The trace unit sees rst_usb and ends the dump at once, and after any reset the host bridge drops dump words up to the next header.
     - tb_trace_dump_resets (USB reset in mid-dump, the next dump starts at entry 0); trace unit bench, trace_usb_reset
   * - TR-2
     - high
     - A dump request carried as a toggle flips on a USB or core reset, so a reset gives a dump that was never asked for, and a request written while the core is in reset is answered as done.
     - The request crosses through a one-bit me_handshake, and a dump start while the core is in reset is answered with status 1.
     - tb_trace_dump_resets (core and USB resets while armed give no dump, a start in core reset gets status 1)
   * - TR-3
     - medium
     - Two toggles of one event kind inside one clk_core period cancel before the synchronizer samples them, so an event can be lost entirely (about 63% of such pairs in a trial).
     - me_pulse_sync stretches each event at the source to four destination periods high and as long low and merges events that come closer, so none is lost.
     - trace unit bench, pulse_sync_video and pulse_sync_sdram sweeps (bursts on consecutive source cycles, eight phases, three ratios)
   * - TR-4
     - medium
     - A source reset clears a toggle at 1, and the core records an event that did not happen.
     - Events cross as stretched pulses and the core takes rising edges only.
     - trace unit bench, pulse_sync sweeps with a source reset while a pulse is high
   * - TR-5
     - medium
     - An event trigger on a cycle without a sample (clock loss while the estimator is idle) waits for a sample that never comes, so POST never ends.
     - A masked event always stores an entry, an event-only entry with zero data when the group has no sample in that cycle.
     - trace unit bench, trace_events and trace_changes_event_only; tb_trace_event_only
   * - TR-6
     - medium
     - A 512-word dump FIFO takes a 151st block RAM and buys nothing, because the trace unit writes far faster than the USB link reads.
     - A 16-word dump FIFO in distributed RAM.
     - routed crossing table (u_dump_fifo storage in LUT RAM) and the block RAM count of the full place and route
   * - TR-7
     - medium
     - With no pipeline, a tap at the far side of the die, the group mux, the 224-bit match and the hit count fall into one 20 ns cycle.
     - Core groups are registered at the source and gated by their select bit, ORed in a registered stage, registered at the trace input, and the match is registered before the hit is counted.
     - trace unit timed alone (runs/ooc-trace.md) and the full place and route; trace unit bench checks data, events and stamps of one cycle together
   * - TR-8
     - medium
     - A core reset between two packets of a dump ends it without a packet carrying bit 31, so the host waits for ever.
     - The host bridge keeps a dump-open flag and closes an ended dump with a one-word packet with bits 31 and 30 set.
     - tb_trace_dump_resets (core reset between packets and inside a packet)
   * - TR-9
     - low
     - How hits are counted against PRE and COUNT is ambiguous, so two designs would place different trigger entries.
     - Hits are counted per stored entry, from entry index PRE on, and an entry that matches and carries the event counts once.
     - trace unit bench, trace_pre_event, trace_count_entries and trace_match_or_event
   * - TR-10
     - low
     - Level events (clock lost, FIFO level) are not said to be edges, and a combinational compare before a synchronizer can glitch.
     - Rising edges are recorded, and every source is registered before its synchronizer.
     - trace unit bench, trace_events; routed crossing table (each event row is a register-to-register path)
   * - TR-11
     - low
     - A trace gate open only while armed or dumping leaves the registers unreachable while idle.
     - The gate is also open for two cycles after any register access.
     - trace unit bench, trace_registers
   * - TR-12
     - low
     - The layouts of groups 2 to 10 were not given, and whether unmatched blocks give group 0 samples was open.
     - Layout tables for every group, and groups 0 and 1 give a sample for every block.
     - tb_trace_model_immediate and tb_trace_block_match against the model; tb_trace_groups and tb_trace_host_bridge against the layouts
   * - TR-13
     - low
     - The block result was given as 175 bits.
     - It is 130 bits, 162 with the vector word.
     - the specification's trace unit section
   * - TR-14
     - low
     - A stalled dump cannot be aborted, and a stop during a dump is undefined.
     - A stop or an arm during a dump ends it after the packet in progress with a closing packet.
     - tb_trace_dump_concurrency; trace unit bench, trace_dump_stop and trace_dump_arm
   * - TR-15
     - low
     - Whether the time stamp wraps or saturates is not stated.
     - It wraps modulo 2^32.
     - the specification's trace entry table
   * - TR-16
     - low
     - Register writes that meet an arm, a stop or a hit are left open.
     - Settings are latched at the arm, stop wins over arm, and a hit in the cycle of a stop is not marked.
     - trace unit bench, trace_latched, trace_arm_stop and trace_stop_hit; interface note, concurrent requests

Review of the wider vertical search
-----------------------------------

Making the wider search (V = 8, M = 34) the product changes the
architecture, so it was reviewed in the same way. One reviewer who had
only the requirements, the plan and the specification worked through the
first and last block rows of a 1080i field (R = 68) at vy = +32 and -32
in both parities, a reset of each domain and a clock loss with every line
RAM of the window in use, the SDRAM traffic and its efficiency, the
refill per block row, the cycle budget of 40 aimed and 44 allowed cycles
per block, the latency to field n+2 and the block RAM count. The window
depth, the RAM indexing and the counter thresholds at M = 34 held, and so
did every budget. LC-1 to LC-5 are the findings of the earlier review of
the plan's release 1.1 amendment, and the rows from LC-6 on are this
review's.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LC-1
     - high
     - At vy = +32 row 0 of a 1080i field reads line -9 of field n-2, and at vy = -32 row 67 reads line 552. Edge copies sized for V = 7 (lines -8 to -1 and 540 to 551) leave row 67 waiting for ever and let row 0 read the previous tenant of RAM 25.
     - The edge copies follow V. The refill writes lines -V-1 to 8R+V of every slot, line L in RAM L mod M, as the specification's line window protocol states.
     - window refill testbench at M = 34 (sim/window, every line from 8k-V-1 to 8k+8+V of every row checked in RAM L mod M); testbench scenarios tb_edge_rows_down and tb_edge_rows_up; the full 1080i run at V = 8 on the edge sequence, whose rows 0 and 67 reach vy = +32 and -32 in both parities, 496 of 496 packets bit-exact (runs/tb-full1080i-v8.md, runs/release-1.1.md)
   * - LC-2
     - high
     - A block RAM read port without its output register leaves 3.2 ns of the 7.5 ns clk_sdram period, so a path of four or five LUT levels behind it fails by up to 1 ns, and one level fails at 178 MHz. The capture FIFO tags drive the field writer's take from such a port.
     - Every clk_sdram block RAM read port uses its output register, and a FIFO that must present its next word at once keeps it in a look-ahead register, so that decisions start at a flop. The extra cycle is counted in the burst timing and the ordering rules.
     - the field memory alone at 178 MHz with at least 1.07 ns (runs/ooc-fieldmem.md), both FIFOs alone (runs/ooc-sdram-fifos.md), four seeds at each depth (runs/pnr-sdram-rules.md), the field memory, window and async FIFO benches on the changed ports
   * - LC-3
     - medium
     - A consumer's registered copy of a synchronized reset asserts one cycle late, so the arbiter can grant capture in the cycle after the capture read side went into reset.
     - The local copy asserts with the reset and delays only its release.
     - field memory bench edges_video, edges_usb, edges_freeze and edges_sdram; async FIFO bench wreset, rreset and breset; held synchronizer bench (sim/lib), each failing on a registered copy in its self-test
   * - LC-4
     - low
     - The amendment gave vy in quarter field lines, which would double the reach and need M = 50.
     - vy is in quarter frame lines, as in the specification.
     - none needed
   * - LC-5
     - low
     - The amendment quoted 36 cycles as the budget, and the plan's totals still read 150 block RAMs.
     - 40 cycles aimed and 44 allowed, 36 measured. 156 of 208 block RAMs and about 36,000 placed cells at V = 8.
     - the release 1.1 run: 36 cycles per block at V = 8, 156 block RAMs and 33,992 logic cells on the committed seed (runs/release-1.1.md)
   * - LC-6
     - high
     - The RTL defaults to V = 8 and M = 34 from commit e25e354 on, but the top-level harness and the model still default to V = 7. On that commit ``make -C sim/tb full`` reports "model search range V = 7 from the RTL build", the CI scenarios outside the wide set run at V = 7, and me_run clamps a sequence of strips moving 8 frame lines a field to vy = +28 and -28. Release figures taken from the default build would not be those of the image.
     - The harness parameters and the model's search range default to V = 8 and M = 34, and V = 7 is built only on request.
     - ``make -C sim/tb full`` in the release 1.1 run reports V = 8 from the default build, and the release script fails a full run at another depth
   * - LC-7
     - medium
     - The specification still sets V = 7 and derives M = 32 and 96 line RAMs with V = 8 as a later change, and the interface note gives VY as -28 to +28. In wide_pan (7.5 frame lines a field) the product returns vy = +32 on blocks that a checker built from the specification clamps to +28.
     - The specification and the interface note give V = 8, vy in [-32, +32], M = 34 and 102 line RAMs as the product, with V = 7 as a parameter.
     - the specification and the interface note at V = 8 (window depth, edge copies, RAM count, SDRAM traffic, VY and trace field ranges); the model defaults to V = 8
   * - LC-8
     - low
     - The amendment puts the edge reads in row 0 at vy = -32 and in row 67 at vy = +32. Row 0 at vy = -32 reads lines 3 to 16 only, and row 67 at vy = +32 lines 527 to 541, so a test built from that wording never reads line -9 or any line past 543.
     - The specification names the end reads. Line -V-1 is read by row 0 at vy = +4V and line 8R+V by row R-1 at vy = -4V, both in field n-2. An edge test pans down for the top edge and up for the bottom edge.
     - the specification's line window protocol; tb_edge_rows_down (vy = +32 on the first and last block rows) reads line -V-1 on row 0, and tb_edge_rows_up (vy = -32) reads line 8R+V on the last row; the full 1080i edge run as LC-1
   * - LC-9
     - low
     - The specification put the start of field n+1 at least 23 lines (0.68 ms) after the last active line of field n, which gives about 17.1 ms to the start of field n+2. A field starts at its F edge, 2 or 3 lines after the last active line, and FIELD_MARGIN reads 825,294 cycles (16.51 ms).
     - Corrected in the specification's latency section. The bound of 16 ms still holds.
     - ``make -C sim/tb full`` (FIELD_MARGIN)
   * - LC-10
     - low
     - The specification let row k start once both reference slots showed 8k + 25 + V lines written. In field g+1 after a clock loss field n-2 is not valid, its slot is not filled and never written, and its lines written stays at 0, so a core that waits as written never starts row 0 and field g+1 gives no single-reference vectors.
     - Row k waits only for the filled reference slots, as me_core does. Corrected in the specification's line window protocol.
     - testbench scenarios tb_clock_loss_vblank and tb_clock_loss_same_parity (field g+1 single reference), core bench scenario single
   * - LC-11
     - low
     - The specification held lowest needed at 8k + 15 - V while row k is matched. me_core moves its target at the first block of row k and steps one line per cycle, so at the first block of row 1 at V = 8 the references still show 7 (line -9) and reach 15 (line -1) eight cycles later. A check that expects the held value from the row start fails, though the late value only delays the refill.
     - The specification bounds lowest needed from above until the last read of the row and states the step.
     - core bench release check in every scenario at M = 32 and M = 34 (sim/core)

Review of the bring-up amendment
--------------------------------

The release 1.2 amendment adds host software, the USB clock through a
PLL, a progress watchdog and memory access rules across resets. One
reviewer who had only the requirements and the plan worked it through
ordinary operation, limits and budgets. The fixes below were in the plan
before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RB-1
     - high
     - With usb_clk straight to the I/O registers and the inputs on the falling edge, the write setup is 0.27 ns on assumed figures. With a PLL, all four USB paths keep 1.0 ns only for a clock edge within -1.1 to +0.4 ns of CLKOUT at the pin, which the PLL's phase error and jitter use up.
     - usb_clk enters on A2 (ULC_GPLL1T_IN, bank 0) into a second EHXPLLL. clk_usb is its CLKOS, two fine steps ahead of the feedback. Every USB input passes a DELAYG of 127 taps and is taken on the rising edge. The smallest margin is the write hold, 1.06 ns, on assumed figures only.
     - the USB FIFO budget of the implementation note and runs/usb-pll.md (before and after table); tb_usb_input_delay_short and tb_usb_input_delay_long at both ends of the delay spread, and the delay cells at 300% failing in the top-level self-test; the full-device runs of release 1.2 with clk_usb and clk_ref reported
   * - RB-2
     - medium
     - The SDRAM phase stepper counted on clk_usb, and SDRAM_PHASE took relative steps, so a reopened link that wrote the same value stepped again.
     - SDRAM_PHASE holds an absolute target. The stepper and its applied count run on clk_ref and are reset only at power-up, and the target crosses in a handshake.
     - tb_sdram_phase_reopen (fails on release 1.1 with the phase stepped twice); host cases host_phase_usb_restart and host_phase_usb_pll; the phase stepper bench
   * - RB-3
     - medium
     - A MEM_DATA response from before a reset can answer a newer access: after two core resets in a row (the tag restarts at 0), and after two USB resets (a fence of the cut session matches the next session's fence).
     - After each core reset the register bus sends a drain request with tag 0 and waits for its answer before any memory access, and host accesses use tags 1 to 15. The register bus drops a request it holds and every response of the old session while it sees the USB reset. An SDRAM reset clears the host port and the access gets status 3.
     - sim/estsdram (two core resets, two USB resets, USB reset during a stalled read, SDRAM reset sweep), tb_regbus_memtag in the capture and host benches, host case host_mem_usb_glitch; runs/rb3-memdata.md
   * - RB-4
     - medium
     - A stall that no event reports holds the estimator for ever, and a bound fixed to 1080i would span about 49 fields of the reduced raster.
     - A progress watchdog whose bound is the measured distance to field n+2, less a guard for drift and the readout tail and less 36 cycles for every block the field has not issued (the specification's watchdog bound). An earlier bound, twice the field period less a quarter of it and a whole-field flush time, gave up fields of one long block row while they could still leave in time. A field given up sends its remaining rows as invalid words and a BROKEN verdict, WATCHDOG_COUNT counts and trace event 11 records it. A field that only waits for its field end is not given up, because a clock loss or raster violation reports that wait.
     - make -C sim/tb watchdog (two stall knobs on the reduced raster, and the failing build without the watchdog), the 1080i withheld-commit run (`make -C sim/tb watchdog-full`, a release stage) in runs/watchdog.md, the firing count of every top-level scenario and soak seed
   * - RB-5
     - medium
     - The USB clock monitor ran on clk_core, so a main PLL that never locks kept the host bridge in reset and the host got no answer.
     - The clock monitors run on clk_ref from the oscillator. RESET_STATUS bit 3 gives the main PLL lock and bit 5 the USB PLL lock.
     - tb_main_pll_unlocked (fails on release 1.1 with no answer after 3 ms); host case host_main_pll_hold

Review of the scene-cut and capture amendment
---------------------------------------------

The release 1.3 amendment adds a scene-cut decision per field, cuts the
capture logic into short register stages and derives the host link's
bounds again from the rate that the bridge writes. One reviewer who had
only the requirements and the plan, with the notes on the behaviour of
release 1.2.1, worked it through ordinary operation, limits and budgets.
The fixes below were in the plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - high
     - Scenes A, B from field n and C from field n+1. Field n is flagged and field n+1 is matched with SINGLE against field n alone. A rule that never decides a SINGLE field sends field n+1 VALID without CUT, so the FRC interpolates from B to C. The same rule hides every cut while CORE_CTRL bit 1 forces bank 1.
     - SINGLE fields are decided too. After a flagged field, field n is flagged again unless its figure fell below FALLBACK/16 of the flagged field's.
     - tb_cut_consecutive (both cuts flagged, the second by the fall-back test) and tb_cut_force_single at the top level; cut_double at 1080i in the model's accuracy runs; the tests/model cut group
   * - CR-2
     - high
     - A calm scene at about 100 per block and a busy one at about 500, ratio 3. A reference figure kept from the last field matched with both references is never refreshed by the SINGLE field after a cut, so the field after that is flagged against the calm scene's figure, and CUT returns on every second field.
     - The reference is field n-1's figure whatever its bank, with the fall-back test after a flagged field. A field that is broken, given up, not committed or NOREF gives no figure, and the next field only seeds it.
     - tb_cut_busier at the top level; cut_calm_busy at 1080i in the accuracy runs, where the return cut into the calm scene is not flagged (a listed miss); the base test against a run of flags in the tests/model cut group and zoom_ratio_one_no_run
   * - CR-3
     - high
     - At phase 0 the field n-1 taps of bank 0 sum to 101 and the field n-2 taps to 155, so a fade of d per field moves the prediction by 1.61 d and the cost by about 103 d per block, while a field luma sum takes out 64 d. A flash of 40 codes in field n leaves field n+1 about 1,550 below its baseline and flags field n+2.
     - Each engine sums the signed difference D of the block and its prediction, and the winner's cost less |D| is accumulated. This takes out the DC error at any bank and phase and is never negative.
     - tb_cut_fade (fade up and fade to black at 4 codes per field) passes; the 40-code flash is not flagged at 1080i in the model, but tb_cut_flash on the reduced raster and the 60-code flash at 1080i are flagged and are listed misses; the smallest flagged fade step is in runs/accuracy.md
   * - CR-4
     - medium
     - SETTINGS_APPLY or a video reset arrives while field n is in its last rows. If it cleared the cut state at once, field n would be decided or not depending on whether it came one cycle before or after the decision, and the stream could not tell which.
     - The cut state and its settings change only at estimator field changes. An event reaches the state through the fields it leaves without a figure, the first field started after it at the latest, and the cut word says whether a field was decided.
     - tb_cut_apply_before, tb_cut_apply_after, tb_cut_video_reset_before and tb_cut_video_reset_after (the event one register access before and after the verdict write); soak draws of cuts at every disturbance kind
   * - CR-5
     - medium
     - In 1080i the start of field n+1 is queued 59 or 89 us after field n's last active line with its reference bits, and row 67 ends about 0.3 ms after that line. A decision that clears reference status only for later starts leaves field n+1 matched with bank 0 against the field before the cut. On the reduced raster the F edge comes after the last block, so CI might never reach the case.
     - The decision sets a per-slot mark that the core applies at the field change into field n+1, as for a field given up by the watchdog.
     - tb_cut_late_start (the next start queued 7.2 us before the decision, field n+1 SINGLE; fails on ME_KNOB_NO_SCENE_MARK); tb_full1080i_cut (a release stage), fields after both cuts SINGLE
   * - CR-6
     - low
     - A writer faster than one byte per three clk_usb cycles would present byte k+1 before the result of byte k is known. Nothing bounds how briefly usb_txe_n can rise, so byte k could be dropped and byte k+1 taken, which reorders the stream.
     - The write order rule stays. The specification's link bounds and the on-board check's link figures are derived again from the 20 MB/s that the bridge writes, each with the case that sets it.
     - tb_trace_dump_concurrency against the derived bound of 206 usb_clk cycles, seen failing one cycle under an answer (runs/host-link-bounds.md)

The reviewer also checked the budgets that the amendment changes. The
figure fits in 28 bits (16,320 x 16,383), the longer verdict packet fits
its vector ring row and the 512-word vector FIFO, the watchdog's flush
keeps cycles in hand on 1080i, and the vector stream stays near 3.93 MB/s.
