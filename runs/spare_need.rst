Spare need of the functional ECO
================================

Run ``build/need`` sized the spare plan of release 1.1 (specification,
section Metal-only ECO). The patched RTL (``make eco-rtl``) was synthesized
by ``flow/synth.tcl`` with every cell of the slow-corner Liberty on the
dont-use list except ``sg13g2_nand2_1``, ``nor2_1``, ``xor2_1``,
``mux2_1``, ``inv_1``, ``buf_4``, ``dfrbpq_1``, the ties and the two clock
gates. ``flow/eco/cones.py`` then compared that netlist with the 1.0 base
database of run ``build/rel6`` and took the changed registers' cones.

.. code-block:: text

   cells 129439, buffers 65335, ties 2, flops 6947
   matching round 0: 6906 registers equal, 0 matched again
   registers: 43 added, 22 changed, 0 renamed, 0 removed
   endpoints rewired: 151
   cells added: 275, cells removed: 90

Synthesis took about three minutes, so the restricted mapping costs the ECO
nothing in time. The 1.0 ECO, mapped onto the full library, added 246 cells
before repair (372 after) and removed 92.

Each added gate was assigned to the nearest site by the location that
``cones.py`` seeds it at (the centroid of the cells it connects, on the 1.0
placement). The ranking result was not among the sites of the first plan:
70 gates of the confidence compares sit there, around the ``rk_fg_conf``
and ``rk_bg_conf`` flops, 300 um (median) east of the tracker's loop
registers, so the plan got a site of its own for them.

.. list-table:: Need by site (gates) and by clock net (flops)
   :header-rows: 1

   * - Site
     - mux2
     - nand2
     - nor2
     - xor2
     - inv
     - ties
     - Flops
   * - tracker
     - 35
     - 9
     - 9
     - 5
     - 8
     - 0
     - 7 on ``core_clk``
   * - rank
     - 1
     - 21
     - 24
     - 0
     - 11
     - 13
     - 0
   * - queue
     - 6
     - 0
     - 0
     - 0
     - 0
     - 0
     - 6 on each entry clock, 6 on ``set_clk``
   * - ingest
     - 6
     - 0
     - 0
     - 0
     - 0
     - 0
     - 6 on ``copy_clk``
   * - reg_port
     - 6
     - 28
     - 33
     - 0
     - 17
     - 0
     - 6 on ``core_clk``, 6 on ``commit_clk``

The plan takes one and a half times each figure, rounded up, and adds
buffers, delay cells, ties and diodes from what the 1.0 ECO's repair used
(38 buffers, 8 delay cells, 6 diodes). The seeds are rough: the 1.0 ECO's
repair placed the new cells up to 500 um from their seeds, and buffers for
the nets that cross the die come from the sprinkle.

Not done: the need was read on the 1.0 placement. Run ``build/b11a`` gives
the placement that the 1.1 ECO is made on, and its spare report shows what
was used.

Need of the mended RTL
----------------------

The boundary-label mend changed the base netlist that the ECO's cones are
compared with. ``make signoff-eco`` on run ``build/rel15`` (base at 29329b0,
flow fix c2276bf picked onto it) stopped in its spare step:

.. code-block:: text

   registers: 43 added, 22 changed, 0 renamed, 0 removed
   endpoints rewired: 151
   base nets taken by value and proved equal: 69
   cells added: 333, dead cells kept as spares: 104, spare tie cells taken: 0
   the spares are too few: sg13g2_xor2_1 needs 17, has 12

The cones' cells, each assigned to the nearest site by the location that
``cones.py`` seeds it at on that base, give this need (flops unchanged, 43
on the same clock nets):

.. list-table:: Need by site on the mended RTL (gates)
   :header-rows: 1

   * - Site
     - mux2
     - nand2
     - nor2
     - xor2
     - inv
     - ties
   * - tracker
     - 28
     - 31
     - 19
     - 17
     - 16
     - 0
   * - rank
     - 6
     - 25
     - 28
     - 0
     - 15
     - 13
   * - queue
     - 6
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ingest
     - 6
     - 0
     - 2
     - 0
     - 4
     - 0
   * - reg_port
     - 6
     - 22
     - 32
     - 0
     - 14
     - 0

The tracker's need grew most (xor2 5 to 17, nand2 9 to 31); which cones
grew was not read. The plan takes one
and a half times each figure where the old count fell short (ac9bda2). On
the base of ``build/rel23``, laid out with that plan, the ECO took 288 of
the 1,039 spares and kept 80 freed gates (spare report of its sign-off,
runs/own_checks_eco_rel23.txt): 250 for the patch's cells (43 flops, 56
mux2, 56 nand2, 55 nor2, 38 inv, 2 xor2), the rest spare buffers and
diodes. A trial on ``build/rel19``'s base with the same plan assigned 247
cells (runs/boundary_labels.rst). On the base of ``build/rel25``, whose
array holds the hole rule that follows the own block, the ECO took 375 of
the 1,039 spares and kept 106 freed gates (runs/own_checks_eco_rel25.txt):
343 for the patch's cells (43 flops, 56 mux2, 96 nand2, 83 nor2, 48 inv,
17 xor2), the rest spare buffers and diodes. Which cones took the extra
gates was not read.
