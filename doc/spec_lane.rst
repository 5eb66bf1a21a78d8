RLS lane
========

A lane (pimc_lane) cancels PIM for two antennas, 2k and 2k+1. It keeps the state of every (antenna, PRB) pair in four SRAMs, loads the state of the pair that a beat belongs to into a working bank, runs one RLS update per antenna and beat on two shared complex multipliers and one reciprocal, and writes every adapted state back with the forgetting factor applied. Antenna 2k (antenna 0 of the lane below) starts its update in slot 0 of the lane's frame and antenna 2k+1 (antenna 1) in slot 24, on a static schedule of period 24. The ports and the cycle contract with the top are in the interface page (Partition contract), and the bit-exact model of everything below is ``model/lane_arith.py``.

.. list-table:: Lane constants in ``pimc_pkg``
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - CMUL_PER_LANE
     - 2
     - complex multipliers in the lane
   * - LANE_OUT_LATENCY
     - 48
     - cycles from a beat's frame cycle to its ul_out_valid
   * - LANE_RELOAD_FRAMES
     - 2
     - frames from the last beat of a PRB to a beat that loads the same PRB again

Operation
---------

In the cycle when ``frame`` is high the lane takes the beat (ul_in_*) and its regressor (rgr_*) into its beat registers, which hold them until the next frame. A beat with rgr_valid low passes through: its samples come back unchanged and no state is touched. A visit is a run of beats with one (symbol, PRB), passed beats included, of at most twelve beats, since a symbol visits a PRB in twelve consecutive subcarriers. A beat starts a new run when its tag differs from the previous beat's, or when twelve beats of its tag have already come, and the first beat of a run ends the visit of both working banks. Each antenna loads at its first cancelled beat of a visit: its state is read from the SRAMs, rescaled to the beat's block exponent g (rgr_shift) and loaded into the working bank just before the antenna's slot. Later cancelled beats of the visit go on with the working bank. The update then computes the a priori error e = d - w^H x, which is the output sample, and adapts P and w if rgr_adapt and the antenna's cfg_adapt_en bit are both set. An adapted state is copied as its update ends and written back to the SRAMs in the next frame, with P scaled by 1/lambda. A state that did not adapt is not written back, so a frozen antenna or a gated PRB leaves its stored state and its stored exponent as they were.

Every adapted update is written back, not only the last of a PRB, so the SRAMs always hold the newest state in the form that a load expects. This equals one write-back at the end of each visit, because a later write of the same visit simply replaces an earlier one, and the forgetting factor is applied once per symbol, as the Algorithm section of the specification states.

Both antennas see the same beats, so they normally change PRB together. They keep separate tags and separate validity because an initialization can leave one of them invalid.

The lane never stalls and has no back-pressure. The top must respect three rules:

