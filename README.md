# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top after routing, with the four lanes as their abstracts (run T27)](runs/frx_top_routed.png)

## Release 1.1

Release 1.1 recovers area on a compact outline with the RTL, the bench and every target of release 1.0. The lane is 2,592 sites by 219 rows and the top 579.312 x 116.370 um, 12.0% under release 1.0. It was built at commit 45dc9d4 in a fresh clone that started with an empty build folder, in five starts of make of which each later one changed only the top's scripts or left the lane's output unchanged (run record "Release 1.1 build"), on a machine of 15 cores and 47 GiB with every stage on eight threads. Every stage of both levels ran a second time from its saved input through `make repeat` and wrote the same files. CI (`.ci/run`) passed from a clean clone with an empty HOME at commit 62c474d in about 14 minutes.

**The lane is signed off and the top is not.** The lane `frx_lane` gives SIGNOFF PASS in its record runs S20, S24 and S26 and in its release run S22 (`--release`). The top `frx_top` gives SIGNOFF FAIL in S25 on seven items, each listed in `tb/pending`: setup at SS (-12.1 ps on 6 frame map endpoints), hold at FF (-4.4 ps on one scan input), 7 data pins over their 320 ps slew limit at SS (worst 351.1 ps) and one register clock pin at 70.3 ps at TT. These are the misses that the eco stage repairs on every other layout, but on the compact top the resizer stops that stage with RSZ-0074 and the tool exits (flow manual, eco stage), so the top's sign-off runs on its routed layout, unrepaired. The top's release run (`--release`) was not made, since it cannot pass. `make handoff` was run on the unrepaired top as the best routed database and read every view back (`handoff: PASS`), and its views are not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +27.2 ps; top -12.1 ps (fails) | S20 (be5619c), S25 (45dc9d4) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +11.2 ps; top -4.4 ps (fails) | S20 (be5619c), S25 (45dc9d4) |
| clk_char port skew at SS | <= 45 ps | lane 17.2 ps; top 23.9 ps (21.4 ps at TT, 19.9 ps at FF) | S20 (be5619c), S25 (45dc9d4) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S20 (be5619c), S25 (45dc9d4) |
| port-to-port latencies | as specified, cycle for cycle | bench latency run passes on RTL and on the synthesized and final netlists | S20 (be5619c), S25 (45dc9d4) |
| die area | lane <= 8,290 um2, top <= 67,500 um2 | 8,276.3 um2, 67,414.5 um2 | S20 (be5619c), S25 (45dc9d4) |
| lane cells | planned 24,000 | 12,015 synthesized, 15,179 placed and routed | S20 (be5619c) |
| top cells | planned 32,000 | 22,504 synthesized, 25,210 placed and routed | S25 (45dc9d4) |
| partition utilization | 52% start | 51.9% at the floorplan, 56.4% routed | floorplan stage and S20 of R15 (be5619c) |
| channels between partitions | <= 10 um | 4.032, 3.768 and 4.032 um | macro stage of T27 (67c1121) |
| SLVT share | <= 35% of cells | 0 (SLVT is read for repair and never used) | flat check on T27 and R15 (45dc9d4) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.25%; top 0.62% on VDD, 0.77% on VSS | S20 (be5619c), S25 (45dc9d4) |
| register clock pin slew at TT | <= 60 ps | lane 36.2 ps; top 70.3 ps (fails, one pin) | S20 (be5619c), S25 (45dc9d4) |
| every clock pin within the tree's 60 ps at SS | registers, gates, SRAMs | lane: SRAMs 56.3 ps, gates 44.9 ps; top: SRAMs 54.5 ps, gates 62.7 ps (one over), one register leaf at 115.2 ps | eco stage logs of R15 (13c62d8) and T27 (67c1121) |
| data pin slew | <= 320 ps | lane 219 ps; top 351 ps at SS (fails, 7 pins) | S20 (be5619c), S25 (45dc9d4) |
| coverage, lines and branches | >= 90% | lane 99.63% and 98.97%; top 99.67% and 99.15% | S20 (be5619c), S25 (45dc9d4) |
| mutants, all and control | 85% and 70% | lane 93% and 95%; top 90% and 95% | S20 (be5619c), S25 (45dc9d4) |
| power on the workload at TT | none | lane 11.58 mW, top 68.59 mW with its lanes | S20 (be5619c), S25 (45dc9d4) |
| flat timing across both levels (own check) | slack >= 0 | setup -12.1 ps at SS (fails), hold +1.3 ps at FF, against an aim of +5 ps | flat check on T27 and R15 (45dc9d4) |
| lane pins' clock arrival at FF (own check) | alike | 121.8, 123.0, 124.4 and 115.6 ps (92.2 to 109.9 ps in release 1.0) | flat check on T27 and R15 (45dc9d4) |
| skew at the lane boundary (own check) | <= 45 ps | 34.7 to 48.2 ps at SS (fails at u_lane0 to u_lane2), 17.9 to 30.8 ps at FF | flat check on T27 and R15 (45dc9d4) |

