Clock tree, hold cells and cell kinds
=====================================

The ``clk`` tree of the block drives 8,290 register clock pins, 177 clock
gates (``ICGx1``) and the clock pins of the six line-buffer SRAMs. In release
1.0 the clock tree stage detached the SRAM clock pins, built the tree with sink
clustering and hung each SRAM clock pin on the nearest register leaf of its
clock. Release 1.1 keeps the builder's tree and balances it on propagated
clocks at SS. A ``BUFx12_ASAP7_75t_L`` at the ``clk`` pin drives the root,
each clock-gate branch is brought to the mean of the ungated trunk, and each
SRAM clock pin is fed through a ``BUFx8_ASAP7_75t_L`` of its own from the
register tree, aimed 60 ps ahead of the registers' mean (Clock tree balance of
release 1.1). The stage then restitches the ``clk`` scan chains by clock leaf,
and hold is repaired at FF in sessions of their own at the clock tree and
route stages (Scan links and hold repair of release 1.1).

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Release 1.0
     - Release 1.1
   * - clock skew at SS (ps)
     - 116.3
     - 58.1
   * - mean clock arrival at SS (ps)
     - 354.9
     - 361.8
   * - clock pin slew at TT (ps)
     - 57.1
     - 52.6
   * - placed cells
     - 80,390
     - 76,964

Release 1.0 figures come from the build of commit ``d981e86``, whose layout is
that of the build of commit ``9e30ac9``, and release 1.1 figures from the
build of commit ``c5ff4b2``, each with its own sign-off run. The tables below
come from the three report scripts on the final database of each build and
the resizer counts from its stage logs, except the figures of the scan
regrouping trial, which ran on the ``309ec32`` build.

Release 1.3
-----------

Release 1.3 builds the layout again from the RTL and splits every clock gate
by placement before the tree is built (doc/plan.rst, Clock tree). The 177 gates
of the RTL become 647 copies (``ICGx4``, 132 of them ``ICGx8DC`` for their
clock slew), each placed at a group of at most 20 registers within 30 um and
driving it with no tree below, and the builder builds the ungated register
tree and the tree that feeds the gates. The attempts that led there are in
runs/clock_tree_balance.rst. The tables below come from
``scripts/clock_tree_report.tcl`` on the final database of the build of
commit ``d910141`` with its SPEF, and on that of release 1.1 (``c5ff4b2``),
whose clock tree release 1.2 kept.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Release 1.2
     - Release 1.3
   * - clock skew at SS (ps)
     - 58.1
     - 53.5
   * - mean clock arrival at SS (ps)
     - 361.8
     - 273.4
   * - clock pin slew at TT (ps)
     - 52.6
     - 40.9
   * - clock buffers and gates
     - 1,759
     - 1,188

.. list-table::
   :header-rows: 1

   * - Clock pins at SS
     - Release
     - Levels
     - Min / mean / max (ps)
     - Skew (ps)
   * - all registers
     - 1.2
     - 9-12
     - 348.8 / 369.4 / 405.6
     - 56.9
   * - all registers
     - 1.3
     - 6-8
     - 258.4 / 280.6 / 315.8
     - 57.4
   * - ungated trunk registers
     - 1.2
     - 12
     - 358.2 / 370.4 / 388.5
     - 30.2
   * - ungated trunk registers
     - 1.3
     - 8
     - 266.4 / 275.9 / 292.7
     - 26.3
   * - registers behind a clock gate
     - 1.2
     - 9-12
     - 348.8 / 369.3 / 405.6
     - 56.9
   * - registers behind a clock gate
     - 1.3
     - 6-7
     - 258.4 / 281.5 / 315.8
     - 57.4
   * - clock gate inputs
     - 1.2
     - 6-10
     - 201.2 / 280.0 / 296.2
     - 95.0
   * - clock gate inputs
     - 1.3
     - 6-7
     - 211.9 / 239.0 / 270.5
     - 58.6
   * - SRAM clock pins (estimate)
     - 1.2
     - 7-8
     - 301.7 / 326.6 / 364.5
     - 62.8
   * - SRAM clock pins (estimate)
     - 1.3
     - 3-5
     - 177.9 / 212.4 / 240.2
     - 62.3

