Test sequences
==============

The model, the accuracy runs and the RTL testbench share one sequence
format. Sequences are rendered at run time by ``seqgen`` from small
parameter files in ``tests/cases/`` and written under ``build/seq/``.
They are never committed.

Rendering
---------

Every layer of a scene is a sum of separable sinusoids, so it can be
evaluated at any sub-pixel position and a displaced layer is exact. The
frequencies are drawn log-uniformly between 0.004 and 0.3 cycles per
pixel (and per frame line), which keeps the texture below the frame
Nyquist limit but lets the components above 0.25 cycles per frame line
alias in each field, as real interlaced video does.

For field n we take the time t = n in field periods, render the
progressive frame lines of its parity (field line y is frame line
2y + p, with p alternating from the first parity) and round to 8 bits.
The picture centre for a zoom is (W/2, H) in pixels and frame lines.

A layer at scene point (u, w) shows at screen position
centre + s^t (u - centre) + v t, so a vector is the motion from field
n-1 to field n, as in the specification.

Parameter file
--------------

One setting per line, ``#`` starts a comment. Lengths are pixels
horizontally and frame lines vertically, and velocities are per field.

.. list-table::
   :header-rows: 1

   * - Key
     - Values
     - Default
     - Meaning
   * - size
     - W H
     - 1920 540
     - field width and field lines
   * - fields
     - N
     - 10
     - fields to render
   * - first_parity
     - P
     - 0
     - F bit of field 0
   * - seed
     - S
     - 1
     - texture seed
   * - terms
     - K
     - 48
     - sinusoids per texture
   * - contrast
     - A
     - 32
     - RMS texture amplitude in luma codes before clipping
   * - mean
     - M
     - 128
     - mean luma
   * - noise
     - sigma
     - 0
     - Gaussian noise added to every field
   * - frequency
     - low high
     - 0.004 0.3
     - texture frequency range in cycles per pixel or frame line
   * - pan
     - vx vy
     - 0 0
     - background velocity
   * - zoom
     - s
     - 1
     - background scale factor per field about the picture centre
   * - strip
     - x0 x1 vx vy
     -
     - screen columns x0 to x1-1 show their own texture moving at (vx, vy)
   * - object
     - x y w h vx vy
     -
     - rectangle of its own texture at (x, y) in field 0, moving at (vx, vy)
   * - flat
     - x y w h
     -
     - background rectangle without texture, with an 8-pixel ramp
   * - cut
     - n
     -
     - every texture changes from field n on, the other settings stay
   * - scene
     - n
     -
     - a new scene starts at field n, set by the lines that follow
   * - flash
     - n d
     -
     - field n alone is d codes brighter
   * - fade
     - first last d
     -
     - every field from first to last is d codes brighter than the one before, and later fields stay at the last level
   * - fade_black
     - first last d
     -
     - the picture is scaled towards black so that its mean falls by d codes in every field from first to last

Objects are drawn over strips and strips over the background.

A ``scene`` line starts a new scene with new textures. The settings that
follow it, up to the next ``scene`` line, apply to that scene, and every
setting that it does not give is kept from the scene before. Its first
strip, object or flat line replaces the list of that kind that it would
otherwise keep. Positions and motion stay on the time of the whole
sequence, so an object of a new scene is placed where it would have been
had it moved from field 0. The size, field count and first parity are
given before the first ``scene`` line. A ``cut`` is a scene that changes
nothing but the textures, and it may stand anywhere in the file.

Flashes and fades change the rendered luma before the noise is added and
before rounding. With gain g and offset o of field n, a sample is
g (M + texture) + o, clipped to 0 to 255. The truth is the same as
without them.

The
option ``--size W H`` renders a case at a reduced size, scaling the
positions but not the velocities, ``--fields N`` changes the field
count, and ``--search-lines V`` sets the clamp behind truth class 3
(V = 8 by default). The random numbers come from a SplitMix64 generator
of our own,
so a case gives the same scene with any C++ library. Results may still
differ in the last bit of a pixel between math libraries.

Sequence file
-------------

The file starts with one ASCII line::

   MESEQ <width> <height> <fields> <first_parity>

followed by fields x height x width luma bytes, field after field and
line after line, with no padding. ``height`` counts field lines and the
parity of field n is first_parity XOR (n mod 2). Readers must reject a
file that is shorter or longer than its header says.

Truth file
----------

The truth file is text. Its first line is::

   METRUTH <width> <height> <fields> <first_parity>

Lines that start with ``#`` are comments. Every other line gives one
block, and every block of every field appears exactly once::

   <field> <bx> <by> <vx> <vy> <class>

