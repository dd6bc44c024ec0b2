Runs
====

One row for each run of the flow that decided something. WNS and TNS are setup
at the SS corner in ``func`` with 5% derate and 30 ps uncertainty, from the
flow's own timer (placement and global-route parasitics, not extracted), so
they are estimates until sign-off runs. Hold is the flow's figure with both
corners loaded, except in the sign-off row. Areas are standard cells without the six SRAMs (8,427 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - RTL ``ea28223``
     - synthesis
     -
     -
     -
     -
     -
     - 61,382
     - 7,470
     - ``synth_first.rst``
   * - RTL ``541d5fb``
     - placement
     - -14.2
     - -302.0
     - not repaired
     -
     -
     - 72,642
     - 8,978
     - ``place_stage_balance.rst``
   * - RTL ``2266e2f``
     - placement
     - -8.1
     - -99.5
     - not repaired
     -
     -
     - 72,399
     - 8,969
     - ``place_stage_balance.rst``
   * - RTL ``2266e2f``
     - clone
     - -3.5
     - -41.7
     - not repaired
     -
     -
     - 72,672
     - 9,065
     - ``clone.rst``
   * - RTL ``2266e2f``
     - clock tree
     - -5.4
     - -15.3
     - +4.8
     -
     -
     - 80,374
     - 10,015
     -
   * - RTL ``2266e2f``
     - global route
     - -0.3
     - -0.3
     - +5.0
     - 0
     -
     - 80,518
     - 10,032
     -
   * - RTL ``2266e2f``
     - detailed route
     - -0.3
     - -0.3
     - +5.0
     - 0
     - 0
     - 80,518
     - 10,032
     -
   * - RTL ``2266e2f``, sign-off
     - final, extracted
     - +5.9
     - 0
     - -166.6 (shift, FF); -1.7 (func, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 76,304
     - 10,032
     - ``signoff_first_pass.rst``
   * - ``591f678`` (``make ci`` in a clean clone)
     - placement
     - -6.6
     - -93.8
     - not repaired
     -
     -
     - 72,973
     - 9,074
     - ``signoff_first_pass.rst``
   * - ``def5bff``
     - placement
     - -6.6
     - -93.8
     - not repaired
     -
     -
     - 72,973
     - 9,074
     - ``signoff_second_pass.rst``
   * - ``def5bff``
     - clone
     - -4.7
     - -38.0
     - not repaired
     -
     -
     - 73,184
     - 9,161
     -
   * - ``def5bff``
     - clock tree
     - -1.6
     - -1.9
     - -90.1 (func, repaired at route); +20.0 (shift)
     -
     -
     - 80,730
     - 10,097
     -
   * - ``def5bff``
     - global route
     - 0.0
     - 0.0
     - +9.8
     - 0
     -
     - 82,403
     - 10,271
     -
   * - ``def5bff``
     - detailed route, extracted
     - +2.0
     - 0.0
     - -0.4
     - 0
     - 0
     - 82,403
     - 10,271
     -
   * - ``def5bff``
     - ECO and final, extracted
     - -5.9
     - -13.0
     - +1.4 (func); +12.4 (shift)
     - 0
     - 0
     - 82,452
     - 10,276
     -
   * - ``def5bff``, sign-off
     - final, extracted
     - -5.9
     - -13.0
     - -74.1 (shift, SS); +0.5 (func, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 78,238
     - 10,276
     - ``signoff_second_pass.rst``
   * - ECO of ``def5bff`` with the first additions, sign-off
     - final, extracted
     - +4.8
     - 0
     - -0.9 (func, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 78,289
     - 10,283
     - ``signoff_third_pass.rst``
   * - ``000654b``
     - ECO and final, extracted
     - +3.1
     - 0.0
     - +0.6 (func); +0.6 (shift)
     - 0
     - 0
     - 84,581
     - 10,496
     -
   * - ``000654b``, sign-off
     - final, extracted
     - +3.1
     - 0
     - +4.8 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 80,367
     - 10,496
     - ``signoff_fourth_pass.rst``
   * - ``6b46bd3``
     - ECO and final, extracted
     - +7.8
     - 0.0
     - -3.7 (func, ring path); -3.7 (shift)
     - 0
     - 0
     - 84,596
     - 10,498
     -
   * - ``6b46bd3``, sign-off
     - final, extracted
     - +7.8
     - 0
     - +3.5 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 80,382
     - 10,498
     - ``signoff_fifth_pass.rst``
   * - ECO of ``6b46bd3`` with the trim stage of ``a4367fc``, sign-off
     - final, extracted
     - slack passed, figure not kept
     -
     - slack passed, figure not kept
     - 0
     - routing, DRC and LVS fail (patches lost)
     - 80,382
     - 10,498
     - ``trim_stage.rst``
   * - ECO of ``6b46bd3`` with the trim stage of ``31a4d74``, sign-off
     - final, extracted
     - +30.0
     - 0
     - +8.3 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 80,382
     - 10,498
     - ``trim_stage.rst``
   * - ``309ec32``, one ``make`` from an empty folder, sign-off
     - final, extracted
     - +30.0
     - 0
     - +8.3 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 80,382
     - 10,498
     - ``clean_build.rst``
   * - ECO and trim of ``c6b53ca`` without its run-time Liberty copy, on the
       route of ``309ec32``, sign-off
     - final, extracted
     - +30.0
     - 0
     - +6.7 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 80,391
     - 10,501
     - ``eco_incremental.rst``
   * - ECO and trim of ``c6b53ca`` on the route of ``309ec32``, sign-off
     - final, extracted
     - +30.0
     - 0
     - +9.4 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 80,390
     - 10,501
     - ``eco_incremental.rst``, ``timer_agreement.rst``
   * - Release 1.0, ``d981e86``, one ``make`` from an empty folder and
       ``--release``
     - final, extracted
     - +30.0
     - 0
     - +9.4 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 80,390
     - 10,501
     - ``release_1.0.rst``
   * - Clock tree of ``a2b7963`` with a ``shift`` hold margin of 20 ps, on
       the clone of release 1.0
     - cts, placement estimate
     - +0.1
     - 0
     - -12.7 (FF, held nets)
     -
     -
     - 84,431 with taps
     -
     - ``hold_repair.rst``
   * - Clock tree of ``a2b7963``, on the clone of release 1.0
     - cts, placement estimate
     - +0.1
     - 0
     - -12.7 (FF, held nets)
     -
     -
     - 78,070 with taps
     -
     - ``clock_tree_balance.rst``, ``hold_repair.rst``
   * - Route with the resizer's power recovery, ECO and trim
     - final, flow timer
     - +30.0 (func), +12.0 (shift)
     - 0
     - -19.9 (func, FF)
     - 0
     - 0
     -
     -
     - ``power_recovery.rst``
   * - Release 1.1 candidate ``c5ff4b2``, sign-off with ``--record``
     - final, extracted
     - +30.0
     - 0
     - +14.9 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 76,964
     - 10,153
     - ``hold_repair.rst``, ``power_recovery.rst``
   * - Functional ECO, OR2 of the old next state and the frame-end term (``65e9658``)
     - patched, extracted
     - +30.0
     - 0
     - +14.9 (func and shift, FF)
     - 0
     - 0 (equiv and rtl fail)
     - 76,965
     - 10,153
     - ``eco_functional.rst``
   * - Release 1.2 candidate, AO21 with ``!reset`` (``2128782``), sign-off with ``--record``
     - patched, extracted
     - +30.0
     - 0
     - +14.9 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 76,965
     - 10,153
     - ``eco_functional.rst``
   * - Release 1.3 RTL, release 1.2's flow with the 5 ps ECO hold margin (``864320f``)
     - placement
     - -7.5
     - -31.6
     - not repaired
     -
     -
     - 71,844
     - 8,978
     - ``power_recovery.rst``
   * - Placement that keeps none of the timing-driven passes' buffers
     - placement
     - -10.6
     - -255.2
     - not repaired
     -
     -
     - 66,922
     - 8,563
     - ``power_recovery.rst``
   * - Clock gates split by placement, no tree below a gate (``59c140a``)
     - clock tree
     - 0.0
     - 0.0
     - not repaired
     -
     -
     - 73,259
     -
     - ``clock_tree_balance.rst``
   * - Trial to GDS: split gates, buffer-free placement, slow gates resized in the ECO stage
     - final, sign-off
     - +31.0
     - 0
     - +9.5 (func and shift, FF)
     - 0
     - 2 (V1.S.2 at two resized gates)
     - 66,827
     - 9,203
     - ``release_1.3.rst``
   * - First release 1.3 build, slow gates resized at the clock tree stage (``66b5c76``), sign-off with ``--record``
     - final, sign-off
     - +28.1
     - 0
     - +10.4 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 66,851
     - 9,236
     - ``release_1.3.rst``
   * - First release 1.3 candidate, SDC read again in the trim stage (``e341f44``), west and east pins placed from the placement
     - final, sign-off
     - +31.1
     - 0
     - +10.4 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 66,851
     - 9,236
     - ``release_1.3.rst``
   * - Pins of release 1.2 held (``41a2228``), clean build
     - placement
     - -16.1
     - -395.9
     - not repaired
     -
     -
     - 66,938
     -
     - ``release_1.3.rst``
   * - Clock inverters in scan units (``9a327d4``), clean build
     - final, sign-off
     - +31.0
     - 0
     - +10.1 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass); ``electrical`` failed on 13 SE pins
     - 66,982
     - 9,263
     - ``release_1.3.rst``
   * - SE slew checked on extraction (``d910141``), from the route stage of ``9a327d4``
     - final, sign-off
     - +31.1
     - 0
     - +10.1 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 66,986
     - 9,264
     - ``release_1.3.rst``
   * - Frame timing counts pairs, synchronizers not cloned (``842b685``), clean build
     - final, sign-off
     - +29.0
     - 0
     - +11.5 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass); ``electrical``, ``clocks`` and clock skew failed
     - 67,866
     - 9,350
     - ``release_1.4.rst``
   * - Port register moved off a trunk net, SE drivers and a 20 ps hold guard in the trim stage (``b7e0ffe``), from the ECO stage of ``842b685``
     - final, sign-off
     - +31.1
     - 0
     - +11.5 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 67,864
     - 9,349
     - ``release_1.4.rst``
   * - Register moved off a trunk net in the ECO stage (``7959533``), from the route stage of a fresh clone of ``5a068dc``
     - final, sign-off
     - +31.1
     - 0
     - +10.2 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 67,861
     - 9,349
     - ``release_1.4.rst``
   * - One ``make signoff`` in a fresh clone of ``83c4117`` (layout of ``7959533``)
     - final, sign-off
     - +31.1
     - 0
     - +10.2 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 67,861
     - 9,349
     - ``release_1.4.rst``
   * - Clock gate groups under six registers merged, trim power swaps down the whole list: one ``make signoff`` in a fresh clone of ``929a61b``
     - final, sign-off
     - +31.0
     - 0
     - +9.9 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 67,513
     - 9,285
     - ``release_1.5.rst``
   * - One ``make signoff`` in a fresh clone of ``c11902c`` (layout of ``929a61b``)
     - final, sign-off
     - +31.0
     - 0
     - +9.9 (func and shift, FF)
     - 0
     - 0 (DRC and LVS pass)
     - 67,513
     - 9,285
     - ``release_1.5.rst``

The row of ``591f678`` is the first placement with ``scan_en`` buffered and the
shadow bank change (stage spread 239.3 ps, SLVT share 1.2%). The ``def5bff``
rows are the same sources rebuilt to GDS with the shift-mode hold repair and
the ECO stage. Sign-off counts placed cells without taps and fill, so its cell
count is lower than the flow's.

RTL freeze
----------

The RTL is frozen at commit ``12b0b60``. The second to fifth whole sign-off
runs were made on it. The second to fourth failed only on physical items
(slack, clock skew and slew, the slew at some SE pins), none of which asked
for an RTL change, and the fifth passed. On that RTL the
bench passes its 14 items on RTL and netlists, line coverage is 99.7% and
branch coverage 98.9% with no project exclusion, and 29 of 30 mutants and 19
of 20 control mutants are caught (the two survivors are listed in the
verification document). Coverage runs in CI with ``--only
lock,design,bench,mutants,coverage``. A later change to ``rtl/`` reopens the
freeze and needs its own whole sign-off run. The trim stage, the clean
build of ``309ec32``, and the incremental ECO stage with its single-corner
timing (``c6b53ca``) changed the flow from the ECO stage on only, and the RTL
stayed frozen.

Release 1.2 reopens the freeze for one change, the priority of the frame end
over the line start for ``replay_armed`` in ``itm_frame_timing`` (commit
``37b242f``), whose reason is the failing bench run ``test=single_pair_line``
(``single_pair_line.rst``). Its whole sign-off run is that of the release 1.2
candidate above. The bench passes its 15 items on RTL and netlists, coverage
and the mutant scores are unchanged (99.7% of lines, 98.9% of branches, 29 of
30 and 19 of 20), and the mutant of the changed line is caught. The RTL is
frozen again at ``37b242f``.

Release 1.3 keeps that RTL and changes the flow from placement on. Its whole
sign-off run is that of the release build of ``3840d61`` (``release_1.3.rst``),
on which the bench, coverage and mutant figures are unchanged.

Release 1.4 reopens the freeze for the frame timing of broken frames (commit
``888c5c0``), whose reason is the failing bench run
``test=timing_errors+gap_last_line+gap_line_width+eof_replay_due``
(``broken_frame_timing.rst``). Its whole sign-off run is that of the build of
``7959533`` above, which one ``make signoff`` in a fresh clone of ``83c4117``
repeated with the same figures. The bench passes its 16 items on RTL and netlists, coverage
and the mutant scores are unchanged (99.7% of lines, 98.9% of branches, 29 of
30 and 19 of 20), and five hand-made mutants of the changed logic are caught.
The RTL is frozen again at ``888c5c0``.

Release 1.5 keeps that RTL and changes the flow from the clock tree on (the
clock gate split and the trim stage's power swaps). Its whole sign-off run is
that of the fresh-clone build of ``929a61b`` (``release_1.5.rst``), on which
the bench, coverage and mutant figures are unchanged.
