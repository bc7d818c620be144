==============================================================================
r19: 135 MHz speed grade, cause on release 1.5's layout and attempt 1
==============================================================================

This record gives the timing of release 1.5's layout at 7.407 ns, from which the plan of the 135 MHz speed
grade starts (specification, section 135 MHz speed grade), and the grade's first layout and its sign-off
run. The grade's layout is built by ``make GRADE=135`` in build/g135 from the frozen RTL with release 1.5's
SRAM enable patch. Attempt 1 met every timing and sign-off check but the power check, whose workload ran the
register ring faster than its clock; attempt 2 (run r20) replaces this layout.

What ran, at eight threads, in the project's checkout:

* ``scripts/endpoint_slack.tcl`` and ``scripts/slack_classes.py`` on release 1.5's routed layout
  (``build/eco/pnr/6_eco.odb``, with the slow-corner parasitics of its sign-off run r18) against
  ``constraints/func_135.sdc``; this is now ``make grade-cause``;
* two syntheses of the patched RTL against ``constraints/func_135.sdc``, one with the area goal and one with
  the balanced goal, by hand into a scratch folder;
* ``make GRADE=135 place`` and ``make GRADE=135 eco gds views picture views-commit`` on commit 44fe86d with
  the lead bound of attempt 1 in ``grade135/settings.tcl``;
* ``signoff run signoff/t2_comb_demap_135.toml -j 8`` without a record, on that layout;
* ``signoff run ... --only power,ir`` twice more: with the workload at 7.407 ns and the ring at six core
  cycles (refused), and with ``workload_135`` (passed; figures below);
* ``make GRADE=135 check-floorplan layout-checks eco-four-state grade-lef-check grade-equiv eco-equiv-case``;
* ``scripts/clock_tree_cells.tcl`` on this layout and on release 1.4's (run r17's database, rebuilt byte for
  byte).

Release 1.5's layout at 7.407 ns
================================

``make grade-cause`` (the same figures as the sign-off command's timing: +0.650 ns at 8.333 ns on the same
path)::

    endpoints: 13666, worst slack -0.276 ns, below +0.000 ns: 56
    classes below +0.000 ns (start -> end: endpoints, worst slack, most cells):
      pb_match.range_count -> pb_store.sram_p0/B_MEN: 1, -0.276, 34
      pb_match.range_count -> pb_store.sram_e2/A_MEN: 1, -0.269, 31
      pb_match.range_count -> pb_store.sram_e2/A_WEN: 1, -0.260, 31
      pb_match.range_low -> pb_store.sram_e2/B_ADDR: 1, -0.079, 38
      pb_store.sram_p1/B_DOUT -> pb_store.pair_data: 16, -0.076, 1
      pb_match.range_count -> pb_store.sram_p0/A_MEN: 1, -0.073, 29
      pb_match.range_count -> pb_store.sram_p0/A_WEN: 1, -0.065, 29
      pb_store.sram_e1/B_DOUT -> pb_store.estimate_data: 19, -0.064, 1
      pb_match.range_count -> pb_store.sram_e1/A_MEN: 1, -0.057, 33
      pb_match.range_count -> pb_store.sram_e1/A_WEN: 1, -0.050, 33
      dm_search.cost_value -> dm_sets.fold_set: 8, -0.036, 30
      pb_store.sram_e0/B_DOUT -> pb_store.estimate_data: 4, -0.029, 1
      pb_match.range_low -> pb_store.sram_p0/B_ADDR: 1, -0.020, 39

The histogram is in the specification. Release 1.4's tree (kept by release 1.5) clocks the SRAMs 0.07 (P1)
to 0.73 ns (P0) before their earliest read capture flops at the slow corner: P0's enables lose what P1's
read data lack.

