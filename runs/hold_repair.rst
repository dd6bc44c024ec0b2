Scan links and hold repair of release 1.1
=========================================

Release 1.0 carried 11,324 hold cells, 7,453 of them on scan links, most
between flops on different clock branches (runs/clock_tree.rst). Release 1.1
stitches the ``clk`` chains again by clock leaf once the tree is built, and
repairs hold at the clock tree and route stages in sessions that load FF alone,
with setup repaired before them in sessions that load SS alone. The figures
below come from the stage logs of the build of release 1.1 and of the trials
named, all on the clone database of release 1.0, except those of the last
section, which come from the builds of releases 1.3 to 1.5.

Scan links by clock leaf
------------------------

The clock tree stage restitches the seven ``clk`` chains right after the
balance of the tree, as tried in runs/clock_tree.rst. On the build of release
1.1, 6,208 links changed and 2 cells were left without loads and removed. On
the fresh-clone build of commit ``929a61b`` (release 1.5) the stage log gives
5,524 links and 5 cells. The scan flush passes on the final netlist with the
new chain list, which the hand-off folder carries as ``itm_scan_chains.txt``
(8 chains, 8,475 flops and 2,546 shifts on release 1.5).

Hold at the clock tree stage
----------------------------

The hold session loads FF alone and holds every net with less than 60 ps of
setup at SS, from the table that the setup session writes, because a hold cell
costs far more at SS than at FF (``HB4xp67_ASAP7_75t_R`` takes about 38 ps at FF
and 140 ps at SS on a scan link). The route stage that follows repairs setup at
SS again. The first run kept release 1.0's 20 ps margin in
``shift``. With the run-time Liberty copy every gated register is timed in
``shift`` at this stage, where the kit's own Liberty had left them untimed, so
6,834 links reported less than 20 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 6834 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6375 hold buffers.

The margin there is now 5 ps, the ``func`` one, and the ECO stage repairs both
modes again at FF on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - ``func`` hold cells
     - ``shift`` hold cells
     - Worst hold at FF after (ps)
   * - ``shift`` margin 20 ps
     - 3,283
     - 6,375
     - -12.7
   * - ``shift`` margin 5 ps (kept)
     - 3,283
     - 14
     - -12.7

The -12.7 ps that stayed lay on nets under the setup guard. On the estimates
of the clock tree and route stages of release 1.1 most nets were under it
(31,238 at the clock tree stage and 32,326 at global route), so the route
stage's hold session added few cells and the worst hold at FF stayed at
-19.2 ps into detailed routing.

Hold at the ECO stage
---------------------

The ECO stage's hold half found the rest at FF on the extraction of its setup
half. In a first build, where the route stage also ran the resizer's power
recovery (runs/power_recovery.rst), its worst setup after extraction was
-17.3 ps, 16,906 nets lay under the 40 ps guard, and the resizer left -19.9 ps:

.. code-block:: text

   eco hold before: -19.9 ps at FF
   eco: 16906 nets under 40.0 ps of setup at SS are held
   [INFO RSZ-0032] Inserted 36 hold buffers.
   eco hold after: -19.9 ps at FF

Every one of the 14 paths still short ended at an SI pin, behind a flop whose
output net was held for its functional setup. The hold half now puts a delay
cell right at each SI pin that still misses hold after each mode's repair. On
the build of release 1.1:

.. code-block:: text

   eco hold before: -9.9 ps at FF
   eco: 14054 nets under 40.0 ps of setup at SS are held
   eco hold after: -9.2 ps at FF
   eco: 40 delay cells on scan links, worst hold 15.0 ps
   eco hold: 2695 cells added, 5364 nets touched

The 15 ps margin of the hold half was kept in release 1.1. The timer-agreement
record pairs the flow's paths with sign-off's within 0.01 ps, which allows
less, and the trial below measured a smaller margin.

Hold cells by stage
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
   * - place (``ring_clk`` chain)
     - 1,513
     - 1,513
   * - cts
     - 6,765
     - 3,297
   * - route
     - 922
     - 309
   * - eco
     - 2,124
     - 2,695
   * - total
     - 11,324
     - 7,814

