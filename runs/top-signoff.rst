========================
Top to GDS and sign-off
========================

Runs T7 to T9 took the top from scan to GDS on the lane views of run R7, eight threads each, and S5 and S6 are the first full sign-off runs of ``frx_top``, with twelve threads for S6. The lane itself was rebuilt from its route stage at commit 3f5d861 and again for each change of the eco stage, four threads each, and every time its final database, GDS and views came out byte-identical to those of R7, so the lane's sign-off run S4 still holds.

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

Not run or open
===============

The DRC deck of sign-off runs on a sample of the die's windows (162 of 806 in S5). The lane boundary skew at SS reads -43.2 ps for u_lane1 in the flat timing check on S6, against the check's 45 ps limit, and sign-off's port skew at SS is 40.4 ps against 45 ps, so the balancing of the top's facing registers leaves little room. The eco stage's first round timed every changed net by wire-load models, which is why T8 inserted 1,595 hold buffers where the second round of T9 needed 3.
