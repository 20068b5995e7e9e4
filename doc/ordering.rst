Field memory ordering
=====================

The field memory moves each captured field through three steps: the
field writer commits its lines to an SDRAM ring slot, the window refill
copies lines of three fields into the line RAMs, and the core reads them
block row by block row and releases them through lowest needed. Two line
counters per window slot, a window command with its done report, the
events from the field writer and the vector ring tie the steps together.
We checked this protocol with three small Murphi models in rumur before
the arbiter and refill RTL were written. This note gives what the models
found and the rules the RTL must follow. The rules are written to be
merged into the line window protocol of the specification.

Models
------

We wrote one model of the window counters cycle by cycle and two message
models, one of the field memory and one of the vector path. They share no
state, so the vector path sits in its own file to keep each state space
small.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Granularity
     - Sizes
   * - Window pipeline
     - window_pipeline.m
     - one clk_core or clk_sdram edge per rule, synchronizers bit by bit
     - M = 32, V = 7 and M = 34, V = 8, 8 lines per block row, 3 block rows
   * - Field memory messages
     - field_messages.m
     - one message per rule (commit, refill line, counter seen, command, done, event, reset)
     - 1 line per block row, V = 1, M = 6 and V = 2, M = 8, 3 block rows, 3 ring slots
   * - Vector path
     - vector_ring.m
     - one word per rule
     - packets of 2 words, 2 ring rows, FIFOs of 2 entries

The message model keeps M = 2B + 2 + 2V with B lines per block row, which
is the zero slack of M = 32, V = 7 and of M = 34, V = 8 (M = 2V + 18 with
B = 8). Its two depths therefore stand for the two real ones. Every run of
every model finished within five minutes on three threads. The figures
are in the run record.

The models check four kinds of property:

- ownership: a refill never writes a line RAM while the core may read the
  line in it, and capture never commits into a ring slot that the refill
  reads or that holds a reference of the field being estimated,
- data: every line RAM carries the identity of the field and the line it
  holds, and a matched row reads only the right line of the right field,
- order: events reach the core in capture order, every field gives all
  its rows, and the host gets packets in order with a LOST count that
  matches the rows dropped,
- deadlock: rumur's deadlock check in the message models, a liveness
  property (from every state the core can get back to idle), and in the
  pipeline model, where the clocks never stop, an invariant that every
  wait has a line, command or report on its way.

Every protocol element has a switch in its model. The design values are
the defaults, and a broken run clears one switch and must end with the
expected counterexample. Each counterexample is written up as a testbench
scenario in tests/cases/ordering_*.txt.

Rules for the RTL
-----------------

Window counters
~~~~~~~~~~~~~~~

1. Both counters are Gray coded and move by one line per step. Lines
   written may change at most once per clk_core period, which a refill
   burst of W/4 words plus SDRAM overhead always satisfies. Binary
   counters are seen as values never written (run
   pipeline-binary-counters).
2. Lowest needed keeps the value of row k until the last RAM read of row k
   has completed, then steps one line per clk_core cycle to the value of
   row k+1, before row k+1 starts. The specification only fixes the value
   while row k is matched. Releasing at the row start lets the refill
   overwrite line 8k-1-V while row k reads it (pipeline-early-release).
3. The refill evaluates L + 16 < lowest needed + M on the synchronized
   value when it issues the burst. Within a field lowest needed only grows,
   so a late value only delays the refill.
4. At M = 2V + 18 a row prefetches exactly the lines of the next row, with
   no slack, at both depths. A window below 2V + 10 lines deadlocks at row
   0 (pipeline-small-window, M = 23 at V = 7).

Field change
~~~~~~~~~~~~

5. The core ignores lines written from its window command until the done
   report with the same tag. Without the wait the core starts row 0 on the
   counters of the field before (pipeline-m32-no-handshake,
   pipeline-m34-no-handshake, pipeline-no-done-wait).
6. The field memory takes a window command only between bursts, restarts
   every lines written at 0, issues no burst until it has reported done,
   and then refills every filled slot from line -V-1.
