Integration notes
=================

``itm`` is delivered as a routed hard block for the SoC top. It has one
instance, on the main video plane between the scaler and the compositor, and
is a 215.46 x 143.64 um rectangle on ASAP7 with six ``fakeram_256x128`` line
buffers. It runs on ``clk`` and ``ring_clk`` in two modes, ``func`` and
``shift``.

``make handoff`` gathers every view of the final layout in ``build/handoff``,
after the flow has built the final stage and the views. Figures below come
from the fresh-clone build of commit ``929a61b`` (release 1.5) and the sign-off
run of that build, through ``make handoff`` taken at commit ``c11902c`` on that
build. The sign-off report ends OPEN, with the standard cells' power on the
workload (17.491 mW against the 16.5 mW goal) as the one open item. The script
``scripts/handoff_figures.py`` writes the same tables to ``figures.rst`` in the
folder, and they are refreshed from there when the layout changes.

Release 1.5
-----------

Release 1.5 is a new layout from the RTL, the constraints and the placement of
release 1.4. Two flow steps changed, the clock gate split and the trim stage's
power swaps. The die, the rows, the SRAM placement, the power grid and every
pin are those of release 1.4, and the abstract is the same file, so the top
keeps its connections. The clock gate split now merges a group of fewer than
six registers into its nearest sibling, where the two hold at most 20 registers
within 45 um. The 177 clock gates of the RTL thus become 537 gates and copies
(706 in release 1.4), and each drives its registers with no buffer below it.
The clone stage is that of release 1.4, so each of the 18 synchronizer stages
of ``itm_sync`` and ``itm_reset_sync`` is still one flop. In sign-off the mean
``clk`` arrival at SS is 281.9 ps (278.6 ps in release 1.4) and the skew
49.8 ps (50.3 ps), within the 60 ps goal. Setup closes at +31.0 ps at SS
(+31.1 ps) and hold at +9.9 ps at FF in both modes (+10.2 ps).

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.4 (release 1.4 figures in parentheses)
   * - ``itm.lef``
     - None. The file is byte for byte that of release 1.4 (sha256
       ``0aafa1b7d008``), with the same outline, obstructions, ``VDD`` and
       ``VSS`` straps and all 841 signal pins in place. The west pins span y
       11.00 to 56.51 um and the east pins y 3.52 to 94.91 um.
   * - ``itm.gds``
     - A new layout, built from the placement of release 1.4 on the same die,
       rows, SRAM placement and power grid, with a new clock tree, repair and
       routing.
   * - ``itm.v``, ``itm_pg.v``
     - A new netlist of 67,513 placed cells (67,861). The clock gates are 397
       ``ICGx4_ASAP7_75t_R`` and 140 ``ICGx8DC_ASAP7_75t_R`` (593 and 113),
       as counted in ``itm.v``. Each SRAM clock pin is driven by a
       ``BUFx8_ASAP7_75t_L`` of its own on the upper levels of the register
       tree, ahead of the registers' leaves.
   * - ``itm.spef``
     - The parasitics of the new layout.
   * - ``itm_*.lib``
     - The ``clk`` insertion (``min_clock_tree_path`` to
       ``max_clock_tree_path``) runs from 196.4 to 330.9 ps at SS (193.9 to
       323.2), from 157.9 to 241.5 ps at TT (157.6 to 242.8) and from 134.3 to
       197.9 ps at FF (134.1 to 198.7). The ``ring_clk`` insertion is within
       0.3 ps of release 1.4. The port arcs move as in the table below, and
       the area is 17,537.0 um2 at SS and FF and 17,536.8 um2 at TT (17,600.6
       and 17,600.4).
   * - ``itm_*.sdc``
     - New reference registers for both clocks at every corner, with mean
       ``clk`` arrivals of 281.9, 209.6 and 168.6 ps at SS, TT and FF (278.6,
       207.6 and 167.2) and mean ``ring_clk`` arrivals of 100.9, 71.4 and
       55.6 ps (100.7, 71.3 and 55.5). The source SDC and the budgets are
       unchanged, and the files differ from those of release 1.4 only in the
       layout digest of the header and the reference pins.
   * - ``itm_scan_chains.txt``
     - A new order of chains 0 to 6, which are stitched again by clock leaf on
       the new tree. Every chain keeps its length, 1165 to 1240 flops on
       ``clk``, and chain 7 keeps its order, with 193 flops, 51 of them on the
       falling edge. A load or an unload takes 1240 periods, as before.

