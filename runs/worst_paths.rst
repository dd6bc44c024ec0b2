Worst setup paths of the release 1.2 build
==========================================

``make records`` on the patched layout of release 1.2 (workspace build of
commit ``2128782``, ``patched/itm.odb`` and
``patched/itm.spef``) gave every figure of this record again, to the last
digit: ``reports/stage_report.txt``, ``reports/worst_paths.txt`` and
``reports/slack_compare.txt`` equal those of release 1.1 apart from the file
names in their headers. The functional ECO adds one cell off these paths
(runs/eco_functional.rst). The text below describes release 1.1's build, from
which the figures were first taken.

The worst setup slack of the layout of the build of commit ``c5ff4b2``
(release 1.1) is 30.0 ps at SS in ``func``. The trim stage swapped cell
flavours on the paths under its 30 ps setup target, so the ten worst paths lie
within 0.3 ps of one another (1.0 ps in release 1.0). Four of them end in
``stage09``, the partial products of the colour matrix, two in ``stage05``,
the chroma scale, one in ``stage07``, the gain, and three in the input
register of the fabric bus, from the ``fab_in_valid`` port.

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
     - ``fab_in_valid``
     - port
     - ``u_fabric_pipe.stage_in_data[123]_reg``
     - fabric
     - 30.03
     - 30.03
   * - 2
     - ``u_window_filter.stage02_filter_average[0][11]_reg_clone2``
     - 02
     - ``g_lane[1].u_lane.u_gain.stage07_gain_rows[11]_reg``
     - 07
     - 30.07
     - 30.07
   * - 3
     - ``fab_in_valid``
     - port
     - ``u_fabric_pipe.stage_in_data[125]_reg``
     - fabric
     - 30.09
     - 30.08
   * - 4
     - ``g_lane[0].u_lane.align[1].delay_chroma[12]_reg``
     - delay
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][187]_reg``
     - 09
     - 30.10
     - 30.10
   * - 5
     - ``u_pixel_linebuf.center_y[5]_reg_clone1``
     - line buffer
     - ``g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[3]_reg``
     - 05
     - 30.13
     - 30.13
   * - 6
     - ``g_lane[1].u_lane.align[1].delay_chroma[17]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][195]_reg``
     - 09
     - 30.18
     - 30.18
   * - 7
     - ``fab_in_valid``
     - port
     - ``u_fabric_pipe.stage_in_data[152]_reg``
     - fabric
     - 30.22
     - 30.23
   * - 8
     - ``g_lane[1].u_lane.align[1].delay_chroma[21]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][218]_reg``
     - 09
     - 30.25
     - 30.25
   * - 9
     - ``u_pixel_linebuf.center_y[16]_reg``
     - line buffer
     - ``g_lane[1].u_lane.u_chroma.stage05_chroma_cr_rows[9]_reg``
     - 05
     - 30.26
     - 30.26
   * - 10
     - ``g_lane[1].u_lane.align[1].delay_chroma[3]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][106]_reg``
     - 09
     - 30.27
     - 30.27

The unit of each path is that of its end register: the colour matrix of
lane 0 or 1 (``g_lane[N].u_lane.u_matrix``) for paths 4, 6, 8 and 10, the
chroma scale (``g_lane[N].u_lane.u_chroma``) for paths 5 and 9, the gain of
lane 1 (``g_lane[1].u_lane.u_gain``) for path 2, and the fabric bus
(``u_fabric_pipe``) for paths 1, 3 and 7. ``u_fabric_pipe.stage_in_data`` is
the bus's input register, loaded while ``fab_in_valid`` is high, and carries
no stage number. Two kinds of start register carry none either.
``align[1].delay_chroma`` is the last plain delay register of a lane's chroma,
which waits there for the gained luma. It is loaded with ``stage08`` and feeds
``stage09``. ``u_pixel_linebuf.center_y`` is the center luma of the pixel line
buffer. Both kinds were split by the clone stage (see the record of register
clones), as was ``stage02_filter_average``, and paths 2 and 5 start at clones.
In release 1.0 the worst path started at a clone of the table bank
(``u_table_bank.matrix[19]_reg_clone1``, 30.03 ps), and no ``fab_in_valid``
path was among the ten.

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
commit ``c5ff4b2`` (release 1.1) they match sign-off within 0.01 ps on all 40
paths. The worst hold paths at FF are scan links between registers in both
modes, and no input port is among the ten:

.. code-block:: text

   mode   check  corner  flow (ps)   sign-off     diff  endpoint                                                         startpoint
   func   setup  SS          30.03      30.03    -0.00  u_fabric_pipe.stage_in_data[123]_reg/D                           fab_in_valid
   func   hold   FF          14.90      14.90     0.00  u_pixel_linebuf.center_cb[11]_reg/SI                             u_pixel_linebuf.center_cr[19]_reg/QN
   shift  setup  SS          80.58      80.58    -0.00  u_ring_node.capture_addr[15]_reg/SI                              scan_in[7]
   shift  hold   FF          14.90      14.90     0.00  u_pixel_linebuf.center_cb[11]_reg/SI                             u_pixel_linebuf.center_cr[19]_reg/QN
   SLACK COMPARE PASS: 40 paths within 1.0 ps

On the ``309ec32`` build the same sessions read the kit's Liberty. There no
rising clock edge reached the gated registers once ``scan_en`` was held at 1,
the port budgets' reference register moved, and the ten worst ``shift`` hold
paths at FF, all from input ports, came out 14.1 ps over sign-off's. On the
builds of release 1.0 and 1.1 no input port is among the ten worst hold
paths, so the comparison does not show the port paths with the run-time copy.

The final stage still loads SS and FF together and reads the SDC before the
SPEF, so its reference register is picked on clock arrivals without
parasitics. Its own worst setup at SS, 23.5 ps, is on ``fab_in_valid`` to
``u_fabric_pipe.stage_in_data[123]_reg``, the path that sign-off puts at
30.0 ps as its worst (release 1.0: 20.7 ps to ``stage_in_data[157]_reg``,
37.2 ps in sign-off). Its worst hold at FF, 14.9 ps, is sign-off's worst hold
path, the scan link from ``u_pixel_linebuf.center_cr[19]_reg`` into
``u_pixel_linebuf.center_cb[11]_reg``.

Not checked
-----------

Only setup at SS and hold at FF were compared, on the ten worst paths of each
list, so the input ports' hold in ``shift`` at FF was not compared on this
build. How the clock gates' condition hid the rising edge was found by
comparing sessions and libraries, not traced in the timer's source.