* beats arrive only in frame cycles, and ``frame`` is high exactly every 48 cycles (the first frame after reset sets the lane's slot counter, the lane then takes each beat in the frame cycle that the counter predicts, and an assertion checks that the strobe keeps matching);
* a beat that loads a PRB comes at least LANE_RELOAD_FRAMES frames after the last cancelled beat of that PRB, whatever its symbol (a carrier of one PRB therefore needs one empty frame between symbols);
* cfg_init_start comes only when no beat is inside the lane.

Number formats
--------------

All values are two's complement integers. A real value is its integer times a power of two, given here, and complex values have equal formats for both parts.

.. list-table::
   :header-rows: 1

   * - quantity
     - integer
     - value
   * - basis term x
     - X, 16 bits
     - X 2^-15
   * - received sample d, error e
     - 16 bits
     - LSB
   * - P entry (16 mantissas, diagonal real)
     - M, 22 bits, exponent E_P 0 to 63 shared by the matrix
     - M 2^(E_P - 68)
   * - stored weight
     - M_w, 18 bits, exponent E_ws 0 to 31 shared by the weights
     - M_w 2^(E_ws - 27)
   * - working weight
     - W, 26 bits, exponent E_w -15 to 46
     - W 2^(E_w - 31)
   * - gain numerator pi = P x
     - Pi, 24 bits
     - Pi 2^(E_P - 67)
   * - quadratic form x^H P x
     - Q, 43 bits
     - Q 2^(E_P - 82)
   * - reciprocal r
     - R, 17 bits in [2^16, 2^17), exponent E_r 0 to 23
     - R 2^-(17 + E_r)
   * - gain k = r pi
     - K, 24 bits
     - K 2^(E_P - 67 - E_r)

P is normalized so that its largest diagonal entry has a mantissa in [2^20, 2^21), which holds its largest entry for a positive definite matrix. E_P = 63 puts P near 2^16, the ceiling for a matrix whose direction is not excited, and the forgetting factor then stops (see Write-back). A weight mantissa keeps 17 bits of magnitude, and the working copy adds 4 fraction bits, for the steps of one visit, and 4 bits of headroom, so a weight can grow 16 times within a visit.

State words
-----------

One address {antenna, prb[6:0]} holds the 512-bit state in four words of 128 bits, one in each SRAM (u_matrix0, u_matrix1, u_matrix2 and u_weight). The three matrix words form one 384-bit field, matrix[127:0] in u_matrix0 and matrix[383:256] in u_matrix2.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - matrix[22m+21:22m], m = 0 to 3
     - diagonal mantissa P_mm
   * - matrix[22m+21:22m], m = 4 to 15
     - off-diagonal mantissas, re then im, of P01, P02, P03, P12, P13, P23 (m = 4 is P01 re, m = 15 is P23 im)
   * - matrix[357:352]
     - E_P
   * - matrix[361:358]
     - g_state, the block exponent that the stored P and w belong to
   * - matrix[362]
     - fresh, the state is as initialized
   * - matrix[367:363]
     - E_ws
   * - matrix[369+2n:368+2n], n = 0 to 7
     - bits 17:16 of weight mantissa n
   * - weight[16n+15:16n], n = 0 to 7
     - bits 15:0 of weight mantissa n

Weight mantissa n is w_(n/2) re for even n and w_(n/2) im for odd n, so weight[15:0] holds the low half of w0 re. Every bit of the four words is used.

Arithmetic of one update
------------------------

Here round(v, n) = floor((v + 2^(n-1)) / 2^n) for n of 1 or more and v for n = 0, floor shifts are arithmetic, sat_b clamps to b-bit two's complement, and every product and sum is exact before the rounding that follows it. P_ji for j < i is the conjugate of P_ij.

1. Pi_i = sat24(round(sum_j P_ij X_j, 16)).
2. Q = max(0, sum_i Re(Pi_i conj(X_i))). A negative sum, which only a matrix that lost its definiteness can give, counts as zero, so delta is never below 1.
3. D = 2^24 + floor(Q 2^(E_P - 58)), a 48-bit delta = 1 + x^H P x with 24 fraction bits.
4. R and E_r from D (see Reciprocal).
5. Y = sum_i conj(floor(W_i / 4)) X_i, y = sat18(round(Y 2^(E_w - 44))) (a left shift for E_w above 44) and e = sat16(d - y). The output sample is e, and steps 6 to 9 run only if the antenna adapts.
6. K_i = round(Pi_i R, 17).
7. L = min(8, E_P, 21 - bitlength(m)), with m the largest diagonal mantissa before the update, or L = 0 if m is not positive.
8. For every entry i <= j, C = K_i conj(Pi_j) (its real part for i = j), A = sat34(floor(C 2^(8 - a_P))) with a_P = min(63, 66 + E_r - E_P), and the new mantissa is sat22(round((M_ij 2^8 - A) 2^L, 8)). The new exponent is E_P - L.
9. For every i, S = K_i conj(e), the step is sat27(round(S 2^8, a_w)) with a_w = min(63, max(0, 44 + E_r + E_w - E_P)), and the new W_i is sat26(W_i + step).

Step 8 keeps 8 guard bits through the subtraction and renormalizes P with the leading zeros of the old diagonal. The new diagonal is never larger than the old one, so this lags one update behind the exact normalization and never overflows. At most 8 bits are gained in one update, and a smaller P normalizes over the next updates.

Reciprocal
----------

The reciprocal takes six cycles: alignment of Q into D, the leading one, normalization, table, and a Newton step in two multiplications.

1. n is the position of the leading one of D (24 to 47), D_m = floor(D / 2^(n - 23)) in [2^23, 2^24), and E_r = n - 24.
2. Y0 = T[bits 22:16 of D_m], from the 128-entry table T[i] = round(2^18 / (257 + 2i)) (513 to 1020), which holds 1/D at the middle of each interval with 10 fraction bits.
3. P1 = D_m Y0 (34 bits) and C = floor((2^34 - 1 - P1) / 2^15), which is the complement of P1's bits 33:15 and stands for 2 - D y0.
4. R = floor(Y0 C / 2^11), clamped to [2^16, 2^17 - 1].

Over 200,000 random inputs of the model, r lies within 2.8e-5 of 1/delta and below it in all but 2. Because r rounds down, the update never removes more than the exact Riccati step, which keeps P positive definite in the direction of x.

Load
----

With s = g - g_state (s = 0 for a fresh state), the working copy takes E_P' = min(63, max(0, E_P - 2s)), the same P mantissas, W = 16 M_w and E_w = E_ws - s. Only the exponents change, so the load needs no shifter. E_w can leave 0 to 31, and the shift counts of steps 5 and 9 and of the write-back cover that range. The bank also keeps the beat's g for the write-back.

Write-back
----------

For lambda_inv, the cfg_lambda_inv (16 fraction bits) that the lane took with the beat in its frame cycle, and m the largest diagonal mantissa:

* o = 1 if round(m lambda_inv, 16) >= 2^21, else o = 0;
* if o = 1 and E_P = 63, P is written unscaled with E_P = 63, which caps the growth of an unexcited P;
* otherwise every mantissa becomes sat22(round(M lambda_inv, 16 + o)) and E_P becomes E_P + o;
* for the weights, b is the bit length of the OR of all 8 one's complement magnitudes (W, or -W - 1 for negative W), the shift is n = min(21 - b, E_w), raised to E_w - 31 if it is lower, every mantissa becomes sat18(round(W 2^(n - 4))) (a left shift for n above 4), and E_ws = E_w - n;
* g_state becomes the bank's g and fresh becomes 0.

The serial scaler at the SRAM port does the 16 scalings as the copied mantissas rotate once through one 22 x 18 multiplier, behind the largest diagonal entry that sets o. The weights rotate once through one shifter in the same time. The scaled copy is complete 18 cycles after the update ends.

Initialization
--------------

INIT_P0 (cfg_p0) is unsigned with 4 fraction bits, so P0 = INIT_P0 / 16 from 1/16 to 4095.9375, and its reset value is 0x0100 (P0 = 16.0, ``INIT_P0_RESET`` in the model and ``TOP_P0_DEFAULT`` in the package). INIT_P0 = 0 gives P = 0, which never adapts. A fresh state has diagonal mantissas INIT_P0 2^(z + 5), with z the leading zeros of INIT_P0 in 16 bits (z = 15 for 0), off-diagonal mantissas 0, E_P = 59 - z, weights 0, E_ws = 31, g_state = 0 and fresh = 1.

After every core reset the lane writes this word at all 256 addresses, one a cycle. stat_init_busy is high during reset and falls at the 259th clock edge after the last edge that samples rst_n low. A cfg_init_start pulse invalidates the working banks of the antennas in cfg_init_mask, raises stat_init_busy at the next edge, waits 56 cycles for write-backs that may still be in flight, and then writes the fresh word at every address of those antennas, in 256 cycles whatever the mask. stat_init_busy falls at the 314th edge after the edge that samples the pulse. A masked antenna loads its fresh state at its next cancelled beat, and an antenna outside the mask goes on with its working bank. An initialization takes cfg_p0 once, as it starts writing: in the first cycle after reset, or at the end of the 56-cycle wait, so every word that it writes holds one INIT_P0.

Schedule
--------

Slots count from 0 to 47, and slot 0 is the sixth cycle after the frame cycle, which is slot 42. Antenna a runs its update in local cycles 0 to 47, which are slots 24a to 24a + 47 modulo 48. Each multiplier takes one operation a cycle, with its operands selected and registered in the issue cycle and its product two cycles later, and the stage after the product accumulates, rounds or aligns it. A result is therefore usable as an operand 4 cycles after its issue, and a sum of four products 7 cycles after the first. In each of the 24 phases a multiplier serves one antenna, in local cycle p or p + 24. In the table, a local cycle of 24 or more belongs to the update that started 24 cycles earlier.

.. list-table:: Slot table (phase p: operation and local cycle, on multiplier 0 and multiplier 1)
   :header-rows: 1

   * - p
     - multiplier 0
     - multiplier 1
   * - 0 to 3
     - pi_0: P00 x0, P01 x1, P02 x2, P03 x3 (0 to 3)
     - pi_2: P22 x2, P20 x0, P21 x1, P23 x3 (0 to 3)
   * - 4 to 7
     - pi_1: P11 x1, P10 x0, P12 x2, P13 x3 (4 to 7)
     - pi_3: P33 x3, P30 x0, P31 x1, P32 x2 (4 to 7)
   * - 8
     - Q += Re(pi_0 conj(x0)) (8)
     - Y += conj(w0) x0 (8)
   * - 9
     - Q += Re(pi_2 conj(x2)) (9)
     - Y += conj(w1) x1 (9)
   * - 10
     - P00 -= Re(k0 conj(pi_0)) (34)
     - Y += conj(w2) x2 (10)
   * - 11
     - Q += Re(pi_1 conj(x1)) (11)
     - Y += conj(w3) x3 (11)
   * - 12
     - Q += Re(pi_3 conj(x3)) (12)
     - P01 -= k0 conj(pi_1) (36)
   * - 13
     - P22 -= Re(k2 conj(pi_2)) (37)
     - P12 -= k1 conj(pi_2) (37)
   * - 14
     - P02 -= k0 conj(pi_2) (38)
     - P23 -= k2 conj(pi_3) (38)
   * - 15
     - P03 -= k0 conj(pi_3) (39)
     - P33 -= Re(k3 conj(pi_3)) (39)
   * - 16
     - P11 -= Re(k1 conj(pi_1)) (40)
     - w0 += k0 conj(e) (40)
   * - 17
     - P13 -= k1 conj(pi_3) (41)
     - w2 += k2 conj(e) (41)
   * - 18
     - w1 += k1 conj(e) (42)
     - w3 += k3 conj(e) (42)
   * - 19 to 21
     - free
     - free
   * - 22
     - k0 = r pi_0 (22)
     - k2 = r pi_2 (22)
   * - 23
     - k1 = r pi_1 (23)
     - k3 = r pi_3 (23)

That is 42 multiplications (16 for pi, 4 for x^H pi, 4 for k, 10 for P, 4 for y and 4 for w) in 48 slots, and 6 are free. The other steps take fixed local cycles:

.. list-table::
   :header-rows: 1

   * - local cycle
     - step
   * - 0, 1
     - E_P, E_w and the largest diagonal entry are taken from the working bank, and L one cycle later
   * - 7, 11
     - pi_0 and pi_2, then pi_1 and pi_3, are registered and usable
   * - 15
     - Q is complete; y is aligned
   * - 16 to 21
     - reciprocal; e is registered at 16 and usable from 17
   * - 22
     - r is usable (held until the other antenna's cycle 21); the shift counts a_P and a_w are set
   * - 26, 27
     - k0 and k2, then k1 and k3, are usable
   * - 39 to 46
     - P entries are written, each 5 cycles after its issue; E_P is written in cycle 46
   * - 44 to 46
     - weights are written, each 4 cycles after its issue

The dependent chain is pi, x^H pi, the reciprocal, k and the P update. The P products cannot start before phase 10 because phases 0 to 7 of both multipliers carry the other antenna's pi, and phases 8, 9, 11 and 12 its x^H pi and y. The loop distance is the number of cycles from the cycle in which a new entry can first be read to the cycle in which the same antenna's next update reads it (its own cycle plus 48).

.. list-table:: Loop distance of each entry
   :header-rows: 1

   * - entry
     - written at the end of
     - next read in
     - loop distance
   * - P00
     - 39
     - 48
     - 8
   * - P01
     - 41
     - 49
     - 7
   * - P22, P12
     - 42
     - 48, 50
     - 5, 7
   * - P02, P23
     - 43
     - 49, 51
     - 5, 7
   * - P03, P33
     - 44
     - 51, 52
     - 6, 7
   * - P11
     - 45
     - 52
     - 6
   * - P13
     - 46
     - 54
     - 7
   * - w0, w2
     - 44, 45
     - 56, 58
     - 11, 12
   * - w1, w3
     - 46
     - 57, 59
     - 10, 12

The smallest loop distance is 5 cycles for P and 10 for w. The datapath holds both with assertions, which check that every entry read by an update was written at least that long before, and that every update starts in slot 0 or 24. Every write of an update is done by the end of cycle 46, so the working bank can be copied and reloaded at the end of cycle 47.

Frame and SRAM port
-------------------

.. list-table:: One frame, in slots
   :header-rows: 1

   * - slot
     - antenna 0
     - antenna 1
   * - 42
     - beat captured (frame cycle)
     -
   * - 43
     - tags compared; SRAM read issued
     - tags compared, load decided
   * - 44 to 47
     - SRAM read at 44, data captured at 45, exponents rescaled at 46, bank loaded at 47
     -
   * - 47
     - previous update's bank copied for write-back if it adapted
     -
   * - 0 to 47
     - update
     - previous update, to slot 23
   * - 0 to 17
     - write-back of the previous update scaled
     -
   * - 19 to 23
     -
     - SRAM read at 20, captured at 21, rescaled at 22, bank loaded and previous bank copied at 23
   * - 22
     - SRAM write of the previous update
     -
   * - 24 to 41
     -
     - write-back of the previous update scaled
   * - 24 to 47
     -
     - update, continued to slot 23 of the next frame
   * - 41
     - output registered (e of both antennas, or d for a pass-through beat)
     -
   * - 46
     -
     - SRAM write of the previous update

The SRAMs share one address, so each memory edge (the end of the slot given) does one access of all four: a read at 44 and 20, a write at 22 and 46, and otherwise nothing. ul_out_valid is high in slot 42 of the next frame, 48 cycles after the frame cycle, which is LANE_OUT_LATENCY. The lane registers cfg_adapt_en every cycle, and it counts as it is 4 cycles (antenna 0) and 28 cycles (antenna 1) after the beat's frame cycle. cfg_lambda_inv is taken with the beat in its frame cycle and cfg_p0 as an initialization starts writing, so both may change at any time.

LANE_RELOAD_FRAMES follows from the write-backs. An update of a beat with frame cycle F is written at F + 76 (antenna 0) and F + 100 (antenna 1). A beat with frame cycle F' reads at F' + 2 and F' + 26, so F' must exceed F + 74, and with frames 48 cycles apart that is F' >= F + 96, two frames.

PRB change
----------

As an example, take beats of PRB 5 followed by the first beat of PRB 6 in frame cycle F. In slot 43 both antennas see the new tag. Antenna 0's last update of PRB 5 ends in slot 47, whose edge copies the bank for write-back and loads PRB 6, rescaled by its own s, into the same bank, and the PRB 6 update starts in slot 0. The copy of PRB 5 is written to the SRAMs in slot 22. Antenna 1's last update of PRB 5 runs until slot 23 of this frame, whose edge copies and reloads its bank in the same way, and its PRB 5 state is written in slot 46. The load of a PRB never waits for a write-back, because LANE_RELOAD_FRAMES keeps the same address out of that window.

Format study
------------

``python3 model/format_study.py`` (seed 1, well under a minute) runs the bit-exact lane and a double-precision RLS with the same normalization, rescaling and per-symbol forgetting over 4 PRBs and 960 symbols. The four basis terms are the 2048-point FFT of third-, fifth- and seventh-order products of a Gaussian downlink (IM3, IM5, IM7 and IM3 one sample late), rounded to 16 bits and normalized per PRB as u_ref does. The uplink holds PIM through a random coupling for each PRB and Gaussian noise of 12 LSB rms. The downlink steps down 6 dB after a third of the run and up 3 dB at half, and the coupling steps by 20% (1.2 e^(0.3j)) at two thirds. The residual is e minus the PIM-free uplink, in each phase's settled end, with LAMBDA_INV 0x10296 and INIT_P0 0x0100.

.. list-table:: Cancellation, ``python3 model/format_study.py``
   :header-rows: 1

   * - phase
     - PIM (LSB rms)
     - floating point (LSB rms)
     - lane (LSB rms)
     - floating point (dB)
     - lane (dB)
   * - nominal downlink
     - 1345.0
     - 1.67
     - 1.71
     - 58.1
     - 57.9
   * - downlink -6 dB
     - 182.4
     - 0.41
     - 0.50
     - 53.0
     - 51.2
   * - downlink -3 dB
     - 495.1
     - 0.56
     - 0.64
     - 58.9
     - 57.7
   * - coupling step
     - 601.5
     - 14.31
     - 15.90
     - 32.5
     - 31.6

The lane stays within 0.1 LSB of floating point wherever the filter has settled, and 0.5 to 1.7 LSB of residual remain. After the coupling step both still track the change, at the speed that lambda sets. P used exponents 45 to 55 in this run, well inside 0 to 63.

Area and timing
---------------

The lane's synthesis run (``make synth-lane``, slow corner, 1000 ps clock) gives these estimates. They rest on a layout estimate and on the typical-only SRAM model.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 42,908, of them 6,404 registers and 4 SRAMs
   * - area
     - 11,488.5 um2, of it 5,984.7 um2 of standard cells
   * - SLVT share
     - 14.4% of standard cells
   * - clock estimate
     - met with 20 ps to spare

The same synthesis with the clock period set to 900 ps in a copy of constraints/pimc_lane.func.sdc still meets its clock, at 44,278 cells, so the estimate leaves about 10% of the period for scan muxes, OCV and real wires. The worst paths are the multiplier's partial products.

The cell count is well above the 25,000 cells a lane that the partition table of the Dabchick-PIMC architecture estimates. The two multipliers, with their 24-bit operands and the three-part split that a 1000 ps stage needs, are the largest blocks. Registers come next: the working banks and the write-back copy hold 1,753 bits, the SRAM capture 512, the multiplier stages 1,380, and the gain, error and update pipelines most of the remainder. Narrower operands, for example an 18-bit second operand, are the main lever, and would need a new format study.

Verification
------------

``tests/lane/run.sh`` builds a testbench (tests/lane/tb_lane.sv) of one lane and plays the vector cases in tests/cases/lane_*/, which ``tests/lane/gen_lane_cases.py`` writes from the lane model. Every output beat is compared bit-exactly and in its cycle, and the length of every initialization is checked. The cases cover PRB changes and revisits, gating, a frozen antenna, pass-through beats, downlink level steps and a coupling step, a carrier of one PRB with one empty frame between symbols, a wrap from the last PRB to PRB 0, the initialization of one antenna and of both in mid-traffic, random regressors, exponents, samples and controls, and the limits of the formats: exponents clamped at a load, a working weight exponent above 44, and P held at its highest exponent while lambda is 1.25. Four cases hold the rules of visits, initializations and configuration changes. lane_revisit returns to a (symbol, PRB) after passed beats (a carrier of one PRB whose symbols 4 to 17 pass and symbol 19 cancels again, and four PRBs that pass from symbol 2 to 17), after idle frames with no beat between (a thirteenth beat of one tag), and with passed beats inside a visit, which do not end it. lane_init_visit starts an initialization of one antenna after 3 to 10 of a visit's 12 beats, on either antenna. lane_lambda_change moves cfg_lambda_inv from 0x10000 to 0x14000 at each cycle from 50 to 110 cycles after the frame cycle of a visit's last beat, and in the cycles around that frame cycle. lane_init_p0 changes cfg_p0 during the initialization after reset and during initializations of both antennas and of each alone, before and after the cycle in which it is taken, and then reads every PRB. The stimulus lines ``L`` and ``P`` set cfg_lambda_inv and cfg_p0 at a given number of cycles after the last frame cycle. No case saturates a working weight, which needs a weight beyond 2^25 at exponent 31.