vx is in pixels and vy in quarter frame lines, both as decimals, taken
at the block centre from field n-1 to field n. A block of the last block
row is centred on its real lines only.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
   * - 0
     - no true motion: field 0, the first field of a scene after a cut, or a block whose pixels do not all come from one layer inside the picture of field n-1
   * - 1
     - textured
   * - 2
     - flat, the block centre lies where the texture weight is below one half
   * - 3
     - the true vector rounded to the vector grid lies outside the clamp of its block at seqgen's V

Cases
-----

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Contents
   * - seq_smoke.txt
     - 256 x 64, 8 fields
     - diagonal pan (3, 0.5), used by the model smoke test
   * - seq_pan.txt
     - 1920 x 540, 10 fields
     - diagonal sub-pixel pan (3.25, 1.5) with a flat patch, an object moving (-5, -0.75), a horizontal strip (2.5, 0) and a vertical strip (0, -2.25)
   * - seq_vertical.txt
     - 1920 x 540, 10 fields
     - eight strips moving vertically at 1.0, 0.9, 1.1, 3.0, 2.9, 5.0, -1.0 and 2.0 frame lines per field
   * - seq_vertical_noise.txt
     - 1920 x 540, 10 fields
     - the same velocities plus 1.5 pixels horizontally, half the contrast, a lower frequency limit of 0.2 and noise of 3 codes
   * - seq_zoom_cut.txt
     - 1920 x 540, 10 fields
     - zoom by 1.004 per field with a flat patch and a cut at field 5
   * - seq_vertical_fast.txt
     - 1920 x 540, 10 fields
     - eight strips moving vertically at 7.0, 7.5, 8.0, 7.75, -7.0, -7.5, -8.0 and -7.25 frame lines per field, at the edge of V = 7 and inside V = 8
   * - seq_vertical_fast_noise.txt
     - 1920 x 540, 10 fields
     - the same velocities plus 1.5 pixels horizontally, half the contrast, an upper frequency limit of 0.2 and noise of 3 codes
   * - seq_zoom.txt
     - 1920 x 540, 10 fields
     - the zoom of seq_zoom_cut.txt without its cut
   * - seq_cut_parity.txt
     - 1920 x 540, 12 fields
     - three scenes with their own pans, objects and contrast, cut into field 4 (F = 0) and field 9 (F = 1)
   * - seq_cut_double.txt
     - 1920 x 540, 10 fields
     - cuts into the consecutive fields 5 and 6
   * - seq_cut_calm_busy.txt
     - 1920 x 540, 15 fields
     - a calm scene (contrast 8, texture below 0.05 cycles), a busier one from field 5 (contrast 40, texture to 0.2 cycles, a fast pan and two objects) and a calm one again from field 10
   * - seq_cut_noise.txt
     - 1920 x 540, 10 fields
     - a pan with an object and noise of 3 codes, cut at field 5
   * - seq_flash.txt
     - 1920 x 540, 10 fields
     - the pan and object of seq_pan.txt with field 5 40 codes brighter
   * - seq_flash_strong.txt
     - 1920 x 540, 10 fields
     - seq_flash.txt with field 5 60 codes brighter
   * - seq_fade_up.txt
     - 1920 x 540, 12 fields
     - an additive fade of 4 codes per field from field 2 on, from a mean of 96
   * - seq_fade_black.txt
     - 1920 x 540, 12 fields
     - a fade to black whose mean falls by 4 codes per field from field 2 on
   * - seq_edge.txt
     - 1920 x 540, 8 fields
     - the left half moving down and the right half moving up by 8 frame lines per field (vy = +32 and -32), for the edge check and the full 1080i testbench run

Edge sequence
-------------

The edge sequence drives the vectors to both clamp limits of V = 8 on the
first and last block rows, where the line window reads its edge copies.
Its texture stops at 0.1 cycles per pixel and frame line, because with the
usual 0.3 the recursion often failed to reach the limits on row 0 within
four fields. Its contrast of 24 keeps every sample between 19 and 243, and
the testbench would otherwise move 0 and 255 to 1 and 254.

It is rendered by ``make -C model edge`` into ``build/seq/edge.seq`` and
``build/seq/edge.truth``, which then runs the edge check of the model
note. The first field has F = 0, which a testbench run gets by starting
the source in field 1 (``video_start 1 ...``), and the testbench repeats
the sequence after 8 fields, which acts as a cut. On the row where a
strip's content enters the picture the truth is undefined (class 0), so
those blocks do not enter the accuracy figures.