Against release 1.4, clock-to-output of the ``clk`` ports comes 6.6 to 29.7 ps
later at SS and 2.8 to 10.4 ps later at FF, most on ``fab_out_*`` and
``scan_out[6:0]``. The setup of ``pix_in_*`` rises by 43.0 ps at SS and 11.5 ps
at FF and is now negative at FF only. The setup of ``fab_in_*`` falls by 5.9 ps
at SS and 3.6 ps at FF and is now negative at TT (-0.9 ps), and its hold falls
by 11.2 ps at SS. The hold of ``scan_in[6:0]`` falls by 6.7 ps at SS to
-8.2 ps and by 10.4 ps at FF. The other ``clk`` arcs move by 11.6 ps or less,
``rst_n`` the most.

On ``ring_clk`` the latest ``ring_out_*`` arc comes 58.5 ps earlier at SS and
29.4 ps earlier at FF, and the ``scan_out[7]`` arcs 27.8 to 74.9 ps earlier.
The setup of ``scan_in[7]`` falls by 36.7 ps at SS and 18.4 ps at FF, and its
hold rises by 46.1 and 19.6 ps. The setup of ``ring_in_*``, ``ring_rst_n`` and
``rst_n`` to ``ring_clk`` rises by 3.0 to 13.8 ps, and the other ``ring_clk``
arcs move by 4.3 ps or less. The shift models equal the function models in
every figure of this table. The worst figures of the function models, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS, 1.4
     - SS, 1.5
     - FF, 1.4
     - FF, 1.5
   * - ``pix_in_*``
     - setup
     - 22.8
     - 65.8
     - -13.7
     - -2.2
   * - ``pix_in_*``
     - hold
     - 181.8
     - 183.4
     - 120.1
     - 126.1
   * - ``pix_out_*``
     - clock-to-output max
     - 444.7
     - 451.3
     - 252.0
     - 254.8
   * - ``pix_out_*``
     - clock-to-output min
     - 385.0
     - 397.5
     - 223.6
     - 230.1
   * - ``fab_in_*``
     - setup
     - 8.2
     - 2.3
     - 9.1
     - 5.5
   * - ``fab_in_*``
     - hold
     - 182.9
     - 171.7
     - 117.8
     - 119.3
   * - ``fab_out_*``
     - clock-to-output max
     - 481.7
     - 511.4
     - 269.2
     - 279.6
   * - ``fab_out_*``
     - clock-to-output min
     - 397.3
     - 414.0
     - 231.3
     - 237.6
   * - ``rst_n`` to ``clk``
     - setup
     - -195.5
     - -183.9
     - -128.4
     - -124.4
   * - ``scan_in[6:0]``
     - setup
     - 221.5
     - 216.2
     - 65.5
     - 60.3
   * - ``scan_in[6:0]``
     - hold
     - -1.5
     - -8.2
     - 42.2
     - 31.8
   * - ``scan_out[6:0]``
     - clock-to-output max
     - 470.3
     - 499.2
     - 276.7
     - 285.6
   * - ``scan_out[6:0]``
     - clock-to-output min
     - 383.6
     - 396.9
     - 231.4
     - 237.1
   * - ``ring_in_*``
     - setup
     - -12.4
     - -2.3
     - -7.7
     - -4.3
   * - ``ring_in_*``
     - hold
     - 86.1
     - 81.8
     - 49.7
     - 48.5
   * - ``ring_out_*``
     - clock-to-output max
     - 1081.8
     - 1023.3
     - 511.4
     - 482.0
   * - ``ring_out_*``
     - clock-to-output min
     - 803.1
     - 806.0
     - 387.4
     - 388.0
   * - ``ring_rst_n``
     - setup
     - -4.1
     - 9.7
     - -10.0
     - -4.1
   * - ``rst_n`` to ``ring_clk``
     - setup
     - 1.7
     - 12.2
     - -5.9
     - -2.9
   * - ``scan_in[7]``
     - setup
     - 497.5
     - 460.8
     - 218.1
     - 199.7
   * - ``scan_in[7]``
     - hold
     - -346.0
     - -299.9
     - -154.9
     - -135.3
   * - ``scan_out[7]``
     - clock-to-output max
     - 886.2
     - 811.3
     - 432.5
     - 404.7
   * - ``scan_out[7]``
     - clock-to-output min
     - 859.1
     - 801.8
     - 429.2
     - 395.0

