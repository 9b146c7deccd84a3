=================
Release 1.1 build
=================

Runs R15 (lane) and T27 (top) are the release 1.1 build of the compact outline. It was made in a fresh clone with an empty build folder, on a machine of 15 cores and 47 GiB, every stage on eight threads, and it did not run through in one start:

=====  =======  ==============================================================================
Start  Commit   What it did
=====  =======  ==============================================================================
1      be5619c  ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` from the empty
                folder: kit, both syntheses, the lane R15 and its record sign-off S20, and the top
                to its detailed route (T25, from 8891ddb's clock tree stage, to which the clone
                moved while the lane was built). T25 was stopped in its route.
2      67c1121  the same command: the lane up to date by content, the top rebuilt from its scan
                stage (T27) through its route, and its eco stage stopped with RSZ-0074.
3, 4   436b571  two changes of the eco stage, each stopped when the top's eco stopped again with
       13c62d8  RSZ-0074. The lane's eco stage ran again in both and wrote R15's database again,
                byte for byte.
5      45dc9d4  ``make top THREADS=8``: the top's eco stage takes T27's routed layout over, then
                the final stage and the GDS. The lane's record sign-off ran again by hand (S26),
                and the top's by hand with ``--record`` (S25).
=====  =======  ==============================================================================

Every start after the first changed only the top's scripts, or the eco stage in a way that leaves the lane's output unchanged, and make rebuilt only the stages whose inputs' contents had changed. No build of the final commit from an empty folder was made.

The lane
========

R15 took 34 minutes from synthesis to its views on eight threads. Its global route closed with no overflow at +10.5 ps at SS and +10.0 ps of hold at FF, the route left no marker, and the eco stage made one round for hold at FF, with no clock or slew change::

    eco: clock gate clock pins, worst 44.9 ps, 0 of 48 over 60 ps, not repaired
    eco: SRAM clock pins, worst 56.3 ps, 0 of 4 over 60 ps, not repaired
    eco: 0 clock nets with a pin over 60 ps, 0 nets with a pin over its slew limit
    eco round 1: SS setup wns 27.2 tns 0.0 hold wns 30.0 ps
    eco round 1: FF setup wns 373.0 tns 0.0 hold wns 11.2 ps

S20, S24 and S26 (record runs) gave SIGNOFF PASS with 28 checks passed, and S22 (``--release``) SIGNOFF PASS with 29, all on R15.

====================================  ==============  ==============
Figure                                S14 on R12      S20 on R15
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

The top
=======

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

Five attempts were made on T27's routed database, each in a scratch folder. Four stopped on the same line: a catch of the error (the tool exits rather than return it), the extracted parasitics read again over placement estimates before the repair, a full global route of every net with the wires kept, and the net with its five cells held dont_touch. The fifth removed every signal wire before a full global route. Its setup repair found no violation on the global route's estimates, its hold repair inserted 2,944 buffers, and the tool then ended without a message in the first clock slew repair. The top's eco stage therefore takes the routed layout over unchanged (commit 45dc9d4), and its misses stand open. A repair that works on this database would need the resizer to estimate a changed net from its placement while the incremental global route is open, or the net's route mended before the round, and neither was found in the installed tool.

S25 (record) gave SIGNOFF FAIL with 26 checks passed, failing slack, clocks and electrical. A run of those three checks with the misses in ``tb/pending`` gave SIGNOFF PARTIAL with all three open.

=================================  ==============  ==============
Figure                             S16 on T16      S25 on T27
=================================  ==============  ==============
die                                618.462 x       579.312 x
                                   123.930 um      116.370 um
die area                           76,646.0 um2    67,414.5 um2
setup slack at SS                  +11.2 ps        -12.1 ps
hold slack at FF                   +4.1 ps         -4.4 ps
port skew at SS, clk_char          20.4 ps         23.9 ps
port skew at TT, FF                18.4, 19.3 ps   21.4, 19.9 ps
clock pin slew at TT               46.8 ps         70.3 ps
insertion delay at SS              330.0 ps        331.3 ps
data pin slew at SS                290.4 ps        351.1 ps
placed cells                       27,699          25,210
standard cell area                 4,039.3 um2     3,903.4 um2
utilization                        57.3%           64.9%
power at TT on the workload        68.86 mW        68.59 mW
IR drop VDD, VSS                   0.67%, 0.65%    0.62%, 0.77%
DRC and LVS                        pass            pass
coverage, lines and branches       99.67%, 99.15%  99.67%, 99.15%
mutants, all and control           90%, 95%        90%, 95%
=================================  ==============  ==============

Worst paths
===========

The lane's worst setup path (S20, +27.2 ps at SS) starts at u_regs/g_total[3].value[3] and ends at the enable of the same counter's clock gate, u_regs/g_total[3].u_gate/u_icg. The counter's saturation test is an OR chain of nine OR5 and OR3 cells (about 560 ps of its 719 ps of logic). The launching register sits behind the gate and its two buffer levels, 102 ps after the gate's own clock pin, so the gated branch costs that much. A balanced tree for the test, four OR levels instead of nine, would give back about 250 ps. That is a synthesis mapping change and was not made.

The top's worst setup path (S25, -12.1 ps at SS) starts at u_frame_map/g_bank[1].index[5], behind the bank's data gate (launch at 327.4 ps), and ends at u_frame_map/read_pending[14] on clkbuf_leaf_85 (capture at 1,249.8 ps) through 25 cells and 894 ps of logic. Five hold cells lie on it (hold3857, an HB4xp67 of 71 ps, and four BUFx2 of 21 to 38 ps), about 190 ps in all, inserted for the hold of other paths that share these nets. The eco stage's setup repair would normally take that back, and a hold repair that kept off setup-critical nets would avoid it.

Own checks
==========

==========================================  ===================================================
Check                                       Result on R15 and T27
==========================================  ===================================================
flat timing func SS                         setup -12.1 ps (FAIL), hold +19.4 ps
flat timing func FF                         setup +223.4 ps, hold +1.3 ps
lane pins' clock at FF                      121.8, 123.0, 124.4, 115.6 ps (u_lane0 to u_lane3)
lane boundary skew at SS                    48.2, 47.7, 47.3, 34.7 ps (FAIL over 45 ps)
lane boundary skew at FF                    25.8, 30.8, 26.3, 17.9 ps
SLVT share                                  0 of 85,922 cells
floorplan                                   PASS at both levels
scan shift                                  PASS, 4 lane chains over 740 edges, 21 top chains
                                            over 1,331 edges
four-state after reset                      PASS, lane 444, top 550 and 52 samples
==========================================  ===================================================

The flat check stops at its first failing corner in ``make check-flat``, so the FF corner was run on its own (``CORNER=FF MODE=func``). Mode shift was not run in the flat check.

Repeat check
============

Every stage of both levels was run a second time on eight threads from the build's saved input with ``make repeat LEVEL=... STAGE=...``, as soon as the build had written it, and every one wrote the build's files: the lane's synth, scan, floorplan, macros, pins, pdn, global, stitch, repair, placed, cts, grouted, routed, eco, final, gds and views stages, and the top's synth to routed, eco, final and gds stages (the top's eco stage of commit 45dc9d4). The lane's eco stage also ran three times in the build itself, at commits 67c1121, 436b571 and 13c62d8, and wrote the same database each time (md5 7f37eaf7). The first repeat of the lane's eco stage was run with ``BUILD`` given as the absolute path and differed from the build's database in the 17 bytes that hold the extraction rules' path, while the DEFs agreed; with ``BUILD=build`` it passed. On release 1.0's scripts the top's clock tree stage failed the check (flow manual, section Repeat check).

Stage times
===========

==========================  ============  ============
Stage                       Lane (R15)    Top (T27)
==========================  ============  ============
synthesis to placed         2 min         3 min
clock tree                  1 min         1 min
global route                1 min         9 min
detailed route              14 min        27 min
eco                         15 min        1 min (no repair)
final, GDS, views           1 min         2 min
sign-off                    17 min (S26)  20 min (S25)
==========================  ============  ============

Hand-off
========

``make handoff THREADS=4`` on R15 and T27, the unrepaired top, wrote every view and read each back in about 4 minutes (``handoff: PASS, views in build/handoff``). The views are those of a top that is not signed off.

Not run
=======

The top's release run was not made, since it cannot pass. The flat check's mode shift was not run. ``make repeat-all`` was not run as one command; its stages were run one at a time as listed above.
