Release 1.2
===========

Release 1.2 is commit ``146db65``. A fresh clone of it, beside the workspace so
that ``lock`` compares the limits, with an empty build folder and an empty
``HOME``, was built with one ``make NUM_THREADS=8 CI_CORES=10``. That made
release 1.1's RTL from ``rtl/`` and ``eco/`` and checked its hashes, ran every
stage of release 1.1's layout to its final database, the new synthesis, the
functional ECO with fill and GDS, the views, the whole sign-off, the project's
own checks, the records, the hand-off folder and the negative runs, and exited
0 after 6,992 s. ``signoff run signoff/itm.toml --release`` then ran in the same
clone in 605 s, and ``git status --porcelain`` was empty after both,
so the build changed no tracked file.

.. code-block:: text

   SIGNOFF OPEN itm (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults   (make)
   negative: 20 of 20 checks failed as expected                                                                  (make)
   PASS  lock         3 of 3 items passed, 0 s                                                                       (--release)
   PASS  frozen       5 of 5 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  rtl          6 of 6 items passed, 510 s
   FAIL  goals        5 of 9 items passed, 0 s
           fail clock_latency_ns: 0.36182 (at most 0.3) [open: ...]
           fail placed_cells: 76965 (at most 75000) [open: ...]
           fail cell_area_um2: 10153 (at most 9900) [open: ...]
           fail standard_cell_power_mw: 17.94 (at most 16.5) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL itm (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults  (--release)

``--release`` fails on the four goal rows of ``signoff/pending`` alone, since a
release takes no open row, as it did for release 1.1. Every other check passes,
``frozen``, ``rtl``, ``equiv`` and ``record`` among them. The release is
therefore not signed off, and the four goals stay open with the figures and
causes that ``signoff/pending`` and the README give.

The clean build's final database, DEF and netlist of release 1.1's layout
(``build/itm/final``) are byte-identical to those of release 1.1's own release
build, and every stage database from the clone stage on, the logic difference,
the ``patch`` database and DEF and the patched database, DEF and netlist are
byte-identical to those of the workspace build of commit ``2128782``, whose
sign-off run, recorded with ``--record``, gave the figures of the README and
the records. As in release 1.1, the place stage's database and DEF differ in
the orientation of one cell (``_088871_``, ``FS`` against ``S``) and the clone
stage's database is identical again. The patched GDS differs only in the date
fields of its library and structure records (183 of 10,583,850 records), and
the SPEF only in its ``*DATE`` line. The hand-off folder holds 20 files and
passed the views check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synth, floorplan, place, clone
     - 43, 18, 409, 82
   * - cts, route
     - 365, 1,407
   * - eco, trim, final
     - 1,464, 258, 104
   * - resynth, patch, patched
     - 44, 487, 107
   * - views (six sessions)
     - 354

CI (``make ci``) in a clean clone of ``2128782``, which differs from
``146db65`` in documents and records alone, gave 6 passed and 0 failed in
about 16 minutes with four threads. After the release the documents, the
records and one bench run change: ``test=read_keeps_tables`` was added for a
mutant that survived sign-off's ``--seed 2`` draw on the new RTL
(doc/verification.rst, Surviving mutants), and passes on RTL and at gate level
on the synthesised and patched netlists of this layout. Releases 1.0 and 1.1
stay buildable from ``d981e86`` and ``c5ff4b2`` in the same way (Release 1.0,
Release 1.1).
