SDRAM controller and arbiter
============================

The field memory drives one 8M x 32 SDR SDRAM at 133.33 MHz (7.5 ns) with
CAS latency 3 and burst length 1. Every transfer is a row burst: one
ACTIVE, a READ or WRITE on every cycle along the open row, then a
PRECHARGE ALL. A 1080i field line is 480 words of one row, so a line
moves in one burst, and every burst leaves all banks idle. We give up
bank interleaving because the row bursts already keep the bus 99% busy
while they run, and an idle-bank state at every burst boundary makes
refresh and the timing rules simple to check.

Five clients share the controller: the field writer (capture), the
window refill, the vector ring writer, the vector ring reader and host
memory access. Refresh is internal and comes first.

Timing parameters
-----------------

The figures are those of a -7 class part at 133 MHz and are assumed,
not taken from a chosen device. Each becomes a Verilog parameter of
me_fieldmem in clk_sdram cycles, rounded up.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed figure
     - Cycles
   * - T_RCD
     - 15 ns
     - 3
   * - T_RP
     - 15 ns
     - 3
   * - T_RAS
     - 37 ns minimum
     - 5
   * - T_RC
     - 60 ns
     - 9
   * - T_RRD
     - 14 ns
     - 2
   * - T_WR
     - 2 clk
     - 2
   * - T_MRD
     - 2 clk
     - 2
   * - T_RFC
     - 66 ns
     - 9
   * - CAS_LATENCY
     - 3 clk
     - 3
   * - READ_LATENCY
     - output register, CL, input register
     - 5
   * - INIT_CYCLES
     - 100 us
     - 13,334
   * - REFRESH_LIMIT
     - 7.8 us
     - 1,040
   * - REFRESH_REQUEST
     - refresh asked for
     - 512

T_RCD, T_RP and T_RC take one cycle more than their figures need. A step
of SDRAM_PHASE earlier shortens one period of clk_sdram_out to 7.34 ns,
and two cycles then leave 14.84 ns against 15 ns at the SDRAM pins (eight
cycles 59.84 ns against 60 ns). T_RAS (37.5 ns) and T_RFC (67.5 ns) keep
0.34 ns after such a step. T_RRD never binds, because only one bank is
open at a time and T_RC already spaces two ACTIVE commands by 9 cycles.

Command schedule
----------------

After the power-on reset (rst_por_n), the controller holds COMMAND
INHIBIT with CKE high and DQM high for INIT_CYCLES from the release of
rst_sdram, then issues PRECHARGE ALL, two AUTO REFRESH commands T_RFC
apart and LOAD MODE REGISTER with 0x030 (burst length 1, sequential,
CL 3). DQM goes low with LOAD MODE REGISTER and stays low from then on.

The 100 us wait follows rst_por_n only, because it is a power-up rule
of SDR SDRAM. After a later SDRAM reset (SOFT_RESET bit 1, the reset
button, a PLL unlock) PRECHARGE ALL comes about 16 cycles after the
release of rst_sdram, followed by the two refreshes and LOAD MODE
REGISTER. The early PRECHARGE ALL also closes a bank that the reset
left open.

A burst of N columns starting at cycle a runs as below. The sequencer
decides on the cycle after the PRECHARGE and loads the next burst on the
cycle after that, so bursts follow each other with no other gap.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Command
   * - a
     - ACTIVE, bank and row
   * - a+1 and a+2
     - NOP (T_RCD)
   * - a+3 to a+N+2
     - READ or WRITE, one column per cycle, A10 low
   * - a+N+3 (read) or a+N+4 (write, T_WR)
     - PRECHARGE ALL, no earlier than a+5 (T_RAS)
   * - PRECHARGE + 3
     - next ACTIVE or AUTO REFRESH, no earlier than a+9 (T_RC)

A read burst therefore holds the bus N+6 cycles and a write burst N+7.
The commands leave me_fieldmem from registers, three cycles after the
sequencer decides them. The two stages in between cover the client's
block RAM read with its output register. The client's buffer is read
with fetch_en and fetch_col while the WRITE is in stage 0, the word
leaves the RAM output register while the WRITE is in stage 2, and the pin
register takes both, so write data go out with their WRITE in the same
cycle. The output register takes the place of the data register that the
clients kept after a read without it, so the fetch stays in stage 0 and
the burst timing on the pins is unchanged. Read data come back on
sd_dq_in READ_LATENCY cycles after the READ leaves, and a tag pipeline of
the same length tells each returned word's client, column and last flag.

