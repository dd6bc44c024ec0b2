Register clones
===============

The clone stage (``make clone``) reads the placed timing and splits every
register whose loads spread over more than 60 um, that drives 16 or more
loads and that has less than 100 ps of setup slack. Each clone takes the same
D input, clock and scan enable, receives the loads nearest to it and joins the
scan chain just ahead of its register through an inverter, so the register
keeps its scan bit. The figures below are those of the build of commit
``c5ff4b2`` (release 1.1), from the clone stage's own listing and report and
from the final layout of that build. The clone stage is unchanged from
release 1.0, and its listing, report and layout equal those of the release 1.0
build (commits ``9e30ac9`` and ``d981e86``), which in turn were those of the
``309ec32`` build.

Clones of the release 1.1 build
-------------------------------

The stage found 133 registers and made 147 clones. 125 registers were split
two ways, 2 three ways and 6 four ways. The four-way splits are all center
luma bits of the pixel line buffer, which select the chroma factor and the
curve segment in both lanes and drove up to 780 loads.

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit
     - Clones
   * - ``u_table_bank.matrix[*]``
     - table bank, colour matrix coefficients
     - 96
   * - ``u_pixel_linebuf.center_y[*]``
     - pixel line buffer, center luma
     - 21
   * - ``g_lane[*].u_lane.align[*].delay_chroma[*]``
     - lanes, chroma delay ahead of the matrix
     - 18
   * - ``g_lane[*].u_lane.u_gain.stage08_gain_luma[*]``
     - lanes, gained luma
     - 9
   * - ``u_window_filter.stage02_filter_average[*]``
     - window filter, average
     - 3

On the stage's placement estimate the worst setup slack went from -6.6 ps to
-4.7 ps and the total negative slack from -93.8 ps to -38.0 ps:

.. code-block:: text

   clone: 133 registers with 16 or more loads over 60.0 um and under 100.0 ps of slack
   clone: 147 clones of 133 registers
   clone: worst slack -6.6 ps before, -4.7 ps after; total -93.8 ps before, -38.0 ps after
   CLONES PASS: 147 clones take the function, D, CLK and SE of their register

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
records`` on the build of commit ``c5ff4b2`` (release 1.1).

The worst final slack is 30.1 ps on a register
(``g_lane[0].u_lane.align[1].delay_chroma[12]_reg``) and 30.1 ps on two clones
(``u_pixel_linebuf.center_y[5]_reg_clone1`` and
``u_window_filter.stage02_filter_average[0][11]_reg_clone2``), against 30.0 ps
for the whole block in sign-off. The worst path of sign-off now runs from the
``fab_in_valid`` port to ``u_fabric_pipe.stage_in_data[123]_reg`` and no
longer starts at a clone, as it did in release 1.0
(``u_table_bank.matrix[19]_reg_clone1`` at 30.0 ps). 67 of the 147 clones end
with less slack than their register (98 in release 1.0).

