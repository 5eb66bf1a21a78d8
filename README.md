# Dabchick-PIMC

Dabchick-PIMC is the uplink PIM canceller of an 8T8R FDD radio-unit SoC. For every receive antenna and every PRB it runs a recursive least-squares canceller over four complex basis terms from the DL basis generator, with a 4x4 inverse-correlation matrix in block floating point and four complex weights per antenna and PRB. It takes one uplink beat (one subcarrier of eight antennas) every 48 cycles of its 1.0 GHz core clock. The block is one top (pimc_top) with four RLS lanes (pimc_lane, two antennas each), a reference partition that holds the basis ring (pimc_ref), 21 SRAMs and a black-box core PLL (pimc_pll), implemented in ASAP7 with OpenROAD-flow-scripts.

![The routed top](doc/images/pimc_top_routed.png)

**Status: release 1.0 is commit 84c7bf4.** Its release runs give SIGNOFF PASS at the release bars on the lane, the reference partition and the top, so the release is signed off at every level. The figures below come from the release run rel-1.0: `make signoff` from a clean clone of 84c7bf4 with an empty build folder, then `signoff run signoff/NAME.toml --release` on the lane, the reference partition and the top (runs/release-1.0.rst). In `make signoff` every level has SIGNOFF PASS, and every own check passes but flat timing, which misses only the forwarded clock's own window in func at SS. Global routing leaves 1 track of overflow at the top, so the run was made with `LAYOUT_ALLOW_OVERFLOW=1`. The checks and tools are described below, and [tools/](tools/README.rst) names the tool that runs each step.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | one beat every 48 cycles | 48.00 cycles per beat at every level (sustained workload of each level's bench) | rel-1.0 (84c7bf4) |
| setup at SS, lane | 0 ps, both modes, extracted | func +33.9 ps, shift +5,393.7 ps, TNS 0 | rel-1.0 (84c7bf4) |
| setup at SS, reference partition | as above | func +37.9 ps, shift +5,436.8 ps, TNS 0 | rel-1.0 (84c7bf4) |
| setup at SS, top | as above | func +17.7 ps (core_clk_out's window), shift +609.7 ps, TNS 0 | rel-1.0 (84c7bf4) |
| hold at SS and FF | 0 ps, both modes | lane +30.4 (SS) and +9.9 ps (FF) in both modes; reference +28.5 and +9.0 ps; top +34.9 and +5.9 ps in both modes | rel-1.0 (84c7bf4) |
| flat timing across both levels | setup and hold met | met at SS and FF in both modes but the forwarded clock's own window in func at SS, -17.9 ps (pending); func FF +10.2 / +9.1 ps, shift SS +481.4 / +7.0 ps, shift FF +555.6 / +2.8 ps (setup / hold) | rel-1.0 (84c7bf4), `make flat-timing` |
| lane utilization | 54% | 54.2% | rel-1.0 (84c7bf4), `check-layout-pimc_lane` |
| reference utilization | 52% | 53.1% (frozen outline, after the ring's request freeing) | rel-1.0 (84c7bf4), `check-layout-pimc_ref` |
| SLVT share | at most 28% of cells at every level | lane 11.1%, reference 5.7%, top 3.4% | rel-1.0 (84c7bf4), `check-layout-LEVEL` |
| scan chains | at most 2,000 flops, every chain shifts | lane 4 of 1,601, reference 804, 804 and 803, top 4 of 1,702; all 23 shift at their length in the netlist simulation | rel-1.0 (84c7bf4), `scan-shift` |
| reset | no control output unknown after reset | every level's netlist passes its four-state runs (reset of each level, and core_reset, registers, apb_reset, reset_min at the top) | rel-1.0 (84c7bf4), `make netlist-fourstate` in the release checkout after make signoff |
| static IR drop | 1% in a partition, 2% at the top, 2% on the PLL supply | lane 0.42%, reference 0.33%, top 0.46%; PLL supply drop plus ground rise 0.000% | rel-1.0 (84c7bf4), `check-pll-supply` |
| PLL configuration setup 200 ps, hold 150 ps | both corners | met in the top's slack check (the PLL's Liberty holds the checks) | rel-1.0 (84c7bf4) |
| PLL keep-out | no cell within 5 um, no wire over it | 0 cells, 0 wires on the routed top | rel-1.0 (84c7bf4), `check-layout-pimc_top` |
| coverage | 90% of lines and branches | lane 98.2/96.9%, reference 97.4/96.4%, top 97.9/96.3%, each by its own bench | rel-1.0 (84c7bf4) |
| mutants | 85% of 30, 70% of 20 in control | lane 26/30 and 17/20, reference 26/30 and 19/20, top 30/30 and 15/20, each by its own bench | rel-1.0 (84c7bf4) |
| power, sustained workload at TT | recorded | lane 39.8 mW, reference 26.1 mW, block 198.8 mW | rel-1.0 (84c7bf4) |
| cells | 129,000 placed (plan) | 241,823 placed (4 x 50,394 lane, 12,875 reference, 27,372 top, of them 2,844 hold buffers) | rel-1.0 (84c7bf4) |
| die | 24,307, 17,741 and 156,800 um2 at the RTL freeze (goals in the limits) | 560 x 280 um; lane 98.496 x 246.78 um, reference 84.456 x 210.06 um; goals met | rel-1.0 (84c7bf4) |
| cancellation | recorded | 57.9 dB settled at the nominal downlink, within 0.2 dB of floating point | `python3 model/format_study.py` (6a53e3c) |

Cell counts are above the plan at the lane (42,904 at synthesis against 25,000) and the top (19,935 against 10,000), and below it at the reference partition (10,132 against 19,000), with CMUL_PER_LANE at 2, the lowest accepted value. Every level stays under its locked ceiling. Timing of the SRAMs rests on their typical-only view with a 10% derate, so every timing figure is an estimate in that respect.

## What is closed

- Release 1.0: `signoff run signoff/NAME.toml --release` gives SIGNOFF PASS on pimc_lane, pimc_ref and pimc_top, in that order, on the layouts of `make signoff` from a clean clone of 84c7bf4, with the lock compared (runs/release-1.0.rst).
- In `make signoff` from a clean checkout every level has SIGNOFF PASS, and the project's own checks pass: utilization, SLVT, chains, keep-out and the floorplan checks, the PLL supply and the scan shift of all 23 chains. The four-state runs from X pass on the same netlists.
- The top's hold buffers. The global route's estimate priced the tree's wide-rule trunk as default wire, about 30% slow a stage, and the hold repair also padded ends that already met its margin. The top's global route now reads estimates from the extraction rules and pads only the ends that miss, which took its hold buffers from 8,748 to 2,844 and its cells from 33,351 to 27,372, with setup and hold met in both modes (runs/top-10-hold-repair.rst). Flat timing's shift window at SS passes since (+7.0 ps).
- The reference partition's design-review faults R25 and R26 are fixed in the RTL (b77f661). All 75 unit cases match the model, and the netlist is equivalent to the RTL (runs/ref-05-signoff.rst).
- The hand-off (`make handoff`, `make handoff-timing`) is built on the release run's layouts, and the integration notes give its view comparison, the partition budgets with the worst slack on both sides of each boundary, the forwarded edge, power and IR from that run.
- The landing checks (`make test`, 15 checks) passed from a clean clone with an empty HOME on f62fb8a in 25.4 minutes, and on 1f06f1d in 37.0 minutes at low priority, both while the release run used the machine, and on 884e8fa alone in 19.8 minutes.

## What is open

- Flat timing misses the forwarded clock's own window in func at SS by 17.9 ps (pending row flat_timing_core_clk_out). At SS the derates spread core_clk_out's edge over 108 ps against a window of 100 ps less the uncertainties, and three taps were tried (runs/flat-06-forwarded-clock.rst). `make signoff` therefore ends with flat-timing failed.
- Global routing leaves 1 track over the 15% reserve at the top, on one M2 edge among the register file's shadow registers east of u_lane3 (pending row layout_overflow), so `make signoff` needs `LAYOUT_ALLOW_OVERFLOW=1`. Detailed routing routes it clean.
- The layout's own extraction reads no via resistance, while the sign-off's does. The repairs and flat timing therefore see the top's long clock branches about 13 ps better in hold than the sign-off, which holds the top at +5.9 ps at FF (runs/top-10-hold-repair.rst). No repair on the sign-off's parasitics was tried.
- The top's APB view disagrees with the routed top by up to 95 ps on its outputs and hides up to 22.8 ps of input hold at SS (integration notes).
- The IR analysis feeds a partition's current into the middle of each of its pin shapes, so the top's sign-off reads the partitions through views whose M6 supply straps are written in pieces, one for each M5 strap that feeds them (floorplan section, power grid). The PLL supply figure rests on bump pads over the PLL's own straps.

## Using the repository

`make test` runs the landing checks, as CI does (`.ci/run` installs the Debian packages and calls it). `make sim` runs the testbench in the simulator and `make cases` regenerates the vector cases from the reference model. `make signoff` lays out every level to GDS, the partitions with their timing views first, then signs off the lane, the reference partition and the top one after another and runs the project's own layout checks, the PLL supply script, flat timing and the scan shift simulation. It ends with a summary in build/signoff/summary.txt and fails unless every level says SIGNOFF PASS and every check passes; `make signoff-LEVEL` does the same for one level. Each layout stage has its own target (`floorplan-`, `gpl-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and `abstract-LEVEL`, with `layout-LEVEL` for all of them), and a stage is redone only when the content of what it reads changes, so a build folder kept from an earlier checkout is used as it stands. Detailed routing does not start after a global route that left overflow unless `LAYOUT_ALLOW_OVERFLOW=1` is given, which the top needs (see what is open). `SIGNOFF_THREADS` sets the threads of each sign-off run (rel-1.0 used 10), while the layouts keep `LAYOUT_THREADS` (4), at which they repeat exactly. The tools that each step uses, with their versions, are in [tools/README.rst](tools/README.rst). `make handoff` writes the block's hand-off views of every level to build/handoff with a manifest and refuses a stale layout, and `make handoff-timing` adds the top's timing view against the routed top (integration notes).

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