The static drop estimate is 2.67% (18.7 mV) on ``VDD`` and 2.62% (18.4 mV) on
``VSS`` (2.64% and 2.85%), within the block's 3% limit. Both worst points lie
at the clock buffer of the SRAM of pixel line 0, on the two rails of its row,
at (70.47, 92.34) for ``VDD`` and (70.47, 92.61) for ``VSS``, in the channel
between the SRAMs of pixel lines 0 and 1.

Hand-off folder
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``itm.gds``
     - layout, with the kit's standard cells and the six SRAMs as the empty
       cell ``fakeram_256x128``, which the top fills with the SRAM's own layout
   * - ``itm.lef``
     - abstract: outline 215.46 x 143.64 um, 841 signal pins, ``VDD`` and
       ``VSS`` on the M9 straps, every occupied layer M1 to M9 obstructed
   * - ``itm.v``
     - netlist without supply pins
   * - ``itm_pg.v``
     - netlist with the ``VDD`` and ``VSS`` ports and the supply pins of
       every cell
   * - ``itm.spef``
     - parasitics of the routed block
   * - ``itm_func_ss.lib``, ``itm_func_tt.lib``, ``itm_func_ff.lib``
     - timing model in the function mode at SS 0.63 V 100 C, TT 0.70 V 25 C
       and FF 0.77 V 0 C
   * - ``itm_shift_ss.lib``, ``itm_shift_tt.lib``, ``itm_shift_ff.lib``
     - timing model in the scan shift mode at the same corners
   * - ``itm_func_ss.sdc``, ``itm_func_tt.sdc``, ``itm_func_ff.sdc``,
       ``itm_shift_ss.sdc``, ``itm_shift_tt.sdc``, ``itm_shift_ff.sdc``
     - constraints of each mode for each corner, with the reference registers
       written out
   * - ``itm_scan_chains.txt``
     - the order of each scan chain from ``scan_in`` to ``scan_out``, with
       the flops that hold their bit inverted
   * - ``views_check.txt``
     - the report of ``scripts/views_check.py`` on the files of the folder
   * - ``figures.rst``
     - the figure tables of this document for the layout in the folder
   * - ``manifest.sha256``
     - the sha256 of every file above, to be verified with
       ``sha256sum -c manifest.sha256``

ASAP7 has one set of extraction rules, so the one SPEF serves every corner. It
is extracted once in the final stage and read at SS, TT and FF alike.

``make handoff`` copies the files, runs ``scripts/views_check.py`` on the
copies and stops if the check fails. The figures are then taken from the
folder, the views stage's session reports, the clock tree stage's chain
listing, the power section of ``signoff/itm.toml`` and the sign-off report.
The script refuses a sign-off report whose GDS digest differs from the
folder's. ``HANDOFF``, ``HANDOFF_RUN`` and ``SIGNOFF_REPORT`` set the folder,
the run named in the tables and the report.

Timing models
-------------

