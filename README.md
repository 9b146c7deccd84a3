# Ketchum-FRX

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer, implemented on ASAP7 with the reduced SRAM kit that has no fakeram_256x128. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of a 900 ps clock, decodes, descrambles and corrects each lane (RS(255,251), two byte errors per codeword), aligns the lanes on super-block markers, rebuilds the video and packet streams, compares the video against a reference generated from column and row pattern tables, and reports errors through lane and frame error maps, a 64-bit capture stream and an 8-bit trigger bus. Software reaches it over APB.

The design has two levels: the partition `frx_lane`, hardened once and placed four times along the south edge, and the top `frx_top`, whose north strip holds the aligner, rebuild, reference generator, comparator, frame map, capture, trigger and register bus.

![frx_top after routing, with the four lanes as their abstracts (run T13)](runs/frx_top_routed.png)

## Status

Both levels are signed off. The partition `frx_lane` gives SIGNOFF PASS in run S4 (commit e727ec7, RTL frozen at d0d5263), and every later commit rebuilds its layout byte for byte. The top `frx_top` gives SIGNOFF PASS in run S10 on the layout of run T13 (commit 6506ec9), and the project's own checks (flat timing in both modes at SS and FF, floorplan and utilization, scan shift through every chain, four-state after reset) pass on that layout. `signoff/pending` is empty. The two levels were built and signed off in separate runs of the same scripts, not in one `make signoff` from a clean checkout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_char setup, SS, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | lane +22.7 ps; top +26.5 ps; flat +13.7 ps | S4 (e727ec7), S10 (6506ec9) |
| hold at FF, 8 ps uncertainty | slack >= 0 | lane +10.8 ps; top +5.8 ps; flat +5.8 ps | S4 (e727ec7), S10 (6506ec9) |
| bench_lane_gbps | >= 20.0 | 20.000 at both levels | S4 (e727ec7), S10 (6506ec9) |
| port-to-port latencies | as specified, cycle for cycle | all pass | S4 (e727ec7), S10 (6506ec9), bench latency run |
| lane instances | about 24,000 | 12,015 synthesized, 15,701 placed and routed, CHIEN_WIDTH 16 | S4 (e727ec7) |
| top instances | about 16,000 | 22,504 synthesized, 27,170 placed and routed | S10 (6506ec9) |
| partition utilization | 52% start | 52.0% placed, 56.4% routed (decap and filler cells left out) | CI (01cc1cd), S4 (e727ec7) |
| channels between partitions | <= 10 um | 3.80 to 4.05 um | S10 (6506ec9) |
| SLVT share | <= 35% of cells | 0% | S4 (e727ec7), S10 (6506ec9) |
| static IR drop | lane 0.6%, top 1.9% | lane 0.27%; top 0.67% on VDD, 0.65% on VSS | S4 (e727ec7), S10 (6506ec9) |
| register clock pin slew at TT | <= 60 ps | lane 26.2 ps; top 47.5 ps | S4 (e727ec7), S10 (6506ec9) |
| data pin slew | <= 320 ps | lane 312 ps; top 304 ps at SS | S4 (e727ec7), S10 (6506ec9) |
| coverage, lines and branches | >= 90% | lane 99.1% and 97.9%; top 99.3% and 98.5% | S4 (e727ec7), S10 (6506ec9) |
| mutants, all and control | 85% and 70% | lane 87% and 80%; top 90% and 90% | S4 (e727ec7), S10 (6506ec9) |
| skew at the lane boundary | <= 45 ps (own check) | 14.2 ps at SS (u_lane3), 19.9 ps at FF (u_lane3) | flat timing on S10 (6506ec9) |

Run names refer to the run table in `runs/README.rst`, with the commit whose scripts and RTL each run used. Figures of the top rest on the lane's abstract and timing views and on typical-only views of fakeram_256x64, so they are estimates. The lane is half the planned size with CHIEN_WIDTH at its widest allowed value of 16. It is neither padded nor cut, and the trial placement record gives the figures.

Closed: every target in the table above and every sign-off check at both levels. Open, with no target missed, and each left as it is because mending it changes an input of the signed-off layout and would need the top rebuilt and signed off again:

- The top's clock tree stage balances the registers that face a lane against the lane's latest register. The eco stage corrects that after routing with two delay buffers on the lanes' branch (record top-signoff), where the fix belongs in the clock tree stage.
- The eco stage counts clock-gate clock pins in its slew measure, where sign-off counts register clock pins, so it ran all three rounds on T13, and in its first round it moved a clock buffer of the tree's middle.
- The facing-register search is written twice, in the top's clock tree and eco scripts, and a comment in the eco stage still gives the reason for moving leaf buffers that T10 disproved (that a new buffer delayed registers facing a lane).
- Margins are small in places: flat setup +13.7 ps at SS, top hold +5.8 ps at FF, port skew 40.2 ps against 45 ps.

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
