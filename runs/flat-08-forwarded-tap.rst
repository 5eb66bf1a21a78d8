Flat 08: core_clk_out's window credited and its tap one stage up
================================================================

On release 1.0 flat timing missed only core_clk_out's own window, by 17.9 ps of setup in
func at SS. The timer's report of that path shows that it already credits the tree that
the port shares with its reference register:

::

    core_clk_out (out)                         802.4   data arrival time
    g_lane[2].u_slice.pin_data[23]$_DFF_P_/CLK 1669.4
    clock uncertainty                          -30.0   1639.4
    clock reconvergence pessimism               65.0   1704.5
    output external delay                     -920.0    784.5
    slack (VIOLATED)                                    -17.9

The 65.0 ps is the late-early difference at clkbuf_10_3_0_net513/Y, the last buffer that
the two clock paths share. The neighbors' budgets from core_clk_out's pin are credited in
the same way (65.0 ps on basis_in_data[1], 79.0 ps of setup; 85.7 ps on ul_out_ready).
The common path was therefore not the cause. The edge itself was late: its mid arrival
came 32.7 ps after the mean of the 674 south-edge port registers at SS and 18.8 ps at
FF, because the tree builder took the port buffer for a sink at the registers' depth,
so the buffer (BUFx3, 31.7 ps at SS) and its wire to the pin came after a leaf buffer.

Two changes
-----------

Flat timing gained its own check of the window against the mean of all the south-edge
registers, each credited with the tree that it shares with the port
(``window_setup_ps`` and ``window_hold_ps``, constraints page). Of the 674 registers,
477 leave the port's branch at clkbuf_10_3_0, 182 at clkbuf_12_3_0 and 15 at
clkbuf_15_8_0. On release 1.0's top it fails as it should:

::

    core_clk_out_window_ps late 65.1 early 0.3 registers 674 worst_late 76.5 worst_early -14.8
    window_setup_ps -15.1
    window_hold_ps 50.3

The clock tree hook then feeds the port buffer from the input net of its leaf buffer
(``flow/scripts/top_forwarded_tap.tcl``), so that the port buffer takes a leaf's place.
That moves the edge about 37 ps earlier at SS, which costs the window's early side as
much. In shift the port had kept the tester's hold of every output (``-min 0``), which
already held the edge after the mean, so flat-06's tap one stage up had missed there by
41.6 ps. core_clk_out forwards test_clk to the same neighbors in shift, so it now keeps
func's 50 ps before the mean there too (``-min 60``), with its own port entry for the
sign-off. A partial sign-off (``--only sdc``) passed the shift file so on release 1.0's
layout.

Result
------

The top was laid out from the floorplan with both changes and with run top-11's full
hold request on the basis inputs (commit 5ca2ff6, ``make final-pimc_top`` with
``LAYOUT_ALLOW_OVERFLOW=1``, since global routing left 1 track on release 1.0's edge),
and ``make flat-timing`` read it with release 1.0's partitions.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - figure
     - release 1.0
     - flat-08
   * - core_clk_out's edge against the south-edge registers' mean, SS / FF
     - +32.7 / +18.8
     - -5.4 / -3.3
   * - window by the timer, func SS setup / hold
     - -17.9 / +47.4
     - +44.7 / +34.2
   * - window by the timer, func FF setup / hold
     - +10.2 / +47.8
     - +34.8 / +28.1
   * - window credited by register, func SS setup / hold
     - -15.1 / +50.3
     - +26.8 / +15.9
   * - window credited by register, func FF setup / hold
     - +11.8 / +49.5
     - +35.9 / +29.2
   * - window by the timer, shift SS / FF hold
     - +7.0 / +2.8
     - +33.3 / +42.9
   * - worst of all, func SS setup / hold
     - -17.9 / +28.5
     - +26.9 / +28.5
   * - worst of all, func FF setup / hold
     - +10.2 / +9.1
     - +34.8 / +9.1
   * - worst of all, shift SS setup / hold
     - +481.4 / +7.0
     - +514.6 / +13.0
   * - worst of all, shift FF setup / hold
     - +555.6 / +2.8
     - +569.1 / +3.2

``make flat-timing`` passes there. Its worst hold at FF in shift is scan_in[15] into
u_lane3 (+3.2 ps), as on release 1.0. The basis interface keeps +76.0 ps of setup at SS
and +54.6 ps of hold at FF.

The top's own sign-off times the window with its reference pin at the port's own
derate. On a first trial top with the tap alone (flat timing's window credited by
register +27.0 / +15.7 ps at SS), ``signoff run signoff/pimc_top.toml --only
slack,clocks,electrical`` passed all three groups, with core_clk_out at +59.3 / +43.9 ps
of setup and hold in func at SS and +52.3 / +47.5 ps at FF, and at +651.1 / +57.6 ps in
shift at SS.

Not checked here
----------------

The layout with both changes was signed off only in the release run that follows. The
tap's change of the tree brought global routing's last track back (signoff/pending).