``flow/views.tcl`` writes each model in an OpenROAD session with one mode and
one corner loaded. A session with several corners loaded gives the fast model
the slow corner's clock-to-output and hides hold misses at the top. The model
is written from the mode's SDC after the tree, with the extracted parasitics
and propagated clocks, but without ``set_driving_cell``, which would be counted
into every arc. Source latency is set to zero, so the clock pins carry the
block's own insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. The 5% on-chip-variation derates of the SDC, and 10%
on the SRAMs, which have a typical view only, are inside the model.

The kit's ICG cells pass the rising clock to ``GCLK`` only on an unconditional
arc, which OpenSTA disables once ``SE`` is held at 1. Read as the kit ships
them, the shift model at TT loses the clock of every register behind a clock
gate, and with it the arcs of five scan inputs and three scan outputs. The
views stage therefore reads its own copies of the sequential libraries, with
the condition of that arc removed. The function models are the same either
way. In the run above the shift models came out equal to the function models,
but for differences under 0.001 ps in the insertion delay of ``clk``.

What the models hold and what they leave out:

- Inputs carry setup and hold checks to their clock, outputs a clock-to-output
  arc over the load. ``ring_in_*`` and ``scan_in[7]`` are captured on the
  falling edge of ``ring_clk``.
- Constraint tables are scalar. They hold at the ideal input slew that the
  model was written with, and a slow driver at the top takes some setup and
  hold from them.
- ``rst_n`` and ``ring_rst_n`` carry a setup check only, as the SDC bounds the
  asynchronous resets by ``set_max_delay`` with no hold check.
- ``scan_en`` carries no arc in either mode, because each mode holds it by
  case analysis. Nothing in the hand-off times a change of ``scan_en``.
- ``VDD`` and ``VSS`` appear as input pins without arcs, as OpenSTA writes
  them. They are supply pins in the LEF.

``scripts/views_check.py`` (run by ``make own-checks`` and ``make handoff``)
holds the views to the netlist and the DEF: every port on each model and on the
abstract with its direction and the arcs listed above, the outline equal to the
die, each model at its corner's operating point, and every clock-to-output and
insertion arc ordered FF < TT < SS in each mode.

Constraints for the top
-----------------------

``constraints/itm_func.sdc`` and ``constraints/itm_shift.sdc`` place the port
budgets at the mean clock arrival through the sign-off tool's ``at_mean_arrival`` procedure, which
picks the register clock pin nearest the mean at the corners loaded in the
session. The handed-off SDC names that pin instead, so it reads in plain
OpenSTA without that procedure. Each corner's session picks a register of its own,
so there is one file for each mode and corner, and each goes with the model and
the sign-off session of that corner. The comment at the top of each file names
the source SDC and its digest, the layout and the corner that chose the pin.
Times are in ps and loads in fF, the units of the ASAP7 Liberty.

