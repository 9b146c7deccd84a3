===================
The compact outline
===================

Release 1.1 keeps the RTL, the bench, the lane's area and every target, and makes the lane 2,592 sites by 219 rows (139.968 x 59.130 um) instead of 149.742 x 55.350 um, so that the 5:1 die shrinks from 618.462 x 123.930 um to 579.312 um wide. The runs below were made to fix the outline before the release build. They were judged at placement and global route, and only the lane was routed. Every top run in this record used the new lane's abstract, written from the lane's pins stage (it is the same, byte for byte, as the routed lane's), with R12's Liberty views as stand-in timing views, so its timing figures are estimates. The top runs were made at four threads unless a thread count is given.

The lane
========

The lane was first placed and routed with its new floorplan and the release 1.0 clock tree stage (run R13). The committed flow stopped in the clock tree stage's hold repair::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 2736 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The hold misses sat at the map and buffer SRAM inputs (worst -89.2 ps at SS before repair, against -51.1 ps in R12, and a hold TNS at the SRAM inputs of -12,116 ps against -5,741 ps). Each SRAM clock passed an ICGx1 gate that added about 152 ps, and in the new tree the leaves of the SRAM gates also carried a delay buffer that the launching registers' leaves did not. With a larger buffer limit in a copy of the stage, R13 routed with no marker and closed at +24.9 ps setup and +10.3 ps hold after its eco round.

The clock tree stage now sizes every SRAM gate to ICGx5 at both levels (flow manual, clock tree). Run R14 built the lane from synthesis with that stage, at eight threads to global route and four threads from there:

===========================  ==================  ==================  ===================
Figure                       R12 (release 1.0)   R13 (ICGx1)         R14 (ICGx5)
===========================  ==================  ==================  ===================
placed, setup SS / hold FF   +60.7 / -11.9 ps    +64.6 / -14.6 ps    +64.6 / -14.6 ps
hold buffers at the tree     2,486               2,736 (stopped)     1,951
tree, setup SS / hold FF     +13.9 / +8.8 ps     stopped             +9.6 / +10.0 ps
SRAM clock pins at SS        234 ps              234 ps              55.4 ps
global route overflow        0                   -                   0
global route, SS / FF hold   +0.5 / +8.8 ps      -                   +10.5 / +10.0 ps
routed, SS / FF hold         +20.0 / +2.9 ps     -                   +27.5 / +5.6 ps
eco round 1, FF hold         +10.8 ps            -                   +11.2 ps
===========================  ==================  ==================  ===================

R13's row of placement figures is R14's too, since the two share every stage up to placement.

The top
=======

Runs T17 to T19 placed the compact top with the strip at the 5:1 minimum (48.35 um) and one and six rows above it, with the frame map banks facing west as in release 1.0. The congestion check (``checks/congestion.tcl``) routed each placed database globally and counted the horizontal tracks used across the innermost table and frame map columns. The picture ``frx_top_congestion.png`` shows the free horizontal layers per gcell at placement of release 1.0, T17, T18 and the release build's T27, top to bottom.

=================  ==========================  ==========================  ==============  ============
Layout             Innermost table, below      Innermost bank, below       Route length    Extra
                   the macros                  the macros                                  iterations
=================  ==========================  ==========================  ==============  ============
release 1.0 (T16)  961 of 1,213 tracks (79%)   971 of 1,213 tracks (80%)   293,470 um      8
T17, 5:1           432 of 495 (87%)            476 of 495 (96%)            363,545 um      21
T18, +0.27 um      436 of 504 (87%)            493 of 504 (98%)            316,388 um      10
T19, +1.62 um      496 of 575 (86%)            560 of 575 (97%)            318,736 um      12
T27, release 1.1   435 of 504 (86%)            350 of 504 (69%)            272,356 um      8
=================  ==========================  ==========================  ==============  ============

The band under the 42 um macros is 8.5 um tall at the 5:1 minimum, against 20.1 um in release 1.0. With the banks facing west the frame map's logic spread to both sides of the bank column (x 345 to 475 um, against 355 to 449 um in release 1.0), so 512 nets crossed the innermost bank (352 in release 1.0). In T17 the global route also detoured through the south row under u_lane2, which one more row of strip removed. Raising the strip did not free the band, because routes took whatever room it gained. After the clock tree, all three needed 59 to 197 extra iterations, dropped the wide-wire rule of lane clock nets (``GRT-0273 Disabled NDR (to reduce congestion)``) and read -11.8 to -21.8 ps at SS after the tree's repair.

The frame map's bank ports are 64 bits wide while its link to the comparator and to the register bus is narrow, so the banks now face east with the frame map's logic east of them (T20, +0.27 um, at eight threads). At placement that moved the frame map column from worse than release 1.0's to better:

=====================  ===================  ====================  ===================
Innermost bank         release 1.0          T18 (facing west)     T20 (facing east)
=====================  ===================  ====================  ===================
nets across            352                  512                   251
below the macros       80.0%                97.8%                 72.8%
over the macros        59.9%                79.8%                 59.1%
whole strip height     72.4%                -                     65.1%
=====================  ===================  ====================  ===================

The innermost table column of T20 reads 87.7% below the macros and 76.3% over the whole strip height, against 79.2% and 72.7% in release 1.0, with 285 nets across it against 271. A strip raised by four rows (T21, +1.08 um, 67,884 um2) read 84.1% and 75.1%, so the table column's extra use did not follow the strip's height either.

The clock tree then decided the route. T20's tree stage closed at +0.4 ps at SS and +8.1 ps of hold at FF but put 3,230 hold buffers into the macro channels (2,369 in T16), and its global route needed 209 extra iterations and 367,913 um of wire, reading -2,247 ps at SS before repair. T21 (+1.08 um) inserted 4,030 hold buffers and was stopped after 108 extra iterations, and T22 (+2.70 um, 68,822 um2) inserted 2,982, read -28.3 ps at SS after the tree and was stopped in its first extra iterations. Two causes were found on T20's placement:

- The SRAM inputs need about 50 ps of hold at every corner behind their gates, and the hold repair strings three or four buffers on each. With the kit's HB delay cells allowed in the top's tree stage (T23, six threads), the same repair used 406 cells, with setup unchanged at +0.4 ps and hold at FF +9.5 ps.
- A global route of T23's tree stage that was stopped after five congestion iterations left 240 overflowing gcells, 208 of them in two vertical columns over u_lane2 and u_lane3. Each column was one net, the lane's scan_en, which repair had buffered together with the strip's scan flops, so it left the strip across the lane, where M7 is the only free layer, to reach the lane's pin on its south edge. With the lanes' scan enables fed along the south row from the port's buffer (T24), the same route left 56 overflowing gcells, all of them horizontal, around the frame map banks at x 400 to 460 um.

The release build's first start (T25, eight threads, commit 8891ddb, on the lane views of R15) took these fixes to global route. Its tree stage read -3.2 ps at SS and +9.9 ps of hold at FF with 325 hold cells, but left the capture FIFO register at the end of chain 16 57.8 ps after the clk_char mean, behind its gate's padded branch and two levels of the gated tree. Its global route needed 201 extra iterations and 343,183 um of wire, read -2,203 ps at SS before repair and -404.9 ps (TNS -69,325 ps) after it, and the worst path ran through a frame map net that the router had taken round the banks, with wire buffers of 90 to 160 ps each::

     1   20.2   28.1  161.1 1114.6 v u_frame_map/wire5233/Y (BUFx16f_ASAP7_75t_L)
     1   23.9   21.8   90.0 1204.6 v u_frame_map/wire5232/Y (BUFx16f_ASAP7_75t_L)
     1   25.6   22.6  109.3 1313.9 v u_frame_map/wire5231/Y (BUFx16f_ASAP7_75t_L)

With every bank facing east, the easternmost bank column carried the ports of the three other banks, and T24's remaining overflow lay there. The banks now stand in two pairs that face the frame map's logic between them, 48 um wide, so that a bank column carries the ports of one other bank at most (T26, eight threads, on T25's synthesis and R15's views):

=============================  =================  =================
Figure at the clock tree       T25, banks east    T26, banks paired
=============================  =================  =================
setup at SS                    -3.2 ps            -0.3 ps
hold at FF                     +9.9 ps            +9.2 ps
hold cells                     325                702
port registers from the mean   at most 57.8 ps    at most 32.0 ps
register clock pins over 60    21                 1
five-iteration global route    56 gcells over     no overflow
=============================  =================  =================

T25 was stopped in its detailed route. At placement the release build's T27 has 133 nets across its innermost bank (352 in release 1.0) with 69.4% of the band under it used (80.0%), and 257 across the innermost table with 86.3% used (79.2%), over 75.1% of the strip's height (72.7%). The outline was fixed at one row above the 5:1 minimum (die 579.312 x 116.370 um, 67,415 um2), with the banks in facing pairs, HB cells for hold and the lanes' scan enables along the south row. The table column stays a few points fuller than release 1.0's, and a taller strip did not change that. The release build (record "Release 1.1 build") is the run that routes this outline.

Not run
=======

No top trial was routed in detail or signed off, T26 was not taken past its clock tree stage and a route of five congestion iterations, and the top's IR drop was not measured before the release build. T21 and T22 were stopped before their global route ended, so whether a taller strip routes faster is not known.
