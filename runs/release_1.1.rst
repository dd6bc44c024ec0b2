Release 1.1
===========

Release 1.1 is commit ``c5ff4b2``. A fresh clone of it, beside the workspace so
that ``lock`` compares the limits, with an empty build folder and an empty
``HOME``, was built with one ``make NUM_THREADS=8 CI_CORES=12``. That ran every
stage to GDS, the views, the whole sign-off, the project's own checks, the
records, the hand-off folder and the negative runs, and exited 0 after about
6,670 s. ``signoff run signoff/itm.toml --release`` then ran in the same clone
in 652 s, and ``git status --porcelain`` was empty after both, so the build
changed no tracked file.

.. code-block:: text

   SIGNOFF OPEN itm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults   (make)
   negative: 18 of 18 checks failed as expected                                                                         (make)
   PASS  lock         3 of 3 items passed, 0 s                                                                          (--release)
   FAIL  goals        5 of 9 items passed, 0 s
           fail clock_latency_ns: 0.36182 (at most 0.3) [open: ...]
           fail placed_cells: 76964 (at most 75000) [open: ...]
           fail cell_area_um2: 10153 (at most 9900) [open: ...]
           fail standard_cell_power_mw: 17.94 (at most 16.5) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL itm (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults  (--release)

``--release`` fails on the four goal rows of ``signoff/pending`` alone, since a
release takes no open row. Every other check passes, the clock skew goal
among the goals that pass. The release is therefore not signed off, and the
four goals stay open with the figures and causes that ``signoff/pending`` and
the README give.

From the clone stage on, every stage database, the final DEF and the final
netlist are byte-identical to those of the workspace build of the same commit,
whose sign-off run, recorded with ``--record``, gave the figures of the README
and the records. The GDS differs only in the date fields of its library and
structure records (183 of 10,583,675 records), and the SPEF only in its
``*DATE`` line. The place stage's database and DEF differ in the orientation of
one cell (``_088871_``, ``FS`` against ``S``), and the clone stage's database,
which is built from it, is identical again. The hand-off folder holds 20 files
(the chain list ``itm_scan_chains.txt`` is new) and passed the views check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synth, floorplan, place, clone
     - 47, 20, 440, 87
   * - cts, route
     - 407, 1,500
   * - eco, trim, final
     - 1,592, 315, 129
   * - views (six sessions)
     - 376

CI (``make ci``) in a clean clone of ``c5ff4b2`` gave 6 passed and 0 failed.
After the release only the documents and ``runs/`` change. Release 1.0 stays
buildable from ``d981e86`` in the same way (Release 1.0).
