Occlusion classifier design review
==================================

Before design work the plan was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every row below is a fault shown by its failing case.
The plan, the specification (Occlusion classifier plan) and the interface
note have been fixed for each one.

A test named ``tests/test_model.py::NAME`` is a unit test of the reference
model. ``+test=NAME`` is a run of the top-level testbench on the RTL and the
netlists. Runs marked planned do not exist yet and will be recorded in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four covering candidates, DIFF_THR = 4, with costs 1, 2, 3, 4 and
       vectors (0,0), (3,0), (-2,0), (10,20). The rule gives the background
       (10,20), but a fixed top-two tree keeps the first two and reports none.
     - serious
     - Two passes: foreground minimum, mask within DIFF_THR, second minimum.
     - ``tests/test_model.py::test_r1_two_pass_background``,
       ``::test_r1_mirrored_at_every_width``, ``+test=directed``
   * - R2
     - Static background in block 10, foreground in block 11 moving 8 px left,
       phase 1/2. Growth from the background's block to the foreground's is
       -8 px (uncovering) although the two converge. Foreground and
       background from one block in the two fields have no direction.
     - serious
     - Growth along the sign of the position difference at t-1 per axis.
       An equal axis adds nothing. The two fields of one block never form a
       pair: within DIFF_THR they mask each other, and apart the older
       vector takes no part.
     - ``::test_r2_converging_is_covering``,
       ``::test_r2_diverging_is_uncovering``,
       ``::test_r2_same_block_in_both_fields``, ``+test=directed``
   * - R3
     - At frame N + 1's ``vec_sof``, rows 534 to 539 of frame N still wait
       for issue and get the new PHASE, GAIN and THRESH. FRAME changed from
       270 to 4 leaves frame N without an end, and a toggled ``hist_en``
       shifts all later history by 2,880 words.
     - serious
     - Staging and committed sets, a frame copy at ``vec_sof`` that travels
       with the frame's marks.
     - ``+test=regs``
   * - R4
     - e[n] formed in the loop's cycle needs about 9.7 ns of logic in a
       7.0 ns budget.
     - serious
     - e[n] is its own stage, registered before the loop. P is read in
       cycle 5.
     - Equivalence proof of ``tracker_loop`` against ``tracker_loop_ref``
       (``make -C formal prove-loop``); loop slack at the slow corner in
       run ``build/s7``: +1.301 ns placed, +1.273 ns after the clock tree,
       +0.553 ns at global route, and the routed figure in
       ``runs/signoff_first.rst``
   * - R5
     - ``lab_ready`` registered at the pin: the word is taken twice when
       ready rises, or the rate halves to 1,920 cycles a row.
     - serious
     - ``lab_ready`` and ``hist_out_ready`` advance the output register
       directly. All outputs come from flops.
     - ``+test=stalls +seed=1``, ``+test=workload``
   * - R6
     - Rows 268 and 269 waited for rows 270 and 271, so a single short frame
       hung at half its labels. Row 0 waited for rows -2 and -1. Edge
       columns read unwritten words 480 to 511.
     - serious
     - Issue rule clipped to the frame, last row written at its last beat,
       outside candidates invalid from the counters.
     - ``+test=short``, ``+test=directed`` (edge rows and columns),
       ``+test=reset_core``, netlist runs of the bench, ``gen_cases.py
       --cand-cols 2`` and ``4`` (model only)
   * - R7
     - ``reg_rst_n`` while the core samples the held address and data: the
       core writes a mixed register. ``core_rst_n`` during a read:
       ``reg_ack`` rises with cleared read data.
     - serious
     - Holding flops without reset, loaded only from idle. A reset crosses
       only through request and acknowledge.
     - ``+test=reset_reg``, ``+test=reset_core``
   * - R8
     - Label fields added up to 2 + 12 + 12 + 16 = 42 bits.
     - serious
     - Velocity saturated to 14 bits in the label word.
     - ``::test_r8_positive_limit``, ``::test_r8_negative_limit``,
       ``+test=directed``
   * - R9
     - Window and array (23,500 cells, the window flops alone 107,000 um2)
       in 1,000 x 450 um reach 82 to 113% density.
     - serious
     - Array region sized from its cell area at about 45%.
     - Floorplan check of the array region's utilization
       (``tools/check_floorplan.py`` in CI; 43.9% in run ``build/s7`` after
       placement, and on the final database by ``make check-utilization``).
       Not met in run ``build/s10`` (50.4%) nor in run ``build/release3``
       (57.2%, ``runs/signoff_third.rst``); met in run ``build/rel6``, 47.7%
       final with the tie cells shared (``runs/signoff_fourth.rst``)
   * - R10
     - Core reset alone mid-frame while the history client goes on: every
       later frame's history is offset by the words already sent.
     - minor
     - Start-of-frame marks on every stream, ``hist_in`` discarded until
       ``hist_in_sof``.
     - ``+test=history``
   * - R11
     - The ECO hold at n = 0 keeps the previous row's last value, and
       without a background the hold condition is undefined.
     - minor
     - The row seed wins at n = 0. Without a background only the
       foreground's confidence counts.
     - ``::test_eco_row_seed_wins``,
       ``::test_eco_hold_without_background_counts_foreground_only``,
       ``ECO +test=directed`` (hold case)
   * - R12
     - At the video rate the span between first labels alternates 980 and
       2,540 cycles, so ``row_cycles`` would exceed 1,760 while each row
       keeps its time.
     - minor
     - ``row_cycles`` measured in the sustained run, and a video-rate run
       checks each row within its slot.
     - ``+test=workload``, ``+test=video``
   * - R13
     - SRAM input hold at the slow corner is 0.85 to 1.05 ns. A 0.5 ns early
       clock leaves -0.33 ns on short paths.
     - minor
     - SRAM branch early within the 0.6 ns skew, delay cells on about 700
       pins.
     - Hold at the slow and fast corners after clock tree synthesis: +0.082
       and +0.035 ns in run ``build/s10`` (``runs/signoff_second.rst``), with
       the ten SRAM clock pins on their own early branch. Hold met at
       sign-off in run ``build/release3`` (+0.004 ns, fast corner), after the
       timing ECO stage (``runs/signoff_third.rst``)
   * - R14
     - The 9x13 multiply shared cycle 2 with 2 mm of transport and the ring
       select: 6.9 to 8.0 ns in 7.07 ns.
     - minor
     - Multiply moved to cycle 3.
     - Projector group at the slow corner: +0.396 ns routed and extracted
       in run ``build/s10`` (``runs/signoff_second.rst``); +0.648 ns placed in
       run ``build/s7``
   * - R15
     - Binary tree nodes at 1.65 ns a level do not split into cycles with
       margin.
     - minor
     - Cycle 4 compares every pair of costs, and the foreground and
       background are then picked by one-hot selects. Foreground minimum,
       mask and background minimum take one cycle each.
     - Tree group at the slow corner: +0.034 ns routed and extracted in run
       ``build/s10`` after two repair rounds on the routed database
       (``runs/signoff_second.rst``); -0.362 ns in run ``build/s9`` with one
       round. The mask step's subtract and compare is about 40 gates deep and
       holds the worst path
   * - R16
     - P and two band macros take 2,005.6 um, more than half the core, so
       the pin gaps cannot be at the centre.
     - minor
     - Gaps from x = 2,005.6 um in both rows.
     - Floorplan check of pin sides and macro positions
       (``tools/check_floorplan.py``, in CI on the placed database and by
       ``make check-utilization`` on the final one; runs ``build/s7`` and
       ``build/s10``)
   * - R17
     - Leaves of eight sinks meet the Liberty fanout limit of 8, so the
       ECO's flops cannot join them.
     - minor
     - Leaves of the register file, the tracker and the settings copies
       take at most six.
     - Clock tree stage of run ``build/release3``: 72 leaves split to at most
       six sinks ("leaves split for spare sinks" in its log); every tree net
       within the fanout limit of 8 at sign-off (``electrical``). The ECO
       run on the routed database is not done yet
   * - R18
     - With one band read per block the odd sub-block's latest read is a
       cycle older, so a 12-stage table gives it 13 cycles.
     - minor
     - The odd sub-block's entry reads its column again, so both labels of a
       block leave 10 cycles after their own read. At the last block of a row,
       whose newest column lies outside the frame, they take 11 and 12.
     - ``tests/check_latency/run.sh`` (every label of the ``workload`` case,
       limit 12 cycles)

