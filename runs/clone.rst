Register clones
===============

The clone stage (``make clone``) reads the placed timing and splits every
register whose loads spread over more than 60 um, that drives 16 or more
loads and that has less than 100 ps of setup slack. Each clone takes the same
D input, clock and scan enable, receives the loads nearest to it and joins the
scan chain just ahead of its register through an inverter, so the register
keeps its scan bit. The figures below are those of the build of commit
``d910141`` (release 1.3), from the clone stage's own listing and report and
from the final layout of that build. The clone stage is unchanged from
release 1.0. The placement it reads is new in this release, since global
placement keeps none of its timing-driven buffers, and it holds the west and
east pins of release 1.2. The first build of release 1.3 (``e341f44``) placed
those pins afresh, so its clones differ from the ones below.

Clones of the release 1.3 build
-------------------------------

The stage found 100 registers and made 114 clones, against 133 registers and
147 clones in release 1.1 and 1.2 (96 registers and 111 clones in the first
build of release 1.3). 92 registers were split two ways, 2 three ways and 6
four ways. The four-way splits are all center luma bits of the pixel line
buffer, which select the chroma factor and the curve segment in both lanes
and drove up to 780 loads. The two three-way splits are center luma bits with
320 loads. One slot tap and one bit of the schedule's cycle counter in the
frame timing and the last flop of the reset synchroniser are split in this
build, and the window filter's average is not.

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit
     - Clones
     - Release 1.1 and 1.2
   * - ``u_table_bank.matrix[*]``
     - table bank, colour matrix coefficients
     - 79
     - 96
   * - ``u_pixel_linebuf.center_y[*]``
     - pixel line buffer, center luma
     - 23
     - 21
   * - ``g_lane[*].u_lane.align[*].delay_chroma[*]``
     - lanes, chroma delay ahead of the matrix
     - 6
     - 18
   * - ``g_lane[*].u_lane.u_gain.stage08_gain_luma[*]``
     - lanes, gained luma
     - 3
     - 9
   * - ``u_frame_timing.slot_tap[*]``
     - frame timing, slot delay taps
     - 1
     - none
   * - ``u_frame_timing.count[*]``
     - frame timing, schedule cycle counter
     - 1
     - none
   * - ``u_reset_sync.stage3``
     - reset synchroniser, last flop
     - 1
     - none
   * - ``u_window_filter.stage02_filter_average[*]``
     - window filter, average
     - none
     - 3

On the stage's placement estimate the worst setup slack went from -16.1 ps to
-3.7 ps and the total negative slack from -395.9 ps to -35.4 ps. In release
1.1 and 1.2 the stage started from -6.6 ps and -93.8 ps, and in the first
build of release 1.3 from -10.6 ps and -255.2 ps. Neither worst path starts at
a split register. Before the stage it starts at
``u_frame_timing.g_entry_delayed.parity_delay[3]_reg``, and after it at
``g_lane[0].u_lane.align[1].delay_chroma[11]_reg``. The worst of the split
registers had -8.2 ps when the stage chose it (``u_table_bank.matrix[96]_reg``).

.. code-block:: text

   clone: 100 registers with 16 or more loads over 60.0 um and under 100.0 ps of slack
   clone: 114 clones of 100 registers
   clone: worst slack -16.1 ps before, -3.7 ps after; total -395.9 ps before, -35.4 ps after
   CLONES PASS: 114 clones take the function, D, CLK and SE of their register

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
records`` on the build of commit ``d910141`` (release 1.3).

The worst final slack is 31.1 ps on a register
(``g_lane[1].u_lane.align[1].delay_chroma[15]_reg``) and 33.4 ps on a clone
(``u_pixel_linebuf.center_y[15]_reg_clone2``), against 31.1 ps for the whole
block in sign-off. Sign-off's worst path starts at that register and ends at
``g_lane[1].u_lane.u_matrix.stage09_matrix_rows[0][6]_reg`` (31.11 ps). The
register kept 75 of its 84 loads at the split, and its clone ends at
277.1 ps. In release 1.1 and 1.2 the worst path ran from the
``fab_in_valid`` port instead. 32 of the 114 clones end with less slack than
their register (67 of 147 in release 1.1 and 1.2). The one clone that ended
the stage below zero on the placement estimate
(``u_table_bank.matrix[56]_reg_clone1``, -1.3 ps) has 68.2 ps on the final
layout, and the one register that did (``u_table_bank.matrix[37]_reg``,
-1.7 ps) has 59.4 ps.

