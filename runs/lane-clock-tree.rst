================================
Lane clock tree and global route
================================

Runs C1 and C2 took frx_lane from placement through the clock tree to global routing. The tree was built with the four SRAM clock pins held off their wrappers' gate nets and reconnected afterwards, M5 clock wire resistance and capacitance, LVT buffers (BUFx4, BUFx8, BUFx12) and a 60 ps slew target at SS. Setup and hold were repaired with SS and FF loaded.

Run C1
======

Timing closed at both stages, but the run showed three faults in the flow.

::

  cts before repair: SS setup wns -47.4 tns -279.2 hold wns -58.8 ps
  [INFO RSZ-0046] Found 1144 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2381 hold buffers.
  cts: SS setup wns 13.3 tns 0.0 hold wns 21.8 ps
  global route: SS setup wns 3.8 tns 0.0 hold wns 22.0 ps
  global route: FF setup wns 368.8 tns 0.0 hold wns 7.7 ps

scan_en had no buffer tree. The slew at the scan flops' SE pins was 12.9 to 20.9 ns against a limit of 320 ps, because the resizer leaves a net under case analysis alone and repair never saw it. The repair stage now lifts the case analysis on scan_en around port buffering and design repair.

The clk_char pin, centred on the north edge, stood 96 nm outside the die (GRT-0036). The lane's pin script now forces pins to the die boundary.

Filler placement with the decap cells alone stopped on gaps of one site (DPL-0002). Decap and filler cells are now placed together ahead of detailed routing.

Most hold buffers sit on the SRAM inputs, which need 50 ps of hold while the macro clock arrives about 40 ps after the launching flops behind the wrapper's clock gate, and on scan paths between flops of different gated branches. They cost 4.1% of area.

Run C2
======

With the fixes, scan_en got a tree of 50 buffers, and global routing converged at 15% usage with no overflow.

::

  [INFO RSZ-0038] Inserted 50 buffers in 1 nets.
  [INFO RSZ-0032] Inserted 2486 hold buffers.
  cts: SS setup wns 13.9 tns 0.0 hold wns 25.6 ps
  global route before repair: SS setup wns -12.9 tns -49.6 hold wns 26.0 ps
  global route: SS setup wns 2.7 tns 0.0 hold wns 28.7 ps
  global route: FF setup wns 371.2 tns 0.0 hold wns 8.6 ps
  Total  844056  130185  15.42%  0 / 0 / 0

===========  ===========  ==========  =========  ==========  ===========
Run, stage   SS setup     SS TNS      FF hold    Overflow    Area (um2)
===========  ===========  ==========  =========  ==========  ===========
C1 cts       +13.3 ps     0           +8.3 ps    -           -
C1 grouted   +3.8 ps      0           +7.7 ps    0           -
C2 cts       +13.9 ps     0           +8.8 ps    -           4,408
C2 grouted   +2.7 ps      0           +8.6 ps    0           4,421
===========  ===========  ==========  =========  ==========  ===========

Timing closed at both corners with global-route parasitics, so detailed routing was started. FF hold stays a little under the 10 ps repair margin after legalization. Both runs stitched scan with the stage that left a second driver on each scan output, which was fixed afterwards, so the lane is rebuilt from the stitch stage on.
