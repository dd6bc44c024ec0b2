Register clones
===============

The clone stage (``make clone``) reads the placed timing and splits every
register whose loads spread over more than 60 um, that drives 16 or more
loads and that has less than 100 ps of setup slack. Each clone takes the same
D input, clock and scan enable, receives the loads nearest to it and joins the
scan chain just ahead of its register through an inverter, so the register
keeps its scan bit. The figures below are those of the workspace build of
commit ``e341f44`` (release 1.3), a new build of the layout from the current
RTL, from the clone stage's own listing and report and from the final layout
of that build. The clone stage is unchanged from release 1.0. The placement
it reads is new in this release, since global placement keeps none of its
timing-driven buffers.

Clones of the release 1.3 build
-------------------------------

The stage found 96 registers and made 111 clones, against 133 registers and
147 clones in release 1.1 and 1.2. 87 registers were split two ways, 3 three
ways and 6 four ways. The four-way splits are all center luma bits of the
pixel line buffer, which select the chroma factor and the curve segment in
both lanes and drove up to 780 loads. The slot taps of the frame timing and
the last flop of the reset synchroniser are split in this build, and the
window filter's average is not.

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit
     - Clones
     - Release 1.1 and 1.2
   * - ``u_table_bank.matrix[*]``
     - table bank, colour matrix coefficients
     - 74
     - 96
   * - ``u_pixel_linebuf.center_y[*]``
     - pixel line buffer, center luma
     - 22
     - 21
   * - ``g_lane[*].u_lane.u_gain.stage08_gain_luma[*]``
     - lanes, gained luma
     - 6
     - 9
   * - ``g_lane[*].u_lane.align[*].delay_chroma[*]``
     - lanes, chroma delay ahead of the matrix
     - 5
     - 18
   * - ``u_frame_timing.slot_tap[*]``
     - frame timing, slot delay taps
     - 3
     - none
   * - ``u_reset_sync.stage3``
     - reset synchroniser, last flop
     - 1
     - none
   * - ``u_window_filter.stage02_filter_average[*]``
     - window filter, average
     - none
     - 3

On the stage's placement estimate the worst setup slack went from -10.6 ps to
-5.9 ps and the total negative slack from -255.2 ps to -53.3 ps. In release
1.1 and 1.2 the stage started from -6.6 ps and -93.8 ps.

.. code-block:: text

   clone: 96 registers with 16 or more loads over 60.0 um and under 100.0 ps of slack
   clone: 111 clones of 96 registers
   clone: worst slack -10.6 ps before, -5.9 ps after; total -255.2 ps before, -53.3 ps after
   CLONES PASS: 111 clones take the function, D, CLK and SE of their register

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
records`` on the workspace build of commit ``e341f44`` (release 1.3).

The worst final slack is 31.2 ps on a register
(``g_lane[1].u_lane.u_gain.stage08_gain_luma[7]_reg``) and 31.1 ps on a clone
(``u_pixel_linebuf.center_y[16]_reg_clone3``), against 31.1 ps for the whole
block in sign-off. Sign-off's worst path starts at that clone and ends at
``g_lane[1].u_lane.u_chroma.stage05_chroma_cr_rows[54]_reg`` (31.10 ps). In
release 1.1 and 1.2 it ran from the ``fab_in_valid`` port instead. 43 of the
111 clones end with less slack than their register (67 of 147 in release 1.1
and 1.2). The four clones that ended the stage below zero on the placement
estimate, the worst at -5.9 ps, have 31.3 ps or more on the final layout.