.. code-block:: text

                                                                      loads  loads  loads    slack    slack    slack    final    final
   register                                                 clone    before   kept  moved   before register    clone register    clone
   g_lane[0].u_lane.align[1].delay_chroma[13]_reg           _clone1      70     27     45     -6.6    168.2     13.0    113.2     46.5
   g_lane[0].u_lane.u_gain.stage08_gain_luma[7]_reg         _clone1      80     49     33     -6.4     23.2     67.1     30.9     47.1
   g_lane[1].u_lane.u_gain.stage08_gain_luma[3]_reg         _clone1      83     49     36     -6.2      2.0     52.4     47.1     61.0
   g_lane[0].u_lane.align[1].delay_chroma[21]_reg           _clone1      84     42     44     -5.4      0.8     10.1     31.5     40.3
   g_lane[0].u_lane.u_gain.stage08_gain_luma[5]_reg         _clone1      86     70     18     -4.0      0.2     32.2     39.2     42.9
   g_lane[1].u_lane.align[1].delay_chroma[13]_reg           _clone1      71     28     45     -3.1    137.1      7.9     63.4     35.4
   g_lane[1].u_lane.align[1].delay_chroma[15]_reg           _clone1      92     32     62     -3.0    134.6     -1.7     56.3     32.3
   g_lane[0].u_lane.u_gain.stage08_gain_luma[0]_reg         _clone1      52     36     18     -1.3      2.4     16.7     36.6     38.0
   g_lane[1].u_lane.align[1].delay_chroma[19]_reg           _clone1      72     29     45     -0.6    121.8     17.3     61.7     33.4
   u_window_filter.stage02_filter_average[0][11]_reg        _clone1     384    108    129     -0.5     21.3     28.0     68.0     32.3
   u_window_filter.stage02_filter_average[0][11]_reg        _clone2     384    108    150     -0.5     21.3     24.9     68.0     30.1
   u_window_filter.stage02_filter_average[0][12]_reg        _clone1     192     89    105      0.6      1.8     44.8     50.2     31.1
   g_lane[1].u_lane.u_gain.stage08_gain_luma[5]_reg         _clone1      89     53     38      1.0      1.3     33.1     32.2     55.2
   g_lane[0].u_lane.align[1].delay_chroma[12]_reg           _clone1      71     44     29      1.2     11.4     42.8     30.1     66.2
   g_lane[1].u_lane.align[1].delay_chroma[17]_reg           _clone1      68     41     29      1.6      1.3     23.7     30.2     36.7
   g_lane[1].u_lane.align[1].delay_chroma[3]_reg            _clone1      78     36     44      2.3     -0.4     47.5     30.3     54.7
   u_table_bank.matrix[6]_reg                               _clone1      26     14     14      2.4     68.4     34.1     56.4     36.5
   g_lane[1].u_lane.align[1].delay_chroma[23]_reg           _clone1      88     52     38      3.9      1.8     26.9     62.0     41.9
   g_lane[1].u_lane.align[1].delay_chroma[21]_reg           _clone1      82     35     49      3.9     -0.0     42.3     30.3     53.5
   g_lane[0].u_lane.align[1].delay_chroma[9]_reg            _clone1      87     54     35      5.9      0.4     24.5     36.8     37.9
   u_pixel_linebuf.center_y[14]_reg                         _clone1     780    199    272      6.2     30.4     33.6     30.7     43.0
   u_pixel_linebuf.center_y[14]_reg                         _clone2     780    199    156      6.2     30.4     46.9     30.7     40.3
   u_pixel_linebuf.center_y[14]_reg                         _clone3     780    199    157      6.2     30.4     62.5     30.7     35.1
   u_pixel_linebuf.center_y[4]_reg                          _clone1     780    190    260      6.5     47.2     23.1     37.9     37.2
   u_pixel_linebuf.center_y[4]_reg                          _clone2     780    190    178      6.5     47.2     50.4     37.9     32.7
   u_pixel_linebuf.center_y[4]_reg                          _clone3     780    190    156      6.5     47.2    109.3     37.9     65.8
   u_table_bank.matrix[20]_reg                              _clone1      24     13     13      6.8     74.6     13.5     70.7     43.2
   g_lane[1].u_lane.u_gain.stage08_gain_luma[7]_reg         _clone1      78     41     39      7.2      7.1     54.9     33.8     36.4
   g_lane[0].u_lane.u_gain.stage08_gain_luma[1]_reg         _clone1      61     44     19      8.2     10.9     47.1     33.5    133.3
   g_lane[0].u_lane.align[1].delay_chroma[19]_reg           _clone1      74     27     49      8.8     55.7     -1.7     31.0     32.4
   g_lane[1].u_lane.align[1].delay_chroma[7]_reg            _clone1      81     52     31      8.9      4.5     31.4     31.8     57.6
   g_lane[0].u_lane.align[1].delay_chroma[15]_reg           _clone1      88     31     59      9.5    124.8     25.6     77.9     30.7
   g_lane[1].u_lane.align[1].delay_chroma[9]_reg            _clone1      85     58     29      9.6     15.9     13.4     45.4     46.7
   u_table_bank.matrix[26]_reg                              _clone1      24     13     13     10.9     48.9     27.5     41.2     35.3
   g_lane[0].u_lane.align[1].delay_chroma[23]_reg           _clone1      80     55     27     13.4     10.0     41.4     42.9     54.6
   u_table_bank.matrix[47]_reg                              _clone1      30     17     15     13.4     24.5     33.1     59.3     42.0
   g_lane[0].u_lane.u_gain.stage08_gain_luma[3]_reg         _clone1      78     65     15     13.7     10.1    125.1     31.7     88.4
   u_pixel_linebuf.center_y[15]_reg                         _clone1     396    100    139     16.3     36.9      5.3     56.8     39.1
   u_pixel_linebuf.center_y[15]_reg                         _clone2     396    100     83     16.3     36.9     47.7     56.8     38.6
   u_pixel_linebuf.center_y[15]_reg                         _clone3     396    100     78     16.3     36.9     55.9     56.8     38.6
   u_table_bank.matrix[58]_reg                              _clone1      26     14     14     18.1     30.1     14.1     52.6     50.1
   u_table_bank.matrix[38]_reg                              _clone1      24     13     13     18.2     62.9     45.3     47.0     72.9
   u_pixel_linebuf.center_y[16]_reg                         _clone1     640    148    199     18.4     53.3     46.4     30.3     43.8
   u_pixel_linebuf.center_y[16]_reg                         _clone2     640    148    191     18.4     53.3    207.4     30.3    157.4
   u_pixel_linebuf.center_y[16]_reg                         _clone3     640    148    106     18.4     53.3     48.2     30.3     44.8
   u_table_bank.matrix[53]_reg                              _clone1      26     13     15     19.7    139.2     23.3     43.1     40.7
   g_lane[0].u_lane.align[1].delay_chroma[17]_reg           _clone1      68     30     40     20.4     95.4     -1.1     40.3     32.5
   u_table_bank.matrix[138]_reg                             _clone1      24     13     13     22.2     53.8     32.8     54.6     51.2
   u_table_bank.matrix[143]_reg                             _clone1      27     16     13     23.5     29.3     34.3     38.3     58.0
   u_table_bank.matrix[39]_reg                              _clone1      24     13     13     23.7     76.5     40.8     39.7     57.5
   u_table_bank.matrix[139]_reg                             _clone1      24     13     13     24.2     76.1     60.8     42.7     57.1
   u_table_bank.matrix[3]_reg                               _clone1      26     10     18     25.9     18.8     30.3     45.9     39.9
   g_lane[1].u_lane.align[1].delay_chroma[12]_reg           _clone1      68     40     30     26.5     37.2     49.8     32.6     42.0
   u_table_bank.matrix[46]_reg                              _clone1      24     13     13     27.9     68.7     37.4     44.2     50.8
   u_pixel_linebuf.center_y[5]_reg                          _clone1     396    100    136     30.0     64.1     24.1     60.9     30.1
   u_pixel_linebuf.center_y[5]_reg                          _clone2     396    100     78     30.0     64.1     60.6     60.9     33.8
   u_pixel_linebuf.center_y[5]_reg                          _clone3     396    100     86     30.0     64.1     43.1     60.9     30.8
   u_table_bank.matrix[110]_reg                             _clone1      28     15     15     30.7     50.4     67.0     38.2     46.6
   u_pixel_linebuf.center_y[6]_reg                          _clone1     640    121    220     31.3     62.5    169.6     38.2     92.3
   u_pixel_linebuf.center_y[6]_reg                          _clone2     640    121    195     31.3     62.5     17.7     38.2     48.4
   u_pixel_linebuf.center_y[6]_reg                          _clone3     640    121    108     31.3     62.5     55.9     38.2     49.3
   u_table_bank.matrix[2]_reg                               _clone1      26     13     15     33.5     83.3     21.6     40.1     44.1
   u_table_bank.matrix[23]_reg                              _clone1      24     13     13     34.0     53.4     20.4     30.6     36.6
   u_table_bank.matrix[141]_reg                             _clone1      24     13     13     35.8     89.7     68.4     48.9     43.2
   u_table_bank.matrix[28]_reg                              _clone1      26     14     14     36.5     58.4     45.0     37.3     45.7
   u_table_bank.matrix[61]_reg                              _clone1      28     15     15     37.0    111.8     25.1     74.0     41.4
   u_table_bank.matrix[52]_reg                              _clone1      26     16     12     39.0     89.5      3.2     44.1     33.8
   u_table_bank.matrix[11]_reg                              _clone1      26     14     14     41.9     95.4     21.1     52.8     31.5
   u_table_bank.matrix[4]_reg                               _clone1      26     14     14     43.0     26.2     41.6     41.5     45.7
   u_table_bank.matrix[57]_reg                              _clone1      26     14     14     43.2     35.3      6.2     50.1     44.6
   u_table_bank.matrix[27]_reg                              _clone1      24     13     13     44.5     24.8     57.0     40.6     56.6
   u_table_bank.matrix[43]_reg                              _clone1      24     13     13     45.0     65.1     35.9     34.0     47.3
   g_lane[0].u_lane.u_gain.stage08_gain_luma[11]_reg        _clone1     129     55     76     45.3     44.3     24.8     49.5     94.5
   u_table_bank.matrix[14]_reg                              _clone1      28     15     15     46.4     87.7     81.1     47.2     52.3
   u_table_bank.matrix[45]_reg                              _clone1      25     14     13     47.2     79.1     27.2     39.1     56.9
   u_table_bank.matrix[137]_reg                             _clone1      24     13     13     50.0     75.5     -0.9     56.3     43.4
   u_table_bank.matrix[79]_reg                              _clone1      34     18     18     50.1     90.8      9.8     52.3     36.5
   u_table_bank.matrix[9]_reg                               _clone1      26     14     14     50.3     94.0     26.0     38.6     39.6
   u_table_bank.matrix[44]_reg                              _clone1      24     13     13     50.7     62.4     25.4     38.0     39.1
   u_table_bank.matrix[135]_reg                             _clone1      24     13     13     51.5     50.9     26.7     50.4     36.2
   u_table_bank.matrix[8]_reg                               _clone1      26     14     14     51.6     91.9      5.9     47.8     37.0
   u_table_bank.matrix[21]_reg                              _clone1      24     13     13     51.7     42.8     46.1     30.9     55.7
   u_table_bank.matrix[41]_reg                              _clone1      24     13     13     51.7     95.3     -4.3     43.2     62.0
   u_table_bank.matrix[95]_reg                              _clone1      27     19     10     51.8     16.8     75.9     53.2     62.1
   u_table_bank.matrix[116]_reg                             _clone1      24     13     13     52.8     85.5     95.7     44.6     64.1
   u_table_bank.matrix[40]_reg                              _clone1      24     13     13     53.6     53.3     48.1     31.3     58.5
   u_table_bank.matrix[104]_reg                             _clone1      26     14     14     55.7     25.4     26.0     38.1     49.7
   u_table_bank.matrix[136]_reg                             _clone1      24     13     13     56.6     83.5      4.3     64.0     44.9
   u_table_bank.matrix[24]_reg                              _clone1      24     13     13     56.7     78.6     38.2     48.5     44.8
   u_table_bank.matrix[72]_reg                              _clone1      24     13     13     56.9    116.3     19.2     56.5     49.7
   u_table_bank.matrix[7]_reg                               _clone1      26     14     14     57.9     53.4     28.9     57.2     40.5
   u_table_bank.matrix[17]_reg                              _clone1      24     13     13     59.0     64.5     62.2     46.7     50.6
   u_table_bank.matrix[12]_reg                              _clone1      30     17     15     60.6     72.9     19.9     36.5     57.0
   u_table_bank.matrix[63]_reg                              _clone1      38     20     20     61.6    139.5     16.9     66.9     41.1
   u_table_bank.matrix[59]_reg                              _clone1      26     14     14     61.7     97.9      8.7     35.5     46.0
   u_table_bank.matrix[96]_reg                              _clone1      30     10     22     62.1     56.0     10.3     66.3     44.9
   u_table_bank.matrix[126]_reg                             _clone1      25     14     13     63.0     64.1     35.6     51.4     56.2
   u_table_bank.matrix[10]_reg                              _clone1      26     14     14     63.2     95.9     36.9     49.0     37.7
   u_table_bank.matrix[37]_reg                              _clone1      24     13     13     63.2    105.9     65.2     37.8     42.9
   u_table_bank.matrix[29]_reg                              _clone1      24     13     13     64.2     22.8     89.0     43.7     72.3
   u_table_bank.matrix[142]_reg                             _clone1      25     13     14     65.0    108.5     91.5     48.3     62.9
   u_table_bank.matrix[127]_reg                             _clone1      33     18     17     66.2    118.5      3.0     56.7     41.0
   u_table_bank.matrix[107]_reg                             _clone1      26     14     14     66.8     76.5     17.2     56.9     44.3
   u_table_bank.matrix[22]_reg                              _clone1      24     13     13     67.9    106.1     23.1     63.5     53.3
   u_table_bank.matrix[108]_reg                             _clone1      29     16     15     68.5     80.4     16.3     48.8     60.7
   u_table_bank.matrix[1]_reg                               _clone1      26     12     16     70.1    119.9     38.3     50.6     75.4
   u_table_bank.matrix[31]_reg                              _clone1      32     17     17     70.3    105.8     17.4     59.9     49.8
   u_table_bank.matrix[71]_reg                              _clone1      24     13     13     70.8     56.3     39.6     68.2     39.5
   u_table_bank.matrix[5]_reg                               _clone1      26     14     14     71.4    112.0     46.8     54.0     53.3
   u_table_bank.matrix[13]_reg                              _clone1      28     15     15     72.0     76.0     21.7     38.8     43.9
   u_table_bank.matrix[102]_reg                             _clone1      26     14     14     72.1     80.5      0.1     39.9     38.7
   u_table_bank.matrix[68]_reg                              _clone1      24     10     16     73.0    129.1    106.3     31.5     78.4
   u_table_bank.matrix[122]_reg                             _clone1      26     14     14     73.7     53.1     40.2     34.2     40.5
   u_table_bank.matrix[55]_reg                              _clone1      26     14     14     74.9    137.1     36.6     92.2     36.7
   u_table_bank.matrix[51]_reg                              _clone1      26     11     17     77.2    121.1     53.4     60.0     32.1
   u_table_bank.matrix[103]_reg                             _clone1      26     14     14     77.6     49.4     14.8     43.4     45.0
   u_table_bank.matrix[62]_reg                              _clone1      28     15     15     78.6    131.2     31.1    107.9     47.7
   u_table_bank.matrix[105]_reg                             _clone1      26     14     14     79.3     94.3     28.2     48.5     44.2
   u_table_bank.matrix[134]_reg                             _clone1      24     13     13     80.6    104.5     62.6     43.7     59.6
   u_table_bank.matrix[67]_reg                              _clone1      24      8     18     81.3    177.0    114.1     90.4     74.7
   u_table_bank.matrix[106]_reg                             _clone1      26     14     14     81.4    102.0     39.0     41.3     63.8
   u_table_bank.matrix[140]_reg                             _clone1      24     13     13     81.8    114.3     79.0     54.2     46.2
   u_table_bank.matrix[42]_reg                              _clone1      24     13     13     82.3    125.0      7.9     50.5     50.7
   u_table_bank.matrix[25]_reg                              _clone1      24     13     13     83.5    110.8     14.3     48.8     39.4
   u_table_bank.matrix[120]_reg                             _clone1      24     13     13     83.6     97.7     22.2     57.6     45.3
   u_pixel_linebuf.center_y[17]_reg                         _clone1     320    104    165     83.7    123.2    160.9     41.1     69.2
   u_pixel_linebuf.center_y[17]_reg                         _clone2     320    104     54     83.7    123.2    111.2     41.1     86.2
   u_table_bank.matrix[123]_reg                             _clone1      24     13     13     86.1     74.6     24.4     83.3     96.8
   u_table_bank.matrix[35]_reg                              _clone1      24     13     13     86.2    131.1     89.2     50.7     64.6
   u_table_bank.matrix[121]_reg                             _clone1      24     13     13     86.9    119.2     16.4     93.3     66.2
   u_table_bank.matrix[112]_reg                             _clone1      29      9     22     87.0    129.6     42.9     51.9     46.9
   u_table_bank.matrix[109]_reg                             _clone1      27     14     15     88.1    109.9     22.2     64.6     32.1
   u_table_bank.matrix[98]_reg                              _clone1      26     11     17     88.9    105.3     55.5     77.4     76.0
   u_table_bank.matrix[60]_reg                              _clone1      29     16     15     89.0    124.3     17.0     61.8     31.0
   u_table_bank.matrix[19]_reg                              _clone1      24     13     13     89.6    105.6     40.8     52.4     45.3
   u_table_bank.matrix[16]_reg                              _clone1      32     17     17     89.7     69.5    110.3     57.0     78.6
   u_table_bank.matrix[115]_reg                             _clone1      24     15     11     90.0     98.9    209.8     63.1    207.5
   u_table_bank.matrix[56]_reg                              _clone1      26     14     14     90.3    123.2      9.3     44.2     56.2
   u_table_bank.matrix[54]_reg                              _clone1      26     14     14     90.8    111.3     11.1     37.8     52.0
   u_table_bank.matrix[125]_reg                             _clone1      25     13     14     91.5    115.6     12.9     36.7     55.0
   u_table_bank.matrix[100]_reg                             _clone1      26     13     15     92.2    106.5     32.5     55.6     39.4
   u_table_bank.matrix[132]_reg                             _clone1      24     13     13     92.6    143.4    110.7     74.2     77.1
   u_table_bank.matrix[111]_reg                             _clone1      37     19     20     92.8     69.7     31.8     39.2     38.6
   u_table_bank.matrix[50]_reg                              _clone1      26     18     10     98.9     50.9     45.7     58.0     66.0
   u_table_bank.matrix[101]_reg                             _clone1      26     14     14     99.5    129.3     26.7     51.0     46.8
   u_pixel_linebuf.center_y[18]_reg                         _clone1     160     45    117     99.5    132.0    268.9     62.7    245.1
   u_table_bank.matrix[18]_reg                              _clone1      24     13     13     99.7    129.0     69.7     60.9     57.5

   147 clones of 133 registers; worst final slack 30.1 ps on a register, 30.1 ps on a clone; 67 clones below their register

