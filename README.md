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

**Release 1.0: commit `d981e86`. SIGNOFF PASS.** One `make` in a fresh clone
of `d981e86`, from an empty build folder, built every stage to GDS and the
hand-off folder, and passed the whole sign-off (29 checks, `lock` and the
outline goal among them, in both modes at the SS, TT and FF corners), the
project's own checks and their negative runs. `signoff run --release` then
passed, and the build changed no tracked file (runs/release_1.0.rst). Its
databases, DEF and netlist are byte-identical to the workspace build of commit
`9e30ac9` (flow of `c6b53ca`), whose sign-off run, repeated with `--record`, gave the figures
below. The RTL is frozen at `12b0b60`. `signoff/pending` is empty.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, `func`, 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted | >= 0 | +30.0 ps (TT +116.1, FF +150.2) | signoff slack |
| Hold, `func`, 10 ps uncertainty | >= 0 at FF | +9.4 ps at FF (SS +25.4, TT +15.8) | signoff slack |
| Scan shift at 100 MHz | setup and hold >= 0 | +70.1 ps at SS, +9.4 ps at FF | signoff slack |
| Ring clock, 100 MHz, asynchronous, 3% uncertainty | crossings bounded | pass | signoff crossings, slack |
| Pixel input, west, 400 ps | met | pass | signoff slack, placement |
| Pixel output, east, 500 ps | met | pass | signoff slack, placement |
| Fabric bus, south in 550 ps, north out 450 ps, matched order | met | pass | signoff slack, `scripts/floorplan_check.tcl` |
| Ring, west, 4 ns each way | met | pass | signoff slack |
| Port-register skew | 50 ps (5% of the period) | 36.7 ps at SS | signoff clocks |
| Clock-pin slew at TT | 60 ps | 57.1 ps | signoff clocks |
| Clock skew, insertion at SS | | 116.3 ps, 354.9 ps (runs/clock_tree.rst) | signoff clocks |
| Slew and capacitance | Liberty and SDC | pass, worst SE pin 0.281 ns against 0.32 ns | signoff electrical |
| Outline | 3:2, 54% at the start, die <= 31,000 um2 | 215.46 x 143.64 um, 30,949 um2, 54.3% at the start, 64.0% after routing | signoff goals, placement |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (389 um on M7) | signoff routing, grid |
| Static IR drop, 2 mW per SRAM | <= 3% per rail | 2.52% (17.7 mV), estimate on the typical-only SRAM model | signoff ir |
| SLVT share | <= 35% of cells | 5.2% | `scripts/slvt_share.py` |
| Latency | exactly one line plus 16 cycles | 16 on every pair; proved by k-induction | signoff goals, bench, `make prove` |
| Throughput | 2 Gpixel/s | 2.0 | signoff goals, bench `test=workload` |
| Stage balance | spread <= 250 ps | 183.0 ps, tightest stage09 at 30.0 ps (runs/stage_report.rst) | `scripts/stage_report.tcl` |
| Register clones | fanout and slack recorded, equivalence kept | 147 clones of 133 registers (runs/clone.rst); signoff equiv passes | `make clone`, `make records`, signoff equiv |
| Full scan | every chain shifts its pattern | pass, 8 chains, 8,483 flops | `scripts/scan_flush.py` |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.py` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make handoff`: also TT, `shift` models and the netlist with supplies; views check passes | `scripts/views_check.py` |
| DRC, LVS, equivalence, gate-level simulation | signoff | pass | signoff |
| Bench, coverage, mutants | signoff bars | pass; lines 99.7%, branches 98.9%, mutants 29/30 and 19/20 | signoff |
| Placed cells | about 80,000 at `LANES = 2` | 80,390 | signoff placement, `make cell-kinds` |
| Power on the workload | | 46.9 mW, leakage 0.86 mW, estimate | signoff power |

Closed:

- The ECO stage routes only the nets that it touched. Extraction had dropped
  the router's patches from the database it then routed. 77,020 of 77,158
  untouched nets keep their wires exactly, and the router moved parts of 138
  aside (runs/eco_incremental.rst).
- Every step that repairs or trims timing on the routed block reads one
  corner as sign-off does. The ten worst setup paths at SS and hold paths at
  FF agree with sign-off within 0.01 ps in both modes. The hold repair now
  reaches the port paths, which lie at +15.2 ps and above
  (runs/timer_agreement.rst).
- The planned size is about 80,000 placed cells at `LANES = 2`, with a table by
  kind (doc/plan.rst, Floorplan).
- The fixed latency and the frame-boundary table swap are proved by k-induction
  on the control logic, and each proof fails on its mutated copies
  (runs/proofs.rst).

Open points, none of them a failing check:

- The clock tree gives 116 ps of skew between its clock-gate branches, and
  the flow adds 11,324 hold cells, 7,453 of them on scan links, most between
  flops on different branches. Scan links regrouped by clock leaf after the
  tree cut the tree stage's hold cells on scan links from 3,141 to 1,308 in
  one trial, which was not carried to sign-off. This is the first open point
  after release 1.0 (runs/clock_tree.rst).
- A frame whose last line has a single pair loses its last output line. Such a
  line lies outside the specified widths, but the interface specification keeps
  the output timing of frames that break the rules. The RTL is frozen, so it is
  not changed (doc/verification.rst, k-induction proofs).
- The clock tree and route stages still repair on estimates with both corners
  loaded. The ECO and trim stages, which decide the final timing, read one
  corner.
- The ECO stage keeps 10 ps of setup and 15 ps of hold margin, which the
  second full route needed. With the untouched wires in place a smaller hold
  margin would save hold cells. It was not tried.
- Paths into and out of the SRAMs rest on their typical-only view, so their
  timing, the power and the IR drop are estimates.

Runs and their records are in `runs/`, where the RTL freeze is also declared.

## Building

Tools needed on the machine: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout, Python 3 and OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the k-induction proofs, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching |
| `make clone` | the register clone stage and its report |
| `make finish` | clock tree, routing, the ECO stage, the threshold-flavour trim and the final database with GDS |
| `make views` | the LEF abstract, Liberty models of `func` and `shift` at SS, TT and FF, and the SDC of each mode and corner with its reference registers written out |
| `make handoff` | every view of the final layout in `build/handoff`, checked, with a figure table and a manifest (doc/integration.rst) |
| `make prove` | the k-induction proofs of the latency and the table swap |
| `make records` | the clone, stage, worst-path and flow-against-sign-off tables of the final layout |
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
(`scripts/views_check.py`), the untouched routing of the ECO stage
(`scripts/route_diff.py`), the flow's slack against sign-off's
(`scripts/flow_paths.tcl`, `scripts/slack_compare.py`,
`scripts/worst_paths.py`), the clock tree by branch, hold cells and cell kinds
(`scripts/clock_tree_report.tcl`, `scripts/hold_buffers.tcl`,
`scripts/cell_kinds.tcl`) and the proofs (`formal/`). The block is flat, so
there is no separate flat-timing script. `make own-negative` runs each of
these checks on a broken copy of the build and passes only when every one
fails (tests/own).
