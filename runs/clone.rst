Register clones
===============

The clone stage (``make clone``) reads the placed timing and splits every
register whose loads spread over more than 60 um, that drives 16 or more
loads and that has less than 100 ps of setup slack. Each clone takes the same
D input, clock and scan enable, receives the loads nearest to it and joins the
scan chain just ahead of its register through an inverter, so the register
keeps its scan bit. The stages of the synchronizers are never split
(Synchronizers, below). The figures below are those of the fresh-clone build
of commit ``929a61b`` (release 1.5), from the clone stage's own listing and
report and from the final layout of that build. Its placement and clone stage
are byte-identical to those of the release 1.4 build of ``7959533``
(``place/itm.def``, ``clone/clones.tsv`` and ``clone/clone_report.txt``
compare equal), so the release 1.5 build repeats the release 1.4 listing row
for row. That placement was new in release 1.4, because the frame timing's RTL
changed, and it holds the outline, pins and SRAM placement of release 1.2 and
1.3. The clock tree, ECO, trim and final layout of release 1.5 differ, so the
final columns below are new.

Clone stage
-----------

The stage found 108 registers and made 123 clones, against 100 registers and
114 clones in release 1.3. 99 registers were split two ways, 3 three ways and
6 four ways. The four-way splits are all center luma bits of the pixel line
buffer, which select the chroma factor and the curve segment in both lanes
and drove 396 to 782 loads. The three-way splits are two center luma bits
with 320 loads and one slot tap of the frame timing
(``u_frame_timing.slot_tap[12]_reg``) with 257 loads. The gained luma has
more clones than in release 1.3. No bit of the schedule's cycle counter and
no synchronizer stage is split in this build.

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit
     - Clones
     - Release 1.3
   * - ``u_table_bank.matrix[*]``
     - table bank, colour matrix coefficients
     - 82
     - 79
   * - ``u_pixel_linebuf.center_y[*]``
     - pixel line buffer, center luma
     - 25
     - 23
   * - ``g_lane[*].u_lane.u_gain.stage08_gain_luma[*]``
     - lanes, gained luma
     - 7
     - 3
   * - ``g_lane[*].u_lane.align[*].delay_chroma[*]``
     - lanes, chroma delay ahead of the matrix
     - 6
     - 6
   * - ``u_frame_timing.slot_tap[*]``
     - frame timing, slot delay taps
     - 3
     - 1
   * - ``u_frame_timing.count[*]``
     - frame timing, schedule cycle counter
     - none
     - 1
   * - ``u_reset_sync.stage3``
     - reset synchronizer, last flop
     - none
     - 1

On the stage's placement estimate the worst setup slack went from -12.4 ps to
-3.4 ps and the total negative slack from -308.8 ps to -27.1 ps. In release
1.3 the stage went from -16.1 ps to -3.7 ps and from -395.9 ps to -35.4 ps.
Neither worst path starts at a split register. Before the stage it starts at
``g_lane[1].u_lane.u_gain.stage08_gain_luma[11]_reg``, and after it at
``u_window_filter.stage02_filter_average[0][3]_reg``. The worst of the split
registers had -10.1 ps when the stage chose it
(``u_table_bank.matrix[140]_reg``). The release 1.5 build printed the same
lines as release 1.4:

.. code-block:: text

   clone: 108 registers with 16 or more loads over 60.0 um and under 100.0 ps of slack
   clone: 123 clones of 108 registers
   clone: worst slack -12.4 ps before, -3.4 ps after; total -308.8 ps before, -27.1 ps after
   CLONES PASS: 123 clones take the function, D, CLK and SE of their register; 18 synchronizer stages, one flop each

Synchronizers
-------------

The clone stage leaves every stage of ``itm_sync`` and ``itm_reset_sync``
whole, because two copies of a stage can resolve one metastable sample to
different values. Neither equivalence nor the RTL crossing check would see
such a split. In release 1.3 ``u_reset_sync.stage3_reg`` was split into
itself and a clone that took 104 of its 143 loads. In release 1.4 and 1.5 it
keeps its 143 loads.