.. code-block:: text

                                                                      loads  loads  loads    slack    slack    slack    final    final
   register                                                 clone    before   kept  moved   before register    clone register    clone
   g_lane[0].u_lane.align[1].delay_chroma[15]_reg           _clone1      87     35     54    -10.6      6.3     60.7     43.8     41.3
   g_lane[1].u_lane.align[1].delay_chroma[15]_reg           _clone1      84     55     31     -7.7     -0.7      1.3     33.0     39.1
   u_table_bank.matrix[39]_reg                              _clone1      24     13     13     -6.8    125.5     40.8     49.2     36.0
   g_lane[1].u_lane.u_gain.stage08_gain_luma[9]_reg         _clone1      77     59     20     -6.0      4.0     82.3     43.8     46.5
   g_lane[1].u_lane.u_gain.stage08_gain_luma[5]_reg         _clone1      89     62     29     -5.7     14.0     39.8     32.7     55.6
   u_table_bank.matrix[0]_reg                               _clone1      30     16     16     -5.1     91.4     23.1     46.0     43.4
   g_lane[1].u_lane.u_gain.stage08_gain_luma[11]_reg        _clone1     134     62     74     -4.6      8.5     71.8     38.9     38.4
   g_lane[0].u_lane.u_gain.stage08_gain_luma[11]_reg        _clone1     128     57     73     -4.4     -0.3     57.5     41.3     67.4
   u_table_bank.matrix[3]_reg                               _clone1      26     14     14     -2.5     64.3     28.3     33.4     43.9
   g_lane[1].u_lane.u_gain.stage08_gain_luma[7]_reg         _clone1      79     57     24     -2.4      1.7     52.4     31.2     40.3
   u_table_bank.matrix[5]_reg                               _clone1      27     14     15     -2.1    101.2      1.7     39.9     71.3
   g_lane[1].u_lane.align[1].delay_chroma[23]_reg           _clone1      88     50     40     -2.1      6.8    114.6     32.0    101.2
   u_table_bank.matrix[99]_reg                              _clone1      26     10     18     -1.9     65.5     68.5     84.0     78.3
   u_table_bank.matrix[108]_reg                             _clone1      30     15     17     -1.4     46.0     47.0     57.2     39.8
   u_table_bank.matrix[8]_reg                               _clone1      26     14     14     -1.3     60.0     32.4     64.8     46.6
   u_pixel_linebuf.center_y[6]_reg                          _clone1     640     89    205      0.2     36.8     39.3     39.1     57.2
   u_pixel_linebuf.center_y[6]_reg                          _clone2     640     89    259      0.2     36.8     -5.9     39.1     31.3
   u_pixel_linebuf.center_y[6]_reg                          _clone3     640     89     91      0.2     36.8      7.7     39.1     62.7
   u_table_bank.matrix[34]_reg                              _clone1      24     13     13      0.6     98.0    127.0     37.5    119.7
   u_frame_timing.slot_tap[12]_reg                          _clone1     257     71     89      0.7    167.4     12.5    123.4     51.8
   u_frame_timing.slot_tap[12]_reg                          _clone2     257     71    100      0.7    167.4     19.0    123.4     68.8
   u_table_bank.matrix[6]_reg                               _clone1      26     14     14      0.8     85.7     31.1    101.1     47.9
   u_pixel_linebuf.center_y[15]_reg                         _clone1     396    119    100      1.6     10.1     -5.5     38.4     39.9
   u_pixel_linebuf.center_y[15]_reg                         _clone2     396    119    104      1.6     10.1     -4.1     38.4     34.1
   u_pixel_linebuf.center_y[15]_reg                         _clone3     396    119     77      1.6     10.1     23.2     38.4     40.7
   u_table_bank.matrix[46]_reg                              _clone1      24     13     13      2.5     30.3     76.5     58.4     62.5
   u_table_bank.matrix[138]_reg                             _clone1      24     13     13      2.5     29.5     13.3     46.8     56.4
   g_lane[0].u_lane.align[1].delay_chroma[9]_reg            _clone1      87     40     49      3.5     98.3      8.5     84.0     48.0
   u_table_bank.matrix[4]_reg                               _clone1      26     14     14      4.3     98.2     29.1     62.1     47.5
   g_lane[0].u_lane.u_gain.stage08_gain_luma[9]_reg         _clone1      82     58     26      4.5     10.8     90.1     31.6     79.8
   u_table_bank.matrix[12]_reg                              _clone1      30     15     17      6.5     62.8     -2.2     53.1     61.7
   u_table_bank.matrix[56]_reg                              _clone1      26     14     14      6.8     41.8     16.5     59.8     35.0
   u_table_bank.matrix[38]_reg                              _clone1      24     13     13      6.8     58.7     49.0     39.7     54.7
   u_table_bank.matrix[84]_reg                              _clone1      24     13     13      8.4     65.2    108.8     56.1     93.9
   u_pixel_linebuf.center_y[4]_reg                          _clone1     780    192    194      8.7     60.7     18.3     39.6     34.9
   u_pixel_linebuf.center_y[4]_reg                          _clone2     780    192    207      8.7     60.7     47.1     39.6     52.3
   u_pixel_linebuf.center_y[4]_reg                          _clone3     780    192    191      8.7     60.7      3.2     39.6     44.1
   u_table_bank.matrix[87]_reg                              _clone1      24     13     13      9.0     57.7     29.6     48.2     64.9
   u_table_bank.matrix[93]_reg                              _clone1      24     13     13      9.9     73.2     21.1     61.8     53.5
   u_table_bank.matrix[41]_reg                              _clone1      24     13     13      9.9     41.9     48.0     66.1     56.9
   u_table_bank.matrix[86]_reg                              _clone1      24     13     13     10.3     70.7      9.2     54.9     52.8
   u_table_bank.matrix[83]_reg                              _clone1      24     13     13     10.6     82.7     73.6     61.5     47.9
   u_table_bank.matrix[96]_reg                              _clone1      29     14     17     11.4     33.9     17.0     36.2     33.9
   u_table_bank.matrix[88]_reg                              _clone1      24     13     13     12.1     82.0     26.5     37.1     59.0
   u_table_bank.matrix[57]_reg                              _clone1      26     14     14     12.2     48.2      6.0     75.7     45.8
   u_table_bank.matrix[59]_reg                              _clone1      26     14     14     12.5     47.2     13.0     54.2     51.3
   u_table_bank.matrix[7]_reg                               _clone1      26     14     14     12.6     21.6     59.8     39.4     51.5
   u_table_bank.matrix[48]_reg                              _clone1      29     16     15     12.7     41.0     27.6     34.9     31.6
   u_table_bank.matrix[42]_reg                              _clone1      24     13     13     12.8     15.9     19.3     43.8     56.8
   u_table_bank.matrix[52]_reg                              _clone1      26     15     13     13.0     76.1     50.4     68.2     79.0
   u_table_bank.matrix[101]_reg                             _clone1      26     14     14     13.6     92.4     31.3     55.2     69.2
   u_pixel_linebuf.center_y[5]_reg                          _clone1     396    114     91     15.4     57.3     13.4     58.7     65.0
   u_pixel_linebuf.center_y[5]_reg                          _clone2     396    114    106     15.4     57.3     13.1     58.7     55.1
   u_pixel_linebuf.center_y[5]_reg                          _clone3     396    114     89     15.4     57.3     59.8     58.7     49.6
   u_table_bank.matrix[18]_reg                              _clone1      25     14     13     15.4     97.8    115.1     34.6    106.8
   u_table_bank.matrix[43]_reg                              _clone1      24     13     13     15.6    117.6     16.6     95.2     42.5
   u_table_bank.matrix[1]_reg                               _clone1      26     14     14     16.5      0.7      2.7     59.7     32.9
   u_pixel_linebuf.center_y[16]_reg                         _clone1     640     87    204     16.7     64.7     25.8     35.3     40.1
   u_pixel_linebuf.center_y[16]_reg                         _clone2     640     87    258     16.7     64.7    199.0     35.3    195.7
   u_pixel_linebuf.center_y[16]_reg                         _clone3     640     87     95     16.7     64.7     35.2     35.3     31.1
   u_pixel_linebuf.center_y[14]_reg                         _clone1     780    222    198     16.9     50.1     54.4     32.1     36.0
   u_pixel_linebuf.center_y[14]_reg                         _clone2     780    222    202     16.9     50.1      8.0     32.1     45.7
   u_pixel_linebuf.center_y[14]_reg                         _clone3     780    222    162     16.9     50.1     43.8     32.1     43.4
   u_table_bank.matrix[105]_reg                             _clone1      26     17     11     17.3     35.0     50.3     51.7     71.0
   u_table_bank.matrix[53]_reg                              _clone1      26     14     14     18.1     31.2     21.4     34.8     75.1
   u_table_bank.matrix[13]_reg                              _clone1      27     15     14     19.4     78.6     37.8     55.4     46.4
   u_table_bank.matrix[45]_reg                              _clone1      24     13     13     20.0     49.7     36.1     55.0     55.6
   u_table_bank.matrix[60]_reg                              _clone1      30     17     15     20.2     77.5      1.5     63.4     40.6
   u_table_bank.matrix[100]_reg                             _clone1      26     14     14     20.3     84.0      1.4     84.7     54.6
   u_table_bank.matrix[137]_reg                             _clone1      24     13     13     20.4     33.7     47.9     74.5     77.1
   u_table_bank.matrix[64]_reg                              _clone1      29     15     16     20.9     53.0     40.3     52.2     49.9
   u_reset_sync.stage3_reg                                  _clone1     143     34    111     21.3    148.4    410.1    132.8    330.2
   u_table_bank.matrix[19]_reg                              _clone1      24     13     13     23.1     56.4    100.2     51.2     88.3
   u_table_bank.matrix[98]_reg                              _clone1      26     14     14     23.4     85.8     54.3     54.8     68.6
   u_table_bank.matrix[107]_reg                             _clone1      26     17     11     23.4     16.9     22.9     37.8     89.8
   u_table_bank.matrix[92]_reg                              _clone1      24     13     13     23.6     29.1     40.6     43.4     43.9
   u_table_bank.matrix[2]_reg                               _clone1      26     14     14     24.9     38.5      9.6     53.4     66.6
   u_table_bank.matrix[85]_reg                              _clone1      24     13     13     24.9     92.2     20.5     50.6     58.5
   g_lane[0].u_lane.align[1].delay_chroma[23]_reg           _clone1      81     61     22     25.0     22.7     78.7     55.9    149.7
   u_table_bank.matrix[50]_reg                              _clone1      26     14     14     25.0     61.5     50.1     40.3     44.2
   u_table_bank.matrix[97]_reg                              _clone1      26     14     14     26.9     82.8     78.0     38.9     68.0
   u_table_bank.matrix[17]_reg                              _clone1      24     14     12     27.1     80.4    101.9     50.5     61.0
   u_table_bank.matrix[16]_reg                              _clone1      29     17     14     27.6     87.0     93.7     61.7     93.2
   u_table_bank.matrix[55]_reg                              _clone1      26     14     14     27.7     57.6     20.9     52.6     52.7
   u_table_bank.matrix[139]_reg                             _clone1      24     13     13     28.5     66.4     90.7     67.2     79.9
   u_table_bank.matrix[112]_reg                             _clone1      28     14     16     29.4     84.6     28.8     33.5     39.6
   u_table_bank.matrix[40]_reg                              _clone1      24     13     13     29.5     63.8     58.1     84.5     43.8
   u_table_bank.matrix[36]_reg                              _clone1      24     13     13     29.9     35.5     89.0     38.3     68.1
   u_table_bank.matrix[11]_reg                              _clone1      26     14     14     31.0    117.1      5.2     85.6     64.2
   u_table_bank.matrix[58]_reg                              _clone1      26     14     14     31.4     64.9     19.5     62.4     56.1
   u_table_bank.matrix[89]_reg                              _clone1      24     13     13     31.5    116.6     10.8     63.2     37.4
   u_table_bank.matrix[91]_reg                              _clone1      24     13     13     31.6     49.3     25.3     40.5     69.8
   u_table_bank.matrix[51]_reg                              _clone1      26     13     15     32.3     29.1     55.8     65.4     49.3
   u_table_bank.matrix[54]_reg                              _clone1      26     14     14     34.4    108.3     47.3     45.8     44.8
   u_table_bank.matrix[37]_reg                              _clone1      24     13     13     35.5     75.1     80.9     54.0     69.8
   u_table_bank.matrix[104]_reg                             _clone1      26     14     14     36.1     39.6      1.8     57.8     59.7
   u_table_bank.matrix[61]_reg                              _clone1      27     14     15     36.4    111.7     31.0     61.3     42.1
   u_pixel_linebuf.center_y[17]_reg                         _clone1     320    131    130     40.8     73.3    220.7     35.3    215.5
   u_pixel_linebuf.center_y[17]_reg                         _clone2     320    131     62     40.8     73.3     69.1     35.3     50.4
   u_table_bank.matrix[106]_reg                             _clone1      26     14     14     43.2     63.5     10.4     40.5     64.4
   u_table_bank.matrix[44]_reg                              _clone1      24     13     13     43.4     92.6     11.4     88.2     52.6
   u_table_bank.matrix[20]_reg                              _clone1      24     13     13     44.2    107.1    102.8     48.9     89.3
   u_table_bank.matrix[49]_reg                              _clone1      26     14     14     45.9     95.8     49.2     45.2     48.8
   u_table_bank.matrix[103]_reg                             _clone1      26     14     14     49.2    104.6     32.1     54.7     53.5
   u_table_bank.matrix[90]_reg                              _clone1      24     13     13     51.1     54.9     49.5     60.0     71.1
   u_table_bank.matrix[35]_reg                              _clone1      24     13     13     53.4    138.8    125.4     58.5    103.0
   u_pixel_linebuf.center_y[7]_reg                          _clone1     320    130    129     56.1    121.5    332.0     37.6    280.4
   u_pixel_linebuf.center_y[7]_reg                          _clone2     320    130     64     56.1    121.5     32.0     37.6     93.0
   u_table_bank.matrix[102]_reg                             _clone1      26     14     14     59.6    109.2      8.1     51.4     68.2
   u_frame_timing.slot_tap[14]_reg                          _clone1      65     22     45     69.3    281.6     70.9    218.7     73.9
   u_table_bank.matrix[32]_reg                              _clone1      26     14     14     74.1    131.8     81.9     54.0     79.9

   111 clones of 96 registers; worst final slack 31.2 ps on a register, 31.1 ps on a clone; 43 clones below their register

