place-01: first placement of every level
========================================

``make place-pimc_lane place-pimc_ref place-pimc_top`` from a clean build, the top with the partitions' placed abstracts (one timing session a corner) and the PLL's own views. Scan flops were swapped in after the floorplan and the chains stitched by location after a first global placement. Clocks are ideal.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - cells
     - utilization
     - SLVT
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - pimc_lane
     - 98.5 x 246.8
     - 50,422
     - 53.0%
     - 8.9%
     - -38.0
     - -925.0
     - +24.0
   * - pimc_ref
     - 84.5 x 210.1
     - 13,760
     - 52.0%
     - 6.3%
     - +16.4
     - 0
     - +16.6
   * - pimc_top
     - 560 x 280
     - 29,138
     - partitions as blocks
     - 2.6%
     - -651.0
     - -54,104.4
     - +18.2

The lane's worst path is the reciprocal's product (``u_datapath.u_recip.product[33]``), 20 cells through five full adders, each stage driving only 1 to 2 fF, so it is logic depth and not wire. Its SRAM paths have room (read +642.8 ps, write +327.4 ps). The lane and the reference partition are within the 50 ps that the trial netlist aims at.

Every miss of the top started at the one core reset synchronizer in the north channel (u_clocking.u_core_reset_sync), and the worst recovery path to basis_in_ready ran through 30 buffers, one of them 169 ps on a long wire (the placed setup report's lines are in tools/logs/top_place_01.txt).

The worst, at u_ref/rst_n (-651 ps), included 340 ps that the reference partition's timing view needed behind its pin, because its reset tree hung straight on the pin. The synchronous resets of the configuration copy (``u_regs.u_core.cfg_*``) missed by up to 594 ps, and the recovery check of the handshake flop basis_in_ready by 85.7 ps, after about 540 um of wire from the north channel. A first run with the reset logic in the east column missed by 1,348 ps, and by 186 ps on the lock input's 1 ns bound. Moving the core reset and lock logic to a 60 um region in the middle of the north channel gave the figures above.

Fixes that followed: the reference partition now takes rst_n into a flop at its pin (the lanes already did), and the top distributes the core reset through registered stages beside the partitions, the configuration copy and the south-east handshake flops. The top also needs four chains of its own instead of two, because its 6,335 flops would make two chains of 3,168, over the 2,000-flop limit. A setup repair right after placement was tried on the top (-1,348 to -661 ps) but made TNS worse and rewrote 120 cones of logic, so it stayed out of the flow.

Not run: clock tree, routing and IR drop. The floorplan check passes on the lane and the reference partition, and fails on the top's chain length as described.
