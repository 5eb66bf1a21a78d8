# Dabchick-PIMC

Dabchick-PIMC is the uplink PIM canceller of an 8T8R FDD radio-unit SoC. For every receive antenna and every PRB it runs a recursive least-squares canceller over four complex basis terms from the DL basis generator, with a 4x4 inverse-correlation matrix in block floating point and four complex weights per antenna and PRB. It takes one uplink beat (one subcarrier of eight antennas) every 48 cycles of its 1.0 GHz core clock. The block is one top (pimc_top) with four RLS lanes (pimc_lane, two antennas each), a reference partition that holds the basis ring (pimc_ref), 21 SRAMs and a black-box core PLL (pimc_pll), implemented in ASAP7 with OpenROAD-flow-scripts.

![The top after detailed placement](doc/images/pimc_top_placed.png)

**Status: not signed off as a whole.** Every level is at full size from the RTL on. The lane (pimc_lane) has SIGNOFF PASS (runs/lane-05-signoff.rst). The reference partition is routed to GDS and passed every layout, timing, power, DRC and LVS check of its whole sign-off run; its two misses are in [signoff/pending](signoff/pending). The top is through its clock tree and global routing, with 11 tracks of overflow and a setup miss, and has had no sign-off run yet. The figures below come from the runs named in [runs/](runs/README.rst), each on the commit given there.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | one beat every 48 cycles | 48.00 cycles per beat (FIGURE cycles_per_beat, workload run) | `make sim` and sign-off bench (41d0226) |
| setup at SS, lane | 0 ps, both modes, extracted | +33.9 ps, SIGNOFF PASS | lane-05 sign-off (c45f4e7) |
| setup at SS, reference partition | as above | +27.0 ps | ref-02 sign-off (7545c86) |
| setup at SS, top | as above | -44.9 ps at global route, not extracted | top-04 (c2891b7) |
| hold at SS and FF | 0 ps, both modes | lane +9.9 ps, reference +9.6 ps; top +15.7 ps at FF at global route | lane-05 (c45f4e7), ref-02 (7545c86), top-04 (c2891b7) |
| flat timing across both levels | setup and hold met | not run | none yet |
| lane utilization | 54% | 54.2% | lane-05 sign-off (c45f4e7) |
| reference utilization | 52% | 52.8% | ref-02 sign-off (7545c86) |
| SLVT share | at most 28% of cells at every level | lane 8.9%, reference 6.3%, top 2.6% at placement | place-01 (14e68e9) |
| scan chains | at most 2,000 flops | lane 4 of about 1,610, reference 3 of about 830, top 4 of 1,701 or 1,702 | place-01 (14e68e9), place-02 (9bb1f18) |
| static IR drop | 1% in a partition, 2% at the top, 2% on the PLL supply | lane 0.42%, reference 0.36%; top not run | lane-05 (c45f4e7), ref-02 (7545c86) |
| PLL configuration setup 200 ps, hold 150 ps | both corners | not judged after the top's tree | none yet |
| PLL keep-out | empty | empty at placement (floorplan check) | place-02 (9bb1f18) |
| mutants | 85% of 30, 70% of 20 in control | top 30/30 and 16/20; lane passes with its own bench; reference 25/30 (pending) | function-01 (27506bb, db50a48), lane-05 (c45f4e7), ref-02 (7545c86) |
| cells | 129,000 placed (plan) | 242,560 placed (4 x 50,394 lane, 12,548 reference, 28,436 top after its tree) | lane-05 (c45f4e7), ref-02 (7545c86), top-03 (c2891b7) |
| cancellation | recorded | 57.9 dB settled at the nominal downlink, within 0.2 dB of floating point | `python3 model/format_study.py` (6a53e3c, figures in the lane section) |

Cell counts are above the plan at the lane (42,908 at synthesis against 25,000) and the top (19,878 against 10,000), and below it at the reference partition (9,892 against 19,000), with CMUL_PER_LANE at 2, the lowest accepted value (runs/synth-01-first-synthesis.rst). Every level stays under its locked ceiling. Timing of the SRAMs rests on their typical-only view with a 10% derate, so every timing figure is an estimate in that respect.

## What is open

- The top: overflow to zero, detailed routing, fill, GDS and its whole sign-off; its basis inputs lose about 110 ps to OCV on about 1 ns of clock latency (runs/top-03-clock-tree.rst); the scan path from the core's to the reference clock's registers needs an exception with a written reason in mode func.
- Flat timing across the levels with the PLL's views, the top's IR drop with the PLL's own supply, and the project's own checks that the sign-off command does not make (scan shift simulation through every chain, the four-state simulation of the netlists, the SLVT and keep-out scripts on the final layouts).
- The pending rows: the reference partition's mutants (25 of 30, bar 26) and its record row.
- A listed miss in the reference partition's unit test (ref_config_in_frame): a configuration change in the frame cycle, with a re-arm already pending, takes effect one frame earlier than its section says.
- Coverage in CI and the RTL freeze.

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
