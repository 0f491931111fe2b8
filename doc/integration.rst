Occlusion classifier integration notes
======================================

The block ``occlusion`` is delivered as a flat hard macro for the top level of
the frame-rate converter. It sits between the motion estimator (north) and
the interpolator (south), with the memory client for boundary history to the
west and the register bus bridge to the east. These notes list what the top
level needs from it and what it must give back. The ports, word formats and
registers are specified in the interface note (Occlusion classifier
interface).

Revisions
---------

Two revisions of the same cell ``occlusion`` are delivered. The ECO revision
``occlusion_eco`` is made from the base revision's routed database by the
functional ECO of the plan (section Functional ECO). Outline, pins, supplies,
clocks and port budgets are the same in both, and at the ports the two differ
only in register address 6.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Revision
     - Run folder
     - Views
     - Address 6 (CONF_THR)
   * - ``occlusion``
     - ``FLOW_DIR`` (``build/flow``)
     - ``make views``
     - Reads 0 and ignores writes
   * - ``occlusion_eco``
     - ``ECO_DIR`` (``build/eco``)
     - ``make views-eco``
     - ``conf_thr`` in bits 5:0, reset value 0

With CONF_THR at its reset value the ECO revision sends exactly the labels
and history of the base revision, so software written for the base revision
runs on both. Software can tell the revisions apart by writing a nonzero
CONF_THR and reading it back, since the base revision reads 0, and must then
write 0 again before the next commit. Both revisions keep the cell name, and
their Liberty libraries have the same names, so a timing session at the top
level loads the views of one revision only.

Views
-----

``make views`` writes the views of the base revision into
``$(FLOW_DIR)/views/``, and ``make views-eco`` writes those of the ECO
revision into ``$(ECO_DIR)/views/`` with the same rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``occlusion.gds``
     - Final layout with fill, streamed by KLayout from the routed database,
       with the kit's SRAM layouts merged in
   * - ``occlusion.lef``
     - Abstract with signal pins on Metal2 and Metal3, supply pins on
       TopMetal1, and obstructions over the whole outline on Metal1 to
       TopMetal1
   * - ``occlusion_slow.lib``, ``occlusion_typ.lib``, ``occlusion_fast.lib``
     - Timing models of the functional mode at 1.08 V and 125 C, 1.20 V and
       25 C, and 1.32 V and -40 C
   * - ``occlusion.v``
     - Final netlist with scan chains and the clock tree, without fill cells
   * - ``occlusion_slow.spef``, ``occlusion_typ.spef``,
       ``occlusion_fast.spef``
     - Extracted parasitics. The typical file comes from the kit's
       extraction rules, and the slow and fast files scale its capacitance by
       1.12 and 0.88, as sign-off does.
   * - ``occlusion_func.sdc``, ``occlusion_shift.sdc``
     - The sign-off constraints of each mode, written by the timer from the
       final database, for flat timing with the netlist and SPEF

The timing models are written by ``write_timing_model`` in OpenROAD:

- Each model comes from a session with only its own corner loaded. With
  several corners in one session the fast model gets the slow corner's
  clock-to-output, which hides hold misses at the top level.
- The models read the functional constraints through
  ``constraints/views/func.sdc``, which leaves out ``set_driving_cell``. The
  timer counts a port's driving cell into every arc from that port, so the
  sign-off driver would be counted again behind the top level's own driver.
  In build/s10 it had made every ``core_clk`` clock-to-output 0.21 ns longer
  at the slow corner and 0.06 ns longer at the fast corner (0.14 ns and
  0.05 ns for ``reg_clk``).
- The timer sets the port delays, output loads and derates of the SDC aside
  while it writes a model. The models therefore hold no on-chip variation,
  and the top level applies its own 5% derate.
- A clock-to-output arc is the latest arrival at its corner, and every setup
  and hold value is a single number for the corner.
- The models cover the functional mode (``scan_en`` and ``test_mode`` at 0).
  Shift timing is checked with the netlist, the SPEF and
  ``occlusion_shift.sdc``.

The mode SDCs give the port delays with a ``-reference_pin`` on the port
register nearest the mean clock arrival, chosen on the extracted wires of
both corners. That pin exists only in the netlist, so these files serve flat
timing and not a run on the Liberty models.

Shared base layers
------------------

Since release 1.1 both revisions are delivered on shared base layers. The ECO revision
differs from the base in the metal and via layers only (Metal1 to TopMetal2
and Via1 to TopVia2), so one base-layer mask set serves both and the
revision is chosen in the metal masks. The ECO logic is therefore built from
cells that the base revision already places, its spare cells among them. In
release 1.0 (build/rel7) the ECO revision places new cells of its own, so
its base layers differ from those of the base revision.

The LEF abstract has the same outline and pins for both revisions. The two
LEF files of build/rel34 are identical, and the frozen check of every ECO
sign-off holds the outline, the pins and their order.

The ECO logic (the CONF_THR register, the confidence compares and the hold
of the tracked velocity) adds no port, and every path through it starts and
ends at a register inside the block. It therefore neither adds nor removes
a Liberty arc, and the arcs change in value only, where the ECO's wiring
changes a load or a route. In build/rel34 the two models of each corner hold
the same pins and arcs.

