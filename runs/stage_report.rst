Stage balance of the release 1.5 build
======================================

The fixed-latency path of the block has ten arithmetic stages, ``stage01``
to ``stage10``, whose registers carry the stage number in their names. Each
stage is sized so that none carries more than 250 ps more setup slack than the
tightest one (Tarantella-ITM specification, Pipeline). The table gives the
worst setup slack at the D pins of each stage's registers on the final layout
of the fresh-clone build of commit ``929a61b`` (release 1.5), at SS in
``func`` on extracted parasitics. Its placement and clone stage are those of
release 1.4, and its clock tree, ECO, trim and final layout are new.

Stage table
-----------

The figures were made by ``scripts/stage_report.tcl`` on ``final/itm.odb``
and ``final/itm.spef`` of that build, through ``make records``, which wrote
the table to ``reports/stage_report.txt``. The own checks run the same script
on the same layout and wrote the same table to ``final/stage_report.txt``.
The sign-off column is the least setup slack over the same D pins in the
slack list of sign-off's ``func`` SS session (``timing/func/SS/sta.tsv``) of
the sign-off run of that build (``signoff run signoff/itm.toml`` with the
renewed pending list and record). It was taken with a one-off command that
picks the D pins by the stage number in the register name, as the script
does. It finds the same endpoint count and the same worst pin as the script
in every stage. The last two columns repeat the worst slack of release 1.4
(build of ``7959533``) and release 1.3.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Endpoints
     - Worst (ps)
     - Sign-off (ps)
     - Over tightest (ps)
     - Release 1.4 (ps)
     - Release 1.3 (ps)
   * - ``stage01``
     - window filter
     - 174
     - 39.6
     - 39.6
     - 8.6
     - 33.6
     - 36.4
   * - ``stage02``
     - window filter
     - 10
     - 33.5
     - 33.5
     - 2.5
     - 33.5
     - 39.8
   * - ``stage03``
     - expander
     - 114
     - 36.7
     - 36.7
     - 5.7
     - 55.0
     - 36.7
   * - ``stage04``
     - expander
     - 32
     - 52.4
     - 52.4
     - 21.4
     - 54.2
     - 42.8
   * - ``stage05``
     - chroma scale
     - 252
     - 31.6
     - 31.6
     - 0.6
     - 31.3
     - 32.5
   * - ``stage06``
     - chroma scale
     - 48
     - 176.6
     - 176.6
     - 145.5
     - 184.0
     - 215.1
   * - ``stage07``
     - gain
     - 124
     - 31.1
     - 31.1
     - 0.1
     - 31.4
     - 32.0
   * - ``stage08``
     - gain
     - 31
     - 36.1
     - 36.1
     - 5.1
     - 42.0
     - 58.8
   * - ``stage09``
     - colour matrix
     - 426
     - 31.0
     - 31.0
     - 0.0
     - 31.1
     - 31.1
   * - ``stage10``
     - colour matrix
     - 72
     - 33.5
     - 33.5
     - 2.5
     - 31.7
     - 60.4

The tightest stage is ``stage09``, the colour matrix rows, at 31.0 ps. The
loosest is ``stage06``, the chroma rounding and saturation, 145.5 ps above
it, within the 250 ps rule:

.. code-block:: text

   tightest stage09 at 31.0 ps, spread 145.5 ps against 250 ps
   STAGES PASS: spread 145.5 ps

In release 1.4 the tightest stage was also ``stage09``, at 31.1 ps, and the
spread was 152.9 ps (184.0 ps in release 1.3). The spread narrowed again
because ``stage06`` came down from 184.0 ps to 176.6 ps. The other large
moves against release 1.4 are in ``stage03`` (55.0 ps to 36.7 ps),
``stage01`` (33.6 ps to 39.6 ps) and ``stage08`` (42.0 ps to 36.1 ps).
``stage05`` and ``stage07`` lie within 0.6 ps of the tightest stage. The
report's header line gives 31.0 ps for the whole block, and the worst pin of
``stage09`` (``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][108]_reg/D``)
is the endpoint of sign-off's worst setup path at SS (31.02 ps). The worst
pins of ``stage07`` and ``stage05`` end sign-off's second and eighth worst
paths (31.10 ps and 31.58 ps). ``stage08`` counts the same 31 endpoints as in
release 1.4, the 7 clones of the gained luma among them (Register clones,
Clone stage), and its worst pin is now that of an original register,
``g_lane[0].u_lane.u_gain.stage08_gain_luma[11]_reg/D``, where release 1.4
had a clone's.

