===========
Integration
===========

The top ``frx_top`` places four copies of the hardened ``frx_lane`` (u_lane0 to u_lane3) in a row along its south edge, with the top's own logic and SRAMs in the strip above them. Each lane is joined to the top through its abstract, its timing views and its GDS, and the top never sees the lane's netlist.

Placement
=========

Every lane pin is on M5, at the north or south edge. A lane is placed so that the position on the M5 track pitch which most of its pins share falls on the top's M5 tracks (0.012 um plus a multiple of 0.048 um), because pins off the tracks leave the router few access points. The lane's width is no multiple of the pitch, so the mirrored lanes u_lane2 and u_lane3 take a different offset from the others.

Every lane pin and obstruction must also lie inside the lane's die. A clk_char pin that stands out of the north edge (0.096 um in one build) raises the abstract's blanket obstruction on M1 to M6 with it and buries the other north pins, and the router then finds no access point for some of them (DRT-0073 on align_clear).

Supply
======

The top has one supply pair, VDD and VSS, on bumps over the whole die. The grid runs from the bumps down through an M9 and M8 mesh to M7 straps, which join the lanes' M6 pins and the M6, M5 and rail grid of the strip and the south row.

=======  ========  =========  ========================================================
Layer    Width     Pitch      Where
=======  ========  =========  ========================================================
M1, M2   0.018 um  0.54 um    rails of every row of the top
M5       0.12 um   5.184 um   strip and south row, over the SRAMs' M4 pins, between lane pin tracks
M6       0.288 um  5.184 um   strip and south row
M7       0.544 um  10.8 um    whole die
M7       0.544 um  2.16 um    over each lane, a VDD and VSS pair centred on the lane
M8, M9   1.6 um    5.4 um     whole die, VDD and VSS 0.8 um apart
=======  ========  =========  ========================================================

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um, in the lanes' grid as well as the die's, and those from M8 to M9 a cut pitch of 0.114 um, because the default arrays break the cut spacing rules. The kit's technology LEF gives M8 and M9 no resistance, which stops every drop analysis, so the power grid stage sets them to 8.4e-3 and 8.9e-3 kohm/um from the extraction rules. The setting is kept in the database for the later stages.

Supply pins
-----------

=========  ========  =====  ==============================================================
Pin        Level     Layer  Shapes
=========  ========  =====  ==============================================================
VDD, VSS   frx_lane  M6     every M6 strap of the lane, 147.6 um long at a 5.4 um pitch
VDD, VSS   frx_top   M9     one shape a bump, the part of its M9 strap under the pad
=========  ========  =====  ==============================================================

The top's pins add no metal. Each is the length of an existing M9 strap under a 16 um pad, clipped where the strap ends under the outer rows, so a pad never spans the two nets.

Bumps
-----

The bumps stand on a square grid of 30 um, centred on the die, with VDD and VSS in a checkerboard. Each bump is then moved in x onto the nearest M9 strap of its own net, which is at most 2.7 um away.

==================  ==================================================
Quantity            Value
==================  ==================================================
pitch               30 um in x and y, 42.4 um between bumps of one net
pad                 16 um
grid                21 columns by 4 rows, 42 VDD and 42 VSS bumps
first bump          9.231 um, 16.965 um from the die's lower left, VDD
net of a bump       VDD where column + row is even, else VSS
sign-off sources    four points a bump on its strap, 4 um apart
==================  ==================================================

``flow/frx_top/pdn.tcl`` writes the sources to ``build/frx_top/bumps.toml`` and stops when they differ from the ``[power]`` sources of ``signoff/frx_top.toml``, so a changed grid or pitch can't leave sign-off feeding the grid at old places.

Bump pitch and mesh
-------------------

The pitch and strap sizes follow from the power density. The grid was sized before sign-off gave any power, from an estimate made with OpenROAD at TT on the placed databases, with an activity of 0.2 on every input and 1.5 mW added for each SRAM as sign-off does. The lane's own sign-off run has since given 11.8 mW a lane on its workload, so the estimate below is about four times too high for the lanes. The top's own figure still comes from the estimate.

