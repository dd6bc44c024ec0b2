Clock tree, hold cells and cell kinds
=====================================

The ``clk`` tree of the block drives 8,290 register clock pins, 177 clock
gates (``ICGx1``) and the clock pins of the six line-buffer SRAMs. The clock
tree stage detaches the SRAM clock pins, builds the tree with sink clustering
and hangs each SRAM clock pin on the nearest register leaf of its clock. It
then repairs setup, hold in ``func`` and hold in ``shift``. Sign-off of the
build of commit ``9e30ac9`` gives 116.3 ps of clock skew and a mean clock
arrival of 354.9 ps at SS, and the flow adds 11,324 hold cells. The figures
below come from that build and its sign-off run, through the three report
scripts below, except those of the scan regrouping, which was tried on the
``309ec32`` build. The clock tree and route stages of the two builds are the
same databases, as the flow changed only from the ECO stage on.

Reports
-------

Three scripts make the reports. ``make clock-reports`` runs them on a build
after the flow and writes their output to its ``reports/`` folder:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
   * - ``clock-report``
     - ``scripts/clock_tree_report.tcl``
     - ``clock_tree_ss.txt``, ``clock_tree_ff.txt`` and a list of every
       clock pin with its branch and latency
   * - ``hold-report``
     - ``scripts/hold_buffers.tcl``
     - ``hold_buffers.txt``
   * - ``cell-kinds``
     - ``scripts/cell_kinds.tcl``
     - ``cell_kinds.txt``

The clock report walks the tree from the ``clk`` port through buffers and
clock gates and times the final database with its SPEF, one corner a session.
Latencies are those of the active edge with the SDC's derates taken off, which
is midway between early and late. Levels count buffers. On this build the
session reads a little above sign-off, with a mean of 361.8 ps and a skew of
119.0 ps at SS, and 206.7 ps and 66.3 ps at FF.

The hold report compares instance names across the stage databases (place,
clone, cts, route, eco, trim, final). The flow names its hold cells
``hold<n>`` (``repair_timing -hold`` at the cts, route and eco stages),
``scan_hold<n>`` (delay cells on the ring chain at the place stage) and
``scan_delay<n>`` (``delay_scan_inputs`` at the eco stage). A cell is counted
as port when it lies between a data input and its first register, as scan
when its output reaches an SI pin through buffers and inverters, and as
functional otherwise. Clock offsets in the hold report are capture less launch
latency at FF in ``func``.

