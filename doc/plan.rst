Tarantella-ITM specification
============================

The block ``itm`` rebuilds 12-bit PQ HDR video from a tone-mapped 10-bit YCbCr
4:4:4 picture and per-frame tables. It sits on the main video plane between the
scaler and the compositor, takes ``LANES`` pixels per cycle (2 by default) on the
compute clock ``clk`` at 1.0 GHz and returns them after a fixed latency of one
input line period plus ``D = 16`` cycles. The register ring delivers tables and
coefficients on ``ring_clk``. The block is one flat level on ASAP7 with six
``fakeram_256x128`` line buffers.

Ports, registers and the ring protocol are defined in the interface
specification. This document fixes the arithmetic, the
timing, the memories, the floorplan and the clocking.

Data flow
---------

.. code-block:: text

   pix_in --> input regs --+--> luma line buffer (lines n-1, n-2) --+
                           |                                        +--> window filter --> average
                           +----------------------------------------+         |
                           +--> pixel line buffer (line n-1) --> center pixel |
                                                                    |         |
                               expander, chroma scaler <------------+         |
                                         |                                    v
                                         +------------> gain apply --> color matrix --> pix_out

Line ``n`` enters while line ``n-1`` leaves. The window filter averages lines
``n-2``, ``n-1`` and ``n`` around each pixel of line ``n-1``. The luma expander
and the chroma scaler work on the pixel of line ``n-1`` read back from the pixel
line buffer, in parallel with the filter. The gain indexed by the average is
applied to the expanded luma, and the 3x3 matrix gives the output.

Units
-----

======================  ==========  =================================================================
Module                  Clock       Function
======================  ==========  =================================================================
``itm``                 both        top: port registers, units, six SRAM wrappers
``itm_frame_timing``    clk         column and line counters, width and period measurement, replay,
                                    SRAM schedule, status, output flag alignment
``itm_luma_linebuf``    clk         ``u_luma_line_0`` and ``u_luma_line_1``: luma bits [9:2] of lines
                                    n-1 and n-2, 16 pixels a word, written alternately
``itm_pixel_linebuf``   clk         ``u_pixel_line_0`` to ``u_pixel_line_3``: line n-1 as 30-bit
                                    pixels, 4 pixels a word, words interleaved over the four
``itm_window_filter``   clk         3 x 15 weighted average with edge replication
``itm_lane``            clk         one per lane: ``itm_pwl_expander``, ``itm_chroma_scale``,
                                    ``itm_gain_apply``, ``itm_color_matrix``
``itm_ring_node``       ring_clk    ring slice, decode, one request at a time to ``clk``
``itm_shadow_bank``     clk         shadow tables, ring access on ``clk``, commit and status
``itm_table_bank``      clk         active tables, frame-start swap
``itm_fabric_pipe``     clk         two register stages of the 288-bit fabric bus
``itm_sram_256x128``    clk         wrapper of ``fakeram_256x128``
``itm_clock_gate``      any         wrapper of the ICG cell, test enable on ``scan_en``
``itm_sync``            any         three-stage synchronizer
``itm_reset_sync``      any         three-stage reset synchronizer, synchronous active-high output
======================  ==========  =================================================================

``LANES`` may be 1, 2 or 4, because a luma word of 16 pixels and a pixel word of
4 pixels must each hold whole cycles. The RTL supports each of them, and only
``LANES = 2`` is laid out and signed off. Every memory is used to its depth at
4,096 pixels a line.

Arithmetic
----------

