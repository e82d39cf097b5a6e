Spare report, release 1.4 record run
====================================

Written by make spare-report (scripts/spare_report.py) on the base revision of the release 1.4 record run at commit f07e759, from its final DEF, final netlist and spare plan. The text below is its report.txt without its title.

The base revision build/spare/flow/final.def holds 2083 spare cells in 206 groups with 410 tie cells, and 296053 decap cells. Its standard cells are the 88674 cells of class CORE that are neither decap, spare nor tie cells of the spare stage, the standard cells of the layout it was built on.

Regions
-------

The SRAM column is the 8 macros other than u_config.u_coef_ram.u_ram. Its west edge is at x = 1213.48 um (macro west edges at 1213.48 um). The SRAM channels are the rows between its macros, from x = 1213.48 um east to the die edge, at y = 472.5 to 552.3, 968.8 to 978.7, 1395.2 to 1475.1, 1891.6 to 1901.4, 2318.0 to 2397.8, 2814.4 to 2824.2, 3240.7 to 3320.6 um. The area by the coefficient macro is every place within 120 um (Manhattan) of its box, (372.14, 3385.87) to (851.92, 3783.37) um. The logic region is the rest west of the column. A group belongs to the region of its centre, the mean of its spare cells' centres.

========================  ==============  ======  ====  =====  ======  ====  ====  ======
Region                    Standard cells  Groups  Full  Small  Spares  Free  Ties  Decaps
========================  ==============  ======  ====  =====  ======  ====  ====  ======
logic region                       86436     166    81     85    1883  1883   364  268947
SRAM channels                       2032      30     0     30     150   150    36   14319
by the coefficient macro             206      10     0     10      50    50    10   12787
total                              88674     206    81    125    2083  2083   410  296053
========================  ==============  ======  ====  =====  ======  ====  ====  ======

Free spares by function
-----------------------

A spare is free when every input is on a tie net of a spare tie cell and every output is open in build/spare/flow/final.v.

========  ============  =============  ========================  =====
Function  logic region  SRAM channels  by the coefficient macro  Total
========  ============  =============  ========================  =====
a21oi               81              0                         0     81
a22o               247             30                        10    287
and2                81              0                         0     81
buf                162              0                         0    162
inv                247             30                        10    287
mux2                81              0                         0     81
nand2              247             30                        10    287
nor2               166             30                        10    206
o21ai               81              0                         0     81
or2                 81              0                         0     81
sdfrtp             247             30                        10    287
xnor2               81              0                         0     81
xor2                81              0                         0     81
total             1883            150                        50   2083
========  ============  =============  ========================  =====

Count and area
--------------

===================  =====  ========  ==============  =============
Cells                Count  Area um2  Share of count  Share of area
===================  =====  ========  ==============  =============
spare cells           2083   19587.5           2.35%          2.17%
tie cells              410    1539.0           0.46%          0.17%
spare and tie cells   2493   21126.5           2.81%          2.34%
standard cells       88674  904359.9               -              -
===================  =====  ========  ==============  =============

A full group (81 of them) holds a21oi_1 1, a22o_1 2, and2_1 1, buf_2 1, buf_4 1, inv_1 2, mux2_1 1, nand2_1 2, nor2_1 1, o21ai_1 1, or2_1 1, sdfrtp_1 2, xnor2_1 1, xor2_1 1.

A small group (125 of them) holds a22o_1 1, inv_1 1, nand2_1 1, nor2_1 1, sdfrtp_1 1.

Coverage
--------

Every standard cell centre lies within 115.1 um (Manhattan) of a group centre, against 120 um. The farthest is _065100_ at (673.2, 1437.5) um, nearest to group g073. By function, the distance is to the nearest free spare of that function, and only the group distance is judged.

========  ===========  ===========  =================  ========  ===========  ==============  ================================================
Function  Free spares  Farthest um  Cells over 120 um  in logic  in channels  in coefficient  Farthest cell
========  ===========  ===========  =================  ========  ===========  ==============  ================================================
a21oi              81       1639.7               7030      4935         1889             206  u_core.u_predictor.u_grid_bank0_even.u_ram_24281
a22o              287        127.3                108       103            5               0  remap27455
and2               81       1634.4               6738      4647         1885             206  u_core.u_predictor.u_grid_bank0_even.u_ram_24281
buf               162       1636.3               4325      2245         1874             206  u_core.u_predictor.u_grid_bank0_even.u_ram_24281
inv               287        118.6                  0         0            0               0  _086359_
mux2               81       1631.9               8261      6163         1892             206  u_core.u_predictor.u_grid_bank0_even.u_ram_24281
nand2             287        133.7                 54        36           18               0  u_core.u_predictor.u_grid_bank1_odd.u_ram_24325
nor2              206        136.7                820       820            0               0  _078781_
o21ai              81       1633.0               8060      5961         1893             206  u_core.u_predictor.u_grid_bank0_even.u_ram_24281
or2                81       1641.6               7231      5140         1885             206  u_core.u_predictor.u_grid_bank0_even.u_ram_24281
sdfrtp            287        150.8               1773      1761           12               0  _113512_
xnor2              81       1639.4               8532      6438         1888             206  u_core.u_predictor.u_grid_bank0_even.u_ram_24281
xor2               81       1633.6               6877      4784         1887             206  u_core.u_predictor.u_grid_bank0_even.u_ram_24281
========  ===========  ===========  =================  ========  ===========  ==============  ================================================