The clone report and the final clone record end with a table of the 18
stages of the six synchronizers. Both fail when a stage is copied or missing,
when its D input comes from anywhere but the stage before, or when one of the
first two stages feeds another register. The table below is that of the final
layout of the release 1.5 build, from ``reports/clone_final.txt``. Every stage
is one flop. The cells between stages are counted through buffers, inverters
and hold cells. The ``ring_clk`` synchronizers (``u_compute_reset_sync``,
``u_ring_reset_sync`` and the two of ``u_ring_node``) have 8 or 9 cells
between stages, the hold cells added after the clone stage, where each had 1.
The ``clk`` ones (``u_reset_sync`` and ``u_shadow_bank.u_request_sync``) have
1, the inverter on the QN output of the stage before.

.. code-block:: text

   synchronizer                             stage cell                       cells from the  loads
                                                                               stage before
   u_compute_reset_sync                         1 SDFHx1_ASAP7_75t_L                      -      2
   u_compute_reset_sync                         2 SDFHx1_ASAP7_75t_L                      9      2
   u_compute_reset_sync                         3 SDFHx1_ASAP7_75t_L                      8      5
   u_reset_sync                                 1 SDFHx1_ASAP7_75t_L                      -      2
   u_reset_sync                                 2 SDFHx1_ASAP7_75t_R                      1      2
   u_reset_sync                                 3 SDFHx1_ASAP7_75t_L                      1    143
   u_ring_node.u_ack_sync                       1 SDFHx1_ASAP7_75t_L                      -      2
   u_ring_node.u_ack_sync                       2 SDFHx1_ASAP7_75t_L                      8      2
   u_ring_node.u_ack_sync                       3 SDFHx1_ASAP7_75t_L                      8      4
   u_ring_node.u_pending_sync                   1 SDFHx1_ASAP7_75t_L                      -      2
   u_ring_node.u_pending_sync                   2 SDFHx1_ASAP7_75t_L                      9      2
   u_ring_node.u_pending_sync                   3 SDFHx1_ASAP7_75t_L                      9      2
   u_ring_reset_sync                            1 SDFHx1_ASAP7_75t_L                      -      2
   u_ring_reset_sync                            2 SDFHx1_ASAP7_75t_L                      8      2
   u_ring_reset_sync                            3 SDFHx1_ASAP7_75t_L                      9      5
   u_shadow_bank.u_request_sync                 1 SDFHx1_ASAP7_75t_L                      -      2
   u_shadow_bank.u_request_sync                 2 SDFHx1_ASAP7_75t_R                      1      2
   u_shadow_bank.u_request_sync                 3 SDFHx1_ASAP7_75t_L                      1      3

The negative run of the own checks copies a stage of ``u_reset_sync`` under
another name (``split_copy``) on the clone stage's database and moves one of
its loads to the copy. On the release 1.5 build (``make own-negative``, the
last step of ``make signoff``) the copy took ``u_table_bank.bank_reset_reg/D``
and the clone report failed on it as below, with the same line as on the
build of ``b7e0ffe``.

.. code-block:: text

   CLONES FAIL: synchronizers: u_reset_sync stage 2 also feeds split_copy; u_reset_sync stage 2 has 4 loads

Slack on the final layout
-------------------------

``scripts/clone_final.tcl`` makes the table below. It reads the clone
stage's listing (``clone/clones.tsv``) and report (``clone/clone_report.txt``)
and times the final layout (``final/itm.odb`` with ``final/itm.spef``) in
``func`` with the SS libraries alone, the SPEF read ahead of the SDC as in
sign-off. ``make records`` writes it to ``reports/clone_final.txt`` of the
build. Loads are counted through buffers and inverters. The loads before and
the slack before are those of the register when the stage chose it. Kept,
moved and the slack after are those of the register and the clone at the end
of the stage, on the placement estimate. The final columns give the worst
setup slack at the QN pin of the register and of the clone, so they cover
every path the flop launches. For a register with several clones the
register's columns repeat on each row. The table below is from ``make
records`` on the fresh-clone build of commit ``929a61b`` (release 1.5).