Every value is an unsigned or two's-complement integer. A right shift of a
signed value is arithmetic, so it rounds toward minus infinity, and
"rounded half-up" means adding half of the dropped weight before the shift.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Result
   * - luma sample
     - ``s = Y[9:2]``
     - u8
   * - window sum
     - ``sum = sum over i, j of v(i) h(j) s(i, j)``
     - u16
   * - average
     - ``a = (sum + 128) >> 8``
     - u8, no overflow
   * - expander segment
     - ``k = Y[9:6]``, ``f = Y[5:0]``
     - 
   * - expanded luma
     - ``E = min(65535, base[k] + slope[k] * f)``
     - u12.4 (16 bits)
   * - gain
     - ``g = gain[a[7:3]]``
     - u2.10 (12 bits)
   * - gained luma
     - ``Yg = min(4095, (E * g + 8192) >> 14)``
     - u12
   * - chroma factor
     - ``q = chroma[Y[9:4]]``
     - u2.10 (12 bits)
   * - scaled chroma
     - ``Cs = clamp(-2048, 2047, ((C - 512) * q + 512) >> 10)``
     - s12, for Cb and Cr
   * - matrix input
     - ``x = (Yg, Cbs, Crs)``
     - 
   * - matrix output
     - ``P_r = clamp(0, 4095, (sum_c M[r][c] x_c + O_r * 4096 + 2048) >> 12)``
     - u12

``base`` is u12.4 (16 bits), ``slope`` is a 12-bit unsigned step per offset
count in units of 1/16, ``M`` is s3.12 (16 bits) and ``O`` is a signed 13-bit
offset in output counts. Row ``r`` of the matrix gives ``pix_out_y``,
``pix_out_cb`` and ``pix_out_cr`` in that order, and column ``c`` takes ``Yg``,
``Cbs`` and ``Crs``. The largest intermediate magnitudes, which set the widths,
are 65535 + 4095 * 63 = 323,520 for the expander (19 bits before saturation),
65535 * 4095 for the gain product (28 bits), 512 * 4095 for the chroma product
(22 bits signed, so ``Cs`` stays within -2047 to 2044 and its clamp never acts) and 3 * 32768 * 4095 + 4096 * 4096 for the matrix sum (30 bits
signed).

Window filter
~~~~~~~~~~~~~

The window has three lines (above, center, below) and fifteen columns
(``x-7`` to ``x+7``). The vertical weights ``v`` are 1, 2, 1 and the horizontal
weights ``h`` are 1, 2, 3, 4, 5, 6, 7, 8, 7, 6, 5, 4, 3, 2, 1, so the weights sum
to 256. Columns outside the line take the first or last pixel of the line. The
first line of a frame uses itself as the line above, and the last line uses
itself as the line below.

Pass-through tables
~~~~~~~~~~~~~~~~~~~

A compute reset loads this set into both banks, so that grey (512, 512, 512)
leaves as (2048, 2048, 2048) and every input leaves as ``4Y, 4Cb, 4Cr``.

=================  ==========================  =============
Table              Entry                       Raw value
=================  ==========================  =============
``base[k]``        4096 k                      ``16'h1000 * k``
``slope[k]``       64                          ``12'd64``
``gain[i]``        1.0                         ``12'd1024``
``chroma[i]``      2.0                         ``12'd2048``
``M``              diagonal 1.0, 2.0, 2.0      4096, 8192, 8192; others 0
``O``              0, 2048, 2048               13-bit
=================  ==========================  =============

Frames and lines
----------------

The input follows display data-enable timing. ``pix_in_valid`` is high for
exactly ``W / LANES`` consecutive cycles in each line, where the width ``W`` is a
multiple of ``LANES`` from 16 to 4,096 pixels. ``pix_in_sof`` marks the first pair
of a frame, ``pix_in_eol`` the last pair of each line and ``pix_in_eof`` the last
pair of the frame. A frame has at least two lines.

The line period ``H_m`` is the number of cycles from the first pair of line
``m`` to the first pair of line ``m+1``. Display timing at 4K120 gives 3,703.7
cycles at 1.0 GHz, so consecutive periods may differ by one cycle. The block
takes the first period of each frame as its reference and accepts every later
period within one cycle of it.

=============================  ==========================================================
Rule                           Value
=============================  ==========================================================
horizontal blanking            at least 32 idle cycles between the last pair of a line and
                               the first pair of the next
vertical blanking              ``pix_in_sof`` at least ``H + 32`` cycles after ``pix_in_eof``,
                               with ``H`` as in Latency
line period                    within one cycle of the frame's first period, at most 65,535
width                          equal to the frame's first line, 16 to 4,096 pixels
=============================  ==========================================================

