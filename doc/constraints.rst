Timing constraints
==================

Every level is timed in two modes, each with its own SDC file. In ``func`` the core
runs at 1.0 GHz from the PLL, with the reference and APB clocks beside it. In
``shift`` every scan flop runs on test_clk at 100 MHz and the PLL is bypassed. The
files are in ps and fF, as the kit's Liberty is, while the sign-off configurations
and the design descriptions give times in ns.

.. list-table::
   :header-rows: 1

   * - level
     - func
     - shift
   * - pimc_top
     - ``constraints/pimc_top.func.sdc``
     - ``constraints/pimc_top.shift.sdc``
   * - pimc_ref
     - ``constraints/pimc_ref.func.sdc``
     - ``constraints/pimc_ref.shift.sdc``
   * - pimc_lane
     - ``constraints/pimc_lane.func.sdc``
     - ``constraints/pimc_lane.shift.sdc``

All six read ``pimc_common.sdc`` (port drivers, loads and the 5% derates), and the
partitions also read ``pimc_sram_derate.sdc``. Synthesis reads the func file of its
level, and ``build/synth/LEVEL/`` keeps a copy of every file as it was read.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - source
     - period
     - setup uncertainty
     - hold uncertainty
     - modes
   * - core_clk
     - top
     - pin u_pll/clk_out
     - 1000 ps
     - 30 ps
     - 10 ps
     - func
   * - ref_clk
     - top
     - port ref_clk
     - 10 ns
     - 300 ps
     - 10 ps
     - func, shift
   * - apb_clk
     - top
     - port pclk
     - 8 ns
     - 240 ps
     - 10 ps
     - func, shift
   * - test_clk
     - top
     - port test_clk
     - 10 ns
     - 300 ps
     - 10 ps
     - shift
   * - core_clk
     - pimc_ref, pimc_lane
     - port clk
     - 1000 ps
     - 30 ps
     - 10 ps
     - func
   * - test_clk
     - pimc_ref, pimc_lane
     - port clk
     - 10 ns
     - 300 ps
     - 10 ps
     - shift

The core clock is created on the PLL's output pin, because the PLL is a black box and
its view has no arc from ref_clk to clk_out. A partition has one clock port, which
carries core_clk in func and test_clk in shift, so each mode creates its own clock
on it. The slow clocks get 3% of their period as setup uncertainty. The 30 ps of the
core clock hold the PLL's 15 ps of period jitter.

Every level derates cells and nets by 5% early and late. The SRAM (fakeram_256x128)
has only a typical view in the kit, so its cell delays get 10%. The PLL has views at
all three corners and needs no more than the cells.

Modes
-----

In func, test_mode and scan_en are held at 0. The clock muxes then pass the functional
clocks, the scan muxes pass D and the clock gates follow their enables. At the top,
test_clk is held at 0 as well, since the tester keeps it low outside test. A test_clk
that ran in func would give every register behind a test mux a second clock, which
the crossing search would then count as a domain of its own.

In shift, both are held at 1. The test muxes put test_clk on the core, reference and
APB clock roots, the resets are blocked, every scan mux passes SI and every clock gate
is open. Case analysis therefore leaves the functional D paths untimed. What is timed
in shift is what a shift cycle uses:

* each chain from flop to flop, where hold is the real concern because Q often drives
  the next SI directly,
* the scan ports against the tester,
* the SRAM pins, which the shifting flops drive and which still capture on test_clk,
* at the top, the pins of the partitions and of the PLL.

ref_clk and apb_clk are still created in shift. The PLL's configuration pins follow
flops that now shift on test_clk, while the PLL samples them on ref_clk, so that
crossing gets a bound (see below). Synthesis builds each test mux as an OA222 gate
whose consensus term (test_clk or the functional clock) lets the timer carry ref_clk
and pclk on to the reference and APB registers as well, although the gate's output
follows test_clk alone in shift. apb_clk and test_clk are therefore declared
logically exclusive in shift, and the crossing between ref_clk and apb_clk that the
two muxes make keeps a bound of one test period.

