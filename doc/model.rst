Reference model
===============

The C++ model computes every vector word and packet header of the
estimator bit for bit from the captured fields. It follows the
specification's algorithm and validity rules and knows nothing of clocks,
SDRAM or the host link. The RTL testbench compares the device's vector
packets with it, and the accuracy statistics of the design come from it.

Organization
------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - model/me_model.h
     - the API, the only header a testbench includes
   * - model/me_model.cpp
     - prediction, candidates, selection, reference status, row outcome and packets
   * - model/me_coef.cpp
     - coefficient generator in exact rational arithmetic
   * - model/me_io.cpp
     - packet, coefficient and sequence files
   * - model/me_run.cpp
     - command-line run, sequence in and packet file out
   * - model/coef_table.txt
     - generated coefficient table, loaded by the host and the testbench
   * - model/coef_check.cpp, model/smoke_test.cpp
     - checks run by ``make -C model check``
   * - tools/coefgen.py
     - coefficient generator in Python, the source of coef_table.txt
   * - tools/seqgen.cpp
     - synthetic sequences with true motion (see the sequence note)
   * - tools/accuracy.cpp
     - vector error of the model against the true motion

``make -C model`` builds ``build/model/libme_model.a`` and the programs
with ``g++ -O2 -std=c++17`` and no other library. A testbench checker
includes ``model/me_model.h`` and links with
``-Lbuild/model -lme_model``. Every reader throws ``std::runtime_error``
with the file and line on anything it cannot parse, and ``push_field``
throws ``std::invalid_argument`` on a malformed Field.

Testbench API
-------------

The testbench keeps one ``me::Estimator`` for the device and calls
``push_field`` once for every field that capture starts, in capture
order. The call returns the field's packets: one per block row with a
header and W/8 vector words, then the verdict packet with ROW 127 and
its four cut words (``kVerdictWords`` = 5 words in all). The LOST field
of every header is zero, because the model has no vector ring; the
testbench must compare it separately.

A ``me::Field`` describes a field as the estimator sees it.

.. list-table::
   :header-rows: 1

   * - Member
     - Meaning
   * - parity
     - F bit
   * - width, height
     - active samples (a multiple of 8, at most 1920) and active lines (at most 540)
   * - generation
     - settings generation the field was captured with, 0 to 15
   * - luma
     - width x height bytes, line after line
   * - first_bad_line
     - first active line hit by a raster violation or clock loss, -1 or at least height for none
   * - raster_valid
     - the whole raster was valid up to the next field start
   * - committed
     - every line of the field was committed to SDRAM
   * - after_video_reset
     - first field captured after a video reset or clock loss
   * - after_freeze
     - first field captured after a ring freeze (CORE_CTRL bit 2); its parity test is skipped and no status is cleared
   * - clears_before
     - a clock loss or a video, SDRAM or core reset was seen after the estimator field change into the previous field and before the change into this one
   * - abandoned_row
     - the progress watchdog gave the field up with this block row not started, 0 to R (R when every row had been started); -1 when it did not fire

The model applies the reference status rules itself. At the call for
field n it clears every stored field's status when ``clears_before`` or
``after_video_reset`` is set, and then takes field n-1 and field n-2 as
valid references when their status is set and their generation equals
that of field n. A stored field's own status is set when it was
committed, had no raster violation, and its parity differed from the
field before it. The parity test is skipped for a field after a video
reset and for the first field after a core reset or after construction.
A field with a raster violation clears the status of every older stored
field once it has been estimated, so the violation only affects later
fields.

``Config::search_lines`` is the search range V. It is 8 by default, as
in the release 1.1 image, so vy is clamped to [-32, +32]. V = 7 gives the
release 1.0 clamp of [-28, +28] and stays supported. The top-level
testbench takes V from the RTL build.

