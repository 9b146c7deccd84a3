=================================
Top power grid and clock tree
=================================

Runs T0 and T1 took frx_top through its power grid, placement and clock tree with lane views made from the routed lane of run R3. Global routing then stopped at the pin access of one lane pin, so the top has no routed run yet.

Power grid
==========

The grid was sized by the project's own solver runs, set up like sign-off's IR check, on the placed top with each lane loaded at a first power estimate of 50.5 mW (cell power at an input activity of 0.2 plus 1.5 mW for each SRAM).

==========  ===========  ==============  =========  =======
Bump pitch  M8/M9 pitch  M7 over a lane  Lane mW    Drop
==========  ===========  ==============  =========  =======
40 um       10.8 um      none            50.5       7.79%
40 um       10.8 um      10.8 um         50.5       6.28%
30 um       10.8 um      5.4 um          50.5       4.81%
12 um       10.8 um      5.4 um          50.5       2.79%
30 um       5.4 um       2.16 um         50.5       2.69%
30 um       5.4 um       2.16 um         25.0       1.35%
==========  ===========  ==============  =========  =======

Sign-off draws each lane's current at the middle of each of its M6 pins, through one via array, so the local path at the lanes sets a floor that denser bumps cannot remove. The grid kept bumps on a 30 um checkerboard, an M8 and M9 mesh of 1.6 um straps at 5.4 um and an extra M7 pair over each lane's centre at 2.16 um. The lane's signed-off workload power is 11.6 mW, about a quarter of the estimate, and with it the same solver gives 1.05% on VDD and 1.04% on VSS against the top's 1.9%. That figure is the project's own estimate; sign-off has not measured the top.

Clock tree
==========

=======  ===================================================  ==========================================================
Trial    Method                                               Result
=======  ===================================================  ==========================================================
1        a root buffer placed before the tree                 the tree builder skipped the main net, 737 delay buffers
2        lanes left on the tree                               lanes and the 49 clock gates on one macro tree, 530 delay
                                                              buffers
3        only the registers facing a lane delayed to it       paths inside the top pulled apart, hold repair ran out of
                                                              buffers (RSZ-0060)
4        lanes evened on their own pins, whole top tree       facing registers within 10 ps of the lanes (457.6 against
         delayed from the port side                           464.3 ps)
=======  ===================================================  ==========================================================

Trial 4 still met RSZ-0060 in hold repair. The path report showed the SRAM clocks at 914 ps, behind 13 delay buffers that the tree builder had added in front of the SRAM clock gates: with the SRAM pins held off the tree, the gates look like sinks of zero latency. The hook now bypasses every delay buffer that feeds only such idle gates (27 of 43).

=====================  ==============  ==============
Figure (before repair) Before bypass   After bypass
=====================  ==============  ==============
SRAM clock at SS       914.1 ps        337.9 ps
SS setup / hold        -307.9 / -469.5 -34.5 / -167.0
=====================  ==============  ==============

After repair (run T1) setup at SS was +13.4 ps, hold -27.9 ps at SS and -42.0 ps at FF, with 725 hold buffers and endpoints left (RSZ-0064).

Global route
============

Global routing stopped at pin access on two lanes:

::

  [ERROR DRT-0073] No access point for u_lane0/align_clear

Lanes 1 and 3 became routable once each lane was placed so that its pins sit on the top's M5 tracks. u_lane0 and u_lane2 kept the fault, and shifting the lanes by 0.048 to 1 um changed nothing. The cause was not found in these runs.
