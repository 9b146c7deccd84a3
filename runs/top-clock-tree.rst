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

======================  ===============  ==============
Figure (before repair)  Before bypass    After bypass
======================  ===============  ==============
SRAM clock at SS        914.1 ps         337.9 ps
SS setup / hold         -307.9 / -469.5  -34.5 / -167.0
======================  ===============  ==============

After repair (run T1) setup at SS was +13.4 ps, hold -27.9 ps at SS and -42.0 ps at FF, with 725 hold buffers and endpoints left (RSZ-0064).

Global route
============

Global routing stopped at pin access on two lanes:

::

  [ERROR DRT-0073] No access point for u_lane0/align_clear

Lanes 1 and 3 became routable once each lane was placed so that its pins sit on the top's M5 tracks. u_lane0 and u_lane2 kept the fault, and shifting the lanes by 0.048 to 1 um changed nothing. The cause was not found in these runs.

Runs T2 and T3
==============

The pin-access fault was not in the lane's pins. The top's databases still held the lane abstract that was read at the scan stage at 06:08, because ``read_db`` keeps the abstract stored in the database, and the later runs restarted from the macros stage. In that old abstract clk_char stood 0.096 um out of the north edge and raised the blanket obstruction with it, burying the north pins. With the top rebuilt from scan on the current views, every lane pin was accessed and global routing finished with no overflow. The top must therefore be rebuilt from scan whenever the lane's views change.

The hold endpoints left after the tree were SRAM inputs and one scan link. Each SRAM clock gate was an ICGx1 driving the macro's 25 fF clock pin at 235 ps of slew, which clocked the SRAM about 190 ps after its address registers. The hook now sizes the eight SRAM gates to ICGx4 before the tree, which brings the slew to 64 ps and leaves no SRAM input short. The scan link from ``engine_pending[234]`` to ``byte_word[1]/SI`` crosses about 150 ps of skew between an early gated branch and a late leaf. A second hold repair on the saved clock-tree database closed it (SS +13.6 ps, FF +10.0 ps) in a probe, but it belongs in the common clock-tree stage, whose change rebuilds the lane, so it was not made.

=========  =====================  =========  ========  ========  ============
Run        Stage                  SS setup   SS hold   FF hold   Hold buffers
=========  =====================  =========  ========  ========  ============
T2         clock tree             +10.9 ps   -28.5 ps  -43.3 ps  288
T2         global route           -16.0 ps   +15.6 ps  -1.8 ps   334
=========  =====================  =========  ========  ========  ============

The setup miss at global route lies on ``g_bank[n].index`` to ``read_pending`` in the frame map, with hold buffers on the shared index net and about 35 ps of skew. Global route in a fresh session read -5.4 ps at SS and -0.6 ps at FF.

Run T3 routed the T2 database in detail with eight threads. The router's markers by iteration did not converge:

::

  9425 1264 880 45 35 31 31 30 30 30 30 30 30 30 31 31 31 31

The run was stopped after iteration 17, so the markers' types and places were never written, and the top has no final database, GDS or sign-off run. Not checked: the top's final timing, power, IR drop, DRC and LVS.
