Flow timing against sign-off
============================

On the signed-off layout of commit ``309ec32`` the tightest hold paths at FF
were input ports into their first registers (``fab_in_data[29]`` at +8.3 ps in
sign-off). The trim stage read them about 5 ps looser and did not move them,
so the steps that repair and trim hold never saw the block's worst hold paths.

Cause
-----

The SDC places the port budgets with ``at_mean_arrival``, which names as the
reference pin the register clock pin nearest the mean clock arrival, judged
from the arrivals at the time the SDC is read and over every corner loaded.
Sign-off reads the SPEF first and then the SDC, one corner a session. The flow
differed from it in three ways, each of which moves the reference register:

.. list-table::
   :header-rows: 1

   * - Difference
     - Effect on ``fab_in_data[29]``, hold at FF, ``func``
   * - the SDC read before the SPEF (``open_stage``), so the register was
       chosen on arrivals without wire parasitics
     - +15.41 ps in an FF-only session, against +8.26 ps in sign-off; the
       reference was ``u_window_filter.stage01_filter_center[0][16]_reg``
       instead of ``g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[14]_reg``
   * - SS and FF loaded together, so the register nearest the mean at both
       corners was chosen
     - +7.19 ps with the SPEF read first, 1.07 ps short of sign-off
   * - the kit's Liberty in ``shift``: the clock gates' falling ``GCLK`` arc
       holds only when ``(ENA) + (!ENA * SE)``, which OpenSTA takes as false
       with ``SE`` held at 1, so no rising edge passes a gate
     - +22.34 ps in ``shift``, against +8.26 ps; the register was chosen among
       the 1,426 ungated registers (mean 217.1 ps against 203.3 ps)

Sign-off times with its own copy of the sequential Liberty, in which that
condition is removed.

Fix
---

Every session that repairs or trims timing on the routed block now loads one
corner, reads the extracted SPEF ahead of the SDC, and reads a run-time copy
of the kit's sequential Liberty (in the build folder) without the clock-gate
condition (``flow/lib/corner.tcl``). The ECO stage repairs setup at SS and
hold at FF in separate sessions, and the trim stage chooses hold swaps at FF
and setup swaps at SS in separate sessions. Each takes the other corner's
slack from a table that the session before wrote (doc/plan.rst, Timing
closure). In release 1.0 the clock tree and route stages, which repair on
placement and global-route estimates before any extraction, still loaded both
corners. In release 1.1 they too repair setup in an SS session and hold in a
separate FF session. In release 1.3 the trim stage also reads the SDC again
after its hold swaps, because the swaps move the registers' clock arrivals
and with them the reference register of the port budgets.

Run
---

The ECO, trim and final stages of commit ``c6b53ca`` were run on the routed
block of ``309ec32`` and signed off (SIGNOFF PASS, 29 checks). A first run of
the same stages with the kit's Liberty also passed, with hold at FF of
+6.7 ps on an SRAM data pin (``u_luma_linebuf.u_luma_line_0.u_ram/wd_in[49]``),
but its ``shift`` repair had seen no hold miss, so the run-time Liberty copy
was added and the stages run again. In the ECO
stage the hold half read -2.6 ps at FF before its repair, on
``u_fabric_pipe.stage_in_data[231]_reg/D``, a port path, and repaired the
port paths with the rest. In ``shift`` it read -53.5 ps before repair, where
the kit's Liberty had shown +17.4 ps on the same database. After the trim
stage the port paths at FF lie at +15.2 ps and above, and the ten worst hold
paths at FF are scan links timed in ``func`` (sign-off times the SI pins'
hold in both modes), the worst at +9.4 ps.

