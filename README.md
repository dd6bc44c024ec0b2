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

**Release 1.5: layout of commit `929a61b`. SIGNOFF OPEN, not signed off.**
Every figure below comes from one `make signoff NUM_THREADS=8` in a fresh
clone of `929a61b`, its sign-off run, and `make records`, `make clock-reports`
and `make handoff` on that build at commit `c11902c`, unless a row names
another build. Sign-off gives SIGNOFF OPEN: 27 checks pass, timing in both
modes at SS, TT and FF among them, and `goals` is open on the standard cells'
power alone (17.49 mW against 16.5 mW). `signoff run signoff/itm.toml
--release` fails on that goal alone, since a release takes no open row. The
layer target is missed as well, because the power grid has straps on M5, M6
and M7. Both stand in `signoff/pending` with their figures and causes. The own
checks pass, and each of the 21 fails on its broken copy of the build (`make
own-negative`). One `make signoff` in a fresh clone of `c11902c` exited 0 in
14,257 s with the same final netlist, DEF and sign-off figures. CI (`.ci/run`)
passed on `929a61b` (2,347 s) and on `c11902c` (2,731 s). The RTL is frozen at
`888c5c0`.

Release 1.5 changes two flow steps against release 1.4 (runs/release_1.5.rst):

- The clock gate split merges a group of fewer than six registers into its
  nearest sibling (at most 20 registers within 45 um), so the 177 gates of the
  RTL become 537 gates and copies instead of 706.
- The trim stage's power swaps go down their whole candidate list in batches,
  and a batch that costs setup is halved until it fits or is dropped.

Release 1.4 against release 1.5, for every figure that moved:

| Figure | Release 1.4 (`83c4117`) | Release 1.5 (`929a61b`) |
|---|---|---|
| Setup at SS, `func` / `shift` | +31.1 / +59.2 ps | +31.0 / +98.9 ps |
| Setup at TT / FF | +147.1 / +199.5 ps | +150.1 / +201.7 ps |
| Hold at FF, both modes | +10.2 ps | +9.9 ps |
| Hold at SS / TT | +24.5 / +15.8 ps | +23.8 / +16.5 ps |
| Mean clock arrival at SS | 278.6 ps | 281.9 ps |
| Clock skew | 50.3 ps | 49.8 ps |
| Port-register skew, `func` / `shift`, largest over corners | 14.8 / 16.4 ps | 16.4 / 19.3 ps |
| Clock-pin slew at TT | 38.5 ps | 40.4 ps |
| Placed cells | 67,861 | 67,513 |
| Clock gates and copies | 706 | 537 |
| Hold cells | 4,452 | 4,357 |
| Cell area | 9,349.0 um2 | 9,285.5 um2 |
| Utilization after routing | 60.1% | 59.9% |
| Wire length | 507,087 um | 508,158 um |
| Vias | 725,453 | 723,131 |
| Power on the workload, estimate | 47.01 mW | 46.46 mW |
| Standard cells' power: clock / combinational / sequential, estimate | 5.01 / 8.76 / 4.27 mW | 4.50 / 8.71 / 4.27 mW |
| Static IR drop, estimate | 2.85% (19.9 mV) | 2.67% (18.7 mV) |
| Stage spread | 152.9 ps | 145.5 ps |
| SLVT share | 9.2% | 6.6% |

Register clones are unchanged (123 of 108 registers, no synchronizer stage),
since placement and the clone stage are the same as in release 1.4.

Goals of release 1.1, as they stand:

| Goal | Bound | Release 1.0 (`d981e86`) | Release 1.1 (`c5ff4b2`) | Release 1.2 (`146db65`) | Release 1.3 (`3840d61`) | Release 1.4 (`83c4117`) | Release 1.5 (`929a61b`) | |
|---|---|---|---|---|---|---|---|---|
| Clock skew, largest over clocks, modes and corners | <= 60 ps | 116.3 ps | 58.1 ps | 58.1 ps | 53.5 ps | 50.3 ps | 49.8 ps | met |
| Mean clock arrival, largest over modes and corners | <= 300 ps | 354.9 ps | 361.8 ps | 361.8 ps | 273.4 ps | 278.6 ps | 281.9 ps | met |
| Placed cells | <= 75,000 | 80,390 | 76,964 | 76,965 | 66,986 | 67,861 | 67,513 | met |
| Cell area | <= 9,900 um2 | 10,501.1 um2 | 10,153.3 um2 | 10,153.4 um2 | 9,263.9 um2 | 9,349.0 um2 | 9,285.5 um2 | met |
| Standard cells' power on the workload | <= 16.5 mW | 17.94 mW | 17.94 mW | 17.94 mW | 17.63 mW | 18.04 mW | 17.49 mW | **missed** |
| Power on the workload | <= release 1.0 | 46.91 mW | 46.90 mW | 46.90 mW | 46.59 mW | 47.01 mW | 46.46 mW | met |
| Hold cells (`scripts/hold_buffers.tcl`) | <= 6,000 | 11,324 | 7,814 | 7,814 | 4,404 | 4,452 | 4,357 | met |

Every target of the specification, measured on release 1.5:

