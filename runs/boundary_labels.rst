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
     - detailed route, stopped at the end of a session
     - Placement first stopped on ``invalid command name "NULL"``: a flop
       without a reset has a tie cell named after it, which the pull's
       pattern matched (fixed in 478d728). Placed: transport +3.29 ns, but
       the mask stage -0.51 ns (rel19 -0.07 ns); -0.92 ns after the tree,
       -1.31 ns at global route. Read from its databases: each eligibility
       flop sat on its last gate, but timing-driven placement had buffered
       the D net on the way to the flop's old place, and that buffer stayed
       there (``mask_eligible[1]``: gate at x 1,206 um, buffer at 1,501 um,
       0.092 pF and 0.36 ns of detour). The 5 flops with such buffers are
       the 5 endpoints that rel19 missed. Fix: the pull removes the buffers
       on a pulled flop's D net first (a493df5).
   * - ``build/rel21``
     - a493df5
     - detailed route, stopped
     - Detours gone; mask stage -0.106 ns placed, -0.170 ns after the tree
       (``mask_eligible[1]``, 4 endpoints under 0: that flop and three
       growth flops of ``back_data_in``). The last gate (``a21oi``) sat
       250 um from the driver of its critical input A1 (slack -0.17 ns,
       0.8 ns of wire and two buffers), between that input and B1, which
       had 5.5 ns to spare; the flop's Q side had 1.1 ns to spare, the
       growth flops' 4.9 ns. Fix: a last gate that drives its flop alone
       goes with it to its critical input's driver, that input's buffers
       removed, and growth flops under 0.3 ns at placement are pulled too
       (fb32f63). Stopped in detailed route once rel22 had the fix.
   * - ``build/rel22``
     - fb32f63 (trial from rel21's synthesis and floorplan)
     - tree
     - 21 of 420 ``back_data_in`` flops pulled by slack, 41 last gates
       moved, 49 buffers removed. Placed -0.038 ns (``rows_left -> u_avail``),
       mask stage +0.150 ns; after the tree -0.012 ns (tracker, ``p_used``),
       mask stage +0.039 ns. Stopped for the clean run ``build/rel23``.
   * - ``build/rel23``
     - fb32f63; ECO at cc39be4
     - sign-off of both revisions
     - Same placement and tree as rel22 (placed -0.038 ns, tree
       -0.012 ns). Global route -0.647 ns, overflow 0; routed and
       extracted +0.050 ns, +0.054 ns after the first repair and to the
       end (the timing ECO stage's setup trigger of 30 ps did not fire; 20
       delay cells for hold). Final: setup +0.054 ns, hold +0.050 ns fast.
       The mask stage reads +0.054 ns (``fg_mv_y -> back_data_in``),
       transport +3.19 ns. Its ECO revision first stopped in the cone step
       (see below); with cc39be4 it routed 641 nets with 0 markers, setup
       +0.082 ns. Both revisions SIGNOFF PASS (below).

ECO trial on build/rel19's base
-------------------------------

``make eco`` in a clone of build/rel19's checkout (ac9bda2, whose patch
matches its RTL), on rel19's routed database, at 4 threads, to test the
metal-only ECO on the resized spare plan before a signed-off base exists.

- First pass (ac9bda2's scripts): every new cell found a spare (1,039 in the
  plan; 247 cells, 62 nand2, 52 nor2, 55 mux2, 43 flops), but the patch read
  -1.568 ns before spare buffers and -0.527 ns after them, on the confidence
  hold: ``spare_sprinkle31_flop_0`` to ``spare_tracker_flop_0`` through
  spares at the rank site, sprinkle 41, sprinkle 51, the rank site again and
  sprinkles 31 and 30, each ``nand2_1`` driving 0.05 to 0.14 pF. A
  comparator gate had taken a spare 300 um from all three of its pins. The
  route then stopped on all 71 single-pin nets (``[ERROR DRT-0222] Pin
  spare_queue_tie_lo_9/L_LO is not visited by any guide``) and left 624
  nets without wires: marking them special (3ba5140) did not keep them from
  the detailed router.
- Fixes (57df4a9): after its rounds the assignment moves one cell at a time
  to the nearest free spare of its kind (134 moves, 60,408 to 57,912 um of
  distance to the pins); a single-pin net's pin comes off during the route
  and goes back after it. More rounds alone did not help: the fifth round
  rose to 60,658 um.
