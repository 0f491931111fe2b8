Placed timing of the trial netlist
==================================

The trial netlist was taken through floorplan, grid, global and detailed
placement with setup repair (``make place``), and timed at the slow corner
(1.08 V, 125 C) with 5% OCV, the specification's uncertainty and ideal
clocks. The target for the trial netlist is a worst ``core_clk`` setup slack
of at least -0.42 ns, 5% of the 8.42 ns period.

First placement
---------------

The first full placement, at ``CAND_COLS`` 3 and without setup repair, missed
by 11.7 ns (run ``build/flow``). The worst groups were the minimum trees and
the projectors::

    kind             worst_ns endpoints   failing
    projector         -11.697      2921       178
    trees             -10.796      6532       544
    array_entry        -1.895      1534       137
    ports              -2.173      1352        70

On the worst tree path 31 gates took 11.7 ns, and fanout buffers on wide
select nets took another 11 ns. The projector muxed ``cur_set`` into the
multiply in the same cycle, about 18 ns in all.

Causes and fixes
----------------

- Setup repair was added to the placement stage. The first repair strung
  40 ``rebuffer`` cells in series on one tree path (run ``build/place_try1``).
- ``CAND_COLS`` went to 2, as the sizing record explains (``sizing.rst``).
- The trees became an all-pairs cost comparison in cycle 4 with one-hot
  selects in cycles 5 and 7, and the projector's phase digits are loaded
  between frames, so the multiply no longer waits on a select.
- Synthesis maps wide adders to Han-Carlson carry trees instead of ripple
  chains.
- Setup repair got its buffering move back. Without it the array's fanout
  trees stayed on ``sg13g2_buf_1``.
- The output queues pick their next word without the pop, so ``lab_ready``
  and ``hist_out_ready`` only open the head register's enable.
- The band SRAMs' capture flops are moved beside their read data pins after
  global placement. They had been placed up to 1.2 mm away, behind six
  ``buf_4`` stages.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Cell area (um2)
   * - ``build/flow``
     - first placement, CAND_COLS 3, no setup repair
     - -11.70
     - -5,678
     - 0
     - 2,480,431 (with macros)
   * - ``build/place_try1``
     - setup repair, CAND_COLS 3
     - -7.64
     - -3,753
     - 0
     - 2,441,268
   * - ``build/place_try2``
     - CAND_COLS 2, repair without buffering
     - -5.08
     - -692
     - 0
     - 2,249,852
   * - ``build/arr/try7``
     - all-pairs trees, phase ahead of the frame
     - -2.25
     - -34
     - 0
     - 2,293,913
   * - ``build/place_try3``
     - Han-Carlson adders, repair without buffering
     - -3.91
     - -654
     - 0
     - 2,301,448
   * - ``build/place_try4``
     - Han-Carlson adders, repair with buffering
     - -0.97
     - -145
     - 0
     - 2,307,223

The next runs, on the RTL with the rebuilt output queues, gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Worst group
   * - ``build/place_try5``
     - capture flops beside the SRAM pins
     - -1.43
     - -54
     - projector; SRAM read now +0.96
   * - ``build/place_try6`` (first)
     - single-load rebuffer chains removed after repair
     - -2.03
     - -12
     - projector
   * - ``build/place_try6`` (second)
     - chains kept, a sizing-only repair after legalization
     - -2.20
     - -6
     - projector; every other group at -0.13 or better

Removing the chains undid more than it saved: repair had reached -0.87 ns
with eight failing endpoints before the removal, and -1.97 after it. In the
last run every failing path but ten starts at the projectors' 15 phase-digit
flops, which drive about 300 loads through fanout trees::

    kind             worst_ns endpoints   failing
    projector          -2.198      1810        10
    trees              -0.125      4526        23
    e_stage            -0.055        98         1
    array_entry        -0.032      1024         2
    ports               0.027      1446         0
    sram_read           0.956       576         0

Those digits load only between frames, and the issue point moves
``cur_set`` at least three cycles before a frame's first column, so they
are settled a full cycle before any column uses them. An assertion in
``cand_window`` holds the design to that in every bench run (it fired at
once when inverted), and the constraints give the digits' paths two cycles.

With that exception (run ``build/place_try8``) the placed design meets the
trial netlist's target::

    worst slack max -0.155
    tns max -1.444
    kind             worst_ns endpoints   failing
    trees              -0.155      4526        22
    array_entry        -0.082      1024         2
    e_stage            -0.075        98         2
    projector          -0.011      1810         1
    ports               0.033      1443         0
    sram_read           0.958       576         0
    tracker_loop        0.717        32         0

Once the scan chains were stitched by location inside the placement stage
(commit ``dd82f70``), a clean clone's CI run of ``b06f64a`` placed the design
at -0.128 ns (TNS -1.271 ns), and its floorplan and scan check passed.

Global routing of the unstitched placement has no overflow (34.7% usage, 6.34 m of
wire). The loop keeps 0.72 ns, more than the 0.5 ns reserved for the ECO.
Not run on it: the clock tree, hold at either corner, routing and sign-off.

Overflow is from a global route of the placed database (``make
place-reports``). The same RTL placed three times moved by up to 1 ns, so a
single run decides little below that.