``core_reset()`` restarts the sequence number at zero and drops the
stored fields, the reference status and both vector banks. It keeps the
``Config``. After a device core reset the testbench must therefore pass
a ``Config`` with the register reset values and an all-zero coefficient
table through ``set_config`` until the host has loaded and committed the
table, because that is what the coefficient RAMs hold. A ``set_config``
takes effect from the next ``push_field``, which matches COEF_COMMIT
and register writes that are applied at the estimator field change.

``unmatched_row()`` gives a block row as the device writes it without
matching after an SDRAM reset: VALID, SINGLE and every vector word clear,
BROKEN and NOREF as in the row given. The model cannot tell which rows the
reset reaches, so the testbench applies it to the rows whose timing
straddles the reset.

For trace and status checks the estimator also gives, for the last
field, ``winners()``, ``winner_valid()``, ``trace()`` (per block: valid,
single, winning slot, update counter, the eight clamped candidates, their
costs, signed sums D and offset costs, and the lowest offset cost of the
eight and the block's activity, which feed the figure),
``reference1_valid()`` and ``reference2_valid()``. A block that is not
matched has a trace entry with only its counter set. The reference status
is given after the masks of the watchdog and of a scene cut, as
FIELD_SLOTS bits 24 and 25 show it.

Scene cut
---------

``Config::cut`` holds the CUT_CTRL fields (enable, RATIO, FALLBACK and
FLOOR, reset value 0x040D3001), and ``cut_ctrl_word`` and
``cut_settings_from_word`` convert them to and from the register word.
``push_field`` takes them with the rest of the ``Config`` at the field
change, and the settings word of the verdict shows them. A value outside
0 to 255 makes ``push_field`` throw ``std::invalid_argument``.

The estimator carries a ``CutState`` from field to field: whether the
field before gave a figure, whether it was flagged, its figure P, and
the base Q with its own FIGURE bit. The state is exactly the previous
and base words of the next verdict, and ``Estimator::cut_state()`` gives
it. ``decide_cut`` gives a field's cut word from its figure, the carried
state and the settings. After a flagged field it flags only a figure
that passes both the fall-back test against P and the RATIO test against
Q. ``pack_cut_word``, ``pack_previous_word`` and ``pack_base_word`` write
the verdict words, ``cut_state_from_words`` reads the carried state back
from the previous and base words, and ``next_cut_state`` gives the state
carried into field n+1 from the cut and base words of field n. A flagged
field passes its base on unchanged, and any other field passes its own
cut word with bits 31 and 30 clear, which is no base when it gave no
figure. When a field is flagged, the estimator clears the status of
every stored field captured before it, and the next field reads the zero
vector in slots 1 and 2. ``core_reset()`` empties the cut state, so the
first field after it has a previous and a base word of zero.

``match_candidate`` gives the cost, the signed sum D and the offset cost
of one candidate, and ``prediction_cost`` its cost alone. ``block_offset``
gives the offset m from D and ``block_activity`` the
horizontal activity of a block. ``field_figure`` gives the figure
4096 E / (A + N) from the sums over the matched blocks, where each block
adds the lowest offset cost of its candidates, saturated at 16,383, to E. ``decide_cut``
takes E as well, for the floor test.

``me_run`` takes ``cut_ctrl`` as an event key, with the register word in
decimal or as 0x hex, from the given field on.

Decisions on the specification
------------------------------

The specification leaves a few points open. The model does the
following, and the RTL must do the same:

- A row is hit by a violation at active line L when min(8k+7, H-1) >= L.
  Taken word for word, "8k+7 >= L" with L = H would mark the padded last
  row of a good 540-line field as hit, which cannot be intended.
- A temporal base (slots 1 and 2) reads zero when its block lies outside
  the current field's block grid or outside the grid of the field before.
  The previous bank is indexed with the previous field's own width.
- The verdict packet carries NOREF when field n-1 was not a valid
  reference, as the row packets do.
- A Field whose ``first_bad_line`` lies inside the field is treated as a
  raster violation even when ``raster_valid`` is set.
- ``after_freeze`` marks the first field written after a ring freeze. It
  skips the parity test and, as after a video reset, every stored field
  loses its status, which is the specification's validity rule for the
  freeze.
- ``after_video_reset`` clears every stored field's status even when
  ``clears_before`` is not set, because a video reset or clock loss lies
  between the two field starts.
- A reference that is not valid is read as all zero, as the fetch forces
  its lines to zero. With CORE_CTRL bit 1 and a valid field n-2, the
  field n-2 lines are real and bank 1 applies its own field n-2 taps,
  which are zero in the generated table.
- A field given up by the watchdog at block row k is estimated as one
  with a raster violation at line 8k, or at its first bad line if that
  comes earlier. Rows from k on are BROKEN with zero words, the verdict
  is BROKEN and not VALID, and every stored field loses its status. With
  k = R only the verdict and the status of the stored fields change. The
  testbench gives ``abandoned_row`` only to fields that a scenario
  names, because the model cannot tell when the watchdog fires.
- ``prediction_cost`` throws when a candidate would read outside the
  line. The candidate clamp makes this impossible for the estimator's
  own candidates.

One field from a given state
----------------------------

The on-board check runs the model for one field n from the state that the
device carried into it, read back after the ring was frozen. It calls

.. code-block:: cpp

   std::vector<me::Packet> me::estimate_field(const Config& config, const Field& field,
                                              const Field& reference1, const Field& reference2,
                                              const FieldState& state);

which gives field n's packets exactly as ``push_field`` gives them in the
full run. Both go through the same code, so the entry point differs from
``push_field`` only in where the state comes from.

.. list-table::
   :header-rows: 1

   * - Input
     - Meaning
     - Read back from
   * - config
     - penalties, V, CORE_CTRL bit 1 and the coefficient table in force for field n
     - the host's own settings
   * - field
     - field n with its parity, generation and luma
     - its ring slot and the headers of its packets
   * - reference1, reference2
     - fields n-1 and n-2, read only while their status is valid
     - their ring slots
   * - state.reference1_valid, state.reference2_valid
     - reference status taken at the change into field n
     - FIELD_SLOTS bits 24 and 25
   * - state.previous
     - vector bank of field n-1
     - field n-1's packets as captured, or its words in the vector ring
   * - state.sequence
     - SEQ of field n, sent modulo 256
     - FIELD_SLOTS bits 23:16
   * - state.cut
     - cut state carried into field n
     - the previous and base words of field n's verdict (``cut_state_from_words``), or ``next_cut_state`` of field n-1's cut and base words (CUT_PREVIOUS and CUT_BASE while field n is estimated)
   * - config.cut
     - CUT_CTRL as taken at the change into field n
     - the settings word of field n's verdict

``bank_from_packets`` builds the bank from field n-1's packets (rows in
order, the verdict of five words may be left out) and ``bank_from_words`` from its bare
vector words in row order with the field's width and height. Both throw
``std::invalid_argument`` on a row out of order, a row of the wrong length
or a word count that does not fit the size, and ``estimate_field`` throws
on a bank whose size and contents disagree. ``Estimator::vector_bank()``
gives the bank that the next field will read, for comparison.

