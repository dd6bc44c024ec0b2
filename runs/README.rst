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

The last row is the first placement with ``scan_en`` buffered and the shadow
bank change. Its stage spread is 239.3 ps and its SLVT share 1.2%. It has not
been taken past placement.