Note that the timer does not apply the condition of a scan flop's D checks, which the
kit's Liberty gives as ``!SE``, so case analysis does not by itself leave the D paths
untimed in shift. The D paths between the core, reference and APB trees, which are
bounded crossings in func and which in shift compare two trees that share no buffer,
are declared false for hold there. In shift the tester drives scan_in and holds the
functional inputs, which are then static inputs with the bound of one test period, as
the sign-off wants of an input whose hold is cut.

These false paths lie inside test_clk, so they need an argument rather than a search.
In shift scan_en is held at 1 by case analysis at the port, and the scan flop's next
state is SI whenever SE is 1 (the function of SDFHx1_ASAP7_75t_R in the kit's
Liberty), so no value on any of these D pins can reach a flop while the mode holds.
The scan shift simulation (``make scan-shift``) drives every functional input with
random data during the shift and sees every chain at its full length, which would
fail if one of these D pins were captured. The chain links between the trees go
through SI and stay timed.

The trees do not end together in shift. The chains pass the core, reference and APB
flops in that order, and delay lines behind their test muxes
(``flow/scripts/top_shift_balance.tcl``) bring the APB and reference trees within 220 and
170 ps of the core tree's mean on global routes, so every link from one tree to another
runs from a later tree into an earlier one. After extraction the APB and reference trees
end about 240 and 200 ps before the core tree's mean at SS (236 and 201 ps on run
top-13's layout, 267 and 228 ps on the sign-off's parasitics).

The layout flow may read a func file with the Tcl variable ``pimc_test_free`` set. The
case analysis is then left out, so that placement and repair also see the shift paths
and fix their hold. Sign-off always reads the files without it. At the top the same
variable asks the repair for the hold that shift needs where func alone would not show
it: the APB outputs take an output delay of -250 ps for hold (flat timing on the
sign-off's parasitics asks them for about 220 ps more hold at FF in shift than func
does), and the scan ports a
minimum delay of 200 ps, because in shift the tester samples them against the mean of
test_clk, which the core tree sets. The last shift holds are repaired on the routed
database in a session of the shift file (``tools/eco_routed.tcl``).

With the case analysis left out, scan_en would have no constraint at all, and at the
top it reaches 6,841 scan enables. The top's func file therefore bounds it in that
case by the shift budget. The tester changes scan_en on test_clk with 4 ns of the
10 ns period outside the chip, so it must reach every scan enable within 6 ns less
test_clk's 300 ps of uncertainty, which is ``set_max_delay 5700``. Hold is not checked,
because scan_en never changes near a capture edge. In the placed top the tightest
scan enable has 3.8 ns to spare (``make place-pimc_top``, then ``report_checks -from
scan_en`` on ``results/3_place.odb`` with ``results/1_2_yosys.sdc``).

Top port budgets
----------------

These are the specification's, counted from the mean clock arrival at the top's
registers (``at_mean_arrival`` of the sign-off's SDC helper, which gives a reference
pin once the clock tree is built).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - basis in
     - basis_in_valid, basis_in_first, basis_in_symbol, basis_in_data, basis_in_ready
     - core_clk
     - 550, 0 ps
     - 550, 0 ps
   * - UL in
     - ul_in_valid, ul_in_data, ul_in_symbol, ul_in_prb, ul_in_ready
     - core_clk
     - 400, 0 ps
     - 400, 0 ps
   * - UL out
     - ul_out_valid, ul_out_data, ul_out_symbol, ul_out_prb, ul_out_ready
     - core_clk
     - 450, 0 ps
     - 450, 0 ps
   * - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr
     - apb_clk
     - 3.2, 0 ns
     - 3.6, 0 ns
   * - forwarded clock
     - core_clk_out
     - core_clk
     - none
     - 920, 60 ps (a window, see below)
   * - test
     - scan_in, scan_out and every signal port in shift
     - test_clk
     - 4, 0 ns
     - 4, 0 ns

