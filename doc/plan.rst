ramus-fru block specification
=============================

ramus-fru is the foveated reconstruction unit of the headset display processor. The GPU shades each 16x16 tile at full, half or quarter rate, depending on the tile's distance from the gaze point. The block takes the shaded samples of one vertical strip, 1,024 pixels wide, keeps the rows that reconstruction needs in six row buffers, classifies the local edge direction at every pixel, and interpolates the missing pixels along that direction. It drives full-resolution rows to the lens-distortion warp, and writes each finished row back to the row buffers as the upper neighbour of the next row.

The block is one flat level, ``ramus_fru``, on ASAP7 at 1.1 GHz in the SS corner (0.63 V, 100 C), with a 1.25 GHz grade in release 1.2 (see `Release 1.2 grade`_). One instance serves both eyes, one strip at a time. Ports and registers are specified in the interface document (*ramus-fru interface*), integration in *ramus-fru integration notes*.

.. contents::
   :local:
   :depth: 1

Size and lanes
--------------

``LANES`` is the number of output pixels computed per cycle. It is 3, with 2 also legal. At 3 lanes a 1,024-pixel row takes 342 cycles of reads, so the rate can never exceed 1024/342 = 2.994 pixels a cycle. Two 2,880 x 2,880 panels at 120 Hz need 2.1 Gpixel/s with strip overlap included, which is 1.91 pixels a cycle at 1.1 GHz. At 2 lanes the row takes 512 cycles and the margin is 4%, too thin for the row prologue and the strip start, so the block is built with 3 lanes. Four lanes are not allowed, because the full-rate pairs would then need one access in every cycle and the quarter-rate pair more than one (see `Row-buffer port budget`_).

Geometry and density levels
---------------------------

A strip is ``W`` = 1,024 columns (x = 0 to 1023) by ``H`` rows (y = 0 to H-1), with ``H`` = 16 x ``NT`` and ``NT`` tile rows. Tile (c, t) covers columns 16c to 16c+15 and rows 16t to 16t+15, so a tile row has 64 tiles. Every tile has one density level.

=======  ====  =======  ================================================
level    code  step s   samples
=======  ====  =======  ================================================
full     0     1        every pixel
half     1     2        pixels with even x and even y
quarter  2     4        pixels with x and y both multiples of 4
empty    3     (none)   tag code only, for a tile that sends nothing in a pass
=======  ====  =======  ================================================

A sample of a half or quarter tile is a coarse sample. Its coarse index is ``i = x / s`` (0 to 511 at half rate, 0 to 255 at quarter rate) and its row is ``y``. A pixel is 30 bits: R in bits 29:20, G in 19:10, B in 9:0, each 10 bits unsigned.

Density map
~~~~~~~~~~~

