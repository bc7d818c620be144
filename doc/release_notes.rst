=============
Release notes
=============

These notes keep what each release of t2_comb_demap changed, how it was signed off and what was open at
that release, newest first. The README gives the current figures and how you build and sign off the block.

Release 1.9
===========

Release 1.9 is the commit whose message begins "Release 1.9". It changes the RTL for two faults and lays out
the 120 MHz block, the 135 MHz grade and the 1024-pair derivative anew from it (run record r25).

* Flags. An update's load cleared the flags that its status, sampled two ring_clk edges before the update
  edge, showed set, so an event of an already set flag between that sample and the load (1 to 13 clk edges
  at 120 MHz) was cleared unseen. The load now takes the flags into eight status flags and clears them at
  the same edge, and the ring's status reads the status flags: every event shows in exactly one status, that
  of the update after the load that took it, and reading the flags takes two updates. The status
  synchronizers have no reset, so that the first update after a ring reset shows the flags that the core
  holds (design review, case 11-1).
* Rounding. The residual r, the LLR scale's mantissa f (a carry to 256 gives 128 and e + 1) and the shifted
  cost differences t and u truncated; they now round half up, and a bit on q rounds its signed value half up
  as a bit on p does (case 11-3).
* One RTL. ``rtl/`` holds release 1.5's SRAM enables and release 1.8's LLR range, so the grade and the
  derivative give every LLR within [-31, 31] too. The ECO stages of releases 1.5 and 1.8 are out of the
  build and CI; they run at commit 661f15b.
* Drop-in. Each layout keeps the outline and signal pins of the release it replaces (release 1.8's for the
  120 MHz block and the grade, release 1.7's for the derivative), read from their committed abstracts; the
  base layers are new.
* Documents: nine statements and gaps of the specifications corrected (the commit message of the documents
  lists them), and the eleventh design review.

Tests: the vector sets ``flag_after_sample`` and ``rounding_cases`` fail on release 1.8's RTL and pass on
release 1.9's; every vector set was generated again from the reference model, the bench passes all 20 sets
and the derivative's 19, and the model's tests pass (484, 3 expected failures). The sign-off figures are in
the README and run record r25.

What is open in release 1.9
---------------------------

The README lists the open items. New with this release: case 11-2 (after a ring reset that cuts an update,
a flag may show twice) and case 11-6 (the load can come a cycle later than the interface specification's
aligned case where the request's wire is long), both stated in the interface specification; the grade's
setup slack of +0.048 ns on an SRAM read path.

Release 1.8
===========

Release 1.8 is commit 45b8f78, whose message begins "Release 1.8". It gives an LLR that release 1.5 gives as -32
as -31, so that every LLR lies in [-31, 31] and the chip's LDPC decoder can take each as a sign and a 5-bit
magnitude; nothing else changes. The change is a metal-only ECO on release 1.5's routed layout, the first
that uses the spare cells of release 1.3: for each of the eight LLR fields one cluster's NOR2, AOI21, NAND2,
two inverters and OAI21 form b0' = b0 | (b5 & ~(b4 | b3 | b2 | b1)) at the field's bit-0 register. The stage
``eco/llr_clamp.tcl`` finds the registers behind the ``llr_data`` ports, their D nets and the free spare
cells by query, chooses the clusters so that the longest distance is shortest (280.9 um; four of the eight
fields have no cluster nearer than 233 um, since the registers stand at the east edge), connects the gates
between incremental global routes and routes the 120 changed nets again. The RTL change
(``eco/dm_llr_symmetric.patch``) sits at the same registers' inputs, and the testbench change
(``eco/t2_comb_demap_tb_llr.patch``) fails on any LLR of -32; both are applied to copies, so make still
rebuilds releases 1.4 and 1.5 byte for byte. The reference model takes the clamp as a setting, every earlier
vector file is unchanged, and twins of the twelve release vector sets that reach -32 and a saturation
scenario with -32 in every field of every constellation test the change. The plan is in the specification,
section "Release 1.8: symmetric LLR clamp by spare cells", and its review in the design review, section
Tenth review.

The sign-off run r24 gives **SIGNOFF PASS** on the configuration t2_comb_demap-eco-llr (31 checks passed;
levels, faults and record not applicable): the frozen check keeps release 1.5's base layers, placement,
ports, pins, outline and clock tree with no cell added, removed, resized or moved (122 nets rerouted);
setup +0.650 ns and hold +0.080 ns as in release 1.5; latencies 11, 14 and 15 cycles; 98.65 mW by the
sign-off command and 109.31 mW by the project's estimate, 0.08 mW above release 1.5. The 48 register
inputs of ``llr_data`` lose at most 1.263 ns of setup slack and keep at least +4.861 ns, and their hold
slack grows. Every own check of release 1.5's ECO layout passes, with the spare cell check now telling used
cells from free ones, the equivalence proof refusing a layout with one field on the old clamp, the LEF
abstract equal to release 1.5's, and the timing models within 15 ps of release 1.5's. The views are under
``views/release-1.8``. ``signoff run ... --release`` also passes on releases 1.4 and 1.5, the grade and the
derivative, and a fresh clone of the release commit rebuilt and signed off all five with ``make signoff``
in 142 minutes, their layouts byte for byte those of the project's build but for the GDS date records (run
record r24).

What is closed and what is open in release 1.8
----------------------------------------------

Closed: the symmetric clamp on release 1.5's layout with its patches, stage, configuration, views, bench,
vectors, checks and bad cases; the derivative's extra DRC rules (run record r23); the mutant figure and the
worst paths of run record r23; a README of one line for each open item.

Open:

* The 135 MHz grade and the 1024-pair derivative keep [-32, 31]: neither may feed a decoder that takes a
  sign and a 5-bit magnitude until ``eco/llr_clamp.tcl`` has been applied to its layout and signed off. The
  stage takes its start and output from ``ECO_LLR_START`` and ``ECO_LLR_OUT`` for that; the grade's and the
  derivative's own patches, configurations and benches do not exist yet (design review, case 10-3).
* Spare cells after release 1.8: every logic cell still has a cluster within 150 um, counting the eight
  used clusters, but the nearest cluster with every gate free is 471 um from the east edge, where the
  ``llr_data`` registers stand. ``make eco-llr-check-spares`` reports this and does not judge it; a
  metal-only release cannot add spare cells (case 10-6).
* Coupling between release 1.8's new wires, bundles of six nets of 280 to 430 um, is not analysed: the
  extraction gives no coupling capacitance. The changed pins keep at least 4.86 ns of setup slack and
  0.249 ns of hold slack (run r24; case 10-12).
* Release 1.8's mutant draws left the function ``symmetric`` unmutated (the default draw and the review
  draws with seeds 2 and 3); the bad cases, release 1.5's RTL failing on release 1.8's vectors, show that the
  vectors depend on it. Of the review draws' four survivors, in frozen RTL outside the change, the vector set
  eco_llr_mbist_late_alias catches one; the three others change no output in functional operation, by
  arguments whose exhaustive checks and proof ran outside the repository (specification, section Test plan;
  tests/cases/README.rst).
