# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top after routing, with the four lanes as their abstracts (run T35, equal to T37)](runs/frx_top_routed.png)

## Release 1.3

Release 1.3 is the design of commit d67359c laid out at both levels: the lane `frx_lane` as layout R19 and the top `frx_top` as layout T37. The top's clock tree stage balances its port registers against the mean clock arrival of the flat design, lanes included, and its eco stage repairs its port paths against that mean as well as the top's own, so that every port budget is met both at sign-off of the top and in flat timing of the block as delivered (flow manual, sections Clock tree and Eco stage).

The release is built by `make signoff THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record` at commit 247df6a in a fresh clone with an empty build folder, followed by `make handoff THREADS=4`. The commits after 247df6a change only the README, the documents in `doc/` and the run records. Every stage database, netlist and DEF of R19 and T37, and the lane's abstract and timing views, equal those of R18 and T35, the layouts that the specification, the flow manual, the integration notes and the earlier run records cite, byte for byte, and their GDS files differ only in the dates in their headers.

**Both levels are signed off.** In that run the lane gives SIGNOFF PASS in S46 (record, 28 checks passed) and the top in S47 (record, 29 passed), and every own check passes: floorplan, scan shift through all chains, four-state after reset, flat timing at SS and FF in both modes, and the directed tests on the final netlists. `--release` gives SIGNOFF PASS at both levels on the same build (S48 with 29 checks passed, S49 with 30). `make handoff THREADS=4` rebuilt and read back every view (`handoff: PASS`, 182 s).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +30.8 ps; top +21.9 ps | S46, S47 (247df6a) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +11.5 ps; top +11.8 ps | S46, S47 (247df6a) |
| flat timing across both levels (own check) | slack >= 0 | setup +7.8 ps at SS in func, +420.8 ps in shift; hold +11.5 ps at FF, both modes | flat check of R19 and T37 (247df6a) |
| clk_char port skew at SS | <= 45 ps | lane 26.3 ps; top 31.6 ps (19.9 ps at TT, 15.9 ps at FF) | S46, S47 (247df6a) |
| skew at the lane boundary (own check) | <= 45 ps | 8.1 to 30.4 ps at SS, 3.5 to 26.3 ps at FF | flat check of R19 and T37 (247df6a) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S46, S47 (247df6a) |
| port-to-port latencies | as specified, cycle for cycle | bench latency run passes on RTL and on the synthesized and final netlists | S46, S47 (247df6a) |
| directed tests (own check) | pass | lock_phase, align_drain, tile_write pass on RTL and final netlists | check_directed on the RTL (CI at a132a9c) and on the netlists of R19 and T37 (247df6a) |
| die area | lane <= 8,290 um2, top <= 67,500 um2 | 8,276.3 um2, 67,414.5 um2 | S46, S47 (247df6a) |
| lane cells | planned 24,000 | 12,040 synthesized, 15,138 placed and routed | S46 (247df6a) |
| top cells | planned 32,000 | 22,495 synthesized, 26,197 placed and routed | S47 (247df6a) |
| partition utilization | 52% start | 51.9% at the floorplan, 55.9% routed | floorplan stage and floorplan check of R19 (247df6a) |
| channels between partitions | <= 10 um | 4.032, 3.768 and 4.032 um | floorplan check of T37 (247df6a) |
| SLVT share | <= 35% of cells | 0 of 86,745 cells | flat check of R19 and T37 (247df6a) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.15%; top 0.62% on VDD, 0.73% on VSS | S46, S47 (247df6a) |
| register clock pin slew at TT | <= 60 ps | lane 29.4 ps; top 45.8 ps | S46, S47 (247df6a) |
| every clock pin within the tree's 60 ps at SS | registers, gates, SRAMs | lane: SRAMs 56.0 ps, gates 40.9 ps, registers 60 ps or less; top: gates 55.7 ps, SRAMs 54.3 ps, registers 60 ps or less | eco stage logs of R19 and T37 (247df6a) |
| data pin slew | <= 320 ps | lane 281.9 ps; top 255.5 ps at SS, 222.5 ps at FF | S46, S47 (247df6a) |
| coverage, lines and branches | >= 90% | lane 99.27% and 98.50%; top 99.51% and 98.95% | S46, S47 (247df6a) |
| mutants, all and control | 85% and 70% | lane 93% and 95%; top 90% and 95% | S46, S47 (247df6a) |
| power on the workload at TT | none | lane 11.59 mW, top 68.74 mW with its lanes | S46, S47 (247df6a) |