The worst final slack is 31.6 ps on a register
(``u_pixel_linebuf.center_y[5]_reg``) and 31.3 ps on a clone
(``u_frame_timing.slot_tap[12]_reg_clone2``), against 31.02 ps for the whole
block in sign-off. Sign-off's worst path starts at a register that was not
split, ``g_lane[1].u_lane.u_gain.stage08_gain_luma[5]_reg``, and ends at
``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][108]_reg``. Three of the
ten worst setup paths in sign-off start at a split register or a clone.
``u_frame_timing.slot_tap[12]_reg_clone2``, which took 98 of the register's
257 loads, starts the seventh (31.26 ps) and the ninth (31.65 ps), both into
the line window of the window filter. ``u_pixel_linebuf.center_y[5]_reg``,
which kept 87 of its 396 loads, starts the eighth (31.58 ps). In release 1.4
the worst final slack was 31.1 ps on a register and 31.3 ps on a clone, and
in release 1.3 31.1 ps and 33.4 ps. 37 of the 123 clones end with less slack
than their register (41 in release 1.4, 32 of 114 in release 1.3). The one
clone that ended the stage below zero on the placement estimate
(``u_table_bank.matrix[5]_reg_clone1``, -0.9 ps) has 57.3 ps on the final
layout, and the two registers that did
(``g_lane[1].u_lane.u_gain.stage08_gain_luma[7]_reg`` at -1.0 ps and
``g_lane[0].u_lane.align[1].delay_chroma[23]_reg`` at -2.1 ps) have 47.0 ps
and 54.2 ps.