By branch, with the copies of a gate counted in its family (gates before and
after, mean register latency at SS and the family's offset from the ungated
trunk's mean):

.. list-table::
   :header-rows: 1

   * - Gate family
     - Gates, 1.2 / 1.3
     - Pins
     - Mean, 1.2 / 1.3 (ps)
     - Offset, 1.2 / 1.3 (ps)
     - Skew, 1.2 / 1.3 (ps)
   * - ``g_lane[*].u_lane.u_matrix.u_product_gate``
     - 2 / 27
     - 426
     - 369.0 / 283.8
     - -1.4 / +7.9
     - 18.3 / 37.7
   * - ``u_table_bank.u_chroma_gate``
     - 1 / 39
     - 768
     - 372.2 / 281.5
     - +1.8 / +5.6
     - 20.5 / 38.7
   * - ``u_window_filter.u_stage02_gate``
     - 1 / 8
     - 13 / 10
     - 382.3 / 277.7
     - +11.9 / +1.8
     - 55.3 / 14.4
   * - ``u_luma_linebuf.g_below_delayed.u_below_gate``
     - 1 / 10
     - 48
     - 352.0 / 268.6
     - -18.4 / -7.4
     - 3.7 / 25.0
   * - ``u_shadow_bank.g_chroma[*].u_gate``
     - 64 / 144
     - 768
     - 372.7 / 280.2
     - +2.3 / +4.2
     - 19.1 / 36.0
   * - ``u_shadow_bank.g_gain[*].u_gate``
     - 32 / 63
     - 384
     - 376.9 / 285.0
     - +6.5 / +9.1
     - 14.7 / 24.4
   * - ``u_shadow_bank.g_offset[*].u_gate``
     - 3 / 3
     - 39
     - 381.1 / 280.5
     - +10.7 / +4.6
     - 4.0 / 14.3

The builder no longer pads the ungated trunk, which was the cause of the
release 1.2 figure. The trunk's registers sit 8 buffer levels below the pin,
against 12, and a gated register sits one gate below a gate tree of 6 or 7
levels. The skew now lies within the families as much as between them, since
each copy's registers hang on one net of up to 30 um and the gate tree reaches
the 647 copies over 58.6 ps at SS. The family means lie between 7.4 ps before
and 14.8 ps after the ungated trunk's mean, the latest being
``u_table_bank.u_gain_gate`` and the earliest
``u_luma_linebuf.g_below_delayed.u_below_gate``. The 57.4 ps of register skew
at SS runs from a copy of ``u_window_filter.u_window_gate`` to
``u_table_bank.u_matrix_gate.u_icg_split5``, whose 18 registers are the only
gated branch that averages above 310 ps.

The SRAM clock pins arrive 63.5 ps before the ungated trunk's mean at SS and
17.8 ps before it at FF. In release 1.2 they led it by 44 ps at SS and trailed
it by 7 ps at FF, and in the first build of release 1.3 (``e341f44``) they led
it by 46 and 9 ps. They spread over 62.3 ps at SS, and the clock of
``u_luma_linebuf.u_luma_line_1.u_ram`` passes 3 buffers and leads the trunk by
98.1 ps. These figures are estimates on the typical-only SRAM model. At FF the
registers span 151.9 to 182.6 ps (mean 167.7 ps, skew 30.7 ps). The clock
gates and the tree that feeds them cost power, which is set out in
runs/power_recovery.rst.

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
is midway between early and late. Levels count buffers. On the builds of
releases 1.0 and 1.1 the session reads the mean about 7 ps above sign-off at
SS and the skew within 3 ps of it. On the build of commit ``d910141`` it reads
the mean 7.2 ps and the skew 3.9 ps above sign-off. With
``CLOCK_SPEF=placement`` it times a stage before routing on the flow's own
wire estimates.

The hold report compares instance names across the stage databases (place,
clone, cts, route, eco, trim, final). The flow names its hold cells
``hold<n>`` (``repair_timing -hold`` at the cts, route and eco stages),
``scan_hold<n>`` (delay cells on the ring chain at the place stage, and in
release 1.1 at the SI pins still short at the eco stage) and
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
     - Release
     - Levels
     - SS min / mean / max (ps)
     - SS skew (ps)
     - FF min / mean / max (ps)
     - FF skew (ps)
   * - all registers (8,290)
     - 1.0
     - 6-11
     - 294.8 / 361.8 / 413.7
     - 119.0
     - 169.2 / 206.7 / 235.5
     - 66.3
   * - all registers (8,290)
     - 1.1
     - 9-12
     - 348.8 / 369.4 / 405.6
     - 56.9
     - 203.7 / 218.2 / 241.4
     - 37.6
   * - ungated trunk registers (1,233)
     - 1.0
     - 11
     - 367.4 / 378.9 / 396.6
     - 29.3
     - 210.7 / 219.9 / 235.5
     - 24.8
   * - ungated trunk registers (1,233)
     - 1.1
     - 12
     - 358.2 / 370.4 / 388.5
     - 30.2
     - 214.7 / 223.8 / 240.4
     - 25.7
   * - registers behind a clock gate (7,057)
     - 1.0
     - 6-10
     - 294.8 / 358.8 / 413.7
     - 119.0
     - 169.2 / 204.3 / 235.4
     - 66.2
   * - registers behind a clock gate (7,057)
     - 1.1
     - 9-12
     - 348.8 / 369.3 / 405.6
     - 56.9
     - 203.7 / 217.2 / 241.4
     - 37.6
   * - clock gate inputs (177)
     - 1.0
     - 4-8
     - 184.2 / 282.8 / 326.4
     - 142.1
     - 104.1 / 163.0 / 186.6
     - 82.5
   * - clock gate inputs (177)
     - 1.1
     - 6-10
     - 201.2 / 280.0 / 296.2
     - 95.0
     - 120.0 / 169.3 / 182.2
     - 62.1
   * - SRAM clock pins (6, estimate)
     - 1.0
     - 11
     - 426.7 / 444.7 / 473.2
     - 46.4
     - 262.9 / 278.1 / 304.2
     - 41.3
   * - SRAM clock pins (6, estimate)
     - 1.1
     - 7-8
     - 301.7 / 326.6 / 364.5
     - 62.8
     - 204.0 / 230.7 / 264.2
     - 60.2

Inside each branch the skew stays small. Of the 177 gated branches and the
ungated trunk, one reaches 47.8 ps at SS in release 1.0 and 55.3 ps in release
1.1 (``u_window_filter.u_stage02_gate``, 13 registers, 8 of them one level
deeper behind two buffers outside the tree's own nets), and none of the others
passes 30.2 ps in either release. In release 1.0 the skew lay between
branches, set where the clock reaches the gates. The branch means spanned
323.1 to 412.7 ps at SS, and the 124 shadow bank gates, which drive alike
branches of 12 to 28 registers through two buffers, had branch means from
328.5 to 412.7 ps. After the balance the branch means span 351.7 to 385.5 ps,
those of the shadow bank gates 366.9 to 385.2 ps, and each gated branch lies
within -18.7 and +15.1 ps of the ungated trunk's mean (-55.8 and +33.8 ps in
release 1.0). The ``u_stage02_gate`` branch now holds the latest register of
the block, and the other 8,277 registers span 39.7 ps at SS in the report's
list of clock pins. The offset below is a family's mean less the ungated
trunk's, and the gate input is the mean over the family's gates:

.. list-table::
   :header-rows: 1

   * - Gate family at SS
     - Gates
     - Pins
     - Gate input mean, 1.0 / 1.1 (ps)
     - Offset, 1.0 / 1.1 (ps)
     - Skew, 1.0 / 1.1 (ps)
   * - ``g_lane[*].u_lane.u_matrix.u_product_gate``
     - 2
     - 426
     - 198.3 / 233.3
     - -43.7 / -1.4
     - 17.9 / 18.3
   * - ``u_table_bank.u_chroma_gate``
     - 1
     - 768
     - 184.2 / 201.2
     - -27.3 / +1.8
     - 17.8 / 20.5
   * - ``u_window_filter.u_stage02_gate``
     - 1
     - 13
     - 191.8 / 252.0
     - -55.8 / +11.9
     - 47.8 / 55.3
   * - ``u_luma_linebuf.g_below_delayed.u_below_gate``
     - 1
     - 48
     - 277.4 / 261.3
     - -9.4 / -18.4
     - 4.5 / 3.7
   * - ``u_shadow_bank.g_chroma[*].u_gate``
     - 64
     - 768
     - 295.9 / 284.5
     - +4.7 / +2.3
     - 85.7 / 19.1
   * - ``u_shadow_bank.g_gain[*].u_gate``
     - 32
     - 384
     - 300.5 / 291.1
     - +7.3 / +6.5
     - 42.8 / 14.7
   * - ``u_shadow_bank.g_offset[*].u_gate``
     - 3
     - 39
     - 306.7 / 294.6
     - +14.2 / +10.7
     - 3.9 / 4.0

In both releases the tree builder takes the 177 gates as macro sinks of
``clk``, clusters them in groups of up to 4 within 168 um, and builds a
separate tree under each gate. It then balances latency with whole buffers
(``inserted 51 delay buffers`` in the stage log). Four of them sit in series
at the root of the ungated trunk, whose 11 levels in release 1.0 are these
four, the root buffer of the register tree and its 6 levels. That padding,
about 115 ps at SS in a trace of one trunk register on the ``309ec32`` build,
sets the insertion of the whole block. Release 1.1 keeps it, with the buffer
at the pin as a twelfth level. The balance took out 2 of the builder's delay
buffers over late branches and put 69 delay cells at the inputs of early
gates, so the early branches now meet the trunk instead of arriving up to
56 ps before it.

In release 1.0 the SRAM clock pins, hung on register leaves after the tree
was built, arrived 48 to 94 ps after the trunk mean at SS and 58 ps after it
on average at FF. In release 1.1 they arrive 5.9 to 68.7 ps before the trunk
mean at SS, 43.8 ps before it on average, but between 19.7 ps before and
40.4 ps after it at FF, 6.9 ps after it on average. Their paths pass 7 or 8
buffers against the registers' 9 to 12 and speed up less from SS to FF (the
mean falls by a factor of 1.42 against 1.69), so the lead aimed at SS is gone
at FF. These figures rest on the typical-only SRAM model.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - Cause
     - Release
     - place
     - cts
     - route
     - eco
     - Total
   * - port
     - 1.0
     - 0
     - 66
     - 0
     - 105
     - 171
   * - port
     - 1.1
     - 0
     - 72
     - 0
     - 61
     - 133
   * - scan
     - 1.0
     - 1,513
     - 3,141
     - 858
     - 1,941
     - 7,453
   * - scan
     - 1.1
     - 1,513
     - 528
     - 187
     - 2,437
     - 4,665
   * - functional
     - 1.0
     - 0
     - 3,558
     - 64
     - 78
     - 3,700
   * - functional
     - 1.1
     - 0
     - 2,697
     - 122
     - 197
     - 3,016
   * - total
     - 1.0
     - 1,513
     - 6,765
     - 922
     - 2,124
     - 11,324
   * - total
     - 1.1
     - 1,513
     - 3,297
     - 309
     - 2,695
     - 7,814

