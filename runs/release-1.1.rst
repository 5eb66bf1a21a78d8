Release 1.1
===========

Release 1.1 is commit 6823a42. On it we ran ``make signoff LAYOUT_ALLOW_OVERFLOW=1 SIGNOFF_THREADS=12`` from a clean clone with an empty build folder, from 15:04 to 16:58 UTC (1 hour 54 minutes), and then ``signoff run signoff/NAME.toml --release -j 13 --out DIR`` on pimc_lane, pimc_ref and pimc_top, in that order, in the same checkout (each into a folder of its own, so that make signoff's folders stayed). The clone stood beside the lock, so the lock check compared the limits files at every level. The override is needed because global routing leaves 1 track over the reserve at the top (pending row layout_overflow). The landing checks ran beside make signoff at low priority. Every layout of the run equals one that was judged before: the partitions' routed netlists are release 1.0's, and the top's equals the top of run flat-08 (sha256 of ``6_final.v`` 378fc973e810c15c).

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
   scan-shift                        pass
   signoff: 12 passed, 0 failed

Flat timing (``make flat-timing``, ps)::

   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   func   ss           26.9          0.0        0       28.5          0.0        0
   func   ff           34.8          0.0        0        9.1          0.0        0
   shift  ss          514.6          0.0        0       13.0          0.0        0
   shift  ff          569.1          0.0        0        3.2          0.0        0

core_clk_out's window against the mean of the 674 south-edge registers, each credited with the tree that it shares with the port, meets by 26.8 ps (late side) and 15.9 ps (early side) at SS and by 35.9 and 29.2 ps at FF (``window_setup_ps``, ``window_hold_ps``).

Release runs
------------

Each run applies the release bars, at which an extra bench does not count and an open item fails. The lines that decided each level::

   pimc_lane (22.1 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        9 of 9 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  slack        36 of 36 items passed, 263 s
   PASS  mutants      2 of 2 items passed, 866 s
   PASS  drc          3 of 3 items passed, 876 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pimc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   pimc_ref (7.2 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 80 s
   PASS  bench        15 of 15 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  drc          3 of 3 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 427 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pimc_ref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   pimc_top (67.2 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 193 s
   PASS  slack        42 of 42 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 4022 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each release run's figures line equals that of the level's whole run in make signoff (setup, hold, power, cell area and wire length). The landing checks (``.ci/run`` from a clean clone with an empty HOME) passed 15 of 15 on 6823a42 in 26.2 minutes beside make signoff, and on d66c625 in 35.0 minutes beside the top's release run, both at low priority.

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
     - +25.4 / +53.0, 0
   * - setup shift SS / FF, TNS
     - +5,393.7 / +5,521.0, 0
     - +5,436.8 / +5,556.0, 0
     - +654.4 / +655.0, 0
   * - hold func SS / FF, TNS
     - +30.4 / +9.9, 0
     - +28.5 / +9.0, 0
     - +33.7 / +9.8, 0
   * - hold shift SS / FF, TNS
     - +30.4 / +9.9, 0
     - +28.5 / +9.0, 0
     - +33.7 / +9.8, 0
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
   * - IR drop
     - 0.42%
     - 0.33%
     - 0.46%; PLL supply 0.000%
   * - placed cells
     - 50,394
     - 12,875
     - 27,348 (2,848 hold buffers)
   * - utilization
     - 54.2%
     - 53.1%
     - 78.0% (blocks included)
   * - SLVT share
     - 11.1%
     - 5.7%
     - 3.3%
   * - wire length
     - 356,091 um
     - 145,088 um
     - 348,690 um

The top's worst setup at SS is +25.4 ps on ``basis_in_data[78]`` into its port register (the basis inputs now take the full hold margin, run top-11), and core_clk_out's window in the top's own check has at least 52 ps on either side. Its worst hold at FF is +9.8 ps, on ``u_lane1/ul_out_data[4]`` into ``g_lane[1].u_slice.u_exit.q[4]`` (+5.9 ps on release 1.0). The partitions and their figures are release 1.0's.

The scan shift simulation shifted all 23 chains at their length, and the PLL keep-out holds no cell. ``make netlist-fourstate`` in the release checkout after make signoff passed at every level (five runs, 0 of 3 levels failed).

Hand-off
--------

``make handoff`` and ``make handoff-timing`` ran in the release checkout after make signoff, beside the release runs, and wrote ``build/handoff/MANIFEST`` (50 files, commit 6823a4212040f776f9d4d092f4fc08ca3830d704, every level current). Its lines for the top::

   pimc_top/pimc_top.gds                fe2e61db50e1e90490776c8bc8426fed0b2d84610dc702fc6d871bcc16ef82cf pimc_top  final    the SRAMs filled with their abstract and the PLL with its footprint
   pimc_top/pimc_top.lef                3978538e5bff904318a667a6f61a69c29bbed856a65f800c3e8d59c9719efd86 pimc_top  final    abstract of the routed top
   pimc_top/pimc_top.v                  378fc973e810c15cdb15cdd50d7c35d9530d80f96bdce0a0e2106657982f5464 pimc_top  final    routed netlist
   pimc_top/pimc_top_ss_early.lib       0aee6a894c7312170aa303fa84d0ccb9d320cec3cad7d6800f2e61c8646af4af pimc_top  final    func at SS (0.63 V, 100 C), early delays (read_liberty -min), one corner in its session, without port drivers; core ports timed from core_clk_out
   pimc_top/pimc_top_ss_late.lib        47b98aa4f99829d7adfc262172541615caef2726f01e3ecaaf4e3b6b02b5c5b1 pimc_top  final    func at SS (0.63 V, 100 C), late delays (read_liberty -max), one corner in its session, without port drivers; core ports timed from core_clk_out

The comparison ends ``handoff compare: PASS, no view hides setup or hold by more than 2.0 ps``, with at most 0.7 ps of setup and 0.2 ps of hold hidden at any level and corner (integration notes). The top's GDS has the PLL keep-out's marker clipped to the die, and every shape of every level's GDS lies inside its die. The manifest also lists the partitions' GDS, LEF, early and late Liberty at three corners, netlists and SPEF, the PLL's stand-in views, the SDC of each mode as committed and as written back from the routed top, and ``view_timing.txt``.

What the release leaves open
----------------------------

* Global routing leaves 1 track at the top, so make signoff needs ``LAYOUT_ALLOW_OVERFLOW=1`` (pending, run top-11).
* The partitions' views of the layout flow, which the top's layout and sign-off read, keep clock-to-output without derates (up to 24.3 ps of late clock-to-output short at SS). Flat timing covers the partition boundary.
* The hand-off GDS has not been through DRC or LVS of its own.
