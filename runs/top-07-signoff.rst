Top 07: grid on M7 to M9, and the partitions' supply pins in pieces
===================================================================

Run top-06 left three classes open at the top: IR drop, two DRC rules in the grid and the levels check. This run takes the first two.

Cause
-----

The DRC markers came from the via stacks that joined the rails of the top's rows and the partitions' M6 straps straight to the M9 straps. Each stack left an M7 landing 1.55 to 1.6 um wide across M7's direction, over the 640 nm of M7.W.2, and its V6 cuts stood 34 nm apart, under the 45 nm of V6.S.1-2-3. One such landing, read from the GDS at (308.3, 9.7)::

   M7  (308.305, 9.693; 309.855, 9.747)    under the M9 strap (308.28 .. 309.88)
   V6  24 cuts of 32 nm, 66 nm pitch

The IR drop was not in the grid. The IR analysis sees a partition as its pins and feeds its whole current into the middle of each pin shape, which for a whole M6 strap is the partition's middle. The drop of each partition followed the distance from there to the nearest M9 strap of the net (top-06, ``ir/VDD.voltage.csv``):

.. list-table::
   :header-rows: 1

   * - partition
     - distance to the VDD strap
     - VDD drop
   * - u_lane2
     - 1.5 um
     - 5.2 mV
   * - u_lane0
     - 3.9 um
     - 12.3 mV
   * - u_lane1
     - 5.3 um
     - 15.0 mV
   * - u_lane3
     - 7.7 um
     - 17.0 mV

VSS followed its own straps the same way (u_lane1 at 2.7 um, 9.7 mV; u_lane0 at 6.5 um, 17.4 mV).

Fix
---

* The top's grid has M7 straps of 0.544 um every 8 um, M8 straps of 1.6 um every 8 um and the M9 straps as before (``flow/scripts/pdn_top.tcl``). Rails reach M7 by stacks with V6 on a 78 nm pitch, the partitions' M6 straps meet the M7 straps with V6 on 78 by 80 nm, and M7, M8 and M9 meet where they cross.
* The partitions' views for sign-off write each M6 supply strap as pieces, one for each M5 strap of its net that crosses it (``abstract/NAME_supply_pieces.lef`` from ``flow/scripts/finish_abstract.tcl``). The layout keeps whole straps, because the grid generator cuts its via arrays at the ends of pin shapes. A first try with the pieces in the layout's view gave V6 arrays of 3 to 6 cuts.
* A first try of the grid with M7 and M8 every 16 um and V6 on a 340 nm pitch over the partitions took 44,058 cells, 9,000 more hold buffers than top-06. With straps every 8 um and the denser V6 the top came back to 35,237 cells.

Result
------

``signoff run signoff/pimc_top.toml --record --out build/signoff/pimc_top -j 10`` on commit 74eed20, 77 minutes::

   FAIL  ir           4 of 6 items passed
           fail pending/drop/VDD: nothing fails under the pending row pimc_top:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row pimc_top:ir:drop/VSS: remove the row
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M7.W.2: nothing fails under the pending row pimc_top:drc:rule/M7.W.2: remove the row
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row pimc_top:drc:rule/V6.S.1-2-3: remove the row
   FAIL  slack        41 of 42 items passed
           fail hold/func/FF: -0.002138 ns (at least 0), basis_in_data[3] to u_basis.basis_data[3]$_DFF_P_/D; 11 of 14839 endpoints miss, by 0.01271 ns in all
   OPEN  levels       1 of 2 items passed
   SIGNOFF FAIL pimc_top (not signed off): 25 passed; failed: ir, drc, slack; open: levels

.. list-table::
   :header-rows: 1

   * - figure
     - top-06
     - top-07
   * - IR drop, VDD / VSS
     - 2.43% / 2.49%
     - 0.44% / 0.36%
   * - DRC markers outside the stock rules
     - 101,112
     - 0
   * - setup, worst (SS)
     - +4.5 ps
     - +15.0 ps
   * - hold, worst (FF)
     - +12.3 ps
     - -2.1 ps (11 basis inputs)
   * - cells placed in the top
     - 34,949
     - 35,237
   * - global route overflow
     - 45 to 81
     - 5
   * - power
     - 198.1 mW
     - 197.9 mW

The pending rows of IR and DRC are taken out. The basis inputs' hold at FF is 2 ps short, where the flow's repair, which reads both corners in one session, sees it met. In the failing path the input's reference, the mean clock arrival, is 611 ps at FF, and the capturing register u_basis.basis_data[3] is clocked at 699 ps, so its eleven hold cells of 8 ps each are not enough (``timing/func/FF/hold.rpt``). Its setup at SS has 28 ps in hand, so the window is narrow at both ends. A hold repair on the routed database with the fast corner alone was tried and not kept: in its session the same paths met hold by 15 ps, so it inserted nothing. The next step is to clock the basis registers closer to the mean, or a scripted ECO that pads the listed ends. The flat timing of this layout (``make flat-timing``) reads the same inputs 20.6 ps short of hold at FF against the mean of all the chip's registers, and the forwarded clock 57.3 ps short of its window at SS.
