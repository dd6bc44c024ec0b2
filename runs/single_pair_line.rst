Single-pair last line
=====================

A frame whose last line is a single pair breaks the width rule of the
specification (Frames and lines), so its output data is undefined, but the
interface specification (Pixel stream) keeps its output timing. The output line
paced by the last input line then has one pair, and the replayed line follows
``H`` cycles after the first pair of the last line with one pair that carries
``pix_out_eol`` and ``pix_out_eof``.

On release 1.1 the replayed line never leaves when the pair with ``pix_in_eof``
also carries ``pix_in_eol`` and is the only pair of its line. ``pix_out_valid``
stays low on the edge where the replayed pair is due, ``H + 16`` edges after the
single pair, and the frame ends without ``pix_out_eof``. The output line before
it is correct, one pair with ``pix_out_eol`` at the fixed latency, and
``timing_error`` is set as it must be. The legal frame that follows comes out
whole, at the fixed latency and with correct pixels, but sets ``timing_error``
again after the bit was cleared, which a legal frame must not do.

The bench run ``test=single_pair_line`` sends seven such frames, each followed
by a legal frame. The first period of each frame is the width of
its first line in pairs plus 33 to 39 cycles, later periods are within one
cycle of it, and each frame starts ``H + 32`` cycles or more after the last
``pix_in_eof``. After each broken frame the status bit must
read 1, stay set after a write of 0 to bit 1 and read 0 after a write of 1. A
legal frame of 3 lines of 18 pixels opens the run (frame 1), and another one
follows the commit of random curve and matrix tables (frame 12).

.. list-table::
   :header-rows: 1

   * - Frames (broken, legal)
     - Lines
     - Earlier lines
     - Rules broken
     - Output lines (pairs)
     - Legal frame after it
   * - 2, 3
     - 4
     - 18 pixels
     - another width
     - 9, 9, 1, replay 1
     - 4 lines of 18 pixels, pass-through
   * - 4, 5
     - 3
     - 16 pixels
     - another width
     - 8, 1, replay 1
     - 3 lines of 16 pixels, pass-through
   * - 6, 7
     - 2
     - 18 pixels
     - another width
     - 1, replay 1
     - 2 lines of 18 pixels, pass-through
   * - 8, 9
     - 4
     - 4 pixels
     - another width, below 16 pixels
     - 2, 2, 1, replay 1
     - 3 lines of 18 pixels, pass-through
   * - 10, 11
     - 3
     - 2 pixels
     - below 16 pixels
     - 1, 1, replay 1
     - 3 lines of 16 pixels, pass-through
   * - 13, 14
     - 2
     - 16 pixels
     - another width
     - 1, replay 1
     - 4 lines of 16 pixels, random tables
   * - 15, 16
     - 2
     - 4 pixels
     - another width, below 16 pixels
     - 1, replay 1
     - 3 lines of 18 pixels, random tables

Every output pair is checked on its edge for valid, ``pix_out_sof``,
``pix_out_eol`` and ``pix_out_eof``, and a valid on any other edge fails. The
legal frames are also checked on every pixel, and on the ``line`` register for
their width and period.

Release 1.1
-----------

``signoff run signoff/itm.toml --only bench`` on the release 1.1 RTL passed the
ten earlier runs and failed the new one, 14 of 15 items in 53 s. The run
printed 16 failures over 9,822 cycles, one for the replayed pair of each of
the seven broken frames and nine for the status bit after the legal frames.

.. code-block:: text

   BENCH FAIL 800.000 ns edge 800: pixel valid/sof/eol/eof 0000, expected 1011 (frame 2 line 3 pair 0)
   BENCH FAIL 1628.277 ns edge 1628: register f1 reads 00000002, expected 00000000
   BENCH FAIL 1888.000 ns edge 1888: pixel valid/sof/eol/eof 0000, expected 1011 (frame 4 line 2 pair 0)
   BENCH FAIL 2668.277 ns edge 2668: register f1 reads 00000002, expected 00000000
   BENCH FAIL 2887.000 ns edge 2887: pixel valid/sof/eol/eof 0000, expected 1011 (frame 6 line 1 pair 0)
   FIGURE cycles 9822
   BENCH FAIL: 16 errors

The gate-level check (``--only gatesim``) ran on release 1.1's synthesised
netlist and on the netlist of its final routed database, from three random
starts and from all ones. It passed 20 of 22 items in 445 s and failed the new
run on both netlists from every start, with the same 16 lines as on RTL. The
routed netlist from the first random start printed these lines.

.. code-block:: text

   BENCH FAIL 800.000 ns edge 800: pixel valid/sof/eol/eof 0000, expected 1011 (frame 2 line 3 pair 0)
   BENCH FAIL 1628.277 ns edge 1628: register f1 reads 00000002, expected 00000000
   BENCH FAIL 3909.000 ns edge 3909: pixel valid/sof/eol/eof 0000, expected 1011 (frame 8 line 3 pair 0)
   BENCH FAIL 4930.000 ns edge 4930: pixel valid/sof/eol/eof 0000, expected 1011 (frame 10 line 2 pair 0)
   BENCH FAIL: 16 errors

The status failure after frame 12, a legal frame after a legal frame, follows
from the one after frame 11, whose bit was left set.

Not checked
-----------

The pixel data of the broken frames is not checked, because the interface
specification leaves it undefined. The ``line`` register is read only after
the legal frames, because the specification does not say which width a frame
of mixed widths measures.

Release 1.2
-----------

With the frame end ahead of the line start for ``replay_armed`` (commit
``37b242f``), ``signoff run --only lock,design,bench,mutants,coverage`` passed
the bench, 15 of 15 items in 148 s, the new run among them. The sign-off run of
the patched layout (workspace build of commit ``2128782``, recorded with
``--record``) passed ``bench`` (15 of 15) and ``gatesim`` (22 of 22), so
``test=single_pair_line`` passes on the new RTL, on its synthesised netlist
and on the patched routed netlist, from three random starts and from all ones.
Each broken frame now ends with its one-pair replayed line and
``pix_out_eof``, and the legal frame after it leaves ``timing_error`` clear.
