Occlusion classifier plan
=========================

The occlusion classifier labels every 4x4 sub-block of a 3840x2160 output
frame as normal, covering or uncovering. It is the extrapolation side of a
4K120 frame-rate converter in game mode, where no next frame exists, so it
works from the motion vectors of the two previous fields only. It projects
them forward by a register-set phase, picks a foreground and a background
vector for each sub-block, and tracks how fast the boundary between them
grows, along the row and from frame to frame.

The block is built flat in IHP SG13G2 with ten single-port SRAMs and one
core clock of 118.8 MHz, a tenth of the 4K120 pixel clock. The design is
``occlusion``, its ECO revision ``occlusion_eco``. The ports, word formats
and registers are specified in the interface note (Occlusion classifier
interface), and ``model/occlusion_model.py`` is the bit-exact reference for
everything in section Function.

Frame and rates
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Block, sub-block
     - 8x8 pixels, 4x4 pixels
   * - Blocks per frame
     - 480 columns, ``ROWS`` rows (270 for 2160 lines, set by FRAME so that
       a bench can run short frames at full width)
   * - Sub-blocks per frame
     - 960 columns, 2 x ``ROWS`` rows
   * - Line time
     - 4,400 pixel clocks, 440 core cycles
   * - Sub-block row time
     - four lines, 1,760 core cycles
   * - Vector rate
     - 480 beats per block row, one block row per 3,520 cycles
   * - Label rate while a row is issued
     - one per cycle
   * - History rate
     - 480 words per sub-block row in each direction

A row is issued in 960 + ``CAND_COLS`` - 1 cycles, and the next row's first
label follows the row's first label within 960 + ``CAND_COLS`` cycles. With
``CAND_COLS`` = 2, the value the design is built with, these are 961 and 962
cycles, 55% of the 1,760-cycle slot. The rest absorbs stalls at the label
and history ports.

Sub-block (sx, sy) lies in block (C, R) = (sx >> 1, sy >> 1), with halves
hx = sx & 1 and hy = sy & 1. Every stream is in raster order.

Function
--------

All arithmetic is on integers, and ``>>>`` is an arithmetic shift (floor).
The settings are those of the frame's own copy (section Register staging).

Candidates
~~~~~~~~~~

``CAND_COLS`` (CC) is the top-level parameter that sizes the design: planned
3, accepted 2 to 4. The whole design synthesizes to 56,033 cells at 2, 82,578
at 3 and 113,904 at 4 (buffers and ties left out; 7,186, 9,369 and 12,027
flops), so it is built with 2, the smallest accepted value and the one
nearest the 31,000-cell estimate (runs ``build/rel34``, ``build/size_cc3``
and ``build/size_cc4``, commit 9c6b19a).

The corrected size is therefore about 56,000 cells, not 31,000. The estimate
counted three columns of candidates, but the window and the array alone came
to 27,317 cells at CC = 2 on an earlier RTL, mainly from the 20 projector
multipliers (about 10,000 cells) and the per-candidate mask and growth logic
(Sizing by CAND_COLS run record). The older field's agreement at t-1 and the
hole's two neighbours on each side added about 12,500 cells at CC = 2 to the
43,528 of the rule before them: each older candidate selects two rows of the
newer sums and differences in every window column and range-tests each, and
the window holds those sums for both fields.

The window is centred on the sub-block: CL = (CC - hx) / 2 of its columns,
in integer division, lie left of the sub-block's own block. With CC = 3 both
halves have CL = 1. With an even CC the left half (hx = 0) reaches one column
further left than the right half, so that a block moving in by up to one
block at the phase is a candidate from either side (CL = 1 and 0 at
CC = 2). Candidate i of sub-block
(sx, sy) has field f (0 for t-1, 1 for t-2), window row j (0 to 4) and window
column k (0 to CC - 1):

.. code-block:: text

   i         = f*5*CC + j*CC + k          (0 to 29 for CC = 3)
   block row = R + j - 2
   block col = C + k - CL

A candidate is valid when its block lies inside the frame (rows 0 to
``ROWS`` - 1, columns 0 to 479) and its vector's ``valid`` bit is set. Inside
is decided from the frame counters, never from memory contents.

A field-1 candidate is valid only when, in addition, it agrees with the
field-0 vectors of the blocks where it lies at t-1. Its t-2 block, moved by
its whole vector, overlaps one or two window rows and one or two window
columns at t-1:

.. code-block:: text

   rows    j + (mv_y >>> 5), and the next one when mv_y mod 32 != 0
   columns k + (mv_x >>> 5), and the next one when mv_x mod 32 != 0

Every block of those rows and columns must lie in the window (rows 0 to 4,
columns 0 to CC - 1), and its field-0 vector mv0 must be valid (which
includes inside the frame) and within DIFF_THR of the candidate's
(``|mv_x - mv0_x| + |mv_y - mv0_y| <= DIFF_THR``). Content that is still
seen at t-1 where the older vector took it moves on with that vector. Where
any block under it at t-1 carries another vector, part of it went under
something else or changed its motion, and the older vector no longer tells
what lies there. Without this rule the t-2 background just ahead of a
moving object is still projected into the object, where it reads as a
parting boundary, and the t-2 background just ahead of a still object is
projected into the object by two frames' motion, where it reads as a
boundary inside the object. A candidate with a block at t-1 outside the
window cannot be checked and takes no part. Only a candidate within +-127
quarter pixels of displacement can cover (section Projection, coverage and
cost), and such a vector lies within 4 blocks of its t-2 block, so the
check needs only the window's field-0 vectors and the low bytes of the
older vector.

The own block of a sub-block is candidate j = 2, k = CL of field 0. The
position of a candidate is that of its block at t-1, in quarter pixels from
the window's first block: (32*k, 32*j) for field 0, and for field 1 the t-2
block moved by its whole vector, (32*k + mv_x, 32*j + mv_y).

Projection, coverage and cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PHASE is in 1/256 of a frame period. The multiplier is m = PHASE for field 0
and PHASE + 256 for field 1, because the older field is one frame further
back. For a valid candidate, in quarter pixels:

.. code-block:: text

   dx = (m*mv_x + 128) >>> 8
   dy = (m*mv_y + 128) >>> 8
   ox = 32*(k - CL) + dx - 16*hx
   oy = 32*(j - 2)  + dy - 16*hy

