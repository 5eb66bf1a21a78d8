Ref 02: first whole sign-off of the routed reference partition
==============================================================

``signoff run signoff/pimc_ref.toml -j 4`` on the routed partition of the first record took 22 minutes and ended ``SIGNOFF FAIL``, with 26 checks passed. Every check of the function, the logic, the layout, the timing and the GDS passed but two, and neither of them is in the layout. The unread ``test_mode`` had been listed under ``[[allow]]`` before the run, for the same reason as in the lane, and ``structure`` passed with it.

.. list-table:: Figures of the run (``build/signoff/pimc_ref/report.json``)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +27.0 ps (func, SS)
   * - hold slack, worst mode and corner
     - +9.6 ps (FF)
   * - clock slew at TT
     - 27.9 ps, limit 60
   * - clock skew, port register skew
     - 21.7 ps, 7.0 ps
   * - synthesized cells, placed cells
     - 9,846, 12,548
   * - cell area, utilization
     - 1,939.0 um2, 52.8%
   * - wire length
     - 145,374 um, 0 router violations
   * - power on the workload
     - 26.0 mW, 24.0 mW of it in the memories
   * - static drop
     - 0.36% (2.5 mV), limit 1%
   * - DRC
     - 0 markers outside the rules that stock blocks break (15,382 there)
   * - coverage
     - 97.9% of lines, 96.6% of branches
   * - mutants
     - 83.3% over all modules, 100% in control logic

The two checks that did not pass::

   OPEN  mutants      1 of 2 items passed, 1297 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 14 (all): rtl/ref/pimc_ref_admit.sv:318: u_admit.decided_pass inverted
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pimc_ref: run once with --record, and commit it

The mutant bar over all modules is missed by one mutant. Its row in ``signoff/pending`` already gave 83.3%, from the partition's own cases for the ring's freeing, the credit edge and a reset at the regressor's load, which were committed as this run began (8e38619) and were read by it. Three of the five survivors are reset values in ``u_config`` and ``u_admit``, and two are in the admission (``decided_pass`` and the compare on ``take_phase``). The record check needs one run with ``--record``, so it stands in ``signoff/pending`` until that run.

.. list-table:: Timing before and after sign-off's own extraction (``reports/6_final_summary.txt``, ``report.json``)
   :header-rows: 1

   * - source
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - flow, routed
     - +21.1
     - +30.8
     - +8.2
   * - sign-off
     - +27.0
     - +32.0
     - +9.6

Not checked here: antennas (the kit has none), DRC outside the 40 of the 198 windows that the deck ran on, the PLL's views (the PLL is not placed at this level), and the flat timing with the top, which the top's runs judge from the views of ``make abstract-pimc_ref``. The RTL comparison is a proof for all but 242 of its 7,877 compare points, which rest on 20,000 random cycles. Paths into the memories, their power and the drop are estimates, because the memories have a typical view only.