7. Both holds stay as specified (8 clk_core cycles of lowest needed before
   the command, 16 clk_sdram cycles of lines written at 0 before done).
   The pipeline model passes without either hold, because the core takes
   one cycle from the done report to its row check and the refill takes
   one cycle from the command to its first burst. A core that starts row
   0 in the cycle of the done report needs the lines-written hold
   (pipeline-eager-no-hold). In the message model, where a crossing may
   take any time, both holds are needed (messages-lowest-hold,
   messages-written-hold).
8. The window command carries a one-bit tag, inverted for every command,
   and the done report returns it. We propose bit 7 of the window command,
   which is unused, and bit 26 of the event word, since bits 28:26 carry no
   ring slot in a done report. The core
   drops a done report whose tag differs from its last command. Without
   the tag a core reset lets a stale done report start row 0 on another
   window's lines (messages-command-tag). After an sdram reset alone the
   tag is not needed (run messages-sdram-no-tag passes), because the first
   command after the reset serves a field that is broken from line 0.
9. After its own reset the core sends a window command with no slot
   filled and waits for its done before it takes a field start into the
   window. It drops every done report that arrives before that command is
   sent and one duplicate with the same tag afterwards. Without the empty
   command the refill keeps the command from before the reset and the
   field writer waits for ever on a ring slot that command still reads
   (messages-flush).

Ring slots and capture
~~~~~~~~~~~~~~~~~~~~~~

10. The field writer assigns the next ring slot in order when it takes a
    field start and passes the start to the core at once. It waits before
    committing the first line until the slot is not a filled reference of
    the active window command (messages-ring-guard). Holding back the
    field start instead deadlocks, because the core then never sends the
    command that frees the slot (messages-start-waits). With eight slots
    the wait does not occur in normal operation, since at most four slots
    are busy.
11. The commit count of a ring slot is cleared when the field writer takes
    the field start that assigns the slot, not at its first commit. A
    count left from the field before lets the refill copy old lines as
    the new field's (messages-commit-count).
12. The refill of the current slot writes line L only when
    clamp(L, 0, H-1) is below the commit count of its ring slot, also after
    the field writer has left the field. A broken field therefore stops at
    its broken line (messages-follow-commits).

Events and broken fields
~~~~~~~~~~~~~~~~~~~~~~~~

13. A field broken or field end event belongs to the last field start the
    core has taken, the queued one if one is queued
    (messages-event-order).
14. A row hit by a violation goes out at once, without waiting for its
    lines (messages-row-abort), and a broken field still gives every row
    and its verdict (messages-broken-rows).
15. A row that is not matched (no valid field n-1) still waits for the
    current field's lines or a broken event, so that its BROKEN flag is
    right.
16. The core queues one field start. The models assume, from the FRC
    budget, that capture never starts field n+2 before the core has taken
    field n+1. A second queued start is an error that the testbench
    asserts on.

Resets
~~~~~~

17. When the core sees rst_sdram it gives every row of the current field
    that has not started out at once, unmatched, whatever line an earlier
    violation gave. It does the same for every row of a queued field,
    gives up a wait for done, clears the reference status of every stored
    field, forgets the last two fields captured, and drops an event that
    arrives while it sees the reset (messages-sdram-abort). The BROKEN
    flag of these rows follows the violations reported before the reset
    only. Keeping the
    earlier broken line left a row waiting for lines that no refill would
    write.
18. After rst_sdram the field writer drops capture words up to the next
    field start and restarts its ring at slot 0. It may then overwrite the
    references of the field in progress, whose remaining rows are already
    broken.
19. After rst_video the field writer ends the field in progress as broken
    at its next line, which is H when every line was in. Such a field gives
    valid rows and an invalid verdict.

Vector path
~~~~~~~~~~~

20. After a reset the ring writer drops vector FIFO words up to the next
    word with bit 32 set (vectors-discard).
21. A header that arrives inside a packet drops the partial row and counts
    it as lost (vectors-partial).
22. The ring reader starts a row only after its last word is in SDRAM
    (vectors-publish).
23. A packet that finds its ring row unread is dropped and counted. The
    writer never overwrites an unread row, or the host gets rows out of
    order and a LOST count that does not match (vectors-full).
24. The host bridge completes a packet cut by rst_sdram with zero words to
    its announced length and then expects a length entry (vectors-pad).
