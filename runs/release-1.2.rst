=================
Release 1.2 build
=================

Release 1.2 mends three faults of release 1.1 that show at the ports with legal input: the lane's lock rule, the aligner's drain after align_clear and the frame map's use of TILE (commit d67359c). The change adds no pipeline stage and no latency, but it touches both levels, so both were laid out again from the RTL. No ECO script or metal change was written for the routed release 1.1 layout.

Runs R18 (lane) and T34 (top) are one ``make signoff THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record`` at commit d67359c in a fresh clone with an empty build folder, on a new machine of 15 cores and 47 GiB, every stage on eight threads. It ran from 00:53 to 04:11, 3 hours 18 minutes, and stopped in the own checks at flat timing (below). The lane's record run S38 and the top's S39 gave SIGNOFF PASS. The clone's folder has no lock list beside it, so both record runs report the lock check as not applicable::

    SIGNOFF PASS frx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The release runs S40 (lane) and S41 (top) were run on the same folder after the clone was brought to commit 9645a45, which adds the directed tests, documents and an emptied open-items list and changes no RTL, constraint or flow script, with the lock list in reach. Both gave SIGNOFF PASS::

    SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The faults
==========

=========================================  ======================================================  ====================================
Fault                                      Mend                                                    Test
=========================================  ======================================================  ====================================
A lane locked to a false SR in mid-group   A locked lane takes its group phase from an SR at an    ``check_directed lock_phase``
expects SR where SSB comes. Misses and     SSB position when the last expected SR position of
hits alternate, so lock never drops and    the lock held no SR (``sr_missed`` in
the descrambler never runs in step.        ``frx_lane_input``)
An align_enable write just before the      The drain is six cycles (``IGNORE_TIME``, a 3-bit       ``check_directed align_drain``
late lane's marker: the lane restarts at   count), exactly the pulses sent before the lanes'
that marker, its lane_sb_seen falls in     buffers received the clear
the 16-cycle drain, and it overflows.
A TILE write while comparing gives one     ``map_pitch`` is registered in the tile stage with      ``check_directed tile_write``
pixel word the old tile_h and the new      ``tile_w`` and ``tile_h`` (8 flops)
map_pitch (word 90 in place of 0 or 122,
dropped as an overrun).
=========================================  ======================================================  ====================================

The drain follows from the pipes. With clear_source high in cycle c, align_clear is at the lane ports in c + 2 and at the buffer's write side in c + 3. A marker that reaches the buffer by c + 2 is reported at the aligner by c + 6, and one that reaches it from c + 4 from c + 8. A lane_block_done whose result was due in c + 3 is cut by the decoder's flush, so block reports from before the clear also end by c + 6. The aligner listens again from c + 7.

The lock rule keeps its promise for a lane in the right phase: a damaged SR position sets the flag, but on a clean link no SR then comes at an SSB position, and an SR at an SSB position after a good SR is one marker miss. A lane that locked off phase finds its first expected SR position within three super-blocks of locking and the true SR within three more.

Directed tests
==============

``checks/check_directed.sh`` (commit 889b058) runs the three cases at the top's ports. On the RTL, side by side in Icarus:

===========  =====================================  =====================================================  =======
Case         d67359c                                RTL before it (``directed_before_fix.patch``)          Time
===========  =====================================  =====================================================  =======
lock_phase   PASS, super-blocks 17 to 22 whole      FAIL, 0 of 12,048 aligned words intact                 41 s
align_drain  PASS at offsets -3 to 14               FAIL, lane 2 overflows at offset 1 (1 to 9 fail)       54 s
tile_write   PASS, 1,536 counts, no overrun         FAIL, 1,532 counts, STATUS bit 6 set, 2 pulses of 15   118 s
===========  =====================================  =====================================================  =======

On the final netlists of R18 and T34 (``NETLIST=1``, Icarus with cell models from the kit's Liberty) all three passed, in 23, 27 and 39 minutes side by side beside the sign-off runs::

    check_directed: lock_phase PASS 1377s, align_drain PASS 1611s, tile_write PASS 2359s (netlists)

That check was added to ``make signoff`` after the build's commit, so it ran by hand on the build's netlists. The locked bench's twelve runs, the latency run among them, passed on the RTL, on the synthesized netlists and on the final netlists in S38 and S39 (bench and gatesim), so every latency of the specification is unchanged.

The lane
========

R18 took 47 minutes from the kit to its views (detailed route 21 minutes with no marker, eco stage 20 minutes in one round). The lane adds one flop and a few gates to its input unit.

====================================  ==============  ==============
Figure                                S33 on R17      S38 on R18
====================================  ==============  ==============
setup at SS                           +27.2 ps        +30.8 ps
hold at FF                            +11.2 ps        +11.5 ps
synthesized cells                     12,015          12,040
placed and routed cells               15,179          15,138
cell area                             2,264.6 um2     2,262.0 um2
clk_char port skew at SS              17.2 ps         26.3 ps
register clock pin slew at TT         36.2 ps         29.4 ps
data pin slew, worst at SS            219 ps          281.9 ps
coverage, lines and branches          99.63%, 98.97%  99.27%, 98.50%
mutants, all and control              93%, 95%        93%, 95%
power on the workload at TT           11.58 mW        11.59 mW
IR drop, worst rail                   0.25%           0.15%
DRC and LVS                           pass            pass
====================================  ==============  ==============

The top
=======

T34 took 2 hours from synthesis to GDS: placement 3 minutes, clock tree 1, global route 10, detailed route 32, eco stage 70 (two rounds), final stage and GDS 3. The global route ended with no overflow after one extra iteration (T30: 198) and 291,768 um. The stages read:

===================  ==========  ==========
Stage                SS setup    FF hold
===================  ==========  ==========
clock tree           +3.3 ps     +5.6 ps
global route         +11.5 ps    +10.0 ps
routed               +16.9 ps    -3.0 ps
eco round 1          -5.4 ps     +11.7 ps
eco round 2          +11.3 ps    +10.3 ps
===================  ==========  ==========

Round 1 split 19 nets over 256 ps and added 96 hold buffers, and its reroute left four endpoints of u_capture at up to -5.4 ps. Round 2 sized one cell up, split three nets and ended clean, with no leaf buffer moved or sized. Every clock gate pin read 55.7 ps or less at SS (u_refgen/u_row_table/u_low/u_gate/u_icg/CLK, 62.8 ps on T32, read 51.1 ps at the clock tree stage), so the open-items row for it was removed.

=================================  ==============  ==============
Figure                             S34 on T33      S39 on T34
=================================  ==============  ==============
setup at SS                        +5.6 ps         +12.2 ps
hold at FF                         +12.9 ps        +10.3 ps
synthesized cells                  22,504          22,495
placed and routed cells            26,483          26,184
cell area                          3,999.2 um2     3,970.6 um2
clk_char port skew at SS, TT, FF   23.8, 21.5,     31.0, 19.6,
                                   20.2 ps         16.3 ps
register clock pin slew at TT      47.4 ps         45.5 ps
data pin slew, worst at SS, FF     263.4, 273.8    255.5, 229.3
                                   ps              ps
coverage, lines and branches       99.67%, 99.15%  99.51%, 98.95%
mutants, all and control           90%, 95%        90%, 95%
power on the workload at TT        68.65 mW        68.73 mW
IR drop VDD, VSS                   0.62%, 0.77%    0.62%, 0.73%
wire length                        -               244,910 um
DRC and LVS                        pass            pass
=================================  ==============  ==============

Own checks
==========

The floorplan check passed on both final layouts, scan shift passed (lane 4 chains over 740 edges, top 21 chains over 1,333 edges) and four-state passed. The flat timing check failed at SS in mode func, and ``make signoff`` stopped its loop of corners there. ``make check-flat`` now runs every corner and mode before it fails, and on the build's files it gave (3 minutes on eight threads)::

    check_flat_timing func SS: worst setup slack -9.4 ps, worst hold slack 31.2 ps
    check_flat_timing func SS: FAIL setup slack -9.4 ps
    check_flat_timing shift SS: worst setup slack 420.5 ps, worst hold slack 31.2 ps
    check_flat_timing func FF: worst setup slack 195.1 ps, worst hold slack 10.3 ps
    check_flat_timing shift FF: worst setup slack 609.1 ps, worst hold slack 10.3 ps

The three failing paths run from cap_ready to cap_data[18], [26] and [29] of u_capture::

   418.62  418.62   clock network delay (propagated)
   405.00  823.62 ^ input external delay
    24.65  849.71 ^ input2402/Y (BUFx2_ASAP7_75t_L)
    15.68  865.39 v u_capture/_3835_/Y (NOR2x1_ASAP7_75t_L)
    82.66  948.05 v u_capture/hold3990/Y (HB4xp67_ASAP7_75t_L)
    66.12 1014.18 v u_capture/place2014/Y (BUFx5_ASAP7_75t_L)
    66.43 1080.61 v u_capture/slew_split_1_8_5741/Y (BUFx10_ASAP7_75t_L)
   ...
   347.20 1247.20   clock network delay (propagated)
             -9.37   slack (VIOLATED)

The SDC counts port budgets from the mean clock arrival at the registers, through a reference pin at that arrival. In sign-off only the top's own registers count, and the reference (u_capture/entries[176]/CLK) is at 397.0 ps at SS with the late derate. The flat design also counts the lanes' 10,232 registers, clocked later, and puts the reference at 418.6 ps, 21.6 ps later. The path is sign-off's worst top path (+12.2 ps in S39), so the later reference leaves it at -9.4 ps. It carries an 82.7 ps hold buffer (u_capture/hold3990). On T33 the same check passed at +5.6 ps at SS. The miss is listed in ``tb/pending`` as ``flat_setup_ss``. The fix at its own depth is to balance the top's port registers, and to repair port paths, against the flat mean (the clock tree stage balances them against the top's own registers, and the eco stage repairs against sign-off's reference); it would change the top from its clock tree stage on, and was not made.

``make handoff THREADS=4`` passed on the build's folder in 258 s, its timing models within 17.4 ps of flat timing without derates (hold of apb_inputs at SS), against its 30 ps.

Lane boundary at SS: skew 16.1, 29.6, 10.4 and 8.8 ps (release 1.1: 18.0 to 31.9), lane pins' clock at FF 126.8, 130.8, 118.9 and 116.8 ps, SLVT 0 of 86,732 cells.

Own checks after the build
==========================

Commits 49e9c6e to 83df275 change own checks only: one script writes the gate-level models of the scan shift and directed netlist checks (``checks/cell_models.sh``, whose models equal those written before byte for byte), the case generator writes every case through one writer (``--check`` gives the committed files byte for byte), and the directed bench builds its trigger selects from named event codes. On the build's files at 49e9c6e, ``make check-scan`` passed (4 and 21 chains) and the directed netlist run passed again::

    check_directed: lock_phase PASS 1332s, align_drain PASS 1592s, tile_write PASS 2360s (netlists)

At 83df275 the RTL runs passed and the pre-mend patch failed all three, as before.

Not run
=======

- ``make repeat`` on any stage of R18 or T34, and ``make repeat-all``. Release 1.1's repeat checks cover the same scripts, and only the RTL changed.
- The directed tests on the RTL before the mend as netlists.
