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

**Release 1.3: commit `3840d61`. SIGNOFF OPEN, not signed off.** The layout is
built again from `rtl/` as it stands, with no ECO base, and the outline, pins,
SRAM placement, power grid and floorplan are those of release 1.2. Every check
of the sign-off passes in both modes at the SS, TT and FF corners, `rtl`,
`equiv`, `drc` and `lvs` among them, every limit and target of the
specification is met, and three of the four open goals of release 1.1 are now
met: the mean clock arrival (273.4 ps against 300 ps, with 53.5 ps of skew),
the placed cells (66,986 against 75,000) and the cell area (9,263.9 um2
against 9,900 um2). The hold cells number 4,404 against 6,000. The standard
cells' power on the workload is still open at 17.63 mW against 16.5 mW after
its third attempt, and stands in `signoff/pending` with its figure and cause.
Setup keeps the +30 ps margin of release 1.2 (+31.1 ps at SS), and hold is
+10.1 ps at FF in both modes, above the ECO stage's 5 ps margin.
One `make` in a fresh clone of `3840d61`, from an empty build folder, built
the layout, the views and the hand-off folder, ran the whole sign-off (SIGNOFF
OPEN, 28 passed, `lock` and `record` among them), the project's own checks and
their 20 negative runs, and exited 0 in 8,556 s. `signoff run --release` then
failed on the power goal alone, and the build changed no tracked file. The
figures below come from the sign-off run of the build of commit `d910141`,
recorded with `--record`; every database, DEF and netlist of the release build
equals that build's, and its sign-off figures are the same
(runs/release_1.3.rst). The RTL is frozen at `37b242f`.

A first build of release 1.3, commit `e341f44`, placed the west and east pins
again from its own placement and moved 257 of them against release 1.2. It is
superseded by `3840d61`, which holds every pin where release 1.2 has it, and
which mends two flow faults and one electrical miss that the new placement
brought out (runs/release_1.3.rst, Pins and Builds).

Four changes make the release (runs/release_1.3.rst):

- Each clock gate of the RTL is split by placement into copies that drive
  groups of at most 20 registers within 30 um directly, so no tree lies below
  a gate and the builder no longer pads the ungated trunk (doc/plan.rst, Clock
  tree; runs/clock_tree_balance.rst; runs/clock_tree.rst).
- Global placement's timing-driven passes keep none of their buffers, which
  drew 2.70 mW in release 1.2 (runs/power_recovery.rst).
- The ECO stage repairs hold in `func` to 5 ps instead of 15 ps, and the trim
  stage reads the SDC again after its hold swaps, so that the port budgets
  count from the register that sign-off picks (runs/hold_repair.rst,
  doc/plan.rst, Timing closure). The ECO stage's hold half also buffers SE
  pins whose slew on extracted wires passes 280 ps.
- The place stage places the west and east pins from a list generated from
  release 1.2's layout (`flow/itm/pins_release_1.2.tsv`,
  `scripts/pins_from_def.py`), and the floorplan check compares every signal
  pin with it (doc/plan.rst, Floorplan).

Release 1.2 against release 1.3, for every sign-off figure that moved:

| Figure | Release 1.2 (`146db65`) | Release 1.3 |
|---|---|---|
| Mean clock arrival at SS | 361.8 ps | 273.4 ps |
| Clock skew | 58.1 ps | 53.5 ps |
| Clock-pin slew at TT | 52.6 ps | 40.9 ps |
| Port-register skew, `shift` / `func` | 36.0 / 22.3 ps | 15.3 / 13.2 ps |
| Setup at SS, `func` / `shift` | +30.0 / +80.6 ps | +31.1 / +73.6 ps |
| Setup at TT / FF | +117.1 / +160.1 ps | +153.2 / +210.0 ps |
| Hold at FF, both modes | +14.9 ps | +10.1 ps |
| Hold at SS / TT | +24.2 / +18.0 ps | +26.0 / +17.4 ps |
| Placed cells | 76,965 | 66,986 |
| Cell area | 10,153.4 um2 | 9,263.9 um2 |
| Hold cells (`scripts/hold_buffers.tcl`) | 7,814 | 4,404 |
| Clock buffers and gates | 1,759 (177 gates) | 1,188 (647 gates) |
| Utilization after routing | 62.8% | 59.8% |
| Wire length | 463,246 um | 503,323 um |
| Vias | 735,655 | 720,831 |
| Power on the workload, estimate | 46.90 mW | 46.59 mW |
| Standard cells' power: clock / combinational / sequential, estimate | 4.19 / 9.49 / 4.25 mW | 4.80 / 8.63 / 4.19 mW |
| Static IR drop, estimate | 2.52% (17.7 mV) | 2.85% (20.0 mV) |
| Stage spread | 173.2 ps | 184.0 ps |
| Register clones | 147 of 133 registers | 114 of 100 registers |
| SLVT share | 3.7% | 7.6% |

Goals of release 1.1, as they stand:

| Goal | Bound | Release 1.0 (`d981e86`) | Release 1.1 (`c5ff4b2`) | Release 1.2 (`146db65`) | Release 1.3 | |
|---|---|---|---|---|---|---|
| Clock skew, largest over clocks, modes and corners | <= 60 ps | 116.3 ps | 58.1 ps | 58.1 ps | 53.5 ps | met |
| Mean clock arrival, largest over modes and corners | <= 300 ps | 354.9 ps | 361.8 ps | 361.8 ps | 273.4 ps | met |
| Placed cells | <= 75,000 | 80,390 | 76,964 | 76,965 | 66,986 | met |
| Cell area | <= 9,900 um2 | 10,501.1 um2 | 10,153.3 um2 | 10,153.4 um2 | 9,263.9 um2 | met |
| Standard cells' power on the workload | <= 16.5 mW | 17.94 mW | 17.94 mW | 17.94 mW | 17.63 mW | open |
| Power on the workload | <= release 1.0 | 46.91 mW | 46.90 mW | 46.90 mW | 46.59 mW | met |
| Hold cells (`scripts/hold_buffers.tcl`) | <= 6,000 | 11,324 | 7,814 | 7,814 | 4,404 | met |