Second review
-------------

The fixed plan was reviewed again in the same way. These six faults are
fixed in the specification and the interface note.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Mirrored boundaries with g = +15 and -15 and K_FRAME = K_ROW = 4.
       With floor shifts 15 >>> 4 = 0 while -15 >>> 4 = -1, so the
       covering side stays at 0 and the uncovering side reaches -15.
     - serious
     - Both filters shift with the magnitude rounded up.
     - ``::test_rsh_rounds_magnitude_up``,
       ``::test_mirrored_motion_converges_symmetrically``,
       ``+test=directed``
   * - S2
     - The issue point loaded a frame's settings when it issued the frame's
       first sub-block, so that sub-block's row-written test used the old
       FRAME rows and its preloaded window columns the old phase.
     - serious
     - The next frame's copy is loaded after the old frame's last issue and
       before any test of the new frame. The first column entry carries the
       frame mark.
     - ``+test=regs``, ``+test=short``
   * - S3
     - A commit between the ingest's copy at ``vec_sof`` and the issue
       point's copy at the first issue gives one frame two settings: the
       ingest counts rows with one FRAME and the issue point with another.
     - serious
     - One frame copy, taken from the committed set at ``vec_sof``, which a
       commit loads whole. Later writes do not touch it.
     - ``+test=regs``
   * - S4
     - Core reset in frame N while the client sends frame N - 1's history.
       The block's next ``hist_in_sof`` belongs to a frame it never sent
       after the reset, so history restarts a frame late and from the wrong
       frame.
     - serious
     - Frames pair with history in ``vec_sof`` order. The first frame after
       reset never uses history, words are taken only from a sof for a
       frame that uses history, and software restarts the client.
     - ``+test=history``, ``+test=reset_core``
   * - S5
     - A register-port reset during a write lets the holding flops reload
       while the core is still copying them, so the core writes data the
       master never sent.
     - serious
     - Holding flops load only when the register side accepts a request
       from idle outside reset. The read-data hold loads only on a read.
       Each reset lasts at least 200 ns.
     - ``+test=reset_reg``, ``+test=reset_both``
   * - S6
     - Without a background the tracker's growth input, and the ECO's hold
       condition, are undefined.
     - minor
     - g = 0 and the normal update. The class is normal. The ECO holds on
       the confidences of the vectors present only, so without a background
       only the foreground's confidence counts.
     - ``::test_uniform_motion_has_no_background``,
       ``::test_no_background_keeps_normal_class``, ``+test=directed``

ECO review
----------