25. LOST counts only rows that the writer dropped. Rows lost inside a
    reset are not counted. The host sees a core reset by SEQ restarting
    and an sdram reset by the cut-packet count in STREAM_STATUS.

Host memory access
~~~~~~~~~~~~~~~~~~

The host memory path (register bus, field memory host port and their
handshakes) is not in the models. We worked its cases by hand and in the
benches named in the table below.

26. The field memory answers its host requests in order, one at a time,
    and a newer request replaces one that waits. Host accesses carry
    tags 1 to 15. After a core reset, the register bus sends a drain
    request with tag 0 before its first memory access and sends the
    access only once the drain is answered. Every response from before
    the reset has then arrived, whatever number of core resets came
    between. With the tag restarting at 0 and no drain, the first access
    after a second core reset took the late response of the first access
    after the first core reset.
27. An SDRAM reset clears the host port. The register bus answers the
    access with status 3 and keeps counting tags, so a response still in
    the crossing is dropped by its tag. A drain cut by an SDRAM reset is
    sent again before the next access.
28. A USB reset ends the host's session. The register bus drops a
    request it took before the reset and withholds every response of
    that session, also of an access in progress. Without this, a fence
    of a session cut by a second USB reset could be answered after the
    reset and match the next session's fence, whose data restart with
    the USB domain, and the next session then took every response one
    request late.

Rules in the RTL
----------------

We checked the RTL against each rule by reading it, and wrote each case
description as a test in the unit bench that can reach it. The seven
cases that need the whole design are top-level scenarios. A knob is a
Verilog define that rebuilds the RTL without the mechanism of a rule.
``make -C sim/fieldmem knobs``, ``make -C sim/window knobs`` and
``make -C sim/core knobs`` rebuild the benches with each knob and pass
only if the test fails. They run outside CI.

The benches are the field memory bench (sim/fieldmem), the window bench
(sim/window, field memory with its crossings against a core emulator)
and the core bench (sim/core, me_core against a field memory emulator).

