Release 1.3
===========

Release 1.3 is commit f96df30. It holds the RTL that mends the five faults of the lanes and the meter window control (run top-13), the lane's outline frozen at the RTL freeze's width, the top's global routing with 10% of M2 kept, the forwarded clock's tap chosen on extracted wires, and the APB outputs' hold request derived from the measured tree offsets. On it we ran ``make signoff SIGNOFF_THREADS=12`` from a clean clone with an empty build folder and no override, from 15:30 to 16:21 UTC (51 minutes), and then ``signoff run signoff/NAME.toml --release -j 13 --out DIR`` on pimc_lane, pimc_ref and pimc_top, in that order, in the same checkout. The clone stood beside the lock, so the lock check compared the limits files at every level.

Two earlier make signoff runs did not become the release. The first, on 07daba5, was stopped during the lane's sign-off once flat timing on the same layouts in another build showed core_clk_out's window missed (run top-13, Forwarded clock). The second, on dbe0c53, with the tap chosen on extracted wires and the APB hold request at 150 ps, passed every level and 12 of the 13 own checks: flat timing on the sign-off's parasitics missed core_clk_out's window by 0.4 ps on the early side at SS and the APB outputs' shift hold at FF by 24.0 ps on 34 ends::

   func   ss           21.3          0.0        0        0.0          0.0        0
   shift  ff          587.8          0.0        0      -24.0       -393.1       34
   /work/rel13/build/flat/signoff/func_ss/summary.txt: window_hold_ps -0.4
   /work/rel13/build/flat/signoff/shift_ff/summary.txt: hold_wns_ps -24.0

The tap choice then took the port buffer's threshold flavor in as well, with the edge aimed 5 ps after the registers' mean, and the APB hold request went back to 250 ps (commits 2ea6475 and f96df30).

Every layout of the release run equals the build's own layouts of that commit: the routed netlists' sha256 are lane b3631a451945cc90, reference 3bd6951c1100d34f (release 1.2's) and top aba75c243bb9bc3f. The top's global route left no overflow.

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
   func   ss            1.7          0.0        0       24.1          0.0        0
   func   ff           33.4          0.0        0        9.0          0.0        0
   shift  ss          494.1          0.0        0       11.0          0.0        0
   shift  ff          584.2          0.0        0        8.7          0.0        0

   make flat-timing-signoff, the sign-off's parasitics
   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   func   ss           14.8          0.0        0        9.1          0.0        0
   func   ff           45.3          0.0        0        7.1          0.0        0
   shift  ss          499.4          0.0        0       10.3          0.0        0
   shift  ff          579.1          0.0        0        6.1          0.0        0

core_clk_out's window against the mean of the 674 south-edge registers, each credited with the tree that it shares with the port, meets by 1.5 ps (late side) and 23.5 ps (early side) at SS and by 34.0 and 20.0 ps at FF on the layout's parasitics, and by 14.6 and 8.9 ps at SS and 45.5 and 7.2 ps at FF on the sign-off's. The two extractions read the edge 11.0 ps after and 2.9 ps before the registers' mean at SS. The func SS setup of the layout's flat run, +1.7 ps, is that window as the timer reads it against one reference register.

.. list-table:: Sign-off figures (ps; TNS 0 everywhere)
   :header-rows: 1

   * - level
     - setup func SS / FF
     - setup shift SS / FF
     - hold SS / FF, both modes
     - power
     - IR drop VDD / VSS
   * - pimc_lane
     - +27.9 / +182.6
     - +5,360.7 / +5,512.6
     - +31.8 / +7.8
     - 39.7 mW
     - 0.29% / 0.30%
   * - pimc_ref
     - +37.9 / +226.0
     - +5,436.8 / +5,556.0
     - +28.5 / +9.0
     - 26.1 mW
     - 0.31% / 0.33%
   * - pimc_top
     - +27.1 / +69.2
     - +640.9 / +675.2
     - +29.6 / +7.8
     - 198.4 mW (block)
     - 0.44% / 0.43%

The lane's worst setup at SS is inside its reciprocal (estimate_p into r_mant), and its worst hold at FF, +7.8 ps, is the new INIT_P0 take register behind cfg_p0. The top's worst setup at SS is in slice 2's power squarer, and its worst hold at FF, +7.8 ps, is a scan link between two snapshot registers of the registers block. The lane has 50,499 cells (release 1.2: 50,394) and the top 28,927 (27,962). Coverage and mutants: lane 98.2% / 97.0% and 26 of 30 / 17 of 20, reference 97.4% / 96.4% and 26 of 30 / 19 of 20, top 97.9% / 96.4% and 30 of 30 / 16 of 20.

Release runs
------------

Each run applies the release bars, at which an extra bench does not count and an open item fails.
The lines that decided each level::

   pimc_lane (11.0 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  mutants      2 of 2 items passed, 521 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pimc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   pimc_ref (4.8 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 90 s
   PASS  slack        36 of 36 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  drc          3 of 3 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 282 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pimc_ref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run::

   pimc_top (30.5 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 83 s
   PASS  bench        17 of 17 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  clocks       16 of 16 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 842 s
   PASS  drc          3 of 3 items passed, 1827 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Around the release run
----------------------

On a build whose routed netlists equal the release run's (the same sha256 at every level), ``make handoff`` and ``make handoff-timing`` passed (MANIFEST of 50 files, commit f96df30, every level current; no view hides more than 0.7 ps of setup or 0.2 ps of hold), ``make -j 2 review-boundary`` wrote the boundary table of the integration notes, and ``make netlist-fourstate`` passed at every level. The landing checks (``.ci/run`` from a clean clone of 5ddc2dc with an empty HOME) passed 15 of 15 in 21.4 minutes at low priority beside the release runs.
