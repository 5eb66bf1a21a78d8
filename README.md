# Dabchick-PIMC

Dabchick-PIMC is the uplink PIM canceller of an 8T8R FDD radio-unit SoC. For every receive antenna and every PRB it runs a recursive least-squares canceller over four complex basis terms from the DL basis generator, with a 4x4 inverse-correlation matrix in block floating point and four complex weights per antenna and PRB. It takes one uplink beat (one subcarrier of eight antennas) every 48 cycles of its 1.0 GHz core clock. The block is one top (pimc_top) with four RLS lanes (pimc_lane, two antennas each), a reference partition that holds the basis ring (pimc_ref), 21 SRAMs and a black-box core PLL (pimc_pll), implemented in ASAP7 with OpenROAD-flow-scripts.

![The routed top](doc/images/pimc_top_routed.png)

**Status: not signed off as a whole.** The figures below come from the runs named in [runs/](runs/README.rst), each on the commit given there, and the last whole runs were made on commits 725ca9e (lane), 49e5e64 (reference partition) and dc8e835 (top). The lane has SIGNOFF PASS with its own bench as its design bench (runs/lane-07-signoff.rst). The reference partition, on its new record addressing, passes every check but its mutants, 24 of 30 against a bar of 26 (runs/ref-04-signoff.rst). The top's whole run on its new clock root (runs/top-08-signoff.rst) meets setup and hold at every corner in both modes, IR drop, DRC and LVS, fails one item that its own routed repair stage caused (taps freed by the hold padding), since fixed and passed by a partial run, and is open on the reference partition. The design review of the new record addressing found two older functional faults of the reference partition on carriers over 106 PRBs, which stand as misses. The checks and tools are described below, and [tools/](tools/README.rst) names the tool that runs each step.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | one beat every 48 cycles | 48.00 cycles per beat (FIGURE cycles_per_beat, sustained workload run of the lane's own bench) | lane-07 (725ca9e) |
| setup at SS, lane | 0 ps, both modes, extracted | +33.9 ps, SIGNOFF PASS | lane-07 (725ca9e) |
| setup at SS, reference partition | as above | +35.6 ps | ref-04 (49e5e64) |
| setup at SS, top | as above | +16.8 ps | top-08 (dc8e835) |
| hold at SS and FF | 0 ps, both modes | lane +9.9 ps, reference +5.3 ps, top +13.3 ps | lane-07 (725ca9e), ref-04 (49e5e64), top-08 (dc8e835) |
| flat timing across both levels | setup and hold met | met at SS and FF in both modes but the forwarded clock's own window at SS in func (-25.0 ps, core_clk_out tapped late); south-edge ports counted from core_clk_out's pin | flat-05 (a077d60, top-08 layout) |
| lane utilization | 54% | 54.2% | lane-07 (725ca9e), layout of lane-06 |
| reference utilization | 52% | 52.8% | `make check-layout-pimc_ref` on the layout of ref-04 (49e5e64) |
| SLVT share | at most 28% of cells at every level | lane 11.1%, reference 9.3%, top 2.9% | `make check-layout-LEVEL` on the routed DEFs of lane-06 (9f485e0), ref-04 (49e5e64) and top-08 as relaid on 6b31bed |
| scan chains | at most 2,000 flops, every chain shifts | lane 4 of 1,601, reference 790, 790 and 789, top 4 of 1,702; all 23 shift at their length in the netlist simulation | `make scan-shift` on the layouts of lane-06, ref-04 and top-08 as relaid on 6b31bed |
| reset | no control output unknown after reset | every level's netlist passes its four-state runs (reset of each level, and core_reset, registers, apb_reset, reset_min at the top) | `make netlist-fourstate` on the routed netlists of lane-06, ref-04 and top-08 as relaid on 6b31bed |
| static IR drop | 1% in a partition, 2% at the top, 2% on the PLL supply | lane 0.42%, reference 0.27%, top 0.42% (VDD) and 0.39% (VSS); PLL supply drop plus ground rise 0.000% | lane-07 (725ca9e), ref-04 (49e5e64), top-08 (dc8e835); `make check-pll-supply` on top-08 as relaid on 6b31bed |
| PLL configuration setup 200 ps, hold 150 ps | both corners | met in the top's slack check (the PLL's Liberty holds the checks) | top-08 (dc8e835) |
| PLL keep-out | no cell within 5 um, no wire over it | 0 cells, 0 wires on the routed top | `make check-layout-pimc_top` on top-08 as relaid on 6b31bed |
| coverage | 90% of lines and branches | lane 98.2/96.9%, reference 98.3/97.8% (each by its own bench), top 98.1/96.5% | lane-07 (725ca9e), ref-04 (49e5e64), top-08 (dc8e835) |
| mutants | 85% of 30, 70% of 20 in control | lane 26/30 and 17/20 by its own bench, reference 24/30 (pending) and 20/20, top 30/30 and 15/20 | lane-07 (725ca9e), ref-04 (49e5e64), top-08 (dc8e835) |
| cells | 129,000 placed (plan) | 246,804 placed (4 x 50,394 lane, 12,579 reference, 32,649 top) | lane-06 (9f485e0), ref-04 (49e5e64), top-08 (dc8e835) |
| die | 24,307, 17,741 and 156,800 um2 at the RTL freeze (goals in the limits) | 560 x 280 um; lane 98.496 x 246.78 um, reference 84.456 x 210.06 um; goals met | lane-07 (725ca9e), ref-04 (49e5e64), top-08 (dc8e835) |
| cancellation | recorded | 57.9 dB settled at the nominal downlink, within 0.2 dB of floating point | `python3 model/format_study.py` (6a53e3c) |

