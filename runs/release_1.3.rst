Release 1.3
===========

Release 1.3 is commit ``e341f44``, the layout built again from the RTL of
release 1.2 with no ECO base. It meets every check of the sign-off and three
of the four goals that release 1.1 left open. The standard cells' power stays
open after its third attempt.

Release build
-------------

A fresh clone of ``e341f44``, beside the workspace so that ``lock`` compares
the limits, with an empty build folder and an empty ``HOME``, was built with
one ``make NUM_THREADS=8 CI_CORES=10``. That ran every stage from synthesis of
``rtl/`` to the final database, the views, the whole sign-off, the project's
own checks, the records, the hand-off folder and the negative runs, and exited
0 after 6,259 s. ``signoff run signoff/itm.toml --release`` then ran in the
same clone in 521 s, and ``git status --porcelain`` was empty after both, so
the build changed no tracked file.

.. code-block:: text

   SIGNOFF OPEN itm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults   (make)
   negative: 19 of 19 checks failed as expected                                                                         (make)
   PASS  lock         3 of 3 items passed, 0 s                                                                            (--release)
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  rtl          6 of 6 items passed, 428 s
   PASS  drc          3 of 3 items passed, 462 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail standard_cell_power_mw: 17.655 (at most 16.5) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL itm (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

``--release`` fails on the power goal alone, which ``signoff/pending`` lists,
since a release takes no open row. The release is therefore not signed off.
Every stage database, DEF and netlist from the clone stage on is
byte-identical to that of the workspace build, whose sign-off run gave the
figures below. The place stage's DEF differs in the orientation of two hold
cells (``scan_hold19601`` and ``scan_hold20128``), and the clone stage's
database is identical again. The hand-off folder holds 20 files and passed the
views check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synth, floorplan, place, clone
     - 41, 18, 640, 70
   * - cts, route
     - 252, 1,391
   * - eco, trim, final
     - 1,370, 295, 100
   * - views (six sessions)
     - 308

CI (``.ci/run``, which runs ``make ci``) gave 6 passed and 0 failed with four
threads in clean clones of ``66b5c76``, whose flow differs from ``e341f44``
only in the trim stage, and of ``21a8ea7``, which holds ``e341f44`` and its
records. Releases 1.0, 1.1 and 1.2 stay buildable from
``d981e86``, ``c5ff4b2`` and ``146db65`` in the same way.

Changes
-------

**Full build.** Synthesis reads ``rtl/`` as it stands, so the frame-timing
change of release 1.2 is part of the synthesized netlist. The base copy of
release 1.1's RTL, the functional ECO stages, their own checks and the
``[frozen]`` table left the build (``b3516f3``). ``rtl``, ``equiv`` and the
gate-level bench pass on the final netlist, ``test=single_pair_line``
among the 12 runs.

**Clock gates split by placement.** The mean clock arrival of 361.8 ps came
from the trees below the largest gates, up to 182 ps deep, and from the whole
delay buffers that the tree builder then put at the ungated trunk's root. Every
gate is now copied for each group of at most 20 of its registers within 30 um,
the copy is placed at its group and drives it directly, and the builder builds
the trunk and the tree that feeds the gates (``59c140a``). A copy whose
registers see more than 55 ps of clock slew at SS on the tree's estimates takes
``ICGx8DC`` before the balance (``9d15667``). The forms that were judged at the
clock tree stage are in runs/clock_tree_balance.rst and the routed tree by
branch in runs/clock_tree.rst.

**Placement without the timing-driven buffers.** Global placement's
timing-driven passes rebuffered every net on their own estimates and kept
8,938 buffers, which drew 2.70 mW. They now steer the placement alone
(``0371104``), and the repairs after placement add what the placed netlist
needs. At the place stage this gave 66,922 cells against 71,844, with the worst
setup at -10.6 ps against -7.5 ps on estimates (runs/power_recovery.rst).

**Hold margin and trim target.** The ECO stage repairs hold in ``func`` to
5 ps (``864320f``), as in the trial after release 1.1. The trim stage aims setup
at 31 ps and reads the SDC again after its hold swaps (``e341f44``). On the
first build the stage read +31.1 ps at SS and sign-off +28.1 ps: the hold swaps
had moved registers a flavour slower, the clock arrivals moved with them, and
sign-off's session picked another reference register for the port budgets, so
the ``fab_in_valid`` paths read 3 ps less. With the SDC read again the stage
reads what sign-off reads.

**ECO stage.** A clock gate resized ahead of ``repair_design`` stopped it with
EST-0104, so the clock-pin slew repair now comes after the setup repair. A half
whose detailed route stops with DRT-1231 runs once more and routes the nets of
the named pins again (``8d6d8e4``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Result
   * - trial: buffer-free placement, split gates, 34 gates resized to
       ``ICGx8DC`` in the ECO stage
     - +31.0
     - +9.5
     - ``drc`` failed: V1.S.2 beside two of the gates resized in the ECO
       stage, whose hold half had first stopped with DRT-1231 on another
       resized gate's SE pin
   * - first build, gates resized at the clock tree stage (``66b5c76``),
       recorded with ``--record``
     - +28.1
     - +10.4
     - every check passes but ``goals``, setup 1.9 ps under the kept margin
   * - candidate (``e341f44``), workspace build
     - +31.1
     - +10.4
     - SIGNOFF OPEN, 28 passed, only the power goal open

Two more draws of the DRC deck on the trial (``--seed`` 1 and 2) found one of
the two markers again and no other. The route stage of the first build, which
holds the 110 gates resized at the clock tree stage and routed by the full
detailed route, passed three draws (``--seed`` 0 to 2), and the sign-off draw
passed on the final layout of both builds, where the ECO stage resized no
gate.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 880 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances ...' at (150.39, 34.46) in itm, (78.30, 34.46) in itm

Pins
----

The outline, the SRAM placement, the power grid and the south and north pins
(``clk``, ``fab_in_*``, ``fab_out_*``) are those of release 1.2, since the
floorplan stage and the fixed pin script place them by rule. The west and east
pins are not. The place stage places them with ``place_pins`` from a first
global placement, within their edge regions, and the new synthesis and
placement moved the registers behind them. Against release 1.2's abstract,
173 of the 178 west pins and all 84 east pins lie elsewhere on their edge, up
to 15.36 um (west) and 43.78 um (east) away, in another order
(doc/integration.rst, Release 1.3). No report of this build asked for that
change, so it breaks the rule that the pins stay as in release 1.2, and the
top must connect the scaler and the compositor to the new positions. The fix
for the next build is a pin list written from release 1.2's DEF by a committed
script and placed with ``place_pin`` ahead of global placement. A trial of the
place stage that way, on this release's floorplan database, held all 843 pins
at release 1.2's places. It gave -16.1 ps of worst setup and -395.9 ps of total
negative slack on estimates, against -10.6 and -255.2 ps with the pins placed
from the placement, and 66,938 placed cells. It was not taken past placement,
so release 1.3 carries the moved pins.

Release 1.2 against release 1.3
-------------------------------

Sign-off of the workspace build of ``e341f44``. Power figures rest on the
typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - mean clock arrival at SS (ps)
     - 361.8
     - 276.5
   * - clock skew (ps)
     - 58.1
     - 51.9
   * - clock-pin slew at TT (ps)
     - 52.6
     - 39.9
   * - setup at SS, ``func`` / ``shift`` (ps)
     - +30.0 / +80.6
     - +31.1 / +92.8
   * - hold at FF, both modes (ps)
     - +14.9
     - +10.4
   * - placed cells
     - 76,965
     - 66,851
   * - cell area (um2)
     - 10,153.4
     - 9,235.7
   * - hold cells
     - 7,814
     - 4,203
   * - clock gates
     - 177
     - 648
   * - power on the workload (mW)
     - 46.90
     - 46.62
   * - standard cells: clock / combinational / sequential (mW)
     - 4.19 / 9.49 / 4.25
     - 4.83 / 8.60 / 4.23
   * - static IR drop
     - 2.52%
     - 2.97%
   * - wire length (um)
     - 463,246
     - 497,669
   * - stage spread (ps)
     - 173.2
     - 165.5
   * - register clones
     - 147
     - 111

The three goals of the clock arrival, the placed cells and the cell area leave
``signoff/pending``. The power goal stays there with its three attempts.