The functional ECO's plan (section Functional ECO of the specification and
the CONF_THR entry of the interface note) was reviewed in the same way, by a
reviewer with no part in it, on the cases n = 0 with the row seed, no
background, no foreground, CONF_THR 0 and 63, a write in mid-frame and a
core reset in mid-row. No case gave wrong labels or history. These faults
are fixed in the plan, the interface note and the patch. ``ECO +test=NAME``
is a run of the ECO revision's testbench (the base bench with its patch) on
the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The staged CONF_THR hung on a new clock gate, a new clock net, while
       the ECO's tree is frozen and new flops must join existing leaves. A
       gate delay of 0.2 to 0.4 ns would put its six flops at the edge of
       the 0.6 ns skew target.
     - medium
     - No new gate. The six flops run on ``core_clk`` with a load enable.
       Every new flop sits on a clock net that already clocks base flops.
     - Synthesis of the patched RTL: 49 clock gates and the same 51 clock
       nets as the base, 43 new flops. Run ``build/eco4``: all 43 on
       existing leaves, skew 0.543 ns (``runs/eco_rel6.rst``); sign-off's
       frozen clock tree failed there on one base buffer that the repair
       round moved. Run ``build/eco5``, with that round's unchanged cells
       locked: sign-off ``frozen`` passes (clock tree unchanged but the 43
       excepted flops), skew 0.543 ns, release run SIGNOFF PASS
   * - E2
     - 24 of the 43 new flops lie on the settings path through the ingest
       notch, where leaves could carry eight sinks, so none could join a
       leaf beside it.
     - medium
     - The leaves of the settings copies (``frame_copy``, ``u_frame_queue``,
       ``committed_set``, ``cur_set``) keep two places free, like those of
       the register file and the tracker.
     - Tree stage of run ``build/release3`` (72 "leaves split for spare
       sinks"); run ``build/eco4`` put every new flop on an existing leaf
       within the fanout limit (sign-off ``electrical``, ``runs/eco_rel6.rst``)
   * - E3
     - The interface note said a sub-block is held when its foreground or
       background confidence is below CONF_THR. With CONF_THR = 1 that holds
       a sub-block without a foreground, one without a background, and the
       row start at 63, all of which the plan does not hold.
     - medium
     - The interface note gives the whole rule: each confidence counts only
       when its vector is present, strictly below, never at a row start.
     - ``ECO +test=directed`` (hold case: no foreground, no background, row
       seed, confidence equal to the threshold),
       ``::test_eco_hold_without_background_counts_foreground_only``,
       ``::test_eco_row_seed_wins``
   * - E4
     - The plan did not say that only r's load select sees the hold. Gating
       the stage-9 valid too would drop every held sub-block's label and U
       word at CONF_THR = 63, and issue would stop on the label credit.
     - medium
     - The hold acts on the 16 load selects of r. The valid, the label and
       the U write follow ``e_valid`` alone.
     - ``::test_eco_held_sub_block_keeps_its_label_and_history_word``,
       ``ECO +test=directed`` (every label and history word checked against
       the model at CONF_THR 63)
   * - E5
     - Several claims had no run: CONF_THR = 0 gives the base labels, address
       6 reads 0 on the base and reads back on the ECO revision, the edge of
       63 against 63.
     - medium
     - Runs added.
     - All twelve ECO runs carry their base cases at CONF_THR = 0;
       ``ECO +test=regs`` (read-back, writes in mid-frame, address aliases);
       ``ECO +test=reset_core``, ``reset_reg``, ``reset_both`` (CONF_THR
       after each reset); base ``+test=regs`` (address 6 reads 0)
   * - E6
     - The CONF_THR = 63 rule left out row starts, and the plan implied that
       ``k_row`` takes the mark cycle's settings, while the old frame's last
       sub-block still needs the old ``k_row``.
     - low
     - Both sentences corrected. Only ``k_frame`` uses the mark cycle's
       settings.
     - ``ECO +test=directed`` and ``+test=regs`` (thresholds changing at
       frame boundaries, first and last sub-blocks of a frame)
   * - E7
     - The loop budget kept 0.5 ns for a hold multiplexer that the ECO never
       adds on the path from r back to r.
     - low
     - The reserve is margin for the ECO's moves and resizing at r's load
       select. The flow keeps it (``ECO_LOOP_RESERVE``).
     - Tracker loop slack of run ``build/release3``: 1.086 ns; 1.455 ns in
       run ``build/rel6`` and 1.496 ns on its ECO revision ``build/eco4``
       (flow figures)

Spare and metal-only ECO review
-------------------------------

The spare plan and the metal-only ECO of release 1.1 (section Metal-only ECO
of the specification, ``flow/spares.txt`` and ``flow/spares.tcl``) were
reviewed by a reviewer with no part in them, on the cases of a spare flop on
a chain in shift and capture, the tracker's hold multiplexer on a spare at
the loop's worst path, a hold repair with spares only, an antenna on a long
rerouted net, a freed gate with tied inputs and a second change after this
ECO. Delays are OpenSTA estimates on small test netlists with the kit's
slow and fast Liberty and the platform's wire RC, not runs of the design.
The spare flop in shift and capture, the four-state reset check, equivalence
with spare flops, shift hold into and out of a spare, the array density
(about 48.4% with the spares against 50%) and the spare flops' clock power
(about 0.18 mW) gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The base flow stopped in placement. The spare tie nets and gates are
       dont_touch, and three later steps edit them: the scan stitch took
       each spare flop's SCD off its tie (ODB-0372), tie sharing merged the
       sprinkle's single-load tie-high nets (ODB-0373), and the delay-cell
       swap took the spare delay cells for fanout-tree cells (ODB-0368).
     - serious
     - SCD is left open at creation for the stitch. Tie sharing and the
       delay-cell swap skip dont_touch nets and cells. Marking an open net
       for routing lifts a tie net's dont_touch around the reconnection.
     - Placement of run ``build/b11a`` (the three stops, then the stitched
       chains), ``make check-spares`` on its final database
   * - S2
     - A spare mux2 added in series on the loop's path from r back to r, 116
       um from its flop each way, costs 0.48 ns at the slow corner, 0.505 ns
       with OCV, against the 0.5 ns reserve. The plan contradicted itself on
       whether the ECO adds logic there.
     - serious
     - The hold acts on the load select. On the r to r path a spare may
       only take the place of the base's load multiplexer (about 0.28 ns at
       that distance). The specification says so.
     - Loop slack of the metal-only ECO by sign-off's extraction
       (``timing``), against the flow's 0.5 ns reserve
   * - S3
     - Hold repair with spares only ran short: three delay cells a site, on
       its outer ring. A 6-bit setting crossing two gated branches that
       misses hold on every bit needs six at one site, and the next are in
       sprinkle clusters 340 um away.
     - medium
     - Nine delay cells a site and two a cluster, nearest the site's flops.
     - Fast-corner hold of the metal-only ECO, sign-off ``timing``,
       ``make check-eco-spares`` (delay cells used and left)
   * - S4
     - A CONF_THR bit crosses the die with repeaters 340 um apart, while an
       input of a flop or mux2 allows about 226 um of unprotected wire
       (ratio 200). Three diodes a site, on its outer ring, cannot serve the
       six receivers of a setting, and the 1.0 ECO route inserts diodes and
       refills, which changes the base layers.
     - medium
     - Six diodes a site and two a cluster, nearest the site's flops. The
       metal-only route repairs by routing or a spare diode, with no diode
       insertion and no refill.
     - Sign-off ``antenna`` on the ECO revision, ``make
       check-eco-base-layers``
   * - S5
     - A freed gate could not be tied: the tie nets are dont_touch, and all
       free places were on tie-low nets far from where the base logic sits.
     - medium
     - The ECO lifts dont_touch on each tie net it extends. Freed gates are
       listed in ``spare_map.txt``, and the spare report checks that each
       has its inputs tied and its output open.
     - ``make check-eco-spares``, sign-off ``equiv`` and ``electrical``
   * - S6
     - A second change of the same size finds three or four flops left on
       each settings clock against a need of six, and the sprinkle's flops
       are all on ``core_clk``.
     - medium
     - The specification states that the spares serve this ECO and a
       smaller later one, and that a second setting of this size uses the
       all-layer ECO.
     - ``make check-eco-spares`` (spares left by kind and site)
   * - S7
     - The spares are created after global placement, so the placer made no
       room for them. The tracker site adds about 22% density around the
       loop registers, and ties that served six spares 137 degrees apart on
       the spiral carried about 155 um of wire each.
     - medium
     - Spare flops moved to the outer ring, and each tie serves the spares
       of one 40 um square. The spares stay after global placement.
     - Loop slack and congestion of run ``build/b11a`` against run
       ``build/rel6``
   * - S8
     - The ECO configuration was that of 1.0: its frozen table kept neither
       base layers nor placement, its exceptions named flops that no longer
       exist, and its goal allowed 400 moved and resized cells.
     - medium
     - The 1.1 configuration keeps the base layers, with no exception for
       new flops. Spares keep their names, and ``equiv`` matches renamed
       registers.
     - Sign-off ``frozen`` and ``equiv`` on the metal-only revision
   * - S9
     - The rank site needs 13 constants, one and a half times 20, and had
       four tie-high cells.
     - minor
     - 20 tie-high cells at the rank site.
     - ``make check-spares`` against the plan
   * - S10
     - Decap of 474 pF is a sizing rule, not a droop bound: one cycle's
       charge from the decap alone would droop by the full supply, and the
       intrinsic capacitance of the idle logic was not given.
     - minor
     - The specification says that the droop is not known and why.
     - Not covered: no dynamic drop analysis is run
   * - S11
     - ``detailed_route`` on a routed database also moves neighbouring wires
       and clock trunks, so "every other net's wiring held" does not follow
       from a plain incremental route.
     - minor
     - The metal-only route reports the base nets whose wiring changed
       (``nets_moved_by_router`` in its route report); a route with the
       other nets held as special wiring was tried and did not converge.
     - ``nets_rerouted`` of sign-off ``frozen``, ``make check-skew`` on the
       ECO revision

