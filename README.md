# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top after routing, with the four lanes as their abstracts (run T34)](runs/frx_top_routed.png)

## Release 1.2

Release 1.2 mends three faults of release 1.1 that show at the ports with legal input (commit d67359c), on the compact outline of release 1.1 and with every target and latency unchanged:

- A lane that locked one group phase off, after a false SR in mid-group, never recovered on a clean link, since its marker misses and hits alternate and three misses in a row never come. A locked lane now takes its group phase from an SR that comes where SSB is due, once the last expected SR position of the lock held no SR. A damaged marker in the right phase still costs one marker miss and no lock loss.
- An align_enable write just before the late lane's marker drained that marker's lane_sb_seen in the aligner's 16-cycle drain, and the lane overflowed on a clean link. The drain is now six cycles, exactly the pulses that the lanes sent before their buffers received the clear.
- A TILE write while comparing gave one pixel word the old tile_h and the new map_pitch, so it was counted in another word or dropped as an overrun. The frame map now takes tile_w, tile_h and map_pitch in the same stage.

Each fault has a directed test at the top's ports (`make check-directed`, cases in `tests/cases`), which fails on the RTL before d67359c and passes on it, and passes on the final netlists. The specification describes the lock rule, the aligner's drain and the frame map's use of TILE as built, and the specification and interface give the corrected reset, register, map and latency statements. No ECO of the routed release 1.1 layout was made, so the tree holds no ECO script or patch: both levels were laid out again from the RTL.

The build is one `make signoff THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record` at commit d67359c in a fresh clone with an empty build folder, on a machine of 15 cores and 47 GiB, every stage on eight threads (run record "Release 1.2 build"). It took 3 hours 18 minutes and stopped in the own checks at flat timing. The commits after d67359c change no RTL, constraint or flow script. CI (`.ci/run`) passed from a clean clone with an empty HOME at commits 889b058 and 0d9e4a2, in 19 minutes (beside a layout run) and 21 minutes (alone), against an aim of 20.

**Both levels pass sign-off, and one own check misses.** The lane `frx_lane` gives SIGNOFF PASS in S38 (record) and the top `frx_top` in S39 (record), and `--release` gives SIGNOFF PASS at both levels on the same build (S40 with 29 checks passed, S41 with 30). The project's flat timing check misses setup at SS in mode func by 9.4 ps on three port paths from cap_ready to u_capture (below), and is listed in `tb/pending` under the project's own key `flat_setup_ss`. So release 1.2 is not signed off by the project's own checks. Every other own check passes, and `make handoff THREADS=4` rebuilt and read back every view of the build (`handoff: PASS`, 258 s).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +30.8 ps; top +12.2 ps | S38, S39 (d67359c) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +11.5 ps; top +10.3 ps | S38, S39 (d67359c) |
| clk_char port skew at SS | <= 45 ps | lane 26.3 ps; top 31.0 ps (19.6 ps at TT, 16.3 ps at FF) | S38, S39 (d67359c) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S38, S39 (d67359c) |
| port-to-port latencies | as specified, cycle for cycle | bench latency run passes on RTL and on the synthesized and final netlists | S38, S39 (d67359c) |
| die area | lane <= 8,290 um2, top <= 67,500 um2 | 8,276.3 um2, 67,414.5 um2 | S38, S39 (d67359c) |
| lane cells | planned 24,000 | 12,040 synthesized, 15,138 placed and routed | S38 (d67359c) |
| top cells | planned 32,000 | 22,495 synthesized, 26,184 placed and routed | S39 (d67359c) |
| partition utilization | 52% start | 51.9% at the floorplan, 56.4% routed | floorplan stage and S38 of R18 (d67359c) |
| channels between partitions | <= 10 um | 4.032, 3.768 and 4.032 um | floorplan check on T34 (d67359c) |
| SLVT share | <= 35% of cells | 0 of 86,732 cells | flat check on T34 and R18 (d67359c) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.15%; top 0.62% on VDD, 0.73% on VSS | S38, S39 (d67359c) |
| register clock pin slew at TT | <= 60 ps | lane 29.4 ps; top 45.5 ps | S38, S39 (d67359c) |
| every clock pin within the tree's 60 ps at SS | registers, gates, SRAMs | lane: SRAMs 56.0 ps, gates 40.9 ps, registers 60 ps or less; top: gates 55.7 ps, SRAMs 54.3 ps, registers 60 ps or less | eco stage logs of R18 and T34 (d67359c) |
| data pin slew | <= 320 ps | lane 281.9 ps; top 255.5 ps at SS, 229.3 ps at FF | S38, S39 (d67359c) |
| coverage, lines and branches | >= 90% | lane 99.27% and 98.50%; top 99.51% and 98.95% | S38, S39 (d67359c) |
| mutants, all and control | 85% and 70% | lane 93% and 95%; top 90% and 95% | S38, S39 (d67359c) |
| power on the workload at TT | none | lane 11.59 mW, top 68.73 mW with its lanes | S38, S39 (d67359c) |
| flat timing across both levels (own check) | slack >= 0 | **setup -9.4 ps at SS in func** (shift +420.5 ps); hold +10.3 ps at FF, both modes | flat check on T34 and R18 (d67359c) |
| skew at the lane boundary (own check) | <= 45 ps | 8.8 to 29.6 ps at SS, 4.8 to 25.7 ps at FF | flat check on T34 and R18 (d67359c) |
| directed tests (own check) | pass | lock_phase, align_drain, tile_write pass on RTL and final netlists | check_directed on 889b058 and T34 |