.. list-table::
   :header-rows: 1

   * - Rule
     - RTL
     - Test
     - Knob
   * - 1
     - Gray registers ``gray`` in me_window_refill and ``needed_gray`` in
       me_core. Lines written moves one line at a time toward ``target``,
       at most once every three clk_sdram cycles (``pace``), which is
       22.5 ns against the 20 ns clk_core period. The limit binds only on
       the ramp from 0 to 16 - V after a restart.
     - window bench ordering_gray_counters_m32 and _m34, which fail on a
       refill without ``pace``; lines written step check in every window
       case and the Gray step check of the field memory bench
     - none
   * - 2
     - me_core moves ``target_cur`` and ``target_ref`` at the first issue
       of row k+1, at least 36 clk_core cycles after the last block of
       row k was issued, whose reads end within 30 cycles of its issue. The
       counters then step one line per cycle. They reach the row k+1
       values after row k+1 starts, which only delays the refill.
     - core bench, release check in every scenario
     - ME_KNOB_EARLY_RELEASE fails
   * - 3
     - ``eligible`` in me_window_refill compares ``next_line`` with the
       registered ``lowest`` + M of the synchronized bus.
     - window bench refill rule and line in use checks,
       ordering_refill_gate_m32 and _m34, field memory bench window test
     - none
   * - 4
     - me_core and me_fieldmem instantiate the missing module
       ``error_window_depth_below_2v_plus_18`` when M < 2V + 18, which
       stops Verilator, Icarus and yosys. me_estimator passes V and M to
       both.
     - window bench window_depth.sh (M = 2V + 17 stops both modules),
       ordering_window_depth_small_m23 built without the check (deadlock
       at row 0), every window case at M = 32 and 34
     - ME_KNOB_NO_DEPTH_CHECK removes the check for the M = 23 model
   * - 5
     - me_core stays in ``S_DONE`` until ``done_match``.
     - core bench field-change and m34-field-change, window bench done
       sees zero
     - ME_KNOB_NO_DONE_WAIT fails
   * - 6
     - me_window_refill keeps a command ``pending`` and applies it only
       with no request or burst in flight and no report pending. The
       conditions are registered one cycle ahead (``restart_ready``), so
       the command is applied one cycle after they hold, and a command
       that arrives in that cycle defers it. It restarts ``count`` at 0
       and ``next_line`` at -V-1, and sets ``enabled`` after
       ``done_taken``, when the done report enters the event queue. Behind
       a full queue the report reaches the core after the refill has
       started counting. The core then sees lines written of the new
       window only, which step up from zero in Gray code, so it never
       takes a count of the old window (window bench
       ordering_done_queue_full_m32 and _m34).
     - window bench restart hold, lines written step and event order
       checks, field memory bench window test
     - ME_KNOB_NO_WRITTEN_HOLD fails on the restart hold
   * - 7
     - ``S_HOLD`` in me_core (nine cycles, eight settled), ``holding``
       for HOLD = 16 in me_window_refill.
     - core bench hold checks in every scenario, window bench
       ordering_lowest_hold_late_m32, ordering_done_same_cycle_m32 and
       _m34, ordering_written_hold_m32 and ordering_written_hold_late_m32
     - ME_KNOB_NO_LOWEST_HOLD fails. ME_KNOB_NO_WRITTEN_HOLD fails on the
       restart hold, while done sees zero still passes.
   * - 8
     - ``command_tag`` and ``done_match`` in me_core, ``done_tag`` from
       bit 7 of the command in me_window_refill, bit 26 of the done
       event in me_fieldmem.
     - core bench core-reset-stale, with the stale done report before
       the empty command is taken, after it, after its done report and
       after the first filled command. Top level,
       tb_ordering_core_reset_stale_done.txt.
     - ME_KNOB_NO_COMMAND_TAG fails reset-after-empty, reset-duplicate
       and reset-after-command. The top-level scenario passes with the
       knob, because from the pins the stale report arrives long before
       the next field start and never meets a later command.
   * - 9
     - ``flush_send`` and ``flush_wait`` in me_core hold back
       ``take_start`` until the done of the empty command.
     - core bench core-reset-flush (reset-flush and reset-flush-held)
       and the empty command check after every core reset. Top level,
       tb_ordering_core_reset_flush.txt.
     - ME_KNOB_NO_FLUSH_COMMAND fails both. The top-level scenario passes
       with the knob, because the field writer skips a referenced ring
       slot rather than waiting for it.
   * - 10
     - me_field_writer passes the start on after the slot scan
       (``W_PICK``), which skips ``ring_in_use`` and the two fields
       written last. It never waits before the first commit. Skipping
       the slot replaces the wait of the rule, and with eight slots a
       free slot always exists.
     - field memory bench guard (the core names the next two slots as
       references), ring guard and field start checks in every test.
       The three-slot ring of the case needs a ring size parameter that
       me_fieldmem does not have.
     - ME_KNOB_NO_RING_GUARD fails guard and passes the window test
   * - 11
     - me_field_writer clears ``committed_lines`` when ``W_PICK``
       assigns the slot.
     - field memory bench reuse
     - ME_KNOB_LATE_COMMIT_CLEAR fails
   * - 12
     - ``follow`` and ``commits`` in me_window_refill use
       ``previous_slot`` and ``previous_lines`` once the writer has left
       the field.
     - field memory bench follow
     - ME_KNOB_NO_FOLLOW_COMMITS fails
   * - 13
     - me_core applies a break or end to the table entry of the ring
       slot in the event word, which is the last start taken.
     - core bench event-order
     - none
   * - 14
     - ``row_ready`` in me_core includes ``row_hit``, and every row is
       issued before the verdict.
     - top level, tb_ordering_broken_rows.txt, core bench broken
     - none
   * - 15
     - ``lines_in`` in me_core always includes the current slot.
     - core bench scenarios with a first field without references
       (model compare), not checked apart
     - none
   * - 16
     - me_core holds two queued starts (``queue0``, ``queue1``), and a
       third drops the older one, as the specification states. The
       variant ME_KNOB_KEEP_OLDEST_START replaces the newer one instead
       and fails tb_soak_55362.
     - not checked in the unit benches
     - none
   * - 17
     - On ``sdram_loss`` me_core sets ``window_lost``, marks the queued
       starts ``queue0_lost`` and ``queue1_lost`` (giving ``field_lost``
       at their field change), and clears ``t_cleared``, the queued
       references, ``prev1_valid`` and ``prev2_valid``. ``S_DONE`` gives
       up on ``window_lost``. ``event_taken`` drops events while
       ``sdram_in_reset`` is seen, and the parity of a dropped start is
       still kept.
     - core bench sdram-loss, sdram-stall and sdram-idle. Core bench
       sdram-queued and m34-sdram-queued (the start of ring slot 0 waits
       in the queue at the reset, and every row of that field must be out
       before the next field start) and sdram-event and m34-sdram-event
       (a start of ring slot 0 arrives in the fourth cycle of the reset,
       and the ring restarts at slot 0). Both assert that their case was
       reached. Top level tb_ordering_sdram_reset_mid_field.txt,
       tb_reset_sdram_midtraffic, tb_sdram_reset_field_start and
       tb_sdram_reset_mid_packet.
     - ME_KNOB_NO_QUEUE_LOST fails sdram-queued, whose lost field waits
       for the lines of the next field. ME_KNOB_NO_RESET_EVENT_DROP fails
       sdram-event, where the field two after the reset is matched with
       ring slot 0 as both references.
   * - 18
     - me_field_writer drops every word but a field start while no field
       is open, and ``recent0`` resets to 7, so slot 0 comes first.
     - field memory bench reset, top level,
       tb_ordering_sdram_reset_mid_field.txt
     - none
   * - 19
     - ``video_reset_seen`` in me_field_writer closes the field with a
       break at ``committed_lines`` and an invalid end. The writer and the
       capture skid see the video reset through held copies that rise on
       the edge of the synchronizer output, so no capture word is taken in
       the cycle after it.
     - field memory bench video, core bench video-loss
     - none
   * - 20
     - ``discarding`` in me_vector_ring is set by the reset.
     - field memory bench vector, top level,
       tb_ordering_vector_reset_framing.txt
     - none
   * - 21
     - A header in ``V_FILL`` with a partial packet sets ``lose``.
     - field memory bench vector, top level,
       tb_ordering_vector_reset_framing.txt
     - none
   * - 22
     - ``slot_end`` in me_vector_ring moves on ``wr_done``, and the
       reader reads only below ``read_end``. The reader's test
       (``read_waiting``) is registered, two cycles behind ``slot_end``,
       and ``R_HOLD`` lasts two cycles so that it has settled after every
       move. From ``wr_done`` the writer needs at least four cycles to
       open the next slot, so the late test never skips a stored row.
     - field memory bench publish, ring check in every test
     - none
   * - 23
     - ``open_lost`` in me_vector_ring drops a packet while the ring is
       full.
     - field memory bench vector, ring check in every test, top level,
       tb_ordering_vector_ring_full.txt
     - none
   * - 24
     - ``cut_now`` in me_host sends zero words to the announced length
       and counts ``cut_packets``.
     - top level, tb_ordering_vector_cut_packet.txt
     - none
   * - 25
     - ``lost`` and ``lost_total`` in me_vector_ring count writer drops
       only, ``seq`` in me_core restarts at its reset, ``cut_packets`` in
       me_host.
     - field memory bench vector, top level,
       tb_ordering_vector_ring_full.txt and
       tb_ordering_vector_cut_packet.txt
     - none
   * - 26
     - ``drained``, ``draining`` and ``mem_access`` in me_regbus,
       ``status_read`` in me_fieldmem excludes the drain.
     - register bus bench (sim/caphost, tb_regbus_memtag) two core
       resets, drain cut by an SDRAM reset; estimator bench
       (sim/estsdram) two_core_resets
     - ME_KNOB_NO_MEM_DRAIN fails tb_regbus_memtag
   * - 27
     - ``mem_tag`` in me_regbus is reset by the core only.
     - tb_regbus_memtag SDRAM reset cases; sim/estsdram sdram_reset
       and sweep
     - ME_KNOB_NO_MEM_TAG fails tb_regbus_memtag
   * - 28
     - ``usb_in_reset``, ``orphan`` and ``withhold`` in me_regbus.
     - sim/estsdram usb_reset and two_usb_resets, host bench
       (tb_host) USB reset during a stalled read
     - none; sim/estsdram selftest plants a register bus blind to the
       USB reset