Synthesis for the grade's clock
===============================

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Area with the SRAMs (um2)
     - Worst path by the estimate
   * - area goal at 8.333 ns (release 1.5's patched RTL, make eco-synth)
     - 61,946
     - 1,582,880
     - met
   * - area goal at 7.407 ns
     - 63,865
     - 1,598,943
     - -0.014 ns, a product of the combiner
   * - balanced goal at 7.407 ns (kept)
     - 63,383
     - 1,594,723
     - -0.009 ns, an SRAM read

At the highest effort the balanced goal also keeps its smallest build that meets the clock, and here it
came out smaller than the area goal's.

Attempt 1
=========

Settings: balanced synthesis at 7.407 ns; release 1.5's core and every signal pin from its LEF abstract;
each SRAM's clock at least 0.15 ns before its earliest capture flop at both corners, aimed at 0.25 ns at the
slow corner; every other stage as the 120 MHz grade's.

Placement (ideal clocks) by group against release 1.4's at 8.333 ns::

    group           grade at 7.407 ns   release 1.4 at 8.333 ns
    sram_read       -0.073              +0.810
    sram_inputs     +0.399              +0.860
    column_sets     +0.143              +0.875
    combiner        +0.473              +0.900

The clock tree stage placed the SRAM clocks 0.157 to 0.204 ns before their capture flops at the fast corner,
which bound first, and so 0.34 to 0.50 ns at the slow corner. Global routing: worst slack +0.226 ns by the
flow's estimate, detailed routing +0.174 ns, 0 router violations, 0 antenna violations.

The sign-off run (no record)::

    PASS  lock, rebuilt, design, size, bench, placement, structure, antenna, grid, crossings, macros,
          coverage, parasitics, electrical, slack, corners, constrained, exceptions, clocks, sdc, routing,
          rtl, lvs, equiv, drc, mutants, gatesim
    FAIL  power        fail period/clk: the workload test=workload runs clk at 8.333 ns, and the mode func
                       signs it off at 7.407 ns; pass the bench that period in power.workload
    ERROR ir           the workload's power is not known
    ERROR goals        power_mw: this run measured no figure power_mw
    ERROR record       runs/signoff.csv has no row for t2_comb_demap_135
    figures: setup_slack_ns=0.20356 hold_slack_ns=0.11265 period_ns=7.407 synth_cells=63378
             die_area_um2=3.053e+06 cell_area_um2=1.0134e+06 comb_mcell_s_135=134.76 demap_msym_s_135=134.88

The endpoints below +0.3 ns are all read data of the SRAMs: P1 +0.204, E1 +0.245, P0 +0.259 ns. The SRAM
inputs keep +0.67 ns or more on every SRAM (B_MEN the worst of each).

With ``+period_ns=7.407`` the bench runs the core clock at the grade's period, but the vectors give ring_clk
a period of six core cycles, 44.44 ns, which the power check refuses against ring_clk's 50 ns. The vector set
``workload_135`` (the same workload with the ring at seven core cycles, 51.85 ns) passes::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=109.59, ir_drop_pct=0.088

Power by group (``eco/sram_idle_power.py --measured`` on that run, the SRAM correction from its own
activity, +12.019 mW): clock 11.61, registers 46.02, other logic 35.33, SRAMs 16.63 measured and 28.65
estimated, 121.61 mW in all by the estimate, within the grade's 126 mW.

Own checks on this layout: floorplan and scan chains pass (utilisation 53.3 % at the floorplan), register
fanout 24, port flops 39.3 um at most, utilisation 59.04 % routed, TopMetal2 spacing, clock report at every
mode and corner (clk 1.336 ns mean insertion, 0.193 ns skew at the slow corner), scan flush of 848 to 849
flops on chains 0 to 6 and 163 on chain 7, timing models within 10 ps optimistic and 50 ps pessimistic,
spare cells, four-state runs, LEF abstract equal to release 1.5's, equivalence of the final netlist with
the patched RTL and its bad case.

Clock tree against release 1.4
==============================

``scripts/clock_tree_cells.tcl`` at the slow corner with placement parasitics::

    part                      release 1.4 (r17)          grade, attempt 1
    clk up to gates, regs     337 (137 buf_1)            194 (14 buf_1)
    ring_clk                  32                         33
    SRAM branch               5                          5
    behind the 59 gates       1,004                      1,028
    all                       1,378                      1,260
    ungated registers         1.538 ns mean              1.447 ns mean
    cost_gate clock pin       0.713 ns                   0.662 ns
    column_gate clock pin     0.717 ns                   0.673 ns

On the grade's placement the builder feeds the two largest gates earlier and adds no delay chains to the
764 ungated registers, so no tap was built for them.