(ox, oy) is the offset of the projected block's top-left corner from the
sub-block's. The candidate covers the sub-block when -32 < ox < 16 and
-32 < oy < 16, that is, when the moved block overlaps it. Its cost adds the
distance of the projected block's centre from the sub-block's centre and a
confidence penalty, and lies in 0 to 109:

.. code-block:: text

   cost = |ox + 8| + |oy + 8| + (63 - conf)

Note that dx reaches about +-12,300 for field 1 at PHASE 511. A covering
candidate needs -96 < dx, dy < 96 at any window position, so dx and dy may be
saturated to 8 bits without changing any result, but never truncated: a
wrapped value can make a far block cover.

Foreground and background
~~~~~~~~~~~~~~~~~~~~~~~~~

The selection takes two passes:

- The foreground is the valid covering candidate of least cost. A tie goes
  to the lower index. Without one there is no foreground.
- Every candidate whose vector lies within DIFF_THR of the foreground's
  (``|mv_x - fg.mv_x| + |mv_y - fg.mv_y| <= DIFF_THR``) is masked. The
  foreground masks itself.
- The background is the valid covering unmasked candidate of least cost,
  a tie again to the lower index.

A fixed top-two tree cannot give this result, because the candidate that
wins the background can rank anywhere behind masked ones.

A sub-block without a background from the two passes may still lie behind a
boundary that parts: the object it belonged to at t-1 moves away from a
neighbour that stays or moves less, and the gap between the two opens on
the sub-block. The own block is the field-0 candidate j = 2, k = CL. For a
field-0 block of window row j and column k its offset along each axis is,
as above,

.. code-block:: text

   ox = 32*(k - CL) + dx - 16*hx
   oy = 32*(j - 2)  + dy - 16*hy

A block leaves the sub-block on a side, and a block stays short of it on
that side, when

.. code-block:: text

   side          leaves when   stays short when   neighbours (field 0), nearest first
   low down      oy > 0        oy <= -32          j = 1, 0;  k = CL  (above)
   low across    ox > 0        ox <= -32          j = 2;  k = CL - 1, CL - 2, ... (left)
   high across   ox < -16      ox >= 16           j = 2;  k = CL + 1, CL + 2, ... (right)
   high down     oy < -16      oy >= 16           j = 3, 4;  k = CL  (below)

The neighbours of a side are the blocks of the window beyond the own block
on that side, in the order given. When the own block is valid, each side is
tested the same way. The trailing block is first the own block. While the
trailing block leaves the sub-block on that side, the next neighbour is
taken:

- outside the window or not valid: the side gives nothing;
- within DIFF_THR of the own block
  (``|mv_x - own.mv_x| + |mv_y - own.mv_y| <= DIFF_THR``): it moves with
  the own block, becomes the trailing block, and the test goes on with the
  neighbour after it;
- otherwise it is the side's background when it stays short of the
  sub-block on that side, and the side gives nothing when it does not.

The trailing block is the last block of the object on that side, so the
sub-block lies in the gap that opens behind the object, wholly or in part,
as deep as the object moves within the window's reach (two block rows up or
down, and the window's columns across). A neighbour that stays short on
that side's axis parts from the object along that axis; one that only
misses the sub-block along the other axis follows the object on this one
and opens no gap here. Of the four sides at most two give a background,
one across and one down, and the one whose background has the lower index
is taken: the row above before the own row, the own row before the row
below. The sub-block is then a hole. A hole's foreground is its own block,
with its index and confidence, whatever the first pass found, because the
own block is the f of the hole's growth (section Growth).

The rule follows the object's motion, so a leading edge is covering and
a trailing edge is uncovering from the same field-0 displacement of one
quarter pixel, in each direction, and every sub-block that the object
leaves, wholly or in part, is uncovering where its window holds the block
beyond the object's trailing edge. A sub-block whose trailing block does
not leave it lies inside the object at the phase and stays normal. The
window holds neighbours on both sides across at CC = 3 and 4; at CC = 2 the
even half holds the left one only and the odd half the right one only,
which are the sides that a displacement within half a block leaves. A
sub-block whose trailing block leaves it toward a neighbour outside the
window, such as inside an object or a pan that moves by more than half a
block across at CC = 2, has no background and stays normal: the window
cannot tell it from the inside of the motion. Invalid blocks and blocks
outside the frame are never a hole's background.

Growth
~~~~~~

With a background b and foreground f:

.. code-block:: text

   g = sgn(x_b - x_f)*(f.mv_x - b.mv_x) + sgn(y_b - y_f)*(f.mv_y - b.mv_y)

with sgn(0) = 0 and (x, y) the positions at t-1 (section Candidates). g is
positive when the two converge (covering) and negative when they part
(uncovering). The boundary of a hole can only part, along the axis of the
side that gives its background. With the own block as f and that neighbour
as b, its growth is

.. code-block:: text

   g = -|f.mv_x - b.mv_x|   for a neighbour across
   g = -|f.mv_y - b.mv_y|   for a neighbour above or below

which is the pair formula for two blocks in one row or column with its sign
fixed, since the neighbour stays short of the part that the object leaves.
Motion along the boundary adds nothing, as in such a pair.

Elsewhere the positions are taken before projection, because projected
positions pass each other once the motion exceeds their distance, and the
sign then turns. An axis on which both positions are equal adds nothing.
The range is within +-12,286, so 16 bits signed hold it. Without a
background g = 0.

Filters
~~~~~~~

Both filters use a shift that rounds the magnitude up:

.. code-block:: text

   rsh(d, K) = d >= 0 ?   (d + 2^K - 1) >> K
                      : -((-d + 2^K - 1) >> K)

A floor shift stops up to 2^K - 1 short of a target above it but reaches a
target below it, so with K = 4 a growth of +15 never shows while -15 does.
With the rounded shift each filter reaches its input for either sign and
never passes it. K = 0 gives d.

For sub-block n = 0 to 959 of a sub-block row:

.. code-block:: text

   e[n] = h[n] + rsh(g[n] - h[n], K_FRAME)
   r[0] = e[0]
   r[n] = r[n-1] + rsh(e[n] - r[n-1], K_ROW)

h[n] is the previous frame's r of the same sub-block when the frame uses
history, and 0 otherwise. All four values are 16 bits signed. r always lies
between r[n-1] and e[n], so it cannot overflow and needs no saturation.

Classification
~~~~~~~~~~~~~~