The capture and vector FIFOs give a word three clk_sdram cycles after
its fetch (the block RAM, its output register and the look-ahead buffer),
and the ring's read buffer two. No rule depends on these latencies,
because the field writer and the ring writer act on the content of a
word and not on its arrival time, and the reader acts on ``read_end``.

The reading and the tests give these findings:

- Rule 1: after a restart lines written stepped from 0 to 16 - V in
  consecutive clk_sdram cycles, and the window bench saw values that the
  field memory never held. The refill now paces every step to three
  clk_sdram cycles.
- Rule 4: neither me_core nor me_fieldmem stopped elaboration at
  M = 2V + 17. Both now stop it.
- Rule 7: without the lines written hold the core still sees zero when
  it takes the done report in every window case, as the pipeline model
  found, and the knob is caught only by the restart hold check.
- Rule 10: the field writer skips a referenced slot instead of waiting
  for it. With the references of a real core and eight slots the guard
  never engages, so only the guard test, whose core names the next two
  slots as references, fails without it.
- Rule 17: found by reading. Without the lost mark, a queued field on
  ring slot 0 waited at row 0 for a field start that might never come.
  Without the event drop and the pointer clear, the first field after the
  reset could take a slot that a pointer from before the reset still
  named, and the field after it was matched with one field as both
  references. Both are fixed. The core bench scenarios sdram-queued and
  sdram-event reach each case at both window depths, and ``make -C
  sim/core knobs`` builds their knobs at M = 32. The model has no input
  for a dropped start, so the bench gives it the first field after the
  reset with its parity test skipped. For a field of the other parity
  this is the outcome of the kept parity. Only a dropped field start is
  tested, not a break, end or done report inside the reset window.

