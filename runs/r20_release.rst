==============================================================
r20: release 1.6 sign-off, the 135 MHz speed grade (attempt 2)
==============================================================

This run signs off release 1.6: the 135 MHz speed grade t2_comb_demap_135 of release 1.5, built by ``make
GRADE=135`` in build/g135 from the frozen RTL with release 1.5's SRAM enable patch, with release 1.5's die
and pins. Attempt 1 (run r19) met every timing check with a bounded SRAM clock lead; this attempt hangs
each SRAM's clock on the tree net that balances the setup slack of its read data against its inputs
(specification, section 135 MHz speed grade; eighth review, case 8-1). Every other setting is attempt 1's.

What ran, at eight threads, in the project's checkout:

* ``make GRADE=135 gds views picture`` with the balanced SRAM clock (commit 3472a9a, whose views it
  committed), then the sign-off command on the grade's configuration without a record;
* ``make GRADE=135 check-floorplan layout-checks eco-four-state grade-lef-check grade-equiv
  eco-equiv-case``; the fold of register copies refused a copy that timing repair had sized up (commit
  1538235 takes another drive strength of the same cell as the same cell);
* ``signoff run signoff/t2_comb_demap_135.toml --record -j 8`` on commit 3472a9a, whose record is commit
  3bea916;
* ``signoff run signoff/t2_comb_demap_135.toml --release -j 8`` on commit 1d65703, and on the same commit
  ``signoff run signoff/t2_comb_demap.toml --release`` and ``signoff run signoff/t2_comb_demap_eco.toml
  --release`` on the 120 MHz layouts, which the changed flow rebuilt byte for byte (section Reproduction);
* ``make GRADE=135 grade-power grade-power-case grade-slack`` on the release run's folder;
* ``make grade-drc-extra``, the kit's extra DRC rules on the grade's GDS;
* ``scripts/clock_tree_cells.tcl`` on the grade's final database.

Verdict
=======

The release run of the grade's configuration on commit 1d65703::

    PASS  lock, rebuilt, design, size, bench, structure, placement, grid, antenna, crossings, macros,
          parasitics, electrical, slack, corners, coverage, clocks, constrained, exceptions, sdc, equiv,
          power, routing, lvs, rtl, drc, ir, mutants, gatesim, goals, record
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS t2_comb_demap_135: 31 passed; not applicable: frozen, levels, faults

The record run on commit 3472a9a gave SIGNOFF PASS with 30 checks (record not applicable). On commit
1d65703, with ``--release``, release 1.4's configuration on its layout::

    SIGNOFF PASS t2_comb_demap: 31 passed; not applicable: frozen, levels, faults

and release 1.5's ECO configuration on the ECO layout::

    SIGNOFF PASS t2_comb_demap-eco: 32 passed; not applicable: levels, faults

The report lines that matter::

    figures: setup_slack_ns=0.27071 hold_slack_ns=0.11109 period_ns=7.407 power_mw=109.71
             synth_cells=63378 die_area_um2=3.053e+06 cell_area_um2=1.0158e+06 wire_length_um=3.4703e+06
             comb_mcell_s_135=134.76 demap_msym_s_135=134.88 bench_comb_latency_max=11
             bench_demap_latency_max=14 bench_demap_last_latency=15
    PASS  power        the workload +test=workload_135 +period_ns=7.407 runs ring_clk at 51.849 ns
    PASS  rtl          not a full proof: 1152 of 20048 compare points rest on 20000 random cycles
                       (products of cmb_datapath among them), as the command notes
    PASS  equiv        compared with scan_en = 0 and test_mode = 0, scan outputs not compared
    PASS  drc          the kit's extra rules not run in this run (decks.extra_rules is false above 10,000
                       cells); make grade-drc-extra runs them

Timing
======

``make grade-slack`` (the release run's slow-corner parasitics)::

    endpoints: 13690, worst slack +0.270 ns, below +0.300 ns: 5
    histogram (slack from, to, endpoints):
      +0.25 +0.30 5
      +0.30 +0.35 72
      +0.35 +0.40 19
      +0.40 +0.45 42
      +0.45 +0.50 21
      +0.50 up      13531
    classes below +0.300 ns (start -> end: endpoints, worst slack, most cells):
      pb_store.sram_e0/B_DOUT -> pb_store.estimate_data: 5, +0.270, 1

Per SRAM, worst setup slack of the read data and of the inputs at the slow corner:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Attempt 1 read / inputs (ns)
     - Attempt 2 read / inputs (ns)
     - Attempt 2 clock lead over the capture flops, slow corner (ns)
   * - E0
     - +0.344 / +0.842
     - +0.270 / +0.772
     - 0.434
   * - E1
     - +0.245 / +0.673
     - +0.408 / +0.504
     - 0.545
   * - E2
     - +0.336 / +0.707
     - +0.444 / +0.511
     - 0.597
   * - P0
     - +0.259 / +0.804
     - +0.310 / +0.654
     - 0.452
   * - P1
     - +0.204 / +0.737
     - +0.333 / +0.707
     - 0.476

The clock tree stage, by the placement estimate before repair, chose the nets that balanced the two sides
there (read +0.01 to +0.28 ns, inputs -0.05 to +0.24 ns); routing and repair left the inputs with more
than the read data, as in attempt 1, since repair shortens the inputs' logic and not the SRAM's access.
That is a weakness of the choice: it weighs the inputs before repair. E0, whose inputs read -0.05 ns there,
got the least lead (0.43 ns at the slow corner against 0.55 to 0.60 ns for E1 and E2) and is now the worst
path, 0.07 ns below its attempt 1 figure, while its inputs end with +0.77 ns. A choice made on the
repaired layout would have left E0 more lead; it was not tried, since the grade meets its clock with
+0.27 ns.
The worst slack by the flow's own estimate: +0.14 ns at global routing, +0.20 ns after detailed routing;
sign-off +0.271 ns.

Power
=====

``make GRADE=135 grade-power``::

    group         measured_mW  estimate_mW
    clock              11.650       11.650
    registers          46.070       46.070
    other logic        35.359       35.359
    SRAMs              16.632       28.651
    all               109.710      121.730
    sram_idle_power: PASS, the estimate of 121.730 mW is within the limit of 126.000 mW

Release 1.5's run r18 times 135/120, the same way (SRAM correction +10.659 mW)::

    clock              12.196       12.196
    registers          46.608       46.608
    other logic        35.135       35.135
    SRAMs              16.953       28.944
    all               110.892      122.884

Static IR drop: 0.085 % (1.03 mV) on the worst rail.

The SRAM correction is computed from this run's activity (clock edges of each SRAM port at 135 MHz, the
idle fraction of each port in workload_135): the sign-off command's 109.71 mW understates the SRAMs by
12.02 mW. ``make GRADE=135 grade-power-case`` refuses a report whose corrected power is over 126 mW.

