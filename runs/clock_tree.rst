Clock tree, hold cells and cell kinds
=====================================

The ``clk`` tree of the block drives 8,282 register clock pins, 537 clock
gates and gate copies and the clock pins of the six line-buffer SRAMs in
release 1.5. Releases 1.0 and 1.1 drove 8,290 register clock pins through the
177 gates of the RTL (``ICGx1``). In release 1.0 the clock tree stage detached
the SRAM clock pins, built the tree with sink clustering and hung each SRAM
clock pin on the nearest register leaf of its clock. Release 1.1 kept the
builder's tree and balanced it on propagated clocks at SS, and every later
release balances its tree the same way. A ``BUFx12_ASAP7_75t_L`` at the
``clk`` pin drives the root, each clock-gate branch is brought to the mean of
the ungated trunk, and each SRAM clock pin is fed through a
``BUFx8_ASAP7_75t_L`` of its own from the register tree, aimed 60 ps ahead of
the registers' mean (Clock tree balance of release 1.1). The stage then
restitches the ``clk`` scan chains by clock leaf, and hold is repaired at FF
in sessions of their own at the clock tree and route stages (Scan links and
hold repair of release 1.1).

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
build of commit ``c5ff4b2``, each with its own sign-off run. The tables of the
two releases come from the three report scripts on the final database of each
build and the resizer counts from its stage logs, except the figures of the
scan regrouping trial, which ran on the ``309ec32`` build.

Release 1.5
-----------

Since release 1.3 the layout is built again from the RTL and every clock gate
is split by placement before the tree is built (doc/plan.rst, Clock tree). The
registers behind a gate are cut into groups of at most 20 registers within
30 um. In release 1.5 a group of fewer than six registers then joins the
nearest sibling group where the two hold at most 20 registers within 45 um.
Each group gets a copy of the gate (``ICGx4``), placed at the group and
driving it with no tree below, and the builder builds the ungated register
tree and the tree that feeds the gates. On the fresh-clone build of commit
``929a61b`` the 177 gates of the RTL become 537 gates and copies, 140 of them
``ICGx8DC`` for their clock slew (``cts/gate_split.tsv`` and ``cts/cts.log``
of that build). The 30 um cut alone gives 706 groups on the same placement,
which release 1.4 kept (113 ``ICGx8DC``), and release 1.3 had 647 (132). The
attempts that led to the split are in runs/clock_tree_balance.rst.

The tables below come from ``scripts/clock_tree_report.tcl`` on the final
database of each build with its SPEF. Release 1.5 is the fresh-clone build of
commit ``929a61b`` (``make clock-reports``), release 1.4 the workspace build
of commit ``7959533``, release 1.3 the build of commit ``d910141``, and
release 1.2 the build of release 1.1 (``c5ff4b2``), whose clock tree release
1.2 kept. The sign-off figures are those of each release's own sign-off run.
On release 1.5 the report ends:

