Worst setup paths of the signed-off build
=========================================

The worst setup slack of the signed-off layout, commit ``309ec32``, is
30.0 ps at SS in ``func``. The trim stage swapped cell flavours on the paths
under its 30 ps setup target, so the ten worst paths lie within 0.5 ps of one
another. Eight of
them end in ``stage09``, the partial products of the colour matrix, and one in
``stage07``, the gain select.

Ten worst paths
---------------

The sign-off column is from the path list of sign-off's ``func`` SS session
of the sign-off run of commit ``309ec32`` (its ``timing/func/SS`` folder).
The own column is from a session of ``scripts/flow_paths.tcl`` with the SS
libraries alone on ``final/itm.odb`` and ``final/itm.spef`` of the same build.
``scripts/worst_paths.py`` pairs the two by startpoint and endpoint, and
``make records`` writes the table to ``reports/worst_paths.txt``. Both
sessions give the same ten paths, within 0.01 ps.

.. list-table::
   :header-rows: 1

   * - Rank
     - Start register
     - Stage
     - End register
     - Stage
     - Sign-off (ps)
     - Own (ps)
   * - 1
     - ``g_lane[0].u_lane.u_gain.stage08_gain_luma[1]_reg``
     - 08
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][93]_reg``
     - 09
     - 30.01
     - 30.01
   * - 2
     - ``g_lane[1].u_lane.align[1].delay_chroma[21]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][100]_reg``
     - 09
     - 30.07
     - 30.06
   * - 3
     - ``u_table_bank.matrix[58]_reg_clone1``
     - table
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][101]_reg``
     - 09
     - 30.09
     - 30.09
   * - 4
     - ``g_lane[0].u_lane.align[1].delay_chroma[12]_reg``
     - delay
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][97]_reg``
     - 09
     - 30.10
     - 30.10
   * - 5
     - ``g_lane[0].u_lane.u_gain.stage08_gain_luma[6]_reg``
     - 08
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][54]_reg``
     - 09
     - 30.19
     - 30.19
   * - 6
     - ``g_lane[1].u_lane.u_gain.stage08_gain_luma[4]_reg``
     - 08
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][10]_reg``
     - 09
     - 30.21
     - 30.21
   * - 7
     - ``u_window_filter.stage02_filter_average[0][5]_reg``
     - 02
     - ``g_lane[0].u_lane.u_gain.stage07_gain_rows[18]_reg``
     - 07
     - 30.26
     - 30.26
   * - 8
     - ``g_lane[1].u_lane.align[1].delay_chroma[15]_reg_clone1``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][139]_reg``
     - 09
     - 30.38
     - 30.38
   * - 9
     - ``g_lane[0].u_lane.u_gain.stage08_gain_luma[1]_reg``
     - 08
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][196]_reg``
     - 09
     - 30.41
     - 30.41
   * - 10
     - ``g_lane[1].u_lane.align[1].delay_chroma[21]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][99]_reg``
     - 09
     - 30.49
     - 30.49

The unit of each path is that of its end register: the colour matrix of
lane 0 or 1 (``g_lane[N].u_lane.u_matrix``), and for path 7 the gain of lane 0
(``g_lane[0].u_lane.u_gain``). Three kinds of start register carry no stage
number. ``align[1].delay_chroma`` is the last plain delay register of a lane's
chroma, which waits there for the gained luma. It is loaded with
``stage08`` and feeds ``stage09``. ``u_table_bank.matrix`` holds the matrix
coefficients, which change only between frames. Both kinds were split by the
clone stage (see the record of register clones), and paths 3 and 8 start at
clones.

Flow against sign-off
---------------------