.. list-table:: Write data of a WRITE decided in cycle d
   :header-rows: 1

   * - Cycle
     - Stage
     - Write data
   * - d+1
     - 0 (cmd0)
     - fetch_en and fetch_col at the client's buffer
   * - d+2
     - 1
     - word in the block RAM latch
   * - d+3
     - 2
     - word at the RAM output register, patched by the vector ring for columns 0 and 511
   * - d+4
     - pins
     - WRITE and sd_dq_out in the pin registers

The vector ring bursts end with column 511, which holds the word count,
so their last command jumps to that column. A host access is a burst of
one column at any column and lasts 9 cycles because of T_RC.

Bus turnaround
~~~~~~~~~~~~~~

A WRITE never follows a READ by fewer than CL + 2 = 5 cycles. The read
data of the last READ are then on the bus in the fourth cycle after it,
and the bus is idle for one full cycle before the controller drives it.
The burst schedule meets this by itself, because a read burst is
followed by PRECHARGE, T_RP and ACTIVE before any WRITE, and the
sequencer also holds a WRITE until a turnaround counter has run out.
No DQM masking is needed, so DQM stays low.

Refresh
~~~~~~~

A counter runs from the last AUTO REFRESH. From REFRESH_REQUEST cycles
on, refresh wins the next arbitration, which comes at the end of the
burst in progress. The longest burst is a 512-word capture line (519
cycles), so a refresh is issued at most 512 + 519 + 3 = 1,034 cycles
after the one before it, which is under the 1,040 cycles of 7.8 us. A
1080i line of 480 words gives 1,002. A refresh that would be late counts
once in RING_STATUS bits 31:16, and the testbench requires that count to
stay at zero.

Refresh costs about 12 bus cycles every 512 to 1,002 cycles, at most 2.3%
of the bus.

Arbiter
-------

The arbiter looks at the requests only when the sequencer is idle, and
takes them in a fixed order.

.. list-table::
   :header-rows: 1

   * - Priority
     - Client
     - Burst
     - Bus cycles
   * - 1
     - refresh
     - AUTO REFRESH
     - 12
   * - 2
     - field writer (capture)
     - one field line, written
     - 487 (480 words)
   * - 3
     - window refill
     - one field line, read
     - 486
   * - 4
     - vector ring writer
     - one packet and its count, written
     - 249 (241 words)
   * - 5
     - vector ring reader
     - 241 columns and the count, read
     - 248
   * - 6
     - host memory access
     - one word
     - 9

A burst once started runs to its end. Each client holds its request and
burst description until it is granted, and has at most one burst
waiting. The refill alone keeps a second burst in flight, because it
asks for its next line as soon as the last one is granted.

Worst-case latency
~~~~~~~~~~~~~~~~~~

The wait of each client is the burst in progress plus every burst of a
higher priority that can come first. The figures below are for 1080i, in
which a field line arrives every 2,200 / 74.25 MHz = 29.6 us, or 3,950
clk_sdram cycles.

- Refresh waits at most for one burst, 487 cycles (3.7 us).
- Capture waits for one burst and one refresh, 499 cycles (3.7 us). One
  capture burst per line period is all that can come ahead of the lower
  clients from this source.
- The refill waits for one burst, one refresh and one capture line, 986
  cycles (7.4 us), per line it asks for.
- The vector writer can wait behind a run of refill lines. While a field
  is estimated the refill moves at most 24 lines per block row, because
  the lowest-needed counters hold it back, so the writer waits at most
  24 x 486 + 8 x 487 + 62 x 12 = 16,304 cycles (122 us). At a field
  change the refill may bring in up to 3 x M + V + 1 = 111 lines in a
  row. That is M = 34 lines of each reference slot, and 43 of the current
  slot (lines -9 to 33) when the core is behind and the current field's
  lines are already committed, because the current field's lowest needed
  line at row 0 is line 0, not line -V-1. Counting the capture lines and
  refreshes that fall inside the wait, it grows to about
  111 x 486 + 16 x 487 + 124 x 12 = 63,226 cycles (474 us). The core
  cannot start row 0 of the new field until that
  refill has brought row 0's lines, so it sends almost nothing during
  that time.
