# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top placement, cells coloured by unit](runs/frx_top_placed.png)

## Status

The design is not signed off. The partition `frx_lane` gives SIGNOFF PASS (run S4, commit e727ec7, RTL frozen at d0d5263), and later commits rebuild its layout byte for byte. The top `frx_top` runs to GDS, and its sign-off run S6 (layout of run T9) gives SIGNOFF OPEN: 27 checks pass, DRC, LVS, IR drop, power, equivalence, gate-level simulation and timing in both modes at every corner among them, and two stay open. Four register clock pins in the frame map are over the 60 ps slew limit at TT (worst 62.03 ps), and two data pins on long nets from u_lane3's outputs are over 320 ps (355 ps at SS). The project's own checks (flat timing in both modes at SS and FF, floorplan and utilization, scan shift through every chain, four-state after reset) pass on the layout of S6. Both open items stand in `signoff/pending` with their figures and causes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +22.7 ps (signed off); top +28.0 ps, flat +22.7 ps | S4 (e727ec7), S6 (2f5ca4c) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +10.8 ps (signed off); top +12.1 ps, flat +10.8 ps | S4 (e727ec7), S6 (2f5ca4c) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S4 (e727ec7), S6 (2f5ca4c) |
| port-to-port latencies | as specified, cycle for cycle | all pass | S4 (e727ec7), S6 (2f5ca4c), bench latency run |
| lane instances | about 24,000 | 12,015 synthesized, 15,701 placed and routed, CHIEN_WIDTH 16 | S4 (e727ec7) |
| top instances | about 16,000 | 22,504 synthesized, 27,210 placed and routed | S6 (2f5ca4c) |
| partition utilization | 52% start | 52.0% placed, 56.4% routed (decap and filler cells left out) | CI (01cc1cd), S4 (e727ec7) |
| channels between partitions | <= 10 um | 3.80 to 4.05 um | S6 (2f5ca4c) |
| SLVT share | <= 35% of cells | 0% | S4 (e727ec7), S6 (2f5ca4c) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.27% (signed off); top 0.67% on VDD, 0.65% on VSS | S4 (e727ec7), S6 (2f5ca4c) |
| register clock pin slew at TT | <= 60 ps | lane pass; top 62.03 ps, 4 pins over (open) | S4 (e727ec7), S6 (2f5ca4c) |
| data pin slew | <= 320 ps | lane pass; top 355 ps at SS, 2 pins over (open) | S4 (e727ec7), S6 (2f5ca4c) |
| coverage, lines and branches | >= 90% | lane 99.1% and 97.9%; top 99.3% and 98.5% | S4 (e727ec7), S6 (2f5ca4c) |
| mutants, all and control | 85% and 70% | lane 87% and 80%; top 90% and 90% | S4 (e727ec7), S6 (2f5ca4c) |
| skew at the lane boundary | <= 45 ps (own check) | 43.2 ps (u_lane1, SS) | flat timing on S6 (2f5ca4c) |

Run names refer to the run table in `runs/README.rst`, with the commit whose scripts and RTL each run used (S6 ran at 2f5ca4c on the layout that T9 built with the scripts of 5df8537). Figures of the top rest on the lane's abstract and timing views and on typical-only views of fakeram_256x64, so they are estimates. The lane is half the planned size with CHIEN_WIDTH at its widest allowed value of 16. It is neither padded nor cut, and the trial placement record gives the figures.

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
