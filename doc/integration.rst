=================
Integration notes
=================

This page is for you if you place t2_comb_demap in a chip. It lists the views that the block hands off,
how to connect its supplies, clocks, resets, ring and scan, and the limits that the block relies on the
rest of the chip to keep. The port-level behaviour is in the interface description. Every figure below
comes from the release run r18, whose record is "r18: release 1.5 sign-off, metal-only ECO of the SRAM
enables" under ``runs/``, unless another run is named.

Release 1.6 adds a 135 MHz speed grade beside the 120 MHz block, release 1.7 a derivative whose pair
buffer holds 1024 pairs, and release 1.8 a metal-only change of release 1.5 that keeps every LLR within
[-31, 31]; the sections below say what differs for each. The grade's figures come from run r20, "r20:
release 1.6 sign-off, the 135 MHz speed grade", the derivative's from run r23, "r23: release 1.7 sign-off,
the 1024-pair derivative", and release 1.8's from run r24, "r24: release 1.8 sign-off, symmetric LLR clamp
by spare cells". Everything else on this page is the 120 MHz block of release 1.5.

Release 1.8: every LLR within [-31, 31]
=======================================

Release 1.8 is release 1.5's layout with one more metal-only change: an LLR that release 1.5 gives as -32
is given as -31, so that your LDPC decoder can take every LLR as a sign and a 5-bit magnitude. For you:

* LLR range: [-31, 31] on every field of ``llr_data``; every other value and bit, the bits at and above 2M
  (0), the other outputs, the latencies of 11, 14 and 15 cycles and the throughput are release 1.5's. The
  135 MHz grade and the 1024-pair derivative still give -32 (interface specification, section Return
  stream): do not feed such a decoder from them.
* Views: the LEF abstract and the two timing models are under ``views/release-1.8`` (cell and libraries
  named as release 1.5's), and ``make eco-llr-views`` builds the netlist, parasitics and constraints. The
  LEF abstract equals release 1.5's in its pins, pin shapes and outline and differs only in obstruction
  shapes over the rerouted wires. The timing models have the same arcs; the largest change is the
  clock-to-output time of ``llr_valid``, 15 ps longer at the slow corner and 6 ps at the fast one.
* Base layers: every cell, its place and the fill are release 1.5's (and release 1.4's), so a chip with
  those base layers takes release 1.8 by its metal layers alone. 48 spare gates near the east edge are now
  in use.
* Power: 109.31 mW estimated on the workload, 0.08 mW above release 1.5; the sign-off command gives 98.65
  mW and understates the SRAMs as for release 1.5.
* Model: the reference model gives release 1.8's LLRs with the symmetric clamp (``--clamp symmetric``;
  model/README.rst says how to select it). Its default stays release 1.5's.
* Scan chains, memory test and test patterns are release 1.5's.

The 1024-pair derivative (release 1.7)
======================================

A receiver whose channel estimates can arrive up to 1023 pairs after their cells takes
t2_comb_demap_pb1024 in place of the 120 MHz block. It is not a drop-in: it has its own cell, outline and
pin positions.

What stays the same:

* The ports by name, direction and width, and the side of each interface: ``cin_``, ``ein_`` and ``ret_``
  on the west edge, ``cmb_`` and ``llr_`` on the east edge, the clock, reset, ring, scan and memory test
  pins on the north edge, with the VDD and VSS straps on TopMetal2.
* The function of release 1.5 at 120 MHz, the latencies of 11, 14 and 15 cycles, the throughput, the modes,
  the register ring at 20 MHz, scan shift at 25 MHz with eight chains, and the port budgets in nanoseconds.
  One frame timing design serves both chips.
* Every limit of the 120 MHz block but the outline.

What differs, and what you do:

* The pair stream's lead. The estimator may run its two sub-streams up to 1024 pairs apart, against 512.
  A beat that would make the lead exceed 1024 pairs is an overrun, as at 512, and so is dropped with
  OVERRUN. Because the 12-bit ``seq`` circle holds only four such leads, a beat 1,536 to 2,559 numbers past
  the other sub-stream's frontier restarts both sub-streams (RESTART), where the 120 MHz block would flag an
  overrun; the interface specification, section Pair stream, gives every rule at both depths. A stream that
  keeps the contract never meets either case.
