Functional ECO on build/s10
===========================

Run ``build/ecoflow/run2`` applied the ECO revision (``eco/occlusion_eco.patch``)
as a script on a copy of the routed database of ``build/s10`` (``make eco``
with ``ECO_BASE`` at that copy, 4 threads). It ran before
``build/release3`` was signed off, so it is a trial of the script, not the
ECO of the signed-off base.

The script synthesizes the patched RTL with the base flow's synthesis,
matches registers by name, by structure and else by simulation over 4,096
random patterns with ABC proofs on every reused net, copies the changed
registers' fan-in cones into the database (246 cells) and sweeps the dead
ones (92), swaps and stitches the 43 new flops into the existing chains,
puts each on an existing clock leaf beside it, legalizes with every other
cell locked, routes, and then runs the base flow's repair round, mend and
timing ECO stages and its finish. No clock gate or tree buffer was added.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold, slow / fast (ns)
     - Tracker loop (ns)
   * - ``build/s10``
     - +0.034
     - +0.084 / -0.041
     - 1.449
   * - ECO, flow extraction
     - +0.019
     - +0.157 / +0.050
     - 1.605

Disturbance by ``tools/eco_disturbance.py``: 6 moved, 23 resized (limit 400
for both together), 462 added, 92 removed, macros and power grid unchanged.
It fails on a moved macro, an extra grid shape and a low limit. Sign-off's
own count (``eco_disturbance``) was 27. Scan shift passes on all 8 chains
(chains 0 to 6 at 980 or 981 flops, 974 in the base).

``signoff run signoff/occlusion_eco.toml`` on it, every check but DRC and
LVS: 28 passed, among them equiv, frozen, routing, parasitics, slack
(+0.019 ns setup, +0.041 ns hold), electrical and goals; ``record`` failed
because runs/signoff.csv has no row for ``occlusion_eco``. DRC and LVS were
not run, and no ``--record`` run exists.

Weaknesses found on the way:

- In a fresh session, ``global_route -start_incremental`` then
  ``-end_incremental`` routed none of the nets made in an earlier session,
  and the flow's open-net check sees only partly routed nets. One run left
  346 nets unrouted, which sign-off caught. The ECO's route step runs a full
  ``global_route`` and stops on any unrouted net; ``flow/mend_opens.tcl`` uses
  the same pattern as before and may share the hazard.
- ``flow/scan_swap.py`` is not safe on a routed database (it would swap
  synchronizer stages behind a delay cell), so the ECO swaps only its new
  flops.
- The ``[frozen]`` exception list names this patch's 43 flops by hand.
- 21 of the 23 resized cells are delay cells that the current flow swaps
  for ``sg13g2_buf_4`` (4b1641a); on a base built by that flow they would
  not count.