.. code-block:: text

                                                                      loads  loads  loads    slack    slack    slack    final    final
   register                                                 clone    before   kept  moved   before register    clone register    clone
   u_table_bank.matrix[140]_reg                             _clone1      24      8     18    -10.1     51.3     37.6     44.3     44.8
   g_lane[1].u_lane.u_gain.stage08_gain_luma[0]_reg         _clone1      52     47      7     -9.7     47.4    289.8     36.8    214.4
   g_lane[0].u_lane.u_gain.stage08_gain_luma[7]_reg         _clone1      80     47     35     -9.1     11.7     20.0     32.0     57.6
   g_lane[1].u_lane.align[1].delay_chroma[15]_reg           _clone1      91     67     26     -8.8      0.1     64.1     36.2    103.7
   g_lane[0].u_lane.u_gain.stage08_gain_luma[0]_reg         _clone1      52     47      7     -7.7     17.5    352.3     32.2    354.6
   u_table_bank.matrix[121]_reg                             _clone1      24     13     13     -7.5     52.0     15.2     56.5     39.6
   u_table_bank.matrix[100]_reg                             _clone1      26     14     14     -6.9    148.1     20.7     59.3     77.1
   g_lane[1].u_lane.u_gain.stage08_gain_luma[3]_reg         _clone1      84     32     54     -6.7     27.9     48.9     40.2     39.4
   g_lane[0].u_lane.u_gain.stage08_gain_luma[1]_reg         _clone1      67     62      7     -4.1      5.4    410.8     61.2    408.9
   g_lane[1].u_lane.u_gain.stage08_gain_luma[7]_reg         _clone1      82     43     41     -2.9     -1.0     40.2     47.0     36.5
   u_table_bank.matrix[52]_reg                              _clone1      26     14     14     -2.1     29.4     18.5     41.7     34.1
   u_table_bank.matrix[23]_reg                              _clone1      24     13     13     -1.8     64.4     12.1     54.4     45.8
   g_lane[0].u_lane.align[1].delay_chroma[15]_reg           _clone1      97     64     35     -1.3      9.2     48.2     56.8    137.3
   u_table_bank.matrix[51]_reg                              _clone1      26     14     14     -1.1     25.4     20.0     32.7     40.7
   u_pixel_linebuf.center_y[5]_reg                          _clone1     396     87     86     -0.9     29.2     25.0     31.6     58.6
   u_pixel_linebuf.center_y[5]_reg                          _clone2     396     87    102     -0.9     29.2     17.8     31.6     44.1
   u_pixel_linebuf.center_y[5]_reg                          _clone3     396     87    125     -0.9     29.2     30.6     31.6     75.2
   u_pixel_linebuf.center_y[4]_reg                          _clone1     782    232    188     -0.8     37.6     42.0     43.4     38.1
   u_pixel_linebuf.center_y[4]_reg                          _clone2     782    232    166     -0.8     37.6      0.1     43.4     35.3
   u_pixel_linebuf.center_y[4]_reg                          _clone3     782    232    200     -0.8     37.6     21.9     43.4     46.9
   u_pixel_linebuf.center_y[14]_reg                         _clone1     780    238    163     -0.5     41.4     56.9     31.9     53.7
   u_pixel_linebuf.center_y[14]_reg                         _clone2     780    238    177     -0.5     41.4     24.5     31.9     56.9
   u_pixel_linebuf.center_y[14]_reg                         _clone3     780    238    206     -0.5     41.4     26.7     31.9     40.8
   u_table_bank.matrix[34]_reg                              _clone1      24     13     13      0.2     70.2     99.2     49.5     65.5
   u_table_bank.matrix[16]_reg                              _clone1      30     15     17      0.2     70.2     41.3     59.7     48.9
   u_table_bank.matrix[12]_reg                              _clone1      28     15     15      0.2      8.4     26.4     54.3     50.2
   u_table_bank.matrix[53]_reg                              _clone1      26     14     14      0.2     44.0     24.3     34.2     46.6
   u_table_bank.matrix[13]_reg                              _clone1      27     18     11      0.3     38.3     16.2     43.0     55.2
   u_pixel_linebuf.center_y[15]_reg                         _clone1     396    117    102      0.3     17.4     30.0     33.4     35.4
   u_pixel_linebuf.center_y[15]_reg                         _clone2     396    117    101      0.3     17.4     11.4     33.4     37.7
   u_pixel_linebuf.center_y[15]_reg                         _clone3     396    117     80      0.3     17.4     50.7     33.4     87.9
   g_lane[0].u_lane.align[1].delay_chroma[23]_reg           _clone1      76     70      8      0.5     -2.1    333.6     54.2    334.7
   u_table_bank.matrix[5]_reg                               _clone1      26     14     14      0.6     81.7     -0.9     49.2     57.3
   u_table_bank.matrix[14]_reg                              _clone1      29     16     15      1.7     66.8     18.8     51.0     68.5
   u_table_bank.matrix[109]_reg                             _clone1      26     14     14      2.1    105.3     44.4     42.5     47.6
   u_table_bank.matrix[68]_reg                              _clone1      24     13     13      2.1     41.5     69.5     34.9     50.0
   g_lane[0].u_lane.align[1].delay_chroma[9]_reg            _clone1      87     52     37      2.2      1.7     56.2     35.4     72.3
   u_table_bank.matrix[117]_reg                             _clone1      24     13     13      2.4     73.7     17.8     56.3     38.5
   u_table_bank.matrix[125]_reg                             _clone1      25     14     13      3.6     95.9     63.0     60.4     75.5
   u_table_bank.matrix[108]_reg                             _clone1      31     17     16      3.9     27.8     29.3     85.4     36.4
   g_lane[1].u_lane.u_gain.stage08_gain_luma[1]_reg         _clone1      63     58      7      4.8     23.2    385.2     35.3    318.1
   u_table_bank.matrix[1]_reg                               _clone1      26     14     14      6.4     59.0     34.3     64.6     60.5
   u_table_bank.matrix[106]_reg                             _clone1      26     14     14      6.7     49.2      2.5     36.1     66.3
   u_table_bank.matrix[37]_reg                              _clone1      24     13     13      7.0     40.9     85.1     65.3     74.3
   u_pixel_linebuf.center_y[16]_reg                         _clone1     640    102    200      7.3     49.8     76.8     40.3     46.6
   u_pixel_linebuf.center_y[16]_reg                         _clone2     640    102    257      7.3     49.8    490.7     40.3    422.8
   u_pixel_linebuf.center_y[16]_reg                         _clone3     640    102     85      7.3     49.8      2.9     40.3     55.6
   u_table_bank.matrix[33]_reg                              _clone1      24     13     13      7.3     11.7    101.6     41.5     53.0
   u_table_bank.matrix[96]_reg                              _clone1      28     20     10      7.7     59.5     83.5     39.5     63.3
   g_lane[1].u_lane.align[1].delay_chroma[12]_reg           _clone1      76     50     28      7.8     25.6     44.0     42.4     72.6
   u_frame_timing.slot_tap[12]_reg                          _clone1     257     74     88      8.3    160.0      0.5    151.5     32.6
   u_frame_timing.slot_tap[12]_reg                          _clone2     257     74     98      8.3    160.0     41.4    151.5     31.3
   u_table_bank.matrix[64]_reg                              _clone1      31     17     16      8.5     58.3     42.8     70.3     62.7
   u_table_bank.matrix[110]_reg                             _clone1      28     15     15      8.7     57.2     75.0     41.3     57.8
   u_table_bank.matrix[71]_reg                              _clone1      25     13     14      8.9     68.9     43.5     63.4     52.7
   g_lane[1].u_lane.align[1].delay_chroma[23]_reg           _clone1      83     65     20      9.3     14.2     88.6     44.9    111.2
   u_table_bank.matrix[112]_reg                             _clone1      29     16     15      9.6      1.3     42.2     56.1     58.7
   u_table_bank.matrix[136]_reg                             _clone1      24     13     13     10.1     51.0     18.0     49.4     58.7
   u_table_bank.matrix[36]_reg                              _clone1      24     13     13     10.1     66.2    105.4     66.8     75.4
   u_pixel_linebuf.center_y[6]_reg                          _clone1     640    104    198     10.9     35.3     31.9     39.7     36.7
   u_pixel_linebuf.center_y[6]_reg                          _clone2     640    104    257     10.9     35.3    397.4     39.7    334.0
   u_pixel_linebuf.center_y[6]_reg                          _clone3     640    104     85     10.9     35.3     33.1     39.7     63.1
   u_table_bank.matrix[48]_reg                              _clone1      29     15     16     11.5     44.7     21.0     34.9     93.9
   u_table_bank.matrix[105]_reg                             _clone1      26     14     14     11.7     79.1     30.8     57.7     56.1
   u_table_bank.matrix[113]_reg                             _clone1      24     13     13     12.0     58.2     81.6     65.5     78.5
   u_table_bank.matrix[54]_reg                              _clone1      26     14     14     12.6     93.3     25.3     36.2     68.2
   u_table_bank.matrix[70]_reg                              _clone1      24     13     13     12.6     29.2     54.3     41.6     70.0
   u_table_bank.matrix[118]_reg                             _clone1      24     13     13     12.7     24.3     37.0     52.5     55.9
   u_table_bank.matrix[38]_reg                              _clone1      24     13     13     12.7     83.7     75.5     43.7     41.0
   u_table_bank.matrix[8]_reg                               _clone1      26     14     14     12.9     26.3     12.9     62.0     76.1
   u_table_bank.matrix[11]_reg                              _clone1      26     14     14     13.0     64.4     31.1     58.8     67.3
   u_table_bank.matrix[17]_reg                              _clone1      25     13     14     13.2     58.1     62.2     37.1     69.2
   u_table_bank.matrix[25]_reg                              _clone1      25     13     14     13.4     58.6     38.8     67.6     33.5
   u_table_bank.matrix[39]_reg                              _clone1      24     13     13     13.7     58.0      2.8     50.1     38.6
   u_table_bank.matrix[10]_reg                              _clone1      26     14     14     14.3    117.6      7.9     33.4     46.9
   u_table_bank.matrix[32]_reg                              _clone1      26     14     14     14.4     56.6     85.6     55.0     71.2
   u_table_bank.matrix[104]_reg                             _clone1      26     14     14     14.7     71.5     20.3     32.2     53.9
   u_table_bank.matrix[65]_reg                              _clone1      24     13     13     14.9     46.2     50.2     33.0     46.5
   u_table_bank.matrix[43]_reg                              _clone1      24     13     13     15.5     73.1      7.8     78.1     46.0
   u_pixel_linebuf.center_y[18]_reg                         _clone1     160     74     88     15.7     78.4    152.9     55.9    120.5
   u_table_bank.matrix[137]_reg                             _clone1      24     12     14     16.1     43.2     30.9     32.1     53.8
   u_table_bank.matrix[0]_reg                               _clone1      29     15     16     17.0    107.9      7.6     48.3     35.0
   u_table_bank.matrix[6]_reg                               _clone1      26     14     14     17.4    119.6     50.3     47.7     65.0
   u_table_bank.matrix[107]_reg                             _clone1      26     14     14     18.8     94.7     30.4     36.2     45.0
   u_table_bank.matrix[9]_reg                               _clone1      26     14     14     19.2     12.9      7.8     44.8     34.0
   u_table_bank.matrix[101]_reg                             _clone1      27     15     14     19.2    118.0     53.1     67.0     69.4
   u_table_bank.matrix[57]_reg                              _clone1      26     11     17     19.4     94.5     43.0     53.3     36.9
   u_table_bank.matrix[123]_reg                             _clone1      24     13     13     19.6     80.2     45.0     50.6     45.7
   u_table_bank.matrix[2]_reg                               _clone1      26     14     14     20.1     69.0     37.5     38.8     52.2
   u_table_bank.matrix[141]_reg                             _clone1      24      9     17     21.5     73.2     86.1     58.2     48.8
   u_table_bank.matrix[41]_reg                              _clone1      24     12     14     21.6     74.0      1.6     49.9     43.1
   u_table_bank.matrix[42]_reg                              _clone1      24     13     13     22.2     88.5      9.9     51.7     60.6
   u_pixel_linebuf.center_y[19]_reg                         _clone1      80     52     30     22.4    107.2     58.5     76.3     70.4
   u_table_bank.matrix[7]_reg                               _clone1      26     14     14     22.5    102.1     15.8     31.9     84.0
   u_table_bank.matrix[22]_reg                              _clone1      24     13     13     22.7     52.9     24.6     49.5     61.5
   u_table_bank.matrix[35]_reg                              _clone1      24     13     13     23.2     74.5    104.9     55.2     56.3
   u_table_bank.matrix[103]_reg                             _clone1      26     14     14     25.5    121.9     25.0     35.5     43.6
   u_table_bank.matrix[98]_reg                              _clone1      26     14     14     29.7     95.7     47.5     49.7     35.3
   u_table_bank.matrix[49]_reg                              _clone1      26     14     14     30.0    119.4      8.1     42.9     51.4
   u_table_bank.matrix[115]_reg                             _clone1      25     14     13     30.5     69.1    107.1     72.5    107.5
   u_table_bank.matrix[24]_reg                              _clone1      24     13     13     31.8     68.0     18.8     44.6     71.9
   u_table_bank.matrix[102]_reg                             _clone1      26     14     14     33.3     30.3     29.4     39.4     51.9
   u_table_bank.matrix[114]_reg                             _clone1      25     15     12     34.5     61.3    101.8     53.0     97.0
   u_table_bank.matrix[40]_reg                              _clone1      24     13     13     34.9     48.4     96.9     57.1    104.6
   u_table_bank.matrix[15]_reg                              _clone1      37     19     20     35.3    123.3     43.1     45.2     52.0
   u_table_bank.matrix[111]_reg                             _clone1      36     19     19     35.5     91.5     18.9     58.0     45.7
   u_table_bank.matrix[97]_reg                              _clone1      26     14     14     36.9     20.0     30.9     78.2     40.8
   u_table_bank.matrix[99]_reg                              _clone1      26     14     14     38.0     99.6     30.2     75.3     44.0
   u_table_bank.matrix[21]_reg                              _clone1      24     13     13     38.6     45.8     72.9     42.0     51.5
   u_table_bank.matrix[116]_reg                             _clone1      24     13     13     39.8     65.0     40.4     67.0     92.2
   u_table_bank.matrix[60]_reg                              _clone1      29     15     16     40.8    125.1     22.2     55.8     40.2
   u_table_bank.matrix[4]_reg                               _clone1      26     14     14     41.6      9.4      5.7     57.1     58.2
   u_pixel_linebuf.center_y[7]_reg                          _clone1     320    135    129     44.4     74.3    363.3     51.3    318.2
   u_pixel_linebuf.center_y[7]_reg                          _clone2     320    135     59     44.4     74.3     65.8     51.3     66.8
   u_table_bank.matrix[50]_reg                              _clone1      26     14     14     45.9    115.7     55.1     33.6     60.9
   u_table_bank.matrix[3]_reg                               _clone1      26     14     14     45.9     65.5      5.8     49.8     76.2
   u_pixel_linebuf.center_y[17]_reg                         _clone1     320    132    129     46.1     82.8    323.7     42.2    257.8
   u_pixel_linebuf.center_y[17]_reg                         _clone2     320    132     62     46.1     82.8    105.7     42.2     71.9
   u_table_bank.matrix[58]_reg                              _clone1      26     14     14     50.4     92.0     46.0     74.3     32.0
   u_frame_timing.slot_tap[13]_reg                          _clone1     129     59     72     55.8    192.4    171.1    188.7    157.9
   u_table_bank.matrix[56]_reg                              _clone1      26     14     14     63.0    146.4     40.3     57.5     60.3
   u_pixel_linebuf.center_y[9]_reg                          _clone1      80     51     31     75.8    185.6    135.5     84.2    185.4
   u_table_bank.matrix[59]_reg                              _clone1      26     14     14     77.0    131.8     43.3     75.3     45.2

   123 clones of 108 registers; worst final slack 31.6 ps on a register, 31.3 ps on a clone; 37 clones below their register