=========================  ==========  =================================
Part                       Power       Note
=========================  ==========  =================================
one lane, cells            35.5 mW     11,716 cells, 2,557 flops
one lane, SRAMs            15.0 mW     Liberty's 9.0 mW and 4 x 1.5 mW
four lanes                 202.0 mW
top, cells                 30.4 mW
top, SRAMs                 29.3 mW     Liberty's 17.3 mW and 8 x 1.5 mW
die                        261.7 mW    3.41 W/mm2 over 0.0766 mm2
=========================  ==========  =================================

Inside a lane the density is 6.1 W/mm2. The limit of 1.9% of the 0.7 V supply leaves 13.3 mV from a bump to any cell or lane pin. On a 30 um checkerboard each VDD bump feeds 1,800 um2, or 8.8 mA on average and 15.7 mA over a lane. The M8 and M9 straps of one net form a sheet of 0.401 x 5.4 / 1.6 = 1.35 ohm a square on each layer. For a bump of that current spreading over a disc of radius 23.9 um from a pad of radius 8 um, the mesh drops R I / 2 pi x (ln(23.9 / 8) - 0.5), that is 2.0 mV, so the mesh itself takes a small part of the budget.

The larger part lies under the mesh. Sign-off draws the current of a macro at the middle of each of its supply shapes, so all of a lane's current leaves the top's grid at ten points on the lane's centre line, about 7 mA at each. Only the M7 straps next to that line and their V6 arrays of six cuts carry it. The M7 pair over each lane's centre line and the dense M7 over the lanes are there for that reason. The drops below were solved by OpenROAD with sign-off's layer resistances and feed points, on the placed top.

========  ============  ===========  ==========  ============
Bumps     M8, M9 pitch  M7 on lane   Lane power  Drop on VDD
========  ============  ===========  ==========  ============
40 um     10.8 um       none         50.5 mW     7.8%
40 um     10.8 um       10.8 um      50.5 mW     6.3%
40 um     10.8 um       5.4 um       50.5 mW     5.9%
30 um     10.8 um       5.4 um       50.5 mW     4.8%
30 um     10.8 um       2.16 um      50.5 mW     4.2%
30 um     5.4 um        2.16 um      50.5 mW     2.7%
20 um     5.4 um        2.16 um      50.5 mW     2.1%
30 um     5.4 um        2.16 um      25.0 mW     1.35%
30 um     5.4 um        2.16 um      11.8 mW     1.05%
========  ============  ===========  ==========  ============

Once the lanes dominate, a pitch of 20 um gains only 0.6 points over 30 um, which keeps room for 16 um pads. With a 30 um pitch the top meets 1.9% for lanes of up to about 35 mW each. At the 11.8 mW of the lane's sign-off run the drop is 1.05%, with the top's cells and SRAMs still at their estimate of 59.7 mW. The limit inside a lane (0.6%) comes on top of the figure here.

Lane power
----------

The top's drop analysis loads each lane with the power of the lane's own sign-off run (``power_mw`` in ``build/signoff/frx_lane/report.json``). Sign-off does so because ``signoff/frx_top.toml`` gives no ``power.macro_mw`` for frx_lane and the lane's Liberty has no internal power. That run must have passed on the same GDS and RTL as the top's.

Clock
=====

clk_char enters at the middle of the south edge, between u_lane1 and u_lane2, where the lane channel has no rows. The tree is built in ``flow/frx_top/cts.tcl``, with clock wires estimated on M5.

#. The SRAM clock pins and the lanes' clk_char pins are taken off their nets, so that the tree builder sees only the top's registers and clock gates. The eight SRAM gates, which then drive nothing, are sized up to ICGx4.
#. The tree is built, and its root buffers are moved to the middle of the strip. The trunk from the port crosses the channel as a wire.
#. The four lanes' clk_char pins are joined to the port's net behind a buffer of their own, at the middle of the strip's south edge, so that they never load the register tree's roots. Long wires are then buffered.
#. The SRAM clock pins return to their gates, which hang on the register tree.