A sub-block with a background, a hole's included, is covering when
r >= T_COVER, else uncovering when r <= -T_UNCOVER. Every other sub-block is
normal. Covering is tested first, which matters only when both thresholds
are 0 and r = 0. A leading edge is covering as soon as a moved block
overlaps a sub-block, and a trailing edge is a hole as soon as the object
leaves part of it, so both show from the same field-0 displacement of one
quarter pixel. A trailing edge at the frame edge or beside an invalid block
has no neighbour to part from and stays normal.

The label word carries the class, the foreground and background indices
(63 for none), their confidences (0 for none) and r saturated to 14 bits. A
history word packs the 16-bit r of an even and an odd sub-block. The bit
layouts are in the interface note, section Word formats.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 45 13

   * - Unit
     - Modules
     - Contents
     - Cells (est.)
   * - Vector ingest
     - ``vec_ingest``, ``frame_queue``
     - Skid buffer, frame counters, frame copy of the settings, band write
       bus with one register stage each way
     - 1,200
   * - Band buffers
     - ``band_buffer``
     - Eight 512x64 SRAMs, one block row of both fields each (480 of 512
       words), read capture flops beside each macro, ring select
     - 2,500
   * - Issue point
     - ``issue_ctrl``
     - Credits, column reads, sub-block tags, settings of the frame being
       issued
     - (in ingest)
   * - Candidate window
     - ``cand_window``
     - 5 rows x CC columns x 2 fields of vectors in flops, ten projectors
     - 3,500
   * - Projection and ranking
     - ``proj_rank``
     - Field agreement of the older candidates at their blocks at t-1,
       offset, coverage and cost per candidate, foreground minimum, hole
       sides, mask and growth, background minimum
     - 21,000
   * - Boundary tracker
     - ``boundary_tracker``, ``tracker_loop``
     - P writer, e stage, the loop, U writer and ``hist_out`` drain, two
       512x32 SRAMs (P holds h, U holds r)
     - 2,500
   * - Label formatter
     - ``label_formatter``
     - Class, label word, label FIFO, output register
     - 1,200
   * - Register port
     - ``reg_port``
     - Handshake, synchronizers, staging and committed sets
     - 800

The units add to about 32,700 cells with CC = 3. We set CC after the first
synthesis to come nearest 31,000 cells. The window alone is 1,440 scan flops
with CC = 3: per candidate the vector (32 bits less the valid bit, which is
kept with the inside flag) and two saturated 8-bit displacements.

Pipeline
~~~~~~~~

No stage after the issue point ever stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage, ending in a register
   * - 0
     - Band read address and enables at five SRAMs
   * - 1
     - Read data in the capture flops beside each macro
   * - 2
     - Ring select and transport to the window input
   * - 3
     - Projector multiply, new column in the window
   * - 4
     - Offset, coverage and cost of every candidate, older-field agreement,
       the sides that the own block leaves and the vectors of their first
       two neighbours
   * - 5
     - Foreground minimum in 4:1 nodes, the hole neighbours' distances and
       growths, P read for the pair
   * - 6
     - Difference, mask and growth of every candidate, the hole's
       background
   * - 7
     - Background minimum, registered at the tracker
   * - 8
     - e[n], with h[n] from the P word read in cycle 5
   * - 9
     - Loop register r[n]
   * - 10
     - Class and label word in the output register

At each sub-block row start the issue point sends CC - 1 column entries
without a sub-block (columns -CL to CC - 2 - CL, with CL of the left half) to
preload the window. Every sub-block then goes with the entry of its window's
newest column, C + CC - 1 - CL. An entry whose column differs from the one
before shifts the window by one column. One whose column is the same reads it
again, and the window reloads its newest column from that read in place of a
shift. The reloaded column is projected with the same phase, so it holds the
same values. With CC = 3 the even sub-block shifts and the odd one reloads.
With an even CC it is the other way round, because the right half's window
lies one column further right, and only the even sub-block of block 0
shifts. Columns outside 0 to 479 read no SRAM and enter the window as
outside, and a reloading entry whose column is outside reads and reloads
nothing.

Every label counts from the latest band read that feeds it. Inside the row
that is the read of its own entry, 10 cycles before the label reaches the
output register. At the end of a row the entries beyond column 479 read
nothing, so the last labels count from an earlier read. The last label of a
row takes 11 cycles at CC = 2, 12 at CC = 3 and 13 at CC = 4. The limit is
12 cycles, so CC = 4 misses it at the last block of a row.

Register staging
~~~~~~~~~~~~~~~~

The port writes a staging set, and a CTRL write with the commit bit copies
it into a committed set. The ingest takes a frame copy from the committed set
at the ``vec_sof`` that starts a frame, only when a commit is pending. The
rules seen at the port, including a commit in the same cycle as a frame
start, are in the interface note, section Register sets.

The frame copy travels as a 59-bit bundle: ``hist_use`` (``hist_en`` and not
the first frame after reset), phase, ``k_frame``, ``k_row``, ``diff_thr``,
``t_cover``, ``t_uncover`` and the effective rows. ``frame_queue`` holds the
bundles of up to two frames for the issue point and the P writer. The ingest
holds a new ``vec_sof`` while the queue is full.

The issue point loads the next frame's bundle after the last issue of the
old frame and before it tests any condition of the new one. The first column
entry of a frame carries a frame-start mark, so every column of the frame is
projected with its own phase, and every later stage copies its fields from
the bundle when the mark passes it. A frame has at least 960 sub-blocks, so
the bundle cannot change twice while a mark is in flight.

Frame edges
~~~~~~~~~~~

- Candidate rows and columns outside the frame are invalid from the
  counters, so the ring slots beyond the last row (old or next-frame data)
  and SRAM words 480 to 511 (never written) are never used.
- The issue rule is clipped to the frame: a row needs only those of rows
  R to R + 2 that exist, and the last row counts as written at its last
  beat. A single short frame therefore completes without a next frame.

Credit flow control
~~~~~~~~~~~~~~~~~~~

The issue point issues a sub-block of global block row R only when:

a. the block rows R to min(R + 2, last row of its frame) are fully written;
b. for a frame that uses history, the P word of its pair has been written;
c. U has room for its pair's word, that is, fewer than 512 words in U that
   the ``hist_out`` drain has not read (the drain holds four more);
d. the label FIFO has a free entry, counting every sub-block in flight.

The credits come from registered counters only. The band ring slot is the
global block row modulo 8, a running count rather than the row number, so a
new frame's rows fill slots that the old frame's last rows no longer need.
The ingest may start writing global row W only when the issue point has
finished row W - 6. While row R is issued the window reads rows R - 2 to
R + 2 and the ingest may write up to R + 5, which is exactly eight slots.

