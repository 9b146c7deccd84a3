# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top after routing, with the four lanes as their abstracts (run T16)](runs/frx_top_routed.png)

## Release 1.0

Release 1.0 is the build of commit c820103, whose RTL, constraints and flow scripts are those of commit c23d7d6. It was made by `make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record` and then `make handoff THREADS=4` on a machine of 15 cores and 47 GiB, in the clone of the clean build of 937e9b1, where make rebuilt every stage whose inputs had changed (the lane from its eco stage, the top from its scan stage). The run record "Release build of both levels" in `runs/` gives the runs, their stage times and what was reused. The release holds the RTL and bench, the constraints by mode, the flow scripts of both levels, the sign-off configuration, the documents in `doc/` and the runs in `runs/`, and `make handoff` builds the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both levels) from the layouts and reads each one back.

**Both levels are signed off.** The lane `frx_lane` gives SIGNOFF PASS in its record run S14 and its release run S15 (`--release`), and the top `frx_top` in its release run S17, with `signoff/pending` empty. The top's record run S16 failed only on the pending row that the previous build's port skew had left, which sign-off asks to remove once nothing fails under it. A second `make signoff` in the same folder at commit 162e02b rebuilt nothing and gave SIGNOFF PASS at both levels (S18, S19), with every own check passing. `make handoff` passed on the same layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +22.7 ps; top +11.2 ps; flat +11.2 ps | S15 (c23d7d6), S17 (c820103), flat check on T16 (c23d7d6, again at 162e02b) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +10.8 ps; top +4.1 ps; flat +2.0 ps | S15 (c23d7d6), S17 (c820103), flat check on T16 (c23d7d6, again at 162e02b) |
| clk_char port skew at SS | <= 45 ps | lane 20.2 ps; top 20.4 ps (18.4 ps at TT, 19.3 ps at FF) | S15 (c23d7d6), S17 (c820103) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S15 (c23d7d6), S17 (c820103) |
| port-to-port latencies | as specified, cycle for cycle | bench latency run passes on RTL and on the synthesized and final netlists | S15 (c23d7d6), S17 (c820103), bench and gatesim |
| die area | lane <= 8,290 um2, top <= 76,650 um2 | 8,288.2 um2, 76,646.0 um2 | S15 (c23d7d6), S17 (c820103) |
| lane cells | planned 24,000 | 12,015 synthesized, 15,701 placed and routed, CHIEN_WIDTH 16 | S15 (c23d7d6) |
| top cells | planned 32,000 | 22,504 synthesized, 27,699 placed and routed | S17 (c820103) |
| partition utilization | 52% start | 52.0% placed, 56.4% routed (decap and filler cells left out) | CI (28a42e6), own floorplan check on R12 (c23d7d6) |
| channels between partitions | <= 10 um | 3.80 to 4.05 um | own floorplan check on T16 (c23d7d6) |
| SLVT share | <= 35% of cells | 0 of 90,499 cells | flat check on T16 (c23d7d6, again at 162e02b) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.27%; top 0.67% on VDD, 0.65% on VSS | S15 (c23d7d6), S17 (c820103) |
| register clock pin slew at TT | <= 60 ps | lane 26.2 ps; top 46.8 ps | S15 (c23d7d6), S17 (c820103) |
| data pin slew | <= 320 ps | lane 312 ps; top 290 ps at SS | S15 (c23d7d6), S17 (c820103) |
| coverage, lines and branches | >= 90% | lane 99.63% and 98.97%; top 99.67% and 99.15% | S15 (c23d7d6), S17 (c820103) |
| mutants, all and control | 85% and 70% | lane 93% and 95%; top 90% and 95% | S15 (c23d7d6), S17 (c820103) |
| skew at the lane boundary (own check) | <= 45 ps | at most 31.5 ps at SS, 31.9 ps at FF (u_lane3) | flat check on T16 (c23d7d6, again at 162e02b) |
| power on the workload at TT | none | lane 11.64 mW, top 68.86 mW with its lanes | S15 (c23d7d6), S17 (c820103) |

