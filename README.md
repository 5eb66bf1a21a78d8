# Dabchick-PIMC

Dabchick-PIMC is the uplink PIM canceller of an 8T8R FDD radio-unit SoC. For every receive antenna and every PRB it runs a recursive least-squares canceller over four complex basis terms from the DL basis generator, with a 4x4 inverse-correlation matrix in block floating point and four complex weights per antenna and PRB. It takes one uplink beat (one subcarrier of eight antennas) every 48 cycles of its 1.0 GHz core clock. The block is one top (pimc_top) with four RLS lanes (pimc_lane, two antennas each), a reference partition that holds the basis ring (pimc_ref), 21 SRAMs and a black-box core PLL (pimc_pll), implemented in ASAP7 with OpenROAD-flow-scripts.

![The routed top](doc/images/pimc_top_routed.png)

**Status: the lane and the reference partition are signed off; the top is not.** The figures below come from the closing run close-01, `make signoff` from a clean clone of commit 54ce1e9 with an empty build folder (runs/close-01-make-signoff.rst), unless a row names another run. In it the lane and the reference partition have SIGNOFF PASS, each by its own bench as its design bench. The top passes every check but one: the record check, because its routed wire length (356,002 um) lies 3.9% from the figure recorded for top-08, and the figures were renewed after the run by a recording partial run. Flat timing misses only the forwarded clock's own window, and global routing leaves 1 track of overflow at the top, so the run was made with `LAYOUT_ALLOW_OVERFLOW=1`. No release has been made. The checks and tools are described below, and [tools/](tools/README.rst) names the tool that runs each step.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | one beat every 48 cycles | 48.00 cycles per beat (FIGURE cycles_per_beat, sustained workload of each level's bench) | close-01 (54ce1e9) |
| setup at SS, lane | 0 ps, both modes, extracted | func +33.9 ps, shift +5,393.7 ps, TNS 0, SIGNOFF PASS | close-01 (54ce1e9) |
| setup at SS, reference partition | as above | func +37.9 ps, shift +5,436.8 ps, TNS 0, SIGNOFF PASS | close-01 (54ce1e9) |
| setup at SS, top | as above | func +18.9 ps, shift +608.7 ps, TNS 0 | close-01 (54ce1e9) |
| hold at SS and FF | 0 ps, both modes | lane +30.4 (SS) and +9.9 ps (FF) in both modes; reference +28.5 and +9.0 ps; top func +39.4 and +14.2 ps, shift +32.3 and +14.2 ps | close-01 (54ce1e9) |
| flat timing across both levels | setup and hold met | met at SS and FF in both modes but the forwarded clock's own window: func SS -17.5 ps, shift SS hold -4.6 ps (pending); func FF +15.1 / +9.1 ps, shift FF +556.0 / +0.8 ps | close-01 (54ce1e9), same as flat-07 |
| lane utilization | 54% | 54.2% | close-01 (54ce1e9), `check-layout-pimc_lane` |
| reference utilization | 52% | 53.1% (frozen outline, after the ring's request freeing) | close-01 (54ce1e9), `check-layout-pimc_ref` |
| SLVT share | at most 28% of cells at every level | lane 11.1%, reference 5.7%, top 3.5% | close-01 (54ce1e9), `check-layout-LEVEL` |
| scan chains | at most 2,000 flops, every chain shifts | lane 4 of 1,601, reference 804, 804 and 803, top 4 of 1,702; all 23 shift at their length in the netlist simulation | close-01 (54ce1e9), `scan-shift` |
| reset | no control output unknown after reset | every level's netlist passes its four-state runs (reset of each level, and core_reset, registers, apb_reset, reset_min at the top) | `make netlist-fourstate` on the build folder's layouts, whose netlists equal close-01's (54ce1e9) |
| static IR drop | 1% in a partition, 2% at the top, 2% on the PLL supply | lane 0.42%, reference 0.33%, top 0.46%; PLL supply drop plus ground rise 0.000% | close-01 (54ce1e9), `check-pll-supply` |
| PLL configuration setup 200 ps, hold 150 ps | both corners | met in the top's slack check (the PLL's Liberty holds the checks) | close-01 (54ce1e9) |
| PLL keep-out | no cell within 5 um, no wire over it | 0 cells, 0 wires on the routed top | close-01 (54ce1e9), `check-layout-pimc_top` |
| coverage | 90% of lines and branches | lane 98.2/96.9%, reference 97.4/96.4% (each by its own bench), top 97.9/96.3% | close-01 (54ce1e9) |
| mutants | 85% of 30, 70% of 20 in control | lane 26/30 and 17/20, reference 26/30 and 19/20, each by its own bench, top 30/30 and 15/20 | close-01 (54ce1e9) |
| power, sustained workload at TT | recorded | lane 39.8 mW, reference 26.1 mW, block 198.9 mW | close-01 (54ce1e9) |
| cells | 129,000 placed (plan) | 247,802 placed (4 x 50,394 lane, 12,875 reference, 33,351 top) | close-01 (54ce1e9) |
| die | 24,307, 17,741 and 156,800 um2 at the RTL freeze (goals in the limits) | 560 x 280 um; lane 98.496 x 246.78 um, reference 84.456 x 210.06 um; goals met | close-01 (54ce1e9) |
| cancellation | recorded | 57.9 dB settled at the nominal downlink, within 0.2 dB of floating point | `python3 model/format_study.py` (6a53e3c) |

