Verification
============

The self-checking testbench ``itm_tb`` drives the block as the SoC does: a
pixel stream with display timing, the fabric bus and a ring master on an
asynchronous ``ring_clk``. It was written from the specification and the
interface specification. Expected pixels come from the bit-exact model
(``model/itm_model.py``) through the cases in ``tests/cases``, or, for the
pass-through and matrix-only table sets, from the specification's arithmetic
in the bench itself. The bench checks every output in every cycle where the
interface specification defines it, including held data while valid is low,
and measures the latency on every output pair.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - two 3840-pixel frames on random tables with 4K120-like line periods
       jittering by one cycle and fabric traffic; prints
       ``FIGURE pixels_per_cycle`` and ``FIGURE latency_extra_cycles`` and gives
       the activity for power
   * - ``test=edges``
     - 18-pixel lines with bright and dark edge pixels, first and last lines,
       the replay, jittered periods
   * - ``test=random_small``
     - three frames on random tables, each commit accepted while the earlier
       frame still leaves
   * - ``test=passthrough``
     - grey and random frames after reset with no commit, the partial gain
       update, commits timed near ``pix_in_sof`` with the pending flag checked
       against the tables the frame used
   * - ``test=saturate``
     - expander, gain and matrix at their limits, both clamps in every channel
   * - ``test=reset_compute``
     - ``rst_n`` alone in mid-traffic, a frame and a ring write in the first
       cycle after it ends
   * - ``test=reset_ring``
     - ``ring_rst_n`` alone in mid-traffic, a pending commit kept across it
   * - ``test=reset_min``
     - both resets at their minimum length, alone and together, from random
       input values, swept over every cycle of a write's handshake and of a
       pending commit
   * - ``test=timing_errors+gap_last_line+gap_line_width+eof_replay_due``
     - a gap inside a line, a period off by two, a changed width, short
       blanking: status bit set, output timing exact, bit cleared by writing 1.
       Then, each from a reset and followed by a legal frame checked in full:
       an idle cycle in the last line (a replay of 32 pairs with its flags on
       the last, and a width of 64 pixels), an idle cycle in line 1 with
       ``line`` read before line 2 ends, and last lines of 72 and 71 pairs
       whose ``pix_in_eof`` comes ``H - 1`` and ``H - 2`` cycles after their
       first pair, with the flags of every input and output edge compared up
       to ``H + 32`` cycles after the replay
   * - ``test=ring_protocol``
     - refusals while a request is outstanding and while a commit is pending,
       the two-pass read, result expiry, words for other nodes, read-back of
       every shadow register, a steep-curve frame
   * - ``test=single_pair_line``
     - frames whose last line is a single pair, after 18, 16, 4 and 2-pixel
       lines and in two-line frames: every output line and the one-pair
       replay at the fixed latency with their flags, status bit set and
       cleared, then a legal frame on pass-through or random tables with
       every pixel and the line register checked
   * - ``test=read_keeps_tables``
     - chroma word 55 and random words of every table written, then each read
       twice with other data in the first word of the read, and with words for
       other nodes and reads of unused addresses in between. A frame follows
       on tables read again while their commit is pending, with every pixel
       indexing one of the chroma words read

Results
-------

Figures from ``signoff run --only lock,design,bench,mutants,coverage`` at the
default draw on the RTL whose frame timing counts the pairs of a line, with
the testbench that includes the broken-frame tests. The ``--seed 2`` figures
are from the RTL of releases 1.2 and 1.3 (commit ``37b242f``), and that draw
was not run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass
   * - coverage
     - 99.7% of lines, 98.9% of branches
   * - mutants
     - 29 of 30 over all modules and 19 of 20 in control logic at the default
       draw, 30 of 30 and 19 of 20 at ``--seed 2``; the default draw takes one
       mutant of the changed ``replay_armed`` logic, which ``test=edges``
       catches
   * - gate level
     - all 12 runs pass on the synthesized and the routed netlists from three
       random starts and all ones (whole sign-off run on the build of
       ``929a61b``, release 1.5, 24 of 24 items), with the clock gates split
       into 537 gates and copies

Surviving mutants
-----------------

Figures from ``signoff run --only mutants`` at the default draw and at
``--seed 2``, on the RTL of commit ``37b242f`` (release 1.2) with the
testbench that includes ``test=read_keeps_tables``. The default draw catches
29 of 30 mutants over all modules and 19 of 20 in control logic, and
``--seed 2`` catches 30 of 30 and 19 of 20. Each survivor was traced to the
ports. These three change nothing that the interface specification defines,
so no test can catch them without a rule the specification does not make.

