Release 1.0
===========

Release 1.0 is commit ``d981e86``. A fresh clone of it, with an empty build
folder and an empty ``HOME``, was built with one ``make NUM_THREADS=8
CI_CORES=12``. That ran every stage to GDS, the views, the whole sign-off,
the project's own checks, the records, the hand-off folder and the negative
runs, and exited 0 after 6,372 s. ``signoff run signoff/itm.toml --release``
then passed in the same clone, and ``git status --porcelain`` was empty after
both, so the build changed no tracked file.

.. code-block:: text

   SIGNOFF PASS itm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (make)
   negative: 18 of 18 checks failed as expected                                               (make)
   PASS  lock         2 of 2 items passed, 0 s                                                (--release)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=30949 ... setup_slack_ns=0.030033 hold_slack_ns=0.009433 ...
   SIGNOFF PASS itm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release, 575 s)

The clone lay beside the workspace, so ``lock`` compared the limits. Every
stage database, the final DEF and the final netlist are byte-identical to
those of the workspace build of commit ``9e30ac9``, whose figures the README
and the records give. The GDS differs only in the date fields of its library
and structure records, and the SPEF only in its ``*DATE`` line. So the figures
of that build are the release's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synth, floorplan, place, clone
     - 42, 16, 427, 80
   * - cts, route
     - 429, 1,494
   * - eco, trim, final
     - 1,572, 208, 126
   * - views (six sessions)
     - 371

The hand-off folder (``build/handoff``, 19 files with a sha256 manifest)
passed the views check. Its manifest differs from the workspace's only in the
GDS, the SPEF and ``figures.rst``, which names the commit and the GDS digest.

CI (``make ci``) in a clean clone of ``dc8b848``, which differs from the
release only in two documents, gave 6 passed and 0 failed in
913 s. After the release only the README and ``runs/`` change.