We found the following while deriving the state from the specification
and from the candidate generator (``rtl/core/me_candgen.v``):

- The temporal slots read the bank written during the estimator field
  before. The two banks swap at every field change, so nothing older
  than field n-1 reaches field n.
- A bank entry holds the valid bit, VX and VY of the winner, and these
  are exactly bits 31 and 29:14 of the vector word as sent. SINGLE and
  COST are not stored, so a fault in them does not propagate. A word
  with VALID clear reads as the zero vector whatever its other bits, as
  the stored entry of an unmatched block does.
- The bank is read with the block columns of its own field (the RTL uses
  a fixed stride of 240 and the bounds of field n-1), so it carries its
  own size. After a core reset that size is zero and every temporal base
  is zero.
- The bank only matters when field n-1 is a valid reference, because
  otherwise nothing is matched. A valid field n-1 is then always the last
  field estimated since the last core reset, so its words as sent are
  exactly the bank. It had no raster violation either, so its rows are
  all matched or all marked NOREF.
- The raster size changes only with the settings generation, so a valid
  field n-1 has the size of field n. The model still accepts another
  size under one generation and reads the bank as above.
- The update counter restarts at every field change, so it needs no
  state.
- The cut state enters field n only through the previous and base words.
  When they say that field n-1 was flagged, ``estimate_field`` clears the status
  of field n-2 and zeroes the temporal candidates itself, so the caller
  may pass the reference status before or after the scene-cut mask. The
  verdict of field n also carries its own cut word and the settings, so
  a mismatch there points at the figure, the carried state or CUT_CTRL.
  ``estimate_field`` throws on a state with a cut or a figure but no
  FIGURE bit, or a figure wider than 28 bits. It also throws on a base
  that the core cannot carry. Without a carried figure there is no base,
  after an unflagged field the base equals P, and after a flagged field
  there is always a base.