Equivalence and scan
--------------------

Equivalence is the ``equiv`` check of the sign-off run of the workspace build
of commit ``e341f44`` (release 1.3), on the final netlist of this layout
against the synthesised netlist. That run ends SIGNOFF OPEN on one goal, the
standard-cell power (17.655 mW against at most 16.5 mW), with 28 checks
passed. The equivalence check passed in 215.6 s, and the ABC proof found no
counterexample:

.. code-block:: text

   ports      the same port bits as the synthesised netlist
   outputs    416 of 416 outputs proved equal to the synthesised netlist
   registers  8447 of 8447 registers' next states proved equal to the synthesised netlist
   clocks     8447 of 8447 registers' clocks and edges proved equal to the synthesised netlist
   resets     8447 of 8447 registers' resets and sets proved equal to the synthesised netlist
   macros     834 of 834 macro inputs proved equal to the synthesised netlist
   note: compared only with scan_en = 0

The 8,447 registers are the 8,336 of synthesis and the 111 clones. The
comparison holds scan_en low, so the scan path rests on the scan flush, which
passed on the final netlist of the same build with every clone in its chain
(``make own-checks``). The chain list is the one written by the clock tree
stage (``cts/scan_chains.txt``), which restitches the ``clk`` chains by clock
leaf. Every clone sits just ahead of its register. The longest chain now
holds 1,215 flops (1,231 in release 1.1 and 1.2):

.. code-block:: text

   SCAN FLUSH PASS: 8 chains, 8447 flops, longest 1215, on build/itm/final/itm.v (200 s)

Against the earlier build
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``9e30ac9`` (release 1.0)
     - Commit ``c5ff4b2`` (release 1.1 and 1.2)
     - Commit ``e341f44`` (release 1.3)
   * - registers split, clones
     - 133, 147
     - 133, 147
     - 96, 111
   * - worst and total setup slack before the stage (placement estimate)
     - -6.6 ps, -93.8 ps
     - -6.6 ps, -93.8 ps
     - -10.6 ps, -255.2 ps
   * - worst and total setup slack after the stage (placement estimate)
     - -4.7 ps, -38.0 ps
     - -4.7 ps, -38.0 ps
     - -5.9 ps, -53.3 ps
   * - worst final slack on a clone, clones below their register
     - 30.0 ps, 98
     - 30.1 ps, 67
     - 31.1 ps, 43
   * - scan flush
     - passed
     - passed
     - passed
   * - sign-off equivalence
     - passed
     - passed
     - passed

Not checked
-----------

The final slack is the setup slack at SS in ``func``. Hold, the ``shift``
mode and the other corners were not taken clone by clone, and sign-off's
figures for them cover the whole block only.