Memory ports
~~~~~~~~~~~~

P and U are single-port. The pipeline reads one P word and writes one U word
per pair, so at most every other cycle, and its access always takes the
port. ``hist_in`` writes into P and ``hist_out`` reads from U use the free
cycles, which gives each at least half a word per cycle against the 0.27
that a sub-block row needs. A word that loses the port waits in the skid
buffer or the output register.

History pairing
~~~~~~~~~~~~~~~

The P writer follows the frames in ``vec_sof`` order from ``frame_queue``.
For a frame that uses history it discards ``hist_in`` words until one with
``hist_in_sof`` and then writes exactly 960 x ``ROWS`` words into P. For
every other frame it finishes at once. Between frames it discards words
without sof and holds a word with sof. This keeps history aligned after a
core reset, provided software restarts the client, and the interface note,
section History pairing, gives the rules at the port.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
two flops of its own clock (``reset_sync``, bypassed in ``test_mode``). The
register file lives in the core domain. Apart from the acknowledge
synchronizer, which the core reset also clears, a reset reaches the other
domain only through the request and acknowledge levels:

- The register side loads its holding flops (``reg_we``, ``reg_addr``,
  ``reg_wdata``, no reset) only when it accepts a request from idle outside
  reset. The core's read-data hold has no reset either and loads only on a
  read. A reset of either side therefore cannot change data that the other
  side is still using.
- In core reset nothing is accepted or acknowledged. The acknowledge drops
  at once, and so does its synchronizer on the register side, which the core
  reset clears through a ``reset_sync`` of its own on ``reg_clk``. An
  acknowledge already in flight therefore never reaches ``reg_ack``, and a
  request that is still raised is served after the release.
- A register-port reset drops the request. The core sees it fall, drops its
  acknowledge, and the handshake ends idle on both sides.

An access that meets a reset is thus done with the master's values, perhaps
twice, or not at all. The port-visible effect of each reset is tabled in the
interface note, section Resets.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The longest chain that a reset must clear is the handshake across both
clocks, after a reset of the register side with an acknowledge raised.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Time (ns)
   * - Request low through the core's two-flop synchronizer, plus sampling
     - 3 core
     - 25.3
   * - Core drops its acknowledge
     - 1 core
     - 8.4
   * - Acknowledge low through the register side's synchronizer
     - 3 reg
     - 60.0
   * - Release through the slower domain's own synchronizer
     - 2 reg
     - 40.0
   * - Total
     -
     - 133.7

For a core reset alone the chain is shorter: the acknowledge and its
synchronizer on the register side clear at once, and the synchronizer is
released through two ``reg_clk`` flops after the core reset ends. The
pipelines, FIFOs and counters clear asynchronously and add nothing. We take
200 ns for both resets, alone or together, about 1.5 times the longest chain:
10 ``reg_clk`` cycles and 23 ``core_clk`` cycles, with both clocks running.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - Eight ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um
     - 1,200,817 um2
   * - Two ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
     - 159,441 um2
   * - About 4,200 scan flops at 63.5 um2 (``sg13g2_sdfrbpq_1``)
     - 266,700 um2
   * - About 26,800 other cells at 13 um2 on average
     - 348,400 um2
   * - Total
     - 1,975,000 um2 (est.)

At the starting utilization of 50%, macros included, this estimate needs a
core of about 3.95 mm2. The first synthesis at ``CAND_COLS`` = 2 gave
724,105 um2 of cells after the ABC buffers were removed, so the outline was
frozen at a core of 4,083.4 x 1,020.6 um (4.0:1) inside a die of 4,102.69 x
1,043.56 um. Positions below are from the estimate and shift by the
difference in width.

The motion estimator is north and the interpolator south, so vectors enter
on the north edge and labels leave on the south edge. History is west,
toward the memory client, and the register port east. TopMetal2 is left to
the top level.

Macro rows
~~~~~~~~~~

The macros stand in two rows along the long edges with their pin edges
facing the core, 10 um apart within a row, under hard blockages and never
facing each other. The north row is R0, the south row MX. Positions are in
core coordinates from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Macro
     - x (um)
     - Row
   * - P, U
     - 0 to 416.64
     - P north, U south
   * - Band 0, band 4
     - 426.64 to 1,211.12
     - north, south
   * - Band 1, band 5
     - 1,221.12 to 2,005.60
     - north, south
   * - Pin gap
     - 2,005.60 to 2,205.60
     - north and south
   * - Band 2, band 6
     - 2,205.60 to 2,990.08
     - north, south
   * - Band 3, band 7
     - 3,000.08 to 3,784.56
     - north, south

P and two band macros already take 2,005.6 um, more than half the core, so
the pin gaps cannot be at the centre and start at x = 2,005.6 um in both
rows. The vector pins and ``core_clk`` use the north gap, the label pins and
the scan ports the south gap. About 195 um stays free at the east end for
the register port, its synchronizers and the ``reg_clk`` tree.

Logic band and regions
~~~~~~~~~~~~~~~~~~~~~~

Between the rows the logic band is 980 - 2 x 191.34 = 597.3 um high, and
577 um after a 10 um keep-out along each macro row.

The window and the ranking array hold an estimated 0.441 mm2 of cells
(1,440 window flops at 63.5 um2, about 1,000 pipeline flops in the array and
about 22,000 other cells at 13 um2). At about 45% density, which leaves room
for padding on the pin-dense adders and comparators, the array region needs
0.98 mm2.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Region
     - Place
     - Contents
   * - Capture strips
     - 40 um along each macro row
     - Read capture flops within 100 um of each band macro's data pins,
       band write bus, P and U transport
   * - Array region
     - x 1,060 to 3,110 um, full band less the strips (497 um)
     - Window, projectors, ranking array
   * - Ingest notch
     - 200 x 100 um at the top of the array region, below the north gap
     - Vector ingest, skid buffer, frame queue, issue point
   * - Formatter notch
     - 200 x 100 um at the bottom of the array region, above the south gap
     - Label formatter, label FIFO, output register
   * - Tracker region
     - x 560 to 1,060 um, between P and U
     - Boundary tracker with white space kept for the ECO
   * - West end
     - x 0 to 560 um
     - History ports and their transport to P and U
   * - East end
     - x 3,795 to 3,980 um
     - Register port and synchronizers

