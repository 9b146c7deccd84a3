# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top after routing, with the four lanes as their abstracts (run T30)](runs/frx_top_routed.png)

## Release 1.1

Release 1.1 recovers area on a compact outline with the RTL, the bench and every target of release 1.0. The lane is 2,592 sites by 219 rows and the top 579.312 x 116.370 um, 12.0% under release 1.0. It was built in a fresh clone that started with an empty build folder, on a machine of 15 cores and 47 GiB with every stage on eight threads, in two starts (run record "Release 1.1 build"): `make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record` at commit 48f7eeb (3 hours 25 minutes), then `make top THREADS=8` at commit 67a778b, which ran the final stage of both levels again with an SLVT swap of setup-critical cells. The lane's final database came out unchanged byte for byte, so the lane was not signed off again, and the top's sign-off (S30) and own checks were run by hand with the commands that `make signoff` uses. The lane R16 repeats R15 in every stage's database, and the top T30 repeats T27 up to its placement. CI (`.ci/run`) passed from a clean clone with an empty HOME at commits 4602662 and d8a7cc8, in about 19 minutes each.

**The lane is signed off and the top is not.** The lane `frx_lane` gives SIGNOFF PASS in its record run S27 and its release run S28 (`--release`), on R16. The top `frx_top` gives SIGNOFF FAIL in S30 on one target, listed in `tb/pending`: 11 data pins over their 320 ps slew limit at FF (worst 330.4 ps), every one a load of u_frame_map/net1790 (67 loads). Setup, hold, clock slew, port skew, IR drop, DRC and LVS pass. The eco stage repairs such a net by splitting it, but it stops after three rounds, and the third round's route left this net over the limit (record, section The top). S30 also fails on the rows of `tb/pending` that it found no longer failing, which were then removed. The top's release run (`--release`) was not made, since it cannot pass. `make handoff` was run on T30 and R16 and read every view back (`handoff: PASS`), and the top's views are not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +27.2 ps; top +7.2 ps | S27 (48f7eeb), S30 (67a778b) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +11.2 ps; top +12.9 ps | S27 (48f7eeb), S30 (67a778b) |
| clk_char port skew at SS | <= 45 ps | lane 17.2 ps; top 22.9 ps (20.8 ps at TT, 20.0 ps at FF) | S27 (48f7eeb), S30 (67a778b) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S27 (48f7eeb), S30 (67a778b) |
| port-to-port latencies | as specified, cycle for cycle | bench latency run passes on RTL and on the synthesized and final netlists | S27 (48f7eeb), S30 (67a778b) |
| die area | lane <= 8,290 um2, top <= 67,500 um2 | 8,276.3 um2, 67,414.5 um2 | S27 (48f7eeb), S30 (67a778b) |
| lane cells | planned 24,000 | 12,015 synthesized, 15,179 placed and routed | S27 (48f7eeb) |
| top cells | planned 32,000 | 22,504 synthesized, 26,483 placed and routed | S30 (67a778b) |
| partition utilization | 52% start | 51.9% at the floorplan, 56.4% routed | floorplan stage and S27 of R16 (48f7eeb) |
| channels between partitions | <= 10 um | 4.032, 3.768 and 4.032 um | macro stage of T30 (48f7eeb) |
| SLVT share | <= 35% of cells | 19 of 87,195 cells (0.02%), the final stage's swaps | flat check on T30 and R16 (67a778b) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.25%; top 0.62% on VDD, 0.77% on VSS | S27 (48f7eeb), S30 (67a778b) |
| register clock pin slew at TT | <= 60 ps | lane 36.2 ps; top 48.5 ps | S27 (48f7eeb), S30 (67a778b) |
| every clock pin within the tree's 60 ps at SS | registers, gates, SRAMs | lane: SRAMs 56.3 ps, gates 44.9 ps, registers 60 ps or less; top: SRAMs 54.5 ps, gates 62.6 ps (one over), registers 60 ps or less | eco stage logs of R16 and T30 (48f7eeb) |
| data pin slew | <= 320 ps | lane 219 ps; top 315.1 ps at SS, 330.4 ps at FF (fails, 11 pins) | S27 (48f7eeb), S30 (67a778b) |
| coverage, lines and branches | >= 90% | lane 99.63% and 98.97%; top 99.67% and 99.15% | S27 (48f7eeb), S30 (67a778b) |
| mutants, all and control | 85% and 70% | lane 93% and 95%; top 90% and 95% | S27 (48f7eeb), S30 (67a778b) |
| power on the workload at TT | none | lane 11.58 mW, top 68.64 mW with its lanes | S27 (48f7eeb), S30 (67a778b) |
| flat timing across both levels (own check) | slack >= 0 | setup +7.2 ps at SS, hold +10.6 ps at FF (aim +5 ps), both modes | flat check on T30 and R16 (67a778b) |
| lane pins' clock arrival at FF (own check) | alike | 120.8, 121.4, 127.6 and 117.7 ps (92.2 to 109.9 ps in release 1.0) | flat check on T30 and R16 (67a778b) |
| skew at the lane boundary (own check) | <= 45 ps | 17.3 to 33.5 ps at SS, 9.5 to 22.7 ps at FF | flat check on T30 and R16 (67a778b) |