Run names refer to the run table "Runs" and the run record "Release build of both levels", both in `runs/`. R12 (lane) and T16 (top) are the layouts, both built with the scripts of commit c23d7d6; R12's database is bit for bit that of R11. S15 ran at c23d7d6 and S17 at c820103, which changes only `signoff/pending` and `runs/signoff.csv`. Figures of the top rest on the lane's abstract and timing views and on typical-only views of fakeram_256x64, so they are estimates. The lane is half the planned size with CHIEN_WIDTH at its widest allowed value of 16, and the planned sizes are corrected to 24,000 cells for the lane and 32,000 for the top (about 90,500 placed in all, against 112,000 first planned). Neither level is padded or cut.

Closed in this release: the corrected planned sizes and die area goals; the lane balance and the port-register balance in the top's clock tree stage, the port registers found as sign-off counts them and held to the mean of all clk_char registers (port skew 20.4 ps at SS, where T14 read 45.2 ps); leaves of at most 20 registers, so that the eco stage made no clock change on T16 or R12; the eco stage's clock slew judged at register clock pins against the tree's own 60 ps at SS; the bench's trigger, format error, overrun and scan_en runs and a better test or a written argument for every surviving mutant; the own checks; the hand-off views and their read-back; CI (`.ci/run` from a clean clone with an empty HOME, last at commit 28a42e6 in 14.5 minutes).

Open, each with its figure in the run record "Release build of both levels":

- The smallest margins are flat hold at FF (+2.0 ps), the top's hold at the lane inputs (+4.1 ps) and setup at SS (+11.2 ps). T16's setup is 15 ps under T14's, as trial T15 with the same leaves of 20 registers showed before routing.
- Every eco round routes the whole layout again, because the router does not keep untouched wires (flow manual, eco stage, with the tool's lines).
- Lane boundary skew up to 31.9 ps at FF (u_lane3) against the own check's 45 ps, the top's facing registers arriving early at the mirrored east lane.
- Two clock gate clock pins of the top read 84.0 ps at SS, and the lane's SRAM clock pins 234 ps at SS behind ICGx1 gates. Sign-off judges register clock pins only, and the data limit of 320 ps holds.
- The top's clock tree stage does not repeat exactly. Two runs of it at eight threads on the same placed database, with unchanged scripts, gave the same log lines but three cells of the frame map in other orientations (run record, section Repeatability). Any change to the stage's inputs therefore rebuilds a top that was not signed off, which is why the clock tree script keeps a facing-register mean written out beside its mean_arrival procedure and the eco script keeps its clock slew target as a second name for the tree's limit: both were left as they are, since tidying either reruns the signed-off top from that stage.
- The release build reused, by content hash, the stages of the clean build of 937e9b1 whose inputs had not changed. No build of c23d7d6 from an empty build folder was made.

## Using the repository

The machine's `signoff` command is the project's sign-off and a tool that the project needs, with Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit is copied into the repository; `make kit` builds a run-time copy without fakeram_256x128 under `build/`.

The test command, which CI runs, is:

    bash .ci/run

It runs the model tests, sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane through global placement with the project's floorplan and scan check, and the early constraint checks of both levels.

| Command | Result |
|---|---|
| `make place-lane`, `make place-top` | placed databases under `build/` |
| `make lane` | the lane to GDS with its abstract and timing views |
| `make signoff THREADS=8 SIGNOFF_FLAGS=--record` | every level from a clean checkout to GDS, the sign-off command and the project's own checks (about three and a half hours on 15 cores) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back |

`build/` is a link to a folder under `/var/cache` on a development machine and a plain folder in CI. It is never committed.

## Documents

The specification, the interface (ports and registers), the design review table, the flow manual, the integration notes, the rebank record and the project's own checks are in `doc/`. Run records are in `runs/`.
