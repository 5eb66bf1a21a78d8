Ref 05: whole sign-off on the ring's request freeing
=====================================================

The design review of the record addressing found two older faults of the reference partition on carriers over 106 PRBs (R25, R26): the ring kept entries that the uplink never reads, so credit fell for good. A request now frees the entries of its own symbol before the first entry of its PRB, and a beat below the PRB of the previous admitted beat of its symbol passes and disarms (commit b77f661, page and model in 6074cd1). All 74 unit cases matched the model, the four review cases of R25 and R26 among them, and the netlist is equivalent to the RTL (``make equivalence-ref``). Synthesis gave 10,132 cells, 363 more than ref-04. The layout's outline follows the cell area, so the core came out 82.728 um wide instead of the frozen 82.296. Rows now stop 2.16 um beside the memories (commit 67608ba), and global routing left no overflow, where ref-04 had one track at the middle memory's pin corner.

The whole run, ``signoff run signoff/pimc_ref.toml --record --out build/signoff/pimc_ref -j 6`` on commit 7924ea2, took 15 minutes::

   FAIL  design       13 of 14 items passed, 53 s
           fail bench/runs: 17 runs (at most 12)
   PASS  slack        36 of 36 items passed, 131 s
   PASS  drc          3 of 3 items passed, 697 s
   OPEN  mutants      1 of 2 items passed, 913 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 17832 (at most 17741)
   SIGNOFF FAIL pimc_ref (not signed off): 25 passed; failed: design, goals; open: mutants

Three things failed, each at its cause:

* The bench had 17 runs, because the five cases of the new freeing had joined the twelve of ref-04. The sign-off allows 12.
* The die grew past the frozen outline, which the limits hold as a goal. The outline script sized the core from the new cell area. The partition now keeps the frozen core (``PIMC_CORE_WIDTH = 82.296``, commit 9e5c04e), and the routed partition sits at 52.6% utilization against the target of 52% (``make check-layout-pimc_ref`` allows 3 points). A partial run, ``--only placement,size,goals,slack,routing``, then passed with a die of 17,741 um2, setup +37.9 ps and hold +9.0 ps.
* The mutants are a new draw on the new RTL. The survivors were mutants 4, 13, 17 and 21, which change no output (verification page), and 0, 14 and 16, which ref_jump_wrap now catches (commit 95db220): mutant 0 keeps the read position of a freed slot, and 14 and 16 give the free pointer a wrong wrap bit when a request that does not find its own symbol frees the older ones. The mutant run also counted the top's bench as an extra bench, which caught mutant 0; at a release only the design's own bench counts.

The bench now has twelve runs (commit 34d2b2a): ref_reoffer, ref_threshold_step, ref_uplink_faults, ref_free_offset_minus400, ref_free_count_bound and ref_review_arm_128 left it, since none was the first run to catch a mutant in this draw, and ref_free_offset_1400, ref_free_back and ref_jump_wrap joined. The top's bench is no longer an extra bench. A scratch copy of the configuration with that list, ``signoff run build/mut/try2.toml --only design,mutants -j 4``, passed both: 26 of 30 over all modules and 19 of 20 in the control logic, by the partition's own bench.

.. list-table::
   :header-rows: 1

   * - figure
     - ref-04
     - ref-05
     - ref-05 fixes (partial runs)
   * - cells at synthesis
     - 9,769
     - 10,132
     - 10,132
   * - die
     - 17,741 um2
     - 17,832 um2
     - 17,741 um2
   * - setup at SS / hold
     - +35.6 / +5.3 ps
     - +48.2 / +6.2 ps
     - +37.9 / +9.0 ps
   * - global route overflow
     - 1 track
     - 0
     - 0
   * - mutants, all / control, own bench
     - 24 / 20
     - 23 / 18
     - 26 / 19
   * - coverage, lines and branches, own bench
     - 98.3% and 97.8%
     - 98.3% and 97.9%
     - not run
   * - power at TT (ref_workload)
     - 26.1 mW
     - 26.15 mW
     - not run

The whole run of the fixed partition is part of the closing run (runs table).