What the models leave out
-------------------------

The pipeline model:

- carries the current slot and one reference slot. The second reference
  has the same thresholds and shares the one refill burst, so it adds
  only interleavings of the same kind. A run with three slots did not
  finish in five minutes (more than 44 million states).
- uses 3 block rows and 6-bit counters instead of 68 rows and 11 bits.
  Three rows are the fewest at which the window wraps within a field.
- leaves out capture. The refill may idle on any edge, which covers a
  current slot waiting for commits.
- catches a one-line Gray step at the first destination edge. Catching it
  one edge later is the same as a refill or core one edge later. Multi-bit
  changes and the handshake bits keep the full choice of old and new bits.
- lets 2 or 3 clk_sdram edges fall between clk_core edges and treats a
  burst as one word that lands on a later edge.
- has no resets, and does not model the core's fetch pipeline, so "row
  finished" stands for "last read done" (rule 2).

The field memory message model:

- uses one line per block row, 3 block rows, 3 ring slots, a capture FIFO
  of one word and four field identities.
- refills the two reference slots in step, one line of each per message.
- takes counter updates within a field at once and sends only the
  restart at a field change as a separate message. The bit-level crossing
  is the pipeline model's job.
- allows one reset per run. Video, sdram and core resets are checked in
  separate runs, the sdram and core runs without raster violations, and
  after a reset the source sends three more fields and stops. Two resets
  in one run, or a reset together with a violation in the sdram and core
  runs, are not covered.
- checks liveness only in the runs without reset and with a core reset.
  In the video and sdram runs the liveness proof did not finish in time,
  and only rumur's deadlock check applies.
- leaves out parity, settings generation, the ring freeze and capture
  FIFO overflow. Capture waits for the FIFO instead of breaking the field.
- assumes that every other domain sees a reset before it ends, which the
  64 clk_usb cycles of a soft reset and a PLL relock give.

The vector path model uses packets of two words, a ring of two rows and
LOST saturating at 3. It checks order through the LOST count between
packets with no reset in between. After a reset it checks only framing.
A reset of clk_usb is not modeled.

Running
-------

``make model`` at the top level runs ``make -C formal/ordering``, which
runs every model at both depths and every broken variant. It fails if a
run finds an error, a broken run ends without its expected counterexample,
or a run gives no verdict within 300 s. ``make -C formal/ordering
findings`` runs the passing variants behind rule 7 and rule 8. Verifiers,
logs and a summary go to build/murphi.
