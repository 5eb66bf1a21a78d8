Flat 02: flat timing of the final layouts
=========================================

``make -j2 flat-timing`` timed the chip in one piece again, on the final top of top-05 (step 20), the lane's signed-off layout and the reference partition routed on its fixed RTL, all read from ``build/flow/LEVEL/results/6_final.v`` and ``6_final.spef`` at commit 4d927cf (``build/flat/MODE_CORNER/inputs.txt`` lists every file with its hash). Each mode and corner ran in a session of its own in 16 to 20 s. ``make -j2 flat-views`` timed the same top with the partitions' views.

.. list-table:: Flat timing (``build/flat/MODE_CORNER/summary.txt``) and with the partitions' views (``build/flat/views/``)
   :header-rows: 1

   * - mode, corner
     - WNS (ps)
     - failing ends
     - hold (ps)
     - failing hold ends
     - with views: WNS, hold (ps)
   * - func, SS
     - -48.5
     - 1 (core_clk_out)
     - +23.9
     - 0
     - -13.9, +40.3
   * - func, FF
     - -12.5
     - 1 (core_clk_out)
     - +2.6
     - 0
     - +21.5, +7.6
   * - shift, SS
     - +479.2
     - 0
     - -28.9
     - 1 (core_clk_out)
     - +490.2, +3.5
   * - shift, FF
     - +571.7
     - 0
     - -20.0
     - 1 (core_clk_out)
     - +588.2, +0.4

Every flat miss is the forwarded clock's window. Inside the partitions the flat figures equal their sign-off (lane setup +26.9 ps on the flow's extraction, hold +10.2 ps at FF, reference partition +37.8 ps and +10.1 ps). The window of core_clk_out counts from the mean clock arrival at the registers, and flat that mean takes in the partitions' 33,648 registers, whose arrival and reconvergence with the path to core_clk_out differ from the top's own 5,684. At the top's sign-off the same port meets in both modes (top-05, step 20). Which registers the neighbors' budgets should count from is a question for the integration notes, and until it is settled the flat miss stays listed.

A first flat run on step 19 of top-05 also missed the func bound of the scan inputs into the lanes by up to 179 ps, because the flow then padded every scan input for shift. Only the top's own chains are padded now, and that miss is gone.

Not run: the TT corner.