Clock tree
==========

``scripts/clock_tree_cells.tcl`` against release 1.4's tree (run r17, which release 1.5 keeps)::

    part                      release 1.4 (r17)          grade, attempt 2
    clk up to gates, regs     337 (137 buf_1)            194 (14 buf_1)
    ring_clk                  32                         33
    SRAM branch               5                          5
    behind the 59 gates       1,004                      1,028
    all                       1,378                      1,260
    ungated registers         1.538 ns mean              1.449 ns mean
    cost_gate clock pin       0.713 ns                   0.671 ns
    column_gate clock pin     0.717 ns                   0.679 ns

At the registers (``make GRADE=135 check-clocks``): clk 1.343 ns mean at the slow corner, 1.273 to 1.428
ns, skew 0.155 ns (release 1.5: 1.417 ns, 0.188 ns); fast 0.590 ns, skew 0.068 ns. Clock power on the
workload 11.65 mW at 135 MHz, against release 1.5's 10.84 mW at 120 MHz, 12.20 mW scaled. The builder feeds
the two largest gates earlier than on release 1.4's placement and pads no ungated register, so no tap for
them was built; why it pads on one placement and not on another is not known.

Extra DRC rules
===============

``make grade-drc-extra`` (the sign-off command's drc check with the kit's extra rules, in a run of its own
on the grade's GDS)::

    PASS  drc          3 of 3 items passed, 2964 s
                       deck: ran 862 KLayout rules; 0 markers; density was not checked

Own checks
==========

All pass on the grade's layout: floorplan and scan chains (utilisation 53.3 % at the floorplan), register
fanout 24, port flops 39.3 um at most, utilisation 59.12 % routed (71,354 cells), TopMetal2 spacing, clock
report at every mode and corner (SRAMs 0.43 to 0.60 ns before their capture flops at the slow corner, each
SRAM's clock pins within 1 ps, BIST enables 0.39 ns or more after the clock's rise and 1.50 ns or more
before its fall), scan flush (848 or 849 flops on chains 0 to 6, 163 on chain 7), timing models within
1 ps of the routed block at both corners, spare cells (131.2 um at most from a cluster), four-state runs
reset_both and reset_core on the patched RTL, the LEF abstract equal to release 1.5's, the equivalence
proof of the patched RTL, its synthesis and the final netlist (16 register copies folded) and its bad case
with P0's A_WEN on its tie (not equivalent).

Reproduction
============

In this checkout the changed flow (the stage scripts take the grade's folder, constraints and settings)
rebuilt release 1.4's layout, release 1.5's ECO layout and their views from the stage stamps twice, after
the flow's change and after the clock tree stage's: synthesis, every stage's database, DEF and netlist, the
ECO layout and the LEF, Liberty and netlist views are byte-identical to run r18's.

A fresh clone of commit bda9ffc (which adds the grade to ``make signoff`` and changes no input of the
sign-off command's checks), with an empty build folder and ``make signoff`` at eight threads: exit 0 in 81
minutes, on a machine shared with the continuous integration run below. The three configurations gave
SIGNOFF PASS (t2_comb_demap 30, t2_comb_demap-eco 31, t2_comb_demap_135 30 passed; the lock is not
applicable in a clone outside the project's folder), with the same figures as the runs above but the RTL
simulation's time; every own check of the ECO layout and of the grade passed, and the bad cases of the
grade were refused. The 26 netlists, DEFs, databases, LEF and Liberty views of the three layouts are
byte-identical to this checkout's; the three GDS files differ in their date records only (253, 253 and 254
records).

Continuous integration (``.ci/run`` on a clean clone of bda9ffc, empty home folder, a minimal environment)
passed every step in 17.5 minutes (1,049 s), the grade's steps among them: ``grade-function`` 3 s,
``grade-place`` 136 s, ``grade-early`` 67 s, ``grade-lef-check-case`` 0 s.

On the release commit cf60f14, which differs from bda9ffc in documents, run records, the pending list's text
and one restructured function of the LEF comparison script: ``signoff run signoff/t2_comb_demap_135.toml
--release -j 8`` gave SIGNOFF PASS t2_comb_demap_135, 31 passed, with the same setup, hold and power
figures, and continuous integration on a clean clone passed every step in 16.9 minutes (1,011 s).