* The memory test takes 45,060 cycles (375.5 us at 120 MHz), against 22,532; ``mbist_done`` rises 45,060
  cycles after the start's edge.
* Cell and views. The cell is ``t2_comb_demap_pb1024`` in the netlist, GDS, LEF and Liberty, with libraries
  ``t2_comb_demap_pb1024_slow`` and ``t2_comb_demap_pb1024_fast``; the LEF and Liberty are committed under
  ``views/pb1024/``, and ``make GRADE=pb1024 gds views`` builds the GDS, netlist, parasitics and
  constraints under ``build/pb1024``.
* Outline and pins. The die is 2870.40 um by 1443.96 um (4,144,743 um2, inside the 4,180,000 um2 reserved),
  with the core 9.6 um inside it at the west and east edges and 7.56 um at the south and north. The pins
  keep their sides and their order along each side, at positions spread over the longer edges; take them
  from the LEF.
* Timing models. The clock tree arcs give the insertion delay of ``clk`` at an input transition of
  0.174 ns as 0.77 ns early and 1.67 ns late at the slow corner, 0.37 and 0.81 ns at the fast one. At the
  registers (``make GRADE=pb1024 check-clocks``): 1.528 ns mean at the slow corner (1.435 to 1.614 ns,
  skew 0.179 ns) and 0.690 ns at the fast one (0.658 to 0.742 ns, skew 0.084 ns); ``ring_clk`` 0.713 and
  0.332 ns. Balance your clock to these.
* Scan chains. The chains keep their ports; their order and lengths are the derivative's (847 to 849 flops
  on chains 0 to 6, 163 on chain 7): generate the test patterns from the derivative's netlist.
* Power. On the workload at 120 MHz the derivative draws an estimated 119.5 mW at 1.2 V and 25 C, about
  100 mA (registers 41.4 mW, other logic 31.9, SRAMs 34.7 estimated, clock network 11.4), against release
  1.5's 109.2 mW; the 1024x32 SRAMs take more energy for each clock edge than the 512x32. The sign-off
  command's own figure is 104.9 mW, which understates the SRAMs as for release 1.5. No limit is set. Its
  static IR drop is 0.08 % of the supply with ideal supplies at its pins.
* Memories. The five SRAMs are RM_IHPSG13_2P_1024x32_c2_bm_bist. A memory test pattern for the 512-word
  block does not fit the derivative.

The 135 MHz speed grade (release 1.6)
=====================================

A chip that runs the core clock at 135 MHz (7.407 ns) takes the grade t2_comb_demap_135 in place of the
120 MHz block. The grade is a drop-in.

What stays the same:

* The cell name (``t2_comb_demap``), the die of 2462.40 um by 1239.84 um, every signal pin by name,
  direction, layer, shape and place, the VDD and VSS straps on TopMetal2, and the ports. ``make GRADE=135
  grade-lef-check`` compares the grade's LEF abstract with release 1.5's: outline, macro and foreign names,
  each pin's direction, use, layers and shapes, the supply pins. It does not compare the antenna figures,
  which follow the routing (226 of the 300 pins have other figures, 6 of them another gate area, at most
  twice release 1.5's), nor the obstructions.
* The function, bit for bit: release 1.5's RTL with the SRAM enable patch; the latencies of 11, 14 and 15
  cycles; the modes, the register ring at 20 MHz and scan shift at 25 MHz; the port budgets in nanoseconds
  (pair and estimate inputs 3.75 ns, return inputs 4.5 ns, outputs 3.3 ns from the mean clock arrival at
  the registers).

What differs, and what you do:

* Timing models. Use ``views/grade-135/t2_comb_demap_slow.lib`` and ``_fast.lib`` (libraries
  ``t2_comb_demap_135_slow`` and ``t2_comb_demap_135_fast``, cell ``t2_comb_demap``); every arc is the
  grade's own. The clock tree arcs give the insertion delay of ``clk`` at an input transition of 0.174 ns
  as 0.75 ns early and 1.50 ns late at the slow corner, 0.35 and 0.68 ns at the fast one. At the
  registers (``make GRADE=135 check-clocks``): 1.343 ns mean at the slow corner (1.273 to 1.428 ns, skew
  0.155 ns) and 0.590 ns at the fast one (0.556 to 0.624 ns, skew 0.068 ns); ``ring_clk`` 0.745 and
  0.341 ns. Balance your clock to these, not to release 1.5's.
* The grade's layout, netlist and parasitics are its own: ``make GRADE=135 gds views`` builds them under
  ``build/g135`` (``pnr/6_final.gds``, ``views/t2_comb_demap.v``, ``views/t2_comb_demap_{slow,typ,fast}.spef``,
  ``views/t2_comb_demap_func.sdc`` with the core clock at 7.407 ns). The LEF abstract is committed as
  ``views/grade-135/t2_comb_demap.lef``, equal to release 1.5's in what the comparison above covers.
* Scan chains. The eight chains keep their ports, but their order and lengths are the grade's (848 or 849
  flops on chains 0 to 6, 163 on chain 7): generate the test patterns again from the grade's netlist.
  Shift stays at 25 MHz (setup slack 5.99 ns, hold 0.111 ns at the worst corners).
