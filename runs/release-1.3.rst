=================
Release 1.3 build
=================

Release 1.3 lays the top out again from its clock tree stage so that its port paths meet their budgets in flat timing as well as at sign-off. The RTL, the constraints, the lane and every stage of the top up to placement are those of release 1.2. Run T35 is ``make top THREADS=8`` at commit e52061d in the release 1.2 build folder, which rebuilt the top's clock tree stage and every stage after it, since their scripts had changed, and no other stage, since the rest hash the same. The lane R18 was signed off again in S42 and the top in S43, both SIGNOFF PASS with ``--record``. The release is signed off on the build from an empty folder at the end of this record (R19, T37, S46 to S49), which wrote the same layouts::

    SIGNOFF PASS frx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Cause
=====

The SDC counts every port budget from the mean clock arrival at the registers (``at_mean_arrival`` of sign-off's ``sdc.tcl``). At the top, sign-off reads the lanes through their views, so the mean covers the top's 4,929 clk_char registers only. Flat timing of both levels counts the lanes' 10,232 registers as well, and they stand later than the top's, so every budget starts later there. On T34 the flat check failed on three cap_ready paths::

    check_flat_timing func SS: FAIL setup slack -9.4 ps

The clock tree stage balanced the port registers, and the eco stage repaired the port paths, against the top's own mean. The gap between the two means also grows after the tree is built. The tree stage balances the lanes against the top registers that face them on placement estimates. Those put the top's register tree 46 ps slower than it routes at u_capture/cap_data[18], most of it in the port's own net (about 12 ps), the root delay cells (about 8 ps) and 2 to 5 ps in most BUFx12 stages, and the lanes' clock pins only 24 ps slower, because the lanes' branch is four BUFx12 stages on long wires whose delay the estimate gets nearly right. The same points of T35, read at SS with the late derate, at the clock tree stage and on the routed layout (the two clock pins after the eco stage's first round, which changed no clock cell):

=============================================  ================  ========
Point                                          Tree estimate     Routed
=============================================  ================  ========
u_capture/cap_data[18] clock pin               445.4 ps          399.5 ps
u_lane0/clk_char                               238.1 ps          214.2 ps
top mean, midway between early and late        411.6 ps          369.6 ps
flat mean less top mean, SS                    10.2 ps           20.8 ps
=============================================  ================  ========

Mend
====

``flow/frx_top/ports.tcl`` forms the flat design's mean from the top's registers, as the SDC measures them, and each lane's 2,558 registers at its clock pin's arrival plus the mean latency that the lane's views stage writes. The clock tree stage delays each port register that stands more than 15 ps ahead of that mean, in place of the top's own. The eco stage measures both means on the extracted layout and reads the SDC again with each clk_char input's longest delay and each output's shortest counted from the later one, and each input's shortest and each output's longest from the earlier, so that every port path is repaired against both. A trial on T34's routed layout showed the repair could close it::

    ports: clk_char port budgets also counted from the flat reference, 20.5 ps later for setup and 17.2 ps for hold
    routed, flat reference: SS setup wns -1.5 tns -1.5 hold wns 17.0 ps
    after setup repair: SS setup wns 12.9 tns 0.0 hold wns 17.0 ps

T35's clock tree stage delayed eight port registers where T34's delayed seven, and left the rest as T34's did. Its eco stage ran two rounds against both references::

    ports: SS clk_char mean arrival 369.6 ps over this level's 4929 registers, 390.4 ps over the flat design's 15161
    routed: SS setup wns 1.0 tns 0.0 hold wns 19.1 ps
    eco round 1: SS setup wns -12.5 tns -30.7 hold wns 31.3 ps
    eco round 2: SS setup wns 7.5 tns 0.0 hold wns 28.8 ps
    eco round 2: FF setup wns 202.2 tns 0.0 hold wns 11.8 ps

Results
=======

============================================  ==========================  ==========================
Figure                                        T34 (release 1.2)           T35 (release 1.3)
============================================  ==========================  ==========================
flat setup, SS func                           -9.4 ps (FAIL)              +7.8 ps
flat setup, SS shift                          +420.5 ps                   +420.8 ps
flat hold, FF func and shift                  +10.3 ps                    +11.5 ps
lane boundary skew, SS                        8.8 to 29.6 ps              8.1 to 30.4 ps
lane boundary skew, FF                        4.8 to 25.7 ps              3.5 to 26.3 ps
sign-off setup, SS (worst path)               +12.2 ps (cap_ready)        +21.9 ps (u_frame_map)
sign-off cap_ready to cap_data[18], SS        +12.2 ps                    +29.1 ps
sign-off hold, FF                             +10.3 ps                    +11.8 ps
port skew, clk_char, SS / TT / FF             31.0 / 19.6 / 16.3 ps       31.6 / 19.9 / 15.9 ps
placed cells, cell area                       26,184, 3,970.6 um2         26,197, 3,971.6 um2
power on the workload, TT                     68.73 mW                    68.74 mW
IR drop, VDD / VSS                            0.62% / 0.73%               0.62% / 0.73%
============================================  ==========================  ==========================

The flat figures are ``make check-flat`` on the final netlists and sign-off's parasitics of R18 and T35 (S42, S43). The cap_ready paths keep the hold cell u_capture/hold3991 (HB4xp67) on their trunk, which serves skid_valid's hold at FF, and meet their budgets with it.

A trial that failed
===================

