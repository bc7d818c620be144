=====================================================================================
r07: the frozen demapper, center found column by column, SIGNOFF PASS
=====================================================================================

This run closes sign-off on the frozen RTL of commit 7d150ee. The demapper's arithmetic changed at
its cause: the center is the point of least gain-weighted metric, found column by column, and the lanes
take their metric from the center's gradient. The specification, section Demapper arithmetic, gives the
arithmetic; doc/design_review.rst gives the cases of the fourth review and what became of them.

The whole flow (synthesis to GDS and the hand-off views) and ``signoff run --record`` ran in the project's
checkout on commit 7d150ee, at eight threads; ``make -k layout-checks four-state`` ran on the same
layout.

Verdict
=======

::

    PASS  lock, design, size, bench, placement, structure, antenna, crossings, coverage, grid, equiv,
          macros, parasitics, electrical, slack, corners, constrained, clocks, exceptions, sdc, power,
          rtl, routing, gatesim, lvs, mutants, ir, drc, goals
    SIGNOFF PASS t2_comb_demap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Repeat with the mutant_cases run
================================

Commit a3b5838 adds the ``mutant_cases`` bench run and documents, with the RTL and flow of 7d150ee. The
whole sign-off run on it, on the same layout, gave the same figures and the same record::

    SIGNOFF PASS t2_comb_demap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with 15 bench items (the new run among them) and the configured mutant draw at 28 of 30 (2 set aside)
and 20 of 20.

Center and LLRs against the exhaustive search
=============================================

``model/centre_report.py --symbols 2000`` compares each design's model with a floating-point max-log
search over all L x L points, with the same metric scaling, noise scale and 6-bit saturation. The grid:
gain ratios g_I : g_Q from 1 : 1 to 1 : 4095 and the mirror, with gains 2, 1 and 0 on the faded side, at
strong gains of 4,095 and 700, five noise levels (strong-component SNR 30, 24, 18, 12 and 6 dB), 2,000
symbols per grid point from fixed seeds, 300,000 symbols per constellation. "Before" is r05's model
(the rounded de-rotated center), run through the same script with ``--numerics``.

.. list-table::
   :header-rows: 1

   * - Constellation
     - Center is the nearest point, before / after (%)
     - Strong bits (exhaustive abs(LLR) >= 4)
     - Of these with the other sign or 0, before / after
     - Largest LLR error against the same lanes in floating point, before / after (steps)
     - Symbols with that error over 1 step, before / after
   * - QPSK
     - 68.245 / 99.989
     - 353,977
     - 15,196 / 0
     - 2 / 1
     - 1,532 / 0
   * - 16-QAM
     - 51.140 / 99.801
     - 465,624
     - 8,718 / 0
     - 3 / 1
     - 1,639 / 0
   * - 64-QAM
     - 43.999 / 98.837
     - 605,684
     - 4,046 / 0
     - 3 / 1
     - 2,800 / 0
   * - 256-QAM
     - 44.966 / 97.582
     - 720,696
     - 372 / 0
     - 4 / 1
     - 6,257 / 0

The sign criterion holds for every constellation. The center criterion (99.9 %) holds for QPSK only; the
misses are near ties that the search's rounding cannot part (specification, section Center search
accuracy), and they stay listed on ``signoff/pending``.

Three designs were measured in the model before this one was kept, on the same grid (300 symbols per
grid point):

1. The rounded de-rotated point (r05): the figures above, "before".
2. The column search with the cost E = res^2 + rho p^2 - 2 zeta p and the residual res saturated at four
   levels: 96.7 % (256-QAM) to 100 % (QPSK) nearest centers on the grid, but the fourth review found that
   points far outside the constellation took far centers (a 64-QAM case four units past the edge with I
   faded picked (7, -7) for (-7, -7)), which the grid had not reached; the test
   ``test_points_far_outside_keep_the_nearest_centre`` fails on it.
3. The column search with the exact cost E = q (q - 2 q*) + ratio p^2 - 2 offset p (kept). The search's
   precision was then traded against the outline: 12 fractional bits with an 8-bit reciprocal table gave
   97.17 % for 256-QAM, 11 bits 94.3 %, 10 bits 92.6 %; a 7-bit table and rounding the cost at 2^-9, as
   kept, gave 97.5 %. The same column search with an exact division and no saturation (in floating
   point) found the nearest point in 99.89 % of the 256-QAM symbols, so the search's rounding, not the
   method, sets most of the limit.

Area by unit at synthesis
=========================

