Extract 01: the layout's extraction against the sign-off's
==========================================================

Run top-10 listed as a weakness that the layout's own extraction reads no via resistance,
because the top's hold read about 13 ps better on the layout's parasitics than at sign-off.
That was a misreading. Both extractions take each cut's resistance from the technology of
the database, and the layout's database already holds the platform's values there (17.2
ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), which the platform's wire RC script
sets in every stage of the flow. Setting them again, as top-10 did, therefore changed nothing. The two
extractions differ in their engines, not in the vias.

How it was seen
---------------

The routed top of release 1.0 was extracted three times in a scratch session of the
router (``read_db`` of ``6_final.odb``, then ``extract_parasitics`` with the kit's rules
file): as it stands, with the cut resistances set again by the sign-off's values, and
with them set to zero. The net from the root clock gate to the first tree buffer
(net513) reads:

.. list-table:: Resistance of net513 (ohm)
   :header-rows: 1

   * - extraction
     - resistance
   * - layout, as the database stands
     - 241.03
   * - layout, cut resistances set again to the sign-off's
     - 241.03
   * - layout, cut resistances set to zero
     - 355.49 (the router then guesses them from the cut sizes and warns that the LEF gives none)
   * - sign-off (``parasitics/SS.spef`` of the release run)
     - 247.79

Over all 28,677 nets of the top, the layout's extraction gives 1.8% less resistance
than the sign-off's (median of the ratio, 10th to 90th percentile 0.974 to 0.992) and
16% more capacitance (1.044 to 1.376). On the 567 clock nets the figures are 2.1% less
resistance and 14% more capacitance.

Timing on both
--------------

``make review-extraction EXTRACTION_SIGNOFF_DIR=DIR`` times each level's routed
database of release 1.0 in one session a mode and corner, once on the layout's
parasitics and once on the sign-off's (DIR holds the release run's
``LEVEL/parasitics/SS.spef`` and ``FF.spef``), with the constraints of commit d999415
(core_clk_out's shift window at ``-min 60``). Worst slack over all ends, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup SS, layout / sign-off parasitics
     - setup FF
     - hold SS
     - hold FF
   * - pimc_lane
     - func
     - 26.9 / 33.1
     - 190.0 / 190.9
     - 31.3 / 30.5
     - 10.2 / 9.9
   * - pimc_lane
     - shift
     - 5,389.5 / 5,393.4
     - 5,520.0 / 5,520.9
     - 31.3 / 30.5
     - 10.2 / 9.9
   * - pimc_ref
     - func
     - 30.1 / 37.4
     - 211.2 / 216.7
     - 28.5 / 28.5
     - 8.7 / 9.0
   * - pimc_ref
     - shift
     - 5,425.5 / 5,430.0
     - 5,541.2 / 5,546.7
     - 28.5 / 28.5
     - 8.7 / 9.0
   * - pimc_top
     - func
     - 8.0 / -8.4
     - 19.4 / 28.6
     - 35.7 / 34.9
     - 12.1 / 6.1
   * - pimc_top
     - shift
     - 481.4 / 471.3
     - 555.6 / 542.1
     - 8.8 / 16.8
     - 3.9 / 6.1

The sign-off's own figures on the same layouts were lane +33.9 / +191.0 (setup SS / FF)
and +30.4 / +9.9 (hold), reference +37.9 / +226.0 and +28.5 / +9.0, top +17.7 / +28.9
and +34.9 / +5.9 (run rel-1.0). On the partitions the layout reads setup 4 to 7 ps worse
at SS than the sign-off's parasitics do, and hold within 0.8 ps. At the top the layout's
parasitics read hold at FF in func 6.0 ps better than the sign-off's. The top's worst
setup in these sessions is a reset recovery check (8.0 and -8.4 ps), which the
sign-off times with other derates. On register ends the top reads 42.6 / 40.0 ps of
setup at SS. The sessions also time core_clk_out's window with the router's timer,
whose derates differ from the sign-off's (constraints page, the forwarded clock).

On release 1.1's layouts
------------------------

The same target in the release checkout of run rel-1.1, on the parasitics of its own
``make signoff`` (``make review-extraction``, ``build/review/extraction/table.txt``),
against the sign-off's own worst figures of that run. Worst slack over all ends, ps:

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - layout's parasitics
     - sign-off's parasitics
     - sign-off
   * - pimc_lane
     - setup func SS / FF
     - 26.9 / 190.0
     - 33.1 / 190.9
     - 33.9 / 191.0
   * - pimc_lane
     - hold SS / FF (both modes)
     - 31.3 / 10.2
     - 30.5 / 9.9
     - 30.4 / 9.9
   * - pimc_ref
     - setup func SS / FF
     - 30.1 / 211.2
     - 37.4 / 216.7
     - 37.9 / 226.0
   * - pimc_ref
     - hold SS / FF (both modes)
     - 28.5 / 8.7
     - 28.5 / 9.0
     - 28.5 / 9.0
   * - pimc_top
     - setup func SS / FF
     - 24.9 / 34.8
     - 22.9 / 38.0
     - 25.4 / 53.0
   * - pimc_top
     - hold func SS / FF
     - 8.2 / 11.0
     - 10.4 / 9.9
     - 33.7 / 9.8
   * - pimc_top
     - hold shift SS / FF
     - 13.0 / 3.2
     - 26.5 / 9.9
     - 33.7 / 9.8

At the top the router's timer reads core_clk_out's window with opposite derates and
the common path credited, where the sign-off reads its reference pin at the port's own
derate, so the top's hold at SS in these sessions (8.2 and 10.4 ps in func) is that
window's early side, which the sign-off reads at +52 ps. On register ends the top holds
35.5 / 33.7 ps at SS in func. The shift hold at FF of 3.2 ps on the layout's parasitics
is the scan link into ``u_regs.u_ref_end.u_pll_request_sync.sync_stage2``. On the
sign-off's parasitics no end of the top holds less than 9.9 ps in shift at FF, so the
layout's parasitics read that link at least 6.7 ps worse.

What follows
------------

No change of the extraction was needed, since the vias are read. The margin that the
top's repairs keep (15 ps of hold) covers the 6 ps by which the layout's parasitics
read release 1.0's top hold at FF better than the sign-off's; on release 1.1's top the
two agree within 1.1 ps there. The top-10 record keeps its text,
and its claim about the vias is corrected here.