T36 added to the eco stage a balance of the lanes against their facing registers on the extracted layout, with one BUFx2 at the top's roots while the lanes stood more than 10 ps late. On the layout after T35's first round it took the lanes from 12.0 ps late to 0.5 ps early and the gap between the means from 21.3 to 13.9 ps, since the facing registers stand about 25 ps after the top's mean. Run from T35's routed layout, its first round inserted 1,597 hold buffers and stopped in the placement check::

    [INFO RSZ-0032] Inserted 1597 hold buffers.
    [WARNING DPL-0006] Site aligned check failed (1).
     clk_char_roots_eco_0_delay4359
    [ERROR DPL-0033] detailed placement checks failed.

The repair ran after an insert_buffer on the clock, which leaves the resizer on wire-load models for the changed nets, and the new root buffer was placed off the site grid in the channel at the port. The balance was taken out (commit 5c5fdba), and T35 stands.

Checks
======

The ``--release`` runs S44 (lane) and S45 (top) ran on this build at commit 5c5fdba, whose flow files are those of e52061d, with the lock list in reach::

    SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks ran on the same build: ``make check-layout`` (floorplan PASS at both levels), ``make check-scan`` (PASS, 4 and 21 chains), ``make check-four-state`` (PASS), ``make check-flat`` (PASS at SS and FF in both modes) and ``make check-directed-netlist``::

    check_directed: lock_phase PASS 1355s, align_drain PASS 1642s, tile_write PASS 2540s (netlists)

``make handoff THREADS=4`` rebuilt and read back every view (``handoff: PASS``, 303 s).

The lane's mutant figure is 90% in S42 and S44 against 93% in S38 on the same RTL and draw. Mutant 5 (bit 1 of ``miss_count + 2'd1`` inverted in ``frx_lane_input.v``) was proved equivalent in S38 in 15.3 s, and in S42 its proof reached sign-off's CPU limit of 20 s on a machine that was running the top's eco stage beside it, so it counts as surviving. ``make repeat LEVEL=frx_top STAGE=cts`` and ``STAGE=eco`` wrote T35's clock tree and eco databases again byte for byte (2 and 92 minutes on eight threads, the second beside CI). CI (``.ci/run`` from a fresh clone with an empty HOME) passed at commit a132a9c in 24 minutes, beside the eco repeat, against an aim of 20.

Commit 3fd61c5 lets the clock tree stage read the lane's mean latency through ``lane_view_latency`` of ``flow/frx_top/ports.tcl`` in place of a second parser of the same file. ``make top THREADS=8`` then ran the clock tree stage alone, which wrote T35's ``cts.odb`` byte for byte, so every later stage kept its hash.

Build from an empty folder
==========================

The build above is release 1.2's build folder brought forward, so release 1.3 was built again by one ``make signoff THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record`` at commit 247df6a, in a fresh clone with an empty build folder and the lock list in reach. It ran from 13:24 to 16:55 (12,658 s) and ended with status 0::

    SIGNOFF PASS frx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check_floorplan frx_lane: PASS
    check_floorplan frx_top: PASS
    check_scan_shift frx_lane: PASS, 4 chains over 740 edges
    check_scan_shift frx_top: PASS, 21 chains over 1333 edges
    check_four_state frx_lane: PASS, 444 samples
    check_four_state frx_top: PASS, 550 clk_char and 52 pclk samples
    check_flat_timing func SS: worst setup slack 7.8 ps, worst hold slack 28.8 ps
    check_flat_timing shift SS: worst setup slack 420.8 ps, worst hold slack 28.8 ps
    check_flat_timing func FF: worst setup slack 202.5 ps, worst hold slack 11.5 ps
    check_flat_timing shift FF: worst setup slack 609.4 ps, worst hold slack 11.5 ps
    check_directed: lock_phase PASS 865s, align_drain PASS 971s, tile_write PASS 1234s (netlists)
    make signoff rc=0 elapsed=12658 s

The lane R19 took 53 minutes from synthesis to its views (detailed route 24, eco stage 22). The top T37 took 1 hour 52 minutes from synthesis to GDS (global route 10, detailed route 31, eco stage 62 in two rounds), and its sign-off S47 19 minutes. The own checks took 26 minutes, most of it the directed tests on the netlists. Every stage database, netlist, DEF and scan list of both levels (42 files) and the lane's LEF, Liberty and latency files equal those of R18 and T35 byte for byte. The GDS files differ only in the dates of their library and cell header records, which a comparison that blanks those records shows.

The eco stage of T37 printed T35's lines::

    eco round 1: SS setup wns -12.5 tns -30.7 hold wns 31.3 ps
    eco round 2: SS setup wns 7.5 tns 0.0 hold wns 28.8 ps
    eco round 2: FF setup wns 202.2 tns 0.0 hold wns 11.8 ps

Every item that S46 to S49 report, figures and worst paths included, reads as in S42 to S45, except the lane's mutant figure. Lane mutant 5 was proved equivalent in S46 in 14.0 s of CPU, so that figure is 93% (28 of 30 caught, one equivalent, one set aside), as in S38. ``--release`` then ran on the same build at the same commit, S48 for the lane beside the top's sign-off and own checks, and S49 for the top::

    SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff THREADS=4`` on the build rebuilt and read back every view::

    handoff_timing model FF: PASS
    handoff: PASS, views in build/handoff

It took 182 s. CI was not run on this build, since the commits after 247df6a change only the README, the documents and the run records.
