# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top placement, cells coloured by unit](runs/frx_top_placed.png)

## Status

The design is not signed off. The partition `frx_lane` gives SIGNOFF PASS (run S4, commit e727ec7, RTL frozen at d0d5263). Its layout now passes through an eco stage that repairs hold on the extracted routed layout, which took the lane's hold slack at FF from +2.9 ps (run S2) to +10.8 ps. The top's stuck router markers were lane pins under the strip's M5 straps, which the floorplan and power grid now avoid, and the top now routes in detail with no marker left (run T6). The top's eco stage, final database, GDS and sign-off have not run yet. Commit 581a6f9 moves the fill and the marker-checked detailed route into one file shared by the route and eco stages, with the same steps; no run has been made on it yet, and `make` rebuilds the lane from its route stage and the top from its power grid. Every open item stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +22.7 ps (signed off); top +9.0 ps after detailed route | S4 (e727ec7), T6 (f9f1010) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +10.8 ps (signed off); top -17.1 ps after detailed route, before the eco stage | S4 (e727ec7), T6 (f9f1010) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S4 (e727ec7) |
| port-to-port latencies | as specified, cycle for cycle | all pass | S4 (e727ec7), bench latency run |
| lane instances | about 24,000 | 12,015 synthesized, 15,701 placed and routed, CHIEN_WIDTH 16 | S4 (e727ec7) |
| top instances | about 16,000 | 22,628 synthesized | P3 (201e423) |
| partition utilization | 52% start | 52.0% placed, 57% after the eco stage | CI (01cc1cd), R7 (e727ec7) |
| channels between partitions | <= 10 um | 3.80 to 4.05 um | T6 (f9f1010) |
| SLVT share | <= 35% of cells | 0% | S4 (e727ec7), P3 (201e423) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.27% (signed off); top not measured by sign-off (own estimate 1.05%) | S4 (e727ec7) |
| coverage, lines and branches | >= 90% | lane 99.1% and 97.9%; top pass | S4 (e727ec7), CI (01cc1cd) |
| mutants, all and control | 85% and 70% | lane 87% and 80%; top pass | S4 (e727ec7), CI (01cc1cd) |

Run names refer to the run table in `runs/README.rst`, with the commit whose scripts and RTL each run used. T6 figures are estimates from the flow's own extraction and global-route parasitics, not sign-off figures. The lane is half the planned size with CHIEN_WIDTH at its widest allowed value of 16. It is neither padded nor cut, and the trial placement record gives the figures.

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
