Register clones
===============

The clone stage (``make clone``, RTL ``2266e2f``) reads the placed timing and
splits every register whose loads spread over the die or whose path misses
by more than a few picoseconds. Each clone takes the same D input, clock and
enable, and receives the loads nearest to it. 168 clones were made for 140
registers. The center luma bits of the pixel line buffer, which select the
chroma factor and the curve segment in both lanes, drove up to 784 loads and
were split three ways. The other clones are the gained luma and delayed chroma
of both lanes and table bank matrix bits.

.. code-block:: text

   register                                       clone     loads  slack  kept  slack  moved  slack equivalent
   g_lane[0].u_lane.u_gain.stage08_gain_luma[5]_reg _clone1   85   -6.0    45   -0.5    41   43.1 yes
   u_pixel_linebuf.center_y[4]_reg                _clone1    781   10.7   247   85.8   173   67.5 yes

The stage moved the worst slack from -8.1 ps to -3.5 ps and TNS from -99.5 ps
to -41.7 ps. The equivalence column is the stage's own structural check (same
D net, clock and enable); the sign-off equivalence proof has not run yet.

The clone netlist fails the scan flush, because the clone flops take their
scan input from their original's and sit in no chain, so the flush cannot
observe them. The clone stage must link each clone into its original's chain
and write the chain list again.
