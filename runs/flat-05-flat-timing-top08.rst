Flat 05: flat timing on the top of top-08
=========================================

``make flat-timing`` read the routed top of top-08 (its clock root beside the PLL, the shift delay lines of tree buffers) with the lane of lane-06 and the reference partition of ref-04, on commit a077d60, with the south-edge ports counted from core_clk_out's pin as flat-04 set up. Each mode and corner took 31 to 63 seconds in a session of its own on four threads::

   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   func   ss          -25.0        -25.0        1       28.6          0.0        0
   func   ff            1.7          0.0        0       10.2          0.0        0
   shift  ss          507.4          0.0        0        0.1          0.0        0
   shift  ff          559.3          0.0        0       10.2          0.0        0

.. list-table::
   :header-rows: 1

   * - figure
     - flat-04 (top-07)
     - flat-05 (top-08)
   * - func SS setup
     - -26.0 ps (core_clk_out window)
     - -25.0 ps (core_clk_out window)
   * - func FF hold
     - +10.1 ps
     - +10.2 ps
   * - shift SS hold
     - -24.2 ps (core_clk_out)
     - +0.1 ps
   * - shift FF hold
     - -14.9 ps (core_clk_out), -7.8 ps (scan_in[15] into u_lane3)
     - +10.2 ps
   * - worst setup at SS of the basis, UL in and UL out buses
     - +77.6, +78.6, +105.5 ps
     - +57.8, +123.9, +108.0 ps

The scan_in[15] miss of flat-04 is gone with the top's new shift repair, and so are the shift misses of core_clk_out. One miss stays: the forwarded clock's own window at SS in func, 25.0 ps late. core_clk_out is tapped at the far south-east end of the core tree, so its edge comes after the south-edge registers that it is held against. Tapping it nearer the tree's middle is the fix, and it was not made in this run. Every path inside the partitions meets, as in flat-04. The views check (``make flat-views``) was not run on this layout.
