Reference model and vector cases
================================

The reference model (``model/pimc_model.py``) is the whole block at beat level. It is exact at the ports: given the configuration writes, the basis stream and the uplink stream of a case, it returns every output beat and every meter snapshot that pimc_top must produce. It holds no arithmetic of its own. The lane's arithmetic comes from ``model/lane_arith.py`` and the reference partition's ring, pairing, statistics and normalization from ``model/ref_model.py``, so the partitions' unit tests and the top-level testbench check against one reference. The model adds what the top does around them.

* The APB register file with the write rules of the interface page. An access to an unmapped or read-only address, or a value outside a field's range, changes nothing. The core copy is reloaded from it at every core reset.
* Admission. Each uplink beat is requested from the reference model, which answers ok, pass or wait, and the model feeds it basis beats as the case's timing bounds allow (see below).
* The state of every antenna and PRB, kept as the four packed SRAM words. A visit is a run of beats with one (symbol, PRB), passed beats included, of at most twelve beats, and its first beat ends every antenna's open visit. A lane opens the visit at its first cancelled beat, loading the stored state with the PRB's shift g. It writes the state back (with 1/lambda and g_state = g) when the visit ends, with the LAMBDA_INV in force at the visit's last adapted beat, and only if the antenna adapted in it, that is, if the PRB was not gated and the antenna's ADAPT_EN bit is set. A carrier of one PRB goes through the same write-back and load at every symbol.
* Pass-through beats, which come back unchanged and touch no state.
* The 16 power meters. A window is METER_WINDOW admitted beats, pass-through ones included. Both sides sum I^2 + Q^2 of the same beats (the input sample before, the output sample after), and the snapshot carries the window number, 1 for the first window after a core reset.

INIT with a mask writes the initial state (P = P0 I, w = 0, fresh) into every PRB of the masked antennas. A change of METER_WINDOW drops the window in progress. A core reset resets the reference model, the meters and the window count, and initializes every antenna with the reloaded INIT_P0.

Timing bounds
-------------

At beat level the only timing that can change an outcome is how many basis beats u_ref holds when an uplink beat asks for admission. It decides whether an uplink symbol start arms, and whether a beat waits. Each uplink beat therefore carries two bounds, basis_min and basis_max. The testbench offers the beat only after basis beats 0 to basis_min - 1 have been taken and 64 further cycles have passed, and it takes no basis beat from basis_max on until the beat has been taken. The model runs each beat at the lower bound, feeds further basis beats while the reference model answers wait, and then repeats the request on a copy that holds every basis beat up to the upper bound. A case whose two answers or regressors differ, whose uplink would wait for a beat that the bounds hold back, or whose basis could come within REF_BASIS_SKID entries of filling the ring or take all four symbol slots (where u_ref would drop its credit), is rejected with ``CaseError``. A generated case therefore has exactly one expected output whatever the testbench's other random timing.

A core reset in the middle of a case must give the same outputs again when both streams restart from their first beat. make_cases.py checks this for every case by running the streams a second time after a model core reset, with the configuration kept. In the design the reloaded configuration reaches u_ref only at about the first admission after the reset, and u_ref discards the basis beats that arrive before it. So the first three uplink beats of every case hold back the marker of the first basis symbol that arms (their basis_max is at most its index), and that symbol is never lost to a restart.

Running it
----------

``make cases`` rewrites every case in tests/cases and leaves its log in build/model/make_cases.log. ``python3 model/make_cases.py tb_gate`` rewrites one case, and ``--out DIR`` writes elsewhere. ``make cases-check`` writes all cases into build/model/cases, fails on any difference from the committed ones, and also makes sure that the model refuses a case whose arming depends on the testbench's timing. The cases must be written again whenever the lane's or the reference partition's model changes, and cases-check is what tells. All cases take about 20 s.

Vector format
-------------

A case is a folder ``tests/cases/NAME`` of files read with ``$readmemh``, one hex value per line without a prefix. ``case.txt`` in the folder says that it is generated, describes it and lists its figures. It is not read by the testbench.

.. list-table::
   :header-rows: 1

   * - file
     - bits
     - one line per
     - layout, most significant field first
   * - counts.hex
     - 32
     - count
     - configuration writes, basis beats, uplink beats, output beats, meter snapshots
   * - config.hex
     - 44
     - APB write
     - addr[11:0], data[31:0]
   * - basis.hex
     - 136
     - basis beat
     - 3'b0, first, symbol[3:0], data[127:0]
   * - ul_in.hex
     - 300
     - uplink beat
     - basis_min[15:0], basis_max[15:0], 1'b0, symbol[3:0], prb[6:0], data[255:0]
   * - ul_out.hex
     - 268
     - output beat, in order
     - 1'b0, symbol[3:0], prb[6:0], data[255:0]
   * - meters.hex
     - 768
     - snapshot, in order
     - seq[15:0], post7 to post0, pre7 to pre0, 47 bits each (pre0 in the low bits)