Function review of the boundary labels
--------------------------------------

The changed section Function of the specification (the centred window, the
field agreement of field-1 candidates, holes labelled uncovering and the
window entries of the pipeline) was reviewed against requirement 1 by running
concrete cases through the reference model. The cases were 94 scenes at
CAND_COLS 2, 3 and 4 and PHASE 0, 128, 256 and 511 (1,128 runs at
FRAME = 14): bands and objects moving in six directions at 8 to 96 quarter
pixels a frame, oblique motion, moving backgrounds with a still object and
with an object moving the other way, two objects meeting, and whole-frame
pans. Each run was scored against the sub-blocks that the motion actually
covers or uncovers, with one sub-block of tolerance. Further runs covered
invalid vectors in patches and whole rows, DIFF_THR 0, 8, 32 and 255,
vectors at the window's reach, vector noise (conf 30 to 62, up to 3 quarter
pixels) at the reset settings over four frames with history, twelve frames
with history, and the ECO revision's CONF_THR hold. The two defects F1 and F2
are fixed, and their cases give exactly the expected labels at every width.
Noise on a still background gave no label in any of 50 runs (every PHASE,
DIFF_THR 0, 8 and 255, both revisions). The window entries and the last-label
latencies (11, 12 and 13 cycles) agree with the entry rule. Rows F3 to F8
were open faults with a proposed fix. The specification has since taken the
fixes given in their Fix column, and what each leaves open is stated in its
last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - FRAME = 14, PHASE 128, GAIN 0, DIFF_THR 8, both thresholds 1. Block
       rows 3 to 10 move down with (0, +32) in field 0 and lie one row
       higher in field 1. The band moves onto sub-block row 22 and leaves
       row 6, but rows 20 and 22 were covering, row 21 uncovering and row 6
       normal (1,920 and 960 labels). A t-2 background block that the band
       has covered since still projects into the band and reads as parting,
       and the row the band leaves has no candidate at all.
     - serious
     - A field-1 candidate is valid only when the field-0 vector of its
       block is valid and within DIFF_THR of it. A sub-block that nothing
       covers while its own block is valid is a hole, labelled as rows F5
       and F6 give. The case now gives row 22 covering and row 6 uncovering
       (960 each) at CAND_COLS 2, 3 and 4.
     - ``tests/test_model.py::test_band_labels_follow_its_motion``,
       ``::test_older_vector_needs_an_agreeing_newer_one``,
       ``::test_disagreeing_older_vector_is_no_background``,
       ``::test_hole_takes_the_neighbour_that_the_own_block_leaves``,
       ``::test_band_with_history_at_reset_settings``, ``+test=directed``
       (band frames)
   * - F2
     - FRAME = 2, CAND_COLS 2. Blocks 100 to 179 move right with (+32, 0)
       and lie one block further left in field 1. With CL = (CC - 1) / 2 = 0
       the window of block 180 holds columns 180 and 181 only, so block 179,
       which moves onto sub-block 360, is never a candidate. Sub-block 359
       was uncovering and no covering label appeared, while the mirror
       image moving left was labelled.
     - serious
     - The window is centred on the sub-block with CL = (CC - hx) / 2, so
       at CC = 2 the left half reaches one column further left. Both
       directions now give covering at 360 (199 in the mirror image) and
       uncovering at 200 (359) at CAND_COLS 2, 3 and 4.
     - ``tests/test_model.py::test_window_is_centred_on_the_sub_block``,
       ``::test_band_labels_follow_its_motion``, ``+test=directed`` (band
       frames), ``tests/check_latency/run.sh``
   * - F3
     - A sub-block is a hole whenever the block that moves onto it lies
       outside the window, not only behind a trailing edge. A whole-frame
       pan with (+32, 0) at PHASE 256 and CAND_COLS 2 labels 13,468 of
       26,880 sub-blocks uncovering (every odd sub-block), and all 26,880
       at (+48, 0). The same happens at PHASE 128 with (+64, 0) and at
       PHASE 511 with (+16, 0), a pan of 4 pixels a frame. Before the
       change these sub-blocks were normal. A pan is hole-free only while
       the field-0 displacement stays within 31, 47 and 63 quarter pixels
       across (CAND_COLS 2, 3, 4) and 79 down. Over the 846 scored runs
       away from PHASE 0, 1,270,348 uncovering labels in 254 runs lie more
       than one sub-block from any uncovered area.
     - serious
     - A hole takes its background only from the field-0 neighbour on a
       side that its own block leaves (plan, section Foreground and
       background), and only when that neighbour differs from the own block
       by more than DIFF_THR and does not cover the sub-block. Inside one
       motion the neighbour is masked, and where the neighbour lies outside
       the window there is no background, so a sub-block that the window
       cannot tell from the inside of a motion stays normal, in a pan and
       in an object alike. The reach rule proposed here was not taken.
     - ``tests/test_model.py::test_pan_beyond_the_window_gives_no_labels``,
       ``::test_object_moving_a_block_is_uncovering_only_where_it_leaves``,
       ``::test_object_moving_a_block_or_more_has_no_uncovering_inside``,
       ``::test_two_columns_hold_one_neighbour_across_in_each_half``,
       ``+test=directed`` (pan frame, boxes moving one block), array unit
       bench (``tests/unit/array``: the halves at CAND_COLS 2). Mended for
       an object beyond the reach. Blocks 100 to 179 of block rows 3 to 10
       moving with (+64, 0) at PHASE 128 and CAND_COLS 2 (FRAME = 14, field 1
       two blocks behind, GAIN 0, both thresholds 1) had 640 uncovering
       labels inside the area that the object covers at t-1 and at the
       output time, and now have none, nor do the objects moving left by
       one block, left by 67 quarter pixels, and at CAND_COLS 4 by 77
       quarter pixels across and 95 down, each with its mirror image. The
       cost is on the trailing edge: beyond half a block across at
       CAND_COLS 2 the odd half's left neighbour lies outside the window,
       so there only the even half of an uncovered block is labelled, and
       an uncovered strip deeper than one block shows on its first row or
       column only.
   * - F4
     - Holes also appear beside invalid vectors and at the frame edge,
       where no boundary exists. A pan with (0, +16) at PHASE 256 with
       block rows 5 and 6 invalid in both fields labels all 960 sub-blocks
       of row 14 uncovering, and all 960 of row 0 at the frame edge. A
       3 x 3 invalid patch in a pan with (+16, 0) gives 6 labels at
       sub-block column 406. With 3 quarter pixels of noise on a pan with
       (0, +16) the labels of row 0 flicker between 398 and 492 of 960 from
       frame to frame. The specification does not say what a frame edge
       exposed by a pan should be.
     - medium
     - Invalid and outside blocks never stand in as a hole's background,
       and within one motion no other candidate does (row F5). Neither
       proposed rule was taken.
     - ``tests/test_model.py::test_pan_with_invalid_blocks_gives_no_labels``,
       ``+test=directed`` (pan with invalid blocks). Open at the frame
       edge: the specification still does not say what a sub-block exposed
       there should be, and it is labelled like any hole once a field-0
       candidate differs. An object of blocks 100 to 179 on block rows 2
       to 5 moving with (0, +32) over a background moving with (0, -32),
       FRAME = 8 (PHASE 128, GAIN 0, both thresholds 1, CAND_COLS 2),
       labels 162 sub-blocks of row 15, the bottom edge that the
       background leaves, uncovering.
   * - F5
     - A hole ignores DIFF_THR, while covering needs a background that
       differs by more than DIFF_THR. The case of F1 with DIFF_THR 32 or
       255 gives no covering label but all 960 uncovering labels of row 6.
       At the reset DIFF_THR of 8, an object moving with (0, +8) at
       PHASE 511 and CAND_COLS 2 gets 160 uncovering labels behind it and
       none ahead of it.
     - medium
     - A hole takes a background only from a valid field-0 candidate
       unmasked by its own block's vector, that is, more than DIFF_THR from
       it. The background is the one of lowest index.
     - ``tests/test_model.py::test_hole_needs_a_difference_above_diff_thr``,
       ``::test_slow_object_within_diff_thr_gives_no_hole``,
       ``::test_hole_takes_the_lowest_unmasked_field0_background``,
       ``+test=directed`` (band within DIFF_THR), array unit bench
       (``tests/unit/array``: holes in one motion, masked before the
       background, parting in field 1 only)
   * - F6
     - Holes bypass the tracker, so GAIN, history, T_UNCOVER and the ECO's
       hold act on covering labels only. At the reset settings (GAIN 0x22,
       THRESH 0x0100_1008, history on, PHASE 128, FRAME = 40), a band of
       blocks 100 to 179 moving right with (+32, 0) gets no covering label
       in twelve frames and 80 uncovering labels in each, and a band of
       eight block rows moving down with (0, +32) gets none and 960. One
       outlier vector (+64, 0) with
       conf 5 in a still background gives 4 uncovering labels, also with
       T_UNCOVER 4,095 and in the ECO revision with CONF_THR 63. In the
       ECO revision with CONF_THR 32 (GAIN 0, both thresholds 1), an object
       with conf 10 moving right loses its 12 covering labels and keeps its
       12 uncovering ones.
     - serious
     - A hole goes through the filters. Its neighbour stays short of the
       part its own block leaves, so its boundary can only part, and its
       growth is minus the distance between its own
       block's vector and its background's,
       ``g = -(|f.mv_x - b.mv_x| + |f.mv_y - b.mv_y|)``, whichever side the
       background lies on. The class follows r against T_COVER and
       T_UNCOVER like that of any sub-block with a background, and the label
       carries the first pass's foreground, or none (63, confidence 0) when
       nothing covers it. In the ECO revision a hole is held, like any
       sub-block, when a selected vector's confidence is below CONF_THR; a
       hole without a foreground is held by its background's. The own
       block's confidence in the hold, proposed here, was not taken.
     - ``tests/test_model.py::test_hole_is_classified_by_r``,
       ``::test_hole_growth_is_negative_distance_on_every_side``,
       ``::test_thin_band_moving_up_is_uncovering_where_it_leaves``,
       ``::test_object_moving_left_is_uncovering_where_it_leaves``,
       ``::test_hole_labels_follow_t_uncover_and_gain``,
       ``::test_band_with_history_at_reset_settings``,
       ``::test_low_confidence_outlier_gives_no_labels``,
       ``::test_eco_hole_is_held_by_its_background_confidence``,
       ``::test_eco_hole_with_doubtful_background_is_held``,
       ``ECO +test=directed`` (hold case: a hole whose background has
       confidence 20), ``+test=directed`` (band moving
       up, object moving left, band below the thresholds, band with
       history, outlier), array unit bench (``tests/unit/array``: holes
       whose growth a sign by position would change), tracker unit bench
       (``tests/unit/tracker``). A hole's growth signed by the positions, as
       first specified, took its sign from the background of lowest index,
       which lies above or left of the hole whenever one differs there.
       Block rows 1 and 2 moving with (0, -32) at PHASE 128 (FRAME = 4,
       GAIN 0, both thresholds 1) labelled row 5, which they leave,
       covering on all 960 sub-blocks at every CAND_COLS, and with
       FRAME = 14 blocks 100 to 179 of block rows 3 to 10 moving with
       (-32, 0) labelled sub-block column 359 covering on rows 6 to 9 at
       CAND_COLS 3 and 4. The negative distance (commit 29329b0) gives row 5
       and column 359 uncovering and nothing covering there. Mended in the
       ECO revision for a hole with a doubtful background: blocks 100 to
       179 of block rows 3 to 10 moving with (+32, 0) over a background of
       confidence 20, FRAME = 14, PHASE 128, CONF_THR 32 (GAIN 0, both
       thresholds 1), left sub-block 200 of rows 6 to 21 unheld at r = -32
       and uncovering, and now hold it at r = 0, normal, at CAND_COLS 2, 3
       and 4. Open in the ECO revision, where a hold acts on the confidence
       of the vectors present only: blocks 100 to 105 of block rows 2 to 4
       at conf 10 moving with (+32, 0) over a background of conf 63,
       FRAME = 7, PHASE 128, CONF_THR 32 (GAIN 0, both thresholds 1) keep
       their 6 uncovering labels at sub-block 200, whose background is
       sure, and the r held through the object turns the 6 covering labels
       at 212 into uncovering ones.
   * - F7
     - Growth takes its direction from the positions at the output time,
       so the sign flips once the projections have passed each other and
       a motion along the boundary adds a term of either sign. An object
       moving down with (0, +48) over a still background at PHASE 256
       gives F1's pattern again from field-0 candidates: rows 20 and 22
       covering and 21 uncovering (sub-block (21, 250): foreground block
       row 9 at oy = 0, background block row 10 at oy = -16, g = -48). The
       field agreement does not help when the background moves: object
       (0, +48) over background (0, -48) at PHASE 128 labels row 17 inside
       the object uncovering (160, g = -96) and leaves the covered rows 18
       to 20 normal. With (0, +32) against (0, -32) both positions are
       equal and no covering label appears (320 covered sub-blocks). An
       object moving with (+32, +8) at PHASE 128 gets 79 uncovering labels
       along its leading bottom edge (sub-block (20, 203): g = -32 + 8), and
       (+16, +16) gives 85 covering labels where its mirror (-16, +16)
       gives 6. Away from PHASE 0, 20,581 uncovering labels with a
       background in 176 of 846 runs lie more than one sub-block from any
       uncovered area.
     - serious
     - The sign of each axis comes from the positions at t-1 from the
       window's first block: (32k, 32j) for a field-0 candidate, and for a
       field-1 candidate its t-2 block moved by its whole vector,
       (32k + mv_x, 32j + mv_y). With the field agreement the two fields of
       one block never form a pair, so projected positions are not needed.
     - ``tests/test_model.py::test_growth_takes_older_blocks_at_t_minus_1``,
       ``::test_band_passing_its_background_keeps_the_sign``,
       ``::test_object_against_opposite_background_has_no_uncovering_inside``,
       ``::test_oblique_motion_has_no_uncovering_on_its_leading_edges``,
       ``::test_r1_two_pass_background``, ``::test_r8_negative_limit``,
       ``+test=directed`` (band passing its background, object against its
       background, oblique object), array unit bench (growth signs that
       the older vector or the projection would turn). Open: the mirrored
       pair (+16, +16) and (-16, +16) is still labelled unevenly and has no
       test.
   * - F8
     - A trailing edge is labelled only when the own block no longer
       overlaps the sub-block, that is after 4 pixels of displacement,
       while a leading edge is labelled from 1 pixel. An object moving
       with (+16, 0) at PHASE 128 gets 12 covering labels and no
       uncovering label.
     - minor
     - A sub-block is a hole as soon as its own block leaves one of its
       sides (offset above 0 or below -16 across or down) toward a
       neighbour that differs and does not reach it, so a trailing edge is
       uncovering from the displacement at which a leading edge is
       covering.
     - ``tests/test_model.py::test_small_motion_shows_both_edges_at_once``,
       ``::test_hole_from_one_quarter_pixel``,
       ``::test_both_edges_show_from_the_same_phase``,
       ``::test_band_partly_leaving_a_sub_block_is_uncovering``,
       ``::test_band_edges_show_from_one_quarter_pixel``, ``+test=directed``
       (bands moving apart at PHASE 64 in all four directions), array unit
       bench (``tests/unit/array``: holes with a foreground, from each
       side). Mended. Blocks 100 to 179 moving with (+32, 0) at PHASE 64
       (FRAME = 2, GAIN 0, both thresholds 1) gave sub-block 360 covering
       and sub-block 200 normal, and now give 200 uncovering on all four
       rows; the band of block rows 3 to 10 moving with (0, +32) gives row
       22 covering and row 6 uncovering. A one-quarter-pixel displacement
       labels both edges, in each direction, at CAND_COLS 2, 3 and 4. An
       object on block rows 1 and 2 moving with (+16, 0) at PHASE 64, 128
       and 256 gets sub-block 200 uncovering on all its rows beside its
       covering labels at 360.