No stage after the first removes a hold cell, and trim and final add none, in
either release. Release 1.0 repaired hold at the cts and route stages in
sessions with both corners loaded, where the resizer's own summary lines gave
136 and 458 hold buffers for the ``func`` passes while the databases gained
6,027 and 922 cells. Release 1.1 repairs hold there in sessions that load FF
alone and leave alone every net with less than 60 ps of setup at SS, and the
summary lines (3,283 and 14 at the cts stage for ``func`` and ``shift``, 309
at the route stage) equal the cells added. The eco stage reads FF alone in
both releases and leaves alone the nets with less than 40 ps of setup at SS
(10,518 in release 1.0, 14,054 in release 1.1). Its summary lines give 184
and 7 in release 1.0 and 4 and 3 in release 1.1 for the ``func`` and
``shift`` passes, against 2,124 and 2,695 cells added. The 2,695 of release
1.1 are 2,639 ``hold`` cells, 40 ``scan_hold`` cells at SI pins still short
after the resizer and 16 ``scan_delay`` cells (2,106 ``hold`` and 18
``scan_delay`` in release 1.0).

The scan cells sit on 8,483 chain links in both releases. Links of the
``ring_clk`` chain carry about 8 cells each, for the 300 ps hold uncertainty
of that clock. On ``clk`` the count follows the place of the two flops on the
tree. The offset is capture less launch latency at FF, and an offset row
counts the links within 20 ps under its bound. The rows leave out the
``clk`` links across branches below -20 ps (9 in release 1.1, 773 in release
1.0) and, in release 1.0, 14 below 60 ps. Release 1.1 against release 1.0:

.. list-table::
   :header-rows: 1

   * - Clock
     - Relation
     - Offset (ps)
     - Links
     - With hold
     - Cells
     - Per link
     - Links in 1.0
     - Cells in 1.0
   * - ``clk``
     - same leaf
     - all
     - 6,539
     - 2,002
     - 2,002
     - 0.31
     - 2,208
     - 870
   * - ``clk``
     - same branch
     - all
     - 663
     - 217
     - 217
     - 0.33
     - 1,895
     - 1,241
   * - ``clk``
     - other branch
     - below 0
     - 518
     - 388
     - 391
     - 0.75
     - 1,326
     - 1,207
   * - ``clk``
     - other branch
     - below 20
     - 543
     - 492
     - 501
     - 0.92
     - 1,330
     - 1,429
   * - ``clk``
     - other branch
     - below 40
     - 11
     - 11
     - 19
     - 1.73
     - 737
     - 1,114
   * - ``clk``
     - other branch
     - all
     - 1,081
     - 899
     - 919
     - 0.85
     - 4,180
     - 3,809
   * - ``clk``
     - scan input
     - all
     - 7
     - 7
     - 24
     - 3.43
     - 7
     - 24
   * - ``ring_clk``
     - same leaf
     - all
     - 117
     - 117
     - 934
     - 7.98
     - 117
     - 936
   * - ``ring_clk``
     - same branch
     - all
     - 75
     - 74
     - 593
     - 7.91
     - 75
     - 597
   * - ``ring_clk``
     - scan input
     - all
     - 1
     - 1
     - 4
     - 4.00
     - 1
     - 4

