Second sign-off: the frozen RTL
===============================

Run ``build/s9`` took the RTL of 5f5dcf4 (RTL freeze) through the flow of
49e215e: wire estimates scaled by corner, ``sg13g2_buf_1`` and ``_2`` out of
the repairs, port buffers named ``sg13g2_buf_4``, tree nets split at the
fanout limit, far clock sinks given their own buffer at the tree stage, a
delay cell ahead of the core reset synchronizer, and one round of repair on
the routed database with the clock trunk rule taken off first
(``route_repair.rst``). Sign-off judged it in full, DRC included, and wrote
``runs/signoff.csv``.

Flow figures
------------

Slow corner, 5% OCV, ideal clocks at placement and the built tree after it.

.. list-table::
   :header-rows: 1

   * - Stage of ``build/s9``
     - Setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Other
   * - Placement
     - -0.125 / -0.529
     - not repaired
     - first try with ``sg13g2_dlygate4sd3_1`` as port buffer stopped at
       -0.477 ns
   * - Clock tree
     - -0.211 / -0.732
     - +0.066 / +0.041
     - 77 leaves split for spare sinks, 4 tree nets split for fanout,
       28 sinks moved to 9 buffers for slew
   * - Global route, after repair
     - -0.590 / -11.6
     - -0.144 / -0.067
     - overflow 0, 371 s
   * - Detailed route, extracted
     - -0.363 / not read
     - +0.074 / +0.002
     - 0 markers, 51 antenna nets after the first route, 0 after one round
   * - Repair on the routed database, extracted
     - -0.362 / -0.521
     - +0.076 / +0.024
     - 1 delay cell, 311 nets routed again, 0 markers, 722 s

The scaled estimates read more pessimistic than the extraction from the
tree stage on (-0.590 ns at global route against -0.363 ns extracted), where
the unscaled ones of ``build/s7`` read 0.2 ns optimistic.

Sign-off
--------

``signoff run signoff/occlusion.toml -D flow=build/s9 --record``, modes
``func`` and ``shift``, slow, typical and fast corners, about 13 minutes at
``-j 8``.

Passed: lock, design, size, structure, bench (16 of 16), crossings, equiv,
placement, corners, coverage, grid, antenna, constrained, exceptions, sdc,
macros, gatesim (24 of 24), power (88.7 mW), ir, mutants, rtl, drc (main
rule tables, 0 markers) and goals. The electrical check found nothing: the
SRAM input slews and the tree roots at fanout 16 of ``build/s8`` are gone.
Hold and removal are met in both modes at every corner.

Failed:

- ``routing``, ``lvs`` and ``parasitics``: two clock nets open,
  ``clknet_5_7_1_core_clk_regs`` and
  ``clknet_4_11_0_u_cand_window.u_window_gate.gated_clk``. Both had been
  whole after the first detailed route and were drawn again by the repair's
  router, with the non-default rule already off.
- ``slack``: setup -0.362 ns on 4 endpoints (TNS -0.521 ns), the worst
  ``u_proj_rank.fg_mv_x[1]`` to ``u_proj_rank.mask_eligible[14]``. Its last
  gate, an ``sg13g2_a21oi_2``, drives 141 fF to a far flop at 0.93 ns of
  slew, which costs 0.72 ns and a long setup time. The repair's own estimate
  of that path read -0.064 ns before the net was routed again.
- ``clocks``: three sinks of ``clknet_4_13__leaf_u_vec_ingest.east_clk`` at
  253 ps typical (0.30 ns slow), 400 um from their leaf buffer. The tree
  stage's estimate had passed them.

The tracker loop kept 0.331 ns of setup slack, under the 0.5 ns planned for
the ECO.

What followed
-------------

Commits 2f44f02 and 41507ca answer each miss:

- A stage after the repairs (``flow/mend_opens.tcl``) finds nets whose
  driver the extraction reaches only in part, destroys their wires and
  routes them again on their guides. On a copy of ``build/s9``
  (``build/s9m``) it found the two open nets, routed them with 0 markers and
  0 antenna nets, and sign-off's ``routing``, ``lvs`` and ``parasitics``
  then passed; setup read -0.357 ns there.
- The repair runs twice, so that the second round sees the extracted wires
  of the nets that the first one routed again, and it holds routed nets to
  0.8 ns of slew (363 nets were over it in ``build/s9``).
