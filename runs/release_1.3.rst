Release 1.3
===========

Release 1.3 is commit ``3840d61``, the layout built again from the RTL of
release 1.2 with no ECO base, on the outline, pins, SRAM placement and power
grid of release 1.2. It meets every check of the sign-off and three of the
four goals that release 1.1 left open. The standard cells' power stays open
after its third attempt.

A first build of release 1.3, commit ``e341f44``, met the same checks and
goals but placed the west and east pins again from its own placement, and 257
of them moved against release 1.2. That build is superseded. The builds that
followed it, and the three faults that the new placement brought out, are
under Builds below.

Release build
-------------

A fresh clone of ``3840d61``, beside the workspace so that ``lock`` compares
the limits, with an empty build folder and an empty ``HOME``, was built with
one ``make NUM_THREADS=8 CI_CORES=10``. That ran every stage from synthesis of
``rtl/`` to the final database, the views, the whole sign-off, the project's
own checks, the records, the hand-off folder and the negative runs, and exited
0 after 8,556 s, part of it beside the CI run below. ``signoff run
signoff/itm.toml --release`` then ran in the same clone in 929 s, and ``git
status --porcelain`` was empty after both, so the build changed no tracked
file.

.. code-block:: text

   SIGNOFF OPEN itm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults   (make)
   negative: 20 of 20 checks failed as expected                                                                         (make)
   PASS  lock         3 of 3 items passed, 0 s                                                                            (--release)
   PASS  electrical   13 of 13 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  rtl          6 of 6 items passed, 852 s
   PASS  drc          3 of 3 items passed, 866 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail standard_cell_power_mw: 17.628 (at most 16.5) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL itm (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

``--release`` fails on the power goal alone, which ``signoff/pending`` lists,
since a release takes no open row. The release is therefore not signed off.
Every stage database, DEF and netlist of the release build, from synthesis to
the final database and the LEF abstract, is byte-identical to that of the
build of ``d910141``, which ran from the route stage of the clean build of
``9a327d4`` with 7 threads. The SPEF files differ in their date line, the GDS
files in the dates of their library and structure records, and the FF timing
models in the order of the two setup arcs of ``rst_n``. The two sign-off runs
give the same figures but for the time of the RTL simulation, and so do the
records (clone, stage, worst-path, timer-agreement and power tables). The
figures in this record, and ``runs/signoff.csv``, come from the sign-off of
``d910141``, recorded with ``--record``. The pending row of the release commit
still quotes the first build's 17.65 mW; it was renewed after the release
build with that build's figures.

CI (``.ci/run``, which runs ``make ci``) gave 6 passed and 0 failed in a clean
clone of ``158ff34`` in 1,676 s, run with the distribution's Python first on
the PATH. The first attempt, on ``3840d61``, failed its model tests there,
since pip refused to install pytest into that Python, and ``.ci/run`` now takes
pytest and numpy from the distribution. Releases 1.0, 1.1 and 1.2 stay
buildable from ``d981e86``, ``c5ff4b2`` and ``146db65``.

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

**Pins of release 1.2.** The place stage places the west and east pins from
``flow/itm/pins_release_1.2.tsv``, which ``scripts/pins_from_def.py`` wrote
from the DEF of release 1.2 (``41a2228``, commit of the change). The list gives the layer, centre and
size of all 841 signal pins. The south and north pins are placed by rule in
the floorplan as before, and the floorplan check now compares every signal
pin of the placed block with the list (Pins, below).

**Clock inverters in scan units.** The scan regrouping at the clock tree stage
walks the link between a register and its clone, and took only ``BUF``,
``INV`` and ``HB`` cells there. With the new pins, timing repair at the clone
stage swapped one clone's ``INVx2`` for ``CKINVDCx8_ASAP7_75t_SL``, and the
stage stopped (``9a327d4``):

.. code-block:: text

   Error: cts.tcl, 44 scan: g_lane\[1\].u_lane.align\[1\].delay_chroma\[9\]_reg_clone1_inverter sits inside a unit of chain 4

The walk, and the floorplan check's, now count ``CKINV`` cells as inverters.

**SE slew on extracted wires.** The setup half of the ECO stage repairs the
``scan_en`` tree with its case analysis released and buffers SE pins over
224 ps, all on placement estimates for the nets it changes. In the build of
``9a327d4`` it buffered one long ``scan_en`` net (``BUFx24`` 51 um from 80
loads, 16 of them clock gate copies of the shadow bank), and sign-off then
read 13 SE pins over the 320 ps limit at FF, up to 334.2 ps. The hold half
now checks SE slew again on the setup half's extraction, at FF with the case
analysis released, and buffers pins over 280 ps (``d910141``). On that build it
buffered 20 and 8 pins of two nets, and sign-off's worst SE slew fell to
280.1 ps at FF.

**Gate clones in the kind reports.** Timing repair cloned two gates in this
build (``clone<N>``, both ``OAI21x1``), where the first build had none, and
``scripts/cell_kinds.tcl`` and ``scripts/power_kinds.tcl`` stopped on them as
cells of no kind. Both count them as logic now (``3840d61``).

Builds
------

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
   * - first candidate (``e341f44``), workspace build and a clean build
       that gave the same databases
     - +31.1
     - +10.4
     - SIGNOFF OPEN, 28 passed, only the power goal open; west and east pins
       moved against release 1.2, superseded
   * - pins of release 1.2 (``41a2228``), clean build
     -
     -
     - stopped after 1,120 s at the clock tree stage, on a clone's inverter
       swapped for ``CKINVDCx8``
   * - scan units take clock inverters (``9a327d4``), clean build
     - +31.0
     - +10.1
     - SIGNOFF FAIL on ``electrical`` alone: 13 SE pins over 320 ps at FF, up
       to 334.2 ps, on one ``scan_en`` net to the shadow bank's gate copies
   * - SE slew checked on extraction (``d910141``), workspace build from the
       route stage of the build of ``9a327d4``
     - +31.1
     - +10.1
     - SIGNOFF OPEN, 28 passed, only the power goal open; ``make
       clock-reports`` stopped on two gate clones of no kind
   * - release (``3840d61``), clean build
     - +31.1
     - +10.1
     - SIGNOFF OPEN, 28 passed, only the power goal open; ``--release`` fails
       on that goal alone; databases equal to those of ``d910141``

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
(``clk``, ``fab_in_*``, ``fab_out_*``) follow from the floorplan scripts by
rule, so a new build gives them as in release 1.2. The west and east pins did
not: the first build of release 1.3 placed them with ``place_pins`` from its
own first global placement, and 173 of the 178 west pins and all 84 east pins
moved along their edge, up to 15.36 um (west) and 43.78 um (east). No report of
that build asked for the change.

The place stage now places the 262 west and east pins from
``flow/itm/pins_release_1.2.tsv`` with ``place_pin``, after the first global
placement and ahead of the timing-driven one, and the second ``place_pins``
after the scan stitching is gone. The list holds every signal pin of
release 1.2's DEF (``146db65``, ``build/itm/patched/itm.def``) and records that
file's sha256. The floorplan check compares each signal pin of the placed
block with it by layer, centre and size. On the first build of release 1.3 it
failed with 257 pins moved, and it passes on this release with 0 moved. The
held pins are FIXED in the DEF, where release 1.2 had them PLACED.

.. code-block:: text

   ok    841 signal pins as in flow/itm/pins_release_1.2.tsv (841 listed), 0 moved , 0 unlisted

The held pins cost the place stage 5.5 ps of worst setup on estimates
(-16.1 ps, total -395.9 ps, against -10.6 and -255.2 ps), which routing, the
ECO stage and the trim recovered: sign-off reads +31.1 ps at SS as before.
The abstract of the hand-off folder, ``itm.lef``, is byte-identical to that of
release 1.2 (sha256 ``0aafa1b7d008``), so the top keeps its pin connections.

Release 1.2 against release 1.3
-------------------------------

Sign-off of the build of ``d910141``, beside the first build of release 1.3
(``e341f44``). Power and IR figures rest on the typical-only SRAM model and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First build (``e341f44``)
     - Release 1.3
   * - mean clock arrival at SS (ps)
     - 361.8
     - 276.5
     - 273.4
   * - clock skew (ps)
     - 58.1
     - 51.9
     - 53.5
   * - clock-pin slew at TT (ps)
     - 52.6
     - 39.9
     - 40.9
   * - port-register skew, ``shift`` / ``func`` (ps)
     - 36.0 / 22.3
     - 18.1 / 18.1
     - 15.3 / 13.2
   * - setup at SS, ``func`` / ``shift`` (ps)
     - +30.0 / +80.6
     - +31.1 / +92.8
     - +31.1 / +73.6
   * - hold at FF, both modes (ps)
     - +14.9
     - +10.4
     - +10.1
   * - placed cells
     - 76,965
     - 66,851
     - 66,986
   * - cell area (um2)
     - 10,153.4
     - 9,235.7
     - 9,263.9
   * - hold cells
     - 7,814
     - 4,203
     - 4,404
   * - clock gates
     - 177
     - 648
     - 647
   * - power on the workload (mW)
     - 46.90
     - 46.62
     - 46.59
   * - standard cells: clock / combinational / sequential (mW)
     - 4.19 / 9.49 / 4.25
     - 4.83 / 8.60 / 4.23
     - 4.80 / 8.63 / 4.19
   * - static IR drop
     - 2.52%
     - 2.97%
     - 2.85%
   * - worst SE slew at FF (ns)
     - 
     - 0.293
     - 0.280
   * - wire length (um)
     - 463,246
     - 497,669
     - 503,323
   * - stage spread (ps)
     - 173.2
     - 165.5
     - 184.0
   * - register clones
     - 147
     - 111
     - 114

The wire grew by 1.1% with the held pins. The worst ``shift`` setup, from
``scan_in[7]`` through its hold delay cells to the first flop of the
``ring_clk`` chain, fell from +92.8 to +73.6 ps against a limit of zero. The
three goals of the clock arrival, the placed cells and the cell
area leave ``signoff/pending``. The power goal stays there with its three
attempts.
