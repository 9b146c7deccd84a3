=====================================
Top clock tree: hold buffers at gates
=====================================

Run T5 (commit f9f1010) inserted 4,698 hold buffers at the top's clock tree stage, for a top of about 16,000 instances. Three trials were run in a scratch copy of the build folder, three threads each: CG1 and CG2 changed the clock tree stage on T5's placed database, and CG3 stitched the chains again from T5's global placement in a new order and ran on to the tree. CG3 was adopted for the top.

Cause
=====

A count of the sinks behind each hold buffer of T5 showed that most of them feed scan inputs, the largest groups in the capture FIFO (825 sinks), the reference generator (661) and the frame map (198). A chain stitched by location runs through registers of several clock gates, and the tree builder leaves the gated branches ahead of the free register tree. The arrival at the registers of each gate at SS, after the tree and before the lane and root balancing, spread from 395 to 479 ps, with the capture FIFO's entry gates at both ends::

    u_capture/g_entry[4].u_gate/u_icg     64   395.4   399.4
    u_capture/g_entry[5].u_gate/u_icg     64   476.2   479.4

Every direct QN to SI connection between two such registers then misses hold by the skew, and at FF with the 10 ps repair margin even a skew of a few ps is enough, because the clock-to-QN of SDFHx1 is about 28 ps there.

Trials
======

CG1 put BUFx2 delay buffers on the clock pin of every gate whose registers' mean arrival was more than 10 ps ahead of the free registers' median at SS, one a round with the parasitics estimated again::

    cts: gates round 0, free registers at 400.1 ps, 35 gates early, widest gap 70.6 ps
    cts: gates round 3, free registers at 400.1 ps, 0 gates early, widest gap 11.6 ps

CG2 left the stage as committed and gave the tree builder ``-balance_levels``. Its tree and its figures were the same as T5's to the last digit.

CG3 left the tree alone and changed the chain order. Each chain still takes its band of the die by location, but visits the registers of one clock gate at a time (gates from west to east by their registers' mean position, each gate's registers nearest first), so a chain of about 1,230 registers has a few dozen links between gates in place of hundreds.

=====  ==================  ==================  ============  ==================
Trial  Hold before repair  Hold endpoints      Hold buffers  After repair (WNS)
=====  ==================  ==================  ============  ==================
T5     SS -73.5, FF -57.0  2,152               4,698         SS +8.8, FF +7.3
CG1    SS -31.0, FF -31.4  2,529               3,665         SS +11.6, FF +0.9
CG2    SS -73.5, FF -57.0  2,152               not run       not run
CG3    SS -53.9, FF -37.3  791                 1,510         SS +12.2, FF +8.1
=====  ==================  ==================  ============  ==================

CG1 saved about a fifth of the hold buffers but left FF hold 6 ps worse after repair. At FF a padded gate's registers still stood 43 ps ahead of an unpadded one's (``entries[452]`` clocked at 224.2 ps against ``entries[196]`` at 267.5 ps), because the padding is cell delay, which shrinks at FF, while the late branches are long M5 wires, which do not. Balancing at SS alone therefore moves the skew from one corner to the other.

Outcome
=======

The top's settings turn on the gate order (``scan_order_by_gate``), and the stitch stage keeps the location order where it is not set, so the lane, signed off with that order, is unchanged. CG3 cut the hold buffers by two thirds and left both corners better after repair than T5. A BUFx2 is 0.073 um2, so the 3,188 buffers saved are about 230 um2, about 5% of the top's cell area.

The skew between gated branches itself is unchanged. The hold buffers left are mostly on functional paths between gated and free registers (about 160 in front of D pins in the reference generator). Balancing the branches at both corners, for example by buffering long gate branches near their registers so that wire delay matches, was not tried.
