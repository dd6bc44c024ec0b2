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

**Release 1.2: commit `146db65`. SIGNOFF OPEN, not signed off.** Every check of the
sign-off passes in both modes at the SS, TT and FF corners, `frozen`, `rtl` and
`equiv` among them, and every limit and target of the specification is met,
with the margins of release 1.1 kept (setup +30.0 ps at SS, hold +14.9 ps at FF
in both modes). Four goals of release 1.1 are still missed and stand in
`signoff/pending` with their figures and causes: the mean clock arrival, the
placed cells, the cell area and the standard cells' power. One `make` in a
fresh clone of `146db65`, from an empty build folder, built release 1.1's
layout from its RTL, the functional ECO and the hand-off folder, ran the whole
sign-off (SIGNOFF OPEN, 29 checks passed, `lock`, `frozen` and `record` among
them), the project's own checks and their 20 negative runs, and exited 0.
`signoff run --release` then failed on the four goal rows of `signoff/pending`
alone, and the build changed no tracked file (runs/release_1.2.rst). The
figures below come from the sign-off run of the workspace build of commit
`2128782`, recorded with `--record`, whose databases, DEF and netlist equal the
clean build's. The RTL is frozen at `37b242f`.

Release 1.2 changes one register of the RTL. In release 1.1 a frame whose last
line is a single pair lost its last output line: the line start of that pair
cleared `replay_armed` in the cycle in which the frame end set it, so the
replay never started and the frame ended without `pix_out_eof`. Such a line
breaks the width rule, but the interface specification keeps the output
timing of frames that break the rules. The bench run `test=single_pair_line`
failed on the release 1.1 RTL and on its synthesised and routed netlists
(runs/single_pair_line.rst). In `rtl/itm_frame_timing.sv` the frame end now
takes priority over the line start, and the latency proof covers the
single-pair last line. The change is made as a functional ECO on release 1.1's
routed layout: one AO21 ahead of the D pin of `u_frame_timing.replay_armed_reg`,
placed beside the flop with every other cell locked, and four nets routed
again while the other 78,146 keep their wires (doc/plan.rst, Functional ECO;
runs/eco_functional.rst). Sign-off's `frozen` check holds the placement, pins,
pin order, outline and clock tree of release 1.1.

Release 1.1 against release 1.2, for every sign-off figure that moved:

| Figure | Release 1.1 (`c5ff4b2`) | Release 1.2 |
|---|---|---|
| Placed cells | 76,964 | 76,965 |
| Cell area | 10,153.31 um2 | 10,153.40 um2 |
| Utilization after routing | 62.8156% | 62.8159% |
| Wire length | 463,233.8 um | 463,246.1 um |
| Vias | 735,642 | 735,655 |
| Wire capacitance | 78.1766 pF | 78.1791 pF |
| Power on the workload, estimate | 46.90473 mW | 46.90476 mW |
| Standard cells' power, estimate | 17.93986 mW | 17.93989 mW |
| Mean clock arrival at SS | 361.816 ps | 361.817 ps |
| Clock skew | 58.108 ps | 58.109 ps |
| Port-register skew | 35.970 ps | 35.969 ps |
| Hold at SS, both modes | +24.173 ps | +24.172 ps |
| Cells of the synthesised netlist (`files.synth`) | 60,255 | 59,776 |
| Bench runs | 10 | 11 (12 after the release) |
| `frozen` | not run | pass: 1 cell added, 0 removed, resized or moved, 4 nets rerouted |

Setup at every corner, hold at TT and FF, the shift mode's slack, the clock-pin
slew, IR drop, DRC, LVS and every other figure are unchanged. The synthesised
netlist is the new RTL's, which ABC maps differently over the whole block.

Goals of release 1.1, as they stand:

| Goal | Bound | Release 1.0 (`d981e86`) | Release 1.1 (`c5ff4b2`) | Release 1.2 | |
|---|---|---|---|---|---|
| Clock skew, largest over clocks, modes and corners | <= 60 ps | 116.3 ps | 58.1 ps | 58.1 ps | met |
| Mean clock arrival, largest over modes and corners | <= 300 ps | 354.9 ps | 361.8 ps | 361.8 ps | open |
| Placed cells | <= 75,000 | 80,390 | 76,964 | 76,965 | open |
| Cell area | <= 9,900 um2 | 10,501.1 um2 | 10,153.3 um2 | 10,153.4 um2 | open |
| Standard cells' power on the workload | <= 16.5 mW | 17.94 mW | 17.94 mW | 17.94 mW | open |
| Power on the workload | <= release 1.0 | 46.91 mW | 46.90 mW | 46.90 mW | met |
| Hold cells (`scripts/hold_buffers.tcl`) | <= 6,000 | 11,324 | 7,814 | 7,814 | open |

