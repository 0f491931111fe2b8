Layout of the hole rule
=======================

The hole rule that follows the own block (commit 66b277f) and its one-axis
growth (62b093d) change the ranking array, so the base was laid out again
from synthesis and the metal-only ECO made again on it. Each run is ``make
finish views`` in a clean clone of the commit named, at 7 threads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Run
     - Commit
     - Reached
     - Result
   * - ``build/rel24``
     - 66b277f
     - final, and an ECO trial
     - 44,006 logic cells (43,055 on build/rel23). After the tree +0.050 ns,
       global route -0.540 ns with no overflow, routed and extracted
       +0.092 ns, final setup +0.095 ns and hold +0.052 ns (flow figures).
       Superseded by rel25 when the review of its rule asked for the
       one-axis growth; its routed base served the ECO trial below.
   * - ``build/rel25``
     - 62b093d
     - sign-off of both revisions
     - 43,528 logic cells. Placed -0.059 ns (one mask-stage endpoint),
       after the tree -0.066 ns (``fg_mv_x`` to ``mask_eligible``), global
       route -0.523 ns with no overflow, routed and extracted +0.089 ns,
       +0.184 ns after the first repair and to the end; hold -0.101 ns
       after the first repair, +0.050 ns after the timing ECO stage. The
       mask stage reads +0.184 ns at the end, the same endpoint group that
       bound build/rel23 at +0.054 ns. The tree builder cloned one clock
       gate (``clone_1_u_frame_queue.g_entry[1]``).

ECO trial on build/rel24
------------------------

``make eco`` on build/rel24's routed base, to try the changed hold and the
ECO flow on the new array before build/rel25 was routed.

- First pass (66b277f's scripts): the cone step counted 46 changed and 3
  removed registers, against 22 and 0 on build/rel23. The tree builder had
  split three clock gates' loads onto copies (``clone_1_...``); the copies
  had no namesake in the patch's synthesis, so they read as removed
  registers, and the 16 frame-queue flops and 8 ``cur_set`` flops behind
  them as changed, with their clock pins rewired to the original gates. The
  placement estimate read setup -1.131 ns and hold -1.865 ns at the slow
  corner. Stopped.
- Fix e12075c: a copy of the same master whose enable pins hash as the
  original's stands for it. Second pass: 3 clones, 43 added, 22 changed, 0
  removed; the spare step then stopped, since the new ``cur_set[59]`` had
  taken the clone's clock net, which carries no spare flop.
- Fix a35e544: the original gate's net is preferred. Third pass: patch
  setup +0.868 ns and hold +0.074 ns, placement estimate setup +0.053 ns and
  hold +0.047 ns; 790 changed nets, 736 routed with 0 markers in one round,
  54 single-pin nets, 13 spare diodes, 0 antenna violations, 92 base nets
  moved by the router; final setup +0.094 ns, hold +0.052 ns (flow
  figures). Not signed off.

ECO of build/rel25
------------------

``make eco views-eco`` at efb3af6 in a second clone that held a copy of
``build/rel25``'s base folder, at 7 threads, so that the base's sign-off
and the ECO ran side by side without two makes on one checkout. One clock
gate clone stood for its original; 43 registers added, 22 changed (``tk_r``
and ``read_hold``), 0 removed. Patch setup -0.228 ns before spare buffers
and +0.289 ns after them, the tracker loop +0.283 ns (build/rel23: +0.838
ns; the base's reserve on the loop for the ECO is 0.5 ns, so this patch
took more than the reserve and the loop still met timing); placement
estimate hold +0.100 ns. 869 changed nets, 808 routed with 0 markers in one
round, 61 single-pin nets, 5 spare diodes, 0 antenna violations, 70 base
nets moved by the router. Final setup +0.177 ns, hold +0.048 ns (flow
figures). The ECO folder was then copied into ``build/rel25`` for its
sign-off.

Sign-off of build/rel25
-----------------------

``build/rel25`` is a clean clone of 62b093d built with ``make finish
views`` at 7 threads. Its checkout was moved to efb3af6 (base views, records,
the cone step's clone handling) for the base's sign-off and to e38ac68 (ECO
views) for the ECO revision's. No input of the base layout changed with
these moves.

- ``make signoff-base SIGNOFF_ARGS=--record``: **SIGNOFF PASS, 30 checks**
  (runs/signoff_rel25.txt; lock, frozen, levels and record not applicable).
  Setup +0.184 ns, hold +0.044 ns (shift mode, fast corner), power
  79.46 mW, IR drop 0.129%, cell area 1,111,600 um2. Every own check passes
  (runs/own_checks_rel25.txt): skew 0.393 ns slow and 0.185 ns fast, scan
  shift, four-state reset, array region 48.9%, latency 11 cycles at the
  last label of a row, SRAM inputs at all three corners, spare report
  (1,039 spares). Coverage reads 100% of lines and 99.7% of branches: the
  negative limit of the label's velocity (rtl/label_formatter.sv line 96)
  is no longer reached, since a hole's growth stops at -8,191, and only a
  history word below -8,192 from the client would reach it. No bench run
  sends one.
- ``make signoff-eco SIGNOFF_ARGS=--record``: **SIGNOFF PASS, 31 checks**
  (runs/signoff_eco_rel25.txt; lock, levels and record not applicable).
  Setup +0.177 ns, hold +0.044 ns, power 79.47 mW, IR drop 0.130%; goals
  ``eco_disturbance`` 0 and ``eco_cells_changed`` 0; frozen passes (base
  layers, clock tree, pins, pin order and outline unchanged). Every own
  check passes (runs/own_checks_eco_rel25.txt): disturbance 0 of 400, scan
  shift, latency of the patched RTL, spare report (375 used, 106 freed),
  base layers (0 differences), skew 0.393 ns slow and 0.187 ns fast,
  four-state reset, array region 48.9%, SRAM inputs.

- ``signoff run --release`` on both revisions, checkout at fd655a9 (the
  records of this run committed): SIGNOFF PASS, base 31 checks and ECO
  revision 32, ``record`` compared and passing on both; lock and levels not
  applicable, frozen not applicable for the base (runs/release_rel25.txt,
  runs/release_eco_rel25.txt).

The layout pictures are runs/layout.png (base) and runs/layout_eco_rel25.png
(ECO revision); runs/signoff.csv holds both runs' records.
