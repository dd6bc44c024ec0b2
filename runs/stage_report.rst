Stage balance of the signed-off build
=====================================

The fixed-latency path of the block has ten arithmetic stages, ``stage01``
to ``stage10``, whose registers carry the stage number in their names. Each
stage is sized so that none carries more than 250 ps more setup slack than the
tightest one (Tarantella-ITM specification, Pipeline). The table gives the
worst setup slack at the D pins of each stage's registers on the final layout
of commit ``309ec32``, at SS in ``func`` on extracted parasitics.

Stage table
-----------

The figures were made by ``scripts/stage_report.tcl`` on ``final/itm.odb``
and ``final/itm.spef`` of that build. The build's own checks wrote the table
to ``final/stage_report.txt``, and a second run of the script on the same
files reproduced it. The sign-off column is the least slack over the same D
pins in the path list of sign-off's ``func`` SS session of the sign-off run of
commit ``309ec32``, taken from its ``timing/func/SS`` folder.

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
     - 45.0
     - 45.0
     - 15.0
   * - ``stage02``
     - window filter
     - 13
     - 42.7
     - 42.7
     - 12.7
   * - ``stage03``
     - expander
     - 114
     - 62.4
     - 62.4
     - 32.4
   * - ``stage04``
     - expander
     - 32
     - 98.6
     - 98.6
     - 68.6
   * - ``stage05``
     - chroma scale
     - 252
     - 30.7
     - 30.7
     - 0.7
   * - ``stage06``
     - chroma scale
     - 48
     - 214.4
     - 214.4
     - 184.4
   * - ``stage07``
     - gain
     - 124
     - 30.3
     - 30.3
     - 0.3
   * - ``stage08``
     - gain
     - 33
     - 61.4
     - 61.4
     - 31.4
   * - ``stage09``
     - colour matrix
     - 426
     - 30.0
     - 30.0
     - 0.0
   * - ``stage10``
     - colour matrix
     - 72
     - 73.1
     - 73.1
     - 43.1

The tightest stage is ``stage09``, the matrix partial products, at 30.0 ps.
The loosest is ``stage06``, the chroma rounding and saturation, 184.4 ps above
it, so the spread is within the 250 ps rule by 65.6 ps:

.. code-block:: text

   tightest stage09 at 30.0 ps, spread 184.4 ps against 250 ps
   STAGES PASS: spread 184.4 ps

``make records`` writes the same table for a new build to
``reports/stage_report.txt``.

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
session's overall worst slack, 26.3 ps on ``fab_in_valid`` to
``u_fabric_pipe.stage_in_data[152]_reg``, where sign-off gives that path
42.1 ps and the whole block 30.0 ps.

Not checked
-----------

Hold, the FF corner and the ``shift`` mode were not taken stage by stage.
The sign-off column was taken from sign-off's path list with a one-off
command, and no script of the project makes it.