.. code-block:: text

                                                                      loads  loads  loads    slack    slack    slack    final    final
   register                                                 clone    before   kept  moved   before register    clone register    clone
   u_table_bank.matrix[96]_reg                              _clone1      29     19     12     -8.2     73.0     37.0     53.4    142.7
   u_table_bank.matrix[108]_reg                             _clone1      30     15     17     -5.4     84.5     16.5     54.9     47.8
   u_table_bank.matrix[14]_reg                              _clone1      28     15     15     -4.4     60.0     25.0     58.1     57.6
   g_lane[1].u_lane.u_gain.stage08_gain_luma[1]_reg         _clone1      68     37     33     -4.3      5.2     33.7     32.9     35.9
   u_table_bank.matrix[5]_reg                               _clone1      27     14     15     -4.1     91.8     37.3     70.9     52.8
   g_lane[1].u_lane.u_gain.stage08_gain_luma[0]_reg         _clone1      51     46      7     -3.7      4.3    301.8     31.9    250.9
   u_table_bank.matrix[12]_reg                              _clone1      30     15     17     -3.3     77.3     20.9     47.5     45.3
   u_table_bank.matrix[84]_reg                              _clone1      24     13     13     -3.0     79.9     81.9     41.2     87.9
   u_table_bank.matrix[7]_reg                               _clone1      26     14     14     -2.8     66.4     73.5     48.7     39.9
   g_lane[0].u_lane.align[1].delay_chroma[15]_reg           _clone1      87     49     40     -2.3     16.3     43.3     35.6     43.5
   u_table_bank.matrix[105]_reg                             _clone1      26     14     14     -0.9    127.5      7.4     42.5     47.2
   u_frame_timing.slot_tap[14]_reg                          _clone1      65     22     45     -0.9    171.4     47.4    203.3     42.0
   u_table_bank.matrix[121]_reg                             _clone1      24     13     13     -0.3    113.1     35.9     40.6     51.1
   g_lane[0].u_lane.align[1].delay_chroma[21]_reg           _clone1      77     28     51     -0.0      8.9     21.0     50.1     43.8
   u_table_bank.matrix[55]_reg                              _clone1      26     14     14      0.0     76.5     32.7     42.6     55.4
   u_table_bank.matrix[10]_reg                              _clone1      26     14     14      0.2    101.2     47.3     82.5     45.7
   u_pixel_linebuf.center_y[16]_reg                         _clone1     640     76    221      1.2     50.0     18.0     47.1     33.9
   u_pixel_linebuf.center_y[16]_reg                         _clone2     640     76    247      1.2     50.0    110.4     47.1     78.2
   u_pixel_linebuf.center_y[16]_reg                         _clone3     640     76    100      1.2     50.0     46.2     47.1     53.1
   u_table_bank.matrix[56]_reg                              _clone1      26     14     14      1.4     90.9     -1.3     50.5     68.2
   g_lane[1].u_lane.align[1].delay_chroma[9]_reg            _clone1      84     42     17      4.1     20.2     14.0     37.6     45.4
   u_table_bank.matrix[99]_reg                              _clone1      26     14     14      4.2      3.4     24.7     74.6     45.1
   u_table_bank.matrix[86]_reg                              _clone1      24     14     12      4.4     48.7     18.3     45.1     78.4
   g_lane[0].u_lane.align[1].delay_chroma[23]_reg           _clone1      81     46     37      4.5      4.7    115.2     39.2    114.0
   u_table_bank.matrix[66]_reg                              _clone1      24     13     13      4.5     53.6     55.4     58.1     69.3
   u_table_bank.matrix[39]_reg                              _clone1      24     11     15      4.9     89.9     21.7     40.2     39.2
   u_pixel_linebuf.center_y[15]_reg                         _clone1     396    107    105      5.3     37.5     25.4     32.5     35.1
   u_pixel_linebuf.center_y[15]_reg                         _clone2     396    107    114      5.3     37.5     58.9     32.5     33.4
   u_pixel_linebuf.center_y[15]_reg                         _clone3     396    107     74      5.3     37.5     12.6     32.5     74.3
   u_table_bank.matrix[57]_reg                              _clone1      26     14     14      5.5     76.5     21.5     36.9     62.8
   u_table_bank.matrix[3]_reg                               _clone1      26     14     14      5.6     48.9     44.9     53.2     72.7
   u_table_bank.matrix[109]_reg                             _clone1      27     15     14      5.6    116.6     41.1     61.0     63.3
   u_table_bank.matrix[128]_reg                             _clone1      26     14     14      5.9     46.3     54.6    103.3     41.4
   u_table_bank.matrix[13]_reg                              _clone1      27     15     14      6.3     65.7     27.3     72.2     56.2
   g_lane[0].u_lane.u_gain.stage08_gain_luma[3]_reg         _clone1      90     63     29      6.8      6.1     22.6     36.1     54.0
   u_table_bank.matrix[140]_reg                             _clone1      24      9     17      6.8     45.7     39.5     47.8     66.8
   u_table_bank.matrix[38]_reg                              _clone1      24     14     12      7.8     17.2     44.0     64.5     41.8
   u_pixel_linebuf.center_y[6]_reg                          _clone1     640     78    217      7.8     61.1     82.7     42.9     34.8
   u_pixel_linebuf.center_y[6]_reg                          _clone2     640     78    250      7.8     61.1    205.3     42.9    186.0
   u_pixel_linebuf.center_y[6]_reg                          _clone3     640     78     99      7.8     61.1     20.0     42.9     40.1
   u_table_bank.matrix[69]_reg                              _clone1      24     13     13      8.4    127.0     41.0     75.6     37.2
   u_table_bank.matrix[110]_reg                             _clone1      29     16     15      8.8     82.9     39.2     39.0     59.5
   u_table_bank.matrix[0]_reg                               _clone1      30     16     16      9.1     83.6     33.2     53.0     35.1
   u_table_bank.matrix[62]_reg                              _clone1      28     19     11      9.7     41.9    104.2     43.3     47.7
   g_lane[1].u_lane.align[1].delay_chroma[15]_reg           _clone1      84     75     11      9.9      9.3    319.0     31.1    277.1
   u_table_bank.matrix[65]_reg                              _clone1      24     13     13     10.4     25.1     90.0     58.3     68.6
   u_table_bank.matrix[11]_reg                              _clone1      26     14     14     10.4     93.3      7.3     52.8     42.4
   u_table_bank.matrix[139]_reg                             _clone1      24     13     13     10.5      5.7     67.5     58.9     72.5
   u_table_bank.matrix[59]_reg                              _clone1      26     14     14     11.3     42.8      5.8     38.8     38.6
   u_table_bank.matrix[23]_reg                              _clone1      24     13     13     11.3     35.7     39.7     33.7     35.3
   u_table_bank.matrix[15]_reg                              _clone1      38     20     20     11.3     17.8     22.0     66.0     48.9
   g_lane[1].u_lane.align[1].delay_chroma[23]_reg           _clone1      88     51     39     11.4     17.3    117.8     35.0    121.6
   u_pixel_linebuf.center_y[4]_reg                          _clone1     780    150    175     11.5     55.8     46.4     36.3     39.2
   u_pixel_linebuf.center_y[4]_reg                          _clone2     780    150    214     11.5     55.8     16.3     36.3     39.4
   u_pixel_linebuf.center_y[4]_reg                          _clone3     780    150    245     11.5     55.8     22.8     36.3     39.3
   u_table_bank.matrix[85]_reg                              _clone1      24     13     13     11.5     69.0      2.5     38.8     64.4
   u_table_bank.matrix[87]_reg                              _clone1      24     13     13     11.6     56.9     85.1     35.8     55.0
   u_table_bank.matrix[61]_reg                              _clone1      27     14     15     11.8     82.1      9.0     36.7     34.4
   u_pixel_linebuf.center_y[17]_reg                         _clone1     320    127     67     12.0     43.2    152.2     37.8    132.2
   u_pixel_linebuf.center_y[17]_reg                         _clone2     320    127    129     12.0     43.2    216.2     37.8    183.5
   u_table_bank.matrix[107]_reg                             _clone1      26     14     14     12.3     81.5     30.1     41.6     67.7
   u_table_bank.matrix[103]_reg                             _clone1      26     14     14     12.5     90.9     30.5     31.5     53.6
   u_table_bank.matrix[129]_reg                             _clone1      24     13     13     12.8     64.6    164.7     31.8    138.8
   u_table_bank.matrix[138]_reg                             _clone1      24     12     14     13.4     50.9    148.6     48.5    118.4
   u_table_bank.matrix[51]_reg                              _clone1      26     14     14     13.4     99.2     20.6     60.9     75.7
   u_table_bank.matrix[111]_reg                             _clone1      36     26     12     13.6     39.6     70.9     41.1     95.8
   u_reset_sync.stage3_reg                                  _clone1     143     41    104     14.1     87.1    440.9    170.3    362.5
   u_table_bank.matrix[137]_reg                             _clone1      24     13     13     15.0     77.4     32.1     39.8     51.2
   u_table_bank.matrix[48]_reg                              _clone1      29     16     15     15.0    117.7     25.8     65.2     60.5
   u_table_bank.matrix[64]_reg                              _clone1      29     16     15     15.2    106.9     19.4     46.3     67.8
   u_pixel_linebuf.center_y[14]_reg                         _clone1     780    208    157     15.8     69.0     28.4     34.9     56.0
   u_pixel_linebuf.center_y[14]_reg                         _clone2     780    208    174     15.8     69.0     34.4     34.9     43.3
   u_pixel_linebuf.center_y[14]_reg                         _clone3     780    208    245     15.8     69.0     15.8     34.9     37.8
   u_table_bank.matrix[106]_reg                             _clone1      26     14     14     16.6     32.2     11.5     57.1     57.3
   u_table_bank.matrix[98]_reg                              _clone1      26     14     14     17.2     87.5     71.0     70.9     81.6
   u_table_bank.matrix[60]_reg                              _clone1      30     17     15     17.3     47.6      8.5     39.8     60.2
   u_table_bank.matrix[100]_reg                             _clone1      26     14     14     17.7    114.6     18.7     61.3     62.1
   u_table_bank.matrix[1]_reg                               _clone1      26     14     14     19.4    119.3     40.9     64.9     41.5
   u_table_bank.matrix[16]_reg                              _clone1      29     16     15     20.8     95.4     73.1     39.2     78.4
   u_table_bank.matrix[122]_reg                             _clone1      25     14     13     21.1    105.4      4.4     35.4     56.3
   u_table_bank.matrix[8]_reg                               _clone1      26     14     14     21.3     42.7      1.7     37.6     64.9
   u_table_bank.matrix[58]_reg                              _clone1      26     14     14     21.8     19.9     29.5     53.1     41.3
   u_table_bank.matrix[34]_reg                              _clone1      24     13     13     22.0      1.3    132.1     41.2    129.4
   u_table_bank.matrix[102]_reg                             _clone1      26     14     14     22.7     22.0     47.1     72.8     53.3
   u_table_bank.matrix[9]_reg                               _clone1      26     14     14     23.0     68.2     23.3     42.3     34.9
   u_table_bank.matrix[35]_reg                              _clone1      24     13     13     23.2     83.2    111.4     43.7    107.6
   u_table_bank.matrix[2]_reg                               _clone1      26     14     14     23.2     67.3     66.9     32.7     53.3
   u_table_bank.matrix[53]_reg                              _clone1      26     14     14     23.4      8.9     24.4     31.9     42.0
   u_table_bank.matrix[101]_reg                             _clone1      26     14     14     24.9     43.5     60.7     42.3     82.4
   u_table_bank.matrix[49]_reg                              _clone1      26     14     14     26.2     43.2     21.8     44.3     48.4
   u_table_bank.matrix[67]_reg                              _clone1      24     13     13     26.5     34.8     50.2     58.0     72.8
   u_pixel_linebuf.center_y[5]_reg                          _clone1     396    106     97     26.7     62.6      9.4     33.6     35.0
   u_pixel_linebuf.center_y[5]_reg                          _clone2     396    106    115     26.7     62.6     26.9     33.6     45.3
   u_pixel_linebuf.center_y[5]_reg                          _clone3     396    106     82     26.7     62.6     15.6     33.6     51.3
   u_table_bank.matrix[36]_reg                              _clone1      24     13     13     27.0     58.5     87.6     39.4     66.6
   u_table_bank.matrix[4]_reg                               _clone1      26     14     14     28.4     30.0     42.6     31.4     50.1
   u_table_bank.matrix[70]_reg                              _clone1      24     13     13     29.0     48.4     47.6     46.6     66.1
   u_table_bank.matrix[52]_reg                              _clone1      26     14     14     29.1     66.7     23.8     51.9     76.4
   u_table_bank.matrix[68]_reg                              _clone1      24     13     13     30.0     15.4     30.9     53.0     49.9
   u_table_bank.matrix[6]_reg                               _clone1      26     14     14     30.1     46.6     41.1     35.9     76.1
   u_table_bank.matrix[63]_reg                              _clone1      38     28     12     30.9      1.2    114.0     54.0     65.7
   u_table_bank.matrix[19]_reg                              _clone1      24     13     13     33.0     79.8     95.9     38.1     74.2
   u_table_bank.matrix[50]_reg                              _clone1      26     14     14     34.1     94.3     22.5     62.9     91.7
   u_table_bank.matrix[104]_reg                             _clone1      26     14     14     34.9    111.9      9.2     55.9     59.7
   u_table_bank.matrix[37]_reg                              _clone1      24     14     12     37.7     -1.7     71.9     59.4     42.3
   u_table_bank.matrix[97]_reg                              _clone1      26     14     14     38.2     30.0     54.2     59.6     86.1
   u_table_bank.matrix[32]_reg                              _clone1      26     14     14     39.8     38.0     67.1     64.4     64.2
   u_table_bank.matrix[22]_reg                              _clone1      24     13     13     42.8    116.1     67.3     42.9     58.7
   u_table_bank.matrix[54]_reg                              _clone1      26     14     14     42.9     55.4      7.6     39.4     86.7
   u_table_bank.matrix[20]_reg                              _clone1      24     13     13     57.2    135.5     91.5     53.5     58.9
   u_pixel_linebuf.center_y[7]_reg                          _clone1     320    121    136     58.8    112.1     85.0     48.8     34.3
   u_pixel_linebuf.center_y[7]_reg                          _clone2     320    121     66     58.8    112.1     54.1     48.8     37.1
   u_pixel_linebuf.center_y[9]_reg                          _clone1      80     21     61     94.9    157.2    203.8     80.8    170.9
   u_frame_timing.count[6]_reg                              _clone1      16     15      3     99.7     43.5    732.3    197.6    732.7

   114 clones of 100 registers; worst final slack 31.1 ps on a register, 33.4 ps on a clone; 32 clones below their register