Groups away from logic
----------------------

The neighbourhood of a group is every place within 120 um (Manhattan) of its centre. Tie cells are not counted there. Buffers, inverters and delay cells, whose one output follows or inverts their one input in /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib, are told apart from logic cells, the standard cells of every other function.

2 groups have no standard cell in their neighbourhood, and 47 more have only buffers, inverters and delay cells there. All of them are small groups. They are placed because the lattice of the spare plan spans every standard-cell row, rows without logic included, and each point that holds a standard cell of any kind, a tie cell or a buffer among them, takes a group, a small one below 300 cells (Egret-CET design specification, section Release 1.4 base revision). The change script takes a spare only within 120 um of the loads and drivers of its gate, so these spares serve a change mainly as buffers on a long link. The logic band is the span of rows from the lowest full group centre to the highest, y = 1095.0 to 2975.5 um, and of the 49 groups 32 lie south of it, 13 north of it and 4 within it.

========================  ================  ==========================
Region                    No standard cell  Buffers and inverters only
========================  ================  ==========================
logic region                             0                          41
SRAM channels                            0                           3
by the coefficient macro                 2                           3
total                                    2                          47
========================  ================  ==========================

=====  =====  ========================  ====  ====  ===========  ============================================  ================  =================
Group  Kind   Region                    x um  y um  Cells there  Functions                                     Nearest logic um  Place
=====  =====  ========================  ====  ====  ===========  ============================================  ================  =================
g000   small  logic region                14    16            1  clkbuf 1                                                   463  south of the band
g001   small  logic region               218    25           29  buf 7, clkbuf 12, dlygate4sd1 1, inv 9                     335  south of the band
g002   small  logic region               860    30            1  inv 1                                                      747  south of the band
g003   small  logic region               110   110            6  buf 2, clkbuf 2, inv 2                                     272  south of the band
g004   small  logic region               330   110            2  buf 1, inv 1                                               361  south of the band
g005   small  logic region               550   110            3  clkinv 1, inv 2                                            581  south of the band
g006   small  logic region                36   220            1  inv 1                                                      236  south of the band
g007   small  logic region               220   219            3  buf 1, inv 2                                               143  south of the band
g009   small  logic region               330   331            1  inv 1                                                      146  south of the band
g010   small  logic region               550   329            3  clkbuf 1, clkinv 1, inv 1                                  366  south of the band
g011   small  logic region               770   329            1  clkinv 1                                                   539  south of the band
g013   small  logic region                40   468            1  inv 1                                                      268  south of the band
g014   small  logic region               220   441            2  buf 1, clkinv 1                                            146  south of the band
g015   small  logic region               440   441            1  inv 1                                                      365  south of the band
g020   small  logic region               110   551            2  buf 1, clkbuf 1                                            281  south of the band
g021   small  logic region               330   551            5  clkinv 1, inv 4                                            365  south of the band
g022   small  logic region               990   550            1  inv 1                                                      261  south of the band
g027   small  logic region               220   660            8  buf 1, clkinv 2, inv 5                                     364  south of the band
g028   small  logic region               440   661            1  inv 1                                                      439  south of the band
g029   small  logic region               660   661            1  clkinv 1                                                   447  south of the band
g030   small  logic region              1100   660            5  bufinv 1, clkinv 1, inv 3                                  129  south of the band
g031   small  logic region               110   769            3  buf 2, inv 1                                               472  south of the band
g032   small  logic region               330   770            3  clkinv 2, inv 1                                            397  south of the band
g033   small  logic region              1207   760           77  buf 9, bufinv 1, clkbuf 3, clkinv 28, inv 36               138  south of the band
g034   small  logic region               220   879            5  buf 2, clkbuf 1, clkinv 1, inv 1                           354  south of the band
g035   small  logic region               440   879            2  clkinv 1, inv 1                                            221  south of the band
g036   small  logic region               880   881            6  clkinv 6                                                   301  south of the band
g037   small  logic region              1100   881           20  clkbuf 2, clkinv 1, inv 17                                 351  south of the band
g038   small  logic region               110   991            6  buf 3, clkbuf 1, inv 2                                     250  south of the band
g039   small  logic region               330   991            5  buf 1, clkinv 1, inv 3                                     176  south of the band
g040   small  logic region              1205   989           32  buf 3, bufbuf 3, clkbuf 3, clkinv 3, inv 20                365  south of the band
g041   small  logic region               220  1100            3  inv 3                                                      133  within the band
g045   small  logic region              1100  1100           20  bufinv 1, clkinv 1, inv 18                                 257  within the band
g051   small  logic region              1206  1213           53  buf 8, clkbuf 1, clkinv 24, inv 20                         141  within the band
g152   small  logic region               330  2970            6  inv 6                                                      149  within the band
g157   small  logic region               440  3079            5  inv 5                                                      214  north of the band
g161   small  logic region               550  3191           25  buf 3, clkbuf 1, inv 21                                    181  north of the band
g162   small  logic region               990  3190            1  inv 1                                                      169  north of the band
g170   small  logic region              1100  3299           24  clkbuf 2, clkinv 4, inv 18                                 153  north of the band
g183   small  logic region              1100  3519            4  buf 2, clkinv 2                                            262  north of the band
g186   small  logic region              1202  3491           28  buf 7, clkinv 21                                           133  north of the band
g026   small  SRAM channels             1881   537           19  buf 2, clkinv 13, inv 4                                    146  south of the band
g166   small  SRAM channels             1862  3254           12  buf 2, clkinv 6, inv 4                                     126  north of the band
g174   small  SRAM channels             1892  3311           10  buf 2, clkinv 6, inv 2                                     152  north of the band
g169   small  by the coefficient macro   880  3299            1  inv 1                                                      255  north of the band
g181   small  by the coefficient macro   366  3515           28  buf 7, clkinv 21                                           168  north of the band
g182   small  by the coefficient macro   880  3519            0  none                                                       312  north of the band
g184   small  by the coefficient macro   330  3630           13  buf 4, clkinv 9                                            319  north of the band
g185   small  by the coefficient macro   880  3741            0  none                                                       533  north of the band
=====  =====  ========================  ====  ====  ===========  ============================================  ================  =================

