Worst setup paths of the release 1.3 build
==========================================

The worst setup slack of the layout of the build of commit ``d910141``
(release 1.3), a new build of the layout from the current RTL on the west and
east pins of release 1.2, is 31.1 ps at SS in ``func``. The trim stage swapped
cell flavours on the paths under its setup target, so the ten worst paths lie
within 0.7 ps of one another. All ten end in ``stage09``, the partial products
of the colour matrix. In release 1.2 the worst path was a ``fab_in_valid``
path at 30.03 ps, and in the first build of release 1.3 (``e341f44``) it was a
path from a clone of the center luma at 31.10 ps. It is now a path from a
delay register of lane 1's chroma at 31.11 ps. No ``fab_in_valid`` path is
among the ten. The worst of them ends in the fabric bus's input register
(``u_fabric_pipe.stage_in_data[151]_reg``) at 35.31 ps in sign-off.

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
     - ``g_lane[1].u_lane.align[1].delay_chroma[15]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][6]_reg``
     - 09
     - 31.11
     - 31.11
   * - 2
     - ``u_table_bank.matrix[136]_reg``
     - table bank
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][190]_reg``
     - 09
     - 31.12
     - 31.12
   * - 3
     - ``u_table_bank.matrix[112]_reg``
     - table bank
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][214]_reg``
     - 09
     - 31.12
     - 31.13
   * - 4
     - ``g_lane[1].u_lane.align[1].delay_chroma[15]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][42]_reg``
     - 09
     - 31.36
     - 31.36
   * - 5
     - ``u_table_bank.matrix[4]_reg``
     - table bank
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][44]_reg``
     - 09
     - 31.38
     - 31.38
   * - 6
     - ``u_table_bank.matrix[103]_reg``
     - table bank
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][184]_reg``
     - 09
     - 31.47
     - 31.47
   * - 7
     - ``g_lane[1].u_lane.align[1].delay_chroma[15]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][12]_reg``
     - 09
     - 31.67
     - 31.67
   * - 8
     - ``g_lane[1].u_lane.u_gain.stage08_gain_luma[7]_reg``
     - 08
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][139]_reg``
     - 09
     - 31.75
     - 31.75
   * - 9
     - ``u_table_bank.matrix[129]_reg``
     - table bank
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][181]_reg``
     - 09
     - 31.79
     - 31.79
   * - 10
     - ``u_table_bank.matrix[94]_reg``
     - table bank
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][103]_reg``
     - 09
     - 31.79
     - 31.79

The unit of each path is that of its end register, the colour matrix of
lane 1 (``g_lane[1].u_lane.u_matrix``) for every path but 5 and 9, which end
in that of lane 0. Six paths start at colour matrix coefficients of the table
bank (``u_table_bank.matrix``), and three at the same delay register,
``delay_chroma[15]`` of lane 1. Neither kind of start register carries a
stage number. ``align[1].delay_chroma`` is the last plain delay register of a
lane's chroma, which waits there for the gained luma. It is loaded with
``stage08`` and feeds ``stage09``. Both kinds were split by the clone stage
(see the record of register clones). ``delay_chroma[15]`` of lane 1 and
``matrix[4]``, ``[103]`` and ``[129]`` have a clone, but every one of the ten
paths starts at the original register.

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
commit ``d910141`` (release 1.3) they match sign-off within 0.01 ps on all 40
paths, and ``reports/slack_compare.txt`` prints every difference as 0.00 ps.
The worst hold paths at FF are scan links between registers in both modes, and
no input port is among the ten:

.. code-block:: text

   mode   check  corner  flow (ps)   sign-off     diff  endpoint                                                         startpoint
   func   setup  SS          31.11      31.11     0.00  g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][6]_reg/D        g_lane[1].u_lane.align[1].delay_chroma[15]_reg/QN
   func   hold   FF          10.15      10.15     0.00  u_table_bank.matrix[17]_reg/SI                                   g_lane[0].u_lane.align[1].delay_chroma[13]_reg/QN
   shift  setup  SS          73.58      73.58     0.00  u_ring_node.capture_data[8]_reg/SI                               scan_in[7]
   shift  hold   FF          10.15      10.15     0.00  u_table_bank.matrix[17]_reg/SI                                   g_lane[0].u_lane.align[1].delay_chroma[13]_reg/QN
   SLACK COMPARE PASS: 40 paths within 1.0 ps

On the ``309ec32`` build the same sessions read the kit's Liberty. There no
rising clock edge reached the gated registers once ``scan_en`` was held at 1,
the port budgets' reference register moved, and the ten worst ``shift`` hold
paths at FF, all from input ports, came out 14.1 ps over sign-off's. On the
builds of releases 1.0, 1.1 and 1.3 no input port is among the ten worst hold
paths, so the comparison does not show the port paths with the run-time copy.

The final stage still loads SS and FF together and reads the SDC before the
SPEF, so its reference register is picked on clock arrivals without
parasitics. Its own worst setup at SS, 29.8 ps, is a port path,
``fab_in_valid`` into ``u_fabric_pipe.stage_in_data[151]_reg``, which
sign-off puts at 35.31 ps. On sign-off's worst path, from
``g_lane[1].u_lane.align[1].delay_chroma[15]_reg`` to
``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][6]_reg``, it gives
31.1 ps. Its worst hold at FF, 10.1 ps, is sign-off's worst hold path, the
scan link into ``u_table_bank.matrix[17]_reg``, and no port path is among its
ten worst hold paths at FF. In the first build of release 1.3 (``e341f44``)
its worst hold at FF was a port path at 7.6 ps. In release 1.2 its worst hold
at FF, 14.9 ps, was sign-off's worst hold path.

Not checked
-----------

Only setup at SS and hold at FF were compared, on the ten worst paths of each
list, so the input ports' hold in ``shift`` at FF was not compared on this
build. How the clock gates' condition hid the rising edge was found by
comparing sessions and libraries, not traced in the timer's source.
