Clock tree, hold cells and cell kinds
=====================================

The ``clk`` tree of the block drives 8,290 register clock pins, 177 clock
gates (``ICGx1``) and the clock pins of the six line-buffer SRAMs. The clock
tree stage detaches the SRAM clock pins, builds the tree with sink clustering
and hangs each SRAM clock pin on the nearest register leaf of its clock. It
then repairs setup, hold in ``func`` and hold in ``shift``. Sign-off of the
commit ``309ec32`` build gives 115.5 ps of clock skew and a mean clock arrival
of 354.8 ps at SS, and the flow adds 11,314 hold cells. The figures below come
from that build, from ``make clock-report``, ``make hold-report`` and ``make
cell-kinds`` on a copy of its snapshot.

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
session reads a little above sign-off, with a mean of 361.6 ps and a skew of
118.2 ps at SS, and 206.6 ps and 65.8 ps at FF.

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
     - 295.1 / 361.6 / 413.3
     - 118.2
     - 206.6
     - 65.8
   * - ungated trunk registers
     - 1,233
     - 11
     - 366.9 / 378.5 / 395.8
     - 29.0
     - 219.7
     - 24.4
   * - registers behind a clock gate
     - 7,057
     - 6-10
     - 295.1 / 358.7 / 413.3
     - 118.2
     - 204.3
     - 65.8
   * - clock gate inputs
     - 177
     - 4-8
     - 184.0 / 282.7 / 325.4
     - 141.4
     - 163.1
     - 82.3
   * - SRAM clock pins (estimate)
     - 6
     - 11
     - 427.0 / 445.4 / 473.5
     - 46.6
     - 278.7
     - 41.4

Inside each branch the skew is small. Of the 177 gated branches and the
ungated trunk, one reaches 51.3 ps at SS (``u_window_filter.u_stage02_gate``,
13 registers, 8 of them behind two slew buffers of the eco stage) and none of
the others passes 29 ps. The skew lies between branches, and it is set where
the clock reaches the gates. The gate inputs span 184.0 to 325.4 ps at SS, and
the branch means span 323.0 to 412.3 ps. The 124 shadow bank gates drive
alike branches of 12 to 28 registers through two buffers, yet their branch
means still span 328.8 to 412.3 ps. A few lines of the SS report:

.. code-block:: text

   family                                       gates   pins  above  below  gate in      min     mean      max     skew   offset
   g_lane[*].u_lane.u_matrix.u_product_gate.u_icg     2    426      4      3    198.0    325.1    334.6    343.4     18.3    -43.9
   u_table_bank.u_chroma_gate.u_icg                 1    768      4      4    184.0    342.1    351.0    360.0     17.8    -27.5
   u_shadow_bank.g_chroma[*].u_gate.u_icg          64    768    6-8      2    295.8    328.2    383.5    413.3     85.1     +4.9
   u_shadow_bank.g_gain[*].u_gate.u_icg            32    384      7      2    300.9    351.2    386.5    394.6     43.4     +8.0
   u_shadow_bank.g_offset[*].u_gate.u_icg           3     39      8      2    306.5    390.2    392.7    394.0      3.8    +14.2

The tree builder takes the 177 gates as macro sinks of ``clk``, clusters them
in groups of up to 4 within 168 um, and builds a separate tree under each gate.
It then balances latency with whole buffers (``inserted 51 delay buffers`` in
the stage log). Four of them sit in series at the root of the ungated trunk,
whose 11 levels are these four, the root buffer of the register tree and its
6 levels. That padding, about 115 ps at SS in a trace of one trunk register,
sets the insertion of the whole block. The SRAM clock pins, hung on register
leaves after the tree is built, arrive 48 to 95 ps after the trunk mean at SS
and 59 ps after it on average at FF. These figures rest on the typical-only
SRAM model.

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
     - 62
     - 128
   * - scan
     - 1,513
     - 3,141
     - 858
     - 1,960
     - 7,472
   * - functional
     - 0
     - 3,558
     - 64
     - 92
     - 3,714
   * - total
     - 1,513
     - 6,765
     - 922
     - 2,114
     - 11,314