Review of the hole rule that follows the own block
--------------------------------------------------

The hole rule of section Foreground and background (a hole takes the
neighbour on a side that its own block leaves) and the ECO hold on every
selected vector were reviewed in the same way, by concrete cases through the
reference model of commit 66b277f. A reading of the new text was compared
with the model on 800,000 random windows (213,025 holes) at CAND_COLS 2, 3
and 4, both halves, PHASE 0 to 511, DIFF_THR 0 to 255, offsets of 0, 1,
-16, -17 and about +-32, invalid and covering neighbours: no mismatch. Then
184 scenes (objects in eight directions at eleven speeds, bands, moving
backgrounds, objects meeting, objects moving the same way at different
speeds, thin objects, pans, invalid blocks) ran at six phases, three widths
and two settings (every sub-block labelled at thresholds of 1, and the reset
settings), 6,624 runs a model, scored against the sub-blocks that the motion
covers and uncovers with one sub-block of tolerance.

The three faults are mended at every width. With DIFF_THR 0 every one of
203,571 uncovered sub-blocks at displacements of 1 to 16 quarter pixels in
eight directions is labelled, where the earlier rule labelled none below 16.
Objects moving 32 to 96 quarter pixels at PHASE 128, 256 and 511 had 86,304,
59,976 and 44,280 uncovering labels inside the area that they cover (CAND_COLS
2, 3, 4) and now have none. In the ECO revision holes are held by their
background's confidence (77,394 holds over CONF_THR 1 to 63), CONF_THR 0
gives the base revision's labels in 72 of 72 runs, and the CONF_THR 63 rule
and the row seed hold. Vector noise at the reset settings with history gave
no label in 162 four-frame runs. Findings N1 to N8 follow. N2 came with the
new rule and is fixed by 62b093d; N1, N4, N5 and N9 are fixed by the rule of
the next section; the others are open with their cause.

