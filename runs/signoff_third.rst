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

build/eco_t2
------------

The timing ECO stage of a3902ea on the first-round database of
``build/release2`` (setup -0.275 ns, three clock nets left open by that
round) took four tries, each stopped at a fault of the stage itself: no wire
RC for the resizer (RSZ-0089), the resizer crashing with the global routes
closed (signal 11), and the open nets not routed again (DRT-0206
checkConnectivity on ``clknet_1_1_1_u_vec_ingest.u_west_gate.gated_clk``).
With the three fixes (a3902ea, 811c83a, 94786ad) it routed the open nets again (0
left, 0 markers), sized the design to +0.018 ns by estimate, which read
-0.044 ns once extracted, and took fast hold from +0.008 to +0.036 ns. Sizing
now keeps a margin of 0.1 ns.

build/release3 (commit a3902ea, then f65c651)
---------------------------------------------

The clean clone of a3902ea ran the whole flow and sign-off in one
``make signoff``. The flow's figures, slow corner setup and fast corner hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold, fast (ns)
     - Other
   * - Placement
     - -0.134 / not read
     - not repaired
     - 666 SRAM input buffers
   * - Clock tree
     - -0.533 / -3.47
     - +0.042
     - 158 trunk nets with the double rule
   * - Global route
     - -0.633 / -6.97
     - -0.105
     - overflow 0
   * - Detailed route, extracted
     - -0.184 / -0.659
     - -0.023
     - 0 markers, 0 antenna nets
   * - First repair round
     - +0.009 / 0
     - -0.060
     - 7 delay cells, 733 nets routed again
   * - Second repair round
     - +0.009 / 0
     - -0.080
     - 2 open clock nets routed again, 3 delay cells
   * - Timing ECO stage
     - +0.009 / 0
     - +0.004
     - 35 delay cells, 1 SRAM input buffer, 0 markers

The first pass of sign-off failed on routing, LVS and parasitics: 36 nets
that the timing ECO stage of a3902ea had added (its delay cells and one SRAM
buffer) were open, since that version opened the incremental global route
only after its edits. Slack and electrical passed, so their pending rows
came out. The clone was then brought to f65c651, whose only changes to the
flow's inputs are the fixes of the timing ECO stage in 811c83a and 94786ad, found in
``build/eco_t2``; make reran that stage and everything after it, and nothing
before it. Since the stages before it read the same inputs, the result is the
one that a clean clone of f65c651 would give at 7 threads.

Sign-off of the second pass, modes ``func`` and ``shift``, slow, typical and
fast corners, DRC and LVS included (excerpt in ``signoff_release3.txt``)::

   SIGNOFF PASS occlusion: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.009 ns and hold +0.004 ns (sign-off's own extraction), power
82.1 mW, wire length 5.73 m. The lock check is not applicable in the clone,
which has no lock folder beside it; CI compares the lock on every landing.

The own checks (``own_checks_release3.txt``) pass except the array region's
density: core skew 0.583 ns slow and 0.272 ns fast over 6,832 sinks with the
SRAM clock pins, port registers within 0.250 ns; scan shift on all 8 chains;
four-state reset on the netlist; band read to label within 12 cycles; every
SRAM input group within its limit at each corner, the data inputs at 0.112
ns against 0.595 ns (``sram_inputs_release3.txt``).

The array region came to 57.2% against 50%: 53.0% at placement (45.5% in
``build/release2``). With the delay cells kept out of the repairs,
``repair_design`` buffered with ``sg13g2_buf_8`` where it had used
``sg13g2_buf_4`` (93,800 um2 of ``buf_8`` in the region against 13,300), and
sizing added 46,000 um2 of logic there.

build/place_p2
--------------

The next attempt on the density, on main since 4b1641a: the delay cells stay
usable, and each one that ``repair_design`` puts in a
fanout tree is swapped for ``sg13g2_buf_4`` after it. Placed from the power
grid of ``build/release3`` at 4 threads, it swapped 20 cells and gave 45.5%
at placement and 48.7% after the tree, with placed slack -0.025 ns and -0.242
ns after the tree. It has not been routed. It went onto main because CI's
floorplan check on the placed database failed at 53.0% with the flow of
``build/release3``; the signed-off result is therefore rebuilt from f65c651,
not from main.

Not run
-------

No extra DRC rule sets (``extra_rules = false``), no density check. The hold
margin at sign-off is 4 ps, on the thin side of what a top-level's flat
timing may take from it.