.. code-block:: text

   CLOCK TREE PASS: 8282 registers, 537 clock gates, 6 SRAMs at SS; latency 267.9 to 323.1 ps, mean 289.1, skew 55.2 ps
   CLOCK TREE PASS: 8282 registers, 537 clock gates, 6 SRAMs at FF; latency 158.3 to 191.6 ps, mean 172.2, skew 33.3 ps

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - clock skew at SS (ps)
     - 58.1
     - 53.5
     - 50.3
     - 49.8
   * - mean clock arrival at SS (ps)
     - 361.8
     - 273.4
     - 278.6
     - 281.9
   * - clock pin slew at TT (ps)
     - 52.6
     - 40.9
     - 38.5
     - 40.4
   * - clock buffers and gates
     - 1,759
     - 1,188
     - 1,311
     - 1,053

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
   * - all registers
     - 1.4
     - 6-8
     - 261.4 / 285.8 / 314.3
     - 52.8
   * - all registers
     - 1.5
     - 6-8
     - 267.9 / 289.1 / 323.1
     - 55.2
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
   * - ungated trunk registers
     - 1.4
     - 8
     - 268.5 / 279.7 / 300.7
     - 32.3
   * - ungated trunk registers
     - 1.5
     - 8
     - 270.2 / 280.5 / 296.9
     - 26.8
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
   * - registers behind a clock gate
     - 1.4
     - 6-7
     - 261.4 / 286.8 / 314.3
     - 52.8
   * - registers behind a clock gate
     - 1.5
     - 6-7
     - 267.9 / 290.7 / 323.1
     - 55.2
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
   * - clock gate inputs
     - 1.4
     - 6-7
     - 214.7 / 245.6 / 276.3
     - 61.6
   * - clock gate inputs
     - 1.5
     - 6-7
     - 221.8 / 245.8 / 282.1
     - 60.3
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
   * - SRAM clock pins (estimate)
     - 1.4
     - 3-5
     - 206.7 / 225.0 / 245.4
     - 38.6
   * - SRAM clock pins (estimate)
     - 1.5
     - 3-5
     - 209.1 / 226.5 / 245.8
     - 36.7

.. list-table::
   :header-rows: 1

   * - Clock pins at FF
     - Release
     - Min / mean / max (ps)
     - Skew (ps)
   * - all registers
     - 1.3
     - 151.9 / 167.7 / 182.6
     - 30.7
   * - all registers
     - 1.4
     - 153.9 / 170.8 / 195.2
     - 41.3
   * - all registers
     - 1.5
     - 158.3 / 172.2 / 191.6
     - 33.3
   * - ungated trunk registers
     - 1.4
     - 163.3 / 171.9 / 186.5
     - 23.3
   * - ungated trunk registers
     - 1.5
     - 163.9 / 172.8 / 185.6
     - 21.7
   * - registers behind a clock gate
     - 1.4
     - 153.9 / 170.6 / 195.2
     - 41.3
   * - registers behind a clock gate
     - 1.5
     - 158.3 / 172.1 / 191.6
     - 33.3
   * - clock gate inputs
     - 1.4
     - 130.2 / 149.7 / 169.0
     - 38.8
   * - clock gate inputs
     - 1.5
     - 134.2 / 149.7 / 169.3
     - 35.2
   * - SRAM clock pins (estimate)
     - 1.4
     - 141.0 / 163.7 / 200.2
     - 59.3
   * - SRAM clock pins (estimate)
     - 1.5
     - 141.2 / 164.8 / 200.2
     - 59.0

