========
Lane ECO
========

The lane of run S2 signed off with 2.9 ps of hold slack at FF. Hold inside a block reads a few picoseconds worse in flat timing, where the top's tree drives the block's clock pin, than in the block's own run, so that margin was too thin for the top. The new eco stage (run R6) times the routed lane on its own extraction and repairs hold to 15 ps at FF on those parasitics.

::

  routed: SS setup wns 20.0 tns 0.0 hold wns 13.8 ps
  routed: FF setup wns 372.3 tns 0.0 hold wns 2.9 ps
  [INFO RSZ-0032] Inserted 294 hold buffers.
  eco: 14960 cells held, 15800 nets to route again
  eco: 0 DRC markers
  eco: SS setup wns 22.7 tns 0.0 hold wns 30.3 ps
  eco: FF setup wns 371.7 tns 0.0 hold wns 10.8 ps

The first form of the stage removed only the wires of the nets whose pins had changed and routed the rest around them. The router of a new session rerouted every net from its guide and treated the wires left in the database as obstacles, and its marker count rose from 0 to 208,766 within its first two iterations, so that run was stopped. The stage now removes every signal wire and routes the whole lane again from the kept global routes, which took 33 minutes on four threads with no marker left.

==================  ===========  ===========
Figure              R5 (S2)      R6
==================  ===========  ===========
SS setup            +20.0 ps     +22.7 ps
FF hold             +2.9 ps      +10.8 ps
Hold buffers added  -            294
Cells and macros    4,376 um2    4,466 um2
==================  ===========  ===========

The first sign-off run of R6 failed LVS on two M2 wire ends that the GDS lacked:

::

  fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 42.003 um, on M2 at 46.734 42.777 um

Both wires ended in a 3 nm segment with no extension after a point with the default extension. KLayout's DEF reader joins such a segment into the wire ("Joining path ... because of short-edged begin or end segments") and ends the joined wire without extension, so the stream lost the 6 nm of metal where the check looked. Reading each net as one joined path (the reader's joined_paths option) gave the same two misses on a second run. The stream now drops such an end segment from a copy of the DEF, since it lies inside the extension of the point before it and adds no metal, and keeps one that a via follows, since that places the via. The R6 stream dropped six and kept one.

The next sign-off run of R6 failed the routing check with 8,267 M2 minimum-area and 931 M3 corner-spacing findings and more on M4 to M6, and noted that no wire had a patch:

::

  fail rules/Min_Area/M2: 8267 in .../routing/violations.txt: _001_ at 100.917 47.439 um, ...
  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The eco stage had extracted the rerouted layout for its slack report before it saved the database, and extraction removes the router's patches. The stage now saves the database first and extracts afterwards, and when no repair is needed it takes over the route stage's file instead of saving an extracted one. The lane's eco stage was run again for this (run R7).

Run R7 repeated the eco stage on four threads with the database saved before extraction. Its router passes and figures equal those of R6 (0 markers, SS setup +22.7 ps, FF hold +10.8 ps), and the lane's timing views came out byte for byte as those of R6, so the top's stages built on them stay valid.

The full sign-off of R7 (run S4, recorded in runs/signoff.csv) gave SIGNOFF PASS: setup +22.7 ps at SS, hold +10.8 ps at FF in mode func and +13.7 ps in mode shift, IR drop 0.27%, power 11.6 mW, DRC, LVS and routing clean, coverage 99.1% of lines and 97.9% of branches, mutants 87% and 80%.