Release 1.0 stitched the chains by location at the place stage, before the
tree existed, so half of the ``clk`` links joined flops of two branches, and
these links carried 3,809 of the 5,920 scan cells on ``clk`` links. Release
1.1 restitches the ``clk`` chains by clock leaf after the tree, so 6,539 of
the 8,283 ``clk`` links join flops of one leaf, and the ``clk`` links carry
3,138 cells.

Of the functional cells, 1,428 are on paths into SRAM inputs in release 1.1
(2,378 in release 1.0), where the SRAM model asks for 50 ps of hold on top of
the clock offset at FF. In release 1.0, 1,604 of them sat behind an offset of
60 ps or more and 774 behind 20 to 60 ps. In release 1.1 none sits behind
60 ps or more, 953 sit behind 20 to 60 ps and 475 behind less. 762 are on
``ring_clk`` paths in both releases, 301 on paths to output ports (307 in
release 1.0) and 521 on paths between ``clk`` registers (249).

Placed cells by kind
--------------------

The kinds add up to the placed cells that the final stage reports, which
leave out tap, fill and decap cells and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0 cells
     - 1.0 area (um2)
     - 1.1 cells
     - 1.1 area (um2)
   * - flops
     - 8,336
     - 3,043.3
     - 8,336
     - 3,043.1
   * - register clones
     - 147
     - 56.0
     - 147
     - 56.1
   * - inverters behind QN-only flops
     - 4,129
     - 185.7
     - 4,129
     - 185.8
   * - clock buffers and gates
     - 1,685
     - 366.2
     - 1,759
     - 371.8
   * - hold buffers
     - 11,324
     - 1,151.8
     - 7,814
     - 797.4
   * - port and scan_en buffers
     - 1,275
     - 148.5
     - 1,277
     - 149.2
   * - placement and repair buffers
     - 8,965
     - 794.8
     - 8,973
     - 795.9
   * - logic
     - 44,529
     - 4,754.6
     - 44,529
     - 4,754.1
   * - total
     - 80,390
     - 10,501.1
     - 76,964
     - 10,153.3