.. list-table:: Views of the two revisions (views/base and views/eco from run build/rel34)
   :header-rows: 1
   :widths: 20 35 45

   * - View
     - Same in both
     - Differs
   * - LEF abstract
     - The whole file: the two committed LEF files are byte-identical
     - Nothing
   * - Liberty models
     - Pins, arcs and table structure at each corner (a comparison of the
       two files with every number masked, outside the repository's checks)
     - 2,644, 2,601 and 2,586 of 7,572 numbers at the slow, typical and
       fast corners, by at most 0.048, 0.027 and 0.020 in the library's
       units (ns, pF)
   * - GDS
     - Every layer below Metal1, Cont included: ``make
       check-eco-base-layers`` on build/rel34's ECO revision found 0
       differences
       (runs/own_checks_eco_rel34.txt)
     - Metal1 to TopMetal2 and Via1 to TopVia2: the wiring of 740 nets,
       655 changed nets routed again and 85 base nets that the router moved
       (route report of build/rel34's ECO revision)

Placement and pins
------------------

The outline is 4,102.69 x 1,043.56 um, and the block is placed in its R0
orientation so that each port group faces its partner. Pins are 0.2 um wide
and reach 1 um into the block. Positions are from the LEF of build/rel34; the LEF of its ECO
revision is the same file, and sign-off's frozen check keeps the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``vec_*``, ``core_clk``, ``core_rst_n``
     - north
     - Metal2
     - x = 2,026 to 2,205
   * - ``lab_*``
     - south
     - Metal2
     - x = 2,027 to 2,204
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - south
     - Metal2
     - x = 3,813 to 4,076
   * - ``hist_out_*``, ``hist_in_*``
     - west
     - Metal3
     - y = 216 to 827
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - east
     - Metal3
     - y = 216 to 827

Signals use Metal1 to Metal5 inside the block. TopMetal2 is free for the top
level over the whole block.

Power
-----

The block's supply pins are its TopMetal1 straps, 54 for ``VDD`` and 54 for
``VSS``, 3 um wide and running north to south over the full height at a pitch
of 75.6 um for each net. The top level joins them from TopMetal2 straps that
cross them. ``VDD`` feeds the cells and the SRAM arrays (``VDDARRAY!`` is
joined to ``VDD`` inside).

The static IR-drop limit of 3% per rail covers the block from its TopMetal1
pins down. Sign-off of build/rel34 read 0.120% (1.44 mV) with ideal supplies
at those pins for the base, and 0.120% for the ECO revision. Drops add across levels, so the top level's grid must keep its
own drop to the TopMetal1 pins within the chip budget less the block's 3%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 8.42 ns
     - 118.8 MHz, a tenth of the 4K120 pixel clock. All streams are
       synchronous to it.
   * - ``reg_clk``
     - 20 ns
     - Asynchronous to ``core_clk``. The register port is synchronous to it.

In scan shift both clocks run at 40 ns. Port delays are budgeted against the
mean clock arrival at the block's port registers. The top level must
therefore clock its own registers on these paths at that arrival, within the
skew of its tree, which means it drives the block's clock pin early by the
block's insertion delay. The models give that delay and the pin load:

.. The tables below are generated: make view-figures (tools/view_figures.py)
   prints them from the Liberty views of each revision.

.. list-table:: Clock pins in the timing models of build/rel34 (base)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion to its sinks, rising edge (ns)
     - 3.43 to 3.82
     - 2.22 to 2.48
     - 1.55 to 1.76
   * - ``reg_clk`` insertion to its sinks, rising edge (ns)
     - 0.79 to 0.86
     - 0.51 to 0.56
     - 0.35 to 0.40
   * - ``core_clk`` pin capacitance (pF)
     - 0.105
     - 0.099
     - 0.094
   * - ``reg_clk`` pin capacitance (pF)
     - 0.063
     - 0.062
     - 0.061

.. list-table:: Clock pins in the timing models of build/rel34's ECO revision (ECO)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion to its sinks, rising edge (ns)
     - 3.43 to 3.83
     - 2.22 to 2.48
     - 1.55 to 1.76
   * - ``reg_clk`` insertion to its sinks, rising edge (ns)
     - 0.80 to 0.87
     - 0.52 to 0.56
     - 0.36 to 0.40
   * - ``core_clk`` pin capacitance (pF)
     - 0.105
     - 0.099
     - 0.094
   * - ``reg_clk`` pin capacitance (pF)
     - 0.067
     - 0.065
     - 0.064

Resets
------

Each reset is asserted asynchronously and released through two flops of its
own clock, so the top level needs no synchronizer of its own. Each must be
held low for at least 200 ns with both clocks running. Assertion is timed to
the synchronizer flops within one period of its clock (8.42 ns for
``core_rst_n``, 20 ns for ``reg_rst_n``) and has no hold check. With
``test_mode`` at 1 the release flops are bypassed, and the tester times each
reset pin as an input of its own clock.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside delay
     - Clock
   * - ``vec_*``
     - 3.4 ns
     - ``core_clk``
   * - ``lab_*``
     - 3.4 ns
     - ``core_clk``
   * - ``hist_*``
     - 4.6 ns
     - ``core_clk``
   * - ``reg_*``
     - 9.0 ns
     - ``reg_clk``
   * - ``scan_*``, shift
     - 25% of 40 ns
     - either

Every output comes from a flop. ``lab_ready`` and ``hist_out_ready`` drive
the output registers' advance directly, so the top level must meet their
3.4 ns and 4.6 ns input budgets. The block was signed off with
``sg13g2_buf_4`` driving every input, the clock pins included, and with 20 fF
on every output. A weaker driver or a larger load must be timed with the
views.

.. list-table:: Port timing in the models of build/rel34 (base), outputs at 20 fF (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc, from the clock pin
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` to ``vec_ready``, ``lab_*``, ``hist_*`` outputs
     - 4.13 to 5.25
     - 2.66 to 3.38
     - 1.87 to 2.37
   * - ``reg_clk`` to ``reg_ack``, ``reg_rdata``
     - 1.32 to 1.91
     - 0.84 to 1.18
     - 0.57 to 0.77
   * - Setup of ``vec_*``, ``lab_ready``, ``hist_*`` inputs
     - -2.61 to 0.07
     - -1.71 to -0.05
     - -1.20 to -0.15
   * - Hold of ``vec_*``, ``lab_ready``, ``hist_*`` inputs
     - 2.19 to 2.70
     - 1.42 to 1.75
     - 1.05 to 1.24
   * - Setup of ``reg_*`` inputs
     - -0.28 to 0.37
     - -0.20 to 0.20
     - -0.16 to 0.11
   * - Hold of ``reg_*`` inputs
     - -0.28 to 0.39
     - -0.15 to 0.26
     - -0.09 to 0.19

.. list-table:: Port timing in the models of build/rel34's ECO revision (ECO), outputs at 20 fF (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc, from the clock pin
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` to ``vec_ready``, ``lab_*``, ``hist_*`` outputs
     - 4.12 to 5.25
     - 2.66 to 3.38
     - 1.87 to 2.37
   * - ``reg_clk`` to ``reg_ack``, ``reg_rdata``
     - 1.32 to 1.93
     - 0.85 to 1.19
     - 0.57 to 0.77
   * - Setup of ``vec_*``, ``lab_ready``, ``hist_*`` inputs
     - -2.61 to 0.07
     - -1.71 to -0.05
     - -1.20 to -0.15
   * - Hold of ``vec_*``, ``lab_ready``, ``hist_*`` inputs
     - 2.19 to 2.70
     - 1.42 to 1.75
     - 1.05 to 1.24
   * - Setup of ``reg_*`` inputs
     - -0.28 to 0.36
     - -0.20 to 0.20
     - -0.16 to 0.11
   * - Hold of ``reg_*`` inputs
     - -0.27 to 0.39
     - -0.14 to 0.26
     - -0.08 to 0.19

The largest setup value on ``core_clk`` belongs to ``lab_ready``, which
drives the output register's enable logic.

Test
----

Full scan uses eight chains. Chains 0 to 6 hold the ``core_clk`` flops and
chain 7 the ``reg_clk`` flops. ``scan_in[n]`` and ``scan_out[n]`` are the
ends of chain n. ``scan_en`` and ``test_mode`` must be 0 in functional mode.
With ``test_mode`` at 1 the SRAM enables are held low and the reset
synchronizers are bypassed.

Models and estimates
--------------------

The kit characterizes both SRAMs (``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_1P_512x32_c2_bm_bist``) at the slow, typical and fast corners,
so no timing model rests on a typical-only SRAM view. The SRAMs are
abstracts everywhere else, and the figures that depend on them are
estimates:

- The fast SRAM view is characterized at -55 C while the standard cells'
  fast view is at -40 C. The fast model mixes the two, so its SRAM paths are
  an estimate.
- The SPEF holds the wires up to the SRAM pins. Coupling to the SRAMs'
  inner layout is not extracted, because extraction sees only their LEF.
- DRC and LVS treat the SRAMs as black boxes, and the GDS holds the kit's
  layouts unchanged.

Not checked
-----------

- No top-level run has read the views. The Liberty models have not been
  compared with flat timing of the netlist and SPEF.
- The LEF has not served a top-level route or a power grid. Its TopMetal1
  obstruction covers the whole outline, the supply pins included, and the
  connection from TopMetal2 was not tried.
- The Liberty models declare ``VDD`` and ``VSS`` as ordinary input pins with
  no capacitance, and carry no ``pg_pin`` groups and no slew or capacitance
  limits on their pins.
- The LEF and Liberty views are committed under ``views/`` and each
  sign-off compares them with its build (``[[rebuilt]]``). Both copies are
  those of run build/rel34 (base and ECO revision), and have been compared
  only with that run. The clock and port tables above are printed from the
  same views.
- The ECO revision's models differ from the base's by up to 0.05 ns at the
  slow corner in some arcs (a masked comparison of the two files, above).
  A top level closed on one revision's views has not been timed with the
  other's.
