Fifth whole sign-off run: SIGNOFF PASS
======================================

The ECO stage of commit ``6b46bd3`` was run on the routed block of the earlier
runs (flow of ``def5bff`` to the route stage, RTL frozen at ``12b0b60``), the
final stage wrote the GDS, and ``signoff run signoff/itm.toml -j 12 --record``
judged it. Every check passed. ``runs/signoff.csv`` holds this run's figures,
so ``record`` had nothing to judge in this run. A second whole run on the same
GDS without ``--record`` then passed all 29 checks, ``record`` among them
(``SIGNOFF PASS itm: 29 passed``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS itm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make own-checks`` on the same netlist and database passed: scan flush
(8 chains, 8,483 flops, 402 s), the four-state reset check (7 control outputs
known in 3,160 samples after each reset), the stage report (spread 206.6 ps
against 250 ps, tightest stage05 at +7.8 ps on extracted parasitics) and the
SLVT share (5.2%). The negative runs of these checks last ran on the fourth
run's build, whose clone and place stages are the ones used here, and failed
all six checks as they should.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - This run
   * - setup, ``func``, SS / TT / FF
     - +3.1 / +113.2 / +146.6 ps
     - +7.8 / +111.5 / +145.2 ps
   * - hold, ``func``, SS / TT / FF
     - +25.9 / +16.4 / +4.8 ps
     - +25.6 / +16.4 / +3.5 ps
   * - setup and hold, ``shift``, worst corner
     - +40.8 / +4.8 ps
     - +36.7 / +3.5 ps
   * - port skew at SS
     - 35.1 ps
     - 36.1 ps
   * - clock-pin slew at TT
     - 53.9 ps
     - 57.5 ps
   * - worst SE pin slew
     - 0.3221 ns (SS)
     - 0.2895 ns (SS)
   * - clock skew, insertion
     - 115.4 ps, 355.6 ps
     - 115.5 ps, 354.8 ps
   * - placed cells, cell area, utilization
     - 80,367, 10,496 um2, 64.0%
     - 80,382, 10,498 um2, 64.0%
   * - wire length, on M7
     - 461,826 um, 383 um
     - 461,916 um, 382 um
   * - power, IR drop (estimates)
     - 46.9 mW, 2.52%
     - 46.9 mW, 2.52% (17.7 mV)

The ECO stage split 15 ``scan_en`` nets for their far SE pins and inserted
2,087 hold buffers again. The flow's own timer read -3.7 ps of hold on a
``ring_clk`` path after the second route, where sign-off reads every ring path
clean, and -0.6 ps into the SRAM data pin that sign-off reads as +3.5 ps.

Report excerpts
---------------

The tightest setup path at SS runs from the pixel line buffer's centre row into
the first chroma stage (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_pixel_linebuf.center_y[4]_reg
   Endpoint: g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[4]_reg
                                  1.2749   data arrival time
                       -0.0300    1.2954   clock uncertainty
                        0.0155    1.3109   clock reconvergence pessimism
                       -0.0282    1.2827   library setup time
                                  0.0078   slack (MET)

The tightest hold path at FF ends on an SRAM data pin, whose clock pin hangs
74 ps of wire after its leaf and whose typical-only view carries 10% derate.

Global routing of the route stage left no overflow (``route/route.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              573817        262146           45.68%             0 /  0 /  0
   M3              773411        285675           36.94%             0 /  0 /  0
   M4              597777        123789           20.71%             0 /  0 /  0
   M5              663774         67104           10.11%             0 /  0 /  0
   Total          3622507        781220           21.57%             0 /  0 /  0

Static IR drop on ``VDD`` (``ir/VDD.log``), with 2 mW for each SRAM:

.. code-block:: text

   Worstcase voltage: 6.82e-01 V
   Average IR drop  : 9.77e-03 V
   Worstcase IR drop: 1.77e-02 V
   Percentage drop  : 2.52 %

What was not run
----------------

The whole chain was not built in one ``make signoff`` from an empty build
folder in this state. The stages up to route come from the second run's
rebuild, the ECO and final stages from this commit, and the stamps show each
stage's inputs unchanged since. The setup slack of +7.8 ps and the hold slack
of +3.5 ps leave little room. A fresh second route moved single paths by up to
19 ps in these runs, so a rebuild from scratch can land on either side.
