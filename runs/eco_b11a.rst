Metal-only ECO on the 1.1 base
==============================

The metal-only ECO (``make eco``, 4 threads) ran on the final database of
run ``build/b11a`` four times, besides trials of its route step in scratch
folders. The first, with the held route, did not converge and was stopped.
The route in the database itself then routed the changed nets clean, first
in a scratch folder (``build/eco_incr``) on the first run's database and
then in the run on the second-pass base; that revision broke the kit's
fanout limit on five nets. Spare buffers split them (9705552), and the
router stalled on that revision; rounds of the router's first iterations
did not converge; with the split taking local groups (7e32dda) the fourth
run routed clean and is the revision of record.

Logic patch and spares
----------------------

The same in every run, since synthesis and the base's cells are the same:

- Synthesis of the patched RTL onto the spare kinds: 129,439 cells, 6,947
  flops (``build/eco/reports/synth_cells.txt``), in about three minutes.
- Cones: 43 registers added, 22 changed, 151 endpoints rewired, 275 cells
  to place, 91 dead gates kept in place as spares with their inputs tied,
  5 spare tie cells taken.
- Spare assignment (minimum cost by master): 262 spares taken, 43 flops,
  54 mux2, 58 nand2, 66 nor2, 5 xor2 and 36 inverters. By site: register
  port 91, tracker 51, rank 44, queue 25, ingest 13, and 38 in sprinkle
  clusters. The distance of a cell to its nets' other pins is 72 um at the
  median and 230 um on average, 3.5 mm at most (a CONF_THR bit that
  crosses the die).
- Timing with spares (placement estimate): 8 long nets buffered with 24
  spare buffers, no hold repair needed. The patch's worst setup slack is
  +0.503 ns and its hold +0.126 ns, and the tracker loop keeps 1.198 ns
  against its 0.5 ns reserve.

First run: held route, stopped
------------------------------

The changed nets were routed in a session of their own from the DEF, with
every other net held as special wiring (``flow/eco/held_route.py`` at
fa653fa), and spliced back into the database.

.. code-block:: text

   changed nets: 706, held nets released: 0, to route: 646
   nets held as special: 60801 (37 s)
   [INFO DRT-0199]   Number of violations = 1387.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 157.

The first route of the 646 changed nets ended at 53 markers, Metal2 shorts
and spacing between new wires and held ones. The later passes, which
released the held nets in markers, ended at 105 and 157, and the run was
stopped after an hour. The cause is not diagnosed; the held wires may
block the access to the spares' pins, and releasing held nets adds nets
to route without freeing tracks.

Route in the database
---------------------

``flow/eco/spare_route.py`` (36f068c) takes the wires off the changed nets
only, runs the global router, which gives guides to the nets without
wires, and the detailed router, which routes them among the kept wires and
may move those. No cell moves, and the fill and decap stay. A net that
breaks the antenna rule takes the nearest free spare diode and is routed
again. The script fails if a cell differs from the base, or on any net
left without wires, marker or antenna violation.

The first try in ``build/eco_incr``, on the first run's ``4_timing.odb``
and the first-pass base, stopped in the detailed router on 60 pins that no
guide visits (``[ERROR DRT-0222] Pin spare_rank_tie_lo_16/L_LO is not
visited by any guide``): tie nets whose spare inputs all carry logic now,
left with the tie's output alone. Such nets are removed before the route
(36f068c). The second try routed clean:

.. code-block:: text

   changed nets left with one pin, removed: 60
   changed nets: 646, nets to route: 646
   [INFO DRT-0199]   Number of violations = 1282.
   [INFO DRT-0199]   Number of violations = 140.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 8 net violations.
   spare diodes connected: 8, antenna violations left: 0
   nets_routed 646
   nets_moved_by_router 63
   markers 0

Third run: the revision on the second-pass base
-----------------------------------------------

In ``build/b11a`` after its second pass (36f068c), the ECO from cones to
GDS routed clean as well: 646 nets routed, 66 base nets moved by the
router, 8 spare diodes, 0 markers and antenna violations, in 23 minutes of
routing. The flow's figures after extraction were setup +0.033 ns (the
base's own worst path) and hold +0.048 ns, but five nets were over the
kit's fanout limit of 8, which sign-off's electrical check holds:

.. code-block:: text

   u_boundary_tracker.e_row_start$_DFFE_PP_/Q      8     17     -9 (VIOLATED)
   spare_tracker_inv_6/Y                     8     16     -8 (VIOLATED)
   u_frame_queue.issue_pointer[0]$_DFFE_PN0P_/Q      8     13     -5 (VIOLATED)
   _158260_/Y                                8     11     -3 (VIOLATED)
   u_boundary_tracker.e_value[2]$_DFFE_PP_/Q      8      9        (VIOLATED)

Synthesis onto the spare kinds limits no fanout, and the placement of the
spares is fixed, so no repair could follow. The own checks of the ECO that
judge layout ran on this revision: ``make check-eco-base-layers`` passed
(0 differences on every layer below Metal1: Activ, Cont, GatPoly, pSD,
NWell, the SRAM and boundary layers, text and the diode recognition
layer), and ``make check-eco-spares`` passed (931 spares, 299 used, 91
freed).

From 9705552 the timing step hands groups of loads of each net over the
limit, patch loads first, to the nearest free spare buffers:

