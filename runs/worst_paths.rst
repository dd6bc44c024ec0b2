Worst setup paths of the release 1.5 build
==========================================

The worst setup slack of the layout of the fresh-clone build of commit
``929a61b`` (release 1.5) is 31.02 ps at SS in ``func``. Its placement and
clone stage are those of release 1.4, and its clock tree, ECO, trim and final
layout are new. The trim stage swapped cell flavours on the paths under its
setup target, so the ten worst paths lie between 31.02 ps and 31.72 ps. Six
of them end in ``stage09``, the partial products of the colour matrix, one in
``stage07``, one in ``stage05`` and two in the line window of the window
filter. In release 1.4 the worst path ran from a colour matrix coefficient of
the table bank at 31.10 ps. It now runs from a gained luma bit of lane 1 at
31.02 ps, and again no ``fab_in_valid`` path is among the ten. The worst
``fab_in_valid`` path in sign-off, into
``u_fabric_pipe.stage_in_data[147]_reg``, has 35.04 ps (32.35 ps into
``u_fabric_pipe.stage_in_data[150]_reg`` in release 1.4). The ECO stage of
this build again moves ``u_frame_timing.sof_delay[3]_reg`` off a clock trunk
net, and that register is on none of the ten paths (418.04 ps of setup slack
at its D pin in sign-off).

Ten worst paths
---------------

The sign-off column is from the path list of sign-off's ``func`` SS session
of the recording sign-off run of that build (``timing/func/SS`` of
``build/signoff/record_run``, whose slack list equals that of the final
sign-off run).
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
     - ``g_lane[1].u_lane.u_gain.stage08_gain_luma[5]_reg``
     - 08
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][108]_reg``
     - 09
     - 31.02
     - 31.02
   * - 2
     - ``u_window_filter.stage02_filter_average[0][13]_reg``
     - 02
     - ``g_lane[1].u_lane.u_gain.stage07_gain_rows[15]_reg``
     - 07
     - 31.10
     - 31.10
   * - 3
     - ``u_table_bank.matrix[29]_reg``
     - table bank
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][25]_reg``
     - 09
     - 31.11
     - 31.11
   * - 4
     - ``g_lane[0].u_lane.align[1].delay_chroma[11]_reg``
     - delay
     - ``g_lane[0].u_lane.u_matrix.stage09_matrix_rows[0][188]_reg``
     - 09
     - 31.15
     - 31.15
   * - 5
     - ``g_lane[1].u_lane.align[1].delay_chroma[17]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][22]_reg``
     - 09
     - 31.21
     - 31.21
   * - 6
     - ``u_table_bank.matrix[131]_reg``
     - table bank
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][212]_reg``
     - 09
     - 31.23
     - 31.23
   * - 7
     - ``u_frame_timing.slot_tap[12]_reg_clone2``
     - slot tap
     - ``u_window_filter.below_window[14][3]_reg``
     - window
     - 31.26
     - 31.26
   * - 8
     - ``u_pixel_linebuf.center_y[5]_reg``
     - center luma
     - ``g_lane[0].u_lane.u_chroma.stage05_chroma_cb_rows[6]_reg``
     - 05
     - 31.58
     - 31.58
   * - 9
     - ``u_frame_timing.slot_tap[12]_reg_clone2``
     - slot tap
     - ``u_window_filter.above_window[5][4]_reg``
     - window
     - 31.65
     - 31.65
   * - 10
     - ``g_lane[1].u_lane.align[1].delay_chroma[3]_reg``
     - delay
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][10]_reg``
     - 09
     - 31.72
     - 31.72

The unit of each path is that of its end register. Five paths end in the
colour matrix of lane 1 (``g_lane[1].u_lane.u_matrix``), path 4 in that of
lane 0, path 2 in the gain of lane 1, path 8 in the chroma scale of lane 0,
and paths 7 and 9 in the window filter. ``above_window`` and ``below_window``
are the line window of the window filter, ahead of ``stage01``, and carry no
stage number. Four kinds of start register carry none either.
``align[1].delay_chroma`` is the last plain delay register of a lane's
chroma, which waits there for the gained luma. It is loaded with ``stage08``
and feeds ``stage09``. ``u_table_bank.matrix`` holds the colour matrix
coefficients, ``u_frame_timing.slot_tap`` is a slot delay tap of the frame
timing, and ``u_pixel_linebuf.center_y`` is the center luma of the pixel line
buffer, which selects the chroma factor. Paths 7 and 9 start at a clone, the
second of ``slot_tap[12]``, and path 8 at a split register, ``center_y[5]``
(see the record of register clones). The other seven start registers have no
clone in this build.

Flow against sign-off
---------------------

