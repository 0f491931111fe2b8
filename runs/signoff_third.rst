Third sign-off: from a clean checkout
=====================================

Each run here is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of main, with ``build/`` linked to an empty folder, at 7 threads. The first
two stopped in the flow; their causes and the fixes that followed are below.

build/release1 (commit 2a69c3c)
-------------------------------

The first clean run with the SRAM input buffers, the ``sg13g2_buf_8`` leaves
and the timing ECO stage. Placement matched ``build/s10`` (-0.046 ns) and
placed all 666 SRAM input buffers. Global routing stopped in the antenna
repair ahead of detailed routing:

::

   [INFO GRT-0015] Inserted 5 diodes.
   [ERROR GRT-0183] Net clknet_1_0_2_u_vec_ingest.east_clk: heap underflow during 3D maze routing.

The net joins five tree buffers within 60 um, just below ``u_band_2``'s pin
row, and carried the double trunk rule, as did all 836 nets that drive only
tree buffers. A short net between neighbouring buffers gains nothing from
the rule, and the rows beside the SRAM pins are now fuller. Since 5ed69a5
the rule goes only to trunk nets that span 200 um or more (158 nets in the
next run).

build/release2 (commit 5ed69a5)
-------------------------------

Global routing passed with no overflow and no router error. The flow's
figures, slow corner setup and fast corner hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``build/s10`` setup (ns)
     - ``build/release2`` setup (ns)
     - ``build/release2`` hold, fast (ns)
   * - Placement
     - -0.046
     - -0.046
     - not repaired
   * - Clock tree
     - -0.172
     - -0.242
     - +0.038
   * - Global route
     - -0.556
     - -0.526
     - -0.055
   * - Detailed route, extracted
     - -0.294
     - -0.590
     - -0.026
   * - First repair round, extracted
     - -0.028
     - -0.275
     - +0.008

The worst path after the first round ran from ``col_vec[131]`` into the
window's ``live_next`` logic through ``fanout45938``, an
``sg13g2_dlygate4sd3_1`` driving eight gates at 0.188 pF, with 1.18 ns of
slew and 1.45 ns of delay. ``repair_design`` had taken the delay cell as its
smallest buffer for fanout repair at placement, since ``sg13g2_buf_1`` and
``_2`` are out of the repairs: 19 such cells at placement, and 19 in the final database of
``build/s10``. Since 408970d the three delay cells are dont_use in every
repair and freed only for the hold repairs, and the timing ECO stage sizes
for setup if the last reroute left a miss.

The second repair round then stopped:

::

   [ERROR DRT-0222] Pin delaybuf_23_core_clk_near_route_0/X is not visited by any guide

The first round had given three slow clock sinks a buffer of their own
(``delaybuf_23_core_clk_near_route_0``). The second found the same three
still over 0.18 ns and moved all of them to a new buffer, which left the
first one's output with no load, so the router had no guide for its pin.
Since c6dccdc a net whose every sink is slow keeps its sinks.

The first round's database of ``build/release2`` (setup -0.275 ns) served
to try the timing ECO stage's sizing as run ``build/eco_t2``.
