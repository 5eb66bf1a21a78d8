Flat 06 and 07: the forwarded clock's window on the relaid top
===============================================================

``make flat-timing`` read each relaid top of top-09 with the lane of lane-06 (the lane's layout came out the same when it was redone, with the same netlist and abstract) and the reference partition of ref-05 on its frozen outline. South-edge ports count from core_clk_out's pin, as since flat-04. Each mode and corner took 22 to 67 seconds on four threads.

.. list-table:: Worst slack (ps); the forwarded clock's window decides every miss
   :header-rows: 1

   * - layout
     - func SS setup
     - func FF setup
     - shift SS hold
     - shift FF hold
   * - top-08, leaf tap (flat-05)
     - -25.0
     - +1.7
     - +0.1
     - +10.2
   * - build 4, buffer fed a stage up (flat-06)
     - -1.5
     - +30.1
     - -41.6
     - -16.0
   * - build 4, shift with ``-min 60`` for core_clk_out (flat-06, not kept)
     - -1.5
     - +30.1
     - +18.4
     - +9.1
   * - build 5, leaf tap
     - -37.8
     - -5.0
     - -12.5
     - -13.2
   * - build 6, leaf tap, the fences' own gates inside (flat-07)
     - -17.5
     - +15.1
     - -4.6
     - +0.8

Every other path meets at SS and FF in both modes on every layout, the partitions' own paths included (flat-07: func hold +28.5 ps at SS and +9.1 ps at FF, shift setup +479.6 ps at SS). On flat-07 the edge of core_clk_out comes 32.1 ps after the south-edge registers' mean at SS and 18.5 ps after at FF, and its early and late arrival differ by 108 ps at SS. The window allows 50 ps either side less 40 ps of uncertainty, so the func setup and the shift hold of the window add up to less than zero whatever the tap, and a tap that helps one mode costs the other (top-09). The `-min 60` of the third row fails the sign-off's sdc check, so it was not kept. The miss stays in signoff/pending with the figures of flat-07, and the top's own sign-off, whose reference is the mean over all of its registers, meets both modes.
