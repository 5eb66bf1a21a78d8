Release 1.0
===========

Release 1.0 is commit 84c7bf4. On it we ran ``LAYOUT_ALLOW_OVERFLOW=1 make signoff SIGNOFF_THREADS=10`` from a clean clone with an empty build folder, from 07:09 to 09:15 UTC (2 hours 6 minutes), and then ``signoff run signoff/NAME.toml --release -j 13`` on pimc_lane, pimc_ref and pimc_top, in that order, in the same checkout. The clone stood beside the lock, so the lock check compared the limits files at every level. The override is needed because global routing leaves 1 track over the reserve at the top (pending row layout_overflow). Every layout of the run equals the one that run top-10 judged (try D): the top's routed DEF and netlist have the same sha1 (3ecef22 and 887943e).

A first make signoff on commit 3d46263, before run top-10, was stopped during the top's sign-off once top-10 was adopted (its lane and reference partition had passed), and a second on f62fb8a was stopped after five minutes to correct two comments in tools/.

make signoff
------------

Summary (``build/signoff/summary.txt``)::

   pimc_lane                         PASS: 29 passed (build/signoff/pimc_lane.log)
   pimc_ref                          PASS: 29 passed (build/signoff/pimc_ref.log)
   pimc_top                          PASS: 30 passed (build/signoff/pimc_top.log)
   check-floorplan-routed-pimc_lane  pass
   check-floorplan-routed-pimc_ref   pass
   check-floorplan-routed-pimc_top   pass
   check-layout-pimc_lane            pass
   check-layout-pimc_ref             pass
   check-layout-pimc_top             pass
   check-pll-supply                  pass
   flat-timing                       FAIL, exit 2 (build/signoff/flat-timing.log)
   scan-shift                        pass
   signoff: 11 passed, 1 failed

Flat timing (``make flat-timing``, ps)::

   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   func   ss          -17.9        -17.9        1       28.5          0.0        0
   func   ff           10.2          0.0        0        9.1          0.0        0
   shift  ss          481.4          0.0        0        7.0          0.0        0
   shift  ff          555.6          0.0        0        2.8          0.0        0

The one failing end is the forwarded clock's own window in func at SS, which stays in signoff/pending (flat_timing_core_clk_out). Every other end meets.

Release runs
------------

