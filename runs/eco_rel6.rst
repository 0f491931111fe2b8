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

Sign-off of the ECO revision, ``signoff run signoff/occlusion_eco.toml
--record`` with ``-D base`` at ``build/rel6``, every check but DRC, LVS and
``record`` (excerpt in ``signoff_eco4.txt``)::

   SIGNOFF FAIL occlusion_eco (not signed off): 26 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults, record; not run: drc, lvs

   FAIL  frozen       4 of 5 items passed
        fail clock_tree: 1 changes: u_reg_port.g_stage_gate[1].u_stage_gate.u_cell_delay_0 (was sg13g2_buf_2 on delaybuf_5_core_clk.X at 3988.8 570.78 R0, is sg13g2_buf_2 on delaybuf_5_core_clk.X at 3980.64 567.0 MX)

Setup +0.042 ns and hold +0.020 ns by sign-off's extraction, power 81.2 mW,
sign-off's disturbance figure 11, equivalence to the patched RTL (``equiv``,
``rtl``) and every timing, electrical, routing and grid check passed. The
figures are recorded under ``occlusion_eco`` in ``runs/signoff.csv``. DRC and
LVS ran in the release run beside it (``release_eco4.txt``), ``signoff run
--release`` after the record was written::

   SIGNOFF FAIL occlusion_eco (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults

DRC (main rules), LVS and ``record`` passed there; ``frozen`` failed on the
same buffer.

The moved buffer sits in the base's clock tree on the register port's stage
gate. Reading the ECO's databases stage by stage, it kept its place through
the ECO route (``5_route.odb``) and moved in the repair round
(``6_4_repair.odb``), whose ``detailed_placement`` is the base flow's and
legalizes every cell. The base flow's repair rounds now lock every cell that
was placed before the round and kept its size when ``REPAIR_LOCK_UNCHANGED``
is 1, which only the ECO flow sets (23d020c), as the timing ECO stage already
did. A rerun from the ECO's routed database with that fix is run ``build/eco5``,
below.

Run build/eco5: the repair round with unchanged cells locked
------------------------------------------------------------

Run ``build/eco5`` is a clean clone of 23d020c, moved to eb57cc4 (records
and README only) before its run, with ``ECO_BASE`` at ``build/rel6`` and the
pinned 4 threads. Its stages up to the ECO route (``5_route.odb``) were
copied from ``build/eco4``, whose inputs they share byte for byte (the
checksums of ``make`` matched, so it started at the repair round); ``make
signoff-eco`` then ran the repair round, mend, timing ECO, finish, views,
sign-off and own checks.

The repair round locked 60,918 cells through legalization and moved none of
them. It inserted 6 buffers on 8 nets and resized 3 cells (``repair_design``,
7 slew and 1 fanout misses; one of the 3 is a base cell, below), added 2
delay cells, swapped 17 delay cells in fanout trees for ``sg13g2_buf_4``
(none of them a base cell, by the disturbance count), and routed
43 nets again with 0 markers (2 diodes by antenna repair). The timing ECO
stage added 6 delay cells and routed 12 nets again, as in ``build/eco4``.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Tracker loop (ns)
   * - ECO, repair round (flow extraction)
     - +0.042
     - +0.015
     - -
   * - ECO, timing ECO stage (flow extraction)
     - +0.042
     - +0.051
     - 1.496 (flow)
   * - ECO, sign-off
     - +0.042
     - +0.020
     - -

The clock tree buffer that moved in ``build/eco4`` keeps its place and
orientation (3988.80, 570.78, R0), read from ``6_5_mend.odb``. The one base
cell that changed is ``_114746_``, a ``sg13g2_nor3_1`` of the register port's
address decode, which the repair round sized up to ``sg13g2_nor3_2`` (the
decode of address 6 adds a load to its output) and legalization moved by 3.8
um and mirrored. ``make check-eco-disturbance`` therefore counts one
instance (moved and resized), and sign-off's figure ``eco_disturbance``,
cells moved plus cells resized, is 2; both against the limit of 400. The
own checks all pass (``own_checks_eco5.txt``): scan shift on all 8 chains,
latency 12 cycles, skew 0.543 ns slow and 0.263 ns fast, four-state reset,
array region 48.0%, SRAM inputs.

The sign-off run inside ``make signoff-eco`` (DRC and LVS included) passed
28 checks and failed two, both on records rather than the layout:
``frozen`` passed every item and failed only because the pending row of
``build/eco4`` no longer had a miss under it, and ``record`` failed on
``eco_disturbance`` (2 against the 11 recorded for ``build/eco4``). With the
row removed, a record run (``--record --only``, every check but DRC, LVS and
``record``) passed 27 checks, ``frozen`` 5 of 5 (``signoff_eco5.txt``), and
the release run on the same database after it gave::

   SIGNOFF PASS occlusion_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

with DRC (main rules), LVS, ``frozen`` and ``record`` among the 30
(``release_eco5.txt``). The figures are the ``occlusion_eco`` rows of
``runs/signoff.csv``.

Not run
-------

The ECO revision's views were written (``make views-eco``) but, as for the
base, not compared with committed ones (no ``[[rebuilt]]``). ``build/eco5``
was started from ``build/eco4``'s routed stage, not from an empty folder;
the run from an empty folder is the clean-checkout ``make signoff`` of run
``build/rel7`` (``signoff_rel7.txt``), whose ECO stage databases equal those of
``build/eco5`` byte for byte and whose sign-off of the ECO revision gave SIGNOFF
PASS (29 checks with DRC and LVS). Its ECO database had no ``--release`` run of
its own.
