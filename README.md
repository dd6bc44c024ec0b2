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

The block is **not signed off**. The latest whole sign-off run, on the GDS
that `make signoff` built from commit `000654b` (RTL frozen at `12b0b60`),
ends in SIGNOFF FAIL with 27 checks passed. Setup and hold pass in `func` and
`shift` at every corner, and so do the clocks, crossings, DRC, LVS,
equivalence and IR drop. Two checks fail:

- `electrical`: one clone flop's SE pin (`u_table_bank.matrix[39]_reg_clone1`)
  reaches 0.3221 ns of slew at SS against 0.32 ns. The ECO stage now gives
  such SE pins a buffer of their own, which has not been through a whole run
  yet.
- `record`: `runs/signoff.csv` still holds the figures of the first run.

Figures from that run:

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, `func`, SS 0.63 V 100 C, 5% OCV, extracted | >= 0 | +3.1 ps (TT +113.2, FF +146.6) | signoff slack |
| Setup, `shift` | >= 0 | +40.8 ps at SS | signoff slack |
| Hold, `func` | >= 0 | +4.8 ps at FF (SS +25.9, TT +16.4) | signoff slack |
| Hold, `shift` | >= 0 | +4.8 ps at FF | signoff slack |
| Port-register skew | 50 ps (5% of the period) | 35.1 ps at SS | signoff clocks |
| Clock-pin slew at TT | 60 ps | 53.9 ps | signoff clocks |
| Clock skew, insertion | | 115.4 ps, 355.6 ps | signoff clocks |
| Slew and capacitance | Liberty and SDC | one SE pin 0.3221 ns against 0.32 ns (open) | signoff electrical |
| Clock-domain crossings | listed schemes | pass | signoff crossings |
| Throughput | >= 2.0 Gpixel/s | 2.0 | signoff goals, bench `test=workload` |
| Latency beyond one line | <= 32 cycles | 16, exact on every pair | signoff goals, bench |
| Static IR drop | <= 3% per rail | 2.52% (17.7 mV), estimate on the typical-only SRAM model | signoff ir |
| Power on the workload | | 46.9 mW, estimate | signoff power |
| Signals on M1 to M7 | M7 | 383 um on M7, none above | signoff routing |
| DRC, LVS, equivalence, gate-level simulation | signoff | pass | signoff |
| Bench, coverage, mutants | signoff bars | pass; lines 99.7%, branches 98.9%, mutants 29/30 and 19/20 | signoff |
| Stage balance | spread <= 250 ps | 209.2 ps on extracted parasitics (third run) | `scripts/stage_report.tcl` |
| SLVT share | <= 35% | 5.3% (third run) | `scripts/slvt_share.py` |
| Utilization at the start | 54%, 3:2 outline | 54.3%, 215.5 x 143.6 um; 64.0% after routing | `make floorplan`, signoff placement |
| Register clones | equivalence kept, fanout and slack recorded | 147 clones; signoff equiv passes | `make clone`, signoff equiv |
| Scan flush | every chain returns its pattern | pass, 8 chains, 8,483 flops | `scripts/scan_flush.py` |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.py` |
| Placed cells | about 50,000 | 80,367 | signoff placement |

Closed: the crossings, the scan chains with their flush, hold in `shift`,
port skew, clock-pin slew, setup and hold in `func`, the ECO stage, and
`make signoff` from synthesis to the negative runs of the own checks. Open:
the one SE slew pin above and the record of the figures. The open items stand
in `signoff/pending`. Runs and their records are in `runs/`, where the RTL
freeze is also declared.

`LANES` stays at 2: one lane would come nearer the planned 50,000 cells but
halve the throughput (runs/synth_first.rst). Most of the cells above the plan
are scan, hold and repair buffers (2,087 hold buffers come from the ECO stage
alone).

## Building

Tools needed on the machine: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching |
| `make clone` | the register clone stage and its report |
| `make finish` | clock tree, routing, the ECO stage and the final database with GDS |
| `make signoff` | every stage to GDS, the whole sign-off run, the project's own checks and their negative runs |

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
flat-timing script. `make own-negative` runs each of these checks on a broken
copy of the build and passes only when every one fails (tests/own).
