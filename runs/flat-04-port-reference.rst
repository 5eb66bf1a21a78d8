Flat 04: port budgets from core_clk_out's pin
=============================================

``make flat-timing`` timed the same layouts as flat-03 (the top of top-07, the lane of lane-06 and the reference partition of ref-03, with the hashes of ``build/flat/MODE_CORNER/inputs.txt`` unchanged) on commit fde25d5, 20 to 26 s and under 2 GB a session.

Cause
-----

Flat-03 counted every port budget from ``at_mean_arrival``, which in a flat session takes the mean over all 33,670 core registers of the chip. Its nearest register was ``u_lane3/u_datapath.pi_im[95]``, inside a lane. The neighbors count the south-edge budgets from the edge of core_clk_out, and the top's sign-off counts every budget from the top's own registers. So the forwarded clock's window, the basis inputs' hold at FF and the scan input into u_lane3 were all judged against an edge that nobody uses.

Fix
---

* ``constraints/pimc_flat.func.sdc`` puts a generated clock on the core_clk_out port and sets the basis (550 ps), UL in (400 ps) and UL out (450 ps) budgets against it. The window of core_clk_out (-max 920, -min 60) is held against the register nearest the mean of the 674 registers on the south-edge ports.
* ``flow/scripts/flat_timing.tcl`` reads the top's file with its func budgets on core_clk left out, and moves every other budget to the top's register nearest the mean of the top's own registers, as at sign-off. It fails if a port left out gets no budget from the flat file. The summary gives the references, the worst path of each interface and the edge of core_clk_out against the south-edge registers.

Result
------

.. list-table:: ``build/flat/MODE_CORNER/summary.txt``, in ps
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS, flat-03
     - setup WNS / TNS, flat-04
     - hold WNS / TNS, flat-03
     - hold WNS / TNS, flat-04
   * - func, SS
     - -57.3 / -57.3 (1 end)
     - -26.0 / -26.0 (1 end, core_clk_out)
     - +31.3
     - +31.3
   * - func, FF
     - -27.9 / -27.9 (1 end)
     - +7.7
     - -20.6 / -1,364.8 (134 ends)
     - +10.1
   * - shift, SS
     - +454.0
     - +463.3
     - -21.4 / -21.4 (1 end)
     - -24.2 / -24.2 (1 end, core_clk_out)
   * - shift, FF
     - +537.2
     - +548.4
     - -19.1 / -25.1 (2 ends)
     - -14.9 / -22.7 (2 ends, core_clk_out and scan_in[15])

.. list-table:: Worst slack of the south-edge buses against core_clk_out, in ps
   :header-rows: 1

   * - interface
     - setup, SS
     - setup, FF
     - hold, SS
     - hold, FF
   * - basis
     - +77.6
     - +237.4
     - +158.1
     - +69.1
   * - UL in
     - +78.6
     - +322.0
     - +155.5
     - +63.6
   * - UL out
     - +105.5
     - +308.8
     - +66.9
     - +21.0

The basis inputs that missed hold by 20.6 ps now meet it by 69.1 ps, because the neighbor launches them at core_clk_out's pin. At FF the launch for ``basis_in_data[3]`` moves from the old reference's early edge at 560.1 ps to core_clk_out's at 596.4 ps, and the tree that core_clk_out shares with ``u_basis.basis_data[3]`` takes back 53.4 ps of pessimism, where the old reference got none. The edge of core_clk_out lies 34.0 ps after the mean of the south-edge registers at SS and 16.7 ps after it at FF::

   core_clk_out_edge_ps 892.1 1014.7 953.4        (SS: early, late, middle)
   south_registers_ps 919.4 912.1 927.2 674       (SS: mean, earliest, latest, count)
   core_clk_out_edge_ps 596.4 676.2 636.3         (FF)
   south_registers_ps 619.6 615.9 627.5 674       (FF)

So the window still misses on its late side at SS, where the late edge at the pin has to come within 1000 - 920 - 30 ps of the reference's early edge, less the shared tree::

   1014.7 ^ core_clk_out (out)
   1859.6 ^ g_lane[1].u_slice.u_out.q[11]$_DFF_P_/CLK
     79.1   clock reconvergence pessimism
   -920.0  988.7   output external delay
            -26.0   slack (VIOLATED)

The scan input into u_lane3
---------------------------

In shift at FF the reference of test_clk is now ``ref_cfg_gate_threshold[30]``, the register that the top's sign-off picks too, and the path misses by 7.8 ps in place of 19.1 ps. The lane's view hides nothing here. Timing the top with the lane as its view (``pimc_lane_fast.lib``) on the same parasitics gives -7.7 ps, with 89.3 ps of hold at ``u_lane3/scan_in[3]``. Inside the flat lane the first flop is clocked 156.2 ps after the lane's clock pin (484.4 to 640.6 ps, late), the data takes 75.3 ps from the pin to SI (576.0 to 651.3 ps, early) and the flop asks 8.5 ps, which is 89.4 ps.

The top's path is short, and its repair did not see it because of its reference. The routed repair in shift (``tools/eco_routed.tcl``) reads both corners in one session, where ``at_mean_arrival`` picks ``g_lane[3].u_slice.u_hold.q[32]``. Its early arrival at FF is 555.7 ps against 538.2 ps, so on the same final parasitics the path meets by 9.8 ps there::

   flat, FF session        538.2   input external delay ... -7.8 slack (VIOLATED)
   top, both corners       555.7   input external delay ...  9.8 slack (MET)
   top sign-off, FF        552.8   input external delay ...  7.8 slack (MET)

Sign-off meets it on its own extraction, whose early arrival at the reference is 14.6 ps later than in ``6_final.spef``. We propose that the top's routed hold repair in shift runs in a session of the fast corner alone, as sign-off and flat timing time hold, and keeps about 15 ps of hold margin on the scan inputs against the spread between the two extractions. Neither the lane's nor the top's layout was changed here.

Open
----

* The window of core_clk_out misses by 26.0 ps at SS in func. Taking core_clk_out from the tree about 34 ps earlier, at the depth of the south-edge registers, would centre it in the window.
* In shift the top's file times core_clk_out as an output sampled on test_clk with no hold margin, and it misses by 24.2 ps at SS and 14.9 ps at FF. The flat timer holds it against the reference's late edge less the shared tree, while the top's sign-off report holds it against the reference's early edge, where it meets by 36 ps at SS.
* The views sessions (``make flat-views``) were not run for this record. The make started to lay out the reference partition again from its new netlist and stopped at a global route overflow of 1 track. Only the shift FF session of the top with the views was run by hand.
* The reference partition was laid out again during this run. These figures are those of the ref-03 layout that top-07 was built on, and a new flat run is needed once the top is laid out with the new partition.
