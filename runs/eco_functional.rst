Functional ECO of release 1.2
=============================

Release 1.1 lost the last output line of a frame whose last line is a single
pair, because the line start of that pair cleared ``replay_armed`` in the same
cycle in which the frame end set it. The bench run ``test=single_pair_line``
failed on the release 1.1 RTL and on its synthesised and routed netlists
(runs/single_pair_line.rst). The RTL now lets the frame end win, and the change
is made on the routed, trimmed and filled database of release 1.1 rather than
by a new implementation. Figures come from the workspace build of commit
``2128782`` unless a row names another run.

RTL difference
--------------

.. code-block:: diff

   -            if (line_start || replay_begin) begin
   -                replay_armed <= 1'b0;
   -            end else if (frame_end && !current_first) begin
   +            if (frame_end && !current_first) begin
                    replay_armed <= 1'b1;
   +            end else if (line_start || replay_begin) begin
   +                replay_armed <= 1'b0;
                end

Derivation
----------

``eco/logic_diff.tcl`` takes ``itm_frame_timing`` of release 1.1 (the base copy
in ``build/itm/base_rtl``) and of the new RTL through the generic steps of
synthesis, pairs registers and named wires with ``equiv_make`` and proves
each pair with ``equiv_simple`` and ``equiv_induct``.

.. code-block:: text

   Found 403 $equiv cells in difference:
     Of those cells 402 are proven and 1 are unproven.
     Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$1350: \replay_armed_gold \replay_armed_gate

The patch is written by hand from that point. With ``set`` for
``frame_end && !current_first`` and ``clear`` for ``line_start || replay_begin``,
the next state was ``!reset & !clear & (set | armed)`` and is now
``!reset & (set | (!clear & armed))``. Since ``set | (!clear & set)`` is ``set``,
the new function is the old one or'ed with ``set & !reset``. In release 1.1's
netlist the D pin of ``u_frame_timing.replay_armed_reg`` is driven by the OA211
``_107449_``, whose output is ``(A1 | A2) & B & C``. A1 is ``replay_armed``
through the inverter ``_107416_``, and A2 is the AND3 ``_107417_``. Traced back
to the flops, A2 is ``accepted & in_eof & !current_first``, which is ``set``
exactly:

=============  ======================================  ==================================
Net            Cell                                    Function
=============  ======================================  ==================================
``_055463_``   AO21 ``_105598_``                       ``(frame_open & !line_open) | in_sof``
``_055464_``   AND2 ``_105599_``                       ``line_start``
``_056338_``   NAND2 ``_107395_``, inverter            ``accepted``
``_056345_``   AO21 ``_107405_``                       ``!current_first``
``_056351_``   AND3 ``_107417_``                       ``accepted & !current_first & in_eof``
=============  ======================================  ==================================

``reset`` is ``!stage3`` of ``u_reset_sync``, so the flop's QN output and its
buffer tree carry ``reset``, and the tree's nets behind one inverter carry
``!reset``. The patch takes the one whose driver lies nearest the flop
(``net18286``, 9.0 um away). One AO21, ``(set & !reset) | old``, between the
OA211 and D then makes the change, and no cell is removed. The ``patch``
stage checks that structure and stops if the logic difference names
anything but ``replay_armed``. Sign-off's ``rtl`` and ``equiv`` checks then
prove the patched netlist equal to the new RTL and to its synthesis.

A first patch left ``reset`` out and put an OR2 of the old next state and
``set`` ahead of D. It routed clean, passed ``frozen`` and the bench, and
failed sign-off's ``equiv``, which found the next state of
``u_frame_timing.replay_armed_reg`` different from the synthesised netlist:
in a cycle with ``reset`` and ``set`` both high it set the flop, where the RTL
clears it. The flop then held a wrong value for one cycle inside a reset,
which clears it again in the next cycle, so no port shows the difference and
the bench passed. The same run's ``rtl`` check
failed on 137 registers of the lanes and left 42 RTL registers without a
partner. With the AO21 in place of the OR2, both checks pass.

Netlist difference
------------------

==========================  =====================  ==========================  ==============================
Cell                        Master                 Release 1.1                 Release 1.2
==========================  =====================  ==========================  ==============================
``eco_replay_armed``        AO21x1_ASAP7_75t_R     (none)                      added at (116.532, 55.620) um,
                                                                               A1 from ``_056351_``, A2 from
                                                                               ``net18286``, B from
                                                                               ``_056383_``, Y on
                                                                               ``eco_replay_armed_next``
``replay_armed_reg``        SDFHx1_ASAP7_75t_L     D on ``_056383_``           D on ``eco_replay_armed_next``
``_107449_``                OA211x2_ASAP7_75t_R    Y to the flop's D           Y to ``eco_replay_armed``/B
``_107417_``                AND3x1_ASAP7_75t_R     Y to ``_107449_``/A2        also to ``eco_replay_armed``/A1
``place18287``              BUFx2_ASAP7_75t_R      16 loads on ``net18286``    also ``eco_replay_armed``/A2
==========================  =====================  ==========================  ==============================

No cell was removed, resized or moved. The AO21 sits in the flop's row,
0.324 um from it. Fill was removed before the edit and placed again after
routing. It came back the same everywhere but beside the new cell, where the
filler ``FILLER_195_2142`` (FILLER_ASAP7_75t_R at 116.748, 55.620 um) gave way
and ``FILLER_195_2132`` became a DECAPx2 instead of a DECAPx4. The block has
76,965 placed cells (release 1.1: 76,964) and 10,153.4 um2 of cells.

Routing
-------

