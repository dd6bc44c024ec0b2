Missing M4 to M5 vias at the west SRAM edge
===========================================

The floorplan stage of the release 1.0 build (commit ``d981e86``) warns 109
times about the same VDD strap, once for each VDD stripe of the west SRAM:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (17.7120, 58.9440) - (17.7520, 59.0400) on VDD
   [WARNING PDN-0110] No via inserted between M4 and M5 at (17.7120, 59.7120) - (17.7520, 59.8080) on VDD
   [WARNING PDN-0110] No via inserted between M4 and M5 at (17.7120, 141.8880) - (17.7520, 141.9840) on VDD

These vias are not needed, and the grid is kept as it is.

Cause
-----

The grid has no M4 shapes of its own. The M4 shapes under the strap are the
VDD pins of ``u_luma_linebuf.u_luma_line_0.u_ram``, 109 stripes 0.096 um high
at a 0.768 um pitch that run from x = 0.048 to 16.672 um in the macro. The
SRAM is placed mirrored (``MY``) at x = 1.080 um, so its stripes end at
17.752 um and its edge is at 17.800 um. The stripes are on net VDD through the
global connection, but only the SRAM draws current from them.

The M5 pair at this place has VSS at x = 17.520 to 17.640 um and VDD at 17.712
to 17.832 um. The VDD strap straddles the SRAM edge and overlaps each stripe
by 0.040 um. A V4 cut is 0.024 um wide and needs 0.011 um of M4 beyond each
end (``ENCLOSURE CUTCLASS Vx 0.011 0.0`` in the tech LEF), which takes
0.046 um. pdngen's failed-via report files all 109 as ``Build`` (no via fits
the overlap), none as ``Obstructed``. The SRAM's M4 obstruction covers the
whole macro, and the 327 VDD vias that the same SRAM does get lie inside it
as well. The 1.0 um halo lies outside the macro, while the missing cuts are
inside it. The VSS strap lies wholly on the VSS stripes and has all 110 vias.

No standard-cell row depends on that strap in the SRAM band (y = 58.56 to
142.56 um). The channel rows start at x = 18.846 um, the SRAM edge plus the
halo on the site grid, and end at 26.784 um, so the strap crosses none of
them. Their 156 VDD rails are fed by the channel strap at x = 23.112 um through
156 via stacks, at most 4.3 um from a rail end. In the band the strap at
17.7 um connects to M6 with 15 vias, and below the band it has its 101 stacks
to the rails like the other straps. The final stage database has the same
vias on this strap and the same channel rails.

Every SRAM gets three VDD vias on each stripe. The stripe ends on the pin side
of ``u_pixel_line_1`` are about as far from a via as those of the west SRAM:

====================  ======  ===============  ===============  ==============
SRAM                  Orient  Vias per stripe  Pin-side end um  Nearest via um
====================  ======  ===============  ===============  ==============
``u_luma_line_0``     MY      3                17.752           5.380
``u_luma_line_1``     R0      3                27.858           0.714
``u_pixel_line_0``    MY      3                62.032           1.060
``u_pixel_line_1``    R0      3                72.138           5.034
``u_pixel_line_2``    MY      3                106.312          2.140
``u_pixel_line_3``    R0      3                116.418          3.954
====================  ======  ===============  ===============  ==============

Sign-off's IR analysis of the same build was made on this grid. It reports a
worst VDD drop of 17.7 mV (2.52%) at a hold cell at (70.767, 123.120) um and
finds every VDD and VSS shape connected. The worst of the 6,267 standard-cell
VDD pins in the channel beside the west SRAM is at 0.684903 V, a drop of
15.1 mV (2.16%). The analysis gives no voltage at the SRAM pins. Its current
file puts 6.89 mA through the V4 vias of the west SRAM, and the largest drop
on one M4 segment of its stripes is 2.0 mV, against 1.3 to 2.2 mV on the other
five SRAMs. Both figures rest on the typical-only SRAM model and are
estimates.

Strap offset tried
------------------

A move was tried on copies of the floorplan database. The grid was ripped up
and built again from the stage's own definitions with only the M5 offset
changed (OpenROAD 26Q2, two threads). The rebuild at the release offset gives
the same 109 warnings.

=============  =========================  ========  ===========================================
M5 offset um   VDD strap at the edge um   PDN-0110  Result
=============  =========================  ========  ===========================================
0.300          17.712 to 17.832           109       release grid, VDD overlap 0.040 um
0.252          17.664 to 17.784           110       VSS strap at 44.472 um overlaps
                                                    ``u_luma_line_1`` by 0.010 um
0.204          17.616 to 17.736           0         109 more VDD vias, VSS at 44.424 um
                                                    overlaps by 0.058 um and gets its vias
0.348          17.760 to 17.880           0         strap clear of the stripes
=============  =========================  ========  ===========================================

An offset of 0.204 um keeps the 5.4 um pitch and clears the warnings, but it
moves every M5 strap of the block and would rerun every stage, for a fourth
via on stripes that already have three. It was not adopted.

Not checked
-----------

Sign-off's IR analysis was not run on a changed grid, and the rebuilt grids
were not routed or checked for DRC. The SRAM abstract gives no current map,
and sign-off's current file shows the SRAM current entering the stripes at
their middle (x = 9.44 um). If the mean stripe current (63.3 uA, estimate)
were drawn at the pin-side end, the 5.38 um of M4 beyond the nearest via
(27.3 ohm) would add about 1.7 mV.
