Power recovery of release 1.1
=============================

Release 1.0 drew 46.9 mW on the workload, 17.9 mW of it in standard cells
(4.1 mW clock, 9.6 mW combinational, 4.2 mW sequential). Once the clock tree
and hold repair of release 1.1 were in place, drive strength was given back
where setup allowed, with setup at SS kept at +30 ps. Power figures come from
sign-off's power check on the workload (``test=workload``) of each build, run
alone with ``--only placement,power,goals``. They rest on the typical-only SRAM
model and are estimates.

Resizer power recovery before routing
-------------------------------------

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
-------------------------------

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
------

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