Decap
-----

The capacitance is an estimate: the gate area W x L of each transistor of a decap cell in /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice times the thin-oxide capacitance epsrox x e0 / toxe of its model at tt, sky130_fd_pr__nfet_01v8 4.148 nm and epsrox 3.9, so 8.32 fF/um2 (/opt/pdk/sky130A/libs.ref/sky130_fd_pr/spice/sky130_fd_pr__nfet_01v8__tt.pm3.spice); sky130_fd_pr__pfet_01v8_hvt 4.23 nm and epsrox 3.9, so 8.16 fF/um2 (/opt/pdk/sky130A/libs.ref/sky130_fd_pr/spice/sky130_fd_pr__pfet_01v8_hvt__tt.pm3.spice). It leaves out overlap and fringe capacitance, which add to it, and the depletion of the gate and the depth of the inversion layer, which take from it. The leakage is cell_leakage_power of /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib, in nW.

=========================  ======  =========  =======  ========  ============  =======
Master                      Count   Area um2  fF each        pF  Leakage each  Leakage
=========================  ======  =========  =======  ========  ============  =======
sky130_fd_sc_hd__decap_3    45891   172256.5     6.89    316.27       0.00324      149
sky130_fd_sc_hd__decap_4    12947    64797.1    12.26    158.79       0.00324     41.9
sky130_fd_sc_hd__decap_6    10588    79486.2    23.01    243.64       0.00324     34.3
sky130_fd_sc_hd__decap_8    49094   491411.3    33.76   1657.30       0.00324      159
sky130_fd_sc_hd__decap_12  177533  2665551.5    55.25   9808.76       0.00324      575
total                      296053  3473502.6        -  12184.73             -      959
=========================  ======  =========  =======  ========  ============  =======

In all 296053 decap cells of 3473503 um2 give about 12.2 nF and 959 nW of leakage at tt.

LOSS_COUNT coverage
-------------------

The loss reports are formed in egret_front_end (u_front), which takes an input-reset loss and marks an out-of-order cell, and written to the output ring by egret_output (u_output). The register reads are formed in egret_config (u_config), whose read address and read stage give the answer that u_front joins to its entry. The cells taken are those whose instance names start with these prefixes.