- The vector reader and host access take what is left. Their wait is
  bounded by the same 474 us at a field change and is usually one burst.

FIFO depths
-----------

The three FIFOs at the field memory are sized from the latencies above.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Depth
     - Worst fill from the field memory side
     - Margin
   * - capture, 36 bits
     - 2,048 words
     - 1,002 cycles (7.5 us) of line wait and line burst at 18.56 M words/s, 140 words
     - 14 x
   * - vector, 34 bits
     - 512 words
     - 16,304 cycles (122 us) at one word per 40 clk_core cycles, 153 words; a field change adds at most the verdict and one row, 242 words
     - 2 x, plus the 511-word packet buffer of the ring writer
   * - readout, 36 bits
     - 1,024 entries
     - the reader waits while it is full, so no depth is needed for correctness
     - four 1080i packets

The field writer empties the capture FIFO into a one-line buffer and
asks for its burst only at the line end, so a burst never waits for
pixels. The same margin lets the writer stall for about 110 us on a full
event queue, which happens only while the core is held in reset. After an SDRAM reset the writer discards words up to the
next field start, which comes at least 20 blanking lines (590 us) ahead
of active video, so even the 100 us power-up wait does not fill the
FIFO.

The vector ring writer and reader each hold one whole packet in a block
RAM. The writer stores a packet only once its last word is in, and the
reader fetches a whole packet before it sends the length entry, so no
burst ever waits on a FIFO.

The capture and vector FIFOs read their block RAM through its output
register into a four-word look-ahead buffer, so a word reaches the reader
three clk_sdram cycles after its fetch, and the buffer and the skid behind
it hold six more words than the depths above. The ring reader takes four
clk_sdram cycles per word (fetch, the output register, the load of the
send word and its write into the readout FIFO), 33.3 M words/s against
the 15 M words/s that the USB FIFO drains.

Bandwidth
---------

The table gives the bus time per 1080i block row of 237.0 us (31,600
clk_sdram cycles) while active lines arrive.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Payload (MB/s)
     - Bursts per block row
     - Bus cycles
     - Share of the bus
   * - Capture writes
     - 64.8
     - 8 lines
     - 3,896
     - 12.3%
   * - Window refill, three fields
     - 194.4
     - 24 lines
     - 11,664
     - 36.9%
   * - Edge copies of the refill
     - 6.4
     - 0.79 lines on average
     - 386
     - 1.2%
   * - Vector words, written and read back
     - 7.8
     - 1 packet each way
     - 497
     - 1.6%
   * - Refresh
     -
     - up to 62
     - 744
     - 2.4%
   * - Host debug access
     - under 1
     -
     -
     -
   * - Total
     - 274
     -
     - 17,187
     - 54%

Row bursts move 480 words in 486 or 487 cycles, 99% of the peak rate,
so the 268 MB/s of the specification (274 with the edge copies) take 54% of the
bus against the 70% the specification assumes. The refill's 24 lines of a block
row take 87 us, well inside the 192 us in which the core matches the row
before, which is what lets it stay a row ahead.

The unit testbench runs full-width (480-word) lines at the video word
rate, 241-word packets and a host that stalls half the time, with the
core model matching each row for 150 us. The reference lines were ready
before the current lines in every row (zero wait), and the capture FIFO
peaked at 55 words.

Field memory behaviour at the edges
-----------------------------------

The specification leaves some cases of the field memory open. We settled
them as below.

- Ring slots. A new field takes the first slot after the last one
  written that is neither named by the window (the applied command or
  one still pending) nor one of the two fields written last. Those two
  are the next references even before the core names them.
- First field after an SDRAM reset. Its field start event carries the
  after-reset flag (bit 20), as after a video reset, because the capture
  FIFO may have lost the field start of the field before it.