At ``--seed 2`` the draw on this RTL also holds ``register_write`` inverted in
the clock-gate enable of chroma word 55. The word then takes the data field
of every later read of its address, and a write reaches it one cycle late.
The other runs do not catch it. ``test=read_keeps_tables`` reads each table
word twice, with other data in the first word of each read, and catches the
mutant both in the read-back of the word and in the pixels that index it.
The reset value of ``read_done[1]`` in the pixel line buffer, which survived
``--seed 2`` on release 1.1's RTL, is not in the draw on this RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - window filter, address bit of the above-line window write at a line
       start (default draw)
     - the stale sample is overwritten one cycle later. It reaches the output
       only with less than two cycles of horizontal blanking, which is a
       timing-rule break with undefined data.
   * - shadow bank, ``respond`` inverted as the load condition of
       ``response_data`` (default draw)
     - the result is sampled at a later instant of the same outstanding read.
       The only register that can change during a read is the pending flag
       at a swap, for which either value is allowed.
   * - frame timing, ``replay_first`` not reset (``--seed 2``)
     - it can be high only inside reset, where every register that reads it is
       held or reloaded before use

Weaknesses
----------

The bench does not check ``scan_out``, the output of a one-line frame or the
saturation of the measured period at 65,535 cycles. It runs ``LANES = 2``
only, so the pair count and the replay start at ``pix_in_eof`` are not
simulated at other lane counts. After a frame of mixed
widths it does not read the ``line`` register. The window that catches
the missing reset of ``request_seen`` depends on the ring clock's phase, which
is fixed for each run name. The scan chains are tested by the scan flush
simulation, not by the bench.

Project checks
--------------

