========================
Top to GDS and sign-off
========================

Runs T7 to T13 took the top from scan to GDS on the lane views of run R7, eight threads each, and S5 to S8 and S10 are its full sign-off runs. The lane itself was rebuilt from its route stage at commit 3f5d861 and again for each change of the eco stage, four threads each, and every time its final database, GDS and views came out byte-identical to those of R7, so the lane's sign-off run S4 still holds.

T7: gate-ordered chains
=======================

T7 (commit 3f5d861) rebuilt the top from scan with the chains ordered by clock gate (record top-cts-gates). The clock tree stage inserted 1,510 hold buffers in place of T5's 4,698. The router converged in six passes with no marker left::

    [INFO DRT-0199]   Number of violations = 8404.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 DRC markers
    routed: SS setup wns 33.2 tns 0.0 hold wns 23.2 ps
    routed: FF setup wns 218.2 tns 0.0 hold wns -0.9 ps

The eco stage added 28 hold buffers and routed again (SS setup +30.9 ps, FF hold +10.7 ps).

S5: first sign-off of the top
=============================

S5 ran ``signoff run signoff/frx_top.toml --record`` on T7 and gave SIGNOFF FAIL. Apart from pending rows under which nothing failed any more, it found four misses. Everything else passed, DRC and LVS included, with IR drop of 0.666% on VDD and 0.652% on VSS against the 1.9% share of the top, 69.95 mW at TT and setup slack of +30.9 ps at SS::

    fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
    fail unlisted/func: 84 crossings with no [[crossing]] entry: u_apb_bridge.acknowledge (clk_char) to ...
    fail slew/func/TT: 78.05 ps (at most 60), u_frame_map/engine_pending[95]$_DFFE_PP_/CLK; 23 of 5081 pins over
    fail slew/func/SS: 2 pins over; worst g_lane[3].u_reg_pipe_in/stage[0][22]$_DFF_P_/D 0.355 ns (at most 0.32), ...

The first two are configuration. The byte address bits and penable are not needed by a word-only APB slave with a registered pready, and the APB handshake and its reset synchronizer had no crossing entry. Both now stand in the configuration with their reasons, and a run of only these two checks passed on T7.

The clock pins over the limit sat 50 to 65 um from their leaf buffers, in the frame map's gated branches. The tree builder judges leaf wires with estimated M5 parasitics, and these leaves were routed longer and lower (21 ps of wire delay to the last pin at SS). The two data pins are at the end of long nets from u_lane3's outputs to the lane pipe in the strip.

T8 and T9: slew repair in the eco stage
=======================================

T8 (commit 061d634) gave the eco stage a slew repair: each leaf net with a clock pin over 55 ps at SS gets a buffer halfway to the far half of its loads, and repair_design mends the data pins. It split 8 leaf nets but then inserted 1,595 hold buffers and, after the route, left FF hold at -5.7 ps::

    eco: 8 clock nets with a pin over 55 ps, 2 pins over their slew limit
    eco: 8 clock leaf nets split
    [INFO RSZ-0032] Inserted 1595 hold buffers.
    eco: FF setup wns 236.0 tns 0.0 hold wns -5.7 ps

The worst paths were scan links inside one former leaf, from a near load that stayed on the leaf to a far one that moved onto the split buffer, whose clock now arrived 50 ps later at FF (35.7 ps through the new buffer and its wire). The hold repair had timed the split net with estimated parasitics. T9 (commit 5df8537) adds a second round to the eco stage, from the extracted result of the first, whenever the first leaves a negative slack.

T9 ran both rounds. The second round found 226 endpoints under the 15 ps hold margin on the extracted layout and inserted 3 hold buffers, and the router converged again with no marker left::

    eco: FF setup wns 236.0 tns 0.0 hold wns -5.7 ps
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco round 2: SS setup wns 28.0 tns 0.0 hold wns 29.9 ps
    eco round 2: FF setup wns 227.6 tns 0.0 hold wns 12.1 ps

S6: second sign-off of the top
==============================

S6 ran the whole configuration with ``--record`` on T9 (commit 2f5ca4c) and gave SIGNOFF OPEN, with 27 checks passed and two open::

    fail slew/func/TT: 62.027 ps (at most 60), u_frame_map/engine_pending[95]$_DFFE_PP_/CLK; 4 of 5081 pins over
    fail slew/func/SS: 2 pins over; worst g_lane[3].u_reg_pipe_in/stage[0][22]$_DFF_P_/D 0.3554 ns (at most 0.32), ...
    SIGNOFF OPEN frx_top (not signed off): 27 passed; open: clocks, electrical; ...

