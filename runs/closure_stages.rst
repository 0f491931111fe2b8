Closing the last misses of build/s10
====================================

Run ``build/s10`` left three misses: hold at the fast corner (-0.041 ns on
``u_band_2`` A_DIN[61]), slew on two ``u_band_2`` data inputs (0.749 and
0.704 ns against 0.595 ns at the slow corner) and the array region's density
(50.4% against 50%). We took each to its cause and tried the fix on a copy of
``build/s10`` before it went into the flow. Two runs decided the changes:
``build/eco_t1`` (the new timing ECO stage on the routed database of
``build/s10``) and ``build/place_p1`` (placement and tree with the SRAM input
buffers and the named leaf buffer, from the power grid of ``build/s10``).

SRAM input slew
---------------

The 64-bit write data leaves one register in the band buffer and reaches all
eight band SRAMs along 3.4 mm. The repairs built trees for it from
``sg13g2_buf_4`` to ``_16``, with up to eight SRAM pins on one net and drivers
up to 1,000 um from the pin. Every repair held routed nets to 0.8 ns, which
is looser than the SRAM pins' own 0.595 ns, and the last reroute moved a few
pins over it. ``tools/report_sram_inputs.tcl`` reads every functional input
group of the ten SRAMs at one corner and fails on a group over its limit. On
the sign-off parasitics of ``build/s10``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst group
     - Slew / limit (ns)
     - Groups over
   * - slow
     - ``u_band_2`` A_DIN
     - 0.749 / 0.595
     - 1 (check fails)
   * - typical
     - ``u_band_2`` A_DIN
     - 0.538 / 0.476
     - 1 (check fails)
   * - fast
     - ``u_band_2`` A_DIN
     - 0.417 / 0.380
     - 1 (check fails)

Every other group had at least 0.15 ns of margin at the slow corner, except
``u_band_1`` A_DIN (0.577 ns). Setup slack on all SRAM inputs was 4.1 ns or
more, so a buffer in front of each pin costs nothing that matters.

The fix is in the distribution, not in the repair. Placement now puts one
``sg13g2_buf_2`` in front of each A_DIN and A_ADDR pin of every SRAM (666
buffers), just outside the halo at the pin's position, so each pin sees one
short wire and the long nets end on cell inputs, whose limit is 2.51 ns. The
first try marked these buffers dont_touch. The tree stage's hold repair then
stopped:

::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'place37705/X'.

because its delay cells for the SRAM data pins had to go between the buffer
and the pin. Without dont_touch the tree stage passed. After the last reroute
the new timing ECO stage buffers any SRAM input that still reads above 80%
of its slow limit.

Hold after the last reroute
---------------------------

The second repair round in ``build/s10`` put its delay cells in before it
routed two open clock nets again, and that reroute moved one SRAM data path
to -0.041 ns. Stage ``6_6_timing_eco`` now follows the mend stage: it reads
the extracted wires of the final routing, inserts a delay cell
(``sg13g2_dlygate4sd1_1``) in front of each endpoint under 0.05 ns at the fast
corner whose setup slack can take it, places the new cells with every other
cell locked, routes only the touched nets and extracts again. The target of
0.05 ns leaves room for the difference between the flow's extraction and
sign-off's, since a margin of 0.03 ns has left nothing at sign-off on this
kit.

Run ``build/eco_t1`` ran that stage on the routed database of ``build/s10``
(16 minutes at 4 threads), with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Fast-corner hold endpoints
     - below 0
     - 0 to 10 ps
     - 10 to 20 ps
     - 20 to 30 ps
     - 30 to 40 ps
     - 40 to 50 ps
     - Worst (ns)
   * - before
     - 1
     - 0
     - 1
     - 5
     - 8
     - 38
     - -0.041
   * - after
     - 0
     - 0
     - 0
     - 0
     - 1
     - 3
     - +0.034

It inserted 59 delay cells and 11 SRAM input buffers, routed 132 nets again
with 0 markers, 0 antenna nets and 0 open nets, and kept setup at +0.035 ns.
The SRAM input report on its database read 0.478 / 0.595 ns slow,
0.404 / 0.476 ns typical and 0.348 / 0.380 ns fast on the worst group, with
no group over its limit. These figures come from the flow's extraction, not
from sign-off.

Array region density
--------------------

The own check measures the cell area inside the central 2,000 x 500 um. In
``build/s10`` it rose from 45.6% at placement to 49.7% after the tree and
50.4% at the end. The tree builder had chosen ``sg13g2_buf_16`` as its leaf
buffer (``CTS-0051 Sink buffer is sg13g2_buf_16``), and clock buffers took
35,500 um2 of the region. The leaf buffer is now named ``sg13g2_buf_8``
(``CTS_SINK_BUFFER``):

.. list-table::
   :header-rows: 1

   * - Array region after the tree
     - ``build/s10``
     - ``build/place_p1``
   * - Density
     - 49.7%
     - 48.7%
   * - Clock ``sg13g2_buf_16`` (um2)
     - 35,495
     - 15,469
   * - Clock ``sg13g2_buf_8`` (um2)
     - 495
     - 11,008
   * - Setup after the tree, slow (ns)
     - -0.172
     - -0.242
   * - Hold after the tree, fast (ns)
     - +0.035
     - +0.038

Placement of ``build/place_p1`` matched ``build/s10`` (-0.046 ns, TNS
-0.139 ns). The weaker leaves cost 0.07 ns of setup after the tree, which the
repairs downstream have recovered from worse in ``build/s10``. The leaves of
the settings copies (``u_vec_ingest.frame_copy``, ``u_frame_queue``,
``committed_set``, ``cur_set``) also keep two places free for the ECO's flops
since this change; ``build/place_p1`` ran before it.

Not checked here
----------------

``build/place_p1`` was not routed. Both runs read the flow's extraction; the
effect at sign-off is judged on the clean-checkout run that follows.
