===========
Integration
===========

The top ``frx_top`` is handed to the chip as one hard block of 618.462 x 123.930 um. It places four copies of the hardened ``frx_lane`` (u_lane0 to u_lane3) in a row along its south edge, with its own logic and SRAMs in the strip above them. Each lane is joined to the top through its abstract, its timing views and its GDS, and the top never sees the lane's netlist.

The figures below come from the top's sign-off run S16 on layout T16 and the lane's sign-off run S14 on layout R12, as each table states. Both layouts were made with the scripts of commit c23d7d6, and R12's database is bit for bit that of R11, whose figures S14 repeats. The release runs S15 (lane) and S17 (top) gave the same figures. The SRAM views of the kit are typical only, so every figure that rests on them (paths through an SRAM, power and IR drop) is an estimate.

Pins
====

Positions are pin centres from the die's lower left corner, read from T16's final DEF, x along the south and north edges and y along the west edge. The east edge has no pin.

====================================================================  ====  =====  =====  ====================
Ports                                                                 Pins  Edge   Layer  Position (um)
====================================================================  ====  =====  =====  ====================
scan_in[3:0], scan_out[3:0] (chains of u_lane0)                       8     south  M5     x 36.252 to 40.284
phy_lane0_char[17:0], phy_lane0_valid                                 19    south  M5     x 80.604 to 90.972
scan_in[7:4], scan_out[7:4] (u_lane1)                                 8     south  M5     x 190.044 to 194.076
phy_lane1_char[17:0], phy_lane1_valid                                 19    south  M5     x 234.396 to 244.764
clk_char                                                              1     south  M5     x 309.228
rst_char_n                                                            1     south  M5     x 310.188
phy_lane2_char[17:0], phy_lane2_valid                                 19    south  M5     x 371.484 to 381.852
scan_in[11:8], scan_out[11:8] (u_lane2)                               8     south  M5     x 422.172 to 426.204
phy_lane3_char[17:0], phy_lane3_valid                                 19    south  M5     x 525.276 to 535.644
scan_in[15:12], scan_out[15:12] (u_lane3)                             8     south  M5     x 575.964 to 579.996
cap_data[63:0], cap_valid, cap_ready, trig_out[7:0]                   74    north  M5     x 302.172 to 316.188
scan_en                                                               1     west   M4     y 53.340
preset_n                                                              1     west   M4     y 55.452
pclk                                                                  1     west   M4     y 69.852
apb_prdata[31:0], apb_pready, apb_pslverr                             34    west   M4     y 53.724 to 68.316
apb_paddr[15:0], apb_psel, apb_penable, apb_pwrite, apb_pwdata[31:0]  51    west   M4     y 53.532 to 117.660
scan_out[20:16]                                                       5     west   M4     y 54.300 to 69.084
scan_in[20:16]                                                        5     west   M4     y 116.316 to 117.084
VDD, VSS                                                              84    top    M9     section Supply
====================================================================  ====  =====  =====  ====================

