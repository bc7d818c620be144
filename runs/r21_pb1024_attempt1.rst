==============================================================================
r21: 1024-pair derivative, attempt 1
==============================================================================

This record gives the first layout of the derivative t2_comb_demap_pb1024 (specification, section 1024-pair
derivative), built by ``make GRADE=pb1024`` in build/pb1024 from the frozen RTL with the derivative's first
patch, whose ordering rules took every window at 2 L (1,024 for 512). The layout met every timing and layout
check that was run. The ninth review then found that those rules let an overrunning sub-stream complete with
another pair's halves at L = 1024 (design review, section Ninth review, case 9-1), so neither this layout nor
attempt 2 (run r22) is released; attempt 3 (run r23) is built from the fixed patch.

What ran, at eight threads, in the project's checkout (the flow of commit a0a27fe with the setting
``sram_clock_recheck`` absent, so that each SRAM's clock was chosen once, before repair, as for the 135 MHz
grade):

* ``make GRADE=pb1024 synth place grt gds``;
* ``signoff run signoff/t2_comb_demap_pb1024.toml --only timing,layout`` without a record, before the
  derivative's SRAM model existed, so the macros, power and IR checks could not run and failed.

Not run on this layout: the function, logic and deck checks of the sign-off command, the views and the
project's own checks.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
   * - Synthesis (patched RTL, area goal at 8.333 ns)
     - 61,889 cells, 61,325 logic cells, 829,907 um2
   * - Die and core
     - 2,868.48 x 1,440.18 um (4,131,128 um2), core 2,849.28 x 1,425.06 um, 53.0 % at the floorplan
   * - Setup, slow corner, 8.333 ns
     - +0.327 ns
   * - Hold, fast corner
     - +0.086 ns
   * - Global routing
     - 19 gcell edges over the derated capacity by 21 tracks, all with free tracks, 0 short of tracks
   * - Placed cells, utilisation routed
     - 70,188, 57.4 %
   * - Clock, slow corner, registers
     - 1.869 ns mean, skew 0.147 ns
   * - Sign-off checks passed
     - placement, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions (12)

The clock tree stage chose each SRAM's clock by the placement estimate::

    cts: pb_store.sram_e0.macro setup slack of the read data 0.704 ns, of the inputs 0.858 ns, by the placement estimate
    cts: pb_store.sram_e1.macro setup slack of the read data 0.362 ns, of the inputs 0.322 ns, by the placement estimate
    cts: pb_store.sram_e2.macro setup slack of the read data 0.259 ns, of the inputs 0.435 ns, by the placement estimate
    cts: pb_store.sram_p0.macro setup slack of the read data 0.270 ns, of the inputs 0.208 ns, by the placement estimate
    cts: pb_store.sram_p1.macro setup slack of the read data 0.213 ns, of the inputs 0.249 ns, by the placement estimate

After repair the inputs of E1, P0 and P1 had gained 0.3 to 0.5 ns while their read data had not (run r22),
which is why attempt 2 chooses each SRAM's clock again after repair.