No stage after the first removes a hold cell, and trim and final add none. The
eco stage's 2,114 are 2,087 ``hold`` cells and 27 ``scan_delay`` cells. The
resizer's own summary line gives 136 hold buffers for the ``func`` pass at the
cts stage and 458 at the route stage, while the databases gain 6,027 and 922
cells from those passes.

The scan cells sit on 8,483 chain links. Links of the ``ring_clk`` chain carry
8 cells each, for the 300 ps hold uncertainty of that clock. On ``clk`` the
count follows the place of the two flops on the tree:

.. code-block:: text

   clock     relation      offset        links with hold   cells  per link
   clk       same leaf     all            2208       879     879      0.40
   clk       same branch   all            1895      1244    1244      0.66
   clk       other branch  below 0        1329      1123    1204      0.91
   clk       other branch  below 20       1329      1308    1427      1.07
   clk       other branch  below 40        736       735    1113      1.51
   clk       other branch  all            4180      3217    3817      0.91
   ring_clk  same leaf     all             117       117     936      8.00

The chains are stitched by location at the place stage, before the tree
exists, so half of the ``clk`` links join flops of two branches, and these
links carry 3,817 of the 5,940 scan cells of ``clk``.

Of the functional cells, 2,378 are on paths into SRAM inputs, where the SRAM
model asks for 50 ps of hold on top of a clock offset of 60 ps or more at FF
(1,692 cells) or 20 to 60 ps (686 cells). 762 are on ``ring_clk`` paths, 307
on paths to output ports and 263 on paths between ``clk`` registers.

Placed cells by kind
--------------------

The kinds add up to the 80,382 placed cells that the final stage reports,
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
     - 11,314
     - 1,150.8
   * - port and scan_en buffers
     - 1,277
     - 148.0
   * - placement and repair buffers
     - 8,965
     - 792.8
   * - logic
     - 44,529
     - 4,754.6
   * - total
     - 80,382
     - 10,497.6

Not counted are 4,214 tap cells, 98,670 fill and decap cells and the six SRAMs.

Cause
-----

The skew and the insertion have one cause, the part of the tree that feeds
the clock gates. The gates are clustered as macro sinks and each gets a
separate tree, so their inputs differ by 141 ps at SS, and balancing pads the
ungated trunk with four delay buffers to meet the slowest gates.

Three causes of similar size account for about 8,500 of the 11,314 hold
cells. Scan links that cross clock branches carry about 3,800, the late SRAM
clock pins cost about 2,400, and the 300 ps hold uncertainty of ``ring_clk``
about 2,300. Only the
first two depend on the tree, and no single change at the tree removes all
three, nor the skew with them.

Scan links regrouped after the tree
-----------------------------------

The scan regrouping is the change that stays within the clock tree stage and
leaves the tree as built, so it was tried once on that stage alone. A copy of
the clock tree stage script restitched the seven ``clk`` chains right after the
tree was built and legalised, before any repair. Each chain keeps its flops
and its falling-edge flops first, and takes them leaf by leaf, with leaves in a
serpentine over their centres. Clone and synchronizer groups move whole, and
the ring chain stays as it was. The stage ran from the snapshot's clone
database with 4 threads. Hold cells were classified by the hold report on
both cts databases with placement parasitics at FF.

.. list-table::
   :header-rows: 1

   * - Cts stage
     - Snapshot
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

The tree came out as in the snapshot, with the same number of clock and delay
buffers, the same wire length after its legalisation and the same skew
report. The regrouping took 1,833 cells off the scan links and 1,467 off the
stage, at 2.5% more wire length. The functional count rose by 366, 327 of
them on SRAM inputs. The snapshot's ``func`` repair stopped with hold still
failing, while the regrouped run met it, so the functional counts do not
compare like for like. Skew and insertion do not change, as expected.

Not checked
-----------

The route, eco and final stages and sign-off were not run with the regrouped
chains, so the effect on the final hold count, on routing and on the scan
checks of sign-off is not known. The regrouped chain list and the regrouped
cts netlist pass ``scripts/scan_flush.py`` (8 chains, 8,483 flops). The SRAM
figures rest on the typical-only model. No change to the gate clustering or to
the SRAM clock pins was tried.