Each unit synthesized on its own with ``tools/synth_unit.tcl`` (the whole design's libraries, cell bars and
register policy, 120 MHz at its clk): logic cells without buffers and ties, and their area. "Before" is
the RTL of r05.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
   * - ``pb_ingress``
     - 165
     - 165
     - 7,869
     - 7,869
   * - ``pb_match``
     - 3,601
     - 3,601
     - 43,013
     - 43,013
   * - ``pb_store``
     - 180
     - 180
     - 8,010
     - 8,010
   * - ``cmb_datapath``
     - 8,512
     - 8,512
     - 121,633
     - 121,633
   * - ``cfg_regs``
     - 165
     - 165
     - 7,278
     - 7,278
   * - ``ring_chain``
     - 424
     - 424
     - 10,354
     - 10,354
   * - ``dm_ingress``
     - 99
     - 99
     - 4,850
     - 4,850
   * - ``dm_qdelay``
     - 1,660
     - 1,798
     - 45,381
     - 51,827
   * - ``dm_center``
     - 6,871
     - 18,238
     - 86,542
     - 210,374
   * - ``dm_search``
     - (new)
     - 16,850
     - (new)
     - 216,976
   * - ``dm_cand``
     - 5,951
     - 1,769
     - 83,106
     - 24,346
   * - ``dm_dist``
     - 21,248
     - 5,668
     - 248,889
     - 67,797
   * - ``dm_min``
     - 7,774
     - 652
     - 98,815
     - 13,741
   * - ``dm_llr``
     - 4,975
     - 2,325
     - 49,876
     - 23,597
   * - Sum of the units
     - 61,625
     - 60,446
     - 815,616
     - 811,665

The lanes (``dm_cand``, ``dm_dist``, ``dm_min``, ``dm_llr``) fell from 39,948 to 10,414 cells: no lane
points, squarers or weighting products, and no noise product per LLR. The center search
(``dm_center``, ``dm_search``) rose from 6,871 to 35,088: sixteen columns, four divisions and the register
copies that keep every register at 24 loads or fewer. Three attempts at the lanes' area were made
(the matched-filter lanes; lane values rounded to 10 bits with the noise scale folded into A and Y; the
squarer-free exact column cost, which also dropped a pipeline stage); the count stays far from 32,000
because of the search, and the row ``standard_cells`` stays on ``signoff/pending``.

The whole design synthesized to 62,191 logic cells (62,757 in all) and 1,585,480 um2 with
the SRAMs, against r05's 63,192 and 1,593,287 um2, so the floorplan's 53 % utilisation gives a die of
2465.76 x 1239.84 um (3,057,148 um2) against the outline's 3,074,000 um2. Synthesis keeps the medium
effort: a higher effort saved about 1 % of area but drew multipliers whose operand registers fed 25 to 32
loads.

Cells after synthesis
=====================

``make cell-growth`` accounts for every cell that the layout stages add (record r06 gives the kinds and
what justifies each). This run placed 69,027 cells against 62,757 synthesized.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Setup slack, func, slow (ns)
     - +0.951
     - +0.811
   * - Hold slack, worst, fast (ns)
     - +0.040
     - +0.085
   * - Demapper latency, last symbol (cycles)
     - 14, 15
     - 14, 15
   * - Synthesized cells, logic cells
     - 64,559, 63,192
     - 62,757, 62,191
   * - Placed cells, cell area (um2)
     - 71,314, 991,898
     - 69,027, 984,127
   * - Die (um), area (um2)
     - 2471.52 x 1243.62, 3,073,623
     - 2465.76 x 1239.84, 3,057,148
   * - Utilisation routed (%)
     - 57.9
     - 58.0
   * - Clock latency, skew, port skew, clk at slow (ns)
     - 1.39, 0.125, 0.052
     - 1.49, 0.212, 0.110
   * - Power on the workload (mW)
     - 105.0
     - 108.2
   * - Wire length (m), router violations
     - 3.18, 0
     - 3.09, 0
   * - IR drop per rail (%)
     - 0.08
     - 0.06
   * - Coverage lines, branches (%)
     - 100, 99.07
     - 100, 99.27
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 28 of 30 (2 set aside), 20 of 20

Own checks
==========

``make -k layout-checks four-state`` on the same layout passed every check: register fanout at most 24
loads; the farthest port register 43.9 um from its pin with one buffer (the flow now brings back the port
registers that legalization leaves more than 40 um away: 39 in this run; without it one of ``ret_chan[0]``'s
copies stood at 53.1 um); utilisation 58.0 %; TopMetal2 spacing; clock insertion and skew (clk at the slow
corner: 5,849 pins, 1.288 to 1.490 ns, skew 0.202 ns; ring_clk 0.031 ns) and the SRAM clock order at every
corner; eight chains of 835 or 836 flops (chains 0 to 6) and 163 (chain 7), each flushed; and the four-state
runs reset_both and reset_core with 0 errors.

Mutant draws
============

Besides the configured draw, which the run above passes (28 of 30 caught with 2 set aside, and 20 of
20 in control logic), ``signoff run --only bench,coverage,mutants --seed 2`` and ``--seed 3`` ran on the
frozen RTL. Both passed their thresholds and left eight survivors between them. The ``mutant_cases``
bench run, added after this run's commit, catches three of them (seed 3 then gave 29 of 30 and 19 of
20, seed 2 27 of 30 and 20 of 20); three have a written argument that no allowed input shows them, and
two in ``dm_llr`` stay open. The specification, section Test plan, subsection Surviving mutants, gives
each as it stands now.