| Target | Limit | Measured (release 1.5) | From |
|---|---|---|---|
| Setup, `func`, 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted | >= 0 | +31.0 ps (TT +150.1, FF +201.7) | signoff slack |
| Hold, `func`, 10 ps uncertainty | >= 0 at FF | +9.9 ps at FF (SS +23.8, TT +16.5) | signoff slack |
| Scan shift at 100 MHz | setup and hold >= 0 | +98.9 ps at SS, +9.9 ps at FF | signoff slack |
| Ring clock, 100 MHz, asynchronous, 3% uncertainty | crossings bounded | pass | signoff crossings, slack |
| Pixel input, west, 400 ps | met | pass | signoff slack, placement |
| Pixel output, east, 500 ps | met | pass | signoff slack, placement |
| Fabric bus, south in 550 ps, north out 450 ps, matched order | met | pass | signoff slack, `scripts/floorplan_check.tcl` |
| Ring, west, 4 ns each way | met | pass | signoff slack |
| Port-register skew | 50 ps (5% of the period) | 16.4 ps in `func` at SS (19.3 ps in `shift` at SS) | signoff clocks |
| Clock-pin slew at TT | 60 ps | 40.4 ps | signoff clocks |
| Slew and capacitance | Liberty and SDC | pass, worst 0.289 ns against 0.32 ns | signoff electrical |
| Outline | 3:2, 54% at the start, die <= 31,000 um2 | 215.46 x 143.64 um, 30,949 um2, 54.4% at the floorplan, 59.9% after routing | signoff goals, placement |
| Layers | signals M1 to M7, power M8 and M9 | **missed**: signals on M2 to M7 (1,121 um on M7), but power also on core-wide straps on M5, M6 and M7, which block 6.3%, 14.1% and 11.7% of those layers' tracks | signoff routing, grid, runs/power_grid_layers.rst |
| Static IR drop, 2 mW per SRAM | <= 3% per rail | 2.67% on VDD (18.7 mV) and 2.62% on VSS (18.4 mV), both at the clock feeder of pixel SRAM 0; estimate on the typical-only SRAM model | signoff ir |
| SLVT share | <= 35% of cells | 6.6% | `scripts/slvt_share.py` |
| Latency | exactly one line plus 16 cycles | 16 on every pair; proved by k-induction, the single-pair last line included | signoff goals, bench, `make prove` |
| Throughput | 2 Gpixel/s | 2.0 | signoff goals, bench `test=workload` |
| Stage balance | spread <= 250 ps | 145.5 ps (runs/stage_report.rst) | `scripts/stage_report.tcl` |
| Register clones | fanout and slack recorded, equivalence kept | 123 of 108 registers, no synchronizer stage (runs/clone.rst); signoff equiv passes | `make clone`, `make records`, signoff equiv |
| Full scan | every chain shifts its pattern | pass, 8 chains, 8,475 flops, chains regrouped by clock leaf | `scripts/scan_flush.py` |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.py` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make handoff`: also TT, `shift` models, the netlist with supplies and the chain list; views check passes | `scripts/views_check.py` |
| DRC, LVS, equivalence to the RTL and to its synthesis, gate-level simulation | signoff | pass | signoff |
| Bench, coverage, mutants | signoff bars | pass, 12 runs; lines 99.7%, branches 98.9%, mutants 29/30 and 19/20 | signoff |
| Power on the workload | | 46.46 mW, leakage 0.84 mW, estimate | signoff power |

Open points:

- 17.49 mW of standard cells against 16.5 mW, after four attempts: the clock
  network draws 4.50 mW, combinational cells 8.71 mW and registers 4.27 mW.
  Gating the fabric pipe's data registers would save about 0.53 mW but needs
  a change of the RTL (runs/power_recovery.rst).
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
- Paths into and out of the SRAMs rest on their typical-only view, so their
  timing, the power and the IR drop are estimates.
- `make clock-reports` reads every `clk` register pin 4.1 to 11.5 ps later
  than sign-off does at SS (2.2 to 5.3 ps at FF), on the same pins and the
  same parasitics, so it gives a skew of 55.2 ps and a mean arrival of
  289.1 ps against sign-off's 49.8 ps and 281.9 ps. Which difference between
  the two timing sessions causes the offset was not traced
  (runs/clock_tree.rst). The goals are judged on sign-off's figures.

Release 1.4 repaired the frame timing of broken frames
(runs/broken_frame_timing.rst), kept every synchronizer stage out of register
cloning and moved registers with a late or slow clock pin off the clock trunk
(runs/release_1.4.rst). Earlier releases are rebuilt from their own commits,
each with an empty build folder and one `make`: release 1.0 from `git
checkout d981e86` (runs/release_1.0.rst), release 1.1 from `git checkout
c5ff4b2` (runs/release_1.1.rst), release 1.2 from `git checkout 146db65`
(runs/release_1.2.rst), release 1.3 from `git checkout 3840d61`
(runs/release_1.3.rst) and release 1.4 from `git checkout 83c4117`, the
layout of `7959533` (runs/release_1.4.rst). The functional ECO stages of
release 1.2 and the patch back to release 1.1's RTL run at `146db65`;
`eco/release_1.1_rtl.sha256` stays in the tree, outside the build and CI.
Runs and their records are in `runs/`.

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
