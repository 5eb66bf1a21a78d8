top-place-02: the top's reset distribution and pin registers
============================================================

After place-01 every setup miss of the top started at the one core reset synchronizer. Nine runs of ``make synth-top place-pimc_top`` (after ``make synth-ref abstract-pimc_ref`` for the reference partition's new reset flop) took the top from -651.0 ps to +30.0 ps at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - WNS (ps)
     - TNS (ps)
     - worst path and cause
   * - 1
     - a reset flop for each region and for the configuration copy
     - 29,297
     - -324.0
     - -2,502
     - ``lane_busy[3]``, placed at the lane's north pin but reset from the south strip
   * - 2
     - own reset flop for the lanes' busy, configuration through two registers
     - 28,646
     - -403.4
     - -2,325
     - ``u_ref/cfg_gate_threshold[22]``, its pin register placed far from the pin
   * - 3, 4
     - regions over the north channel for the pin registers
     - 29,822
     - -1,840.9
     - -48,637
     - the regions acted as fences and shut other cells out of the channel
   * - 5
     - regions cut to each partition's pin span
     - 28,647
     - -597.7
     - -675.5
     - ``u_admit.admit``, fed straight from cfg_loaded in the north channel
   * - 6
     - cfg_loaded registered in the admission control
     - 28,688
     - -158.2
     - -457.6
     - u_ref's second configuration register
   * - 7, 8
     - test-mode gate at each handshake flop, METER_WINDOW registered once
     - 28,953
     - -299.3
     - -48,144
     - the 16 meter accumulators spread over the east column, away from their shared adder
   * - 9
     - METER_WINDOW through two registers, a fence for the meter in the south-east corner and for the initialization sequencer
     - 28,379
     - +30.0
     - 0
     - ``strip_reset_n[2]``, about 450 um of wire from the central synchronizer

The design now keeps one reset synchronizer as the source and gives every region, each partition's rst_n, the configuration copy and each handshake flop a registered stage of its own. The handshake flops' stages are cleared by core_rst_n asynchronously, so they still fall at once with the reset, even with the clock stopped, and release one edge later. A version whose stages were cleared by the raw rst_n and lock missed the 1 ns bound on that raw reset by up to 221 ps, because the shared gate pulled rst_n across about 600 um. The top also has four scan chains of its own now (1,701 or 1,702 flops each), and scan_en is timed in the layout with a written bound.

Checked after run 9: the floorplan check passes on the top, the crossings check passes 11 of 11 on the placed netlist, the early sign-off run passes, the top's and the control blocks' unit tests pass, and the testbench passes its ten runs with 48.00 cycles per beat. Not run: an equivalence check of the new top netlist, and anything after placement. The tightest margins, 30 ps on the reset stages in the south strip and 56 ps on the slices' meter multipliers, are still to be seen with a built clock tree.
