=================
Release 1.1 build
=================

Runs R17 (lane) and T33 (top) are the release 1.1 build of the compact outline. It was made with one ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` at commit 0a4de57 in a fresh clone with an empty build folder, on a machine of 15 cores and 47 GiB, every stage on eight threads. Before the top's sign-off began, the clone was brought to commit 3c7844d, which changes documents and the open-items list ``tb/pending`` alone, so that sign-off read the emptied list. R17 equals R16 and T33 equals T32 in every database, netlist and view (the streams differ only in KLayout's dates), so the figures of R16 and T32 below are those of the release build. The lane's record run S33 and the top's S34 are that build's sign-off, and S35 (lane) and S36 (top) its release runs (``--release``), all SIGNOFF PASS. Their last lines::

    SIGNOFF PASS frx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts before it were made as follows:

=====  =======  ==============================================================================
Build  Commit   What it did
=====  =======  ==============================================================================
1      48f7eeb  ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` from an
                empty folder, in 3 hours 25 minutes: kit, both syntheses, the lane R16 and its
                record sign-off S27, the top T30 to GDS, the top's record sign-off S29 and the
                own checks, which stopped at flat setup at SS (-1.0 ps).
2      67a778b  ``make top THREADS=8`` in the same folder: the final stage of both levels again,
                now with the SLVT swap of setup-critical cells. The lane's final database came
                out unchanged byte for byte, and the top's final stage swapped 19 cells. The
                top's record sign-off S30 and the own checks were run by hand.
3      0a4de57  ``make top THREADS=8`` in a copy of that folder: the eco stage of both levels
                with a split margin and leaf sizing. The lane's eco database came out unchanged
                byte for byte, and the top's eco and final stages made T32, signed off by S31
                (record) and S32 (``--release``).
=====  =======  ==============================================================================

The lane's release run S28 (``--release``) was run by hand after S27, on R16.

The lane
========

R16 took 38 minutes from the kit to its views. Every stage's database, netlist and view of R16 equals that of R15 (commit be5619c) byte for byte, so the lane of release 1.1 is the layout that S20 to S26 signed off. S27 (record) gave SIGNOFF PASS with 28 checks passed and S28 (``--release``) SIGNOFF PASS with 29, with S20's figures. The release build's R17 equals R16, and its record run S33 gave SIGNOFF PASS with 28 checks passed and the same figures, and its release run S35 (``--release``) SIGNOFF PASS with 29. S27's figures against release 1.0's S14 are:

====================================  ==============  ==============
Figure                                S14 on R12      S27 on R16
====================================  ==============  ==============
die                                   149.742 x       139.968 x
                                      55.350 um       59.130 um
die area                              8,288.2 um2     8,276.3 um2
setup slack at SS                     +22.7 ps        +27.2 ps
hold slack at FF                      +10.8 ps        +11.2 ps
port skew at SS                       20.2 ps         17.2 ps
register clock pin slew at TT         26.2 ps         36.2 ps
SRAM clock pins at SS (eco stage)     234 ps          56.3 ps
data pin slew at SS                   312 ps          219 ps
placed cells                          15,701          15,179
utilization                           56.4%           56.4%
power at TT on the workload           11.64 mW        11.58 mW
IR drop VDD, VSS                      0.24%, 0.27%    0.25%, 0.17%
====================================  ==============  ==============

The views stage now also writes the lane's mean register clock latency at each corner (``frx_lane_SS_clock.txt``: 2,557 registers, mean 209.9 ps, 177.2 to 227.7 ps at SS), and its Liberty views and abstract are those of R15.

The top
=======

T30's databases equal T27's through the placed stage. From the clock tree on, T30 differs from T27 in two changes of commit 48f7eeb: the clock tree stage balances the facing registers against the lane's mean register latency, and the eco stage repairs setup without the moves that stopped T27's eco stage. The clock tree stage read::

    cts: lane clock latency 177.2 to 227.7 ps over 2557 registers, balanced at the mean 209.9 ps
    cts: roots round 0, lane registers at 464.7 ps, 420 facing registers at 390.7 ps
    cts: roots round 1, lane registers at 445.9 ps, 420 facing registers at 419.3 ps
    cts: roots round 2, lane registers at 445.9 ps, 420 facing registers at 438.2 ps
    [INFO RSZ-0032] Inserted 711 hold buffers.
    cts: SS setup wns -0.3 tns -0.3 hold wns 26.2 ps
    cts: FF setup wns 255.3 tns 0.0 hold wns 9.2 ps

