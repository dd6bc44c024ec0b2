First whole sign-off run
========================

The routed block of RTL ``2266e2f`` with the flow of commit ``0857139`` and
the GDS fix of the following commit was taken through ``make finish`` and the
whole ``signoff run signoff/itm.toml``, in about 14 minutes on 12 cores. 24
checks passed, among them bench, gate-level simulation, coverage, mutants,
equivalence (with the 168 clones), the RTL comparison, DRC, LVS, routing,
power and IR drop. Five failed.

.. code-block:: text

   FAIL  crossings    5 of 7 items passed
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        29 of 36 items passed
   FAIL  clocks       14 of 16 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL itm (not signed off): 24 passed; failed: crossings, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, SS / TT / FF
     - +5.9 / +157.6 / +211.7 ps
   * - hold slack, ``func``, SS / TT / FF
     - +13.4 / +3.4 / -1.7 ps
   * - hold slack, ``shift``, SS / FF
     - -70.6 / -166.6 ps
   * - port skew
     - 60.6 ps at SS against 50 ps
   * - clock skew, insertion, clock-pin slew
     - 115.6 ps, 347 ps, 52.4 ps
   * - power on the workload
     - 46.6 mW (estimate: SRAM power from Liberty and 2 mW each)
   * - static IR drop
     - 2.53% (17.7 mV), estimate on the same SRAM figures
   * - placed cells, die
     - 76,304, 215.5 x 143.6 um
   * - wire length
     - 439,461 um, 425 um on M7, none above

Causes and next fixes
---------------------

The ``scan_en`` net reached its 8,685 scan and clock-gate pins without a
buffer tree, so its slew reached 344 ns. The resizer leaves a net under case
analysis alone, and the flow SDC holds ``scan_en`` at 0. The place stage now
releases the case analysis around ``repair_design``.

``crossings`` failed twice. The shift-mode reset entry matched nothing,
because sign-off does not search the shift mode, so it was removed. The
shadow bank sampled the held ring address and data every ``clk`` cycle into
its load registers, with no enable from the synchronized request. The data is
stable long before the request is seen, but the structure is not a qualified
crossing. The load registers now take the held fields only on the
synchronized request and act a cycle later.

Hold in ``shift`` misses at the scan inputs (``scan_in[0]`` to its first flop,
-70.6 ps at SS) and at ``scan_out[7]`` (-166.6 ps at FF), where the port
budgets of 0 ps minimum meet short paths. Hold in ``func`` at FF misses by
1.7 ps on two pixel line buffer links. Port skew misses on one register
(``in_cr[6]_reg``, 60.6 ps from the mean).

``record`` failed because no ``runs/signoff.csv`` existed before the run.

The clone flops took their scan input from their originals and were in no
chain, which the scan flush showed. The clone stage now links each clone ahead
of its original through an inverter and writes its own chain list. On a trial
clone run in a separate build folder, all eight chains returned the pattern.

None of these fixes has been through a whole run yet.

Report excerpts
---------------

The tightest setup path at SS in ``func`` runs from the delayed chroma into
the first matrix stage (``timing/func/SS/setup.rpt``):

.. code-block:: text

   0.0059 g_lane[0].u_lane.align[1].delay_chroma[7]_reg -> g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][108]_reg
   0.0062 g_lane[0].u_lane.align[1].delay_chroma[7]_reg -> g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][106]_reg
   0.0070 g_lane[0].u_lane.align[1].delay_chroma[7]_reg -> g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][45]_reg

Global routing of the same block ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              573623        251985           43.93%             0 /  0 /  0
   M3              773411        274514           35.49%             0 /  0 /  0
   M4              597777        119466           19.99%             0 /  0 /  0
   M5              663774         63035            9.50%             0 /  0 /  0
   M6              504081         43297            8.59%             0 /  0 /  0
   M7              509647           547            0.11%             0 /  0 /  0

Detailed routing converged to 0 violations in 24 minutes on 8 threads. The
drop analysis fed VDD at 15 and VSS at 12 bump points on M9 and reported
17.7 mV (2.53%).

Own checks on the final netlist and database
--------------------------------------------

.. code-block:: text

   STAGES PASS: spread 185.7 ps   (tightest stage01 at 16.7 ps)
   SLVT PASS: 4.7% of 76304 cells, limit 35%
   RESET XCHECK PASS: 7 control outputs known in 3160 samples after both resets, rst_n alone, ring_rst_n alone

The scan flush was not run on this netlist, because its clone flops sit in no
chain. It passed on the trial clone netlist with the clones linked.