The array region is 2,050 x 497 um less the two notches, about 0.98 mm2, so
its density starts near 45%. The band height does not leave room for the
tracker south of a 500 um array, so the tracker sits at the array's west
end, beside P and U and on the way from the array to the history ports. Its
region holds about 40,000 um2 of cells on 0.25 mm2, which keeps white space
for the ECO beside the loop.

The macro and pin placement are Python scripts on OpenDB that find the
macros and ports by name pattern.

Placement
~~~~~~~~~

The regions above are placement intent. Global placement runs on wire length
and routability, with padding on the array's pin-dense cells, and three moves
hold the parts that wire length alone gets wrong:

- The ``reg_clk`` cells of the register port (84 flops and clock gates) are
  set in columns at the east end and held firm through global placement.
  Left free, the core side pulled them 3.4 mm west, and the read data crossed
  the die to its pins.
- After global placement every read capture flop is moved beside its band
  macro's data pin, and every port buffer beside its pin. The port then sees
  one strong cell, and the long net behind it is an inner net that the
  repair buffers.
- Every repair holds nets to a slew of 1.0 ns at the slow corner, well under
  the Liberty limit of 2.51 ns. At the Liberty limit single gates drove
  0.2 pF, and their delays moved by over a nanosecond between the
  global-route estimate and the extracted wires.

Clocking
--------

``core_clk`` enters in the north gap. The root buffer sits at the core's
centre and a balanced trunk runs east and west on Metal4 and Metal5. Trunk
nets that span 200 um or more get double width and spacing; the short nets
between neighbouring buffers keep the default rule. Leaves are
``sg13g2_buf_8`` and take at most eight sinks, and at most six for the
register file, the tracker and the settings copies, so that the ECO's flops
can join them without reaching the Liberty fanout limit of 8.

The fanout limit binds every tree net, the roots behind clock gates too, so a
net over eight loads is shared between its driver and copies of it at the
same depth. Sign-off holds clock-pin slew to 150 ps at the typical corner,
about 190 ps at the slow one. Sinks that see more than 180 ps at the slow
corner after the tree is built get a buffer of their own beside them. The
double-width rule stays on the trunk through the first detailed route and is
taken off before any later one, whose repair passes otherwise left
re-routed clock nets open.

The ten SRAM clock pins are taken off the tree while it is built. Each then
gets its own ``sg13g2_buf_8``, fed from the tree net one level above the
leaf of the nearest ungated flop, or higher where that net already drives
eight loads. The branch balance delays a buffer that is too early, or
moves one that is too late a level up the tree, until the clock reaches the
SRAM pins 0.15 ns before its mean arrival at the ungated flops, within
0.1 ns. After the clock tree stage of run ``build/backend/full`` the SRAM
pins were 0.12 to 0.15 ns early at the slow corner. The early SRAM clock
gives time to the SRAM read path and covers part of the SRAM input hold.

The core skew limit of 0.6 ns is measured over every ``core_clk`` sink, SRAM
pins included. With the SRAM pins up to 0.25 ns early, the flop sinks must
stay within about +-0.3 ns of their mean. The port registers stay within
0.5 ns of the mean arrival, so that the port budgets hold.

``reg_clk`` enters at the east end and has its own small tree for about 120
flops. In scan shift both clocks run at 40 ns. Chains 0 to 6 hold the
``core_clk`` flops, balanced in length, and chain 7 the ``reg_clk`` flops.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with ``scan_en``
on the test enable. They gate the window shift (enabled by a column entry
of an even sub-block or a preload), the window's newest column (by any column
entry),
the staging register file (by a write) and the committed set (by a commit).

Power
-----

Standard-cell rails are on Metal1 and reach the TopMetal1 straps through via
stacks. The TopMetal1 straps run north to south and are the block's supply
pins, which the top level joins from TopMetal2. Metal5 straps run east to
west over the macros only, where they pick up the Metal4 supply pins and
join the TopMetal1 straps. ``VDDARRAY!`` joins ``VDD``. Static IR drop is
at most 3% per rail at the block level, and the top level must add its own
share.

Timing budgets
--------------

The budgets are at the slow corner (1.08 V, 125 C) with 5% OCV on data
paths. A ``core_clk`` cycle of 8.42 ns less 0.25 ns setup uncertainty and a
scan flop's clock-to-output (about 0.45 ns) and setup (about 0.35 ns) from
the slow Liberty leaves 7.37 ns, or 7.02 ns of logic and wire after the OCV
derate. Logic delays marked (est.) are our estimates until the first placed
timing.

