=================
Integration notes
=================

This page is for you if you place t2_comb_demap in a chip. It lists the views that the block hands off,
how to connect its supplies, clocks, resets, ring and scan, and the limits that the block relies on the
rest of the chip to keep. The port-level behaviour is in the interface specification. Every figure below
comes from release 1.9's run r25, whose record is under ``runs/``, unless another source is named.

Release 1.9 has one RTL for three blocks, each laid out anew from it: t2_comb_demap at 120 MHz, the 135 MHz
speed grade t2_comb_demap_135 of release 1.6, and the derivative t2_comb_demap_pb1024 of release 1.7, whose
pair buffer holds 1024 pairs. The sections on the grade and the derivative say what differs for each, and
everything else on this page is the 120 MHz block. Releases 1.5 and 1.8 were metal-only changes of release
1.4's layout: release 1.5 drove the SRAMs' ``A_WEN`` and ``B_REN`` from the port enables, and release 1.8
kept every LLR within [-31, 31]. Release 1.9's RTL holds both changes, so release 1.9 supersedes them.
Their ECO stages stay in ``eco/`` and run at commit 661f15b.

Release 1.9: what changes for you
=================================

Each block is a drop-in for the release that it replaces, with the same ports, the same latencies of 11, 14
and 15 cycles and the same throughput. For you:

* Flags. A status shows the flags that the previous update's load took, so a read of the flags takes two
  updates (section Register ring). In release 1.8 a status showed the flags at its own update's sample, and
  an event between that sample and the load could be cleared unseen.
* Rounding. The demapper rounds half up at three narrowings that earlier releases truncated: the residual, the
  LLR scale's mantissa and the shifted cost differences (specification, section Fixed-point formats).
  On the workload vector set 3.3 % of the used LLRs differ from release 1.8's, each by one step.
* LLR range. Every LLR of all three blocks lies within [-31, 31], so any of them can feed an LDPC decoder
  that takes each LLR as a sign and a 5-bit magnitude. The grade and the derivative gave -32 before.
* Outline and pins. The 120 MHz block and the grade keep release 1.8's outline of 2462.40 um by 1239.84 um,
  its pins and its pin shapes. The derivative keeps release 1.7's outline of 2870.40 um by 1443.96 um, pins
  and pin shapes. A comparison of each new LEF abstract with that release's (``scripts/compare_lef.py``)
  finds the outline, the pins and their shapes equal; the obstructions and the antenna figures follow the
  new routing.
* Layout. Each block is a new layout with new base layers, so a chip must take the whole GDS, not its metal
  layers alone, and every other view with it (section Views). Time the block again with the new timing
  models, whose clock insertion delays are the new clock trees'.
* Scan. The eight chains keep their ports, but their order is each new layout's own. Generate the test
  patterns again from release 1.9's netlist of the block that you take. The memory test is unchanged.
* Model. The reference model (Python package ``t2model``) gives release 1.9's LLRs and flags by default.

The 1024-pair derivative
========================

A receiver whose channel estimates can arrive up to 1023 pairs after their cells takes
t2_comb_demap_pb1024 in place of the 120 MHz block. It is not a drop-in for the 120 MHz block: it has its
own cell, outline and pin positions.

What stays the same:

* The ports by name, direction and width, and the side of each interface: ``cin_``, ``ein_`` and ``ret_``
  on the west edge, ``cmb_`` and ``llr_`` on the east edge, the clock, reset, ring, scan and memory test
  pins on the north edge, with the VDD and VSS straps on TopMetal2.
* The function of the 120 MHz block, the latencies, the throughput, the modes, the register ring at
  20 MHz, scan shift at 25 MHz with eight chains, and the port budgets in nanoseconds. One frame timing
  design serves both chips.
* Every limit of the 120 MHz block but the outline and the pair stream's lead.

What differs, and what you do:

* The pair stream's lead. The estimator may run its two sub-streams up to 1024 pairs apart, against 512.
  A beat that would make the lead exceed 1024 pairs is an overrun, as at 512, and so is dropped with
  OVERRUN. Because the 12-bit ``seq`` circle holds only four such leads, a beat 1,536 to 2,559 numbers past
  the other sub-stream's frontier restarts both sub-streams (RESTART), where the 120 MHz block would flag an
  overrun; the interface specification, section Pair stream, gives every rule at both depths. A stream that
  keeps the contract never meets either case.
* The memory test takes 45,060 cycles (375.5 us at 120 MHz), against 22,532; ``mbist_done`` rises 45,060
  cycles after the start's edge.
* Cell. The cell is ``t2_comb_demap_pb1024`` in the netlist, GDS, LEF and Liberty, with libraries
  ``t2_comb_demap_pb1024_slow`` and ``t2_comb_demap_pb1024_fast`` (section Views).
* Outline and pins. The die is 2870.40 um by 1443.96 um (4,144,743 um2, inside the 4,180,000 um2 reserved),
  with the core 9.6 um inside it at the west and east edges and 7.56 um at the south and north. The pins
  keep their sides and their order along each side, at positions spread over the longer edges; take them
  from the LEF. VDD and VSS have fourteen TopMetal2 straps each, 2851.20 um long.
