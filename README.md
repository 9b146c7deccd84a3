# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top after routing, with the four lanes as their abstracts (run T32)](runs/frx_top_routed.png)

## Release 1.1

Release 1.1 recovers area on a compact outline with the RTL, the bench and every target of release 1.0. The lane is 2,592 sites by 219 rows and the top 579.312 x 116.370 um, 12.0% under release 1.0. It was built with one `make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record` at commit 0a4de57 in a fresh clone that started with an empty build folder, on a machine of 15 cores and 47 GiB with every stage on eight threads (run record "Release 1.1 build"). Before the top's sign-off began, the clone was brought to commit 3c7844d, which changes only documents and the open-items list `tb/pending`, then emptied of its two sign-off rows. The build took 2 hours 59 minutes, sign-off and own checks included. The lane R17 and the top T33 of that build equal R16 and T32 in every database, netlist and view. CI (`.ci/run`) passed from a clean clone with an empty HOME at commits 3c7844d, c428219 and 39e1d15, in about 16 minutes each.

**Both levels are signed off.** The lane `frx_lane` gives SIGNOFF PASS in S33 (record) and the top `frx_top` in S34 (record), and `--release` passes at both levels on the same build (lane S35, top S36). `tb/pending` holds one row of the project's own (key `clock_pin_slew_ss`, below), which sign-off leaves to the project. Every own check passes on the build, `make handoff THREADS=4` rebuilt and read back every view in the build's clone (`handoff: PASS`), and the repeat check passes on every stage whose scripts changed since the last full repeat, the top's eco stage included.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +27.2 ps; top +5.6 ps | S33, S34 (0a4de57) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +11.2 ps; top +12.9 ps | S33, S34 (0a4de57) |
| clk_char port skew at SS | <= 45 ps | lane 17.2 ps; top 23.8 ps (21.5 ps at TT, 20.2 ps at FF) | S33, S34 (0a4de57) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S33, S34 (0a4de57) |
| port-to-port latencies | as specified, cycle for cycle | bench latency run passes on RTL and on the synthesized and final netlists | S33, S34 (0a4de57) |
| die area | lane <= 8,290 um2, top <= 67,500 um2 | 8,276.3 um2, 67,414.5 um2 | S33, S34 (0a4de57) |
| lane cells | planned 24,000 | 12,015 synthesized, 15,179 placed and routed | S33 (0a4de57) |
| top cells | planned 32,000 | 22,504 synthesized, 26,483 placed and routed | S34 (0a4de57) |
| partition utilization | 52% start | 51.9% at the floorplan, 56.4% routed | floorplan stage and S33 of R17 (0a4de57) |
| channels between partitions | <= 10 um | 4.032, 3.768 and 4.032 um | floorplan check on T33 (0a4de57) |
| SLVT share | <= 35% of cells | 0 of 87,195 cells | flat check on T33 and R17 (0a4de57) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.25%; top 0.62% on VDD, 0.77% on VSS | S33, S34 (0a4de57) |
| register clock pin slew at TT | <= 60 ps | lane 36.2 ps; top 47.4 ps | S33, S34 (0a4de57) |
| every clock pin within the tree's 60 ps at SS | registers, gates, SRAMs | lane: SRAMs 56.3 ps, gates 44.9 ps, registers 60 ps or less; top: SRAMs 54.5 ps, gates 62.8 ps (one over), registers 60 ps or less | eco stage logs of R17 and T33 (0a4de57) |
| data pin slew | <= 320 ps | lane 219 ps; top 263.4 ps at SS, 273.8 ps at FF | S33, S34 (0a4de57) |
| coverage, lines and branches | >= 90% | lane 99.63% and 98.97%; top 99.67% and 99.15% | S33, S34 (0a4de57) |
| mutants, all and control | 85% and 70% | lane 93% and 95%; top 90% and 95% | S33, S34 (0a4de57) |
| power on the workload at TT | none | lane 11.58 mW, top 68.65 mW with its lanes | S33, S34 (0a4de57) |
| flat timing across both levels (own check) | slack >= 0 | setup +5.6 ps at SS, hold +10.9 ps at FF (aim +5 ps), both modes | flat check on T33 and R17 (0a4de57) |
| lane pins' clock arrival at FF (own check) | alike | 120.6, 121.3, 127.3 and 117.7 ps (92.2 to 109.9 ps in release 1.0) | flat check on T33 and R17 (0a4de57) |
| skew at the lane boundary (own check) | <= 45 ps | 18.0 to 31.9 ps at SS, 9.6 to 21.1 ps at FF | flat check on T33 and R17 (0a4de57) |

Run names refer to the run table "Runs" and the run records "Release 1.1 build" and "The compact outline", all in `runs/`. R17 (lane) and T33 (top) are the layouts of the release build, equal to R16 and T32. Figures of the top rest on the lane's abstract and timing views and on typical-only views of fakeram_256x64, so they are estimates.

