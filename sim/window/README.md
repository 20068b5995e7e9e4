# Line window unit testbench

The testbench runs the field memory (me_fieldmem) alone under Verilator and checks the line window refill and its two line counters against the line window protocol of the specification. It is built at both window depths, M = 32 with V = 7 and M = 34 with V = 8, and the depth is compiled into each model.

The wrapper (tb_window_top.v) adds the crossing cells that the estimator places between the field memory and the core: me_sync on both counter buses and me_handshake for the window command and the events. Everything else is C++:

- a capture FIFO read side (show-ahead, 2,048 words) fed with small fields at a fixed line period,
- a pin-level SDRAM model at burst length 1 that stores every word and returns read data on sd_dq_in five cycles after the READ command,
- a core emulator on clk_core that plays the window reader,
- a shadow copy of the three slots of line RAMs, written from the lw_* port.

Every pixel word carries its field, line and word index and a check byte, so any word found in SDRAM or in a line RAM shows where it came from. Unwritten SDRAM and idle DQ cycles read as values that never decode.

## Core emulator

The emulator follows the specification's reader. At every field change it sets each lowest needed value to that of row 0, holds it for 8 clk_core cycles and sends the window command, then ignores the lines written counters until the command done event. Block row k starts when the current slot shows at least 8k + 24 lines written and each filled reference slot at least 8k + 25 + V. While row k is matched for a random number of cycles, lowest needed is held at 8k + 16 for the current slot and 8k + 15 - V for the references. It then moves up one line per clk_core cycle to the values of row k + 1.

The emulator reads every line of row k from the shadow RAMs at the start and at the end of the row. The current slot gives lines 8k to 8k + 7 and each filled reference slot lines 8k - V - 1 to 8k + 8 + V. Line L must hold line clamp(L, 0, H - 1) of the slot's field in RAM L mod M.

| Option | Matching cycles per block row |
|---|---|
| --reader normal | 52% to 88% of the time eight lines take to arrive |
| --reader slow | 146% to 229%, so the core falls behind capture |
| --reader fast | 1 to 24 |
| --reader mixed | 1 to 229%, random per row |

The option --release row moves lowest needed of the references only at block-row boundaries (line 8 floor((8k - V - 1) / 8), at least -V - 1). The option --ready row also makes row k wait for the whole block row that holds line 8k + 8 + V. Together they are the row-granular counters of the first version of the design (design review, DR-2). The option --roles keep leaves each field in its window slot from one command to the next, and the default moves every field to another slot at every command.

## Checks

| Check | Fails when |
|---|---|
| core read | a line read for a row is not the right line of the right field |
| ram write | a line RAM write holds no pixel word, a word of the wrong field, or a line that no window line maps to that RAM |
| unfilled slot | a slot marked not filled is written after its command |
| refill rule | line L is written while L + 16 >= lowest needed + M, with lowest needed as seen at the field memory input |
| line in use | the same, with the value the core emulator holds at that moment |
| lines written step | after the command done event, a counter changes by more than one Gray bit or by anything other than +1 |
| lines written early | a counter of a filled slot shows line L while a word of a line from -V - 1 to L is missing in the shadow RAMs, or L is past 8R + V |
| restart hold | the command done event is presented before all three counters have shown zero for 16 clk_sdram cycles after the command |
| event order | field events do not match the capture order, parity, generation, ring slot or end flags, a done event comes without a command, or a word taken from the event queue does not reach the core exactly once and in order |
| field commit | a field end event is accepted before every word of the field was written to SDRAM |
| sdram map | a pixel word is written away from its address in the SDRAM map, or a field uses two ring slots |
| sdram protocol | ACTIVE to an open bank, READ or WRITE to a closed bank, REFRESH with a bank open, or a mode other than CAS latency 3 and burst length 1 |
| capture fifo | the capture FIFO overflows |
| deadlock | the core emulator makes no progress for 40,000 clk_core cycles |
| finish | not every block row of every field is finished within the cycle limit |
| done sees zero | the core emulator takes a command done event while the synchronized lines written of any slot is neither zero nor a value held since the restart |
| values seen | a synchronized counter shows a value that its source did not hold within the last few destination cycles (lines written only while the core uses it, lowest needed except between the jump to row 0 and the command) |
| lowest hold | a window command reaches the field memory while lowest needed at its input is not the row 0 value of the emulator |
| refill gate | with --hold-row0, a filled slot does not stop exactly at line lowest needed + M - 17 while row 0 is held |
| lines written rate | with --check-rate, a lines written counter steps twice within one clk_core period |

A check that was never evaluated in a run fails that run.

## Crossings and ordering cases

The wrapper can delay either counter crossing by up to 31 destination cycles (--written-delay, --lowest-delay) and, with --skew, takes every changed bit one edge late at random, as a synchronizer flop that resolves late would. --core-sweep moves the clk_core period from 2.0 to 3.0 clk_sdram periods and back in steps of 0.1, one step per 500 clk_core cycles. --expect-fail names a check that must fail for the run to pass, and --allow-fail a check whose failure follows from it.

--event-hold N stalls the event path from the field start of field N. The wrapper then holds both the valid and the ready of the event handshake's source low, so no word is taken or lost. The core emulator sends no window command until the field writer's events have filled the eight-entry event queue, and the hold ends 100 clk_sdram cycles after the refill raises its done report against the full queue. The event order check fails unless that cycle was reached and the done report then leaves the queue right behind the eight words ahead of it. Cases ordering_done_queue_full_m32 and _m34 use 16-line fields, which fill the queue sooner.

The ordering cases of tests/cases/window_cases.txt use these options. window_depth.sh elaborates me_core and me_fieldmem at both depths and at M = 2V + 17, which must stop with an error. Cases listed in tests/known_misses.txt must fail. `make knobs` rebuilds the field memory with each knob of tests/cases/window_knobs.txt and passes when the named case fails.

## Decisions on the specification

- The three 11-bit counters of a bus are packed with window slot 0 in bits 10:0.
- Counter values 1 to 15 - V stand for no line, so a field memory may step through them after the restart. The first value that stands for a line is 16 - V (line -V - 1).
- The core emulator does not wait for slots that are not filled, and their counters are checked only for Gray steps.
- Ring slot, parity and generation are checked in both the field start and the field end event. The first-field flag is checked in the field start only. A new field must not take the ring slot of any of the three fields before it.
- Between a window command and its done event, a write of the slot's previous field is taken as the old fill draining and is checked against the release limit that held before the command.
- A done event that waits behind a full event queue reaches the port after the refill has started counting. The restart hold is therefore measured as the longest run of zero counters since the command, and the core may take the done event while a counter shows a value that the new window has reached.
- The release rule is checked against the highest lowest needed value seen since the command, because it only rises within a field and a refill may act on a value a few cycles old. The drop to row 0 just before a command therefore does not flag lines of the old fill.

## Running

```
make -C sim/window test
make -C sim/window selftest
```

The cases are listed in tests/cases/window_cases.txt as a name, the depth and the options. The case with the row-granular counters at M = 34 is expected to stop in a deadlock at block row 1 and passes only if it does. The selftest runs every planted fault in tests/cases/window_selftest.txt and passes a fault only when the run fails with the named check among its failures. DUT_DIR selects another field memory for a trial build.
