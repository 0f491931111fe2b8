First sign-off of the routed design
===================================

Run ``build/s7`` took the RTL of 7a539d5 through the whole flow of 8deaec8's
parent, with the placement of ``place_io.rst``, and run ``build/s8`` is the
same database finished without the post-route repair. The sign-off command
judged both, ``build/s8`` in full except the DRC deck.

Flow figures
------------

Slow corner, 5% OCV, ideal clocks up to placement and the built tree after
it. Hold is at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Stage of ``build/s7``
     - Setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Other
   * - Placement
     - -0.034 / -0.089
     - not repaired
     - 512 read capture flops beside their pins, 257 port buffers at pins
   * - Clock tree
     - -0.021 / -0.021
     - +0.022 / +0.031
     - 67 leaves split to at most six sinks near the register file and
       tracker
   * - Global route, after repair
     - -0.703 / -2.2
     - -0.063 / -0.012
     - overflow 0, 364 s
   * - Detailed route, extracted
     - -0.898 / -5.54
     - -0.009 / -0.019
     - 0 markers; 57 antenna nets after the first route, 0 after one round;
       2,218 s
   * - Post-route repair, extracted
     - -0.370 / -1.04
     - -0.051 / -0.090
     - 6 delay cells, 390 nets rerouted, 0 markers, 1,006 s

``build/s8`` is the detailed route of ``build/s7`` with no repair after it,
so its timing is the detailed-route row.

By path group in ``build/s7`` after the post-route repair::

    kind             worst_ns endpoints   failing
    array_entry        -0.370      1348         2
    trees              -0.300      4153         2
    projector           0.151      1863         0
    e_stage             0.206        99         0
    tracker_loop        1.101        32         0
    sram_read           0.701       576         0
    ports               0.611       498         0
    transport           2.834      2237         0

The tracker loop keeps 1.101 ns, over the 0.5 ns kept for the ECO's hold
multiplexer.

Sign-off of build/s8
--------------------

``signoff run signoff/occlusion.toml -D flow=build/s8 --only`` every check
but ``drc``, modes ``func`` and ``shift`` at the slow, typical and fast
corners. Every check passed, or failed only on a row of ``signoff/pending``,
except those below. The setup figure equals the flow's extracted figure.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.898 ns at the slow corner, 31 of 14,543 endpoints, TNS
       -5.54 ns (``u_cand_window.win_dx[43]`` to
       ``u_proj_rank.cost_order[39]``); hold -0.019 ns fast, -0.009 ns slow
       and -0.006 ns typical on band SRAM data inputs; removal in ``shift``
       -0.064 ns fast from ``core_rst_n`` to the core reset synchronizer's
       second stage
   * - electrical
     - 4 band SRAM data inputs over their slew limit (0.758 ns against
       0.595 ns at the slow corner); 4 roots of clock gate trees driving 16
       sinks against the fanout limit of 8
   * - clocks
     - clock pin slew at the typical corner of 168.7 ps against 150 ps on 3
       of 6,904 pins
   * - drc
     - not finished: see below

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (no open, no rule
failure), antenna, power (87.2 mW on the ``workload`` run), ir (0.09% on
each rail, fed over the 54 TopMetal1 pin shapes of each net), lvs (the
SRAMs are the kit's black boxes), corners, parasitics, sdc, constrained,
exceptions and goals. The run wrote its figures to ``runs/signoff.csv``
(``--record``), and a later run of slack, electrical, clocks and record on
the same database matched them. The verdict of that run was FAIL only
because ``signoff/pending`` still held rows for the checks that now pass.
The full report is in ``build/signoff_s8``.

Own checks on build/s8
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Core skew (``make check-skew``)
     - 0.392 ns slow, 0.235 ns fast over 6,832 ``core_clk`` sinks, SRAM pins
       included; limit 0.6 ns
   * - Port registers against the mean arrival
     - worst +0.122 ns (``core_clk``) and +0.022 ns (``reg_clk``); limit
       0.5 ns
   * - Scan shift (``make check-scan``)
     - all 8 chains shift with 0 mismatches
   * - Four-state reset (``make check-xprop``)
     - fails: ``lab_sof`` unknown in 493 of 546 samples after reset
   * - Utilization and floorplan (``make check-utilization``)
     - passes, 59.6% of the core with cells and macros, array region 49.1%
   * - Band read to label (``make check-latency``)
     - passes, at most 12 cycles

What failed and why
-------------------

- The post-route repair of ``build/s7`` left 201 clock nets in pieces. LVS
  of its GDS reported them (``clknet_3_4_1_core_clk_regs is in 2 pieces``),
  and the routing check found the same opens and Min_Area failures on clock
  wires, while its input (``6_2_route.odb``) passed the routing check. One
  such net lost a Metal5 segment of its double-width trunk between a jog
  and a via. The repair opens the global routes incrementally, and global
  routing drops the non-default rule of congested clock nets (GRT-0273), so
  the clock trunk's rule and the incremental route are the suspects. The
  repair is off (``ROUTE_REPAIR = 0``) until this is mended.
- The four-state run shows an RTL fault: ``head_fifo`` reloads its head
  register from an unwritten entry while the label queue is empty, so
  ``lab_sof`` and ``lab_data`` become unknown while ``lab_valid`` is 0.
  The RTL bench did not see it, because its checks sample only valid words.
  The fix is to load the head register only with a word that becomes
  valid. Tried on the RTL, that fix passed the four-state run (546 samples),
  the bench, coverage and the mutant bars, but one mutant on its new enable
  survived in the history prefetch queue: the idle load stuck at 0, which
  keeps a stale head when an emptied queue refills. No bench case refills
  an emptied prefetch queue with a word unlike the old head, so the fix
  waits for that case, and RTL freeze is not declared yet.
- The remaining setup paths are logic depth: the mask step's subtract and
  compare runs about 40 gates, and the array entry path ends in the same
  comparator tree.
- The flow's estimates still read 0.2 to 0.4 ns better than the extraction
  at global route. The flow's layer RC carries no 1.12 factor for the slow
  corner's maximum capacitance, which sign-off applies.

Not run or not finished
-----------------------

- The DRC deck: on the first GDS its maximum rule set alone ran 11,655 s
  with 0 errors, and one of its decks had not ended after 3 hours. A DRC run
  of ``build/s8`` was started and had not ended when this was written.
- The sign-off run of ``build/s7`` was stopped before its DRC, mutants and
  IR items, after the results above.