- Second pass: patch +0.180 ns before spare buffers, +0.661 ns after them
  (loop +0.838 ns); 66 single-pin nets, 633 nets routed with 0 markers, 4
  spare diodes, 0 antenna violations, 54 base nets moved by the router.
  Final database: setup -0.150 ns, the base's own mask-stage miss
  (rel19 -0.139 ns); every other path group as on the base.
  ``signoff run signoff/occlusion_eco.toml --only frozen,goals``: frozen
  passes (5 of 5), ``eco_disturbance`` 0 and ``eco_cells_changed`` 0; the
  other two goal items need figures of checks that this run left out.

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

``build/rel18`` is superseded by ``build/rel23``.

Sign-off of build/rel23
-----------------------

``build/rel23`` is a clean clone of fb32f63 built with ``make finish views``
at 7 threads. Its checkout was then moved to later commits: 684e45a when
the ECO started (ECO scripts, records), a2bdcc6 for a first base sign-off
(base views), stopped at once when ``rebuilt`` reported a pending row under
which nothing failed, bfefb54 for the base's sign-off (pending list),
8430c73 for its second sign-off (one fault's planted load), ba65c81 for the
ECO's sign-off (ECO views, pending list). The ECO's cone step and the steps
after it ran with the two scripts of cc39be4 copied into the checkout, the
same content as that commit. No input of the base layout changed with these
moves.

- ECO, first pass (684e45a): the cone step stopped on ``base nets taken by
  value are not equal to the new nets:
  [('u_boundary_tracker.p_write_pointer[8]', '_000428_')]``. The base named
  ``u_boundary_tracker.writer_state[1]`` ``$_DFFE_PN0P_`` and the patch's
  synthesis ``$_DFFE_PN0N_``; a register's key kept that suffix, since the
  pattern meant to remove it took no underscore, so the register was
  unmatched, 67 registers counted as changed, and a base net matched by
  simulated values alone failed its proof. Fix cc39be4; second pass: 43
  registers added, 22 changed, 0 removed, 40 base nets taken by value and
  proved equal; the refinement moved 169 cells (65,363 to 57,152 um), patch
  +0.527 ns with spare buffers; 641 nets routed, 53 single-pin nets, 0
  markers, 0 antenna violations, 77 base nets moved by the router; final
  setup +0.082 ns, hold +0.049 ns (flow figures).
- ``make signoff-base SIGNOFF_ARGS=--record``, first run (bfefb54): SIGNOFF
  FAIL, 29 passed: ``faults`` found ``sram_read_enable_slew`` undetected,
  since its 0.2 pF on band 2's read enable gave 0.485 ns against the
  0.595 ns limit with this layout's stronger driver. The fault now plants
  0.4 pF (8430c73), and ``signoff run --only faults`` passed 7 of 7.
- Second run (8430c73): **SIGNOFF PASS, 30 checks** (runs/signoff_rel23.txt;
  lock, frozen, levels and record not applicable: the run's folder has no
  locked files beside it, the base freezes nothing, no hardened block, and
  ``--record`` wrote the figures). Setup +0.054 ns, hold +0.040 ns (shift
  mode, fast corner), power 78.73 mW, IR drop 0.088%, cell area
  1,102,781 um2. Every own check passes (runs/own_checks_rel23.txt): skew
  0.392 ns slow and 0.213 ns fast, scan shift, four-state reset, array
  region 47.4%, latency 11 cycles at the last label of a row, SRAM inputs
  at all three corners, spare report (1,039 spares).
- ``make signoff-eco SIGNOFF_ARGS=--record`` (ba65c81): **SIGNOFF PASS, 31
  checks** (runs/signoff_eco_rel23.txt; lock, levels and record not
  applicable). Setup +0.075 ns, hold +0.040 ns, power 78.74 mW; goals
  ``eco_disturbance`` 0 and ``eco_cells_changed`` 0; frozen passes. Every
  own check passes (runs/own_checks_eco_rel23.txt): disturbance 0 of 400,
  scan shift, latency of the patched RTL, spare report (288 used, 80
  freed), base layers (0 differences below Metal1), skew 0.392 ns slow and
  0.212 ns fast, four-state reset, array region 47.4%, SRAM inputs.

- ``signoff run --release`` on both revisions, checkout at 288fa85 (the
  records of this run committed): SIGNOFF PASS, base 31 checks and ECO
  revision 32, ``record`` compared and passing on both; lock and levels not
  applicable, frozen not applicable for the base (runs/release_rel23.txt,
  runs/release_eco_rel23.txt).

The layout pictures are runs/layout.png (base) and runs/layout_eco_rel23.png
(ECO revision); runs/signoff.csv holds both runs' records.
