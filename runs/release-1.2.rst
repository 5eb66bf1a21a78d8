Release 1.2
===========

Release 1.2 is commit 8323a6d. On it we ran ``make signoff SIGNOFF_THREADS=12`` from a clean clone with an empty build folder and no override, from 20:05 to 21:53 UTC (1 hour 47 minutes), and then ``signoff run signoff/NAME.toml --release -j 13 --out DIR`` on pimc_lane, pimc_ref and pimc_top, in that order, in the same checkout (each into a folder of its own, so that make signoff's folders stayed). The clone stood beside the lock, so the lock check compared the limits files at every level. The landing checks ran beside make signoff at low priority.

A first make signoff on bd545e7 was stopped during the lane's layout, half a minute in, when the top's wire length on run top-12's layout (358,894 um) was seen to lie 2.8% above the figure in runs/signoff.csv, outside the record check's 2%. The top's rows were written again from that layout (run top-12), and the run was started afresh on 8323a6d.

Every layout of the run equals one that was judged before. The partitions' routed netlists are release 1.1's (sha256 of ``6_final.v``: lane 5be8e94dca630c87, reference 3bd6951c1100d34f), and the top's equals the kept layout of run top-12 (7afba31395e96fc9). The top changed from release 1.1 in its grid (rail-to-M7 via stacks of two cuts a layer) and in the routed repair's hold target (15 ps on the layout's extraction). Its global route left no overflow::

   pimc_top: global routing left 0 tracks of overflow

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
   flat-timing                       pass
   flat-timing-signoff               pass
   scan-shift                        pass
   signoff: 13 passed, 0 failed

Flat timing (ps)::

   make flat-timing, the layout's parasitics
   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   func   ss           26.9          0.0        0       24.4          0.0        0
   func   ff           40.8          0.0        0        9.1          0.0        0
   shift  ss          493.3          0.0        0        2.7          0.0        0
   shift  ff          550.9          0.0        0        4.4          0.0        0

   make flat-timing-signoff, the sign-off's parasitics
   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   func   ss           33.1          0.0        0       23.6          0.0        0
   func   ff           27.3          0.0        0        4.8          0.0        0
   shift  ss          491.0          0.0        0        3.3          0.0        0
   shift  ff          549.4          0.0        0        4.8          0.0        0

core_clk_out's window against the mean of the 674 south-edge registers, each credited with the tree that it shares with the port, meets by 17.2 ps (late side) and 7.2 ps (early side) at SS and by 30.1 and 23.6 ps at FF on the layout's parasitics, and by 16.6 and 6.2 ps at SS and 29.7 and 22.9 ps at FF on the sign-off's. The edge comes 5.0 ps before the registers' mean at SS. The worst hold in shift at SS is core_clk_out's own, against its 60 ps bound.

Release runs
------------

Each run applies the release bars, at which an extra bench does not count and an open item fails. The lines that decided each level::

   pimc_lane (23.4 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        9 of 9 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  slack        36 of 36 items passed, 367 s
   PASS  drc          3 of 3 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1045 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pimc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   pimc_ref (6.2 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 73 s
   PASS  slack        36 of 36 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  drc          3 of 3 items passed, 330 s
   PASS  mutants      2 of 2 items passed, 369 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pimc_ref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run::

   pimc_top (60.0 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 141 s
   PASS  slack        42 of 42 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 3594 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each release run's figures line equals that of the level's whole run in make signoff (setup, hold, power, cell area and wire length).

The landing checks (``.ci/run`` from a clean clone with an empty HOME) passed 15 of 15 on 8323a6d in 20.9 minutes, at low priority beside make signoff. After the release they passed on 21414b4 in 21.4 minutes alone, and on 64ae4a6, which runs the early constraint checks beside the function runs, in 14.2 minutes alone.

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
     - +22.7 / +51.2, 0
   * - setup shift SS / FF, TNS
     - +5,393.7 / +5,521.0, 0
     - +5,436.8 / +5,556.0, 0
     - +640.6 / +650.9, 0
   * - hold func SS / FF, TNS
     - +30.4 / +9.9, 0
     - +28.5 / +9.0, 0
     - +33.5 / +5.9, 0
   * - hold shift SS / FF, TNS
     - +30.4 / +9.9, 0
     - +28.5 / +9.0, 0
     - +33.5 / +5.9, 0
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
     - 198.8 mW (block; the top's own logic 7.0 mW)
   * - IR drop, VDD / VSS
     - 0.34% / 0.42%
     - 0.31% / 0.33%
     - 0.46% / 0.48%; PLL supply 0.000%
   * - placed cells
     - 50,394
     - 12,875
     - 27,962 (3,409 hold buffers)
   * - utilization
     - 54.2%
     - 53.1%
     - 78.1% (blocks included)
   * - SLVT share
     - 11.1%
     - 5.7%
     - 3.7%
   * - wire length
     - 356,091 um
     - 145,088 um
     - 358,894 um
   * - clock latency and skew at SS
     - 242.5 and 19.3
     - 217.1 and 22.4
     - 986.2 and 286.5

The top's worst setup at SS is +22.7 ps on ``basis_in_data[111]`` into its port register (+25.4 ps on release 1.1). Its worst hold at FF is +5.9 ps, on ``u_ref/rgr_data[76]`` into ``g_bus[0].g_first.u_stage.u_payload.q[76]`` (+9.8 ps on release 1.1), one of the ends beside a partition's outputs whose hold the layout's extraction reads better than the sign-off's (run top-12). The top has 614 more cells than on release 1.1, most of them hold buffers: the clock tree stage's repair put in 2,812 against 2,488, and the routed repair 52 delay cells. Its clock tree is about 56 ps longer at SS (mean core clock arrival 805 ps against 749 ps). The tree builder made the core tree deeper on this placement, with paths of 3 to 36 buffers against 3 to 33, 270 leaf buffers against 333 and 20,501 um of wire against 18,497 (its own report: latency 104.5 to 866.5 ps against 102.8 to 808.1 ps, largest slew at a register 82.3 ps against 61.0 ps). The partitions and their figures are release 1.1's.

The scan shift simulation shifted all 23 chains at their length, and the PLL keep-out holds no cell. ``make netlist-fourstate`` in the release checkout after make signoff passed at every level (five runs at the top, 0 of 3 levels failed).

Hand-off
--------

``make handoff`` and ``make handoff-timing`` ran in the release checkout after make signoff, beside the release runs, and wrote ``build/handoff/MANIFEST`` (50 files, commit 8323a6d7da80b920a1c81bffabb439f85f7d3378, every level current). Its lines for the top::

   pimc_top/pimc_top.gds                b48ee99dd3cd1973ecdf648da3d265e7065ee64671d404c2cae0c21189d6fbca pimc_top  final    the SRAMs filled with their abstract and the PLL with its footprint
   pimc_top/pimc_top.lef                3978538e5bff904318a667a6f61a69c29bbed856a65f800c3e8d59c9719efd86 pimc_top  final    abstract of the routed top
   pimc_top/pimc_top.v                  7afba31395e96fc9f48771822e103fcbc19daf0206d66d4c7741445d289e28af pimc_top  final    routed netlist
   pimc_top/pimc_top_ss_early.lib       b30777af8a3deaa08944aa142b9d8742c11a87a6d92ac12e737635ddce21982d pimc_top  final    func at SS (0.63 V, 100 C), early delays (read_liberty -min), one corner in its session, without port drivers; core ports timed from core_clk_out
   pimc_top/pimc_top_ss_late.lib        6d6e786dead51eac6462ad039576058d705087bc79c73d616e07f98923a6d524 pimc_top  final    func at SS (0.63 V, 100 C), late delays (read_liberty -max), one corner in its session, without port drivers; core ports timed from core_clk_out

The comparison ends ``handoff compare: PASS, no view hides setup or hold by more than 2.0 ps``. The most that a view hides at SS, TT and FF, setup and hold, is 0.3 and 0.2, 0.4 and 0.1, 0.2 and 0.1 ps at the top, 0.1 and 0.2, 0.5 and 0.0, 0.7 and 0.1 ps at the lane, and 0.0 and 0.2, 0.5 and 0.1, 0.7 and 0.1 ps at the reference partition.

The partition boundary was timed again by ``make -j 2 review-boundary`` in a checkout of the release build, with the sign-off's parasitics of make signoff. Its table is in the integration notes; the top's worst hold there, +5.9 ps on u_ref's regressor bus, equals the top's sign-off.

What the release leaves open
----------------------------

* The partitions' views of the layout flow, which the top's layout and sign-off read, keep clock-to-output without derates (up to 24.3 ps of late clock-to-output short at SS). Flat timing covers the partition boundary.
* core_clk_out's window is narrower than on release 1.1, and its hold in shift at SS is +3.3 ps on the sign-off's parasitics; why the tree came out longer was not traced.
* The hand-off GDS has not been through DRC or LVS of its own.

Pictures
--------

``doc/images/pimc_top_placed.png`` and ``pimc_top_routed.png`` were drawn from this run's top (``make picture-pimc_top`` and ``make picture-routed-pimc_top`` in the release checkout). The partitions' pictures stand from release 1.1, whose partition layouts this run reproduced exactly.
