Base 1.1 with spares and decap
==============================

Run ``build/b11a`` is the base revision of release 1.1: the frozen RTL with
the spare plan of ``flow/spares.txt`` placed after global placement and
474 pF of decap inserted before detailed routing (specification, section
Metal-only ECO). It is one ``make signoff-base`` in a clean clone of
24d96e5 at 7 threads. Synthesis, floorplan and power grid gave files
byte-identical to those of run ``build/rel7`` (``cmp`` of ``1_synth.v`` and
``3_pdn.odb``). The run stopped five times on the new steps, and each time
the fix was committed, the clone moved to it, and make restarted from the
stage whose inputs had changed.

Stops and fixes
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Stage
     - Tool's line
     - Fix (commit)
   * - placement
     - ``[ERROR ODB-0372] Attempt to disconnect iterm
       spare_sprinkle00_flop_0/SCD of dont_touch net
       spare_sprinkle00_tie_lo_0_net`` (scan stitch)
     - SCD of a spare flop is left open for the stitcher (24d96e5, before
       the clean clone)
   * - placement
     - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
       spare_sprinkle01_tie_hi_0_net`` (tie sharing)
     - Tie sharing skips dont_touch nets (6982950)
   * - placement
     - ``[ERROR ODB-0368] Attempt to change master of dont_touch instance
       spare_sprinkle00_delay_0`` (delay-cell swap)
     - The swap skips dont_touch cells (d05b55d). The spare plan was then
       revised after its review (d026885)
   * - placement
     - 842 x ``[WARNING ODB-0383] spare_... is marked do not touch and will
       be skipped in global connections``: the spare gates had no supply
     - Supplies are connected before dont_touch is set (f55e2d4)
   * - route
     - ``[INFO DPL-0001] Placed 438268 filler instances.``
       ``[WARNING DPL-0005] Overlap check failed (48607).``
     - Decap made firm (3c1db9b) did not help in the session of
       ``insert_decap``. A trial on the run's global-route database showed
       that a detailed placement between decap and fill lets fill place
       around the decap (390,696 fill cells, no overlap), 1262592

Flow figures
------------

The run's flow figures against those of run ``build/rel7`` (the 1.0 base,
byte-identical to ``build/rel6``). Slack is the flow's own, at the slow
corner with 5% OCV for setup and at the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``build/rel7``
     - ``build/b11a``
   * - Chains (core, register port)
     - 7 x 974, 78
     - 7 x 986 or 987, 78
   * - Placed setup WNS, TNS (ns)
     - -0.018, -0.049
     - -0.041, -0.147
   * - After the tree, setup WNS (ns)
     - -0.177
     - -0.264
   * - Global route, setup WNS (ns), overflow
     - -0.631, 0
     - -0.672, 0
   * - Routed and extracted, setup WNS (ns)
     - -0.045
     - -0.214
   * - After the timing ECO stage, setup and hold WNS (ns)
     - +0.068, +0.112 slow hold
     - -0.001 setup, +0.050 fast hold
   * - Detailed route (first pass, whole stage), s
     - 1,803, 3,361
     - 2,656, 4,636
   * - Router markers, antenna nets after route
     - 0, 0
     - 0, 0

Placement created 931 spares and 386 ties, and the route stage placed
14,634 decap cells for 474 pF, then 390,704 fill cells. The spares and
decap cost 23 ps of placed slack and, at the end, 69 ps of setup: the
flow's last figure is -0.001 ns, on one endpoint, where the 1.0 base ended
at +0.068 ns. The timing ECO stage did not close it. The first detailed
route took 47% longer, with the decap in the free space and the compute
shared with other runs.

Sign-off and own checks
-----------------------

