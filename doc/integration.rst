Integration notes
=================

``itm`` is delivered as a routed hard block for the SoC top. It has one
instance, on the main video plane between the scaler and the compositor, and
is a 215.46 x 143.64 um rectangle on ASAP7 with six ``fakeram_256x128`` line
buffers. It runs on ``clk`` and ``ring_clk`` in two modes, ``func`` and
``shift``.

``make handoff`` gathers every view of the final layout in ``build/handoff``,
after the flow has built the final stage and the views. Figures below come
from the workspace build of commit ``e341f44`` and the sign-off run of that
build, through ``make handoff`` on that build. The script
``scripts/handoff_figures.py`` writes the same tables to ``figures.rst`` in the
folder, and they are refreshed from there when the layout changes.

Release 1.3
-----------

Release 1.3 is a new layout, built again from the current RTL. The die, the
rows, the SRAM placement and the power grid are those of release 1.2, and so
are the pins on the south and north edges. The west and east pins are placed
again from the new placement, and the top must connect the scaler and the
compositor to their new positions. The 177 clock gates of the RTL are copied
at the clock tree stage, one copy for each group of nearby registers, and each
of the 648 copies drives its registers with no buffer below it. In sign-off
the mean ``clk`` arrival at SS falls to 276.5 ps (361.8 ps in release 1.2) and
the skew to 51.9 ps (58.1 ps). Setup closes at +31.1 ps at SS (+30.0 ps) and
hold at +10.4 ps at FF in both modes (+14.9 ps).

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.2 (release 1.2 figures in parentheses)
   * - ``itm.lef``
     - The outline, the obstructions, the ``VDD`` and ``VSS`` straps and the
       pins on the south and north edges (``clk``, ``fab_in_*``,
       ``fab_out_*``) are identical. 173 of the 178 west pins and all 84 east
       pins lie elsewhere on their edge, on the same layer and with the same
       shape, up to 15.36 um (west) and 43.78 um (east) from their release 1.2
       position, and their order along the edge has changed. The west pins
       span y 13.88 to 56.51 um (11.00 to 56.51) and the east pins y 3.23 to
       88.57 um (3.52 to 94.91).
   * - ``itm.gds``
     - A new layout, on the die, rows, SRAM placement and power grid of
       release 1.2.
   * - ``itm.v``, ``itm_pg.v``
     - A new netlist of 66,851 placed cells. The clock gates are 538
       ``ICGx4_ASAP7_75t_R`` and 110 ``ICGx8DC_ASAP7_75t_R`` (177
       ``ICGx1_ASAP7_75t_R``). Each SRAM clock pin is still fed from the
       register tree ahead of the registers, and the six now arrive 46 ps
       before the ungated trunk's mean at SS and 9 ps before it at FF (44 ps
       before and 7 ps after), estimates on the typical-only SRAM model.
   * - ``itm.spef``
     - The parasitics of the new layout.
   * - ``itm_*.lib``
     - The ``clk`` insertion (``min_clock_tree_path`` to
       ``max_clock_tree_path``) runs from 198.1 to 330.0 ps at SS (287.7 to
       429.6) and from 133.6 to 204.9 ps at FF (192.1 to 263.7). The
       ``ring_clk`` insertion is within 4.1 ps of release 1.2. The port arcs
       move as in the table below, and the area is 17,487.3 um2 (18,400.7).
   * - ``itm_*.sdc``
     - New reference registers at every corner, with mean ``clk`` arrivals
       of 276.5, 205.7 and 165.4 ps at SS, TT and FF (361.8, 268.1 and
       214.5). The ``ring_clk`` reference is
       ``u_ring_node.capture_data[11]_reg/CLK`` at every corner. The source
       SDC and the budgets are unchanged, and the files differ from those of
       release 1.2 only in the header and the reference pins.
   * - ``itm_scan_chains.txt``
     - A new order. The ``clk`` chains hold 1163 to 1215 flops (1163 to
       1231), and chain 7 holds 193 flops, 51 of them on the falling edge, as
       before. A load or an unload takes 1215 periods (1231).