``make records`` times the final layout with ``scripts/flow_paths.tcl`` in
one session a mode and corner, as the flow's steps now do, and
``scripts/slack_compare.py`` pairs its paths with sign-off's by endpoint and
startpoint (``reports/slack_compare.txt``). On the fresh-clone build of
commit ``929a61b`` (release 1.5) it reports ``SLACK COMPARE PASS: 40 paths
within 1.0 ps``. The flow's reports give slack to 0.01 ps, and the largest
difference prints as 0.01 ps in the two hold lists and 0.00 ps in the two
setup lists, as on the build of ``7959533`` (release 1.4). On the build of
commit ``d910141`` (release 1.3) every difference printed as 0.00 ps.

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Ten worst, flow (ps)
     - Ten worst, sign-off (ps)
     - Largest difference (ps)
   * - ``func`` setup SS
     - 31.02 to 31.72
     - 31.02 to 31.72
     - 0.00
   * - ``func`` hold FF
     - 9.92 to 12.19
     - 9.92 to 12.19
     - 0.01
   * - ``shift`` setup SS
     - 98.90 to 577.60
     - 98.90 to 577.60
     - 0.00
   * - ``shift`` hold FF
     - 9.92 to 12.19
     - 9.92 to 12.19
     - 0.01

.. code-block:: text

   mode   check  corner  flow (ps)   sign-off     diff  endpoint
   func   setup  SS          31.02      31.02    -0.00  g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][108]_reg/D
   func   hold   FF           9.92       9.92     0.00  u_table_bank.matrix[1]_reg_clone1/SI
   func   hold   FF          11.98      11.97     0.01  g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[83]_reg/SI
   func   hold   FF          12.07      12.06     0.01  g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[27]_reg/SI
   shift  setup  SS          98.90      98.90     0.00  u_ring_node.capture_addr[1]_reg/SI
   shift  hold   FF           9.92       9.92     0.00  u_table_bank.matrix[1]_reg_clone1/SI
   shift  hold   FF          11.98      11.97     0.01  g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[83]_reg/SI
   shift  hold   FF          12.07      12.06     0.01  g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[27]_reg/SI
   SLACK COMPARE PASS: 40 paths within 1.0 ps

On the ``309ec32`` layout the same comparison had matched ``func`` within
0.01 ps in single-corner sessions with the SPEF read first, and had missed
``shift`` hold by 14.1 ps on every port path, which the Liberty copy removes.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``309ec32``
     - ``c6b53ca`` flow
     - ``c5ff4b2`` (release 1.1)
     - ``d910141`` (release 1.3)
     - ``7959533`` (release 1.4)
     - ``929a61b`` (release 1.5)
   * - setup, ``func`` SS / TT / FF
     - +30.0 / +110.6 / +144.3 ps
     - +30.0 / +116.1 / +150.2 ps
     - +30.0 / +117.1 / +160.1 ps
     - +31.1 / +153.2 / +210.0 ps
     - +31.1 / +147.1 / +199.5 ps
     - +31.0 / +150.1 / +201.7 ps
   * - hold, ``func`` SS / TT / FF
     - +25.6 / +16.4 / +8.3 ps
     - +25.4 / +15.8 / +9.4 ps
     - +24.2 / +18.0 / +14.9 ps
     - +26.0 / +17.4 / +10.1 ps
     - +24.5 / +15.8 / +10.2 ps
     - +23.8 / +16.5 / +9.9 ps
   * - setup and hold, ``shift``, worst corner
     - +36.7 / +8.3 ps
     - +70.1 / +9.4 ps
     - +80.6 / +14.9 ps
     - +73.6 / +10.1 ps
     - +59.2 / +10.2 ps
     - +98.9 / +9.9 ps
   * - worst hold path at FF
     - ``fab_in_data[29]`` into its input register
     - a scan link, ``stage08_gain_luma[9]`` to ``[4]``
     - a scan link, ``center_cr[19]`` to ``center_cb[11]``
     - a scan link, ``delay_chroma[13]`` of lane 0 to ``matrix[17]``
     - a scan link, ``matrix[52]`` to the clone of ``matrix[50]``
     - a scan link, ``matrix[49]`` to the clone of ``matrix[1]``

On the build of commit ``929a61b`` the tightest port path at FF in sign-off
is ``fab_in_data[227]`` into its input register, at +13.9 ps in both modes
(on the build of ``7959533`` the same port at +14.9 ps, on the build of
``d910141`` ``fab_in_data[11]`` at +14.1 ps).

The ``make records`` step runs after every whole sign-off in ``make
signoff`` and fails when a pair differs by more than 1 ps.
