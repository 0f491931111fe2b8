Route with the flow's slew limit
================================

The first route (``route_first.rst``) met its global-route estimate within
0.45 ns and then missed by 2.55 ns once extracted. Its worst path had an
``sg13g2_nor2_1`` driving 0.227 pF at a slew of 2.87 ns::

     2    0.227    2.867    2.359    7.327 ^ _113002_/Y (sg13g2_nor2_1)
     8    0.293    1.848    1.800    9.127 ^ fanout10216/X (sg13g2_buf_1)

The placement estimate had already given that net 0.16 pF of wire, so the
estimate was not the cause. The Liberty slew limit of 2.51 ns let the
repairs leave such loads on weak cells, and at those slews a small change in
load moves a stage by a nanosecond. Run ``build/s1`` took the same netlist
and floorplan through the flow with every repair held to 1.0 ns
(``flow/margins.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``build/backend/full`` WNS / TNS (ns)
     - ``build/s1`` WNS / TNS (ns)
   * - Placement, ideal clocks
     - -0.128 / -1.3
     - -0.188 / -1.6
   * - Clock tree
     - -0.212 / -0.41
     - -0.110 / -0.28
   * - Global route, before its repair
     - not recorded
     - -0.750 / -34.6
   * - Global route, after setup and hold repair
     - -0.45 / -3.2
     - -0.601 / -3.9
   * - Detailed route, extracted
     - -2.550 / -250.9
     - -1.162 / -81.0

After the detailed route of ``build/s1`` there were 0 router markers and 0
antenna nets (first detailed route 1,257 s, all of routing 2,096 s at 8
threads). Hold after extraction was +0.030 ns slow and -0.037 ns fast. By
path group, slow corner, extracted::

    kind             worst_ns endpoints   failing
    trees              -1.162      4066       111
    projector          -0.866      1810         4
    array_entry        -0.733      1409       129
    transport          -0.096      2183         8
    sram_read           0.813       576         0
    tracker_loop        0.811        32         0

The worst path now runs from ``u_proj_rank.cost_eligible[2]`` through three
levels of ``sg13g2_buf_1`` fanout buffers (0.52 ns each) and the one-hot
select to ``u_proj_rank.fg_conf[2]``, which global placement had put at
x = 1,322 um, 1.5 mm west of its select logic. Seven repeaters carry that
wire. Both causes went into the placement stage (``place_io.rst``).

The post-route repair on this database, with the extracted parasitics, first
fixed 259 slew violations and then reached -0.377 ns by sizing before the
touched nets were rerouted. That run was stopped during its incremental
detailed route to free the cores for the placement runs, so it has no
extracted result.

Not run: finish, GDS and sign-off of ``build/s1``. The first detailed route
of this run stopped with STA-0341 because ``flow/route.tcl`` was edited while
it ran. It was routed again from its saved global route (``6_1_grt.odb``) by
the same stage script, and the figures above are from that route. Runs are
now made from a copy of the scripts.