Cell counts are above the plan at the lane (42,904 at synthesis against 25,000) and the top (19,935 against 10,000), and below it at the reference partition (9,769 against 19,000), with CMUL_PER_LANE at 2, the lowest accepted value. Every level stays under its locked ceiling. Timing of the SRAMs rests on their typical-only view with a 10% derate, so every timing figure is an estimate in that respect.

## What is closed

- The lane is signed off (SIGNOFF PASS, lane-07), and its own bench meets both mutant bars, which is what counts at a release.
- Setup and hold are met in both modes at every corner on every level at sign-off. The top's hold miss of top-07 at FF is closed at its causes: the core clock's root now sits beside the PLL instead of crossing the die twice, and the routed repair stage reads the port budgets' reference register as sign-off does and pads the ends that are short (runs/top-08-signoff.rst).
- The top has 32,649 cells against 35,237, with 7,855 hold buffers against 10,516; the shift repair's hold buffers fell from 779 to 27 with the APB and reference trees' shift lines built of tree buffers (top-08).
- The reference partition's record-reuse miss is fixed in the RTL (f7f5918), and all 42 earlier reference cases match the model (`make -C tests/ref`, apart from the design review's misses below).
- IR drop, DRC (no marker outside the stock rules) and LVS pass at every level.
- Flat timing meets every path at SS and FF in both modes but the forwarded clock's own window, with the south-edge ports counted from core_clk_out's pin as the neighbors do (flat-05).
- The project's own checks pass on every routed level: utilization, SLVT, channels, layers, pin sides and order, orientation, chains, scan_en tree, PLL keep-out and wiring (`make check-layout-LEVEL`), the PLL supply (`make check-pll-supply`) and the scan shift of all 23 chains (`make scan-shift`) and the four-state reset runs (`make netlist-fourstate`), on the layouts of top-08 and ref-04.
- The landing checks (`make test`, 15 checks) passed from a clean clone with an empty HOME in 22.5 minutes on dc8e835 and again on a commit of the README and records after 6b31bed.

## What is open

- The top's last whole run (top-08, dc8e835) fails its placement check on taps that the routed repair stage had freed. The stage is fixed (it now frees only what it locked), and the relaid top passes `signoff run signoff/pimc_top.toml --only placement,slack,routing` (runs/top-08-signoff.rst); a whole run on the fixed layout is still to be made.
- The top's levels check stays open on the reference partition, whose mutants reach 24 of 30 by its own bench (25 with the top's bench as extra) against 26. Five survivors change no output under the port timing that the specification sets (verification page), so this draw cannot reach the bar by tests.
- The design review of the record addressing found two older functional faults of the reference partition, each with failing unit cases: on 107 to 128 PRBs with whole basis symbols the stream never arms (R25), and on 128 PRBs an uplink with ALIGN_OFFSET from +1262 to +1535 stalls (R26), both because the ring holds 1,273 entries. They need an RTL change and are listed in signoff/pending.
- Flat timing misses the forwarded clock's own window at SS by 25.0 ps, because core_clk_out is tapped at the far end of the core tree (flat-05).
- Global routing leaves 6 tracks of overflow at the top and 1 in the reference partition, so their detailed routing runs with `LAYOUT_ALLOW_OVERFLOW=1`, and `make signoff` from a clean checkout, which does not set it, stops there (pending row layout_overflow). The closing clean-checkout `make signoff` has not been run.
- The partitions' outputs into the top's registers still take 3,187 hold buffers, the largest class, and its cause is not found (top-08).
- No `--release` run has been made; at a release the reference partition would be open on its mutants.
- The IR analysis feeds a partition's current into the middle of each of its pin shapes, so the top's sign-off reads the partitions through views whose M6 supply straps are written in pieces, one for each M5 strap that feeds them (floorplan section, power grid). The PLL supply figure rests on bump pads over the PLL's own straps.

## Using the repository

`make test` runs the landing checks, as CI does (`.ci/run` installs the Debian packages and calls it). `make sim` runs the testbench in the simulator and `make cases` regenerates the vector cases from the reference model. `make signoff` lays out every level to GDS, the partitions with their timing views first, then signs off the lane, the reference partition and the top one after another and runs the project's own layout checks, the PLL supply script, flat timing and the scan shift simulation. It ends with a summary in build/signoff/summary.txt and fails unless every level says SIGNOFF PASS and every check passes; `make signoff-LEVEL` does the same for one level. Each layout stage has its own target (`floorplan-`, `gpl-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and `abstract-LEVEL`, with `layout-LEVEL` for all of them), and a stage is redone only when the content of what it reads changes, so a build folder kept from an earlier checkout is used as it stands. Detailed routing does not start after a global route that left overflow unless `LAYOUT_ALLOW_OVERFLOW=1` is given, which the top needs (see what is open). The tools that each step uses, with their versions, are in [tools/README.rst](tools/README.rst). `make handoff` writes the block's hand-off views of every level to build/handoff with a manifest and refuses a stale layout, and `make handoff-timing` adds the top's timing view against the routed top (integration notes).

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
