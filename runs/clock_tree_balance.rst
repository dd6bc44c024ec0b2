Clock tree balance of release 1.1
=================================

Release 1.0 built the ``clk`` tree with the tree builder alone. The builder
takes the 177 clock gates as sinks of a gate tree of their own, builds a
register tree under each gate and under the ungated trunk, and then pads the
early branches with 51 whole delay buffers from its own delay model. Four of
them sit in series at the root of the ungated trunk. Sign-off of release 1.0
gave 116.3 ps of skew and a mean arrival of 354.9 ps at SS, and the branch means
spread over 90 ps (runs/clock_tree.rst).

Every attempt below was judged at the clock tree stage, on the clone database
of release 1.0, with placement parasitics and M5 clock wires at SS. On release
1.0 this estimate reads about 7% above the routed SPEF for every branch (the
ratio of routed to estimated branch mean lay between 0.90 and 0.96 over the 30
gate families), and it gave 121.5 ps of skew against 119.0 ps routed, so a
branch balanced here stays balanced after routing. Figures marked "report" come
from ``scripts/clock_tree_report.tcl`` with ``CLOCK_SPEF=placement`` and leave
the SDC's derates out. The balancing sessions print their own figures with the
5% late derate in.

Measured cause
--------------

With the builder's delay buffers taken out and a buffer at the ``clk`` pin,
the ungated trunk arrives at 303.7 ps and the gated branches at 304 to 407 ps
(median 330 ps). The gate tree delivers the gates' inputs at 214 to 263 ps, and
the register trees below the gates take 82 to 182 ps. The latest branches are
the large gates (``u_table_bank.u_chroma_gate``, 768 registers, 182 ps below
its gate; ``u_window_filter.u_window_gate``, 408 registers, 162 ps), whose
inputs would have to arrive near 125 ps to meet the trunk. The gate tree has no
tap that early near them.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - 1
     - Builder's delay buffers removed; each gate's input moved to the trunk
       net whose arrival lets its registers meet the ungated mean, 4 passes
     - did not converge: the moved gates loaded the trunk nets, the ungated
       mean moved from 333 to 407 ps and back to 387 ps, and the worst branch
       swung between +104 and -88 ps
   * - 2
     - Builder's delay buffers removed, buffer at the ``clk`` pin; late gates
       fed through a buffer placed beside an early tap (on the gate tree or on
       the register tree), early gates given delay cells; feeders for all
       gates, or for the 30, 38 or 60 latest
     - did not converge: feeders on the register tree slowed it by 17 to
       40 ps, the gate tree's slow nets gave feeders 45 ps plus 0.3 ps/um, and
       branch errors ended between -67 and +115 ps (best: -31 to +64 ps)
   * - 3
     - Gate tree built with wider gate clusters (20 within 100 um, and 50
       within 250 um, against 4 within 168 um)
     - slower: the latest branch without padding came at 440 and 486 ps,
       against 407 ps with the stock clusters
   * - 4 (kept)
     - Builder's tree kept; buffer at the ``clk`` pin; each branch measured
       against the ungated trunk's mean: a late branch loses the builder's
       delay buffer above it when every branch below that buffer is late, an
       early one gets a delay cell at its gate's input; SRAM clock pins fed
       from the register tree
     - converged in 7 passes: branch means within -12.5 and +22.7 ps of the
       ungated mean; report skew 41.6 ps and mean 386.2 ps at SS

Attempts 1 and 2 aimed at both goals at once and failed on the load that the
moved sinks put on the nets they joined. Attempt 4 gives up latency to get the
skew: it keeps the builder's padding at the trunk root, so the mean arrival
stays near release 1.0's. The buffer at the ``clk`` pin saves about 30 ps, since
the pin's own driver no longer drives the wire from the south edge to the tree's
root.

Result at the clock tree stage
------------------------------

Report figures at SS, clone database of release 1.0, before and after the
balance:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Release 1.0 (estimate)
     - Balanced (estimate)
   * - all registers, min / mean / max (ps)
     - 325.3 / 390.6 / 446.8
     - 368.4 / 386.2 / 410.0
   * - skew (ps)
     - 121.5
     - 41.6
   * - ungated trunk skew (ps)
     - 32.1
     - 33.0
   * - SRAM clock pins against the ungated mean (ps)
     - +80.3 to +105.2
     - -60.9 to -1.3

The SRAM pins are aimed at 60 ps before the registers' mean. They land between
-61 and -1 ps, because each feeder takes a whole tap of the register tree and
the pins sit at the far corners of the SRAMs, up to 84 um from the nearest
register leaf. These figures rest on the typical-only SRAM model.

The routed figures are in runs/clock_tree.rst and the README.

Release 1.3: clock gates split by placement
-------------------------------------------

The three attempts above fed the gates earlier and left each gate's own tree
as the builder made it. The fourth attempt splits the gates. Each gate of the
RTL is copied once for each placement group of its registers, and the copy is
placed at its group (``flow/lib/gate_split.tcl``, doc/plan.rst, Clock tree).
Three forms were judged at the clock tree stage on the placement of the
release 1.3 RTL, as above, each from the same clone database, with the balance
of release 1.1 after the tree. Figures are from
``scripts/clock_tree_report.tcl`` with ``CLOCK_SPEF=placement`` at SS.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gates
     - Clock buffers
     - Registers min / mean / max (ps)
     - Skew (ps)
     - Gate inputs mean (ps)
   * - release 1.2's method, no split
     - 177
     - 1,565
     - 362.7 / 384.9 / 411.8
     - 49.1
     - 293.4
   * - groups of at most 32, builder's tree below each copy
     - 301
     - 1,693
     - 344.7 / 363.8 / 388.1
     - 43.4
     - 277.3
   * - groups of at most 20, ``ICGx4`` copies driving their registers, no tree
       below
     - 421
     - not counted
     - 280.8 / 307.6 / 407.2
     - 126.4
     - 252.3
   * - as above, each group also within 30 um (kept)
     - 743
     - 601
     - 279.6 / 299.3 / 321.8
     - 42.3
     - 254.7

Copies with the builder's tree below them came 21 ps earlier, since a group of
32 still took two buffer levels below its gate, and the trunk was padded to
match. With no tree below a gate, a gated register sits one gate below the gate
tree, as deep as the ungated trunk's registers (8 buffer levels), and the
builder pads nothing. Groups cut by count alone left some spread over the die,
whose gate output slew reached 150 ps at SS, and those registers arrived up to
113 ps after the ungated mean. A span of 30 um holds the slew to 74 ps at SS at most (38 ps on
average) on these estimates.

A third form, with a group of fewer registers allowed to span more (3 um of
wire for each clock pin, 90 um in all), was judged on the placement that the
release keeps. It gave 475 gates against 648, but 52 ps of mean gate output
slew at SS against 39 ps, and 50.5 ps of skew against 48.4 ps, so the 30 um
span was kept.

.. list-table::
   :header-rows: 1

   * - Tree, placement of release 1.3
     - Gates
     - Registers min / mean / max (ps)
     - Skew (ps)
   * - 20 registers within 30 um (kept)
     - 648
     - 275.1 / 296.5 / 323.4
     - 48.4
   * - 20 registers, 90 um less 3 um a register
     - 475
     - 275.9 / 295.5 / 326.4
     - 50.5

The routed figures are in runs/clock_tree.rst.