* The derivative's SRAM cycle at 8.333 ns rests on the Liberty's access time of 7.41 to 7.71 ns at the slow
  corner, since the kit's datasheet gives no minimum cycle. Its extra DRC rules passed after release 1.7
  (862 rules, 0 markers; run record r23).
* The derivative's scan chains and memory test differ from release 1.5's (45,060 cycles), so its test
  patterns are its own.
* tool: the sign-off command's power analysis takes each SRAM's MEN and WEN (or REN) as independent
  signals, though the ECO and the derivative's wrapper put them on one net. It gives 98.57 mW for release
  1.5, 109.71 mW for the grade and 104.85 mW for the derivative, where the estimates of ``make eco-power``,
  ``make GRADE=135 grade-power`` and ``make GRADE=pb1024 pb1024-power`` are 109.22, 121.73 and 119.45 mW
  (signoff/pending, rows eco_sram_power, grade_135_sram_power and pb1024_sram_power). The power check passes
  on all three. Release 1.8 has release 1.5's SRAM nets: 98.65 mW by the command, 109.31 mW estimated
  (``make eco-llr-power``, row eco_llr_sram_power). Run again with the command's version 1.6d on release 1.5's layout, it still gives 98.57 mW.
* Standard cells: 61,349 synthesized and 69,787 placed (the grade 62,754 and 71,354, the derivative 62,354
  and 70,962) against about 32,000.
  The center search holds the largest share. Its sixteen column evaluators must all be evaluated, and its
  word widths hold the center's accuracy (run r09).
* Center precision: the center is the exhaustive nearest point in 99.989 % (QPSK), 99.80 % (16-QAM),
  98.84 % (64-QAM) and 97.58 % (256-QAM) of the model's symbols, against the 99.9 % aimed at. The model
  tests for 16-QAM to 256-QAM are expected failures.
* Candidate window: each bit's minima range over at most 16 points, but one symbol touches up to 32
  (specification, section Candidate set; design review, case 6-2). The requirements' authors have to
  confirm whether the window counts per bit or per symbol.
* LLRs at partial fades: a bit on the other axis does not offer the columns beside the center's (review
  case 6-1). With exponentially distributed gains the share above 2 steps stays within 0.71 % (run r11).