.. list-table::
   :header-rows: 1
   :widths: 28 22 35 15

   * - Path
     - Available
     - Need
     - Margin
   * - SRAM read to capture flop (cycle 1)
     - 8.42 - 0.25 - 0.35 + 0.15 early SRAM clock = 7.97 ns
     - 6.89 ns (SRAM clock-to-output 6.56 ns + 5%)
     - 1.08 ns for wire
   * - Capture flop to window (cycle 2)
     - 7.02 ns
     - 8:1 ring select 1.0 ns, up to 2.2 mm of buffered wire 1.1 ns (est.)
     - 4.9 ns
   * - Projector (cycle 3)
     - 7.02 ns
     - 10x13 signed multiply with rounding 5.0 ns (est.)
     - 2.0 ns
   * - Offset, coverage, cost (cycle 4)
     - 7.02 ns
     - 3.5 ns (est.); the older field's agreement (step decode, two-row
       select, 11-bit range compares) read 7.1 ns with its wires at
       placement in run ``build/rel34``, its last AND in cycle 5
     - +0.095 ns routed (``build/rel34``, the agreement into
       ``cost_agree``)
   * - Foreground minimum (cycle 5)
     - 7.02 ns
     - three levels of 4:1 nodes at 1.8 ns (est.)
     - 1.6 ns
   * - Mask and growth (cycle 6)
     - 7.02 ns
     - 4.0 ns (est.)
     - 3.0 ns
   * - Background minimum (cycle 7)
     - 7.02 ns
     - 5.4 ns plus 0.5 ns to the tracker (est.)
     - 1.1 ns
   * - e stage (cycle 8)
     - 7.02 ns
     - subtract, rounded shift, add 4.5 ns (est.)
     - 2.5 ns
   * - Tracker loop (cycle 9)
     - 6.52 ns (0.5 ns kept as margin for the ECO's moves and resizing at
       the loop register's load select)
     - 4.5 ns (est.)
     - 2.0 ns
   * - ``vec``, ``lab`` inputs
     - 8.42 - 3.4 - 0.25 - 0.35 = 4.42 ns
     - pin to flop, and ``lab_ready`` to the output register enable (est.
       1.5 ns)
     - 2.9 ns
   * - ``vec``, ``lab`` outputs
     - 8.42 - 3.4 - 0.25 - 0.45 = 4.32 ns
     - flop to pin
     - large
   * - ``hist`` inputs and outputs
     - 3.22 ns in, 3.12 ns out (4.6 ns external)
     - pin to flop, flop to pin, ``hist_out_ready`` to its output register
     - large
   * - Register port
     - 20 - 9.0 - 0.6 - 0.35 = 10.05 ns in, 9.95 ns out
     - pin to flop, flop to pin
     - large
   * - SRAM input hold
     - 0.27 ns flop clock-to-output (minimum) + 0.15 ns early SRAM clock
       = 0.42 ns
     - 0.85 to 1.05 ns hold + 0.05 ns uncertainty = 0.90 to 1.10 ns
     - -0.68 ns, repaired

The SRAM input hold is short by up to 0.68 ns on direct flop-to-SRAM paths.
Delay cells repair it on about 700 pins: address, data and enables of the
eight band macros (76 each) and of P and U (44 each), with the bit masks tied.

Functional ECO
--------------

The ECO revision ``occlusion_eco`` stops the row filter from following
vectors that the motion estimator itself doubts. When either selected
vector's confidence is below a new 6-bit setting CONF_THR, the tracked
velocity is held:

.. code-block:: text

   hold[n] = (has_fg and fg.conf < CONF_THR) or (has_bg and bg.conf < CONF_THR)
   r[0]    = e[0]
   r[n]    = hold[n] ? r[n-1] : r[n-1] + rsh(e[n] - r[n-1], K_ROW)

for n = 1 to 959 of every sub-block row. The rest of section Function is
unchanged, e[n] included. The held r is what the sub-block reports
everywhere: its class, the label's velocity field and its ``hist_out``
value, so the next frame's h[n] is the held value too. The special cases
follow from the rule:

- The row seed wins. r[0] = e[0] whatever the confidences are.
- Without a background only the foreground's confidence counts.
- A hole's foreground is its own block (section Foreground and
  background), so a hole is held when its own block's or its background's
  confidence is below CONF_THR: those are the two vectors of its growth,
  at every displacement.
- Without a foreground only the background's confidence counts, which no
  sub-block of the base function has. A sub-block with neither is never
  held.
- CONF_THR = 0 never holds, so at its reset value the ECO revision gives
  exactly the labels and history of the base revision.
- CONF_THR = 63 holds every sub-block with a foreground or a background
  except row starts and the sub-blocks whose selected vectors all have
  confidence 63.

Settings
~~~~~~~~

CONF_THR is a frame setting at register address 6 (interface note, section
ECO revision). A write goes to the staging set, CTRL.commit copies it into
the committed set with the others, and the ingest takes it into the frame
copy at the next frame start. A write in mid-frame therefore changes nothing
in the frame under way or in any frame already started, and a commit in
mid-frame takes effect with the next ``vec_sof``, exactly as for GAIN and
THRESH. The frame copy grows from 59 to 65 bits, with ``conf_thr`` in bits
64:59 above the fields of section Register staging, and travels through
``frame_queue`` and the issue point like the rest. Units that do not use it
see only bits 58:0.

After a core reset CONF_THR is 0 in the staging set, the committed set, the
frame copy and the tracker's own copy, so nothing is held until software
commits another value.

Hold in the pipeline
~~~~~~~~~~~~~~~~~~~~

The hold is decided in the e stage (cycle 8) and only applied in the loop
(cycle 9):

- The tracker copies ``conf_thr`` from the frame's settings when the
  frame-start mark passes the e stage, as it does ``k_frame`` and
  ``k_row``. Of the three, only ``k_frame`` must also be taken from the
  settings of the mark's own cycle, because e[0] of the frame uses it. The
  mark's sub-block is a row start, where r[0] = e[0] needs no ``k_row`` and
  nothing is held, so ``conf_thr`` is used from the copy alone.
- Cycle 8 compares both confidences with the copy, qualifies them with
  the foreground's presence, ``has_bg`` and the row-start mark, and
  registers the result as ``e_hold`` beside e[n]. A row start never sets
  ``e_hold``.
- The foreground's presence is taken from its index, which is 63 exactly
  when there is none. The base synthesis removed the flops of ``has_fg``
  because nothing used them, and the index avoids adding them back in the
  ranking array.
- In cycle 9 the loop register loads only when ``e_valid`` is set and
  ``e_hold`` is clear.

The hold acts only on the load select of the loop register, which drives
the 16 2:1 multiplexers that keep r. The rest of cycle 9 follows
``e_valid`` alone: the stage-9 valid ``tk_valid``, the label fields that
travel with it and the write of each pair's word into U. Every held
sub-block therefore still gives its label and its history word, both with
the held r.

The loop register already loads only with a valid sub-block, so the hold
reuses the multiplexers that keep r, and the path from r back to r gains no
logic. Their select now comes from two flops (``e_valid`` and ``e_hold``)
instead of one. The loop module itself is unchanged and its equivalence
proof still applies.

``e_hold`` has no reset, like the other data flops of the e stage, because
the loop uses it only together with ``e_valid``, which does.

New flops and their clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision adds 43 flops and no clock gate, so the clock tree keeps
exactly the nets of the base. The new bits of the committed set, the frame
copy, the queue entries and ``cur_set`` sit behind the base clock gates
that already load the rest of those registers. The tracker's two new
registers are on ``core_clk`` with a load enable, like the registers beside
them. The staging register file gates each of addresses 0 to 4 on a write
to that address only, and no base gate is enabled by a write to address 6.
``stage_conf_thr`` is therefore clocked by the ungated ``core_clk`` and
loads through a 2:1 recirculation multiplexer whose select is a write to
address 6.