Equivalence and scan
--------------------

Equivalence is the ``equiv`` check of the sign-off run of the build of commit
``d910141`` (release 1.3), on the final netlist of this layout against the
synthesised netlist. That run ends SIGNOFF OPEN on one goal, the
standard-cell power (17.628 mW against at most 16.5 mW), with 28 checks
passed. The equivalence check passed in 359.0 s, and the ABC proof found no
counterexample:

.. code-block:: text

   ports      the same port bits as the synthesised netlist
   outputs    416 of 416 outputs proved equal to the synthesised netlist
   registers  8450 of 8450 registers' next states proved equal to the synthesised netlist
   clocks     8450 of 8450 registers' clocks and edges proved equal to the synthesised netlist
   resets     8450 of 8450 registers' resets and sets proved equal to the synthesised netlist
   macros     834 of 834 macro inputs proved equal to the synthesised netlist
   note: compared only with scan_en = 0

The 8,450 registers are the 8,336 of synthesis and the 114 clones. The
comparison holds scan_en low, so the scan path rests on the scan flush, which
passed on the final netlist of the same build with every clone in its chain
(``make own-checks``). The chain list is the one written by the clock tree
stage (``cts/scan_chains.txt``), which restitches the ``clk`` chains by clock
leaf. Every clone sits just ahead of its register. The longest chain now
holds 1,221 flops (1,231 in release 1.1 and 1.2):

.. code-block:: text

   SCAN FLUSH PASS: 8 chains, 8450 flops, longest 1221, on build/itm/final/itm.v (363 s)

Against the earlier build
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``9e30ac9`` (release 1.0)
     - Commit ``c5ff4b2`` (release 1.1 and 1.2)
     - Commit ``d910141`` (release 1.3)
   * - registers split, clones
     - 133, 147
     - 133, 147
     - 100, 114
   * - worst and total setup slack before the stage (placement estimate)
     - -6.6 ps, -93.8 ps
     - -6.6 ps, -93.8 ps
     - -16.1 ps, -395.9 ps
   * - worst and total setup slack after the stage (placement estimate)
     - -4.7 ps, -38.0 ps
     - -4.7 ps, -38.0 ps
     - -3.7 ps, -35.4 ps
   * - worst final slack on a clone, clones below their register
     - 30.0 ps, 98
     - 30.1 ps, 67
     - 33.4 ps, 32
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
