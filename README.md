# Dabchick-PIMC

Dabchick-PIMC is the uplink PIM canceller of an 8T8R FDD radio-unit SoC. For every receive antenna and every PRB it runs a recursive least-squares canceller over four complex basis terms from the DL basis generator, with a 4x4 inverse-correlation matrix in block floating point and four complex weights per antenna and PRB. It takes one uplink beat (one subcarrier of eight antennas) every 48 cycles of its 1.0 GHz core clock. The block is one top (pimc_top) with four RLS lanes (pimc_lane, two antennas each), a reference partition that holds the basis ring (pimc_ref), 21 SRAMs and a black-box core PLL (pimc_pll), implemented in ASAP7 with OpenROAD-flow-scripts.

![The top after detailed placement](doc/images/pimc_top_placed.png)

**Status: not signed off.** The RTL, the reference model, the testbench and every level through detailed placement are done at full size; clock trees, routing, GDS and the sign-off runs are the next step. The figures below come from the runs named in [runs/](runs/README.rst), on the commit given in each row.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one beat every 48 cycles | 48.00 cycles per beat (FIGURE cycles_per_beat) | bench run test=workload, `make sim`, 41d0226 |
| setup at SS, lane | 0 ps, placed within 50 ps for the trial netlist | -38.0 ps (TNS -925 ps), placement, ideal clocks | place-01, 14e68e9 |
| setup at SS, reference partition | as above | +34.3 ps, placement | place-02, 9bb1f18 |
| setup at SS, top | as above | +30.0 ps, placement | place-02, 9bb1f18 |
| hold at SS and FF, every level and flat | 0 ps | SS only, placement: lane +24.0, reference +28.2, top +18.2 ps; FF and flat not run | place-01, place-02 |
| lane utilization | 54% | 53.0% | place-01, 14e68e9 |
| reference utilization | 52% | 52.0% | place-01, 14e68e9 |
| SLVT share | at most 28% of cells at every level | lane 8.9%, reference 6.3%, top 2.6% (placement) | place-01 |
| scan chains | at most 2,000 flops | lane 4 chains of about 1,610, reference 3 of about 830, top 4 of 1,701 or 1,702 | place-01, place-02 |
| static IR drop | 3% core (1% partition, 2% top), 2% PLL | not run | |
| PLL configuration setup 200 ps, hold 150 ps | both corners | not run after placement (about 85 ps short of hold before the tree) | |
| PLL keep-out | empty | empty at placement (floorplan check) | place-02 |
| cells | 129,000 placed (plan) | 244,447 placed (4 x 50,422 lane, 13,760 reference, 28,379 top) | place-01, place-02 |
| cancellation | recorded | 57.9 dB settled at the nominal downlink in the lane's format study, within 0.2 dB of floating point | `python3 model/format_study.py` |

Cell counts are above the plan at the lane (42,908 at synthesis against 25,000) and the top (19,878 against 10,000), and below it at the reference partition (9,892 against 19,000), with CMUL_PER_LANE at 2, the lowest accepted value (runs/synth-01-first-synthesis.rst). Every level stays under its locked ceiling.

## What is open

- Clock trees, routing, GDS, extraction and every sign-off check that needs them, on every level; flat timing across the levels; IR drop; the scan shift simulation and the four-state reset simulation of the netlists.
- The signoff/pending list holds each check that fails today with its figure.
- The lane misses setup by 38 ps at placement on its reciprocal (logic depth).
- Coverage and RTL freeze are not done.
- Timing of the SRAMs rests on their typical-only view with a 10% derate, so every timing figure is an estimate.

## Using the repository

`make test` runs the landing checks, as CI does (`.ci/run` installs the Debian packages and calls it). `make sim` runs the testbench in the simulator, `make cases` regenerates the vector cases from the reference model, and `make synth-lane`, `place-pimc_lane`, `place-pimc_ref` and `place-pimc_top` build the levels. The tools that each step uses, with their versions, are in [tools/README.rst](tools/README.rst).

The project needs these installed tools: the `signoff` command (the project's sign-off: only its SIGNOFF PASS signs a level off), the synthesis, layout, simulation and equivalence tools named in tools/, OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), Verilator 5, Python 3 with NumPy, and GNU make.

| folder | holds |
|---|---|
| rtl/ | the RTL, one module per file (lane in rtl/lane, reference partition in rtl/ref, top in rtl/top) |
| model/ | the bit-exact reference model and the generator of the vector cases |
| tb/, tests/ | the top-level testbench, unit tests, and the vector cases in tests/cases |
| constraints/ | SDC by level and mode |
| flow/, scripts/ | layout configurations and hooks, the floorplan check and the picture script |
| views/ | our own abstract and timing views of the PLL |
| signoff/, designs/ | sign-off configurations with the locked limits, and the design descriptions |
| doc/ | the specification and its sections, the interface, integration notes, the design review |
| runs/ | the runs table and a record of each deciding run |
| tools/ | everything that names a particular tool |