.. list-table:: New flops of the ECO revision
   :header-rows: 1
   :widths: 18 24 7 18 33

   * - Module
     - Register
     - Bits
     - Reset
     - Clock net
   * - ``reg_port``
     - ``stage_conf_thr``
     - 6
     - 0, asynchronous
     - ``core_clk``, load enable
   * - ``reg_port``
     - ``committed_set[64:59]``
     - 6
     - 0, asynchronous
     - ``u_reg_port.commit_clk``
   * - ``vec_ingest``
     - ``frame_copy[64:59]``
     - 6
     - 0, asynchronous
     - ``u_vec_ingest.copy_clk``
   * - ``frame_queue``
     - ``conf_thr_q`` of entry 0
     - 6
     - none, like the entries
     - ``u_frame_queue.g_entry[0].entry_clk``
   * - ``frame_queue``
     - ``conf_thr_q`` of entry 1
     - 6
     - none, like the entries
     - ``u_frame_queue.g_entry[1].entry_clk``
   * - ``issue_ctrl``
     - ``cur_set[64:59]``
     - 6
     - 0, asynchronous
     - ``u_issue_ctrl.set_clk``
   * - ``boundary_tracker``
     - ``conf_thr_copy``
     - 6
     - 0, asynchronous
     - ``core_clk``, load enable
   * - ``boundary_tracker``
     - ``e_hold``
     - 1
     - none, like ``e_value``
     - ``core_clk``, load enable

``frame_queue`` keeps ``conf_thr`` in an array of its own beside the 59-bit
entries, so that every flop of the base keeps its name in the synthesized
netlist and the new ones are found by name.

Each new flop joins an existing leaf of its own clock net beside its group.
The groups need these free leaf places:

- East register file: 12, six on the register port's ``core_clk`` leaves
  and six on ``commit_clk``.
- Ingest notch: 24, six each on ``copy_clk``, the two entry clocks of
  ``frame_queue`` and ``set_clk``.
- Tracker region: 7, all on ``core_clk``.

The tree keeps two places free on every leaf that clocks the register port,
the tracker, ``frame_copy``, ``frame_queue``, ``committed_set`` or
``cur_set``, so none of these leaves has more than six sinks. In run
``build/s10`` the two ungated ``core_clk`` leaves of the register port held
1 and 2 sinks, ``commit_clk``, ``copy_clk``, ``set_clk`` and each entry
clock had 16 leaves of 3 or 4 sinks, and the 140 ``core_clk`` leaves with
tracker sinks had 522 places free below the fanout limit of 8.

The RTL of the revision is the base RTL with the patch
``eco/occlusion_eco.patch`` applied (``make eco-rtl``), and
``design_eco.json`` lists its files.

Base provisions
~~~~~~~~~~~~~~~

The base design was built so that the ECO can be made on its routed
database:

- Address 6 is reserved and reads 0 in the base revision.
- Both confidences travel with the ranking result to the tracker.
- The loop keeps 0.5 ns of setup slack in the flow, as margin for the
  ECO's moves and resizing at the loop register's load select. The ECO adds
  no logic on the path from r back to r.
- Clock leaves of the register file, the tracker and the settings copies
  take at most six sinks, and the tracker region keeps white space for the
  new cells.
- The ECO is a script on the base routed database. Macros, grid and clock
  tree are frozen, new flops join existing leaves and scan chains, and at
  most 400 existing instances move or resize.

Metal-only ECO
--------------

From release 1.1 the base carries spare cells and decap, and the ECO
revision is made on them in metal and via layers only. Both revisions then
share one base-layer mask set (every layer below Metal1, Cont included),
and the base layers can be released before the picture-quality decision
that the ECO waits on. The RTL is frozen. Spares and decap are added by the
flow, and release 1.0 stays buildable from its own commit.

Spare kinds and need
~~~~~~~~~~~~~~~~~~~~

The spare kinds are few, so that any patch maps onto them:

.. list-table:: Spare kinds
   :header-rows: 1
   :widths: 14 30 56

   * - Kind
     - Cell
     - Use
   * - flop
     - ``sg13g2_sdfrbpq_1``
     - new register bit, on a chain and a base clock net
   * - nand2, nor2, xor2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``
     - logic
   * - mux2
     - ``sg13g2_mux2_1``
     - load enables and hold multiplexers
   * - inv, buf
     - ``sg13g2_inv_1``, ``sg13g2_buf_4``
     - logic, long wires
   * - delay
     - ``sg13g2_dlygate4sd1_1``
     - hold repair
   * - tiehi, tielo
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - constants and freed inputs
   * - diode
     - ``sg13g2_antennanp``
     - antenna repair on rerouted nets

The need is taken from the functional ECO itself. Its patch, synthesized
onto these kinds only and compared with the routed base of the mended RTL
(run ``build/rel15``, Spare need run record), adds 333 cells and frees 104:
43 flops, 52 multiplexers, 78 NAND, 81 NOR, 17 XOR, 49 inverters and 13
constants. By the nearest site the gates fall at the tracker loop (111,
the hold multiplexer and the loop's adder), the ranking result (74 and the
13 constants, the confidence compares), the register port (74, mostly the
read multiplexer of address 6), the ingest (12) and the queue (6). The
flops follow their clock nets (section New flops and their clocks).

Spare sites
~~~~~~~~~~~

Each site holds at least one and a half times its need of each kind. A site
is centred on the centroid of its flops at global placement, and its spares
lie on a golden-angle spiral within its radius, off the macro halos, before
detailed placement legalizes them. A sprinkle of 24 equal clusters (12
columns by 2 rows over the logic band) serves a later change and the
repeaters of long new nets. ``flow/spares.txt`` holds the plan, and
``flow/spares.tcl`` places it after global placement.

.. list-table:: Spare sites (flops by clock net)
   :header-rows: 1
   :widths: 12 22 8 58

   * - Site
     - Centre
     - Radius
     - Spares
   * - tracker
     - ``tk_r`` flops
     - 60 um
     - 11 flops on ``core_clk``, 53 mux2, 47 nand2, 29 nor2, 26 xor2,
       24 inv, 4 buf, 9 delay, 2 tiehi, 2 tielo, 6 diodes
   * - rank
     - ``rk_*conf*`` flops
     - 120 um
     - 9 mux2, 38 nand2, 42 nor2, 2 xor2, 23 inv, 4 buf, 9 delay, 20 tiehi,
       2 tielo, 6 diodes
   * - queue
     - ``u_frame_queue.entry`` flops
     - 50 um
     - 9 flops on each entry clock and 9 on ``set_clk``, 9 mux2, 2 each of
       nand2, nor2 and inv, 4 buf, 9 delay, 2 tiehi, 2 tielo, 6 diodes
   * - ingest
     - ``frame_copy`` flops
     - 45 um
     - 9 flops on ``copy_clk``, 9 mux2, 2 nand2, 3 nor2, 6 inv, 4 buf,
       9 delay, 2 tiehi, 2 tielo, 6 diodes
   * - reg_port
     - ``u_reg_port.stage_*`` flops
     - 60 um
     - 9 flops on ``core_clk`` and 9 on ``commit_clk``, 9 mux2, 42 nand2,
       50 nor2, 2 xor2, 26 inv, 4 buf, 9 delay, 2 tiehi, 2 tielo, 6 diodes
   * - sprinkle
     - 12 x 2 grid
     - 30 um
     - per cluster: 1 flop on ``core_clk``, 1 mux2, 2 nand2, 2 nor2, 2 inv,
       4 buf, 2 delay, 2 diodes

