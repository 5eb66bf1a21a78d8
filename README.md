# Dabchick-PIMC

Dabchick-PIMC is the uplink PIM canceller of an 8T8R FDD radio-unit SoC. For every receive antenna and every PRB it runs a recursive least-squares canceller over four complex basis terms from the DL basis generator, with a 4x4 inverse-correlation matrix in block floating point and four complex weights per antenna and PRB. It takes one uplink beat (one subcarrier of eight antennas) every 48 cycles of its 1.0 GHz core clock. The block is one top (pimc_top) with four RLS lanes (pimc_lane, two antennas each), a reference partition that holds the basis ring (pimc_ref), 21 SRAMs and a black-box core PLL (pimc_pll), implemented in ASAP7 with OpenROAD-flow-scripts.

![The routed top](doc/images/pimc_top_routed.png)

**Status: release 1.3 is commit f96df30.** It mends five RTL faults found at the top's ports after release 1.2: the lanes now load every visit's state, an INIT drops only the masked antennas' banks, one LAMBDA_INV scales a whole write-back, an initialization takes INIT_P0 once, and the meter window control marks and counts each beat with the window length it was decided with (runs/top-13-mended-rtl.rst). The lane and the top were laid out again; the reference partition's layout is release 1.2's. `make signoff` from a clean clone of f96df30, with no override, gives SIGNOFF PASS at every level, and all 13 own checks pass, flat timing on the layout's and on the sign-off's parasitics included. `signoff run signoff/NAME.toml --release` then gives SIGNOFF PASS at the release bars on the lane, the reference partition and the top, in that order (runs/release-1.3.rst). The figures below come from that run: `make signoff` from a clean clone of f96df30 with an empty build folder, then `signoff run signoff/NAME.toml --release` on the lane, the reference partition and the top. The checks and tools are described below, and [tools/](tools/README.rst) names the tool that runs each step. Releases 1.0 (84c7bf4), 1.1 (6823a42) and 1.2 (8323a6d) stay buildable: check the commit out into a clean folder beside the lock and run `make signoff` there (`LAYOUT_ALLOW_OVERFLOW=1` for 1.0 and 1.1). No ECO or metal-change script was retired by the new layout: the routed repair (`tools/eco_routed.tcl`) runs on every layout, and the new tap choice is part of it.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | one beat every 48 cycles | 48.00 cycles per beat at every level (sustained workload of each level's bench) | rel-1.3 (f96df30) |
| setup at SS, lane | 0 ps, both modes, extracted | func +27.9 ps, shift +5,360.7 ps, TNS 0 | rel-1.3 (f96df30) |
| setup at SS, reference partition | as above | func +37.9 ps, shift +5,436.8 ps, TNS 0 | rel-1.3 (f96df30) |
| setup at SS, top | as above | func +27.1 ps (slice 2's power squarer), shift +640.9 ps, TNS 0 | rel-1.3 (f96df30) |
| setup at FF | 0 ps, both modes | lane +182.6 and +5,512.6 ps; reference +226.0 and +5,556.0 ps; top +69.2 and +675.2 ps (func and shift) | rel-1.3 (f96df30) |
| hold at SS and FF | 0 ps, both modes | lane +31.8 (SS) and +7.8 ps (FF) in both modes; reference +28.5 and +9.0 ps; top +29.6 and +7.8 ps | rel-1.3 (f96df30) |
| flat timing across both levels | setup and hold met | met at SS and FF in both modes. On the sign-off's parasitics: func SS +14.8 / +9.1 ps, func FF +45.3 / +7.1, shift SS +499.4 / +10.3, shift FF +579.1 / +6.1 (setup / hold), core_clk_out's window +14.6 / +8.9 ps at SS with each south-edge register credited with the tree it shares with the port. On the layout's: +1.7 / +24.1, +33.4 / +9.0, +494.1 / +11.0, +584.2 / +8.7, window +1.5 / +23.5 | rel-1.3 (f96df30), `make flat-timing-signoff`, `make flat-timing` |
| lane utilization | 54% | 54.35% (outline frozen at the RTL freeze's width) | rel-1.3 (f96df30), `check-layout-pimc_lane` |
| reference utilization | 52% | 53.05% (frozen outline, after the ring's request freeing) | rel-1.3 (f96df30), `check-layout-pimc_ref` |
| SLVT share | at most 28% of cells at every level | lane 12.7%, reference 5.7%, top 2.8% | rel-1.3 (f96df30), `check-layout-LEVEL` |
| scan chains | at most 2,000 flops, every chain shifts | lane 4 of 1,619, reference 804, 804 and 803, top 4 of 1,704; all 23 shift at their length in the netlist simulation | rel-1.3 (f96df30), `scan-shift` |
| reset | no control output unknown after reset | every level's netlist passes its four-state runs (reset of each level, and core_reset, registers, apb_reset, reset_min at the top) | rel-1.3 layouts (f96df30), `make netlist-fourstate` on a build whose routed netlists equal the release run's |
| static IR drop | 1% in a partition, 2% at the top, 2% on the PLL supply | lane 0.30%, reference 0.33%, top 0.44%; PLL supply drop plus ground rise 0.000% | rel-1.3 (f96df30), `check-pll-supply` |
| PLL configuration setup 200 ps, hold 150 ps | both corners | met in the top's slack check (the PLL's Liberty holds the checks) | rel-1.3 (f96df30) |
| PLL keep-out | no cell within 5 um, no wire over it | 0 cells, 0 wires on the routed top | rel-1.3 (f96df30), `check-layout-pimc_top` |
| coverage | 90% of lines and branches | lane 98.2/97.0%, reference 97.4/96.4%, top 97.9/96.4%, each by its own bench | rel-1.3 (f96df30) |
| mutants | 85% of 30, 70% of 20 in control | lane 26/30 and 17/20, reference 26/30 and 19/20, top 30/30 and 16/20, each by its own bench | rel-1.3 (f96df30) |
| power, sustained workload at TT | recorded | lane 39.7 mW, reference 26.1 mW, block 198.4 mW | rel-1.3 (f96df30) |
| cells | 129,000 placed (plan) | 243,798 placed (4 x 50,499 lane, 12,875 reference, 28,927 top) | rel-1.3 (f96df30) |
| die | 24,307, 17,741 and 156,800 um2 at the RTL freeze (goals in the limits) | 560 x 280 um; lane 98.496 x 246.78 um, reference 84.456 x 210.06 um; goals met | rel-1.3 (f96df30) |
| hand-off views | true for setup and hold at every corner | early and late Liberty of every level at SS, TT and FF; no view hides more than 0.7 ps of setup or 0.2 ps of hold against its routed layout (release 1.0's views: up to 97.2 ps) | rel-1.3 layouts (f96df30), `make handoff-timing` |
| cancellation | recorded | 57.9 dB settled at the nominal downlink, within 0.2 dB of floating point | `python3 model/format_study.py` (6a53e3c) |

Cell counts are above the plan at the lane (43,252 at synthesis against 25,000) and the top (20,023 against 10,000), and below it at the reference partition (10,132 against 19,000), with CMUL_PER_LANE at 2, the lowest accepted value. Every level stays under its locked ceiling. Timing of the SRAMs rests on their typical-only view with a 10% derate, so every timing figure is an estimate in that respect.

## What is closed

- Release 1.3: `make signoff` from a clean clone of f96df30, with no override, gives SIGNOFF PASS at every level and passes all 13 own checks, and `signoff run signoff/NAME.toml --release` gives SIGNOFF PASS on pimc_lane (11.0 min), pimc_ref (4.8 min) and pimc_top (30.5 min), in that order, with the lock compared (runs/release-1.3.rst).
- The landing checks (`make test`, 15 checks) passed from a clean clone with an empty HOME on 5ddc2dc in 21.4 minutes at low priority beside the release runs, and on 99f1730 in 11.5 minutes alone.
- Five RTL faults, each with a test that misses on release 1.2's RTL and passes now (runs/top-13-mended-rtl.rst):
  - a visit is a run of beats of one (symbol, PRB), passed beats included, of at most twelve beats, and each antenna loads and rescales its state at the visit's first cancelled beat, whatever came before; the top's PRB revisit rule counts the same runs (lane case lane_revisit);
  - an INIT drops only the working banks of the antennas in its mask (lane_init_visit);
  - a lane takes LAMBDA_INV with each beat, and each write-back scales the whole matrix with it (lane_lambda_change);
  - an initialization takes INIT_P0 once, as it starts writing (lane_init_p0);
  - a beat's meter window marks are decided with its admission and counted with it, and a METER_WINDOW change that arrives between the two takes effect after that beat (the top bench's +test=window).
- The lane's outline stays at the RTL freeze's width, within the specification's die area, at 54.35% utilization.
- The top routes globally with no overflow, with 10% of M2 kept in global routing after the lanes' first new layouts left one M2 edge of the south strip over by a track.
- core_clk_out's window on the new tree: the routed repair chooses the port buffer's tap and threshold flavor on extracted wires, aiming between the layout's extraction and the sign-off's, and flat timing passes on both.
- The APB outputs' hold request while the flow repairs is derived from the measured offsets of the shift delay lines (250 ps; 150 ps missed shift hold at FF by 24 ps in flat timing).
- Documents: the corrections to the integration notes, the control page, the top datapath page, the constraints page and the floorplan page (commit 633510d), and the lane, model, interface and top pages for the mended RTL.
- Hand-off views, flat timing on both parasitics, the partition boundary table, power and IR figures in the integration notes are release 1.3's.

## What is open

- The hand-off views, their comparison, the boundary table and the four-state netlist runs ran on a build whose routed netlists equal the release run's (same sha256), not in the release checkout.
- The lane meets the mutant bar with no mutant to spare (26 of 30); the surviving load0 inversion has no test that shows it.
- core_clk_out's window is narrow on the layout's extraction at SS (+1.5 ps late side), because the two extractions read the edge about 14 ps apart against the south registers and the window leaves about 11 ps either side; the tap is chosen from three nets and three flavors only.
- The shift delay lines leave the APB and reference trees about 240 and 200 ps before the core tree after extraction, not the 100 and 50 ps that the lines' comment once gave; the hold request follows the measured figure, and the lines themselves were not retuned.
- The partitions' timing views of the layout flow, which the top's layout and sign-off read, keep clock-to-output without derates, up to 24.3 ps of late clock-to-output short at SS. Flat timing, which reads the partitions' netlists and parasitics, covers the partition boundary (integration notes).
- The layout's extraction and the sign-off's differ by engine, most on the top's clock branches (runs/extract-01-extraction.rst, runs top-12 and top-13).
- The IR analysis feeds a partition's current into the middle of each of its pin shapes, so the top's sign-off reads the partitions through views whose M6 supply straps are written in pieces, one for each M5 strap that feeds them (floorplan section, power grid). The PLL supply figure rests on bump pads over the PLL's own straps.

## Using the repository

`make test` runs the landing checks, as CI does (`.ci/run` installs the Debian packages and calls it). `make sim` runs the testbench in the simulator and `make cases` regenerates the vector cases from the reference model. `make signoff` lays out every level to GDS, the partitions with their timing views first, then signs off the lane, the reference partition and the top one after another and runs the project's own layout checks, the PLL supply script, flat timing on the layout's parasitics and on the sign-off's, and the scan shift simulation. It ends with a summary in build/signoff/summary.txt and fails unless every level says SIGNOFF PASS and every check passes; `make signoff-LEVEL` does the same for one level. Each layout stage has its own target (`floorplan-`, `gpl-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and `abstract-LEVEL`, with `layout-LEVEL` for all of them), and a stage is redone only when the content of what it reads changes, so a build folder kept from an earlier checkout is used as it stands. Detailed routing does not start after a global route that left overflow unless `LAYOUT_ALLOW_OVERFLOW=1` is given; no level needs it since run top-12. `SIGNOFF_THREADS` sets the threads of each sign-off run (rel-1.3 used 12), while the layouts keep `LAYOUT_THREADS` (4), at which they repeat exactly. The tools that each step uses, with their versions, are in [tools/README.rst](tools/README.rst). `make handoff` writes the block's hand-off views of every level to build/handoff with a manifest and refuses a stale layout, and `make handoff-timing` compares every level's early and late views with its routed layout at each corner (integration notes). `make flat-timing` times the chip flat on the layout's parasitics and `make flat-timing-signoff` on the sign-off's, `make review-extraction` times every level on both, `make review-boundary` gives the worst slack on each side of the partitions' boundary by port group, and `make review-gcells` counts the top's gcells at capacity after global routing.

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
