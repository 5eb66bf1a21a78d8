synth-01: first synthesis of every level
========================================

Every level was synthesized at full size (four lanes, 21 SRAMs, eight antennas, 128 PRBs of state) with ``make synth-lane synth-ref synth-top``, at SS against the 1.0 GHz clock of the functional constraints. The partitions hold their SRAMs as macros, and the top holds the partitions and the PLL as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - plan (cells)
     - synthesized (cells)
     - registers
     - SLVT
     - timing estimate
   * - pimc_lane (each of four)
     - 25,000
     - 42,908
     - 6,404
     - 14.4%
     - met, 20 ps to spare
   * - pimc_ref
     - 19,000
     - 9,892
     - 2,347
     - 6.4%
     - met, 3 ps to spare
   * - pimc_top (own cells)
     - 10,000
     - 18,957
     - 6,335
     - 1.0%
     - met, 9 ps to spare
   * - all levels
     - 129,000
     - 200,481
     -
     -
     -

The lane is 72% over its estimate. Its two complex multipliers are 24 bits wide on the matrix side, and the modulo schedule needs operand and product registers of its own for each of the 48 slots, which is where most of the 6,404 registers go. The reference partition is half its estimate, because its per-PRB statistics keep only the exponent and the adapt flag (640 bits) instead of a store of power values. The top is nearly twice its estimate, mostly from the APB side's snapshot and shadow registers for the 16 meters (about 6,900 cells in the registers block).

CMUL_PER_LANE stays at 2, the lowest value accepted. With 2 the total is already 55% over 129,000 cells, and a third multiplier would move it further away. The counts are recorded as they are: the function was neither padded nor cut to meet the estimate. The locked ceilings (lane 50,000, reference 38,000, top 20,000 planned cells, with 1.5 times that allowed at synthesis) hold at every level.

The timing estimates count an estimate of the layout. The synthesis reports with ideal clocks and wire loads by fanout alone show -93.6 ps (lane, on the fanout of the forgetting factor into the write-back scaler), -73.0 ps (reference) and -95.9 ps (top), which the layout's buffering is expected to remove.
