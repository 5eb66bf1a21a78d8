Lane 04: second whole sign-off, with the record
===============================================

The same routed lane as in the third record was signed off again with ``signoff run signoff/pimc_lane.toml -j 4 --record``, after ``test_mode`` was listed as an unread input and after the bench had settled on the partition's clock period and its eleven runs. The run took 58 minutes and ended ``SIGNOFF FAIL`` with 26 checks passed and one failed. It wrote the lane's first row of ``runs/signoff.csv``.

.. list-table:: The checks that failed in the third record, in this run (``build/signoff/pimc_lane/report.json``)
   :header-rows: 1

   * - check
     - third record
     - this run
   * - structure
     - fail, test_mode unread
     - pass, 7 of 7
   * - bench
     - fail, 0 of 10
     - pass, 14 of 14
   * - coverage
     - error, no test wrap
     - pass, 3 of 3
   * - gatesim
     - fail, 9 of 20
     - pass, 22 of 22
   * - record
     - error, no row
     - 13 figures written
   * - mutants
     - pass, 86.7%
     - fail, 83.3%

The layout checks passed as before, with the same figures: setup +33.9 ps (func, SS), hold +9.9 ps (FF), clock slew 26.9 ps at TT and 39.6 mW on the workload. The one miss is in the bench::

   FAIL  mutants      1 of 2 items passed, 3431 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 23 (all): rtl/pimc_lane.sv:236: load0 inverted
           note: survivor 27 (all): rtl/lane/pimc_lane_datapath.sv:161: 'value < -50'sd8388608' inverted as the condition of 'return -24'sh800000;', in the logic of u_datapath.pi_re

Survivors 3, 11, 18 and 27 also lived in the third record. Survivor 23 is new, since the workload no longer has the separate wrap run. The mutants are made in the RTL, so no change of the layout can catch them, and the row stands in ``signoff/pending`` for the bench. With it the lane's verdict is open, not failed.