* Timing models. Balance your clock to the clock tree arcs of the derivative's models.
* Power. The 1024x32 SRAMs take more energy for each clock edge than the 512x32. No power limit is set.
  The README gives the derivative's power and static IR drop.
* Memories. The five SRAMs are RM_IHPSG13_2P_1024x32_c2_bm_bist. A memory test pattern for the 512-word
  block does not fit the derivative.

The 135 MHz speed grade
=======================

A chip that runs the core clock at 135 MHz (7.407 ns) takes the grade t2_comb_demap_135 in place of the
120 MHz block. The grade is a drop-in.

What stays the same:

* The cell name (``t2_comb_demap``), the die of 2462.40 um by 1239.84 um, every signal pin by name,
  direction, layer, shape and place, the VDD and VSS straps on TopMetal2, and the ports. ``make GRADE=135
  grade-lef-check`` compares the grade's LEF abstract with the 120 MHz block's: outline, macro and foreign
  names, each pin's direction, use, layers and shapes, the supply pins. It does not compare the antenna
  figures or the obstructions.
* The function, bit for bit, and the latencies; the modes, the register ring at 20 MHz and scan shift at
  25 MHz; the port budgets in nanoseconds (pair and estimate inputs 3.75 ns, return inputs 4.5 ns, outputs
  3.3 ns from the mean clock arrival at the registers).

What differs, and what you do:

* Timing models. Use ``views/grade-135/t2_comb_demap_slow.lib`` and ``_fast.lib`` (libraries
  ``t2_comb_demap_135_slow`` and ``t2_comb_demap_135_fast``, cell ``t2_comb_demap``); every arc is the
  grade's own. Balance your clock to their clock tree arcs, not to the 120 MHz block's.
* Layout. The grade's layout, netlist and parasitics are its own, with the same file names under
  ``build/g135`` as the 120 MHz block's under ``build/`` (section Views), and its functional constraints set
  the core clock to 7.407 ns.
* Timing. The SRAM's read at 7.407 ns rests on the SRAM's Liberty alone, since the kit's datasheet gives no
  minimum cycle (specification, section 135 MHz speed grade).
* Power. The grade's goal is 126 mW on the workload at 135 MHz by the project's estimate (specification,
  section 135 MHz speed grade). The README gives its power and static IR drop.

Views
=====

Each block's views are built from the committed sources: ``make gds views`` builds the 120 MHz block's under
``build/``, ``make GRADE=135 gds views`` the grade's under ``build/g135`` and ``make GRADE=pb1024 gds
views`` the derivative's under ``build/pb1024``. The LEF abstracts and the timing models of release 1.9 are
also committed, under ``views/`` (the 120 MHz block), ``views/grade-135`` and ``views/pb1024``. Each starts
with a line that names the script and the run that wrote it, and the sign-off command holds the committed
copies to the rebuilt ones. The views of earlier releases stand under ``views/release-1.4``,
``views/release-1.7`` (the derivative) and ``views/release-1.8``. The GDS, the netlists and the parasitics
are not committed. The 120 MHz block's views are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``build/pnr/6_final.gds``
     - Layout with the kit's cells and SRAMs merged in.
   * - ``views/t2_comb_demap.lef``
     - Abstract: outline 2462.40 um by 1239.84 um, pins, supply straps and obstructions.
   * - ``build/views/t2_comb_demap.v``
     - Routed netlist with scan stitched.
   * - ``views/t2_comb_demap_slow.lib``, ``views/t2_comb_demap_fast.lib``
     - Timing models at 1.08 V 125 C and 1.32 V -40 C, each written in a session with that corner alone.
   * - ``build/views/t2_comb_demap_{slow,typ,fast}.spef``
     - Parasitics of the routed block, one file a corner.
   * - ``build/views/t2_comb_demap_func.sdc``, ``build/views/t2_comb_demap_shift.sdc``
     - Constraints of the two modes as the block was closed.
   * - ``model/`` (package ``t2model``)
     - The bit-exact Python model; the README says how to install it and run it on a vector file.

Using the timing models
-----------------------

The models are written from the functional constraints without the ports' driving cells, so that no arc
carries the driver's delay twice when your chip-level analysis adds its own. Time the block with its clocks
propagated: the models' clock tree arcs give the insertion delay of ``clk``, early and late, for the rising
edge. The early figure is that of the earliest clock pin of the tree, SRAM clock pins included, not that of
the earliest register. The setup and hold constraints of the models already hold the block's on-chip variation
derates of 5 %; their clock to output arcs hold none, so give your analysis the same 5 % cell and net
derates as the block's constraints, which leave the constraint arcs unchanged.

``make check-views`` times a few ports of each interface both ways, the routed block with its parasitics
and a top with one instance of the model, under the same constraints (ideal clocks at the clock ports,
propagated; inputs launched and outputs captured at 0 ns; a transition of 0.174 ns; 10 fF on each output;
5 % derates), and writes the tables to ``build/checks/views``. ``make check-views-case`` shows the
comparison failing when the fast model is handed over for the slow corner.

