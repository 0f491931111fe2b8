Runs
====

Every run that decided something, in order. Stage is the last stage that the
run reached. Slack is at the slow corner with 5% OCV, with ideal clocks up to
placement and with the built tree after it, at the last stage reached; TNS and
hold in ns (hold at the fast corner after the tree), overflow from global
route. The records
beside this table give the causes and fixes. In the report excerpts, paths
are given relative to the run's checkout.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area with macros (um2)
   * - ``build/size_cc2``, ``_cc3``, ``_cc4``
     - ``sizing.rst``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``build/flow``
     - ``place_timing.rst``
     - placement
     - -11.70
     - -5,678
     - not run
     - 0
     - not run
     - 2,480,431
   * - ``build/place_try1``
     - ``place_timing.rst``
     - placement
     - -7.64
     - -3,753
     - not run
     - 0
     - not run
     - 2,441,268
   * - ``build/place_try2``
     - ``place_timing.rst``
     - placement
     - -5.08
     - -692
     - not run
     - 0
     - not run
     - 2,249,852
   * - ``build/arr/try7``
     - ``place_timing.rst``
     - placement
     - -2.25
     - -34
     - not run
     - 0
     - not run
     - 2,293,913
   * - ``build/place_try3``
     - ``place_timing.rst``
     - placement
     - -3.91
     - -654
     - not run
     - 0
     - not run
     - 2,301,448
   * - ``build/place_try4``
     - ``place_timing.rst``
     - placement
     - -0.97
     - -145
     - not run
     - 0
     - not run
     - 2,307,223
   * - ``build/place_try5``
     - ``place_timing.rst``
     - placement
     - -1.43
     - -54
     - not run
     - 0
     - not run
     - 2,296,422
   * - ``build/place_try6``
     - ``place_timing.rst``
     - placement
     - -2.20
     - -6
     - not run
     - 0
     - not run
     - 2,296,620
   * - ``build/place_try8``
     - ``place_timing.rst``
     - placement
     - -0.155
     - -1.4
     - not run
     - 0
     - not run
     - 2,296,039
   * - ``build/backend/full``
     - ``clock_tree.rst``
     - clock tree
     - -0.212
     - -0.414
     - +0.034
     - 1 track at a few places
     - not run
     - not read
   * - ``build/backend/full``
     - ``route_first.rst``
     - finish (GDS)
     - -2.963
     - -268.8
     - -0.065
     - 0
     - 0 router markers
     - not read
   * - ``build/s1``
     - ``route_slew.rst``
     - detailed route
     - -1.162
     - -81.0
     - -0.037
     - 0
     - 0 router markers
     - 2,455,424 after the clock tree
   * - ``build/s2``
     - ``place_io.rst``
     - global route (stopped)
     - -1.621
     - -60.5
     - -0.202
     - 0
     - not run
     - not read
   * - ``s4``
     - ``place_io.rst``
     - global route (stopped)
     - -2.144
     - -36.1
     - -0.139
     - 0
     - not run
     - not read
   * - ``s6``
     - ``place_io.rst``
     - post-route repair (stopped)
     - -0.943
     - -39.4
     - +0.021
     - 0
     - 0 router markers
     - not read
   * - ``build/s7``
     - ``signoff_first.rst``
     - sign-off
     - -0.370
     - -1.04
     - -0.090
     - 0
     - see record
     - 2,482,758 (final)
   * - ``build/s8``
     - ``signoff_first.rst``
     - sign-off
     - -0.898
     - -5.54
     - -0.019
     - 0
     - 0 markers (main rules)
     - see record
   * - ``build/s9r``
     - ``route_repair.rst``
     - sign-off, part
     - -0.394
     - -1.39
     - met
     - 0
     - not run
     - not read
   * - ``build/s9``
     - ``signoff_second.rst``
     - sign-off
     - -0.362
     - -0.521
     - +0.024
     - 0
     - 0 markers (main rules)
     - 1,191,700 standard cells
   * - ``build/s10``
     - ``signoff_second.rst``
     - sign-off
     - +0.034
     - 0
     - -0.041
     - 0
     - 0 markers (main rules)
     - 1,188,600 standard cells
   * - ``build/eco_t1``
     - ``closure_stages.rst``
     - timing ECO on ``build/s10``
     - +0.035
     - 0
     - +0.034
     - -
     - 0 router markers
     - not read
   * - ``build/place_p1``
     - ``closure_stages.rst``
     - clock tree
     - -0.242
     - -1.08
     - +0.038
     - not run
     - not run
     - not read
   * - ``build/release1``
     - ``signoff_third.rst``
     - global route (stopped, GRT-0183)
     - -
     - -
     - -
     - -
     - not run
     - not read
   * - ``build/release2``
     - ``signoff_third.rst``
     - first repair round (second stopped, DRT-0222)
     - -0.275
     - -0.349
     - +0.008
     - 0
     - 0 router markers
     - not read
   * - ``build/eco_t2``
     - ``signoff_third.rst``
     - timing ECO on ``build/release2``
     - -0.044
     - -0.044
     - +0.036
     - -
     - 0 router markers
     - not read
   * - ``build/release3``
     - ``signoff_third.rst``
     - sign-off, SIGNOFF PASS
     - +0.009
     - 0
     - +0.004
     - 0
     - 0 markers (main rules)
     - 1,211,400 standard cells
   * - ``build/place_p2``
     - ``signoff_third.rst``
     - clock tree
     - -0.242
     - -1.00
     - not read
     - not run
     - not run
     - not read
   * - ``build/rel4``
     - ``signoff_fourth.rst``
     - final database (stopped in the views)
     - +0.013
     - 0
     - +0.049
     - 0
     - 0 router markers
     - not read
   * - ``build/tie1``
     - ``signoff_fourth.rst``
     - placement
     - -0.018
     - -0.049
     - not run
     - not run
     - not run
     - not read
   * - ``build/rel6``
     - ``signoff_fourth.rst``
     - sign-off, SIGNOFF PASS, every own check passes
     - +0.068
     - 0
     - +0.018 (sign-off)
     - 0
     - 0 markers (main rules)
     - 1,131,070 standard cells
   * - ``build/eco4``
     - ``eco_rel6.rst``
     - ECO revision on ``build/rel6``, sign-off (frozen fails)
     - +0.042
     - 0
     - +0.020 (sign-off)
     - -
     - 0 markers (main rules, release run)
     - 1,139,020 standard cells
   * - ``build/eco5``
     - ``eco_rel6.rst``
     - ECO revision on ``build/rel6``, release run SIGNOFF PASS, every own check passes
     - +0.042
     - 0
     - +0.020 (sign-off)
     - -
     - 0 markers (main rules)
     - 1,139,020 standard cells
   * - ``build/rel7``
     - ``signoff_rel7.txt``
     - clean-checkout ``make signoff`` of both revisions, SIGNOFF PASS on both, every own check passes; databases equal to ``build/rel6`` and ``build/eco5``
     - +0.068 / +0.042
     - 0
     - +0.018 / +0.020 (sign-off)
     - -
     - 0 markers (main rules)
     - 1,131,070 / 1,139,020 standard cells
   * - ``build/need``
     - ``spare_need.rst``
     - synthesis of the ECO patch onto the spare kinds and its cones against ``build/rel6``: 275 cells added, 90 freed
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``build/b11a``
     - ``base_b11a.rst``
     - base of release 1.1 with spares and decap, sign-off: 29 checks pass with DRC and LVS, slack fails by 0.9 ps
     - -0.001
     - -0.001
     - +0.020 (sign-off)
     - 0
     - 0 markers (main rules)
     - 1,149,655 with macros (sign-off)
   * - ``build/b11a``, second pass
     - ``base_b11a.rst``
     - timing ECO stage and after again with the setup trigger (36f068c): SIGNOFF PASS, 31 checks
     - +0.033 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0 markers (main rules)
     - 1,149,649 with macros (sign-off)
   * - ``build/b11a`` ECO
     - ``eco_b11a.rst``
     - metal-only ECO on the 1.1 base, four runs: held route stopped (53 markers at best); route in the database clean but five nets over the fanout limit; fanout split around the mean stalled in the router; local groups routed to 0 markers
     - +0.503 (patch, placement estimate)
     - -
     - +0.126 (patch, estimate)
     - -
     - 0 router markers
     - no cell added
   * - ``build/rel11``
     - ``signoff_rel11.txt``, ``own_checks_rel11.txt``
     - clean clone of 36f068c, ``make signoff``: base 1.1 SIGNOFF PASS, 30 checks, every own check passes
     - +0.033 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0 markers (main rules)
     - 1,149,649 with macros (sign-off)
   * - ``build/rel12``
     - ``boundary_labels.rst``
     - clock tree (stopped)
     - -4.67
     - -
     - -
     - -
     - not run
     - -
   * - ``build/rel13``
     - ``boundary_labels.rst``
     - detailed route (stopped)
     - -3.77 (global route)
     - -
     - -0.076
     - 0
     - not run
     - -
   * - ``build/rel14``
     - ``boundary_labels.rst``
     - global route (stopped)
     - -0.754
     - -
     - -0.083
     - 0
     - not run
     - -
   * - ``build/rel15``
     - ``boundary_labels.rst``
     - final (second repair rerun with c2276bf)
     - -0.499
     - -1.836
     - +0.051
     - 0
     - not run
     - -
   * - ``build/rel16``
     - ``boundary_labels.rst``
     - global route (stopped)
     - -1.590
     - -44.570
     - -0.041
     - 0
     - not run
     - -
   * - ``build/rel17``
     - ``boundary_labels.rst``
     - detailed route (stopped)
     - -1.111 (global route)
     - -
     - -0.016
     - 0
     - not run
     - -
   * - ``build/rel18``
     - ``boundary_labels.rst``
     - sign-off: 27 checks pass with DRC and LVS; slack, rebuilt, faults, record fail
     - -0.667 (sign-off)
     - -1.500
     - +0.046 (sign-off)
     - 0
     - 0 markers (main rules)
     - 1,108,916 (sign-off)
   * - ``build/rel19``
     - ``boundary_labels.rst``
     - final, sign-off not run
     - -0.139
     - -0.392
     - +0.051
     - 0
     - not run
     - -
   * - ``build/rel20``
     - ``boundary_labels.rst``
     - detailed route (stopped at a session's end)
     - -1.314 (global route)
     - -97.629
     - -0.009
     - 0
     - not run
     - -
   * - ``build/rel21``
     - ``boundary_labels.rst``
     - detailed route (stopped)
     - -0.170 (tree)
     - -0.421
     - +0.045
     - -
     - not run
     - -
   * - ``build/rel22``
     - ``boundary_labels.rst``
     - tree (stopped)
     - -0.012 (tree)
     - -0.012
     - +0.040
     - -
     - not run
     - -
   * - ``build/rel23``
     - ``boundary_labels.rst``
     - sign-off: SIGNOFF PASS, 30 checks, DRC and LVS included
     - +0.054 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 1,102,781 (sign-off)
   * - ``build/rel23``, ECO revision
     - ``boundary_labels.rst``
     - sign-off: SIGNOFF PASS, 31 checks, DRC and LVS included
     - +0.075 (sign-off)
     - 0
     - +0.040 (sign-off)
     - -
     - 0 (sign-off ``drc``)
     - 1,102,781 (sign-off)
   * - ECO trial on ``build/rel19``
     - ``boundary_labels.rst``
     - ECO final; frozen and goals only
     - -0.150 (the base's miss)
     - -0.420
     - +0.050
     - -
     - 0 markers (ECO route)
     - -
   * - ``build/rel24``
     - ``hole_rule.rst``
     - final (superseded), ECO trial
     - +0.095 (final)
     - 0
     - +0.052
     - 0
     - not run
     - -
   * - ``build/rel25``
     - ``hole_rule.rst``
     - sign-off: SIGNOFF PASS, 30 checks, DRC and LVS included
     - +0.184 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 1,111,600 (sign-off)
   * - ``build/rel25``, ECO revision
     - ``hole_rule.rst``
     - sign-off: SIGNOFF PASS, 31 checks, DRC and LVS included
     - +0.177 (sign-off)
     - 0
     - +0.044 (sign-off)
     - -
     - 0 (sign-off ``drc``)
     - 1,111,600 (sign-off)
   * - ``build/rel26``
     - ``object_holes.rst``
     - tree (stopped)
     - -2.844
     - -
     - -
     - -
     - -
     - -
   * - ``build/rel27``
     - ``object_holes.rst``
     - tree (stopped)
     - -1.764
     - -28.6
     - -
     - -
     - -
     - -
   * - ``build/rel28``
     - ``object_holes.rst``
     - placement (stopped)
     - -2.711
     - -8.470
     - -
     - -
     - -
     - -
   * - ``build/rel29``
     - ``object_holes.rst``
     - tree (stopped)
     - -0.502
     - -1.189
     - -
     - -
     - -
     - -
   * - ``build/rel30``
     - ``object_holes.rst``
     - placement (stopped)
     - -0.255
     - -0.597
     - -
     - -
     - -
     - -
   * - ``build/rel31``
     - ``object_holes.rst``
     - placement (stopped)
     - -0.447
     - -0.786
     - -
     - -
     - -
     - -
   * - ``build/rel32``
     - ``object_holes.rst``
     - placement (stopped)
     - -0.573
     - -1.140
     - -
     - -
     - -
     - -
   * - ``build/rel33``
     - ``object_holes.rst``
     - placement (stopped)
     - -1.015
     - -10.439
     - -
     - -
     - -
     - -
   * - ``build/rel34``
     - ``object_holes.rst``
     - sign-off: SIGNOFF OPEN, 29 checks passed, faults open (pending list)
     - +0.095 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 1,312,319 (sign-off)
   * - ``build/rel34``, ECO revision
     - ``object_holes.rst``
     - sign-off: SIGNOFF PASS, 31 checks, DRC and LVS included
     - +0.094 (sign-off)
     - 0
     - +0.024 (sign-off)
     - -
     - 0 (sign-off ``drc``)
     - 1,312,319 (sign-off)
