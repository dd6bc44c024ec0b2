Fourth whole sign-off run
=========================

The ECO stage of commit ``000654b`` was run on the same routed block as the
third run and signed off with ``make signoff`` at 12 cores. 27 checks passed.
Setup, hold, clocks and crossings pass in both modes at every corner.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_table_bank.matrix[39]_reg_clone1/SE 0.3221 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  record       15 of 19 items passed
   SIGNOFF FAIL itm (not signed off): 27 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - setup, ``func``, SS / TT / FF
     - +4.8 / +118.0 / +151.8 ps
     - +3.1 / +113.2 / +146.6 ps
   * - hold, ``func``, SS / TT / FF
     - +15.6 / +7.7 / -0.9 ps
     - +25.9 / +16.4 / +4.8 ps
   * - setup and hold, ``shift``, SS
     - +87.0 / +15.6 ps
     - +40.8 / +25.9 ps
   * - port skew at SS
     - 70.4 ps
     - 35.1 ps
   * - clock-pin slew at TT
     - 58.9 ps
     - 53.9 ps
   * - ``scan_en`` slew, worst SE pin
     - 0.3207 ns (FF)
     - 0.3221 ns (SS)
   * - placed cells, cell area
     - 78,289, 10,283 um2
     - 80,367, 10,496 um2
   * - power, IR drop (estimates)
     - 46.9 mW, 2.51%
     - 46.9 mW, 2.52%

The ECO stage upsized four leaf drivers (``clknet_leaf_20``, ``151``, ``30``
and ``25`` of ``clk_regs``, BUFx8 to BUFx12), split the two gated
``stage02_clk`` leaves of the window filter, moved no port register, inserted
62 buffers in ``repair_design`` and 2,087 hold buffers to the 15 ps margin.
The second route left +3.1 ps of the 10 ps setup margin and +4.8 ps of the
15 ps hold margin at sign-off. The tightest hold path runs into an SRAM data
pin, whose clock pin hangs 74 ps of wire after its leaf.

Diagnosis
---------

The last SE pin sits on ``net29392``, a ``scan_en`` leaf of the place stage
with 37 loads and 33 fF of wire. Fifteen clone flops of ``u_table_bank`` lie
about 35 um from its driver, near the matrix stage they feed, and the far ones
reach 0.25 to 0.32 ns. ``repair_design`` left the net alone because its own
estimate, read before the second route, was within the margin.

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_table_bank.matrix[39]_reg_clone1/SE  320.00  322.07   -2.07 (VIOLATED)

The ECO stage now gives every SE pin over 224 ps (70% of its limit) a buffer
of its own near the far pins, in the way the clock slew step splits a leaf.

``record`` fails because ``runs/signoff.csv`` holds the figures of the first
run. It is renewed with ``--record`` from the run that this project lands on.