A break of any rule sets the sticky ``timing_error`` status bit, and the
interface specification (Pixel stream) gives the output of such a frame. The
breaks are a gap in ``pix_in_valid`` inside a line, a line of another width, a period
outside the tolerance, short blanking, a ``pix_in_sof`` before the frame's
``pix_in_eof`` and a frame of one line.

After a compute reset the block ignores every input, ``pix_in_eof`` included,
until it samples ``pix_in_valid`` with ``pix_in_sof`` high. Output stays idle
until that frame's first output line.

Latency
~~~~~~~

Output pair ``c`` of line ``m`` is sampled exactly ``D = 16`` rising edges of
``clk`` after the edge that samples input pair ``c`` of line ``m+1``, so its
latency is ``H_m + 16`` cycles. The first line of a frame therefore produces no
output while it enters. After ``pix_in_eof`` the block replays the last line on
its own timer. The replayed line starts ``H`` cycles after the first pair of the
last line and lasts ``W / LANES`` cycles, so the last line leaves with the same
latency. ``H`` is the frame's last period (``H_m`` of the line before the last
line), counted up to 65,535. The pair
with ``pix_in_eof`` arms the replay even when it also starts the line, so a last
line of a single pair, which breaks the width rule, is replayed as one pair. With one
line of 3,840 pixels and 4K120 timing the latency is about 3,720 ns, within the
budget of one input line plus 32 cycles.

The output valid and flags are those of the processing stream (input lines 1
and later, then the replay) delayed by 16 cycles. ``pix_out_sof`` is high on
pair 0 of output line 0, ``pix_out_eol`` on the last pair of each output line and
``pix_out_eof`` on the last pair of the last output line.

Throughput is one pixel a lane a cycle, 2 Gpixel/s at ``LANES = 2`` and 1.0 GHz,
against 1.19 Gpixel/s for 4K120 with blanking.

Pipeline
~~~~~~~~

Cycle numbers count rising edges of ``clk`` after the edge that samples input
pair ``c`` of line ``n`` (edge 0) at ``LANES = 2``. Registers of an arithmetic
stage carry its number in their names (``stage07_gain_product``) and are sized
to between 500 and 750 ps of logic at the slow corner, so that no stage carries
more than 250 ps more setup slack than the tightest one.

=====  ==================================  ====================================================
Edge   Register                            Work
=====  ==================================  ====================================================
0      input port registers                sample ``pix_in_*``
1-3    row alignment                       lines n-1 and n-2 from the luma SRAMs, pixel of line
                                           n-1 from the pixel SRAMs
5      window complete for pair c          pixel ``2c+8`` of line n has arrived
6      ``stage01_filter_*``                vertical sums and first horizontal levels
7      ``stage02_filter_*``                last levels, rounding, average
4-5    ``stage03_expand_*``, ``stage04``   segment select, product, sum and saturation
4-5    ``stage05_chroma_*``, ``stage06``   factor select, products, rounding and saturation
8      ``stage07_gain_*``                  gain select, partial products, first tree levels
9      ``stage08_gain_*``                  last levels, rounding and saturation of ``Yg``
10     ``stage09_matrix_*``                partial products with offset and rounding rows
11     ``stage10_matrix_*``                final adder, shift and clamp
15     output port registers               ``pix_out_*``, after plain delay registers
=====  ==================================  ====================================================

The expander and chroma results wait in plain delay registers for the gain
stage, and the spare cycles before the output register are plain delay
registers, never extra arithmetic. The implementation may move the alignment
edges as long as ``D`` stays 16.

Line buffers
------------

Each SRAM is single-ported, 256 words of 128 bits. A word is read before the
same address is written with the next line, no SRAM is read and written in one
cycle, and read data is captured in the cycle after the read because the model
drives X once ``ce_in`` falls.

The luma buffer packs 16 samples a word (sample ``j`` at bits ``[8j+7:8j]``),
word ``k`` of a line at address ``k``. Line ``n`` is written into the SRAM that
holds line ``n-2``, so the two alternate. At ``LANES = 2`` a word period is 8
cycles. Both luma SRAMs are read at phase 1 of the period and the SRAM being
refilled is written at phase 5 of the next period, from a holding register.