The ``clk`` arcs of the models follow the shorter insertion. Clock-to-output
comes 55 to 116 ps earlier at SS, and the hold of ``pix_in_*`` and
``fab_in_*`` falls by about 70 ps. The setup of ``fab_in_*`` rises by 102 ps
at SS, while that of ``pix_in_*`` falls by 21 ps and is negative at FF. The
``scan_in[6:0]`` inputs need 150 ps less hold and 86 ps more setup at SS. The
worst figures of the function models, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS, 1.2
     - SS, 1.3
     - FF, 1.2
     - FF, 1.3
   * - ``pix_in_*``
     - setup
     - 77.9
     - 56.8
     - 3.6
     - -6.4
   * - ``pix_in_*``
     - hold
     - 231.1
     - 162.1
     - 154.7
     - 112.3
   * - ``pix_out_*``
     - clock-to-output max
     - 554.6
     - 439.7
     - 311.4
     - 247.8
   * - ``pix_out_*``
     - clock-to-output min
     - 473.0
     - 375.5
     - 274.4
     - 219.7
   * - ``fab_in_*``
     - setup
     - -45.1
     - 57.0
     - -1.3
     - 9.4
   * - ``fab_in_*``
     - hold
     - 248.5
     - 176.7
     - 155.8
     - 117.7
   * - ``fab_out_*``
     - clock-to-output max
     - 528.5
     - 473.1
     - 298.4
     - 261.8
   * - ``fab_out_*``
     - clock-to-output min
     - 472.4
     - 395.0
     - 272.7
     - 228.2
   * - ``rst_n`` to ``clk``
     - setup
     - -291.2
     - -198.2
     - -185.7
     - -129.4
   * - ``scan_in[6:0]``
     - setup
     - 145.8
     - 231.4
     - 16.4
     - 62.6
   * - ``scan_in[6:0]``
     - hold
     - 123.4
     - -26.2
     - 107.6
     - 20.3
   * - ``scan_out[6:0]``
     - clock-to-output max
     - 580.0
     - 464.3
     - 337.2
     - 262.0
   * - ``scan_out[6:0]``
     - clock-to-output min
     - 494.6
     - 382.2
     - 279.1
     - 229.7

The ``ring_clk`` arcs move by 17.2 ps or less, except the latest
``scan_out[7]`` arc at SS, which comes 30.3 ps earlier (857.8 ps against
888.1 ps). The shift models still equal the function models.