Release 1.1 did not reach its goal of at most 6,000 hold cells. The ``ring_clk`` chain keeps its 8 cells a link for the 300 ps hold
uncertainty of that clock: ``HB4xp67_ASAP7_75t_R`` is already the slowest hold
cell of the flavours that the flow loads, and the kit's SRAM flavour, about
24% slower at FF, would add a fourth flavour to every stage's libraries, views
and hand-off. The breakdown by cause is in runs/clock_tree.rst.

Trial: a 5 ps hold margin in the ECO stage
------------------------------------------

After release 1.1 was cut, the ECO stage's hold half was run again on the same
route database with ``-hold_margin 5`` for ``repair_timing`` and 5 ps for the
``func`` pass of the SI-pin repair (``flow/eco_hold.tcl``, two numbers), and the
trim and final stages and a whole sign-off run followed. The ``shift`` margin
stayed at 10 ps. Most of the 2,695 cells of the 15 ps margin lifted paths that
already held by more than 5 ps:

.. code-block:: text

   eco hold after: -9.2 ps at FF
   eco: 16 delay cells on scan links, worst hold 5.0 ps
   eco: 7 delay cells on scan links, worst hold 10.0 ps
   eco hold: 167 cells added, 326 nets touched

The routed hold at FF came out at +10.1 ps, above the 5 ps aimed at, and the
trim stage moved 2,532 cells a flavour slower towards its 15 ps hold target.
Sign-off of the trial:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial
   * - hold cells
     - 7,814
     - 5,286
   * - placed cells
     - 76,964
     - 74,436
   * - cell area (um2)
     - 10,153.3
     - 9,895.3
   * - hold at FF, both modes (ps)
     - +14.9
     - +10.1
   * - setup at SS, ``func`` / ``shift`` (ps)
     - +30.0 / +80.6
     - +29.99 / +72.7
   * - power / standard cells (mW)
     - 46.90 / 17.94
     - 46.76 / 17.80
   * - clock skew / mean arrival (ps)
     - 58.1 / 361.8
     - 58.0 / 361.7

Every check of the trial passed but the goals on the mean arrival and the
standard cells' power, and ``record``, which compared it with release 1.1's
figures. Its setup at SS is 0.008 ps under the 30.0 ps that release 1.0 and
1.1 keep, since the trim stage reads 30.1 ps where sign-off reads 29.99 ps. It
meets the goals on placed cells, cell area and hold cells. The trial is not in
release 1.1, whose clean build had started from the 15 ps margin. It became
the first change of release 1.3, with a trim target of 31 ps
(runs/release_1.3.rst).

Releases 1.3 to 1.5
-------------------

Release 1.3 took the 5 ps margin into the ECO stage's ``func`` pass, with the
SI-pin repair at 5 ps there and the ``shift`` passes at 10 ps as in the trial,
and releases 1.4 and 1.5 keep these margins. Release 1.5 changes no hold step.
Its clock tree has 537 gate copies against 706 in release 1.4, on the same
placement and clone stage (runs/clock_tree.rst). The hold cells of the final
database of the fresh-clone build of commit ``929a61b`` (release 1.5), from
``scripts/hold_buffers.tcl`` (``make clock-reports``), against the workspace
build of commit ``7959533`` (release 1.4), the build of commit ``d910141``
(release 1.3) and release 1.2:

.. code-block:: text

   HOLD BUFFERS PASS: 4357 hold cells, 95 port, 1941 scan, 2321 functional; 8475 scan links

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - place (``ring_clk`` chain)
     - 1,513
     - 1,526
     - 1,522
     - 1,522
   * - cts
     - 3,297
     - 2,317
     - 2,323
     - 2,259
   * - route
     - 309
     - 397
     - 423
     - 412
   * - eco
     - 2,695
     - 164
     - 184
     - 164
   * - total
     - 7,814
     - 4,404
     - 4,452
     - 4,357

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - port
     - 133
     - 91
     - 93
     - 95
   * - scan
     - 4,665
     - 2,028
     - 2,012
     - 1,941
   * - functional
     - 3,016
     - 2,285
     - 2,347
     - 2,321

