# Tarantella-ITM

`itm` is the inverse tone-mapping reconstructor of a 4K TV display pipe. It
rebuilds 12-bit PQ HDR video from a tone-mapped 10-bit YCbCr 4:4:4 picture,
two pixels a cycle at 1.0 GHz, with a 3 x 15 local luma average, a
piecewise-linear luma curve, a gain table indexed by the average, a chroma
table and a 3x3 output matrix. Tables arrive over the register ring and swap at
start of frame. The block is one flat level on ASAP7 with six 256 x 128
line-buffer SRAMs.

![routed layout](runs/itm_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
ring protocol are in [doc/interface.rst](doc/interface.rst), and the review
findings with their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The first whole sign-off run on the routed
GDS ends in SIGNOFF FAIL with 24 checks passed and four failed (crossings,
slack, clocks, electrical). Its figures below come from the routed block of
commit `2dc85c5` (RTL of `2266e2f`). The commits after it change the shadow
bank's crossing, buffer `scan_en` and link the clone flops into the scan
chains. Those fixes have not been through a whole run yet, so the routed
figures are one rebuild behind the sources.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, `func`, SS 0.63 V 100 C, 5% OCV, extracted | >= 0 | +5.9 ps (TT +157.6, FF +211.7) | signoff slack |
| Setup, `shift` | >= 0 | +433 ps at SS | signoff slack |
| Hold, `func` | >= 0 | -1.7 ps at FF, 2 endpoints (open) | signoff slack |
| Hold, `shift` | >= 0 | -166.6 ps at FF, scan ports (open) | signoff slack |
| Port-register skew | 50 ps | 60.6 ps at SS, one register (open) | signoff clocks |
| Slew and capacitance | Liberty and SDC | `scan_en` tree unbuffered, 8,685 pins (open) | signoff electrical |
| Clock-domain crossings | listed schemes | shadow bank load registers not qualified (open) | signoff crossings |
| Throughput | >= 2.0 Gpixel/s | 2.0 | signoff goals, bench `test=workload` |
| Latency beyond one line | <= 32 cycles | 16, exact on every pair | signoff goals, bench |
| Static IR drop | <= 3% per rail | 2.53% (17.7 mV), estimate on the typical-only SRAM model | signoff ir |
| Power on the workload | | 46.6 mW, estimate | signoff power |
| Signals on M1 to M7 | M7 | 425 um on M7, none above | signoff routing |
| DRC, LVS, equivalence, gate-level simulation | signoff | pass | signoff |
| Bench, coverage, mutants | signoff bars | pass; lines 99.7%, branches 98.9%, mutants 29/30 and 19/20 | signoff |
| Stage balance | spread <= 250 ps | 185.7 ps on the routed block | `scripts/stage_report.tcl` |
| SLVT share | <= 35% | 4.7% | `scripts/slvt_share.py` |
| Utilization at the start | 54%, 3:2 outline | 54.3%, 215.5 x 143.6 um | `make floorplan` |
| Register clones | equivalence kept, fanout and slack recorded | 168 clones; signoff equiv passes | `make clone`, signoff equiv |
| Scan flush | every chain returns its pattern | fails on the routed netlist (clones in no chain); passes on the trial clone netlist with the fix | `scripts/scan_flush.py` |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.py` |
| Placed cells | about 50,000 | 76,304 | signoff placement |

The scripted ECO stage on the routed database (for the last hold and skew
misses) is not written yet, and `make signoff` has not been run end to end
from a clean checkout; the whole run above was made stage by stage.

`LANES` stays at 2: one lane would come nearer the planned 50,000 cells but
halve the throughput (runs/synth_first.rst). The open items stand in
`signoff/pending` with their figures. Runs and their records are in `runs/`.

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