The level of every tile follows from the strip's configuration set (see the interface document): the gaze tile (``gaze_x``, ``gaze_y``) in panel tile coordinates, the full-rate radius ``r_full``, the half-rate radius ``r_half`` and the strip's offset ``offset`` (panel tile column of the strip's column 0). For tile (c, t):

.. code-block:: text

   d     = max(|offset + c - gaze_x|, |t - gaze_y|)
   level = full     if d <= r_full
           half     else if d <= r_half
           quarter  otherwise

The map of one tile row is 64 x 2 bits. The block holds two maps at a time: the map of the tile row being output (``map_cur``) and the map of the next tile row (``map_next``). Ingest and output never need more (see `Stream order`_). Each map is computed from the set that was copied at strip start, so it never changes while a strip is in flight.

Tile input stream
-----------------

A beat is 128 bits: four 30-bit samples, leftmost in bits 29:0, then 59:30, 89:60 and 119:90, and an 8-bit tag in bits 127:120.

===========  ========================================================================
tag bits     meaning
===========  ========================================================================
1:0          level code of the data (3 for an empty beat)
5:2          row of the data within its tile row (y mod 16)
6            first beat of a tile
7            first beat of a pass
===========  ========================================================================

Stream order
~~~~~~~~~~~~

The stream is a sequence of passes. A pass visits all 64 tile columns in order, and every tile column sends at least one beat in every pass: its data for that pass, or one empty beat. A full-rate tile sends four beats of one row (pixels 16c to 16c+3, then 16c+4 to 16c+7, and so on). A half-rate tile sends two beats of one coarse row (coarse indices 8c to 8c+3, then 8c+4 to 8c+7). A quarter-rate tile sends one beat (coarse indices 4c to 4c+3).

For each tile row t there is one main pass for every row y = 16t to 16t+15, and one early pass that carries the first quarter-rate row of the next tile row. In order, a strip is:

.. code-block:: text

   early pass for tile row 0
   for t in 0 .. NT-1:
       main pass y = 16t .. 16t+14
       early pass for tile row t+1          (only if t+1 < NT)
       main pass y = 16t+15

What a tile sends in each pass, with ``r = y mod 16`` of a main pass:

==========================  =====================  ============================  ====================
pass                        full tile              half tile                     quarter tile
==========================  =====================  ============================  ====================
main, r even                row y, 4 beats         coarse row y, 2 beats         empty beat
main, r = 2, 6, 10          row y, 4 beats         coarse row y, 2 beats         coarse row y+2, 1 beat
main, r odd                 row y, 4 beats         empty beat                    empty beat
early, for tile row t'      empty beat             empty beat                    coarse row 16t', 1 beat
==========================  =====================  ============================  ====================

Quarter rows 16t+4, 16t+8 and 16t+12 thus come two rows early, in the main passes of rows 16t+2, 16t+6 and 16t+10, and quarter row 16t comes with input row 16t-2 in the early pass. Half rows come in their own row. Each coarse row is complete before its first use as a lower bracket (see `Reconstruction`_), and with four full-rate slots ingest never needs to be more than two rows ahead of the output. The levels of the main passes of tile row t come from tile row t's map, and those of an early pass from the map of the tile row it serves. The tag's row field carries the row of the data: y mod 16 for full and half data, (y+2) mod 16 for the quarter data of a main pass, 0 in an early pass, and the pass's own r for an empty beat (0 in an early pass).

A pass has at most 4 x 64 = 256 beats, and an input row with its early pass at most 320. The output takes at least 342 cycles a row, so ingest at one beat a cycle keeps up.

Tile checks and dropped tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingest counts passes and tile columns itself and expects, for each tile of each pass, a level code ``e`` and a beat count ``n`` from the table above (n = 1 and e = 3 for an empty beat). The tag is checked against them beat by beat:

- A beat whose level code differs from ``e``, or whose row field differs from the expected row, marks the tile bad.
- A tile ends with its ``n``-th beat. A good tile's data is written to the row buffers. A bad tile is dropped: zero samples are written in place of all the data that the pass expected from it, with the dropped flag set (see `Row buffers`_).
- A start-of-tile beat that arrives before the current tile has ``n`` beats ends that tile short, and it is dropped. A start-of-pass beat does the same and also drops every later tile of the pass, which then ends. The beat then starts the next tile, or the next pass. A start-of-pass beat starts tile 0 of its pass, whatever its start-of-tile bit.
- A beat after the ``n``-th that is not a start-of-tile or start-of-pass beat is discarded. So is a tile beyond the 64th. Each such tile counts one error, and the data already written stays.
- Beats that follow a strip's last tile wait for the next strip, which discards every beat before its first start-of-pass beat. Each tile beyond the 64th counts one error there, and beats without flags count one for the last tile of the strip before.
- Every dropped tile and every tile with discarded beats adds one to the error count and sets the error status bit (see the interface document).

Because ingest counts tiles from the start-of-tile flags and passes from its own sequence, one bad tile never shifts the tiles after it. A pass that is short of its last tile is closed only by the next start-of-pass beat, so the tile cache must always send the strip complete.

Row buffers
-----------

The memory release withdraws the 256x128 shape, so each logical buffer is a pair of ``fakeram_256x64`` macros sharing one address, clock, chip enable and write enable. The read latency is one cycle, as before. A pair word holds four samples: the lo macro holds samples 0 and 1 in bits 29:0 and 59:30, the hi macro samples 2 and 3. Bit 60 of each macro word is the dropped flag, and bits 63:61 are written as zero.

=====  ============================  ==========================================  =========================
pair   slots                         word w holds                                word address
=====  ============================  ==========================================  =========================
RB0    full row y with y mod 4 = 0   pixels 4w to 4w+3                           x >> 2
RB1    full row y with y mod 4 = 1   as RB0                                      x >> 2
RB2    full row y with y mod 4 = 2   as RB0                                      x >> 2
RB3    full row y with y mod 4 = 3   as RB0                                      x >> 2
RB4    half slot 0 and half slot 1   coarse samples 4v to 4v+3 (pixels 8v ..)    128 x slot + (x >> 3)
RB5    quarter slot 0 and 1          coarse samples 4v to 4v+3 (pixels 16v ..)   64 x slot + (x >> 4)
=====  ============================  ==========================================  =========================

Half coarse row y goes to half slot (y / 2) mod 2, and quarter coarse row y to quarter slot (y / 4) mod 2. Words 128 to 255 of RB5 are not used. Each four-sample beat is one pair word, so a coarse row costs one access for every four samples, written or read.

Withdrawn buffers and their pairs, for the hand-off table:

==================  ========================  =========================================
withdrawn buffer    pair (lo, hi macros)      contents
==================  ========================  =========================================
row buffer 0        u_rb0/u_lo, u_rb0/u_hi    full-rate slot 0
row buffer 1        u_rb1/u_lo, u_rb1/u_hi    full-rate slot 1
row buffer 2        u_rb2/u_lo, u_rb2/u_hi    full-rate slot 2
row buffer 3        u_rb3/u_lo, u_rb3/u_hi    full-rate slot 3
row buffer 4        u_rb4/u_lo, u_rb4/u_hi    half-rate slots 0 and 1
row buffer 5        u_rb5/u_lo, u_rb5/u_hi    quarter-rate slots 0 and 1
==================  ========================  =========================================

Their placement is given under `Floorplan`_.

Slot roles
~~~~~~~~~~

While output row y is produced, the full-rate slots play four roles:

- ABOVE, row y-1: read in every column. In full-rate columns of row y-1's tile row it holds the native samples, in every other column the reconstructed pixels that the write-back put there, so it always holds the output row y-1.
- CENTER, row y: read in the columns of full-rate tiles, written back in the columns of half and quarter tiles. A word is never both read and written in one row.
- BELOW, row y+1: read in full-rate columns.
- FILL, row y+2: written by ingest.

A half slot holds the coarse rows y0 and y0+2 that bracket a half-rate pixel, and the other slot takes the next coarse row. A quarter slot does the same with y0 and y0+4. Words that ingest never wrote (a coarse slot in a finer tile's columns, a full-rate slot in low-rate columns, any word after power-up, scan or the previous strip) are never used, because the window takes every word's level from the map and clamps every neighbour that lies in a tile of another level (see `Reconstruction`_). The side bits are never used to decide a level.

Flow control between ingest and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Ingest may start the main pass of input row r only when the output has finished the reads of row r-3, that is once step B-2 of row r-3 has issued. The same holds for the early pass that follows the main pass of row r. The slot that row r overwrites (full rows, and half and quarter coarse rows alike) was last read by output row r-3.
- Output row y may start only when ingest has finished every pass up to and including input row y+1 (with its early pass), or the whole strip when y+1 = H. A pass is finished when its last beat has been written to the row buffers.
- The first strip after reset, and every later one, starts only when a committed configuration set is present (see the interface document).

In steady state ingest works on row y+2 while the output works on row y. Output rows follow each other without a gap: when the condition for row y+1 holds, its first read step issues in the cycle after the last step of row y, while row y's last batches are still in the pipeline (see `Pipeline`_).

Row-buffer port budget
~~~~~~~~~~~~~~~~~~~~~~

Every pair is single-ported: one read or one write a cycle. Reads have priority, since their latency is fixed. Ingest writes and write-backs take the cycles that reads leave, and wait in buffers. The table gives the worst row, in accesses a cycle, at 3 lanes (342 cycles a row):

=======================  ============================================  ==========  ==========
pair role                accesses in the worst row                     L = 3       L = 2
=======================  ============================================  ==========  ==========
ABOVE                    256 reads                                     0.75        0.50
CENTER                   256 reads or write-backs, one a word          0.75        0.50
BELOW                    256 reads                                     0.75        0.50
FILL                     256 ingest writes (at most one a cycle)       0.75        0.50
RB4, odd row             128 reads of y0, 128 reads of y0+2            0.75        0.50
RB4, even row            128 reads of y0, 128 writes of y+2            0.75        0.50
RB5, fill row            64 + 64 reads, 64 writes                      0.56        0.38
=======================  ============================================  ==========  ==========

The table counts 342 cycles a row, and rows take 346 with the prologue, so each figure has that much in hand. Writing each four-sample beat as one pair word keeps RB4 at 0.75 where two coarse rows in one macro pair would have needed 1.5.

The CENTER pair's write-back trails its reads by the pipeline depth, so at a low-rate to full-rate tile edge up to 9 words arrive while only 3 cycles are free. At a row boundary the last write-backs of row y arrive while row y+1 has started, and row y's CENTER pair is row y+1's ABOVE pair, which is free in only one step of four. A single queue would then hold row y+1's write-backs behind row y's, although row y+1's own CENTER pair is free: a model of the schedule over random and searched level maps filled all 16 words of a single queue, and 18 with one more cycle of latency. The write-back buffer therefore has two queues of 16 words, one for the rows with even y and one for odd y. Rows with even y write back only into RB0 and RB2 and rows with odd y only into RB1 and RB3, so each queue has its own write register and bus to its two pairs, and both heads can be written in one cycle. A queue's head is written whenever its pair is free. A word is assembled in cycle 10 after the read cycle of the step that completes it and enters its queue in cycle 11. The queue's count is registered, so the word reaches the write register at the end of cycle 12 at the earliest and its pair 14 cycles after the read (the release 1.0 text said 13, and a probe of the RTL matched the model at 14 on every write-back of a run and at 13 on none).

We bound the queues by running the model on every level map that a configuration set can produce. The run takes every tile-row map of the density rule for every gaze, radius, offset and strip length, with every pair of maps on consecutive tile rows, and runs the model on every window of three rows that a strip allows, tile-row boundaries and the first and last rows of a strip included (``python3 doc/writeback_bound.py 13 14``, under a minute on four cores). No producible map puts more than 8 words in either queue, at 13 cycles of latency and at 14 alike. Many sets reach 8, among them gaze (4, 0) with ``r_full`` = 1, ``r_half`` = 4 and ``offset`` = 0, whose rows have full tiles 3 to 5 after three low-rate tiles. The same run finds the exact maximum over all 2^64 patterns of full and low-rate tiles in a row, and it is also 8 words, so each 16-word queue has 8 words in hand. The model assumes rows back to back with ``pix_ready`` high, so stalls of the output are not part of the bound. The RTL asserts that no queue overflows. Row y's queue is empty within about 30 cycles of row y+1's start, while ingest writes row y+4 into the same pair (its FILL slot) only after the reads of row y+1 have ended, about 300 cycles later, so an ingest write never meets a stale write-back.

Reconstruction
--------------

Every output pixel (x, y) lies in tile (c, t) = (x >> 4, y >> 4) of level L with step s, taken from ``map_cur``. Its phase is (px, py) = (x mod s, y mod s), its upper bracket row is y0 = y - py and its lower bracket row y1 = y0 + s. Its coarse index is i = x >> log2(s) (i = x at full rate).

Neighbourhood
~~~~~~~~~~~~~

Each pixel gets a 3x3 neighbourhood P[r][k], r = 0 to 2 (rows) and k = 0 to 2 (columns). Row 0 is the previous output row, row 1 the pixel's own row or upper bracket, row 2 the row below or lower bracket. Every entry is a full 30-bit pixel.

Horizontal clamping. A neighbour position is clamped to the pixel's own position when it falls outside the strip or in a tile of another level in tile row t:

.. code-block:: text

   full rate:     xk = x - 1 + k          use xk if 0 <= xk <= 1023 and level(xk >> 4, t) = L, else x
   half, quarter: ik = i - 1 + k          use ik if 0 <= s*ik <= 1023 and level((s*ik) >> 4, t) = L, else i
   row 0, any L:  ak = x - 1 + k          use ak if 0 <= ak <= 1023 and level(ak >> 4, t) = L, else x

Writing x'k, i'k and a'k for the clamped positions:

.. code-block:: text

   row 1  full:            P[1][k] = S(x'k, y)
          half, quarter:   P[1][k] = C(i'k, y0)
   row 2  full:            P[2][k] = S(x'k, y+1)    if y+1 < H and level(x'k >> 4, (y+1) >> 4) = full
                                     P[1][k]        otherwise
          half, quarter:   P[2][k] = C(i'k, y1)     if py != 0 and y1 < H and level((s*i'k) >> 4, y1 >> 4) = L
                                     P[1][k]        otherwise
   row 0  any level:       P[0][k] = O(a'k, y-1)    if y > 0
                                     P[1][k]        if y = 0

``S`` is a stored full-rate sample, ``C`` a stored coarse sample of level L and ``O`` a pixel of the previous output row. Row 2 is checked per column, because a neighbour in tile c+1 may have a different tile below it than tile c. At half rate with py = 0 the lower bracket is still being filled, so it is not used.

Orientation
~~~~~~~~~~~

.. code-block:: text

   luma      Y = (R + 2G + B) >> 2                                   10 bits, for each of the nine P
   Gx        = (Y[0][2] + 2 Y[1][2] + Y[2][2]) - (Y[0][0] + 2 Y[1][0] + Y[2][0])
   Gy        = (Y[2][0] + 2 Y[2][1] + Y[2][2]) - (Y[0][0] + 2 Y[0][1] + Y[0][2])
   ax, ay    = |Gx|, |Gy|                                             12 bits
   same      = (Gx < 0) = (Gy < 0)

   class     = flat                    if ax + ay < flat_threshold
               0                       else if 5 ay <= ax
               1 if same, else 7       else if 3 ay <= 2 ax
               2 if same, else 6       else if 2 ay <= 3 ax
               3 if same, else 5       else if ay <= 5 ax
               4                       otherwise

Class k means a gradient near k x 22.5 degrees, so an edge near k x 22.5 + 90 degrees. The class is computed for every pixel, full-rate pixels included, and is visible only through the interpolated pixels.

Interpolation
~~~~~~~~~~~~~

A full-rate pixel, and a low-rate pixel with phase (0, 0), is output unchanged: S(x, y), or C(i, y0). Every other pixel is a four-tap filter on two neighbouring entries of row 1 and two of row 2, for each channel:

.. code-block:: text

   out = (wu0 P[1][ju] + wu1 P[1][ju+1] + wd0 P[2][jd] + wd1 P[2][jd+1] + 8) >> 4

with ju and jd in {0, 1} and weights that are non-negative and sum to 16, so the result needs no clamp. The weights depend on the level, the phase and the class. With Fx = 4 px / s and Fy = 4 py / s (0 to 3):

- Flat: bilinear. ju = jd = 1, wu0 = (4-Fx)(4-Fy), wu1 = Fx(4-Fy), wd0 = (4-Fx)Fy, wd1 = Fx Fy.
- Classes 0 to 3 and 5 to 7: along the edge. The edge through the pixel crosses row 1 and row 2 at positions that are snapped to half a coarse sample. With the edge slope m2 = 2m from the table below, in quarter-sample units doubled:

  .. code-block:: text

     class        0    1    2    3    5    6    7
     m2           0   -1   -2   -4    4    2    1

     U2 = clamp(floor((2 Fx - Fy m2 + 2) / 4), -2, 2)          position on row 1, in half samples
     D2 = clamp(floor((2 Fx + (4 - Fy) m2 + 2) / 4), -2, 2)    position on row 2, in half samples

  A position p in half samples selects j = 0 for p < 0 and j = 1 otherwise, and splits the row's weight W into (W, 0) when p is even and (W/2, W/2) when p is odd, except p = 2, which gives (0, W). Row 1 has W = 4 (4 - Fy) and row 2 has W = 4 Fy.
- Class 4 (a level edge): the nearer bracket row. Row 1's weight is 16 for Fy < 2, 8 for Fy = 2 and 0 for Fy > 2, row 2 takes the rest, and both rows use the position U2 = D2 = floor((2 Fx + 2) / 4) as above.

``floor`` rounds towards minus infinity. The full weight table for every level, phase and class is generated by ``rtl/gen_weights.py`` into ``rtl/ramus_weights_pkg.sv``, which the RTL and the reference model share.

Output pixels, tags and flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output word n of row y holds pixels 4n to 4n+3 in bits 29:0, 59:30, 89:60 and 119:90, and a tag in bits 127:120:

=====  ==========================================================================
bit    meaning
=====  ==========================================================================
0      first word of the row
1      dropped: the stored word that holds S(4n, y), or C(i, y0) of pixel 4n, has its dropped flag set
3:2    level code of the word's tile
4      eye, from the strip's configuration set
5      last row of the strip
6      last word of the row
7      zero
=====  ==========================================================================

Each output word lies in one tile, and each stored word covers whole output words, so the dropped flag is exact for the word. Rows leave in order, y = 0 to H-1, and words n = 0 to 255 within a row.

Pipeline
--------

A read cycle is the cycle in which a pair samples its address at the opening clock edge. Every output row starts with the same fixed prologue of reads, whatever its levels. The prologue's reference read is the read of full-rate word 1 of the row, the read that completes the neighbourhood of the row's first output word, and ``pix_sync`` is asserted in that cycle. With ``pix_ready`` high from the reference read until then, the row's first word is presented (``pix_valid`` high, tag bit 0 set) exactly 13 cycles after the cycle of ``pix_sync``. In general a word is presented 13 cycles after the read step that completes it, when ``pix_ready`` is high and no older word waits. Earlier reads of the word's neighbourhood (the coarse brackets of the prologue, the full words to its left) come up to 18 cycles before it.

Each step carries its own row through the pipeline: the row number, its last-row and last-tile-row flags, its slot roles, its batch's first column, and the map levels of the tiles that its batch touches in the row's own tile row and in the next (rows 16t+13 to 16t+15 need the next for their lower neighbours) are registered with the step from cycle 0 on, and the sideband takes the row's flags, its write-back pair and the word index to the packer. Word assembly restarts at batch 0 of every row, because batch 341 holds only pixel 1023. No stage reads a row-wide register of the sequencer after cycle 0, so the next row's prologue can enter the pipeline behind the last batch of the row before. The eye bit and the flat threshold are set per strip, and a strip starts only after the last word of the strip before has been taken (see `Configuration`_), so they never change under a row in flight.

The maps move with the rows. The map of tile row t is needed until step B-2 of row 16t+15 has taken its levels, and step -5 of row 16t+16 takes its levels from the map of tile row t+1 in the next cycle. The map of tile row t+2 is built after that (64 cycles), and ingest first needs it for the early pass of tile row t+2, which follows input row 16t+30, more than 4,000 cycles later.

======  ===============================================================================
cycle   work
======  ===============================================================================
0       read; lo and hi merge; capture register of the pair, at its channel mouth; the step's row and map levels
1       slot-role select (ABOVE, CENTER, BELOW, brackets) by the step's row; shift into the row windows
2       neighbourhood select with clamping; lane input registers
3       luma of the nine neighbours
4       Sobel row and column sums
5       Gx, Gy, magnitudes and signs
6       class; one-hot class registered in one copy per channel per lane
7       tap select; weights by level, phase and class
8       products
9       sum, round, bypass select; lane pixel register
10      word assembly: the second lane batch joins the first word
11      output buffer
12      output register (``pix_data`` valid in cycle 13)
======  ===============================================================================

At 3 lanes the first output word holds pixels 0 to 2 from the first lane batch and pixel 3 from the second, whose neighbourhood needs word 1. The stage table therefore gives 13 at 3 lanes and at 2 lanes alike.

The read path stays local to each pair: each pair's read data passes through at most four gates of column select into that pair's capture register, in the read cycle, and the long haul to the lanes is the registered stage of cycle 1. The class fans out to 4 taps x 3 channels x 10 bits in every lane, so it is registered as one one-hot copy per channel per lane (3 x ``LANES`` copies), which synthesis keeps.

Read schedule
~~~~~~~~~~~~~

A row is a fixed sequence of read steps k = -5 to B-2, with B = 342 lane batches at 3 lanes (512 at 2). Lane batch b is formed in cycle 2 of step b-1. A word slot w (full-rate word w, pixels 4w to 4w+3) falls on steps -5, -4 and -3 for w = -3 to -1 (prologue slots, in which only the coarse pairs are read) and then, at 3 lanes, on every step with k mod 4 not equal to 3 (every even step at 2 lanes). Slot 0 is step -2 and slot 1 is step 0, the reference read.

- Full-rate pairs at slot w: ABOVE always (except on row 0), BELOW always (except on the last row), CENTER only where tile w >> 2 is full in the row's map.
- RB4: upper bracket word v at slot 2v-2, lower bracket word at slot 2v-1, the lower one only on odd rows.
- RB5: upper bracket word u at slot 4u-3, lower bracket word at slot 4u-2, the lower one only where y mod 4 is not 0.
- RB4 and RB5 are read only in the columns of their own level's tiles.

Write-backs and ingest writes use the cycles that this schedule leaves free on each pair. Step B-2 (slot 256 at 3 lanes) reads no word, since there is no word 256, but it forms the last lane batch and completes word 255, so it takes a credit. Step -5 of row y+1 follows step B-2 of row y in the next cycle. The prologue's reads would not collide with the last steps of the row before, whose last coarse read is at slot 253, but overlapping the two, for rows 342 cycles apart, would need two steps issued in one cycle and coarse windows that hold two rows at once, because row y+1's coarse words would shift in before row y's last batches are formed. It would gain 1.2%, so rows stay 346 cycles apart, and the sustained rate at 3 lanes is 2.960 pixels a cycle rather than the nominal 3.

Output buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline between read and output never stalls. The output buffer holds 16 words. The sequencer starts a read step that completes a word only when the buffer has room for every word already in flight, counted by 16 credits, and ``pix_ready`` is registered before it reaches the credit counter. A step that completes no word needs no credit.

The reference step of a row issues only when at least 5 credits are free, and like every word step it takes one. A credit comes back when its word is loaded into the output register, so at most 11 words of the row before are still in flight or in the buffer when it issues, and with the one in the output register at most 12 are still to be taken. The last of them was read at least 6 cycles before the reference read, so each is in the buffer by the cycle in which its turn to leave comes. With ``pix_ready`` high from the reference read on, they leave in cycles 0 to 11, the row's first word is loaded into the output register in cycle 12 and is presented in cycle 13. Four credits would also give 13 cycles, but would leave up to 13 words of the row before to be taken after ``pix_sync``. When ``pix_ready`` was low before the row boundary, the reference step waits for its credits, and the prologue steps before it have already issued. The 13-cycle offset therefore holds for every row whose ``pix_ready`` stays high from its reference read to its first word. With ``pix_ready`` high throughout, the outstanding words at each reference step are the last few of the row before (about 7 as the credit counter sees them), so no row waits. Only a hold of several cycles just before the reference read makes the reference step wait.

Expected throughput
~~~~~~~~~~~~~~~~~~~

Every row runs the same 346 read steps at 3 lanes (342 lane batches and four steps of prologue), and rows follow each other without a gap, so with ``pix_ready`` high and the tile stream at the rate that ``tile_ready`` allows, rows start 346 cycles apart. The sustained rate is 1024 / 346 = 2.960 pixels a cycle, or 3.26 Gpixel/s at 1.1 GHz and 3.70 Gpixel/s at the grade's 1.25 GHz, against the geometric limit of 1024 / 342 = 2.994 and the 1.91 pixels a cycle (2.1 Gpixel/s) required. At 2 lanes a row takes 516 cycles and the rate is 1.98. Ingest has one row time, 346 cycles, for each input row of at most 320 beats.

The testbench reports two figures of its workload run:

- ``FIGURE pixels_per_cycle`` is the sustained rate: the pixels of whole rows from the first word of the strip's third output row (row 2) to the last word of the strip, divided by the cycles from the first of those words to the last, both counted. With 346 cycles a row it is 1024 (H - 2) / (346 (H - 3) + 341), which is 2.961 for a strip of 32 rows.
- ``FIGURE strip_pixels_per_cycle`` counts the whole strip, 1024 H pixels, from the cycle of the strip's first tile beat to its last word. On top of the sustained cost it includes the wait for the early pass and the first two input rows (up to 576 beats) and the first row's 13 cycles, so it rises with H towards the sustained rate. It is reported and has no bound.

Clocks, resets and modes
------------------------

==========  ==============  ====================  ============  ===========================
clock       port            SDC name              period        uncertainty (setup, hold)
==========  ==============  ====================  ============  ===========================
core        ``clk``         ``core_clk``          909 ps        27 ps, 8 ps
AXI         ``axi_aclk``    ``axi_clk``           1,818 ps      55 ps, 8 ps
scan shift  ``clk``         ``scan_clk``          10 ns         27 ps, 8 ps
scan shift  ``axi_aclk``    ``scan_axi_clk``      10 ns         55 ps, 8 ps
==========  ==============  ====================  ============  ===========================

The 1.25 GHz grade of release 1.2 runs ``core_clk`` at 800 ps and ``axi_clk`` at 1,600 ps with the same uncertainties. The AXI clock is divided from the core clock outside the block and rises with every other core clock edge. The two are timed together as synchronous clocks, every path between them is a single-cycle path, and no synchronizer sits between them. The AXI tree's insertion delay is matched to the core tree's mean.

Resets
~~~~~~

Each domain has its own reset. ``axi_aresetn`` is synchronous to ``axi_aclk``. ``rst_n`` is asserted asynchronously and released through ``ramus_reset_sync`` (two stages), then distributed through one register as a synchronous reset. ASAP7 has no scan flop with an asynchronous reset, so every flop except the synchronizer's resets synchronously. Every clock-gate enable includes its domain's reset.

=================  ==================  ===================================================================
reset              minimum length      effect
=================  ==================  ===================================================================
``rst_n``          4 ``clk`` cycles    takes effect at the ports at the second rising edge of ``clk`` after
                                       ``rst_n`` falls: a tile beat or pixel word can still transfer at the
                                       first edge, none from the second edge on. It clears the strip in
                                       flight, both maps, ingest, the window, the lanes, the output and
                                       write-back buffers, the error and strip counters and the status
                                       bits. The register file keeps its values. After ``rst_n`` rises, the
                                       internal reset falls at the third rising edge of ``clk``, and the
                                       fourth edge is the first at which the core leaves its reset state.
``axi_aresetn``    2 ``axi_aclk``      every AXI channel and the register file to their reset values, the
                   cycles              committed set cleared. A strip in flight runs to its end on its own
                                       copy of the set. Core counters and status bits are kept.
=================  ==================  ===================================================================

While a domain is in reset, no port of it accepts a transfer: ``tile_ready``, ``pix_valid`` and ``pix_sync`` are low during the core reset, and ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` during the AXI reset. An AXI write that would pulse the core domain (status clear) while the core is in reset has no effect on the core.

Configuration
~~~~~~~~~~~~~

Software writes a configuration set for each strip and commits it. The core copies the whole set at strip start, so an AXI write or an AXI reset never changes a strip in flight, and a half-written set is never used. ``tile_ready`` is low until a committed set has been copied. Event counters and sticky status bits live in the core domain and are read over AXI, so an event of one core cycle is never lost between two AXI edges. An AXI write strobe reaches the core as a one-cycle pulse.

Modes
~~~~~

Modes are ``func`` and ``scan`` (shift at 100 MHz). Scan is full: every flop except the reset synchronizer's two is a scan flop, in 16 chains that never mix the two clock domains (15 of core flops, one of AXI flops). ``test_mode`` drives the clock gates' test enables. Clock gating is used on the window, the lanes, the output and write-back buffers, always through ``ramus_clock_gate``. The register file uses load enables.

Floorplan
---------

The block sits in a channel between the tile cache (north) and the warp (south). Its core is 4:1 with the long edges north and south, at 53% starting utilization. Signals route on M1 to M7, M8 and M9 carry power only.

- The twelve macros, 16.72 x 42.0 um each, stand in one row along the north edge as six pairs. The left macro of each pair is mirrored (MY) so that both pin edges face a shared channel of about 18 um. The channel holds the pair's address, write data, capture registers and the hold buffers its inputs need. The full-rate pairs RB0 to RB3 are at the centre, RB4 and RB5 at the ends, so the read fan-in to the window is shortest for the pairs read in every row.
- Tile input pins are on the north edge over the macro row (M5 and M7), pixel output pins on the south edge, AXI, clocks, resets and scan on the west edge. The east edge has no pins.
- Below the macro row runs the logic band: ingest and capture registers at the channel mouths, the lanes side by side in the middle, the packer at the south edge, the sequencer and register port at the west end.
- The two write-back buses, one for RB0 and RB2 and one for RB1 and RB3, rise from the packer to the full-rate pairs through the lanes' band, each with its own pipeline register at the macro row, off the 13-cycle path.
- The power grid is a mesh joined from M1 rails to M5, M6 and M7 straps and an M8 and M9 mesh, with M5 straps over the macros to reach their M4 supply pins. The block's supply pins are its M9 straps.

The outline was sized from the first synthesis of the full RTL and is fixed from the RTL freeze on. That netlist had 16,962 um2 of cells and macros. At 53% the core takes 32,004 um2, so at 4:1 it is 89.4 um high and 357.6 um wide. Rounded to whole rows (0.27 um) and sites (0.054 um), the core is 331 rows by 6,620 sites, 357.48 x 89.37 um, and the die adds 1.08 um on every side, 359.64 x 91.53 um (31,948 and 32,918 um2). The floorplan script takes these figures as they are. The floorplan check fails on any other core or die, and reports the starting utilization of the netlist at hand against 53% and the aspect against 4:1. An RTL change after the freeze moves the starting utilization, which is then a figure and not a bar: the routed layout's utilization and timing are what the sign-off judges.

RTL freeze
~~~~~~~~~~

The RTL froze at commit 418b911, with the outline above. After the freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message and in its run record. The changes for review findings are listed in *ramus-fru design review*, and the run record of release 1.0 lists every change with its reason.

Release 1.1 change
~~~~~~~~~~~~~~~~~~

Release 1.0 (commit b521e51) stays frozen: its RTL, scripts and ``make signoff`` rebuild its routed database exactly. Release 1.1 adds the read-only ``POSITION`` register (see *ramus-fru interface*, "Strip position") as a functional ECO on that database. The RTL and testbench changes are patches in ``eco/``, which ``make`` applies to a copy of the sources, and the copy's synthesis is the reference netlist of the change.

The register adds no flop. Both fields come from state that the design already holds, and only combinational terms are added:

- ``out_rows`` is the sequencer's ``out_rows_done`` plus one while the current row's reference step has issued and its ``pix_sync`` cycle has come (``step`` past 5 and ``issue_reference`` low).
- ``in_rows`` is ingest's ``in_rows_done`` plus the row retiring in ``retired`` plus the rows still marked in ``mark_count``, which together count every row whose last pass ingest has closed. It reads 0 while the sequencer is in ``MAPS`` or in the ``strip_start`` cycle, because ingest keeps the last strip's counts until ``strip_start``.
- The register port decodes word 0x007 for reads and writes, both answered OKAY.

The ECO stage (``eco/position.tcl``) splices only the added terms into release 1.0's final database. The terms are synthesized as their own small netlist (``eco/position_splice.sv``), which takes the old next state of each changed response flop (``axi_rdata`` 28:16 and 12:0, ``axi_rresp[1]``, ``axi_bresp[1]``) and drives the new one, so no cell of release 1.0 is removed. Each register that the splice reads drives it through a buffer placed beside the register, so that the register's own paths see one small pin more and none of the splice's wire. The new cells take the sites that fill leaves free, with every other cell locked, the nets whose pins changed are routed again, and fill goes back. No repair runs, because the routed layout meets timing without one. Since no register is added, the clock tree, the scan chains and the floorplan are release 1.0's.

Release 1.2 grade
~~~~~~~~~~~~~~~~~

Release 1.2 is a 1.25 GHz speed grade of release 1.1: the same function, ``POSITION`` included, with ``core_clk`` at 800 ps and ``axi_clk`` at 1,600 ps. It is a new implementation from synthesis to GDS, and a drop-in for release 1.0 in the same channel, so it keeps release 1.0's outline, pins and pin order. Every port keeps its cycle behaviour, and the limits other than the two periods and the SRAM power are release 1.0's.

The grade's sources are release 1.0's ``rtl/`` and ``tb/`` with release 1.1's two patches and any patch of the grade's own from ``grade/``, applied to a copy by ``make``. A grade patch is written only for a path that a timing report of the grade shows. None was needed: the grade met 800 ps with release 1.1's RTL unchanged, so ``grade/`` holds no patch and the grade's RTL equals release 1.1's reference sources.

Timing budget
^^^^^^^^^^^^^

The 109 ps come off every path that the core clock times. The uncertainty, the port delays and the setup and hold margins are fixed figures in ps, so the budgets left inside the block shrink by the full 109 ps, and by 218 ps on paths that the AXI clock times at both ends.

================================  ==============================  =========  =========
path                              budget inside the block         909 ps     800 ps
================================  ==============================  =========  =========
register to register, core        period less 27 ps               882 ps     773 ps
core to AXI and AXI to core       core period less 55 or 27 ps    854 ps     745 ps
register to register, AXI         period less 55 ps               1,763 ps   1,545 ps
tile input to its register        period less 410 and 27 ps       472 ps     363 ps
pixel output from its register    period less 365 and 27 ps       517 ps     408 ps
AXI port to or from a register    AXI period less 900 and 55 ps   863 ps     645 ps
================================  ==============================  =========  =========

Each figure still loses the register's setup time or clock-to-output, and gains or loses the register's clock arrival against the clock tree's mean, since port delays count from that mean.

To see where the 109 ps bind, we timed release 1.1's final layout with the grade's constraints and its SS parasitics from the hand-off (``make slack-classes`` on that layout, run survey-1 in *Runs*). 329 functional endpoints in 28 register families missed 800 ps, the worst by 95.4 ps and 8.0 ns in total. They fall into these classes:

=====================================  ==========  =========  ======================================================
class                                  endpoints   worst      start and cause
=====================================  ==========  =========  ======================================================
row start (``state``, ``current``)     7           -95.4 ps   ``in_rows_done`` compared with ``y`` + 2 and + 3 in a
                                                              ripple of full adders, then the state decode
ingest counters and pass maps          148         -76.6 ps   ``mark_read`` to ``mark_count``, ``beats_taken`` to
                                                              ``pass_map``, ``out_rows_done`` to the row counts
``POSITION`` read (``axi_rdata``)      3           -72.3 ps   ``retired`` and ``in_rows_done`` through the added
                                                              terms, core to AXI in one core cycle
tile inputs (``port_beat``)            10          -57.3 ps   a chain of four ``BUFx2`` from the pin past the macro
                                                              row to ingest
gaze distances and maps                5           -42.2 ps   the state to ``distance_y`` at strip start, and
                                                              ``distance_x`` to ``map_cur``
lanes (luma, gradients, class copies)  70          -50.8 ps   ``neighbours`` to luma, magnitudes to the one-hot
                                                              class copies
window neighbours                      42          -26.0 ps   the column-select offsets into the neighbourhood
write-back and SRAM write data         44          -23.0 ps   ``g_writeback.en`` to ingest's write data and RB3's
                                                              ``wd_in``
=====================================  ==========  =========  ======================================================

Release 1.1's netlist was synthesized for 909 ps, so its adders are ripple chains of full adders where the slack allowed, and its cells are mostly LVT and RVT (1.9% SLVT). The plan fixed each class at its cause in this order: placement and sizing, then the Vt mix, then a grade patch.

- Synthesis for 800 ps, which picks faster adder and compare structures, and repair at placement, after the clock tree and on the ECO database, with SLVT cells only where a path needs them.
- The tile inputs stay a physical fix (G1 in *ramus-fru design review*), because an added input stage would change ``tile_ready``'s behaviour and the ``POSITION`` counts. Every pin is copied from release 1.0's final DEF, and the first register of each tile bit and its wire are placed and buffered for the 363 ps budget. A register under its pin, below the macro row, was the next step had that not been enough.
- The ``POSITION`` read paths are a class of their own (G2). A fix has to keep every read exact, since the locked testbench checks each read at the edge that took its address.
- A grade patch only for a class that survives all of the above, with its path and slack from a grade report.

On the grade's own placed layout, synthesized for 800 ps, no endpoint missed 800 ps (worst slack +19.9 ps with ideal clocks, run place-g1), and only four endpoints were under 30 ps: the row start from ``in_rows_done`` and ``distance_x`` from the state. The classes above were closed by synthesis and repair alone, so no grade patch was written.

Vt plan
^^^^^^^

Synthesis maps with LVT first and RVT and SLVT available, so LVT gives the flops and most gates, and SLVT enters where the 800 ps estimate needs it. Placement repair then sizes and swaps on the failing paths. The SLVT share is reported at every stage and checked on every final layout against the specification's 28% (``make check-slvt``), because the tree, routing and ECO repair change it after placement:

====================  ==========  ===========
stage (grade)         instances   SLVT
====================  ==========  ===========
synthesis             54,856      1.8%
placement             63,593      4.5%
clock tree            64,809      3.2%
routing               64,822      3.2%
final (ECO)           64,885      3.2%
====================  ==========  ===========

Clock tree and SRAM offset
^^^^^^^^^^^^^^^^^^^^^^^^^^

The grade's tree is built by release 1.0's script. The SRAM branch's rule is a fixed margin at FF and does not depend on the period: the branch is padded while it is more than 35 ps early at FF, which left the SRAM clock pins 18.5 ps ahead of the flops' mean at FF and 37.1 ps at SS (release 1.0: 17.3 and 40.3 ps). The SRAM write paths give that lead back at SS, and at 800 ps they keep positive slack, while the read paths into the window registers keep the four-gate column select that ``make check-read-paths`` holds.

Release 1.3 spare base
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the grade built again from synthesis with spare cells in its base, so that a later
change of a few gates can be made in metal layers alone. Its sources, limits, constraints, outline,
pins and pin order are the grade's. It is signed off on its own at 800 and 1,600 ps under the
grade's limits, and releases 1.0 to 1.2 are not changed by it. The spares are switched on only by
the spare base's settings (``flow/settings_1g25_spares.tcl``), which every stage that creates,
fixes or checks them reads.

Spare cells
^^^^^^^^^^^

Each cluster holds the gates that small logic changes use most, a drive strong enough for a long
ECO wire, a flop and a tie cell for the inputs:

==========  ======================  =====  =========================================================
kind        cell                    count  use
==========  ======================  =====  =========================================================
inverter    ``INVx2``               2      inversions, and a pair as a buffer
buffer      ``BUFx2``               1      a short repeater or a delay
NAND2       ``NAND2x2``             2      gating, and with the inverters any two-input function
NOR2        ``NOR2x2``              2      as NAND2
AOI22       ``AOI22x1``             1      a two-way select or an added term
OAI22       ``OAI22x1``             1      as AOI22, with the other polarity
AND4        ``AND4x1``              1      a small decode
XOR2        ``XOR2x2``              1      a parity or compare bit, an inverted control
BUFx4       ``BUFx4``               1      drives the longest ECO wire of the grid
flop        ``SDFHx1``              1      a new register bit on ``clk``
tie-low     ``TIELOx1``             1      holds every input of the cluster
==========  ======================  =====  =========================================================

NAND2, NOR2, inverter and buffer are taken at x2, the library's strong drive of each. The library
has AOI22, OAI22 and AND4 only at x1 among the cells that the flow may use, and the xp cells are the
flow's don't-use cells, so they are never spares. The gates and the buffers are LVT, because a later
change lands on paths that already hold their timing at 800 ps, and a metal change cannot swap a
spare's threshold afterwards. LVT is the flavour of most of the grade's logic, and SLVT would count
against the 28% share and leak several times more for cells that mostly stay idle. The flop and the
tie cell are RVT. The flop is of the design's own kind (``SDFHx1_ASAP7_75t_R``, 96% of the grade's
flops), so that a register made from it times and shifts like the registers around it, and it is
clocked in every cycle, so its lower leakage and clock pin count. The tie cell has no timing.

Clusters whose centre lies west of the first macro's halo, by the register port, also hold an
``SDFHx1`` on ``axi_aclk`` for changes to the register file. There are 10 of them.

Grid
^^^^

The clusters stand on a staggered grid over every region of standard cells. Each region is cut
into equal columns and rows. Even rows hold one cluster at the middle of each column and odd rows
one more, at the column edges, so that alternate rows stand half a pitch apart. A region of one
column keeps its clusters on its centre line.

=======================  ===============  =================  ==============  ========
region                   size             columns x rows     pitch           clusters
=======================  ===============  =================  ==============  ========
band under the macros    357.5 x 45.3 um  18 x 3             19.9 x 15.1 um  55
west end, register port  24.5 x 44.1 um   2 x 3              12.2 x 14.7 um  7
six pair channels        14.4 x 44.1 um   1 x 3 each         14.4 x 14.7 um  18
=======================  ===============  =================  ==============  ========

That gives 80 clusters of 1,130 cells (14 in each, and 10 AXI flops), 150.6 um2 in all. On the
grade's figures this is 1.7% of its 64,885 instances and 1.3% of its 11,432 um2 of standard cells.

Inside the band a cell is at most a quarter of the column pitch plus half the row pitch from a
cluster (5.0 + 7.5 = 12.5 um Manhattan). Along the band's north and south edges the nearest row is
half a row pitch away and the cluster up to half a column pitch along it, 9.9 + 7.5 = 17.5 um,
which is the grid's worst case. The west end and the channels are within 13.5 and 14.5 um. The
cluster cells are created side by side in two rows at the cluster's point, and placement's
legalization moved the farthest 3.2 um from it (run spares-1). The spare check therefore holds every
standard cell within 21 um (17.5 + 3.2, rounded up) of a spare of each kind, and every cell of the
register port within 21 um of an AXI spare flop.

Cost of a spare connection
^^^^^^^^^^^^^^^^^^^^^^^^^^

A spare wired into a path adds its own delay and that of the ECO wire to it. The worst ECO wire on
the grid is the check's 21 um. At SS, with a 30 ps input slew and one ``INVx1`` input at the end
(``flow/spare_cost.tcl``, average signal layer, Elmore wire term):

=========  ================  ==================  ======================
kind       delay, no wire    delay, 21 um wire   added by the wire
=========  ================  ==================  ======================
INVx2      9.8 ps            23.5 ps             13.7 ps
BUFx2      26.0 ps           36.6 ps             10.6 ps
NAND2x2    16.5 ps           28.6 ps             12.1 ps
NOR2x2     13.5 ps           24.1 ps             10.6 ps
AOI22x1    18.9 ps           39.0 ps             20.1 ps
OAI22x1    19.1 ps           39.3 ps             20.1 ps
AND4x1     33.5 ps           57.2 ps             23.7 ps
XOR2x2     40.6 ps           53.6 ps             12.9 ps
BUFx4      34.1 ps           41.2 ps             7.1 ps
SDFHx1     68.3 ps           101.8 ps            33.4 ps (clock to QN)
=========  ================  ==================  ======================

The wire into the spare's input adds about 3.6 fF to the net that it taps, too. So a single spare
gate at the grid's worst distance costs 24 to 57 ps, against the grade's +19.8 ps of setup margin
at SS. A change on one of the grade's tight classes must use a spare within a few microns, split
the wire with the cluster's ``BUFx4``, or land on a path with that much slack.

Spare flops
^^^^^^^^^^^

Every spare flop has D on its cluster's tie net and SE on ``scan_en``, and is stitched into the
existing chains: the core spares join the 15 core chains, which stay balanced to one flop, and the
AXI spares join chain 15. Each CLK hangs on an ungated leaf of its own domain's tree. A later change
can therefore use one without a new clock gate, and the chains keep full scan when it becomes
functional.

Placement of the spares
^^^^^^^^^^^^^^^^^^^^^^^

The spares are created after global placement at their grid points, with every input on the
cluster's tie net. Gates and ties are dont_touch, so repair neither sizes, removes nor uses them,
and the tie nets are never buffered. The flops are left free, because the tree builder stops on a
dont_touch flop. After placement's legalization every spare is set FIRM and its position is
recorded. The clock-tree, routing and ECO stages legalize again, and each of them compares every
spare with the record and stops if one moved, changed its cell or went.

Release 1.4 change
~~~~~~~~~~~~~~~~~~

Release 1.4 makes ``ERR_COUNT`` hold at 0xFFFF and makes any write to 0x014 clear it (see
*ramus-fru interface*, "Error count"). It is release 1.3's spare base with the change made in metal
alone: every cell, its place and orientation, and fill stay as they are, and only signal wiring on
M1 to M7 changes, by taking spare gates and spare flops of the base. It is signed off on the
grade's limits at 800 and 1,600 ps. Releases 1.0 to 1.3 are not changed by it. The RTL and
testbench changes are patches in ``eco/``, which ``make eco2-src`` applies to a copy of the grade's
patched sources, and the copy's synthesis is the reference of the change.

The change adds two registers, both without a reset pin, because the spare flop (``SDFHx1``) has
none:

- ``err_clear`` in the register port is high for one ``axi_aclk`` cycle after a write to 0x014 is
  accepted, like ``irq_clear``. Its synchronous reset lies in its D logic, as for every AXI
  register.
- ``err_clear_previous`` in the sequencer samples it on ``clk``, and the clear acts only in the first
  ``clk`` cycle of the two (``err_clear & ~err_clear_previous``). Like ``clear_previous`` it has no
  reset, so a clear still high when the core leaves reset is not taken for a new one.

In that cycle the count is set to ``tile_error``, so an error in the clear's cycle counts after it.
Otherwise the count takes ``tile_error`` while it is below 0xFFFF.

Gate form
^^^^^^^^^

The gate form was taken from the spare base's final netlist before the change was laid out. It
drives no net of the base anew. In the base, ``rst`` reaches the counter's D logic through the
leaves ``net5004`` and ``net6182``, which also feed ``STRIP_COUNT``, ``r_half`` and the sequencer's
state, so the clear is never joined to them. Instead, 19 pins of the counter's own D cone move to
new nets:

- ``rst`` becomes ``rst`` or the clear at every bit but bit 0 (two pins on ``rst``, 14 on its
  inverse).
- The enable of the hold and increment terms takes ``tile_error`` only below 0xFFFF. The increment
  terms keep the plain ``tile_error``, because at 0xFFFF every incremented bit is 0 already.
- Bit 0 takes ``tile_error`` in the clear's cycle (two pins).

The spares are listed, with the net on each pin and every pin move, in ``eco/errcount_spares.txt``.
Ten gates and two flops are used, from the cluster by the register port (``spare_37``) and the
cluster by the counter (``spare_55``):

=====================  ======================  ==================================================
spare                  function                net
=====================  ======================  ==================================================
``spare_37_nand2_0``   address, inverted       NAND2 of ``axi_awaddr[4]`` and ``axi_awaddr[9:5]`` zero
``spare_37_inv_1``     address                 word 0x005 with ``axi_awaddr[3:2]`` and [11:10] below
``spare_37_and4_0``    next ``err_clear``      AND of not ``axi_rst``, ``write_accept``, the address
``spare_37_axi_flop``  ``err_clear``           stores the next value, QN stays in its chain
``spare_37_inv_0``     ``err_clear``, true     the flop's QN inverted
``spare_55_flop``      ``err_clear_previous``  stores ``err_clear``, QN stays in its chain
``spare_55_aoi22_0``   clear pulse, inverted   ``~(err_clear & ~err_clear_previous)``
``spare_55_nand2_0``   ``rst`` or clear        from not ``rst`` and the inverted pulse
``spare_55_inv_0``     neither                 its inverse
``spare_55_oai22_0``   count enable, inverted  ``~(tile_error & ~(&err_count))`` from the carry and bit 15
``spare_55_nor2_0``    count enable            the OAI22's output inverted, NOR2 with both inputs on it
``spare_55_nand2_1``   bit 0 low or clear      ``~(~clear & err_count[0])``
=====================  ======================  ==================================================

The core sample is read only inverted, so it needs no inverter. Each flop stores the RTL's next
value at D, and its scan input, scan enable, clock and QN stay as stitched, so both registers keep
full scan. The strict equivalence proof of the final netlist is given the pairing of the two spare
flops with the RTL's registers (``eco/errcount_registers.txt``), since renaming a cell would break
the base's layers.

*ramus-fru integration notes*, "Spares of release 1.4", gives each spare's distance to the pins
that it joins and its cost at SS, from the base's layout. The path from the AXI flop to the core
sample is the only new path between the two clocks. In the base the AXI tree leads the core tree by
about 18 ps at FF, and the flow's timing of the ECO layout gives that path +16.4 ps of hold without
a buffer, so no spare buffer is taken for hold.

ECO stage
^^^^^^^^^

The ECO stage (``eco/errcount.tcl``) reads the spare base's final database, moves each listed
spare's pins off its cluster's tie net and each listed design pin to its new net, and removes the
wires of every net whose pins changed (27 nets). The router then runs in a scratch session read
from that DEF (``eco/errcount_route.tcl``), in which every other net is made special with its
wires as special shapes, so that it routes the change's nets alone on M2 to M7 and moves nothing
else. Their routes are spliced into the edited DEF (``eco/splice_routes.py``), and the final
database, netlists and timing are written from it (``eco/errcount_finish.tcl``). No cell is added,
removed, resized or moved, fill stays, and no repair runs. M8, M9 and the vias V7 and V8 that join
the mesh to M7 keep the base's shapes.

After the change the free spares reach every cell within 22.2 um for each kind, against 21 um in
the base, because the change takes the AOI22 and the OAI22 of ``spare_55``. These were the nearest of
their kinds to eight cells by the west edge: the output buffers of ``axi_rdata[6:2]``, the root
buffer of ``axi_aclk`` and two cells of the register port beside them. Two of these cells are now
beyond 21 um from a free AOI22 (up to 21.68 um) and eight from a free OAI22 (up to 22.22 um). Every
other kind stays within 20.5 um. The spare check holds the free spares of the ECO layout to the
base's 21 um and lists those cells as exceptions of their kind, each with its distance, so any
further loss fails.

Verification
------------

The testbench is self-checking against a reference model written from this specification. Its runs and what each covers are listed in the testbench's own plan (``tb/README.rst``). The sign-off command runs it on the RTL and on the netlists. Its workload run prints ``FIGURE pixels_per_cycle``, ``FIGURE strip_pixels_per_cycle`` and ``FIGURE read_to_output_cycles``.

Release 1.5 derivative
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a derivative of ramus-fru for a chip that gives the block a shorter channel. It has
release 1.4's function (``POSITION``, and ``ERR_COUNT`` holding at 0xFFFF and cleared by any write
to 0x014) at the specification's 1.1 GHz, with ``core_clk`` at 909 ps and ``axi_clk`` at 1,818 ps,
in a die of at most 29,600 um2, 10% below release 1.0's 32,918 um2, still 4:1 with the long edges
north and south. It is a new implementation from synthesis to GDS, with the spare base's spare
cells. It is not a drop-in for releases 1.0 to 1.4: its outline, pin positions and abstract are its
own, while the pin names, their edges and their order along each edge stay release 1.0's. Every
limit other than the die is release 1.0's. Releases 1.0 to 1.4 are not changed by it.

``make compact-src`` copies release 1.4's patched sources (``rtl/`` and ``tb/`` with release 1.1's
and release 1.4's patches) into ``build/compact/src``, with release 1.0's clocks, and applies the
derivative's own patches (``eco/compact_*.patch``). ``eco/compact_1_rtl.patch`` repairs two register
reads that every earlier release gets wrong for a cycle. ``STATUS.pending`` and ``COMMIT`` read the
committed set through a mask with the sequencer's report of the copy (``set_taken`` of the same
generation), so the set shows as taken from the ``clk`` edge at which its strip shows as active.
``POSITION`` reads 0 in both fields from the edge at which the distributed reset rises, since the
sequencer's counts move on for one edge after it while the ports already show nothing (*ramus-fru
interface*, "Strip sequence" and "Strip position"). Both are combinational terms in the read
multiplexer, with no register added. ``eco/compact_2_bench.patch`` adds their tests to the bench.

Outline
^^^^^^^

A die of 29,600 um2 at 4:1 allows a core of at most 338.7 x 84.7 um inside the 1.08 um margin. On
whole rows and sites the largest such core is 313 rows by 6,272 sites, 338.69 x 84.51 um (28,622
um2, aspect 4.008), and the die is 340.85 x 86.67 um (29,541 um2). The derivative's first synthesis
has 17,790 um2 of cells and macros (8,427 um2 of SRAM), so it starts at 62.2% of that core.

The derivative therefore leaves the 53% starting utilization of releases 1.0 to 1.4 to recover
area. The spares add 136 um2, and the taps, the tree, repair and hold buffers bring the routed
layout to about 70% (run compact-3). The floorplan check holds the layout to this core and die, to
at most 29,600 um2 and 4:1, and reports the starting utilization against 62.2%.

Macro row
^^^^^^^^^

Release 1.0's six pairs stand at a pitch of 55.84 um, so its row is 331.0 um long and would leave
7.7 um of the core beside it, where no row of cells gets a tap. The derivative's row therefore runs
from the west to the east edge of the core, and the slack goes to the six pair channels. With the
back-to-back halos kept at 20.74 um on whole sites, each channel is 19.62 um between the pin edges
((338.69 - 16.72 - 5 x 20.74) / 6 - 16.72 um, on whole sites), with 15.62 um of rows inside the
halos, and the row ends 0.24 um short of the east edge. The floorplan check holds the channels to
19 to 20 um and the row to within one halo of both edges. The pair order is release 1.0's (RB4 RB2
RB0 RB1 RB3 RB5 from west to east), with the full-rate pairs in the middle.

The band under the row is 40.4 um high. The register port and the sequencer lie at its
west end, under the first pair, and the lanes, the window and the packer keep their order along
the data flow, with the packer by the south edge.

Pins
^^^^

The pins keep release 1.0's names, edges and order. The tile input (130) spans the north edge on M5
and M7 over the whole row, and the pixel output (131) the south edge on M5 and M7. The west edge
holds 145 pins in two groups, because the first macro blocks M4 beside it:

==================================================  =====  ===============================  =======
group                                               pins   span along the west edge          layers
==================================================  =====  ===============================  =======
clocks, resets, AXI write and read address           74    the band, 0 to 40.4 um of core   M4, M6
AXI read data and response, ``irq``, scan            71    beside RB4's lo macro, 40.4 um   M6
                                                           to the top of the core
==================================================  =====  ===============================  =======

A west pin beside the macro gets its port buffer in the band just below the macro's halo, so that
the first cell of every west pin lies in the band.

Power grid
^^^^^^^^^^

The grid is release 1.0's: M1 rails, M5, M6 and M7 straps, an M8 and M9 mesh, M5 straps over the
macros to their M4 supply pins, and the supply pins on the M9 straps. The plan expected the same
current in 10% less area to raise the static drop from release 1.1's 2.11% to about 2.4%, against
3% per rail. Sign-off read 1.81% (run release-1.5b), fed over the derivative's own M9 pins.

Spares
^^^^^^

The clusters are the spare base's (12 LVT gates of nine kinds, a tie-low cell and an ``SDFHx1`` on
``clk``), on a grid redrawn for the derivative's regions. There is no west end.

=======================  ===============  =================  ==============  ========
region                   size             columns x rows     pitch           clusters
=======================  ===============  =================  ==============  ========
band under the macros    338.7 x 40.4 um  18 x 3             18.8 x 13.5 um  55
six pair channels        15.6 x 44.1 um   1 x 3 each         15.6 x 14.7 um  18
=======================  ===============  =================  ==============  ========

The cluster nearest each placed cell of the register port also holds an ``SDFHx1`` on
``axi_aclk``, wherever placement put the port, so every register-port cell has an AXI spare flop in
its nearest cluster. That gives 73 clusters and 1,026 cells (135.6 um2) with 4 AXI flops, in
``spare_00``, ``spare_18``, ``spare_37`` and ``spare_56`` (run compact-3). Along the band's edges a
cell is at most 9.4 + 6.7 = 16.1 um from a cluster's point, and legalization moved the farthest
spare 2.65 um from its cluster's point. As built, every cell is within 17.6 um of a spare of each
kind (the OAI22 the farthest, at 17.52 um) and every one of the register port's 171 cells within
13.3 um of an AXI spare flop. The spare check holds the layout to the spare base's rules: every cell within 21 um
of a spare of each kind, and every register-port cell within 21 um of an AXI spare flop.

Timing
^^^^^^

The limits are release 1.0's: 909 and 1,818 ps, setup uncertainty 27 and 55 ps, hold 8 ps, port
delays of 410, 365 and 900 ps, 5% OCV and 10% on the SRAMs, setup and hold in both modes at SS and
hold at FF too. The derivative's constraints (``constraints/ramus_fru_compact.*.sdc``) are release
1.0's with two additions. The paths between ``core_clk`` and ``axi_clk`` get 40 ps more setup and
hold uncertainty than each clock's own (95 and 48 ps from ``core_clk`` to ``axi_clk``, 67 and 48 ps
back), so the block tolerates ``axi_aclk`` up to 40 ps early or late against ``clk`` at the pins
(*ramus-fru integration notes*, "Clocks"). The shift constraints hold only ``test_mode`` by case
analysis, so ``scan_en`` is timed as a port of the shift mode at 900 ps into every SE pin and its
hold is repaired, and the shift mode also times the capture paths at the 10 ns shift clocks. The SRAM clock branch leads the register tree as in release 1.0, with its offset
derived again by the flow on the derivative's tree, and the SRAM read paths keep the four-gate
column-select limit.

The first layout, timed by the flow and by sign-off (run corr-c1), put the tile input registers'
hold at FF 7.6 ps lower in sign-off than in the flow. Sign-off chooses each port's reference
register, at the mean clock arrival, for each corner alone, while the flow chooses one for all its
loaded corners before the wires are extracted, and at FF the two references were 7 ps apart. Every
other class came out within 1 ps or lower in the flow, setup included. The derivative's settings
therefore give the tile input registers (``u_ingest.port_*``) a hold uncertainty of 16 ps in repair,
8 ps over the clock's, the gap rounded up. Sign-off and the checks time them with the clock's 8 ps.