By branch at SS, with the copies of a gate counted in its family (gates and
copies, mean register latency and the family's offset from the ungated
trunk's mean, in releases 1.2 / 1.3 / 1.4 / 1.5):

.. list-table::
   :header-rows: 1

   * - Gate family
     - Gates
     - Pins
     - Mean (ps)
     - Offset (ps)
     - Skew (ps)
   * - ``g_lane[*].u_lane.u_matrix.u_product_gate``
     - 2 / 27 / 32 / 27
     - 426
     - 369.0 / 283.8 / 289.3 / 297.5
     - -1.4 / +7.9 / +9.6 / +16.9
     - 18.3 / 37.7 / 42.0 / 50.8
   * - ``u_table_bank.u_chroma_gate``
     - 1 / 39 / 39 / 39
     - 768
     - 372.2 / 281.5 / 290.4 / 297.5
     - +1.8 / +5.6 / +10.7 / +17.0
     - 20.5 / 38.7 / 41.6 / 49.5
   * - ``u_window_filter.u_stage02_gate``
     - 1 / 8 / 8 / 3
     - 13 / 10 / 10 / 10
     - 382.3 / 277.7 / 285.2 / 295.9
     - +11.9 / +1.8 / +5.5 / +15.4
     - 55.3 / 14.4 / 29.8 / 9.1
   * - ``u_luma_linebuf.g_below_delayed.u_below_gate``
     - 1 / 10 / 5 / 3
     - 48
     - 352.0 / 268.6 / 274.3 / 275.5
     - -18.4 / -7.4 / -5.4 / -5.0
     - 3.7 / 25.0 / 18.2 / 6.1
   * - ``u_shadow_bank.g_chroma[*].u_gate``
     - 64 / 144 / 174 / 115
     - 768
     - 372.7 / 280.2 / 284.7 / 291.6
     - +2.3 / +4.2 / +5.0 / +11.1
     - 19.1 / 36.0 / 31.4 / 37.5
   * - ``u_shadow_bank.g_gain[*].u_gate``
     - 32 / 63 / 78 / 55
     - 384
     - 376.9 / 285.0 / 290.5 / 295.6
     - +6.5 / +9.1 / +10.8 / +15.1
     - 14.7 / 24.4 / 37.3 / 28.3
   * - ``u_shadow_bank.g_offset[*].u_gate``
     - 3 / 3 / 3 / 3
     - 39
     - 381.1 / 280.5 / 289.2 / 290.6
     - +10.7 / +4.6 / +9.5 / +10.1
     - 4.0 / 14.3 / 2.5 / 25.4

The builder pads neither tree (``inserted 0 delay buffers`` in the stage log),
and padding of the ungated trunk was the cause of the release 1.2 figure. The
trunk's registers sit 8 buffer levels below the pin, against 12 in release
1.2, and a gated register sits one gate below a gate tree of 6 or 7 levels,
which reaches the 537 copies over 60.3 ps at SS. Within one branch the
registers span at most 7.0 ps at SS (``u_shadow_bank.g_matrix[0].u_gate.u_icg``),
so the skew lies between the branches, whose means span 268.5 to 322.6 ps.
The family means lie between 9.2 ps before the ungated trunk's mean
(``g_lane[*].u_lane.u_chroma.u_sum_gate``) and 22.8 ps after it
(``g_lane[*].u_lane.u_matrix.u_sum_gate``), against 8.3 ps before and 16.5 ps
after in release 1.4. The 55.2 ps of register skew at SS runs from
``g_lane[1].u_lane.align[0].u_gate.u_icg`` (267.9 ps) to
``u_table_bank.u_chroma_gate.u_icg_split19`` (323.1 ps), and 23 gated branches
average above 310 ps, against 6 in release 1.4.

The clock tree stage balances the branches on its own placement estimates.
After its last pass the gate branches lie 18.8 ps before to 30.2 ps after the
ungated mean, and the stage log lists 290 of the 537 branches and 4 of the 6
SRAM clock pins as more than 6 ps off their targets. The fresh-clone build of
commit ``83c4117`` (the layout of release 1.4) listed 393 of 706 branches and
3 SRAM clock pins. The merge leaves 48 copies of fewer than six registers, 2
of them of one register, against 250 and 66 in release 1.4 (branch lists of
the two reports).

The SRAM clock pins arrive 34.7 to 71.4 ps before the ungated trunk's mean at
SS, 54.0 ps on average, and between 31.6 ps before and 27.4 ps after it at FF,
8.0 ps before it on average. In release 1.4 they arrived 34.3 to 73.0 ps
before it at SS and between 31.0 ps before and 28.3 ps after it at FF. In
release 1.3 they arrived 63.5 ps before it at SS and 17.8 ps before it at FF.
In release 1.2 they led it by 44 ps at SS and trailed it by 7 ps at FF, and in
the first build of release 1.3 (``e341f44``) they led it by 46 and 9 ps. On
release 1.5 the clock of ``u_luma_linebuf.u_luma_line_1.u_ram`` passes 3
buffers and is the latest at both corners, while
``u_pixel_linebuf.u_pixel_line_3.u_ram`` is the earliest at SS and
``u_pixel_linebuf.u_pixel_line_1.u_ram`` at FF. These figures are estimates on
the typical-only SRAM model. The clock gates and the tree that feeds them cost
power, which is set out in runs/power_recovery.rst.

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
is midway between early and late. Levels count buffers. With
``CLOCK_SPEF=placement`` it times a stage before routing on the flow's own
wire estimates.

The report's register skew and mean are not sign-off's. On release 1.5 it
reads 55.2 ps and 289.1 ps at SS where sign-off reads 49.8 ps and 281.9 ps.
Both figures cover the 8,282 register clock pins of ``clk``, and the report
gives the SRAM clock pins and the clock gates' CLK pins rows of their own.
Sign-off's extraction (``parasitics/SS.spef`` of its run) equals
``final/itm.spef`` but for the date line, so the difference lies in the
latency of each pin. Against the per-pin latencies of sign-off's ``func`` SS
session (``timing/func/SS/sta.tsv`` of its run), the report reads every
register 4.1 to 11.5 ps later at SS, 4.1 to 5.9 ps on the ungated trunk and
5.0 to 11.5 ps behind a gate, and 2.2 to 5.3 ps later at FF. The offset
differs from pin to pin, so the skew moves as well as the mean. The report's
latest register, ``u_table_bank.chroma[669]_reg`` at 323.1 ps, is at
311.6 ps in sign-off, under sign-off's latest,
``u_table_bank.chroma[600]_reg`` at 311.9 ps.

The report takes the late arrival with the SDC's derates removed, reads the
SDC before the SPEF and times ``final/itm.odb`` in a session of its own.
Which setting of the two sessions moves the latencies was not traced. On release 1.4
the report read the mean 7.2 ps and the skew 2.5 ps above sign-off (285.8 and
52.8 ps against 278.6 and 50.3 ps), on the build of commit ``d910141`` the
mean 7.2 ps and the skew 3.9 ps above, and on the builds of releases 1.0 and
1.1 the mean about 7 ps above and the skew within 3 ps.

The hold report compares instance names across the stage databases (place,
clone, cts, route, eco, trim, final). The flow names its hold cells
``hold<n>`` (``repair_timing -hold`` at the cts, route and eco stages),
``scan_hold<n>`` (delay cells on the ring chain at the place stage, and since
release 1.1 at the SI pins still short at the eco stage) and
``scan_delay<n>`` (``delay_scan_inputs`` at the eco stage). A cell is counted
as port when it lies between a data input and its first register, as scan
when its output reaches an SI pin through buffers and inverters, and as
functional otherwise. Clock offsets in the hold report are capture less launch
latency at FF in ``func``.

Clock tree of clk in releases 1.0 and 1.1
-----------------------------------------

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

Inside each branch the skew stayed small. Of the 177 gated branches and the
ungated trunk, one reaches 47.8 ps at SS in release 1.0 and 55.3 ps in release
1.1 (``u_window_filter.u_stage02_gate``, 13 registers, 8 of them one level
deeper behind two buffers outside the tree's own nets), and none of the others
passes 30.2 ps in either release. In release 1.0 the skew lay between
branches, set where the clock reaches the gates. The branch means spanned
323.1 to 412.7 ps at SS, and the 124 shadow bank gates, which drive alike
branches of 12 to 28 registers through two buffers, had branch means from
328.5 to 412.7 ps. After the balance of release 1.1 the branch means spanned
351.7 to 385.5 ps, those of the shadow bank gates 366.9 to 385.2 ps, and each
gated branch lay within -18.7 and +15.1 ps of the ungated trunk's mean (-55.8
and +33.8 ps in release 1.0). The ``u_stage02_gate`` branch held the latest
register of the block, and the other 8,277 registers spanned 39.7 ps at SS in
the report's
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

In both releases the tree builder took the 177 gates as macro sinks of
``clk``, clustered them in groups of up to 4 within 168 um, and built a
separate tree under each gate. It then balanced latency with whole buffers
(``inserted 51 delay buffers`` in the stage log). Four of them sit in series
at the root of the ungated trunk, whose 11 levels in release 1.0 are these
four, the root buffer of the register tree and its 6 levels. That padding,
about 115 ps at SS in a trace of one trunk register on the ``309ec32`` build,
set the insertion of the whole block. Release 1.1 kept it, with the buffer
at the pin as a twelfth level. The balance took out 2 of the builder's delay
buffers over late branches and put 69 delay cells at the inputs of early
gates, so the early branches met the trunk instead of arriving up to 56 ps
before it.

In release 1.0 the SRAM clock pins, hung on register leaves after the tree
was built, arrived 48 to 94 ps after the trunk mean at SS and 58 ps after it
on average at FF. In release 1.1 they arrived 5.9 to 68.7 ps before the trunk
mean at SS, 43.8 ps before it on average, but between 19.7 ps before and
40.4 ps after it at FF, 6.9 ps after it on average. Their paths passed 7 or 8
buffers against the registers' 9 to 12 and sped up less from SS to FF (the
mean fell by a factor of 1.42 against 1.69), so the lead aimed at SS was gone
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
   * - port
     - 1.4
     - 0
     - 68
     - 0
     - 25
     - 93
   * - port
     - 1.5
     - 0
     - 66
     - 0
     - 29
     - 95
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
   * - scan
     - 1.4
     - 1,522
     - 225
     - 186
     - 79
     - 2,012
   * - scan
     - 1.5
     - 1,522
     - 183
     - 150
     - 86
     - 1,941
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
   * - functional
     - 1.4
     - 0
     - 2,030
     - 237
     - 80
     - 2,347
   * - functional
     - 1.5
     - 0
     - 2,010
     - 262
     - 49
     - 2,321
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
   * - total
     - 1.4
     - 1,522
     - 2,323
     - 423
     - 184
     - 4,452
   * - total
     - 1.5
     - 1,522
     - 2,259
     - 412
     - 164
     - 4,357