The global route ended with no overflow after 198 extra iterations (291,655 um), at -1.1 ps at SS and +9.5 ps of hold at FF after repair, and the detailed route converged to no marker in 29 minutes. The routed layout read -7.6 ps at SS and +0.3 ps of hold at FF. The eco stage then ran its three rounds, each routed to no marker:

=====  =================================================  ===========  ===========
Round  Repairs                                            SS setup     FF hold
=====  =================================================  ===========  ===========
1      5 cells sized up, 658 hold buffers, 2 clock         +4.8 ps      +6.5 ps
       leaves, 4 data nets split
2      75 hold buffers, clock leaf clkbuf_leaf_84 moved    +8.1 ps      +13.0 ps
       again (61.2 ps)
3      31 hold buffers, clkbuf_leaf_84 moved again         -1.0 ps      +12.9 ps
       (62.1 ps), net1848 split (329.8 ps)
=====  =================================================  ===========  ===========

Each round's route leaves another data net just over the 320 ps limit, because the placed design carries high-fanout nets close to it. After the third round one net stood over it, and the stage stopped at its round limit::

    eco: slow net u_frame_map/net1790, 332.7 ps
    eco: 0 clock nets with a pin over 60 ps, 1 nets with a pin over its slew limit
    eco: slack or slew still violated after 3 rounds

S29 (record, start 1) gave SIGNOFF FAIL with 26 checks passed: setup at SS -1.0 ps at one endpoint (u_frame_map/g_bank[1].index[8] to u_frame_map/read_pending[14]), data slew at FF on 14 pins of u_frame_map/net1790 (worst 332.7 ps), and the rows in ``tb/pending`` under which nothing failed any more. Hold, clock slew, port skew, DRC, LVS and IR drop passed.

The final stage of commit 67a778b times the eco layout in a session of its own at SS, TT and FF, and swaps the LVT cells on every path within 3 ps of setup at SS, and the drivers of pins over their slew limit, for their SLVT twins. Registers, clock gates, clock buffers and hold cells are left out. The SLVT cells keep the LVT cells' footprints and pins, so the routed wires stay as they are. On T30::

    swaps: eco layout: SS setup wns -1.0 tns -1.0 hold wns 28.3 ps
    swaps: setup pass 1, 18 cells to SLVT, SS setup 7.2 ps
    swaps: slew pass 1, 14 pins over their limit, 1 drivers to SLVT
    swaps: slew pass 2, 11 pins over their limit, 0 drivers to SLVT
    swaps: after: FF setup wns 253.3 tns 0.0 hold wns 12.9 ps
    swaps: 19 cells to SLVT, 11 pins over their slew limit

Commit 08bda99 then held the swap session's list of slew violators to the timer's violation count, as the eco stage's list is. A copy of the session whose pattern matched no report line stopped with ``swaps: 0 slew violators read from the report, 14 counted`` on T30's eco layout, and ``make top`` at 08bda99 wrote the lane's and the top's final databases again byte for byte.

The driver of net1790, place1790, was already a BUFx10 and became its SLVT twin. Its own output slew is 18 ps at FF, so the 330 ps at its 67 loads comes from the net's wire, which only a split of the net repairs.

S30 (record, start 2) gave SIGNOFF FAIL with 26 checks passed. Its one failing target is data slew at FF (11 pins of u_frame_map/net1790, worst 330.4 ps at u_frame_map/_11713_/B, in both modes), and the other failures are the rows of ``tb/pending`` under which nothing failed any more, which were then removed. A run of the checks slack, clocks and electrical with the new list gave SIGNOFF PARTIAL with slack and clocks passed and electrical open.

=================================  ==============  ==============  ==============
Figure                             S16 on T16      S30 on T30      S31 on T32
=================================  ==============  ==============  ==============
die                                618.462 x       579.312 x       579.312 x
                                   123.930 um      116.370 um      116.370 um