* Memory test: no retention test, no failing address or bit reported, half of the couplings between bits
  of one word an even distance apart missed, and the functional pins tested only by traffic
  (specification, section Memory test). A test run on silicon is the integrator's.
* Area not searched: logic computed twice and words wider than the specification's were not looked for in
  release 1.4. The memory test controller could share 12 flops by tier, about 760 um2 (run r17).
* Clock tree: release 1.4's tree, which release 1.5 keeps, has 130 more cells, 0.12 ns more insertion and
  0.34 mW more power than release 1.3's, in delay chains that the tree builder adds to the 764 ungated
  registers. Why it does so is not known, and no fix was tried (run r18). The trees of the grade and of the
  derivative show no such growth (1,260 and 1,311 cells).
* The grade's SRAM cycle at 7.407 ns rests on the Liberty's access time, setup and pulse width, since the
  kit's datasheet gives no minimum cycle (review case 8-17).
* The grade's SRAM clocks were chosen from the placement estimate before timing repair. E0 got the least
  lead and is the worst path (+0.270 ns) while its inputs end at +0.77 ns (run r20). A choice on the
  repaired layout was not tried.
* The grade's scan chains differ from release 1.5's in order and length, so the chip has to generate its
  patterns again.
* Review case 3-5: ``cmb_gain`` saturates at estimates above 1,024 in magnitude. The interface
  specification states the estimator's range instead.
* Fill and density: the GDS holds no fill and the kit's density rules were not checked, so the chip's fill
  step has to fill over the block. The IR drop assumes ideal supplies at the block's TopMetal2 pins.
* The Murphi model check of the pair-stream rules runs at a scaled size (specification, section Model
  check of the ordering rules), for the derivative at a lead of 4 and of 3. At 1024 pairs the window leaves
  no margin (2 W + L - 1 = 4,095). The models do not see a start range that stays live into the next lap:
  after a contract break in which a sub-stream's first beat lies exactly W behind the other's frontier,
  the W pairs of its start range are later dropped with SKIPPED, at both depths (reference model).
* The surviving mutants and their arguments are in the specification, section Test plan, subsection
  Surviving mutants.

Release 1.7
===========

Release 1.7 is commit c27c5ed, whose message begins "Release 1.7". It adds t2_comb_demap_pb1024, a derivative of
release 1.5 whose pair buffer holds 1024 pairs in five two-port 1024x32 SRAMs, for a receiver whose channel
estimates can arrive up to 1023 pairs after their cells, and keeps releases 1.5 and 1.6 as they were signed
off. The derivative's function is the frozen RTL with a patch of its own, applied to a copy
(``pb1024/pair_depth_1024.patch``), and an SRAM wrapper of its own that drives A_WEN and B_REN from the
enables: ten-bit pair addresses, the ordering rules at a lead of 1024 pairs, the memory test over 1024
words, and the top named t2_comb_demap_pb1024. A depth parameter in rtl/ was tried first and left, since
the choice of the SRAM master would have put a generate scope into the names of the released layouts'
SRAM instances. At 1024 pairs the 12-bit ``seq`` circle holds only four leads, and the ninth review showed
that windows of twice the lead let an overrunning sub-stream complete with another pair's halves; the
derivative takes a window of 1,536 and restarts on a beat beyond the overrun region. The plan, the
derivation of the read budget and the floorplan are in the specification, section 1024-pair derivative, the
rules at both depths in the interface specification, section Pair stream, and the review in the design
review, section Ninth review.

``make GRADE=pb1024`` builds the derivative in ``build/pb1024`` with the stage scripts of release 1.5 and
the settings of ``pb1024/``: the core from the 53 % rule with the larger SRAMs (2,870.40 by 1,443.96 um
of die, inside the 4,180,000 um2 reserved), release 1.5's tiers and pin sides, a clock tree of its own, and
each SRAM's clock chosen by the balance of its read data and inputs and chosen again after repair. Three
physical attempts were made (run records r21, r22 and r23); the first two used the first patch's rules and
are not released. The release run r23 gives **SIGNOFF PASS** with ``--release`` on the derivative's
configuration (31 checks passed; frozen, levels and faults not applicable): setup +0.233 ns, hold
+0.104 ns, latencies 11, 14 and 15 cycles, 119.45 mW by the project's estimate (104.85 mW by the sign-off
command). Every own check of release 1.6's layout passes on the derivative's, and its views stand under
``views/pb1024``. Run record r23 gives the commits, the reproduction from a fresh clone and the runs of the
three earlier configurations.

Release 1.6
===========

