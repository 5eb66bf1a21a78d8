# Dabchick-PIMC

Dabchick-PIMC is the uplink PIM canceller of an 8T8R FDD radio-unit SoC. For every receive antenna and every PRB it runs a recursive least-squares canceller over four complex basis terms from the DL basis generator, with a 4x4 inverse-correlation matrix in block floating point and four complex weights per antenna and PRB. It takes one uplink beat (one subcarrier of eight antennas) every 48 cycles of its 1.0 GHz core clock. The block is one top (pimc_top) with four RLS lanes (pimc_lane, two antennas each), a reference partition that holds the basis ring (pimc_ref), 21 SRAMs and a black-box core PLL (pimc_pll), implemented in ASAP7 with OpenROAD-flow-scripts.

![The routed top](doc/images/pimc_top_routed.png)

**Status: first full pass done; not signed off as a whole.** The RTL is frozen at a6b9c89 (see the specification). Every level is routed to GDS and went through a whole sign-off run. The lane has SIGNOFF PASS (runs/lane-06-signoff.rst). The reference partition passes every check but its mutants, 25 of 30 against a bar of 26, which stand in [signoff/pending](signoff/pending) (runs/ref-03-signoff.rst). The top's latest whole run (runs/top-07-signoff.rst, commit 74eed20) passes IR drop (0.44%) and DRC on its new grid, and fails hold at FF by 2.1 ps on 11 basis inputs; its levels check stays open on the reference partition. The IR and DRC rows of that run fail only on their pending rows, which are now taken out of the list. The figures below come from the runs named in [runs/](runs/README.rst), each on the commit given there.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | one beat every 48 cycles | 48.00 cycles per beat (FIGURE cycles_per_beat, workload run) | sign-off bench, lane-06 (9f485e0) |
| setup at SS, lane | 0 ps, both modes, extracted | +33.9 ps, SIGNOFF PASS | lane-06 (9f485e0) |
| setup at SS, reference partition | as above | +43.9 ps | ref-03 (4d927cf) |
| setup at SS, top | as above | +15.0 ps | top-07 (74eed20) |
| hold at SS and FF | 0 ps, both modes | lane +9.9 ps, reference +6.1 ps, top -2.1 ps at FF in func on 11 basis inputs (fails, pending), +7.8 ps in shift | lane-06, ref-03, top-07 |
| flat timing across both levels | setup and hold met | misses at core_clk_out (-57.3 ps at SS), at the basis inputs' hold at FF (-20.6 ps) and at scan_in[15] in shift (-19.1 ps), whose windows flat counts from the chip-wide mean; every path inside the partitions meets | flat-03 (74eed20) |
| lane utilization | 54% | 54.2% | lane-06 (9f485e0) |
| reference utilization | 52% | 52.7% | ref-03 (4d927cf) |
| SLVT share | at most 28% of cells at every level | lane 11.1%, reference 8.3%, top 2.9% | `make check-layout-LEVEL` on the routed DEFs of lane-06, ref-03 and top-07 |
| scan chains | at most 2,000 flops, every chain shifts | lane 4 of 1,601, reference 790, 790 and 789, top 4 of 1,702; all 23 shift at their length in the netlist simulation | `make scan-shift`, top-05; the top's chains again on top-07 |
| reset | no control output unknown after reset | every level's netlist passes its four-state runs | `make netlist-fourstate` on the netlists of the frozen RTL (a6b9c89, top-05) |
| static IR drop | 1% in a partition, 2% at the top, 2% on the PLL supply | lane 0.42%, reference 0.40%, top 0.44% (VDD) and 0.36% (VSS); PLL supply drop plus ground rise 0.000% | lane-06, ref-03, top-07, `make check-pll-supply` on top-07 |
| PLL configuration setup 200 ps, hold 150 ps | both corners | met in the top's slack check (the PLL's Liberty holds the checks) | top-07 (74eed20) |
| PLL keep-out | no cell within 5 um, no wire over it | 0 cells, 0 wires on the routed top | `make check-layout-pimc_top` |
| coverage | 90% of lines and branches | lane 98.5/96.9%, reference 96.2/92.3%, top 98.1/96.5% (all its benches); in the landing checks | lane-06, ref-03, top-07 |
| mutants | 85% of 30, 70% of 20 in control | lane 26/30 and 16/20 with its unit bench, reference 25/30 (pending) and 20/20, top 30/30 and 15/20 | lane-06, ref-03 and its repeat in the reference section, top-07 |
| cells | 129,000 placed (plan) | 248,996 placed (4 x 50,394 lane, 12,183 reference, 35,237 top) | lane-06, ref-03, top-07 |
| die | frozen at the RTL freeze | 560 x 280 um; lane 98.496 x 246.78 um, reference 84.456 x 210.06 um | the floorplan section, top-07 goal |
| cancellation | recorded | 57.9 dB settled at the nominal downlink, within 0.2 dB of floating point | `python3 model/format_study.py` (6a53e3c) |