The pixel buffer packs 4 pixels a word (pixel ``j`` at bits ``[30j+29:30j]`` as
``{Y, Cb, Cr}``), and word ``w`` of a line goes to ``u_pixel_line_(w mod 4)`` at
address ``w / 4``. At ``LANES = 2`` each SRAM sees one word every 8 cycles. SRAM
``j`` is read at phase ``2j + 1`` and written at phase ``2j + 3`` (mod 8), so
every read precedes the write of its address by two cycles.

The phase counts from the first cycle after the input register holds pair 0
of the line. Accesses for the tail of a line (the last partial words) complete
within the 32 cycles of minimum horizontal blanking.

Table swap
----------

The shadow bank holds 16 x (16 + 12) expander bits, 32 x 12 gain bits,
64 x 12 chroma bits, 9 x 16 matrix bits and 3 x 13 offset bits, 1,783 bits
in all, and the active bank the same again. A write to the commit register sets the pending flag. At
the next input ``pix_in_sof`` the active bank loads every shadow value in one
cycle and the flag clears. The first output line of a frame leaves during its
second input line, and the vertical blanking is at least a line period plus 32
cycles, so no pixel of the earlier frame is in the lanes at the swap.

Clocks, resets and modes
------------------------

=============  ===================  =========================  ===================================
Clock          Period               Uncertainty (setup, hold)  Registers
=============  ===================  =========================  ===================================
``clk``        1.0 ns (``func``),   30 and 10 ps (``func``),   everything but the ring node
               10 ns (``shift``)    300 and 10 ps (``shift``)
``ring_clk``   10 ns                300 and 300 ps             ``itm_ring_node``
=============  ===================  =========================  ===================================

The two clocks are asynchronous in every mode. ``func`` is the main mode.
``shift`` runs both clocks at 100 MHz with ``scan_en`` at 1.

Every flop is a scan flop, so no flop has an asynchronous reset. Each reset
input enters a three-stage synchronizer in its own domain, and control
registers reset synchronously from its output. Data registers that a valid
qualifies are not reset. Clock gates are ICG cells behind ``itm_clock_gate``
with the test enable on ``scan_en``. A gate whose registers must reset has the
synchronized reset in its enable.

The ring input registers capture on the falling edge of ``ring_clk``. This
gives input hold 5 ns of margin against the 300 ps uncertainty.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 8 ``ring_clk`` periods and 16 ``clk`` cycles (80 ns at 100 MHz)
     - pixel pipeline, output valid and flags, fabric valids, pending commit,
       status, the compute half of the ring handshake; loads pass-through into
       both banks
   * - ``ring_rst_n``
     - 8 ``ring_clk`` periods and 16 ``clk`` cycles
     - the ring node and the ring half of the handshake, never a bank

The ring node also synchronizes ``rst_n`` into ``ring_clk`` and refuses every
word for the block while the compute side is in reset. The 8-period minimum lets
the node see the compute reset and drop its request before the compute side
leaves reset. Both clocks must run during a reset. Outside a reset, ``ring_clk``
may stop while no ring request is open, and ``clk`` may stop while no ring
request is open and no frame is in the block. The outcomes at the ports are in
the interface specification.

Floorplan
---------

The die is a 3:2 rectangle, long side east-west, sized for 54% utilization with
the SRAMs counted. With the planned 7,000 um2 of standard cells and 8,430 um2 of
SRAM, 15,430 um2 at 54% gives 28,600 um2, so about 208 x 139 um. The synthesized
area sets the final figure. The first synthesis mapped 7,470 um2 of standard
cells, which gave the die of 215.46 x 143.64 um (30,949 um2, against a limit of
31,000 um2) at 54.3%. The outline is fixed from there on.

The block places about 67,000 cells at ``LANES = 2``. The first plan gave
about 50,000, which counted the mapped logic and flops but not what scan,
the clock tree and hold repair add. Synthesis maps about 60,000 cells (60,409
on the frozen RTL). Each flop that gains a scan multiplexer becomes ``SDFHx1``,
whose only output is ``QN``, so an inverter restores the polarity where a
load needs it. The clock tree with its 537 gates and gate copies, and the
buffers of repair, follow. Hold cells are the largest addition, mostly on
functional paths and on the ``ring_clk`` chain. Two lanes are kept,
because one lane would give 1 Gpixel/s, under the 1.19 Gpixel/s of 4K120 with
blanking. Releases 1.0 to 1.2 placed 77,000 to 80,000 cells, with about 9,000
buffers kept from the timing-driven passes of global placement. The final
database of the build of commit ``929a61b`` (release 1.5) holds these placed
cells (``make cell-kinds``, ``scripts/cell_kinds.tcl``):

