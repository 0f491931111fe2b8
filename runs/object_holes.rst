Layout of the hole rule that follows the object
===============================================

The hole rule that follows the object (a hole's side followed through the
neighbours that move with the own block, neighbours that stay short on the
side's axis, the own block as a hole's foreground) and the older field's
agreement at every block it overlaps at t-1 change the ranking array, so the
base was laid out again from synthesis and the metal-only ECO made again on
it. Each run is ``make finish views`` in a clean clone of the commit named,
at 7 threads. Runs that missed at placement or after the tree were stopped
there and their cause mended in the RTL or the flow before the next one.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Run
     - Commit
     - Reached
     - Result and cause
   * - ``build/rel26``
     - 884f13e
     - tree
     - 49,826 logic cells. Placed -1.762 ns on ``iss_hist`` to ``u_avail``
       (the credit loop went from the issue point to the tracker and back
       in one cycle), -0.807 ns on the hole's threshold to its growth;
       -2.844 ns after the tree's repair.
   * - ``build/rel27``
     - 62cdbcd
     - tree
     - Credit flags select on the late claim; the hole's threshold in cycle
       5. Placed -0.849 ns on the older agreement (a 14-bit subtract and a
       five-operand margin after the select), -1.764 ns after the tree on
       ``p_used``; both paths carried strings of twelve to fourteen
       ``rebuffer`` buf_4 cells within 10 um (1.6 to 1.8 ns each).
   * - ``build/rel28``
     - b09766c
     - placement
     - Agreement by range tests on sums and differences, hole neighbours
       picked in cycle 4, ``flow/unchain.tcl``. Placed -2.711 ns: the newer
       vector's 14-bit sum rippled ahead of the select.
   * - ``build/rel29``
     - 17e3795
     - tree
     - Newer sums held in the window. Placed -0.223 ns, -0.502 ns after the
       tree on ``writer_state`` to ``p_used`` (three crossings between the
       hist_in skid and the P macro). Stopped when the review's finding B1
       changed the agreement rule.
   * - ``build/rel30``
     - 95ab51a
     - placement
     - Agreement at every block under the older vector at t-1. Placed
       -0.255 ns: the older vector's own sum rippled ahead of its bounds.
   * - ``build/rel31``
     - 76c5bdf
     - placement
     - The P ring's count selected by the write. Placed -0.447 ns on the
       agreement; superseded by rel32.
   * - ``build/rel32``
     - b6672e5
     - placement
     - Both fields' sums held in the window. Placed -0.573 ns, about 2.5 ns
       of it wire from the window through the agreement to the cost flops
       by the foreground select.
   * - ``build/rel33``
     - 85691d1
     - placement
     - The agreement's last AND in cycle 5 (the agreement read -0.001 ns).
       Placed -1.015 ns on the entry sums: a 14-bit ripple and its clip
       ahead of the window.
   * - ``build/rel34``
     - 9c6b19a, then 8717866 and b4417a5 from the timing ECO stage
     - sign-off of both revisions
     - 56,033 logic cells. Entry sums from axes clipped to 10 bits. Placed
       -0.076 ns (the older agreement's DIFF_THR bounds), after the tree
       -0.194 ns (``win_dx`` to ``cost_order``, the pair-order compares),
       global route -0.609 ns with no overflow, routed and extracted
       -0.619 ns, -0.151 ns and -0.099 ns after the two repairs, -0.026 ns
       after the timing ECO stage on two ``cost_order`` endpoints, whose
       capture clock came 0.36 ns before the launch. The stage was run
       again with a later capture edge (below): -0.015 ns at 8717866 (one
       buffer), +0.095 ns at b4417a5 (25 buffers); hold +0.049 ns at the
       fast corner.

Later capture in the timing ECO stage
-------------------------------------

The last misses of ``build/rel34`` were pair-order flops of the cost stage
(``cost_order``), which start paths with about 3 ns to spare and whose D
pins had 0.7 ns of hold slack, while their clock leaves arrived 0.36 ns
before the window flops that launch into them. The stage's sizing had read
+0.060 ns on estimated wires, and the reroute's extraction gave -0.026 ns.
After the sizing, the stage now gives each endpoint under ``ECO_SKEW_BELOW``
(0.2 ns) whose flop starts paths with 0.5 ns to spare and whose D pin has
0.2 ns of hold slack a ``sg13g2_buf_4`` of its own on its clock pin. With a
bound of 0.1 ns (8717866) one endpoint got a buffer and another, which had
read above 0.1 ns before the reroute, ended at -0.015 ns; with 0.2 ns
(b4417a5) 25 buffers (21 on ``cost_order`` flops, one each on a
``cost_agree`` and a ``mask_eligible`` flop, two on window flops; one
endpoint, ``cost_agree[36]``, was left for its hold), and the stage ends at
+0.095 ns.

.. code-block:: text

   setup_wns_before_ns -0.099
   capture_buffers 25
   delay_cells 30
   nets_rerouted 169 ... markers 0, antenna_nets 0, open_nets 0
   slow setup_wns_ns 0.095   fast hold_wns_ns 0.049

Only the timing ECO stage and what follows it were run again in
``build/rel34``; the stages before it are those of 9c6b19a, whose base
inputs are unchanged in the later commits.

Sign-off of build/rel34
-----------------------

``make signoff-base SIGNOFF_ARGS=--record`` with the checkout at 148bb37
(views of the run committed, the pending rows below): **SIGNOFF OPEN**, 29
checks passed, faults open, lock, frozen, levels and record not applicable
(runs/signoff_rel34.txt). Setup +0.095 ns, hold +0.021 ns (shift mode, fast
corner), power 87.80 mW, IR drop 0.120%, cell area 1,312,319 um2; DRC and
LVS pass. Own checks (runs/own_checks_rel34.txt): skew 0.409 ns slow and
0.230 ns fast, scan shift through the eight chains, four-state reset,
latency 11 cycles at the last labels of a row and 10 elsewhere, SRAM inputs
at three corners, spare report (1,039 spares); the floorplan check prints
two targets OPEN: the starting utilization, 56.4% against 50%, and the array
region's density, 51.3% against 50% (48.9% in build/rel25). The first
sign-off at b4417a5 read SIGNOFF FAIL (29 passed, faults failing) and
check-utilization failing: the fault ``array_crowded`` ran the floorplan
check on the clean design, which already misses both targets, so the
command failed without the fault. Both misses and the fault stand in
signoff/pending with their causes; the checkout moved only by views, the
pending list and the fault's command, no input of the layout.

ECO revision on build/rel34
---------------------------

``make eco views-eco`` at 90d4725 in a second clone that held a copy of
``build/rel34``'s base folder, at 7 threads, so that the base's sign-off
and the ECO ran side by side without two makes on one checkout. The ECO took
298 spares (43 flops, 60 nand2, 60 nor2, 54 mux2, 37 inverters, 2 xor2)
and kept 82 freed gates; 715 changed nets, 655 routed with 0 markers in one
round, 60 single-pin nets, 8 spare diodes, 0 antenna violations, 85 base
nets moved by the router; final setup +0.094 ns and hold +0.087 ns at the
slow corner (flow figures).

``make signoff-eco SIGNOFF_ARGS=--record`` in that clone at fc4cc30 (ECO
views committed): **SIGNOFF PASS, 31 checks** (runs/signoff_eco_rel34.txt;
lock, levels and record not applicable). Setup +0.094 ns, hold +0.024 ns,
87.79 mW, IR drop 0.120%, ``eco_disturbance`` 0, ``eco_cells_changed`` 0.
Own checks (runs/own_checks_eco_rel34.txt): disturbance 0 of 400, scan
shift, latency of the patched RTL (11 cycles), spare report (298 used, 82
freed), base layers 0 differences below Metal1, skew 0.416 ns slow and
0.230 ns fast, four-state reset, SRAM inputs; the floorplan check prints the
same two targets OPEN as the base's.

The layout pictures are runs/layout.png (base) and runs/layout_eco_rel34.png
(ECO revision).
