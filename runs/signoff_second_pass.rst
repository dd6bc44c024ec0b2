Second whole sign-off run
=========================

The sources of commit ``def5bff`` (RTL of ``12b0b60``) were rebuilt from
synthesis to GDS with ``make finish`` and signed off with ``make signoff`` at 12
cores. This was the first run with the shadow bank load change, the buffered
``scan_en``, the clone flops in the chains, the shift-mode hold repair after the
clock tree and the new ECO stage. 24 checks passed and four failed.

.. code-block:: text

   PASS  crossings    (only the stale pending row failed)
   OPEN  electrical   7 of 13 items passed
   FAIL  slack        32 of 38 items passed
   FAIL  clocks       14 of 17 items passed
   FAIL  record       15 of 19 items passed
   SIGNOFF FAIL itm (not signed off): 24 passed; failed: crossings, slack, clocks, record; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``2dc85c5``)
     - This run (``def5bff``)
   * - setup, ``func``, SS / TT / FF
     - +5.9 / +157.6 / +211.7 ps
     - -5.9 / +117.5 / +151.0 ps
   * - hold, ``func``, SS / TT / FF
     - +13.4 / +3.4 / -1.7 ps
     - +16.6 / +8.7 / +0.5 ps
   * - hold, ``shift``, SS / FF
     - -70.6 / -166.6 ps
     - -74.1 / -53.6 ps (four scan inputs)
   * - port skew at SS
     - 60.6 ps
     - 36.5 ps
   * - clock-pin slew at TT
     - 52.4 ps
     - 70.0 ps on 8 pins
   * - ``scan_en`` slew
     - 344 ns, 8,685 pins unbuffered
     - 0.41 ns on 58 clone SE pins
   * - placed cells, cell area
     - 76,304, 10,032 um2
     - 78,238, 10,276 um2
   * - power, IR drop (estimates)
     - 46.6 mW, 2.53%
     - 46.8 mW, 2.51%

Diagnosis
---------

The shadow bank crossing now passes (53 qualified crossings), and so do the
port skew, ``scan_out[7]`` and the functional hold at FF.

Setup at SS missed by 5.9 ps on four endpoints. The route stage had ended at
+2.0 ps, and the ECO stage's second detailed route of the whole block cost
about 8 ps, mostly on a 33-load net from the pixel line buffer into the first
chroma stage. The ECO stage only repaired setup when it started negative.

The scan inputs missed hold in ``shift``. Sign-off measures the port budget
from ``u_shadow_bank.g_matrix[1].matrix_word[8]_reg`` (330 ps at SS, early).
In ``shift`` the clock gates' SE pin is held at 1, and OpenSTA passes no edge
through such a gate, so the flow's mean arrival leaves out the gated registers
and lands about 20 ps later (374 ps against 354 ps at SS). The flow saw +12 ps
where sign-off sees -74 ps:

.. code-block:: text

   0.3301 ^ u_shadow_bank.g_matrix[1].matrix_word[8]_reg/CLK
   0.3579 v u_shadow_bank.g_gain[27].gain_word[7]_reg/SI
   0.4320   data required time
  -0.0741   slack (VIOLATED)

The clone flops joined the ``scan_en`` buffer tree after the place stage had
repaired it, and their SE pins reached 0.41 ns of slew against 0.32 ns. The
gated ``u_window_filter.stage02_clk`` leaves span 120 um of the die, and their
far sinks reached 70 ps of clock slew at TT against 60 ps.

Fixes for the next run
----------------------

The ECO stage now repairs setup to a 10 ps margin before the second route,
gives every clock pin over 62 ps of slew at SS a buffer of its own, runs
``repair_design`` with ``scan_en`` released from case analysis, and puts delay
cells behind every scan input until its path to the first flop takes at least
130 ps at FF. A trial of these steps on the routed database, before routing,
read setup +10.4 ps, hold +8.0 ps in ``func`` and +13.1 ps in ``shift``, split
six clock leaves and added 27 delay cells at the scan inputs.