================================  =======  =======  =========
Kind                              Cells    Share    Area um2
================================  =======  =======  =========
flops                               8,352    12.4%    3,050.4
register clones                       123     0.2%       46.7
inverters behind QN-only flops      4,129     6.1%      185.8
clock buffers and gates             1,053     1.6%      300.4
hold cells                          4,357     6.5%      441.0
port and ``scan_en`` buffers        1,473     2.2%      163.1
placement and repair buffers          771     1.1%      134.4
logic                              47,255    70.0%    4,963.6
total                              67,513   100.0%    9,285.5
================================  =======  =======  =========

Taps (4,214), fill and decap cells and the six SRAMs are not counted. The
standard cells and the SRAMs fill 60% of the core after routing.

=================  ==============================================================================
Region             Contents
=================  ==============================================================================
SRAM band          the six SRAMs (16.72 x 84 um each) in one row flush with the north and west core
                   edges, luma pair westmost, then the pixel pairs 0-1 and 2-3
SRAM pairs         face to face, the west member mirrored so its pins face east, a 10 um channel
                   between them for the pair's write-data and capture registers
west edge          pixel inputs and ring pins below the SRAM band, input registers, ring node and
                   reset synchronizers
south strip        under the band: frame timing, packers, window filter, pixel read, expanders and
                   chroma scalers, then lane 0 to its output registers at the east edge
east column        east of the band: lane 1 to its output registers at the east edge
banks              shadow and active banks at the inner corner, between the lanes
fabric bus         pins at x from about 155 to 200 um on the south and north edges in matching
                   order, stage 1 in the south strip and stage 2 in the east column
=================  ==============================================================================

The south and north pins (``clk``, ``fab_in_*``, ``fab_out_*``) are placed by
rule in the floorplan. The west and east pins stay where release 1.2 has them:
``flow/itm/pins_release_1.2.tsv``, generated by ``scripts/pins_from_def.py``
from release 1.2's DEF, gives each pin's layer, centre and size, and the place
stage places them from it after a first placement without pins. The floorplan
check compares every signal pin of the placed block with the list. A pin moves
only for a reason that a report of the build gives, with a new list.

Signals route on M1 to M7. The grid has followpins on M1 and M2, VDD and VSS
straps across the core on M5 (0.12 um at a 5.4 um pitch), M6 (0.288 um at
5.4 um) and M7 (0.544 um at 10.8 um), and a mesh on M8 and M9. The SRAMs' M4
stripes connect to the M5 straps. The straps on M5 to M7 block 6.3%, 14.1% and
11.7% of those layers' tracks, so the target of power on M8 and M9 alone is
missed and stays open. A grid of M8 and M9 alone with via stacks down to the
rails broke the M8 and M9 width and spacing rules at every stack. The VDD strap at x = 17.7 um
overlaps the ends of the west SRAM's VDD stripes by only 0.040 um, less than the
0.046 um that a V4 cut with its M4 end enclosure needs, so pdngen builds no via
there (PDN-0110). Those stripes are still fed by three other straps like the
stripes of every SRAM, and no row lies under that strap in the SRAM band.
Feed points are bumps on M9 at a 50 um pitch for each rail. The static drop
must stay within 3% for each rail, with 2 mW for each SRAM.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers. At
1.0 GHz with 30 ps of setup uncertainty, every port path has one register and
a short buffer chain inside the block, so the inside share is what remains of
the period.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside, before setup and uncertainty
   * - ``pix_in_*`` to input register
     - 400 ps
     - 570 ps
   * - output register to ``pix_out_*``
     - 500 ps
     - 470 ps
   * - ``fab_in_*`` to fabric stage 1
     - 550 ps
     - 420 ps
   * - fabric stage 2 to ``fab_out_*``
     - 450 ps
     - 520 ps
   * - ``ring_in_*`` to falling-edge register
     - 4 ns
     - 700 ps (half period less 300 ps)
   * - ring register to ``ring_out_*``
     - 4 ns
     - 5.7 ns