=====================================  ==============  ==============
Figure                                 S5 (T7)         S6 (T9)
=====================================  ==============  ==============
setup slack, SS                        +30.9 ps        +28.0 ps
hold slack, FF                         +10.7 ps        +12.1 ps
register clock pins over 60 ps at TT   23 (78.05 ps)   4 (62.03 ps)
data pins over 320 ps                  2 (355 ps)      2 (355 ps)
IR drop, VDD and VSS                   0.67%, 0.65%    0.67%, 0.65%
power at TT                            69.95 mW        69.99 mW
cell area                              3,995 um2       4,023 um2
=====================================  ==============  ==============

The split took the worst clock pin from 78.05 to 62.03 ps, but the stage judged the split at estimated parasitics and does not check the slews again after the route. The data pins did not move at all. The eco log shows why: repair_design reported the two nets repaired and inserted nothing, because the nets that the stage has not extracted again are timed by wire-load models there::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 2 slew violations.

The next change is a buffer placed by the stage itself on each of the two lane 3 output nets, as for the clock leaves, and a slew check of clock and data pins on the extracted layout after each round, which repeats the split while a pin is over. Neither was run.

The project's own checks pass on S6's layout: flat timing in both modes at SS and FF (setup +22.7 ps at SS, hold +10.8 ps at FF, lane boundary skew at most 43.2 ps against 45 ps), the floorplan check (top utilization 57.0%, channels 3.80 to 4.05 um) and the scan shift through all 21 chains.

The picture ``frx_top_routed.png`` shows T9's final layout, drawn by ``checks/picture.py`` from its DEF, with the lanes as their abstracts.

T10: local leaf buffers and a measured loop
===========================================

The four clock pins of S6 hung on frame map leaves whose buffers the tree builder had left 30 to 55 um from their registers. The worst, clkbuf_4_11 of bank 1, stood at x = 391 um with its registers at 422 to 430 um, and the router reached them over 27 um of M2 and 35 um of M3. T9's split had moved only the far half of the loads, so the near half kept the long wire. The two data pins were at the end of 148 um of M2 from a register bus buffer at the centre of the strip to lane 3's input pipe.

T10 (commit 49ae02b) reran the eco stage from T7's routed database. A slow leaf now gets a buffer of its own at the centre of its registers, a data net over its limit gets a buffer halfway to its far loads, and the stage extracts and measures the layout again after every round, up to three. Two rounds ran::

    eco: 8 clock nets with a pin over 55 ps, 2 nets with a pin over its slew limit
    eco round 1: SS setup wns 32.0 tns 0.0 hold wns 18.1 ps
    eco round 1: FF setup wns 229.3 tns 0.0 hold wns 3.4 ps
    eco: 2 clock nets with a pin over 55 ps, 0 nets with a pin over its slew limit
    eco round 2: SS setup wns 33.2 tns 0.0 hold wns 19.0 ps
    eco round 2: FF setup wns 230.7 tns 0.0 hold wns 4.3 ps
    eco: 0 clock nets with a pin over 55 ps, 0 nets with a pin over its slew limit

The lane's eco stage ran again on the same script, four threads, and its database, GDS and views came out byte-identical to R7's.

S7 and S8: the top signed off
=============================

S7 ran the full configuration with ``--record`` on T10. Both slew checks passed, and the only failures were the two pending rows, under which nothing failed any more::

    clocks slew/func/TT pass 44.574 ps (at most 60), u_apb_bridge/u_transfer_sync/q[22]$_DFF_P_/CLK; 0 of 5081 pins over
    electrical slew/func/SS pass 0 pins over; worst u_capture/_4621_/A1 0.3087 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row frx_top:clocks: remove the row

With the rows removed (commit 1c917e9), S8 ran the full configuration again on the same layout, seven threads::

    SIGNOFF PASS frx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==============  ==============
Figure                                 S6 (T9)         S8 (T10)
=====================================  ==============  ==============
setup slack, SS                        +28.0 ps        +33.2 ps
hold slack, FF                         +12.1 ps        +4.3 ps
worst register clock pin at TT         62.03 ps        44.57 ps
worst data pin slew, SS                355 ps          309 ps
port skew, clk_char at SS              40.4 ps         42.8 ps
IR drop, VDD and VSS                   0.67%, 0.65%    0.67%, 0.65%
power at TT                            69.99 mW        70.01 mW
cell area                              4,023 um2       4,013 um2
=====================================  ==============  ==============

Hold buffers of the eco stage
=============================

