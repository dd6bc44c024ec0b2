Worst setup paths of the release 1.3 build
==========================================

The worst setup slack of the layout of the workspace build of commit
``e341f44`` (release 1.3), a new build of the layout from the current RTL, is
31.1 ps at SS in ``func``. The trim stage swapped cell flavours on the paths
under its setup target, so the ten worst paths lie within 0.3 ps of one
another. Six of them end in ``stage09``, the partial products of the colour
matrix, two in ``stage05``, the chroma scale, and two in the input register of
the fabric bus, from the ``fab_in_valid`` port. In release 1.2 the worst path
was a ``fab_in_valid`` path at 30.03 ps. It is now a path from a clone of the
center luma at 31.10 ps, and the ``fab_in_valid`` paths rank second and tenth.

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
     - ``u_pixel_linebuf.center_y[16]_reg_clone3``
     - line buffer
     - ``g_lane[1].u_lane.u_chroma.stage05_chroma_cr_rows[54]_reg``
     - 05
     - 31.10
     - 31.09
   * - 2
     - ``fab_in_valid``
     - port
     - ``u_fabric_pipe.stage_in_data[209]_reg``
     - fabric
     - 31.17
     - 31.17
   * - 3
     - ``g_lane[0].u_lane.align[1].delay_chroma[19]_reg``
     - delay
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][47]_reg``
     - 09
     - 31.22
     - 31.22
   * - 4
     - ``u_table_bank.matrix[72]_reg``
     - table bank
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][128]_reg``
     - 09
     - 31.23
     - 31.23
   * - 5
     - ``g_lane[1].u_lane.u_gain.stage08_gain_luma[7]_reg``
     - 08
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][196]_reg``
     - 09
     - 31.24
     - 31.24
   * - 6
     - ``u_pixel_linebuf.center_y[6]_reg_clone2``
     - line buffer
     - ``g_lane[0].u_lane.u_chroma.stage05_chroma_cb_rows[60]_reg``
     - 05
     - 31.25
     - 31.25
   * - 7
     - ``g_lane[1].u_lane.align[1].delay_chroma[12]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][220]_reg``
     - 09
     - 31.27
     - 31.27
   * - 8
     - ``g_lane[0].u_lane.align[1].delay_chroma[3]_reg``
     - delay
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][101]_reg``
     - 09
     - 31.29
     - 31.29
   * - 9
     - ``g_lane[1].u_lane.u_gain.stage08_gain_luma[6]_reg``
     - 08
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][16]_reg``
     - 09
     - 31.36
     - 31.36
   * - 10
     - ``fab_in_valid``
     - port
     - ``u_fabric_pipe.stage_in_data[208]_reg``
     - fabric
     - 31.39
     - 31.39

The unit of each path is that of its end register: the colour matrix of
lane 0 or 1 (``g_lane[N].u_lane.u_matrix``) for paths 3, 4, 5, 7, 8 and 9,
the chroma scale (``g_lane[N].u_lane.u_chroma``) for paths 1 and 6, and the
fabric bus (``u_fabric_pipe``) for paths 2 and 10.
``u_fabric_pipe.stage_in_data`` is the bus's input register, loaded while
``fab_in_valid`` is high, and carries no stage number. Three kinds of start
register carry none either. ``align[1].delay_chroma`` is the last plain delay
register of a lane's chroma, which waits there for the gained luma. It is
loaded with ``stage08`` and feeds ``stage09``. ``u_pixel_linebuf.center_y``
is the center luma of the pixel line buffer, and ``u_table_bank.matrix``
holds the colour matrix coefficients. All three kinds were split by the clone
stage (see the record of register clones), and paths 1 and 6 start at clones.

Flow against sign-off
---------------------

``scripts/slack_compare.py`` takes the ten worst setup paths at SS and the ten
worst hold paths at FF of each mode, from sign-off's path list and from the
flow's reports, and compares their slack. Paths are paired by endpoint, and by
startpoint where an endpoint has several (a crossing's bound beside its
clock's check). The flow's reports are in OpenSTA's end format, which names no
startpoint, so ``flow_paths.tcl`` writes a summary of the same paths beside
each. In ``shift`` the ten worst setup paths at SS include nine such
endpoints, and without the summaries they cannot be paired.

The own sessions of ``flow_paths.tcl`` load one corner each, read the SPEF
ahead of the SDC as sign-off does, and read the flow's run-time copy of the
sequential Liberty, in which the clock gates' falling CLK-to-GCLK arc has no
``(ENA) + (!ENA * SE)`` condition, as in sign-off's own copy. On the build of
commit ``e341f44`` (release 1.3) they match sign-off within 0.01 ps on all 40
paths. The worst hold paths at FF are scan links between registers in both
modes, and no input port is among the ten:

.. code-block:: text

   mode   check  corner  flow (ps)   sign-off     diff  endpoint                                                         startpoint
   func   setup  SS          31.09      31.10    -0.01  g_lane[1].u_lane.u_chroma.stage05_chroma_cr_rows[54]_reg/D       u_pixel_linebuf.center_y[16]_reg_clone3/QN
   func   hold   FF          10.40      10.39     0.01  u_table_bank.matrix[54]_reg_clone1/SI                            u_table_bank.matrix[55]_reg/QN
   shift  setup  SS          92.81      92.81     0.00  u_ring_node.capture_addr[10]_reg/SI                              scan_in[7]
   shift  hold   FF          10.40      10.39     0.01  u_table_bank.matrix[54]_reg_clone1/SI                            u_table_bank.matrix[55]_reg/QN
   SLACK COMPARE PASS: 40 paths within 1.0 ps

On the ``309ec32`` build the same sessions read the kit's Liberty. There no
rising clock edge reached the gated registers once ``scan_en`` was held at 1,
the port budgets' reference register moved, and the ten worst ``shift`` hold
paths at FF, all from input ports, came out 14.1 ps over sign-off's. On the
builds of releases 1.0, 1.1 and 1.3 no input port is among the ten worst hold
paths, so the comparison does not show the port paths with the run-time copy.

The final stage still loads SS and FF together and reads the SDC before the
SPEF, so its reference register is picked on clock arrivals without
parasitics. Its own worst setup at SS, 31.1 ps, is on sign-off's worst path,
from ``u_pixel_linebuf.center_y[16]_reg_clone3`` to
``g_lane[1].u_lane.u_chroma.stage05_chroma_cr_rows[54]_reg``. It gives the
``fab_in_valid`` path to ``u_fabric_pipe.stage_in_data[209]_reg`` 31.6 ps,
where sign-off gives 31.17 ps. Its worst hold at FF, 7.6 ps, is a port path,
``fab_in_data[247]`` into ``u_fabric_pipe.stage_in_data[247]_reg``, which
sign-off puts at 13.53 ps. In release 1.2 its worst hold at FF, 14.9 ps, was
sign-off's worst hold path.

Not checked
-----------

Only setup at SS and hold at FF were compared, on the ten worst paths of each
list, so the input ports' hold in ``shift`` at FF was not compared on this
build. How the clock gates' condition hid the rising edge was found by
comparing sessions and libraries, not traced in the timer's source.