Every arithmetic stage gets 500 to 750 ps of logic. With about 50 ps of
clock-to-output, 30 ps of uncertainty, 15 ps of setup and the 5% late derate,
a 1.0 ns cycle leaves about 850 ps, so the longest stage keeps some margin for
wires and the shortest stays within 250 ps of it.

Clock tree
----------

``clk`` enters on the south edge near the die's center. A buffer at the pin
drives the wire to the tree's root, so the pin's own driver sees a short load.
The lane valids, the table swap and the shadow words have their own clock
gates, 177 in the RTL. Every port register (pixel input and output, both fabric
stages) sits on an ungated leaf and holds its data with an enable mux, because
port registers must arrive within 5% of the period (50 ps) of the mean clock
arrival at every corner. The ``ring_clk`` tree is local to the west edge.

Before the tree is built, every clock gate of the RTL is split by placement.
The registers behind a gate are cut at the median across their wider side
until each group holds at most 20 registers and spans at most 30 um (half
perimeter). A group of fewer than six registers then joins the sibling group
nearest to its centre, smallest first, where the two together hold at most 20
registers within 45 um, since each copy is a clock pin that the tree feeding
the gates drives every cycle. Each group gets a copy of the gate, an ``ICGx4`` with the same
clock, enable and test enable, placed at the group's center, and the copy
drives its registers directly. The 177 gates of the RTL become 537 on the
placement of release 1.5.
Copies of a gate are equivalent by construction, so the netlist still matches
the RTL register by register. The tree builder is then given the two clock
nets alone (``-clk_nets``), so it builds the ungated register tree and a tree
that feeds the gates, and no tree below a gate. A group of 20 registers within
30 um keeps the gate's output slew under about 75 ps at SS on the flow's
estimates, and a copy whose registers see more than 55 ps there takes the
strongest gate cell (``ICGx8DC``) before the branches are balanced.

Without the split, the builder built a tree below each gate, the largest
taking up to 182 ps below its gate, and padded the ungated trunk with whole
delay buffers to match, which set the insertion delay of the whole block. With
the split, a gated register lies one gate below the gate tree, about as deep
as the ungated trunk. The branches are then measured on propagated clocks at
SS and brought to the ungated trunk's mean in a few passes. An early branch
gets a delay cell at its gate's input. The builder pads none of these nets with
delay buffers of its own, so a late branch keeps its arrival. The register
tree itself is not touched. The run records of the clock tree give
the attempts and their figures.

The SRAM clock pins have no clock arrival of their own in the SRAM model. They
are fed from the register tree through a buffer each, aimed 60 ps before the
registers' mean at SS. Each SRAM input needs 50 ps of hold and 50 ps of setup,
and a register launches into it with about 20 ps of clock-to-output at FF, so a
pin on time with the registers needs about 40 ps of hold delay on every input.
An early pin takes some of that, at the cost of setup that the address and data
paths have to spare (800 ps or more into the SRAM), and it gives the same time
to the read paths, which start 218 ps after the SRAM's clock. Each feeder takes
a whole tap of the register tree, and the pins sit at the far corners of the
SRAMs, so on the build of commit ``929a61b`` the pins arrive 35 to 71 ps before
the ungated trunk's mean at SS (54 ps on average), but between 32 ps before and
27 ps after it at FF, where hold is timed. The pin of pixel line 3 is the
earliest at SS and that of pixel line 1 at FF, and the pins of both luma lines
come after the trunk at FF. The hold repair then covers the rest. These figures
rest on the typical-only SRAM model.

Scan
----

``SCAN_CHAINS = 8``. Chains 0 to 6 hold the ``clk`` flops and chain 7 holds the
``ring_clk`` flops, so no chain mixes the clocks. Chains are stitched by
location after placement, and no chain ends on a synchronizer's first stage.
Once the clock tree is built, the ``clk`` chains are stitched again by clock
leaf. Each keeps its flops, takes its falling-edge flops first, and visits the
leaves in a serpentine over their centers, with clones and synchronizer stages
kept together, so that most links join two flops of one leaf and need no hold
cell. ``scan_in`` enters on the west edge and ``scan_out`` leaves on the east
edge.

