# Tarantella-ITM

`itm` is the inverse tone-mapping reconstructor of a 4K TV display pipe. It
rebuilds 12-bit PQ HDR video from a tone-mapped 10-bit YCbCr 4:4:4 picture,
two pixels a cycle at 1.0 GHz, with a 3 x 15 local luma average, a
piecewise-linear luma curve, a gain table indexed by the average, a chroma
table and a 3x3 output matrix. Tables arrive over the register ring and swap at
start of frame. The block is one flat level on ASAP7 with six 256 x 128
line-buffer SRAMs, hardened and handed to the SoC top as GDS, abstract,
netlists, SPEF, timing models and constraints.

![routed layout](runs/itm_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
ring protocol are in [doc/interface.rst](doc/interface.rst), the review
findings with their tests are in [doc/design_review.rst](doc/design_review.rst),
the verification plan and the k-induction proofs are in
[doc/verification.rst](doc/verification.rst), and what the top needs is in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.5: layout of commit `929a61b`, records up to the commit that adds runs/release_1.5.rst. SIGNOFF OPEN, not signed off.**
The clock gate split merges a group of fewer than six registers into its
nearest sibling (at most 20 registers within 45 um), so the 177 gates of the
RTL become 537 gates and copies instead of 706, and the trim stage's power
swaps go down their whole candidate list. One `make signoff NUM_THREADS=8` in
a fresh clone of `929a61b` built every stage from an empty `build/` in
14,729 s. Its sign-off gave 46.46 mW on the workload (goal 46.91 mW, met
again) and 17.49 mW of standard cells (release 1.4: 18.04 mW, release 1.3:
17.63 mW), setup +31.0 ps at SS (`shift` +98.9 ps), hold +9.9 ps at FF in
both modes, clock skew 49.8 ps (goal 60 ps), mean clock arrival 281.9 ps,
port-register skew 19.3 ps, clock-pin slew 40.4 ps at TT, static IR drop
2.67%, 67,513 placed cells and 9,285.5 um2; every other check passed. Its
verdict was FAIL only because the pending row of `power_mw` no longer covered
a miss and `runs/signoff.csv` still held release 1.4's figures; that row is
gone and `signoff run --record` on the same clone renewed the file. The make
also stopped in `make records`, because `scripts/power_breakdown.py` refused
a cell whose internal power reads -9e-17 W, which the kit's internal power
tables allow; the script now refuses only negative switching power or
leakage. The own checks and 21 of 21 negative runs passed. CI (`.ci/run`) on
`929a61b`: 6 passed, 0 failed, 2,347 s. Two items stay open in
`signoff/pending`: the standard cells' power (17.49 mW against 16.5 mW) and
the layer target (straps on M5, M6 and M7). The RTL is frozen at `888c5c0`.
With the renewed pending list and record, sign-off on that clone gives SIGNOFF
OPEN: 27 passed, `goals` open on the standard cells' power alone, `lock` not
applicable outside this workspace (runs/release_1.5.rst). `signoff run signoff/itm.toml --release` on those files
fails on that goal alone (27 passed), since a release takes no open row.

Release 1.4 (runs/release_1.4.rst):

- The frame timing takes the width and the replay length from the count of
  accepted pairs, not from the cycle index of `pix_in_eol`, so an idle cycle in
  a line no longer adds a replayed pair or two pixels of width. A last line
  whose `pix_in_eof` comes `H - 1` cycles after its first pair is now
  replayed. Three bench tests send these frames; they fail on the release 1.3
  RTL and pass now (runs/broken_frame_timing.rst).
- No stage of `itm_sync` or `itm_reset_sync` is cloned. The clone report and
  the final clone record list the 18 stages and fail on a copy
  (runs/clone.rst).
- The power grid is described as built. Power on M8 and M9 alone, with via
  stacks down to the rails, broke the M8 and M9 rules at every stack
  (runs/power_grid_layers.rst).
- The interface specification and the specification give the block's
  behaviour for broken frames, the ring's time bounds and refusals, the
  `line` register, the reset windows and the clock stops, each in the section
  where a reader looks for it.
- The ECO stage moves a port register whose clock-pin slew is over the limit,
  and any register more than 25 ps from the mean arrival, off a trunk net to
  a leaf, and the trim stage speeds up the drivers of slow SE pins and takes
  cells with 20 ps of hold for setup (doc/plan.rst, Timing closure).

Release 1.3 against release 1.4, for every sign-off figure that moved:

| Figure | Release 1.3 (`3840d61`) | Release 1.4 |
|---|---|---|
| Setup at SS, `func` / `shift` | +31.1 / +73.6 ps | +31.1 / +59.2 ps |
| Setup at TT / FF | +153.2 / +210.0 ps | +147.1 / +199.5 ps |
| Hold at FF, both modes | +10.1 ps | +10.2 ps |
| Hold at SS / TT | +26.0 / +17.4 ps | +24.5 / +15.8 ps |
| Mean clock arrival at SS | 273.4 ps | 278.6 ps |
| Clock skew | 53.5 ps | 50.3 ps |
| Port-register skew, `func` / `shift`, largest over corners | 13.2 / 15.3 ps | 14.8 / 16.4 ps |
| Clock-pin slew at TT | 40.9 ps | 38.5 ps |
| Placed cells | 66,986 | 67,861 |
| Cell area | 9,263.9 um2 | 9,349.0 um2 |
| Utilization after routing | 59.8% | 60.1% |
| Wire length | 503,323 um | 507,087 um |
| Vias | 720,831 | 725,453 |
| Power on the workload, estimate | 46.59 mW | 47.01 mW |
| Standard cells' power: clock / combinational / sequential, estimate | 4.80 / 8.63 / 4.19 mW | 5.01 / 8.76 / 4.27 mW |
| Static IR drop, estimate | 2.85% (20.0 mV) | 2.85% (19.9 mV) |
| Stage spread | 184.0 ps | 152.9 ps |
| Register clones | 114 of 100 registers | 123 of 108 registers, no synchronizer stage |
| SLVT share | 7.6% | 9.2% |

Goals of release 1.1, as they stand:

| Goal | Bound | Release 1.0 (`d981e86`) | Release 1.1 (`c5ff4b2`) | Release 1.2 (`146db65`) | Release 1.3 (`3840d61`) | Release 1.4 | |
|---|---|---|---|---|---|---|---|
| Clock skew, largest over clocks, modes and corners | <= 60 ps | 116.3 ps | 58.1 ps | 58.1 ps | 53.5 ps | 50.3 ps | met |
| Mean clock arrival, largest over modes and corners | <= 300 ps | 354.9 ps | 361.8 ps | 361.8 ps | 273.4 ps | 278.6 ps | met |
| Placed cells | <= 75,000 | 80,390 | 76,964 | 76,965 | 66,986 | 67,861 | met |
| Cell area | <= 9,900 um2 | 10,501.1 um2 | 10,153.3 um2 | 10,153.4 um2 | 9,263.9 um2 | 9,349.0 um2 | met |
| Standard cells' power on the workload | <= 16.5 mW | 17.94 mW | 17.94 mW | 17.94 mW | 17.63 mW | 18.04 mW (release 1.5: 17.49 mW) | open |
| Power on the workload | <= release 1.0 | 46.91 mW | 46.90 mW | 46.90 mW | 46.59 mW | 47.01 mW (release 1.5: 46.46 mW) | met |
| Hold cells (`scripts/hold_buffers.tcl`) | <= 6,000 | 11,324 | 7,814 | 7,814 | 4,404 | 4,452 | met |

Every target of the specification, measured on release 1.4:

| Target | Limit | Measured (release 1.4) | From |
|---|---|---|---|
| Setup, `func`, 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted | >= 0 | +31.1 ps (TT +147.1, FF +199.5) | signoff slack |
| Hold, `func`, 10 ps uncertainty | >= 0 at FF | +10.2 ps at FF (SS +24.5, TT +15.8) | signoff slack |
| Scan shift at 100 MHz | setup and hold >= 0 | +59.2 ps at SS, +10.2 ps at FF | signoff slack |
| Ring clock, 100 MHz, asynchronous, 3% uncertainty | crossings bounded | pass | signoff crossings, slack |
| Pixel input, west, 400 ps | met | pass | signoff slack, placement |
| Pixel output, east, 500 ps | met | pass | signoff slack, placement |
| Fabric bus, south in 550 ps, north out 450 ps, matched order | met | pass | signoff slack, `scripts/floorplan_check.tcl` |
| Ring, west, 4 ns each way | met | pass | signoff slack |
| Port-register skew | 50 ps (5% of the period) | 14.8 ps in `func` at SS (16.4 ps in `shift` at FF) | signoff clocks |
| Clock-pin slew at TT | 60 ps | 38.5 ps | signoff clocks |
| Slew and capacitance | Liberty and SDC | pass, worst 0.286 ns against 0.32 ns | signoff electrical |
| Outline | 3:2, 54% at the start, die <= 31,000 um2 | 215.46 x 143.64 um, 30,949 um2, 54.0% at the start, 60.1% after routing | signoff goals, placement |
| Layers | signals M1 to M7, power M8 and M9 | **missed**: signals on M2 to M7 (977 um on M7), but power also on core-wide straps on M5, M6 and M7, which block 6.3%, 14.1% and 11.7% of those layers' tracks | signoff routing, grid, runs/power_grid_layers.rst |
| Static IR drop, 2 mW per SRAM | <= 3% per rail | 2.85% on VSS (19.9 mV) at the clock feeder of pixel SRAM 0, 2.64% on VDD (18.5 mV) at a hold cell, both in the channel of pixel SRAMs 0 and 1; estimate on the typical-only SRAM model | signoff ir |
| SLVT share | <= 35% of cells | 9.2% | `scripts/slvt_share.py` |
| Latency | exactly one line plus 16 cycles | 16 on every pair; proved by k-induction, the single-pair last line included | signoff goals, bench, `make prove` |
| Throughput | 2 Gpixel/s | 2.0 | signoff goals, bench `test=workload` |
| Stage balance | spread <= 250 ps | 152.9 ps (runs/stage_report.rst) | `scripts/stage_report.tcl` |
| Register clones | fanout and slack recorded, equivalence kept | 123 of 108 registers, no synchronizer stage (runs/clone.rst); signoff equiv passes | `make clone`, `make records`, signoff equiv |
| Full scan | every chain shifts its pattern | pass, 8 chains, 8,475 flops, chains regrouped by clock leaf | `scripts/scan_flush.py` |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.py` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make handoff`: also TT, `shift` models, the netlist with supplies and the chain list; views check passes | `scripts/views_check.py` |
| DRC, LVS, equivalence to the RTL and to its synthesis, gate-level simulation | signoff | pass | signoff |
| Bench, coverage, mutants | signoff bars | pass, 12 runs; lines 99.7%, branches 98.9%, mutants 29/30 and 19/20 | signoff |
| Power on the workload | | 46.46 mW (release 1.5), leakage 0.84 mW, estimate | signoff power |

Open points:

- 17.49 mW of standard cells against 16.5 mW, after four attempts (release
  1.5, layout of `929a61b`): the clock network draws 4.50 mW, combinational
  cells 8.71 mW and registers 4.27 mW. Gating the fabric pipe's data
  registers would save about 0.54 mW but needs a change of the RTL
  (runs/power_recovery.rst). The power on the workload, 46.46 mW, meets its
  goal again.
- Power on M8 and M9 alone is not met. A grid without the M5 to M7 straps needs
  M8 straps off the rows and narrow M9 straps, which was not measured.
- No synchronizer flop carries `dont_touch`, because OpenROAD then refuses every
  change to its pins, which the clock tree and the scan regrouping need. The
  clone records check the stages instead, and the ring clock's synchronizers
  have 8 or 9 hold cells between stages.
- A register moved off a trunk net is timed by the ECO stage's hold half and
  the trim stage only, since the move comes after the setup repair.
- The bench does not simulate `LANES = 4`, so the frame timing repair is
  proved and simulated at `LANES = 2` only. The proofs assume legal frames and
  do not cover the repaired cases, which the bench covers.
- The static IR drop reads 2.85% against 3%, and paths into and out of the
  SRAMs rest on their typical-only view, so their timing, the power and the IR
  drop are estimates.
- runs/clock_tree.rst and runs/hold_repair.rst still describe the build of
  release 1.3. On this build `make clock-reports` gives 4,452 hold cells and a
  clock tree whose skew at SS reads 52.8 ps, 2.5 ps above sign-off's.

Earlier releases are rebuilt from their own commits, each with an empty build
folder and one `make`: release 1.0 from `git checkout d981e86`
(runs/release_1.0.rst), release 1.1 from `git checkout c5ff4b2`
(runs/release_1.1.rst), release 1.2 from `git checkout 146db65`
(runs/release_1.2.rst) and release 1.3 from `git checkout 3840d61`
(runs/release_1.3.rst). The functional ECO stages of release 1.2 and the
patch back to release 1.1's RTL run at `146db65`; `eco/release_1.1_rtl.sha256`
stays in the tree, outside the build and CI. Runs and their records are in
`runs/`.

## Building

Tools needed on the machine: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout, Python 3 and OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the k-induction proofs, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place` | synthesis of `rtl/`, floorplan, scan swap, placement and chain stitching |
| `make clone` | the register clone stage and its report |
| `make finish` | clock tree with the clock gates split by placement, its balance and the scan regrouping, routing, the ECO stage, the threshold-flavour trim and the final database with GDS |
| `make views` | the LEF abstract, Liberty models of `func` and `shift` at SS, TT and FF, and the SDC of each mode and corner with its reference registers written out |
| `make handoff` | every view of the final layout in `build/handoff`, checked, with a figure table and a manifest (doc/integration.rst) |
| `make prove` | the k-induction proofs of the latency and the table swap |
| `make records` | the clone, stage, worst-path and flow-against-sign-off tables of the final layout, and the standard cells' power by unit and kind |
| `make clock-reports` | the clock tree by branch, hold cells by cause and stage, placed cells by kind |
| `make signoff` | every stage to GDS, the views, the whole sign-off run, the project's own checks and their negative runs, the records and the hand-off folder |
| `make` | the same as `make signoff`: every result from the committed files |

A stage reruns when the content of its inputs changes. Databases go to
`build/itm/STAGE/`.

## Own checks

`signoff` judges function, logic, timing, layout and the decks. The project's
scripts measure only what it does not: the scan flush through every chain
(`scripts/scan_flush.py`), a four-state reset simulation in Icarus
(`scripts/reset_xcheck.py`), the stage balance (`scripts/stage_report.tcl`),
the SLVT share (`scripts/slvt_share.py`), the floorplan and scan targets
(`scripts/floorplan_check.tcl`), the clone report with its synchronizer check
(`scripts/clone_report.tcl`, `scripts/clone_final.tcl`,
`scripts/synchronizers.tcl`), the views and the handed-off SDC
(`scripts/views_check.py`), the untouched routing of the ECO stage (`scripts/route_diff.py`), the standard
cells' power by unit and kind (`scripts/power_breakdown.py`,
`scripts/power_kinds.tcl`), the flow's slack against sign-off's
(`scripts/flow_paths.tcl`, `scripts/slack_compare.py`,
`scripts/worst_paths.py`), the clock tree by branch, hold cells and cell kinds
(`scripts/clock_tree_report.tcl`, `scripts/hold_buffers.tcl`,
`scripts/cell_kinds.tcl`) and the proofs (`formal/`). The block is flat, so
there is no separate flat-timing script. `make own-negative` runs each of
these checks on a broken copy of the build and passes only when every one
fails (tests/own).