The fix of N2 (commit 62b093d) was reviewed again in the same way: the
growth text against the model on 400,000 random windows (106,646 holes, about
52,000 of them with a growth that the fix changes), no mismatch, and the same
scored runs. At thresholds of 1 every figure equals that of 66b277f. At the
reset settings only oblique objects change: their uncovering labels fall from
53,006 to 24,186 against 26,800 covering ones, and uncovering misses over all
scenes rise from 346,335 to 381,533 (covering misses 382,189), false
uncovering labels fall from 4 to 0. The three faults stay mended and noise
still gives no label. The second review found N9 and N10.

.. list-table:: Scored runs, PHASE other than 0 and displacement up to 96
   quarter pixels, 2,610 runs a row
   :header-rows: 1

   * - Settings, model
     - Runs with false labels
     - False covering
     - False uncovering
     - Covering misses
     - Uncovering misses
   * - thresholds of 1, 8e9b015
     - 410
     - 15,675
     - 192,172
     - 187,978
     - 201,965
   * - thresholds of 1, 66b277f
     - 138
     - 15,675
     - 48
     - 187,978
     - 159,358
   * - thresholds of 1, 62b093d
     - 138
     - 15,675
     - 48
     - 187,978
     - 159,358
   * - reset settings, 8e9b015
     - 144
     - 4,620
     - 105,886
     - 382,189
     - 334,535
   * - reset settings, 66b277f
     - 34
     - 4,620
     - 4
     - 382,189
     - 346,335
   * - reset settings, 62b093d
     - 30
     - 4,620
     - 0
     - 382,189
     - 381,533

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - An uncovered area deeper than one block is labelled one block deep.
       The object of blocks 100 to 179 on block rows 3 to 10 moving with
       (0, +64) at PHASE 256 (FRAME = 14, GAIN 0, both thresholds 1)
       uncovers sub-block rows 6 to 9 and covers rows 22 to 25. Rows 22
       to 25 are covering (640), but only rows 6 and 7 uncovering (320):
       in block row 4 the neighbour above moves with the own block and is
       masked. The mirror image and (0, +128) at PHASE 128 do the same.
     - serious
     - A hole's side is followed through the neighbours that move with the
       own block while that trailing block leaves the sub-block, to the
       first that differs (section Foreground and background). The case
       now gives rows 6 to 9 uncovering and rows 22 to 25 covering, 640
       each, at CAND_COLS 2, 3 and 4.
     - ``tests/test_model.py::test_box_leaves_uncovering_as_deep_as_it_moves``,
       ``::test_box_leaves_three_sub_blocks_across_at_four_columns``,
       ``::test_hole_follows_the_object_to_the_block_beyond``,
       ``::test_band_passing_its_background_keeps_the_sign``,
       ``+test=directed`` (frames 24 and 25)
   * - N2
     - A hole's growth took both axes of the distance to its neighbour. The
       same object moving with (+96, +2) at PHASE 128 at the reset settings
       parts by 2 quarter pixels at its top edge but read g = -98 there
       (158 uncovering labels on row 6), while its bottom edge converges by
       2, reads g = +2 and shows nothing. Oblique objects at the reset
       settings gave 53,006 uncovering against 26,800 covering labels.
     - medium
     - A hole's growth counts the axis of its side only (commit 62b093d):
       ``g = -|f.mv_x - b.mv_x|`` across and ``-|f.mv_y - b.mv_y|`` above
       or below, the pair formula of two blocks in one row or column.
     - ``tests/test_model.py::test_hole_growth_is_negative_distance_on_every_side``,
       ``::test_hole_with_two_sides_takes_the_lower_index``,
       ``::test_r8_negative_limit``, ``+test=directed`` (oblique object:
       166 covering and 165 uncovering labels; R8 hole at -8191)
   * - N3
     - In the ECO revision a held r is carried through an object and turns
       its leading edge. Blocks 100 to 105 of block rows 2 to 4 at conf 10
       moving with (+32, 0) over a background of conf 50, FRAME = 7,
       PHASE 128, CONF_THR 32: the base revision gives 6 covering labels
       at sub-block 212 and 6 uncovering at 200, the ECO revision 12
       uncovering and none covering, at every width.
     - medium
     - None taken (row F6). The proposal classifies a held sub-block as
       normal while keeping the held r for the filter and ``hist_out``.
     - Open, as in row F6.
   * - N4
     - A hole's hold depends on the displacement. In the scene of N3 at
       PHASE 64 the trailing hole keeps the own block as its first pass's
       foreground (conf 10) and is held, and the ECO revision gives no
       label; at PHASE 128 nothing covers the hole, it has no foreground,
       is not held, and the revision gives 12 uncovering labels. The hole's
       growth comes from the own block, whose confidence the hold never
       reads.
     - medium
     - A hole's foreground is its own block, the f of its growth, in the
       label and therefore in the hold (section Foreground and background,
       section Functional ECO). The case gives no label in the ECO revision
       at PHASE 64 and at PHASE 128.
     - ``tests/test_model.py::test_eco_hole_with_doubtful_own_block_is_held``,
       ``::test_hole_foreground_is_the_own_block_over_the_first_pass``,
       ECO bench ``hold`` case (fifth frame)
   * - N5
     - A field-1 candidate is checked for agreement at the block it starts
       from, not at the block it lands on at t-1. A background moving with
       (0, +32) under a still object at PHASE 128 and CAND_COLS 3 gives
       covering on row 8 (160 labels) besides the true row 6: at sub-block
       (8, 250) the background is candidate 16, the block of row 2 as it
       was at t-2, hidden under the object at t-1. Moving-background scenes
       give 10,944 such labels at thresholds of 1 and 4,620 at the reset
       settings.
     - serious
     - The agreement is checked against the field-0 vectors of every window
       block that the candidate's moved t-2 block overlaps at t-1 (section
       Candidates). The case gives covering on row 6 and uncovering on row
       22 only, 160 labels each, at CAND_COLS 2, 3 and 4.
     - ``tests/test_model.py::test_still_object_over_moving_background``,
       ``::test_still_object_over_background_moving_part_of_a_block``,
       ``::test_older_vector_is_checked_where_it_lies_at_t_minus_1``,
       ``::test_growth_takes_older_blocks_at_t_minus_1``,
       ``+test=directed`` (frames 26 to 28 and the frame of boxes over
       backgrounds moving part of a block)
   * - N6
     - PHASE 0 gives covering labels from field 1 alone (7,508 in 76 of
       552 runs at thresholds of 1), and (-1, 0) at PHASE 128 with
       DIFF_THR 0 rounds to 0 in field 0 yet gives 16 covering labels and
       no uncovering.
     - minor
     - Section Classification and section Foreground and background say
       that both edges show from the same field-0 displacement.
     - Text only.
   * - N7
     - A trailing edge at the frame edge or beside an invalid block is never
       uncovering. Blocks 0 to 39 of block rows 3 to 10 moving with
       (+32, 0) at PHASE 256 uncover 32 sub-blocks and get no label at any
       width (the earlier rule gave 336 at CAND_COLS 2, 320 of them false).
     - minor
     - Section Classification states it.
     - Text only.
   * - N8
     - At the reset settings with history on, objects moving with (+-32, 0)
       or (0, +32) at PHASE 128 get no label in six frames, with either
       rule and at every width.
     - minor
     - None; the reset thresholds are a setting.
     - Open.
   * - N9
     - Where the own block leaves on two sides, the neighbour of lower index
       is taken even when it differs along the boundary only. Blocks 100 to
       179 of block rows 3 to 10 moving with (+32, +32) and blocks 90 to 100
       of rows 0 to 2 moving with (-64, +32) over a still background, FRAME
       = 14, PHASE 128, thresholds of 1: sub-blocks (6, 200) and (6, 201)
       are uncovered, but the neighbour above differs in x only, so g = 0
       and they are normal (66b277f gave g = -96). With both thresholds 0
       such a hole reads covering, as a pair with g = 0 does.
     - minor
     - A side's neighbour must stay short of the sub-block along that
       side's axis, so the block above, which follows the own block down,
       gives nothing and the still block on the left is the background.
       Sub-block (6, 200) is uncovering with g = -32. Sub-block (6, 201),
       which the own block leaves downward only, stays normal (row B4).
     - ``tests/test_model.py::test_trailing_corner_is_uncovering``,
       ``::test_trailing_corner_takes_the_side_that_parts``,
       ``+test=directed`` (frame 25)
   * - N10
     - A diagonal covering pair adds motion along the boundary. An object
       moving with (+96, +2) at PHASE 128, reset settings, CAND_COLS 4 gets
       158 covering labels on row 22 (sub-block (22, 250): foreground index
       10, background index 4, g = +98) and no uncovering on row 6, whose
       hole now reads g = -2.
     - medium
     - None taken. The proposal gives diagonal pairs a one-axis rule too,
       which needs its own scored runs with F7's mirrored pair.
     - Open, as the mirrored pair of row F7.