.. code-block:: text

   nets over the fanout limit: 5, spare buffers taken: 8, left over: 0
   _075135_ 11 loads, now 8: spare_sprinkle21_buf_2
   u_boundary_tracker.e_row_start 17 loads, now 8: spare_tracker_buf_3 spare_tracker_buf_2
   u_boundary_tracker.e_value\[2\] 9 loads, now 8: spare_tracker_buf_0
   u_frame_queue.issue_pointer\[0\] 13 loads, now 8: spare_queue_buf_0 spare_sprinkle111_buf_3
   eco_net_164 16 loads, now 8: spare_tracker_buf_1 spare_sprinkle11_buf_2

A first count took antenna diodes for loads and found seven base nets at 9;
sign-off counts no diode, and neither does the step now. The patch's
estimate after the split: setup +0.503 ns, hold +0.126 ns, loop 1.207 ns.

Third run continued: the router stalled
---------------------------------------

With the split, the ECO from the timing step on routed to 97 markers in
three iterations, and its fourth iteration, the router's guide-tiles
iteration, stayed at 90% for over 45 minutes with one thread busy in a
worker's set-up (``drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper``
under ``drt::FlexDR::guideTilesFlow``, read with gdb); it was stopped. A
copy of the step in ``build/eco_incr2`` stalled in the same place. That
iteration builds one worker over the merged guides of the nets in markers,
with no cap on its size, and the nets in the markers included
``_075135__eco_fanout_0``, whose spare buffer, taken nearest the mean of
loads spread along a long net, lay 881 um (half-perimeter) from them.

Two rounds of the first three iterations were tried in ``build/eco_incr2``
and the run (fdb8fda, e2c8868): a second round on the same wires left 97
markers at 194, and a second round after the nets in markers lost their
wires left them at 144. Both were stopped.

Fourth run: local groups
------------------------

From 7e32dda each group of the split is the load farthest from the driver
and the loads nearest it, behind the free buffer nearest the group:

.. code-block:: text

   nets over the fanout limit: 5, spare buffers taken: 8, left over: 0
   _075135_ 11 loads, now 8: spare_sprinkle30_buf_3
   u_boundary_tracker.e_row_start 17 loads, now 8: spare_tracker_buf_3 spare_tracker_buf_0
   u_boundary_tracker.e_value\[2\] 9 loads, now 8: spare_tracker_buf_2
   u_frame_queue.issue_pointer\[0\] 13 loads, now 8: spare_queue_buf_0 spare_sprinkle111_buf_3
   eco_net_164 16 loads, now 8: spare_tracker_buf_1 spare_sprinkle11_buf_2
   [INFO DRT-0199]   Number of violations = 1314.
   [INFO DRT-0199]   Number of violations = 158.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 0.

The fourth iteration was a plain optimization iteration and left no
marker. The run used the route step of e2c8868 with
``ECO_ROUTE_END_ITER=64 ECO_ROUTE_ROUNDS=1`` on make's command line, which
7e32dda makes the defaults; the script differs from 7e32dda's in comments
only.

Sign-off of the fourth run
--------------------------

After the route (656 nets routed, 62 base nets moved by the router, 8
spare diodes, 0 markers and antenna violations) the flow read setup
+0.043 ns and hold +0.048 ns with no electrical violation. ``signoff run
signoff/occlusion_eco.toml`` inside ``make signoff-eco`` gave SIGNOFF FAIL
with 30 checks passed (runs/signoff_eco_b11a.txt): ``frozen`` (base layers,
clock tree, pins, pin order, outline), ``equiv``, ``rtl``, ``slack``
(setup +0.0426 ns, hold +0.0202 ns), ``electrical``, DRC, LVS, ``faults``
and ``rebuilt`` among them. Failed:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail eco_cells_changed: 65 (at most 0)
   FAIL  record       17 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells_changed
           fail eco_disturbance: 0, recorded as 2 (within 0.04)
           fail synth_cells: 1.2943e+05, recorded as 89253 (within 1.79e+03)

Sign-off's figures are cells_added 5, cells_removed 60, cells_moved 0,
cells_resized 0 and nets_rerouted 869. The instances of the two layouts are
the same by name, master, place and orientation (the frozen check's own
listings, compared by name), so sign-off counts a cell by its connections:
the 60 removed are the support ties whose nets the route step removed when
all their spare inputs had taken logic, and the 5 added are the spare tie
cells that the cones took, unconnected in the base. The fix, not yet made:
keep the single-pin tie nets (held out of the router, not removed) and tie
the cones' constant inputs to support ties only. ``record`` compares the
1.0 ECO's figures and is renewed by ``--record``.

The ``rebuilt`` check compared the ECO views with the copies committed from
this same run, so it tests no rebuild here.

Every own check of the ECO passes on this run (runs/own_checks_eco_b11a.txt):
disturbance 0 of at most 400 with macros and grid unchanged, scan shift on
all 8 chains, latency 12 cycles on the patched RTL, the spare report (931
present, 307 used, 91 freed), the base layers (0 differences below
Metal1), skew 0.573 ns slow and 0.295 ns fast over 6,921 sinks, four-state
reset (546 samples), array region density 48.0%, and every SRAM input group
within its slew limit at the three corners.

