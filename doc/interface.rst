Occlusion classifier interface
==============================

The block takes the motion vectors of the two previous fields as one 64-bit
beat per 8x8 block, returns one 40-bit label per 4x4 sub-block, and exchanges
its tracked boundary velocity with a memory client as 32-bit history words.
Every stream is synchronous to ``core_clk``. A four-phase register port on
``reg_clk`` sets the algorithm and the frame height.

This note specifies what is seen at the ports and the registers. The
function that turns vectors into labels is specified in the plan, section
Function, and the model in ``model/occlusion_model.py`` is its bit-exact
reference.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 118.8 MHz (8.42 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``vec_valid``
     - in
     - 1
     - core
     - Vector beat valid
   * - ``vec_sof``
     - in
     - 1
     - core
     - First beat of a frame
   * - ``vec_data``
     - in
     - 64
     - core
     - Vector beat
   * - ``vec_ready``
     - out
     - 1
     - core
     - Block takes a beat
   * - ``lab_valid``
     - out
     - 1
     - core
     - Label valid
   * - ``lab_sof``
     - out
     - 1
     - core
     - First label of a frame
   * - ``lab_data``
     - out
     - 40
     - core
     - Label word
   * - ``lab_ready``
     - in
     - 1
     - core
     - Sink takes a label
   * - ``hist_in_valid``
     - in
     - 1
     - core
     - History word from the client valid
   * - ``hist_in_sof``
     - in
     - 1
     - core
     - First history word of a frame
   * - ``hist_in_data``
     - in
     - 32
     - core
     - History word
   * - ``hist_in_ready``
     - out
     - 1
     - core
     - Block takes a history word
   * - ``hist_out_valid``
     - out
     - 1
     - core
     - History word to the client valid
   * - ``hist_out_sof``
     - out
     - 1
     - core
     - First history word of a frame
   * - ``hist_out_data``
     - out
     - 32
     - core
     - History word
   * - ``hist_out_ready``
     - in
     - 1
     - core
     - Client takes a history word
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 50 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg
     - Request
   * - ``reg_we``
     - in
     - 1
     - reg
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 6
     - reg
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs 0 to 7
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs 0 to 7

Every input is sampled into a flop at the pin and every output comes from a
flop. ``lab_ready`` and ``hist_out_ready`` are the exception on the input
side: they advance the output register beside their pins directly, because a
registered ready would repeat a word or halve the rate.

Streams
-------

A word is transferred at a rising ``core_clk`` edge at which valid and ready
are both high. The block keeps ``lab_valid``, ``lab_sof``, ``lab_data`` and
the ``hist_out`` signals stable from the cycle valid rises until the word is
taken. A source may raise or drop its valid at any edge, and the block may
drop a ready without a transfer. ``vec_ready`` and ``hist_in_ready`` come
from flops, with a two-entry skid buffer behind each, so a word is transferred
only in a cycle in which the registered ready is high.

Frames
~~~~~~

A frame has ``ROWS`` block rows of 480 blocks, where ``ROWS`` is the FRAME
register's ``rows`` field as copied for that frame, or 270 when the field is 0
or above 270.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stream
     - Words per frame
     - Order
   * - ``vec``
     - 480 x ``ROWS``
     - Blocks in raster order, ``vec_sof`` on the first
   * - ``lab``
     - 1,920 x ``ROWS``
     - Sub-blocks in raster order (960 per sub-block row), ``lab_sof`` on the
       first
   * - ``hist_out``
     - 960 x ``ROWS``
     - Pairs of horizontally adjacent sub-blocks in raster order,
       ``hist_out_sof`` on the first
   * - ``hist_in``
     - 960 x ``ROWS``
     - As ``hist_out``, only for a frame that uses history

The vector stream is framed as follows:

- After a core reset the block takes and discards beats until a beat with
  ``vec_sof``.
- A frame is complete after its 480 x ``ROWS`` beats. Beats after that and
  before the next ``vec_sof`` are taken and discarded.
- ``vec_sof`` on a beat inside a frame is ignored, and the beat counts as an
  ordinary beat. The source must send whole frames.
- The block holds a ``vec_sof`` beat (``vec_ready`` low) while two frames
  wait behind the frame being issued, or while two frames wait for their own
  history words or for those of a frame before them. A held ``vec_sof`` beat
  and the beat after it may already be in the skid buffer.

Once a frame's beats, and for a frame that uses history its history words,
have been taken, all its labels and ``hist_out`` words leave in order
without any further input. Every frame sends its history on
``hist_out``, whether it uses history or not.

Word formats
~~~~~~~~~~~~

.. list-table:: Vector beat (``vec_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Vector of the previous field (t-1), field 0
   * - 63:32
     - Vector of the older field (t-2), field 1

.. list-table:: Vector word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``mv_x``
     - Horizontal motion, signed, quarter pixels per frame
   * - 24:13
     - ``mv_y``
     - Vertical motion, signed, quarter pixels per frame
   * - 30:25
     - ``conf``
     - Match confidence, unsigned, 63 best
   * - 31
     - ``valid``
     - The vector may be used

.. list-table:: Label word (``lab_data``)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - class
     - 0 normal, 1 covering, 2 uncovering (3 is never sent)
   * - 7:2
     - foreground index
     - Candidate index, 63 when there is no foreground
   * - 13:8
     - background index
     - Candidate index, 63 when there is no background. In a hole, a
       sub-block that an object leaves in part or in whole, the
       background is the first field-0 block beyond the object on the side
       it leaves, whose vector differs from the own block's, and the
       foreground is the own block (plan, section Foreground and
       background).
   * - 19:14
     - foreground confidence
     - ``conf`` of the foreground vector, 0 when there is none
   * - 25:20
     - background confidence
     - ``conf`` of the background vector, 0 when there is none
   * - 39:26
     - velocity
     - Tracked velocity ``r`` saturated to 14 bits signed (-8192 to 8191)

.. list-table:: History word (``hist_in_data``, ``hist_out_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - Tracked velocity ``r`` of the even sub-block (left), 16 bits signed
   * - 31:16
     - Tracked velocity ``r`` of the odd sub-block (right), 16 bits signed

History pairing
~~~~~~~~~~~~~~~

A frame uses history when its settings have ``hist_en`` set and it is not
the first frame after a core reset. For such a frame the client returns the
words the block sent on ``hist_out`` for the frame before it, starting with a
word marked ``hist_in_sof``. The block pairs them with vector frames in
``vec_sof`` order:

- For a frame that uses history, the block discards ``hist_in`` words until
  one with ``hist_in_sof``. That word is the frame's word 0, and the block
  then takes exactly 960 x ``ROWS`` words. A ``hist_in_sof`` among them is
  ignored.
- At any other time (after a reset, before the next frame's settings are
  known, or while the current frame does not use history), words without
  ``hist_in_sof`` are taken and discarded at full rate. A word with
  ``hist_in_sof`` is held with ``hist_in_ready`` low until a frame that uses
  history takes it. A held ``hist_in_sof`` word and the word after it may
  already be in the skid buffer.
- If the frame before was taller, the words beyond the first 960 x ``ROWS``
  have no sof mark and are discarded. If it was shorter, the client must
  still send 960 x ``ROWS`` words, and the block waits for them.

The client therefore sends history only for frames that use history. After a
core reset, software restarts the client too, so that its next history frame
is the ``hist_out`` of the first frame after the reset.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

When no port holds it back, the block issues one sub-block per cycle, and a
sub-block row of 960 labels takes at most 1,760 cycles from the first label
of one row to the first label of the next. A label leaves the block at most
12 cycles after the last band read that it depends on when ``CAND_COLS``
(candidate columns per field) is 2, the value the block is built with, or 3.
At ``CAND_COLS`` 4 the last labels of a row take up to 13 cycles.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds all four until ``reg_ack`` rises.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from that edge while ``reg_ack`` stays
   high.
3. The master drops ``reg_req``. The block drops ``reg_ack`` within two
   ``reg_clk`` cycles and takes the next request once the core has seen the
   request fall.
4. The master waits for ``reg_ack`` low before the next request.

The time from ``reg_req`` to ``reg_ack`` depends on the phase of the two
clocks. While the core is out of reset, ``reg_ack`` rises within 10
``reg_clk`` cycles of ``reg_req``. A request made while the core is
in reset stays unacknowledged until the core is out of reset, and is then
served.

Registers
~~~~~~~~~

Registers are 32 bits wide at word addresses. Unused bits read 0 and ignore
writes. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 7 11 11 20 18 33

   * - Addr
     - Register
     - Bits
     - Field
     - Reset
     - Access
   * - 0
     - CTRL
     - 0
     - ``hist_en``
     - 0
     - read, write
   * -
     -
     - 1
     - ``commit``
     - 0
     - Writing 1 commits, writing 0 does nothing. Reads 1 while a commit
       waits for a ``vec_sof``.
   * - 1
     - PHASE
     - 8:0
     - ``phase``, 1/256 of a frame period
     - 128
     - read, write
   * - 2
     - GAIN
     - 3:0
     - ``k_frame``
     - 2
     - read, write
   * -
     -
     - 7:4
     - ``k_row``
     - 2
     - read, write
   * - 3
     - THRESH
     - 7:0
     - ``diff_thr``
     - 8
     - read, write
   * -
     -
     - 19:8
     - ``t_cover``
     - 16
     - read, write
   * -
     -
     - 31:20
     - ``t_uncover``
     - 16
     - read, write
   * - 4
     - FRAME
     - 8:0
     - ``rows``
     - 270
     - read, write. Stored as written. 0 and values above 270 act as 270.
   * - 6
     - CONF_THR
     - 5:0
     - ``conf_thr``, ECO revision only
     - 0
     - read, write in the ECO revision. Reads 0 and ignores writes in the
       base revision.

The reset values read as CTRL 0x0, PHASE 0x80, GAIN 0x22, THRESH
0x0100_1008, FRAME 0x10E and CONF_THR 0x0.

ECO revision
~~~~~~~~~~~~

The ECO revision ``occlusion_eco`` has the same ports, streams and word
formats as the base revision and differs only at register address 6. Its
``conf_thr`` holds the tracked velocity ``r`` of a sub-block, which then
takes the ``r`` of its left neighbour instead of filtering its own, under
this rule (plan, section Functional ECO):

- A sub-block is held when it has a foreground whose confidence is
  strictly below ``conf_thr``, or a background whose confidence is strictly
  below ``conf_thr``.
- A hole's foreground is its own block, so a hole is held when its own
  block's or its background's confidence is below ``conf_thr``.
- A sub-block with neither vector is never held. A missing vector's
  confidence reads 0 and does not count.
- Without a background only the foreground's confidence counts.
- The first sub-block of every row is never held, because it starts the
  row's filter afresh.

A held sub-block still gives its label and its ``hist_out`` word, and both
carry the held velocity, so the next frame's history uses it too. The
confidence fields of the label are those of the ranking, whether or not
the sub-block is held.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Address 6
     - Base revision
     - ECO revision
   * - Name
     - reserved
     - CONF_THR
   * - Write
     - ignored
     - bits 5:0 go to the staging set, bits 31:6 are ignored
   * - Read
     - 0
     - the staging set's ``conf_thr`` in bits 5:0, bits 31:6 read 0
   * - Reset
     - 0
     - 0 in every register set
   * - Takes effect
     - never
     - with the next frame copy after a commit, as the other settings
   * - Effect of 0
     -
     - nothing is held, labels and history equal the base revision's

A write of CONF_THR in mid-frame changes only the staging set. Like every
setting, it reaches a frame only through a commit and the next frame start,
and the frames already started keep their own value to their last label and
history word.

Register sets
~~~~~~~~~~~~~

The algorithm settings, CONF_THR included in the ECO revision, exist three
times:

- The *staging* set is what the port reads and writes.
- The *committed* set is loaded from the whole staging set by a write of
  CTRL with bit 1 set, after that write has been applied, so a single write
  of 0x3 commits ``hist_en`` = 1. The commit sets a pending flag, which CTRL
  bit 1 reads.
- The *frame copy* is taken from the committed set when the ingest starts a
  frame at a ``vec_sof`` while the pending flag is set, and the flag is then
  cleared. Without a pending commit a new frame keeps the previous frame's
  copy. A frame uses its own copy in every stage until its last label and
  history word.

After a core reset the committed set and the frame copy hold the reset
values, and no commit is pending. Writes without a commit change only the
staging set and never affect a frame.

A commit that changes ``rows`` or ``hist_en`` must be requested after the
third beat of the frame before has been taken, and acknowledged before the
``vec_sof`` beat of the frame that is to use it is offered.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Outcome
   * - A commit in the cycle in which the ingest starts a frame at
       ``vec_sof``
     - The frame takes the committed set as it was before the commit. The new
       commit stays pending for the next frame. The ingest starts a frame at
       the earliest one cycle after its ``vec_sof`` beat is taken, and at the
       latest before its third beat is taken. A commit acknowledged before
       the ``vec_sof`` beat is offered reaches that frame.
   * - Two commits before one ``vec_sof``
     - The frame takes the later one.
   * - A register write while the committed set or a frame copy is loaded
     - Cannot conflict. The port performs one access at a time, the
       committed set is loaded only by the CTRL write that asks for it, and
       a frame copy comes only from the committed set.
   * - ``hist_in_sof`` while a frame without history is running
     - The word is held (``hist_in_ready`` low) until the next frame that
       uses history takes it. Words without sof are discarded meanwhile.
   * - ``hist_in`` write and pipeline read on the P memory in one cycle
     - The pipeline read wins. The history word waits in the skid buffer and
       is written in a later free cycle. No word is lost.
   * - Pipeline write and ``hist_out`` read on the U memory in one cycle
     - The pipeline write wins. The ``hist_out`` read waits for a free cycle,
       and the output register keeps its word meanwhile.
   * - A register request meets a core reset
     - The access is done with the master's values, or not at all, and is
       acknowledged only when the core is out of reset. A read returns the
       registers as they are then.
   * - A register request meets a register port reset
     - The handshake restarts from idle and ``reg_ack`` is low. The core may
       still perform the access with the master's values (once or twice,
       which is harmless for a write of one value) or not at all. The master
       must repeat the request after the reset.
   * - ``vec_sof`` inside a frame
     - Ignored. The beat is an ordinary beat of the frame.
   * - Beats after a frame's last beat, before the next ``vec_sof``
     - Taken and discarded.
   * - ``hist_in`` words after a frame's last history word
     - Discarded unless marked ``hist_in_sof``, as in History pairing.

Resets
------

Each domain has its own reset. Both are asserted asynchronously and released
through two flops of their own clock. In ``test_mode`` the synchronizers are
bypassed and the pin resets the domain directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears the core: pipeline, counters, skid buffers, label FIFO,
       history state, all three register sets (to the reset values) and the
       commit flag. ``vec_ready``, ``hist_in_ready``, ``lab_valid`` and
       ``hist_out_valid`` go low at once. Labels and history words in flight
       are lost. After the release the block waits for ``vec_sof``, and the
       first frame does not use history. A pending register request is
       served once the core is out of reset.
   * - ``reg_rst_n`` alone
     - Clears the register-port handshake (state, ``reg_ack`` and the
       synchronizers on ``reg_clk``). The register contents and the streams
       are untouched.
   * - Both
     - Everything is cleared.

Each reset must be held low for at least 200 ns with both clocks running,
which spans 10 ``reg_clk`` cycles and 23 ``core_clk`` cycles. The plan,
section Resets, derives this length. No port takes a transfer while the logic
behind it is in reset. A transfer or a register request may be offered from
the first cycle after the release, and is taken once the block is ready.

Test
----

In scan shift (``scan_en`` and ``test_mode`` high) both clocks run at 25 MHz
and ``scan_in``/``scan_out`` carry eight chains. Chains 0 to 6 hold
``core_clk`` flops and chain 7 holds the ``reg_clk`` flops. In ``test_mode``
the SRAM enables are held low. Both pins must be low in functional mode.
