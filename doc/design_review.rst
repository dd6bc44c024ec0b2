Design review
=============

The findings come from two design reviews of the plan against the
requirements alone, and a third of its clock tree, scan and timing closure
once release 1.3 split the clock gates. Each review worked concrete cases
through the plan and lists only faults that a failing case shows. The table keeps each finding, the fix now in the specification and the
test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - One idle cycle in ``pix_in_valid`` at pair 100 of a line delays pixel 200,
       so an output pair is computed without its window or leaves a cycle late.
     - medium
     - Valid is high for exactly ``W / L`` consecutive cycles a line. A gap, a
       width or period change or short blanking sets the sticky
       ``timing_error`` bit, the output valid and flags follow the interface
       specification (Pixel stream) and the frame's data is undefined.
     - ``test=timing_errors+gap_last_line+gap_line_width+eof_replay_due``
   * - 2
     - Gain stage 1 (32:1 mux, partial products, full compression) needs about
       850 ps and stage 2 about 410 ps, a 440 ps slack gap. The matrix stages
       differ by 390 ps.
     - high
     - Gain and matrix are cut inside their compression trees, with the
       rounding constant and offset entered as tree rows. Every arithmetic
       stage is sized to 500 to 750 ps.
     - stage report on the placed design
   * - 3
     - With an identity matrix and zero offsets, grey (512, 512, 512) leaves
       with Cb = Cr = 0 after a reset.
     - low
     - Pass-through set: curve ``4Y``, chroma factor 2.0, matrix diagonal 1.0,
       2.0, 2.0, offsets 0, 2048, 2048.
     - ``test=passthrough``
   * - 4
     - The ring clock's 3% applies to hold as well. With 10 ps assumed, about
       1,950 ring-domain shadow and scan links would each need about 8 hold
       cells once 300 ps is applied.
     - medium
     - 300 ps for setup and hold on ``ring_clk`` in both modes. The shadow bank
       is on ``clk``, so the ring domain is about 150 flops. Ring inputs are
       captured on the falling edge, and ring scan links get hold buffers.
     - signoff sdc, slack in ``func`` and ``shift`` at the fast corner
   * - 5
     - Base 60,000 plus slope 200 times offset 63 gives 72,600, which wraps to
       7,064 in 16 bits, so a highlight turns dark.
     - low
     - The expander sum saturates at 65535.
     - ``test=saturate``
   * - 6
     - SRAM pairs from x = 24 um leave a 54 x 139 um east strip for both lanes,
       both banks and the fabric pipe, about 70% full at the start while the
       south-west sits near 20%.
     - high
     - The band is flush with the north-west corner. Lane 0 runs along the
       south strip, lane 1 fills the east column, the banks sit at the inner
       corner.
     - placement run: density map and utilization by region
   * - 7
     - A ring reset clears the shadow bank and the request on one ring edge
       while the compute side still sees the request. A ``pix_in_sof`` in that
       window loads cleared or mixed shadow values for a frame.
     - high
     - The shadow bank is on ``clk``. A ring reset clears only the ring node
       and its half of the handshake. The outcome of a transfer cut by either
       reset is specified.
     - ``test=reset_ring``, ``test=reset_min``
   * - 8
     - During reset no ``pix_in_sof`` is accepted, so the swap clock gate never
       opens and the active flops keep X or old values.
     - medium
     - Every clock gate whose registers reset has the synchronized reset in its
       enable.
     - ``test=reset_compute``, gate-level simulation from random and all-ones
       starts
   * - 9
     - Fabric stages, pixel output and table registers on gated branches miss
       the 30 ps port-register window, since gated branches balance to about
       84 ps on this kit.
     - medium
     - Every port register sits on an ungated leaf with an enable mux.
     - signoff clocks after the clock tree
   * - 10
     - A project script measuring port skew and insertion delay repeats the
       sign-off clock checks.
     - low
     - Port skew, skew and insertion are read from the sign-off clock figures.
     - signoff clocks
   * - 11
     - 4K120 timing gives 3,703.7 cycles a line at 1.0 GHz, so line starts are
       3,703 or 3,704 cycles apart and every real frame would break a rule
       that demands a constant integer period.
     - high
     - Periods within one cycle of the frame's first period are normal. Each
       output line is timed from the next input line's start, and the replay
       from the last measured period.
     - ``test=workload``, ``test=edges`` (jittered periods)
   * - 12
     - ``rst_n`` released at pair 700 of line 1000 leaves the counters at
       column 0, so the block would emit 1,220 pairs without a start of frame
       and learn a width of 2,440, or replay from an unmeasured period.
     - medium
     - After a compute reset every input, ``pix_in_eof`` included, is ignored
       until ``pix_in_sof``. Output stays idle until that frame's first output
       line.
     - ``test=reset_compute``
   * - 13
     - Writes gain[30], gain[31] and commit: gain[31] is refused while gain[30]
       is outstanding, the commit is accepted, and the retried gain[31] is
       acknowledged on the ring but discarded because a commit is pending.
     - high
     - The master sends a commit only after every earlier write is
       acknowledged. The node synchronizes the pending flag and refuses table
       writes with ack low while it is set.
     - ``test=ring_protocol``
   * - 14
     - With ``rst_n`` low the node accepts shadow writes, and a reset during a
       commit's handshake can run the commit twice or drop it.
     - high
     - ``rst_n`` is synchronized into ``ring_clk``. While it is asserted the node
       refuses every word for the block and cancels an outstanding request.
       The minimum reset length of 8 ring periods covers this.
     - ``test=reset_compute``, ``test=reset_min``
   * - 15
     - A read's first pass cannot be told from a collection, and a status read
       abandoned in frame 1 could answer a poll in frame 100.
     - medium
     - A read's first pass returns ack low and starts the access. A later read
       of the same address returns the data with ack high and frees the
       result. An uncollected result expires after 256 ring cycles.
     - ``test=ring_protocol``
   * - 16
     - The shadow bank has no reset contents, so a first update of the gains
       alone commits unknown curve, chroma and matrix values.
     - medium
     - A compute reset loads the pass-through set into the shadow bank too.
     - ``test=passthrough`` (``partial_update`` case)
   * - 17
     - The balance sizes its first delay cells at 18 ps, but a ``BUFx2`` that
       drives a gate copy's CLK pin measures 34 ps (47 ps into ``ICGx8DC``),
       no cell fits a gap under about 22 ps, and a late branch is never
       corrected. On the first build of release 1.3 (``e341f44``), 331 of
       648 branches end outside the 6 ps
       tolerance (up to +30.0 ps and down to -19.4 ps), and the 205 delay
       cells draw 0.49 mW.
     - medium
     - Not fixed. The skew goal of 60 ps is met without it: on release 1.5,
       290 of 537 branches and 4 of the 6 SRAM clock pins end more than 6 ps
       off their target, and sign-off's skew is 49.8 ps.
     - sign-off ``clocks`` and the clock-skew goal, ``scripts/clock_tree_report.tcl``
   * - 18
     - The 30 um span splits small gates into copies of one to five
       registers (184 copies hold 496 registers, 44 copies one register), and
       a gate copy's CLK pin loads the gate tree with 2.1 fF (5.6 fF for
       ``ICGx8DC``) every cycle, so these copies cost about 0.30 mW with
       0.24 mW more in their delay cells.
     - medium
     - Reduced in release 1.5: a group of fewer than six registers joins its
       nearest sibling where the two hold at most 20 registers within 45 um;
       a copy over the slew limit takes ``ICGx8DC``. 537 gates and copies
       against 706, 48 copies of fewer than six registers left against 250,
       and 4.50 mW of clock power against 5.01 mW.
     - sign-off ``power`` and the standard cells' power goal,
       ``scripts/power_breakdown.py``
   * - 19
     - The ECO stage's setup half ends at +10.5 ps on its estimates and reads
       -4.6 ps once the hold half is routed and extracted (release 1.5), so
       the trim stage alone closes setup to the kept 30 ps.
     - low
     - The specification now says so (Timing closure). Sign-off reads +31.0 ps
       at SS on release 1.5.
     - sign-off ``slack``, the trim stage's log
   * - 20
     - Figures of the specification stated release 1.1's tree: about 740
       gates, the SRAM clock pins 7 ps late at FF, and a 20 ps offset of the
       flow's mean arrival in ``shift``.
     - low
     - Restated from the release 1.5 build: 537 gates and copies, the SRAM
       pins 32 ps early to 27 ps late at FF, and about 97 ps of hold left at
       the scan inputs.
     - ``scripts/clock_tree_report.tcl``, sign-off ``slack`` in ``shift``