- Each repair round moves clock sinks over 0.18 ns on the extracted wires to
  a buffer beside them. On the final database of ``build/s9m`` that rule
  picks the three sinks above and one more.
- The flow keeps 0.5 ns free in the tracker loop (a flow-only
  ``set_max_delay`` into ``tk_r``).

Not done on ``build/s9``: the own checks (scan shift, four-state reset,
skew, utilization) were started with ``make`` on its folder after the flow
had changed, which re-ran its placement, tree and global route stages in
place. The run was stopped before its detailed route; the routed and final
databases that sign-off read are untouched, but the earlier databases and
``scan_chains.txt`` in ``build/s9`` are no longer those of the signed-off
design. The own checks are reported on ``build/s10`` instead.

Run build/s10
-------------

Run ``build/s10`` took the same RTL through the flow of 2f44f02 from
synthesis, with 41507ca and 7b5bfcc applied before its repair stages. The
first pass of its second repair round stopped in the router (DRT-0206) on an
open clock net whose escaped name the repair had not matched; 7b5bfcc mended
that, and the round ran again from the first round's database.

.. list-table::
   :header-rows: 1

   * - Stage of ``build/s10``
     - Setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Other
   * - Placement
     - -0.046 / -0.135
     - not repaired
     - port buffers ``sg13g2_buf_4``
   * - Clock tree
     - -0.172 / -0.763
     - +0.082 / +0.035
     - 70 leaves split for spare sinks, 4 nets split for fanout, 28 sinks
       moved to 9 buffers for slew
   * - Global route, after repair
     - -0.556 / -8.42
     - -0.066 / -0.049
     - overflow 0
   * - Detailed route, extracted
     - -0.294 / -0.687
     - -0.063 / -0.056
     - 0 markers, 0 antenna nets after one round; route stage 3,593 s
   * - First repair round, extracted
     - -0.028 / -0.028
     - +0.083 / +0.016
     - 3 delay cells, 2 far clock sinks moved, 489 nets routed again,
       0 markers; it left 2 clock nets open
   * - Second repair round, extracted
     - +0.034 / 0
     - +0.084 / -0.041
     - the 2 open nets and 34 more routed again, 0 markers
   * - Mend stage
     - unchanged
     - unchanged
     - 0 open nets found

Sign-off, in full with ``--record`` (``runs/signoff_s10.txt``): 26 checks
pass, routing, LVS, DRC, parasitics and clocks among them. Setup is met
(+0.034 ns). Open:

- ``slack``: hold -0.041 ns at the fast corner on
  ``u_band_buffer.slot_write_data[61]`` to ``u_band_2`` ``A_DIN[61]``. The
  second round repaired hold before it routed the two open clock nets
  again, and their new wires moved this path.
- ``electrical``: ``u_band_2`` ``A_DIN[24]`` at 0.749 ns and ``A_DIN[8]`` at
  0.704 ns of slew against 0.595 ns at the slow corner (and ``A_DIN[24]``
  over its typical and fast limits). The write data fans out to all eight
  band SRAMs, and the repairs held these nets to 0.8 ns, not to the pins'
  own limit.

The clocks row of the pending list was stale for this run and has been
removed; the run reported it as a failure for that reason alone.

Own checks on ``build/s10`` (``runs/own_checks_s10.txt``): core skew
0.527 ns slow and 0.294 ns fast, port registers within 0.211 ns of the mean;
scan shift passes on all 8 chains; the four-state reset run passes (546
samples); band read to label passes at 12 cycles; the floorplan check fails
on one item, the array region's density of 50.4% against 50%, after the
repairs built their trees from ``sg13g2_buf_4`` and larger.

Known weaknesses:

- The mutant draw leaves one survivor, ``u_issue_ctrl.preloading`` never
  reset. Every use of ``preloading`` is qualified by ``frame_active``, which
  resets to 0, and ``load_frame`` sets ``preloading`` before
  ``frame_active`` rises, so by reasoning no test can tell it apart. This was
  not proved.
- The head register mutant that the new ``+test=history`` phase kills was
  applied by hand to ``u_prefetch`` alone; the sign-off draw did not pick it.
- Coverage misses ``rtl/head_fifo.sv`` lines 68 and 78, where the head is
  empty while the store holds words, which the queues' fill order may not
  reach. This was not proved either.
- The hold miss and the two slews above need a third repair round, or delay
  cells and stronger drivers placed by script, which this run did not try.
