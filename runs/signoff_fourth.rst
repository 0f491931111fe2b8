Fourth sign-off: array density at its cause, and the base of release 1.0
========================================================================

Three runs from clean clones at 7 threads, and one placement trial. Figures
are the flow's own (slow corner setup with 5% OCV, fast corner hold) unless
they are marked as sign-off's.

build/rel4 (commit f2fbc73)
---------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of f2fbc73, whose flow
swaps the delay cells that ``repair_design`` puts in fanout trees for
``sg13g2_buf_4`` (4b1641a). It was the first routed run of that flow.

After the tree, the array region's cells were read by kind. The largest
single kind after the scan flops was not a repair buffer but the tie cell:
2,906 ``sg13g2_tiehi`` (2.1% of the region), one for each RESET_B pin of a
flop without a reset, 5,932 over the die. ``repair_tie_fanout -separation 0``
gives every constant pin a tie cell of its own, and every flop of the kit has
a reset pin.

The run reached its final database with setup +0.013 ns and hold +0.049 ns
and an array region of 49.5% at the mend stage. Its routed, extracted setup
was -0.618 ns (u_proj_rank.back_data_in[60]); the two repair rounds brought it
to -0.123 ns and the timing ECO stage's sizing to +0.013 ns. It was stopped
while it wrote its views, since build/rel6 had reached the same stage with
better figures at every stage and carries the tie fix; its sign-off was not
run.

build/tie1 (placement trial)
----------------------------

``flow/share_ties.tcl`` after global placement: ties whose one load lies in
the same square merge into one cell, up to Liberty's ``default_max_fanout`` of
8, the kept cell at the middle of its loads. Placed from build/rel4's power
grid with 20 um squares, 2,908 of 6,520 ``sg13g2_tiehi`` were kept (1,263 in
the array region), and the region fell from 45.5% to 44.4% placed; placed
slack went from -0.025 to -0.018 ns. The squares were then set to 40 um.

build/rel6 (commit b5f954f)
---------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of b5f954f, with
40 um squares: 1,385 ``sg13g2_tiehi`` and 164 ``sg13g2_tielo`` kept, 6,263
ties merged into them.

.. list-table::
   :header-rows: 1

   * - Stage
     - build/rel4: setup WNS / TNS (ns), hold
     - build/rel6: setup WNS / TNS (ns), hold
   * - Placement (ideal clocks)
     - -0.025 / -0.059
     - -0.018 / -0.049
   * - Clock tree
     - -0.242 / -1.00, +0.038
     - -0.177 / -0.77, +0.041
   * - Global route (overflow 0 in both)
     - -0.610 / -8.12, -0.065
     - -0.631 / -5.52, -0.050
   * - Detailed route, extracted
     - -0.618 / -2.10, +0.010
     - -0.045 / -0.045, -0.037
   * - First repair round
     - -0.186 / -0.30, +0.018
     - -0.002 / -0.002, -0.073
   * - Second repair round
     - -0.123 / -0.12, +0.016
     - -0.009 / -0.009, -0.001
   * - Timing ECO stage
     - +0.013 / 0, +0.049 (33 delay cells)
     - +0.068 / 0, +0.048 (71 delay cells)
   * - Array region density
     - 49.5% at the mend stage
     - 43.9% placed, 47.7% final
   * - Detailed route time
     - 4,683 s
     - 2,878 s

The timing ECO stage's hold histogram at the fast corner (endpoints under
50 ps) in build/rel6: before, 1 below 0, 1 at 0 to 10 ps, 8, 19, 12 and 30 in
the next bands, worst -0.001 ns; after, one endpoint between 40 and 50 ps and
none below, worst +0.048 ns. 157 nets were routed again, with 0 markers, 0
antenna nets and 0 open nets.

Sign-off of the base, modes ``func`` and ``shift``, slow, typical and fast
corners, DRC and LVS included (excerpt in ``signoff_rel6.txt``)::

   SIGNOFF PASS occlusion: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.068 ns and hold +0.018 ns by sign-off's own extraction (the flow
read +0.048 ns of hold on its extraction), power 81.1 mW at the typical
corner, cell area 1,131,070 um2 (1,211,420 in build/release3), wire length
5.65 m. The lock check is not applicable in a clone outside the workspace;
CI compares it on every landing.

Every own check passed (``own_checks_rel6.txt``): core skew 0.494 ns slow and
0.268 ns fast over 6,832 sinks with the SRAM clock pins, port registers within
0.226 ns of the mean; scan shift on all 8 chains; four-state reset on the
final netlist, 546 samples; the array region 47.7% against 50%; band read to
label within 12 cycles; every SRAM input group within its limit at each
corner (``sram_inputs_rel6.txt``; data inputs at most 0.199 ns against 0.595
ns slow).

The ``make signoff`` of this clone went on to ``signoff-eco`` and was stopped
there, since the ECO revision had already been started from this base's
routed database in a second clone of the same commit (``runs/eco_rel6.rst``).

Not run
-------

No extra DRC rule sets (``extra_rules = false``, as a release of a block over
10,000 cells runs it), no density check (the block has no metal fill). The
hold margin at sign-off is 18 ps; the flow's own extraction read 30 ps more
than sign-off's on the same endpoints, so the flow's hold target of 50 ps
is not to be lowered.