- SEQ is given, and the model sends its low eight bits. LOST is always
  zero in the model.
- NOREF is set on every row and on the verdict when field n-1 is not a
  valid reference. A matched row carries SINGLE when field n-2 is not
  valid or CORE_CTRL bit 1 is set. With bit 1 set and a valid field n-2,
  the field n-2 lines are still read through bank 1's field n-2 taps,
  which are zero in the generated table.
- The parity history, the generations of the stored fields and the reset
  flags enter field n only through the reference status. The entry point
  takes that status in their place and ignores ``after_video_reset`` and
  ``clears_before`` of field n. Field n's own ``first_bad_line``,
  ``raster_valid`` and ``committed`` still set its row and verdict flags.

On-board check
--------------

``mehost::check_field`` (``sw/lib/me_check.cpp``) takes the read-back
inputs of ``sw/lib/me_check.h``, builds the state above and compares
every word of field n with the packets that the device sent. It refuses
to compare, with ``trusted`` false and a reason, when the inputs cannot
be trusted:

- a field size or luma size is wrong, or field n-1 (and field n-2 when
  it is valid) differs in size from field n,
- field n is marked broken or not committed in the inputs,
- the received packets are not one whole field: R row packets of
  1 + W/8 words with ROW 0 to R-1, then the verdict with ROW 127 and its
  four cut words, all carrying the given SEQ,
- a row of field n is BROKEN or its verdict is not valid,
- field n-1 is not a valid reference, in which case field n matched
  nothing,
- field n-1's vectors are missing, its packets are not one whole field
  with SEQ one below field n, one of its rows is BROKEN or its verdict is
  not valid, or its ring words do not number one per block,
- the cut state carried into field n cannot be rebuilt (below).

The cut state comes from the captured verdicts and from nothing else. Its
previous word is field n-1's cut word with bit 31 clear, and its base word
is field n-1's base word when field n-1 was flagged, else field n-1's cut
word with bits 31 and 30 clear. Both must equal the previous and base
words of field n's verdict. With field n-1's vectors from the ring, whose
verdict is not an input, they are field n's own previous and base words,
and ``carried_source`` says so. The check refuses a field whose carried
words disagree with its own, and one where neither verdict holds them,
which is the case of ring vectors and a verdict of field n cut short.
``config.cut`` is replaced by the settings word of field n's verdict, so
the model decides field n with the settings that the device took at the
change into it. ``carried`` and ``carried_base`` give the two words that
the model started from.