Equivalence and scan
--------------------

Equivalence is the ``equiv`` check of the sign-off run of the fresh-clone
build of commit ``929a61b`` (release 1.5), ``signoff run signoff/itm.toml``
with the renewed pending list and record, on the final netlist of this layout
against the synthesised netlist. That run ends SIGNOFF OPEN with 27 checks
passed, and ``goals`` is open on the standard-cell power alone (17.491 mW
against at most 16.5 mW). The equivalence check passed its 6 items in
1002.9 s:

.. code-block:: text

   ports      the same port bits as the synthesised netlist
   outputs    416 of 416 outputs proved equal to the synthesised netlist
   registers  8475 of 8475 registers' next states proved equal to the synthesised netlist
   clocks     8475 of 8475 registers' clocks and edges proved equal to the synthesised netlist
   resets     8475 of 8475 registers' resets and sets proved equal to the synthesised netlist
   macros     834 of 834 macro inputs proved equal to the synthesised netlist
   note: compared only with scan_en = 0
   note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

The 8,475 registers are the 8,352 of synthesis and the 123 clones. The
synthesised netlist is the same as in release 1.4. The comparison holds
scan_en low, so the scan path rests on the scan flush, which passed on the
final netlist of the same build with every clone in its chain (``make
own-checks``, run by ``make signoff``). The chain list is the one written by
the clock tree stage (``cts/scan_chains.txt``), which restitches the ``clk``
chains by clock leaf. The clock tree of release 1.5 differs, so the order
within the chains differs from release 1.4, but every chain has the same
length and every clone still sits just ahead of its register. The longest
chain holds 1,240 flops, as in release 1.4 (1,221 in release 1.3):

