===========
Integration
===========

The top ``frx_top`` is handed to the chip as one hard block of 579.312 x 116.370 um (67,414.5 um2 in S47). It places four copies of the hardened ``frx_lane`` (u_lane0 to u_lane3) in a row along its south edge, with its own logic and SRAMs in the strip above them. Each lane is joined to the top through its abstract, its timing views and its GDS, and the top never sees the lane's netlist.

The figures below are those of release 1.3, built by one ``make signoff`` at commit 247df6a from an empty build folder. They come from the top's sign-off run S47 on layout T37 and the lane's sign-off run S46 on layout R19, as each table states, and positions are read from the final DEF of each layout. The SRAM views of the kit are typical only, so every figure that rests on them (paths through an SRAM, power and IR drop) is an estimate.

The top of release 1.3 is signed off in S47, which passed 29 checks and failed none, and ``tb/pending`` holds no row. Setup, hold, clock slew, data pin slew, port skew, IR drop, DRC, LVS and power pass in S47. The project's flat timing of T37 passes setup and hold at SS and FF in both modes and holds every lane within 45 ps of its facing registers. Section Margins gives the figures. The lane is signed off in S46.

Pins
====

Positions are pin centres from the die's lower left corner, read from T37's final DEF, x along the south and north edges and y along the west edge. The east edge has no pin.

====================================================================  ====  =====  =====  ====================
Ports                                                                 Pins  Edge   Layer  Position (um)
====================================================================  ====  =====  =====  ====================
scan_in[3:0], scan_out[3:0] (chains of u_lane0)                       8     south  M5     x 35.100 to 39.132
phy_lane0_char[17:0], phy_lane0_valid                                 19    south  M5     x 77.724 to 88.092
scan_in[7:4], scan_out[7:4] (u_lane1)                                 8     south  M5     x 179.100 to 183.132
phy_lane1_char[17:0], phy_lane1_valid                                 19    south  M5     x 221.724 to 232.092
clk_char                                                              1     south  M5     x 289.644
rst_char_n                                                            1     south  M5     x 290.604
phy_lane2_char[17:0], phy_lane2_valid                                 19    south  M5     x 344.988 to 355.356
scan_in[11:8], scan_out[11:8] (u_lane2)                               8     south  M5     x 393.948 to 397.980
phy_lane3_char[17:0], phy_lane3_valid                                 19    south  M5     x 488.988 to 499.356
scan_in[15:12], scan_out[15:12] (u_lane3)                             8     south  M5     x 537.948 to 541.980
cap_data[63:0], cap_valid, cap_ready, trig_out[7:0]                   74    north  M5     x 282.588 to 296.604
scan_en                                                               1     west   M4     y 49.500
preset_n                                                              1     west   M4     y 57.180
pclk                                                                  1     west   M4     y 63.708
apb_prdata[31:0], apb_pready, apb_pslverr                             34    west   M4     y 50.268 to 63.900
apb_paddr[15:0], apb_psel, apb_penable, apb_pwrite, apb_pwdata[31:0]  51    west   M4     y 49.692 to 110.364
scan_out[20:16]                                                       5     west   M4     y 51.612 to 64.092
scan_in[20:16]                                                        5     west   M4     y 109.020 to 109.788
VDD, VSS                                                              76    top    M9     section Supply
====================================================================  ====  =====  =====  ====================