Otherwise the result is trusted, and it passes when no word differs. The
LOST field (header bits 7:0) is left out of the compare, because the
model has no vector ring. Every other bit of every header, vector and
verdict word is compared. The first differences are listed as ``row R
block B: device 0x... model 0x...``, with ``row R header``, ``verdict
header``, ``verdict cut word``, ``verdict previous word``, ``verdict base
word`` and ``verdict settings word`` for the others.

Field n-1's words from the vector ring have lost their headers, so the
check cannot tell a stale ring row from a current one. The reader must
check the SEQ and ROW of every ring row of field n-1 before it passes
the words on. A row that the ring writer dropped is never written, so it
still holds a packet of an earlier lap. Field n-2's packets are not part
of the inputs, so its status rests on FIELD_SLOTS bit 25 alone.

A build with ME_KNOB_CORRUPT_VECTOR flips bit 0 of block 2 in block row 1
as sent. That bit is COST, which the bank does not hold, so the check of
such a build should report exactly one differing word, ``row 1 block 2``.
This has not been run.

``make -C sw/tests -f Makefile.check test`` renders
``tests/cases/seq_check.txt`` (128 x 48, six fields, a pan, an object and
a strip with their own motion), runs the model over it as the device and
checks field 4 with its true state from packets and from ring words,
field 1 with field n-1 only, a LOST count in row 0, one flipped vector
word of field n-1 (the first difference must be the block that reads it
through slot 1), one inverted luma byte each of fields n, n-1 and n-2,
the length of the difference list, and ten sets of inputs that must be
refused.

It then renders ``tests/cases/seq_check_cut.txt`` (128 x 48, eight
fields, a pan of (2, 1) with a cut into field 4), where field 4 is
flagged and field 5 is decided, not flagged, and matched SINGLE against
field 4 alone. Fields 4, 5 and 6 pass from the carried state, field 5
also from ring words with its own previous word, and with a
``config.cut`` that disagrees with its settings word. For field 5 these
must fail:

- CUT inverted in field n-1's cut word, or P changed in field n's
  previous word: refused, the two words disagree,
- CUT inverted in both words: refused, because field 4 then carries its
  own figure as the base,
- Q changed in the base word of field 4 or of field 5: refused,
- CUT inverted in both words and field 5's base word set to its previous
  word: the model starts without the cut, field 4's vectors reach the
  temporal slots, and the first difference is in a block row,
- CUT inverted or S changed in field n's cut word: exactly that word
  differs,
- P lowered to a quarter in both words: field 5 then passes the fall-back
  test and is above RATIO times the base, so the model flags it, and the
  cut word differs,
- the enable cleared in field n's settings word: the model does not
  decide field 5, and the cut word differs,
- ring vectors and a verdict of field n cut to its header: refused, no
  state to rebuild,
- a verdict of field n with its header alone, or of field n-1 with four
  words: refused by its length.

``selftest`` runs both parts again with every expectation corrupted and
passes only when every check then fails.

The inverted byte of field n changes the cost of every candidate of its
block, because 255 - c - p = p - c has no integer solution, so that
block must be the first to differ. A byte of field n-1 or n-2 counts only
where a winner reads it. We took line 20, column 44, where it does, and
the check requires the first difference in a block row that reads that
line (rows k with 8k - V - 1 <= 20 <= 8k + 8 + V). A byte of field n-2
leaves the result unchanged when no winner of two references lies off
phase 4, because bank 0 gives field n-2 zero weight there, and always
when field n-2 is not valid.

Command-line run
----------------

.. code-block:: text

   build/model/me_run [--events FILE] [--force-single] [--fields N] [--search-lines V] SEQUENCE COEFFICIENTS PACKETS

``me_run`` reads a sequence file and a coefficient table, estimates every
field as a clean capture (parity alternating, generation 0, all flags
good) at V = 8 or the given V and writes the packet file. The optional
events file changes the Field record of single fields, one change per
line, as ``<field> <key> <value>``. The keys are the Field members above (parity,
generation, first_bad_line, raster_valid, committed, after_video_reset,
clears_before, abandoned_row) plus ``core_reset`` (reset the estimator before this
field), ``force_single`` (CORE_CTRL bit 1 from this field on) and
``cut_ctrl`` (CUT_CTRL from this field on). An
event for a field outside the run is an error.