Hold on the chain links and the scan ports is repaired in ``shift`` after the
clock tree, with the ring links carrying the 300 ps ``ring_clk`` hold
uncertainty. Each scan input reaches its first flop through at least 130 ps of
data delay at FF. In ``shift`` the clock gates' SE pin is held at 1, and the
flow's timer then passes no edge through them and leaves the gated registers
out of its mean clock arrival. The fixed delay covers that difference, which
was about 20 ps with the trees below the gates and is under 5 ps with the split
gates, so it leaves about 97 ps of hold at the scan inputs at FF (96.5 ps at
``scan_in[6]`` on release 1.5).

Timing closure
--------------

Every step that repairs or trims timing on the routed block loads one corner,
setup at SS and hold at FF, and reads the extracted parasitics ahead of the
SDC, as sign-off does. The SDC places the port budgets at the register
nearest the mean clock arrival, and it picks that register from the arrivals
at the time it is read. Read ahead of the parasitics, or with both corners
loaded, it picks another register than sign-off's session for that corner, and
the port paths then read up to 7 ps apart.

After placement, the clone stage splits each register that drives 16 or more
loads spread over more than 60 um and has less than 100 ps of setup slack, and
gives each copy the loads nearest to it. The stages of ``itm_sync`` and
``itm_reset_sync`` are never split, because two copies of a stage can resolve
one metastable sample to different values for a cycle, which neither
equivalence nor the crossing check on the RTL can see. The flow sets no
``dont_touch`` on them, since OpenROAD then refuses every change to their
pins, which the clock tree and the scan regrouping need. The clone report of
the clone stage and the clone record of the final layout check that every
synchronizer keeps one flop a stage, fed only from the stage before it and
feeding only the next. Hold cells may lie between the stages, and the
``ring_clk`` synchronizers need them for the clock's 300 ps of hold
uncertainty.

The clock tree and route stages repair one corner at a time too, on their
estimates. Setup is repaired in a session that loads SS, which writes the
setup slack of every net. Hold is repaired in a session that loads FF alone,
where nets with less than 60 ps of setup slack at SS take no hold cell, since
SS is not there to see what a hold cell costs. On the estimates of these
stages most nets lie under that guard, so they repair little and the ``eco``
stage repairs the rest on extracted parasitics.

The last violations are mended on the routed block by the ``eco`` stage in
two halves. The setup half loads SS and takes these steps in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - port skew
     - a port register more than 45 ps from the mean arrival at SS moves to a
       leaf within 20 um on the same ungated branch, or its leaf driver is
       upsized
   * - electrical
     - ``repair_design`` with ``scan_en`` released from case analysis and a
       20% slew margin
   * - setup in ``func``
     - repaired to a margin of 10 ps
   * - clock-pin slew
     - a leaf with a register clock pin over 62 ps at SS (about 57 ps at TT,
       against 60 ps) gets the strongest clock buffer or gate cell, or else
       its far sinks a buffer of their own; port registers are never split
       off, and one over the limit moves to the nearest leaf within 20 um whose
       registers sit within 45 ps of the mean
   * - trunk registers
     - a register that the tree hung on a trunk net (a net that also drives
       clock buffers) and that arrives more than 25 ps from its clock's mean
       at SS moves to the nearest leaf within 20 um on the same branch whose
       registers sit within 25 ps of the mean

The hold half loads FF and repairs hold in ``func`` to a margin of 5 ps,
then in ``shift`` to 10 ps, and then adds the scan input delay above. A
margin of 15 ps added about 2,500 cells on paths that already held by 5 ps,
and the ``trim`` stage lifts hold further by flavour swaps that need no cell. SS is
not loaded there, so a net whose setup slack at SS is under 40 ps (in either
mode, from the extraction of the setup half) is held and takes no hold buffer.
A scan link whose SI pin still misses hold after each mode's repair gets a
delay cell right at that pin. The resizer leaves those links alone when the
launching flop's output net is held, yet a cell at the SI pin lies on the scan
path only and adds one small load to that net.