Release 1.6 is commit cf60f14 (tag ``v1.6`` where the tag is kept), whose message begins "Release 1.6".
It adds a 135 MHz speed grade of release
1.5, t2_comb_demap_135, for a derivative chip that runs the core clock at 7.407 ns, and keeps the 120 MHz
block as release 1.5 signed it off. The grade has release 1.5's function (the RTL frozen at f5b75a4 with
release 1.5's SRAM enable patch; no RTL change), its die, pins, supply straps, ports, modes, scan ports
and latencies, and a layout of its own, closed by physical design alone: ``make GRADE=135`` runs the same
stage scripts in ``build/g135`` with the grade's constraints (``constraints/func_135.sdc``) and the
settings in which it differs (``grade135/``): synthesis for the grade's clock, release 1.5's core and
every pin placed from release 1.5's LEF abstract, and each SRAM's clock hung on the tree net that
balances its read data against its inputs. The plan, its cause on release 1.5's layout and its derived
margins are in the specification, section 135 MHz speed grade; its review (the eighth) is in the design
review; the integration notes say what changes for a chip.

Two physical attempts were made (run records r19 and r20). The first, with a bounded SRAM clock lead, met
every timing check (setup +0.204 ns); the second, with the balanced SRAM clock, gives +0.271 ns and is the
release layout. The release run r20 ran on commit 1d65703 (views at 3472a9a, record at 3bea916):
``signoff run --release`` on the grade's configuration (``signoff/t2_comb_demap_135.toml``) gives
**SIGNOFF PASS** (31 checks passed; frozen, levels and faults not applicable), and on the same commit both
120 MHz configurations still give SIGNOFF PASS with release 1.5's figures. Release 1.4's routed layout,
release 1.5's ECO layout and their views rebuild byte for byte with the changed flow (netlists, DEFs,
databases, LEF and Liberty views compared with run r18's). A fresh clone of bda9ffc, which adds the grade to ``make signoff``, with an
empty build folder reproduced all three layouts with ``make signoff`` (exit 0 in 81 minutes at eight
threads): the three configurations gave SIGNOFF PASS with the same figures, every own check passed, and the
netlists, DEFs, databases and views are byte-identical to the run's (the GDS files differ in their date
records only). The kit's extra DRC rules ran on the grade's GDS in a run of their own: 862 rules, no marker.
Continuous integration (``.ci/run``, clean clone, empty home folder) passed on bda9ffc in 17.5 minutes. The
release commit differs from bda9ffc in documents, run records, the text of the pending list and one
restructured function of the LEF comparison script, which gives the same results on the grade's abstract
and on its bad case. On the release commit itself ``signoff run --release`` on the grade's configuration
gave SIGNOFF PASS again (31 checks, the same figures), and continuous integration passed in 16.9 minutes
(1,011 s).