Outline and pins
================

The die is 2462.40 um by 1239.84 um (3,052,982 um2), with the core 9.6 um inside it at the west and east
edges and 7.56 um at the south and north. Signal pins stand on three edges, each side facing the
block it connects to:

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
block's own straps keep 42 um (``make check-tm2-spacing`` measures it on the GDS), and your straps next to
the block's must keep the 5 um too.

The README gives the block's power on the workload at 1.2 V and 25 C and its static IR drop, measured with
ideal supplies at its TopMetal2 pins. Budget your supply with the project's power estimate (``make power``),
not with the sign-off command's own figure. That analysis takes each SRAM's MEN and WEN (or REN) as
independent signals, though they are one net, and so leaves out part of every access's energy, which the
estimate adds back from the SRAM's Liberty. A memory test draws more while it runs: every SRAM is written
or read in every cycle, which the workload figure does not include. The 3 % IR drop of the specification
is shared between the block and your grid: the block's own drop counts against it, and the rest is left to
the chip's grid and package, which this project has not analysed.

Clocks and resets
=================

``clk`` (120 MHz) and ``ring_clk`` (20 MHz) enter at the north edge and are asynchronous to each other.
The clock tree clocks the five SRAMs no later than the flops that capture their read data, and each SRAM's
four clock pins (functional and BIST) hang on one net (specification, section Clocking). Port budgets
count from the mean arrival at the registers, and the timing models carry that insertion delay, so time the
block's ports from the models rather than from an ideal clock.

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
eight flags and then the configuration, as the interface specification gives. To be sure that a
configuration is in force, confirm each update by the ``configured`` bit in the status that the next
update loads, and repeat the update when that bit reads 0.

Each update's load takes the flags for the next update's status and clears them at the same edge. The flags
that an update shows are therefore those of the events up to the previous update's load, and a read of the
flags takes two updates: the first's load takes them, the second shows them. Every event shows in exactly
one status, and the first update after a core reset shows no flags. The ring's status synchronizers have
no reset, so an update at the first edge allowed after a ring reset already loads the core's status. After
a ring reset, repeat the last update; a flag of a status that the reset cut may then show twice (interface
specification, section Update protocol).

Scan
====

The block has full scan with mux-D flops in eight chains: chains 0 to 6 on ``clk`` and chain 7 on
``ring_clk`` (``make scan-flush`` shifts a pattern through each chain of the final netlist and reads it
back). ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. In scan shift, hold ``scan_en`` and
``test_mode`` at 1 and run both clocks at 25 MHz or slower, since the shift mode is constrained at 40 ns.
``scan_en`` opens every clock gate, and ``test_mode`` passes both resets straight to the flops. Leave scan
with ``rst_n`` low until ``test_mode`` has fallen, so that a state shifted into the memory test's
controller cannot start a test.

Memory test
===========

The block tests its five SRAMs itself, at speed on ``clk``, with the controller of the specification,
section Memory test. It writes through each macro's port A and reads through port B, using the macros'
own BIST ports, so the test adds no logic to the functional SRAM paths.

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

While ``scan_en`` or ``test_mode`` is 1 the macros' BIST enables are held at 0.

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
  stream contracts of the interface specification, in particular the lead of at most 512 pairs between the
  two pair sub-streams and the end-of-block beat right after a channel's last cell.
* Estimate range. Keep \|h1\|^2 + \|h2\|^2 below 2^20 (site estimates up to about 1,024 in magnitude).
  Above that ``cmb_gain`` saturates at 4095 while ``cmb_i`` and ``cmb_q`` keep their scale, and the
  demapper's LLRs no longer match the cells.
* Noise scale. The ring's noise scale is 1/sigma^2 of the channel in the units of the specification,
  section Demapper arithmetic, and sets the LLRs' scale. A scale of 0 gives LLRs of 0, which is also the value
  after ``rst_n`` until a configuration is loaded.

What the block does not provide
===============================

* The planned size. The block has about twice the requirements' estimate of about 32,000 standard cells,
  under the locked ceiling of 64,000 at synthesis; the die above is what they need. The specification,
  section Sizes and margins, gives the count by unit.
* Exact center agreement. The demapper's center equals the exhaustive nearest point in 99.989 % (QPSK),
  99.80 % (16-QAM), 98.84 % (64-QAM) and 97.58 % (256-QAM) of the model's symbols, against the 99.9 % aimed
  at. No LLR whose exhaustive value has a magnitude of 4 or more changes sign (specification, section
  Center search accuracy).
* Exact LLR magnitudes. Over the model's grid 0 to 0.28 % of the used bits come out more than 2 steps
  above the exhaustive max-log search, and at most 0.001 % more than 2 steps below it (specification,
  section LLR).
* Fill. The GDS holds no metal or active fill, and the kit's density rules were not checked on it (the
  sign-off command's DRC runs without them). The chip's fill step has to fill over the block's area as
  over the rest of the die, keeping clear of the block's shapes.
* A memory test with retention or diagnosis (section Memory test).

The README lists these with their figures and reasons.