T10's first round inserted 1,516 hold buffers and its second 175, where T7's eco stage, on the same routed database, had needed 28. Two sessions on that database, two threads each, repaired timing with and without the slew buffers put in first. Without them, repair_timing found 1,542 endpoints under the 15 ps margin and inserted 28 buffers. With them, it warned EST-0027 and inserted 1,516::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 1445 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1516 hold buffers.

Once insert_buffer has changed a net, the repairs fall back to wire-load models. The eco stage now repairs timing first and puts the slew buffers in after it, and the next round repairs their effect on the extracted layout (commit 29a49a8, run T11).

Flat timing on S8's layout
==========================

The project's own flat timing check failed on S8's layout at SS in mode func, which is the first of its four runs, so FF and mode shift were not run. Setup (+22.7 ps) and hold (+19.0 ps) passed, and one lane boundary was over::

    check_flat_timing func SS: u_lane0 clock at its pin 148.9 ps, its registers 358.3 ps, 105 facing top registers 404.5 ps, skew -46.2 ps
    check_flat_timing func SS: FAIL u_lane0 skew to the facing top registers is -46.2 ps, above 45 ps
    check_flat_timing func SS: u_lane1 clock at its pin 153.9 ps, its registers 360.1 ps, 105 facing top registers 402.2 ps, skew -42.2 ps

In S6 the same registers were at 394.5 ps (skew -36.1 ps), so they came 10 ps later in T10, while the other three lanes moved by less than 2 ps. None of the registers that T10's new leaf buffers clock faces a lane (they are in the frame map, rebuild, reference generator and APB bridge), and the cause of the shift was not traced. The floorplan, scan shift and four-state checks passed on T10. So T10 has SIGNOFF PASS from the command but is not signed off, since one of the project's own checks fails on it.

Every run since T5 has left the facing registers 22 to 46 ps later than the lanes' registers at SS, although the clock tree stage balances their means to within 10 ps. The stage balances on parasitics estimated on M5, and the routed tree is slower. A 45 ps limit with 43 to 46 ps measured leaves no room for the changes that any eco makes.

T11 (commit 29a49a8) was stopped in its first round in favour of T12 (commit e0f72ec), in which a slow leaf's own buffer moves to the centre of its registers instead of getting a new buffer in front of them. That keeps the depth of the tree and puts the long wire on the net above, driven by a buffer with few loads. On T7's routed database all eight slow leaves were driven by buffers, and all eight moved and legalized, and hold repair ahead of them inserted 28 buffers.

Lane clock balance
==================

The clock tree stage delays the top's roots until the facing registers' mean arrival matches each lane's clock pin plus the lane view's max_clock_tree_path, 270.8 ps at SS. That is the lane's latest register. The flat check compares against the mean of all the lane's registers, 206 to 210 ps after the pin in S6 and S8, and the view's min_clock_tree_path is 159.3 ps. A session on T10's eco database, with the lane view's middle of 215.1 ps as the target, reads the same offset in late arrivals at SS::

    eco: u_lane0 registers at 384.3 ps, 105 facing top registers at 427.8 ps
    eco: u_lane3 registers at 394.7 ps, 105 facing top registers at 412.3 ps
    eco: lanes -43.8 ps from their facing registers

Each BUFx2 ahead of the lanes' root buffer moved the lanes by 16 to 18 ps there. The top's eco stage now adds such buffers until the mean offset is within 10 ps (commit 6506ec9), and T12 was stopped in its first round for run T13, which carries all three changes. The lasting fix is a clock tree stage that balances against the middle of the lane's paths, which needs the top rebuilt from the clock tree and was not run.

T13: eco with moved leaves and the lane balance
===============================================

T13 (commit 6506ec9) ran the eco stage from T7's routed database again, eight threads, with timing repaired first, slow leaves' buffers moved and the lanes' branch balanced. It ran all three rounds::

    [INFO RSZ-0032] Inserted 28 hold buffers.
    eco: 8 clock leaves brought to their registers, 8 by moving their buffer, 2 nets split
    eco: lanes -39.8 ps from their facing registers
    eco: 2 delay buffers ahead of the lanes' clock root
    eco round 1: SS setup wns 29.7 tns 0.0 hold wns 9.1 ps
    eco round 1: FF setup wns 227.2 tns 0.0 hold wns -5.9 ps
    eco: lanes -1.8 ps from their facing registers
    [INFO RSZ-0032] Inserted 61 hold buffers.
    eco round 2: SS setup wns 30.8 tns 0.0 hold wns 32.1 ps
    eco round 2: FF setup wns 224.7 tns 0.0 hold wns 12.1 ps
    eco: slow net u_capture/net2369, 335.9 ps
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco round 3: SS setup wns 26.5 tns 0.0 hold wns 28.9 ps
    eco round 3: FF setup wns 216.9 tns 0.0 hold wns 5.8 ps
    eco: slow net clknet_4_1__leaf_clk_char_regs, 58.7 ps
    eco: slack or slew still violated after 3 rounds

