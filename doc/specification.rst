Motion estimator specification
==============================

The estimator gives one motion vector per 8x8 block of every field of a
1080i60 source. It matches each field directly against the two fields
before it, field n-1 of opposite parity and field n-2 of the same
parity, so nothing is deinterlaced first. The design is written as it
would be for the SoC, with clock gates, a clock divider, SRAM macros and
a register map. The FPGA image maps it onto an LFE5U-85F in the CABGA554
package at speed grade 8. The bit-exact C++ model is the reference for
every vector word and packet that the RTL produces.

The ports, packets and registers are given in the interface note. This
note gives the algorithm, the sizes and margins behind the design, the
clocks, resets and recovery rules, the internal interfaces and the trace
unit. The pin plan is in the implementation note.

Algorithm
---------

Geometry
~~~~~~~~

A field has W active samples per line and H active lines, set by the
raster registers (W = 1920 and H = 540 for 1080i). Luma is Y[9:2] of the
active samples, and chroma is not used. A field has W/8 block columns and
R = ceil(H/8) block rows (240 x 68 = 16,320 blocks at full size). Block
(bx, by) covers pixels 8bx to 8bx+7 of field lines 8by to 8by+7.

We write F[y][x] for pixel x of line y of a field. Every line read
outside the field takes the nearest field line, so a read of line y gets
line clamp(y, 0, H-1). This covers the padding of the last block row
(lines 540 to 543 repeat line 539) and the edge copies of the line window.
Horizontal reads never leave the line, because the candidate clamp keeps
both reference patches inside it.

The F bit of a field is its parity p. Field line y of a field with parity
p lies on frame line 2y + p.

Vectors
~~~~~~~

A vector (vx, vy) is the motion from one field to the next. vx is in
pixels and vy in quarter frame lines. The search range is V field lines,
so every candidate is clamped to vy in [-4V, +4V], and to vx in
[-64, +63]. The image is built with V = 8, which gives vy in [-32, +32].
V is a parameter of the RTL and the model. Its other setting, V = 7 with
vy in [-28, +28], is simulated in CI and is not released.

Prediction
~~~~~~~~~~

For a candidate (vx, vy) of block (bx, by) in field n with parity p, the
predicted pixel at x = 8bx + i and field line y = 8by + j is built from
three lines of field n-1 (F1) displaced by (vx, vy) and three lines of
field n-2 (F2) displaced by (2vx, 2vy):

.. code-block:: text

   phase  = vy mod 8                        (0 to 7)
   a1     = p + floor(-vy / 8)              (centre line offset in F1)
   a2     = floor((2 - vy) / 4)             (centre line offset in F2)
   acc    = sum over t = 0..2 of C[b][phase][t]   * F1[y + a1 + t - 1][x - vx]
          + sum over t = 0..2 of C[b][phase][3+t] * F2[y + a2 + t - 1][x - 2vx]
   pred   = clamp((acc + 128) >> 8, 0, 255)

The shift is arithmetic, so it rounds toward minus infinity. b is the
coefficient bank: 0 with two references and 1 with field n-1 only.

The offsets follow from the frame positions. The wanted sample of F1 lies
at field line y + (-vy + 8p - 4)/8 and that of F2 at y - vy/4. Taken in
eighths of a field line, the residual of F1 against its centre tap is
r1 = ((-vy) mod 8) - 4 and that of F2 is r2 = 2((2 - vy) mod 4) - 4.
Both depend on the phase alone, which is why eight phases suffice. Tap t
of F1 then lies (8(t-1) - r1)/4 frame lines from the wanted position, and
tap t of F2 lies (8(t-1) - r2)/4 frame lines from it.

At phase 4 (odd whole frame lines per field, the critical velocity) both
residuals are zero and the samples of the two fields fall on the same
frame lines, so they carry no new information. Bank 0 then uses field n-1
only.

Coefficients
~~~~~~~~~~~~

Each phase has six signed 10-bit coefficients that sum to 256. The
coefficient generator derives them from the tap positions x_k above:

- Bank 0, phases other than 4: the weights w_k over all six taps that
  minimize sum of w_k^2 (1 + x_k^2) subject to sum w_k = 1,
  sum w_k x_k = 0 and sum w_k x_k^2 = 0. The penalty keeps the weight on
  the nearest samples, and the constraints make the filter exact for
  quadratic luma profiles.
- Bank 0, phase 4, and bank 1 at every phase: the same problem over the
  three field n-1 taps, which gives the quadratic Lagrange interpolator.
  The field n-2 coefficients are zero.
- Each weight becomes round(256 w_k), with halves rounded away from zero.
  The difference between 256 and the sum is then added to the tap with
  the largest magnitude of w_k, the lowest tap on a tie.

The generated table is loaded into the engines' coefficient RAMs by the
host. Until then every coefficient RAM reads zero after a core reset, so
every prediction is zero.

Cost and selection
~~~~~~~~~~~~~~~~~~

The cost of a candidate is the sum of the absolute differences cur - pred over the 64 pixels of
the block, where cur = F0[8by + j][8bx + i] of field n, plus the penalty
of its slot from PENALTY_LO and PENALTY_HI, saturated at 16,383. The
lowest cost wins, and a tie goes to the lower slot.

Each engine also forms the signed sum D of cur - pred over the same 64
pixels, from -16,320 to +16,320 (15 bits), and the offset cost, the sum
of \|cur - pred - m\| over the 64 pixels with the offset
m = floor((D + 32) / 64), from -255 to +255. The offset cost is from 0 to
32,640 (15 bits). Every candidate has its own m, so a candidate whose
phase predicts another level gets another m. D is known only after the
last pixel, so the engine keeps the differences in a delay line and
forms the offset cost in a second pass, 19 clk_core cycles after the
cost, while it matches the next candidate.

A fade or a flash moves every predicted pixel of a block by about the
same amount, whatever the bank and phase, and m takes that amount out of
the offset cost while the differences of both signs around it stay in.
The winner is still chosen by the cost, which a step of tens of codes
makes almost the same for every candidate, so a flashed field has poorer
vectors and its figure rises about 2.5 to 3 times. The offset cost feeds
the scene-cut figure only and changes no winner.

The horizontal activity of a block is the sum of \|cur(x + 1) - cur(x)\|
over the seven pairs of each of its eight lines, from 0 to 14,280
(14 bits). It also feeds the figure only.

Candidates
~~~~~~~~~~

Every block has eight candidates. Each is a base vector plus an update,
clamped as above for its own block.

.. list-table::
   :header-rows: 1

   * - Slot
     - Base
     - Update
     - Default penalty
   * - 0
     - zero vector
     - none
     - 0
   * - 1
     - previous field's vector at (bx, by+1)
     - none
     - 8
   * - 2
     - previous field's vector at (bx+1, by)
     - none
     - 8
   * - 3
     - this field's vector at (bx+1, by-1)
     - none
     - 4
   * - 4
     - this field's vector at (bx-1, by-1)
     - none
     - 4
   * - 5
     - as slot 3
     - U1
     - 24
   * - 6
     - winner of (bx-1, by); at bx = 0 this field's vector at (bx, by-1)
     - none
     - 0
   * - 7
     - as slot 6
     - U2
     - 24

A base outside the field reads as the zero vector, and so does a stored
vector whose valid bit is clear. The previous field's vectors are the
winners of the estimator field before, indexed with that field's own
block columns, and a temporal base outside the block grid of either field
reads as zero. The clamp is

.. code-block:: text

   vy = clamp(base_vy + update_vy, -4V, 4V)
   vx = clamp(base_vx + update_vx, max(-64, -4 (W/8 - 1 - bx)), min(63, 4 bx))

The horizontal limits keep pixels x - vx and x - 2vx inside the line for
every pixel of the block.

Updates
~~~~~~~

A counter c restarts at zero at every estimator field change and
advances by one after every block, in raster order, whether the block is
matched or not. U1 is entry c mod 16 of the table below and U2 is entry
(c + 5) mod 16.

.. list-table:: Update table (vx, vy)
   :header-rows: 1

   * - Entry
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Update
     - (0, 1)
     - (0, -1)
     - (1, 0)
     - (-1, 0)
     - (0, 2)
     - (0, -2)
     - (0, 4)
     - (0, -4)
   * - Entry
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Update
     - (2, 0)
     - (-2, 0)
     - (0, 8)
     - (0, -8)
     - (3, 0)
     - (-3, 0)
     - (1, 2)
     - (-1, -2)

Vector store
~~~~~~~~~~~~

Every block of every field writes its winner to the vector store, with
its valid bit. A block that is not matched writes the zero vector with
the valid bit clear. The slots of this field read the bank being written
and the temporal slots read the bank of the estimator field before.

A block reads this field's bank only after every block named by its
slots 3 to 7 has written its winner. A winner is written 58 clk_core
cycles after its block is issued and blocks are issued at least 36
cycles apart, so with four or more block columns those blocks are always
written in time. With fewer, the block waits, so every block row after
the first takes 65 cycles at one block column and 101 at two once its
lines are in. Three columns lose no cycle.

Validity and flags
~~~~~~~~~~~~~~~~~~

A stored field is a valid reference for field n only if all of these
hold at the estimator field change into field n:

- the field writer committed every line of it to SDRAM,
- its whole raster was valid, from its field start to the next,
- its settings generation equals that of field n,
- its parity differs from that of the field captured before it, a test
  that is skipped for the first field captured after a video reset, a
  clock loss, a core reset or a ring freeze,
- no clock loss, video, SDRAM or core reset, and no raster violation in
  any field, has occurred since its field start, other than a raster
  violation of field n itself,
- the field writer has not seen a ring freeze (CORE_CTRL bit 2) between
  its field start and that of field n,
- no field captured after it and before field n was flagged as a scene
  cut (next sections).

