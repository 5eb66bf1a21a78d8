Lane 03: first whole sign-off of the routed lane
================================================

``signoff run signoff/pimc_lane.toml -j 4`` on the routed lane of ``make final-pimc_lane`` (the DEF and GDS of the second record) took 53 minutes and ended ``SIGNOFF FAIL``, with 23 checks passed. Every check of the layout, the timing and the GDS passed. The misses are in the bench, which changed five times while the run went on, and in two entries of the configuration.

.. list-table:: Figures of the run (``build/signoff/pimc_lane/report.json``)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +33.9 ps (func, SS, in the reciprocal)
   * - hold slack, worst mode and corner
     - +9.9 ps
   * - clock slew at TT
     - 26.9 ps, limit 60
   * - port register skew
     - 6.2 ps at FF, limit 50
   * - placed cells, cell area
     - 50,394, 7,078.3 um2
   * - utilization
     - 54.2%
   * - wire length
     - 356,091 um, 0 router violations
   * - power on the workload
     - 39.6 mW, 19.3 mW of it in the memories
   * - static drop
     - 0.42% on VSS, 0.34% on VDD, limit 1%
   * - DRC
     - 0 markers outside the rules that stock blocks break (26,441 there)

The failing checks, with a few lines of each::

   FAIL  structure    5 of 6 items passed, 79 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  bench        0 of 10 items passed, 1144 s
           fail run/test=workload: BENCH FAIL 397050 monitor: core_clk_out period of 0.100 ns
           fail run/test=wrap: BENCH FAIL 100 wrap: no such test: wrap
   ERROR coverage     1 of 2 items passed, 1997 s
           error run: run test=wrap of pimc_tb does not pass: BENCH FAIL 100 wrap: no such test: wrap
   FAIL  gatesim      9 of 20 items passed, 2728 s
           fail synth/test=wrap: fails from seed1, seed2, seed3, ones: BENCH FAIL 100 wrap: no such test: wrap
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 397074 monitor: core_clk_out period of 0.100 ns
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pimc_lane: run once with --record, and commit it

The lane reads no ``test_mode``, because it has no clock root or reset of its own to switch in test, so the configuration now lists the port under ``[[allow]]`` with that reason. The bench runs failed in the bench's own monitor, which took the partition's 1 ns clock period as its reference period and so expected a 0.1 ns core clock, and the design file still names a run (``wrap``) that the bench had dropped. The bench was changed for both during the run, and the synthesized netlist, simulated later in the same run, passed 9 of its 10 runs with the changed bench. The final netlist is proved equal to the synthesized netlist and to the RTL (``equiv`` and ``rtl`` passed), so its simulation misses are the bench's. The bench, coverage and gate-simulation misses stand in ``signoff/pending`` until a run passes them, and the record check needs a run with ``--record``.

Not checked here: antennas (the kit has none), and the flat timing with the top, which the top's own runs judge from the views of ``make abstract-pimc_lane``.
