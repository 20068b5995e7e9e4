# Ordering models, rumur runs

The field memory ordering protocol was checked with three Murphi models before the refill and arbiter RTL exist: the window counters cycle by cycle (`window_pipeline.m`), the field memory messages (`field_messages.m`) and the vector path (`vector_ring.m`). The rules that came out of the runs are in the ordering note. This record gives the commands, the figures and what each failing run led to.

## Commands

```
make model                              # top level, runs make -C formal/ordering
make -C formal/ordering findings        # passing variants behind the hold and tag rules
make -C formal/ordering pipeline-m34    # any single run
```

Each run goes through `formal/ordering/check.sh`, which copies the model with its constants set, and then runs

```
rumur --threads 3 --pack-state off --deadlock-detection stuck --output RUN.c RUN.m
cc -O2 -mcx16 -o RUN RUN.c -lpthread
timeout 300 ./RUN
```

with `--deadlock-detection off` for the pipeline model, whose clocks never stop. A run passes only with rumur's "No error found" and a state count. A broken run passes only with a non-zero exit and one of its expected error messages. A time-out, a missing tool or an unparsed log is a failure. Logs and the summary are in `build/murphi`. The machine had other jobs running; the times are wall-clock with three threads.

## Results

rumur v2025.02.02, gcc 12.4. Depths: the pipeline model runs at the real depths, and the message model runs at V = 1, M = 6 and V = 2, M = 8, which keep the zero slack of M = 32, V = 7 and M = 34, V = 8 (see the ordering note).

| Run | Model | Depth | Resets | States | Time (s) | Result |
|---|---|---|---|---|---|---|
| pipeline-m32 | pipeline | M = 32, V = 7 | none | 5,144,796 | 32 | pass |
| pipeline-m34 | pipeline | M = 34, V = 8 | none | 4,854,435 | 34 | pass |
| messages-v1m6-clean | messages | V = 1, M = 6 | none | 3,134,046 | 41 | pass |
| messages-v1m6-video | messages | V = 1, M = 6 | video | 20,748,048 | 105 | pass |
| messages-v1m6-sdram | messages | V = 1, M = 6 | sdram | 21,698,401 | 105 | pass |
| messages-v1m6-core | messages | V = 1, M = 6 | core | 1,065,288 | 20 | pass |
| messages-v2m8-clean | messages | V = 2, M = 8 | none | 4,254,492 | 63 | pass |
| messages-v2m8-video | messages | V = 2, M = 8 | video | 27,417,096 | 157 | pass |
| messages-v2m8-sdram | messages | V = 2, M = 8 | sdram | 34,523,865 | 176 | pass |
| messages-v2m8-core | messages | V = 2, M = 8 | core | 1,583,240 | 38 | pass |
| vectors-clean | vectors | | none | 511,983 | 2 | pass |
| vectors-core | vectors | | core | 2,630,007 | 20 | pass |
| vectors-sdram | vectors | | sdram | 515,119 | 2 | pass |

The message runs were repeated after the cover "two references again after a reset" was added; their state counts did not change, and the table gives the times of the repeat. The cover was hit in every reset run (1,122 to 155,616 times), so each reset run reaches full two-reference estimation again.

Lines from the reports:

```
pipeline-m34         * The size of each state is 800 bits (rounded up to 100 bytes).
                     cover "a field after a completed field reaches its last row" hit 3914 times
                     4854435 states, 10337768 rules fired in 34s.
messages-v2m8-sdram  * The size of each state is 462 bits (rounded up to 58 bytes).
                     cover "a field matched against two references" hit 568536 times
                     cover "two references again after a reset" hit 155616 times
                     34523865 states, 130169122 rules fired in 175s.
vectors-core         cover "a packet dropped on a full ring" hit 2150376 times
```

The slowest run, messages-v2m8-sdram, used 191 s of its 300 s in the first pass on a loaded machine. It is the first run to cut down if the limit is reached.

## Broken variants