Run names refer to the run table "Runs" and the run records "Release 1.1 build" and "The compact outline", all in `runs/`. R16 (lane) and T30 (top) are the layouts. Figures of the top rest on the lane's abstract and timing views and on typical-only views of fakeram_256x64, so they are estimates.

| Outline | Release 1.0 | Release 1.1 |
|---|---|---|
| lane die | 149.742 x 55.350 um, 8,288.2 um2 | 139.968 x 59.130 um (2,592 sites by 219 rows), 8,276.3 um2 |
| top die | 618.462 x 123.930 um, 76,646.0 um2 | 579.312 x 116.370 um, 67,414.5 um2 (12.0% less) |
| north strip | 59.9 um | 48.6 um, one row above the 5:1 minimum |
| band under the strip's macros | 20.1 um | 8.7 um |

Closed in release 1.1:

- The compact outline, 67,414.5 um2 against the goal of 67,500 um2 and release 1.0's 76,646.0 um2, with the lane redrawn on its new grid (run record "The compact outline"). The frame map banks stand in two pairs that face the frame map's logic, so that no bank column carries more than one other bank's ports through the thin band under the macros.
- The flow repeats exactly. The top's clock tree stage of release 1.0 differed run to run because `optimize_mirroring` visits nets of equal length in the order of their memory addresses, so mirroring now runs only in the placed stage. `make repeat` fails on release 1.0's clock tree stage and passed on every stage of both levels of the first 1.1 build, and on the stages of this build whose scripts changed since, except the top's eco and final stages (record, section Repeat check).
- The top's eco stage runs on the compact outline. Its setup repair stopped the tool with RSZ-0074 on T27 in the buffer-removal move, and it now repairs setup without buffering and buffer removal (record, section Eco stage on the compact top).
- Lane boundary skew. The clock tree stage balances the facing registers against the lane's mean register clock latency, which the lane's views stage writes, in place of the middle of the view's clock tree paths, 21 ps early.
- The two held-back tidy-ups: the top's clock tree stage takes the facing registers' mean from its mean_arrival procedure, and the eco stage keeps one name for the tree's slew limit.
- SRAM clock gates are sized to ICGx5 at both levels, so the lane's SRAM clock pins read 56.3 ps at SS where they read 234 ps behind ICGx1 gates. The four lanes' clock branches are built alike.
- Hold repair at the top's clock tree stage uses the kit's HB delay cells (406 cells where 3,230 buffers went into the macro channels on the same placement, T23 against T20), and the lanes' scan enables run along the south row.

Open:

- The top is not signed off (above). A fourth eco round would split u_frame_map/net1790. Each eco round routes the whole top again (about 30 minutes), and the second and third rounds each left a new data net just over 320 ps (net1848 at 329.8 ps, then net1790 at 332.7 ps), so the lasting fix is a slew margin in the repairs before routing, so that no routed net stands near the limit. Neither was made in this build. A trial fourth round on T30's eco layout (T31, outside make, no sign-off) split the net and read no data pin over its limit, +13.5 ps of setup at SS and +12.9 ps of hold at FF.
- The eco stage moved the clock leaf buffer clkbuf_leaf_84 in each of its three rounds, because at 61 to 62 ps at SS it stood over the tree's 60 ps build limit once routed, and a buffer already at the centre of its registers gains nothing from the move. Sign-off reads that leaf's pins under 60 ps at TT. The one top clock gate pin at 62.6 ps at SS remains.
- At placement the innermost table column is fuller than release 1.0's (75.1% of the horizontal tracks over the strip's height against 72.7%, 86.3% of the band under the macros against 79.2%), while the innermost frame map column is emptier (59.2% against 72.4%). A strip four rows taller did not change the table column (run record "The compact outline").
- The clock tree and eco stages each hold a copy of the same halfway-buffer placement (flow/cts.tcl and flow/eco.tcl), and the eco stage and the final stage's swap session each parse the timer's slew violator report (flow/eco.tcl and flow/swaps.tcl). Joining them would change the inputs of the signed-off lane's stages and of the top's eco stage, so it was left for the next build of both levels.
- The final stage's SLVT swap mends what the eco stage's last round leaves untimed, since that round's slew repairs follow its timing repair and the layout is not repaired again. The fix at its own depth is an eco loop that times its last round's changes, together with the slew margin above.
- The build ran in two starts, and no single `make signoff` of the final commit from an empty folder was made.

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
| `make signoff THREADS=8 SIGNOFF_FLAGS=--record` | every level from a clean checkout to GDS, the sign-off command and the project's own checks (about three and a half hours on 15 cores at eight threads) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back |
| `make repeat LEVEL=frx_top STAGE=cts`, `make repeat-all` | one stage, or every stage of both levels, run again from its saved input and compared with the build's files |

`build/` is a link to a folder under `/var/cache` on a development machine and a plain folder in CI. It is never committed. The repeat check must be given the same `BUILD` as the build.

## Documents

The specification, the interface (ports and registers), the design review table, the flow manual, the integration notes, the rebank record and the project's own checks are in `doc/`. Run records are in `runs/`.