The release 1.4 rows come from the workspace build of commit ``7959533`` and
the release 1.5 rows from the fresh-clone build of commit ``929a61b``
(``make clock-reports``). Release 1.5 adds 64 fewer cells at the cts stage,
42 of them on scan links, and 1,037 of its ``clk`` links join flops on two
branches against 1,215 in release 1.4 (runs/hold_repair.rst). No stage after
the first removes a hold cell, and trim and final add none, in any of these
releases. Release 1.0 repaired hold at the cts and route stages in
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

The scan cells sit on 8,483 chain links in releases 1.0 and 1.1 (8,475 in
releases 1.4 and 1.5, set out in runs/hold_repair.rst). Links of the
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
     - 1.4 cells
     - 1.4 area (um2)
     - 1.5 cells
     - 1.5 area (um2)
   * - flops
     - 8,336
     - 3,043.3
     - 8,336
     - 3,043.1
     - 8,352
     - 3,050.3
     - 8,352
     - 3,050.4
   * - register clones
     - 147
     - 56.0
     - 147
     - 56.1
     - 123
     - 46.6
     - 123
     - 46.7
   * - inverters behind QN-only flops
     - 4,129
     - 185.7
     - 4,129
     - 185.8
     - 4,129
     - 185.9
     - 4,129
     - 185.8
   * - clock buffers and gates
     - 1,685
     - 366.2
     - 1,759
     - 371.8
     - 1,311
     - 352.4
     - 1,053
     - 300.4
   * - hold buffers
     - 11,324
     - 1,151.8
     - 7,814
     - 797.4
     - 4,452
     - 453.7
     - 4,357
     - 441.0
   * - port and scan_en buffers
     - 1,275
     - 148.5
     - 1,277
     - 149.2
     - 1,472
     - 162.6
     - 1,473
     - 163.1
   * - placement and repair buffers
     - 8,965
     - 794.8
     - 8,973
     - 795.9
     - 771
     - 134.0
     - 771
     - 134.4
   * - logic
     - 44,529
     - 4,754.6
     - 44,529
     - 4,754.1
     - 47,251
     - 4,963.6
     - 47,255
     - 4,963.6
   * - total
     - 80,390
     - 10,501.1
     - 76,964
     - 10,153.3
     - 67,861
     - 9,349.0
     - 67,513
     - 9,285.5