.. image:: ../runs/layout_135.png
   :width: 720
   :alt: Routed layout of the 135 MHz grade

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 22 16

   * - Target
     - Limit
     - Release 1.5 (120 MHz)
     - 135 MHz grade
     - Run
   * - Core clock, setup at the slow corner with 5 % OCV and 0.25 ns uncertainty
     - slack >= 0
     - +0.650 ns at 8.333 ns; -0.276 ns at 7.407 ns (56 endpoints)
     - +0.271 ns at 7.407 ns (SRAM read data)
     - r18, r19, r20
   * - Hold at every corner, both modes
     - slack >= 0
     - +0.080 ns
     - +0.111 ns (fast corner)
     - r18, r20
   * - Scan shift and register ring
     - 25 MHz, 20 MHz
     - met
     - met (shift setup +5.99 ns)
     - r20
   * - Die, pins, supply pins, ports
     - release 1.5's
     - 2462.40 x 1239.84 um, 300 pins
     - equal by the LEF comparison (own check, with a bad case of one pin moved)
     - r20, own check
   * - Latencies, fixed
     - 11, 14, 15 cycles, spread 0
     - 11, 14, 15
     - 11, 14, 15 (goals of the grade's configuration)
     - r20 bench
   * - Throughput at full load
     - >= 133.87 Mcell/s and Msym/s at 135 MHz
     - 119.78 and 119.89 at 120 MHz
     - 134.76 and 134.88
     - r20
   * - Function
     - release 1.5's
     - patched RTL
     - equivalent to the patched RTL (sign-off equiv and rtl; own proof of the final netlist and its bad case)
     - r20
   * - Power on the workload
     - <= 126 mW by the project's estimate
     - 109.23 mW at 120 MHz; 122.88 mW scaled to 135 MHz
     - 121.73 mW estimated (sign-off command 109.71 mW, see Open)
     - r18, r20, own estimate
   * - Power by group, estimate (release 1.5 scaled by 135/120)
     - none
     - clock 12.20, registers 46.61, other logic 35.14, SRAMs 28.94 mW
     - clock 11.65, registers 46.07, other logic 35.36, SRAMs 28.65 mW
     - r18, r20
   * - Static IR drop per rail
     - <= 3 %
     - 0.065 %
     - 0.085 %
     - r18, r20
   * - Die area
     - <= 3,074,000 um2
     - 3,052,982 um2
     - 3,052,982 um2
     - r20
   * - Standard cells
     - about 32,000 (locked ceiling 64,000)
     - 61,349 logic cells synthesized, 69,787 placed
     - 62,754 logic cells synthesized (63,383 with buffers and ties), 71,354 placed (misses the 32,000)
     - r17, r20
   * - Utilisation, cells and macros over the core
     - 53 % at the floorplan
     - 52.9 %, 58.7 % routed
     - 53.3 %, 59.1 % routed
     - r20, own check
   * - Register fanout in the routed design
     - <= 24 loads
     - 24
     - 24
     - r20, own check
   * - Port flops within 50 um
     - every port
     - 43.9 um
     - 39.3 um
     - r20, own check
   * - Clock insertion and skew, clk at the slow corner
     - SRAMs clocked before their capture flops
     - 1.417 ns mean, 0.188 ns skew
     - 1.343 ns mean, 0.155 ns skew; SRAMs 0.43 to 0.60 ns before their capture flops
     - r18, r20, own check
   * - Clock tree cells (clk, ring_clk, SRAM branch, gated trees)
     - none
     - 1,378 (r17), 337 in the free part of clk
     - 1,260, 194 in the free part of clk; clock power 11.65 mW against 12.20 scaled
     - r17, r20
   * - TopMetal2 spacing, scan flush, four-state runs, spare cells
     - no violation; every chain; no unknown; about 150 um
     - pass; 132.9 um
     - pass (chains of 848 to 849 and 163 flops); 131.2 um
     - r20, own checks
   * - Timing models against the routed block
     - no figure over 10 ps optimistic
     - within 1 ps
     - within 1 ps
     - r20, own check
   * - DRC, LVS, antenna, router
     - no violation
     - pass
     - pass; the kit's 862 rules with the extra ones: no marker (own run, 2,964 s)
     - r20

What is closed and what is open in release 1.6
----------------------------------------------

Closed: the 135 MHz grade as a drop-in of release 1.5 with its own configuration, make targets, views,
layout picture and run records, signed off at 7.407 ns by the sign-off command; every own check of release
1.5's layout on the grade's layout, with the LEF comparison and the power estimate and their bad cases;
the plan and its eighth review; the pending rows for the sign-off command's power figure of the ECO
layout and of the grade; the 120 MHz configurations still signed off with unchanged layouts.

Open, beside those of release 1.5 below:

* tool: the sign-off command's power figure of the grade, 109.71 mW, understates its SRAMs by 12.0 mW for
  the reason given for release 1.5; the estimate of ``make GRADE=135 grade-power`` stands in (signoff/pending,
  row grade_135_sram_power).
* The SRAM's cycle at 7.407 ns rests on the Liberty's access time, setup and pulse width: the kit's
  datasheet gives no minimum cycle (review case 8-17).
* The cause of the clock tree growth in release 1.4 is still not known; the grade's tree shows no growth on
  its placement, so no tap for the two large clock gates was built.
* The grade's scan chains differ from release 1.5's in order and length; patterns are the chip's to
  generate again.
* The SRAM clock choice of the grade weighs each SRAM's inputs by the placement estimate before timing
  repair, which then leaves the inputs more slack than the read data: E0 got the least lead and is the
  worst path (+0.270 ns, against +0.344 ns in attempt 1), while its inputs end at +0.77 ns (run record
  r20). A choice on the repaired layout was not tried.

Continuous integration runs the grade's lock and design checks, its synthesis and placement with the early
checks, and the LEF comparison's bad case; it leaves out the grade's clock tree, routing, views, the
sign-off command's other checks and the own checks of the routed grade, which ``make signoff`` runs.

Release 1.5
===========

Release 1.5 is commit babe38a (tag ``v1.5`` where the tag is kept), whose message begins "Release 1.5".
It is release 1.4's routed layout with one metal-only change: each SRAM's functional ``A_WEN`` now follows
the write enable that drives ``A_MEN``, and ``B_REN`` the read enable that drives ``B_MEN``, so that an
idle port no longer draws the Liberty's idle-edge energy of a WEN or REN held at 1. The change is a patch to a
copy of the frozen wrapper (the RTL stays frozen at f5b75a4) and a stage on release 1.4's routed database,
as make rebuilds it: ten pins moved from their tie nets, 21 nets routed again, no cell added, removed,
moved or resized, no spare cell used. The description "Release 1.5: metal-only ECO of the SRAM enables"
(``eco/``) gives the change, its amendment of the specification, its make targets and its checks.

The release run r18 ran on commit baec0a6 (views committed at 68d800e, record at bf3af78) with the ECO's
own configuration (``signoff/t2_comb_demap_eco.toml``: the locked limits, a frozen table that keeps the
base layers, placement, ports, pins, outline and clock tree of release 1.4's routed layout, and the patched
RTL resynthesized for the equivalence and RTL checks). ``signoff run --release`` gives **SIGNOFF PASS** (32
checks passed, the frozen check among them; levels and faults not applicable), and release 1.4's
configuration still passes on its own layout (SIGNOFF PASS, 31 checks). The release commit differs from
baec0a6 only in documents, run records, the layout picture and the text of the pending list. A fresh
clone of baec0a6 with an empty build folder reproduced the run with ``make signoff`` (47 minutes at eight
threads): both configurations gave SIGNOFF PASS with the same figures, every own check of the ECO layout
passed, and the netlists, DEFs, databases and views are byte-identical to the run's (the GDS files differ
in their date records only). The kit's extra DRC rules ran on the ECO's GDS in a run of their own: 862
rules, no marker (run record r18). Continuous integration (``.ci/run``, clean clone, empty home folder)
passed on the release commit babe38a in 12.7 minutes.

