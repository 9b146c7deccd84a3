=================================
Release build of both levels
=================================

Runs R12 (lane) and T16 (top) are the build of commit c23d7d6, made by ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` in the clone of the clean build of R11 and T14 (Both levels from a clean checkout), on a machine of 15 cores and 47 GiB. The clone was moved from af613d7 to c23d7d6, and make rebuilt every stage whose inputs' contents had changed: the lane from its eco stage, whose script changed, and the top from its scan stage, because the top's settings file changed. S14 and S16 are the record runs of the lane and the top, S15 and S17 their release runs. No stage was built from an empty build folder in this run. The stages that make kept (the kit, both levels' synthesis and the lane up to its route) come from the clean checkout of 937e9b1 in R11 and T14, with synthesis run again at af613d7 to the same netlists, and make found their inputs unchanged in c23d7d6.

Changes
=======

T14's one sign-off miss was port skew at SS, 45.2 ps against 45 ps, on u_trigger/trig_out[7]. Its clock path ends on a BUFx12 that the eco stage had inserted::

    24   18.1   39.1   44.3 1212.3 ^ clkbuf_leaf_43_clk_char_regs/Y (BUFx8_ASAP7_75t_L)
     7    4.0   14.2   36.7 1249.0 ^ clock_leaf_1_1_7337/Y (BUFx12_ASAP7_75t_L)

The eco stage had split that 24-pin leaf for slew, because one pin read over its 55 ps target at SS, and put trig_out[6] and [7] 36.7 ps later than the rest of the leaf. Sign-off's mean is taken over all 4,923 clk_char registers (330.0 ps), not over the port registers, and the other port registers lay between 25 ps before it and 20 ps after it. So the miss came from the eco stage's clock change and not from the port balance of the tree stage. Three changes followed.

- The tree's leaves hold at most 20 registers (``clock_cluster_size``), and the clock gates' tree is clustered within 60 um (``gate_cluster_diameter_um``), as in trial T15.
- The eco stage repairs a register clock pin only over 60 ps at SS, the slew the tree is built to, and no longer over 55 ps. Sign-off judges 60 ps at TT, where the same pins read about a sixth lower (T14: 62.2 ps at SS, 52.1 ps at TT).
- The tree stage finds the port registers as sign-off counts them, through logic as well as buffers (147 registers, where the old search found 77), and balances them against the mean of all clk_char registers.

The lane
========

The lane's eco stage ran again because its script changed, made no clock change, as in R11, and wrote a database with the same sha256 as R11's (f07b6a32), so the final stage and the views were not rebuilt::

    eco: 0 clock nets with a pin over 60 ps, 0 nets with a pin over its slew limit
    eco: 741 cells new, resized or moved, 14960 held, 15800 nets to route again

S14 gave SIGNOFF PASS with 28 checks passed and wrote figures equal to S11's. The release run S15 gave SIGNOFF PASS with 29 passed, the record included.

The top
=======

The clock tree stage read::

    cts: 147 of 4923 clk_char registers on port paths
    cts: roots round 1, lane registers at 408.0 ps, 420 facing registers at 402.3 ps
    cts: port round 0, clk_char registers at 393.6 ps, 147 port registers at most 27.7 ps from it, 2 early, 98 late
    cts: port round 1, clk_char registers at 393.6 ps, 147 port registers at most 22.9 ps from it, 0 early, 98 late

The tree builder found ``a clustering solution ... from clustering size of 20 and clustering diameter of 20`` for the registers and clusters of 4 within 60 um for the gates' tree. Global route closed with no overflow at SS +0.7 ps and FF hold +6.6 ps after repair (T14 +5.0 and +4.5 ps, trial T15 -13.1 ps), and the route with no marker at SS +12.8 ps and FF hold +3.0 ps. The eco stage then made no clock change in either of its rounds:

=======  ================================  ==========  ========  ===================================
Round    Changes                           SS setup    FF hold   Clock nets with a pin over 60 ps
=======  ================================  ==========  ========  ===================================
routed   -                                 +12.8 ps    +3.0 ps   0
1        1,504 cells new, resized, moved   +14.3 ps    +13.0 ps  0 (1 data net at 321.2 ps)
2        133 cells, 1 data net split       +11.2 ps    +12.9 ps  0
=======  ================================  ==========  ========  ===================================

Round 1 was started by FF hold under the stage's 15 ps margin, and round 2 by u_capture/net2687, a data net that round 1 left at 321.2 ps of slew against its 320 ps limit. Two clock gate clock pins read 84.0 ps at SS and the eight SRAM clock pins up to 63.9 ps. Sign-off does not judge either, and they are reported, not repaired.

Sign-off
========

S16 passed every item but one, the pending row of T14's port skew, which sign-off asked to remove (``nothing fails under the pending row ... remove the row``). The row was removed (commit c820103), and the release run S17 on the same layouts, at that commit, gave SIGNOFF PASS with 30 checks passed, the record included::

    PASS  clocks       16 of 16 items passed, 495 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================  ==============  ==============
Figure                             S12 on T14      S16 on T16
=================================  ==============  ==============
setup slack at SS                  +26.2 ps        +11.2 ps
hold slack at FF                   +7.5 ps         +4.1 ps
port skew at SS, clk_char          45.2 ps (fail)  20.4 ps
port skew at TT, FF                35.3, 29.4 ps   18.4, 19.3 ps
clock pin slew at TT               52.1 ps         46.8 ps
insertion delay at SS              330.0 ps        330.0 ps
placed cells                       27,754          27,699
standard cell area                 4,043.0 um2     4,039.3 um2
utilization                        57.3%           57.3%
power at TT on the workload        68.80 mW        68.86 mW
IR drop VDD, VSS                   0.67%, 0.65%    0.67%, 0.65%
data pin slew at SS                298.3 ps        290.4 ps
coverage, lines and branches       99.67%, 99.15%  99.67%, 99.15%
mutants, all and control           90%, 95%        90%, 95%
=================================  ==============  ==============

The port register now furthest from the mean at SS is u_capture/cap_data[45] at 350.4 ps, 20.4 ps after the mean of 330.0 ps. The worst hold slack at FF, +4.1 ps, is at the PHY inputs of the lanes, where S12 read +19.2 ps, because the lanes' clock pins now arrive later against the mean from which the inputs' minimum delay counts. The worst setup slack at SS fell from +26.2 to +11.2 ps, with the leaves of 20 registers in place of 30.

``make signoff`` was then run once more in the same folder at commit 162e02b, which changes only documents. It rebuilt nothing, and its record runs S18 (lane) and S19 (top) gave SIGNOFF PASS at both levels, with figures equal to S14's and S16's, and every own check passed again, in 42 minutes::

    SIGNOFF PASS frx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks passed on T16 and R12, in both make runs:

==========================================  ===================================================
Check                                       Result
==========================================  ===================================================
flat timing func SS                         setup +11.2 ps, hold +24.8 ps
flat timing func FF                         setup +236.6 ps, hold +2.0 ps
flat timing shift SS, FF                    setup +470.0 and +638.4 ps, hold +30.0 and +9.4 ps
lane boundary skew at SS                    21.4, 14.3, 28.4, 31.5 ps (u_lane0 to u_lane3)
lane boundary skew at FF                    21.1, 6.3, 16.6, 31.9 ps
SLVT share                                  0 of 90,499 cells
floorplan                                   lane 56.4%, top 57.0%, channels 3.80 to 4.05 um
scan shift                                  21 chains over 1,331 edges
four-state after reset                      lane 444, top 550 and 52 samples, no X
==========================================  ===================================================

The flat hold slack at FF, +2.0 ps, is 2.1 ps under the top's own figure, as the flow manual expects for hold inside a block in flat timing, and it is the smallest margin of the build. The latency check is the bench's latency run, which passed in S16's and S17's bench and gate-level runs on the synthesized and final netlists.

``make handoff`` then wrote and read back every view in 4 minutes on four threads and printed ``handoff: PASS``. The top's models lie within 30 ps of flat timing without derates at every port group and corner, the largest difference being hold at the lane inputs (26.1 ps at SS). With derates the difference reaches 52.8 ps there.

Stage times
===========

Every stage ran on eight threads, sign-off on six (lane) and eight (top), on the machine named above.

==========================  ============================  ============
Stage                       Lane (R12)                    Top (T16)
==========================  ============================  ============
synthesis to placed         not rebuilt                   5 min
clock tree                  not rebuilt                   1.5 min
global route                not rebuilt                   5 min
detailed route              not rebuilt                   39 min
eco                         22 min (R11's database)       81 min
final, GDS, views           not rebuilt                   2 min
sign-off, record            20 min (S14)                  22 min (S16)
sign-off, release           24 min (S15)                  26 min (S17)
==========================  ============================  ============

The own checks of both levels took 7 minutes, ``make handoff`` 4 minutes on four threads, and the second ``make signoff`` 42 minutes with nothing rebuilt.

Repeatability
=============

The clock tree stage was run twice more on T16's placed database, at eight threads, into scratch folders: once with the committed script and once with the facing registers' mean taken by the script's own mean_arrival procedure. Both printed the same ``cts:`` lines as T16 to the last digit, but neither database matched T16's bytes, and their DEFs differ from T16's in the orientation of three or four frame map cells, for example::

    <     - u_frame_map/_09438_ AND2x2_ASAP7_75t_L + PLACED ( 391824 105300 ) N ;
    >     - u_frame_map/_09438_ AND2x2_ASAP7_75t_L + PLACED ( 391824 105300 ) FN ;

The stage is therefore not exactly repeatable at a fixed thread count, probably in its final detailed placement or mirroring, which was not traced. Any change to the stage's inputs rebuilds the top from there into a layout that was not signed off, so the script was left as it was released. The lane's eco stage, by contrast, gave R11's database to the byte.

Open after these runs
=====================

- The eco stage still routes the whole layout again in each round (flow manual, eco stage).
- Two clock gate clock pins of the top at 84.0 ps at SS and the lane's SRAM clock pins at 234 ps at SS behind ICGx1 gates, neither judged by sign-off.
- Lane boundary skew up to 31.9 ps at FF (limit 45 ps), the top's facing registers arriving early at the mirrored east lane.
- The smallest margins are flat hold at FF (+2.0 ps) and the top's hold at the lane inputs (+4.1 ps).
- The top's clock tree stage is not exactly repeatable (section Repeatability).