The references' status is taken once at the field change and holds for
the whole field. A raster violation or clock loss in field n at active
line L (L = H when all active lines were good) makes block row k invalid
when min(8k+7, H-1) >= L, so the padding of the last row never counts.
A line runs from its EAV to the next EAV, and capture checks a line and
ends it as good at that next EAV. A fault found at an EAV in the length,
the SAV or the active part of the line that ends there, or in the
protection bits of the EAV itself, is therefore placed on the line that
the EAV ends, because that line never gets a good end and is never
committed. A V bit that does not fit the raster is placed on the line
that the EAV starts, and a bad SAV on its own line. It clears the
reference status of every stored field for later fields only, so a row
that ends above line L is matched as usual whatever the timing of the
report.

.. list-table:: Row outcome
   :header-rows: 1

   * - Field n-1
     - Field n-2
     - Field n lines of the row
     - Row
   * - valid
     - valid
     - good
     - matched with bank 0, VALID set
   * - valid
     - not valid
     - good
     - matched with bank 1, VALID and SINGLE set
   * - valid
     - any
     - hit by a violation
     - not matched, BROKEN set
   * - not valid
     - any
     - any
     - not matched, NOREF set, and BROKEN if hit

CORE_CTRL bit 1 forces bank 1 and the SINGLE flag while field n-1 is
valid. A valid field n-2 is still read then, through bank 1's own field
n-2 taps, which are zero in the generated table. The vector word of a
matched block carries the VALID and SINGLE flags of its row, and the
vector word of any other block is zero.

After every block row of field n, the verdict packet follows with ROW
127. Its VALID bit is set when the whole raster of field n was valid and
every line was committed, and its BROKEN bit when a raster violation,
clock loss or video reset hit field n at any point up to the next field
start (after an SDRAM reset, see the resets section). Its NOREF bit is
set when field n-1 was not a valid reference. A field whose active lines
were all good but whose vertical timing failed later, such as a source
that changes to 1080p30 in mid-field, gives valid rows and an invalid
verdict. The host must discard a field whose verdict is invalid.

Estimator field change
~~~~~~~~~~~~~~~~~~~~~~

The estimator changes field on its own schedule, after the last block of
field n. It then takes the queued start of the next captured field,
swaps the vector banks, restarts the update counter, takes the new
parity and settings generation, advances its field sequence number and
moves the window roles. In 1080i the F bit changes while the last block
row is still being matched, which is why the field start is queued
rather than taken from the F edge.

A field starts at the EAV whose F bit differs from that of the line
before, so the first line seen after a reset is never a field start. The
core holds two queued field starts, and a third drops the older one.
Capture goes on storing fields in the eight ring slots while the core is
held, and only the slots of the two newest starts and of their
references are sure to hold their own fields when the hold ends. A start
that was dropped gives no packets, but its field was stored and counts
as the field captured before the next one, also as a reference. The
older start kept is timed by the watchdog from its arrival, so it is
given up when its age passes the bound. Such a hold occurs when a field
is sized larger than the source sends, for example a field on the 1080i
reset values after a core reset on a reduced raster, which the core
estimates as 68 unmatched rows of 240 blocks (about 11.8 ms).

Each field start carries the settings generation that capture took it
with, and the core sizes the field (W and H) from the settings of that
generation. It holds the generation on the register file ports and the
one before it, because capture applies new settings only at its next
field start. A start with any other generation was taken with settings
that the core no longer has, and the core drops it, so that field gives
no packets. This is the case for a field whose F edge falls within a
core reset, or after it but before the register file's settings word
has reached capture, because the reset restarts the generation at 0.

Every field that capture starts is estimated and gives all its packets,
except a start that the core drops at an SDRAM reset, for its
generation or while CORE_CTRL bit 0 (estimate enable) is clear. While
that bit is clear the core starts no field, and once it is idle it drops
every field start that it holds or receives, so those fields give no
packets. A field being estimated when the bit is cleared is finished,
and capture goes on storing fields. After the bit is set again the next
start that the core holds or receives is estimated as usual.
The field sequence number counts estimated fields, restarts at zero after
a core reset and is kept through video and SDRAM resets.

Recovery
~~~~~~~~

After the input returns at field g, field g gives invalid vectors (no
valid field n-1), field g+1 gives valid single-reference vectors and
field g+2 full vectors, without any host action. The parity test is
skipped for field g because the field captured before it was cut by the
loss.

The estimator resumes the same way after a ring freeze. While CORE_CTRL
bit 2 is set, capture starts no field and the field writer drops a field
start that reaches it, so the stored fields stay as they are while the
host reads them back. A field whose start the field writer took before it
saw the freeze is captured and estimated as usual. The first field written
after the release is field g. The fields stored before the freeze may be
any number of field periods old, so they are no references for it, and
its parity test is skipped because the fields held back can leave two
fields of one parity in a row. The field writer marks that field in its
start event (see Events to the core). Field g gives no figure, field g+1
only seeds the figure and field g+2 is the first field decided again, so
a freeze never flags a cut.

Progress watchdog
~~~~~~~~~~~~~~~~~

A stall that no event reports, such as a refill that waits for a line
commit that never comes, would hold the estimator in field n for good.
The core therefore times every field from the arrival of its field
start. When field n, even matched at the full block rate from then on,
can no longer leave the core a guard ahead of the start of field n+2
(the bound of the next section), the core gives it up:

- no new block row is started, and a row already started is finished,
- every row not started is written as a header with BROKEN set and
  VALID and SINGLE clear (NOREF as for the field), followed by W/8 zero
  words, one word per clk_core cycle,
- the verdict is written with BROKEN set and VALID clear, without
  waiting for the field end,
- WATCHDOG_COUNT counts the firing and trace event 11 is raised.

The field then counts as a field with a raster violation at line 8k,
where k is its first row not started, and k = R when every row had
been started. It is no reference for any later field, and it clears the
reference status of every older stored field. A start of field n+1
that was queued before the watchdog fired carries reference bits taken
too early, so the core masks them at the field change with a per-slot
mark of abandoned fields. Field n+1 is therefore estimated with NOREF,
field n+2 with a single reference and field n+3 with two, as after a
raster violation. The vector store keeps no words for the rows given up,
which is safe because field n+1, the only field that reads that bank as
its temporal candidates, is not matched.

The rows given up start no block in the pipeline, so groups 0 and 1 of
the trace unit give no sample for their blocks.

The watchdog watches a field only when the bound is armed, that is
when the length of each parity has been measured (see the next section)
with the settings generation of the field. Until then, for instance on
the first three fields after a core reset or a SETTINGS_APPLY, a stall
holds the estimator as before.

Scene cut
~~~~~~~~~

The core decides for every estimated field whether it is the first field
of a new scene. A field matched across a cut costs far more than the
field before it, which was matched within its own scene, so the decision
compares the offset cost of the two fields, each taken per unit of the
detail of its own field.

E is the sum over the matched blocks of field n of the lowest offset
cost of each block's eight candidates, saturated at 16,383, A is the sum
of their activities, and N is their number. The figure of field n is

   S = floor(4096 E / (A + N)),

and S = 0 when N = 0. S is the field's offset cost per unit of its
own detail, so a calm field matched against a busy reference stands out
by the detail of the reference, and a busy scene is not flagged for its
own. E and A + N fit in 28 bits (16,320 x 16,383 = 267,370,560 and
16,320 x 14,281 are below 2^28), and S is at most 4096 x 16,383 because
A + N is at least N, so it fits in 27 bits and never saturates.

S is given only by a field whose verdict has VALID set and NOREF clear.
Such a field has every block row matched, so S covers the B = (W/8) R
blocks of the field and N = B. A field that is
broken, given up by the watchdog, not committed or matched with NOREF
gives no figure.

The cut state carried into field n holds three things: the figure P of
field n-1, if it gave one, whether field n-1 was flagged, and the base Q,
the figure of the last field before n that gave a figure and was not
flagged. The settings (the enable, RATIO and FALLBACK in sixteenths, and
FLOOR per block) are taken from CUT_CTRL at the field change into field
n. Field n is decided as follows:

- no figure from field n: not decided, not flagged, and the state
  carried into field n+1 holds no figure,
- a figure, but no carried figure or the enable clear: not decided, not
  flagged, and field n seeds the state with P = Q = S,
- a figure and a carried figure from a field that was not flagged (then
  Q = P): decided, and flagged when 16 S > RATIO x P and E > FLOOR x B,
- a figure and a carried figure from a flagged field: decided, and
  flagged when 16 S > FALLBACK x P, 16 S > RATIO x Q and E > FLOOR x B.

The state carried into field n+1 then holds P = S and whether field n was
flagged, and Q = S when field n was not flagged, else the Q carried into
field n. The fall-back test lets two cuts in consecutive fields both be
flagged, and flags a cut into a busier scene once, because the field
after it is matched within the new scene and falls well below the
flagged field. The test against the base ends a run of flags that a
field flagged within its scene would start. The field after a flagged
field is matched with SINGLE and without temporal candidates, so within
one scene it costs about as much as the flagged field or more, and the
fall-back test alone would flag every later field of the scene. The floor
keeps a still or nearly black scene, whose offset cost is near zero, from
flagging on noise, since its activity is near zero too and S can still
be large.

The state and the settings change only at estimator field changes. An
event that breaks the history (core, video or SDRAM reset, clock loss,
SETTINGS_APPLY, a ring freeze, a raster violation or a watchdog firing)
reaches the cut state only through the fields that it leaves without a
figure. These are the field it hits, if any, and the first field started
after it, which is matched with NOREF. The decision of a field therefore never depends on
the cycle in which such an event met it. A core reset empties the state.
An SDRAM reset leaves the state and a pending per-slot mark as they are.
Every stored field and every queued start loses its reference status at
the reset, and every field that the reset meets gives no figure, so the
mark can change no outcome after it.