What changed for the integrator: no pin, outline, supply strap or timing arc. The LEF abstract differs from
release 1.4's only in obstruction shapes over the rerouted wires, and the timing models keep their arcs,
within 1 ps of the routed block at every port timed. The SRAMs draw less when idle: 0.247 mW less on the
workload by the Liberty's idle-edge energies and the workload's idle fraction of each port (an estimate,
resting on the SRAM's Liberty). The sign-off command's own power figure falls by 10.9 mW, far more than
that: its power analysis takes each SRAM's MEN and WEN (or REN) as independent signals when it weighs the
Liberty's clock energies, though they are now one net, and so counts each access at the square of its
probability. The project's estimate stands for the SRAMs' power (``make eco-power``, which fails unless
the measured drop is the one that independence gives). Run record r18 compares every figure with r17.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Run
   * - Metal-only change on release 1.4's routed layout
     - base layers, placement, ports, pins, outline and clock tree unchanged
     - frozen check passes: 0 cells added, removed, resized or moved; 21 nets routed again
     - r18
   * - Core clock, setup at slow corner with 5 % OCV
     - 8.333 ns, slack >= 0
     - +0.650 ns (r17: +0.708), at P0's ``B_MEN``, whose net took ``B_REN``
     - r18
   * - Hold at every corner, both modes
     - slack >= 0
     - +0.080 ns (fast), as r17
     - r18
   * - Slack at the ten moved pins
     - slack >= 0
     - setup +0.668 ns or more (slow corner), hold +0.413 ns or more (fast corner)
     - r18, own report
   * - Combiner latency, fixed
     - <= 12 cycles, spread 0
     - 11, spread 0
     - r18 bench
   * - Demapper latency, fixed
     - <= 16 cycles, spread 0
     - 14, spread 0
     - r18 bench
   * - Last symbol of a block
     - <= 16 cycles
     - 15
     - r18 bench
   * - Combined cells at full load
     - >= 119 Mcell/s
     - 119.78
     - r18 bench
   * - Demapped symbols at full load
     - >= 119 Msym/s
     - 119.89
     - r18 bench
   * - Memory test: length, faults found
     - stated length; each injected fault raises its SRAM's flag alone
     - 22,532 cycles in every test; 25 faults (5 kinds in 5 SRAMs), each at the predicted edge
     - r18 bench
   * - Utilisation, cells and macros over the core
     - 53 % at the floorplan
     - 53 % at the floorplan (52.9 % measured), 58.7 % routed
     - r17 floorplan, r18 routed
   * - Die area
     - <= 3,074,000 um2
     - 3,052,982 um2 (2462.40 x 1239.84 um)
     - r18
   * - Power on the workload
     - below release 1.4's 109.47 mW
     - 109.22 mW estimated (SRAMs 25.72, clock 10.84, registers 41.43, other logic 31.23); the sign-off
       command gives 98.57 mW, which understates the SRAMs (see above)
     - r18, own estimate
   * - Global routing
     - no edge short of tracks
     - none; 55 gcell edges over the derated capacity by 61 tracks, all with free tracks
     - r17 (the ECO routed 21 nets again)
   * - Spare cells: distance from every logic cell to its nearest cluster
     - about 150 um
     - at most 132.9 um (74 clusters, 962 cells, none used by the ECO)
     - r18, own check
   * - LLR magnitudes against the exhaustive search (review case 4-2)
     - at most 1 % of used bits more than 2 steps above or below, also at faded gains 0 to 2
     - above: 0, 0.191, 0.276, 0.115 %; below: 0, 0, 0, 0.001 %; at gains 0 to 2 above 0, below at most
       0.001 %
     - r11 model figures (LLRs unchanged since 1.2)
   * - Deep-fade center (review case 2-2)
     - no strong bit with the other sign or 0; center nearest in 99.9 %
     - no such bit among 2,145,981 strong bits; center nearest in 99.989 % (QPSK), 99.80 %, 98.84 % and
       97.58 % (256-QAM)
     - r11 model figures
   * - Register fanout in the routed design
     - <= 24 loads
     - 24, as r17; 4 registers copied by release 1.4's layout stage
     - r18, own check
   * - Port flops within 50 um, only a buffer between
     - every port
     - farthest 43.9 um, one buffer
     - r18, own check
   * - Static IR drop per rail
     - <= 3 %
     - 0.065 % (0.78 mV)
     - r18
   * - TopMetal2 spacing (5 um beside lines over 5 um wide)
     - no violation
     - pass
     - r18, own check
   * - Scan: eight chains, flush of every chain; BIST enables held at 0 in shift
     - 0 to 6 within 10 %, 7 on ring_clk
     - 846 to 847 flops on chains 0 to 6, 163 on chain 7, flush passes; no enable left 0 in 2,605 cycles
     - r18, own check
   * - Clock skew and insertion, clk at the slow corner; SRAM clock pins and BIST enables
     - SRAMs clocked before their capture flops
     - 1.42 ns mean insertion (1.33 to 1.52 ns), 0.188 ns skew among registers; SRAM order passes at every
       corner; each SRAM's four clock pins within 1 ps; BIST enables 0.189 ns or more after the clock's
       rise and 2.5 ns or more before its fall (the clock tree of release 1.4, unchanged)
     - r18, own check
   * - Standard cells
     - about 32,000 (locked ceiling 64,000)
     - 61,349 logic cells synthesized for release 1.4's layout (61,325 for the patched RTL, whose netlist
       only the proofs use), 69,787 placed with 962 spare cells (misses the 32,000)
     - r17, r18
   * - Signals on Metal1 to Metal5, DRC, LVS and antenna
     - no violation
     - 0 router violations, DRC and LVS pass, 0 antenna violations; the kit's 862 rules with the extra ones: no marker
     - r18
   * - Coverage and mutants
     - 90 % lines and branches, 26 of 30 and 14 of 20
     - lines 100 %, branches 99.72 %, 30 of 30 and 20 of 20
     - r18
   * - Timing models against the routed block, a few ports of each interface
     - the models' figures no more optimistic than the routed block's
     - within 1 ps at both corners at every port timed
     - r18, own check
   * - Committed views equal the rebuilt ones
     - LEF equal, Liberty within 1 %
     - equal (release 1.5's under ``views/``, release 1.4's under ``views/release-1.4``)
     - r18
   * - Own equivalence proof, patched RTL to synthesized to ECO netlist
     - proved
     - equivalent, with the layout's register copies folded after a proof by structure; with P0's
       ``A_WEN`` left on its tie the layout job finds the netlists not equivalent
     - r18, own proof