die area                           76,646.0 um2    67,414.5 um2    67,414.5 um2
setup slack at SS                  +11.2 ps        +7.2 ps         +5.6 ps
hold slack at FF                   +4.1 ps         +12.9 ps        +12.9 ps
port skew at SS, clk_char          20.4 ps         22.9 ps         23.8 ps
port skew at TT, FF                18.4, 19.3 ps   20.8, 20.0 ps   21.5, 20.2 ps
clock pin slew at TT               46.8 ps         48.5 ps         47.4 ps
insertion delay at SS              330.0 ps        349.1 ps        349.1 ps
data pin slew at SS                290.4 ps        315.1 ps        263.4 ps
data pin slew at FF                -               330.4 ps        273.8 ps
placed cells                       27,699          26,483          26,483
standard cell area                 4,039.3 um2     3,997.2 um2     3,999.2 um2
utilization                        57.3%           65.0%           65.0%
power at TT on the workload        68.86 mW        68.64 mW        68.65 mW
IR drop VDD, VSS                   0.67%, 0.65%    0.62%, 0.77%    0.62%, 0.77%
DRC and LVS                        pass            pass            pass
coverage, lines and branches       99.67%, 99.15%  99.67%, 99.15%  99.67%, 99.15%
mutants, all and control           90%, 95%        90%, 95%        90%, 95%
verdict                            PASS            FAIL            PASS
=================================  ==============  ==============  ==============

The insertion delay rose by 18 ps because the clock tree stage added one more root delay buffer for the lane balance.

Eco stage with a split margin (T32)
===================================

Two sessions on T30's routed and eco databases, each extracted and timed at SS and FF, read the slew of every data pin against limits set below the 320 ps of the kit (``set_max_transition`` on the design):

==============  ====================  ====================
Limit           routed (before eco)   eco, after round 3
==============  ====================  ====================
320 ps          5 nets, 27 pins       2 nets, 17 pins
304 ps          6 nets                3 nets
288 ps          10 nets               7 nets
272 ps          16 nets               12 nets
==============  ====================  ====================

The two nets that crossed the limit in T30's later rounds stood well under it before the first: u_frame_map/net1790 (place1790, BUFx10, 67 loads) read 286.7 ps on the routed layout and 332.7 ps after round 3, and net1848 (place1848, BUFx2) 256.3 ps before and 329.8 ps after round 2. The rounds' hold buffers and full reroutes lengthen such nets, so a split only above 320 ps always comes one round late. Both sessions also showed the south-row scan enable into the four lanes (lane_scan_enable2883, one BUFx12 at the west end) at 707.1 ps at the lanes' pins. The lane's views carry no transition limit on their inputs, so neither the eco stage nor sign-off judges that pin, and only a design-wide limit reaches it.

In the same sessions clkbuf_leaf_84 (a BUFx8 driving 20 registers over 70 um of the band under the macros) read 59.2 to 60.3 ps at SS, 50.9 to 51.6 ps when replaced by a BUFx12 and 45.7 to 46.4 ps by a BUFx16f. Moving it again could not help, since it already stood at its registers' centre.

Commit 0a4de57 changes the eco stage in two ways. A leaf buffer that an earlier round moved and that is still slow is sized up to the next clock buffer of the tree's list. A design may also name a slew below the limit above which every net is split in any round that runs, while the decision to run another round still rests on the limit itself. The top splits above 256 ps (80% of the limit, so that both late nets of T30 would have been split in round 1) and allows four rounds. The lane sets neither, and its eco stage, run again with these scripts, wrote R16's eco database byte for byte.

T32 is the top's eco and final stages of commit 0a4de57 on T30's routed database, with ``make top THREADS=8`` in a copy of build 2's folder:

=====  =================================================  ===========  ===========
Round  Repairs                                            SS setup     FF hold
=====  =================================================  ===========  ===========
1      5 cells sized up, 658 hold buffers, 2 clock         +3.5 ps      +4.1 ps
       leaves, 22 nets over 256 ps split (4 over 320)
2      1 pin swap, 85 hold buffers, clkbuf_leaf_84         +5.6 ps      +12.9 ps
       sized up to BUFx12 (62.8 ps), 2 nets split