Each run applies the release bars, at which an extra bench does not count and an open item fails. The lines that decided each level::

   pimc_lane (19.9 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        9 of 9 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  slack        36 of 36 items passed, 276 s
   PASS  drc          3 of 3 items passed, 910 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pimc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   pimc_ref (6.6 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 69 s
   PASS  slack        36 of 36 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  drc          3 of 3 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 393 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pimc_ref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   pimc_top (62.2 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 145 s
   PASS  bench        16 of 16 items passed, 325 s
   PASS  coverage     3 of 3 items passed, 437 s
   PASS  mutants      2 of 2 items passed, 1301 s
   PASS  drc          3 of 3 items passed, 3720 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each release run's figures line equals that of the level's whole run in make signoff (setup, hold, power, cell area and wire length).

Figures
-------

.. list-table:: Figures of the whole runs of make signoff (ps unless given)
   :header-rows: 1

   * - figure
     - pimc_lane
     - pimc_ref
     - pimc_top
   * - setup func SS / FF, TNS
     - +33.9 / +191.0, 0
     - +37.9 / +226.0, 0
     - +17.7 / +28.9, 0
   * - setup shift SS / FF, TNS
     - +5,393.7 / +5,521.0, 0
     - +5,436.8 / +5,556.0, 0
     - +609.7 / +628.8, 0
   * - hold func SS / FF
     - +30.4 / +9.9
     - +28.5 / +9.0
     - +34.9 / +5.9
   * - hold shift SS / FF
     - +30.4 / +9.9
     - +28.5 / +9.0
     - +34.9 / +5.9
   * - coverage, lines and branches
     - 98.2% and 96.9%
     - 97.4% and 96.4%
     - 97.9% and 96.3%
   * - mutants, all and control
     - 26 of 30 and 17 of 20
     - 26 of 30 and 19 of 20
     - 30 of 30 and 15 of 20
   * - power at TT, sustained workload
     - 39.8 mW
     - 26.1 mW
     - 198.8 mW (block)
   * - IR drop, VDD / VSS
     - 0.34% / 0.42%
     - 0.31% / 0.33%
     - 0.46% / 0.42%; PLL supply 0.000%
   * - placed cells
     - 50,394
     - 12,875
     - 27,372
   * - utilization
     - 54.2%
     - 53.1%
     - 78.0% (blocks included)
   * - SLVT share
     - 11.1%
     - 5.7%
     - 3.4%
   * - scan chains
     - 4 of 1,601
     - 804, 804, 803
     - 4 of 1,702
   * - wire length
     - 356,091 um
     - 145,088 um
     - 349,212 um

The top's worst hold at FF is +5.9 ps, on ``u_lane1/ul_out_data[4]`` into ``g_lane[1].u_slice.u_exit.q[4]``, and its worst setup +17.7 ps at SS on core_clk_out's window. Of the top's 27,372 cells, 2,844 are hold buffers (run top-10). The scan shift simulation shifted all 23 chains at their length, and the PLL keep-out holds no cell. ``make netlist-fourstate`` in the release checkout after make signoff passed at every level (reset of each level, and core_reset, registers, apb_reset and reset_min at the top, 1 minute 38 seconds).

Hand-off
--------

``make handoff`` and ``make handoff-timing`` ran in the release checkout after make signoff and wrote ``build/handoff/MANIFEST`` (41 files, commit 84c7bf4041923313ab9736a1bd893b11c019bc2a, every level current). Its lines for the top::

   pimc_top/pimc_top.gds    0337b1ca98d3d4befd85df0a259cfce30715c18d5087d431fbc9ccc4e20970a7 pimc_top  final  the SRAMs filled with their abstract and the PLL with its footprint
   pimc_top/pimc_top.lef    3978538e5bff904318a667a6f61a69c29bbed856a65f800c3e8d59c9719efd86 pimc_top  final  abstract of the routed top
   pimc_top/pimc_top.v      95dc1e7c3f2a059769e74eb324bad8e44b0b8e9077da9e9122b838a7d461da98 pimc_top  final  routed netlist
   pimc_top/pimc_top_ss.lib 189a94c99f348a16c78dc4fb5141f5bb60294239adb85c244c4c7ca57a2b7d44 pimc_top  final  func at SS (0.63 V, 100 C), one corner in its session, without port drivers; core ports timed from core_clk_out
   pimc_top/pimc_top_tt.lib 36cbe157ce2cc5ba131fc7dae025c3bd8dd5b0745fc0eddd58bb2d13ec96c11f pimc_top  final  func at TT (0.7 V, 25 C), one corner in its session, without port drivers; core ports timed from core_clk_out
   pimc_top/pimc_top_ff.lib 93eed98b372eab89e6965e7cc08c6a0829f605f0139a8e8a6589317b3e689a25 pimc_top  final  func at FF (0.77 V, 0 C), one corner in its session, without port drivers; core ports timed from core_clk_out
   pimc_top/view_timing.txt a0ed3c914333bb98bcea8d09027eb9af9415ea93546667df2d64572a20e79694 pimc_top  final  the top's view against the routed top, made by make handoff-timing

The manifest also lists the partitions' GDS, LEF, Liberty at three corners, netlists and SPEF, the PLL's stand-in views, and the SDC of each mode as committed and as written back from the routed top. The integration notes give the view comparison, power and IR of this run. The hand-off GDS has not been through DRC or LVS of its own.

What the release leaves open
----------------------------

* Flat timing misses the forwarded clock's window in func at SS by 17.9 ps (pending).
* Global routing leaves 1 track at the top, so make signoff needs ``LAYOUT_ALLOW_OVERFLOW=1`` (pending).
* The layout's own extraction reads no via resistance, so the repairs and flat timing see the top's long clock branches about 13 ps better in hold than the sign-off does (run top-10). The top holds +5.9 ps at FF by the sign-off.