What is closed and what is open in release 1.5
----------------------------------------------

Closed in r18: the functional ``A_WEN`` and ``B_REN`` of every SRAM follow the port enables, as a
metal-only change on release 1.4's routed layout with its own sign-off configuration, equivalence proof
and bad cases; the slack that the worst path keeps after the change (+0.650 ns, run record r18); the cause
of release 1.4's clock tree growth over release 1.3's, located to the tree builder's latency balancing of
the ungated registers (run record r18); every check of the sign-off command on the ECO layout and on
release 1.4's layout, the release bars among them, and the project's own checks on the ECO layout.

Open:

* tool: the sign-off command's power figure of the ECO layout, 98.57 mW, understates the SRAMs by about
  10.7 mW. Its power analysis takes each SRAM's MEN and WEN (or REN) as independent signals when it weighs
  the Liberty's clock energies, though the ECO puts them on one net. The project's estimate stands in:
  109.22 mW (SRAMs 25.72 mW), from the Liberty's energies and the workload's activity (``make eco-power``,
  run record r18). The power check itself passes on both figures. Release 1.6 adds the row eco_sram_power
  to signoff/pending for it.
* Standard cells: 61,349 logic cells synthesized and 69,787 placed, against the requirements' about
  32,000 (under the locked ceiling of 64,000). The center search and its sets hold the largest share; its
  sixteen column evaluators must all be evaluated, and its word widths hold the center's accuracy (run
  r09). The specification's planned size is the measured count by unit.
* Center precision: the center equals the exhaustive nearest point in 99.989 % (QPSK), 99.80 %
  (16-QAM), 98.84 % (64-QAM) and 97.58 % (256-QAM) of the model's symbols, against the 99.9 % aimed at.
  The model tests for 16-QAM to 256-QAM are expected failures.
