======
Checks
======

The project's own checks cover what sign-off does not measure: the floorplan against the architecture, scan shift through both levels, four-state behaviour after reset, three directed regressions at the top's ports, and timing across the boundary between ``frx_top`` and its four ``frx_lane`` instances. They live in ``checks/`` and are run from the repository root. Scratch files go to ``build/checks/``.

Every check stops with a non-zero exit when it fails, and also when a file is missing, a line of its input or of a tool report cannot be parsed, the tool crashes or the run exceeds its time-out. Each one was seen to fail on a bad input kept under ``tests/cases/checks/``.

Floorplan
=========

``checks/check_floorplan.tcl`` reads one database in OpenROAD, the settings of its level and the synchronizer list from synthesis. It runs on ``build/frx_lane/placed.odb`` and ``build/frx_top/placed.odb`` now, and on the final databases once they exist.

.. code-block:: sh

   LEVEL=frx_lane ODB=build/frx_lane/placed.odb openroad -exit -no_init -no_splash checks/check_floorplan.tcl

``SETTINGS`` and ``SYNCHRONIZERS`` replace ``flow/settings/LEVEL.tcl`` and ``build/LEVEL/synchronizers.txt``, and ``EDIT`` names Tcl files that change the database in memory before the check.

=====================  ===========================================================================
Rule                   Limit
=====================  ===========================================================================
utilization            lane 47% to 57%, top 51% to 61%, cells and macros over the core
macro keep-out         no cell and no row within ``macro_halo_um`` (2.16 um) of a macro
lane pins              ``phy_*`` and ``scan_*`` on the south edge, every other port on the north edge
lane outline           exactly ``die_sites`` by ``die_rows`` of the placement site
lane north pins        every north port except ``clk_char`` on M5, on the M5 tracks (0.012 um plus a
                       multiple of 0.048 um) and at one position on the ``pin_spacing_um`` pitch
top pins               a lane's phy and scan ports (chains 4n to 4n+3) south under u_lane\ *n*,
                       ``clk_char`` and ``rst_char_n`` south in the middle fifth, ``cap_*`` and
                       ``trig_out`` north within ``capture_pin_span``, ``pclk``, ``preset_n``,
                       ``apb_*``, ``scan_en`` and chains 16 to 20 west
top macros             R0 or MY
lanes                  u_lane0 to u_lane3 in x order on one line, channels of 0 to 10 um
scan chains            the chains of ``scan_chains`` and no others, each traced through buffers
                       from ``scan_in`` to ``scan_out``, every scan flop on a chain, one clock per
                       chain, no chain ending on ``stage[0]`` of a frx_sync instance
top scan chains        chains 0 to 15 reach the lane's own scan pins and come back out
routing layers         lane signals up to M6, top signals up to M7, supply up to M6 in the lane
                       and M9 at the top, with an M8 and M9 mesh at the top
=====================  ===========================================================================

The utilization band is five points either side of the plan. The lane starts at 52%, and the top at 56.3% with the lanes and SRAMs counted as macros. Repair, the clock tree and timing closure add cells, and the upper bound keeps the lane below its placement density of 0.62 with routing room to spare. A lane below the lower bound would leave the top's outline, which is fixed from the lane's area, larger than it needs to be.

Scan shift
==========

``checks/check_scan_shift.sh`` writes the stitched netlists of both levels from their databases with ``checks/scan_netlist.tcl``, builds cell models from the kit's Liberty with Yosys ``read_liberty`` and takes every ICG from the bench's clock-gate model (both through ``checks/cell_models.sh``, which the directed netlist runs share), and simulates in Icarus with ``scan_en`` high and both clocks at 10 ns. Each chain is fed 100 random bits after its length and must show them at ``scan_out`` after exactly as many edges as ``build/LEVEL/scan_chains.txt`` gives flops, inverted once per flop because SDFH has only QN. The output must still be unknown one edge earlier. The lane has chains 0 to 3. At the top, chains 0 to 15 run through the lane netlist in each instance and chains 16 to 20 through the top's own flops.

.. code-block:: sh

   checks/check_scan_shift.sh [LANE_EDITS [TOP_EDITS]]

