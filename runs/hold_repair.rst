Scan links and hold repair of release 1.1
=========================================

Release 1.0 carried 11,324 hold cells, 7,453 of them on scan links, most
between flops on different clock branches (runs/clock_tree.rst). Release 1.1
stitches the ``clk`` chains again by clock leaf once the tree is built, and
repairs hold at the clock tree and route stages in sessions that load FF alone,
with setup repaired before them in sessions that load SS alone. The figures
below come from the stage logs of the build of release 1.1 and of the trials
named, all on the clone database of release 1.0.

Scan links by clock leaf
------------------------

The clock tree stage restitches the seven ``clk`` chains right after the
balance of the tree, as tried in runs/clock_tree.rst: 6,208 links changed and
2 cells were left without loads and removed. The scan flush passes on the final
netlist with the new chain list, which the hand-off folder carries as
``itm_scan_chains.txt``.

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

The -12.7 ps that stays lies on nets under the setup guard. On the estimates of
the clock tree and route stages most nets are under it (31,238 at the clock
tree stage and 32,326 at global route), so the route stage's hold session adds
few cells and the worst hold at FF stays at -19.2 ps into detailed routing.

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

The 6,000 of the release 1.1 goal is not reached. The ``ring_clk`` chain keeps
its 8 cells a link for the 300 ps hold uncertainty of that clock:
``HB4xp67_ASAP7_75t_R`` is already the slowest hold cell of the flavours that
the flow loads, and the kit's SRAM flavour, about 24% slower at FF, would add a
fourth flavour to every stage's libraries, views and hand-off. The breakdown by
cause is in runs/clock_tree.rst.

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
release 1.1, whose clean build had started from the 15 ps margin. It is the
first change for the next release, with a trim target a little above 30 ps.

Release 1.3
-----------

Release 1.3 takes the 5 ps margin into the ECO stage's ``func`` pass, with the
SI-pin repair at 5 ps there and the ``shift`` passes at 10 ps as in the trial.
The hold cells of the final database of the build of commit ``d910141``, from
``scripts/hold_buffers.tcl``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Release 1.3
   * - place (``ring_clk`` chain)
     - 1,513
     - 1,526
   * - cts
     - 3,297
     - 2,317
   * - route
     - 309
     - 397
   * - eco
     - 2,695
     - 164
   * - total
     - 7,814
     - 4,404

By cause, 2,028 cells sit on scan links (4,665 in release 1.2), 2,285 on
functional paths (3,016) and 91 between ports and their first registers (133).
The ECO stage's log on that build:

.. code-block:: text

   eco hold before: -17.7 ps at FF
   eco: 10659 nets under 40.0 ps of setup at SS are held
   eco hold after: -7.9 ps at FF
   eco: 17 delay cells on scan links, worst hold 5.0 ps
   eco: 24 delay cells on scan links, worst hold 10.0 ps
   eco hold: 166 cells added, 320 nets touched

The 166 cells of the log are the 164 hold cells of the table and two buffers
that the hold half now puts on SE pins over 280 ps of slew (28 pins on two
nets), which are not hold cells and are left out of the report. The 164 are 104
``hold`` cells from the resizer (18 in ``func``, 86 in ``shift``), 41
``scan_hold`` cells at SI pins and 19 ``scan_delay`` cells at the scan inputs.
The trim stage then took hold from 9.9 to 10.1 ps at FF with 2,624 swaps a
flavour slower, and sign-off gives +10.1 ps at FF in both modes, above the
stage's 5 ps margin. The clock tree stage added fewer cells than in release 1.2
(2,317 against 3,297), since the split gates leave most registers of a group on
one net. The first build of release 1.3 (``e341f44``) had 4,203 hold cells,
2,085 of them from the clock tree stage. The ``ring_clk`` chain keeps its cells
for the 300 ps hold uncertainty of that clock.