Every port is driven by a BUFx4_ASAP7_75t_R and every output is loaded with 5 fF.
Scan data is sampled only in shift. In func the scan outputs show the last flop of a
chain, whatever its clock, and the partitions' views still time their scan pins, so in
func the scan ports get the bound of an asynchronous port (1000 ps and no hold check)
rather than a budget.

The forwarded clock
~~~~~~~~~~~~~~~~~~~

The neighbors launch and capture the basis and uplink buses on core_clk_out, while
our budgets count from the mean arrival of the core clock at our registers. The
budgets hold for the neighbors only if the rising edge of core_clk_out lies at that
mean, which the specification requires. We therefore time core_clk_out as data
against the mean, and hold its rising edge within 50 ps either side. That is the same
spread that the sign-off allows the port registers themselves (5% of the period).

The timer compares the clock as data with the next edge for setup and with the same
edge for hold, and takes the uncertainty off both, so the window is written as:

* ``-max 920``: the edge may come at most 1000 - 920 - 30 = 50 ps after the mean,
* ``-min 60``: the edge may come at most 60 - 10 = 50 ps before the mean.

The falling edge has a false path, because the neighbors use the rising edge alone.
In shift core_clk_out forwards test_clk, and the neighbors clock the same buses on it,
so its rising edge keeps the same 50 ps before the mean (``-min 60``). Setup keeps the
shift budget of every output (``-max 4000``), which the 10 ns period makes meaningless
for the edge. The port's own entry in ``signoff/pimc_top.toml`` gives the sign-off that
window in shift.
Until the clock tree is built the whole port has a false path. Before the tree the
registers' clock is ideal while the path to core_clk_out already has its mux, clock
gate and buffers, so synthesis and placement would otherwise chase a window that
means nothing yet, and synthesis relaxes the whole core clock for a path that misses
by far.
We do not declare core_clk_out as a generated clock in the top's files. A generated
clock on the port would make it a clock source, and the timer would then no longer time
the path that the window needs.

The tap
^^^^^^^

The tree builder takes the port's buffer for one more sink at the registers' depth, so
the buffer and its 46 um of wire to the pin came after a leaf buffer, and on release 1.0
the edge came 32.7 ps after the south-edge registers' mean at SS and 18.8 ps at FF. The
clock tree hook feeds the port buffer from the input net of the leaf buffer that fed
it (``flow/scripts/top_forwarded_tap.tcl``), so the port buffer takes the place of a leaf
buffer. The edge then came 5.4 ps before the mean at SS and 3.3 ps before it at FF
(run flat-08).

That tap does not suit every tree. With the common path credited and each branch derated,
the window holds at SS only while the edge lies within about 11 ps of the south-edge
registers' mean, and taps one stage apart differ by about 30 ps. On the tree of run
top-13 the same tap put the edge 24.5 ps after the mean. The estimate at the clock tree
stage is 10 ps or so off the extracted figure either way, so the routed repair in func
(``tools/eco_routed.tcl``) chooses the tap on extracted wires: of the net that feeds the
port buffer and the two tree nets above it, and of the buffer's three threshold flavors,
the pair that puts the edge nearest 5 ps after the mean at SS, and it reroutes the nets
that change. The target sits between the two extractions, since the sign-off's reads the
edge 9 to 14 ps earlier against the registers than the layout's. On run top-13 it moved
the tap one stage up and took the RVT buffer, and the edge came 11.0 ps after the mean at
SS on the layout's parasitics and 2.9 ps before it on the sign-off's.

Which check times what
^^^^^^^^^^^^^^^^^^^^^^

Three checks time the window, with different references and derates.

.. list-table::
   :header-rows: 1

   * - check
     - reference
     - derates between the port and the reference
   * - the top's sign-off
     - the top's register nearest the mean of the top's registers
     - the reference pin is read at the port's own derate, so no variation between the two
   * - flat timing, the timer
     - the south-edge register nearest the mean of the south-edge registers
     - opposite derates, with the tree that the two share credited (65.0 ps at SS on 1.0)
   * - flat timing, the script's own check
     - the mean of the 674 south-edge registers
     - opposite derates, each register credited with the tree that it shares with the port