``LANE_ODB`` and ``TOP_ODB`` choose the databases (``placed.odb`` by default).

Four-state reset
================

``checks/check_four_state.sh`` simulates the RTL in Icarus with the models of ``tb/models``. The benches ``checks/four_state_top.sv`` and ``checks/four_state_lane.sv`` hold every input at a known value, keep ``rst_char_n`` low for 64 clk_char cycles and ``preset_n`` for 4 pclk cycles (``rst_n`` of the lane for 64 cycles), release them, read a status register and run 400 cycles more. Any X or Z after release fails the run.

=========  ==========================================================================================
Level      Outputs sampled on every falling edge after release
=========  ==========================================================================================
frx_top    cap_valid, trig_out (clk_char), apb_pready, apb_pslverr (pclk)
frx_lane   lane_valid, lane_sb_start, lane_fault, lane_sb_seen, lane_locked, lane_block_done,
           lane_event, reg_ready
=========  ==========================================================================================

An optional argument is a patch, which is applied to a private copy of the RTL before the run.

Directed regressions
====================

``checks/check_directed.sh`` runs the bench ``checks/directed_top.sv`` three times in Icarus, once for each case of ``tests/cases`` below, side by side. The bench drives the lane files, writes the registers over APB at 10 ns against clk_char at 0.9 ns, and reads results only at the ports, so the same bench runs on the RTL and on the final netlists (``NETLIST=1``, with cell models made as for the scan check). A run passes only with its single line ``check_directed NAME: PASS``.

===========  =================================================================================
Case         Checked
===========  =================================================================================
lock_phase   lanes that lock one group phase off take the phase from the next SR at an SSB
             position, super-blocks 17 to 22 arrive whole, single damaged markers cost one
             miss each, no lock loss
align_drain  align_enable cleared and set again with the late lane's marker from 3 cycles before
             to 14 cycles after the aligner's clear, realignment within three super-blocks each
             time, no overflow and no lock loss
tile_write   TILE written while VIDEO packets are compared, every count in word 0 or word 122,
             MISMATCH_PIXELS matches, no overrun status and no overrun trigger
===========  =================================================================================

.. code-block:: sh

   checks/check_directed.sh [PATCH]
   NETLIST=1 checks/check_directed.sh

``make check-directed`` runs the RTL in CI, and ``make check-directed-netlist`` runs ``build/frx_lane/final.v`` and ``build/frx_top/final.v`` in ``make signoff``. The RTL runs take about two minutes side by side. On the final netlists of R19 and T37 in ``make signoff`` at commit 247df6a they took 14, 16 and 21 minutes side by side.

Post-layout timing
==================

``checks/check_flat_timing.tcl`` runs in ``sta`` for one corner (SS or FF) and one mode (func or shift). It reads the final netlist of each level, links ``frx_top`` with the lane netlist under every instance, and reads the top's SPEF and the lane's SPEF once for each of u_lane0 to u_lane3 with ``-path``. The files are those of a sign-off run, ``build/signoff/NAME/layout/final.v`` and ``build/signoff/NAME/parasitics/CORNER.spef``, and ``ROOT`` can point elsewhere. The top's SDC of the mode is read with clocks propagated. In mode shift, scan_en is left free in place of the SDC's case analysis and paths from scan_en are not timed, because OpenSTA passes no rising edge through an ICG whose SE input is held at 1 and would leave every gated register unclocked. Shift's scan paths are then timed together with the functional paths at the shift clock.

.. code-block:: sh

   CORNER=SS MODE=func sta -exit -no_init -no_splash checks/check_flat_timing.tcl

================  ======================================================================================
Item              Limit
================  ======================================================================================
parasitics        every driver with loads is annotated, and no driver has loads outside its SPEF net
slack             setup and hold not negative over the flat design
SLVT share        at most 35% of the standard cells of the lane, of the top and of the whole design
lane boundary     mean clock arrival at a lane's registers within 45 ps (5% of 900 ps) of the mean at
                  the top registers that drive or capture its ports
clock slew        each pin of the clock network within the SDC's ``set_max_transition -clock_path``
================  ======================================================================================