* Power. On the workload at 135 MHz the grade draws an estimated 121.7 mW at 1.2 V and 25 C, about 101 mA
  (registers 46.1 mW, other logic 35.4, SRAMs 28.7 estimated, clock network 11.6); release 1.5's 109.2 mW
  scaled to 135 MHz is 122.9 mW. The sign-off command's own figure is 109.7 mW, which understates the
  SRAMs as for release 1.5 (section Supplies and power). Its static IR drop is 0.09 % of the supply with
  ideal supplies at its pins.
* Timing closure. The grade meets 7.407 ns at the slow corner with a setup slack of 0.271 ns and hold at
  every corner with 0.111 ns; the SRAM's read at 7.407 ns rests on the SRAM's Liberty alone, since the
  kit's datasheet gives no minimum cycle (specification, section 135 MHz speed grade).

What changed in release 1.5
===========================

Release 1.5 is release 1.4's routed layout with one metal-only change: each SRAM's functional ``A_WEN``
follows its write enable and ``B_REN`` its read enable, where release 1.4 tied both to 1. For you:

* No port, pin, outline, supply strap or timing arc changed. The LEF abstract differs from release 1.4's
  only in obstruction shapes over the 21 rerouted wires; the timing models have the same arcs, within
  1 ps of the routed block at every port timed. Replace release 1.4's views with these; nothing else in
  your integration changes.
* The SRAMs draw less power when idle: about 0.25 mW less on the workload (section Supplies and power).
* The base layers (every cell, its place and the fill) are release 1.4's, so a chip that has release 1.4's
  base layers can take release 1.5 by its metal layers alone.

Views
=====

``make eco-gds eco-views`` builds every view of release 1.5 from the committed sources under ``build/``
(release 1.4's layout first, then the ECO on it). The LEF abstract and the two timing models are also
committed under ``views/``; each starts with a line that names the script and the run that wrote it, and
the sign-off command holds the committed copies to the rebuilt ones. Release 1.4's views stand under
``views/release-1.4``. The GDS, the netlists and the parasitics are not committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``build/eco/pnr/6_eco.gds``
     - Layout with the kit's cells and SRAMs merged in.
   * - ``views/t2_comb_demap.lef``
     - Abstract: outline 2462.40 um by 1239.84 um, pins, supply straps and obstructions.
   * - ``build/eco/views/t2_comb_demap.v``
     - Routed netlist with scan stitched.
   * - ``views/t2_comb_demap_slow.lib``, ``views/t2_comb_demap_fast.lib``
     - Timing models at 1.08 V 125 C and 1.32 V -40 C, each written in a session with that corner alone.
   * - ``build/eco/views/t2_comb_demap_{slow,typ,fast}.spef``
     - Parasitics of the routed block, one file a corner.
   * - ``build/eco/views/t2_comb_demap_func.sdc``, ``build/eco/views/t2_comb_demap_shift.sdc``
     - Constraints of the two modes as the block was closed.
   * - ``model/`` (package ``t2model``)
     - The bit-exact Python model; the README says how to install it and run it on a vector file.

Using the timing models
-----------------------

The models are written from the functional constraints without the ports' driving cells, so that no arc
carries the driver's delay twice when your chip-level analysis adds its own. Time the block with its clocks
propagated: the models' clock tree arcs give the insertion delay of ``clk`` (at an input transition of
0.174 ns, 0.70 ns early and 1.59 ns late at the slow corner, 0.33 and 0.72 ns at the fast one, for the
rising edge). The early figure is the earliest clock pin of the tree (SRAM P0 is clocked at 0.67 ns at the
slow corner in ``make check-clocks``, ahead of its capture flops); the earliest register is clocked at
1.33 ns. Their
setup and hold constraints already hold the block's on-chip variation derates of 5 %; their clock to output
arcs hold none, so give your analysis the same 5 % cell and net derates as the block's constraints, which
leave the constraint arcs unchanged.