The configuration writes are applied after reset and before any traffic, and the testbench then waits for STATUS.CORE_READY = 1 and STATUS.INIT_BUSY = 0. They hold no INIT, because the initialization after reset may still be running when they are written, and a start while INIT.BUSY is 1 is refused. A basis_max of 0xFFFF sets no upper bound. After a core reset in the middle of a case both streams restart from their beginning with the configuration as written, and the expected outputs from then on are again the whole of ul_out.hex and meters.hex.

Scenario
--------

``model/scenario.py`` draws the stimulus with NumPy and hands the model integers only. The downlink of each symbol is complex Gaussian on the carrier's subcarriers in an FFT of at least 1.5 times their number (2,048 for 106 PRBs). The four basis terms are the 3rd, 5th and 7th-order products s|s|^2, s|s|^4 and s|s|^6 and a 3rd-order product one sample late, transformed back and taken on the carrier's subcarriers. Each term is scaled so that at the nominal downlink level its components have 2,048 LSB rms, and a level step of x dB moves the terms by 3x, 5x and 7x dB. Over four symbols of 106 PRBs the terms' correlations reach 0.93 and the eigenvalue spread of their correlation matrix is about 350 (``python3 model/scenario.py``).

The uplink of each antenna is the unquantized basis through a random coupling (weights 1, 0.45, 0.2 and 0.3 for the four terms, a random gain from 0.5 to 1 and random phases, with a delay of up to 0.25 samples so the weights drift slowly across the carrier), scaled to about 1,400 LSB rms, plus complex Gaussian noise of 12 LSB rms. The noise alone is the PIM-free uplink against which the residual is measured. For a case with an ALIGN_OFFSET of o, basis entry j + o carries the terms of subcarrier j, and entries that pair with no subcarrier are zero.

Cases
-----

Every case enables cancellation with all ADAPT_EN bits set (except tb_freeze) and starts with an uplink symbol, or its last PRBs, that passes through, because the first admitted beat after a reset is never a symbol start. Cycles are estimated at 48 per uplink beat.