Not counted are 4,214 tap cells in every release, 98,688 fill and decap cells
in release 1.0, 99,184 in release 1.1, 97,958 in release 1.4 and 98,252 in
release 1.5, and the six SRAMs. The release 1.4 and 1.5 columns come from
``scripts/cell_kinds.tcl`` (``make clock-reports``) on the same builds as the
hold cells above.

Release 1.1 has 74 more clock buffers and gates: the buffer at the ``clk``
pin, the six SRAM feeders (``*_feeder``) and 69 delay cells at gate inputs
(``*_u_icg_delay*``, ``BUFx2``), less 2 of the builder's 51 delay buffers
(``delaybuf_*``). These are counted by instance name in the final netlists of
the two builds. Release 1.5 has 258 fewer clock buffers and gates than
release 1.4, 169 of them the gate copies that the merge of small groups takes
out (537 against 706).

Cause in releases 1.0 and 1.1
-----------------------------

In release 1.0 the skew and the insertion had one cause, the part of the tree
that feeds the clock gates. The gates were clustered as macro sinks and each
got a separate tree, so their inputs differed by 142 ps at SS, and balancing
padded the ungated trunk with four delay buffers to meet the slowest gates.

Release 1.1 kept that tree and its padding and brought every gated branch to
the padded trunk, and sign-off gave 58.1 ps of skew against 116.3 ps. The
skew left at SS was set by the 13 registers of
``u_window_filter.u_stage02_gate``, which spread over 55.3 ps. The other
registers spanned 39.7 ps, and the branch means still differed by up to
33.8 ps among them. The mean arrival was still set by the builder's padding at
the ungated trunk. The branches met the trunk rather than the trunk the
branches, since the gate tree reached the gates too late for the largest gated
branches to come earlier (Clock tree balance of release 1.1, section Measured
cause). The trunk mean at SS was 8.5 ps earlier than in release 1.0 in the
report, but the early branches that held release 1.0's mean below the trunk
met it, so the mean arrival at sign-off rose from 354.9 to 361.8 ps.