The lane's scripts were those of be5619c in every start, apart from eco stage changes that left its database unchanged, and S20, S24 and S26 agree. Commit 5b18b7c, after the build, removes an unused call from the eco stage, so a `make` at a later commit runs the eco stages of both levels again. Run names refer to the run table "Runs" and the run records "Release 1.1 build" and "The compact outline", all in `runs/`. R15 (lane) and T27 (top) are the layouts. Figures of the top rest on the lane's abstract and timing views and on typical-only views of fakeram_256x64, so they are estimates.

| Outline | Release 1.0 | Release 1.1 |
|---|---|---|
| lane die | 149.742 x 55.350 um, 8,288.2 um2 | 139.968 x 59.130 um (2,592 sites by 219 rows), 8,276.3 um2 |
| top die | 618.462 x 123.930 um, 76,646.0 um2 | 579.312 x 116.370 um, 67,414.5 um2 (12.0% less) |
| north strip | 59.9 um | 48.6 um, one row above the 5:1 minimum |
| band under the strip's macros | 20.1 um | 8.7 um |

Closed in release 1.1:

- The compact outline, 67,414.5 um2 against the goal of 67,500 um2 and release 1.0's 76,646.0 um2, with the lane redrawn on its new grid (run record "The compact outline"). The frame map banks stand in two pairs that face the frame map's logic, so that no bank column carries more than one other bank's ports through the thin band under the macros.
- The flow repeats exactly. The top's clock tree stage of release 1.0 differed run to run because `optimize_mirroring` visits nets of equal length in the order of their memory addresses, so mirroring now runs only in the placed stage. `make repeat` fails on release 1.0's clock tree stage and passes on every stage of both levels of this build (record, section Repeat check).
- The two held-back tidy-ups: the top's clock tree stage takes the facing registers' mean from its mean_arrival procedure, and the eco stage keeps one name for the tree's slew limit.
- SRAM clock gates are sized to ICGx5 at both levels, so the lane's SRAM clock pins read 56.3 ps at SS where they read 234 ps behind ICGx1 gates. The four lanes' clock branches are built alike.
- Hold repair at the top's clock tree stage uses the kit's HB delay cells (406 cells where 3,230 buffers went into the macro channels on the same placement, T23 against T20), and the lanes' scan enables run along the south row.

Open:

- The top is not signed off (above). Its eco stage stops with RSZ-0074 on u_frame_map/_00241_, whose route reaches one of its four pins, with the wires kept, with every net routed globally again and with the net held. The worst setup path carries about 190 ps of hold cells (record, section Worst paths).
- At placement the innermost table column is fuller than release 1.0's (75.1% of the horizontal tracks over the strip's height against 72.7%, 86.3% of the band under the macros against 79.2%), while the innermost frame map column is emptier (59.2% against 72.4%). A strip four rows taller did not change the table column (run record "The compact outline").
- The clock tree and eco stages each hold a copy of the same halfway-buffer placement (flow/cts.tcl and flow/eco.tcl). Joining them would change the inputs of the signed-off lane's stages, so it was left for the next build of both levels.
- No build of the final commit from an empty folder was made; the build ran in five starts at five commits.
- Flat hold at FF is +1.3 ps against the aim of +5 ps. The lanes now arrive within 8.8 ps of each other at FF, where they spread over 17.7 ps in release 1.0, but the smallest hold margin moved to the top's scan and register paths.
- Lane boundary skew in flat timing is 48.2, 47.7 and 47.3 ps at SS for u_lane0 to u_lane2 against 45 ps. The tree stage balances the facing registers against the middle of the lane view's clock tree paths (188.7 ps after the pin), while in flat timing the lanes' registers stand about 198 ps after it, so the facing registers arrive early.
- The one top clock gate pin at 62.7 ps at SS and the one register leaf over 60 ps remain, since the eco stage did not run on the top.

## Release 1.0

Release 1.0 is built from commit 980783f, whose flow scripts, constraints and RTL are those of its release build (commit c23d7d6), with `git checkout 980783f` and then `make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record` and `make handoff THREADS=4` in an empty build folder. Its README gives its figures, and the run record "Release build of both levels" its runs. Its outline is 618.462 x 123.930 um.

## Using the repository

The machine's `signoff` command is the project's sign-off and a tool that the project needs, with Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit is copied into the repository; `make kit` builds a run-time copy without fakeram_256x128 under `build/`.

The test command, which CI runs, is:

    bash .ci/run

It runs the model tests, sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane through global placement with the project's floorplan and scan check, and the early constraint checks of both levels.

| Command | Result |
|---|---|
| `make place-lane`, `make place-top` | placed databases under `build/` |
| `make lane` | the lane to GDS with its abstract and timing views |
| `make signoff THREADS=8 SIGNOFF_FLAGS=--record` | every level from a clean checkout to GDS, the sign-off command and the project's own checks (two to three hours on 15 cores when no stage fails) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back |
| `make repeat LEVEL=frx_top STAGE=cts`, `make repeat-all` | one stage, or every stage of both levels, run again from its saved input and compared with the build's files |

`build/` is a link to a folder under `/var/cache` on a development machine and a plain folder in CI. It is never committed. The repeat check must be given the same `BUILD` as the build.

## Documents

The specification, the interface (ports and registers), the design review table, the flow manual, the integration notes, the rebank record and the project's own checks are in `doc/`. Run records are in `runs/`.