Every target of the specification, measured on release 1.3:

| Target | Limit | Measured (release 1.3) | From |
|---|---|---|---|
| Setup, `func`, 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted | >= 0 | +31.1 ps (TT +153.2, FF +210.0) | signoff slack |
| Hold, `func`, 10 ps uncertainty | >= 0 at FF | +10.1 ps at FF (SS +26.0, TT +17.4) | signoff slack |
| Scan shift at 100 MHz | setup and hold >= 0 | +73.6 ps at SS, +10.1 ps at FF | signoff slack |
| Ring clock, 100 MHz, asynchronous, 3% uncertainty | crossings bounded | pass | signoff crossings, slack |
| Pixel input, west, 400 ps | met | pass | signoff slack, placement |
| Pixel output, east, 500 ps | met | pass | signoff slack, placement |
| Fabric bus, south in 550 ps, north out 450 ps, matched order | met | pass | signoff slack, `scripts/floorplan_check.tcl` |
| Ring, west, 4 ns each way | met | pass | signoff slack |
| Port-register skew | 50 ps (5% of the period) | 15.3 ps in `shift`, 13.2 ps in `func` | signoff clocks |
| Clock-pin slew at TT | 60 ps | 40.9 ps | signoff clocks |
| Slew and capacitance | Liberty and SDC | pass, worst 0.280 ns against 0.32 ns | signoff electrical |
| Outline | 3:2, 54% at the start, die <= 31,000 um2 | 215.46 x 143.64 um, 30,949 um2, 54.3% at the start, 59.8% after routing | signoff goals, placement |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (1,217 um on M7) | signoff routing, grid |
| Static IR drop, 2 mW per SRAM | <= 3% per rail | 2.85% on both rails (20.0 mV), at the clock feeders of the pixel SRAMs 0 and 1 on the north edge; estimate on the typical-only SRAM model | signoff ir |
| SLVT share | <= 35% of cells | 7.6% | `scripts/slvt_share.py` |
| Latency | exactly one line plus 16 cycles | 16 on every pair; proved by k-induction, the single-pair last line included | signoff goals, bench, `make prove` |
| Throughput | 2 Gpixel/s | 2.0 | signoff goals, bench `test=workload` |
| Stage balance | spread <= 250 ps | 184.0 ps, tightest stage09 at 31.1 ps (runs/stage_report.rst) | `scripts/stage_report.tcl` |
| Register clones | fanout and slack recorded, equivalence kept | 114 clones of 100 registers (runs/clone.rst); signoff equiv passes | `make clone`, `make records`, signoff equiv |
| Full scan | every chain shifts its pattern | pass, 8 chains, 8,450 flops, chains regrouped by clock leaf | `scripts/scan_flush.py` |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.py` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make handoff`: also TT, `shift` models, the netlist with supplies and the chain list; views check passes | `scripts/views_check.py` |
| DRC, LVS, equivalence to the RTL and to its synthesis, gate-level simulation | signoff | pass | signoff |
| Bench, coverage, mutants | signoff bars | pass, 12 runs; lines 99.7%, branches 98.9%, mutants 29/30 and 19/20 | signoff |
| Power on the workload | | 46.59 mW, leakage 0.85 mW, estimate | signoff power |

Closed in release 1.3:

- The layout carries the release 1.2 RTL from synthesis on. The functional
  ECO stages, the base copy of release 1.1's RTL and the `[frozen]` table have
  left the build (doc/plan.rst, Functional ECO).
- Mean clock arrival, placed cells, cell area and hold cells meet their goals.
- The outline, every pin, the SRAM placement and the power grid are those of
  release 1.2, and the abstract `itm.lef` is byte-identical to release 1.2's
  (doc/integration.rst, Release 1.3).

Open points:

- 17.63 mW of standard cells against 16.5 mW, after three attempts. The
  placement buffers fell from 2.70 to 0.38 mW, but their drivers and the
  longer wires took back most of it, and the tree that feeds the 647 gate
  copies draws 2.30 mW every cycle, so the clock power rose from 4.19 to
  4.80 mW. Gating the fabric pipe's 576 data registers and the other ungated
  registers on their load enables would save about 0.65 to 0.92 mW on the
  release 1.2 breakdown, but needs a change of the RTL and puts port registers
  behind a clock gate (runs/power_recovery.rst). Listed in `signoff/pending`.
- The static IR drop reads 2.85% against 3% at the feeders of the SRAM clock
  pins on the north edge, up from 2.52%.
- The bench checks no pixel data of frames that break a timing rule, since the
  interface specification leaves it undefined, and the latency proof covers no
  other width change than a single-pair last line.
- Paths into and out of the SRAMs rest on their typical-only view, so their
  timing, the power and the IR drop are estimates.

Earlier releases are rebuilt from their own commits, each with an empty build
folder and one `make`: release 1.0 from `git checkout d981e86`
(runs/release_1.0.rst), release 1.1 from `git checkout c5ff4b2`
(runs/release_1.1.rst) and release 1.2 from `git checkout 146db65`
(runs/release_1.2.rst). Runs and their records are in `runs/`.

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
(`scripts/floorplan_check.tcl`), the clone report (`scripts/clone_report.tcl`,
`scripts/clone_final.tcl`), the views and the handed-off SDC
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
