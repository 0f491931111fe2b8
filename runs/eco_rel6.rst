Functional ECO on build/rel6
============================

Run ``build/eco4`` is the ECO revision ``occlusion_eco`` built as a script on
the signed-off routed database of ``build/rel6`` (``runs/signoff_fourth.rst``):
``make eco`` and the views in a second clean clone of b5f954f, with
``ECO_BASE`` at the folder of ``build/rel6``, at the pinned 4 threads of the
ECO stages. It was started once the base's final database was written, so
that it ran beside the base's sign-off; ``make signoff`` runs the same steps
one after the other (``signoff-base``, then ``signoff-eco``).

The script synthesizes the patched RTL (``eco/occlusion_eco.patch``) with the
base flow's synthesis and settings, and matches the new netlist's registers
to the database by name: 6,906 equal, 43 added, 22 changed, none removed. It
copies the changed registers' fan-in cones into the database (246 cells),
sweeps the dead ones (92), swaps and stitches the 43 new flops into the
existing chains, puts each on an existing clock leaf beside it, legalizes with every other cell locked,
routes the 619 touched nets, and then runs the base flow's repair round, mend
and timing ECO stages and its finish. No clock gate or tree buffer was added.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Tracker loop (ns)
   * - ``build/rel6`` (base, sign-off)
     - +0.068
     - +0.018
     - 1.455 (flow)
   * - ECO, new logic sized, placement estimate
     - -0.217
     - +0.017
     - -
   * - ECO, routed and extracted
     - +0.042
     - +0.001
     - -
   * - ECO, repair round
     - +0.042
     - +0.020
     - -
   * - ECO, timing ECO stage (flow extraction)
     - +0.042
     - +0.051
     - 1.496 (flow)

The ECO route routed 619 nets with 0 unrouted, 0 markers and 0 antenna nets
(912 s of detailed route). The repair round added 2 delay cells and routed 78
nets again; the timing ECO stage added 6 delay cells and routed 12 nets
again, and left no fast-corner endpoint under 50 ps (6 before, worst +0.020
ns).

Disturbance by ``make check-eco-disturbance`` (``tools/eco_disturbance.py``):
10 moved and 1 resized against the limit of 400, 372 added, 92 removed,
macros and power grid unchanged. Scan shift on the ECO netlist: chains 0 to
6 hold 980 or 981 flops (974 in the base).