Equivalence and scan
--------------------

Equivalence is the ``equiv`` check of the sign-off run of the build of
commit ``c5ff4b2`` (release 1.1, recorded with ``--record``), on the final
netlist of this layout against the synthesised netlist. That run ends SIGNOFF
OPEN on four goals, with 26 checks passed. The equivalence check
passed in 202 s, and the ABC proof found no counterexample:

.. code-block:: text

   ports      the same port bits as the synthesised netlist
   outputs    416 of 416 outputs proved equal to the synthesised netlist
   registers  8483 of 8483 registers' next states proved equal to the synthesised netlist
   clocks     8483 of 8483 registers' clocks and edges proved equal to the synthesised netlist
   resets     8483 of 8483 registers' resets and sets proved equal to the synthesised netlist
   macros     834 of 834 macro inputs proved equal to the synthesised netlist
   note: compared only with scan_en = 0

The 8,483 registers are the 8,336 of synthesis and the 147 clones. The
comparison holds scan_en low, so the scan path rests on the scan flush, which
passed on the final netlist of the build of commit ``c5ff4b2`` (release 1.1)
with every clone in its chain (``make own-checks``). The chain list is now the
one written by the clock tree stage (``cts/scan_chains.txt``), which restitches
the ``clk`` chains by clock leaf. Every clone still sits just ahead of its
register, and the eight chains keep their lengths of release 1.0:

.. code-block:: text

   SCAN FLUSH PASS: 8 chains, 8483 flops, longest 1231, on build/itm/final/itm.v (311 s)

Against the earlier build
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL ``2266e2f``
     - Commit ``9e30ac9`` (release 1.0)
     - Commit ``c5ff4b2`` (release 1.1)
   * - registers split, clones
     - 140, 168
     - 133, 147
     - 133, 147
   * - worst and total setup slack after the stage (placement estimate)
     - -3.5 ps, -41.7 ps
     - -4.7 ps, -38.0 ps
     - -4.7 ps, -38.0 ps
   * - worst final slack on a clone, clones below their register
     - not taken
     - 30.0 ps, 98
     - 30.1 ps, 67
   * - scan flush
     - failed, clones in no chain
     - passed
     - passed
   * - sign-off equivalence
     - not run
     - passed
     - passed

Not checked
-----------

The final slack is the setup slack at SS in ``func``. Hold, the ``shift``
mode and the other corners were not taken clone by clone, and sign-off's
figures for them cover the whole block only.
