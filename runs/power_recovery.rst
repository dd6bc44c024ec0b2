Power recovery
==============

The goal is 16.5 mW of standard cells on the workload (``test=workload``).
Every figure here comes from sign-off's power check, which takes the activity of
a gate-level run of the workload on the final netlist and the TT parasitics.
The SRAMs are left out of the standard cells. The figures rest on the
typical-only SRAM model and are estimates.

Breakdown of release 1.2
------------------------

``scripts/power_breakdown.py`` reads sign-off's table of power by instance
(``power/instances.tsv``) and its lists of clock and sequential instances, and
sorts each cell by unit of the hierarchy and by kind. ``scripts/power_kinds.tcl``
gives the kinds from the final database, as ``scripts/cell_kinds.tcl`` does,
and the clock-pin power of each register, timed again with every other
register pin held still. A cell without a hierarchical name takes the unit of
the named cells that it drives, or else of those that drive it. On the layout
of release 1.2 the sums give sign-off's 17.940 mW: 4.194 mW clock, 9.493 mW
combinational and 4.253 mW sequential. The functional ECO's one AO21 is counted
as logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Clock (mW)
     - Combinational (mW)
     - Sequential (mW)
     - Total (mW)
   * - lane matrix units, both lanes
     - 31,247
     - 0.005
     - 5.387
     - 0.516
     - 5.908
   * - other lane units, both lanes
     - 12,109
     - 0.018
     - 1.528
     - 0.766
     - 2.312
   * - clock tree (buffers)
     - 1,582
     - 4.109
     - 0.000
     - 0.000
     - 4.109
   * - ``u_fabric_pipe``
     - 3,102
     - 0.000
     - 0.956
     - 0.991
     - 1.948
   * - ``u_window_filter``
     - 5,738
     - 0.003
     - 0.821
     - 0.576
     - 1.401
   * - ``u_pixel_linebuf``
     - 4,768
     - 0.007
     - 0.497
     - 0.387
     - 0.891
   * - ``u_frame_timing``
     - 1,111
     - 0.000
     - 0.065
     - 0.313
     - 0.378
   * - top level registers and ports
     - 884
     - 0.000
     - 0.136
     - 0.231
     - 0.367
   * - ``u_shadow_bank``
     - 5,456
     - 0.043
     - 0.009
     - 0.265
     - 0.318
   * - ``u_luma_linebuf``
     - 1,761
     - 0.006
     - 0.034
     - 0.152
     - 0.192
   * - ``u_ring_node``, ``u_table_bank``, reset synchronizers, unassigned
     - 9,207
     - 0.002
     - 0.059
     - 0.055
     - 0.116
   * - all
     - 76,965
     - 4.194
     - 9.493
     - 4.253
     - 17.940

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
   * - registers and register clones
     - 8,483
     - 3,099.2
     - 4.253
     - 23.7%
   * - clock buffers
     - 1,582
     - 325.3
     - 4.109
     - 22.9%
   * - arithmetic cells of the lanes' datapath units
     - 20,062
     - 2,535.0
     - 3.234
     - 18.0%
   * - placement and repair buffers
     - 8,973
     - 795.9
     - 2.699
     - 15.0%
   * - other logic
     - 24,468
     - 2,219.3
     - 2.435
     - 13.6%
   * - port and ``scan_en`` buffers
     - 1,277
     - 149.2
     - 0.682
     - 3.8%
   * - inverters behind QN-only flops
     - 4,129
     - 185.8
     - 0.244
     - 1.4%
   * - hold cells (scan links, functional, ports)
     - 7,814
     - 797.4
     - 0.199
     - 1.1%
   * - clock gates
     - 177
     - 46.5
     - 0.085
     - 0.5%
   * - all
     - 76,965
     - 10,153.4
     - 17.940
     - 100.0%

Arithmetic counts the FA, HA, XOR, XNOR, MAJ, AO, OA, AOI and OAI cells of the
expander, gain, chroma and matrix units. Leakage is 0.076 mW in all, so
threshold flavours act on little.

Candidates
----------