``make check-views`` times a few ports of each interface both ways, the routed block with its
parasitics and a top with one instance of the model, under the same constraints (ideal clocks at the
clock ports, propagated; inputs launched and outputs captured at 0 ns; a transition of 0.174 ns; 10 fF on
each output; 5 % derates). In run r18 every figure of the models lies within 1 ps of the routed block's
at both corners, at every port timed, the ring and memory test ports among them (``make eco-check-views``
on the ECO layout; ``make check-views`` on release 1.4's). The tables are written to
``build/eco/checks/views``. ``make check-views-case`` shows the comparison failing when the fast model is
handed over for the slow corner.

Outline and pins
================

The die is 2462.40 um by 1239.84 um (3,052,982 um2), with the core 9.6 um inside it at the west and east
edges and 7.56 um at the south and north. Signal pins stand on three edges, each side facing the block it
connects to:

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Edge
     - Pins
     - Layer
     - Ports
   * - West
     - 151
     - Metal3
     - The estimator's pair stream (``cin_*``, ``ein_*``) and the deinterleaver's return stream (``ret_*``)
   * - East
     - 115
     - Metal3
     - Combined cells to the deinterleaver (``cmb_*``) and LLRs to the LDPC decoder (``llr_*``)
   * - North
     - 32
     - Metal2
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the ring (``ring_si``, ``ring_upd``, ``ring_so``),
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, the memory test (``mbist_start``,
       ``mbist_done``, ``mbist_fail[4:0]``)

The south edge has no pins. Signals use Metal1 to Metal5 only.

Supplies and power
==================

The block has one supply, VDD, and one ground, VSS. Each is a pin of twelve horizontal TopMetal2 straps,
8 um wide and 2443.20 um long, at a pitch of 100 um; a VSS strap lies 42 um below each VDD strap. Your grid
joins them from above or by abutment. Below them the block has vertical TopMetal1 straps (4 um at a 75 um
pitch) down to the Metal1 rails, and Metal5 straps over each SRAM to its Metal4 supply pins. TopMetal1 and
TopMetal2 over the block carry only its own straps.

TopMetal2 lines wider than 5 um must keep 5 um from their neighbours over any run of more than 50 um. The
block's own straps keep 42 um (``make eco-check-tm2-spacing`` in run r18: 24 shapes, all wider than 5 um, none
closer than 5 um), and your straps next to the block's must keep the 5 um too.

On the workload the block draws an estimated 109.2 mW at 1.2 V and 25 C (release 1.4: 109.5 mW). Of
this, the registers take 41.4 mW, the combinational logic 31.2 mW, the five SRAMs an estimated 25.7 mW and
the clock network 10.8 mW; the memory test's controller, idle, draws 0.05 mW. The SRAMs' figure is release
1.4's measured 26.0 mW less 0.25 mW of idle-edge energy that release 1.5 saves, both from the SRAM's
Liberty. The sign-off command's own analysis gives 98.6 mW for release 1.5: it takes each SRAM's MEN and
WEN (or REN) as independent signals, though they are now one net, and so leaves out part of every access's
energy. Budget your supply with the estimate. A memory test draws more while it runs: every SRAM is written or read in
every cycle, which the workload figure does not include. Its static IR drop is 0.78 mV, 0.065 % of the
supply, measured with ideal supplies at its TopMetal2 pins. The 3 % of the specification is shared between
the block and your grid: the block uses 0.07 points of it and leaves the rest to the chip's grid and
package, which this project has not analysed.