=====  =================================================  ===========  ===========

After round 2 no register clock pin stood over 60 ps at SS and no data pin over its limit, so the stage ended after 65 minutes, with two nets between 256 and 320 ps::

    eco round 2: SS setup wns 5.6 tns 0.0 hold wns 36.3 ps
    eco round 2: FF setup wns 255.7 tns 0.0 hold wns 12.9 ps
    eco: 2 nets with a pin over 256 ps, split in a round
    eco: 0 clock nets with a pin over 60 ps, 0 nets with a pin over its slew limit

The final stage's swap session found no path within 3 ps of setup and no slew violator, and swapped no cell (``swaps: 0 cells to SLVT, 0 pins over their slew limit``). With no pin over its limit, the two FF slew rows were removed from ``tb/pending``, which then held no row.

The split margin also reached the south-row scan enable, which round 1 and round 2 each split once. A session on T32's eco layout, extracted at SS, reads the four lanes' scan_en pins at 59.6, 160.8, 166.8 and 130.8 ps (u_lane0 to u_lane3), and the two nets still over 256 ps are capture nets (worst u_capture/_4910_/A1, 273.8 ps at FF). Sign-off does not judge these lane pins, because the lane's views carry no input transition limit.

S31 (record) gave SIGNOFF PASS for the top with 29 checks passed, and S32 (``--release``) on the same layout SIGNOFF PASS with 30. The release build's T33 equals T32, and its record run S34 gave SIGNOFF PASS with 29 checks passed and S31's figures, and its release run S36 (``--release``) SIGNOFF PASS with 30. The worst data pin slew is now 263.4 ps at SS and 273.8 ps at FF (u_capture/_4910_/A1), against 315.1 and 330.4 ps in S30.

Eco stage on the compact top (T28)
==================================

On T27's routed layout the eco stage's setup repair stopped at its first iteration, and the tool exited::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_frame_map/g_bank\[1\].index\[5\]$_DFFE_PP_/QN' and net 'u_frame_map/_00241_' at grid (413535, 110865): found route to 1 pins, expected 4

With ``-skip_buffering`` the sequence still began with UnbufferMove and stopped on the same line. Four sessions on T27's routed database, with S25's SPEF read at SS and FF and the incremental global route open as in the eco stage, each ran one move alone (``repair_timing -setup -setup_margin 5 -sequence MOVE``):

==========  =====================================  ===============
Move        Result                                 Setup at SS
==========  =====================================  ===============
unbuffer    RSZ-0074 on u_frame_map/_00241_        -
sizeup      6 cells sized up                       -12.1 to +5.4 ps
swap        pins swapped on 13 cells               -12.1 to +5.4 ps
clone       5 cells sized up, 1 pin swap           -12.1 to +5.7 ps
==========  =====================================  ===============

So the buffer-removal move builds the tree that fails, and the path needs no new buffer. The top's ``flow/frx_top/eco.tcl`` now gives the setup repair ``-skip_buffering -skip_buffer_removal``, and the lane's repair is unchanged (commit 48f7eeb). T28 ran the stage so on T27's routed layout. Its first round sized 5 cells up, inserted 667 hold buffers for 1,185 endpoints under the 15 ps margin at FF, moved one clock leaf buffer and gave another leaf a buffer of its own, and split two data nets. The route converged to no marker (8,395, 926, 553, 10, 3 and 3 violations, then 0), and the round read::

    eco round 1: SS setup wns 3.2 tns 0.0 hold wns 27.5 ps
    eco round 1: FF setup wns 258.1 tns 0.0 hold wns 7.5 ps

A second round started for one clock leaf at 60.9 ps and one data net at 325.0 ps, and T28 was stopped in its route to free the cores for the release build.

Lane boundary balance (T29)
===========================