The candidates were judged on these figures, from the largest part down.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Deciding figure
     - Outcome
   * - clock buffers
     - 1,582 buffers draw 4.109 mW: 0.974 mW in the tree that feeds the 177
       gates, 0.762 mW in the common trunk, 1.356 mW in the trees below the
       gates and 1.015 mW in branches of ungated registers alone
     - taken: each gate is split by placement and drives its registers with no
       tree below it (Clock tree and gates, release 1.3)
   * - placement and repair buffers
     - 8,973 buffers draw 2.699 mW, 6,737 of them with 1.688 mW in the two
       matrix units and 3,901 driving a single pin; the timing-driven passes
       of global placement inserted 8,938 and removed 3,379 of synthesis'
       buffers, and kept the result
     - taken: the passes steer the placement and keep no buffer, and the
       repairs after placement add what the placed netlist needs
   * - registers clocked without valid data
     - every one of the 177 gates opens with its data's valid (duty 0.4583 for
       ``pix_in_valid`` and the lanes), and the 130 gates of the shadow and
       table words open in 112 of 33,512 cycles; the 1,426 registers on the
       ungated clocks draw 1.917 mW, and the fabric pipe's 576 data registers
       (enable duty 0.496), the shadow bank's read stage and the top-level port
       registers would save about 0.65 mW gated on their enables, 0.92 mW with
       their own clock buffers
     - not taken in this release: it needs a change of the RTL, and the port
       registers of the fabric and pixel ports sit on ungated leaves for the
       port-register skew (Clock tree, in the specification)
   * - hold cells on scan links
     - 4,665 cells draw 0.121 mW, every one toggling with its launching
       register in functional mode
     - at most 0.12 mW to gain; the 5 ps margin of the ECO stage removes a part
   * - logic cells larger than timing needs
     - 12,491 logic cells at x2 and above draw 2.618 mW, and 12,455 of them are
       already the smallest size of their function that the flow's cell list
       allows, since it bars the xp and x1p sizes
     - not taken: nothing is mapped above the allowed sizes

Result of release 1.3
---------------------

Sign-off of the build of commit ``d910141``, whose layout the release build of
``3840d61`` repeats, gives 17.63 mW of standard cells (4.80 mW clock, 8.63 mW
combinational, 4.19 mW sequential), and 46.59 mW in all, against 17.94 mW and
46.90 mW for release 1.2. The first build of release 1.3 (``e341f44``), whose
west and east pins had moved, gave 17.65 mW. The goal of 16.5 mW is missed on
this third attempt. No build isolates one change, so the breakdown by kind of
the same script, on each layout, shows where each change moved the power:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2 cells / mW
     - Release 1.3 cells / mW
   * - placement and repair buffers
     - 8,973 / 2.699
     - 744 / 0.381
   * - other logic
     - 24,468 / 2.435
     - 26,661 / 3.706
   * - arithmetic cells of the lanes' datapath units
     - 20,062 / 3.234
     - 20,014 / 3.511
   * - clock buffers
     - 1,582 / 4.109
     - 541 / 3.992
   * - clock gates
     - 177 / 0.085
     - 647 / 0.810
   * - hold cells
     - 7,814 / 0.199
     - 4,404 / 0.097
   * - registers and register clones
     - 8,483 / 4.253
     - 8,450 / 4.194
   * - port and ``scan_en`` buffers, QN inverters
     - 5,406 / 0.926
     - 5,525 / 0.937
   * - all
     - 76,965 / 17.940
     - 66,986 / 17.628

