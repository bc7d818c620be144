===========================================================
r11: LLR magnitudes from the column costs (model)
===========================================================

Release 1.1's demapper overstated the LLR magnitudes of about a quarter of the used bits in QPSK and
16-QAM, and of up to 30 % where one rotated component is faded (run r10). This record gives the cause,
measured in the model against the exhaustive max-log search, and the figures of release 1.2's model, which
takes the LLRs from the center search's column costs. It is a model run only: no RTL, synthesis or layout
was run for it.

Both runs used ``model/centre_report.py --symbols 2000`` (release 1.1's also ``--kinds``): 2,000
symbols per grid point from fixed seeds, 300,000 symbols per constellation, on the grid of r07. Release
1.1's run named its numerics with ``--numerics``, a copy of ``model/t2model/numerics.py`` of commit 9c6cc5b
written into the build folder with ``git show``. Release 1.2's figures are those of the numerics of commit
266a593, the design that release 1.2 freezes. "Overstated" is the share of used bits
whose \|LLR| is more than 2 steps above the exhaustive \|LLR|, "understated" more than 2 steps below it.

Cause
=====

Each of release 1.1's nine lanes moved the center along one axis only. ``--kinds`` locates, for every
overstated bit, the exhaustive search's best point whose bit has the other value, in level steps dp and dq
from the center on the columns' axis p and the other axis q. The table gives the shares of each
constellation's overstated bits.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 20 20 16

   * - Constellation
     - Faded gains
     - Overstated bits
     - Bit on p: dp != 0, \|dq| = 1 (%)
     - Bit on q: dp != 0, \|dq| = 1 (%)
     - Bit on q: dp != 0, \|dq| > 1 (%)
   * - QPSK
     - 0 to 2
     - 71,722
     - 8.8
     - 38.4
     - 0
   * - QPSK
     - other
     - 80,350
     - 10.3
     - 42.5
     - 0
   * - 16-QAM
     - 0 to 2
     - 146,264
     - 6.1
     - 33.8
     - 9.7
   * - 16-QAM
     - other
     - 148,220
     - 7.3
     - 33.3
     - 9.8
   * - 64-QAM
     - 0 to 2
     - 169,887
     - 5.6
     - 31.8
     - 19.2
   * - 64-QAM
     - other
     - 130,656
     - 4.4
     - 24.7
     - 14.3
   * - 256-QAM
     - 0 to 2
     - 126,614
     - 3.3
     - 32.6
     - 31.7
   * - 256-QAM
     - other
     - 60,756
     - 1.9
     - 15.4
     - 15.1

No overstated bit had its point of the other value on the center's row or in the center's column: it
differs on both axes every time, where the lanes offer only points that differ on one.

* A bit on the enumerated axis p needs another column at that column's own best row. The lane kept the
  center's row, and the point of the other value lies one row away (\|dq| = 1) in each case.
* A bit on the other axis q needs a point in another column. The lane stayed in the center's column, and
  the point of the other value lies in a column dp != 0, often several rows away.

Release 1.2 gives each bit on p the least column cost of each value, and each bit on q the best of the
center's column at the nearest level of the other value, and both edge columns and the best column of the
other half, each at its own row or moved to the other value. A one-off count at 300 symbols per grid point (45,000 per constellation; the script was not kept) compared
release 1.1's and 1.2's LLRs bit by bit: every bit on p that 1.1 overstated is within 2 steps in 1.2, and
for the bits on q the candidate that gives 1.2's minimum of the other value is an edge column in most, and
a far set minimum in most of the rest (256-QAM at faded gains: 16,973 edge column, 1,107 far set minimum,
1 center column). That count was made with the first design below, which offered the far set minima of
every bit.

Release 1.2
===========

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Constellation
     - Center is the nearest point (%)
     - Overstated, grid (%)
     - Understated, grid (%)
     - Overstated, gains 0 to 2 (%)
     - Understated, gains 0 to 2 (%)
     - Sign faults (of strong bits)
   * - QPSK
     - 99.989
     - 0 (25.345)
     - 0
     - 0 (29.884)
     - 0
     - 0 of 353,977
   * - 16-QAM
     - 99.801
     - 0.191 (24.540)
     - 0
     - 0 (30.472)
     - 0
     - 0 of 465,624
   * - 64-QAM
     - 98.837
     - 0.276 (16.697)
     - 0
     - 0 (23.595)
     - 0
     - 0 of 605,684
   * - 256-QAM
     - 97.582
     - 0.115 (7.807)
     - 0.001 (31 bits)
     - 0 (13.189)
     - 0.001 (9 bits)
     - 0 of 720,696

Release 1.1's figures are in brackets; it understated no bit. The center search did not change, so its
agreement with the exhaustive search is that of r10. A strong bit has an exhaustive \|LLR| of 4 or more; a
sign fault is such a bit with the other sign or 0.

The 10,027 bits that 1.2 still overstates (2,290, 4,968 and 2,769 in 16-, 64- and 256-QAM) are bits on
q at gains other than 0 to 2. The design review's sixth reader found the cause of most of them (case 6-1):
the nearest point of the other value lies in a column beside the center's, which the bit on q does not
offer.

The model's tests (``make model-tests``) now ask for at most 1 % overstated over the grid and at faded
gains, at most 1 % understated, no sign fault, and centre agreement as before, at 1,000 symbols per grid
point.

Design and area
===============

The first design (commit 923bf33) met the aim in the model, but it did not fit the reserved outline.
Synthesis gave 67,661 logic cells and 1,659,170 um2, which at 53 % makes a die of about 3,193,000 um2
against the goal of 3,074,000. It held the far set minima of every bit as options, a 10-bit LLR mantissa,
every edge column's moved costs for both cases of the center's bit, and full-width differences. Four
changes, each measured in the model (figures at 60 to 200 symbols per grid point) and by synthesis, brought
it inside:

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Commit
     - Change
     - Model, overstated (%)
     - Synthesis
   * - 923bf33
     - First design
     - 0, 0.58, 0.69, 0.35
     - 67,661 cells, 1,659,170 um2
   * - 3207906
     - Edge columns chosen with the center's row from the search's last comparison; move products 5 - k
       bits wide; differences held shifted by 2; 8-bit mantissa
     - 0, 0.56, 0.66, 0.33
     - 66,020 cells, 1,628,564 um2
   * - 0776230
     - Only the far point of bit 0 (the other half's best column), which the search already holds
     - 16- and 64-QAM 0.552 and 0.702 against 0.550 and 0.696 with every far set (200 symbols)
     - 63,415 cells, 1,603,442 um2
   * - c22cb4a
     - The enumerated axis's LLRs scaled two stages earlier, held as 6-bit values
     - unchanged (bit-exact)
     - 62,943 cells, 1,594,033 um2; die 2472.48 x 1243.62 um, 796 um2 over the goal
   * - 1e3d2b8
     - The other axis's options held as costs above the center's
     - unchanged (bit-exact)
     - 62,502 cells, 1,587,129 um2
   * - f9f1178
     - The far point moves to the other value like the edge columns (design review, case 6-1)
     - 0, 0.18, 0.28, 0.12
     - 64,382 cells, 1,606,657 um2; over the goal again
   * - 3a98142
     - Residuals at 9 fractional bits, like the costs, and the move 4 h (h 2^9 - r)
     - 0, 0.18, 0.28, 0.12
     - 63,063 cells, 1,591,814 um2
   * - 266a593
     - The other axis's LLRs formed on the magnitude of the difference, so its differences are not held a
       stage
     - 0, 0.191, 0.276, 0.115 (2,000 symbols)
     - 62,659 cells, 1,586,956 um2; die 2466.72 x 1239.84 um
   * - c6883c7
     - Register copies for the fanout limit (the routed design of 266a593 had ten registers over 24 loads,
       and the scan path adds one load to every register), validity bits in the folds, the least option
       above the center's kept in ``dm_bits``, and the lesser edge option chosen in ``dm_sets``
       (commits 4d266a0 to c6883c7)
     - unchanged (bit-exact)
     - 63,376 cells, 1,591,113 um2; die 2470.08 x 1243.62 um, 2,187 um2 inside the goal

Variants measured in the model and not kept: no far point at all (16- and 64-QAM 0.856 and 0.864 %, 200
symbols); no edge columns (14.4, 11.8 and 6.5 % for 16-, 64- and 256-QAM); only the edge column of lower
column cost (8.6, 7.0 and 4.6 %); no center-column option (2.1, 4.1 and 6.0 %); the residual saturated at
14 bits in place of 16 (understated 0.007, 0.030 and 0.089 %, against none).

Cells and area by unit, each unit synthesized on its own (``tools/synth_unit.tcl``) at commit c6883c7,
the RTL of release 1.2, against release 1.1 (run r10):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Release 1.1
     - Release 1.2
   * - ``dm_center``
     - 16,710 cells, 191,106 um2
     - 13,945 cells, 159,576 um2
   * - ``dm_search``
     - 15,548 cells, 199,140 um2
     - 16,593 cells, 210,627 um2
   * - Lanes (``dm_cand``, ``dm_dist``)
     - 7,595 cells, 93,894 um2
     - removed
   * - Minima and LLRs (``dm_min``, ``dm_llr``)
     - 3,090 cells, 38,621 um2
     - removed
   * - ``dm_sets``
     - none
     - 8,558 cells, 100,708 um2
   * - ``dm_bits``
     - none
     - 2,217 cells, 27,226 um2
   * - ``dm_llr`` with ``dm_scale`` and ``dm_magnitude``
     - none
     - 4,876 cells, 60,108 um2

``dm_center`` lost the noise scaling of A and Y (five products) and gained F. ``dm_search`` gained the
residuals r(p). The demapper from ``dm_center`` on has 46,189 cells against 42,943.

The sixth design review's worked case 6-1 was also run through an exponential draw of gains: each gain
1,500 times an exponential variable of mean 1, a third of the symbols with one gain set to 0, 1 or 2, and
8,000 symbols for each constellation and SNR, with a short script that was not kept. The shares more than
2 steps above the exhaustive search were 1.43 and 1.40 % (16-QAM, 18 and 24 dB), 0.71 and 1.35 % (64-QAM)
and 0.008 and 0.134 % (256-QAM) at commit 1e3d2b8, and 0.56, 0.57, 0.30, 0.71, 0.00 and 0.05 % at commit
266a593. None fell more than 2 steps below but 0.003 % of 256-QAM's at 18 dB, and no strong bit changed
sign.