.. list-table::
   :header-rows: 1

   * - case
     - PRBs
     - uplink beats
     - basis beats
     - snapshots
     - cycles
     - what it covers
   * - tb_workload
     - 106
     - 2,556
     - 2,544
     - 2
     - 123,000
     - Sustained load for the throughput figure and the power activity. The last PRB of a pass-through symbol, then two armed symbols. The basis lead grows evenly from 6 beats to half a symbol (636 beats) over the first half of the first armed symbol, so the uplink never waits. It also wraps from PRB 105 to PRB 0.
   * - tb_align_plus5, tb_align_minus3, tb_align_minus5
     - 6
     - 432 each
     - 360 each
     - 4 each
     - 21,000 each
     - ALIGN_OFFSET +5, -3 and -5. The first basis symbol comes just after its uplink symbol starts, so that symbol passes through as well. The stream then arms and the basis leads by 0 beats, half a symbol, one symbol and 0 again (the short carrier's counterparts of 0, 636 and 1,272 beats). Subcarriers whose entry lies outside the symbol pass through.
   * - tb_gate
     - 4
     - 480
     - 480
     - 4
     - 23,000
     - GATE_THRESHOLD between the nominal PRBs and the others. Symbol 3 has a downlink 10 dB weak and symbol 5 an idle one, so every PRB is gated and adapts again after. In symbol 8 PRB 2 has one component of 5,000 among small ones. It is gated and normalized with its own shift of 2, while its stored state belongs to the shift of 3 from symbol 7, which would overflow.
   * - tb_freeze
     - 4
     - 288
     - 288
     - 3
     - 14,000
     - ADAPT_EN off for antenna 5 while antenna 4 in the same lane adapts, LAMBDA_INV of 1.0156, and four illegal writes (PRBS 0, LAMBDA_INV 2.0, METER_WINDOW 0, a write to ID) that must change nothing. Symbol numbers wrap from 15 to 0.
   * - tb_wrap
     - 106
     - 1,320
     - 1,320
     - 3
     - 63,000
     - The last two PRBs of a pass-through symbol, one armed symbol that wraps from PRB 105 to PRB 0 of the next, and two PRBs of that one. Symbol numbers wrap from 15 to 0.
   * - tb_wrap_single
     - 1
     - 144
     - 144
     - 2
     - 7,000
     - A carrier of one PRB, revisited at every symbol for 12 symbols, with one weak symbol that still adapts at the default threshold of 0.
   * - tb_levels
     - 4
     - 720
     - 720
     - 7
     - 35,000
     - Downlink level steps of -3 and -6 dB and back, then a 20% coupling step on every antenna.
   * - tb_init_all, tb_init_one
     - 3
     - 208 each
     - 180 each
     - 2 each
     - 10,000 each
     - An INIT between symbols 2 and 3, of every antenna and of antenna 3 alone. The masked antennas converge again from the initial state while the others go on with their own stored shifts. The last PRB before the INIT adapts, so its write-back meets the initialization.

tb_workload and tb_wrap both cover the wrap of a 106-PRB carrier, so a short regression can leave tb_wrap out.

Every meter window is at least 60 beats, which is about 3 us even on the one-PRB carrier. The testbench reads a snapshot (34 APB reads) every 500 ns, so it sees each window at least twice.

Cancellation
------------

The figures below come from ``make cases`` (``python3 model/make_cases.py``), which prints them for every case and writes them into its case.txt. The residual is the output minus the PIM-free uplink, in LSB rms per component over the cancelled beats of a symbol and every adapting antenna. Suppression is the PIM power over the residual power. The INIT_P0 and LAMBDA_INV reset values are used, except in tb_freeze. The floating-point column is a double-precision RLS (``FloatLane`` of ``model/format_study.py``) fed with the same normalized regressors, gating, rescaling and forgetting, so it shows what the lane's number formats cost.

.. list-table:: tb_workload
   :header-rows: 1

   * - symbol
     - PIM, LSB rms
     - residual, LSB rms
     - floating point, LSB rms
     - suppression, dB
   * - 0 (last PRB, pass-through)
     - 1,485
     - 1,485
     - 1,485
     - 0.0
   * - 1
     - 1,424
     - 481.2
     - 481.2
     - 9.4
   * - 2
     - 1,420
     - 54.3
     - 54.3
     - 28.3

.. list-table:: tb_levels
   :header-rows: 1

   * - symbols
     - downlink
     - coupling
     - residual, LSB rms
     - floating point, LSB rms
     - suppression, dB
   * - 1 to 4
     - 0 dB
     - nominal
     - 557.9, 88.2, 101.5, 57.8
     - 557.8, 88.3, 101.5, 57.9
     - 9.8, 21.0, 25.5, 26.5
   * - 5 and 6
     - -3 dB
     - nominal
     - 30.0, 32.2
     - 30.0, 32.1
     - 24.3, 26.3
   * - 7 and 8
     - -6 dB
     - nominal
     - 9.6, 10.1
     - 9.6, 10.1
     - 21.7, 21.7
   * - 9 and 10
     - 0 dB
     - nominal
     - 49.1, 52.3
     - 49.1, 52.3
     - 30.8, 29.4
   * - 11 to 14
     - 0 dB
     - 20% step
     - 301.1, 244.7, 143.4, 144.6
     - 301.0, 244.7, 143.4, 144.7
     - 16.8, 14.9, 15.5, 16.0

Twelve updates per PRB and symbol make the first armed symbol mostly convergence. After a few symbols the residual falls to a few times the noise, and at -6 dB it is at the noise. The coupling step is followed slowly, because at the reset LAMBDA_INV (lambda = 0.990 per symbol) the canceller remembers about 100 symbols. The lane's arithmetic stays within 0.3 LSB of floating point in every symbol of every case, so the residual here is set by convergence and noise, not by the number formats. The short cases reach 24 to 39 dB by their last symbols.

Writes in mid-case
------------------

The vector files hold only the writes made before traffic. The two INIT cases also need one write in mid-case, which the testbench makes itself. It holds the uplink once INIT_ALL_AFTER (or INIT_ONE_AFTER) beats have been taken, writes INIT with START and the mask (every antenna, or INIT_ONE_MASK), waits for INIT_BUSY to clear and then offers the next beat. make_cases.py reads these three constants from the testbench's package, so that the two cannot drift apart, and refuses a case whose write would fall inside a symbol. The model applies such writes through ``Case.writes`` before the given uplink beat.

An INIT drops the open visits of the masked antennas alone, and the initialization wins over their write-back. An antenna outside the mask goes on with its open visit.
