==============================================================================
r22: 1024-pair derivative, attempt 2
==============================================================================

Attempt 2 is attempt 1 (run r21) with each SRAM's clock chosen again after the repair of the clock tree
stage (``sram_clock_recheck`` in ``pb1024/settings.tcl``), on the same RTL, the derivative's first patch
with every window at 2 L. It met every check of the sign-off command that was run. The ninth review's case
9-1 (design review) then showed that the first patch's ordering rules are wrong at L = 1024, so this layout
is not released; attempt 3 (run r23) is built from the fixed patch with the method of this attempt.

What ran, at eight threads, in the project's checkout on the flow of commit a0a27fe:

* ``make GRADE=pb1024 gds picture views``; the first run of the clock tree stage stopped when the re-choice
  tried to move a buffer that the stage had marked dont_touch, and the stage now lifts the mark around the
  re-choice;
* ``signoff run signoff/t2_comb_demap_pb1024.toml --only`` with the logic, layout, deck and timing checks
  (size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
  corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions), without a record;
* ``signoff run ... --only lock,design,bench,coverage,mutants`` with the derivative's twelve bench runs;
* ``make GRADE=pb1024 check-floorplan layout-checks check-cases pb1024-four-state pb1024-enables
  pb1024-enables-case``.

The re-choice after repair::

    cts: after repair pb_store.sram_e0.macro on clknet_1_0_0_clk: read data 0.694 ns, inputs 1.024 ns; chosen again clknet_1_0_0_clk: read data 0.697 ns, inputs 1.020 ns
    cts: after repair pb_store.sram_e1.macro on clknet_4_5__f_clk: read data 0.357 ns, inputs 0.760 ns; chosen again clknet_2_1_0_clk: read data 0.658 ns, inputs 0.520 ns
    cts: after repair pb_store.sram_e2.macro on clknet_3_3_0_clk: read data 0.263 ns, inputs 0.543 ns; chosen again clknet_3_3_0_clk: read data 0.259 ns, inputs 0.551 ns
    cts: after repair pb_store.sram_p0.macro on clknet_5_1__f_clk: read data 0.267 ns, inputs 0.755 ns; chosen again clknet_3_1__f_clk: read data 0.565 ns, inputs 0.494 ns
    cts: after repair pb_store.sram_p1.macro on clknet_leaf_5_clk: read data 0.223 ns, inputs 0.594 ns; chosen again clknet_3_4_0_clk: read data 0.469 ns, inputs 0.436 ns
    cts: 3 SRAM clocks moved after repair

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1 (r21)
     - Attempt 2
   * - Setup, slow corner, 8.333 ns
     - +0.327 ns
     - +0.497 ns
   * - Hold, fast corner
     - +0.086 ns
     - +0.096 ns
   * - Clock at the registers, slow corner
     - 1.869 ns mean, skew 0.147 ns
     - 1.879 ns mean, skew 0.203 ns
   * - Sign-off power on the workload (typical corner)
     - not run
     - 105.93 mW
   * - Static IR drop
     - not run
     - 0.094 %
   * - Sign-off checks
     - 12 passed, 3 could not run
     - 27 passed: lock, design, bench, coverage, mutants and the 22 above
   * - Own checks
     - not run
     - all passed: fanout 24, port flops 46.8 um, utilisation 57.38 %, TopMetal2 spacing, clocks, scan
       flush of 8 chains, timing models, spare cells, four-state runs, SRAM enables, and every bad case
       refused

Not run on this layout: gatesim, the views against committed ones (rebuilt) and the release bars.
