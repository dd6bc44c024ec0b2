Stage balance of the signed-off build
=====================================

The fixed-latency path of the block has ten arithmetic stages, ``stage01``
to ``stage10``, whose registers carry the stage number in their names. Each
stage is sized so that none carries more than 250 ps more setup slack than the
tightest one (Tarantella-ITM specification, Pipeline). The table gives the
worst setup slack at the D pins of each stage's registers on the final layout
of the build of commit ``9e30ac9``, at SS in ``func`` on extracted
parasitics.

Stage table
-----------

The figures were made by ``scripts/stage_report.tcl`` on ``final/itm.odb``
and ``final/itm.spef`` of that build, through ``make records``, which wrote
the table to ``reports/stage_report.txt``. The sign-off column is the least
setup slack over the same D pins in the slack list of sign-off's ``func`` SS
session (``timing/func/SS/sta.tsv``) of the sign-off run of that build. It was
taken with a one-off command that picks the D pins by the stage number in the
register name, as the script does, and finds the same endpoint count in every
stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Endpoints
     - Worst (ps)
     - Sign-off (ps)
     - Over tightest (ps)
   * - ``stage01``
     - window filter
     - 174
     - 49.5
     - 49.5
     - 19.5
   * - ``stage02``
     - window filter
     - 13
     - 41.6
     - 41.6
     - 11.5
   * - ``stage03``
     - expander
     - 114
     - 58.7
     - 58.7
     - 28.6
   * - ``stage04``
     - expander
     - 32
     - 94.9
     - 94.9
     - 64.9
   * - ``stage05``
     - chroma scale
     - 252
     - 30.9
     - 30.9
     - 0.9
   * - ``stage06``
     - chroma scale
     - 48
     - 213.0
     - 213.0
     - 183.0
   * - ``stage07``
     - gain
     - 124
     - 31.0
     - 31.0
     - 1.0
   * - ``stage08``
     - gain
     - 33
     - 56.6
     - 56.6
     - 26.6
   * - ``stage09``
     - colour matrix
     - 426
     - 30.0
     - 30.0
     - 0.0
   * - ``stage10``
     - colour matrix
     - 72
     - 83.4
     - 83.4
     - 53.4

The tightest stage is ``stage09``, the matrix partial products, at 30.0 ps.
The loosest is ``stage06``, the chroma rounding and saturation, 183.0 ps above
it, so the spread is within the 250 ps rule by 67.0 ps:

.. code-block:: text

   tightest stage09 at 30.0 ps, spread 183.0 ps against 250 ps
   STAGES PASS: spread 183.0 ps

Session
-------

``stage_report.tcl`` loads the SS and FF libraries together
(``read_libraries`` defines the corners ``ss`` and ``ff``), reads the
``func`` SDC before the SPEF and then the SPEF for each corner. A register's
setup slack is then the lesser of the two corners, which is always the SS
one. The port delays count from the register that ``at_mean_arrival`` picks
when the SDC is read, here before any parasitics and over both corners. That
choice moves port paths only, never the register-to-register paths of the
table, which agree with sign-off's SS-only session to 0.1 ps. It shows in the
session's overall worst slack, 20.7 ps, against 30.0 ps for the whole block in
sign-off. The stage report does not name that path. The final stage, which
loads the block the same way, gives the same 20.7 ps on ``fab_in_valid`` to
``u_fabric_pipe.stage_in_data[157]_reg`` in its path report
(``final/setup_paths.txt``), where sign-off gives that path 37.2 ps.

Not checked
-----------

Hold, the FF corner and the ``shift`` mode were not taken stage by stage.
The sign-off column was taken from sign-off's slack list with a one-off
command, and no script of the project makes it.