Clocks and resets
=================

``clk`` (120 MHz) and ``ring_clk`` (20 MHz) enter at the north edge and are asynchronous to each other.
At the registers (``make eco-check-clocks`` in run r18; the clock tree is release 1.4's):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12

   * - Clock
     - Corner
     - Registers
     - Mean insertion
     - Earliest to latest
     - Skew
   * - ``clk``
     - slow
     - 5,928
     - 1.417 ns
     - 1.330 to 1.518 ns
     - 0.188 ns
   * - ``clk``
     - fast
     - 5,928
     - 0.620 ns
     - 0.585 to 0.659 ns
     - 0.074 ns
   * - ``ring_clk``
     - slow
     - 163
     - 0.676 ns
     - 0.669 to 0.681 ns
     - 0.012 ns
   * - ``ring_clk``
     - fast
     - 163
     - 0.305 ns
     - 0.301 to 0.308 ns
     - 0.007 ns

The five SRAMs are clocked 0.67 to 1.29 ns after ``clk`` at the slow corner, ahead of the flops that
capture their read data; each SRAM's four clock pins (functional and BIST) hang on one net. Port budgets count from the mean arrival at the registers, and the timing models
carry that insertion delay, so time the block's ports from the models rather than from an ideal clock.

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer on their
own clock. The core reset goes from its one synchronizer to every reset pin of the ``clk`` domain through
a planned buffer tree, so that the whole domain leaves reset on the same clock edge (the specification,
sections Resets and Clocking). Hold ``rst_n`` low for at least two ``clk`` cycles and ``ring_rst_n`` for
at least two ``ring_clk`` cycles. If ``rst_n`` rises in cycle r, the first beat that the block accepts is
one in cycle r+2. Beats in the cycles before are dropped. The resets need no timing relation to either
clock; the functional constraints bound their paths inside the block to 8.333 ns.

Register ring
=============

The ring master shifts 141 bits per update and holds ``ring_upd`` high for at least two ``ring_clk``
cycles. The first bit that ``ring_so`` shows after an update is the ``configured`` bit, followed by the
eight flags and then the configuration, as the interface description gives. To be sure that a
configuration is in force, confirm each update by the ``configured`` bit in the status that the next
update loads, and repeat the update when that bit reads 0. After a ring reset, repeat the last update.

Scan
====

The block has full scan with mux-D flops in eight chains: chains 0 to 6 on ``clk`` with 846 or 847 flops
each, and chain 7 on ``ring_clk`` with 163 flops (``make eco-scan-flush`` in run r18 shifts a pattern
through each chain of the final netlist and reads it back). ``scan_in[i]`` and ``scan_out[i]`` are the
ends of chain i. In scan shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 25 MHz or
slower: the shift mode is closed at 40 ns, with a setup slack of 6.642 ns and a hold slack of 0.080 ns at
the worst corners. Leave scan with ``rst_n`` low until ``test_mode`` has fallen (section Memory test). ``scan_en`` opens every clock gate, and ``test_mode`` passes both resets straight to
the flops.

Memory test
===========

The block tests its five SRAMs itself, at speed on ``clk``, with the controller of the specification,
section Memory test. It writes through each macro's port A and reads through port B, using the macros'
own BIST ports, so the functional SRAM paths are those of release 1.2, but for release 1.5's ``A_WEN``
and ``B_REN``, which follow the port enables.

How to run it, in the functional mode (``scan_en`` = 0, ``test_mode`` = 0) with ``clk`` at up to 120 MHz:

#. Release ``rst_n``. Hold the pair and return streams idle; the LLR and combined-cell outputs carry
   nothing useful from the start of the test until the next ``rst_n``.
#. Drive ``mbist_start`` low for at least one cycle, then high. A rise starts the test; a level held high,
   a start held across ``rst_n`` and a start during a running test do nothing.
#. Wait 22,532 cycles (187.8 us at 120 MHz): with ``mbist_start`` high first in cycle k, ``mbist_done``
   reads 1 from cycle k+22,533 on. Read ``mbist_fail[4:0]``: bit 0 P0, 1 P1, 2 E0, 3 E1, 4 E2 (the five
   SRAMs of the specification, section Floorplan). A 1 marks a macro that read a wrong word at least once.
#. Assert ``rst_n``, then load the configuration on the register ring again, before functional use.
   ``rst_n`` clears ``mbist_done`` and the flags, and returns the configuration to its reset values.

To leave scan, hold ``rst_n`` low until ``test_mode`` has fallen, so that a state shifted into the
controller cannot start a test. While ``scan_en`` or ``test_mode`` is 1 the macros' BIST enables are held
at 0.

What it covers: March C- (stuck-at, transition, address decoder faults, and coupling faults between words
and between adjacent bits of a word) on two data backgrounds, solid and checkerboard, over all 512 words of
each macro, and the bit mask (every bit both written under an enabled mask bit and held at each value under
a disabled one). What it does not cover: data retention (there is no pause), faults that only another
background shows, coupling between bits of one word an even distance apart (half missed), faults of the
two ports' relative timing, and the macros' functional pins and their wiring from the pair buffer, which
only functional traffic exercises; scan reaches the flops at the SRAMs' pins, not the arrays. The result is
pass or fail for each macro: the failing address and bit are not reported.

The ports ``mbist_start``, ``mbist_done`` and ``mbist_fail`` are on the north edge beside the scan ports,
registered at the pins and timed like the other north ports of ``clk`` (input 3.75 ns, output 3.3 ns).

Limits that the block relies on
===============================

* Valid-only streams. No port can refuse a beat, so the estimator and the deinterleaver must keep to the
  stream contracts of the interface description, in particular the lead of at most 512 pairs between the
  two pair sub-streams and the end-of-block beat right after a channel's last cell.
* Estimate range. Keep \|h1\|^2 + \|h2\|^2 below 2^20 (site estimates up to about 1,024 in magnitude).
  Above that ``cmb_gain`` saturates at 4095 while ``cmb_i`` and ``cmb_q`` keep their scale, and the
  demapper's LLRs no longer match the cells.
* Noise scale. The ring's noise scale is 1/sigma^2 of the channel in the units of the specification,
  section on the demapper, and sets the LLRs' scale. A scale of 0 gives LLRs of 0, which is also the value
  after ``rst_n`` until a configuration is loaded.

What the block does not provide
===============================

* The planned size. The block has 61,349 logic cells at synthesis and 69,787 as placed (962 of them spare
  cells), against the requirements' estimate of about 32,000 (under the locked ceiling of 64,000 at
  synthesis); the die above is what they need. The specification, section Sizes and margins, gives the count by unit.
* Exact center agreement. The demapper's center equals the exhaustive nearest point in 99.989 % (QPSK),
  99.80 % (16-QAM), 98.84 % (64-QAM) and 97.58 % (256-QAM) of the model's symbols, against the 99.9 % aimed
  at. No LLR whose exhaustive value has a magnitude of 4 or more changes sign.
* Exact LLR magnitudes. Over the model's grid 0 to 0.28 % of the used bits come out more than 2 steps
  above the exhaustive max-log search, and at most 0.001 % more than 2 steps below it (specification,
  section LLR).
* Fill. The GDS holds no metal or active fill, and the kit's density rules were not checked on it (the
  sign-off command's DRC runs without them). The chip's fill step has to fill over the block's area as
  over the rest of the die, keeping clear of the block's shapes.
* A memory test with retention or diagnosis. The test has no pause, so it finds no retention fault, and it
  reports pass or fail for each SRAM, not the failing address or bit (section Memory test).
* The kit's extra DRC rules ran once on the release layout, in a run of their own: 862 rules, no marker
  (run record r18).

The README lists these with their figures and reasons.
