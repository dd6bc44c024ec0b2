ECO stage: only the touched nets routed again
=============================================

Up to commit ``309ec32`` the ``eco`` stage repaired the routed block and then
destroyed the wires of every signal and clock net and routed the whole block a
second time, because an earlier attempt to route only the touched nets had
broken connectivity on untouched ones. The reports of that attempt were not
kept. A second full route moves single paths after the repair has read them,
so the stage carried 10 ps of setup and 15 ps of hold margin, and it would
rule out a metal-only change later.

Cause
-----

The old stage extracted parasitics in the same session that it then edited,
routed and saved. Extraction rewrites every wire of the database it runs on.
On the route stage database of ``309ec32``, ``write_def`` before and after
``extract_parasitics`` in one session gives:

.. list-table::
   :header-rows: 1

   * - ``NETS`` section of the DEF
     - Before extraction
     - After extraction
   * - routed nets
     - 79,342
     - 79,342
   * - ``RECT`` patches
     - 116,241
     - 0
   * - lines
     - 1,502,779
     - 361,335

Every wire is re-encoded and the router's patches are gone, on touched and
untouched nets alike. A detailed route of the touched nets alone then starts
from a block whose untouched wires miss their patches, and a database saved
from such a session fails routing, DRC and LVS. The trim stage met the same
mechanism in its first run (``trim_stage.rst``), where sign-off's routing
check names it: ``no wire has a patch: extract_parasitics drops them``.

Fix
---

The stage is now four OpenROAD sessions (doc/plan.rst, Timing closure):

#. ``flow/eco.tcl``, the setup half at SS, on the route stage's own
   extraction (``route/itm.spef``, written after its database was saved);
#. ``flow/extract.tcl`` on the result, which writes ``setup.spef`` and the
   setup slack tables at SS and saves nothing;
#. ``flow/eco_hold.tcl``, the hold half at FF on that extraction;
#. ``flow/extract.tcl`` again, for ``itm.spef`` and the tables that the trim
   stage reads.

Each half legalizes only new and resized cells, destroys the wires of the nets
whose pins were added, resized or moved, and runs ``detailed_route`` on the
block with every other wire in place. No session that saves a database runs
an extraction. The nets that each half changed are timed on placement
estimates until the next extraction, because the guides saved in the route
database miss the SE pins that clone flops added to the ``scan_en`` nets
(``RSZ-0074 ... found route to 49 pins, expected 61``), so global-route
estimates are not available. ``check_placement`` runs before the first edit
of each half, since ``insert_buffer`` otherwise crashed in
``Opendp::pointOffMacro`` with the legalizer not yet set up.

Run
---

Routed block of ``309ec32`` (the route stage is unchanged), ``NUM_THREADS =
8``, followed by the trim and final stages and the whole sign-off run
(``signoff run signoff/itm.toml -j 10``: SIGNOFF PASS, 29 checks, ``lock``
and the outline goal among them). The tool's own lines:

.. code-block:: text

   eco setup: 77 cells added, 184 nets touched
   [INFO DRT-0199]   Number of violations = 1733.     (first pass, then 113, 29, 0)
   extract setup: worst setup 6.2 ps at SS in func
   eco hold before: -2.6 ps at FF
   eco: 10518 nets under 40.0 ps of setup at SS are held
   eco hold after: 9.4 ps at FF
   shift: worst hold -53.5 ps, worst setup 643.6 ps before repair
   shift: worst hold 9.4 ps, worst setup 643.6 ps after repair
   eco hold: 2124 cells added, 4233 nets touched
   [INFO DRT-0199]   Number of violations = 2606.     (first pass, then 177, 140, 1, 0)
   extract itm: worst setup 6.0 ps at SS in func

``scripts/route_diff.py`` compares the ``NETS`` section of the route stage's
DEF with the ECO stage's, net by net, after the lists of touched nets that
each half writes (``touched_setup.txt``, ``touched_hold.txt``):

.. code-block:: text

   nets before 79374, after 81575, new 2201, removed 0
   touched 4417, of them rerouted 2213
   untouched 77158, routing unchanged 77020, changed 138
   untouched nets changed: 0.18% against 0.50%
   ROUTE DIFF PASS

The 4,417 touched nets are the 2,201 new nets of the inserted cells and
2,216 existing nets, 2,213 of which came out with other wires. Of the
untouched nets, 138 (0.18%) changed. On these the router kept about seven of
every eight wire segments and moved the rest aside to clear a violation next
to a new wire, as its search and repair does with any neighbour. Two of them
are clock leaf nets. ``make own-checks`` runs the comparison on every build
and fails above 0.5% of the untouched nets, which a stage that routed the
block again would exceed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full route (``309ec32``)
     - Touched nets only
   * - nets routed by the stage
     - every signal and clock net
     - 4,417
   * - detail routing after pin access, wall time
     - 15 min 51 s
     - 5 min 58 s and 6 min 5 s (setup and hold halves)
   * - stage wall time
     - 1,420 s
     - 1,334 s
   * - cells added (hold cells among them)
     - 2,193 (2,087)
     - 2,201 (2,099)
   * - sign-off setup at SS after trim, ``func`` / ``shift``
     - +30.0 / +36.7 ps
     - +30.0 / +70.1 ps
   * - sign-off hold at FF after trim, ``func`` / ``shift``
     - +8.3 / +8.3 ps
     - +9.4 / +9.4 ps

The stage's wall time hardly changed. Each half pays for reading the block,
the router's pin access on every instance (about 2.5 minutes) and an
extraction, and the router's first pass still visits the whole die.

The margins of 10 ps of setup and 15 ps of hold stay. With the untouched
wires in place they now cover only the change from placement estimates to
routed wires on the touched nets (setup read 10.4 ps before routing and
6.2 ps after it in this run) and the swaps of the trim stage.