``signoff run signoff/occlusion.toml`` inside ``make signoff-base`` gave
SIGNOFF FAIL with 29 checks passed, DRC and LVS with the decap and spares
among them, equivalence with the 89 spare flops unmatched in the netlist, and
the 7 planted faults (runs/signoff_b11a.txt):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 378 s
           fail setup/func/slow_1p08V_125C: -0.000892 ns (at least 0), u_cand_window.win_dx[46]$_DFF_P_/Q to u_proj_rank.cost_order[70]$_DFF_P_/D; 1 of 14632 endpoints miss, by 0.000892 ns in all
   FAIL  rebuilt      1 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 2174 s
   PASS  lvs          11 of 11 items passed, 2140 s
   PASS  faults       7 of 7 items passed, 286 s

``rebuilt`` compared the 1.0 views that were committed then. With the
views of this run committed, ``signoff run --only rebuilt`` passes 4 of 4.
The setup miss is listed in signoff/pending. Every own check passes
(runs/own_checks_b11a.txt): skew 0.571 ns slow over 6,921 sinks with the
spare flops, the eight chains shift, four-state reset, array region 48.0%,
latency 12 cycles, SRAM inputs, and the spare report.

.. list-table:: Against the 1.0 base
   :header-rows: 1

   * - Figure
     - ``build/rel6``
     - ``build/b11a``
   * - Setup, hold (sign-off, ns)
     - +0.068, +0.018
     - -0.000892, +0.020
   * - Power, typical (mW)
     - 81.07
     - 81.20
   * - Cell area with macros (um2)
     - 1,131,070
     - 1,149,655
   * - Wire length (um)
     - 5,651,200
     - 5,676,205
   * - Core skew slow, fast (ns)
     - 0.494, 0.268
     - 0.571, 0.294
   * - Array region density
     - 47.7%
     - 48.0%
   * - Die area
     - 4.28 mm2
     - 4.28 mm2

Timing ECO stage again
----------------------

The setup miss of 0.9 ps came from the timing ECO stage
(``flow/timing_eco.tcl``): it entered at +0.001 ns, sized nothing because
it sized only below 0, and its 71 hold delay cells and 141 rerouted nets
left -0.001 ns. From 36f068c the stage sizes whenever setup is under 30 ps
(``ECO_SETUP_TRIGGER``). The run's checkout moved to 36f068c and make
restarted at that stage, the only one whose inputs changed; the stages
after it ran again.

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.001 | ... | u_proj_rank.cost_order\[70\]$_DFF_P_/D
       final |       0 |       0 |        0 |      0 |     3 |    +0.0% |    0.105 | ... | u_proj_rank.cost_order\[70\]$_DFF_P_/D
   [INFO RSZ-0043] Swapped pins on 3 instances.
   delay_cells 71
   nets_rerouted 141
   markers 0
   slow setup_wns_ns 0.033
   fast hold_wns_ns 0.049

Three pin swaps and no resizing took the flow's last setup figure from
-0.001 to +0.033 ns. ``signoff run signoff/occlusion.toml`` on the result,
with the pending row of the miss removed, gave **SIGNOFF PASS** with 31
checks passed (lock, frozen and levels not applicable), DRC, LVS, faults (7
of 7), rebuilt (4 of 4) and record among them (runs/signoff_b11a.txt).
``make signoff-base`` on the same databases ran every own check, and each
passes with the figures of the first pass (runs/own_checks_b11a.txt).

.. list-table:: Sign-off figures, first and second pass
   :header-rows: 1

   * - Figure
     - first pass
     - second pass
   * - Setup, hold (ns)
     - -0.000892, +0.020
     - +0.032980, +0.019779
   * - Power, typical (mW)
     - 81.20
     - 81.195
   * - Cell area with macros (um2)
     - 1,149,655
     - 1,149,649
   * - Wire length (um)
     - 5,676,205
     - 5,676,188

Weakness: the run is not one clean-checkout ``make signoff-base`` of one
commit; it moved to the fix after each of its stops. A clean clone of
36f068c (run ``build/rel11``) gave a ``6_1_grt.odb`` that differs from
this run's, with byte-identical synthesis, power grid, placement and tree
databases and the same stage inputs; its global-route timing report equals
this run's. The cause is not known.

