Lane 01: clock tree and repair at both corners
==============================================

The placed lane missed setup at SS by 38 ps (TNS -925 ps, worst at the reciprocal's product), and its port budgets still counted from an ideal clock. We built the tree with ``make cts-pimc_lane`` and repaired timing in the tree's own hook, after the constraints were read again with the tree in place, so that every port delay counts from the registers' mean arrival.

The tree builder puts macros on a tree of their own, so the four memories' clock pins are taken off the clock net before the tree is built. Afterwards each memory gets a buffer like the nearest leaf buffer, fed from that leaf's input, so it is clocked at about the registers' latency. Clock wires are estimated on M5. Repair runs at SS and FF together, with 5 ps of setup margin and 10 ps of hold margin.

The first run hung ``u_matrix0.u_mem`` on a leaf behind the load clock gate, which would have gated the memory with it::

   Memory clock u_matrix0.u_mem from clkbuf_leaf_0__06919_ through clkbuf_memory_u_matrix0_u_mem

The hook now follows each leaf up through buffers to the clock port and drops any that pass a clock gate. The run that stands shows::

   [INFO CTS-0010]  Clock net "clk" has 6404 sinks.
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0901]  Latency 251.7 - 266.9 ps, skew 15.2 ps, largest slew at a register 37.6 ps, wire 10942 um
   Memory clock u_matrix0.u_mem from clkbuf_leaf_113_clk through clkbuf_memory_u_matrix0_u_mem
   [INFO RSZ-0032] Inserted 1177 hold buffers.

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