The views stage chooses the pins after reading the whole SDC, the
``set_driving_cell`` line included, and the parasitics after it. The driver
delays the clock port, so without it the choice falls on other registers. In
the run above each pin is the one that sign-off chose at the same corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` register clock pin
     - Mean arrival (ps)
     - ``ring_clk`` register clock pin
     - Mean arrival (ps)
   * - SS
     - ``u_table_bank.gain[215]_reg/CLK``
     - 281.9
     - ``u_ring_node.capture_data[14]_reg/CLK``
     - 100.9
   * - TT
     - ``u_table_bank.chroma[523]_reg/CLK``
     - 209.6
     - ``u_ring_node.ring_out_data[7]_reg/CLK``
     - 71.4
   * - FF
     - ``u_luma_linebuf.hold_word[97]_reg/CLK``
     - 168.6
     - ``u_ring_node.ring_out_data[21]_reg/CLK``
     - 55.6

Both modes chose the same registers. ``scripts/views_check.py`` reads each
handed-off file in plain ``sta`` with ``/opt/signoff`` refused, and requires
the constraints that the timer then holds to equal those of the source SDC
apart from the reference pins, with every port delay counted from a register
clock pin of its clock and every clock propagated.

Placement and pins
------------------

The block is a 3:2 rectangle with its long side east-west. Pins are placed for
its neighbours, and the top must keep those sides free for them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Neighbour
   * - west, below the SRAM band
     - M4
     - ``pix_in_*``, ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``, ``scan_en``, ``scan_in``
     - y 11.00 to 56.51
     - the scaler, which abuts, and the ring nodes before and after
   * - east
     - M4
     - ``pix_out_*``, ``scan_out``
     - y 3.52 to 94.91
     - the compositor
   * - south
     - M5
     - ``clk``
     - x 107.77
     - clock root
   * - south
     - M5
     - ``fab_in_*``
     - x 160.57 to 202.04
     - fabric
   * - north
     - M5
     - ``fab_out_*``, each bit directly above the same bit of ``fab_in_*``
     - x 160.57 to 202.04
     - overlay engine

The fabric bus passes straight through the block on two register stages, so
the top routes it as two short segments with no detour. ``figures.rst`` lists
the span of every bus.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz in ``func`` and at 100 MHz in ``shift``. ``ring_clk``
runs at 100 MHz in both, asynchronous to ``clk``. The models give the block's
insertion delay from the clock pin, with the ideal input slew of the model.
The mean arrivals above include the SDC's ``BUFx2_ASAP7_75t_R`` driver at the
clock port.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``clk`` min (ps)
     - ``clk`` max (ps)
     - ``ring_clk`` min (ps)
     - ``ring_clk`` max (ps)
   * - func
     - SS
     - 196.4
     - 330.9
     - 65.4
     - 83.2
   * - func
     - TT
     - 157.9
     - 241.5
     - 48.9
     - 61.1
   * - func
     - FF
     - 134.3
     - 197.9
     - 39.7
     - 49.4
   * - shift
     - SS
     - 196.4
     - 330.9
     - 65.4
     - 83.2
   * - shift
     - TT
     - 157.9
     - 241.5
     - 48.9
     - 61.1
   * - shift
     - FF
     - 134.3
     - 197.9
     - 39.7
     - 49.4

Both resets are asynchronous, active low, and synchronized by the block in
three stages. Both clocks must run during either reset. The minimum low times
are those of the specification (Tarantella-ITM specification, section Clocks,
resets and modes).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Synchronized on
   * - ``rst_n``
     - 8 ``ring_clk`` periods and 16 ``clk`` cycles (80 ns with ``ring_clk``
       at 100 MHz)
     - ``clk`` and ``ring_clk``
   * - ``ring_rst_n``
     - 8 ``ring_clk`` periods and 16 ``clk`` cycles
     - ``ring_clk``

The port behaviour around each reset is in the interface specification
(Tarantella-ITM interface, section Resets).

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every
port is modelled with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``pix_in_*``
     - ``clk``
     - input arrives 400 ps after the clock
   * - ``pix_out_*``
     - ``clk``
     - 500 ps required after the block
   * - ``fab_in_*``
     - ``clk``
     - input arrives 550 ps after the clock
   * - ``fab_out_*``
     - ``clk``
     - 450 ps required after the block
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns each way
   * - every port in scan shift
     - both at 100 MHz
     - 4 ns each way

The function models give the following worst figures for each group of ports,
against the clock at the block's clock pin. Setup and hold are the models'
constraints, and clock-to-output is taken at 5 fF. The shift models gave the
same figures in the run above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``pix_in_*``
     - ``clk`` rise
     - setup
     - 65.8
     - 20.4
     - -2.2
   * - ``pix_in_*``
     - ``clk`` rise
     - hold
     - 183.4
     - 145.2
     - 126.1
   * - ``pix_out_*``
     - ``clk`` rise
     - clock-to-output max
     - 451.3
     - 325.4
     - 254.8
   * - ``pix_out_*``
     - ``clk`` rise
     - clock-to-output min
     - 397.5
     - 291.6
     - 230.1
   * - ``fab_in_*``
     - ``clk`` rise
     - setup
     - 2.3
     - -0.9
     - 5.5
   * - ``fab_in_*``
     - ``clk`` rise
     - hold
     - 171.7
     - 137.4
     - 119.3
   * - ``fab_out_*``
     - ``clk`` rise
     - clock-to-output max
     - 511.4
     - 363.1
     - 279.6
   * - ``fab_out_*``
     - ``clk`` rise
     - clock-to-output min
     - 414.0
     - 301.7
     - 237.6
   * - ``ring_in_*``
     - ``ring_clk`` fall
     - setup
     - -2.3
     - -1.6
     - -4.3
   * - ``ring_in_*``
     - ``ring_clk`` fall
     - hold
     - 81.8
     - 60.1
     - 48.5
   * - ``ring_out_*``
     - ``ring_clk`` rise
     - clock-to-output max
     - 1023.3
     - 674.4
     - 482.0
   * - ``ring_out_*``
     - ``ring_clk`` rise
     - clock-to-output min
     - 806.0
     - 536.7
     - 388.0
   * - ``rst_n``
     - ``clk`` rise
     - setup
     - -183.9
     - -147.4
     - -124.4
   * - ``rst_n``
     - ``ring_clk`` rise
     - setup
     - 12.2
     - 1.6
     - -2.9
   * - ``ring_rst_n``
     - ``ring_clk`` rise
     - setup
     - 9.7
     - -0.2
     - -4.1
   * - ``scan_in[6:0]``
     - ``clk`` rise
     - setup
     - 216.2
     - 111.1
     - 60.3
   * - ``scan_in[6:0]``
     - ``clk`` rise
     - hold
     - -8.2
     - 19.8
     - 31.8
   * - ``scan_in[7]``
     - ``ring_clk`` fall
     - setup
     - 460.8
     - 292.8
     - 199.7
   * - ``scan_in[7]``
     - ``ring_clk`` fall
     - hold
     - -299.9
     - -194.8
     - -135.3
   * - ``scan_out[6:0]``
     - ``clk`` rise
     - clock-to-output max
     - 499.2
     - 356.6
     - 285.6
   * - ``scan_out[6:0]``
     - ``clk`` rise
     - clock-to-output min
     - 396.9
     - 295.1
     - 237.1
   * - ``scan_out[7]``
     - ``ring_clk`` rise
     - clock-to-output max
     - 811.3
     - 548.8
     - 404.7
   * - ``scan_out[7]``
     - ``ring_clk`` rise
     - clock-to-output min
     - 801.8
     - 542.7
     - 395.0

Scan
----

The block has eight scan chains. Chains 0 to 6 hold the ``clk`` flops and chain
7 the ``ring_clk`` flops, so no chain mixes the clocks. They are stitched by
location after placement, and the ``clk`` chains are stitched again by clock
leaf once the tree is built, so that most links join two flops of one leaf.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The order of each
chain, with the flops that hold their bit inverted, is listed in
``itm_scan_chains.txt`` of the hand-off folder.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Falling-edge flops
   * - 0
     - ``clk``
     - 1170
     - 0
   * - 1
     - ``clk``
     - 1169
     - 0
   * - 2
     - ``clk``
     - 1182
     - 0
   * - 3
     - ``clk``
     - 1240
     - 0
   * - 4
     - ``clk``
     - 1188
     - 0
   * - 5
     - ``clk``
     - 1168
     - 0
   * - 6
     - ``clk``
     - 1165
     - 0
   * - 7
     - ``ring_clk``
     - 193
     - 51

A shift runs as follows:

#. ``scan_en`` is set to 1 and held there for the whole shift. Every flop then
   takes ``SI`` and every clock gate is open.
#. ``clk`` and ``ring_clk`` run at 100 MHz, asynchronous to each other as in
   function.
#. Each ``scan_in`` bit is driven, and each ``scan_out`` bit sampled, while
   the chain's clock is low, after its falling edge. A bit driven in one low
   phase then leaves ``scan_out`` in the low phase as many periods later as
   the chain has flops, although chain 7 holds falling-edge flops.
#. The longest chain sets the length of a load or an unload, 1240 periods
   (12.40 us).

``scripts/scan_flush.py`` simulates this on the final netlist. In the own
checks of the fresh-clone build of commit ``929a61b`` (release 1.5), with
the chain list of its clock tree stage, every chain returned the bit true (not
inverted) after its length, with both resets held high, in 2546 shifts.

Supply
------

The block has one supply pair. The grid runs from followpins on M1 and M2
through straps across the core on M5, M6 and M7 up to a mesh on M8 and M9, and
the SRAMs' M4 stripes connect to the M5 straps above them. The straps below M8
take 6.3% of the M5 tracks, 14.1% of M6 and 11.7% of M7, against the
requirement of power on M8 and M9 alone. The pins are the M9 straps, which run
north-south.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - 0.018
     - 0.54, on the rows
   * - M5
     - 0.12
     - 5.4
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 10.8
   * - M8
     - 1.6
     - 21.6
   * - M9
     - 1.6
     - 25.0

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Straps
     - Width (um)
     - Centres (x, um)
   * - ``VDD``
     - M9
     - 9
     - 1.6
     - 7.48 to 207.48
   * - ``VSS``
     - M9
     - 9
     - 1.6
     - 5.08 to 205.08

The static drop figures below assume the top feeds each rail at these points
on its own M9 straps, bumps at a 50 um pitch for each rail. They are the
sources in the power section of ``signoff/itm.toml``, and
``scripts/handoff_figures.py`` checks that each lies on a strap of its rail in
the abstract.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Points
     - x (um)
     - y (um)
   * - ``VDD``
     - M9
     - 15
     - 7.48, 57.48, 107.48, 157.48, 207.48
     - 21.8, 71.8, 121.8
   * - ``VSS``
     - M9
     - 12
     - 30.08, 80.08, 130.08, 180.08
     - 21.8, 71.8, 121.8

The block's limit is a 3% static drop for each rail. The SoC's own share of the
drop adds to the block's.

Estimates on the typical-only SRAM model
----------------------------------------

The SRAM has a typical Liberty view only. Its timing is that view at every
corner, with the doubled derate of the SDC, and its power is that view's
power plus the 2 mW for each SRAM that the power section of
``signoff/itm.limits.toml`` sets for the drop analysis. Every figure in this
section rests on that model and is an estimate. The figures are from the
sign-off report of the run above (power and drop) and from the views stage's
sessions (SRAM paths).

.. list-table::
   :header-rows: 1

   * - Power, ``test=workload``, ``func`` at TT
     - mW
   * - SRAMs (six)
     - 28.97
   * - clock tree
     - 4.50
   * - registers
     - 4.27
   * - logic
     - 8.71
   * - total
     - 46.46
   * - leakage, within the total
     - 0.84

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop (%)
     - Static drop (mV)
     - Worst at (um)
   * - ``VDD``
     - 2.67
     - 18.7
     - (70.47, 92.34)
   * - ``VSS``
     - 2.62
     - 18.4
     - (70.47, 92.61)

The worst slack of the paths that start or end at an SRAM pin:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - 279.1
     - 47.9
   * - func
     - TT
     - 534.0
     - 44.5
   * - func
     - FF
     - 659.7
     - 15.8
   * - shift
     - SS
     - 9009.1
     - 47.9
   * - shift
     - TT
     - 9264.0
     - 44.5
   * - shift
     - FF
     - 9389.7
     - 15.8

The hold margin at FF is the smallest, as the SRAM keeps its typical timing
while the cells around it speed up.

Register ring
-------------

The block answers on page ``8'h40`` (parameter ``RING_PAGE``). The ring master
must retry every word that returns with ack low and must send a commit only
after every earlier write has returned with ack high. The protocol is in the
interface specification (Tarantella-ITM interface, section Ring).
