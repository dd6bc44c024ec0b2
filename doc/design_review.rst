Design review
=============

The plan was reviewed twice against the requirements alone. Each reviewer
worked concrete cases through it and reported only faults shown by a failing
case. The table keeps each finding, the fix now in the specification and the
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
       ``timing_error`` bit, the output timing is kept and the frame's data is
       undefined.
     - ``test=timing_errors``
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
