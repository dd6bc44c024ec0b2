Release 1.5
===========

Release 1.5 brings the power on the workload back under its goal of
46.91 mW, which release 1.4 exceeded, and lowers the standard cells' power,
whose goal of 16.5 mW stays missed. The RTL is unchanged (frozen at ``888c5c0``); two flow steps change.

Changes
-------

- The clock gate split (``flow/lib/gate_split.tcl``) merges a group of fewer
  than six registers into the sibling group nearest to its centre, smallest
  first, where the two hold at most 20 registers within 45 um. The 30 um span
  cut had left 250 copies of one to five registers on the placement of
  release 1.4, 66 of them of one register, each a clock pin that the tree
  feeding the gates drives every cycle; their number followed small moves of
  the placement (doc/design_review.rst, finding 18).
- The trim stage's power swaps (``flow/trim_setup.tcl``) go down the whole
  candidate list in batches of 250. A batch that takes the worst setup more
  than 10 ps below where the stage found it is undone and tried as two halves,
  down to batches of 8, which are dropped. Before, the stage stopped at the
  first costly batch of 250 and made none of 3,453 swaps.
- ``scripts/power_breakdown.py`` accepts a cell whose internal power reads
  below zero, since the kit's internal power tables hold negative entries
  (``AND3x1_ASAP7_75t_R`` read -9e-17 W on this layout); negative switching
  power or leakage still fails.

Trials on release 1.4's databases
---------------------------------

The clock tree stage, run on the clone database of release 1.4 with a merge
span of 45 um and of 60 um, and a TT power estimate of each setup-half
database with default activity (``report_power``, clock group):

.. list-table::
   :header-rows: 1

   * - Split
     - Gates and copies
     - ``ICGx8DC``
     - Clock buffers
     - Clock group, estimate
   * - 30 um cut alone (release 1.4)
     - 706
     - 113
     - 605
     - 7.47 mW
   * - merge within 45 um (kept)
     - 537
     - 140
     - 516
     - 6.85 mW
   * - merge within 60 um
     - 507
     - 166
     - 468
     - 6.82 mW

45 um was kept: 60 um gained 0.03 mW on the estimate with 26 more copies on
the strongest gate cell and wider groups.

The trim stage with the new power loop on the ECO database of release 1.4
made 3,430 swaps of 3,453 candidates (-2.5 ps to -10.1 ps at SS), and its
setup rounds ended at +31.1 ps. Sign-off's ``power`` and ``goals`` on that
layout (``--only power,goals``): 46.94 mW and 17.97 mW of standard cells
(combinational 8.69 mW against 8.76 mW), against 47.01 mW and 18.04 mW.

Build
-----

One ``make signoff NUM_THREADS=8 CI_CORES=8`` in a fresh clone of
``929a61b`` built every stage from an empty ``build/`` in 14,729 s, beside CI
on the same commit for its first 40 minutes. The clock tree stage added 360
copies to the 177 gates (140 take ``ICGx8DC``), the ECO stage's setup half
ended at +10.5 ps, and the trim stage made 2,621 hold swaps and 3,872 power
swaps of 3,880 candidates (-4.6 to -5.9 ps at SS) and ended at +31.0 ps at SS.
Its sign-off:

.. code-block:: text

   FAIL  goals        8 of 10 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row itm:goals:power_mw: remove the row
           fail standard_cell_power_mw: 17.491 (at most 16.5) [open: ...]
   FAIL  record       19 of 20 items passed, 0 s
           fail standard_cell_power_mw: 17.491, recorded as 18.039 (within 0.361)
   SIGNOFF FAIL itm (not signed off): 26 passed; failed: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   negative: 21 of 21 checks failed as expected

Every other check passed, ``drc``, ``lvs``, ``equiv``, ``gatesim`` (24 of 24)
and ``slack`` among them. The make stopped in ``make records`` on the
negative internal power above (``POWER BREAKDOWN FAIL: ...: negative
power``), which the script's change mends. The ``power_mw`` row was removed
from ``signoff/pending``, and ``signoff run signoff/itm.toml --record`` on the
same clone renewed ``runs/signoff.csv`` (3,330 s). The release run on the
same clone before those two changes failed on the same two items of
``goals`` and on ``record`` (2,370 s). With the renewed pending list and record,
``signoff run signoff/itm.toml -j 7`` on the same clone took 2,265 s:

.. code-block:: text

   SIGNOFF OPEN itm (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``goals`` is open on the standard cells' power alone. ``signoff run signoff/itm.toml --release -j 6``
beside it took 2,572 s and failed on that goal alone, since a release takes no
open row:

.. code-block:: text

   SIGNOFF FAIL itm (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``, fresh clone of ``929a61b``, empty ``HOME``): ``ci: 6 passed,
0 failed`` in 2,347 s, the latency proof in 323 s.

Figures
-------

Sign-off of the fresh-clone build of ``929a61b``, against release 1.4
(estimates rest on the typical-only SRAM model):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - power on the workload, estimate
     - 47.01 mW
     - 46.46 mW
   * - standard cells: clock / combinational / sequential, estimate
     - 5.01 / 8.76 / 4.27 mW
     - 4.50 / 8.71 / 4.27 mW
   * - standard cells, estimate
     - 18.04 mW
     - 17.49 mW
   * - setup at SS, ``func`` / ``shift``
     - +31.1 / +59.2 ps
     - +31.0 / +98.9 ps
   * - hold at FF, both modes
     - +10.2 ps
     - +9.9 ps
   * - clock skew / mean clock arrival at SS
     - 50.3 / 278.6 ps
     - 49.8 / 281.9 ps
   * - port-register skew, largest
     - 16.4 ps
     - 19.3 ps
   * - clock-pin slew at TT
     - 38.5 ps
     - 40.4 ps
   * - static IR drop, estimate
     - 2.85%
     - 2.67%
   * - placed cells / cell area
     - 67,861 / 9,349.0 um2
     - 67,513 / 9,285.5 um2
   * - wire length / vias
     - 507,087 um / 725,453
     - 508,158 um / 723,131
   * - clock gates and copies / hold cells
     - 706 / 4,452
     - 537 / 4,357
   * - stage spread / SLVT share
     - 152.9 ps / 9.2%
     - 145.5 ps / 6.6%

Hold cells, stage spread and SLVT share come from the project's scripts
(``make clock-reports`` and ``make own-checks``); release 1.4's from the same
scripts on the build of ``7959533``.

Records
-------

``make records`` (605 s), ``make clock-reports`` (394 s) and ``make handoff``
(85 s) were taken on the same fresh-clone build at commit ``c11902c``, with
four threads each, after the change of ``scripts/power_breakdown.py``. No
stage ran again, since every stage's input hashes were unchanged. The records
read the sign-off run that renewed ``runs/signoff.csv``, and the hand-off
figures read the sign-off run that ends SIGNOFF OPEN. Both runs give the same
figures.

.. code-block:: text

   CLONE FINAL PASS: 123 clones of 108 registers timed on build/itm/final/itm.odb; 18 synchronizer stages, one flop each
   STAGES PASS: spread 145.5 ps
   SLACK COMPARE PASS: 40 paths within 1.0 ps
   WORST PATHS PASS: 10 worst setup paths of func at SS
   POWER BREAKDOWN PASS: 67,513 cells, 17.4910 mW as sign-off reports (clock 4.5044, combinational 8.7132, sequential 4.2734)
   CLOCK TREE PASS: 8282 registers, 537 clock gates, 6 SRAMs at SS; latency 267.9 to 323.1 ps, mean 289.1, skew 55.2 ps
   CLOCK TREE PASS: 8282 registers, 537 clock gates, 6 SRAMs at FF; latency 158.3 to 191.6 ps, mean 172.2, skew 33.3 ps
   HOLD BUFFERS PASS: 4357 hold cells, 95 port, 1941 scan, 2321 functional; 8475 scan links
   CELL KINDS PASS: 67513 cells in 8 kinds, as the flow reports
   VIEWS PASS

The placement DEF and the clone stage's listing and report of this build are
byte for byte those of the fresh-clone build of ``83c4117`` (release 1.4), so
the clone stage's figures are unchanged. The tables went into
runs/clone.rst, runs/stage_report.rst, runs/worst_paths.rst,
runs/timer_agreement.rst, runs/clock_tree.rst, runs/hold_repair.rst,
runs/power_recovery.rst and the integration notes. The routed layout picture
(runs/itm_route.png) shows the 67,513 placed cells of the ECO stage's DEF,
whose placement the trim stage keeps.

Rebuild from the records commit
-------------------------------

One ``make signoff NUM_THREADS=8 CI_CORES=8`` in a fresh clone of ``c11902c``
(the flow of ``929a61b`` with the mended power breakdown) built every stage
from an empty ``build/`` and exited 0 in 14,257 s. The synthesized netlist,
the clone stage's listing and every DEF from the clone stage on equal those
of the build of ``929a61b``. The placement stage's DEF differs in the
orientation of one ring chain hold cell (``scan_hold20957``, FS against S),
which the clone stage's DEF no longer shows. The final netlist and DEF are
equal, the GDS differs only in its 190 date records and the SPEF only in its
date line. Of the 99 figures of sign-off, only the RTL simulation time moved.

.. code-block:: text

   SIGNOFF OPEN itm (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   POWER BREAKDOWN PASS: 67,513 cells, 17.4910 mW as sign-off reports (clock 4.5044, combinational 8.7132, sequential 4.2734)
   negative: 21 of 21 checks failed as expected

``record`` passes against ``runs/signoff.csv``. The own checks, ``make
records`` and ``make handoff`` passed, and their clone, stage and power tables
equal those of the build of ``929a61b``.
