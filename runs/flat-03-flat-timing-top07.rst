Flat 03: flat timing of the top of top-07
=========================================

``make flat-timing LAYOUT_THREADS=4`` timed the chip in one piece on the top of run top-07 (commit 74eed20), the lane of lane-06 and the reference partition of ref-03, read from ``build/flow/LEVEL/results/6_final.v`` and ``6_final.spef`` (``build/flat/MODE_CORNER/inputs.txt``). Each mode and corner ran in a session of its own in 26 to 39 s. Port windows are read against the mean clock arrival over all the chip's registers, as in flat-02.

.. list-table:: Flat timing (``build/flat/MODE_CORNER/summary.txt``)
   :header-rows: 1

   * - mode, corner
     - WNS (ps)
     - failing ends
     - hold (ps)
     - failing hold ends
   * - func, SS
     - -57.3
     - 1 (core_clk_out)
     - +31.3
     - 0
   * - func, FF
     - -27.9
     - 1 (core_clk_out)
     - -20.6
     - 134 (basis_in_data to u_basis.basis_data)
   * - shift, SS
     - +454.0
     - 0
     - -21.4
     - 1 (core_clk_out)
   * - shift, FF
     - +537.2
     - 0
     - -19.1
     - 2 (scan_in[15] to u_lane3, core_clk_out)

Against flat-02, the forwarded clock misses its window by 9 to 15 ps more, and the basis inputs' hold at FF went from +2.6 to -20.6 ps. The top's own sign-off reads the same inputs 2.1 ps short (top-07), while the flat run reads them against the chip's mean arrival in place of the top's. Every partition level meets hold inside itself (the lane at +10.2 ps at func FF). The misses stand under flat_timing_core_clk_out and pimc_top:slack:hold/func/FF in signoff/pending.
