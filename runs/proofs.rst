k-induction proofs of the latency and the table swap
====================================================

The two proofs of ``formal/`` ran on the RTL of commit ``309ec32``, which is
unchanged since the freeze, with ``make prove`` and ``make prove-negative``
writing their results outside the build. Both proofs pass, every cover is
reached and every mutant fails its proof with a counterexample. ``make prove``
took 3 min 10 s in all, so it fits in five minutes.

.. code-block:: text

   latency prove: PASS, base case 44 steps, induction 16 steps, 91 s
   latency cover: PASS, 4 covers reached within 64 steps, 67 s
   swap prove: PASS, base case 16 steps, induction 5 steps, 27 s
   swap cover: PASS, 1 cover reached within 16 steps, 2 s
   PROVE PASS: 4 of 4 runs pass, 190 s

Each proof closed with the summary of sby.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

.. list-table::
   :header-rows: 1

   * - Proof
     - Base case
     - Induction length
     - Run time
   * - latency (one step a cycle)
     - 44 steps
     - 16 steps
     - 91 s
   * - swap (two steps a cycle)
     - 16 steps
     - 5 steps
     - 27 s

The covers were reached at these steps.

.. code-block:: text

   reached cover statement latency_check.first_output_line at latency_check.sv:355.13-355.52 step 26
   reached cover statement latency_check.output_after_cut at latency_check.sv:357.13-357.72 step 29
   reached cover statement latency_check.replayed_line at latency_check.sv:356.13-356.48 step 42
   reached cover statement latency_check.next_frame_start at latency_check.sv:358.13-358.69 step 60
   reached cover statement swap_check.swap_reached at swap_check.sv:215.13-216.66 step 9

Mutants
-------

``make prove-negative`` copied the RTL and ``formal/`` for each mutant, made
one change and ran the proof on the copy. Each proof failed in its base case,
in 45 s for all five.

.. code-block:: text

   latency_off_by_one: failed as expected, latency proof DONE (FAIL, rc=2), output_valid at step 26 (latency_check.sv:218.13-218.71), 14 s
   replay_one_pair_long: failed as expected, latency proof DONE (FAIL, rc=2), replay_valid_follows at step 28 (latency_check.sv:308.13-310.119), 20 s
   swap_without_commit: failed as expected, swap proof DONE (FAIL, rc=2), active_steady at step 7 (swap_check.sv:193.17-193.67), 2 s
   swap_mid_frame: failed as expected, swap proof DONE (FAIL, rc=2), active_steady at step 9 (swap_check.sv:193.17-193.67), 3 s
   partial_copy: failed as expected, swap proof DONE (FAIL, rc=2), swap_takes_shadow at step 9 (swap_check.sv:196.17-196.71), 3 s
   mutants: 5 of 5 failed as expected, 45 s

In the trace of ``latency_off_by_one`` a reset at step 0 is followed by the
smallest frame, with lines from cycles 1 and 10, and ``pix_out_valid`` is
still low at cycle 26, where the first output pair is due. The replay mutant
fails on the invariant of the replay state together with the eol and eof
delay lines, in the cycle in which the extra pair enters, so sby also names
``g_flag_delay[1].eol_delay_follows`` and ``g_flag_delay[1].eof_delay_follows``
at step 28.

Assumption that held back the first frame
-----------------------------------------

The first cover run of the latency proof reached no output within 70 steps,
while the proof itself passed. The vertical blanking assumption applied to
every ``pix_in_sof``, also the first one after a reset, where the stream model
holds no earlier frame and compares against registers that a reset leaves
undefined. The solver could satisfy it only by holding back the first frame.
The assumption now applies only after a frame that the model has seen. A cover
run with extra cover points, with the horizontal blanking then assumed at the
rule of the specification, showed each stage early.

.. list-table::
   :header-rows: 1

   * - Cover point
     - Before
     - After
   * - first ``pix_in_sof`` taken
     - step 34
     - step 2
   * - second line of the frame
     - not reached in 62 steps
     - step 42
   * - first output line
     - not reached in 70 steps
     - step 57

With that assumption the base case had to run 58 cycles to reach a first
output, and ``make prove`` took about 4 minutes without the covers, which
took another 15 minutes, most of them for the replayed line. The inductive step also
passes with a single cycle without a pair between lines, so the horizontal
blanking is now assumed at that, which proves more and brings the first output
to cycle 26 and the replayed line to cycle 42. With no such cycle the inductive
step fails on the replay state, and that case is not proved.

.. list-table::
   :header-rows: 1

   * - Horizontal blanking assumed
     - Latency base case
     - Latency proof
     - Latency covers
   * - rule of the specification
     - 58 cycles
     - 200 to 216 s
     - 880 s
   * - one cycle without a pair
     - 44 cycles
     - 91 s
     - 67 s

Two more changes came from counterexamples to induction. The comparisons of
columns and periods in the model overflowed at 18 bits and are made at 20 bits.
An inductive counterexample with a last line of a single pair showed that such
a line is never replayed, because the line start takes priority over the end
of the frame when the replay is armed. A directed simulation of
``itm_frame_timing`` confirmed it (a last line of one pair is never replayed,
one of two pairs is). The specification forbids lines under 16 pixels, so the
proof assumes the width range, and the case is listed as not proved in the
verification document.

Not checked
-----------

The ``formal_proofs`` case of ``tests/own/negative.py`` was run on its own,
with the same five mutants and result, not within a whole ``make
own-negative``. The cover of the replayed line under the rule of the
specification came from a run on the same proofs before the comments and the
horizontal blanking assumption were changed.