The own negative runs of the release 1.5 build (``make own-negative``, the
last step of ``make signoff``) failed the bad-input case as on the build of
``b7e0ffe``, with four delay cells ahead of
``g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[9]_reg/D`` (-0.9 ps to
-428.4 ps on the placement estimate) and a spread of 660.5 ps:

.. code-block:: text

   STAGES FAIL: stage06 carries 660.5 ps more slack than stage05

Session
-------

Up to the change in One-corner session below, ``stage_report.tcl`` loaded
the SS and FF libraries together (``read_libraries`` defines the corners
``ss`` and ``ff``), read the ``func`` SDC before the SPEF and then the SPEF
for each corner. A register's setup slack was then the lesser of the two
corners, which is always the SS one. The port delays count from the
register that ``at_mean_arrival`` picks when the SDC is read, here before
any parasitics and over both corners. That choice moves port paths only,
never the register-to-register paths of the table, which agree with
sign-off's SS-only session to 0.1 ps. On the release 1.0 build it showed in
the session's overall worst slack, 20.7 ps, against 30.0 ps for the whole
block in sign-off. The stage report does not name that path. The final stage
of that build, which loaded the block the same way, gave the same 20.7 ps on
``fab_in_valid`` to ``u_fabric_pipe.stage_in_data[157]_reg`` in its path
report (``final/setup_paths.txt``), where sign-off gave that path 37.2 ps.

One-corner session
------------------

``stage_report.tcl`` now times an extracted block the way the routed-block
steps of the flow do. Only the corner named by ``STAGE_CORNER`` (``ss`` by
default) is defined, the SPEF is read ahead of the ``func`` SDC, and the
sequential Liberty is read from the run-time copy without the clock gates'
shift condition, which is written under ``liberty`` in the build folder.
Without ``STAGE_SPEF`` the placed block is timed as before, with both
corners on placement or global route estimates. The stage table now names
the D pin that gives each stage's worst slack.

The old script was run again on ``final/itm.odb`` and ``final/itm.spef`` of
the release 1.0 build of commit ``d981e86`` and printed the same 20.7 ps in
its header line. That figure is the ``func`` port path from ``fab_in_valid``
to ``u_fabric_pipe.stage_in_data[157]_reg/D`` at SS (the FF corner of the same
session was at 140.7 ps). With the SDC read before the SPEF,
``at_mean_arrival`` ranked the clock arrivals without wire parasitics and
chose ``u_window_filter.stage01_filter_center[0][16]_reg`` as the reference
register of the ``clk`` port budgets. Its extracted SS latency is 397.2 ps,
16.6 ps later than that of
``g_lane[1].u_lane.u_expander.stage03_expand_rows[66]_reg``, which
sign-off's SS session chooses. The 550 ps input budget of the fabric bus
therefore started 16.6 ps late, and the path lost as much slack:

.. code-block:: text

   397.2496 ^ u_window_filter.stage01_filter_center[0][16]_reg/CLK (SDFHx1_ASAP7_75t_L)
   947.2496 ^ input external delay
   ...
    20.6616   slack (MET)

Scratch sessions on the same build separated the causes. The order of the
SPEF and the SDC accounts for the whole 20.7 ps. Both corners loaded with
the SPEF read first move the reference to another register and the port path
by 0.4 ps, without changing the worst slack. The clock gates'
shift condition made no difference in ``func``, since an SS-only session on
the kit's own Liberty gave the same figures as the run-time copy.

