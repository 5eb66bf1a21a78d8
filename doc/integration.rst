Integration notes
=================

Dabchick-PIMC is placed once in the radio-unit SoC, on the south side of the uplink FFT neighbor, with the DL basis generator beyond that neighbor. This page collects what the chip's integrators need beside the ports and registers of the interface page.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - notes
   * - GDS and LEF abstract of pimc_top
     - the layout flow of each level, merged at the top
     - partitions M1 to M6, top signals M1 to M7, power M8 and M9
   * - Liberty of pimc_top at SS, TT and FF
     - one timing session a corner
     - written from constraints without driving cells
   * - netlist, SPEF and SDC
     - the final layout and its extraction
     - SDC by mode: func and shift
   * - PLL views (views/pimc_pll.lef, views/pimc_pll_{ss,tt,ff}.lib, tb/pimc_pll_model.sv)
     - our own abstract, timing views and simulation model of the clocking team's PLL
     - to be replaced by the clocking team's views when they are released
   * - partition budgets
     - doc/constraints.rst and signoff/pimc_lane.toml, signoff/pimc_ref.toml
     - port budgets of each hardened partition

Clocks and the neighbors
------------------------

The core clock is made inside the block by u_pll from ref_clk (100 MHz on the north edge). The UL neighbor and the basis generator must launch and capture the south-edge buses on core_clk_out, the forwarded core clock at the east end of the south edge, because no other clock of theirs has a known phase to ours. The port budgets (UL in 400 ps, UL out 450 ps, basis 550 ps) count from the edge of core_clk_out, which lies at the mean clock arrival of the south-edge port flops. core_clk_out stops while the PLL is unlocked and while the core reset holds the root gate closed, so the neighbors must not depend on it running.

APB runs on pclk (125 MHz) and is asynchronous to the core. In mode shift test_clk (100 MHz) replaces all three clocks and the PLL is bypassed.

Stream rules
------------

* A source holds valid and its data stable from the cycle it raises valid until the transfer.
* ul_in_ready is high for at most one cycle in every 48, so the UL neighbor must buffer at least the beats that arrive in one frame.
* The basis generator sends each basis symbol as 12 x PRBS beats that start with basis_in_first and carry the symbol number in basis_in_symbol. It may lead the uplink by up to one symbol (1,272 beats at 106 PRBs). basis_in_ready falls only when the ring would otherwise overwrite an entry that the uplink still needs.
* After a core reset, a PLL relock or a change of CTRL.ENABLE, CARRIER or ALIGN, the first uplink symbol passes through uncancelled and cancellation starts at the next uplink symbol whose basis symbol is in the ring.

Bring-up sequence
-----------------

1. Release presetn and write PLL_CFG (the reset value enables the PLL with a feedback divider of 10).
2. Wait for STATUS.PLL_LOCK, then release rst_n. The core requests its configuration, the lanes initialize every state word, and STATUS.CORE_READY rises.
3. Write CARRIER, ALIGN, LAMBDA, P0, GATE and METER as needed, then CTRL with ENABLE and ADAPT_EN.
4. Wait for STATUS.INIT_BUSY to fall, and start both streams.

Power
-----

The core runs from VDD and VSS. The PLL has its own VDD_PLL and VSS_PLL, fed from their own bump points over the north-west corner, never joined to the core grid (the PLL draws 9 mA). Each SRAM is counted at 2 mW for IR drop. The static IR-drop budget is 3% of the core supply, 1% inside a partition and 2% in the top's grid, and 2% on the PLL supply.