Run names refer to the run table "Runs" and the run record "Release 1.2 build", both in `runs/`. R18 (lane) and T34 (top) are the layouts of the release build. Figures of the top rest on the lane's abstract and timing views and on typical-only views of fakeram_256x64, so they are estimates.

Closed in release 1.2:

- The three faults above, each with its directed test, and the documents that describe them.
- The top clock gate pin over the tree's 60 ps at SS (62.8 ps on T32): on T34 every gate pin reads 55.7 ps or less, and its `tb/pending` row is removed. No script changed for it, so a later layout can miss it again.

Open:

- Flat setup at SS misses by 9.4 ps. The SDC counts port budgets from the mean clock arrival at the registers. Over the flat design, with the lanes' registers, that reference is 21.6 ps later than over the top's own registers, which is what sign-off and the flow's repair read (418.6 against 397.0 ps at SS with the late derate). The top's worst sign-off path, cap_ready to u_capture/cap_data[18] at +12.2 ps, which also carries an 82.7 ps hold buffer, then reads -9.4 ps. The fix at its own depth is to balance the top's port registers at the clock tree stage, and repair its port paths, against the flat reference. It was not made, since it changes the top from its clock tree stage on.
- The eco stage's leaf sizing mends, once routed, leaves that the clock tree stage built too long (clkbuf_leaf_84 of T32, 20 registers over 70 um). T34 needed no leaf repair. A limit on a leaf cluster's span in the clock tree stage would be the fix at its own depth, and was not made.
- At placement the innermost table column of the compact outline is fuller than release 1.0's (75.1% of the horizontal tracks over the strip's height against 72.7% on the release 1.1 placement, run record "The compact outline"). T34's global route had no overflow after one extra iteration.
- The lanes' views carry no transition limit on their inputs, so sign-off does not judge the slew at a lane's input pins, and only the eco stage's split margin on the top reaches them (T32: the lanes' scan_en pins at 59.6 to 166.8 ps). T34's lane input pins were not read.
- The clock tree and eco stages each hold a copy of the same halfway-buffer placement (flow/cts.tcl and flow/eco.tcl), and the eco stage and the final stage's swap session each parse the timer's slew violator report (flow/eco.tcl and flow/swaps.tcl).
- The final stage's SLVT swap mends what the eco stage's last round leaves untimed. T34 needed no swap.
- `make repeat` was not run on R18 or T34. Release 1.1's repeat checks cover the same flow scripts.

## Release 1.1

Release 1.1 recovered 12% of the die on a compact outline: the lane became 2,592 sites by 219 rows (139.968 x 59.130 um) and the top 579.312 x 116.370 um. It is built from commit 0a4de57 with `make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record` in an empty build folder (lane R17, top T33, sign-off S33 to S36, all SIGNOFF PASS), and the run records "Release 1.1 build" and "The compact outline" give its figures.

## Release 1.0

Release 1.0 is built from commit 980783f, whose flow scripts, constraints and RTL are those of its release build (commit c23d7d6), with `git checkout 980783f` and then `make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record` and `make handoff THREADS=4` in an empty build folder. Its README gives its figures, and the run record "Release build of both levels" its runs. Its outline is 618.462 x 123.930 um.

## Using the repository

The machine's `signoff` command is the project's sign-off and a tool that the project needs, with Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit is copied into the repository; `make kit` builds a run-time copy without fakeram_256x128 under `build/`.

The test command, which CI runs, is:

    bash .ci/run

It runs the model tests, sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane through global placement with the project's floorplan and scan check, the early constraint checks of both levels, and the directed tests on the RTL.

| Command | Result |
|---|---|
| `make place-lane`, `make place-top` | placed databases under `build/` |
| `make lane` | the lane to GDS with its abstract and timing views |
| `make signoff THREADS=8 SIGNOFF_FLAGS=--record` | every level from a clean checkout to GDS, the sign-off command and the project's own checks (about three and a half hours on 15 cores at eight threads) |
| `make check-directed`, `make check-directed-netlist` | the three directed tests on the RTL (about two minutes), or on the final netlists (`make signoff` runs these) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back |
| `make repeat LEVEL=frx_top STAGE=cts`, `make repeat-all` | one stage, or every stage of both levels, run again from its saved input and compared with the build's files |

`build/` is a link to a folder under `/var/cache` on a development machine and a plain folder in CI. It is never committed. The repeat check must be given the same `BUILD` as the build.

## Documents

The specification, the interface (ports and registers), the design review table, the flow manual, the integration notes, the rebank record and the project's own checks are in `doc/`. Run records are in `runs/`.
