Lane 02: global route overflow
==============================

The first route of the lane (``make route-pimc_lane``) kept the floorplan's global-route setting, which holds back a quarter of every layer from M2 to M6. Detailed routing then finished with no violation, but global routing left edges over their adjusted capacity, most of them on M3 and M5 in the middle of the datapath. The first global route left 26 edges over by one track each, and after the repair at global route 15 were left, all with free tracks beneath the held-back share.

The router's own setting is read from the floorplan's database, so the route stage now sets the share again before it starts. With a fifth held back, 4 edges were left over. With 15% held back there were none, and detailed routing again finished with no violation. The router's lines of the three runs are kept in ``tools/logs/lane_layout.txt``.

.. list-table:: Lane at global route and after extraction (``reports/5_1_grt_summary.txt``, ``reports/6_final_summary.txt``)
   :header-rows: 1

   * - stage
     - share held back
     - overflow (edges)
     - router violations
     - setup WNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
   * - global route
     - 25%
     - 15
     - 0
     - +16.8
     - +32.2
     - +11.1
     - 50,334
   * - global route
     - 20%
     - 4
     - 0
     - +16.3
     - +32.6
     - +11.1
     - 50,386
   * - global route
     - 15%
     - 0
     - 0
     - +17.6
     - +31.7
     - +11.2
     - 50,394
   * - routed, extracted
     - 15%
     - 0
     - 0
     - +26.9
     - +31.3
     - +10.2
     - 50,394

The first two rows come from the run before the memory clock fix of the first record, the last two from the run that stands. TNS is 0 at both corners in every row. The extracted figures are the flow's own, from one extraction read at each corner, and the sign-off run is the measure that counts.