The project's own scripts cover what sign-off does not measure. Each was seen
to fail once on a broken copy of the build (``make own-negative``, 21 of 21 on
the build of commit ``929a61b``, release 1.5). On that build ``make
own-checks``, ``make records``, ``make clock-reports`` and ``make handoff``
passed, as did the clone stage's own report. The floorplan and scan check and
``make prove`` ran in CI on ``929a61b``. The clock tree report's bad input was
seen to fail again on release 1.1's build, after its estimate mode had first
let it pass. The power breakdown is new in release 1.3 and fails on
a power table cut in half. The pin list check is new with the build of
``d910141`` and fails on a list with one pin moved. The synchronizer check of
the clone report is new in release 1.4 and fails on a copy of the last stage
of ``u_reset_sync`` under another name.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that made it fail
     - Result on the build of release 1.5
   * - scan flush
     - one SI pin of chain 3 tied to 0
     - 8 chains, 8,475 flops, every pattern returned
   * - four-state reset check
     - the ``pix_out_valid`` flop fed from its own output
     - 7 control outputs known after each reset
   * - stage report
     - four delay cells ahead of a stage05 register
     - spread 145.5 ps against 250 ps
   * - SLVT share
     - two of three cells renamed to SLVT
     - 6.6% against 35%
   * - clone report, clone stage
     - a clone paired with the wrong register
     - 123 clones pass
   * - synchronizers in the clone report
     - a copy of ``u_reset_sync.stage3_reg`` under another name
     - 18 stages, one flop each, at the clone stage and on the final layout
   * - clone report, final layout
     - a clone that is not in the layout
     - 123 clones of 108 registers timed
   * - floorplan and scan check
     - a ``ring_clk`` flop moved into chain 0
     - pass (CI on ``929a61b``)
   * - pin list of the floorplan check
     - one pin of the list moved 0.096 um north
     - 841 signal pins where the list places them (CI on ``929a61b``)
   * - timing views and LEF abstract
     - the SS view given as the FF view
     - 841 ports, 856 arcs a mode ordered FF < TT < SS
   * - handed-off SDC
     - the typical ``func`` SDC without the late input delay on ``pix_in_*``
     - six files read in plain ``sta`` without the sign-off tool's procedures
   * - hand-off figures
     - a sign-off report of another layout
     - figure tables of the hand-off folder
   * - untouched routing of the ECO stage
     - one untouched net in fifty moved by one unit
     - 54 of 67,720 untouched nets changed (0.08%, limit 0.5%)
   * - flow path reports
     - a SPEF without half the nets
     - every loaded net annotated
   * - flow against sign-off slack
     - the flow's slack 5 ps under sign-off's on one path
     - 40 paths within 0.01 ps
   * - worst paths
     - sign-off's worst path left out of the own report
     - ten paths paired
   * - clock tree by branch
     - a SPEF without the ungated trunk's leaves
     - 8,282 registers, 537 gates, skew 55.2 ps at SS
   * - hold cells by cause
     - a scan flop's SI fed by a logic gate
     - 4,357 hold cells classified
   * - placed cells by kind
     - an extra buffer named ``stray_buffer``
     - 67,513 cells, equal to the flow's count
   * - power by unit and kind
     - sign-off's table of power by instance cut in half
     - 67,513 cells, 17.491 mW as sign-off reports
   * - k-induction proofs
     - six mutated copies of the RTL
     - both proofs and their covers pass (CI on ``929a61b``, the latency
       proof's base case in 323 s beside a build)

The negative runs depend on names in the current build (chain 3, stage05,
chain 7, ``pix_out_valid``). If those change, the runner stops with a miss
rather than a pass.

k-induction proofs
------------------

The fixed latency and the frame-boundary table swap are proved on the control
logic by k-induction, as described in *k-Induction for Unbounded Safety
Verification* (section Algorithm). A base case checks every cycle from
power-up to a bounded depth, and an inductive step shows that properties which
hold on k consecutive cycles also hold on the next one. Both proofs run in
SymbiYosys in ``mode prove`` with the smtbmc engine and Yices, on the RTL as
``read_slang`` reads it. The widest sum in either proof has 20 bits.

.. list-table::
   :header-rows: 1

   * - Proof
     - Logic under proof
     - Time step
   * - ``formal/latency.sby``
     - ``itm`` itself, with the data, fabric, ring and scan ports open or tied
       low. What remains is the cone of ``pix_out_valid`` and the output
       flags, that is the reset synchronizer, the input registers,
       ``itm_frame_timing``, the valid pipelines of both lanes and the output
       registers.
     - one ``clk`` cycle
   * - ``formal/swap.sby``
     - ``itm_frame_timing``, ``itm_shadow_bank`` and ``itm_table_bank``,
       connected as in ``itm``, with every input free
     - half a ``clk`` cycle, because the table and shadow words run on gated
       clocks

The ICG cell behind ``itm_clock_gate`` is replaced by a behavioural model (a
latch on the enable, open while the clock is low, and an AND gate), and the
SRAM macro is a black box. Both are in ``formal/cells.sv``.

Properties
~~~~~~~~~~

The latency proof compares the pixel outputs with a model of the input stream
kept at the ports. The model measures the period of each line from its first
pair to the first pair of the next line and predicts each output pair from
the line that it belongs to. The swap proof compares the active bank with the
shadow bank and with the pending flag as the specification defines it, set by
a write of the commit register and cleared at a frame start or a compute
reset.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Statement
   * - ``output_valid``, ``output_sof``, ``output_eol``, ``output_eof``
     - Output pair c of line m leaves exactly one period of line m plus
       ``D`` cycles after input pair c of line m, and a pair of the last
       line one period of the line before it plus ``D`` cycles after its
       input. An output line has as many pairs as the next input line, so a
       single-pair last line leaves one pair in the output line before it
       and one in the replayed line. No other output valid occurs, the
       flags sit on the pairs that the interface specification names, and a
       reset drops every pair in flight. This is checked in every cycle after
       the first reset.
   * - ``period_measured``
     - The measured period of the ``line`` register equals the period of the
       model.
   * - ``empty_at_frame_start``
     - In the cycle of a frame start, in which a swap loads the active bank,
       no pair is in the valid pipeline of the frame timing, in either lane
       or in the output register.
   * - ``frame_start_is_input_sof``
     - The banks see a frame start exactly in the cycle after the frame
       timing takes a pair with ``pix_in_sof``.
   * - ``active_steady``
     - The active bank keeps its value in every cycle, except after a frame
       start with a commit pending or after a compute reset.
   * - ``swap_takes_shadow``
     - After a frame start with a commit pending, all 1,783 bits of the
       active bank equal the shadow bank of the cycle before.
   * - ``reset_loads_pass_through``
     - After a compute reset reaches the active bank, the bank holds the
       pass-through set.

Assumptions
~~~~~~~~~~~

The latency proof constrains the pixel input only from the first pair with
``pix_in_sof`` that the block takes after each reset, and only by rules of the
specification (Frames and lines). A frame opens with ``pix_in_sof``, no pair
arrives between frames, a line has no gap and keeps the width of the first
line within the width range, a frame has two lines or more, and the vertical
blanking and the period limit hold. Three rules are weakened. Between two
lines of a frame one cycle without a pair is enough, where the horizontal
blanking rule asks for more, the tolerance of each period around the first
period of the frame is not assumed, and the last line of a frame may be a
single pair after lines of any width in the range. The latency therefore also
holds for frames that break those three rules, as the interface specification
requires. ``rst_n`` is free and has no minimum low time, so a reset may
start and end anywhere, in the middle of a frame included. Whatever arrives
after a reset and before the next ``pix_in_sof``, such as the rest of a cut
frame, is free. The model takes a port sample in each cycle in which the
synchronized reset is low, as the input register does.

The swap proof assumes functional mode (``scan_en`` low) and nothing else. The
compute reset, the pixel flags at the frame timing and the ring request at
the shadow bank may change in any step, so the proof holds for any ring
traffic, including table writes while a commit is pending.

Induction needs strengthening invariants, each asserted and so proved with
the properties. In the latency proof they tie the registers of the frame
timing to the model one cycle behind the port: the framing flags, the cycle
counter (restarted by the replay and saturating), the pair count inside a
line, the replay mark and state, the index of the last pair and every stage
of the valid and flag delay lines.
They also keep the model consistent with itself (widths, the single pair of a
last line included, and blanking). In the swap proof they tie the pending
flag and the registered copy of the reset to the model.

Results
~~~~~~~

Figures from ``make prove`` on the RTL that counts the pairs of a line and
may start the replay in the cycle of ``pix_in_eof``. ``make prove`` runs both
proofs and their covers and took 4 min 7 s in all. It fails unless each run reports
PASS, so an undecided inductive step (sby UNKNOWN), an unreached cover or a
run that reaches its time limit fails it.

.. list-table::
   :header-rows: 1

   * - Proof
     - Base case
     - Induction length
     - Run time
     - Result
   * - latency
     - 44 cycles
     - 16 cycles
     - 161 s
     - PASS
   * - swap
     - 16 steps (8 cycles)
     - 5 steps
     - 35 s
     - PASS

The latency base case runs from a reset at power-up through the smallest
frame of two full lines that the assumptions allow, up to the last pair of
its replayed line (cycle 42). A frame whose last line is a single pair is
shorter, and its replayed pair leaves in cycle 35. A mutant whose outputs go
wrong in such frames therefore fails with a counterexample rather than an
undecided induction. The induction length of the latency proof is that of the
pixel pipeline.

The covers show that the checked cases are reachable under the assumptions.
Steps are cycles in the latency proof and half cycles in the swap proof.

.. list-table::
   :header-rows: 1

   * - Cover
     - Reached at step
   * - first output line
     - 26
   * - output line of a frame taken after a reset that cut a frame whose
       rest still arrived
     - 29
   * - last pair of a replayed line
     - 35
   * - replayed line of a single pair, with no output pair in the cycle
       before
     - 35
   * - frame start after a whole frame has left, with no reset between
     - 53
   * - swap that changes the active bank
     - 9

``make prove-negative`` runs each proof on a mutated copy of the RTL, which
must fail with a counterexample, in 74 s for all six. The same runs are the
``formal_proofs`` case of ``tests/own/negative.py``. The replay mutant fails
first on the invariant that ties the replay state, in the cycle in which the
extra pair enters the pipeline. The ``release_1_1_single_pair`` mutant puts
back the ``replay_armed`` priority of release 1.1, in which a line start
clears it ahead of the frame end that sets it. The frame timing has changed
since, so the mutated file no longer equals release 1.1's, which
``eco/release_1.1_rtl.sha256`` lists. Its counterexample is a frame of
one eight-pair line and a single-pair last line (``pix_in_eof`` in cycle 10),
and ``replay_armed`` stays low in the cycle after the frame timing takes that
pair.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First failing assertion
   * - ``latency_off_by_one``
     - ``pixel_valid`` taken one stage late in ``itm_frame_timing``
     - ``output_valid``, cycle 26
   * - ``replay_one_pair_long``
     - the replayed line ends one pair late in ``itm_frame_timing``
     - ``replay_valid_follows``, cycle 28
   * - ``swap_without_commit``
     - ``swap`` on every frame start in ``itm_shadow_bank``
     - ``active_steady``, step 7
   * - ``swap_mid_frame``
     - ``swap`` whenever a commit is pending in ``itm_shadow_bank``
     - ``active_steady``, step 9
   * - ``partial_copy``
     - the upper 16 gain words not taken at a swap in ``itm_table_bank``
     - ``swap_takes_shadow``, step 9
   * - ``release_1_1_single_pair``
     - ``itm_frame_timing`` of release 1.1, in which a line start clears
       ``replay_armed`` ahead of the frame end that sets it
     - ``replay_armed_follows``, cycle 12

Not proved
~~~~~~~~~~

The proofs cover ``LANES = 2`` only and the RTL, not the netlists. They say
nothing about pixel data or the arithmetic of the lanes, and nothing about
``timing_error``, the status register or the read-back. The output timing of
frames that break the other timing rules is not proved, although the
interface specification defines it. Lines with no cycle between them fail the
inductive step on the replay state and are left out. A ``pix_in_sof`` that
ends a running replay is excluded by the vertical blanking rule. The ring
node, its refusal of table writes while a commit is pending and the
clock-domain crossing of its request are outside the swap proof. So is the
pass-through load of the shadow bank, which needs the minimum reset length.
Scan mode and the clock-gate cell itself are not proved, because the model
stands in for the cell.
