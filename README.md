# Tarantella-ITM

`itm` is the inverse tone-mapping reconstructor of a 4K TV display pipe. It
rebuilds 12-bit PQ HDR video from a tone-mapped 10-bit YCbCr 4:4:4 picture,
two pixels a cycle at 1.0 GHz, with a 3 x 15 local luma average, a
piecewise-linear luma curve, a gain table indexed by the average, a chroma
table and a 3x3 output matrix. Tables arrive over the register ring and swap at
start of frame. The block is one flat level on ASAP7 with six 256 x 128
line-buffer SRAMs.

![placed layout](runs/itm_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
ring protocol are in [doc/interface.rst](doc/interface.rst), and the review
findings with their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The figures below come from commit
`0857139` (RTL of `2266e2f`). The RTL, model and testbench are complete at `LANES = 2`, and
the flow runs through placement and register cloning on a scripted floorplan.
Clock tree, routing and the full sign-off run are open.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, `func`, SS 0.63 V 100 C, 5% OCV | WNS >= 0 | -5.4 ps, TNS -15.3 ps (estimate, no extraction) | `make cts` |
| Hold at FF | >= 0 | +4.8 ps (flow timer, both corners loaded) | `make cts` |
| Throughput | >= 2.0 Gpixel/s | 2.0 (`pixels_per_cycle` 2.000 at 1.0 GHz) | bench `test=workload` |
| Latency beyond one line | <= 32 cycles | 16, exact on every pair | bench `test=workload` |
| Stage balance | spread <= 250 ps | 240.4 ps (stage09 -8.1 ps, stage06 +232.4 ps) | stage report on `make place` |
| SLVT share | <= 35% | 1.1% | `scripts/slvt_share.py` on `make place` |
| Utilization at the start | 54%, 3:2 outline | 54.3%, 3:2 | `make floorplan` |
| Placed cells | about 50,000 | 72,400 placed, 80,400 after the clock tree | `make place`, `make cts` |
| Register clones | equivalence kept | 168 clones listed with fanout and slack before and after; equivalence not yet run | `make clone` |
| Bench, mutants, coverage | signoff bars | pass | `signoff run --only lock,design,bench,mutants,coverage` |
| Static IR drop | <= 3% per rail | not yet measured | |
| Port skew, signals on M1-M7, DRC, LVS | signoff | not yet measured | |

## Building

Tools needed on the machine: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching |
| `make clone` | the register clone stage and its report |
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks |

A stage reruns when the content of its inputs changes. Databases go to
`build/itm/STAGE/`.

## Own checks

`signoff` judges function, logic, timing, layout and the decks. The project's
scripts measure only what it does not: the scan flush through every chain
(`scripts/scan_flush.py`), a four-state reset simulation in Icarus
(`scripts/reset_xcheck.py`), the stage balance report
(`scripts/stage_report.tcl`), the SLVT share (`scripts/slvt_share.py`), the
floorplan and scan targets (`scripts/floorplan_check.tcl`) and the clone
report (`scripts/clone_report.tcl`). The block is flat, so there is no separate
flat-timing script.