Only the four nets whose pins changed lost their wires and were routed
again, by incremental global routing and detailed routing, which ended with no
violation:

.. code-block:: text

   _056351_
   _056383_
   eco_replay_armed_next
   net18286

``scripts/route_diff.py`` compared release 1.1's final DEF with the patched DEF
(``make own-checks``, limit 0%):

.. code-block:: text

   nets before 78149, after 78150, new 1, removed 0
   touched 4, of them rerouted 3
   untouched 78146, routing unchanged 78146, changed 0
   untouched nets changed: 0.00% against 0.00%
   ROUTE DIFF PASS

The router left every other wire alone, clock nets included. The ``patch``
stage took 474 s on 8 threads, most of it in the detailed router's pin access
and track assignment over the whole block, and the ``patched`` stage 104 s.
The first patch ran the same stage on 4 and on 8 threads and gave the same
DEF both times.

Timing through the new cell
---------------------------

``make eco-record`` (``scripts/eco_paths.tcl``) times each new cell in ``func``
with one corner loaded and the extracted SPEF read ahead of the SDC:

=========  ==========  ========================================  ======================================
Check      Slack       From                                      To
=========  ==========  ========================================  ======================================
setup, SS  +164.3 ps   ``u_reset_sync.stage3_reg/QN``            ``u_frame_timing.replay_armed_reg/D``
hold, FF   +57.6 ps    ``in_eof_reg/QN``                         ``u_frame_timing.replay_armed_reg/D``
=========  ==========  ========================================  ======================================

The data part of each path, from ``reports/eco_paths_ss.txt`` and
``reports/eco_paths_ff.txt``:

.. code-block:: text

   setup at SS
        3    5.9   82.9   93.7  487.6 ^ u_reset_sync.stage3_reg/QN (SDFHx1_ASAP7_75t_L)
        3    2.9   63.4   68.3 1046.5 v _107448_/Y (NOR2x1_ASAP7_75t_R)
        1    0.7   20.7   77.8 1124.3 v _107449_/Y (OA211x2_ASAP7_75t_R)
        1    0.6   16.1   35.9 1160.2 v eco_replay_armed/Y (AO21x1_ASAP7_75t_R)
                               1324.5   data required time
                                164.3   slack (MET)

   hold at FF
        3    3.7   28.1   36.8  244.2 ^ in_eof_reg/QN (SDFHx1_ASAP7_75t_L)
        2    1.4   13.4   11.4  255.6 v _107392_/Y (INVx1_ASAP7_75t_R)
        2    0.9    7.2   13.9  269.6 v _107417_/Y (AND3x1_ASAP7_75t_R)
        1    0.6    6.1   13.9  283.5 v eco_replay_armed/Y (AO21x1_ASAP7_75t_R)
                                225.9   data required time
                                 57.6   slack (MET)

Both lie well clear of the block's worst paths (+30.0 ps of setup at SS and
+14.9 ps of hold at FF), so the ECO needs no timing repair.

Metal-only alternative
----------------------

The layout has no spare cells, so the change adds a cell to the base layers.
With spares it could have been made in metal alone: one spare AO21 within a
few microns of ``u_frame_timing.replay_armed_reg``, wired to the OA211's
output, the AND3's output and a ``!reset`` net, with its output to the flop's
D pin. Without an AO21, an AND2 and an OR2 would serve, or two NAND2 and an
inverter (``!(!(set & !reset) & !old)``). Four nets would have changed, as
here, and five with two spares.

Sign-off
--------

``signoff run signoff/itm.toml --record`` on the patched layout (workspace
build, ``-j 10``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  rtl          6 of 6 items passed, 636 s
   PASS  gatesim      22 of 22 items passed, 573 s
   PASS  bench        15 of 15 items passed, 160 s
   OPEN  goals        5 of 9 items passed, 0 s
   SIGNOFF OPEN itm (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

``frozen`` passed on placement, pins, pin order, outline and clock tree with
nothing excepted, since an added cell moves no start cell and the ECO touches
no clock net. ``record`` is not applicable in a run with ``--record``, which
writes ``runs/signoff.csv``.

=====================================  ======================  ======================
Figure                                 Release 1.1             After the ECO
=====================================  ======================  ======================
setup at SS, TT, FF (``func``)         +30.0, +117.1, +160.1   +30.0, +117.1, +160.1
hold at SS, TT, FF (both modes)        +24.2, +18.0, +14.9     +24.2, +18.0, +14.9
setup in ``shift`` at SS               +80.6 ps                +80.6 ps
port-register skew                     36.0 ps                 36.0 ps
clock-pin slew at TT                   52.6 ps                 52.6 ps
clock skew, mean arrival at SS         58.1 ps, 361.8 ps       58.1 ps, 361.8 ps
placed cells, cell area                76,964, 10,153.3 um2    76,965, 10,153.4 um2
wire length, vias                      463,233.8 um, 735,642   463,246.1 um, 735,655
power on the workload, estimate        46.905 mW               46.905 mW
IR drop, estimate                      2.52%                   2.52%
DRC, LVS                               pass                    pass
=====================================  ======================  ======================

The own checks passed on the patched layout: scan flush (8 chains, 8,483
flops), the four-state reset check, the stage balance (spread 173.2 ps), the
SLVT share (3.7%), both route comparisons and the views check.

Not checked
-----------

The ECO was not simulated at gate level on its own beyond sign-off's
``gatesim``, which runs every bench run, ``test=single_pair_line`` included,
on the synthesised and on the patched routed netlist. The metal-only variant
was not built, because the layout has no spare cells.