The packet file has one packet per line, its words as eight lowercase
hex digits separated by single spaces, header first. ``read_packets``
accepts any hex case and spacing but rejects an empty line.

Coefficients
------------

``tools/coefgen.py`` derives the table of the specification's
Coefficients section in ``fractions.Fraction`` arithmetic, so the result
has no floating-point rounding. It writes 96 lines ``bank phase tap
value`` after a comment line that marks the file as generated, in bank,
phase, tap order. The C++ ``generate_coefficients()`` repeats the
derivation with 128-bit rationals and throws if an intermediate result
would overflow.

.. list-table:: Generated table (256 = 1.0)
   :header-rows: 1

   * - Phase
     - Bank 0, taps 0 to 5
     - Bank 1, taps 0 to 2
   * - 0
     - 50 65 -14 -5 153 7
     - 96 192 -32
   * - 1
     - -15 97 37 27 125 -15
     - -30 220 66
   * - 2
     - -17 124 32 58 74 -15
     - -24 240 40
   * - 3
     - -7 136 9 -12 110 20
     - -14 252 18
   * - 4
     - 0 256 0 0 0 0
     - 0 256 0
   * - 5
     - 9 136 -7 20 110 -12
     - 18 252 -14
   * - 6
     - 14 136 -7 55 74 -16
     - 40 240 -24
   * - 7
     - 37 97 -15 -15 125 27
     - 66 220 -30

The three-tap sets are quadratic Lagrange interpolators on taps at
multiples of a quarter frame line, so their weights are exact multiples
of 1/256 and no rounding takes place. The six-tap weights have large
denominators. The nearest to a rounding half is 65.4944 (phase 0,
tap 1), far outside any floating-point error, but the generators still
stay exact so that the table can never depend on the platform.

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make -C model check``
     - coef_table.txt equals the Python generator's output (``coefgen.py --check``), the C++ generator equals coef_table.txt, the smoke test passes, and the edge check passes with no field flagged as a cut
   * - ``make -C model check-fail``
     - each of those checks fails on a broken input: a changed coefficient, a table cut short, a wrong expected pan, a smoke cut at RATIO = 64, a packet file with one extra word, a truncated sequence file, a truth file with one block missing, the edge sequence at V = 7 and over two fields only, the edge sequence at RATIO = 16, where fields are flagged, and the edge sequence against a baseline dump written at V = 7
   * - ``make -C model edge``
     - renders the edge sequence and runs the edge check
   * - ``make -C model table``
     - regenerates coef_table.txt
   * - ``make -C model accuracy``
     - the edge check, then the full-size accuracy runs and the scene-cut bars, outside CI (about 72 s)

The smoke test renders ``tests/cases/seq_smoke.txt``, checks that
``me_run`` writes the same packets as the library, checks the packet
structure, sequence numbers and the flags of the first three fields, and
expects at least 90% of the inner blocks of fields 3 to 7 at the pan
vector (3, 2). It then runs a broken field, a clock loss with recovery
over fields g, g+1 and g+2, and a generation change. Last it inverts
the luma of fields 4 to 7 and expects field 4 alone flagged, field 5
SINGLE with zero temporal candidates, field 6 with both references, the
same packets for field 5 from ``estimate_field``, nothing decided with
the enable clear, and an empty cut state after a core reset. It checks
the base word of every field of that run, and calls ``decide_cut``
directly on a flagged state with P three times Q, where a figure at 0.97
of P must not be flagged and one at 1.03 of P must. The smoke
texture's own pan costs about a third of that cut, so this check runs
with RATIO = 32 and leaves the defaults to the accuracy runs. The model's
unit tests are a separate suite.

