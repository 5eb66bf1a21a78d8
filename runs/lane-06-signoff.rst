Lane 06: whole sign-off after the RTL freeze
============================================

The lane's RTL did not change today, but its testbench is the top's and the top's RTL did, and a change of the shared scan hook relaid the lane from global placement twice. Both relayouts gave a DEF byte for byte equal to the one that lane-05 signed off (sha256 ``45bad508...`` of ``build/flow/pimc_lane/results/6_final.def``). The GDS differs only in the merge's timestamp. The whole run, ``signoff run signoff/pimc_lane.toml --record --out build/signoff/pimc_lane -j 8``, read commit 9f485e0 with the layout as it stood after 06:38 and took 29 minutes. A first run that started while the lane was being relaid was stopped.

::

   PASS  slack        36 of 36 items passed, 352 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  mutants      2 of 2 items passed, 1726 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS pimc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: pimc_lane at sign-off (``build/signoff/pimc_lane/report.json``)
   :header-rows: 1

   * - figure
     - value
   * - setup, worst of both modes (SS)
     - +33.9 ps
   * - hold, worst (FF)
     - +9.9 ps
   * - utilization
     - 54.2% (die 24,306.8 um2, core 23,565.7 um2)
   * - static IR drop
     - 2.9 mV, 0.42%
   * - power
     - 39.6 mW
   * - coverage, the lane's bench and its unit bench
     - 98.5% of lines and 96.9% of branches by the design's own bench
   * - mutants
     - 26 of 30 (86.7%) and 16 of 20 in control (80%) with the unit bench; 25 of 30 (83.3%) with the design's own bench alone

The record row of runs/signoff.csv was renewed by this run. Note that the mutants bar is met only with the lane's unit bench, which counts here but not at a release, where the design's own bench alone catches 25 of 30.