Every broken run ended with a counterexample of the expected kind.

| Run | Switch changed | First error reported | States |
|---|---|---|---|
| pipeline-m32-no-handshake | no done wait, no holds | row reads lines of another field | 8,586,543 |
| pipeline-m34-no-handshake | no done wait, no holds | row reads lines of another field | 3,839,323 |
| pipeline-no-done-wait | CORE_WAITS_DONE | row reads lines of another field | 2,251,169 |
| pipeline-eager-no-hold | EAGER_START on, WRITTEN_HOLD off | row reads lines of another field | 8,675,479 |
| pipeline-binary-counters | GRAY_CODE | row reads lines of another field | 6,351,619 |
| pipeline-early-release | RELEASE_AFTER_ROW | refill overwrites a line that the core is reading | 1,825,612 |
| pipeline-no-gate | REFILL_GATE | row reads lines of another field | 1,621,750 |
| pipeline-small-window | M = 23 at V = 7 | a waiting row has no line on its way | 1,072,727 |
| messages-ring-guard | RING_GUARD | capture overwrites a ring slot that the refill reads | 75,271 |
| messages-refill-gate | REFILL_GATE | row reads the wrong line | 44,840 |
| messages-follow-commits | FOLLOW_COMMITS | row reads the wrong line | 191,169 |
| messages-commit-count | COMMITS_CLEARED_AT_START | row reads the wrong line | 302,895 |
| messages-lowest-hold | LOWEST_HOLD | row reads the wrong line | 40,118 |
| messages-written-hold | WRITTEN_HOLD | row reads the wrong line | 36,557 |
| messages-done-wait | CORE_WAITS_DONE | capture overwrites a reference of the field being estimated | 209,933 |
| messages-row-abort | ROW_ABORT | deadlock | 420 |
| messages-event-order | EVENTS_TO_LAST_FIELD | end of no field | 22 |
| messages-broken-rows | EMIT_BROKEN_ROWS | field ends with rows missing | 433 |
| messages-start-waits | START_WAITS_FOR_RING on | deadlock | 135,558 |
| messages-sdram-abort | SDRAM_RESET_ABORT | deadlock | 1,642 |
| messages-flush | FLUSH_AFTER_RESET | deadlock | 212,844 |
| messages-command-tag | COMMAND_TAG, core reset | row reads the wrong line | 92,203 |
| messages-liveness | ROW_ABORT, deadlock check off | liveness violated | 737,548 |
| vectors-discard | DISCARD_TO_HEADER | packet does not start with a header | 353 |
| vectors-partial | HEADER_ENDS_PARTIAL | packet mixes words of two rows | 867 |
| vectors-publish | PUBLISH_AT_LAST | readout reads a word not yet written | 79 |
| vectors-full | DROP_WHEN_FULL | lost count does not match the rows dropped | 502 |
| vectors-pad | PAD_CUT_PACKETS | length entry inside a packet | 236 |

The verifier runs on three threads, so a variant that reaches two errors at a similar depth may report either, and the state counts differ a little from run to run. pipeline-no-gate reported the data invariant in this run and the overwrite in an earlier one. The broken targets therefore accept any ownership or data error of their model, and never a deadlock for a safety variant or the reverse.

## Margins

These variants pass and are run by `make -C formal/ordering findings`. They show which parts of the field-change handshake carry the safety in the pipeline model.

| Run | Switch changed | States | Time (s) | Result |
|---|---|---|---|---|
| pipeline-no-lowest-hold | LOWEST_HOLD | 5,353,584 | 35 | pass |
| pipeline-no-written-hold | WRITTEN_HOLD | 18,098,611 | 100 | pass |
| pipeline-no-holds | both holds | 18,307,399 | 108 | pass |
| messages-sdram-no-tag | COMMAND_TAG, sdram reset | 21,926,431 | 99 | pass |

We kept both holds and the tag. The holds pass here only because each side takes one cycle to turn, and the eager variant fails without the lines-written hold. The tag is needed for a core reset.

