===========================================================
r11: LLR magnitudes from the column costs (model)
===========================================================

Release 1.1's demapper overstated the LLR magnitudes of about a quarter of the used bits in QPSK and
16-QAM, and of up to 30 % where one rotated component is faded (run r10). This record gives the cause,
measured in the model against the exhaustive max-log search, and the figures of release 1.2's model, which
takes the LLRs from the center search's column costs. It is a model run only: no RTL, synthesis or layout
was run for it.

Both runs used ``model/centre_report.py --symbols 2000 --jobs 3 --kinds`` of commit 4ff9edd: 2,000
symbols per grid point from fixed seeds, 300,000 symbols per constellation, on the grid of r07. Release
1.1's run named its numerics with ``--numerics``, a copy of ``model/t2model/numerics.py`` of commit 9c6cc5b
written into the build folder with ``git show``. Release 1.2's run used the numerics of commit ad64c23.
"Overstated" is the share of used bits whose \|LLR| is more than 2 steps above the exhaustive \|LLR|,
"understated" more than 2 steps below it.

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
center's column at the nearest level of the other value, both edge columns and the far set minima. A
one-off count at 300 symbols per grid point (45,000 per constellation; the script was not kept) compared
release 1.1's and 1.2's LLRs bit by bit: every bit on p that 1.1 overstated is within 2 steps in 1.2, and
for the bits on q the candidate that gives 1.2's minimum of the other value is an edge column in most, and
a far set minimum in most of the rest (256-QAM at faded gains: 16,973 edge column, 1,107 far set minimum,
1 center column).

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
     - 0.575 (24.540)
     - 0
     - 0 (30.472)
     - 0
     - 0 of 465,624
   * - 64-QAM
     - 98.837
     - 0.700 (16.697)
     - 0
     - 0 (23.595)
     - 0
     - 0 of 605,684
   * - 256-QAM
     - 97.582
     - 0.351 (7.807)
     - 0.001 (31 bits)
     - 0 (13.189)
     - 0.001 (9 bits)
     - 0 of 720,696

Release 1.1's figures are in brackets; it understated no bit. The center search did not change, so its
agreement with the exhaustive search is that of r10. A strong bit has an exhaustive \|LLR| of 4 or more; a
sign fault is such a bit with the other sign or 0.

All 27,908 bits that 1.2 still overstates are bits on q at gains other than 0 to 2, each with its point of
the other value in another column and on another row (\|dq| = 1 for 78.6, 78.1 and 71.1 % of them in 16-,
64- and 256-QAM, \|dq| > 1 for the rest).

The model's tests (``make model-tests``) now ask for at most 1 % overstated over the grid and at faded
gains, at most 1 % understated, no sign fault, and centre agreement as before, at 1,000 symbols per grid
point.
