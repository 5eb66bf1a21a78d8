Dabchick-PIMC specification
===========================

Dabchick-PIMC removes passive intermodulation (PIM) from the uplink of an 8T8R FDD radio unit. Downlink intermodulation lands in the uplink band, and for each receive antenna and each PRB the block runs a recursive least-squares (RLS) canceller over four complex basis terms that the DL basis generator computes from the downlink signal. One uplink beat carries one subcarrier of all eight antennas. The block takes one beat every 48 cycles of the 1.0 GHz core clock, which is 20.83 M beats/s against the 17.81 M beats/s of a 20 MHz carrier at 15 kHz (1,272 subcarriers x 14,000 symbols/s), so there is 17% of headroom.

The block is one top (pimc_top) with five hardened partitions, one reference partition (u_ref, pimc_ref) and four RLS lanes (u_lane0 to u_lane3, pimc_lane), and a black-box PLL (u_pll, pimc_pll). Lane k serves antennas 2k and 2k+1. Ports and registers are in the interface page, and each partition has its own section:

.. toctree::

   interface
   spec_lane
   spec_ref
   spec_top
   spec_control
   floorplan
   verification
   design_review
   constraints
   model
   integration

Status
------

The RTL is frozen at commit a6b9c89. It was taken to GDS and through the whole sign-off on every level, and its last changes came from that pass: the reference partition's configuration load (the unit case ref_config_in_frame) and the top's resets (the scan shift and four-state simulations of the layout netlists). A later RTL change needs a reason from a report, a review or a failing test. The outlines that follow from the frozen cell areas are in the floorplan section.

Algorithm
---------

For antenna a and PRB p the lane keeps the inverse-correlation matrix P (4x4 Hermitian) and the weights w (four complex values). For each subcarrier with normalized regressor x and received sample d:

1. y = w^H x and e = d - y. The output sample is e, saturated to 16 bits (a priori cancellation).
2. pi = P x, delta = 1 + x^H pi, r = 1/delta, k = r pi.
3. P <- P - k pi^H and w <- w + k conj(e).

The forgetting factor is applied once per OFDM symbol, as P <- P / lambda when the state of a PRB that adapted in the symbol is written back. A symbol visits each PRB once, in twelve consecutive subcarriers, so this equals scaling at the next load.

Normalization and the stored exponent
-------------------------------------

u_ref normalizes the basis terms of each PRB by a left shift g, chosen so that the largest component of the PRB's in-symbol entries fills the 16-bit range. Every PRB is normalized with its own g, gated or not, so a normalized term never overflows. u_ref sends g with every regressor.

The state of each antenna and PRB carries its own stored exponent g_state, the shift that the stored w and P belong to, in spare bits of the matrix words. When the lane loads a state it rescales the working copy by s = g - g_state (w <- w 2^-s, P <- P 2^-2s, the latter as an exponent change). A state that is fresh from initialization (P = P0 I, w = 0) is taken with s = 0. The lane writes the state back, with 1/lambda and with g_state = g, only if the antenna adapted in the PRB, that is, if the PRB was not gated and the antenna's ADAPT_EN bit is set. Otherwise the stored state and its exponent stay as they were. Initializing or freezing one antenna therefore never moves the scaling of another.

Pairing of basis and uplink
---------------------------

The basis generator sends one basis symbol as a run of beats that starts with basis_in_first and carries the symbol number in basis_in_symbol. Uplink subcarrier j = 12 x PRB + (subcarrier in the PRB) of uplink symbol n pairs with entry j + ALIGN_OFFSET of basis symbol n. The basis leads the uplink by zero to one symbol. A subcarrier whose entry lies outside 0 to 12 x PRBS - 1 passes through uncancelled and without an update, and a PRB's availability, power and exponent count only its entries inside the symbol.

After a core reset, a PLL relock (which resets the core) or a change of ENABLE, PRBS or ALIGN_OFFSET, the stream is disarmed: u_ref discards basis beats until a marker, and uplink beats pass through. An uplink beat is a symbol start when its PRB is 0 and its symbol number differs from the previous admitted beat's. The first admitted beat after a reset or a change is never a symbol start, because the subcarrier count inside its PRB is not known. At a symbol start of symbol n the stream arms if basis symbol n is in the ring. Once armed, an uplink beat waits until the basis entries of its PRB have arrived, so a late basis stalls the uplink rather than pairing wrong data. The exact rules are in the reference partition's section.

The frame
---------

The top owns a free-running frame of 48 core cycles, which every lane and u_ref follow. The top admits an uplink beat only in the frame's admission cycle, so ul_in_ready is high for at most one cycle in 48. A lane starts antenna 2k at slot 0 and antenna 2k+1 at slot 24 of its frame, on a static modulo schedule of period 24 that shares its complex multipliers and its reciprocal, and returns its result a fixed number of cycles later. The partition contract of the interface page gives the cycle relations.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - core_clk
     - u_pll/clk_out
     - 1.000 ns
     - lanes, u_ref, the top's datapath, core_clk_out
   * - ref_clk
     - port ref_clk
     - 10 ns
     - PLL reference and the PLL control registers
   * - apb_clk
     - port pclk
     - 8 ns
     - APB registers
   * - test_clk
     - port test_clk
     - 10 ns
     - every scan flop in shift mode

Core, reference and APB clocks are mutually asynchronous. Setup uncertainty is 30 ps on core_clk, which includes the PLL's 15 ps period jitter, and 3% of the period on the slow clocks. Hold uncertainty is 10 ps on every clock. Timing is signed off with 5% OCV, setup at SS (0.63 V, 100 C) and hold at SS and FF.

In mode ``func`` test_mode and scan_en are 0. In mode ``shift`` both are 1, a test mux beside each clock root selects test_clk for the core, reference and APB domains, the PLL is bypassed and the resets are blocked.

The core clock is forwarded to the neighbors on core_clk_out, because they have no other clock of a known phase. The port delays count from the mean clock arrival at the port flops, and core_clk_out is taken from the tree so that its edge lies at that arrival.
