===========================================================
r09: three attempts at the center search's cells
===========================================================

Release 1.0 synthesized 62,191 logic cells against the requirements' about 32,000, and its center search
(``dm_center`` and ``dm_search``) held 35,088 of them. This record splits the center search's cells by
function, and gives three attempts at what holds them, each measured in the model against the exhaustive
search and by unit synthesis. Two attempts are kept, and both are bit-exact with 1.0. The third changed the
arithmetic, made the function worse by one of the two criteria and cost cells, and is not kept.

Every unit figure below comes from ``make unit-breakdown``: each unit synthesized on its own at 120 MHz
with the whole design's libraries, cell bars and register policy (``tools/synth_unit.tcl``), then split by
``scripts/unit_breakdown.py``, which gives every gate to the function whose registers' input cones hold it,
shares a gate among several functions equally, and counts registers beyond the width of one copy as
register copies. Cells are logic cells without buffers, ties and clock gates. Whole-design counts come from
``make synth`` (the last line of its log).

Where the center search's cells go
==================================

Release 1.0 (commit 230c120's RTL), unit synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Function
     - Gates
     - Registers
     - Register copies
     - Cells
     - Area (um2)
   * - ``dm_center``: matched filter and gain matrix (A, Y)
     - 5,272
     - 102
     - 0
     - 5,374
     - 55,636
   * - ``dm_center``: noise scaling of A and Y, and the noise scale
     - 3,616
     - 162
     - 72
     - 3,850
     - 45,889
   * - ``dm_center``: axis selection and the enumerated axis
     - 220
     - 85
     - 94
     - 398
     - 10,431
   * - ``dm_center``: normalization and reciprocal table
     - 415
     - 20
     - 185
     - 620
     - 13,659
   * - ``dm_center``: the four divisions (eta, kappa, offset, ratio)
     - 7,749
     - 65
     - 127
     - 7,941
     - 82,248
   * - ``dm_center``: top level, flags and valids
     - 2
     - 34
     - 15
     - 51
     - 2,419
   * - ``dm_search``: column levels q(p) and qs(p)
     - 1,860
     - 384
     - 0
     - 2,244
     - 37,407
   * - ``dm_search``: sixteen column costs E(p)
     - 11,790
     - 402
     - 170
     - 12,362
     - 140,853
   * - ``dm_search``: comparison tree
     - 1,751
     - 130
     - 12
     - 1,893
     - 21,594
   * - ``dm_search``: lane terms carried to the lanes, flags and valids
     - 0
     - 347
     - 0
     - 347
     - 17,000
   * - Total
     - 32,675
     - 1,731
     - 675
     - 35,080
     - 427,136

The sixteen column costs hold a third of the center search. Each column's cost is one sum of about 5,200
um2: a product of the odd level q (5 bits) by the gap q 2^12 - 2 qs (19 bits) in three radix-4 rows, plus
the ratio and offset multiples, over 23 to 25 bit columns. The same unit synthesized against a 12 ns clock
gave 16,590 cells against 16,850, so the area is arithmetic volume, not speed. The four divisions are the
second largest share. The register copies that the fanout limit asks for are 675 cells, 2 % of the count
and 10 % of the area.

Attempt 1: normalize the numerators, not the products (kept)
============================================================

The division X / A_qq = (X RT + 2^(h-1)) >>> h, h = 20 - n, formed a 40-bit product and then shifted it by a
variable h, with 17 register copies of the shift and 14 of the table word, and a sign-run test for
saturation. The identity (X RT + 2^(h-1)) >>> h = (X 2^n RT + 2^19) >>> 20 moves the variable shift onto
the numerator, before the product. Because RT is above 2^14, a shifted Y_q of 2^23 or more in magnitude
always saturates eta at 18 bits, so saturating the shifted numerator to 24 bits (26 bits for offset) is
exact. A_pq 2^n and A_pp 2^n need 19 and 18 bits. The specification, section Demapper arithmetic, Division,
states it. The function is unchanged bit for bit.

* Bit-exact check: a side-by-side simulation of 1.0's ``dm_center`` and the new one compared every output
  on 65,726,680 inputs (every gain pair of every constellation, y at and around the saturation edges,
  A_qq = 0 and every reachable n) and 17,833,220 more with another seed: no mismatch. Three broken copies
  each gave 5,313 to 142,883 mismatches. The bench passes on the unchanged vectors.
* ``dm_center``: 18,234 to 16,733 cells (-1,501), 210,282 to 190,768 um2. The four divisions with the
  normalization fell from 8,561 to 6,319 cells; the axis selection, which now holds the numerator shifters,
  rose from 366 to 1,037.
* Whole design: 62,191 to 59,919 logic cells. That synthesis had three registers over the fanout limit in
  other units (the center levels at 26 to 31 loads), which took five copies of the center levels with the
  lane gradient's products in halves, two copies of the lane flags and labels, and the table word in halves
  for kappa and ratio (60,304 cells then).
* Figures against the exhaustive search: those of 1.0 (bit-exact).

Attempt 2: the column evaluators (kept)
=======================================

Several bit-exact forms of the column cost were synthesized in ``dm_search`` alone (16,850 cells in 1.0):

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - Form
     - Cells
     - Area (um2)
     - Slack (ns)
   * - 1.0: q registered at k+6, gap q 2^12 - 2 qs, product q x gap
     - 16,850
     - 218,184
     - 0.04
   * - Product as q^2 2^12 - 2 q qs
     - 16,884
     - 217,102
     - 0.00
   * - Residual r = qs - q 2^12 registered with the level
     - 16,815
     - 217,233
     - 0.14
   * - Level registered without its constant bit 0
     - 16,388
     - 212,817
     - 0.07
   * - Column base ratio p^2 - 2 offset p registered per column at k+6
     - 17,125
     - 228,969
     - 0.04
   * - Level formed in the cost stage from qs, product -q (2 qs - q 2^12)
     - 15,838
     - 204,062
     - 0.09
   * - The same, ratio and offset multiples built from one another, fewer copies (kept)
     - 15,592
     - 198,638
     - 0.07

The kept form registers only qs(p) at k+6 and forms the level in the cost stage from qs bits 18 to 13 and
copies of L-1. Because q is odd, -q (2 qs - q 2^12) needs no adder for the negation, and the gap needs only
a 9-bit subtraction. 81, 49, 225 and 169 times ratio are built from 9, 25 and 121 times ratio, and 6 and 22
times offset from 3 times offset, which lets three ratio copies and four offset copies replace six of each.
The order of the cost's terms was chosen among six by measurement, because it moves register loads in
other units. Registering the column base per column lost, because its 400 registers outweigh the adder row
they save.

* Bit-exact check: a side-by-side simulation against 1.0's ``dm_search`` compared the ports, all 16 E(p)
  and all 16 q(p) each cycle, on 14,999,197 random symbols (1.02 million with a tie for the least cost,
  2.87 million with a clamped level) and on a sweep of every eta at nine kappa values in every
  constellation with every ratio and offset: no mismatch; the synthesized unit netlist against 1.0's RTL,
  1 million cycles: no mismatch. Two planted faults were found. The bench, the coverage and the mutant draw
  pass.
* ``dm_search``: 16,921 to 15,548 cells (-1,373) on the tree of attempt 1, 220,019 to 199,532 um2.
* Whole design: 60,338 to 59,014 logic cells.
* Figures against the exhaustive search: those of 1.0 (bit-exact).

Attempt 3: a short reciprocal word with the level term on the same scale (not kept)
===================================================================================

The 7-bit table index leaves each quotient within about 2^-8 of exact, yet the table words have 15 bits.
All four quotients carry the same factor 1 + e, so only the level term q^2 of the cost is off scale, and the
search's misses come from that term and from rounding. The attempt shortens the words to 10 bits
(RT = floor(2^17 / (128 + idx + 0.5) + 0.5)), rounds the products at 2^15, and scales the level term by the
unit U = (mantissa RT + 2^14) >>> 15, about 4,096, computed once a symbol:
E(p) = (q (q U - 2 qs) + ratio p^2 - 2 offset p + 2^2) >>> 3. It was worked out in the model first.

``model/centre_report.py --symbols 2000`` (300,000 symbols per constellation, the grid of r07), against
1.0. "Overstated" is the share of used bits whose LLR magnitude is more than 2 steps above the exhaustive
one, over the grid and at the grid points with gain 0, 1 or 2 on the faded side.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Constellation
     - Center is the nearest point, 1.0 / attempt 3 (%)
     - Overstated, 1.0 / attempt 3 (%)
     - Overstated at gains 0 to 2, 1.0 / attempt 3 (%)
     - Sign faults, 1.0 / attempt 3
   * - QPSK
     - 99.989 / 99.990
     - 25.345 / 25.346
     - 29.884 / 29.885
     - 0 / 0
   * - 16-QAM
     - 99.801 / 99.868
     - 24.540 / 24.543
     - 30.472 / 30.490
     - 0 / 0
   * - 64-QAM
     - 98.837 / 99.303
     - 16.697 / 16.744
     - 23.595 / 23.704
     - 0 / 0
   * - 256-QAM
     - 97.582 / 98.089
     - 7.807 / 7.788
     - 13.189 / 13.154
     - 0 / 0

The center improves in every constellation, but the overstated share rises for QPSK, 16-QAM and 64-QAM,
which the function criterion does not allow. Its RTL, built to measure it (bench passing on vectors from
its model), gave ``dm_center`` 15,204 cells against 16,733 and ``dm_search`` 19,759 against 16,917: 1,398
cells more in the two units and 61,471 against 60,304 for the whole design, because every column needs
q^2 (U - 2^12) selected and added. A small product q (U - 2^12) added into the gap gave 20,302 cells in
``dm_search``. The attempt fails on both counts.

The same model measured, at 300 symbols per grid point, what narrower search words would cost, and found
no width to spare: 11 fractional bits in the search terms dropped 256-QAM's nearest center from 97.5 % to
94.4 %, the cost rounded at 2^-7 instead of 2^-9 to 95.7 %, four fractional bits in A and Y instead of six
to 97.4 %, and a table of 64 entries to 96.9 %, each against 97.5 % for 1.0 at that sample size.

What limits the count
=====================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - 1.0 (cells)
     - 1.1 (cells)
     - Area 1.0 / 1.1 (um2)
   * - ``dm_center``
     - 18,234
     - 16,707
     - 210,282 / 191,014
   * - ``dm_search``
     - 16,846
     - 15,544
     - 216,854 / 199,018
   * - Whole design, synthesized (all cells' area)
     - 62,191
     - 59,014
     - 1,585,480 / 1,544,541

The center search now holds 32,251 cells. Sixteen column evaluators, each with a 5 x 19-bit product and its
rows over 23 to 25 bits, hold 11,406 of them, and the four divisions with their table 6,303. The search
must evaluate all sixteen columns: with one component faded, every column's level can be the nearest
point's, so a window of columns around the continuous minimum misses. The words cannot be narrowed without
losing centers, as the figures above show. With the lanes (10,414), the combiner datapath (8,512) and the
pair buffer's match logic (3,601), the block stays near 59,000 cells, and the count stays on
``signoff/pending`` as ``standard_cells``.

What was not run
================

The attempts were judged by unit and whole-design synthesis, the bench and the model. Attempt 3 had no
layout. No formal proof compares the kept units with 1.0's: the equivalence checker came back
inconclusive on RTL against RTL, because the registers of the two forms do not pair, so the bit-exact
claims rest on the simulations above. The equivalence of each netlist with its own RTL is proved in the
flow (``make equiv``).