Not counted are 4,214 tap cells in both releases, 98,688 fill and decap cells
in release 1.0 and 99,184 in release 1.1, and the six SRAMs.

Release 1.1 has 74 more clock buffers and gates: the buffer at the ``clk``
pin, the six SRAM feeders (``*_feeder``) and 69 delay cells at gate inputs
(``*_u_icg_delay*``, ``BUFx2``), less 2 of the builder's 51 delay buffers
(``delaybuf_*``). These are counted by instance name in the final netlists of
the two builds.

Cause
-----

In release 1.0 the skew and the insertion had one cause, the part of the tree
that feeds the clock gates. The gates are clustered as macro sinks and each
gets a separate tree, so their inputs differed by 142 ps at SS, and balancing
padded the ungated trunk with four delay buffers to meet the slowest gates.

Release 1.1 keeps that tree and its padding and brings every gated branch to
the padded trunk, and sign-off gives 58.1 ps of skew against 116.3 ps. The
skew left at SS is set by the 13 registers of
``u_window_filter.u_stage02_gate``, which spread over 55.3 ps. The other
registers span 39.7 ps, and the branch means still differ by up to 33.8 ps
among them. The mean arrival is still set by the builder's padding at the
ungated trunk. The branches meet the trunk rather than the trunk the
branches, since the gate tree reaches the gates too late for the largest gated
branches to come earlier (Clock tree balance of release 1.1, section Measured
cause). The trunk mean at SS is 8.5 ps earlier than in release 1.0 in the
report, but the early branches that held release 1.0's mean below the trunk
now meet it, so the mean arrival at sign-off rises from 354.9 to 361.8 ps.

Hold cells fell from 11,324 to 7,814, most of the drop on scan links across
branches, which the regrouping made rare, and on SRAM inputs. Of the 4,665
left on scan links, 2,002 are on ``clk`` links within one leaf and 1,527 on
the ``ring_clk`` chain for the 300 ps hold uncertainty of that clock. Of the
functional cells, 1,428 remain on SRAM inputs, where the lead of the SRAM
clock pins at SS is gone at FF, and 762 on ``ring_clk`` paths as in release
1.0. The ``ring_clk`` cells, 2,289 in all, do not depend on the ``clk`` tree.

Scan links regrouped after the tree, trial on release 1.0
---------------------------------------------------------

The scan regrouping is the change that stays within the clock tree stage and
leaves the tree as built, so it was first tried once on that stage alone, on
the ``309ec32`` build. This trial led to the regrouping that the clock tree
stage now runs. Every figure of this section comes from that trial. A copy
of the clock tree stage script restitched the seven ``clk`` chains right after
the tree was built and legalised, before any repair. Each chain keeps its flops
and its falling-edge flops first, and takes them leaf by leaf, with leaves in a
serpentine over their centres. Clone and synchronizer groups move whole, and
the ring chain stays as it was. The stage ran from the clone database of the
``309ec32`` build with 4 threads. Hold cells were classified by the hold
report on both cts databases with placement parasitics at FF. The clock tree
stage of release 1.0 is the same database as the baseline column, as the flow
changed only from the ECO stage on.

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

The regrouped chain list and the regrouped cts netlist passed
``scripts/scan_flush.py`` (8 chains, 8,483 flops). In release 1.1 the
regrouping runs after the balance of the tree and restitched 6,208 links in
the build of commit ``c5ff4b2``. Its final database has 6,539 ``clk`` links
within one leaf and 1,081 across branches, as in the trial.

Not checked
-----------

The reports of both releases were made by the three scripts on the final
databases named above and were not run again for this record. Sign-off gives
no figures by branch, so every branch figure is the report session's. The
regrouping and the balance came into the flow together, so their shares of
the drop in hold cells are not told apart. The SRAM clock pins are aimed at
SS alone, and their offset at FF is not part of the balance. The chain list
of release 1.1 passes ``scripts/scan_flush.py`` on its final netlist (8
chains, 8,483 flops, 2,528 shifts). The SRAM figures rest on the typical-only
model.
