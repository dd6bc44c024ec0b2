Third whole sign-off run
========================

The routed block of the second run was taken through the ECO stage again, now
with setup repaired to a 10 ps margin, the clock slew repair, ``repair_design``
with ``scan_en`` released and the scan input delay cells (flow of commit
``def5bff`` with the ECO changes that the next commit holds), then signed off
with ``make signoff``. 25 checks passed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
   FAIL  slack        34 of 36 items passed
   FAIL  clocks       15 of 16 items passed
   FAIL  record       15 of 19 items passed
   SIGNOFF FAIL itm (not signed off): 25 passed; failed: slack, clocks, electrical, record

The own checks on the same netlist passed: the scan flush (8 chains, 8,483
flops, 339 s), the four-state reset check (7 control outputs known in 3,160
samples), the stage report (spread 209.2 ps on extracted parasitics, tightest
stage09 at +4.8 ps) and the SLVT share (5.3%). The negative runs failed each
check on its broken input as they should.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - This run
   * - setup, ``func``, SS
     - -5.9 ps
     - +4.8 ps
   * - hold, ``func``, FF
     - +0.5 ps
     - -0.9 ps (``pix_in_cr[0]`` to ``in_cr[0]_reg``)
   * - hold, ``shift``, SS
     - -74.1 ps at the scan inputs
     - +15.6 ps (FF: the same -0.9 ps port path)
   * - clock-pin slew at TT
     - 70.0 ps, 8 pins over
     - 58.9 ps, none over
   * - port skew at SS
     - 36.5 ps
     - 70.4 ps, 9 of 718 registers over
   * - ``scan_en`` slew at FF
     - 0.41 ns, 58 pins over
     - 0.3207 ns, 1 pin over 0.32 ns

Diagnosis
---------

The slew repair split the leaf ``clknet_leaf_20_clk_regs``, whose nine far
sinks are pixel input registers. Their own buffer moved them from about 392 to
425 ps at SS, 70 ps after the mean. The ECO stage now upsizes a leaf driver
that is not yet the strongest clock buffer, never splits off port registers,
and repairs port skew after the slew.

The second detailed route took 7.5 ps of the 8 ps hold margin in ``func``,
and the input path ``pix_in_cr[0]`` missed by 0.9 ps at FF. The hold margin of
the ECO stage goes to 15 ps. One clone SE pin still reached 0.3207 ns, so
``repair_design`` takes a 20% slew margin.

The scan inputs now pass in ``shift``. The cause of their earlier miss is that
in ``shift`` the clock gates' SE pin is held at 1, OpenSTA then passes no edge
through them, and the flow's mean clock arrival leaves out the gated
registers. Sign-off times them and measures from an earlier register.