``scripts/slack_compare.py`` takes the ten worst setup paths at SS and the ten
worst hold paths at FF of each mode, from sign-off's path list and from the
flow's reports, and compares their slack. Paths are paired by endpoint, and by
startpoint where an endpoint has several (a crossing's bound beside its
clock's check). The flow's reports are in OpenSTA's end format, which names no
startpoint, so ``flow_paths.tcl`` writes a summary of the same paths beside
each. In ``shift`` the ten worst setup paths at SS include eight such
endpoints, and without the summaries they cannot be paired.

With one corner loaded in each session, the own sessions of
``flow_paths.tcl`` match sign-off within 0.01 ps on 40 of the 50 paths. The
ten others are sign-off's worst hold paths of ``shift`` at FF, all from input
ports:

.. code-block:: text

   mode   check  corner  flow (ps)   sign-off     diff  endpoint                                                         startpoint
   func   setup  SS          30.01      30.01     0.00  g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][93]_reg/D       g_lane[0].u_lane.u_gain.stage08_gain_luma[1]_reg/QN
   func   hold   FF           8.26       8.26    -0.00  u_fabric_pipe.stage_in_data[29]_reg/D                            fab_in_data[29]
   shift  setup  SS          36.67      36.67    -0.00  u_ring_node.capture_addr[15]_reg/SI                              scan_in[7]
   shift  hold   FF          22.34       8.26    14.08  u_fabric_pipe.stage_in_data[29]_reg/D                            fab_in_data[29]  OVER
   shift  hold   FF          15.87      15.87     0.00  u_ring_node.ring_out_data[30]_reg/D                              u_ring_node.u_ack_sync.stage3_reg/QN
   SLACK COMPARE FAIL: 10 of 50 paths differ by more than 1.0 ps, 0 not found, first shift hold FF u_fabric_pipe.stage_in_data[29]_reg/D

Port delays count from the clock arrival at the register that
``at_mean_arrival`` picks as nearest the mean. In the own ``shift`` session on
the kit's Liberty, no rising clock edge reaches the GCLK pins of the clock
gates once ``scan_en`` is held at 1, and only 1,426 of the 8,483 registers
have a latency. Their mean at FF is 217.1 ps against sign-off's 203.3 ps, and the
reference becomes ``u_frame_timing.line_period[6]_reg`` instead of
``g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[14]_reg``. The inputs'
hold at FF then gains 14.1 ps. Sign-off reads its own copies of the SEQ
libraries, which differ from the kit's only in the ten clock gate cells,
where the condition ``(ENA) + (!ENA * SE)`` is taken off the falling
CLK-to-GCLK arc. With SE held at 1 that condition is always true, and the
timer then takes the arc it guards, which has a falling table only, in place
of the unconditional CLK-to-GCLK arc. A probe session with sign-off's copies
in place of the kit's found all 8,483 registers. The flow's ``shift`` sessions
read the kit's Liberty, so their port hold figures are about 14 ps
optimistic, and the registers behind clock gates see only the falling edge of
the clock.

With SS and FF loaded in one session, as the trim stage does, the reference is
the register nearest the mean at both corners at once. In ``func`` it is
``g_lane[1].u_lane.u_expander.stage03_expand_rows[63]_reg`` where sign-off's
FF session takes ``g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[14]_reg``.
The ten worst hold paths at FF, all from input ports, come out 1.07 to 1.08 ps
short, which puts the new reference's FF arrival about 1.1 ps earlier:

.. code-block:: text

   mode   check  corner  flow (ps)   sign-off     diff  endpoint                                                         startpoint
   func   hold   FF           7.19       8.26    -1.07  u_fabric_pipe.stage_in_data[29]_reg/D                            fab_in_data[29]  OVER
   func   hold   FF           8.46       9.54    -1.08  u_fabric_pipe.stage_in_data[239]_reg/D                           fab_in_data[239]  OVER
   SLACK COMPARE FAIL: 18 of 48 paths differ by more than 1.0 ps, 2 not found, first func hold FF u_fabric_pipe.stage_in_data[29]_reg/D

In the same two-corner sessions the ``shift`` inputs' hold at FF is 14.28 ps
over sign-off's, and two of sign-off's ten fall outside the flow's 100 paths
of the ``clk`` group. Setup at SS stays within 0.01 ps in ``func`` and within
0.17 ps in ``shift``.

The final stage reads the SDC before the SPEF and loads both corners, so its
reference register is picked on clock arrivals without parasitics. Its own
worst setup at SS, 26.3 ps, is on ``fab_in_valid``, which sign-off puts at
42.1 ps. Its worst hold at FF, 13.7 ps, is on a register path, and the input
paths that sign-off puts at 8.3 ps come out above it.

Not checked
-----------

Only setup at SS and hold at FF were compared, on the ten worst paths of each
list. The cause of the missing rising edge at the clock gates was found by
comparing sessions and libraries, not traced in the timer's source. How the
flow's ``shift`` checks of the registers behind clock gates are affected was
not examined. No session with sign-off's SEQ libraries is part of the
project.
