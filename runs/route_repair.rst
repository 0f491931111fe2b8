Repair on the routed database
=============================

The post-route repair sizes, swaps and buffers on the extracted wires, puts
delay cells in front of hold misses, destroys the wires of each net whose
pins changed or whose cells moved, and routes those nets again. In run
``build/s7`` it took setup from -0.898 ns to -0.370 ns, but sign-off found
201 clock nets open (``routing`` opens, ``parasitics`` partial nets,
``Min_Area`` on Metal2 to Metal4 clock wires), while its input
(``build/s8``) routed clean.

Cause
-----

No clock net had been touched by the repair. Between ``6_2_route.odb`` and
``6_3_repair.odb`` of ``build/s7``, no instance on a clock net moved or changed
size, yet the wires of the open nets had changed (``clknet_6_27_0_core_clk_regs``
from 81 to 110 shapes, ``clknet_leaf_5_core_clk`` from 140 to 166). Every one
of them carried the ``clock_trunk`` non-default rule (818 nets). The detailed
router's repair passes rip up nets around each marker, and the non-default
clock nets that they routed again came back in pieces.

Fix
---

``flow/post_route_repair.tcl`` takes the non-default rule off every net
before its detailed route. The wide wires already drawn stay as they are;
only what the router draws again is of default width and spacing.

Result
------

Run ``build/s9r`` repeated the repair on the routed database of ``build/s8``
with that change, through the finish stage, and sign-off judged it with
``--only routing,parasitics,slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - ``build/s8`` (no repair)
     - ``build/s7`` (repair)
     - ``build/s9r`` (repair, rule off)
   * - routing
     - pass
     - 201 opens, Min_Area markers
     - pass, 6 of 6
   * - parasitics
     - pass
     - 201 nets partial
     - pass
   * - Setup, func, slow (ns)
     - -0.898 (31 endpoints)
     - -0.370
     - -0.394 (6 endpoints, TNS -1.388)
   * - Hold, every mode and corner
     - -0.019 fast
     - -0.090 fast
     - met
   * - Removal, shift, fast (ns)
     - -0.064
     - -0.035
     - -0.063

The repair itself, from the run's log::

    delay_cells 6
    nets_rerouted 390
    markers 0
    antenna_nets 0
    repair_s 565

Not mended by the repair: the three clock pins at 168.5 ps typical, the four
gated tree roots at fanout 16 and the SRAM data input at 0.760 ns slew. The
last is driven by a chain of ``sg13g2_buf_2`` (``place33970`` at 0.56 ns of
output slew), and the worst setup path crosses five ``sg13g2_buf_2`` stages of
0.33 to 0.60 ns each. These led to the changes of commit 98e045d, whose full
run is ``build/s9``.
