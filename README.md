# Dabchick-PIMC

Dabchick-PIMC is the uplink PIM canceller of an 8T8R FDD radio-unit SoC. For every receive antenna and every PRB it runs a recursive least-squares canceller over four complex basis terms from the DL basis generator, with a 4x4 inverse-correlation matrix in block floating point and four complex weights per antenna and PRB. It takes one uplink beat (one subcarrier of eight antennas) every 48 cycles of its 1.0 GHz core clock. The block is one top (pimc_top) with four RLS lanes (pimc_lane, two antennas each), a reference partition that holds the basis ring (pimc_ref), 21 SRAMs and a black-box core PLL (pimc_pll), implemented in ASAP7 with OpenROAD-flow-scripts.

![The routed top](doc/images/pimc_top_routed.png)

**Status: release 1.2 is commit 8323a6d.** `make signoff` from a clean clone of it, with no override, gives SIGNOFF PASS at every level, and all 13 own checks pass, flat timing on the layout's and on the sign-off's parasitics included. `signoff run signoff/NAME.toml --release` then gives SIGNOFF PASS at the release bars on the lane, the reference partition and the top, in that order, and `make handoff-timing` passes on its layouts. The top now routes globally with no overflow, and signoff/pending is empty. The figures below come from the release run rel-1.2: `make signoff` from a clean clone of 8323a6d with an empty build folder, then `signoff run signoff/NAME.toml --release` on the lane, the reference partition and the top (runs/release-1.2.rst). The checks and tools are described below, and [tools/](tools/README.rst) names the tool that runs each step. Releases 1.0 (84c7bf4) and 1.1 (6823a42) stay buildable: check the commit out into a clean folder beside the lock and run `make signoff LAYOUT_ALLOW_OVERFLOW=1` there (runs/release-1.0.rst, runs/release-1.1.rst).

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | one beat every 48 cycles | 48.00 cycles per beat at every level (sustained workload of each level's bench) | rel-1.2 (8323a6d) |
| setup at SS, lane | 0 ps, both modes, extracted | func +33.9 ps, shift +5,393.7 ps, TNS 0 | rel-1.2 (8323a6d) |
| setup at SS, reference partition | as above | func +37.9 ps, shift +5,436.8 ps, TNS 0 | rel-1.2 (8323a6d) |
| setup at SS, top | as above | func +22.7 ps (basis_in_data[111]), shift +640.6 ps, TNS 0 | rel-1.2 (8323a6d) |
| setup at FF | 0 ps, both modes | lane +191.0 and +5,521.0 ps; reference +226.0 and +5,556.0 ps; top +51.2 and +650.9 ps (func and shift) | rel-1.2 (8323a6d) |
| hold at SS and FF | 0 ps, both modes | lane +30.4 (SS) and +9.9 ps (FF) in both modes; reference +28.5 and +9.0 ps; top +33.5 and +5.9 ps in both modes | rel-1.2 (8323a6d) |
| flat timing across both levels | setup and hold met | met at SS and FF in both modes. On the sign-off's parasitics: func SS +33.1 / +23.6 ps, func FF +27.3 / +4.8, shift SS +491.0 / +3.3, shift FF +549.4 / +4.8 (setup / hold), core_clk_out's window +16.6 / +6.2 ps at SS with each south-edge register credited with the tree it shares with the port. On the layout's: +26.9 / +24.4, +40.8 / +9.1, +493.3 / +2.7, +550.9 / +4.4, window +17.2 / +7.2 | rel-1.2 (8323a6d), `make flat-timing-signoff`, `make flat-timing` |
| lane utilization | 54% | 54.2% | rel-1.2 (8323a6d), `check-layout-pimc_lane` |
| reference utilization | 52% | 53.1% (frozen outline, after the ring's request freeing) | rel-1.2 (8323a6d), `check-layout-pimc_ref` |
| SLVT share | at most 28% of cells at every level | lane 11.1%, reference 5.7%, top 3.7% | rel-1.2 (8323a6d), `check-layout-LEVEL` |
| scan chains | at most 2,000 flops, every chain shifts | lane 4 of 1,601, reference 804, 804 and 803, top 4 of 1,702; all 23 shift at their length in the netlist simulation | rel-1.2 (8323a6d), `scan-shift` |
| reset | no control output unknown after reset | every level's netlist passes its four-state runs (reset of each level, and core_reset, registers, apb_reset, reset_min at the top) | rel-1.2 (8323a6d), `make netlist-fourstate` in the release checkout after make signoff |
| static IR drop | 1% in a partition, 2% at the top, 2% on the PLL supply | lane 0.42%, reference 0.33%, top 0.48%; PLL supply drop plus ground rise 0.000% | rel-1.2 (8323a6d), `check-pll-supply` |
| PLL configuration setup 200 ps, hold 150 ps | both corners | met in the top's slack check (the PLL's Liberty holds the checks) | rel-1.2 (8323a6d) |
| PLL keep-out | no cell within 5 um, no wire over it | 0 cells, 0 wires on the routed top | rel-1.2 (8323a6d), `check-layout-pimc_top` |
| coverage | 90% of lines and branches | lane 98.2/96.9%, reference 97.4/96.4%, top 97.9/96.3%, each by its own bench | rel-1.2 (8323a6d) |
| mutants | 85% of 30, 70% of 20 in control | lane 26/30 and 17/20, reference 26/30 and 19/20, top 30/30 and 15/20, each by its own bench | rel-1.2 (8323a6d) |
| power, sustained workload at TT | recorded | lane 39.8 mW, reference 26.1 mW, block 198.8 mW | rel-1.2 (8323a6d) |
| cells | 129,000 placed (plan) | 242,413 placed (4 x 50,394 lane, 12,875 reference, 27,962 top, of them 3,409 hold buffers) | rel-1.2 (8323a6d) |
| die | 24,307, 17,741 and 156,800 um2 at the RTL freeze (goals in the limits) | 560 x 280 um; lane 98.496 x 246.78 um, reference 84.456 x 210.06 um; goals met | rel-1.2 (8323a6d) |
| hand-off views | true for setup and hold at every corner | early and late Liberty of every level at SS, TT and FF; no view hides more than 0.7 ps of setup or 0.2 ps of hold against its routed layout (release 1.0's views: up to 97.2 ps) | rel-1.2 (8323a6d), `make handoff-timing` |
| cancellation | recorded | 57.9 dB settled at the nominal downlink, within 0.2 dB of floating point | `python3 model/format_study.py` (6a53e3c) |

Cell counts are above the plan at the lane (42,904 at synthesis against 25,000) and the top (19,935 against 10,000), and below it at the reference partition (10,132 against 19,000), with CMUL_PER_LANE at 2, the lowest accepted value. Every level stays under its locked ceiling. Timing of the SRAMs rests on their typical-only view with a 10% derate, so every timing figure is an estimate in that respect.

## What is closed

- Release 1.2: `make signoff` from a clean clone of 8323a6d, with no override, gives SIGNOFF PASS at every level and passes all 13 own checks, and `signoff run signoff/NAME.toml --release` gives SIGNOFF PASS on pimc_lane, pimc_ref and pimc_top, in that order, on its layouts, with the lock compared (runs/release-1.2.rst). The partitions are release 1.1's layouts, and the top changed in its grid and in the routed repair's hold target.
- The top's last track of global-route overflow. The grid's via stacks from the rails to the M7 straps had as many cuts as the strap is wide, and their M3 to M6 landings took every M3 and most M5 tracks of the gcell columns under the straps, where every last track of earlier runs sat. With two cuts a layer, no gcell has M3 and M5 both full (998 on release 1.1's top), and the top, the top with release 1.0's tree and the top at a placement density of 0.56 each route globally with no overflow (runs/top-12-via-columns.rst). `make signoff` runs without `LAYOUT_ALLOW_OVERFLOW`, and signoff/pending is empty.
- The routed repair pads hold to 15 ps on the layout's own extraction, which reads the top's long clock branches up to 14.6 ps better in hold than the sign-off's parasitics at FF. At 5 ps the new top missed hold at sign-off by 1.6 ps, on u_ref's regressor bus into the first bus stage; it now meets by 5.9 ps (run top-12).
- Flat timing runs on the layout's parasitics and on the sign-off's (`make flat-timing`, `make flat-timing-signoff`), and both are part of `make signoff`.
- The forwarded clock's window. The clock tree hook feeds core_clk_out's port buffer one stage above the south-edge registers' leaves, and flat timing holds the window against the mean of all 674 of them, each credited with the tree that it shares with the port; that check fails release 1.0's top by 15.1 ps at SS (runs/flat-08-forwarded-tap.rst, constraints page). On release 1.2 it meets by 16.6 ps late and 6.2 ps early at SS on the sign-off's parasitics.
- Hand-off views. Every level has an early and a late Liberty view at each corner, each written in a session of its own with clock-to-output measured with the derates, and `make handoff-timing` fails where a view hides setup or hold by more than 2 ps. Release 1.0's views fail it at every level and corner, by up to 97.2 ps of hold at the top at SS; release 1.2's hide at most 0.7 ps (runs/handoff-01-views.rst, integration notes). The hand-off GDS is clipped to the die.
- The integration notes give release 1.2's figures for the hand-off views, the forwarded clock, the partition boundary (now from `make review-boundary`, a kept script), flat timing across the partitions' ports, power and IR drop, and runs/signoff.csv holds the new top's figures.
- The landing checks (`make test`, 15 checks) passed from a clean clone with an empty HOME on 8323a6d in 20.9 minutes at low priority beside make signoff, on 21414b4 in 21.4 minutes alone, and on 64ae4a6, whose early checks run beside the function runs, in 14.2 minutes alone.

## What is open

- The partitions' timing views of the layout flow, which the top's layout and sign-off read, keep clock-to-output without derates, up to 24.3 ps of late clock-to-output short at SS. Flat timing, which reads the partitions' netlists and parasitics, covers the partition boundary (integration notes).
- The layout's extraction and the sign-off's differ by engine, most on the top's clock branches (runs/extract-01-extraction.rst, run top-12). The routed repair's 15 ps target covers the gap measured on release 1.2's top, and the top's worst hold at FF at sign-off is +5.9 ps.
- core_clk_out's window is narrower than on release 1.1 (+16.6 / +6.2 ps at SS on the sign-off's parasitics against +26.8 / +15.9 ps on the layout's), and its hold in shift at SS is +3.3 ps against its 60 ps bound. The new top's tree is about 56 ps longer at SS; whether that spreads the south-edge registers was not traced.
- The IR analysis feeds a partition's current into the middle of each of its pin shapes, so the top's sign-off reads the partitions through views whose M6 supply straps are written in pieces, one for each M5 strap that feeds them (floorplan section, power grid). The PLL supply figure rests on bump pads over the PLL's own straps.

## Using the repository

`make test` runs the landing checks, as CI does (`.ci/run` installs the Debian packages and calls it). `make sim` runs the testbench in the simulator and `make cases` regenerates the vector cases from the reference model. `make signoff` lays out every level to GDS, the partitions with their timing views first, then signs off the lane, the reference partition and the top one after another and runs the project's own layout checks, the PLL supply script, flat timing on the layout's parasitics and on the sign-off's, and the scan shift simulation. It ends with a summary in build/signoff/summary.txt and fails unless every level says SIGNOFF PASS and every check passes; `make signoff-LEVEL` does the same for one level. Each layout stage has its own target (`floorplan-`, `gpl-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and `abstract-LEVEL`, with `layout-LEVEL` for all of them), and a stage is redone only when the content of what it reads changes, so a build folder kept from an earlier checkout is used as it stands. Detailed routing does not start after a global route that left overflow unless `LAYOUT_ALLOW_OVERFLOW=1` is given; no level needs it since run top-12. `SIGNOFF_THREADS` sets the threads of each sign-off run (rel-1.2 used 12), while the layouts keep `LAYOUT_THREADS` (4), at which they repeat exactly. The tools that each step uses, with their versions, are in [tools/README.rst](tools/README.rst). `make handoff` writes the block's hand-off views of every level to build/handoff with a manifest and refuses a stale layout, and `make handoff-timing` compares every level's early and late views with its routed layout at each corner (integration notes). `make flat-timing` times the chip flat on the layout's parasitics and `make flat-timing-signoff` on the sign-off's, `make review-extraction` times every level on both, `make review-boundary` gives the worst slack on each side of the partitions' boundary by port group, and `make review-gcells` counts the top's gcells at capacity after global routing.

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