A field flagged as a cut keeps its vectors as matched, and its verdict
has CUT set. At the field change into field n+1 the core applies a
per-slot mark that clears the reference status of every stored field
captured before field n, as it does for a field given up by the
watchdog, because the start of field n+1 is normally queued before the
decision with its reference bits. Field n+1 is therefore matched against
field n alone, with bank 1 and SINGLE, and its temporal candidates
(slots 1 and 2) read the zero vector, because field n's vectors were
matched across the cut. Field n+2 is matched with both references. Every
flagged field raises trace event 12 and counts in CUT_COUNT.

The core decides when it writes the verdict of field n, which is after
the last block of field n and after its field end is known, and before
the field change into field n+1. S is formed by restoring division, one
quotient bit per clk_core cycle once every row of the field is out and
the block pipeline has run empty, and the verdict waits for it, so it
leaves at most 80 cycles (1.6 us) later than the field end alone would
allow. That changes
neither the cycle budget per block nor the latency to field n+2 in any
measurable way.

Some cuts are not flagged by this rule:

- a cut into field g+1 after a recovery, a ring freeze, a SETTINGS_APPLY
  or a core reset, when field g was matched with NOREF, because field g+1
  only seeds the figure,
- a cut into a field that gives no figure, and a cut into the field after
  it, which only seeds the figure,
- a cut into a scene whose offset cost E stays at or below FLOOR per
  block, such as a cut from one still, flat scene to another,
- a cut whose figure stays at or below RATIO/16 times that of the field
  before it, because noise or texture near the vertical Nyquist limit of
  a field, which the interpolator cannot follow, raises the figure of a
  field matched within its scene while the figure of a cut depends on
  the detail of the two scenes alone (4.01 times under noise of 3 codes
  on the generated cut sequence, the lowest of the committed cuts),
- every cut while the enable is clear.

The defaults RATIO = 48, FALLBACK = 13 and FLOOR = 4 were fixed from
the generated sequences of the sequence note and the reduced-raster cut
scenarios of the testbench.

Sizes and margins
-----------------

Block rate
~~~~~~~~~~

A 1080i line lasts 2,200 / 74.25 MHz = 29.63 us, so the eight lines of a
block row arrive every 237.0 us. While active lines arrive, the core must
finish 240 blocks per 237.0 us, 1.013 M blocks/s, slightly above the
field average of 16,320 x 60 = 979,200 blocks/s. At 50 MHz that leaves
49.4 clk_core cycles per block.

Matching eight candidates of 64 pixels at 16 pixels per cycle takes 32
cycles. We aim at 40 cycles per block, 9,600 cycles (192 us, 81% of the
row period) per block row, and allow at most 44 (211 us, 89%). The rest
covers the wait for the current field's lines and the start of each row.
The core clock is 50 MHz rather than the 60 MHz limit because 40 cycles
at 50 MHz already meet the row period and every path gains 3.3 ns.

The full 1080i run at V = 8 read 36 cycles per block and 8,662 per block
row (BLOCK_CYCLES 0x21D60024) on the edge sequence, whose first and last
block rows reach vy = +32 and -32 in both parities. That run used the
working tree after e25e354 (runs/tb-full1080i-v8.md). Release 1.0 read the
same value at V = 7 (runs/tb-full1080i.md). The figure does not depend on
V, because a fetch reads ten lines of each reference field at either
setting.

Latency
~~~~~~~

Block row k of field n starts once line 8k+7 of field n is in the window.
Each row's lines arrive 237.0 us apart and the core needs at most 211 us
per row, so it keeps up, and the last row ends about 0.3 ms after the
last active line (capture, SDRAM commit and refill, then one row of
matching). Field n+2 starts one field period (16.68 ms at 59.94 Hz)
after field n+1 starts, which is itself 2 or 3 lines (59 or 89 us) after
the last active line of field n. The margin to the limit is therefore
above 16 ms and is measured in FIELD_MARGIN. The bound does not depend
on V, because the reference lines that row k needs beyond line 8k+7
belong to fields committed one and two field periods earlier. The full
1080i run at V = 8 read FIELD_MARGIN 825,294 cycles (16.51 ms), as at
V = 7, and the last verdict byte of a field left the USB port at least
16.22 ms before field n+2 started, 15 us less than at V = 7
(runs/tb-full1080i-v8.md).