The top registers that face a lane are found by tracing each lane port through buffers to a register, and the arrival at the lane's ``clk_char`` pin is printed with them. The constraints set no ``set_max_transition -clock_path`` today. The check records every such command as the SDC is read and says so when there is none, so the slew limit cannot be lost by a renamed file. Partition utilization and the channels between lanes on the final layout are checked by ``check_floorplan.tcl`` on ``build/signoff/NAME/layout/final.odb``.

Until the clock tree is built, ``IDEAL_CLOCKS=1`` keeps the clocks ideal and leaves out the boundary skew and the clock slew, which the report states. ``checks/export_placed.tcl`` writes ``final.v`` and estimated SPEF of both corners from a placed database in the same layout as a sign-off run (``OUT=build/checks/placed/NAME``, with the lane's SS Liberty view as ``BLOCK_LIB`` for the top).

Pictures
========

``checks/picture.py`` renders a DEF or GDS to a PNG about 1000 px wide with KLayout's ``LayoutView``, reading the kit copy's LEFs for a DEF and the lane's abstract when it exists. It runs either way:

.. code-block:: sh

   $PYTHON_EXE checks/picture.py build/signoff/frx_lane/layout/final.def runs/frx_lane.png
   klayout -zz -r checks/picture.py -rd layout=final.def -rd output=frx_lane.png

Bad inputs
==========

=====================================  ===================  ==============================================================
Input                                  Check                Seen to fail with
=====================================  ===================  ==============================================================
``floorplan_top.tcl``                  floorplan, top       u_lane3 moved 8 um east (channel 12.266 um, halo intruders),
                                                            a pattern table in R180, cap_valid on the west edge, chains
                                                            16 and 20 with swapped first scan inputs (each holds flops of
                                                            the other clock)
``floorplan_lane.tcl``                 floorplan, lane      a cell in the halo of both block buffers, lane_valid one M5
                                                            track east (north pins at 0.156 and 0.204 um on the pitch),
                                                            lane_valid routed on M8
``floorplan_synchronizers.txt``        floorplan, top       chains 16 and 17 end on ``stage[0]`` of a listed instance
``four_state_lock.patch``              four-state           lane lock state without reset, lane_locked and lane_event[5]
                                                            X on all 441 samples
``scan_bypass.tcl``                    scan shift           one flop of lane chain 2 bypassed, chain 2 wrong from edge 639
``slvt_swap.tcl``                      flat timing          40.0% SLVT in the lane, through ``export_placed.tcl``
``flat_clock_slew.sdc``                flat timing          a 5 ps clock-path limit, every clock pin over it
``picture_truncated.def``              picture              a DEF that ends after its header
``directed_before_fix.patch``          directed             the RTL before commit d67359c: lock_phase 0 of 12,048 words
                                                            intact, align_drain lane 2 overflows at offset 1, tile_write
                                                            1,532 of 1,536 counts and the overrun set
=====================================  ===================  ==============================================================

The scan edit expects the placed lane, whose chain has no hold buffers between flops yet. The floorplan and scan edits are read through ``EDIT``, the SDC through ``EXTRA_SDC`` and the patch as the argument of the four-state check.

Testbench
=========

``tb/frx_tb.sv`` is the self-checking bench of both levels. Sign-off builds it with Verilator and runs it once for each ``+test`` entry of the design file, twelve runs in all, and the lane is judged where it stands in the top (``dut.u_lane0`` to ``dut.u_lane3``). A run ends with ``BENCH PASS`` only if it made checks and none failed. The transmitter encodes every super-block from a plan of packets, byte errors, character overrides and holes, and the expected counters, capture records, map contents and events follow from the plan.

=============  ==================================================================================
Run            Content
=============  ==================================================================================
workload       mixed traffic at full rate, ``FIGURE lane_gbps``, mismatch trigger cycle for cycle
correction     single, double and uncorrectable codewords, two roots in one Chien group
skew           lane skew inside and past the 256-character window
holes          hole bursts within the bound on a late lane, then one past it
realign        damaged markers, three missed markers, align_enable toggles in flight
tables_maps    table staging and refusal, frame map tiles, re-entry, overrun, a zero pitch past
               line 1024, lane map bins of every counter, both clears, scan_en in mid-traffic
capture        packet and record streams under backpressure, FIFO drops
video          slipped and repeated pixels, masks and pixel operations
latency        first accepted character, aligned words, mismatch triggers and records
resets         minimum resets, resets across APB transfers, lane map counters across a reset
model_case     replay of ``tests/cases/stream_basic`` from the reference model
triggers       every trigger select for its bit and cycle, the format errors, a lock loss at
               each cycle around the end of a Chien search, overflows with and without reads
=============  ==================================================================================

Trigger events
--------------

The trigger runs write a select to each field of TRIG_SELECT and enter every event the plan causes on each bit whose field selects it. Every cycle in which a bit of trig_out is high must match exactly one entry, and every entry must be matched, so a pulse on the wrong bit, in the wrong cycle or without a cause fails as well as a missing one. The aligned cycle of a word is its capture cycle with source 1 less 3. The corrected event of codeword k leaves the lane (3 - k) C cycles before the block's lane_block_done.

======  ======================  ===============================================================
Select  Event                   Cycle checked
======  ======================  ===============================================================
1       mismatch                aligned cycle of the pixel word + 8
2, 3    FRAME, LINE re-aim      aligned cycle of the header + 8
4       fault word              aligned cycle + 1
5       alignment reached       latest lane's marker of the first aligned super-block + learned
6       alignment lost          character that loses lock + 7, or within the CTRL write + 4
7       capture drop            aligned cycle of the dropped word + 3
8       DATA header             aligned cycle + 2
9-12    lane lock lost          33rd hole at the PHY + 6, or overflowing character + learned
13      lockstep error          never, since no stimulus takes the lanes out of lockstep
14      corrected codeword      last character of the block + L_dec - (3 - k) C + 3
15      frame map overrun       aligned cycle of the re-aim that leaves the second word + learned
======  ======================  ===============================================================

The specification does not give the latency inside the aligner's search, the frame map pipeline or the overflow path of the lane, so for those three the bench takes the latency of the first pulse and holds every later pulse to it, as it does for the decode latency. The triggers and tables_maps runs learn 9, 12 and 9 cycles.

The overflow latency is learned on lanes that lock with no reads behind them and overflow at their 1025th payload character. It is then held for lanes that stop after a lock loss on the latest lane, which the triggers run places after the aligner has read block 0 of a super-block and before it starts block 1. The reads are then a known number of whole blocks, so each other lane overflows at its 1025th character not yet read. A few holes on those lanes first shift their writes against the reads, so the occupancy reaches 1024 by another history.

A lock loss empties the lane's buffer in the cycle in which the lane drives lock lost, three cycles after the character that caused it. The bench takes a decode as discarded when its result would reach the correction table after that cycle, and a result reaches the table one cycle before its event leaves the lane. The triggers run places the 33rd hole of each lane at one of the cycles -1, 0, 1 and 2 around the last cycle of a codeword's search, so that two lanes discard the codeword and two count it.

Format errors and scan_en
-------------------------

Every format error of the specification is sent in the triggers run: a header with an unknown type (9 and 15) in mid-super-block, a DATA header with its fault flag set, a DATA packet still open at the next super-block, a faulted FILL header, and packets cut off by a lock loss and by align_enable. The words after a bad header are decoy DATA, FRAME, LINE and VIDEO packets, which must add no packet, frame, comparison or trigger pulse.

In the tables_maps run scan_en is raised for 2000 cycles while characters arrive. A netlist with stitched chains shifts every flop meanwhile, so the bench stops judging the outputs from that point until a reset of both domains has ended, and then reads the pattern tables, which no reset clears, and expects what was written before. The lane maps and the frame map are cleared by the reset's sweep, so their contents across scan_en cannot be seen at the ports. A first form of this part read the maps back without a reset and passed on the RTL, where scan_en only opens the clock gates and holds the macro enables low, and failed in sign-off's gate-level run of the final netlist (``capture record 97dd07f32d7fc91f while capture is off``).