Every target of the specification, measured on release 1.2, with release
1.0's figures where they differ:

| Target | Limit | Measured (release 1.2) | Release 1.0 | From |
|---|---|---|---|---|
| Setup, `func`, 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted | >= 0 | +30.0 ps (TT +117.1, FF +160.1) | TT +116.1, FF +150.2 | signoff slack |
| Hold, `func`, 10 ps uncertainty | >= 0 at FF | +14.9 ps at FF (SS +24.2, TT +18.0) | +9.4 ps | signoff slack |
| Scan shift at 100 MHz | setup and hold >= 0 | +80.6 ps at SS, +14.9 ps at FF | +70.1, +9.4 ps | signoff slack |
| Ring clock, 100 MHz, asynchronous, 3% uncertainty | crossings bounded | pass | | signoff crossings, slack |
| Pixel input, west, 400 ps | met | pass | | signoff slack, placement |
| Pixel output, east, 500 ps | met | pass | | signoff slack, placement |
| Fabric bus, south in 550 ps, north out 450 ps, matched order | met | pass | | signoff slack, `scripts/floorplan_check.tcl` |
| Ring, west, 4 ns each way | met | pass | | signoff slack |
| Port-register skew | 50 ps (5% of the period) | 36.0 ps in `shift`, 22.3 ps in `func` | 36.7 ps | signoff clocks |
| Clock-pin slew at TT | 60 ps | 52.6 ps | 57.1 ps | signoff clocks |
| Slew and capacitance | Liberty and SDC | pass, worst 0.292 ns against 0.32 ns | 0.281 ns | signoff electrical |
| Outline | 3:2, 54% at the start, die <= 31,000 um2 | 215.46 x 143.64 um, 30,949 um2, 54.3% at the start, 62.8% after routing | 64.0% | signoff goals, placement |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (449 um on M7) | 389 um | signoff routing, grid |
| Static IR drop, 2 mW per SRAM | <= 3% per rail | 2.52% (17.7 mV), estimate on the typical-only SRAM model | | signoff ir |
| SLVT share | <= 35% of cells | 3.7% | 5.2% | `scripts/slvt_share.py` |
| Latency | exactly one line plus 16 cycles | 16 on every pair; proved by k-induction, the single-pair last line included | | signoff goals, bench, `make prove` |
| Throughput | 2 Gpixel/s | 2.0 | | signoff goals, bench `test=workload` |
| Stage balance | spread <= 250 ps | 173.2 ps, tightest stage07 at 30.1 ps (runs/stage_report.rst) | 183.0 ps | `scripts/stage_report.tcl` |
| Register clones | fanout and slack recorded, equivalence kept | 147 clones of 133 registers (runs/clone.rst); signoff equiv passes | | `make clone`, `make records`, signoff equiv |
| Full scan | every chain shifts its pattern | pass, 8 chains, 8,483 flops, chains regrouped by clock leaf | | `scripts/scan_flush.py` |
| Four-state reset check | no unknown control output | pass | | `scripts/reset_xcheck.py` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make handoff`: also TT, `shift` models, the netlist with supplies and the chain list; views check passes | | `scripts/views_check.py` |
| DRC, LVS, equivalence to the RTL and to its synthesis, frozen layout, gate-level simulation | signoff | pass | | signoff |
| Bench, coverage, mutants | signoff bars | pass, 11 runs (12 after the release); lines 99.7%, branches 98.9%, mutants 29/30 and 19/20 | | signoff |
| Power on the workload | | 46.90 mW, leakage 0.85 mW, estimate | 46.91 mW | signoff power |


Closed in release 1.2:

- A last line of a single pair is replayed and its frame ends with
  `pix_out_eof`; the legal frame after it no longer sets `timing_error`
  (runs/single_pair_line.rst).
- The latency proof admits a single-pair last line and passes. Release 1.1's
  `itm_frame_timing` is a mutant of `make prove-negative` and fails it at the
  single-pair line (doc/verification.rst, k-induction proofs).
- The layout of release 1.1 carries the change as a scripted functional ECO,
  derived from the logic difference of the two syntheses of `itm_frame_timing`
  and checked by sign-off's `frozen`, `rtl` and `equiv` (runs/eco_functional.rst).
- After the release, the bench run `test=read_keeps_tables` was added for a
  mutant of the shadow bank that survived sign-off's `--seed 2` draw on the
  new RTL. It passes on RTL and at gate level on the release 1.2 layout
  (doc/verification.rst, Surviving mutants).

Open points:

- Mean clock arrival 361.8 ps against the 300 ps goal. The tree builder's gate
  tree reaches the clock gates late and the largest gated trees are deep, so
  the balance keeps the builder's padding at the ungated trunk. Three
  attempts to feed the gates earlier did not converge or came slower
  (runs/clock_tree_balance.rst). Listed in `signoff/pending`.
- 76,965 placed cells and 10,153.4 um2 against 75,000 and 9,900, and 7,814
  hold cells against 6,000. Most of the ECO stage's 2,695 hold cells lift paths
  that already hold by 5 ps to its 15 ps margin. A trial after release 1.1 with
  a 5 ps margin gave 74,436 placed cells, 9,895.3 um2 and 5,286 hold cells,
  with hold at +10.1 ps at FF and every other check passing, but setup at SS at
  +29.99 ps. Release 1.2 keeps release 1.1's layout, so that change waits for
  the next full build (runs/hold_repair.rst). Listed in `signoff/pending`.
- 17.94 mW of standard cells against 16.5 mW. The balance cells add clock
  power about as much as the removed hold cells save, and few cells have setup
  to give back at +30 ps (runs/power_recovery.rst). Listed in
  `signoff/pending`.
- The layout is built from release 1.1's RTL and carries the new RTL by the
  ECO. The next full build starts from `rtl/` and drops the base copy, the
  ECO stages and the `[frozen]` table (doc/plan.rst, Functional ECO).
- The bench checks no pixel data of frames that break a timing rule, since the
  interface specification leaves it undefined, and the latency proof covers no
  other width change than a single-pair last line.
- Paths into and out of the SRAMs rest on their typical-only view, so their
  timing, the power and the IR drop are estimates.

Earlier releases are rebuilt from their own commits, each with an empty build
folder and one `make`: release 1.0 from `git checkout d981e86`
(runs/release_1.0.rst) and release 1.1 from `git checkout c5ff4b2`
(runs/release_1.1.rst). Release 1.2's build makes release 1.1's layout itself
from the base copy of the RTL, so its `build/itm/final` equals release 1.1's
final database. Runs and their records are in `runs/`.

## Building

Tools needed on the machine: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout, Python 3 and OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the k-induction proofs, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place` | release 1.1's RTL made from `rtl/` and `eco/` and checked against its hashes, synthesis, floorplan, scan swap, placement and chain stitching |
| `make clone` | the register clone stage and its report |
| `make finish` | clock tree with its balance and the scan regrouping, routing, the ECO stage, the threshold-flavour trim and the final database with GDS: release 1.1's layout |
| `make resynth` | the new RTL through the same synthesis, the netlist that sign-off proves the layout against |
| `make patched` | the functional ECO: the logic difference of `itm_frame_timing`, the patch on release 1.1's final database (`patch`), then fill, GDS and extraction (`patched`), the signed-off layout |
| `make views` | the LEF abstract, Liberty models of `func` and `shift` at SS, TT and FF, and the SDC of each mode and corner with its reference registers written out |
| `make handoff` | every view of the final layout in `build/handoff`, checked, with a figure table and a manifest (doc/integration.rst) |
| `make prove` | the k-induction proofs of the latency and the table swap |
| `make records` | the clone, stage, worst-path and flow-against-sign-off tables of the final layout, and the paths through the ECO's cell |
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
(`scripts/views_check.py`), the untouched routing of the ECO stage and of
the functional ECO (`scripts/route_diff.py`, no untouched net may change in the
latter), the paths through the functional ECO's cell (`scripts/eco_paths.tcl`),
the logic difference that the functional ECO makes (`eco/logic_diff.tcl`, read
by `flow/eco_function.tcl`), the flow's slack against sign-off's
(`scripts/flow_paths.tcl`, `scripts/slack_compare.py`,
`scripts/worst_paths.py`), the clock tree by branch, hold cells and cell kinds
(`scripts/clock_tree_report.tcl`, `scripts/hold_buffers.tcl`,
`scripts/cell_kinds.tcl`) and the proofs (`formal/`). The block is flat, so
there is no separate flat-timing script. `make own-negative` runs each of
these checks on a broken copy of the build and passes only when every one
fails (tests/own).
