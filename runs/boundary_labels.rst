Layout of the boundary-label mend
=================================

The mended RTL (holes, the field agreement, the centred window, positions at
t-1, and the acknowledge synchronizer's reset) changed the netlist enough
that the layout was run again from synthesis. Each run below is ``make
finish views`` in a clean clone of the commit named, at 7 threads, with at
most three runs side by side. Runs that a later fix made obsolete were
stopped, and each stop put its fix into the next run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 64

   * - Run
     - Commit
     - Reached
     - What it showed, and the fix that followed
   * - ``build/rel12``
     - cb5e082
     - tree
     - ``[WARNING STA-1010] No common period was found between clocks
       core_clk and reg_clk`` and -4.67 ns after the tree on
       ``core_rst_n -> u_reg_port.u_ack_reset_sync.stage2_q/RESET_B``: with
       ``test_mode`` free the flow times the reset bypass into the new
       acknowledge reset synchronizer as a crossing between unrelated
       periods. The bound first added to func.sdc acted only in placement,
       because the later stages free ``test_mode`` by
       ``unset_case_analysis``. Fix: the bound moved to margins.tcl, which
       every repairing stage sources (77a5b52). Stopped once the function
       review changed the RTL (3c66dfb).
   * - ``build/rel13``
     - 3c66dfb
     - detailed route
     - Same reset-bypass path, -4.43 ns after the tree, -3.77 ns at global
       route, where the setup repair worked on it first. Stopped for
       77a5b52.
   * - ``build/rel14``
     - 77a5b52
     - global route
     - Reset path gone (ports +0.14 ns after the tree). Worst after the
       tree -0.64 ns, ``cur_set[50] -> p_avail``; -0.75 ns at global route.
       Stopped when the tests of the function review found the hole sign
       fault (29329b0).
   * - ``build/rel15``
     - 29329b0
     - second repair
     - Worst after the tree -0.57 ns in the mask stage
       (``fg_mv_x -> mask_eligible``), where the hole's eligibility select
       came after the mask; -1.03 ns at global route, -0.665 ns routed and
       extracted, -0.575 ns after the first repair. The second repair
       stopped with ``[ERROR RSZ-0074] Failed to build tree from global
       routes for pin '_092853_/X' and net '_012830_' ... found route to 1
       pins, expected 2``. Fixes: the eligibility is chosen from registers
       (24e7707); the second repair sizes only (c2276bf).
   * - ``build/rel16``
     - 24e7707
     - global route
     - Mask stage -0.18 ns after the tree, but -2.24 ns on
       ``cur_set[51] -> rd_enable[5]``: the issue point subtracted the
       frame's row count from ``cur_set`` in every cycle, and the placement
       spread those flops across the die (three buffered hops of 0.5 to
       0.9 ns each). -1.59 ns at global route (``rd_enable``, ``p_avail``).
       Fix: the rows left count down from a register (83a7ecf).
   * - ``build/rel17``
     - 83a7ecf
     - detailed route
     - ``rd_enable`` met (+0.09 ns after the tree). New worst paths from
       die-wide flops: ``iss_hist`` (the ``cur_set`` hist_use flop) into
       the e stage (-0.47 ns) and into ``u_avail`` (-1.09 ns) across about
       3 ns of wire, and the skid read pointer through the new field
       agreement into the band write data (-0.33 ns). -1.11 ns at global
       route. Fix: the agreement is judged on both skid entries against
       both thresholds from flops, and the tracker and the label stage take
       the settings from copies made beside them (ebc1b39).
   * - ``build/rel18``
     - ebc1b39, flow of c2276bf from its post-route repair on
     - sign-off
     - After the tree: transport +0.07, other +0.09, e stage -0.25 (logic
       of the frame filter from the local copy), mask stage -0.50 ns.
       -0.82 ns at global route, overflow 0; -0.72 ns routed, -0.685 ns
       after the first repair, -0.738 ns after the second, -0.667 ns after
       the timing ECO stage (29 delay cells, sizing not enough). Only the
       mask stage fails (9 endpoints); every other group meets, transport
       +0.35 ns. The eligibility flops sat beside the background select
       (x about 1,870 um, y 300 um) and their drivers 100 to 700 um away.
       Fix: placement pulls them onto their logic (ac9bda2).
   * - ``build/rel19``
     - ac9bda2
     - detailed route
     - Mask stage -0.21 ns after the tree (was -0.50), but -0.90 ns at
       global route on the band write data: the field agreement's logic
       ended on the write-data flops beside the SRAMs. Fix: the agreement
       has flops of its own, pulled onto its logic, and clears the valid
       bit after the register (d65bb0c). Routed -0.307 ns, -0.200 ns after
       the first repair, -0.144 ns after the second, -0.139 ns after the
       timing ECO stage, the best final figure of the mended RTL: 5
       endpoints of the mask stage, transport +0.30 ns, every other group
       met. Its sign-off was not run.
   * - ``build/rel20``
     - d65bb0c, 478d728 from placement on
     - placement
     - Placement first stopped on ``invalid command name "NULL"``: a flop
       without a reset has a tie cell named after it, which the pull's
       pattern matched (fixed in 478d728). Placed: transport +3.29 ns, but
       the mask stage -0.51 ns (rel19 -0.07 ns): the last AND gate of each
       eligibility path was placed beside the select, so a flop pulled onto
       that gate still ends 0.17 pF of wire from the mask logic. Pulling the
       gate as well, or the flop to the mask logic itself, is the next step.

Sign-off of build/rel18
-----------------------

``make signoff-base`` on ``build/rel18`` (runs/signoff_rel18.txt): SIGNOFF
FAIL, 27 checks passed, DRC and LVS among them, and the new reset crossing
passes ``crossings``. Failed:

- ``slack``: setup -0.667 ns on ``fg_mv_x`` to ``mask_eligible``, 9 of
  13,841 endpoints; hold +0.046 ns.
- ``rebuilt``: the committed views are still those of release 1.1's base.
- ``faults``: ``label_stage`` was not detected, since one label stage gave
  the last label of a row 12 cycles, not above the limit. The fault adds two
  stages since 38eb096.
- ``record``: runs/signoff.csv holds release 1.1's figures (power 78.99 mW
  against 81.20, cell area 1,108,916 against 1,149,649 um2).

The layout picture is runs/layout_rel18.png. Every own check passes on it
(runs/own_checks_rel18.txt): skew 0.538 ns
slow and 0.262 ns fast, scan shift, four-state reset, array region 47.5%,
latency, SRAM inputs, spare report (931 spares of the old plan).

Not done in this record: the ECO revision on any of these bases, and the
end of ``build/rel20``.