Trim and final add no hold cell and no stage removes one. The split by cause
and stage together is in runs/clock_tree.rst, Hold cells. The clock tree stage
has added far fewer cells since release 1.3 (2,317 against 3,297 in release
1.2), since the split gates leave most registers of a group on one net. On
release 1.5 it holds 26,503 nets under its 60 ps setup guard and adds 2,259
cells, 2,214 in ``func`` and 45 in ``shift`` by its log, which leave -34.3 ps
at FF. The route stage holds 26,744 nets, adds 412 cells and leaves -23.2 ps.
The ECO stage's log on that build:

.. code-block:: text

   eco hold before: -14.9 ps at FF
   eco: 9716 nets under 40.0 ps of setup at SS are held
   eco hold after: -12.5 ps at FF
   eco: 18 delay cells on scan links, worst hold 5.4 ps
   eco: 12 delay cells on scan links, worst hold 10.0 ps
   eco hold: 166 cells added, 320 nets touched

The 166 cells of the log are the 164 hold cells of the table and two buffers
that the hold half puts on SE pins over 280 ps of slew (21 pins on two nets),
which are not hold cells and are left out of the report. The 164 are 114
``hold`` cells from the resizer, 30 ``scan_hold`` cells at SI pins and 20
``scan_delay`` cells at the scan inputs. The resizer's own summary lines give
22 hold buffers in ``func`` and 71 in ``shift``, 21 fewer than the ``hold``
cells that the report finds by name, while the log's total of 166 agrees with
the report. The trim stage then took hold from 8.2 to 9.9 ps at FF with 2,621
swaps a flavour slower, and sign-off gives +9.9 ps at FF in both modes, above
the stage's 5 ps margin.

Both builds have 8,475 scan links. By where the two flops sit on the clock
tree, from the same report:

.. list-table::
   :header-rows: 1

   * - Clock
     - Relation
     - Links, 1.4
     - Cells, 1.4
     - Links, 1.5
     - Cells, 1.5
   * - ``clk``
     - same leaf
     - 6,927
     - 16
     - 7,104
     - 17
   * - ``clk``
     - same branch
     - 133
     - 17
     - 134
     - 20
   * - ``clk``
     - other branch
     - 1,215
     - 454
     - 1,037
     - 379
   * - ``clk``
     - scan input
     - 7
     - 23
     - 7
     - 24
   * - ``ring_clk``
     - same leaf
     - 129
     - 1,029
     - 129
     - 1,029
   * - ``ring_clk``
     - same branch
     - 63
     - 496
     - 63
     - 496
   * - ``ring_clk``
     - scan input
     - 1
     - 4
     - 1
     - 4

With fewer and larger groups behind the gates, 177 more ``clk`` links join
flops of one leaf and 178 fewer join flops of two branches, whose cells fall
from 454 to 379. The cells on the links from the scan inputs (28 in release
1.5) lie between an input and its first register and count as port cells. The
``ring_clk`` chain keeps about 8 cells a link for the 300 ps hold uncertainty
of that clock.

The functional cells by the end of their shortest path:

.. list-table::
   :header-rows: 1

   * - Path end
     - Release 1.4
     - Release 1.5
   * - SRAM input
     - 1,043
     - 1,040
   * - ``ring_clk`` register
     - 713
     - 713
   * - output port
     - 306
     - 306
   * - ``clk`` register
     - 281
     - 259
   * - untimed
     - 4
     - 3

The SRAM model asks for 50 ps of hold on top of the clock offset at FF. On
release 1.5, 377 of the SRAM cells sit behind an offset of 20 to 40 ps against
138 in release 1.4, and 530 behind an offset below 0 against 583. These rest
on the typical-only SRAM model.

Every build since release 1.3 meets the goal of 6,000 hold cells, and release
1.5 holds 4,357. The first build of release 1.3 (``e341f44``) had 4,203 hold
cells, 2,085 of them from the clock tree stage.
