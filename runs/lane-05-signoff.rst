Lane 05: SIGNOFF PASS
=====================

``signoff run signoff/pimc_lane.toml -j 4 --out build/signoff/pimc_lane`` on the routed lane of lane-02 (layout of commit c45f4e7, RTL, bench and configuration of commit 3cb7ab5) took 52 minutes and ended ``SIGNOFF PASS pimc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``.

Against lane-04 two things changed, both outside the layout. The lane's own bench now stands in its configuration as an extra bench, so the mutants that only the cycle-exact comparison of one lane can see are caught (mutants: 2 of 2 items passed). The lane's assertions arm only after eight edges of reset, so the top's bench also passes its run from a random start state. The record check found the figures within 2% of the lane's row in runs/signoff.csv.

.. list-table:: Figures of the run (``build/signoff/pimc_lane/report.json``)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +33.9 ps
   * - hold slack, worst mode and corner
     - +9.9 ps
   * - synthesized cells
     - 42,904
   * - cell area, core area, die area
     - 7,078.3, 23,566, 24,307 um2
   * - wire length
     - 356,090 um
   * - power on the workload
     - 39.6 mW
   * - timed endpoints, exceptions
     - 26,840, 4 (no endpoint excepted)
   * - throughput of the bench
     - 48 cycles per beat

Not checked by this run: antennas (the kit has none) and flat timing with the top, which the top's own runs judge from the lane's timing views.
