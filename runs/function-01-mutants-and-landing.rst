function-01: mutants and the landing checks
===========================================

The mutant check of each level (``signoff run signoff/LEVEL.toml --only mutants -j 4``, about 8 to 15 minutes each) and the landing checks from a clean clone with an empty HOME (``bash .ci/run``) decided which benches the levels use and which rows stand in signoff/pending.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - cause and what followed
   * - top mutants, first
     - d501acb
     - all 30 of 30, control 13 of 20 (65%, bar 70%)
     - seven survivors in the configuration transfer, the revisit rule, the initialization settle, the reference partition's arm state and the lane's context registers; the bench got three new tests (verification page)
   * - top mutants, final
     - 27506bb
     - all 30 of 30, control 16 of 20 (80%)
     - passes; the four left are argued on the verification page to change no output
   * - lane mutants, first
     - 41d0226
     - all 25 of 30 (83.3%, bar 85%)
     - survivors inside the lane's frame that the top's bench cannot see; the lane's own cycle-exact bench joined as an extra bench
   * - lane mutants, with its own bench
     - db50a48
     - passes both bars
     - the lane's pending row went
   * - reference mutants, first and with its own bench
     - 4c047d8, 351d275
     - all 18, then 20 of 30
     - new unit cases for the ring's freeing, the credit edge and a reset at the regressor's load
   * - reference mutants, final (in run ref-02)
     - 7545c86
     - all 25 of 30 (83.3%), control 20 of 20
     - stays pending; the five survivors are argued in the reference section to change no output under the specified port timing
   * - landing checks, first clean clone
     - 08f8966
     - 12 passed, 2 failed
     - the lane's and reference partition's bench runs took their own 1 ns clock as the reference period; the bench now takes a period under 5 ns as the core clock's
   * - landing checks, second
     - 7225a6b
     - 13 passed, 1 failed
     - the top's mutants passed under a pending row that no longer failed; the row went
   * - landing checks, third
     - f67c3db
     - 14 passed, 0 failed, about 27 minutes
     -