## Counterexamples during development

- **Stale commit count.** The first message model cleared a ring slot's commit count at the first commit of the new field. With the ring guard holding that commit back, the core sent the window command for the new field and the refill of the current slot copied the previous occupant's lines as line 0 and up (51.7 M states, invariant failed). The count is now cleared when the field writer takes the field start (rule 11).
- **Field taken as complete when the writer left it.** To save state we tried letting the refill read a ring slot freely once the field writer had left it. A field broken at line 0 was then refilled from old data, and the core started row 0 before the broken event reached it (176 k states). The refill follows the commit count even after the writer has left (rule 12).
- **Duplicate done after a core reset.** With a one-bit tag restarting at 0, the done report of the last command before the reset had the tag of the empty command sent after it, so the empty command's own done arrived when nothing waited (13.7 k states). A second run showed a done arriving before the empty command was even sent. The core now drops every done before it sends the empty command and one duplicate after (rule 9).
- **Deadlock after an sdram reset.** The core marked a field broken at the reset point only if it was not already broken. A field broken further down by a violation kept its line, and row 0 waited for lines that the reset refill would never write (242 k states, deadlock). The reset point now always lowers the broken line (rule 17).
- **Reference overwritten after an sdram reset.** After the reset the field writer restarts its ring at slot 0 and committed into a reference of the field in progress. That field's remaining rows were already broken, so nothing read it. We kept the writer's behaviour (rule 18) and narrowed the check to rows that still wait for refill.
- **Model faults, not protocol faults.** The pipeline model first stepped lowest needed after its field-change reset in the same edge and reported an overwrite. The vector model's first lost-count check spanned a reset, and its packet numbers overflowed in a subtraction. These were fixed in the models.

## Cut-downs

| Step | Model | States | Time (s) | Outcome |
|---|---|---|---|---|
| three slots, every change caught old or new bit by bit | pipeline, M = 32 | 12.5 M, queue still growing | 300 | time-out |
| two slots, same sampling | pipeline, M = 32 / M = 34 | 17.8 M / 22.7 M | 171 / 232 | pass, too close to the limit |
| liveness property on the two-slot run | pipeline, M = 32 | 17.8 M | over 300 | liveness proof stalled at about 700 states per second |
| one-line Gray steps caught at the first edge | pipeline, M = 34 | 3.6 M | 26 | pass |
| three slots with that sampling | pipeline, M = 34 | over 43.8 M | 300 | time-out |
| 2 lines per row, 4 ring slots, FIFO of 2 | messages, no reset | over 84 M | 300 | time-out |
| identities as a scalarset, FIFO of 1, counters within a field at once, line RAMs cleared at every command, 3 ring slots | messages, no reset | 26.9 M | 141 | pass |
| 1 line per row | messages, no reset | 4.3 M | 18 | pass |
| any reset, one per run | messages | over 60.8 M | 300 | time-out |
| one domain per run, with violations | messages, sdram / core | over 55.9 M / over 46.1 M | 300 | time-out |
| one domain per run, sdram and core without violations, reference slots in step | messages | 21.7 M / 1.07 M | 106 / 6 | pass |

What each cut leaves out is listed in the ordering note.

## Not checked

- A run with two resets, or a raster violation together with an sdram or core reset.
- Liveness in the video and sdram reset runs of the message model and in the pipeline model, where the proof did not finish. Rumur's deadlock check and the progress invariants stand in for it.
- The second reference slot in the pipeline model.
- A clk_usb reset, the ring freeze, capture FIFO overflow, parity and settings generation.
- The rules are not yet checked against RTL. The scenarios in `tests/cases/ordering_*.txt` are written for the testbench and have not been run.

## Release 1.0

`make model` ran again in the release run on a clean clone of commit
dbb7cbd (runs/release-1.0.md) and passed in 16 min 38 s: 41 runs, the 13
passing variants and the 28 broken variants with their expected
counterexample. The models did not change.
