Top 06: whole sign-off of the top
=================================

``signoff run signoff/pimc_top.toml --record --out build/signoff/pimc_top -j 10`` ran on step 23 of top-05 (commit 6b7a6d9) and took 71 minutes, most of them in DRC on 331 windows. 26 checks passed, among them slack in both modes at every corner, clocks, electrical, constrained, exceptions, sdc, routing, LVS, equivalence, gatesim, coverage, mutants and the goals (48 cycles a beat, die 156,800 um2). Three failed::

   FAIL  ir           2 of 4 items passed, 1445 s
           fail drop/VDD: 2.434 % (at most 2), 17 mV at u_lane3 (448.002, 146.184)
           fail drop/VSS: 2.492 % (at most 2), 17.4 mV at u_lane0 (139.536, 145.8)
   FAIL  drc          3 of 5 items passed, 4268 s
           fail rule/M7.W.2: 4487 of 'Max. horizontal width of M7 : 640nm' at (309.08, 9.72) ...
           fail rule/V6.S.1-2-3: 96625 of 'Min. spacing between V6 : 45nm' at (308.35, 14.58) ...
   FAIL  levels       1 of 2 items passed, 0 s
           fail pimc_ref: build/signoff/pimc_ref/report.json says FAIL
   SIGNOFF FAIL pimc_top (not signed off): 26 passed; failed: ir, drc, levels

.. list-table:: pimc_top at sign-off (``build/signoff/pimc_top/report.json``)
   :header-rows: 1

   * - figure
     - value
   * - setup, worst of both modes (SS)
     - +4.5 ps
   * - hold, worst (FF)
     - +12.3 ps
   * - static IR drop
     - 2.49% (limit 2%)
   * - power
     - 198.1 mW
   * - mutants
     - 30 of 30, and 15 of 20 in control
   * - cells
     - 34,949 placed in the top, 4,867.7 um2

The IR drop did not move when the grid got bump pads over the die (it read 2.43% and 2.49% with pins at the edge alone, top-05), so it lies between the top's M8 and M9 straps and the partitions' own grid, and a denser top grid over the partitions is the next step. The V6 markers come from the grid's via arrays, which need a wider cut pitch, and the M7 width markers in the south strip are not yet traced. The levels check fails because the reference partition's run fails on its pending mutants. Every miss stands in signoff/pending.
