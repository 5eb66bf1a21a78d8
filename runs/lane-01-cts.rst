Lane 01: clock tree and repair at both corners
==============================================

The placed lane missed setup at SS by 38 ps (TNS -925 ps, worst at the reciprocal's product), and its port budgets still counted from an ideal clock. We built the tree with ``make cts-pimc_lane`` and repaired timing in the tree's own hook, after the constraints were read again with the tree in place, so that every port delay counts from the registers' mean arrival.

The tree builder puts macros on a tree of their own, so the four memories' clock pins are taken off the clock net before the tree is built. Afterwards each memory gets a buffer like the nearest leaf buffer, fed from that leaf's input, so it is clocked at about the registers' latency. Clock wires are estimated on M5. Repair runs at SS and FF together, with 5 ps of setup margin and 10 ps of hold margin.

The first run hung ``u_matrix0.u_mem`` on a leaf behind the load clock gate, which would have gated the memory with it::

   Memory clock u_matrix0.u_mem from clkbuf_leaf_0__06919_ through clkbuf_memory_u_matrix0_u_mem

The hook now follows each leaf up through buffers to the clock port and drops any that pass a clock gate. In the run that stands the four memories hang on ungated leaves::

   Memory clock u_matrix0.u_mem from clkbuf_leaf_113_clk through clkbuf_memory_u_matrix0_u_mem

The tree reaches 6,404 sinks in 6 to 7 levels through 341 buffers, with a latency of 251.7 to 266.9 ps, 15.2 ps of skew and at most 37.6 ps of slew at a register, and the repair adds 1,171 hold buffers (the router's lines are kept in ``tools/logs/lane_layout.txt``).

.. list-table:: Lane before and after the tree (``reports/3_place_summary_slow.txt``, ``reports/4_cts_summary.txt``)
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - cell area (um2)
   * - placed
     - -38.0
     - -925.0
     - +24.0
     - not timed
     - 50,422
     - 6,868.2
   * - tree, repaired
     - +16.5
     - 0
     - +31.6
     - +10.0
     - 49,665
     - 7,028.4

The placed count includes the tap cells and the tree's count does not. Both are estimates on placement wires. Skew between the registers and the clock gates' own clock pins reads 173 ps in ``report_clock_skew``, because the gates are clocked early on purpose and that figure is their gating check, not a data path.