.. code-block:: text

   SCAN FLUSH PASS: 8 chains, 8475 flops, longest 1240, on build/itm/final/itm.v (552 s)

Against the earlier builds
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``9e30ac9`` (release 1.0)
     - Commit ``c5ff4b2`` (release 1.1 and 1.2)
     - Commit ``d910141`` (release 1.3)
     - Commit ``7959533`` (release 1.4)
     - Commit ``929a61b`` (release 1.5)
   * - registers split, clones
     - 133, 147
     - 133, 147
     - 100, 114
     - 108, 123
     - 108, 123
   * - worst and total setup slack before the stage (placement estimate)
     - -6.6 ps, -93.8 ps
     - -6.6 ps, -93.8 ps
     - -16.1 ps, -395.9 ps
     - -12.4 ps, -308.8 ps
     - -12.4 ps, -308.8 ps
   * - worst and total setup slack after the stage (placement estimate)
     - -4.7 ps, -38.0 ps
     - -4.7 ps, -38.0 ps
     - -3.7 ps, -35.4 ps
     - -3.4 ps, -27.1 ps
     - -3.4 ps, -27.1 ps
   * - worst final slack on a clone, clones below their register
     - 30.0 ps, 98
     - 30.1 ps, 67
     - 33.4 ps, 32
     - 31.3 ps, 41
     - 31.3 ps, 37
   * - synchronizer stages split
     - not recorded
     - none
     - 1 (``u_reset_sync.stage3_reg``)
     - none
     - none
   * - scan flush
     - passed
     - passed
     - passed
     - passed
     - passed
   * - sign-off equivalence
     - passed
     - passed
     - passed
     - passed
     - passed

Not checked
-----------

The final slack is the setup slack at SS in ``func``. Hold, the ``shift``
mode and the other corners were not taken clone by clone, and sign-off's
figures for them cover the whole block only. The synchronizer table counts
the hold cells between the ``ring_clk`` stages but does not time them, so the
settling time that those cells leave a stage was not checked.