Cell counts are above the plan at the lane (42,904 at synthesis against 25,000) and the top (19,935 against 10,000), and below it at the reference partition (9,755 against 19,000), with CMUL_PER_LANE at 2, the lowest accepted value. Every level stays under its locked ceiling. Timing of the SRAMs rests on their typical-only view with a 10% derate, so every timing figure is an estimate in that respect.

## What is closed

- Every level routed to GDS and through a whole sign-off run; the lane signed off (SIGNOFF PASS).
- Setup met in both modes at every corner on every level at sign-off, and hold everywhere but the top's basis inputs at FF.
- The top's IR drop (0.44%) and DRC (no marker outside the stock rules) on its grid of M7 to M9 (runs/top-07-signoff.rst).
- The project's own checks pass on every routed level (utilization, SLVT, channels, layers, pin sides, orientation, chains, scan_en tree, PLL keep-out and wiring), each seen to fail alone on its bad input in the landing checks.
- Scan shift through all 23 chains and the four-state reset runs pass on the netlists; coverage runs in the landing checks.
- RTL frozen at a6b9c89, with the frozen outlines and the die as a goal.
- The landing checks (`make test`, 15 checks) pass from a clean clone with an empty HOME in 20.6 minutes (commit 7c04c90).

## What is open

- The top's hold at FF in func: 11 basis inputs 2.1 ps short (12.7 ps in all), which the flow's repair, reading both corners in one session, sees met. The capturing registers are clocked 88 ps after the mean arrival that the input budget counts from, and a hold repair on the routed database with the fast corner alone saw the paths met and was not kept. Clocking the basis registers closer to the mean, or a scripted ECO that pads these ends, is the next step (runs/top-07-signoff.rst). Until then the top has no whole run with SIGNOFF PASS or OPEN.
- The top's levels check, open on the reference partition.
- The reference partition's unit test misses on ref_record_reuse: with a short basis symbol on a 128-PRB carrier and a lead of exactly one symbol, a record is overwritten before its PRB is sent, and 6 of 4,608 regressors differ from the model (verification page, Misses). The RTL is frozen, and the fix, a change of how records take their addresses, needs the relayout of the reference partition and the top.
- The IR analysis feeds a partition's current into the middle of each of its pin shapes, so the top's sign-off reads the partitions through views whose M6 supply straps are written in pieces, one for each M5 strap that feeds them (floorplan section, power grid). The layout reads the whole straps.
- The reference partition's mutants: 25 of 30 caught, bar 26; the five survivors change no output under the partition's port timing (arguments in the reference section).
- The lane and the reference partition meet their mutant bars only with their unit benches, which count in a run but not at a release, where the design's own bench alone catches 25 of 30 in the lane and 18 of 30 in the reference partition.
- Flat timing misses the forwarded clock's window (core_clk_out) by up to 57.3 ps at SS, the basis inputs' hold at FF by 20.6 ps and one scan input in shift by 19.1 ps, because flat the port budgets count from the mean over all the chip's registers; which mean the neighbors' budgets should follow is for the integration notes to settle (runs/flat-03-flat-timing-top07.rst).
- The top's global route leaves 5 gcell edges over its 15% layer reserve on the new grid (45 to 81 before), none short of tracks, so detailed routing of the top runs with LAYOUT_ALLOW_OVERFLOW=1 and ends with no violation (runs/top-07-signoff.rst).
- The PLL supply figure rests on bump pads over the PLL's own straps; with one feed point a net it reads 2.58%.

## Using the repository

`make test` runs the landing checks, as CI does (`.ci/run` installs the Debian packages and calls it). `make sim` runs the testbench in the simulator and `make cases` regenerates the vector cases from the reference model. `make signoff` lays out every level to GDS, the partitions with their timing views first, then signs off the lane, the reference partition and the top one after another and runs the project's own layout checks, the PLL supply script, flat timing and the scan shift simulation. It ends with a summary in build/signoff/summary.txt and fails unless every level says SIGNOFF PASS and every check passes; `make signoff-LEVEL` does the same for one level. Each layout stage has its own target (`floorplan-`, `gpl-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and `abstract-LEVEL`, with `layout-LEVEL` for all of them), and a stage is redone only when the content of what it reads changes, so a build folder kept from an earlier checkout is used as it stands. Detailed routing does not start after a global route that left overflow unless `LAYOUT_ALLOW_OVERFLOW=1` is given, which the top needs (see what is open). The tools that each step uses, with their versions, are in [tools/README.rst](tools/README.rst).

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
