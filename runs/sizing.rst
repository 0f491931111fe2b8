Sizing by CAND_COLS
===================

The design was synthesized whole at each accepted value of ``CAND_COLS``
with the flow's own synthesis step (``flow/synth.tcl``, slow corner Liberty,
ABC at 8.42 ns), overriding the parameter through the ``CAND_COLS``
variable of ``flow/config.mk``. Cell counts leave out the ABC buffers and tie
cells, which the floorplan step removes or rebuilds.

.. list-table::
   :header-rows: 1

   * - CAND_COLS
     - Candidates
     - Cells (all)
     - Buffers
     - Cells without buffers and ties
     - Flops
   * - 2
     - 20
     - 80,705
     - 40,924
     - 39,779
     - 6,744
   * - 3
     - 30
     - 97,370
     - 49,238
     - 48,130
     - 8,438
   * - 4
     - 40
     - 114,654
     - 57,852
     - 56,800
     - 10,144

Runs: ``build/size_cc2``, ``build/size_cc3`` and ``build/size_cc4``, on the
RTL of commit ``1e2a4ba``.

The window and the array alone, synthesized apart from the rest, came to
27,317 cells at 2, 35,586 at 3 and 43,433 at 4, against the plan's 24,500 for
three columns. The 20 multipliers of the projectors (about 10,000 cells) and
the per-candidate mask and growth logic take most of it.

Every value lies above the 31,000-cell estimate. ``CAND_COLS`` = 2 comes
nearest, so the top's default is 2 and the cases are generated for it. Each
sub-block then sees 20 candidates (five block rows by two columns in each
field), and a sub-block row takes 961 issue cycles.

RTL of the hole rule that follows the own block
-----------------------------------------------

The RTL that is laid out in run ``build/rel25`` (commit 62b093d) was
synthesized in the same way. The value 2 comes from that run's own
synthesis, 3 and 4 from runs ``build/size_cc3`` and ``build/size_cc4`` in a
clone of the same commit. Commit 66b277f, whose holes took both axes of the
distance as growth, gave 44,006, 58,639 and 73,775 (run ``build/rel24`` and
two runs in a clone of it).

.. list-table::
   :header-rows: 1

   * - CAND_COLS
     - Cells (all)
     - Buffers
     - Cells without buffers and ties
     - Flops
   * - 2
     - 88,265
     - 44,735
     - 43,528
     - 6,595
   * - 3
     - 117,519
     - 59,334
     - 58,183
     - 8,587
   * - 4
     - 148,911
     - 75,007
     - 73,902
     - 10,899

Since commit ``1e2a4ba`` the design has taken, among other changes, the
centred window, the field agreement, the hole logic and the settings copies
beside the tracker, so every value lies above the first table's.
``CAND_COLS`` = 2 is still the value nearest the estimate. The window and the
array were not synthesized apart again.

RTL of the hole rule that follows the object
--------------------------------------------

The RTL that is laid out in run ``build/rel34`` (commit 9c6b19a) was
synthesized in the same way: 56,033 cells at 2 (7,186 flops) from that run's
own synthesis, 82,578 at 3 (9,369 flops) and 113,904 at 4 (12,027 flops) from
runs ``build/size_cc3`` and ``build/size_cc4`` in clones of the same commit.
The values 3 and 4 lie above the locked limit of 62,000 cells, which applies to the
built value 2. Most of the growth over commit 62b093d (43,528 at 2) is the
older field's agreement, which grows with the square of ``CAND_COLS``: each of
the 5 x CC older candidates selects the newer field's sums and differences
from two rows in each of the CC window columns.