| Outline | Release 1.0 | Release 1.1 |
|---|---|---|
| lane die | 149.742 x 55.350 um, 8,288.2 um2 | 139.968 x 59.130 um (2,592 sites by 219 rows), 8,276.3 um2 |
| top die | 618.462 x 123.930 um, 76,646.0 um2 | 579.312 x 116.370 um, 67,414.5 um2 (12.0% less) |
| north strip | 59.9 um | 48.6 um, one row above the 5:1 minimum |
| band under the strip's macros | 20.1 um | 8.7 um |

Closed in release 1.1:

- The compact outline, 67,414.5 um2 against the goal of 67,500 um2 and release 1.0's 76,646.0 um2, with the lane redrawn on its new grid (run record "The compact outline"). The frame map banks stand in two pairs that face the frame map's logic, so that no bank column carries more than one other bank's ports through the thin band under the macros.
- The flow repeats exactly. The top's clock tree stage of release 1.0 differed run to run because `optimize_mirroring` visits nets of equal length in the order of their memory addresses, so mirroring now runs only in the placed stage. `make repeat` fails on release 1.0's clock tree stage and passed on every stage of both levels of the first 1.1 build, and on every stage whose scripts changed since (record, section Repeat check). The release build from an empty folder wrote every database of R16 and T32 again byte for byte.
- The top's eco stage runs on the compact outline. Its setup repair stopped the tool with RSZ-0074 on T27 in the buffer-removal move, and it now repairs setup without buffering and buffer removal (record, section Eco stage on the compact top).
- Data pin slew at the top. In T30 each later eco round lengthened another net over the 320 ps limit after its reroute, and the stage stopped at three rounds with u_frame_map/net1790 at 330.4 ps at FF. Every round now also splits the nets over 256 ps, 80% of the limit, and a leaf buffer that an earlier round moved and that is still slow is sized up instead of moved again. T32 ended after two rounds with the worst data pin at 273.8 ps (record, section Eco stage with a split margin).
- Lane boundary skew. The clock tree stage balances the facing registers against the lane's mean register clock latency, which the lane's views stage writes, in place of the middle of the view's clock tree paths, 21 ps early.
- The two held-back tidy-ups: the top's clock tree stage takes the facing registers' mean from its mean_arrival procedure, and the eco stage keeps one name for the tree's slew limit.
- SRAM clock gates are sized to ICGx5 at both levels, so the lane's SRAM clock pins read 56.3 ps at SS where they read 234 ps behind ICGx1 gates. The four lanes' clock branches are built alike.
- Hold repair at the top's clock tree stage uses the kit's HB delay cells (406 cells where 3,230 buffers went into the macro channels on the same placement, T23 against T20), and the lanes' scan enables run along the south row.

Open:

- One clock gate pin of the top reads 62.8 ps at SS, over the tree's 60 ps build limit, where sign-off judges clock slew at TT and passes. It is the row table's low SRAM gate (u_refgen/u_row_table/u_low/u_gate/u_icg, an ICGx5), one of five gates on the BUFx8 leaf clkbuf_leaf_0_clk_char. The eco stage reports gate and SRAM clock pins and repairs only register clock pins, so the leaf was not sized up. The miss is listed in `tb/pending` under the project's own key `clock_pin_slew_ss`, and a release run of the top with that row (S37, on the release build) gave SIGNOFF PASS with 30 checks, as S36 did.
- The eco stage's leaf sizing mends, once routed, leaves that the clock tree stage built too long: clkbuf_leaf_84 drives 20 registers over 70 um of the band under the macros, and clkbuf_leaf_0_clk_char carries the gate above. A limit on a leaf cluster's span in the clock tree stage would be the fix at its own depth. It was not made, since it would change the top from its clock tree stage on.
- At placement the innermost table column is fuller than release 1.0's (75.1% of the horizontal tracks over the strip's height against 72.7%, 86.3% of the band under the macros against 79.2%), while the innermost frame map column is emptier (59.2% against 72.4%). A strip four rows taller did not change the table column (run record "The compact outline").
- The lanes' views carry no transition limit on their inputs, so sign-off does not judge the slew at a lane's input pins, and only the eco stage's split margin on the top, a design-wide limit, reaches them. On T30 the south-row scan enable reached the scan_en pins of u_lane2 and u_lane3 at 707.1 ps at SS. T32's eco rounds split it twice, and the four pins now read 59.6, 160.8, 166.8 and 130.8 ps.
- The clock tree and eco stages each hold a copy of the same halfway-buffer placement (flow/cts.tcl and flow/eco.tcl), and the eco stage and the final stage's swap session each parse the timer's slew violator report (flow/eco.tcl and flow/swaps.tcl). Joining them would change the inputs of the signed-off lane's stages, so it was left for the next build of both levels.
- The final stage's SLVT swap mends what the eco stage's last round leaves untimed, since that round's slew repairs follow its timing repair and the layout is not repaired again. T32 needed no swap.
- The clone of the release build was brought from commit 0a4de57 to 3c7844d between the build of the top and its sign-off, to read the emptied open-items list. No script, constraint or RTL differs between the two commits.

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