``scripts/slack_compare.py`` takes the ten worst setup paths at SS and the ten
worst hold paths at FF of each mode, from sign-off's path list and from the
flow's reports, and compares their slack. Paths are paired by endpoint, and by
startpoint where an endpoint has several (a crossing's bound beside its
clock's check). The flow's reports are in OpenSTA's end format, which names no
startpoint, so ``flow_paths.tcl`` writes a summary of the same paths beside
each. In ``shift`` the ten worst setup paths at SS of this build include five
such endpoints, and without the summaries they cannot be paired.

The own sessions of ``flow_paths.tcl`` load one corner each, read the SPEF
ahead of the SDC as sign-off does, and read the flow's run-time copy of the
sequential Liberty, in which the clock gates' falling CLK-to-GCLK arc has no
``(ENA) + (!ENA * SE)`` condition, as in sign-off's own copy. On the build of
commit ``929a61b`` (release 1.5) they match sign-off within 0.01 ps on all 40
paths. ``reports/slack_compare.txt`` prints 0.01 ps for two hold paths at FF
in each mode (the scan links into
``g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[83]_reg`` and
``g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[27]_reg``) and 0.00 ps for
the rest. The worst hold paths at FF are scan links between registers in both
modes, and no input port is among the ten:

.. code-block:: text

   mode   check  corner  flow (ps)   sign-off     diff  endpoint                                                         startpoint
   func   setup  SS          31.02      31.02    -0.00  g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][108]_reg/D      g_lane[1].u_lane.u_gain.stage08_gain_luma[5]_reg/QN
   func   hold   FF           9.92       9.92     0.00  u_table_bank.matrix[1]_reg_clone1/SI                             u_table_bank.matrix[49]_reg/QN
   shift  setup  SS          98.90      98.90     0.00  u_ring_node.capture_addr[1]_reg/SI                               scan_in[7]
   shift  hold   FF           9.92       9.92     0.00  u_table_bank.matrix[1]_reg_clone1/SI                             u_table_bank.matrix[49]_reg/QN
   SLACK COMPARE PASS: 40 paths within 1.0 ps

On the ``309ec32`` build the same sessions read the kit's Liberty. There no
rising clock edge reached the gated registers once ``scan_en`` was held at 1,
the port budgets' reference register moved, and the ten worst ``shift`` hold
paths at FF, all from input ports, came out 14.1 ps over sign-off's. On the
builds of releases 1.0, 1.1, 1.3, 1.4 and 1.5 no input port is among the ten
worst hold paths, so the comparison does not show the port paths with the
run-time copy.

The final stage still loads SS and FF together and reads the SDC before the
SPEF, so its reference register is picked on clock arrivals without
parasitics. Its own worst setup at SS, 21.9 ps, is a port path,
``fab_in_valid`` into ``u_fabric_pipe.stage_in_data[147]_reg``, which
sign-off puts at 35.04 ps, outside the ten above. On sign-off's worst path,
from ``g_lane[1].u_lane.u_gain.stage08_gain_luma[5]_reg`` to
``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][108]_reg``, it gives
31.0 ps. Its worst hold at FF, 9.9 ps, is sign-off's worst hold path, the
scan link from ``u_table_bank.matrix[49]_reg`` into
``u_table_bank.matrix[1]_reg_clone1``, and no port path is among its ten
worst hold paths at FF.

Against the earlier builds
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``d910141`` (release 1.3)
     - Commit ``7959533`` (release 1.4)
     - Commit ``929a61b`` (release 1.5)
   * - worst setup path at SS, sign-off
     - 31.11 ps, ``delay_chroma[15]`` of lane 1 into ``stage09``
     - 31.10 ps, ``matrix[48]`` into ``stage09``
     - 31.02 ps, ``stage08_gain_luma[5]`` of lane 1 into ``stage09``
   * - ten worst setup paths at SS
     - 31.11 to 31.79 ps
     - 31.10 to 31.32 ps
     - 31.02 to 31.72 ps
   * - of these, ending in ``stage09``
     - 10
     - 9
     - 6
   * - worst ``fab_in_valid`` path, sign-off
     - 35.31 ps, ``stage_in_data[151]``
     - 32.35 ps, ``stage_in_data[150]``
     - 35.04 ps, ``stage_in_data[147]``
   * - final stage's own worst setup at SS
     - 29.8 ps, ``fab_in_valid`` port path
     - 29.6 ps, ``fab_in_valid`` port path
     - 21.9 ps, ``fab_in_valid`` port path
   * - final stage's own worst hold at FF
     - 10.1 ps
     - 10.2 ps
     - 9.9 ps

Not checked
-----------

Only setup at SS and hold at FF were compared, on the ten worst paths of each
list, so the input ports' hold in ``shift`` at FF was not compared on this
build. How the clock gates' condition hid the rising edge was found by
comparing sessions and libraries, not traced in the timer's source. The final
stage's own ``fab_in_valid`` figure fell from 29.6 ps in release 1.4 to
21.9 ps, while sign-off's worst ``fab_in_valid`` path rose from 32.35 ps to
35.04 ps. The reference register that the final stage's session chose was not
recorded, so the cause of that gap was not traced.