.. list-table::
   :header-rows: 1

   * - Session
     - ``clk`` reference register
     - ``fab_in_valid`` path (ps)
     - Worst setup (ps)
   * - SS and FF, SDC first (old)
     - ``u_window_filter.stage01_filter_center[0][16]_reg``
     - 20.66
     - 20.66
   * - SS alone, SDC first
     - ``u_window_filter.stage01_filter_center[0][16]_reg``
     - 20.66
     - 20.66
   * - SS and FF, SPEF first
     - ``g_lane[1].u_lane.u_expander.stage03_expand_rows[63]_reg``
     - 36.86
     - 30.03
   * - SS alone, SPEF first (new)
     - ``g_lane[1].u_lane.u_expander.stage03_expand_rows[66]_reg``
     - 37.24
     - 30.03
   * - Sign-off, ``func`` SS
     - ``g_lane[1].u_lane.u_expander.stage03_expand_rows[66]_reg``
     - 37.24
     - 30.03

The new script gives a worst setup slack of 30.0 ps in its header line, on
``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][10]_reg/D``, the same
endpoint and figure as sign-off's 30.0 ps at SS. Each stage's pin and figure
were compared with a one-off command against the slack list of sign-off's
``func`` SS session (``timing/func/SS/sta.tsv``) of the same build. In all ten
stages the pin is the one with the least slack of that stage in the list,
the endpoint count is the same, and the figure agrees to the 0.1 ps that the
script prints. The table gives the release 1.0 figures at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst D pin
     - Script (ps)
     - Sign-off (ps)
   * - ``stage01``
     - ``u_window_filter.stage01_filter_pair[0][8]_reg/D``
     - 49.5
     - 49.52
   * - ``stage02``
     - ``u_window_filter.stage02_filter_average[0][3]_reg/D``
     - 41.6
     - 41.57
   * - ``stage03``
     - ``g_lane[0].u_lane.u_expander.stage03_expand_rows[6]_reg/D``
     - 58.7
     - 58.66
   * - ``stage04``
     - ``g_lane[0].u_lane.u_expander.stage04_expand_luma[10]_reg/D``
     - 94.9
     - 94.91
   * - ``stage05``
     - ``g_lane[0].u_lane.u_chroma.stage05_chroma_cr_rows[10]_reg/D``
     - 30.9
     - 30.94
   * - ``stage06``
     - ``g_lane[1].u_lane.u_chroma.stage06_chroma_cr[9]_reg/D``
     - 213.0
     - 213.04
   * - ``stage07``
     - ``g_lane[1].u_lane.u_gain.stage07_gain_rows[21]_reg/D``
     - 31.0
     - 31.01
   * - ``stage08``
     - ``g_lane[0].u_lane.u_gain.stage08_gain_luma[1]_reg_clone1/D``
     - 56.6
     - 56.64
   * - ``stage09``
     - ``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][10]_reg/D``
     - 30.0
     - 30.03
   * - ``stage10``
     - ``g_lane[0].u_lane.u_matrix.stage10_matrix_result[0][1]_reg/D``
     - 83.4
     - 83.39

The spread stays at 183.0 ps with ``stage09`` the tightest, as before. With
``STAGE_CORNER=ff`` the script gave a worst setup slack of 150.2 ps and a
spread of 167.8 ps, and the same comparison against sign-off's ``func`` FF
list found all ten stages equal. On ``place/itm.odb`` of the same build,
without ``STAGE_SPEF``, the report equals the old script's apart from the new
pin column (worst setup slack -6.6 ps, spread 239.3 ps, pass). The bad-input
case of the own negative runs still fails on that database, with four delay
cells ahead of ``g_lane[1].u_lane.u_chroma.stage05_chroma_cb_rows[5]_reg/D``:

.. code-block:: text

   STAGES FAIL: stage06 carries 658.7 ps more slack than stage05

Not checked
-----------

Hold, the FF corner and the ``shift`` mode were not taken stage by stage on
the build of commit ``929a61b``. The sign-off column was taken again from
sign-off's slack list with a one-off command, and no script of the project
makes it.

The one-corner session was run directly on the release 1.0 build, not
through ``make records`` or ``make own-checks``, and the negative case was
run on its own rather than in the full set of negative runs. Hold and the
``shift`` mode were not taken stage by stage on that build either.