The eco stage inserted 102 hold buffers in all, against 1,691 in T10. The lane balance put the facing registers within 2 ps of the lanes in the stage's own measure after one round. Two leaves stayed over 55 ps through every round, because moving their buffer gains nothing: clknet_leaf_6_clk_char and clknet_leaf_0_clk_char drive only clock gates, five or six spread over 50 to 76 um, and the stage counts every CLK pin where sign-off counts register clock pins. The one net left at the end, clknet_4_1__leaf_clk_char_regs, drives 13 buffers of the tree and a single register, whose pin read 58.7 ps at SS. The round that moved its buffer moved a buffer of the tree's middle, which the stage should not have done. Round 2's reroute also took the capture unit's 77-load net over the data limit (335.9 ps), which round 3 split.

S10: the top signed off on T13
==============================

S10 ran the full configuration with ``--record`` on T13 (commit 6506ec9), ten threads::

    clocks slew/func/TT pass 47.524 ps (at most 60), u_apb_bridge/u_transfer_sync/q[22]$_DFF_P_/CLK; 0 of 5081 pins over
    electrical slew/func/SS pass 0 pins over; worst u_frame_map/place1562/A 0.3042 ns (at most 0.32)
    SIGNOFF PASS frx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks pass on S10's layout. Flat timing passes in both modes at SS and FF, and the lane boundary skew is now at most 14.2 ps at SS and 19.9 ps at FF::

    check_flat_timing func SS: worst setup slack 13.7 ps, worst hold slack 28.9 ps
    check_flat_timing func SS: u_lane0 clock at its pin 184.9 ps, its registers 394.4 ps, 105 facing top registers 393.7 ps, skew 0.6 ps
    check_flat_timing func SS: u_lane3 clock at its pin 193.7 ps, its registers 403.2 ps, 105 facing top registers 389.0 ps, skew 14.2 ps
    check_flat_timing func FF: worst setup slack 184.5 ps, worst hold slack 5.8 ps

The floorplan check (utilization 57.0%, channels 3.80 to 4.05 um), the scan shift through all 21 chains and the four-state check pass as well.

=====================================  ==============  ==============
Figure                                 S8 (T10)        S10 (T13)
=====================================  ==============  ==============
setup slack, SS                        +33.2 ps        +26.5 ps
hold slack, FF                         +4.3 ps         +5.8 ps
flat setup slack, SS                   +22.7 ps        +13.7 ps
worst lane boundary skew, SS           46.2 ps         14.2 ps
worst register clock pin at TT         44.57 ps        47.52 ps
worst data pin slew, SS                309 ps          304 ps
port skew, clk_char at SS              42.8 ps         40.2 ps
hold buffers of the eco stage          1,691           102
IR drop, VDD                           0.67%           0.67%
power at TT                            70.01 mW        70.01 mW
cell area                              4,013 um2       4,019 um2
=====================================  ==============  ==============

The flat setup slack fell by 9 ps because the lanes' registers are clocked 34 ps later than before, which the lane-to-top paths pay for. ``frx_top_routed.png`` shows T13's final layout, drawn by ``checks/picture.py`` from its DEF.

Not run or open
===============

The DRC deck of sign-off runs on a sample of the die's windows. Sign-off's port skew at SS is 40.2 ps against 45 ps. The lane balance in the eco stage corrects after routing what the clock tree stage set wrongly (it balances against the lane view's maximum clock tree path); the clock tree stage itself was not changed, since that rebuilds the top from the tree. The eco stage's slew measure counts clock-gate clock pins, which sign-off leaves out, so two leaves of clock gates kept it going to its third round, and in round 1 it moved a buffer of the tree's middle that drives one register besides 13 buffers. Its early exit, which keeps a layout that meets every margin, does not look at the lane balance. The eco stage routes the whole design again in every round. The two levels were signed off in separate runs, not in one ``make signoff`` from a clean checkout. The facing-register search is written twice, in ``flow/frx_top/cts.tcl`` and ``flow/frx_top/eco.tcl``, and the comment above the eco stage's leaf move still names a reason that T10's loads disproved. Each of these mends changes an input of T13's eco or clock tree stage, so none was made after S10.
