====
Flow
====

Both levels are built by the project's own Yosys and OpenROAD Tcl, one script per stage, driven by make from the repository root. The partition ``frx_lane`` is built first. Its abstract and timing views then stand in for the four lane instances when the top ``frx_top`` is built. Every result lies under ``build/`` and is rebuilt from committed files by ``make``.

Kit
===

The flow reads only a run-time copy of the ASAP7 platform in ``build/kit/asap7``, which ``flow/kit/setup.sh`` copies from ``$FLOW_HOME/platforms/asap7`` (``make kit``). Every view of the withdrawn fakeram_256x128 (LEF, Liberty and Verilog, plus any GDS or configuration line that names it) is left out, and the files removed are listed in ``build/kit/asap7/withdrawn.txt``. Synthesis and every OpenROAD session read all the SRAM views that the copy holds, so an instance of the withdrawn macro has nothing to link against.

``flow/kit/check_withdrawn.sh`` synthesizes a one-line module that instantiates fakeram_256x128 with the flow's own synthesis script. It passes only when synthesis stops because the module is not part of the design, and every synthesis run depends on it.

=========================================  ===========================================================
Kit given to the check                     Result
=========================================  ===========================================================
``build/kit/asap7`` (run-time copy)        PASS, synthesis stops at the unknown fakeram_256x128
``$FLOW_HOME/platforms/asap7`` (stock)     FAIL, fakeram_256x128 is synthesized
=========================================  ===========================================================

Stages
======

Each stage reads the database of the stage before it and saves ``build/NAME/STAGE.odb``. A stage is rerun when the contents of its script, the level's settings, its constraints or its input change, which ``flow/hash.sh`` records in ``build/NAME/STAGE.hash``. Dates alone never restart a stage.

=========  ================================  =================================================================
Stage      Script                            Work
=========  ================================  =================================================================
synth      ``flow/synth.tcl``                RTL from ``designs/NAME.json`` to ``synth.v``, hierarchy kept
scan       ``flow/scan.tcl``                 every DFFHQN replaced by the SDFH of the same drive and name
floorplan  ``flow/floorplan.tcl``            die and core, rows, tracks
macros     ``flow/NAME/macros.tcl``          macros placed by query of their master, rows cut, taps
pins       ``flow/NAME/pins.tcl``            ports on their edges
pdn        ``flow/NAME/pdn.tcl``             power grid
global     ``flow/global.tcl``               timing-driven global placement
stitch     ``flow/stitch.tcl``               scan chains stitched by location, at the top one clock gate at a time
repair     ``flow/repair.tcl``               port buffers, slew, capacitance, fanout and setup repair
placed     ``flow/detail.tcl``               detailed placement and its check
cts        ``flow/cts.tcl``                  clock tree, port budgets against the tree, setup and hold repair
grouted    ``flow/groute.tcl``               global route, repair with its parasitics, antenna check
routed     ``flow/route.tcl``                decap and filler cells, detailed route, router markers counted
eco        ``flow/eco.tcl``                  timing and slew repair on the extracted routed layout, detailed route again
final      ``flow/finish.tcl``               SLVT swaps, supplies connected, ``final.odb``, ``final.def`` and ``final.v``
gds        ``flow/gds.py``                   ``final.gds`` streamed by KLayout from ``final.def``
report     ``flow/report.tcl``               setup at SS and hold at FF in mode func, area, cells
=========  ================================  =================================================================

The flow stops on these faults, each of which was seen to stop it once on a broken input.

======================  ==========  ===================================================================
Fault                   Stage       Seen on
======================  ==========  ===================================================================
SDC names nothing       global      a port name that the lane lacks (STA-0366)
unconstrained endpoint  global      a lane with only its clock constrained
illegal macro           macros      two block buffer macros moved onto each other
unconnected supply      pdn         one cell's VDD pin disconnected
strip under 48 um       floorplan   a strip of 60 um asked of a top that leaves 50 um
router marker           routed      detailed routing stopped after its second pass (438 markers)
cell without layout     gds         a kit copy without the standard cells' GDS (65 cells named)
======================  ==========  ===================================================================