There are 1,039 spares, 2.4% of the 43,053 logic cells (run
``build/rel18``), and the ties hold
their inputs. Within a site the multiplexers, delay cells and diodes lie
nearest the site's flops and the spare flops on the outer ring. Delay cells
are sized for a 6-bit setting that crosses clock branches at the site and
misses hold on every bit (1.5 x 6). Diodes match the six receivers of such
a setting.

- Spare flops are scan flops on the existing chains, stitched by location
  with the rest. D is tied low, RESET_B high, and CLK is on the base clock
  net of the site's new registers, so the tree is built with them as sinks.
  The ECO adds no clock sink and reorders no chain. They are left free of
  dont_touch, because a dont_touch sink stops the tree builder.
- Spare gates, ties and diodes are dont_touch with their outputs open. Their
  inputs hang on ties of their own that serve one 40 um square each, with
  at most six loads, so two places below the fanout limit of 8 are left for
  gates that an ECO frees. The ECO lifts dont_touch on a spare or tie net
  while it rewires it.
- The hold acts on the load select of the loop register (``e_valid`` and
  not ``e_hold``), which starts at two flops and has most of a cycle. On
  the path from r back to r a spare may only take the place of the base's
  load multiplexer, which costs about 0.28 ns with 116 um of wire each way
  and fits the 0.5 ns reserve. A spare multiplexer added in series would
  cost about 0.48 ns at that distance before OCV and must not be used.
- The spares serve this ECO and a smaller later one. A second frame
  setting of the same size finds three or four flops left on each settings
  clock against its need of six, and uses the all-layer ECO.
- Spares count as logic in the array-region density of 50%.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The block switches C_sw = P / (V^2 f) per cycle. With 81.07 mW at the
typical corner on the sustained workload (run ``build/rel6``), 1.2 V and
118.8 MHz, C_sw is 474 pF. We place explicit decap of C_sw. Each cycle's
charge is drawn mostly in the first nanosecond after the clock edge, before
the grid and the package can answer, and the decap, together with the
intrinsic capacitance of the idle logic, supplies it locally. This is a
sizing rule and not a droop bound: the decap alone would droop by the full
supply for one cycle's charge, the intrinsic capacitance is not estimated,
and the flow has no dynamic drop analysis or package model, so the droop
itself is not known.

The cells' capacitance at 1.2 V from the kit's typical models (ngspice, AC
at 1 MHz) is 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for
``sg13g2_decap_4``. The flow runs a static drop analysis after global route
and inserts decap of 474 pF where the drop is highest, ahead of fill and
detailed routing, which keeps M1.b clean. Later repairs remove and refill
only the plain fill, so the decap stays. The utilization check reports the
decap's count, capacitance and area by region (array region, west and east
of it) beside the density, which counts neither decap nor fill.

ECO on spares
~~~~~~~~~~~~~

The metal-only ECO is a script on the base routed database:

- The patched RTL is synthesized onto the spare kinds only, and the changed
  registers' fan-in cones are taken from it as in 1.0.
- Each new cell takes a free spare of its kind, chosen by distance to the
  cells it connects: a minimum-cost assignment for each kind in rounds,
  then one cell at a time to a nearer free spare until none is nearer, so
  that a cone does not cross between sites. A new flop takes a spare flop whose tree leads to its
  clock net, and its reset replaces the tie on RESET_B. Spares keep their
  names, and ``spare_map.txt`` pairs each with its new cell.
- Gates that the patch no longer needs stay in place with their inputs
  tied, as new spares, and are listed in ``spare_map.txt``.
- The changed nets lose their wires and are routed again in the database,
  among the base's wiring. No cell moves and the fill stays, so only metal
  and via layers change. The detailed router may move a neighbouring net's
  wires to make room; such nets are counted as ``nets_moved_by_router`` and
  fall under sign-off's ``nets_rerouted``. A route with every other net held
  as special wiring, in a session of its own, did not converge on the 1.1
  base and is not used. Antennas are repaired by routing or by spare
  diodes.
- A net of the patch over the kit's fanout limit of 8 hands local groups of
  its loads, patch loads first, to the nearest free spare buffers, since
  synthesis onto the spare kinds limits no fanout and no repair can follow.
- Setup and hold close with spares and routing only.

Sign-off's ``frozen`` check holds the revision to the base's final database
with the base layers, clock tree, pins, pin order and outline kept, and
counts the cells added, removed, moved and resized, all zero, and the nets
rerouted. An own check compares the two GDS files on every layer below
Metal1, and the spare report gives the spares present, used and left by
kind and site on both revisions. The all-layer ECO of 1.0 stays as a
fallback.

Verification
------------

The model comes before the RTL. ``tests/gen_cases.py`` writes the bench
cases into ``tests/cases/`` from it, and checks while doing so that the
directed situations of the design review actually occur in them.
``tests/test_model.py`` holds the model's unit tests on the review's worked
cases. The testbench is written from this specification and the interface
note, and its runs are listed in the design review note (Occlusion
classifier design review) against the faults they cover.

The model and the generator take the revision as an option (``revision``
"base" or "eco", ``--revision eco``), and the base revision ignores
``conf_thr``. The generator writes the ECO revision's cases into
``tests/cases_eco/``. Their ``.cfg`` files hold six register values per
frame, CONF_THR after FRAME. While writing them it checks that each part of
the hold rule changes r somewhere in the case: a hold with and without a
background and in a hole, the row seed, a sub-block without a foreground or without a
background that is not held, a confidence equal to CONF_THR, and every
frame's own threshold against the one of the frame before.

Routability
-----------

The array's pin-dense adders and comparators are the expected detailed-route
hot spot, which global-route overflow predicts poorly ("Routability
Optimization in Sub-14nm Technologies" and "DRC Hotspot Prediction at
Sub-10nm Process Nodes" show the weak correlation). We pad those cells, cap
the density in the array region, and after the first detailed route spread
the cells in the windows that hold markers, as in the first paper's
predictor-guided cell spreading, before routing again.