==============  ======================  =====  ==========  ============
Logic           Prefix                  Cells  x um        y um
==============  ======================  =====  ==========  ============
loss reports    u_front.loss_pending        1  240 to 240  1788 to 1788
loss reports    u_front.capture_loss        1  297 to 297  1832 to 1832
loss reports    u_front.word_loss           1  306 to 306  1843 to 1843
loss reports    u_front.dropping            1  313 to 313  1840 to 1840
loss reports    u_front.stage_valid         2  334 to 336  1846 to 1865
loss reports    u_output.write_pointer      5  307 to 311  1568 to 1617
register reads  u_config.read_address      11  295 to 310  1930 to 1979
register reads  u_config.read_stage        16  445 to 473  2079 to 2177
register reads  u_config.tap_read           2  342 to 430  1992 to 2020
register reads  u_config.tap_high           1  433 to 433  2022 to 2022
register reads  u_front.stage_read          2  326 to 334  1870 to 1873
==============  ======================  =====  ==========  ============

1 group lies within 120 um of a loss-report cell and of a register-read cell, and 10 within 120 um of either.

=====  =====  ============  ==========  ==========  =========================================================================================================
Group  Kind   Region        To loss um  To read um  Free spares
=====  =====  ============  ==========  ==========  =========================================================================================================
g071   full   logic region         118         437  a21oi 1, a22o 2, and2 1, buf 2, inv 2, mux2 1, nand2 2, nor2 1, o21ai 1, or2 1, sdfrtp 2, xnor2 1, xor2 1
g080   full   logic region          50         220  a21oi 1, a22o 2, and2 1, buf 2, inv 2, mux2 1, nand2 2, nor2 1, o21ai 1, or2 1, sdfrtp 2, xnor2 1, xor2 1
g086   full   logic region          48         216  a21oi 1, a22o 2, and2 1, buf 2, inv 2, mux2 1, nand2 2, nor2 1, o21ai 1, or2 1, sdfrtp 2, xnor2 1, xor2 1
g092   full   logic region           9           4  a21oi 1, a22o 2, and2 1, buf 2, inv 2, mux2 1, nand2 2, nor2 1, o21ai 1, or2 1, sdfrtp 2, xnor2 1, xor2 1
g098   full   logic region         211          86  a21oi 1, a22o 2, and2 1, buf 2, inv 2, mux2 1, nand2 2, nor2 1, o21ai 1, or2 1, sdfrtp 2, xnor2 1, xor2 1
g099   full   logic region         224          44  a21oi 1, a22o 2, and2 1, buf 2, inv 2, mux2 1, nand2 2, nor2 1, o21ai 1, or2 1, sdfrtp 2, xnor2 1, xor2 1
g104   full   logic region         231         111  a21oi 1, a22o 2, and2 1, buf 2, inv 2, mux2 1, nand2 2, nor2 1, o21ai 1, or2 1, sdfrtp 2, xnor2 1, xor2 1
g105   full   logic region         439          81  a21oi 1, a22o 2, and2 1, buf 2, inv 2, mux2 1, nand2 2, nor2 1, o21ai 1, or2 1, sdfrtp 2, xnor2 1, xor2 1
g111   full   logic region         445          30  a21oi 1, a22o 2, and2 1, buf 2, inv 2, mux2 1, nand2 2, nor2 1, o21ai 1, or2 1, sdfrtp 2, xnor2 1, xor2 1
g204   small  logic region         104         148  a22o 1, inv 1, nand2 1, nor2 1, sdfrtp 1
=====  =====  ============  ==========  ==========  =========================================================================================================

The estimate takes LOSS_COUNT as 8 flip-flops and 47 gates of the spare mix. The counter stands by the loss-report cells, and the read-mux entries and the decode of its address by the register-read cells, with a spare buffer on the long nets between them if they need one. Each part takes the free spares of the groups within 120 um of the cells it stands by, nearest first, and a spare is taken once. A part that is still short then takes compositions of the spares left (and2 from nand2 and inv, mux2 from a22o and inv, xor2 from 4 nand2, xnor2 from 4 nand2 and inv, nand2 from and2 and inv, nor2 from or2 and inv), and a flip-flop has none.

==========================  =============  ==============  ========  ==========  =====  ========  ======
Part                        Functions      By              Estimate  Free there  Taken  Composed  Result
==========================  =============  ==============  ========  ==========  =====  ========  ======
count bits                  sdfrtp         loss reports           8           9      8         0  enough
sum bits                    xor2 or xnor2  loss reports           8           8      8         0  enough
carry                       and2           loss reports           7           4      4         3  enough
hold, clear and saturation  mux2           loss reports           8           4      4         4  enough
decode of a full count      nand2 or nor2  loss reports           6          14      6         0  enough
read-mux entries            a22o           register reads         8          12      8         0  enough
decode of 0x00F             nand2 or nor2  register reads         6          18      6         0  enough
decode inversions           inv            register reads         4          12      4         0  enough
==========================  =============  ==============  ========  ==========  =====  ========  ======

spare_report: PASS, every standard cell within 115.1 um of a group centre, limit 120 um
