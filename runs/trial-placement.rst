======================================
Trial placement of both levels at size
======================================

The first synthesis and placement of both levels on the designed floorplan, with the real 900 ps clock from the first run, scan flops and clock gates in, 5% derates and the 27 ps setup uncertainty. Clocks are ideal, so these figures say how much room the logic leaves before the tree. Runs P1 to P3 in the run table.

Size and CHIEN_WIDTH
====================

The decoder was synthesized alone at three Chien widths (Yosys and ABC on the SS LVT Liberty).

============  ======  =====  ==========  =====================
CHIEN_WIDTH   Cells   Flops  Area (um2)  Worst stage, no wires
============  ======  =====  ==========  =====================
8             5,993   1,438  947         513 ps
12            6,307   1,475  993         559 ps
16            6,558   1,509  1,033       601 ps
============  ======  =====  ==========  =====================

The whole lane synthesizes to about 12,200 instances, half the 24,000 that the plan estimated, so CHIEN_WIDTH is set to 16, the widest allowed, which comes nearest. The lane is still off by a factor of two with the parameter at its limit. It is neither padded nor cut. The width also shortens the decode latency from 143 to 79 cycles, which leaves more of the 1024-character buffer for skew.

==========  ======================  ==============  ==================
Level       Synthesized instances   Planned         Flops, clock gates
==========  ======================  ==============  ==================
frx_lane    12,177                  24,000          2,557, 48
frx_top     22,628 (lanes apart)    16,000          5,081, 49
design      71,336                  112,000
==========  ======================  ==============  ==================

Placement
=========

=====  ========  ==========  ===========  ==========  =========  ===========================
Run    Level     Setup WNS   Setup TNS    Hold (SS)   Cells      Core
=====  ========  ==========  ===========  ==========  =========  ===========================
P1     frx_lane  +72.8 ps    0            +12.0 ps    11,712     147.6 x 53.2 um, 51.7%
P2     frx_lane  +59.5 ps    0            +11.8 ps    11,716     147.6 x 53.2 um, 51.7%
P3     frx_top   +8.6 ps     0            +26.6 ps    22,441     616.3 x 121.8 um, 56.3%
=====  ========  ==========  ===========  ==========  =========  ===========================

P1 ran with CHIEN_WIDTH at 8 and P2 at 16. The top first placed at -6.6 ps on the register bus read path (``u_regbus/lane_addr[2]`` to ``bus_rdata[28]``) before setup repair was added to the repair stage, and at +8.6 ps after it. The top's figures rest on lane views taken from the placed lane and are estimates.

.. image:: frx_lane_placed.png

The lane picture colours cells by unit: the decoder in green, the block buffer logic in blue around its two macros at the centre, the lane map in brown beside its macros at the west edge, the register block in pink and the input and descrambler in orange and purple along the south pins.

.. image:: frx_top_placed.png

In the top the four lanes stand in PHY order along the south edge. The strip holds the four pattern-table macros west of the centre and the four frame-map banks east of it, the capture FIFO (orange) at the centre next to the north pins, and the comparator, aligner and registers between them. The ends of the strip are nearly empty, because the strip's height is set by the macros and its width by the outline.

Not checked in these runs: clock tree, routing, the fast corner, mode shift.