Signal pins are 0.024 um wide and 0.084 um long, inside the die, on a 0.576 um pitch on the south edge and at least 0.192 um apart on the north and west edges. clk_char and rst_char_n are 0.192 um long. Each PHY lane's pins stand under the lane that receives it. u_lane2 and u_lane3 are mirrored, so phy_lane2_valid and phy_lane3_valid stand at the west end of their groups. The block's signals are routed on M2 to M7 and its supply mesh covers the whole die on M8 and M9 (S47's routing checks found no signal above M7 and no supply above M9).

Inside the block
----------------

The lanes stand as follows in T37, in a row 5.376 um above the die's south edge.

========  ========  ======  ===============  ==============================
Instance  Master    Orient  Lower left (um)  Note
========  ========  ======  ===============  ==============================
u_lane0   frx_lane  R0      2.736, 5.376     lane die 139.968 x 59.130 um
u_lane1   frx_lane  R0      146.736, 5.376   channel of 4.032 um to u_lane0
u_lane2   frx_lane  MY      290.472, 5.376   channel of 3.768 um to u_lane1
u_lane3   frx_lane  MY      434.472, 5.376   channel of 4.032 um to u_lane2
========  ========  ======  ===============  ==============================

Every lane pin is on M5, at the north or south edge. The lane's pins stand at 0.156 um on the 0.576 um pin pitch of R19, and each lane is placed so that they fall at 0.012 um on the same pitch in the top, which is one of the top's M5 tracks (0.012 um plus a multiple of 0.048 um), because pins off the tracks leave the router few access points. The lane's width of 139.968 um is 243 pin pitches, but its pins do not stand symmetrically on the pitch, so the mirrored lanes take another offset (0.168 um against 0.432 um for u_lane0 and u_lane1). The top's M5 straps stand every nine pin pitches (5.184 um), midway between two pin tracks. Every lane pin and obstruction must lie inside the lane's die. A clk_char pin that stood out of the north edge (0.096 um in one build) raised the abstract's blanket obstruction on M1 to M6 with it, and the router then found no access point for the north pins (DRT-0073 on align_clear).

The eight SRAMs of the top stand in one row at the north edge of the core, their lower edges at y = 73.248 um. The four pattern-table macros stand west of the strip's centre with their pins facing east, and the four frame map banks east of it in two pairs that face the frame map's logic between them.

======================================  ==============  ======  ===============  =========
Instance                                Master          Orient  Lower left (um)  Pins face
======================================  ==============  ======  ===============  =========
u_refgen/u_column_table/u_high/u_macro  fakeram_256x64  MY      121.824, 73.248  east
u_refgen/u_column_table/u_low/u_macro   fakeram_256x64  MY      147.312, 73.248  east
u_refgen/u_row_table/u_high/u_macro     fakeram_256x64  MY      172.584, 73.248  east
u_refgen/u_row_table/u_low/u_macro      fakeram_256x64  MY      197.856, 73.248  east
u_frame_map/g_bank[0].u_bank/u_macro    fakeram_256x64  MY      364.608, 73.248  east
u_frame_map/g_bank[1].u_bank/u_macro    fakeram_256x64  MY      390.096, 73.248  east
u_frame_map/g_bank[2].u_bank/u_macro    fakeram_256x64  R0      457.920, 73.248  west
u_frame_map/g_bank[3].u_bank/u_macro    fakeram_256x64  R0      483.408, 73.248  west
======================================  ==============  ======  ===============  =========

The pattern-table macros are the rebanked pairs of the Rebank record, section Rebanked memories.

Supply
======

The top has one supply pair, VDD and VSS, on bumps over the whole die. The grid runs from the bumps down through an M9 and M8 mesh to M7 straps, which join the lanes' M6 pins and the M6, M5 and rail grid of the strip and the south row.

======  ========  ========  =====================================================================
Layer   Width     Pitch     Where
======  ========  ========  =====================================================================
M1, M2  0.018 um  0.54 um   rails of every row of the top
M5      0.12 um   5.184 um  strip and south row, over the SRAMs' M4 pins, between lane pin tracks
M6      0.288 um  5.184 um  strip and south row
M7      0.544 um  10.8 um   whole die
M7      0.544 um  2.16 um   over each lane, a VDD and VSS pair centred on the lane
M8, M9  1.6 um    5.4 um    whole die, VDD and VSS 0.8 um apart
======  ========  ========  =====================================================================

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um, in the lanes' grid as well as the die's, and those from M8 to M9 a cut pitch of 0.114 um, because the default arrays break the cut spacing rules. The kit's technology LEF gives M8 and M9 no resistance, which stops every drop analysis, so the power grid stage sets them to 8.4e-3 and 8.9e-3 kohm/um from the extraction rules and keeps the setting in the database.

Supply pins and bumps
---------------------

========  ========  =====  ==========================================================
Pin       Level     Layer  Shapes
========  ========  =====  ==========================================================
VDD, VSS  frx_lane  M6     11 shapes each, 137.808 x 0.288 um at a 5.4 um pitch (R19)
VDD, VSS  frx_top   M9     38 shapes each, 1.6 x 16 um, one a bump (T37)
========  ========  =====  ==========================================================

A top pin adds no metal. It is the length of an existing M9 strap under a 16 um pad, and would be clipped where a strap ends under an outer row (no shape of T37 is), so a pad never spans the two nets. The bumps of T37 are as follows.

================  ===========================================================================
Quantity          Value
================  ===========================================================================
pitch             30 um in x and y, 42.4 um between bumps of one net
pad               16 um
grid              19 columns by 4 rows, 38 VDD and 38 VSS bumps
rows              y = 13.185, 43.185, 73.185 and 103.185 um
first bump        x = 19.656 um nominal, VDD, moved onto its strap at 21.680 um
net of a bump     VDD where column + row is even, else VSS
position          each bump moved in x onto the nearest M9 strap of its net, at most 2.624 um
sign-off sources  four points a bump on its strap, 4 um apart, 152 a net
================  ===========================================================================

The grid is centred on the die, so the die's 579.312 um leave 19.656 um from the west edge to the first column and its 116.370 um leave 13.185 um below the first row. The power grid stage of T37 logged::

  pdn: 19 x 4 bumps at 30.0 um, 152 VDD and 152 VSS source points

``flow/frx_top/pdn.tcl`` writes the sources to ``build/frx_top/bumps.toml`` and stops when they differ from the ``[power]`` sources of ``signoff/frx_top.toml``, so a changed grid or pitch can't leave sign-off feeding the grid at old places.

Power and drop
--------------

Power is sign-off's, at TT in mode func on the testbench's workload run (31.75 us), with activity from a run without cell delays, so glitch power is left out. Each SRAM counts with its Liberty energy plus 1.5 mW. The lane's Liberty has no internal power, so the top counts each lane with the power of the lane's own run (``power_mw`` in ``build/signoff/frx_lane/report.json``), which must have passed on the same GDS and RTL as the top's.

===============  ========  ===============================================  ===
Part             Power     Content                                          Run
===============  ========  ===============================================  ===
one lane, cells  4.04 mW   clock 1.69, sequential 1.62, combinational 0.72  S46
one lane, SRAMs  7.56 mW   Liberty 1.56 and 4 x 1.5 mW (estimate)           S46
one lane         11.59 mW                                                   S46
four lanes       46.37 mW  each at S46's figure                             S47
top, cells       7.50 mW   clock 2.72, sequential 3.58, combinational 1.21  S47
top, SRAMs       14.86 mW  Liberty 2.86 and 8 x 1.5 mW (estimate)           S47
die              68.74 mW  1.02 W/mm2 over 0.0674 mm2                       S47
===============  ========  ===============================================  ===

========  ===  ==========================  =====================================================  ===
Level     Net  Static drop                 Worst point                                            Run
========  ===  ==========================  =====================================================  ===
frx_top   VDD  0.622% (4.35 mV), max 1.9%  u_lane1 (216.7, 34.4)                                  S47
frx_top   VSS  0.732% (5.12 mV), max 1.9%  clkload1 (169.9, 115.0)                                S47
frx_lane  VDD  0.142% (0.99 mV), max 0.6%  u_buffer/u_sram0/u_macro (83.7, 29.5)                  S46
frx_lane  VSS  0.149% (1.05 mV), max 0.6%  clkbuf_3_5__f_u_buffer/u_write/pack_clk (107.7, 16.2)  S46
========  ===  ==========================  =====================================================  ===

The drop figures are estimates, because they rest on the SRAM power above. The lane's worst points are an SRAM of its block buffer on VDD and a clock buffer of its tree on VSS. Sign-off draws a macro's current at the middle of each of its supply shapes, so a lane's current leaves the top's grid at eleven points on the lane's centre line, which is why the M7 pair over each lane's centre exists. The bump pitch and mesh were sized before sign-off gave any power, from an estimate about four times the lane's real figure (Top power grid and clock tree record, section Power grid). The project's own solver runs on the placed top of release 1.0 showed that with a 30 um pitch the top meets its 1.9% for lanes of up to about 35 mW each, and that a 20 um pitch would gain only 0.6 points while leaving no room for 16 um pads.

Clock
=====

clk_char enters at the middle of the south edge, in the channel between u_lane1 and u_lane2, where the channel has no rows, and pclk on the west edge. The two clocks are asynchronous. Sign-off measures the insertion delay as the mean clock arrival over all the clock's registers, which is also the point from which every port budget counts, and it holds each register on a port path within 45 ps of that mean (port skew).

=============  ======  =================  ==============  ==============  ===
Clock          Corner  Mean arrival (ps)  Port skew (ps)  Port registers  Run
=============  ======  =================  ==============  ==============  ===
clk_char       SS      369.7              31.6 of 45      146             S47
clk_char       TT      273.1              19.9 of 45      146             S47
clk_char       FF      218.6              15.9 of 45      146             S47
pclk           SS      110.6              3.4 of 500      83              S47
pclk           TT      80.8               2.5 of 500      83              S47
pclk           FF      64.7               2.4 of 500      83              S47
lane clk_char  SS      219.0              26.3 of 45      136             S46
lane clk_char  TT      161.4              22.9 of 45      136             S46
lane clk_char  FF      129.1              21.0 of 45      136             S46
=============  ======  =================  ==============  ==============  ===

The port register furthest from the mean at SS is u_top_regs/u_mismatch_pixels/count[27], 31.6 ps after it. The worst register clock pin slew at TT is 45.8 ps in S47, at u_regbus/lane_wdata[25], and 29.4 ps in S46, at u_decoder/u_solver/syndrome0_s2[6], both within the limit of 60 ps. The tree stage of T37 left every register clock pin at 52.5 ps or less at SS (worst g_lane[3].u_reg_pipe_in/stage[0][12]), so the eco stage had no clock leaf to bring to its registers. Every clock gate pin reads 55.7 ps or less at SS after the eco stage's last round, within the tree's 60 ps build limit, and the worst after the tree stage is u_refgen/u_row_table/u_low/u_gate/u_icg/CLK at 51.1 ps. Note that the eco stage repairs register clock pins only, so nothing in the flow holds the gate pins to that limit. A chip that times the block from its clk_char pin must add the mean arrival to every clk_char budget below (at SS a phy character must therefore arrive no later than 315 + 369.7 = 684.7 ps after the clock edge at the pin), and likewise for pclk.

Clock tree
----------

The tree is built in ``flow/frx_top/cts.tcl``, with clock wires estimated on M5.

#. The lanes' scan enables are taken off the strip's scan buffers and fed along the south row from the port's input buffer, so that no enable net crosses a lane on M7.
#. The SRAM clock pins and the lanes' clk_char pins are taken off their nets, so that the tree builder sees only the top's registers and clock gates. The eight SRAM gates, which then drive nothing, are sized up to ICGx5.
#. The tree is built, and its root buffers are moved to the middle of the strip (289.7, 89.9 in T37). The trunk from the port crosses the channel as a wire.
#. The four lanes' clk_char pins are joined to the port's net behind a buffer of their own, so that they never load the register tree's roots. Below it the four branches are built alike, with a buffer halfway to each pair of lanes, one midway between the pair's clock pins and one at each pin, so that every lane sees the same cells and about the same wire.
#. The SRAM clock pins return to their gates, which hang on the register tree.
#. The kit's HB delay cells are allowed for the tree stage's hold repair.

The tree builder pads a gate whose SRAM is held off with delay buffers, about 450 ps at SS, as if it were a sink with no latency below it, so every delay buffer that feeds only such gates is bypassed again once the tree is built (26 in T37). An ICGx1 would drive the SRAM's 25 fF clock pin at 235 ps of slew at SS and clock the SRAM about 190 ps after its address registers, which left 15 SRAM inputs short of hold at FF in release 1.0. With ICGx5 the worst SRAM clock pin of T37 has 54.4 ps of slew at SS after the tree stage. The SRAM inputs still need about 50 ps of hold behind their gates, and an HB cell gives that in one cell where the hold repair otherwise strung three or four buffers into the macro channels, so the tree stage of T37 added 274 hold cells.

Each lane's registers see the arrival at its clk_char pin plus the lane's insertion delay. The clock tree stage first evens out the lanes' pins with BUFx2 cells on any that is more than 10 ps early, and then delays the top's own roots until the mean arrival at the top registers that face the lanes is within 10 ps of the lanes' pins plus the lane's mean register clock latency. The lane's views stage writes that latency for each corner with the lane's timing models, and at SS it is 215.9 ps, the mean over the lane's 2,558 registers (179.7 to 243.0 ps). T27 was balanced to the middle of the lane view's clock tree paths instead (188.7 ps at SS). The branches of T37 needed no BUFx2, since its four lanes' registers stood within 2.1 ps of each other after the tree (469.3 ps for u_lane3 to 471.4 ps for u_lane0 at SS), and after three rounds of root delay the 420 facing registers stood at 453.8 ps against 451.6 ps for the lanes. The eco stage makes no lane correction.

The clock tree stage also balances the top's port registers against the mean clock arrival that flat timing counts the port budgets from. That mean covers the lanes' registers as well as the top's, and it lies later than sign-off's mean over the top's registers alone. ``flow/frx_top/ports.tcl`` forms it from the top's clk_char registers and each lane's registers, taken at the lane's clock pin arrival plus the lane's mean latency. A port register more than 15 ps ahead of it gets a BUFx2 on its own clock pin. The eco stage then reads the SDC with each clk_char port budget counted from the stricter of the two means. An input's longest delay and an output's shortest count from the later mean, and an input's shortest delay and an output's longest from the earlier one, with the gap at SS for setup and at FF for hold. The eco stage of T37 logged the two means::

  ports: SS clk_char mean arrival 369.6 ps over this level's 4929 registers, 390.4 ps over the flat design's 15161
  ports: FF clk_char mean arrival 218.7 ps over this level's 4929 registers, 236.2 ps over the flat design's 15161

The project's flat timing of T37 puts the facing registers 8.1 to 30.4 ps before the lanes' registers at SS and 3.5 to 26.3 ps at FF, within the 45 ps of the boundary check. The flat check measures the middle of early and late arrivals, by which the lanes' registers stand about 204 ps after their pins at SS, while the tree stage balances late arrivals against the lane's late mean of 215.9 ps. ``make check-flat`` passes at SS and FF in both modes (section Margins).

=======  ======  ========  ===================  =========================  =========
Lane     Corner  Pin (ps)  Lane registers (ps)  Facing top registers (ps)  Skew (ps)
=======  ======  ========  ===================  =========================  =========
u_lane0  SS      202.7     406.9                388.7                      18.2
u_lane1  SS      206.6     410.9                380.4                      30.4
u_lane2  SS      192.0     396.1                387.0                      9.1
u_lane3  SS      190.7     394.8                386.7                      8.1
=======  ======  ========  ===================  =========================  =========

Each lane has 105 facing top registers.

Port budgets
============

Budgets count from the mean clock arrival at the registers, as above, which sign-off takes over the top's registers and flat timing over the lanes' registers as well (section Clock tree). Sign-off checks that the SDC applies them at every corner (S47 and S46, sdc check). The slacks come from the runs' timing tables. An output's figure is the worst at the port, and an input's the worst among the endpoints whose worst path starts at the port. Setup is at SS and hold at FF. Scan ports are given in mode shift, where both clocks run at 10 ns, and every other port in mode func.

========================================================  ===  ========  ==========  ===========  ==========  ===
Ports                                                     Dir  Clock     Budget      Setup slack  Hold slack  Run
========================================================  ===  ========  ==========  ===========  ==========  ===
phy_lane*_char, phy_lane*_valid                           in   clk_char  315 ps      +315.0 ps    +15.7 ps    S47
cap_ready                                                 in   clk_char  405 ps      +29.1 ps     +23.5 ps    S47
cap_data, cap_valid                                       out  clk_char  405 ps      +277.8 ps    +51.0 ps    S47
trig_out                                                  out  clk_char  405 ps      +301.5 ps    +66.4 ps    S47
apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata  in   pclk      5.0 ns      +4,529.7 ps  +16.1 ps    S47
apb_prdata, apb_pready, apb_pslverr                       out  pclk      5.0 ns      +4,807.3 ps  +47.5 ps    S47
scan_in[19:0]                                             in   clk_char  3.0 ns      +6,709.2 ps  +15.5 ps    S47
scan_out[19:0]                                            out  clk_char  3.0 ns      +6,463.3 ps  +113.7 ps   S47
scan_in[20]                                               in   pclk      3.0 ns      +6,825.0 ps  +28.2 ps    S47
scan_out[20]                                              out  pclk      3.0 ns      +6,850.4 ps  +47.1 ps    S47
rst_char_n                                                in   clk_char  900 ps max  +456.1 ps    none        S47
preset_n                                                  in   pclk      900 ps max  +730.2 ps    none        S47
========================================================  ===  ========  ==========  ===========  ==========  ===

The resets are asynchronous and bounded by ``set_max_delay`` without clock latency, with no hold check. scan_en is held constant in either mode. The lane's ports face the top's pipe registers, and their budgets are derived in the Flow document, section Lane port budgets.

=====================================  ====  ======  ===========  ==========  ===
Lane ports                             Dir   Budget  Setup slack  Hold slack  Run
=====================================  ====  ======  ===========  ==========  ===
phy_char, phy_valid                    in    405 ps  +247.1 ps    +24.4 ps    S46
rst_n, align_read, align_clear, reg_*  in    270 ps  +397.0 ps    +23.8 ps    S46
lane_*, reg_ready, reg_rdata           out   270 ps  +399.3 ps    +52.7 ps    S46
scan_in, scan_out (mode shift)         both  3.0 ns  +6,707.9 ps  +23.4 ps    S46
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

In mode shift scan_en is high and both clk_char and pclk run at 10 ns (100 MHz). Every flop on a chain is an SDFH, which has only QN, so each chain inverts once per flop and a chain with an odd number of flops shows its input inverted at scan_out. Chains 4n to 4n+3 run through lane n on that lane's own chains 0 to 3, and are wired in the top's RTL. The flop counts are those of the project's scan shift check on T37, which passed through all 21 chains.

=====  ===============  ========  =====  ====================  ====================
Chain  Flops in         Clock     Flops  scan_in               scan_out
=====  ===============  ========  =====  ====================  ====================
0      u_lane0 chain 0  clk_char  640    south, M5, x 35.100   south, M5, x 37.404
1      u_lane0 chain 1  clk_char  640    south, M5, x 35.676   south, M5, x 37.980
2      u_lane0 chain 2  clk_char  640    south, M5, x 36.252   south, M5, x 38.556
3      u_lane0 chain 3  clk_char  638    south, M5, x 36.828   south, M5, x 39.132
4      u_lane1 chain 0  clk_char  640    south, M5, x 179.100  south, M5, x 181.404
5      u_lane1 chain 1  clk_char  640    south, M5, x 179.676  south, M5, x 181.980
6      u_lane1 chain 2  clk_char  640    south, M5, x 180.252  south, M5, x 182.556
7      u_lane1 chain 3  clk_char  638    south, M5, x 180.828  south, M5, x 183.132
8      u_lane2 chain 0  clk_char  640    south, M5, x 397.980  south, M5, x 395.676
9      u_lane2 chain 1  clk_char  640    south, M5, x 397.404  south, M5, x 395.100
10     u_lane2 chain 2  clk_char  640    south, M5, x 396.828  south, M5, x 394.524
11     u_lane2 chain 3  clk_char  638    south, M5, x 396.252  south, M5, x 393.948
12     u_lane3 chain 0  clk_char  640    south, M5, x 541.980  south, M5, x 539.676
13     u_lane3 chain 1  clk_char  640    south, M5, x 541.404  south, M5, x 539.100
14     u_lane3 chain 2  clk_char  640    south, M5, x 540.828  south, M5, x 538.524
15     u_lane3 chain 3  clk_char  638    south, M5, x 540.252  south, M5, x 537.948
16     top              clk_char  1,233  west, M4, y 109.788   west, M4, y 64.092
17     top              clk_char  1,233  west, M4, y 109.596   west, M4, y 54.108
18     top              clk_char  1,233  west, M4, y 109.404   west, M4, y 59.676
19     top              clk_char  1,230  west, M4, y 109.212   west, M4, y 53.532
20     top              pclk      158    west, M4, y 109.020   west, M4, y 51.612
=====  ===============  ========  =====  ====================  ====================

scan_en is on the west edge at y = 49.500 um. The lanes take it on their south edges, fed along the south row from the port's input buffer. In S47, mode shift has a worst setup slack of +456.1 ps at SS and a worst hold slack of +11.8 ps at FF, and S46 has +5,252.1 ps and +12.5 ps.

Views and corners
=================

======================================  =====================================================================================================
View                                    Content
======================================  =====================================================================================================
``frx_top.gds``                         the block's layout from T37, with the lane's GDS merged as cell frx_lane and the SRAMs as empty cells
``frx_top.lef``                         the block's abstract, supply pins on M9, written in the SS session
``frx_top_SS.lib``, ``_TT``, ``_FF``    the block's timing models of mode func, one corner a session, without derates
``frx_top.v``                           netlist without taps, decap and filler cells, the lanes as frx_lane instances
``frx_top_SS.spef``, ``_TT``, ``_FF``   SPEF of the top from S47 (one extraction under three names)
``frx_lane.gds``, ``frx_lane.v``        the lane's layout and netlist from R19
``frx_lane.lef``                        the lane's abstract, supply pins on M6, written in the SS session
``frx_lane_SS.lib``, ``_TT``, ``_FF``   the lane's timing models, one corner a session
``frx_lane_SS.spef``, ``_TT``, ``_FF``  SPEF of the lane from S46
``frx_top_func.sdc``, ``_shift``        modes func and shift, which read the sign-off command's SDC procedures for the mean-arrival reference
``frx_lane_func.sdc``, ``_shift``       the lane's modes func and shift
======================================  =====================================================================================================

``make handoff`` writes the views above into ``build/handoff`` and reads each back. On T37 and R19 it passed on four threads, its steps taking 182 s in all. The top's models lie within 17.3 ps of flat timing without derates, against the check's 30 ps, but they hold no derates, so a chip that times the block by them must allow up to 48.9 ps at SS at the lane inputs (hold, 34.1 ps at TT and 25.3 ps at FF), or time the block flat from the netlists and SPEF, as the project's flat timing check does. The Flow document gives the method in section Hand-off. The block is built on the reduced SRAM kit (Rebank record, section Reduced kit), and its SRAM views are that kit's fakeram_256x64 and fakeram7_128x64. The lane's views are written from its final database with ``constraints/frx_lane_view.sdc``, which leaves clk_char undriven, because write_timing_model would add the driver's delay to every arc. The top must be rebuilt from its scan stage whenever the lane's views change, because the lane's abstract is stored in the top's database when the netlist is first read.

=======  ============================================  ====================================  ============================
Corner   Standard cells                                SRAMs                                 Used for
=======  ============================================  ====================================  ============================
SS       ASAP7 LVT, RVT and SLVT, SS NLDM              typical view, 10% derate              setup, slew, capacitance
TT       ASAP7 LVT, RVT and SLVT, TT NLDM              typical view, 10% derate              power, clock slew, IR drop
FF       ASAP7 LVT, RVT and SLVT, FF NLDM              typical view, 10% derate              hold
=======  ============================================  ====================================  ============================

T37 holds no SLVT cell, because its final stage swapped none in, and R19 holds none either. Every cell and net carries a 5% derate, early and late. What the views leave out is listed below, with what it makes of the figures.

==============================  ===========================================================================================================================
Left out                        Effect
==============================  ===========================================================================================================================
SRAM views at SS and FF         paths through an SRAM are estimates at every corner
SRAM layout (the kit has none)  the GDS holds empty SRAM cells, which DRC and LVS take as their LEF pins, and the chip must merge the memories' real layout
SRAM power beyond Liberty       power and IR drop are estimates (1.5 mW added a macro)
RC corners                      one extraction serves SS, TT and FF (40.35 pF of wire in S47)
glitch power                    activity comes from a run without cell delays
antenna rules                   the kit has none, so no antenna check was made
full-die DRC                    the deck ran on 140 of 696 windows in S47 and 36 of 84 in S46
device-level LVS                ASAP7 has no LVS deck, so metal was traced to the cells' pins, and the lanes only to their pins
flat sign-off                   sign-off times the lanes by their Liberty views, and flat timing is the project's own check
==============================  ===========================================================================================================================

Margins
=======

The lane meets every target in S46, the top meets every sign-off target in S47, and the project's flat timing of T37 meets setup and hold at SS and FF in both modes. The eco stage of T37 repaired the top in two rounds of setup, hold and clock leaf repair, each followed by a new detailed route of every signal net. Its setup repair leaves out the buffering and buffer-removal moves, because the buffer-removal move stopped the tool with RSZ-0074 on T27. The eco stage makes no lane correction, so the boundary skew is that of the clock tree stage. After the second round the flow's own timing read +7.5 ps of setup at SS, against the stricter of the two means, and +11.8 ps of hold at FF, and the final stage found no cell to swap to SLVT.

The eco stage splits every net with a pin over 80% of the slew limit (256 ps) in any round (20 nets in the first round of T37 and 2 in the second), so that T37 ended with no data pin over its limit. The worst data pin of S47 is g_lane[0].u_reg_pipe_out/_070_/A at SS and the D pin of g_lane[3].u_reg_pipe_in/stage[0][18] at FF, in modes func and shift alike. The report of S47 shows no failure, and ``tb/pending`` holds no row.

=================================  =================  ===================  ====================  ===========
Figure                             Limit              Measured             Run                   Result
=================================  =================  ===================  ====================  ===========
setup slack, SS                    >= 0               +21.9 ps             S47                   met
hold slack, FF                     >= 0               +11.8 ps             S47                   met
flat hold slack, FF                >= 0               +11.5 ps             flat timing on T37    met
cap_ready to capture, SS           >= 0               +29.1 ps             S47                   met
lane setup, SS, and hold, FF       >= 0               +30.8 ps, +11.5 ps   S46                   met
port skew, clk_char, SS            45 ps              31.6 ps              S47                   met
lane boundary skew, SS             45 ps              30.4 ps (u_lane1)    flat timing on T37    met
register clock pin slew, TT        60 ps              45.8 ps, 29.4 ps     S47, S46              met, met
data pin slew, SS                  320 ps             255.5 ps, 281.9 ps   S47, S46              met, met
data pin slew, FF                  320 ps             222.5 ps, 232.2 ps   S47, S46              met, met
static IR drop                     1.9%, 0.6%         0.73%, 0.15%         S47, S46 (estimates)  met, met
die area                           67,500, 8,290 um2  67,414.54, 8,276.31  S47, S46              met, met
lane throughput (bench_lane_gbps)  >= 20.0            20.000               S47, S46              met
=================================  =================  ===================  ====================  ===========

The top's worst setup path in S47 is +21.9 ps at SS, from u_frame_map/read_index[2] to u_frame_map/read_pending[14], and the path from cap_ready to u_capture/cap_data[18] follows at +29.1 ps. Flat timing counts the port budgets from the flat design's mean (section Clock tree), and there setup at SS is +7.8 ps in mode func and +420.8 ps in mode shift.

The throughput is the link's own rate, so it sits exactly at its limit by construction. S46 and S47 checked the area goals, the top against its own goal of 67,500 um2. Flat hold at FF is +11.5 ps on T37 in both modes, against an aim of +5 ps. The top's worst hold path in S47 is +11.8 ps at FF, from u_aligner/gen_lane[3].u_from_lane/q[19] to the scan input of u_aligner/gen_lane[3].u_from_lane/stage[0][19]. Hold at the SRAM inputs (+14.3 ps at frame map bank 1, FF) and at the APB inputs (+16.1 ps) leaves little more room, and any further repair must keep these margins.