The clock-pin slew and the trunk registers come last because a clock gate
resized or a clock pin moved ahead of ``repair_design`` stops it (EST-0104),
and most slow gates are resized at the clock tree stage already. A trunk
register that moves is timed by the hold half and the ``trim`` stage only. A
half whose detailed route stops on a pin without an access point (DRT-1231)
runs once more and routes the nets of the named pins again as well.

Each half starts from the extraction of the routing before it, times the nets
that its edits change on placement estimates, legalizes only new and resized
cells, and routes only the nets whose pins were added, resized or moved. Every
other wire stays, apart from the few that the detailed router moves aside to
clear a violation next to a new wire (0.2% of the untouched nets). Extraction
runs in sessions that save nothing, because it reorders every wire of the
database it runs on and drops the router's patches, and a database saved after
it fails routing, DRC and LVS. The hold margins above cover the change from
placement estimates to routed wires on the touched nets. The setup margin does
not: on the build of release 1.5 the setup half ended at +10.5 ps on its
estimates and read -4.6 ps once the hold half was routed and extracted, and the
``trim`` stage closed the rest to +31.0 ps.

The ``trim`` stage then works on the final routing without touching it. A
cell's LVT, RVT and SLVT flavours share their footprint and pin shapes, so a
swap between them needs no new wire. At FF the stage takes paths under 15 ps of
hold and moves one cell of each a flavour slower, where the cell has 40 ps of
setup at SS to give. For power it then moves every logic cell a flavour slower
whose own slack and every net's slack at SS were 60 ps or more in both modes
at the ECO stage's extraction, in batches of 250 down the whole list. A slower
cell's output slew still reaches critical paths that share its loads, so the
swaps together may lower the worst setup by up to 10 ps, which the setup
rounds take back; a batch past that is undone and tried again as two halves,
down to batches of 8, which are dropped. At SS it then takes paths under 31 ps of setup and moves
their two slowest logic cells a flavour faster, where the cell has 20 ps of
hold at FF. Last, the driver of every SE pin whose slew at SS passes 290 ps
moves a flavour faster, because a ``scan_en`` leaf that the hold half adds is
routed only after that half's own slew check. The other corner's slack comes from a table written by the session
before, and every cell on a path that was swapped is charged 10 ps of setup or
5 ps of hold for each swap, since that corner is not timed in the session.
Registers are moved only to a slower flavour, which lowers their clock-pin
load, and clock cells are never moved. A faster swap that pulls the worst setup
below where the stage found it (or below the target, where it started above)
is undone. The swaps are listed in ``build/itm/trim/swaps.tsv`` and made on
the ECO database in a session of its own. The setup target lies 1 ps above the
30 ps that the block keeps at SS, because the stage times the ECO stage's
extraction and sign-off extracts the swapped block again. The SDC is read
again once the hold swaps are made, since registers made a flavour slower move
the clock arrivals and with them the register that the port budgets count
from. Read before the swaps, it gave the fabric input paths 3 ps more slack
than sign-off did (31.1 ps against 28.1 ps on the first build of release 1.3).

Functional ECO
--------------

Release 1.2 changed one register of the RTL, ``replay_armed`` in
``itm_frame_timing``, so that the pair with ``pix_in_eof`` arms the replay even
when it also starts its line (Latency). It was made as a functional ECO on the
routed layout of release 1.1: one AO21 ahead of the flop's D pin, derived from
the logic difference of the two syntheses, placed with every other cell locked
and routed on its four nets alone, with a ``[frozen]`` table in the sign-off
configuration. Commit ``146db65`` holds that stage and its scripts.

From release 1.3 the layout is built again from ``rtl/`` as it stands, so the
change is part of the synthesized netlist, and the ECO stage, the base copy of
release 1.1's RTL and the ``[frozen]`` table have left the build. A later
change of the RTL to a signed-off layout starts from the scripts of commit
``146db65``: a base copy of the RTL checked against its hashes, the logic
difference of the changed module, a patch stage with every other cell locked,
and a sign-off configuration with a ``[frozen]`` table.