Signal pins are 0.024 um wide and 0.084 um long, inside the die, on a 0.576 um pitch on the south edge and at least 0.192 um apart on the north and west edges. clk_char and rst_char_n are 0.192 um long. Each PHY lane's pins stand under the lane that receives it. u_lane2 and u_lane3 are mirrored, so phy_lane2_valid and phy_lane3_valid stand at the west end of their groups. The block's signals are routed on M2 to M7 and its supply mesh covers the whole die on M8 and M9 (S16's routing checks found no signal above M7 and no supply above M9).

Inside the block
----------------

The lanes stand as follows in T16.

=========  ========  ======  =========================  ==============================================
Instance   Master    Orient  Lower left (um)            Note
=========  ========  ======  =========================  ==============================================
u_lane0    frx_lane  R0      2.736, 5.376               lane die 149.742 x 55.350 um
u_lane1    frx_lane  R0      156.528, 5.376             channel of 4.050 um to u_lane0
u_lane2    frx_lane  MY      310.074, 5.376             channel of 3.804 um to u_lane1
u_lane3    frx_lane  MY      463.866, 5.376             channel of 4.050 um to u_lane2
=========  ========  ======  =========================  ==============================================

Every lane pin is on M5, at the north or south edge. A lane is placed so that the position on the M5 track pitch which most of its pins share falls on the top's M5 tracks (0.012 um plus a multiple of 0.048 um), because pins off the tracks leave the router few access points. The lane's width is no multiple of the pitch, so the mirrored lanes take a different offset from the others. Every lane pin and obstruction must lie inside the lane's die. A clk_char pin that stood out of the north edge (0.096 um in one build) raised the abstract's blanket obstruction on M1 to M6 with it, and the router then found no access point for the north pins (DRT-0073 on align_clear). The eight SRAMs of the top stand against the north edge of the core, as the Rebank record lists.

Supply
======

The top has one supply pair, VDD and VSS, on bumps over the whole die. The grid runs from the bumps down through an M9 and M8 mesh to M7 straps, which join the lanes' M6 pins and the M6, M5 and rail grid of the strip and the south row.

=======  ========  =========  ==============================================================
Layer    Width     Pitch      Where
=======  ========  =========  ==============================================================
M1, M2   0.018 um  0.54 um    rails of every row of the top
M5       0.12 um   5.184 um   strip and south row, over the SRAMs' M4 pins, between lane pin
                              tracks
M6       0.288 um  5.184 um   strip and south row
M7       0.544 um  10.8 um    whole die
M7       0.544 um  2.16 um    over each lane, a VDD and VSS pair centred on the lane
M8, M9   1.6 um    5.4 um     whole die, VDD and VSS 0.8 um apart
=======  ========  =========  ==============================================================

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um, in the lanes' grid as well as the die's, and those from M8 to M9 a cut pitch of 0.114 um, because the default arrays break the cut spacing rules. The kit's technology LEF gives M8 and M9 no resistance, which stops every drop analysis, so the power grid stage sets them to 8.4e-3 and 8.9e-3 kohm/um from the extraction rules and keeps the setting in the database.

Supply pins and bumps
---------------------

=========  ========  =====  ================================================================
Pin        Level     Layer  Shapes
=========  ========  =====  ================================================================
VDD, VSS   frx_lane  M6     10 shapes each, 147.582 x 0.288 um at a 5.4 um pitch
VDD, VSS   frx_top   M9     42 shapes each, 1.6 x 16 um, one a bump (T16)
=========  ========  =====  ================================================================

A top pin adds no metal. It is the length of an existing M9 strap under a 16 um pad, and would be clipped where a strap ends under an outer row (no shape of T16 is), so a pad never spans the two nets.

==================  ================================================================
Quantity            Value
==================  ================================================================
pitch               30 um in x and y, 42.4 um between bumps of one net
pad                 16 um
grid                21 columns by 4 rows, 42 VDD and 42 VSS bumps
rows                y = 16.965, 46.965, 76.965 and 106.965 um
first bump          x = 9.231 um nominal, VDD, moved onto its strap at 10.880 um
net of a bump       VDD where column + row is even, else VSS
position            each bump moved in x onto the nearest M9 strap of its net, at most
                    2.7 um
sign-off sources    four points a bump on its strap, 4 um apart, 168 a net
==================  ================================================================

``flow/frx_top/pdn.tcl`` writes the sources to ``build/frx_top/bumps.toml`` and stops when they differ from the ``[power]`` sources of ``signoff/frx_top.toml``, so a changed grid or pitch can't leave sign-off feeding the grid at old places.

Power and drop
--------------

Power is sign-off's, at TT in mode func on the testbench's workload run (31.75 us), with activity from a run without cell delays, so glitch power is left out. Each SRAM counts with its Liberty energy plus 1.5 mW. The lane's Liberty has no internal power, so the top counts each lane with the power of the lane's own run (``power_mw`` in ``build/signoff/frx_lane/report.json``), which must have passed on the same GDS and RTL as the top's.

=======================  ==========  ===============================================  ========
Part                     Power       Content                                          Run
=======================  ==========  ===============================================  ========
one lane, cells          4.09 mW     clock 1.69, sequential 1.61, combinational 0.78  S14
one lane, SRAMs          7.56 mW     Liberty 1.56 and 4 x 1.5 mW (estimate)           S14
one lane                 11.64 mW                                                     S14
four lanes               46.56 mW    each at S14's figure                             S16
top, cells               7.43 mW     clock 2.65, sequential 3.57, combinational 1.21  S16
top, SRAMs               14.86 mW    Liberty 2.86 and 8 x 1.5 mW (estimate)           S16
die                      68.86 mW    0.90 W/mm2 over 0.0766 mm2                       S16
=======================  ==========  ===============================================  ========

=========  ========  ==========================  ======================  ======
Level      Net       Static drop                 Worst point             Run
=========  ========  ==========================  ======================  ======
frx_top    VDD       0.665% (4.66 mV), max 1.9%  u_lane2 (384.9, 31.7)   S16
frx_top    VSS       0.651% (4.56 mV), max 1.9%  u_lane1 (231.4, 31.3)   S16
frx_lane   VDD       0.243% (1.70 mV), max 0.6%  a clock buffer, core    S14
frx_lane   VSS       0.268% (1.87 mV), max 0.6%  same buffer             S14
=========  ========  ==========================  ======================  ======

The drop figures are estimates, because they rest on the SRAM power above. Sign-off draws a macro's current at the middle of each of its supply shapes, so a lane's current leaves the top's grid at ten points on the lane's centre line, which is why the M7 pair over each lane's centre exists. The bump pitch and mesh were sized before sign-off gave any power, from an estimate about four times the lane's real figure (Top power grid and clock tree record, section Power grid). The project's own solver runs on the placed top showed that with a 30 um pitch the top meets its 1.9% for lanes of up to about 35 mW each, and that a 20 um pitch would gain only 0.6 points while leaving no room for 16 um pads.

Clock
=====

clk_char enters at the middle of the south edge, between u_lane1 and u_lane2, where the lane channel has no rows, and pclk on the west edge. The two clocks are asynchronous. Sign-off measures the insertion delay as the mean clock arrival over all the clock's registers, which is also the point from which every port budget counts, and it holds each register on a port path within 45 ps of that mean (port skew).

=============  ======  =================  ==============  ==============  ===
Clock          Corner  Mean arrival (ps)  Port skew (ps)  Port registers  Run
=============  ======  =================  ==============  ==============  ===
clk_char       SS      330.0              20.4 of 45      146             S16
clk_char       TT      243.5              18.4 of 45      146             S16
clk_char       FF      195.2              19.3 of 45      146             S16
pclk           SS      109.5              7.4 of 500      84              S16
pclk           TT      81.5               6.2 of 500      84              S16
pclk           FF      66.5               5.5 of 500      84              S16
lane clk_char  SS      213.8              20.2 of 45      137             S14
lane clk_char  TT      157.6              15.6 of 45      137             S14
lane clk_char  FF      126.1              14.6 of 45      137             S14
=============  ======  =================  ==============  ==============  ===

The port register furthest from the mean at SS is u_capture/cap_data[45], 20.4 ps after it. The worst register clock pin slew at TT is 46.8 ps against 60 ps in S16 and 26.2 ps in S14. A chip that times the block from its clk_char pin must add the mean arrival to every clk_char budget below (at SS a phy character must therefore arrive no later than 315 + 330.0 = 645.0 ps after the clock edge at the pin), and likewise for pclk.

Clock tree
----------

The tree is built in ``flow/frx_top/cts.tcl``, with clock wires estimated on M5.

#. The SRAM clock pins and the lanes' clk_char pins are taken off their nets, so that the tree builder sees only the top's registers and clock gates. The eight SRAM gates, which then drive nothing, are sized up to ICGx4.
#. The tree is built, and its root buffers are moved to the middle of the strip. The trunk from the port crosses the channel as a wire.
#. The four lanes' clk_char pins are joined to the port's net behind a buffer of their own, at the middle of the strip's south edge, so that they never load the register tree's roots. Long wires are then buffered.
#. The SRAM clock pins return to their gates, which hang on the register tree.

The tree builder pads a gate whose SRAM is held off with delay buffers, about 450 ps at SS, as if it were a sink with no latency below it, so every delay buffer that feeds only such gates is bypassed again once the tree is built. An ICGx1 would drive the SRAM's 25 fF clock pin at 235 ps of slew at SS and clock the SRAM about 190 ps after its address registers, which left 15 SRAM inputs short of hold at FF. With ICGx4 the slew is 64 ps and every SRAM input meets hold.

Each lane's registers see the arrival at its clk_char pin plus the lane's insertion delay. The clock tree stage first evens out the lanes' pins with BUFx2 cells on the early ones (two each on u_lane1 and u_lane2 in T16) and then delays the top's own roots until the mean arrival at the top registers that face the lanes is within 10 ps of the lanes' pins plus the middle of the lane view's minimum and maximum clock tree paths (159.3 and 270.8 ps, so 215.1 ps at SS). The eco stage makes no lane correction. On the routed T16 the facing registers stand 6 to 32 ps before the lanes' registers in flat timing, within the 45 ps of the boundary check.

==========  ==========  =============  ===================  =====================  ============
Lane        Corner      Pin (ps)       Lane registers (ps)  Facing top registers   Skew (ps)
==========  ==========  =============  ===================  =====================  ============
u_lane0     SS          148.9          358.8                337.3                  21.4
u_lane3     SS          161.0          370.5                339.0                  31.5
worst       FF                                                                     31.9
==========  ==========  =============  ===================  =====================  ============

These are the project's flat timing on T16, against a limit of 45 ps. The worst at FF is u_lane3.

Port budgets
============

Budgets count from the mean clock arrival at the registers, as above. Sign-off checks that the SDC applies them at every corner (S16 and S14, sdc check). The slacks come from the runs' timing tables. An output's figure is the worst at the port, and an input's the worst among the endpoints whose worst path starts at the port. Setup is at SS and hold at FF. Scan ports are given in mode shift, where both clocks run at 10 ns, and every other port in mode func.

========================================================  ===  ========  ==========  ===========  ==========  ===
Ports                                                     Dir  Clock     Budget      Setup slack  Hold slack  Run
========================================================  ===  ========  ==========  ===========  ==========  ===
phy_lane*_char, phy_lane*_valid                           in   clk_char  315 ps      +334.0 ps    +4.1 ps     S16
cap_ready                                                 in   clk_char  405 ps      +65.9 ps     +12.1 ps    S16
cap_data, cap_valid                                       out  clk_char  405 ps      +284.9 ps    +48.6 ps    S16
trig_out                                                  out  clk_char  405 ps      +280.4 ps    +69.0 ps    S16
apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata  in   pclk      5.0 ns      +4,536.0 ps  +17.4 ps    S16
apb_prdata, apb_pready, apb_pslverr                       out  pclk      5.0 ns      +4,754.6 ps  +52.5 ps    S16
scan_in[19:0]                                             in   clk_char  3.0 ns      +6,661.4 ps  +8.3 ps     S16
scan_out[19:0]                                            out  clk_char  3.0 ns      +6,561.0 ps  +91.4 ps    S16
scan_in[20]                                               in   pclk      3.0 ns      +6,827.0 ps  +25.4 ps    S16
scan_out[20]                                              out  pclk      3.0 ns      +6,814.8 ps  +63.9 ps    S16
rst_char_n                                                in   clk_char  900 ps max  +501.2 ps    none        S16
preset_n                                                  in   pclk      900 ps max  +729.3 ps    none        S16
========================================================  ===  ========  ==========  ===========  ==========  ===

The resets are asynchronous and bounded by ``set_max_delay`` without clock latency, with no hold check. scan_en is held constant in either mode. The lane's ports face the top's pipe registers, and their budgets are derived in the Flow document, section Lane port budgets.

=====================================  ====  ======  ===========  ==========  ===
Lane ports                             Dir   Budget  Setup slack  Hold slack  Run
=====================================  ====  ======  ===========  ==========  ===
phy_char, phy_valid                    in    405 ps  +272.6 ps    +21.3 ps    S14
rst_n, align_read, align_clear, reg_*  in    270 ps  +421.5 ps    +16.1 ps    S14
lane_*, reg_ready, reg_rdata           out   270 ps  +413.7 ps    +49.5 ps    S14
scan_in, scan_out (mode shift)         both  3.0 ns  +6,784.5 ps  +19.2 ps    S14
=====================================  ====  ======  ===========  ==========  ===

Sign-off times the top with the lanes' Liberty and does not compare the budgets of the two levels, so the project's flat timing across both levels is the proof that they agree.

Resets
======

Both resets are active low and asynchronous at the pins, and each enters its own synchronizer. The minimum low times are the specification's.

==========  ========  ======================================  ==========================================
Reset       Clock     Minimum low time                        Effect
==========  ========  ======================================  ==========================================
rst_char_n  clk_char  64 clk_char cycles (57.6 ns at 900 ps)  every clk_char register with a reset, the
                                                              lanes' rst_n, the map clear sweeps
preset_n    pclk      4 pclk cycles (40 ns at 10 ns)          the APB slave only
==========  ========  ======================================  ==========================================

If rst_char_n is sampled high first at clock edge E, the lanes accept phy characters from the cycle that ends at edge E + 6. An APB access that needs clk_char while that domain is in reset or in its 256-cycle clear sweep ends with PSLVERR.

Scan
====

In mode shift scan_en is high and both clk_char and pclk run at 10 ns (100 MHz). Every flop on a chain is an SDFH, which has only QN, so each chain inverts once per flop and a chain with an odd number of flops shows its input inverted at scan_out. Chains 4n to 4n+3 run through lane n on that lane's own chains 0 to 3, and are wired in the top's RTL. The flop counts are those of the project's scan shift check on T16, which passed through all 21 chains.

=====  ================  ========  =====  ==========================  ==========================
Chain  Flops in          Clock     Flops  scan_in                     scan_out
=====  ================  ========  =====  ==========================  ==========================
0      u_lane0 chain 0   clk_char  640    south, M5, x 36.252         south, M5, x 38.556
1      u_lane0 chain 1   clk_char  640    south, M5, x 36.828         south, M5, x 39.132
2      u_lane0 chain 2   clk_char  640    south, M5, x 37.404         south, M5, x 39.708
3      u_lane0 chain 3   clk_char  637    south, M5, x 37.980         south, M5, x 40.284
4      u_lane1 chain 0   clk_char  640    south, M5, x 190.044        south, M5, x 192.348
5      u_lane1 chain 1   clk_char  640    south, M5, x 190.620        south, M5, x 192.924
6      u_lane1 chain 2   clk_char  640    south, M5, x 191.196        south, M5, x 193.500
7      u_lane1 chain 3   clk_char  637    south, M5, x 191.772        south, M5, x 194.076
8      u_lane2 chain 0   clk_char  640    south, M5, x 426.204        south, M5, x 423.900
9      u_lane2 chain 1   clk_char  640    south, M5, x 425.628        south, M5, x 423.324
10     u_lane2 chain 2   clk_char  640    south, M5, x 425.052        south, M5, x 422.748
11     u_lane2 chain 3   clk_char  637    south, M5, x 424.476        south, M5, x 422.172
12     u_lane3 chain 0   clk_char  640    south, M5, x 579.996        south, M5, x 577.692
13     u_lane3 chain 1   clk_char  640    south, M5, x 579.420        south, M5, x 577.116
14     u_lane3 chain 2   clk_char  640    south, M5, x 578.844        south, M5, x 576.540
15     u_lane3 chain 3   clk_char  637    south, M5, x 578.268        south, M5, x 575.964
16     top               clk_char  1,231  west, M4, y 117.084         west, M4, y 62.556
17     top               clk_char  1,231  west, M4, y 116.892         west, M4, y 60.828
18     top               clk_char  1,231  west, M4, y 116.700         west, M4, y 69.084
19     top               clk_char  1,230  west, M4, y 116.508         west, M4, y 57.756
20     top               pclk      158    west, M4, y 116.316         west, M4, y 54.300
=====  ================  ========  =====  ==========================  ==========================

scan_en is on the west edge at y = 53.340 um. In S16, mode shift has a worst setup slack of +501.2 ps at SS and a worst hold slack of +4.1 ps at FF, and S14 has +5,277.6 ps and +13.7 ps.

Views and corners
=================

==========================================  ============================================================================================
View                                        Content
==========================================  ============================================================================================
``frx_top.gds``                             the block's layout from T16, with the lane's GDS merged as cell frx_lane and the SRAMs as empty cells
``frx_top.lef``                             the block's abstract, supply pins on M9, written in the SS session
``frx_top_SS.lib``, ``_TT``, ``_FF``        the block's timing models of mode func, one corner a session, without derates
``frx_top.v``                               netlist without taps, decap and filler cells, the lanes as frx_lane instances
``frx_top_SS.spef``, ``_TT``, ``_FF``       SPEF of the top from S16 (one extraction under three names)
``frx_lane.gds``, ``frx_lane.v``            the lane's layout and netlist from R12
``frx_lane.lef``                            the lane's abstract, supply pins on M6, written in the SS session
``frx_lane_SS.lib``, ``_TT``, ``_FF``       the lane's timing models, one corner a session
``frx_lane_SS.spef``, ``_TT``, ``_FF``      SPEF of the lane from S14
``frx_top_func.sdc``, ``_shift``            modes func and shift, which read the sign-off command's SDC procedures for the mean-arrival reference
``frx_lane_func.sdc``, ``_shift``           the lane's modes func and shift
==========================================  ============================================================================================

``make handoff`` writes the views above into ``build/handoff`` and reads each back. On T16 and R12 it passed in 4 minutes on four threads (run record "Release build of both levels"). The top's models lie within 30 ps of flat timing without derates, but they hold no derates, so a chip that times the block by them must allow up to 52.8 ps at SS at the lane inputs (flow manual, section Hand-off), or time the block flat from the netlists and SPEF, as the project's flat timing check does. The block is built on the reduced SRAM kit (Rebank record, section Reduced kit), and its SRAM views are that kit's fakeram_256x64 and fakeram7_128x64. The lane's views are written from its final database with ``constraints/frx_lane_view.sdc``, which leaves clk_char undriven, because write_timing_model would add the driver's delay to every arc. The top must be rebuilt from its scan stage whenever the lane's views change, because the lane's abstract is stored in the top's database when the netlist is first read.

=======  ============================================  ====================================  ============================
Corner   Standard cells                                SRAMs                                 Used for
=======  ============================================  ====================================  ============================
SS       ASAP7 LVT and RVT, SS NLDM                    typical view, 10% derate              setup, slew, capacitance
TT       ASAP7 LVT and RVT, TT NLDM                    typical view, 10% derate              power, clock slew, IR drop
FF       ASAP7 LVT and RVT, FF NLDM                    typical view, 10% derate              hold
=======  ============================================  ====================================  ============================

Every cell and net carries a 5% derate, early and late. What the views leave out is listed below, with what it makes of the figures.

==============================================  ================================================================
Left out                                        Effect
==============================================  ================================================================
SRAM views at SS and FF                         paths through an SRAM are estimates at every corner
SRAM layout (the kit has none)                  the GDS holds empty SRAM cells, which DRC and LVS take as their
                                                LEF pins, and the chip must merge the memories' real layout
SRAM power beyond Liberty                       power and IR drop are estimates (1.5 mW added a macro)
RC corners                                      one extraction serves SS, TT and FF (43.64 pF of wire in S16)
glitch power                                    activity comes from a run without cell delays
antenna rules                                   the kit has none, so no antenna check was made
full-die DRC                                    the deck ran on 162 of 806 windows in S16 and 36 of 90 in S14
device-level LVS                                ASAP7 has no LVS deck, so metal was traced to the cells' pins,
                                                and the lanes only to their pins
flat sign-off                                   sign-off times the lanes by their Liberty views, and flat timing
                                                is the project's own check
==============================================  ================================================================

Margins
=======

Every target is met. The margins are as follows.

====================================  ===================  ===================  =====================
Figure                                Limit                Measured             Run
====================================  ===================  ===================  =====================
setup slack, SS                       >= 0                 +11.2 ps             S16
flat setup slack, SS                  >= 0                 +11.2 ps             flat timing on T16
hold slack, FF                        >= 0                 +4.1 ps, +2.0 ps     S16, flat on T16
cap_ready to capture, SS              >= 0                 +65.9 ps             S16
lane setup, SS, and hold, FF          >= 0                 +22.7 ps, +10.8 ps   S14
port skew, clk_char, SS               45 ps                20.4 ps              S16
lane boundary skew                    45 ps                31.5 ps SS, 31.9 FF  flat timing on T16
register clock pin slew, TT           60 ps                46.8 ps              S16
data pin slew, SS                     320 ps               290.4 ps, 312.3 ps   S16, S14
static IR drop                        1.9%, 0.6%           0.67%, 0.27%         S16, S14 (estimates)
die area                              76,650, 8,290 um2    76,646.00, 8,288.22  S16, S14
lane throughput (bench_lane_gbps)     >= 20.0              20.000               S16, S14
====================================  ===================  ===================  =====================

The throughput is the link's own rate, so it sits exactly at its limit by construction. S14 and S16 checked the area goals. Flat hold at FF, the top's hold at the lane inputs and setup at SS leave the least room, and any eco of the top must keep them.
