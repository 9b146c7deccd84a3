==========================
Top detailed route markers
==========================

Run T3 had stopped with 30 router markers that never cleared. Run T4 routed the same global-route database again with eight threads, with a marker report written after every iteration, to find them. The markers fell as before and held at 30 from the fourth iteration to the twelfth, where the run ended.

::

  9425 1264 45 35 30 30 30 30 30 30 30 30 30

The report of the fourth iteration named the cause. All but six markers sat on M5 at y = 60.85 um, which is 0.12 um above the lanes' north edge, and each paired a lane port net with VSS:

::

  violation type: Short
      srcs: net:lane_data\[14\] net:VSS
      bbox = (82.3200, 60.8490) - (82.3440, 60.8510) on Layer M5

=====================  =======  ===========================================
Marker                 Count    Place
=====================  =======  ===========================================
Short                  13       M5, lane north pins under an M5 strap
Lef58EolKeepOut        10       M5, the same pins
Metal Spacing          11       M5 at the same pins, and M2 at a frame map
                                bank's pins (4)
Lef58SpacingEndOfLine  1        M5
=====================  =======  ===========================================

A lane's signal pins stand on M5 at a 0.576 um pitch along its north edge, and each must leave the lane on its own M5 track. The strip's VSS and VDD M5 straps (5.4 um pitch) begin 0.12 um above the lanes, under the strip's lowest M6 strap, so every strap that fell on a pin's track closed the pin's only way out. The pitches do not divide, so in every lane some pins fell under a strap, and the router could not remove the short.

The fix puts each M5 strap pair midway between two pin tracks. The top's macro stage now moves each lane west, by less than one pin pitch, until the pins of all four lanes (two of them mirrored) share one position on the pin pitch. The power grid stage sets the strap pitch to nine pin pitches (5.184 um), takes the strap position from the lane pins by query, avoids the one position at which a lane's clock pin would fall under a strap, and stops if any M5 strap stands within one track of a lane pin after pdngen. The channels between lanes come to 4.05, 3.80 and 4.05 um.

The four M2 markers at the second frame map bank's pins were not addressed by this change. Whether they clear is shown by the next routed run of the top.

Run T5
======

The top was rebuilt from its scan stage on the lane views of run R6 with both changes (commit f9f1010). The clock tree closed at SS +8.8 ps and FF +7.3 ps, with 4,698 hold buffers against 288 in T2, and global routing finished with no overflow (SS setup +6.3 ps, FF hold -9.7 ps after repair). Detailed routing on eight threads then converged in four iterations and 38 minutes, with no marker left, so the frame map bank's M2 markers of T4 cleared once the lane pins could leave.

::

  9940 1072 562 9 0
  route: 0 DRC markers

==================  ============  ===========
Figure              T4            T6
==================  ============  ===========
Markers at the end  30            0
Iterations          12 (stopped)  4
Overflow            0             0
==================  ============  ===========

The detailed route is run T6 in the run table. Timed on the flow's own extraction, it gave SS setup +9.0 ps and FF hold -17.1 ps.

Not run yet on T6: the eco stage (hold at FF is under its 15 ps margin), the final database, the GDS and the top's sign-off. The rise in hold buffers at the clock tree was not analysed.