That derivation rests on rows whose lines arrive one row period apart.
In a field of few block rows the refill of row 0's lines, 10 + 2V of
each of the three slots, no longer hides behind the arrival of the
field's lines. On any raster the latency to field n+2 holds when every
field lasts at least

  L = max(F + R C + E, X + F' + G),

where k = 1 / (1 - (W/4 + 7)/P - 0.023), P the line period in clk_sdram
cycles, stretches a run of bursts by one capture burst a line and by
refresh, and

- F = (3 (10 + 2V)(W/4 + 6) + W/4 + 7) k clk_sdram cycles is the refill
  of row 0's lines, and F' the same for the longest refill run at a field
  change, 3 (8R + 2V + 2) lines and at most 3M + V + 1 = 111 in place of
  3 (10 + 2V),
- C is a block row, 36 W/8 + 22 clk_core cycles (65 and 101 with one and
  two block columns), or 24 (W/4 + 6) k clk_sdram cycles for the next
  row's lines where that is longer,
- E = 512 clk_core cycles covers the field change, the window command,
  the pipeline drain, the figure division and the verdict,
- X = 10 (W/4 + 7) k clk_sdram cycles + C + E is the most that a field
  runs on after its last active line: the commit of that line, its
  refill and that of up to seven copies that fill its row, behind at most
  one other burst, then the last row,
- G is the guard of the Watchdog bound section.

A field whose lines are all in when it starts takes at most F + R C + E,
so the first term keeps the core from falling behind. A field then ends
at most X after its last active line, its last packets can wait in the
vector ring behind the refill run of field n+1, at most F', and they
then leave the USB port within G, the margin at which the watchdog gives
a field up. The second term therefore keeps every verdict in time and
every healthy field from being given up. On 1080i the terms are 12.1 ms
and 0.90 ms against fields of 16.65 and 16.68 ms, and on the raster of
400 samples, 64 active samples, three block rows and fields of 30 and
31 lines that most testbench scenarios use, 43 and 61 us against 162
and 167 us.

The raster of the Watchdog bound example lies outside the condition:
one row of 960 samples in lines of 1,000 samples needs fields of 339 us
(25.1 lines), and its fields of 12 and 13 lines last 162 and 175 us. On
a raster outside the condition, verdicts can leave the USB port after
field n+2 starts, also of fields that the watchdog does not give up,
and the watchdog can give fields up. The condition is sufficient, not
necessary. tb_watchdog_short_field and tb_watchdog_short_field_wide
lie outside it, with fields of 10 lines where it asks for 17.5 and 16.6
lines, and keep every verdict in time. In 46 scratch rasters of one to five
block rows, every one inside the condition kept every verdict in time.
One row of 960 samples in lines of 1,000 samples, after two blanking
lines, kept up with fields of 17 and 18 lines but not of 17 and 17
(runs/latency-rasters.md).

Watchdog bound
~~~~~~~~~~~~~~

Field n+2 starts one field of each parity after field n, so the last
word of field n must leave the core by then. The core measures the
length of each parity as the clk_core cycles from a field start that it
takes to the next one, when both carry the same settings generation,
their parities differ and no raster violation, raster failure at the
field end, video or SDRAM reset lies between them. A field with any of
these is not counted, so an early F edge cannot shorten the bound. The
last such length of each parity is the one in use, and D is their sum.
The bound is armed once both lengths have been measured with the
settings generation of the field.

A field that runs healthy from now on needs at least 36 cycles for every
block that it has not issued, since a block issues at most every 36
cycles, and it may also wait for its lines. We keep that work,

  K = 36 x (blocks of field n not yet issued),

in a register that is loaded with 36 (W/8) R at the field change and
falls by 36 at every block issued. The bound in clk_core cycles after the
field start is

  B = D - D/256 - (10 W/8 + 1,024) - K,

saturating at zero, and the field is given up when its age reaches B,
that is when even at the full block rate it could no longer leave the
core G = D/256 + 10 W/8 + 1,024 cycles before field n+2 starts. A field
that can still leave the core G ahead of field n+2 needs at least K more
cycles, so its age stays below B and it is never given up, whatever its
rows take against its field length. The bound rises by 36 cycles with
every block, as fast as the age while the core issues at the full rate.
A field of one long block row (960 of 1,000 samples, 8 active lines, 12
and 13 lines a field) issues its 120 blocks only after its last line has
arrived, and B reads 16,835 - 65 - 2,224 - 4,320 = 10,226 before the row
and 14,546 after it.

The guard G covers what follows the last block:

- D/256 covers drift of the video clock against clk_core between the
  measured fields and field n+2, 3,900 ppm of two fields, and the jitter
  of the field starts at the core (a few cycles),
- 10 W/8 is the USB readout of the last row packet at the 20 MB/s of the
  host bridge (4 W/8 + 8 bytes at 2.5 cycles a byte, less 20 cycles),
- 1,024 cycles cover the pipeline drain (96), the figure division (80),
  the verdict (5 words and 20 bytes on the link), the 15 bytes queued in
  the bridge, a 44-byte trace packet ahead of each of the last two
  packets and the vector ring (a few microseconds).

When the watchdog fires at B, the row in progress finishes within the
36 cycles a block that K holds for it (one and two block columns take
65 and 101 cycles a row, see Vector store, up to 29 more, within G), and every row not started is
written at one word per cycle, W/8 + 1 cycles against the 36 W/8 that K
holds. On the link a row takes 10 W/8 + 20 cycles, within its 36 W/8 for
every raster. G covers the last row and the verdict, but not the refill
run at the change to field n+1 that they can wait behind in the vector
ring: the current slot alone, because field n+1 is matched with NOREF,
min(8R + 2V + 2, M + V + 1) lines, 184 us on 1080i. The flushed words
therefore leave the USB port before field n+2 starts when the rows not
started leave that run over in K, at least 25 W/8 - 131 cycles a row
(36 W/8 held against W/8 + 1 in the core and 10 W/8 + 130 on the link
with a trace packet), as two rows do on 1080i. After a firing during the
last block row nothing is left over, and the verdict can leave up to the
whole run later than G provides for: on 1080i up to 53 us after field
n+2 starts with no drift (184 us against the 130 us of D/256).

The two aims meet in G. A field whose last block would issue within G
of field n+2, and which could still leave the core in time, is given
up, because its last row packet could not leave the port in time. A
trace dump adds a 44-byte packet ahead of each row packet, 110 cycles,
which K covers only with five or more block columns. With fewer, a
stalled field given up with rows not started can leave the port up to
130 - 26 W/8 cycles a row late (7,072 cycles at most, 68 rows of one
column). WATCHDOG_BOUND reads B as it stands, or zero until both lengths
have been measured.

The hardware uses only adders. The sum, the guard and D - G each take a
registered stage, and 36 (W/8) R is formed by shift and add over the
seven bits of R. The watchdog waits 12 cycles after the field change,
before the first block can issue, for these to settle on the new field.

.. list-table::
   :header-rows: 1

   * -
     - r64 (400 x 30 and 400 x 31 lines)
     - 1080i60 (2,200 x 563 and 562 lines)
   * - field lengths, clk_core cycles
     - 8,081 and 8,350
     - 834,074 and 832,593
   * - D, field n+2 starts at
     - 16,431
     - 1,666,667 (33.3 ms)
   * - G = D/256 + 10 W/8 + 1,024
     - 64 + 80 + 1,024 = 1,168
     - 6,510 + 2,400 + 1,024 = 9,934
   * - K at the field change, 36 (W/8) R
     - 864
     - 587,520
   * - B at the field change
     - 14,399
     - 1,069,213 (21.4 ms)
   * - B after the last block, D - G
     - 15,263
     - 1,656,733 (33.1 ms)
   * - normal end of field n, about
     - 8,100 (162 us)
     - 845,000 (16.9 ms)

A field ends normally about one field length after its start (the
latency section), with every block issued, so on 1080i it has 16.2 ms
in hand before it could be given up. Field n+1 changes in after the flush
of field n, with an age below D - K, and its lines are all in, so it
issues at the full rate and keeps its age below its own bound.

The case that sets the readout time after a firing is a field given up
with no block issued, while a trace dump runs and the host sends no
request. Every row packet and the verdict then go out with a 44-byte
trace packet ahead of each and the 15 bytes queued in the bridge ahead
of all, and field n+2 starts K + G cycles after the firing.

.. list-table::
   :header-rows: 1

   * -
     - r64
     - 1080i60
   * - bytes on the link, 15 + R(4W/8 + 8) + 20 + 44(R + 1)
     - 15 + 120 + 20 + 176 = 331
     - 15 + 65,824 + 20 + 3,036 = 68,895
   * - those bytes at 20 MB/s
     - 16.6 us
     - 3.44 ms
   * - field n+2 after the firing, K + G
     - 2,032 cycles (40.6 us)
     - 597,454 cycles (11.9 ms)
   * - left
     - 24 us
     - 8.5 ms

The 1080i knob run gives a field up at block row 1, with 67 rows of work
left (runs/watchdog.md).

The age of a field is taken at the field change from a 24-bit time
stamp of the arrival of its start and then counts up, saturating. A
start that waited in the queue for more than 2^24 cycles (335 ms), which
needs a stall while no bound is armed, is therefore timed from a wrong
age.

Window depth
~~~~~~~~~~~~

Block row k reads lines 8k-V-1 to 8k+8+V of each reference field, 10 + 2V
lines. The three taps of field n-2 sit around line y + a2, and a2 runs
from -V at vy = +4V to +V at vy = -4V, so at V = 8 a row reads the 26
lines 8k-9 to 8k+16. Eight more lines let the refill bring in row k+1's
new lines while row k is matched, so a slot holds M = 10 + 2V + 8 = 34
line RAMs and the window 3 x 34 = 102.

.. list-table::
   :header-rows: 1

   * -
     - V = 8 (image)
     - V = 7
   * - vy range
     - -32 to +32
     - -28 to +28
   * - lines read per row and reference field
     - 26
     - 24
   * - refill lines
     - 8
     - 8
   * - M, line RAMs per slot
     - 34
     - 32
   * - line RAMs of the window
     - 102
     - 96
   * - lines refilled per slot on 1080i
     - -9 to 552
     - -8 to 551

While row k is matched, the lowest line that a reference still needs is
8k-V-1, so the refill may write up to line 8k-V-2+M = 8(k+1)+8+V, which
is exactly the last line of row k+1. The depth therefore leaves no spare
line, and at a row boundary every RAM of a reference slot holds a line in
use. Because 34 is not a multiple of eight, a row's lines do not fall on
whole groups of RAMs, and only counters in units of lines (not rows)
avoid the deadlock of a row that waits for a line whose RAM still holds
a line of the row before.

Block RAMs and logic
~~~~~~~~~~~~~~~~~~~~

The image needs 156 of the 208 DP16KD (75%), six more than the 150 of
V = 7.

.. list-table::
   :header-rows: 1

   * - Memory
     - Shape
     - Block RAMs
   * - line window
     - 3 x 34 line RAMs of 512 x 36
     - 102
   * - vector store
     - 2 banks of 16 RAMs of 1,024 x 18
     - 32
   * - engine coefficients
     - 4 RAMs of 256 x 10
     - 4
   * - capture FIFO
     - 2,048 x 36
     - 4
   * - field writer line buffer, vector ring write and read buffers
     - 3 RAMs of 512 x 32
     - 3
   * - vector FIFO
     - 512 x 34
     - 1
   * - readout FIFO
     - 1,024 x 36
     - 2
   * - trace buffer
     - 8 RAMs of 512 x 36
     - 8
   * - total
     -
     - 156

The trace dump FIFO (16 x 33) is in distributed RAM. The place and route
on the RTL of 9b563d9 used 156 DP16KD and 36,199 TRELLIS_COMB cells
(43% of 83,640) at V = 8, against 150 and 31,618 (38%) at V = 7
(runs/pnr-wide.md). Most of the 4,581 added cells are expected in the line
order. At M = 34 a row's first line moves by 8 modulo 34, so the current
field needs a rotator over all 34 RAMs instead of a choice of four groups
of eight, and every rotator takes a six-bit shift instead of five. Only
RAM indexes below 34 reach a rotator, and the current field's are even,
so the top shift stage is multiplexed only where a legal shift reaches
and the current field's rotator has no stage for shift bit 0. The line
window synthesized alone takes 11,625 LUT4 at M = 34 and 9,374 at
M = 32 (runs/window-m34.md).

SDRAM bandwidth
~~~~~~~~~~~~~~~

The SDRAM moves at most 133.33 MHz x 4 bytes = 533 MB/s, and we assume
70% of that, 373 MB/s, after refresh, row changes and turnarounds.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Average (MB/s)
     - During active lines (MB/s)
   * - Capture writes, 1,920 bytes x 540 lines x 59.94 fields
     - 62.2
     - 64.8
   * - Window refill, three fields
     - 186.6
     - 194.4
   * - Vector words, written and read back
     - 7.8
     - 7.8
   * - Host debug access
     - under 1
     - under 1
   * - Total
     - 257
     - 268

The refill also reads the edge copies, lines -V-1 to -1 and 8R to 8R+V,
which at V = 8 are 18 lines per field and slot beyond the 8R lines of the
block rows. With the four padding lines of the last row, a slot reads 562
lines of a 1080i field where the table counts 540. The 22 lines add 4.1%
to the refill, about 7.6 MB/s on average, which fits in the difference
between 268 and 373 MB/s.

Every field line is one SDRAM row (480 of 512 columns) and moves in one
burst. A field takes 135 rows of each bank, the eight-field ring 1,080
rows of each of the 4,096, 8.3 MB of the 32 MB part. Three slots are in
use at any time, and the others let the host freeze the ring and read
fields back. The vector ring takes 8 x 18 = 144 rows of each bank from
row 1,080, one row per packet of 69 per field (68 block rows and the
verdict).

Vector stream
~~~~~~~~~~~~~

A 1080i field gives 68 packets of 241 words and one verdict packet of a
header and four words, 16,393 words or 65.6 kB, so the stream is
3.93 MB/s at 59.94 fields/s. With the 4 bytes that frame each packet a
field takes 65,848 bytes of the link, 3.95 MB/s or 19.7% of the 20 MB/s
that the host bridge writes (see Host link). 1080i60 sets this share,
since 1080i50 sends the same field 50 times a second and every reduced
raster a smaller one. The ring holds eight fields, so the host can pause
for up to seven field periods (117 ms) before packets are counted as
lost. The bridge then sends the seven fields of backlog, 460,908 bytes,
in the 16.05 MB/s left beside the stream, which takes 28.7 ms.

Host link
~~~~~~~~~

The host bridge reads the USB FIFO bridge at up to one byte per usb_clk
cycle, 60 MB/s. It writes a byte and then waits for the usb_txe_n result
of that byte, which it sees LOOP = 3 cycles after it loaded usb_wr_n,
before it presents the next. The FT232H drops a byte written while
usb_txe_n is high, and nothing bounds how briefly usb_txe_n may rise, so
a byte presented before the result of the one ahead of it is known could
be taken after that one was dropped. The bridge therefore writes at most
one byte every three cycles, 20 MB/s. Reads and writes share usb_d, so
their times add. Every bound below holds while usb_txe_n stays low, that
is while the host takes the device's bytes as they come.

A host-bridge register answers as soon as its request is assembled, and
its 8-byte response goes out between packets. Ahead of it are the bytes
already in the bridge's 15-byte transmit queue, the rest of the packet
being framed, and a whole packet when one starts in the very cycle in
which the request is taken, because the flag that lets an answer go
first is registered. Together these are at most the 15 queued bytes and
one whole packet of L bytes. The request's last byte takes 5 cycles
through the input registers, the request assembly and the turn of the
bus, so the answer's last byte leaves at most

  A = 5 + 3 (15 + L + 8) usb_clk cycles

after the request's last byte. A request sent before the one ahead of it
is answered adds its own read burst to that wait, and a core register
adds its round trip through the register bus. L is the longest packet
that the raster and the traffic give.

.. list-table::
   :header-rows: 1

   * - Case
     - Longest packet, L
     - A
   * - r64 (W = 64), trace dump running
     - trace packet, 4 + 40 = 44 bytes
     - 206 cycles (3,433 ns)
   * - r64, vector stream only
     - row packet, 4 + 4 x 9 = 40 bytes
     - 194 cycles (3,233 ns)
   * - 1080i, vector stream with or without a dump
     - row packet, 4 + 4 x 241 = 968 bytes
     - 2,978 cycles (49.6 us)

A trace packet is the longest on r64, so a read during a dump sets the
bound there. On 1080i every row packet is longer than a trace packet, and
the bound is the same with or without a dump.

The on-board check reads back the luma of the 1080i fields n, n-1 and
n-2, 777,600 words, with one MEM_DATA read each. A read is 8
bytes each way, 8 cycles in and 24 out, so the read-back needs at least
103.7 ms + 311.0 ms = 414.7 ms at the pins, and the 20 MB/s direction
sets three quarters of it. The full-size host session moved 6,234,160
bytes to the device and 6,631,096 from it (runs/host-full1080i.md),
103.9 ms and 331.6 ms at the pins, 435.5 ms in all, where release 1.2
took both directions at 40 MB/s and had 321.6 ms. The device's bytes
alone take longer than that, so the bridge's write rate sets the link
time of the check. Bus turnarounds and the MEM_DATA round trips in the
design come on top. The co-simulated session held the ring frozen for
554.7 ms, so the read-back stays well under a second.

Recursive loop
~~~~~~~~~~~~~~

Slots 0 to 5 do not depend on the block to the left and are matched
first. Slots 6 and 7 need the winner of the block to the left. They are
matched last, side by side on two engines as their second candidates.
The loop from one winner to
the next runs through the clamp, the phase and coefficient lookup, two
fetches of 3 cycles, 16 match cycles, the SAD pipeline and the compare.
Of the 40-cycle budget, 16 cycles are matching and 6 are the two
dependent fetches, which leaves 18 cycles for the clamp, the lookups, the
interpolator and SAD pipeline and the compare. The loop sets the block
period and is the first target of timing closure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - clk_video
     - 74.25 or 74.176 MHz
     - vid_clk on a primary clock pin of the left side
     - TRS decode, raster check, capture FIFO write side
   * - clk_sdram
     - 133.33 MHz
     - PLL from the 25 MHz oscillator
     - SDRAM controller, arbiter, field writer, refill, vector ring, capture FIFO read side
   * - clk_sdram_out
     - 133.33 MHz, phase shifted
     - same PLL
     - sdram_clk pin only, through an output DDR cell
   * - clk_core
     - 50 MHz
     - same PLL, mapping the ASIC core clock divider
     - estimator, trace, register bus
   * - clk_usb
     - 60 MHz
     - usb_clk on a primary clock pin of the top side
     - host bridge

The video and USB clocks do not pass through a PLL, so a clock that stops
and returns needs no relock. The four clocks are asynchronous to each
other, and no crossing relies on the phase of the PLL outputs, because
nextpnr does not time paths between them. SDRAM read data are captured in
input registers on clk_sdram, and the phase of clk_sdram_out is chosen
from the SDRAM timing budget in the implementation note.

The matcher engines, the line-window fetch and the trace unit each sit
behind an ASIC clock gate. The FPGA view of the gate passes the parent
clock through and returns the enable, which every register behind the
gate uses, so the gated logic stays in the parent domain and is timed
there. The register bus runs on clk_regbus, clk_core / 2 from a divider
cell. The ASIC view of the cell makes clk_regbus a clock of its own, and
the FPGA view gives clk_core and a phase enable, which every register-bus
flop uses. The divider is reset by rst_por alone, so clk_regbus runs
through a core reset. The register bus meets clk_core at its handshakes
and at the core and trace unit. Every event between the two clocks (a
register request, a memory response, the acceptance of a register
response, memory request or settings word, a coefficient write or commit
and a trace register access) is a toggle with a word held until the
other side has taken it, and the receiver takes it when the toggle
differs from its own copy, so it is seen exactly once with either view.
The coefficient and trace pulses are formed on clk_core and last one
clk_core cycle. The two clocks come from one source, so these paths are
ordinary single-cycle paths of clk_core in the FPGA view and of a
generated clock in the SoC, and need no synchronizer or multicycle
exception.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
   * - rst_por
     - power-up only
   * - rst_core
     - PLL unlock, reset button, SOFT_RESET bit 0
   * - rst_sdram
     - PLL unlock, reset button, SOFT_RESET bit 1
   * - rst_video
     - loss of clk_video, reset button, SOFT_RESET bit 2
   * - rst_usb
     - loss of clk_usb

Each domain reset is asserted asynchronously, released on its own clock, and
lasts at least 16 cycles of the slowest clock, so every crossing cell
sees it. The SOFT_RESET and RESET_STATUS registers sit in the host
bridge, so the host reaches them while the other domains are in reset.
The core watches a toggle of clk_video / 32. When no edge arrives for
2 us the clock is lost, and rst_video is held until the clock has run
steadily for 1,024 toggles. The USB clock is watched the same way.

The power-on reset rst_por is asserted from power-up until after the
clocks run, released asynchronously at least eight clk_core cycles before
any other reset, and never asserted again. It clears the SDRAM
controller's power-up flag, which has no other reset, and resets the
register bus divider through a three-flop synchronizer on clk_core. The
flag takes rst_por without a synchronizer, because rst_sdram still holds
the controller in its first state when rst_por is released, and there
the flag's next value equals its present one.

No port accepts a transfer while the logic behind it is in reset. A
register access to a domain in reset is answered at once with status 1,
and a crossing cell accepts nothing while either side is in reset.

Within clk_sdram every unit takes rst_sdram through its own release flop
(the controller, the event queue, the field writer, the refill, the
vector ring, the host port, the trace tap, each FIFO side and crossing
cell on clk_sdram, and each group of line RAM write ports). A flop clears
with rst_sdram and releases one clk_sdram edge after it, and all of them
release on the same edge, so the order of events inside the domain is
that of a single reset. The other domains take rst_sdram itself through
two flops of their own clock, so they see the release at least one of
their periods later, after every unit is out of reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_video
     - Capture stops and the capture FIFO is emptied. The field writer ends the field being captured as broken at its next line. Every stored field loses its reference status. The register file sends the settings again, and capture starts at the first field start after they arrive, marking that field as the first after a video reset. A field start or field end word still in the capture FIFO is emptied with it, so a field whose F edge came just before the reset, or just before a lost clk_video stopped, is never estimated. The field writer ends the field before it as broken after its last active line when the field end word was emptied too, and with its own verdict when that word had already left capture. The core keeps its parity and sequence number, and the fields already queued are estimated as usual.
   * - rst_sdram
     - The controller initializes the SDRAM again, without the power-up wait. The capture, vector and readout FIFOs are emptied. The field being captured is broken, every stored field loses its reference status, and the rows of the field being estimated that are not finished are written at once without matching, with VALID and SINGLE clear and zero words. Their BROKEN and NOREF bits are those of the row outcome (see validity and flags), so a row that a violation reported before the reset hit keeps BROKEN, and any other row has it clear. BROKEN tells the host that a raster violation, clock loss or video reset hit the row's lines, and an SDRAM reset is none of these. A field already queued gives every row invalid the same way, and a field start that reaches the core while it sees the reset is dropped, so that field gives no packets. The vector ring restarts empty, so packets not yet read are lost, and the ring writer discards words up to the next header. The host bridge completes a cut packet with zero words. The field writer no longer holds the fields it had started and not ended, so it reports nothing more for them, and their rows written after the reset carry BROKEN only for a violation reported before it. The core marks these fields instead, and a video reset or clock loss that reaches the core before the next field start does gives their verdicts BROKEN and closes them, so the verdict of such a field leaves at that loss at the latest. Capture holds the field start word of an F edge that comes while the field memory is in reset until the release, so that start reaches the core only after it, and a video reset or clock loss up to then breaks the field before the F edge. A video reset that empties the held word leaves the next field unestimated, as a video reset just after an F edge does. The field writer restarts its ring at slot 0, so a field started after the reset can take the ring slot of a field the core still estimates or whose verdict it still waits for, and the core keeps that field's broken line and raster status from the reset to its verdict. A raster violation of such a field after the reset that is not a clock loss reaches neither its rows nor its verdict. The verdict is invalid anyway, because the field's lines were not all committed.
   * - rst_core
     - The estimator returns to its power-up state: sequence number 0, no stored vectors, no reference field, register reset values. The register file then sends its settings to capture again, so the host must apply a reduced raster again. A field start that capture took with its settings from before the reset is dropped (see the estimator field change). The field in progress gives no further packets, and the ring writer discards the rest of a cut packet. A register access in flight is answered with status 3.
   * - rst_usb
     - The host bridge restarts and drops any request in progress without a response. The register bus drops a request it holds and sends no response for an access it started before the reset. The readout FIFO is emptied, and the ring reader resumes at the next stored packet once the bridge is out of reset. STREAM_CTRL returns to 0, so the host sets bit 0 again to receive vector packets. RESET_STATUS bits 8 to 11 read 1, because the bridge's synchronizers leave reset showing a main PLL unlock, a video clock loss and a core and SDRAM reset. Estimation is not affected.

Units and internal interfaces
-----------------------------

The SoC block (me_estimator) holds the units below and every clock
crossing between them. The FPGA top level (me_top) adds the PLL, the
reset and clock monitor logic and the I/O cells. Each unit runs on one
clock, except the line window, whose RAMs take their write port on
clk_sdram.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - me_capture
     - clk_video
     - TRS decode, raster check, luma packing, capture FIFO write side
   * - me_fieldmem
     - clk_sdram
     - SDRAM controller, arbiter, field writer, window refill, vector ring writer and reader, host memory access
   * - me_core
     - clk_core
     - line window with its RAMs, fetch, candidate generator, vector store, four matcher engines, selection, field control
   * - me_regbus
     - clk_core / 2 (clk_regbus), its crossing flops on clk_core
     - register bus and register file, settings and memory-access forwarding
   * - me_trace
     - clk_core
     - tap group select, trigger, time stamp, trace buffer and dump
   * - me_host
     - clk_usb
     - FIFO port, request parser, responses, packet framing

Crossing cells are me_sync (two flops, for levels and Gray buses),
me_handshake (four-phase, held word) and me_async_fifo (Gray pointers).
Each crossing cell takes both sides' resets. Neither side accepts a
transfer while the other side is in reset, and either side's reset
empties a FIFO.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing of the SoC block is one of the cells below. The
synchronizers are the two-flop me_sync, and every multi-bit value that
crosses is either Gray coded or held stable by a handshake until the
other side has taken it.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Cell
   * - video
     - sdram
     - capture FIFO words
     - me_async_fifo 36 x 2,048, Gray pointers
   * - core
     - video
     - settings word
     - me_handshake, 96 bits held
   * - sdram
     - core
     - field events and window-command done
     - me_handshake, 32 bits held
   * - core
     - sdram
     - window command
     - me_handshake, 64 bits held
   * - sdram
     - core
     - lines written, three counters
     - me_sync on 33 Gray-coded bits
   * - core
     - sdram
     - lowest needed, three counters
     - me_sync on 33 Gray-coded bits
   * - sdram
     - core
     - line RAM contents
     - write port of each line RAM on clk_sdram, read only below lines written
   * - core
     - sdram
     - vector packets
     - me_async_fifo 34 x 512
   * - sdram
     - usb
     - readout words
     - me_async_fifo 36 x 1,024
   * - usb
     - core
     - register requests
     - me_handshake, 49 bits held
   * - core
     - usb
     - register responses
     - me_handshake, 34 bits held
   * - core
     - sdram
     - host memory requests
     - me_handshake, 61 bits held
   * - sdram
     - core
     - host memory responses
     - me_handshake, 36 bits held
   * - sdram
     - core
     - ring status for the LED
     - me_handshake, 32 bits held
   * - video
     - core
     - capture tap group
     - me_handshake, 96 bits held, free running
   * - sdram
     - core
     - field memory tap group
     - me_handshake, 160 bits held, free running
   * - usb
     - core
     - host bridge tap group
     - me_handshake, 96 bits held, free running
   * - video
     - core
     - raster violation trace event
     - pulse stretched at the source, me_sync
   * - sdram
     - core
     - capture FIFO level and row drop trace events
     - pulses stretched at the source, me_sync
   * - usb
     - core
     - trace dump request
     - me_handshake, 1 bit held
   * - core
     - usb
     - trace dump words
     - me_async_fifo 33 x 16, distributed RAM
   * - core
     - video, sdram
     - ring freeze
     - me_sync
   * - any
     - any
     - reset state, PLL lock, clock presence
     - me_sync
   * - usb
     - core, sdram, video
     - SOFT_RESET bits
     - me_sync
   * - video, usb
     - core
     - clock monitor toggles (clock / 32)
     - me_sync
   * - core
     - core / 2 (register bus)
     - register requests and memory responses, and back register responses, memory requests, settings words, coefficient writes and commits, trace register accesses
     - toggle and held word in me_regbus, no synchronizer (one source clock)
   * - power-on reset
     - core
     - register bus divider reset
     - me_reset_sync, released through three flops
   * - power-on reset
     - sdram
     - SDRAM controller power-up flag
     - asynchronous clear, released while rst_sdram holds the controller
   * - reset pin, PLL lock, lost clock
     - core, sdram, video, usb
     - reset assertion (in me_top)
     - asynchronous reset of me_reset_sync, released through three flops

A Gray-coded bus is only safe while the skew between its bits stays below
one period of the receiving clock, so the largest routed delay of a Gray
bus must stay below 7.5 ns (clk_sdram). Held words are safe by
construction, because the receiver samples them only after it has seen
the request, at least two of its own cycles after the word was loaded,
so their bound is two destination periods. A single synchronized bit is
bounded by one destination period, so that the first flop keeps its
settling time. The flow extracts every routed crossing after routing,
matches it against the committed list of crossings (the crossing list of
the flow, one row per cell and kind) and fails on a crossing that the
list does not hold, on one over its bound, and on a list row that
matches nothing. The place-and-route record gives the table for each
run.

Settings word
~~~~~~~~~~~~~

The register file sends the raster settings to capture through a
handshake after SETTINGS_APPLY and again after every video reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - samples per line, EAV to EAV
   * - 23:12
     - active samples
   * - 33:24
     - active lines per field
   * - 44:34
     - lines of the F=0 field
   * - 55:45
     - blanking lines before the first active line of the F=0 field
   * - 66:56
     - lines of the F=1 field
   * - 77:67
     - blanking lines before the first active line of the F=1 field
   * - 81:78
     - settings generation

Capture FIFO word
~~~~~~~~~~~~~~~~~

The capture FIFO is 36 bits wide and 2,048 words deep. Bits 35:32 give
the kind of word.

.. list-table::
   :header-rows: 1

   * - Kind
     - Word
     - Bits 31:0
   * - 0
     - pixels
     - four luma pixels, pixel 4w+k in bits 8k+7:8k
   * - 1
     - field start
     - 10 parity, 14:11 generation, 15 first field after a video reset
   * - 2
     - line start
     - 9:0 active line
   * - 3
     - line end, line good
     - 9:0 active line
   * - 4
     - field broken
     - 9:0 first active line hit, the active line count if the violation came after the last active line
   * - 5
     - field end
     - 0 whole raster valid

A field is framed by its field start and field end words. A video reset
ends a field without a field end word, and the field writer then ends it
itself as broken at its next line.

At an F edge capture queues the field end and the next field start and
writes them on the next two clk_video cycles. A clk_video that stops
between those two writes leaves the field start in capture, where the
video reset drops it. The field before then ends with its own verdict, and
the new field is never estimated and gives no packets.

Events to the core
~~~~~~~~~~~~~~~~~~

The field writer reports to the core through one handshake, in the order
of the capture FIFO. The core queues field starts until its field change.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - kind: 1 field start, 2 field broken, 3 field end, 4 window command done
   * - 28:26
     - ring slot of the field; in a window command done report, bit 26 is the command tag
   * - 25
     - parity
   * - 24:21
     - settings generation
   * - 20
     - first field after a video reset, an SDRAM reset or a ring freeze, parity test skipped (field start)
   * - 19
     - whole raster valid (field end); first field written after a ring freeze, no earlier field a reference (field start)
   * - 18
     - every line committed (field end)
   * - 9:0
     - line (field broken)

Line window protocol
~~~~~~~~~~~~~~~~~~~~

The window has three slots of M line RAMs. Line L of the field in slot s
is kept in RAM s x M + (L mod M), word w of the line at address w, with
L mod M taken in 0 to M-1. The refill writes lines -V-1 to 8R+V of every
slot (-9 to 552 of a 1080i field, line -9 in RAM 25 of its slot), taking
line clamp(L, 0, H-1) from SDRAM, so the edge copies are ordinary lines.
The two end lines are read by field n-2 only, line -V-1 by row 0 at
vy = +4V and line 8R+V by row R-1 at vy = -4V.

Each slot has two 11-bit counters, both in units of lines with an offset
of 16:

- lines written (clk_sdram to clk_core) is L + 17 once every line up to L
  is in the RAMs, and 0 when none is,
- lowest needed (clk_core to clk_sdram) is L + 16 for the lowest line L
  the core still reads.

The refill writes line L into slot s only when L + 16 < lowest needed
+ M, so it never overwrites a line that is still read. Block row k starts
when the current field's slot has lines written of at least 8k + 24 and
each filled reference slot at least 8k + 25 + V. The slot of field n-1 is
filled when field n-1 is a valid reference, and that of field n-2 when
both are, whatever CORE_CTRL bit 1. Until the last line read of row k,
lowest needed never exceeds 8k + 16 for the current field and 8k + 15 - V
for the references. It steps to these values one line per
clk_core cycle from the first block of row k.

Both counters move by one line at a time in Gray code, except when a
slot is given a new field. At an estimator field change the core first
sets every lowest needed value to that of row 0 and holds it for 8
clk_core cycles, then sends the window command below. The field writer
restarts every slot's lines written at 0, holds it for at least 16
clk_sdram cycles and only then reports the command done. The core
ignores the lines written counters from its command until that report,
so a counter caught in mid-change is never used.

Every window command carries a one-bit tag (bit 7), inverted from one
command to the next, and the done report returns it in bit 26 of the
event word. The core takes a done report only when its tag matches the
last command sent and drops any other. After a core reset the core first
sends a command with no slot filled, waits for its done report, and only
then takes a field start into the window. Done reports that arrive
before that command is sent are dropped, so a report of a command from
before the reset can never start row 0 on the wrong lines, and the
refill never keeps serving a command that the core has forgotten.

The ordering note gives the further rules that the ordering models
settled, for resets, ring slot reuse and the vector ring, and the test
that covers each in the RTL.

.. list-table:: Window command
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0, 10:8, 18:16
     - ring slot of window slot 0, 1, 2
   * - 7
     - command tag
   * - 3, 11, 19
     - the slot holds the current field, whose lines follow the capture commits
   * - 4, 12, 20
     - the slot is filled; a slot not filled is never written and reads as zero at the fetch
   * - 33:24
     - active lines H
   * - 44:34
     - active samples W

Vector path
~~~~~~~~~~~

The core writes each packet into the vector FIFO (34 bits, 512 words)
with bit 32 on its header and bit 33 on its last word. The ring writer
stores the packet in its ring row, and after a reset discards words up to
the next header. The ring reader sends each stored packet to the readout
FIFO (36 bits, 1,024 words) as a length entry (bits 35:34 = 01, word
count in bits 15:0) followed by its words (bits 35:34 = 00).

Register requests
~~~~~~~~~~~~~~~~~

The host bridge sends a request word (bit 48 write, bits 47:32 byte
address, bits 31:0 data) through a handshake to the register bus and gets
a response word back (bits 33:32 status, bits 31:0 data), with the
status codes of the interface note. Memory access to 0x2000 to 0x20FF is
forwarded by the register bus to the field memory through a second pair
of handshakes. The request word has bit 60 set for a RING_STATUS read,
bits 59:56 tag, bit 55 write, bits 54:32 word address and bits 31:0
data, and the response word bits 35:32 tag and bits 31:0 data. Bits 60
and 55 together mark a drain request, which the field memory answers at
once and which leaves its counters running. The field memory serves one
request and keeps one more waiting, and a newer request replaces a
waiting one, whose access the register bus has already given up. Its
responses therefore come in request order.

The register bus takes only a response whose tag matches its pending
request. Host accesses carry tags 1 to 15, counted on from the core
reset and wrapping from 15 to 1. After a core reset the first memory
access is preceded by a drain request with tag 0, and the access goes
out only once the drain is answered. By then the field memory has
answered every request sent before the reset, whichever core reset sent
it, so no late response is taken. The rule for each reset is:

- SDRAM reset: the host port, its waiting request and its response are
  cleared. The register bus answers the access with status 3 and does
  not reset its tag, so a response already in the crossing is dropped.
- core reset: the host bridge answers status 3 and sends a fence before
  the next request. The register bus drains the field memory before its
  first memory access, as above, also after two or more core resets.
- USB reset: the register bus drops a request it took before the reset
  and withholds the responses of the old session, including that of an
  access in progress, which still completes. The host bridge also
  sends a fence before its first request. The fence alone is not
  enough, because its data restart with the USB domain, and a fence
  answered for a session that was itself cut by a USB reset would match
  the next session's fence.

The field memory answers a RING_STATUS read with its counters and clears
them in the same cycle, so no event falls between the read and the
clear.

Trace unit
~~~~~~~~~~

The trace unit records internal state from every unit of the die into a
buffer of 512 entries when a trigger condition is met, for the host to
dump over the USB link. It runs on clk_core behind its own clock gate. A
register selects one tap group, and every entry holds one sample of that
group with a time stamp and the events seen since the entry before.

The buffer is eight 512 x 36 RAMs, so an entry is 288 bits. The plan
gave 1,024 entries of 144 bits in the same eight RAMs. We changed the
shape because the block result alone (eight costs, the winner and the
block address) is 130 bits, 162 with the vector word, and with a 32-bit
time stamp and the events it would not fit 144 bits. 512 entries hold
two block rows of per-block samples or 10.24 us of per-cycle samples.

.. list-table:: Trace entry
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - time stamp, clk_core cycles since the trace was armed, modulo 2^32
   * - 1
     - 15:0
     - events seen since the entry before, this cycle included
   * - 1
     - 19:16
     - tap group
   * - 1
     - 20
     - trigger entry
   * - 1
     - 21
     - event-only entry, data zero
   * - 1
     - 31:22
     - zero
   * - 2 to 8
     - 31:0
     - group data, bits 32(w-2)+31 to 32(w-2) of the 224-bit sample

Each group gives samples with a valid strobe. A group of the core
samples once per block or on every clk_core cycle, as the table says.
Groups 0 and 1 give one sample for every block, matched or not, except
the blocks of rows that the watchdog gave up. The
groups of the other three clock domains are sampled in their own domain
and carried to clk_core as held words through one four-phase handshake
per domain, which runs freely, so a new sample arrives every 6 to 10
clk_core cycles. Such an entry is stamped with the cycle in which it
reached the trace unit, and the source state between two samples is not
seen. Data bits that a group does not define read zero.

The taps run across the die, so they are pipelined. Every group of the
core is registered at its source and gated there by its own select bit
from the trace unit, the core ORs its gated groups into one 224-bit bus in a
registered stage, and the trace unit registers the bus again on entry
and registers the match compare before a hit is counted. The valid
strobe and the events take the same number of stages, so an entry's
data, events and time stamp belong to one clk_core cycle at the trace
unit's input. The time stamp is that of the input stage.

.. list-table:: Tap groups
   :header-rows: 1

   * - Group
     - Unit
     - Clock and sample rate
     - Contents
   * - 0
     - selection and output
     - clk_core, one sample per block when the winner is chosen
     - costs, winner, block address and the vector word (table below)
   * - 1
     - candidate generator
     - clk_core, one sample per block when its candidates are formed
     - the eight clamped candidates and the block address (table below)
   * - 2 to 5
     - engine 0 to 3
     - clk_core, every cycle while the engine's clock gate is open
     - candidate slot and vector, interpolation phase, coefficient bank, running SAD, four predicted and four current pixels
   * - 6
     - line window, fetch and field control
     - clk_core, every cycle
     - lines written and lowest needed of the three slots, fetch line and word address, shifter selects, window roles, command tag, field state, block row and column
   * - 8
     - capture
     - clk_video, snapshot
     - raster state, field line, active line and sample counters, F, V, H and TRS flags, violation flags, queue count, capture FIFO level, settings generation (96 bits at most)
   * - 9
     - field memory
     - clk_sdram, snapshot
     - arbiter requests and grants, client FIFO levels, SDRAM controller state and last command with its bank and address, field writer state, slot and line, refill state, slot and line, vector ring write and read rows (160 bits at most)
   * - 10
     - host bridge
     - clk_usb, snapshot
     - request parser and framer state, last opcode and address, requests and responses counted, words left in the packet, readout and dump FIFO levels, FIFO pins (96 bits at most)

Groups 7 and 11 to 15 have no tap and never store a sample, though an
event-only entry can still be stored while one of them is selected.
The bit layouts of groups 2 to 6 and 9 are given in the tap tables after
group 1, and those of groups 8 and 10 below.

.. list-table:: Group 0, selection and output
   :header-rows: 1

   * - Bits
     - Field
   * - 111:0
     - costs of slots 0 to 7, 14 bits each, slot 0 at bit 0
   * - 114:112
     - winning slot
   * - 115
     - block matched
   * - 116
     - single reference
   * - 120:117
     - update counter, low four bits
   * - 128:121
     - block column
   * - 135:129
     - block row
   * - 143:136
     - field sequence
   * - 175:144
     - vector word as sent

.. list-table:: Group 1, candidate generator
   :header-rows: 1

   * - Bits
     - Field
   * - 119:0
     - candidates of slots 0 to 7, 15 bits each, slot s at bit 15s: vx in bits 7:0 and vy in bits 14:8, two's complement
   * - 127:120
     - block column
   * - 134:128
     - block row
   * - 142:135
     - field sequence
   * - 146:143
     - update counter, low four bits
   * - 147
     - field n-1 is a valid reference
   * - 148
     - field n-2 is a valid reference

.. list-table:: Group 2 to 5, engine
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - predicted pixels 0 to 3, 8 bits each, pixel 0 at bit 0
   * - 63:32
     - current pixels 0 to 3, in the same order
   * - 78:64
     - running SAD plus penalty, up to the pixels of three samples before
   * - 82:79
     - match cycle of the pixels, 0 to 15
   * - 83
     - the pixels belong to a match cycle
   * - 84
     - first match cycle of a candidate, five samples after its load
   * - 85
     - candidate load
   * - 88:86
     - slot of the candidate loaded last
   * - 103:89
     - vector of that candidate, vx in bits 96:89 and vy in bits 103:97, two's complement
   * - 106:104
     - interpolation phase of that candidate
   * - 107
     - coefficient bank, 1 for single reference
   * - 108
     - coefficient copy in use
   * - 109
     - no coefficient table committed since the core reset, coefficients zero
   * - 117:110
     - penalty of that candidate

.. list-table:: Group 6, line window, fetch and field control
   :header-rows: 1

   * - Bits
     - Field
   * - 32:0
     - lines written of slots 0, 1 and 2, 11 bits each, slot 0 at bit 0
   * - 43:33
     - lowest needed line of slot 0
   * - 54:44
     - lowest needed line of slots 1 and 2, which share one counter
   * - 81:55
     - read word address of slots 0, 1 and 2, 9 bits each, slot 0 at bit 55
   * - 99:82
     - line RAM of the first line read in slots 0, 1 and 2, 6 bits each, slot 0 at bit 82
   * - 117:100
     - line shifter selects of slots 0, 1 and 2, 6 bits each, slot 0 at bit 100
   * - 121:118
     - pixel offset of the aligner for fields n-1 (bits 119:118) and n-2
   * - 122
     - patch written to the engines
   * - 123
     - candidate fetch started
   * - 124
     - current block fetch started
   * - 125
     - window and engine clock gates open
   * - 134:126
     - ring slots of fields n, n-1 and n-2, 3 bits each, field n at bit 126
   * - 135
     - window of field n-1 in use
   * - 136
     - window of field n-2 in use
   * - 137
     - tag of the last window command sent
   * - 138
     - window command valid
   * - 139
     - window command ready
   * - 140
     - empty window command waiting to be sent after the core reset
   * - 141
     - waiting for the done report of the empty command
   * - 144:142
     - field control state: 0 idle, 1 field change, 2 hold, 3 command, 4 done wait, 5 rows, 6 drain, 7 verdict
   * - 146:145
     - field starts queued
   * - 147
     - window lost by an SDRAM reset
   * - 155:148
     - field sequence
   * - 163:156
     - block column of the next issue
   * - 170:164
     - block row of the next issue
   * - 171
     - lines of the block row are ready
   * - 172
     - block issued
   * - 173
     - candidates ready
   * - 175:174
     - blocks in flight
   * - 179:176
     - entries in the output queue
   * - 180
     - SDRAM domain in reset, as synchronized
   * - 181
     - video domain in reset, as synchronized

.. list-table:: Group 9, field memory
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - requests of clients 0 to 4: field writer, window refill, ring writer, ring reader, host
   * - 9:5
     - client of the burst granted last, one bit per client
   * - 13:10
     - SDRAM controller state: 0 to 3 initialization, 4 idle, 5 refresh, 6 load, 7 activate, 8 column, 9 precharge
   * - 17:14
     - last command issued, CS#, RAS#, CAS# and WE# from bit 17 down, three cycles ahead of the pins
   * - 19:18
     - bank of the last command
   * - 31:20
     - address of the last command
   * - 41:32
     - words left in the burst
   * - 42
     - refresh due
   * - 54:43
     - capture FIFO read-side level
   * - 55
     - capture FIFO empty, after the skid stage
   * - 56
     - vector FIFO empty
   * - 57
     - readout FIFO full
   * - 61:58
     - events queued toward the core
   * - 64:62
     - field writer state: 0 run, 1 slot choice, 2 event, 3 burst, 4 close
   * - 67:65
     - ring slot being written
   * - 68
     - field open
   * - 78:69
     - line being written
   * - 79
     - inside a line
   * - 89:80
     - words of the line in the line buffer
   * - 99:90
     - lines committed in the field
   * - 100
     - refill choosing a slot
   * - 102:101
     - line reads in flight
   * - 104:103
     - window slot of the last refill request
   * - 107:105
     - ring slot of the last refill request
   * - 117:108
     - field line of the last refill request
   * - 120:118
     - ring writer state: 0 fill, 1 place, 2 slot, 3 open, 4 request, 5 burst
   * - 123:121
     - ring reader state: 0 idle, 1 wait, 2 data, 3 count, 4 fetch, 5 hold, 6 send, 7 align (the word waits a cycle for the buffer's output register)
   * - 127:124
     - ring writer field, slot in bits 126:124 and lap bit
   * - 134:128
     - packet position being written
   * - 138:135
     - ring reader field, slot in bits 137:135 and lap bit
   * - 145:139
     - packet being read
   * - 155:146
     - words in the ring writer's buffer

.. list-table:: Group 8, capture
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - line of the current field, 0 at the F edge
   * - 20:11
     - active line of the current line
   * - 32:21
     - samples since the last EAV, saturating
   * - 33
     - F of the current line
   * - 34
     - V of the current line
   * - 35
     - the current line is an active line being captured
   * - 36
     - inside a field
   * - 37
     - the current field is broken
   * - 38
     - no field start seen since the video reset
   * - 39
     - the last timing reference had bad protection bits
   * - 43:40
     - settings generation in use
   * - 55:44
     - capture FIFO write-side level
   * - 71:56
     - raster violations since the video reset, saturating

.. list-table:: Group 10, host bridge
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - requests taken since the USB reset, modulo 2^16
   * - 31:16
     - responses sent since the USB reset, modulo 2^16
   * - 47:32
     - address of the last request
   * - 55:48
     - opcode of the last request
   * - 71:56
     - words left in the packet being sent
   * - 74:72
     - packet being sent: 0 none, 1 response, 2 vector, 3 trace
   * - 75
     - a trace dump is open
   * - 76
     - usb_rxf_n as sampled
   * - 77
     - usb_txe_n as sampled

Events are single-cycle strobes in clk_core. An event of another domain
is registered at its source and stretched there to a pulse of at least
four clk_core periods, followed by as long a gap, and the core takes the
rising edge of the pulse after me_sync. Events of one kind that come
closer together are merged into one pulse, never lost. The level events
(bits 4 and 6) are recorded on their rising edge.

.. list-table:: Trace events
   :header-rows: 1

   * - Bit
     - Event
     - Source
   * - 0
     - field start taken from the field writer
     - core
   * - 1
     - estimator field change
     - core
   * - 2
     - raster violation detected by capture
     - clk_video, toggle
   * - 3
     - field broken event taken from the field writer
     - core
   * - 4
     - video clock lost
     - clock monitor, level
   * - 5
     - reset release of rst_video, rst_sdram or rst_usb
     - me_sync of each reset
   * - 6
     - capture FIFO holds 1,024 words or more
     - clk_sdram, level
   * - 7
     - block row written with VALID clear
     - core
   * - 8
     - window wait longer than one block period
     - core
   * - 9
     - block row not matched
     - core
   * - 10
     - vector packet dropped by the ring writer
     - clk_sdram, toggle
   * - 11
     - field given up by the progress watchdog
     - core
   * - 12
     - field flagged as a scene cut
     - core
   * - 15:13
     - zero
     -

Capture and trigger
^^^^^^^^^^^^^^^^^^^

Arming latches the group, the mode, PRE, POST, COUNT, the event mask,
the match mask and value, clears the buffer and restarts the time stamp
at zero. Register writes while armed apply to the next arm. After the group
changes, an arm with a new group included, the trace takes no sample for
four cycles while the core bus settles, so the first time stamps of such
a capture start at about 6. Events are collected only while the trace
is armed. While armed,
every valid sample of the selected group is stored, or with changes-only
set, only a sample whose data differ from the entry stored before. A
cycle in which (events AND event mask) is not zero always stores an
entry, with event mode or not: the sample of that cycle if there is one,
else an event-only entry (word 1 bit 21, data zero). The buffer wraps, so
it keeps the last 512 entries.

Hits are counted per stored entry. By the trigger mode, an entry is a hit
when:

- immediate: always,
- match: ((data XOR value) AND mask) = 0 over the 224 data bits, for an
  entry that holds a sample,
- event: its events AND the event mask are not zero,
- match or event: either of the two, counted once.

A hit counts only when its entry index since the arm (0 for the first
entry) is at least PRE. The COUNT-th counted hit (COUNT 0 counts as 1)
marks its entry as the trigger entry, and capture stops once POST
further entries are stored. After a trigger the trace keeps exactly PRE
entries before the trigger entry and those stored after it, so the dump
and TRACE_STATUS then give PRE + 1 + POST entries with the trigger entry
at index PRE, even when more entries were stored before it (COUNT above
1). Without a trigger every stored entry is kept. With PRE + POST above
511 the oldest of the PRE entries are overwritten, and the dump gives
the 512 entries in the buffer. A stop command, a dump
request or a core reset also stops capture. Stop wins over arm when
both are written at once, and a hit in the cycle of a stop is not
marked.

The trace clock gate is open while the trace is armed, while a dump
runs, and for two cycles after any register access, so the registers
can always be read and written.

Dump
^^^^

A dump sends every stored entry, oldest first, as one trace packet per
entry: a header word (bits 9:0 entry index, 0 for the oldest, bits 25:16
entries in the dump, bit 31 last entry) and the nine entry words. With no
entry stored, the dump is one packet with the header word only and bit
31 set. The dump request crosses from the host bridge through a
handshake. The trace unit writes the words into the dump FIFO (33 bits,
16 words in distributed RAM, bit 32 on each header) toward clk_usb, and
the host bridge frames each packet. A dump can be repeated, and the
buffer is kept until the next arm.

A dump that cannot finish is always closed for the host. A stop or an
arm written during a dump ends it after the packet in progress, and the
trace unit then writes a closing packet of one header word with bits 31
and 30 set. An arm then takes effect at once. A reset of the core or USB
side ends a dump at once, and the trace unit sees rst_usb through
me_sync. The host bridge keeps a dump-open flag from the request to the
packet with bit 31. When a core reset ends the dump, the host bridge
completes a packet cut inside with zero words and then sends the closing
packet itself. After any reset the host bridge drops dump FIFO words up
to the next header. A header word with bit 30 set always starts a packet
of one word.

.. list-table:: Trace unit and resets
   :header-rows: 1

   * - Reset
     - Effect on the trace
   * - rst_core
     - The trace unit returns to its reset state, the buffer is empty and disarmed, and a dump in progress is closed by the host bridge as above.
   * - rst_usb
     - A dump in progress ends at once and the dump FIFO is emptied. Capture goes on. The host bridge restarts with no dump open. Group 10 samples stop until the reset ends.
   * - rst_sdram, rst_video
     - Samples of group 9 or 8 stop until the reset ends, and its release gives event bit 5. Capture and dumps go on.

SDRAM map
~~~~~~~~~

A word address is {bank, row, column} with 2, 12 and 9 bits. Line L of
field ring slot f is in bank L mod 4, row 135 f + floor(L / 4), columns 0
to W/4 - 1, with pixel 4c + k of the line in bits 8k+7:8k of column c.
Packet p of vector ring slot f (p = 0 to R-1 for the block rows, R for
the verdict) is in bank p mod 4, row 1,080 + 18 f + floor(p / 4), with
the header in column 0 and the word count in column 511.