The shared buffers and wires have one delay on a given die, so reading them late on one
side and early on the other is pessimism that no real edge can show, and both flat
checks remove it. The script's own check walks each register's clock path back to its
last common pin with the port's path, takes the port late and the register early from
there for the late side of the window and the opposite for the early side, and holds
the mean of each side over the registers within 50 ps (``window_setup_ps`` and
``window_hold_ps`` in the flat summary). A timer can only take one register for the
reference, and most south-edge registers leave the port's branch ten levels down the
tree, so the credited tree differs by register. On release 1.0 both flat checks missed
at SS (the timer by 17.9 ps, the script's own check by 15.1 ps) and met at FF, which
is the failure that the late edge should show. With the tap above they meet at both
corners (run flat-08).

References of the port budgets
------------------------------

A port budget is only as good as the edge it counts from, and the three checks that
time our ports do not share one. Each takes the reference that the other side of its
ports uses.

.. list-table::
   :header-rows: 1

   * - check
     - ports
     - reference
   * - top sign-off, one session a mode and corner
     - every port budget of the top's files
     - the top's register nearest the mean clock arrival of the top's own registers
   * - flat timing (``make flat-timing``), func
     - basis, UL in and UL out
     - the pin of core_clk_out, as a generated clock
   * - flat timing, func
     - core_clk_out (its window)
     - the register nearest the mean of the registers that sample or drive the south-edge ports
   * - flat timing, both modes
     - APB in func, scan and tester outputs in shift
     - as at the top's sign-off
   * - partition sign-off
     - every partition port
     - the partition's register nearest the mean of its own registers

The top's sign-off sees the partitions as views, so ``at_mean_arrival`` there counts
the top's registers alone, and the specification's budgets are written against that
mean. The partitions count their own budgets (derived above) the same way inside
themselves. In a flat session the helper would count every register of the chip
(33,670 on core_clk against the top's 5,685), whose mean lies 13 ps before the top's at
SS and whose nearest register sits inside a lane. Neither the neighbors nor any
sign-off counts from there. The flat script therefore moves each budget of the top's
file to the top's own reference as the file is read, and leaves out the func budgets
on core_clk.

Those are the south-edge buses, which the neighbors launch and capture on core_clk_out.
``constraints/pimc_flat.func.sdc`` puts a generated clock on the core_clk_out port and
sets the 400, 450 and 550 ps budgets against it, so that each path counts from the
edge at that pin with the tree it shares with our port register. The window of
core_clk_out stays as in the top's file (-max 920, -min 60), held against the registers
on the south-edge ports alone, because those are the registers whose mean the edge must
meet. The timer still times the window with the generated clock on the port. Scan
ports in func, the resets and the PLL's lock keep their bounds with
``-ignore_clock_latency``, which need no reference.

Note that the reference register also depends on the corners in a session. A session
of one corner, as at sign-off and in flat timing, picks the register nearest the mean
at that corner. The layout flow and its routed repair read both corners in one session
and pick the register nearest the mean at both together. In shift at FF on the top of
run top-07 the two are ``ref_cfg_gate_threshold[30]`` and ``g_lane[3].u_slice.u_hold.q[32]``,
whose early arrivals lie 17.5 ps apart, so a hold that the repair sees met can miss at
FF (run flat-04).

Asynchronous inputs and crossings
---------------------------------

Core, reference and APB clocks are mutually asynchronous, and no crossing is cut
outright. Each gets a maximum delay with ``-ignore_clock_latency`` and a false path
for hold. The bound is one core period, 1000 ps, which keeps every bit of a word
within one cycle of the receiving clock and the skew of a reset or lock within one
cycle of the fastest domain that reads it.

.. list-table::
   :header-rows: 1

   * - mode
     - from
     - to
     - bound
     - reason
   * - func
     - apb_clk
     - core_clk
     - 1000 ps
     - configuration with a toggle handshake, held until taken
   * - func
     - core_clk
     - apb_clk
     - 1000 ps
     - status snapshots and the handshake back to the APB side
   * - func
     - apb_clk
     - ref_clk
     - 1000 ps
     - PLL configuration and its toggle
   * - func
     - ref_clk
     - apb_clk
     - 1000 ps
     - acknowledge of the PLL configuration
   * - func
     - ports rst_n, presetn
     - every register
     - 1000 ps
     - asserted at once, released by synchronizers
   * - func
     - pin u_pll/lock
     - every register
     - 1000 ps
     - a two-flop synchronizer in each domain that reads it
   * - func
     - ports scan_in, to ports scan_out
     - every register
     - 1000 ps
     - scan data is sampled only in shift
   * - func, layout only (top)
     - port scan_en
     - every register
     - 5700 ps
     - static in func, changed by the tester on test_clk in shift
   * - shift
     - test_clk
     - ref_clk
     - 10 ns
     - PLL configuration pins follow the shifting flops, and the PLL is bypassed
   * - shift (top)
     - the functional inputs
     - every register
     - 10 ns
     - held by the tester in shift, and taken only by scan flops that SE holds on SI
   * - shift (top)
     - ref_clk, apb_clk
     - apb_clk, ref_clk
     - 10 ns
     - made only by the test muxes' consensus terms, whose real paths are timed on test_clk

Other exceptions are the case analysis of the two modes and the false paths on
core_clk_out. Each has its
reason in a comment right above it.

Partition budgets
-----------------

Every partition port is registered inside the partition next to its pin, and the top
puts a register between any two partitions. A port path is therefore one flop, one
stretch of wire and one flop, split at the partition's pin:

* into a partition: the top's flop, the top's wire through the channel or the south
  strip, the pin, a short wire and the partition's input flop,
* out of a partition: the partition's output flop, a short wire, the pin, the top's
  wire and the top's capture flop.

The top balances each partition's clock pin against the partition's own insertion
delay, so the two levels' registers see the same edge to within a skew. We allow
30 ps for that skew, the tolerance that the sign-off gives registers on port paths.

Setup
~~~~~

The estimates come from the kit's SS Liberty tables (RVT scan flop and BUFx4 at a
moderate slew and load) and are meant only to split the period.

.. list-table::
   :header-rows: 1

   * - part of a port path (func, SS)
     - estimate
   * - flop clock to output, with the late derate
     - 70 ps
   * - top wire across a channel or a lane pitch, up to three buffers
     - 200 ps
   * - skew between the levels
     - 30 ps
   * - partition wire from pin to flop, or from flop to pin
     - 30 ps
   * - flop setup
     - 40 ps

Of the 1000 ps period, 30 ps go to the setup uncertainty. The top's side of an input
needs about 70 + 200 + 30 = 300 ps, and the partition's side about 30 + 40 = 70 ps.
We give the top twice its estimate, 600 ps, because its wires are long and are placed
last. The partition keeps 1000 - 600 - 30 = 370 ps, five times what a flop next to the
pin needs. Outputs are split the same way: the partition's flop and wire take about
100 ps of their 370, and the top keeps 600 ps for its wire, the skew and its setup.

Hold
~~~~

The top's flop gives at least about 28 ps of clock to output at FF with the early
derate. If the partition's registers are clocked 30 ps after the top's, an input can
change 2 ps before the partition's mean edge, so the input's minimum delay is -10 ps
after rounding down. On an output, the top's capture flop may be clocked 30 ps after
the partition's mean with almost no wire in between, so the partition's data must not
change until 30 ps after its edge, which is a minimum output delay of -30 ps.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - inside the partition
   * - func
     - core_clk
     - 600, -10 ps
     - 600, -30 ps
     - 370 ps
   * - shift
     - test_clk
     - 4000, -10 ps
     - 4000, -30 ps
     - 5700 ps

The budgets apply to every signal port of both partitions. The reset input rst_n is
among them, since the top drives it from its core reset synchronizer and the
partitions use it as a synchronous reset. In shift the top keeps the same 4 ns as the
tester has at the top's ports, and the hold margins are those of func, because
test_clk runs through the same tree. The same figures stand in each partition's
sign-off configuration as its ``[[timing.port]]`` entries, so that the sign-off holds
the SDC to them.

The partitions' timing views are written by the layout flow with the Tcl variable
``pimc_no_drivers`` set, which leaves the port drivers out. Otherwise the view writer
counts the driver of the clock port into every arc, and the top would read hold from
the partition too optimistically.

PLL views
---------

The PLL is a black box of the clocking team. Its abstract and timing views are our
own, written by hand from its interface figures, and carry no layout of it.

Abstract
~~~~~~~~

``views/pimc_pll.lef`` is a 40 x 40 um CLASS BLOCK macro. An obstruction covers the
whole macro on every routing layer from M1 to M9, so no signal is routed over it. Its
own supply comes in on M9 straps, which the top feeds from the PLL's own bump points.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - edge
     - layer
     - place (from the macro's lower left corner)
   * - ref_clk
     - input
     - north
     - M5
     - x = 20.016 um
   * - cfg[15:0]
     - input
     - east
     - M4
     - y = 4.800 um + 0.960 um x i
   * - clk_out
     - output
     - east
     - M4
     - y = 25.008 um
   * - lock
     - output
     - east
     - M4
     - y = 29.808 um
   * - VDD_PLL
     - supply
     - strap
     - M9
     - x = 8.0 to 9.6 um
   * - VSS_PLL
     - ground
     - strap
     - M9
     - x = 30.4 to 32.0 um

The reference pin faces ref_clk on the north edge of the die. The other pins face east,
towards the clock root and the north channel, which carries the core clock trunk and
the PLL control registers' wiring. clk_out sits between lock and the configuration
pins, about 5 um from either, to keep it clear of the slow signals.

Liberty
~~~~~~~

``views/pimc_pll_ss.lib``, ``pimc_pll_tt.lib`` and ``pimc_pll_ff.lib`` have the same
pins as the abstract. Their operating conditions carry the kit's names and voltages,
so that the sign-off pairs each view with its corner.

.. list-table::
   :header-rows: 1

   * - view
     - operating conditions
     - voltage
     - temperature
     - leakage
   * - SS
     - PVT_0P63V_100C
     - 0.63 V
     - 100 C
     - 14 nW
   * - TT
     - PVT_0P7V_25C
     - 0.70 V
     - 25 C
     - 2 nW
   * - FF
     - PVT_0P77V_0C
     - 0.77 V
     - 0 C
     - 3 nW

Each cfg bit has a setup arc of 200 ps and a hold arc of 150 ps to the rising edge of
ref_clk, at every corner and slew. clk_out is an output with no arc, since core_clk is
created on it, and lock is an output with no arc, since it is asynchronous. The cell's
area is 1600 um2. VDD_PLL and VSS_PLL are its power and ground pins, and every signal
pin is related to them.

Checks
------

The constraints are held to the specification's limits by the sign-off's early run,
``signoff run signoff/LEVEL.toml --early FILE``, which reads every mode at every
corner with ideal clocks. Slack is not judged there, so the window of core_clk_out,
the hold of the PLL's configuration pins and the port budgets against the real mean
arrival are first checked by a whole run on a routed layout.

.. list-table::
   :header-rows: 1

   * - level
     - early run on the synthesis netlist
     - early run on the placed DEF (``results/3_place.def``)
     - crossings on the placed DEF (``--only crossings -D stage=3_place``)
   * - pimc_lane
     - partial, nothing failed
     - partial, nothing failed
     - pass
   * - pimc_ref
     - partial, nothing failed
     - partial, nothing failed
     - pass
   * - pimc_top
     - partial, nothing failed
     - partial, nothing failed
     - pass

Before the clock tree the configuration pins of the PLL miss their 150 ps of hold by
about 85 ps at SS in a timing of the top's synthesis netlist with ideal clocks, since
the pins sit one flop and one inverter from ref_clk. The tree normally clocks those
flops later than the PLL's own reference pin, which helps, and the layout must repair
what remains.
