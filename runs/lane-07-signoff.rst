Lane 07: whole sign-off with the lane's own bench as its design bench
=====================================================================

The lane was tested where it stands, inside the top's testbench, and that bench caught 25 of the 30 drawn mutants, one short of the bar. The lane's unit bench met the bar, but only as an extra bench, which a release does not count. The lane's design description now names the unit bench (``tests/lane/tb_lane.sv``) as its own bench, with the sustained case lane_workload first for power and the cycles-per-beat figure (commit 7a9b20d). The layout did not change: ``make -n layout-pimc_lane`` redoes nothing, and the DEF is the one of lane-06.

The whole run, ``signoff run signoff/pimc_lane.toml --record --out build/signoff/pimc_lane -j 6``, read commit 725ca9e and took 29 minutes::

   PASS  slack        36 of 36 items passed, 301 s
   PASS  power        3 of 3 items passed, 1210 s
   PASS  coverage     3 of 3 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1653 s
   PASS  mutants      2 of 2 items passed, 1750 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS pimc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane-06
     - lane-07
   * - design bench
     - the top's testbench around u_lane0
     - the lane's unit bench
   * - mutants, all (bar 26 of 30)
     - 25 by the design bench, 26 with the unit bench as extra
     - 26 by the design bench
   * - mutants, control (bar 14 of 20)
     - 16 with the unit bench as extra
     - 17 by the design bench
   * - coverage, lines and branches
     - 98.5% and 96.9%
     - 98.2% and 96.9%
   * - power, workload at TT
     - 39.6 mW
     - 39.8 mW (lane_workload)
   * - setup at SS, hold at FF
     - +33.9 ps, +9.9 ps
     - +33.9 ps, +9.9 ps
   * - static IR drop
     - 0.42%
     - 0.42% (VSS), 0.34% (VDD)
   * - die goal
     - not in the limits
     - 24,307 um2, met

The survivors of the draw of 30 are numbers 11, 18, 23 and 27, and of the control draw 94, 102 and 104, in ``build/signoff/pimc_lane/mutants/mutants.csv``; the verification page lists them. This run was not made with ``--release``, so the release verdict of the lane is still to be taken.