- Missing field end. A field start inside an open field, or a video
  reset seen in mid-field, closes the open field with a field broken
  event at its next line (the count of lines committed) and a field end
  event with both valid bits clear.
- Refill of a field that stopped. Lines of the current field wait for
  their commit only while the field writer still has that field open.
  A field ended early is then refilled from whatever its rows hold, so
  the counters never stall. The core does not match those rows.
- Vector ring positions. Each estimated field opens the next of the
  eight slots, and a packet goes to position ROW of it. The verdict goes
  after the last row seen of its field, which is position R for a whole
  field. A verdict with no row before it goes to position R of the last
  window command.
- Lost packets. A field can open a slot only while the reader is not in
  that slot, so a whole slot is the unit of loss. Every packet that
  cannot be stored is counted, and so is a packet cut by a core reset
  (a header arriving before the last word of the previous packet). The
  count since the last stored header, saturated at 255, replaces bits
  7:0 of the next stored header.
- Bridge reset. The reader drops the packet it was sending when it sees
  usb_in_reset and goes on with the next stored packet once the bridge
  is out of reset. It starts no packet while the bridge is in reset.
- Events. Field events and the window-command-done event share an
  8-entry queue in front of the event handshake. The field writer stops
  taking capture words while the queue is full.
- RING_STATUS. A read arrives as a memory request with bit 60 set. The
  unit answers at once with the lost-packet count, the capture FIFO high
  water and the late-refresh count, and in the same cycle restarts both
  counts with that cycle's event and the high water at the current
  read-side level of the capture FIFO. Both counts saturate, and an SDRAM
  reset clears all three. In normal operation the field writer drains
  the FIFO as words arrive, so the high water stays below one unit of 16
  words and reads zero.
- SDRAM reset. Every port is held idle during the reset (no FIFO read or
  write, no event, no line RAM write, no memory response), the window
  has no filled slot until the next window command, and the vector ring
  restarts empty with its writer discarding words up to the next header.

Unit tests
----------

The unit testbench drives me_fieldmem alone with a behavioural SDRAM
that checks the power-up sequence, every timing parameter above, the
refresh interval, the bus turnaround and DQM, and returns read data
READ_LATENCY cycles after the READ. It runs with
`make -C sim/fieldmem test` (Icarus) at V = 7 and M = 32, with the
image's window (V = 8, M = 34) through `test-m34`, and under Verilator through
`test-verilator`.

.. list-table::
   :header-rows: 1

   * - Test
     - What it drives
     - What it checks
   * - capture
     - four fields of 20 lines x 16 words
     - event order and contents, ring slots, every word in its SDRAM row
   * - window
     - five fields of 21 lines, a core model walking the block rows, a second window command while a refill burst is in flight
     - every line RAM write (RAM index, word order, data, the lowest-needed rule), lines written in single Gray steps and never ahead of the RAMs, the 16-cycle hold before the done event, the window contents before and after every row
   * - vector
     - packets with readout stalls, a host pause over ten fields, a bridge reset in mid-packet, a cut packet
     - the stream against the packets, the ring map in SDRAM, eight packets lost and the LOST field, the stream resuming with whole packets
   * - host
     - a write in the first cycle after reset, then writes and reads
     - read data, a captured pixel read back
   * - video
     - a video reset in mid-field, a raster violation, a field while frozen
     - broken and end events, the after-reset flag, no events while frozen
   * - reset
     - an SDRAM reset in mid-line with capture, refill, a half-written packet and a host access under way
     - no port active in reset, a new initialization, the first field flagged, the stream restarting with whole packets, a host access right after the reset
   * - traffic
     - 1,920-pixel lines at the video word rate, 241-word packets, a host stalling half the time, host reads
     - no wait for reference lines once the current lines are in, capture FIFO under 2,048 words, vector FIFO under 512

`make -C sim/fieldmem selftest` runs the same checks on thirteen broken
inputs (a corrupted SDRAM word, wrong timing and latency parameters, a
late refresh, a wrong window depth, tampered events, line RAM data and
stream words, a port active in reset, a source too fast for the writer,
a core that releases lines a row late) and passes only if each one
fails.
