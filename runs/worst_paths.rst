Worst setup paths of the signed-off build
=========================================

The worst setup slack of the layout of the build of commit ``9e30ac9`` is
30.0 ps at SS in ``func``. The trim stage swapped cell flavours on the paths
under its 30 ps setup target, so the ten worst paths lie within 1.0 ps of one
another. Nine of them end in ``stage09``, the partial products of the colour
matrix, and one in ``stage05``, the chroma scale.

Ten worst paths
---------------

The sign-off column is from the path list of sign-off's ``func`` SS session
of the sign-off run of that build (its ``timing/func/SS`` folder).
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
     - ``u_table_bank.matrix[19]_reg_clone1``
     - table
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][10]_reg``
     - 09
     - 30.03
     - 30.03
   * - 2
     - ``g_lane[1].u_lane.align[1].delay_chroma[7]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][15]_reg``
     - 09
     - 30.17
     - 30.17
   * - 3
     - ``g_lane[1].u_lane.u_gain.stage08_gain_luma[4]_reg``
     - 08
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][98]_reg``
     - 09
     - 30.51
     - 30.51
   * - 4
     - ``g_lane[0].u_lane.u_gain.stage08_gain_luma[8]_reg``
     - 08
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][133]_reg``
     - 09
     - 30.54
     - 30.54
   * - 5
     - ``g_lane[1].u_lane.align[1].delay_chroma[21]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][102]_reg``
     - 09
     - 30.65
     - 30.65
   * - 6
     - ``g_lane[0].u_lane.align[1].delay_chroma[16]_reg``
     - delay
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][36]_reg``
     - 09
     - 30.87
     - 30.87
   * - 7
     - ``g_lane[0].u_lane.u_gain.stage08_gain_luma[8]_reg``
     - 08
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][15]_reg``
     - 09
     - 30.91
     - 30.91
   * - 8
     - ``u_pixel_linebuf.center_y[6]_reg_clone3``
     - line buffer
     - ``g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[10]_reg``
     - 05
     - 30.94
     - 30.94
   * - 9
     - ``g_lane[1].u_lane.align[1].delay_chroma[15]_reg_clone1``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][99]_reg``
     - 09
     - 30.96
     - 30.96
   * - 10
     - ``g_lane[0].u_lane.u_gain.stage08_gain_luma[8]_reg``
     - 08
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][198]_reg``
     - 09
     - 31.00
     - 31.00

The unit of each path is that of its end register: the colour matrix of
lane 0 or 1 (``g_lane[N].u_lane.u_matrix``), and for path 8 the chroma scale of
lane 0 (``g_lane[0].u_lane.u_chroma``). Three kinds of start register carry no
stage number. ``align[1].delay_chroma`` is the last plain delay register of a
lane's chroma, which waits there for the gained luma. It is loaded with
``stage08`` and feeds ``stage09``. ``u_table_bank.matrix`` holds the matrix
coefficients, which change only between frames, and
``u_pixel_linebuf.center_y`` is the center luma of the pixel line buffer. All
three kinds were split by the clone stage (see the record of register clones),
and paths 1, 8 and 9 start at clones.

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

The own sessions of ``flow_paths.tcl`` load one corner each, read the SPEF
ahead of the SDC as sign-off does, and read the flow's run-time copy of the
sequential Liberty, in which the clock gates' falling CLK-to-GCLK arc has no
``(ENA) + (!ENA * SE)`` condition, as in sign-off's own copy. On the build of
commit ``9e30ac9`` they match sign-off within 0.01 ps on all 40 paths. The
worst hold paths at FF are scan links between registers in both modes, and no
input port is among the ten:

.. code-block:: text

   mode   check  corner  flow (ps)   sign-off     diff  endpoint                                                         startpoint
   func   setup  SS          30.03      30.03    -0.00  g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][10]_reg/D       u_table_bank.matrix[19]_reg_clone1/QN
   func   hold   FF           9.43       9.43    -0.00  g_lane[0].u_lane.u_gain.stage08_gain_luma[4]_reg/SI              g_lane[0].u_lane.u_gain.stage08_gain_luma[9]_reg/QN
   shift  setup  SS          70.12      70.12    -0.00  u_ring_node.capture_addr[15]_reg/SI                              scan_in[7]
   shift  hold   FF           9.43       9.43    -0.00  g_lane[0].u_lane.u_gain.stage08_gain_luma[4]_reg/SI              g_lane[0].u_lane.u_gain.stage08_gain_luma[9]_reg/QN
   SLACK COMPARE PASS: 40 paths within 1.0 ps

On the ``309ec32`` build the same sessions read the kit's Liberty. There no
rising clock edge reached the gated registers once ``scan_en`` was held at 1,
the port budgets' reference register moved, and the ten worst ``shift`` hold
paths at FF, all from input ports, came out 14.1 ps over sign-off's. On the
new build no input port is among the ten worst hold paths, so the comparison
does not show the port paths with the run-time copy.

The final stage still loads SS and FF together and reads the SDC before the
SPEF, so its reference register is picked on clock arrivals without
parasitics. Its own worst setup at SS, 20.7 ps, is on ``fab_in_valid`` to
``u_fabric_pipe.stage_in_data[157]_reg``, which sign-off puts at 37.2 ps. Its
worst hold at FF, 9.4 ps, is sign-off's worst hold path, the scan link into
``g_lane[0].u_lane.u_gain.stage08_gain_luma[4]_reg``.

Not checked
-----------

Only setup at SS and hold at FF were compared, on the ten worst paths of each
list, so the input ports' hold in ``shift`` at FF was not compared on this
build. How the clock gates' condition hid the rising edge was found by
comparing sessions and libraries, not traced in the timer's source.