In T27 the clock tree stage balanced the facing registers against the lanes' pins plus the middle of the lane view's shortest and longest clock tree paths, 160.4 and 216.9 ps at SS, so 188.7 ps. The mean late arrival over the lane's 2,557 registers is 209.9 ps at SS with the view's constraints (177.2 to 227.7 ps). The views stage now writes that mean beside each Liberty view, and the top's clock tree stage balances against it, which took one more root delay buffer (roots round 2: lanes at 445.9 ps, facing registers at 438.2 ps). T29 ran the top from T27's placed database through its clock tree, global route and route with these scripts, on six threads. Its global route read -1.1 ps at SS and +9.5 ps of hold at FF after repair (T27: -0.6 and +10.0 ps), and its routed layout -7.6 ps at SS and +0.3 ps of hold at FF (T27: -12.1 and -9.9 ps). The databases of its clock tree, global route and route stages equal T30's byte for byte, on six threads against T30's eight.

A session on each routed database, extracted at SS, reads the gap between each lane's pin plus 209.9 ps and the mean late arrival at its 105 facing registers:

=======  ===============  ===============
Lane     T27              T29
=======  ===============  ===============
u_lane0  46.2 ps          26.1 ps
u_lane1  46.0 ps          25.7 ps
u_lane2  44.8 ps          30.5 ps
u_lane3  31.9 ps          13.5 ps
=======  ===============  ===============

The flat check's boundary skew on T27 (48.2, 47.7, 47.3 and 34.7 ps) follows the T27 column within 2.8 ps. The remaining gap comes from the clock tree stage's placement estimates, by which the facing registers arrive 46 to 49 ps later and the lanes' pins about 30 ps later than after routing (late arrivals at SS in T27 and T29), so the stage's 10 ps balance becomes about 19 ps more once routed.

T29's eco stage made one round (1,155 cells new, resized or moved, routed to no marker) and read::

    eco round 1: SS setup wns 4.8 tns 0.0 hold wns 28.7 ps
    eco round 1: FF setup wns 257.0 tns 0.0 hold wns 6.5 ps

Its second round started for the one clock leaf clkbuf_leaf_84_clk_char_regs at 61.2 ps at SS, which the first round had already moved to the centre of its 20 registers, and T29 was stopped there.

First build (T27)
=================

The first release 1.1 build ran in five starts at commits be5619c to 45dc9d4 in one folder that started empty. Its lane R15 is R16. Its top T27 has T30's databases through the placed stage, and its clock tree stage balanced the facing registers against 188.7 ps.

T27 took 40 minutes from its scan stage to the end of its route on eight threads (placement 3 minutes, clock tree 1, global route 9, detailed route 27). Its clock tree stage read::

    cts: port round 2, clk_char registers at 399.2 ps, 147 port registers at most 32.0 ps from it, 0 early, 140 late
    [INFO RSZ-0032] Inserted 702 hold buffers.
    cts: SS setup wns -0.3 tns -0.3 hold wns 26.2 ps
    cts: FF setup wns 256.5 tns 0.0 hold wns 9.2 ps
    cts: register clock pins, worst 105.9 ps at u_frame_map/word[4]$_DFF_P_/CLK, 1 of 5081 over 60 ps
    cts: gate clock pins, worst 51.1 ps at u_refgen/u_row_table/u_low/u_gate/u_icg/CLK, 0 of 49 over 60 ps
    cts: SRAM clock pins, worst 54.1 ps at u_refgen/u_row_table/u_high/u_macro/clk, 0 of 8 over 60 ps

The global route needed 197 extra iterations and dropped the wide-wire rule of the four lane clock nets (``GRT-0273``), but it ended with no overflow and 291,642 um of wire (release 1.0: 309,230 um), at -32.8 ps at SS before repair and -0.6 ps at SS and +10.0 ps of hold at FF after it. The detailed route converged to no marker. The routed layout read -12.1 ps at SS (TNS -16.7 ps) and -9.9 ps of hold at FF, with two clock nets and two data nets over their slew limits::

    eco: slow net clknet_3_4_1_clk_char_regs, 115.2 ps
    eco: slow net reg_wdata[7], 351.1 ps
    eco: slow net u_frame_map/net1415, 321.2 ps

The eco stage's first repair then stopped, and the tool exited::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_frame_map/g_bank\[1\].index\[5\]$_DFFE_PP_/QN' and net 'u_frame_map/_00241_' at grid (413535, 110865): found route to 1 pins, expected 4