Every run at 247df6a is part of its one `make signoff`. Run names refer to the run table "Runs" and the run record "Release 1.3 build", both in `runs/`. Figures of the top rest on the lane's abstract and timing views and on typical-only views of fakeram_256x64, so they are estimates.

Closed in release 1.3:

- One `make signoff` from a clean checkout with an empty build folder passes at both levels with every own check, at commit 247df6a.
- Flat timing across both levels meets setup at SS and hold at FF in both modes (SS func +7.8 ps on T37, -9.4 ps on release 1.2's T34), and `tb/pending` holds no row.
- The specification gives the frame map's write-back drop as the RTL does (a bank's engine busy for three cycles, and once more for each merge during an add or a write), and the interface gives the table staging register as undefined after rst_char_n.

Open:

- The clock tree stage balances the lanes against the top registers that face them on placement estimates, which put the top's register tree about 10% slower than it routes and the lanes' long branch nearly as it routes. The lanes' registers therefore stand up to 30.4 ps after their facing registers in flat timing, and the flat design's mean 20.8 ps after the top's own at SS. The eco stage repairs the port paths against both means, but the tree itself is not balanced on routed delays. A balance in the eco stage with a root delay cell (trial T36) stopped in its first round and was taken out.
- The eco stage's leaf sizing mends, once routed, leaves that the clock tree stage built too long (clkbuf_leaf_84 of T32, 20 registers over 70 um). T37 needed no leaf repair. A limit on a leaf cluster's span in the clock tree stage would be the fix at its own depth, and was not made.
- At placement the innermost table column of the compact outline is fuller than release 1.0's (75.1% of the horizontal tracks over the strip's height against 72.7% on the release 1.1 placement, run record "The compact outline"). T37's global route ended with no overflow after its extra iterations, as T34's did.
- The lanes' views carry no transition limit on their inputs, so sign-off does not judge the slew at a lane's input pins, and only the eco stage's split margin on the top reaches them (T32: the lanes' scan_en pins at 59.6 to 166.8 ps). T37's lane input pins were not read.
- The clock tree and eco stages each hold a copy of the same halfway-buffer placement (flow/cts.tcl and flow/eco.tcl), and the eco stage and the final stage's swap session each parse the timer's slew violator report (flow/eco.tcl and flow/swaps.tcl).
- The final stage's SLVT swap mends what the eco stage's last round leaves untimed, against the top's own reference only. T37 needed no swap.
- The aligner's drain of six cycles is written as a number in the RTL and not derived from the lane pipes' depth.
- Lane mutant 5 (a bit of `miss_count + 2'd1` inverted in frx_lane_input.v) is proved equivalent in S46 and S48 in 14.0 and 14.5 s of CPU, against sign-off's limit of 20 s. On a loaded machine the proof can reach the limit, and the mutant then counts as surviving (S42, run record "Release 1.3 build"). No test can catch an equivalent mutant, so none was added.
- `make repeat` ran on T35's clock tree and eco stages and wrote the build's databases byte for byte. `make repeat-all` was not run, and the other stages were only rebuilt once more, at another path, by the clean build.

## Release 1.2

Release 1.2 is built from commit d67359c with `make signoff THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record` in an empty build folder (lane R18, top T34, sign-off S38 to S41, all SIGNOFF PASS), and the run record "Release 1.2 build" gives its figures. Its top misses the project's flat setup check at SS by 9.4 ps.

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
| `make signoff THREADS=8 SIGNOFF_FLAGS=--record` | every level from a clean checkout to GDS, the sign-off command and the project's own checks (3 hours 31 minutes on 15 cores at eight threads at commit 247df6a) |
| `make check-directed`, `make check-directed-netlist` | the three directed tests on the RTL (about two minutes), or on the final netlists (`make signoff` runs these) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back |
| `make repeat LEVEL=frx_top STAGE=cts`, `make repeat-all` | one stage, or every stage of both levels, run again from its saved input and compared with the build's files |

`build/` is a link to a folder under `/var/cache` on a development machine and a plain folder in CI. It is never committed. The repeat check must be given the same `BUILD` as the build.

## Documents

The specification, the interface (ports and registers), the design review table, the flow manual, the integration notes, the rebank record and the project's own checks are in `doc/`. Run records are in `runs/`.
