Ref 04: whole sign-off on the new record addressing and the partition's own bench
==================================================================================

The reference partition's records now take one address per started window instead of PRBS per symbol (commit f7f5918), which closes the unit test's miss ref_record_reuse. Synthesis gives 9,769 cells, 14 more than before, and the equivalence check of the netlist against the RTL passes. The partition was laid out again with the stages of ref-03. Its global route left one track of overflow at one gcell edge on M3, at the lower left corner of the fifth SRAM (29.6, 61.6 um), where its pins are reached, so detailed routing ran with ``LAYOUT_ALLOW_OVERFLOW=1`` and ended with no violation. The partition is now tested by its own bench (``tests/ref/tb_ref.sv`` with twelve checked cases, ref_workload first for power), with the top's bench as an extra bench (commits 81779bc and b9c2186).

The whole run, ``signoff run signoff/pimc_ref.toml --record --out build/signoff/pimc_ref -j 6``, read commit 49e5e64, which holds the partition's bench but not yet the top's bench as an extra one, and took 16 minutes::

   PASS  slack        36 of 36 items passed, 122 s
   PASS  power        3 of 3 items passed, 487 s
   PASS  drc          3 of 3 items passed, 866 s
   OPEN  mutants      1 of 2 items passed, 942 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN pimc_ref (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - ref-03
     - ref-04
   * - setup at SS, worst of both modes
     - +43.9 ps
     - +35.6 ps
   * - hold, worst (FF)
     - +6.1 ps
     - +5.3 ps
   * - mutants, all (bar 26 of 30)
     - 25 with the unit bench as extra, 18 by the top's bench alone
     - 24 by the partition's own bench (25 with the top's bench as extra, ``--only`` run of the bench engineer)
   * - mutants, control (bar 14 of 20)
     - 20
     - 20
   * - coverage, lines and branches
     - 96.2% and 92.3%
     - 98.3% and 97.8%
   * - power, workload at TT
     - 26.0 mW
     - 26.1 mW (ref_workload)
   * - static IR drop, VDD and VSS
     - 0.40%
     - 0.27% and 0.24%
   * - global route overflow
     - 0
     - 1 track, routed with the override

The mutants stay in the pending list at 24 of 30. Five survivors change no output under the port timing that the specification sets and are argued in the verification page; the sixth, the read position kept past its slot's free, is caught only by the top's bench. The partition cannot reach 26 of 30 with this draw, so its release verdict will be open. The one track of overflow is not cured at its cause yet. The design review of the new addressing found no fault in it, and two older functional faults of the partition on carriers over 106 PRBs (design review R25 and R26), which are listed as misses.
