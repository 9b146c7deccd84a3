# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top placement, cells coloured by unit](runs/frx_top_placed.png)

## Status

The design is not signed off. Both levels are synthesized at full size and placed on the designed floorplan. The lane has been taken through clock tree and routing. The testbench, coverage and mutants pass on the RTL at both levels. Every open item stands in `signoff/pending` with its figure. The RTL is not frozen yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup at SS, 5% OCV, 27 ps uncertainty | 900 ps, WNS >= 0 | lane +59.5 ps, top +8.6 ps (placed, ideal clocks); lane +2.7 ps (global route) | P2, P3, C2 |
| hold at FF, 8 ps uncertainty | >= 0 | lane +8.6 ps (global route) | C2 |
| bench_lane_gbps | >= 20.0 | 20.000 | bench workload |
| lane instances | about 24,000 | 12,177 synthesized, CHIEN_WIDTH 16 | P2 |
| top instances | about 16,000 | 22,628 synthesized | P3 |
| partition utilization | 52% start | 51.7% placed | P2 |
| channels between partitions | <= 10 um | 4.27 to 4.48 um | P3 |
| SLVT share | <= 35% of cells | 0% | P2, P3 |
| static IR drop | 0.6% lane, 1.9% top | not measured yet | |
| port-to-port latencies | as specified | all checked cycle for cycle, pass | bench latency |
| coverage, lines and branches | >= 90% | pass at both levels | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | top pass; lane see pending | signoff mutants |

Run names refer to the run table in `runs/README.rst`.

## Using the repository

The machine's `signoff` command is the project's sign-off and a tool that the project needs, with Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit is copied into the repository; `make kit` builds a run-time copy without fakeram_256x128 under `build/`.

The test command, which CI runs, is:

    bash .ci/run

It runs the model tests, sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane through global placement with the project's floorplan and scan check, and the early constraint checks of both levels.

| Command | Result |
|---|---|
| `make place-lane`, `make place-top` | placed databases under `build/` |
| `make lane` | the lane to GDS with its abstract and timing views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

`build/` is a link to a folder under `/var/cache` on a development machine and a plain folder in CI. It is never committed.

## Documents

The specification, the interface (ports and registers), the design review table, the flow manual and the project's own checks are in `doc/`. Run records are in `runs/`.
