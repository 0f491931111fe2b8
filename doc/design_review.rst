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
       vectors (0,0), (3,0), (-2,0), (10,0). The rule gives the background
       (10,0), but a fixed top-two tree keeps the first two and reports none.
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
     - Growth along the sign of the projected position difference per axis.
       An equal axis adds nothing.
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
     - g = 0 and the normal update. The class is normal. The ECO holds
       nothing without a foreground, and only the foreground's confidence
       counts without a background.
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
     - The interface note gives the whole rule: a foreground is needed, the
       background counts only when present, strictly below, never at a row
       start.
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