Five attempts were made on T27's routed database, each in a scratch folder. Four stopped on the same line: a catch of the error (the tool exits rather than return it), the extracted parasitics read again over placement estimates before the repair, a full global route of every net with the wires kept, and the net with its five cells held dont_touch. The fifth removed every signal wire before a full global route. Its setup repair found no violation on the global route's estimates, its hold repair inserted 2,944 buffers, and the tool then ended without a message in the first clock slew repair. The top's eco stage was then set to take the routed layout over unchanged (commit 45dc9d4), and T28 below found the move that stops it.

S25 (record) gave SIGNOFF FAIL with 26 checks passed, failing slack, clocks and electrical. A run of those three checks with the misses in ``tb/pending`` gave SIGNOFF PARTIAL with all three open.

Worst paths
===========

The lane's worst setup path (S27, +27.2 ps at SS) starts at u_regs/g_total[3].value[3] and ends at the enable of the same counter's clock gate, u_regs/g_total[3].u_gate/u_icg. The counter's saturation test is an OR chain of nine OR5 and OR3 cells (about 560 ps of its 719 ps of logic). The launching register sits behind the gate and its two buffer levels, 102 ps after the gate's own clock pin, so the gated branch costs that much. A balanced tree for the test, four OR levels instead of nine, would give back about 250 ps. That is a synthesis mapping change and was not made.

The top's worst setup path (S31 and S34, +5.6 ps at SS) starts at u_frame_map/read_bank[0] (launch at 398.4 ps on clkbuf_leaf_71) and ends at u_frame_map/read_pending[14] (capture at 366.8 ps on clkbuf_leaf_85, behind the eco stage's clock_leaf_1_1 buffer) through 20 cells and 846 ps. The bank select fans out through place2340, place1799 and place1797 (34 loads) to the read-pending logic, about 180 ps, an OA222 takes 113 ps, and four hold buffers (hold4741, hold4742, hold4704 and hold4705, 109 ps) sit on the path. The launching register stands 31.6 ps after the capturing one. Moving read_bank[0] onto the capturing leaf, or a copy of the bank select for the read-pending logic, would give back about 30 to 60 ps. S30's worst path on T30 was the same bank select to read_pending[6] at +7.2 ps. T27's worst path, from u_frame_map/g_bank[1].index[5] to read_pending[14], carried about 190 ps of hold cells.

Own checks
==========

``make check-layout check-scan check-four-state`` and ``make check-flat`` were run on R16 and T32 with S27's and S31's layouts and parasitics:

==========================================  ===================================================
Check                                       Result on R16 and T32
==========================================  ===================================================
flat timing func SS                         setup +5.6 ps, hold +32.5 ps
flat timing func FF                         setup +227.0 ps, hold +10.9 ps
flat timing shift SS, FF                    setup +434.6 ps and +619.5 ps, hold +32.5 ps and
                                            +10.9 ps
lane pins' clock at FF                      120.6, 121.3, 127.3, 117.7 ps (u_lane0 to u_lane3)
lane boundary skew at SS                    28.0, 28.0, 31.9, 18.0 ps (at most 45 ps)
lane boundary skew at FF                    13.5, 19.0, 21.1, 9.6 ps
SLVT share                                  0 of 87,195 cells
floorplan                                   PASS at both levels
scan shift                                  PASS, 4 lane chains over 740 edges, 21 top chains
                                            over 1,331 edges
four-state after reset                      PASS, lane 444, top 550 and 52 samples
==========================================  ===================================================

Every own check passed, in both modes and at both corners of the flat check. Flat hold at FF is +10.9 ps against the aim of +5 ps (T27: +1.3 ps, T30: +10.6 ps), and the lanes' pins at FF spread over 9.6 ps. On T30 the same checks gave setup +7.2 ps at SS and boundary skew of 17.3 to 33.5 ps at SS, with T30's 19 SLVT cells. Start 1 ran them on T30 before the swaps, where the flat check stopped at SS on setup (-1.0 ps).

Repeat check
============