The tree builder pads a gate whose SRAM is held off with delay buffers, about 450 ps at SS, as if it were a sink with no latency below it. Every delay buffer that feeds only such gates is bypassed again once the tree is built, so the SRAM clock leaves its gate at the register tree's depth.

The SRAM gates are sized up because an ICGx1 drives the SRAM's 25 fF clock pin with a slew of 235 ps at SS and clocks the SRAM about 190 ps after the registers that drive its address and data pins. With ICGx1, 15 SRAM inputs still missed hold at FF after the repair that follows the tree. With ICGx4 the slew at the SRAM clock pins is 64 ps at SS, the SRAM is clocked 90 ps earlier, and every SRAM input meets hold after that repair.

Each lane's registers see the arrival at its clk_char pin plus the lane's insertion delay, which is the ``max_clock_tree_path`` rise value of the pin in the lane's SS view. The top registers that face a lane are those that capture a lane output or launch a lane input, scan ports aside. After the tree is built, the arrivals are balanced at SS in two steps, each by BUFx2 buffers added one a round.

#. A lane whose registers lie more than 10 ps ahead of the latest lane's gets a buffer on its clk_char pin, for at most 12 rounds.
#. The mean arrival of the facing registers must lie within 10 ps of the lanes' mean. The top's roots are delayed as a whole, by buffers between the port and the roots, or the lane branch is delayed if the lanes are early, for at most 16 rounds.

The whole top tree is moved rather than the facing registers alone, because delaying only those registers moved their paths to the rest of the top apart by the same amount and left hold misses that repair could not mend.

The maximum clock tree path is the lane's latest register, about 60 ps after the mean of its registers, so on the routed top the facing registers came 22 to 46 ps after the lanes' registers in flat timing. The eco stage corrects this after routing. It delays the lane branch by BUFx2 cells ahead of its root buffer until the facing registers' mean late arrival is within 10 ps of the lanes' pins plus the middle of the view's minimum and maximum clock tree paths, 215.1 ps at SS. In run T13 it added two, and the boundary skew came to at most 14.2 ps at SS and 19.9 ps at FF in flat timing on sign-off run S10.

Boundary timing
===============

The lane's port budgets are derived in the Flow document, section Lane port budgets. They count from the mean clock arrival at the lane's registers, and the top's from that at its own, so the two levels agree only while the facing registers are balanced as above. Sign-off times the top with the lanes' Liberty and does not compare the budgets of the two levels.

Hand-off views
==============

========================================  ============================================  ===================================
View                                      Written by                                    Read by
========================================  ============================================  ===================================
``build/frx_lane/views/frx_lane.lef``     write_abstract_lef in the SS session          every top stage, the GDS stream
``build/frx_lane/views/frx_lane_SS.lib``  write_timing_model, one corner a session      every top stage, the clock tree
``build/frx_lane/views/frx_lane_TT.lib``  as above                                      sign-off, typical corner
``build/frx_lane/views/frx_lane_FF.lib``  as above                                      repair and sign-off, fast corner
``build/frx_lane/final.gds``              the lane's own stream                         the top's stream, as cell frx_lane
``build/signoff/frx_lane/report.json``    the lane's sign-off run                       the top's checks levels and ir
========================================  ============================================  ===================================

The views are written from the lane's final database with ``constraints/frx_lane_view.sdc``, which leaves clk_char undriven, because write_timing_model would add the driver's delay to every arc. Each corner is written in a session of its own, since a session with several corners gives every view the slow clock-to-output. The top must be rebuilt from its scan stage whenever the views change, because the lane's abstract is stored in the top's database when the netlist is first read, and read_db drops every LEF read before it. make does so, since the views are inputs of every stage.