Review of the hole rule that follows the object
-----------------------------------------------

The mend of N1, N4, N5 and N9 (commit a7d41ed: the hole's side followed
through the neighbours that move with the own block, neighbours that stay
short on the side's axis, the own block as a hole's foreground, and the
older field's agreement at the block of its centre at t-1) was reviewed in
the same way, by concrete cases through the reference model. The four
failing cases of the verification report are mended at CAND_COLS 2, 3 and
4: every one of 99,864 sub-blocks that boxes moving (0, +-64) and (0, +-128)
uncover within the window's reach is uncovering (42,360 were missed before);
still objects over a background moving 32 quarter pixels a frame in four
directions give no false label in 2,034 runs (26,676 before); the trailing
corner and its mirror are uncovering with g = -32; and in the ECO revision
29,760 holes with a doubtful own block are all held. The cases fixed by the
earlier mend stay fixed (4,773 uncovered and 4,947 covered sub-blocks at 1
to 8 quarter pixels all labelled; no uncovering inside objects moving 32 to
96 quarter pixels). The review found B1 to B5. B1 showed that the block of
the centre is not enough: commit 95ab51a checks every block that the moved
t-2 block overlaps at t-1, and the second round of review below covers
that rule.

The second round reviewed the overlap rule of 95ab51a on the model, with
the same checks and two scored sweeps (23,472 and 10,512 runs of boxes over
moving backgrounds, invalid rows and columns, frame edges, small motion and
adjacent objects), scored per sub-block against the motion. The cases of B1
give no false label at CAND_COLS 2, 3 and 4 (3,548 false covering labels with
the centre rule), the 54 exact checks of the verification report pass, and
the earlier sweeps give the same results as above. Against the centre rule
the overlap rule removes 66,404 false covering and 15,170 false uncovering
labels and 10,366 uncovering misses in the first sweep, and adds 12 false
covering, 1,024 false uncovering, 262 covering misses and 644 uncovering
misses, which B6 to B9 explain. B2 to B5 are unchanged by it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The block of the centre is not enough. Both fields: blocks 73 to 150
       of block rows 3 to 10 carry (0, 0), all others (0, +15), PHASE 256:
       rows 6 and 7 covering, where only row 6 is within the displacement;
       the t-2 background block lies 15 quarter pixels under the object at
       t-1, its centre still in its own block, and two frames' projection
       carries it into row 7. A box (+32, 0) over a background (+20, 0) at
       PHASE 128 gave covering at columns 513 and 514 instead of 514.
     - medium
     - Commit 95ab51a: every block under the older vector at t-1 must lie in
       the window and agree (section Candidates). Row 6, row 21 for
       (0, -16), column 514 for the box.
     - ``tests/test_model.py::test_still_object_over_background_moving_part_of_a_block``
       and ``..._across``,
       ``::test_box_over_slower_background_covers_past_its_edge`` and
       ``..._down_and_up``, ``+test=directed`` (boxes over backgrounds
       moving part of a block)
   * - B2
     - A hole needs its neighbour to stay short on the side's axis, so a
       background that follows the object more slowly never makes one. The
       box of B1 at PHASE 128: sub-block column 242, rows 6 to 21, is normal
       although the strip from 3,882 to 3,888 quarter pixels opens there;
       at PHASE 256 and CAND_COLS 3 and 4 column 243 likewise.
     - medium
     - None taken. The proposal tests the gap against the trailing block's
       offset: low side o_n + 32 < min(16, o_t), high side
       o_n > max(0, o_t + 32). In the reviewer's sweep it cut uncovering
       misses from 88,177 to 67,541 and added 275 false uncovering labels.
     - Open. Section Foreground and background states the stay-short test.
   * - B3
     - A hole overrides a first-pass foreground of another motion that
       covers the whole sub-block. Field 0: blocks 121 to 256 of rows 4 to 9
       carry (0, +64), others (+20, 0), field 1 the box two rows higher,
       PHASE 256: sub-blocks (242, 8) to (242, 11) are uncovering with
       r = -64, where the background coming in from the left covers them.
     - minor
     - None taken. The proposal makes no hole when the first pass's
       foreground differs from the own block by more than DIFF_THR and its
       moved block contains the sub-block.
     - Open.
   * - B4
     - A trailing corner is uncovering only from 16 quarter pixels. The
       corner of the verification report at PHASE 32, 64 and 100 (4, 8 and
       13 quarter pixels): (312, 6) is normal, since the block above still
       overlaps the corner and the first pass pairs it with the own block at
       g = 0. Its odd neighbour (201, 6) in the frame of row N9, which the
       own block leaves downward only, stays normal at any displacement.
     - minor
     - None taken. The proposal tries the hole rule when the pair from the
       two passes gives g = 0.
     - Open.
   * - B5
     - Of two sides that each give a background the lower index wins even
       when it parts least. Field 0: blocks 156 to 244 of rows 3 to 10 carry
       (+32, +4), blocks 146 to 156 of rows 0 to 2 carry (-64, 0), PHASE
       128, both thresholds 16: (312, 6) is normal with r = -4 from the
       block above, while the still block on its left parts by 32.
     - minor
     - None taken. The proposal takes the side with the larger axis
       difference, the lower index on a tie.
     - Open.
   * - B6
     - The overlap rule drops an older pair that labelled a slow trailing
       edge, and B2 then leaves the edge normal. Field 0: blocks 121 to 256
       of rows 3 to 10 carry (+20, 0), others (+8, 0), field 1 the box one
       block left, PHASE 200: column 242 rows 6 to 21 is normal at every
       width (the centre rule gave 16 uncovering labels); the mirror image
       likewise.
     - medium
     - None taken; B2's proposal mends it at every width and both phases.
     - Open, with B2.
   * - B7
     - An older foreground placed off the block grid adds motion along the
       boundary. Field 0: blocks 20 to 27 of rows 4 to 9 carry (+24, +8),
       others (-6, +4), field 1 the box one block left, PHASE 64: row 20,
       columns 40 to 56, alternates uncovering and covering (7 false
       uncovering, 9 covering misses); at (42, 20) r = -26, the foreground
       being the older background block 6 quarter pixels left of the column.
     - medium
     - None taken. The proposal places an older block at t-1 on the block
       grid for the growth's signs. It shares its root with row N10.
     - Open, as row N10.
   * - B8
     - A hole is taken where covering candidates of other motions fill the
       part that the own block leaves. Field 0: blocks 20 to 27 of rows 4 to
       9 carry (+20, 0), others (0, +40), field 1 the box one block left,
       PHASE 256: (40, 8) and (40, 9) are uncovering with r = -20 where the
       background above fills them (the centre rule gave false covering).
     - minor
     - None taken; it needs its own scored runs.
     - Open.
   * - B9
     - An older vector that lies partly over an invalid block at t-1 is
       dropped. Block row 10 invalid, blocks 20 to 27 of rows 4 to 9 carry
       (0, +12), others (0, -12), PHASE 200: no covering where box and
       background converge on row 20 (the centre rule gave 32 labels).
     - minor
     - None. Skipping invalid blocks other than the centre recovered 474
       covering misses in the sweep and added 560 false covering labels.
       Section Candidates requires every block under the vector to be
       valid.
     - Text only.
   * - B10
     - At CAND_COLS 2 a leading edge across is lost beyond the window's
       reach. A still object under a background moving (32, 0) at PHASE 400
       (50 quarter pixels): edge sub-block 146 is normal and nothing is
       covering; the box of B1 at PHASE 256 gives no covering label at
       CAND_COLS 2 (514 is hidden at t-1, and 515's window does not hold the
       box). An older vector in the own column that moves part of a block
       toward the window's open side is always dropped (2,154 times in the
       array unit stimulus at CAND_COLS 2, never at 3 or 4).
     - minor
     - None. The window of the built width holds two columns (section
       Candidates); CAND_COLS 3 and 4 hold these edges.
     - Open; window reach.