Clock tree of clk
-----------------

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Pins
     - Levels
     - SS min / mean / max (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF skew (ps)
   * - all registers
     - 8,290
     - 6-11
     - 294.8 / 361.8 / 413.7
     - 119.0
     - 206.7
     - 66.3
   * - ungated trunk registers
     - 1,233
     - 11
     - 367.4 / 378.9 / 396.6
     - 29.3
     - 219.9
     - 24.8
   * - registers behind a clock gate
     - 7,057
     - 6-10
     - 294.8 / 358.8 / 413.7
     - 119.0
     - 204.3
     - 66.2
   * - clock gate inputs
     - 177
     - 4-8
     - 184.2 / 282.8 / 326.4
     - 142.1
     - 163.0
     - 82.5
   * - SRAM clock pins (estimate)
     - 6
     - 11
     - 426.7 / 444.7 / 473.2
     - 46.4
     - 278.1
     - 41.3

Inside each branch the skew is small. Of the 177 gated branches and the
ungated trunk, one reaches 47.8 ps at SS (``u_window_filter.u_stage02_gate``,
13 registers, 8 of them one level deeper behind two buffers outside the tree's
own nets) and none of the others passes 29.3 ps. The skew lies between
branches, and it is set where the clock reaches the gates. The gate inputs
span 184.2 to 326.4 ps at SS, and the branch means span 323.1 to 412.7 ps. The
124 shadow bank gates drive alike branches of 12 to 28 registers through two
buffers, yet their branch means still span 328.5 to 412.7 ps. A few lines of
the SS report:

.. code-block:: text

   family                                       gates   pins  above  below  gate in      min     mean      max     skew   offset
   g_lane[*].u_lane.u_matrix.u_product_gate.u_icg     2    426      4      3    198.3    326.4    335.2    344.3     17.9    -43.7
   u_table_bank.u_chroma_gate.u_icg                 1    768      4      4    184.2    342.9    351.6    360.8     17.8    -27.3
   u_shadow_bank.g_chroma[*].u_gate.u_icg          64    768    6-8      2    295.9    328.0    383.6    413.7     85.7     +4.7
   u_shadow_bank.g_gain[*].u_gate.u_icg            32    384      7      2    300.5    351.4    386.2    394.2     42.8     +7.3
   u_shadow_bank.g_offset[*].u_gate.u_icg           3     39      8      2    306.7    390.4    393.1    394.3      3.9    +14.2

The tree builder takes the 177 gates as macro sinks of ``clk``, clusters them
in groups of up to 4 within 168 um, and builds a separate tree under each gate.
It then balances latency with whole buffers (``inserted 51 delay buffers`` in
the stage log). Four of them sit in series at the root of the ungated trunk,
whose 11 levels are these four, the root buffer of the register tree and its
6 levels. That padding, about 115 ps at SS in a trace of one trunk register
on the ``309ec32`` build, sets the insertion of the whole block. The SRAM
clock pins, hung on register leaves after the tree is built, arrive 48 to
94 ps after the trunk mean at SS and 58 ps after it on average at FF. These
figures rest on the typical-only SRAM model.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - Cause
     - place
     - cts
     - route
     - eco
     - Total
   * - port
     - 0
     - 66
     - 0
     - 105
     - 171
   * - scan
     - 1,513
     - 3,141
     - 858
     - 1,941
     - 7,453
   * - functional
     - 0
     - 3,558
     - 64
     - 78
     - 3,700
   * - total
     - 1,513
     - 6,765
     - 922
     - 2,124
     - 11,324

No stage after the first removes a hold cell, and trim and final add none. The
eco stage's 2,124 are 2,106 ``hold`` cells and 18 ``scan_delay`` cells. They
now come from a hold repair that reads the FF corner alone, with the SPEF of
the ECO stage's setup half read ahead of the SDC, and that leaves alone the
10,518 nets with less than 40 ps of setup slack at SS. The resizer's own
summary line gives 136 hold buffers for the ``func`` pass at the cts stage and
458 at the route stage, while the databases gain 6,027 and 922 cells from
those passes. At the eco stage the summary lines give 184 and 7 for the
``func`` and ``shift`` passes, and the stage adds 2,124 cells.

The scan cells sit on 8,483 chain links. Links of the ``ring_clk`` chain carry
8 cells each, for the 300 ps hold uncertainty of that clock. On ``clk`` the
count follows the place of the two flops on the tree:

.. code-block:: text

   clock     relation      offset        links with hold   cells  per link
   clk       same leaf     all            2208       870     870      0.39
   clk       same branch   all            1895      1241    1241      0.65
   clk       other branch  below 0        1326      1119    1207      0.91
   clk       other branch  below 20       1330      1309    1429      1.07
   clk       other branch  below 40        737       736    1114      1.51
   clk       other branch  all            4180      3209    3809      0.91
   ring_clk  same leaf     all             117       117     936      8.00

The chains are stitched by location at the place stage, before the tree
exists, so half of the ``clk`` links join flops of two branches, and these
links carry 3,809 of the 5,920 scan cells on ``clk`` links.

Of the functional cells, 2,378 are on paths into SRAM inputs, where the SRAM
model asks for 50 ps of hold on top of a clock offset of 60 ps or more at FF
(1,604 cells) or 20 to 60 ps (774 cells). 762 are on ``ring_clk`` paths, 307
on paths to output ports and 249 on paths between ``clk`` registers.

Placed cells by kind
--------------------

The kinds add up to the 80,390 placed cells that the final stage reports,
which leave out tap, fill and decap cells and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - flops
     - 8,336
     - 3,043.3
   * - register clones
     - 147
     - 56.0
   * - inverters behind QN-only flops
     - 4,129
     - 185.7
   * - clock buffers and gates
     - 1,685
     - 366.2
   * - hold buffers
     - 11,324
     - 1,151.8
   * - port and scan_en buffers
     - 1,275
     - 148.5
   * - placement and repair buffers
     - 8,965
     - 794.8
   * - logic
     - 44,529
     - 4,754.6
   * - total
     - 80,390
     - 10,501.1

Not counted are 4,214 tap cells, 98,688 fill and decap cells and the six SRAMs.

Cause
-----

The skew and the insertion have one cause, the part of the tree that feeds
the clock gates. The gates are clustered as macro sinks and each gets a
separate tree, so their inputs differ by 142 ps at SS, and balancing pads the
ungated trunk with four delay buffers to meet the slowest gates.

Three causes of similar size account for about 8,500 of the 11,324 hold
cells. Scan links that cross clock branches carry about 3,800, the late SRAM
clock pins cost about 2,400, and the 300 ps hold uncertainty of ``ring_clk``
about 2,300. Only the first two depend on the tree, and no single change at
the tree removes all three, nor the skew with them.

Scan links regrouped after the tree
-----------------------------------

The scan regrouping is the change that stays within the clock tree stage and
leaves the tree as built, so it was tried once on that stage alone, on the
``309ec32`` build. Every figure of this section comes from that trial. A copy
of the clock tree stage script restitched the seven ``clk`` chains right after
the tree was built and legalised, before any repair. Each chain keeps its flops
and its falling-edge flops first, and takes them leaf by leaf, with leaves in a
serpentine over their centres. Clone and synchronizer groups move whole, and
the ring chain stays as it was. The stage ran from the clone database of the
``309ec32`` build with 4 threads. Hold cells were classified by the hold
report on both cts databases with placement parasitics at FF. The clock tree
stage of the build of commit ``9e30ac9`` is the same database as the baseline
column.

.. list-table::
   :header-rows: 1

   * - Cts stage
     - ``309ec32`` build
     - Regrouped
   * - ``clk`` links within one leaf
     - 2,209
     - 6,541
   * - ``clk`` links across branches
     - 4,180
     - 1,081
   * - hold cells added (``func`` and ``shift``)
     - 6,765
     - 5,298
   * - of them on scan links
     - 3,141
     - 1,308
   * - of them functional
     - 3,558
     - 3,924
   * - setup WNS / TNS after repair (ps)
     - -1.6 / -1.9
     - -0.1 / -0.1
   * - hold WHS / THS after the ``func`` repair (ps)
     - -90.1 / -319.0
     - 5.0 / 0.0
   * - ``shift`` hold after legalisation (ps)
     - 20.0
     - 19.9
   * - clock skew report, ``clk`` setup skew (ps)
     - 270.9
     - 270.9
   * - placement HPWL at the end of the stage (um)
     - 405,094
     - 415,152

The tree came out as in the baseline, with the same number of clock and delay
buffers, the same wire length after its legalisation and the same skew
report. The regrouping took 1,833 cells off the scan links and 1,467 off the
stage, at 2.5% more wire length. The functional count rose by 366, 327 of
them on SRAM inputs. The baseline's ``func`` repair stopped with hold still
failing, while the regrouped run met it, so the functional counts do not
compare like for like. Skew and insertion do not change, as expected.

The regrouping is not in the flow. It is the first open point after release
1.0.

Not checked
-----------

The route, eco and final stages and sign-off were not run with the regrouped
chains, so the effect on the final hold count, on routing and on the scan
checks of sign-off is not known. The regrouped chain list and the regrouped
cts netlist pass ``scripts/scan_flush.py`` (8 chains, 8,483 flops). The SRAM
figures rest on the typical-only model. No change to the gate clustering or to
the SRAM clock pins was tried.