Accuracy tool
-------------

.. code-block:: text

   build/model/accuracy [--coef TABLE] [--force-single] [--search-lines V] [--reach VY FIELDS]
                        [--by-vy] [--dump FILE] [--cut-ctrl WORD] [--cuts none|N,N,...]
                        [--recovery N] [--baseline DUMP] SEQUENCE TRUTH

The tool runs the model over the sequence with the generated table (or
the given one) at V = 8 (or the given V) and prints a Markdown table
with one row per field, a row for all fields and a row for textured
blocks only. A block counts when
its field is the third or later, the model marked it valid, and its truth
class is 1 or 2. The excluded blocks are counted by reason. The errors
are ``|vx - true vx|`` in pixels and ``|vy - true vy| / 4`` in frame lines. The
95th percentile is the nearest-rank value, and a block is within 0.5 when
its error is at most 0.5. The tool fails when the truth does not match
the sequence or no block can be compared. ``--dump`` writes one line per
block (field, bx, by, valid, vx, vy, true vx, true vy, class) for further
breakdowns. ``--by-vy`` adds a table of the used blocks grouped by their
true vy, which gives one row per strip of the vertical cases.

The truth class 3 (outside the clamp) is fixed when the truth file is
written, at V = 8 unless ``seqgen --search-lines`` says otherwise. The
accuracy target judges both depths against the same V = 8 truth, so
motion that V = 7 cannot reach counts as error at V = 7.

Scene-cut bars
--------------

The tool runs the model twice over the sequence, with CUT_CTRL at its
reset value (or ``--cut-ctrl``) and with the enable clear, which stands
for the model before the scene-cut decision. ``--baseline`` takes the
vectors before the change from the ``--dump`` file of an earlier run
instead, of this tool or an older one. The tool prints a second table
with one row per field: whether the field was decided and flagged, its
figure per block, its figure over the carried figure P and over the
carried base Q, the share of used
blocks within 0.5 pixel and 0.5 frame line now and before, and whether
the vectors are the same. It fails when

- ``--cuts`` is given and the flagged fields differ from the list,
- a field up to the first flagged one, or any field when none is
  flagged, has other vectors than before,
- ``--recovery N`` is given and field N+1 lies more than 5 points, or
  field N+2 more than 2 points, below the best used field before N.

``make -C model accuracy`` runs ``tools/accuracy_runs.sh`` through
``tools/expect_misses.sh``, so it passes when the failing checks are
exactly the listed misses of suite ``accuracy`` in
``tests/known_misses.txt``. The script renders every case, takes the
expected cuts from the ``cut`` and ``scene`` lines of its parameter
file, runs the release 1.1 cases at V = 8 with the cut bars and at V = 7
without them, and the scene-cut cases at V = 8. It ends with two runs
that must fail: the zoom-and-cut sequence with the enable clear, which
misses its cut and the recovery of field n+1, and the zoom alone at
RATIO = 16, where fields are flagged. A last check reads the flagged
fields of the zoom at RATIO = 16 and fails when two of them are
consecutive, which the rule without the base test gave.

Edge check
----------

``--reach VY FIELDS`` counts the valid blocks with vy = +VY and -VY on the
first and last block rows over fields 0 to FIELDS-1, for each parity, and
prints the counts as a table. The tool fails when any of the eight counts
is zero. ``make -C model edge`` runs it as ``--reach 32 4`` on the edge
sequence (``tests/cases/seq_edge.txt``, see the sequence note), so both
clamp limits of V = 8 must occur on rows 0 and 67 of a 1080i field in
both parities within four fields. These are the vectors at which the
line window reads its edge copies (lines -9 and 552). The check runs in
``make -C model check``, and ``check-fail`` runs it at V = 7, where vy
never passes 28, and over fields 0 and 1 only, which hold one parity.
Both must fail with the check's own message.