The repeat check was run on eight threads with ``make repeat LEVEL=... STAGE=...`` on the stages whose scripts changed after the last full repeat (run on the first build at commit 45dc9d4, every stage of both levels): the lane's eco and views stages and the top's cts, grouted and routed stages on R16 and T30, and the top's eco, final and gds stages on T32, all PASS::

    PASS frx_lane views run 1: views/frx_lane.lef views/frx_lane_SS.lib ... views/frx_lane_FF_clock.txt as in the build (1 min)
    PASS frx_lane eco run 1: eco.odb as in the build (15 min)
    PASS frx_top cts run 1: cts.odb as in the build (1 min)
    PASS frx_top grouted run 1: grouted.odb as in the build (10 min)
    PASS frx_top routed run 1: routed.odb as in the build (31 min)
    PASS frx_top eco run 1: eco.odb as in the build (67 min)
    PASS frx_top final run 1: final.odb final.def final.v as in the build (1 min)
    PASS frx_top gds run 1: final.gds as in the build (1 min)

The release build from an empty folder wrote every stage's files of R16 and T32 again, compared by content: each database, netlist, DEF and view is equal byte for byte, and the streams differ only in KLayout's dates. This includes the top's eco stage, which the release build ran from the same routed database as T32 and which wrote T32's eco database byte for byte. The lane's eco stage of commit 0a4de57 also wrote R16's eco database byte for byte in build 3. T29 wrote T30's cts, grouted and routed databases on six threads.

Stage times
===========

==========================  ============  ============
Stage                       Lane (R16)    Top (T32)
==========================  ============  ============
synthesis to placed         3 min         4 min
clock tree                  1 min         1 min
global route                2 min         11 min
detailed route              18 min        29 min
eco                         15 min        65 min (2 rounds)
final, GDS, views           1 min         3 min
sign-off                    17 min (S27)  25 min (S31)
==========================  ============  ============

The eco and final times of the top are those of build 3, and the others those of build 1. Some stages shared the cores with trial runs or another build.

Hand-off
========

``make handoff THREADS=4`` on R16 and T32 wrote every view and read each back, its steps taking 230 s in all (``handoff: PASS, views in build/handoff``). The top's timing models lie within 17.5 ps of flat timing without derates at every corner, as on T30. The same command in the release build's clone passed in 222 s, and its views equal those of T32 byte for byte, the GDS apart from KLayout's dates.

Fourth eco round (T31)
======================

A fourth eco round was tried as T31, outside make: the eco stage of commit 67a778b on six threads, with T30's eco database as its input. Its first round split u_frame_map/net1790, routed to no marker and read::

    eco round 1: SS setup wns 13.5 tns 0.0 hold wns 29.3 ps
    eco round 1: FF setup wns 254.0 tns 0.0 hold wns 12.9 ps
    eco: slow net clknet_leaf_84_clk_char_regs, 61.6 ps
    eco: 1 clock nets with a pin over 60 ps, 0 nets with a pin over its slew limit

So a fourth round removed the slew miss, and the clock leaf kept the stage going once more. T31 was stopped in that round, and no sign-off ran on it. T32 replaced it with the split margin and the leaf sizing.

Not run, and other findings
===========================

``make repeat-all`` was not run as one command on this build. Each stage passed the repeat check on the last build whose scripts it used (section Repeat check).

The flat timing check printed OpenSTA's warning ``object 'NULL' not found`` 1,270 times a run on T30 and T32, once for each driver without a net (the tree's clkload cells and unconnected outputs), when its parasitics loop asked for the loads of such a driver. A driver without a net has no load, so the results stood. The loop now passes over such a driver, and ``make check-flat`` on R16 and T32 printed no warning of that kind and the same lines as before, PASS in both modes at SS and FF.

The top's one clock gate pin over the tree's 60 ps build limit at SS (u_refgen/u_row_table/u_low/u_gate/u_icg/CLK, 62.8 ps on the BUFx8 leaf clkbuf_leaf_0_clk_char with four other gates) was read in a session on T32's eco layout and not repaired, because the eco stage repairs register clock pins alone. Sign-off judges clock slew at TT, where the worst register pin reads 47.4 ps. The miss is listed in ``tb/pending`` under the project's own key ``clock_pin_slew_ss``. S37, a release run of the top on the release build with that row in the list, gave SIGNOFF PASS with 30 checks passed, as S36 did, because sign-off leaves rows of the project's own keys to the project.