The eco stage extracts the routed layout and times it at SS and FF. It repairs the layout when setup slack is under 5 ps, hold slack at FF under 15 ps, a register clock pin's slew over 60 ps at SS (the slew the tree is built to, which reads about a sixth lower at TT, where sign-off judges it) or any pin over its Liberty slew limit. Clock slew is judged at register clock pins, as sign-off judges it. The clock pins of clock gates and SRAMs are reported on their own lines and not repaired. Setup and then hold are repaired on the extracted parasitics first. A slow register leaf whose driver is a buffer that drives only registers then has that buffer moved to the centre of its registers, which puts the long wire on the net above it, whose driver has few loads, and keeps the registers' depth in the tree. A buffer that also drives other buffers or gates is never moved, and the slow registers get a new buffer beside them instead, as does a leaf driven by a clock gate. A leaf buffer that an earlier round already moved and that is still slow is sized up to the next buffer of ``clock_buffers`` instead, since a second move gains nothing (clkbuf_leaf_84 of the top read 61 to 62 ps at its registers' centre and 51 ps as a BUFx12). A data net with a pin over its limit gets a buffer halfway from its driver to the far half of its loads, which move onto the new buffer. A level may set ``eco_split_slew_ps``, and every round that runs then splits each net with a pin over that slew as well, while the decision to run another round still rests on the limits themselves. The design-wide limit that this sets also reaches the lanes' input pins, whose views carry none. The clock tree stage is built so that none of these clock changes is needed, and the stage's log gives the count of each. The slew repairs come after the timing repairs, because once insert_buffer has changed a net the repairs fall back to wire-load models (OpenROAD warns EST-0027), and on the routed top hold repair then inserted 1,516 buffers where 28 served. Only the new, resized and moved cells are legalized, with every other cell locked, and the design is routed again in detail from the kept global routes. The hold margin covers the few picoseconds by which hold inside a block reads worse in flat timing, where the top's tree drives the block's clock pin, than in the block's own run. The layout is extracted and measured again after every round, and a further round follows while a slack is negative or a slew is over, at most three in all unless the level sets ``eco_max_rounds``. repair_design is not used, since under wire-load models it left the top's two slow data nets of run T9 as they were. A layout within every margin is saved unchanged.

A level may add its own settings to the stage in ``flow/LEVEL/eco.tcl``, which the stage sources after reading the routed database. The compact top's file leaves the buffering and buffer-removal moves out of the setup repair (``repair_timing -skip_buffering -skip_buffer_removal``). With them the resizer stopped the first repair of T27 with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_frame_map/g_bank\[1\].index\[5\]$_DFFE_PP_/QN' and net 'u_frame_map/_00241_' ... found route to 1 pins, expected 4``, and the tool exited. It stopped in the same way with the extracted parasitics read again over placement estimates, with every net routed globally again before the round, and with that net and its five cells held dont_touch. Single-move runs on T27's routed database showed that the buffer-removal move builds that tree, while sizing, pin swaps and cloning run. Sizing alone took T27 from -12.1 to +5.4 ps at SS, so the top's setup repair needs no new buffers. Hold repair is unchanged. The top splits every net over 256 ps (80% of the 320 ps limit) and allows four rounds, because in T30 the hold buffers and full reroutes of the later rounds took u_frame_map/net1790 from 286.7 to 332.7 ps and net1848 from 256.3 to 329.8 ps, so that a split above the limit alone always came one round late. With it, T32's eco stage ended after two rounds with no pin over its limit (run record "Release 1.1 build", section Eco stage with a split margin). The top's file also reads the SDC again once the routed layout is extracted, with every clk_char port budget counted from the stricter of two references, the top's own mean clock arrival and the flat design's (clock tree step 6). An input's longest delay and an output's shortest count from the later one, and an input's shortest delay and an output's longest from the earlier one, with the gap at SS for setup and at FF for hold. Sign-off of the top reads only the first reference and flat timing only the second. On T35 the flat mean stood 20.8 ps after the top's at SS and 17.5 ps at FF, twice the gap at the clock tree stage, because the placement estimates put the top's register tree about 10% slower than it routes and the lanes' branch nearly as it routes. The stage met both references after two rounds (+7.5 ps at SS against the flat one, run record "Release 1.3 build").

Every round routes the whole layout again, because the installed router cannot keep the wires of the nets that a round did not touch. ``detailed_route`` has no option that limits it to some nets or to a region (``-droute_end_iter`` only caps its iterations), and probes on the lane's routed database showed the following.

- With only the wires of the nets that touch a new, resized or moved cell removed (1,468 nets after the eco hold buffers), the router took every net's guide again, assigned tracks to all of them and ran each iteration over the whole die, counting the old wires as obstacles. The run was stopped in its first pass::

      [INFO DRT-0184] Done with 61658 vertical wires in 6 frboxes and 44771 horizontal wires in 2 frboxes.
      [INFO DRT-0195] Start 0th optimization iteration.
          Completing 20% with 0 violations.
          Completing 30% with 130439 violations.
          Completing 60% with 208766 violations.

- With a single new buffer, the router of a new session stopped on a net that no edit had touched, whose wire the earlier route had cut at a worker boundary over the pin's own M2 shape::

      [ERROR DRT-1231] Pin u_decoder/u_chien/symbol1\[1\]$_DFF_P_/SE does not have access point

- Extraction rewrites every wire of the database and drops the router's patches (22,532 on the lane), so wires kept through a round must be copies taken before it.
- Holding every untouched net as a special net, with its guides and preferred access points cleared, routed one to five new buffers in 15 to 97 s with no marker and left every other wire identical. At 27 buffers it left 3 M2 shorts next to the new cells after four iterations, and at 92 buffers 13, where the frozen wires of the neighbours leave the new pins no room. An eco round on either level changes 100 to 750 cells, so it would fall back to the full route every time, and the stage does not use it.

Removing every signal wire and keeping the guides routed the lane clean in 18 minutes on eight threads in the eco stage of run R11.

Scan inputs that are not stitched yet are let through at global placement, and the constraint check is repeated in the repair stage once the chains exist.

The make targets are as follows. ``THREADS`` (default 4) sets the thread count of every tool, and each tool run is stopped after ``TIMEOUT``.

=================  ===============================================================================
Target             Result
=================  ===============================================================================
``kit``            the run-time copy of the platform and its withdrawn-macro check
``synth-lane``     ``build/frx_lane/synth.v``
``place-lane``     the lane through ``placed``, with its report
``route-lane``     the lane through ``final``, with its report
``views-lane``     the lane's abstract and timing views from ``final.odb``
``lane``           ``route-lane``, ``final.gds`` and ``views-lane``, which is all the top needs
``signoff-lane``   ``lane``, then the full sign-off run into ``build/signoff/frx_lane``
``synth-top``      ``build/frx_top/synth.v``
``place-top``      the top through ``placed``, which first builds the lane and its views
``route-top``      the top through ``final``
``top``            ``route-top`` and the top's ``final.gds`` with the lane's GDS merged
``handoff``        the views for chip integration in ``build/handoff``, each one read back
=================  ===============================================================================

``make lane`` rebuilds the lane from a clean checkout. Any stage's report is made by ``make build/NAME/reports/STAGE_summary.txt``. ``make validate`` reads both sign-off configurations, ``make early-lane`` and ``make early-top`` run the early sign-off checks, and ``make ci`` runs what every landing needs: the model tests, sign-off's function checks of both levels side by side, the lane through stitching with its floorplan and early checks, the top's synthesis with its early checks, and the four-state simulation.

Settings
========

The settings of each level are in ``flow/settings/NAME.tcl``, grouped by stage.

Synthesis
---------

Synthesis keeps every module of the level, so registers keep their names and equal registers in different units are never merged. The top is synthesized with ``frx_lane`` as a black box. Cells are mapped from the SS Liberty of the LVT cells, while RVT and SLVT are read for later repair. The generic ``synth`` runs without its own ABC pass and without the platform's adder map, and ABC maps for a delay target of 900 ps. Registers are renamed after their output nets before flip-flop mapping. The cells never used in mapping are the platform's ``*x1p*`` and ``*xp*`` cells, the scan flops and clock gates (instantiated or swapped in later) and DFFHQx4, which has no scan twin. ``synth_cells.txt`` gives instances, flops, clock gates, macros and standard cell area, and ``synchronizers.txt`` lists the frx_sync instances.

Floorplan
---------

The lane die is set in the settings as ``die_sites`` by ``die_rows`` of the placement site (2,592 by 219), and its core lies inside a 1.08 um margin. The floorplan stage prints the die, the core, the utilization of the scan netlist's cells and macros and the die area against the goal of the sign-off limits, and it stops when the area exceeds the goal or the utilization leaves the 52% start by more than ``utilization_tolerance`` (0.5 points). The top takes its width from the row of four lanes and its height from the 5:1 outline.

=====================  ====================================================================
Quantity               Rule
=====================  ====================================================================
lane die               2,592 sites of 0.054 um by 219 rows of 0.270 um, core 1.08 um inside
top width              4 lane widths + 3 channels of 4.32 um + 2 x 2.16 um + 2 x 1.08 um
top height             top width / 5, on the row grid, plus ``strip_extra_um`` (one row)
north strip            top core height - 4.32 um south row - lane height - 2.16 um halo
=====================  ====================================================================

The strip must be at least 48 um tall. The floorplan stage prints the height slack of the core on the row grid against the south row, the lane, the halo and that strip, and it stops on a negative slack. The core is rounded to whole sites and rows with an allowance for floating point, since a width that is a whole number of sites divided to a hair above it and gained a site in release 1.0 (616.302 um for 616.248 um). The first synthesis of the lane gives 1,949 um2 of cells after the scan swap, so the sizes are as follows.

==========  ======================  =====================  ============
Level       Core (um)               Die (um)               Utilization
==========  ======================  =====================  ============
frx_lane    137.808 x 56.970        139.968 x 59.130       51.9%
frx_top     577.152 x 114.210       579.312 x 116.370      64.0%
==========  ======================  =====================  ============

The top's utilization counts the lanes and SRAMs as macros. Its height slack is 0.60 um, of which one row (0.27 um) is ``strip_extra_um``, and its north strip is 48.6 um tall, against 59.9 um in release 1.0. The outline is fixed from the lane's synthesized area at RTL freeze, and the strip's extra row from the global route of the placed top (run record "The compact outline").

Macros and pins
---------------

In the lane, the two lane map macros stand against the west edge, flush with the north side where the register bus enters, mirrored so that their pins face east into a channel of 8.64 um. The two block buffer macros stand back to back halfway up, centred in the part of the core east of the lane map and its halo, with their pins facing west and east. The decoder then surrounds them, and the input and descrambler logic lies between them and the phy pins. In the top the lanes stand in phy order along the south edge above a 4.32 um row for the input buffers, u_lane2 and u_lane3 mirrored, with 4.32 um channels that hold no rows. The four pattern table macros are west of a 150 um centre region with their pins east, and the four frame map banks east of it in two pairs that face a region of ``map_logic_width_um`` (48 um) between them, banks 0 and 1 mirrored (MY) with their pins east and banks 2 and 3 in R0 with their pins west, all flush with the north edge. The frame map's logic stands between the pairs, so that each bank column carries the 64-bit ports of one other bank at most through the band under the macros, which is 8.7 um tall. The east pair stands a whole number of M5 strap pitches from the west pair, because pdngen cuts the M5 straps at a macro's halo and a strap cut elsewhere fell on a lane pin's track (``pdn: VDD M5 strap at 475.632 um stands over a lane pin at 475.776 um``).

=========  ===============================================================================
Level      Pins
=========  ===============================================================================
frx_lane   clk_char at the centre of the north edge, the other register bus, aligner and lane
           outputs between 50% and 98% of the north edge, phy_char and phy_valid in bit order
           between 30% and 80% of the south edge, scan ports between 15% and 28% of it
frx_top    clk_char and rst_char_n at the centre of the south edge, each lane's phy and scan
           ports under that lane's own pins, cap_* and trig_out in the middle fifth of the
           north edge, pclk, preset_n, apb_*, scan_en and chains 16 to 20 on the west edge
=========  ===============================================================================

Power grid
----------

The lane has M1 and M2 rails, vertical M5 straps 0.12 um wide at a 2.7 um pitch, horizontal M6 straps 0.288 um wide at a 5.4 um pitch, and its block pins on M6. The SRAM supply pins on M4 join the M5 straps. The M5 pitch is set by the lane's static drop limit of 0.6%, which the rails between the straps use up. With M5 at the M6 pitch of 5.4 um, the lane's 11.8 mW on the workload dropped VDD by 4.34 mV (0.62%), with the worst point at a clock buffer in the middle of the core. At 2.7 um the drop is 1.86 mV (0.27%) at 11.6 mW. The top adds M7 straps of 0.544 um at a 10.8 um pitch over the whole die, joined to the lanes' M6 pins, and an M8 and M9 mesh of 1.6 um straps at a 21.6 um pitch with its pins on M9. The vias from M6 to M7 and from M8 to M9 are placed on a wider cut pitch, because the default arrays break the cut spacing rules.

Scan
----

Scan is inserted by the project's own database scripts, because scan_replace fails on ASAP7. Every DFFHQNx1 to x3 is replaced before the floorplan by the SDFH of the same drive under the same name, with its scan enable on scan_en. After global placement the flops of each clock domain are split by x into bands of equal count, one a chain, and each chain runs north along the west half of its band and back south along the east half, between its scan_in and scan_out ports. The tie cell that drove the port in the RTL is removed. No chain ends on a flop of a synchronizer. SDFH has only QN, so every chain inverts at each stage.

=========  =========  ===================================
Level      Chains     Clock
=========  =========  ===================================
frx_lane   0 to 3     clk_char
frx_top    16 to 19   clk_char
frx_top    20         pclk
=========  =========  ===================================

Chains 4n to 4n+3 of the top run through lane n and are wired in the top's RTL.

Placement
---------

Global placement is timing driven at a target density of 0.62 in the lane and 0.55 in the top. Repair and detailed placement use LVT cells only, RVT and SLVT being held back for timing closure. The repair stage lifts the case analysis on scan_en while it buffers ports and repairs slew, because the resizer leaves a constant net alone and scan_en reaches every scan flop and clock gate.

Clock tree
----------

The tree is built with the SS and FF Liberty loaded, and SS drives the tree builder. Clock wires are estimated with the resistance and capacitance of M5 (``clock_wire_layer``), because the platform's default clock wire has almost three times its resistance. The buffers are LVT BUFx4, BUFx8 and BUFx12 with a BUFx12 at the root, and the tree is built to a slew of 60 ps at SS, which is sign-off's clock slew limit at TT. A level whose ``flow/NAME/cts.tcl`` exists builds its tree with that script instead.

Every SRAM's clock pin is disconnected from its wrapper's clock gate while the tree is built and reconnected afterwards. The gate then hangs on the register tree like any other clock gate, and the tree builder never gives the macros a tree of their own, which would clock them well before their registers. Every SRAM gate is sized to ``sram_gate_cell`` (ICGx5) at both levels before the tree is built. The gate drives the macro's 25 fF clock pin alone, and at SS an ICGx1 does so with 237 ps of slew, an ICGx4 with 64 ps and an ICGx5 with 54 ps.

The stage ends by reporting the worst slew at SS of each kind of clock pin (registers, clock gates, SRAMs and the lanes in the top) against ``clock_max_slew_ps``, from placement parasitics. On the placed databases of R12 and T16 it reads as follows, the lane's at commit 491d48d and the top's at 7edc2a7.

==========  ==============  ==============  =====================================================
Kind        Lane            Top             Worst pin of the top
==========  ==============  ==============  =====================================================
registers   29.0 ps         61.1 ps (5)     u_frame_map/g_bank[3].index[4]$_DFFE_PP_/CLK
gates       42.8 ps         51.5 ps         u_frame_map/g_bank[0].u_bank/u_gate/u_icg/CLK
SRAMs       55.1 ps         54.3 ps         u_refgen/u_row_table/u_high/u_macro/clk
lanes                       16.7 ps         u_lane1/clk_char
==========  ==============  ==============  =====================================================

The count of pins over 60 ps is given in parentheses. With ICGx1 gates the lane's SRAM pins read 237 ps, and with ICGx4 gates the top's read 64.2 ps. At T16's clock tree stage the top's gate pins read up to 99.8 ps, on leaves of the gates' tree that span up to 159 um (u_frame_map/u_current_gate stood 121 um from its BUFx8). The top's stage therefore repairs gate and SRAM clock pins to 50 ps (``gate_slew_target_ps``) once the lanes' branches are built. A leaf buffer that drives only sinks and stands more than 10 um from their centre is moved there, and otherwise the farther half of the net's sinks moves onto a new BUFx12 halfway between the driver and them. The five slow registers share one gated leaf of the frame map. They are left to the eco stage, which repairs register pins over 60 ps once routed, because the same repair at the clock tree stage left a port register 39.1 ps from the mean.

Once the tree is built, ``clock_tree_built`` is set and the level's SDC is read again, so that the port budgets count from the mean arrival at the registers. Setup and then hold are repaired with both corners loaded.

=====================  =========  ===========================================================
Setting                Lane       Use
=====================  =========  ===========================================================
``clock_max_slew_ps``  60         slew limit of the tree at SS
``sram_gate_cell``     ICGx5      cell of every SRAM clock gate
``repair_corners``     SS FF      corners loaded for repair after the tree
``setup_margin_ps``    10         setup margin of every repair after the tree
``hold_margin_ps``     10         hold margin of every repair after the tree
=====================  =========  ===========================================================

The hold margin covers the few ps by which hold inside a partition reads worse in flat timing than alone. The fakeram inputs need 50 ps of hold at every corner, so the channel in front of each macro's pins is kept free for the hold buffers.

The top builds its tree with ``flow/frx_top/cts.tcl`` in these steps.

1. The lanes' clock pins are held off the tree with the SRAMs' pins.
2. The register tree is built with leaf clusters at most 20 um across and of at most 20 registers (``clock_cluster_diameter_um``, ``clock_cluster_size``), and the clock gates' own tree with clusters at most 60 um across (``gate_cluster_diameter_um``). With the diameter bound alone the tree builder chose leaves of 30 registers, and in T14 seven of them reached 55 to 62 ps of slew at SS once routed. The gates' tree, left at the tree builder's default of 300 um, clocked u_frame_map/u_current_gate at 113.6 ps. The delay buffers that the tree builder puts in front of the SRAM gates are bypassed again.
3. Every leaf buffer that drives only register clock pins and stands more than 10 um from the centre of its registers is moved to that centre. The tree builder leaves a leaf buffer at its branch point, which on the small gated trees of the frame map and the rebuild stage lay up to 65 um from the registers, and the router reaches them on M2 and M3.
4. The roots move to the centre of the strip, and the four lanes hang on a BUFx12 of their own off the port's net. Below it every lane's branch has the same three BUFx12 cells and about the same wire (one halfway to its pair of lanes, one midway between the pair's clock pins, one at its own pin, at most about 78 um apart), so that the lanes arrive together at every corner. Lanes that still arrive more than 10 ps before the latest get BUFx2 cells on their clock pins. With one buffer for all four lanes, as in T16, repair_clock_nets gave the outer lanes wire buffers and the balance gave the inner ones BUFx2 cells. At the clock tree stage of T16 the lanes' pins then spread over 7.0 ps at SS but 19.7 ps at FF, while the branches built alike spread over 2.0 ps at SS and 1.7 ps at FF.
5. The top's roots are delayed as a whole by BUFx2 cells until the mean arrival at the top registers that face the lanes is within 10 ps of the lanes' pins plus the lane's mean register clock latency at SS. The lane's views stage writes that mean, with the shortest and longest latency and the register count, in ``frx_lane_CORNER_clock.txt`` beside each Liberty view (late arrivals with the view's constraints, 209.9 ps at SS for R15's 2,557 registers). The Liberty view gives only the shortest and longest clock tree path. Balanced against the longest path (release 1.0 before T13), the facing registers stood 22 to 46 ps later than the lanes' registers in flat timing, and balanced against the middle of the two (188.7 ps on R15), they stood 34.7 to 48.2 ps earlier on T27.
6. The clk_char registers on port paths are balanced for sign-off's port skew, which holds each of them within 45 ps of the mean arrival over all the clock's registers. They are found by tracing every port's net through any logic to the registers that its paths start or end at (147 in T16: the capture registers behind cap_data, cap_valid and cap_ready, trig_out, the reset synchronizer's first stage and the ends of the top's scan chains), with scan_en left out because it is constant in each mode. A port register more than 15 ps ahead of the flat design's mean gets a BUFx2 on its own clock pin, and the late ones are counted in the log. Up to T14 the stage balanced only the 77 registers reached through buffers against their own mean, while sign-off's mean over all 4,923 registers lay 15 to 20 ps earlier.

The flat design's mean is the one that flat timing counts the port budgets from, because there the SDC's mean covers the lanes' registers as well as the top's. ``flow/frx_top/ports.tcl`` forms it from the top's own clk_char registers, as the SDC measures them, and each lane's 2,558 registers at its clock pin's arrival plus the lane's mean latency from ``frx_lane_CORNER_clock.txt``. Arrivals are midway between early and late, and the view's late latency is scaled to midway by the derate that the lane's pin reads. At the clock tree stage of T35 it lies 10.2 ps after the top's own mean at SS (421.8 against 411.6 ps) and 12.2 ps at FF.

The registers that face a lane are found by following the lane pin's net through buffers and inverters only to the registers that drive or capture it.

Routing
-------

Cells are mirrored to shorten their nets (optimize_mirroring) only in the placed stage, on the database as loaded. The tool visits nets of equal length in the order of a map keyed by their memory addresses, so its result can change with anything that moves the session's allocations. Run at the end of the clock tree stage, after the tree is built and repaired on eight threads, it flipped three or four frame map cells from run to run on T16's placed database. Run first in the global route stage on a freshly loaded database, it mirrored 10,950 cells in the build folder and 10,947 in the repeat check's folder. Neither stage mirrors, at a cost of about 1.3% of the top's half-perimeter wire length (239,107 against 235,904 um at the end of T16's clock tree stage).

Signals are routed globally on M2 to M6 (``signal_layers``) and clocks on M4 to M6 (``clock_layers``), with every layer's capacity reduced by 0.25. M1 carries only the cells' own pins. Global routing stops on any overflow. Setup and hold are repaired again with global-route parasitics before the design is committed to detailed routing, so a run is judged at ``grouted``. The kit's technology LEF has no antenna rules and no diode cell, so only ``check_antennas`` is run.

Decap and filler cells fill every row ahead of detailed routing, because the decap cells carry M1 shapes that must never land on finished wires. The routed stage fails if a net is left unrouted or if the router's report holds a single marker.

Final database and stream
-------------------------

The final stage first swaps cells to SLVT where the eco layout needs it. ``flow/swaps.tcl`` times the eco layout at SS, TT and FF in an OpenROAD session of its own, because extraction drops the router's patches from the database that it reads, and lists the LVT cells that drive a pin on any path within 3 ps of setup at SS, then the drivers of pins over their slew limit. Registers, clock gates, clock buffers and hold cells are left out, and the session stops with an error if hold at any corner is then violated. The final stage swaps each listed cell for its SLVT twin, which has the same footprint and pins, so no wire moves. The lane needed no swap. On T30 the eco stage's third round had left -1.0 ps of setup at SS, and 19 swaps gave +7.2 ps. T32's eco layout (+5.6 ps) needed none. The 3 ps are the margin between the flow's own extracted timing and sign-off's, which agreed to 0.1 ps on T27 and T30. A slew that the driver's own strength does not set, such as that of a long net, is not repaired here. The stage then connects the supplies of every added cell, checks them and the placement, and writes ``final.odb``, ``final.def`` and the netlist ``final.v`` without taps, decap and filler cells. ``flow/gds.py`` streams ``final.def`` with the kit's ``.lyt`` and layer map, pins on datatype 251 and labels on datatype 2. The LEF files are handed to KLayout by absolute path, because the ``.lyt`` names them relative to the DEF's folder, and a DEF read from anywhere else loses its vias with only a warning. Standard cells keep their names and take their layout from the kit's GDS as instances. The SRAMs have no GDS and stay empty black boxes. A hardened block is copied in from its own ``final.gds``. The stream stops if any other cell has no layout or if a cell is placed nowhere.

Views
-----

The lane's abstract LEF and its SS, TT and FF Liberty models are written from ``final.odb`` with extracted parasitics, one corner in each OpenROAD session, because with several corners loaded the fast model gets the slow clock-to-output. They read ``constraints/frx_lane_view.sdc``, which leaves clk_char undriven so that no driver delay enters the arcs. The abstract keeps the power pins on M6.

Repeat check
------------

A stage run twice on the same input at the same thread count must write the same files. ``make repeat LEVEL=frx_top STAGE=cts`` runs one stage again from the input saved in ``BUILD`` and compares what it writes with the build's own files, and ``make repeat-all`` does so for every stage of both levels in flow order, the lane first. ``flow/repeat.sh`` copies the stage's inputs (and, for the top, the lane's views and stream) into a folder of its own under ``build/repeat``, runs the stage there with the command that make uses, and prints one PASS or FAIL line per run. ``RUNS`` (default 1) repeats each stage that many times, because an unstable stage can still match the build on one run. The check must be run at the thread count of the build it checks, which for a release is eight.

=============  ===========================================  ==========================================
Stage          Files compared                               Rule
=============  ===========================================  ==========================================
synth          ``synth.v``, ``synchronizers.txt``           bytes
scan to eco    ``STAGE.odb`` (pdn of the top with           bytes
               ``bumps.toml``, stitch with
               ``scan_chains.txt``)
final          ``final.odb``, ``final.def``, ``final.v``    bytes
gds            ``final.gds``                                bytes, with the dates of BGNLIB and BGNSTR
                                                            blanked
views          the lane's LEF, Liberty and clock latency    bytes
               files at SS, TT and FF
=============  ===========================================  ==========================================

OpenROAD databases and DEF carry no time stamp, so they are compared byte for byte. A database that has been extracted keeps the path of the extraction rules, so the check must be run with the same ``BUILD`` as the build itself (``build``, not its target under ``/var/cache``): with the absolute path the lane's eco database of R15 differed from the build's in those 17 bytes alone, and its DEF agreed. KLayout writes the time of writing into every library and structure header of a stream, and only those dates are set aside. When a database differs, both are written as DEF and the first differing lines are printed. A stage fails when one of its inputs or the build's files is missing, or empty where it is a layout, netlist or view (a list may be empty, as the lane's ``synchronizers.txt`` is), when it stops with an error, or when it writes a file that is missing or differs.

The checks below ran at eight threads on the databases of R12 and T16, each rerun compared with the database that the same scripts had written in the build folder.

==============  =========  ============  =============================================================
Stage           Scripts    Result        Differences
==============  =========  ============  =============================================================
top cts         e3ba524    FAIL, PASS    3 DEF lines, cell orientations in u_frame_map
top cts         f6c04bf    PASS, PASS    none
top cts         491d48d    PASS, PASS    none
top cts         7edc2a7    PASS, PASS    none
lane cts        491d48d    PASS, PASS    none
top placed      491d48d    PASS          none
top grouted     f6c04bf    FAIL, FAIL    791 DEF lines, 10,947 cells mirrored against the build's 10,950
top grouted     5499b03    PASS          none
top grouted     da16fd7    PASS          none
==============  =========  ============  =============================================================

Lane port budgets
=================

The lane's budgets are derived from the top's, because every lane input is captured by a register and every lane output is driven by one. They count from the mean clock arrival at the lane's registers, like the top's.

==========================================  ===========  ==========  ==================================
Lane ports                                  Direction    Budget      Source or sink at the top
==========================================  ===========  ==========  ==================================
phy_char, phy_valid                         input        405 ps      phy port through the input row
rst_n, align_read, align_clear, reg_*       input        270 ps      top pipe or distribution register
lane_*, reg_ready, reg_rdata                output       270 ps      top pipe register
scan_en, scan_in, scan_out                  both         30%         top scan port
==========================================  ===========  ==========  ==================================

The phy characters are not registered at the top. They arrive with the top's input delay of 315 ps and pass the input buffer row and the wire to the lane pin, for which 90 ps are allowed, so the lane sees 405 ps (45% of the period) and keeps 468 ps after setup uncertainty for its own input register. The other inputs leave a top register and cross the strip through a few buffers within 270 ps (30%), which leaves the lane 603 ps. An output of 270 ps covers the wire and buffers to the top's pipe register and its setup, while the lane needs only its clock-to-output and an output buffer. In mode shift the same fractions apply to the 10 ns period. Sign-off does not compare the two levels' budgets, so flat timing across both levels is the proof.

Constraints
===========

``constraints/`` holds one SDC per level and mode (``frx_lane_func.sdc``, ``frx_lane_shift.sdc``, ``frx_top_func.sdc`` and ``frx_top_shift.sdc``) and ``frx_lane_view.sdc``, which reads the lane's func constraints without the driving cell on clk_char for the lane's timing views. ``frx_top_view.sdc`` does the same for the top's timing models, with clk_char and pclk undriven. Mode func holds scan_en at 0. Mode shift holds it at 1 and runs both clocks at 10 ns. Every cell and net is derated by 5%, and the SRAMs by 10% in its place, because their views are typical only. The board resets and the APB handshake between pclk and clk_char are bounded to 900 ps without clock latency, with no hold check.

Hand-off
========

``make handoff`` collects the views that chip integration needs in ``build/handoff/`` and reads each of them back. Its inputs are the final databases, netlists and streams of both levels, the lane's views and the parasitics of both sign-off runs. make brings those up to date first, and the script, ``flow/handoff.sh``, runs no stage of the flow itself. Nothing it writes is committed. On four threads it takes about four minutes, most of it in flat timing (about 40 s a corner) and in the three sessions that write the top's views (about 23 s each). The target fails when a view is missing or any read-back fails.

Views
-----

==================================  =========  ==============================================================
File                                Level      Source
==================================  =========  ==============================================================
``frx_top.gds``                     frx_top    ``build/frx_top/final.gds``, the lane's layout merged
``frx_top.lef``                     frx_top    write_abstract_lef in the SS session of ``flow/handoff_views.tcl``
``frx_top_SS.lib`` (TT, FF)         frx_top    write_timing_model, one corner a session
``frx_top.v``                       frx_top    ``build/frx_top/final.v``
``frx_top_SS.spef`` (TT, FF)        frx_top    ``build/signoff/frx_top/parasitics``
``frx_top_func.sdc``, ``_shift``    frx_top    ``constraints/``
``frx_lane.gds``                    frx_lane   ``build/frx_lane/final.gds``
``frx_lane.lef``                    frx_lane   ``build/frx_lane/views``
``frx_lane_SS.lib`` (TT, FF)        frx_lane   ``build/frx_lane/views``
``frx_lane.v``                      frx_lane   ``build/frx_lane/final.v``
``frx_lane_SS.spef`` (TT, FF)       frx_lane   ``build/signoff/frx_lane/parasitics``
``frx_lane_func.sdc``, ``_shift``   frx_lane   ``constraints/``
==================================  =========  ==============================================================

The top's models are written from ``final.odb`` with the top's sign-off SPEF of the same corner and ``constraints/frx_top_view.sdc``. That file reads the func constraints as they are and keeps their set_driving_cell off clk_char and pclk. A BUFx4 on the clock port moves the arcs of the SS model by about 20 ps, its delay and the effect of its slew on the tree. The func constraints themselves are not changed for the views, because they are an input of every stage of the top. The abstract keeps the power pins on M9, with the signal pins on M4 at the west edge and on M5 at the north and south edges.

The lane's layout reaches the top's stream through ``flow/gds.py``. The top's DEF is read with the lane's abstract, the abstract's cell frx_lane is emptied, and the lane's own ``final.gds`` is copied into it with every cell below it. KLayout names the copies of cells that the top already holds with the suffix ``$1``, and the stream points the instances of such copies of kit standard cells back at the kit's cells and deletes the copies (64 on T13). The nine via cells that both levels define keep their second copy (``VIA_VIA12$1`` and the like), because a via of one level's DEF may differ from the other's.

Sign-off extracts each level once, since ASAP7 has a single set of extraction rules, so the three SPEF files of a level are one file under three names.

Read-back
---------

=================================  ========  =====================================================================
Script                             Tool      Passes when
=================================  ========  =====================================================================
``flow/handoff_lef.tcl``           OpenROAD  both LEFs read with the kit's technology LEF, VDD and VSS of power
                                             and ground use on M6 (lane) and M9 (top), every signal pin on the
                                             lane's north or south edge or on the top's north, south or west
                                             edge, the pins exactly the netlist's ports with VDD and VSS
``flow/handoff_gds.py``            KLayout   each GDS has its level as its only top cell, with the extent, pin
                                             shapes and labels of its LEF as KLayout reads it, and frx_top places
                                             frx_lane four times, that cell and each cell it places with the
                                             shape and instance counts of ``frx_lane.gds``
``flow/handoff_timing.tcl`` lane   OpenSTA   each lane model links at u_lane0 to u_lane3 of ``frx_top.v``, with a
                                             pin for every port of ``frx_lane.v``
``flow/handoff_timing.tcl`` model  OpenSTA   each top model links into a shell with the ports of ``frx_top.v``,
                                             and its slack at every port of the groups below lies within 30 ps
                                             of flat timing at the same corner
=================================  ========  =====================================================================

The OpenROAD of this installation has no GDS reader, so the streams are read back by KLayout alone.

Flat timing reads both netlists, the top's SPEF and the lane's SPEF at each of u_lane0 to u_lane3, as the flat timing check does. The model is timed in a shell module that places frx_top once. Both read ``constraints/frx_top_func.sdc`` with ``clock_tree_built`` unset, so that every port budget counts from the clock edge at the port, as a chip would give it, and both propagate the clocks. The model must be timed with propagated clocks, because with an ideal clock OpenSTA takes the model's clock tree path off every check (247 ps at SS), which the model's margins already count. The slacks are therefore not the sign-off figures. A lane input's hold, for example, reads -263 ps in flat timing at SS without derates, because its minimum input delay of 0 now counts from the clock edge at the port, ahead of the whole clock tree.

Each session takes the worst setup and hold slack at every port of five groups, first with the constraints' derates and then without any. write_timing_model sets the derates aside while it writes, so a model holds none, and only the timing without derates can agree with the flat layout port by port. The check is made on that timing. A port that no path leaves or reaches must be untimed on both sides, as apb_penable, apb_paddr[0] and apb_paddr[1] are, since they drive nothing.

=================  ===================================================
Group              Ports
=================  ===================================================
lane inputs        phy_lane0_char to phy_lane3_char, phy_lane*_valid
capture outputs    cap_data, cap_valid, trig_out
cap_ready          cap_ready
APB inputs         apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata
APB outputs        apb_prdata, apb_pready, apb_pslverr
=================  ===================================================

Tolerance
---------

Without derates the model differs from flat timing through the clock alone. Both levels' views are written with the clock pin undriven, so the first buffer of each tree sees an ideal edge and the model's clock reaches the registers earlier than in flat timing, where the constraints' BUFx4 drives the top's clock ports and the top's tree drives each lane's. That makes setup at the inputs pessimistic and hold optimistic by the same amount, 8 to 12 ps for the top's own registers at SS and 18 to 24 ps for the lanes' registers, whose paths cross both views. Each output's clock-to-output table is its latest path, which hold uses as well, so hold at the outputs reads up to 14 ps optimistic. The tolerance is 30 ps at every corner. It covers the largest difference at SS (26.1 ps on T16, hold at the lane inputs) with 3.9 ps to spare, and the differences shrink with the delays at TT and FF. It catches a missing arc, a model of another corner and an arc moved by more than 30 ps, which was seen to fail once with the setup arc of cap_ready raised by 40 ps. An error under 30 ps, such as the 20 ps of a driver left on the clock, passes.

The results below are from ``make handoff`` on the layout of run T16 (commit c23d7d6, sign-off S16). Each figure is the largest difference in the group, the model's slack less the flat one's, in ps.

=================  ======  ======  ======  ===============  ==============
Group              Corner  Setup   Hold    Setup, derated   Hold, derated
=================  ======  ======  ======  ===============  ==============
lane inputs        SS      -24.2   +26.1   +7.8             +52.8
capture outputs    SS      +7.3    +13.3   +7.6             +12.6
cap_ready          SS      -7.6    +8.5    +23.8            +32.3
APB inputs         SS      -11.3   +12.1   +15.1            +23.3
APB outputs        SS      +8.5    +4.0    +9.0             +3.8
lane inputs        TT      -15.9   +17.5   +9.1             +38.3
capture outputs    TT      +3.5    +10.5   +3.7             +10.0
cap_ready          TT      -3.8    +4.2    +18.5            +21.7
APB inputs         TT      -6.8    +7.1    +12.3            +15.3
APB outputs        TT      +5.1    +4.2    +5.4             +3.9
lane inputs        FF      -11.1   +12.2   +9.3             +29.1
capture outputs    FF      +1.7    +9.3    +1.7             +8.8
cap_ready          FF      -2.0    +2.1    +15.8            +16.1
APB inputs         FF      -4.1    +4.4    +10.9            +10.9
APB outputs        FF      +3.2    +3.7    +3.4             +3.5
=================  ======  ======  ======  ===============  ==============

What the views leave out
------------------------

- OCV derates. With the constraints' 5% derates the models read up to 52.8 ps optimistic at SS (hold of the lane inputs), 38.3 ps at TT and 29.1 ps at FF on T16, because the paths inside both levels are timed without them. A chip that times frx_top by its models must allow that margin at these ports, or time frx_top flat from the handed-off netlists and SPEF.
- The earliest clock-to-output. Each output arc has one table, from the latest path.
- Mode shift. The models are of mode func, where scan_en is held at 0 and has no arc. The scan ports and the board resets are not compared, and rst_char_n and preset_n carry only a setup arc, from the constraints' 900 ps bound.
- Power and antennas. The models hold no internal power and the abstracts no antenna values.
- A usable clock tree path. The top's SS model of T16 gives clk_char a min_clock_tree_path of 248.8 ps and a max_clock_tree_path of 140.0 ps (rising edge), the minimum above the maximum, so neither should be used to balance the chip's clock.
- Port budgets for use elsewhere. The constraints take the mean clock arrival from sign-off's ``sdc.tcl``, so outside this flow the budgets must be given again against the chip's clock.
