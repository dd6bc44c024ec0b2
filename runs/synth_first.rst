First synthesis and the lane count
==================================

The first synthesis of the whole RTL at ``LANES = 2`` (RTL at commit ``ea28223``,
``make synth``) mapped 61,382 cells with an area of 15,899 um2, of which the six
SRAMs take 8,427 um2. It holds 8,113 rising-edge and 51 falling-edge flops and
177 clock gates.

.. code-block:: text

       61382 1.59E+04 cells
        8113 2.37E+03   DFFHQNx1_ASAP7_75t_L
         177   46.452   ICGx1_ASAP7_75t_R
        9074  396.897   INVx1_ASAP7_75t_R

One lane alone synthesizes to 12,561 cells, so ``LANES = 1`` would give about
49,000 synthesized and near 55,000 placed cells, the nearest to the planned
50,000. It would halve the throughput to 1.0 Gpixel/s against the locked goal
of 2.0 Gpixel/s, so ``LANES`` stays at 2. ``LANES = 4`` would add about 25,000
cells and overshoot further.

The count is 45% above the plan's 42,200. The standard-cell area (7,470 um2)
is within 7% of the planned 7,000 um2, and the excess is mostly small cells:
each ``DFFHQN`` flop has only an inverted output, so 9,074 inverters restore
the true value. The die was sized from the synthesized area.

The pixel path, banks and fabric pipe hold 7,000 flops: 1,991 shadow, 1,784
active, 578 fabric, 1,064 pixel line buffer, 566 luma line buffer, 598 window
filter and 191 ring node flops.