The static drop estimate rises to 2.90% on ``VDD`` and 2.97% on ``VSS`` (2.52%
and 2.35%), close to the block's 3% limit, with the worst point now beside the
SRAM clock buffers at the north edge.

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
but for differences under 0.001 ps in the insertion delay of ``clk`` and under
0.04 ps in the hold constraints of three ``ring_in_data`` bits at FF.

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
budgets at the mean clock arrival through the sign-off tool's helper, which
picks the register clock pin nearest the mean at the corners loaded in the
session. The handed-off SDC names that pin instead, so it reads in plain
OpenSTA without the helper. Each corner's session picks a register of its own,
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
     - ``u_pixel_linebuf.center_y[7]_reg_clone2/CLK``
     - 276.5
     - ``u_ring_node.capture_data[11]_reg/CLK``
     - 100.0
   * - TT
     - ``u_shadow_bank.g_chroma[35].chroma_word[9]_reg/CLK``
     - 205.7
     - ``u_ring_node.capture_data[11]_reg/CLK``
     - 70.8
   * - FF
     - ``u_pixel_linebuf.g_bank[1].g_position[1].slot_pair[41]_reg/CLK``
     - 165.4
     - ``u_ring_node.capture_data[11]_reg/CLK``
     - 55.2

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
     - y 13.88 to 56.51
     - the scaler, which abuts, and the ring nodes before and after
   * - east
     - M4
     - ``pix_out_*``, ``scan_out``
     - y 3.23 to 88.57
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
     - 198.1
     - 330.0
     - 65.5
     - 82.9
   * - func
     - TT
     - 163.1
     - 249.2
     - 49.1
     - 60.9
   * - func
     - FF
     - 133.6
     - 204.9
     - 40.1
     - 49.2
   * - shift
     - SS
     - 198.1
     - 330.0
     - 65.5
     - 82.9
   * - shift
     - TT
     - 163.1
     - 249.2
     - 49.1
     - 60.9
   * - shift
     - FF
     - 133.6
     - 204.9
     - 40.1
     - 49.2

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
     - 56.8
     - 16.7
     - -6.4
   * - ``pix_in_*``
     - ``clk`` rise
     - hold
     - 162.1
     - 128.2
     - 112.3
   * - ``pix_out_*``
     - ``clk`` rise
     - clock-to-output max
     - 439.7
     - 315.2
     - 247.8
   * - ``pix_out_*``
     - ``clk`` rise
     - clock-to-output min
     - 375.5
     - 276.8
     - 219.7
   * - ``fab_in_*``
     - ``clk`` rise
     - setup
     - 57.0
     - 12.8
     - 9.4
   * - ``fab_in_*``
     - ``clk`` rise
     - hold
     - 176.7
     - 135.3
     - 117.7
   * - ``fab_out_*``
     - ``clk`` rise
     - clock-to-output max
     - 473.1
     - 337.5
     - 261.8
   * - ``fab_out_*``
     - ``clk`` rise
     - clock-to-output min
     - 395.0
     - 289.1
     - 228.2
   * - ``ring_in_*``
     - ``ring_clk`` fall
     - setup
     - -13.1
     - -7.6
     - -7.7
   * - ``ring_in_*``
     - ``ring_clk`` fall
     - hold
     - 87.1
     - 63.6
     - 51.0
   * - ``ring_out_*``
     - ``ring_clk`` rise
     - clock-to-output max
     - 973.0
     - 642.6
     - 462.1
   * - ``ring_out_*``
     - ``ring_clk`` rise
     - clock-to-output min
     - 799.2
     - 533.0
     - 386.6
   * - ``rst_n``
     - ``clk`` rise
     - setup
     - -198.2
     - -156.0
     - -129.4
   * - ``rst_n``
     - ``ring_clk`` rise
     - setup
     - 2.0
     - -3.8
     - -5.1
   * - ``ring_rst_n``
     - ``ring_clk`` rise
     - setup
     - -26.9
     - -22.9
     - -19.9
   * - ``scan_in[6:0]``
     - ``clk`` rise
     - setup
     - 231.4
     - 119.4
     - 62.6
   * - ``scan_in[6:0]``
     - ``clk`` rise
     - hold
     - -26.2
     - 4.2
     - 20.3
   * - ``scan_in[7]``
     - ``ring_clk`` fall
     - setup
     - 471.7
     - 301.1
     - 205.8
   * - ``scan_in[7]``
     - ``ring_clk`` fall
     - hold
     - -316.3
     - -204.7
     - -142.5
   * - ``scan_out[6:0]``
     - ``clk`` rise
     - clock-to-output max
     - 464.3
     - 334.1
     - 262.0
   * - ``scan_out[6:0]``
     - ``clk`` rise
     - clock-to-output min
     - 382.2
     - 285.1
     - 229.7
   * - ``scan_out[7]``
     - ``ring_clk`` rise
     - clock-to-output max
     - 857.8
     - 586.9
     - 437.3
   * - ``scan_out[7]``
     - ``ring_clk`` rise
     - clock-to-output min
     - 851.8
     - 582.2
     - 429.8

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
     - 1166
     - 0
   * - 1
     - ``clk``
     - 1163
     - 0
   * - 2
     - ``clk``
     - 1215
     - 0
   * - 3
     - ``clk``
     - 1204
     - 0
   * - 4
     - ``clk``
     - 1177
     - 0
   * - 5
     - ``clk``
     - 1166
     - 0
   * - 6
     - ``clk``
     - 1163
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
#. The longest chain sets the length of a load or an unload, 1215 periods
   (12.15 us).

``scripts/scan_flush.py`` simulates this on the final netlist. On the final
netlist of the workspace build of commit ``e341f44``, with the chain list of its
clock tree stage, every chain returned the bit true (not inverted) after its
length, with both resets held high, in 2496 shifts.

Supply
------

The block has one supply pair. The grid runs from followpins on M1 and M2 up
to a mesh on M8 and M9, and the SRAMs' M4 stripes connect to the M5 straps
above them. The pins are the M9 straps, which run north-south.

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
     - 4.83
   * - registers
     - 4.23
   * - logic
     - 8.60
   * - total
     - 46.62
   * - leakage, within the total
     - 0.84

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop (%)
     - Static drop (mV)
     - Worst at (um)
   * - ``VDD``
     - 2.90
     - 20.3
     - (70.47, 142.02)
   * - ``VSS``
     - 2.97
     - 20.8
     - (70.47, 142.29)

The worst slack of the paths that start or end at an SRAM pin:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - 392.6
     - 66.2
   * - func
     - TT
     - 589.6
     - 41.2
   * - func
     - FF
     - 679.1
     - 15.8
   * - shift
     - SS
     - 9122.6
     - 66.2
   * - shift
     - TT
     - 9319.6
     - 41.2
   * - shift
     - FF
     - 9409.1
     - 15.8

The hold margin at FF is the smallest, as the SRAM keeps its typical timing
while the cells around it speed up.

Register ring
-------------

The block answers on page ``8'h40`` (parameter ``RING_PAGE``). The ring master
must retry every word that returns with ack low and must send a commit only
after every earlier write has returned with ack high. The protocol is in the
interface specification (Tarantella-ITM interface, section Ring).
