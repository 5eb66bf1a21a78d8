Close 01: make signoff from a clean clone of commit 54ce1e9
============================================================

The closing run of the closure work: a clean clone of commit 54ce1e9 with no build folder, ``LAYOUT_ALLOW_OVERFLOW=1 make signoff SIGNOFF_THREADS=10``, from 02:32 to 04:36 UTC (2 hours 4 minutes). It synthesized and laid out every level (lane 446 s, reference partition 243 s, top 437 s, all at four threads), signed off the lane, the reference partition and the top one after another, and then ran the project's layout checks, the PLL supply script, flat timing and the scan shift simulation. The routed netlists of all three levels equal those of the build folder's layouts, which the partial runs of ref-05 and top-09 read. The override was needed because global routing leaves 1 track over the reserve at the top (top-09).

Summary (``build/signoff/summary.txt``)::

   pimc_lane                         PASS: 28 passed (build/signoff/pimc_lane.log)
   pimc_ref                          PASS: 28 passed (build/signoff/pimc_ref.log)
   pimc_top                          FAIL: 28 passed, 1 failed (record) (build/signoff/pimc_top.log)
   check-floorplan-routed-pimc_lane  pass
   check-floorplan-routed-pimc_ref   pass
   check-floorplan-routed-pimc_top   pass
   check-layout-pimc_lane            pass
   check-layout-pimc_ref             pass
   check-layout-pimc_top             pass
   check-pll-supply                  pass
   flat-timing                       pass
   scan-shift                        pass
   signoff: 11 passed, 1 failed

The lines that decided the top::

   PASS  slack        42 of 42 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 4180 s
   PASS  levels       2 of 2 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 3.56e+05, recorded as 3.7034e+05 (within 7.41e+03)

The record check compares a run's main figures with ``runs/signoff.csv``, whose top rows were still those of top-08. The new layout's wires are 3.9% shorter. The figures of the checks that moved were renewed afterwards with ``signoff run signoff/pimc_top.toml --only placement,size,routing,slack --record`` on the build folder's layout, which has the same netlist, and the file was committed. A whole run of the top on the renewed record was not made.

``flat-timing pass`` only says that the four runs ended: until commit a75aa59 the target printed its table and did not judge it. Its table::

   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   func   ss          -17.5        -17.5        1       28.5          0.0        0
   func   ff           15.1          0.0        0        9.1          0.0        0
   shift  ss          479.6          0.0        0       -4.6         -4.6        1
   shift  ff          556.0          0.0        0        0.8          0.0        0

Both misses are the forwarded clock's own window (flat-06 and flat-07), which stays in signoff/pending. The lock check says "not applicable" at every level, because the clone stood outside the working folder and found no lock beside it; ``signoff run signoff/LEVEL.toml --only lock`` passes at all three levels in the working checkout, whose limits files the clone holds unchanged.

.. list-table:: Figures of close-01 (ps unless given)
   :header-rows: 1

   * - figure
     - pimc_lane
     - pimc_ref
     - pimc_top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - FAIL on record only
   * - setup func SS / FF, TNS
     - +33.9 / +191.0, 0
     - +37.9 / +226.0, 0
     - +18.9 / +30.0, 0
   * - setup shift SS / FF, TNS
     - +5,393.7 / +5,521.0, 0
     - +5,436.8 / +5,556.0, 0
     - +608.7 / +634.8, 0
   * - hold func SS / FF
     - +30.4 / +9.9
     - +28.5 / +9.0
     - +39.4 / +14.2
   * - hold shift SS / FF
     - +30.4 / +9.9
     - +28.5 / +9.0
     - +32.3 / +14.2
   * - coverage, lines and branches
     - 98.2% and 96.9%
     - 97.4% and 96.4%
     - 97.9% and 96.3%
   * - mutants, all and control
     - 26 of 30 and 17 of 20
     - 26 of 30 and 19 of 20
     - 30 of 30 and 15 of 20
   * - power at TT
     - 39.8 mW
     - 26.1 mW
     - 198.9 mW (block)
   * - static IR drop
     - 0.42%
     - 0.33%
     - 0.46%
   * - cells placed
     - 50,394
     - 12,875
     - 33,351
   * - utilization (own check)
     - 54.23%
     - 53.05%
     - 78.34%
   * - SLVT share (own check)
     - 11.1%
     - 5.7%
     - 3.5%
   * - scan chains (own check)
     - 4 x 1,601
     - 804, 804, 803
     - 4 x 1,702

The PLL supply drop plus ground rise is 0.000% of 0.70 V, every one of the 23 chains shifts at its length (1,958 shifts), and every floorplan and layout check passes at each level. The four-state runs were not part of ``make signoff``; ``make netlist-fourstate`` on the build folder's layouts, whose netlists equal these, passed all three levels in 93 s.

The routed pictures of the reference partition and the top in doc/images were drawn again from the build folder's layouts, whose netlists equal this run's (``make picture-routed-LEVEL``). The lane's routed netlist and abstract are those of lane-06, so its picture stands. The placed pictures are older and were not drawn again.