* Candidate window: each bit's minima range over at most 16 points, but one symbol touches up to 32
  distinct points (specification, section Candidate set; design review, case 6-2). Whether the
  requirements count the window per bit or per symbol is for their authors to confirm.
* LLRs at partial fades: a bit on the other axis does not offer the columns beside the center's (review
  case 6-1); with exponentially distributed gains the share above 2 steps stays within 0.71 % (run r11).
* Memory test limits: no retention test, no failing address or bit reported, half of the couplings between
  bits of one word an even distance apart missed, and the SRAMs' functional pins tested only by traffic
  (specification, section Memory test). A test run on silicon is the integrator's.
* Area not searched: logic computed twice across units and words wider than the specification's widths
  were not looked for in release 1.4; the memory test controller could share 12 of its per-macro flops by
  tier (about 760 um2), which would change its structure (run record r17).
* The clock tree of release 1.4 (kept by release 1.5) has 130 more cells and 0.12 ns more insertion than
  release 1.3's and draws 0.34 mW more. The cells are delay chains that the tree builder adds to the 764
  ungated registers, to balance them against the two largest gated trees, which it feeds one stage later on
  release 1.4's placement; why it does so is not known, and no fix was tried (run record r18).
* Review case 3-5: ``cmb_gain`` saturates at estimates above 1,024 in magnitude while the combined cell
  keeps its scale. The interface specification states the estimator's range instead.
* Fill and density: the GDS holds no metal or active fill and the kit's density rules were not checked;
  the chip's fill step has to fill over the block. The IR drop assumes ideal supplies at the block's
  TopMetal2 pins.
* The model check of the pair-stream rules (``make model``, Murphi, outside CI) runs at a scaled size
  (specification, section Model check of the ordering rules).
* The configured mutant draw's survivors and their arguments are in the specification, section Test plan,
  subsection Surviving mutants.

Release 1.4
===========

Release 1.4 is commit 78c2ed9 (tag ``v1.4`` where the tag was kept), with its RTL frozen at f5b75a4 and its
release run r17: the core back at the specification's 53 % utilisation inside the reserved outline, by
synthesis at the highest effort for the least area, with a layout stage of register copies for the fanout
limit; die 3,052,982 um2, setup +0.708 ns, 109.47 mW on the workload. Its routed layout is the start of
release 1.5's ECO, and ``make signoff`` still builds it and signs it off with its own configuration
(``signoff/t2_comb_demap.toml``, whose views stand under ``views/release-1.4``). To rebuild release 1.4 as
released, clone the repository, run ``git checkout 78c2ed9`` and ``make signoff`` with an empty build
folder (a fresh clone of d6d5f91 reproduced r17's figures in 24 minutes).

Release 1.3
===========

Release 1.3 is commit 7564745 (tag ``v1.3`` where the tag was kept), with its RTL frozen at f5b75a4 and its
release run r16: a memory built-in self-test of the five SRAMs and spare cells for metal-only fixes, with
the core at 54 % utilisation on a die of 3,034,775 um2, 109.38 mW on the workload. To rebuild it, clone the
repository, run ``git checkout 7564745`` and ``make signoff`` with an empty build folder (a fresh clone of
c3c0b80 reproduced r16's figures in 21 minutes).

Release 1.2
===========

Release 1.2 is commit 83613f2 (tag ``v1.2`` where the tag was kept), with its RTL frozen at c6883c7 and its
release run r13: the LLRs taken from the center search's column costs (review case 4-2), on a die of
3,071,813 um2, 112.13 mW on the workload. To rebuild it, clone the repository, run ``git checkout
83613f2`` and ``make signoff`` with an empty build folder (a fresh clone of ff6fa53 reproduced r13's
figures in 18 minutes).

Release 1.1
===========

Release 1.1 is commit 6c12b81 (tag ``v1.1`` where the tag was kept), with its RTL frozen at 9ac2063 and
its release run r10: the nine-lane demapper of 1.0 with a smaller center search, on a die of 2,981,066 um2.
To rebuild it, clone the repository, run ``git checkout 6c12b81`` and ``make signoff`` with an empty build
folder (a fresh clone of fb342f0 reproduced r10's figures in 22 minutes).

Release 1.0
===========

Release 1.0 is commit 230c120 (tag ``v1.0`` where the tag was kept), with its RTL frozen at 7d150ee and
its release run r08. To rebuild it, clone the repository, run ``git checkout 230c120`` and ``make
signoff`` with an empty build folder: the flow, the views and the sign-off run of 1.0 come back from that
commit's files alone (run r08 reproduced them from a fresh clone).
