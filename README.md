# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top after routing, with the four lanes as their abstracts (run T14)](runs/frx_top_routed.png)

## Release 1.0

Release 1.0 is the build of this repository at commit af613d7 (flow scripts unchanged since 937e9b1), made from a clean checkout by `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a machine of 15 cores and 47 GiB. The record `runs/clean-signoff.rst` gives the run, including a first start with `--release` added, which sign-off refuses, and the move of the clone from 937e9b1 to af613d7, which rebuilt no stage. It holds the RTL and bench, the constraints by mode, the flow scripts of both levels, the sign-off configuration, the documents in `doc/` and the runs in `runs/`, and `make handoff` builds the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both levels) from the layouts and reads each one back.

**The release is not signed off.** The lane `frx_lane` gives SIGNOFF PASS in S11 and in its release run S13. The top `frx_top` gives SIGNOFF FAIL in S12 on one item, clk_char port skew at SS of 45.2 ps against the 45 ps limit, which stands in `signoff/pending`; every other sign-off check of the top passed, DRC and LVS included, and the project's own checks pass on both layouts. The top's release run was therefore not completed. The previous layout of the top, T13, gave SIGNOFF PASS in S10 with the same scripts except its clock tree and eco stages.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +22.7 ps; top +26.2 ps; flat +22.7 ps | S11 (937e9b1), S12 (af613d7), flat check on T14 (af613d7) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +10.8 ps; top +7.5 ps; flat +7.5 ps | S11 (937e9b1), S12 (af613d7), flat check on T14 (af613d7) |
| clk_char port skew at SS | <= 45 ps | lane 20.2 ps; **top 45.2 ps (missed)**, 35.3 ps at TT, 29.4 ps at FF | S11 (937e9b1), S12 (af613d7) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S11 (937e9b1), S12 (af613d7) |
| port-to-port latencies | as specified, cycle for cycle | bench latency run passes on RTL and on the synthesized and final netlists | S12 bench and gatesim (af613d7) |
| die area | lane <= 8,290 um2, top <= 76,650 um2 | 8,288.2 um2, 76,646.0 um2 | S11 (937e9b1), S12 (af613d7) |
| lane cells | planned 24,000 | 12,015 synthesized, 15,701 placed and routed, CHIEN_WIDTH 16 | S11 (937e9b1) |
| top cells | planned 32,000 | 22,504 synthesized, 27,754 placed and routed | S12 (af613d7) |
| partition utilization | 52% start | 52.0% placed, 56.4% routed (decap and filler cells left out) | CI (af613d7), own floorplan check on R11 (af613d7) |
| channels between partitions | <= 10 um | 3.80 to 4.05 um | own floorplan check on T14 (af613d7) |
| SLVT share | <= 35% of cells | 0 of 90,554 cells | flat check on T14 (af613d7) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.27%; top 0.67% on VDD, 0.65% on VSS | S11 (937e9b1), S12 (af613d7) |
| register clock pin slew at TT | <= 60 ps | lane 26.2 ps; top 52.1 ps | S11 (937e9b1), S12 (af613d7) |
| data pin slew | <= 320 ps | lane 312 ps; top 298 ps at SS | S11 (937e9b1), S12 (af613d7) |
| coverage, lines and branches | >= 90% | lane 99.63% and 98.97%; top 99.67% and 99.15% | S13 (af613d7), S12 (af613d7) |
| mutants, all and control | 85% and 70% | lane 93% and 95%; top 90% and 95% | S13 (af613d7), S12 (af613d7) |
| skew at the lane boundary (own check) | <= 45 ps | at most 30.5 ps at SS (u_lane3), 31.8 ps at FF (u_lane3) | flat check on T14 (af613d7) |
| power on the workload at TT | none | lane 11.64 mW, top 68.80 mW with its lanes | S11 (937e9b1), S12 (af613d7) |

Run names refer to the run table in `runs/README.rst` and the record `runs/clean-signoff.rst`. The layouts R11 and T14 were built with the scripts of commit 937e9b1 and S11 ran there; S12, S13 and the own checks ran at af613d7 on the same layouts, a commit that changes only the bench and documents. Figures of the top rest on the lane's abstract and timing views and on typical-only views of fakeram_256x64, so they are estimates. The lane is half the planned size with CHIEN_WIDTH at its widest allowed value of 16, and the planned sizes are corrected to 24,000 cells for the lane and 32,000 for the top (about 90,000 placed in all, against 112,000 first planned). Neither level is padded or cut.

Closed in this release: the corrected planned sizes and die area goals; the lane balance and the port-register balance in the top's clock tree stage, with no lane correction left in the eco stage; the eco stage's clock slew judged at register clock pins with no move of a buffer in the tree's middle; one procedure for the facing and port registers; the bench's trigger, format error, overrun and scan_en runs and a better test or a written argument for every surviving mutant; one clean build of both levels with the own checks; the hand-off views and their read-back; CI (`.ci/run` from a clean clone with an empty HOME passed in 15 minutes at commit af613d7 and in 14.5 minutes at effde23).

Open, each with its figure in `runs/clean-signoff.rst`:

- Top port skew at SS 45.2 ps against 45 ps (signoff/pending). The clock tree stage balanced its 77 port registers to 13.3 ps apart (estimated), but sign-off's mean over 146 port registers lies 79 ps earlier, and which registers set it was not traced.
- The eco stage still makes clock changes on the top: 13 leaf buffer moves and 1 added buffer over its three rounds (T13: 15 moves and 2 lane buffers), on register leaves of 30 pins that read 55 to 62 ps at SS against its 55 ps target. Leaves of at most 20 pins (trial T15, routed without an eco round) left one slow leaf at 58.9 ps and cost 26 ps of setup, and were not taken into the scripts.
- Lane boundary skew up to 31.8 ps at FF (S10: 19.9 ps), the top's facing registers arriving early after routing.
- Every eco round routes the whole layout again, because the router does not keep untouched wires (flow manual, eco stage, with the tool's lines).
- The lane's SRAM clock pins read 234 ps at SS behind ICGx1 gates. Sign-off judges register clock pins only, and the data limit of 320 ps holds.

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
