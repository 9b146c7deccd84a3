===================================
Both levels from a clean checkout
===================================

Runs R11 (lane) and T14 (top) built both levels from a fresh clone of commit 937e9b1 with an empty build folder, by ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` on a machine of 15 cores and 47 GiB. S11 and S12 are the sign-off runs that the target made, and the project's own checks followed on the same layouts. Before the sign-off runs the clone was moved on to commit af613d7, which changes only the bench and documents, so S11's bench is the one before that commit and S12's the one after it. No stage was rebuilt by the move, because no flow script, constraint or RTL file differs.

A first start of the same target with ``SIGNOFF_FLAGS="--release --record"`` built the lane and stopped at the lane's sign-off, which refuses the pair (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). It was stopped during the top's route, and the target was started again with ``--record`` alone in the same folder, where every stage up to the top's global route was already built. The release runs were made afterwards by ``signoff run signoff/NAME.toml --release``.

Stage times
===========

Every stage ran on eight threads. The times are those of the files' writes, from the second start for the top's route and later stages.

==========================  ============  ============
Stage                       Lane (R11)    Top (T14)
==========================  ============  ============
synthesis to placed         2 min         5 min
clock tree                  1 min         1.5 min
global route                2.5 min       5 min
detailed route              20 min        36 min
eco                         20 min        102 min
final, GDS, views           2 min         2 min
sign-off                    33 min (S11)      26 min (S12)
==========================  ============  ============


The lane
========

R11 came out with the figures of R7 at every stage that was compared: global route at SS +0.5 ps and FF hold +8.8 ps, the route with no marker, the eco stage's round at SS +22.7 ps and FF hold +10.8 ps, and S11's figures equal S4's in every entry of the record (setup +22.7 ps, hold +10.8 ps, 15,701 placed cells, 11.64 mW, IR drop 0.27%). S11 gave SIGNOFF PASS with 28 checks passed. The release run of the lane at commit af613d7 (run S13) gave SIGNOFF PASS with 29 passed, the record included.

The eco stage's clock slew report on R11 shows the four SRAM clock pins of the lane at 234 ps at SS, behind their ICGx1 gates. Sign-off judges clock slew at register clock pins (26.2 ps at TT) and data pins at 320 ps, so nothing fails, but the lane's tree does not size its SRAM gates as the top's does.

The top
=======

T14's clock tree stage (commit f5734cc and later) balanced the lanes and their facing registers in the tree itself, and the eco stage has no lane balance any more::

    cts: lane clock tree paths 159.3 to 270.8 ps, balanced at 215.1 ps
    cts: roots round 0, lane registers at 429.3 ps, 420 facing registers at 377.5 ps
    cts: roots round 1, lane registers at 408.0 ps, 420 facing registers at 403.8 ps
    cts: port round 0, 77 port registers at 408.4 ps, at most 42.5 ps apart, 3 early
    cts: port round 2, 77 port registers at 409.5 ps, at most 13.3 ps apart, 0 early
    cts: 27 leaf buffers moved to their registers

Global route closed with no overflow at SS +5.0 ps and FF hold +4.5 ps, and the route with no marker at SS +30.4 ps and FF hold -7.1 ps. The eco stage then ran all three of its rounds, each a full route, and each round's clock slew repair moved leaf buffers again:

=====  ==========================================  =========  ==========  ===========
Round  Clock changes                               SS setup   FF hold     Slowest leaf
=====  ==========================================  =========  ==========  ===========
1      6 leaf buffers moved, 1 buffer added        +24.2 ps   +2.8 ps     62.1 ps
2      4 leaf buffers moved                        +21.0 ps   +7.6 ps     61.5 ps
3      3 leaf buffers moved                        +26.2 ps   +7.5 ps     over 55 ps
=====  ==========================================  =========  ==========  ===========

T13 had moved 15 leaf buffers in its three rounds and added two lane balance buffers, so the clock tree stage removed the lane balance from the eco stage but not the leaf repairs. The slow pins are now on leaves of the register tree itself (clknet_leaf_10, 36, 44 and 45 of clk_char_regs), 55 to 62 ps at SS against the stage's 55 ps target. With clusters at most 20 um across, the tree builder chose clusters of 30 registers (``A clustering solution was found from clustering size of 30 and clustering diameter of 20``), so each leaf buffer drives 30 pins, and moving it to their centre leaves the load where it was. The stage ended with ``eco: slack or slew still violated after 3 rounds``, which is its own 55 ps target at SS; sign-off judges 60 ps at TT.

The eco report also shows two clock gate clock pins over 55 ps at SS, u_frame_map/u_current_gate at 113.6 ps and u_refgen/u_input_gate at 61.4 ps, both on clknet_leaf_7_clk_char of the gates' own tree, whose clusters are up to 299.5 um across (the tree builder's default for that tree). Sign-off does not judge clock gate pins.

Trial T15 took T14's placed database through the clock tree and global route with clusters of at most 20 registers and the gates' tree clustered within 60 um (patch kept out of the repository). It gave 101 register clusters in place of 72, and every leaf drives 20 pins, but global route ended at SS -13.1 ps after repair against +5.0 ps for T14, and the gates' tree still formed 13 clusters. After S12 it was routed on six threads (44 minutes, no marker) and measured as the eco stage measures, without an eco round:

==============================================  ==============  ==============
Routed, before the eco stage                    T14             T15
==============================================  ==============  ==============
SS setup, FF hold                               +30.4, -7.1 ps  +4.6, -1.3 ps
register leaves with a pin over 55 ps at SS     7               1 (58.9 ps)
worst clock gate clock pin at SS                113.6 ps        72.3 ps
==============================================  ==============  ==============

The one slow register leaf left is clknet_3_7__leaf of the frame map's current_clk, and the gates' pins stay slow because their tree still forms 13 clusters. The trial points the right way for the leaves but costs 26 ps of setup before repair, and it was not taken into the scripts.

Sign-off of the top
===================

S12 gave SIGNOFF FAIL on one item, with 28 checks passed, DRC and LVS included::

    fail port_skew/func/SS/clk_char: 0.045245 ns (at most 0.045), u_trigger/trig_out[7]$_SDFF_PN0_/CLK at 0.3752, mean 0.33; 2 of 146 port registers over

The same item reads 35.3 ps at TT and 29.4 ps at FF. In S10 on T13 it read 40.2 ps, with al_data[38] of a scan chain end 40 ps early against a mean of 378.4 ps. The clock tree stage of T14 raised the early chain ends and left the 77 registers it balances at most 13.3 ps apart around 409.5 ps (estimated), while sign-off's mean over its 146 port registers is 330.0 ps, so the set that sign-off averages holds registers that arrive earlier than any of the stage's. Which they are was not traced in this session. The item stands in signoff/pending with its figure.

=================================  ==============  ==============
Figure                             S10 on T13      S12 on T14
=================================  ==============  ==============
setup slack at SS                  +26.5 ps        +26.2 ps
hold slack at FF                   +5.8 ps         +7.5 ps
port skew at SS, clk_char          40.2 ps         45.2 ps (fail)
clock pin slew at TT               47.5 ps         52.1 ps
insertion delay at SS              378.4 ps        330.0 ps
placed cells                       27,170          27,754
standard cell area                 4,019.4 um2     4,043.0 um2
utilization                        57.0%           57.3%
power at TT on the workload        70.01 mW        68.80 mW
IR drop VDD, VSS                   0.67%, 0.65%    0.67%, 0.65%
coverage, lines and branches       99.3%, 98.5%    99.67%, 99.15%
mutants, all and control           90%, 90%        90%, 95%
=================================  ==============  ==============

The project's own checks passed on T14 and R11:

==========================================  ===================================================
Check                                       Result
==========================================  ===================================================
flat timing func SS                         setup +22.7 ps (S10 +13.7), hold +29.9 ps
flat timing func FF                         setup +229.2 ps, hold +7.5 ps
flat timing shift SS, FF                    setup +471.3 and +640.5 ps, hold +29.9 and +7.5 ps
lane boundary skew at SS                    8.9, 11.1, 27.0, 30.5 ps (u_lane0 to u_lane3)
lane boundary skew at FF                    10.3, 3.1, 15.6, 31.8 ps
SLVT share                                  0 of 90,554 cells
floorplan                                   lane 56.4%, top 57.0%, channels 3.80 to 4.05 um
scan shift                                  21 chains over 1,331 edges
four-state after reset                      lane 444, top 550 and 52 samples, no X
==========================================  ===================================================

The lane boundary skew is now the lanes' registers after their facing top registers at every lane, by up to 31.8 ps, where S10 read at most 14.2 ps at SS and 19.9 ps at FF with the eco stage's correction. In flat timing the lanes' registers sit 206 to 210 ps after their pins, near the tree stage's target of 215.1 ps, while the facing registers, 4.2 ps before the lanes' registers in the tree stage's estimate, stand 9 to 31 ps before them after routing, most at the mirrored east lanes. The latency check is the bench's latency run, which passed in S12's bench and in its gate-level runs on the synthesized and final netlists.

The release run of the top was started beside S12 and stopped once S12 showed the port skew item, since a release fails on any open item. The top is therefore not released.

``make handoff`` then ran on these layouts. The bench list in the design files, which commit af613d7 changed, is an input of synthesis, so the target ran synthesis of both levels again first; the netlists came out with the sha256 that S11 and S12 recorded, and no later stage ran.

It wrote and read back every view in 4 minutes on four threads and printed ``handoff: PASS``. The top's GDS places frx_lane four times (two in R0 at x 2.736 and 156.528 um, two mirrored), and the top's models lie within 30 ps of flat timing without derates at every port group and corner, the largest difference being hold at the lane inputs (26.3 ps at SS). The flat reference of that comparison counts every port budget from the clock edge at the port, as a chip gives it, and not from the registers' mean arrival as sign-off does (flow manual, section Hand-off), so it reads -67.4 ps of setup at the capture outputs at SS against the 405 ps output delay, which the block's 330 ps of insertion delay explains. Chip integration must give the block's clock pin that insertion.

Open after these runs
=====================

- The top's port skew at SS, 45.2 ps against 45 ps, in signoff/pending. The top is not signed off in this build.
- The eco stage still makes clock changes on the top: three rounds of leaf buffer moves on register leaves of 30 pins (trial T15 with 20-pin leaves routed with one slow leaf left), and a clock gate pin at 113.6 ps on the gates' tree.
- Lane boundary skew up to 31.8 ps at FF, where S10 read 19.9 ps.
- The lane's SRAM clock pins at 234 ps at SS behind ICGx1 gates.