Placement without the timing-driven buffers took 2.32 mW off the buffers, but
the logic cells that drive those loads now, and 8.7% more wire (503,323 um
against 463,246 um), gave 1.55 mW of it back in other logic and arithmetic.
The split clock gates removed the trees below the gates (1.356 mW in release
1.2, toggling with the gates' enables), but the tree that feeds the 647 copies
toggles every cycle and draws 2.297 mW, against 0.974 mW for the 177 gates of
release 1.2, and the copies draw 0.810 mW themselves, the 132 ``ICGx8DC`` among
them. The clock power therefore rose by 0.61 mW. The hold cells, fewer with the
5 ps margin and the split gates, draw 0.10 mW less. A trial build without the
``ICGx8DC`` resizing, which failed on DRC (runs/release_1.3.rst), drew
17.48 mW, 4.67 mW of it in the clock.

In release 1.3 the figure was limited by the clock network, 4.80 mW, of which the gate
tree is the largest part, and the data switching of the lanes' matrix units
(2.61 and 2.60 mW). Two parts of the clock network have a cause in the flow
and no change of the RTL. On the first build of release 1.3 the 205 delay
cells of the balance drew 0.49 mW, and many are sized too small to close their
branch, and the 184 copies of five registers or fewer, made by the 30 um span,
cost about 0.30 mW in their own power and load on the gate tree
(doc/design_review.rst, findings 17 and 18). These were not measured again on
this build. The registers on the ungated clock remain the candidate with a
cause that the breakdown shows: the fabric pipe's 576 data registers draw
0.984 mW and would save about 0.54 mW with their own clock buffers if gated on
``in_valid`` and ``stage_in_valid`` (duty 0.496). That needs a change of the
RTL, and it puts port registers behind a clock gate, where the port-register
skew of the specification must then be shown to hold, so it is left for a
release that opens the RTL.

Result of release 1.4
---------------------

Sign-off of the build of commit ``7959533`` (release 1.4) gives 18.04 mW of
standard cells (5.01 mW clock, 8.76 mW combinational, 4.27 mW sequential),
and 47.01 mW in all, against 17.63 mW and 46.59 mW for release 1.3. The goal
of 16.5 mW is missed again, and the total is now over its own goal of
46.91 mW. The layout is placed afresh from the repaired RTL, and the breakdown
by kind of the same script shows where the 0.41 mW went:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3 cells / mW
     - Release 1.4 cells / mW
   * - placement and repair buffers
     - 744 / 0.381
     - 771 / 0.425
   * - other logic
     - 26,661 / 3.706
     - 27,183 / 3.777
   * - arithmetic cells of the lanes' datapath units
     - 20,014 / 3.511
     - 20,068 / 3.483
   * - clock buffers
     - 541 / 3.992
     - 605 / 4.171
   * - clock gates
     - 647 / 0.810
     - 706 / 0.838
   * - hold cells
     - 4,404 / 0.097
     - 4,452 / 0.099
   * - registers and register clones
     - 8,450 / 4.194
     - 8,475 / 4.271
   * - port and ``scan_en`` buffers, QN inverters
     - 5,525 / 0.937
     - 5,601 / 0.975
   * - all
     - 66,986 / 17.628
     - 67,861 / 18.039

Half of the rise is in the clock network, 0.21 mW. The new placement has
706 clock gate copies against 647 and 605 clock buffers against 541, and the
380 buffers that feed the gates alone draw 2.486 mW against 2.297 mW in
release 1.3. The registers draw 0.077 mW more. Synthesis has 16 more of them,
the frame timing's 16-bit pair count, and the clone stage made 123 clones
instead of 114. Other logic, repair buffers and port buffers add 0.15 mW
together, with 0.7% more wire (507,087 um against 503,323 um).

The frame timing unit draws 0.444 mW (1,231 cells, 0.093 mW combinational
and 0.351 mW sequential), 0.066 mW over the 0.378 mW of release 1.2 in the
table above. The 16 flops of the pair count draw 0.021 mW, and 0.019 mW of it
is the power of their clock pins, which the ungated ``clk`` drives every
cycle. Their data toggling with the input pairs adds about 0.002 mW, and the
cells that feed only those flops add about 0.002 mW more. The three clones of
``u_frame_timing.slot_tap[12]_reg`` and ``slot_tap[13]_reg``, which release
1.2 did not have, draw 0.017 mW. The pair count and the clones therefore
cover the 0.038 mW rise of the unit's sequential power and about
0.04 mW of the 0.066 mW. The rest, in the unit's combinational cells, was not
traced. Release 1.3's figure for the unit is not in this record.

Result of release 1.5
---------------------

Sign-off of the fresh-clone build of ``929a61b`` gives 17.49 mW of standard
cells (4.50 mW clock, 8.71 mW combinational, 4.27 mW sequential) and 46.46 mW
in all, against 18.04 mW and 47.01 mW for release 1.4. The clock gate split
merges groups of fewer than six registers, which leaves 537 gates and copies
against 706. The trim stage's power swaps, which made none in release 1.4,
made 3,872 of 3,880; on release 1.4's ECO database alone they took 0.07 mW off
(18.04 to 17.97 mW). The breakdown by kind (``make records`` on that build,
same script):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.4 cells / mW
     - Release 1.5 cells / mW
   * - placement and repair buffers
     - 771 / 0.425
     - 771 / 0.426
   * - other logic
     - 27,183 / 3.777
     - 27,187 / 3.739
   * - arithmetic cells of the lanes' datapath units
     - 20,068 / 3.483
     - 20,068 / 3.484
   * - clock buffers
     - 605 / 4.171
     - 516 / 3.742
   * - clock gates
     - 706 / 0.838
     - 537 / 0.763
   * - hold cells
     - 4,452 / 0.099
     - 4,357 / 0.102
   * - registers and register clones
     - 8,475 / 4.271
     - 8,475 / 4.273
   * - port and ``scan_en`` buffers, QN inverters
     - 5,601 / 0.975
     - 5,602 / 0.963
   * - all
     - 67,861 / 18.039
     - 67,513 / 17.491

The clock network gives 0.50 mW of the 0.55 mW. The buffers that feed the
gates alone fall from 380 to 291 and from 2.486 mW to 2.056 mW, and the gates
themselves draw 0.075 mW less. Other logic draws 0.038 mW less. The goal of
16.5 mW stays open (runs/release_1.5.rst). The fabric pipe's data registers
would still save about 0.53 mW (0.269 and 0.265 mW) if gated, which needs a
change of the RTL.

Release 1.1
-----------


Release 1.0 drew 46.9 mW on the workload, 17.9 mW of it in standard cells
(4.1 mW clock, 9.6 mW combinational, 4.2 mW sequential). Once the clock tree
and hold repair of release 1.1 were in place, drive strength was given back
where setup allowed, with setup at SS kept at +30 ps. Power figures come from
sign-off's power check on the workload (``test=workload``) of each build, run
alone with ``--only placement,power,goals``. They rest on the typical-only SRAM
model and are estimates.

Resizer power recovery before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_timing -recover_power 100`` ran in the route stage's SS session, after
the setup repair at global route. It resized 10,345 cells and gave back 11 um2.
The command takes no slack margin in this OpenROAD (its Tcl passes only the
percentage and the footprint flag to ``rsz::recover_power``), so the
``-setup_margin 50`` given with it had no effect, and it gave slack back down to
zero at global route. After extraction the ECO stage started at -24.9 ps at SS,
its setup half ended at -17.3 ps, and the hold half could not repair the last
scan links (-19.9 ps at FF), since 16,906 nets lay under its 40 ps setup guard.
The step was taken out of the flow.

Flavour swaps in the trim stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``trim`` stage now moves logic cells a flavour slower (SLVT to LVT, LVT to
RVT) before its setup rounds, on the routed block, with no new wire. Only cells
whose instance and every net had 60 ps of setup at SS in both modes at the ECO
stage's extraction are taken, registers and clock cells never. A slower cell's
output slew still reaches the critical paths that share its loads, so a batch
may lower the worst setup by up to 10 ps in all, and the setup rounds after it
take that back.

.. list-table::
   :header-rows: 1

   * - Rule
     - Candidates
     - Swaps
     - Worst setup after the swaps / after trim (ps)
     - Power (mW)
     - Standard cells (mW)
   * - 100 ps guard, no loss of worst setup allowed
     - 2,895
     - 0
     - -12.9 / +30.1
     - 46.96
     - 18.00
   * - 100 ps guard, up to 10 ps lost
     - 2,895
     - 2,895
     - -13.1 / +30.0
     - 46.93
     - 17.97
   * - 60 ps guard, up to 10 ps lost (kept)
     - 4,564
     - 4,564
     - -16.9 / +30.0
     - 46.91
     - 17.94

The first rule was also tried on the ECO database of the build with the resizer
step, where it accepted 500 of its candidates. The block is closed at +30 ps
with most nets near it: at the ECO stage's extraction 40,801 cells lay under
100 ps of setup, so few cells qualify and the saving is 0.05 mW.

Result
~~~~~~

Sign-off of the build of release 1.1 gives 46.90 mW in all, against 46.91 mW
for release 1.0, and 17.94 mW of standard cells, against the 16.5 mW goal,
which stays open:

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Release 1.0
     - Release 1.1
   * - clock
     - 4.07
     - 4.19
   * - combinational
     - 9.63
     - 9.49
   * - sequential
     - 4.25
     - 4.25
   * - leakage (inside the above)
     - 0.86
     - 0.85
   * - standard cells
     - 17.94
     - 17.94
   * - total
     - 46.91
     - 46.90

The removed hold cells and the flavour swaps take 0.14 mW off the
combinational power. The balance cells of the clock tree (69 delay cells, 6
SRAM feeders and the buffer at the ``clk`` pin) add 0.13 mW of clock power.