Hold cells fell from 11,324 to 7,814, most of the drop on scan links across
branches, which the regrouping made rare, and on SRAM inputs. Of the 4,665
left on scan links, 2,002 were on ``clk`` links within one leaf and 1,527 on
the ``ring_clk`` chain for the 300 ps hold uncertainty of that clock. Of the
functional cells, 1,428 remained on SRAM inputs, where the lead of the SRAM
clock pins at SS was gone at FF, and 762 on ``ring_clk`` paths as in release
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

The reports of releases 1.0 to 1.3 were made by the three scripts on the
final databases named above, and those of releases 1.4 and 1.5 by
``make clock-reports`` on the workspace build of commit ``7959533`` and the
fresh-clone build of commit ``929a61b``. None was run again for this record.
Sign-off gives
no figures by branch, so every branch figure is the report session's. The
regrouping and the balance came into the flow together, so their shares of
the drop in hold cells are not told apart. The SRAM clock pins are aimed at
SS alone, and their offset at FF is not part of the balance. The chain list
of release 1.1 passes ``scripts/scan_flush.py`` on its final netlist (8
chains, 8,483 flops, 2,528 shifts), and that of release 1.5 on the final
netlist of the fresh-clone build (8 chains, 8,475 flops, 2,546 shifts). The
report's latencies were compared with sign-off's pin by pin on release 1.5
alone, in ``func`` at SS and FF. No timing session was run for this record,
so which difference between the two sessions moves the latencies is not
known. The SRAM figures rest on the typical-only model.