Cell counts are above the plan at the lane (42,904 at synthesis against 25,000) and the top (19,935 against 10,000), and below it at the reference partition (10,132 against 19,000), with CMUL_PER_LANE at 2, the lowest accepted value. Every level stays under its locked ceiling. Timing of the SRAMs rests on their typical-only view with a 10% derate, so every timing figure is an estimate in that respect. The lock check says "not applicable" in close-01, because the clone stood outside the working folder; `signoff run signoff/LEVEL.toml --only lock` passes at all three levels in the working checkout on the same limits files.

## What is closed

- The lane and the reference partition are signed off in the closing run (SIGNOFF PASS), each by its own bench, which meets both mutant bars as a release requires.
- The reference partition's design-review faults R25 and R26 are fixed in the RTL: a request frees the entries of its own symbol before its PRB (b77f661). All 75 unit cases match the model, the four review cases of R25 and R26 and the new ref_free and ref_jump_wrap cases among them, and the netlist is equivalent to the RTL (runs/ref-05-signoff.rst).
- The reference partition keeps its frozen outline, and its global route has no overflow (rows 2.16 um beside the memories).
- The top meets setup and hold at every corner in both modes, IR drop, DRC, LVS, levels and goals in close-01. Its global route went from 6 tracks of overflow to 1 (the fences take their own unnamed gates and tree buffers, rows stop 2.16 um from every block, the tree keeps its wide rule on half its levels; runs/top-09-global-route.rst).
- The project's own checks pass on every level in close-01: utilization, SLVT, chains, keep-out and the floorplan checks, the PLL supply and the scan shift of all 23 chains; the four-state runs pass on the same netlists.
- `make handoff` and `make handoff-timing` were built on the closing layouts, and the integration notes give their figures.
- The landing checks (`make test`, 15 checks) passed from a clean clone with an empty HOME on dd8b4d8 in 26.5 minutes, while the closing run used the machine, and on eb43d20 in 20.6 minutes.

## What is open

- The top's record check failed in close-01 on its wire length, which the new layout moved by 3.9%. The figures were renewed with `signoff run signoff/pimc_top.toml --only placement,size,routing,slack --record` on the same layout, but a whole run of the top on the renewed record has not been made.
- Flat timing misses the forwarded clock's own window: -17.5 ps in func at SS and -4.6 ps in shift at SS (pending row flat_timing_core_clk_out). At SS the derates spread core_clk_out's edge over 108 ps against a window of 100 ps less the uncertainties, so no tap meets both modes (runs/flat-06-forwarded-clock.rst). `make flat-timing` now fails on such a miss; in close-01 it still passed, since it did not judge then.
- Global routing leaves 1 track over the 15% reserve at the top (pending row layout_overflow), so `make signoff` needs `LAYOUT_ALLOW_OVERFLOW=1`.
- The partitions' outputs into the top's registers take 3,675 hold buffers, the largest class of the top's 8,748. The paths run from register to register across the trees' separate branches; that reading was not measured further.
- No `--release` run has been made.
- The IR analysis feeds a partition's current into the middle of each of its pin shapes, so the top's sign-off reads the partitions through views whose M6 supply straps are written in pieces, one for each M5 strap that feeds them (floorplan section, power grid). The PLL supply figure rests on bump pads over the PLL's own straps.

## Using the repository

`make test` runs the landing checks, as CI does (`.ci/run` installs the Debian packages and calls it). `make sim` runs the testbench in the simulator and `make cases` regenerates the vector cases from the reference model. `make signoff` lays out every level to GDS, the partitions with their timing views first, then signs off the lane, the reference partition and the top one after another and runs the project's own layout checks, the PLL supply script, flat timing and the scan shift simulation. It ends with a summary in build/signoff/summary.txt and fails unless every level says SIGNOFF PASS and every check passes; `make signoff-LEVEL` does the same for one level. Each layout stage has its own target (`floorplan-`, `gpl-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and `abstract-LEVEL`, with `layout-LEVEL` for all of them), and a stage is redone only when the content of what it reads changes, so a build folder kept from an earlier checkout is used as it stands. Detailed routing does not start after a global route that left overflow unless `LAYOUT_ALLOW_OVERFLOW=1` is given, which the top needs (see what is open). `SIGNOFF_THREADS` sets the threads of each sign-off run (close-01 used 10), while the layouts keep `LAYOUT_THREADS` (4), at which they repeat exactly. The tools that each step uses, with their versions, are in [tools/README.rst](tools/README.rst). `make handoff` writes the block's hand-off views of every level to build/handoff with a manifest and refuses a stale layout, and `make handoff-timing` adds the top's timing view against the routed top (integration notes).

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
