Handoff 01: early and late views that hide neither setup nor hold
=================================================================

Release 1.0 handed off one Liberty view a corner for each level, and those views hid
setup or hold at every level and corner. The cause was in how they were made. The
layout tool's view keeps the checks' derates but leaves them out of clock-to-output,
and one arc can carry only one clock-to-output, so the top's SS and TT views kept the
late one of the core ports and its FF view the early one. The hand-off now writes an
early and a late view of every level at each corner, each in a session of its own with
that corner's libraries alone, with every clock-to-output measured with the derates
over clock transition and load (integration notes, timing views).

``make handoff-timing`` now compares every level's views with its routed layout at each
corner and fails where a view hides setup or hold by more than 2 ps. Run on a copy of
release 1.0's views (``make -j3 handoff-timing HANDOFF_ALLOW_STALE=1
HANDOFF_VIEWS_CHECK=build/h8/views-1.0``, on rel-1.0's layouts) it ends:

::

    handoff compare: FAIL, 141 groups hide a check by more than 2.0 ps or lack a figure:
    pimc_top ss ul_out_data clock-to-output, early: hold by 97.2
    pimc_top ff ul_out_data clock-to-output, late: setup by 54.5
    pimc_top ss apb_prdata clock-to-output, late: setup by 71.4
    pimc_top ss ul_in_data input setup: setup by 7.5
    pimc_lane ss stat_init_busy clock-to-output, late: setup by 24.3
    pimc_ref ss adm_ok clock-to-output, late: setup by 24.0

On the new views of the same layouts it ends ``handoff compare: PASS, no view hides
setup or hold by more than 2.0 ps``, with at most 0.7 ps hidden.

.. list-table:: Most setup / hold hidden by a view (ps), rel-1.0's layouts
   :header-rows: 1

   * - level
     - SS, 1.0
     - SS, new
     - TT, 1.0
     - TT, new
     - FF, 1.0
     - FF, new
   * - pimc_top
     - 71.4 / 97.2
     - 0.2 / 0.1
     - 51.2 / 69.5
     - 0.2 / 0.1
     - 54.5 / 39.3
     - 0.1 / 0.1
   * - pimc_lane
     - 24.3 / 23.0
     - 0.1 / 0.2
     - 18.5 / 17.6
     - 0.5 / 0.0
     - 15.1 / 14.3
     - 0.7 / 0.1
   * - pimc_ref
     - 24.0 / 21.4
     - 0.0 / 0.2
     - 17.6 / 15.8
     - 0.5 / 0.1
     - 14.1 / 12.9
     - 0.7 / 0.1

The APB error of the 1.0 notes had two causes. The view's clock-to-output lacked the
derates (apb_pready's late arc 1,430 ps against 1,502 ps timed with them), which the
measured tables mend. The 22.8 ps of hidden APB input hold came from the comparison
itself, whose routed side drove pclk through a buffer that its propagated tree counted
while the view's side started an ideal clock at the pin; both sides now take the same
20 ps ramp at every pin. pclk's tree delays are in the view's arcs, so the view drops
them from its clock pins as before.

The hand-off GDS now clips the PLL keep-out's marker (31/0) to the die and fails on any
shape past it. Without the clip the check fails on ``31/0 (-3.692,232.6;46.308,282.6)``.

Not checked
-----------

These runs used ``HANDOFF_ALLOW_STALE=1`` on release 1.0's layouts, since the top
changed after them (run flat-08). The release run builds the hand-off on its own
layouts. The partitions' views of the layout flow, which the top's layout and
sign-off read, keep the 1.0 error (up to 24.3 ps of late clock-to-output short at SS);
flat timing covers the partition boundary. Scan, reset and test ports are not
compared, nor is the top's one scan output on pclk.
