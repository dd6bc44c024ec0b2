Stage balance at placement
==========================

The placed design of the RTL at commit ``541d5fb`` (``make place``, scan flops in, SS
corner, 5% derate, 30 ps uncertainty) closed to -14.2 ps, but the stage report
showed the chroma sum stage far ahead of the others:

.. code-block:: text

   stage05        200        -14.2            0.0
   stage06         48        271.5          285.7
   tightest stage05 at -14.2 ps, spread 285.7 ps against 250 ps

Stage05 carried the 64-entry chroma factor select, the Booth partial products
and two of the three carry-save levels, so stage06 held one level and the
22-bit adder. The expander showed the same pattern at a smaller scale
(stage03 at -11.9 ps, stage04 at 103.2 ps).

One carry-save level moved from the first to the second stage of the chroma
scaler and of the expander (commit ``2266e2f``). The bench passed unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (ps)
     - After (ps)
   * - stage03
     - -11.9
     - 49.5
   * - stage04
     - 103.2
     - 116.8
   * - stage05
     - -14.2
     - 10.7
   * - stage06
     - 271.5
     - 232.4
   * - worst
     - -14.2 (stage05)
     - -8.1 (stage09)
   * - spread
     - 285.7
     - 240.4

The spread is now within the 250 ps rule at placement, with 9.6 ps to spare.
Stage06 remains the loosest stage and is the first to watch after routing.
