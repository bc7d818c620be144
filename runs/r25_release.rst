==============================================================================
r25: release 1.9 sign-off, flags taken at the load and rounding half up
==============================================================================

Run r25 signs off release 1.9: the RTL change that takes the flags for the ring's status and clears them at
one edge, and rounds half up at the residual, the LLR scale's mantissa and the shifted cost differences
(specification, sections Configuration, flags and the register ring, LLR and Fixed-point formats), with
release 1.5's SRAM enables and release 1.8's LLR range now in ``rtl/``. The 120 MHz block, the 135 MHz grade
and the 1024-pair derivative were laid out anew from it, each on the outline and signal pins of the release
it replaces.

What ran
========

In the project's checkout, synthesis and layout at five threads (the 120 MHz block and the grade) and four
(the derivative), the counts that the Makefile now pins (``FLOW_THREADS``):

* ``make gds views picture`` for each variant (``GRADE=135``, ``GRADE=pb1024``), then ``make
  views-commit`` for each (views committed at f234a51; the derivative's again at 43d37b8);
* ``signoff run ... -j 4 --record`` on each configuration (record committed at 43d37b8 for the 120 MHz
  block and the grade; the derivative's at 43d37b8 too: a second record run on its final layout gave the same figures);
* ``signoff run ... --release`` on each configuration (below);
* the own checks and bad cases of ``make signoff`` for each variant, and the extra DRC rules
  (``make drc-extra``, ``make grade-drc-extra``, ``make GRADE=pb1024 pb1024-drc-extra``);
* the bench (``make bench``, ``make bench-bad``, ``make bench-pb1024``, ``make bench-pb1024-bad``) and
  the model's tests (``python3 -m pytest model/tests``);
* the reference model's accuracy report, ``model/centre_report.py --symbols 2000`` (300,000 symbols per
  constellation, 403 s), whose figures the specification gives in section LLR.

Runs that are not counted: a first layout of each variant from the RTL before the review's fixes (the
status synchronizers with reset, a bit on q rounding its magnitude half up), whose sign-off checks of the
layout passed; a second whose die followed the synthesized area (2468.64 um wide) and whose north pins moved
with the placement, so that the 120 MHz block was no drop-in (compare_lef: 16 differences from release 1.8's
abstract); three sign-off runs stopped when the machine ran out of memory with three extra DRC runs beside
them; and a first record run of the derivative on a layout whose ``mbist_fail[1]`` had two hold buffers
before its pin (below).

Faults and their tests
======================

The vector set ``flag_after_sample`` plays flag events one cycle at a time across an update's status sample
and load, and a ring reset with an update at the first edge after it; ``rounding_cases`` plays symbols in
which one narrowing's rounding alone decides an LLR. On release 1.8's RTL (commit 661f15b's ``rtl/`` with
release 1.5's and 1.8's patches, built outside the build folder's flow):

* ``flag_after_sample``: BENCH FAIL, first at cycle 2164, ``ring_so`` expected 0, actual 1 (the old RTL
  shows event A in update U1's status and loses B from U2's, for offsets -13 to 0);
* ``rounding_cases``: BENCH FAIL, first at cycle 903, ``llr_data`` expected f7b, actual f7c (bit 0 of the
  first symbol, -5 rounded, -4 truncated).

On a copy of release 1.9's RTL whose status synchronizers reset, ``flag_after_sample`` fails first at cycle
42478 (``ring_so`` expected 1, actual 0: the update at the first edge after the ring reset loads zeros). On
release 1.9's RTL both pass, with the other 18 sets of the bench and the 19 of the derivative's bench.

Sign-off figures
================

Sign-off command 1.6d. The record runs and the release runs give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - t2_comb_demap
     - t2_comb_demap_135
     - t2_comb_demap_pb1024
   * - Verdict with ``--release`` (commit)
     - SIGNOFF PASS, 31 passed (43d37b8)
     - SIGNOFF PASS, 31 passed (43d37b8)
     - SIGNOFF PASS, 31 passed (43d37b8, with the documents of 8756a7e beside)
   * - Setup, hold slack (ns)
     - +0.785 (8.333), +0.074
     - +0.048 (7.407), +0.087
     - +0.305 (8.333), +0.107
   * - Cells synthesized (logic), placed
     - 62,871 (62,269), 70,760
     - 63,399 (62,819), 71,400
     - 64,526 (63,857), 73,021
   * - Cell area, utilisation (um2, %)
     - 1,011,733, 58.99
     - 1,017,287, 59.17
     - 1,030,068, 57.71
   * - Power by the sign-off command (SRAMs) (mW)
     - 98.30 (15.07)
     - 110.04 (16.63)
     - 105.65 (20.12)
   * - Static IR drop
     - 0.061 % (0.728 mV)
     - 0.078 % (0.933 mV)
     - 0.072 % (0.859 mV)
   * - Clock latency, skew, port skew (ns)
     - 1.536, 0.180, 0.104
     - 1.406, 0.175, 0.086
     - 1.801, 0.205, 0.083
   * - Bench: latencies, throughput
     - 11, 14, 15; 119.78 Mcell/s, 119.89 Msym/s
     - the same; 134.76 and 134.88 at 135 MHz
     - 11, 14, 15; 119.78 and 119.89; memory test 45,060 cycles
   * - Coverage, mutants
     - 100 % lines, 99.7 % branches; 30 of 30, 20 of 20
     - the same
     - 100 %, 99.7 %; 30 of 30, 20 of 20

The grade's worst setup path is the read of SRAM P1 (``B_CLK`` to ``B_DOUT[27]``, 6.945 ns at the slow corner)
into ``pb_store.pair_data[59]``, with +0.048 ns; the 120 MHz block's worst setup slack is +0.785 ns.

Own checks
==========

All passed, with every bad case refused (``make signoff``'s lists for each variant):

* 120 MHz block: floorplan and scan chains (53.1 % at the floorplan), register fanout 24, port flops within
  40.5 um, utilisation 58.99 %, TopMetal2 spacing, clocks at every mode and corner, scan flush of the eight
  chains (850 or 851 flops on chains 0 to 6, 163 on chain 7), timing models against the routed block, spare
  cells, four-state runs, the equivalence proof with its bad cases (a broken gate; P0's ``A_WEN`` on its
  tie), the SRAM enables and their bad case, and the power estimate: 108.96 mW on the workload with the SRAM
  correction (+10.66 mW), with its bad case over a limit.
* 135 MHz grade: the same checks (53.4 % at the floorplan, utilisation 59.17 %, fanout 24, port flops within
  42.2 um), its LEF against the 120 MHz block's (PASS) with the bad case of one pin moved, and the power
  estimate of 122.06 mW against its 126 mW.
* 1024-pair derivative: the same checks as the 120 MHz block's (53.3 % at the floorplan, utilisation 57.71 %, fanout 24,
  port flops within 45.1 um, scan flush of 851 or 852 flops on chains 0 to 6 and 163 on chain 7), the SRAM
  enables and their bad case, four-state runs of its RTL, the equivalence proof and its bad case, and the
  power estimate: 120.26 mW with the SRAM correction (+14.60 mW), no limit set.

``compare_lef`` of each new abstract against the one whose outline and pins it keeps: PASS for all three.

Misses and weaknesses
=====================

* Extra DRC rules (``make drc-extra``, ``make grade-drc-extra`` at three threads): the kit's 862 rules,
  no marker, on the 120 MHz block's GDS (4,186 s) and on the grade's (4,170 s). On the derivative's GDS
  (``make GRADE=pb1024 pb1024-drc-extra`` at two threads) the run had not ended when the release landed, so
  no result stands for it. The first attempts were stopped when memory ran short (three runs beside three
  sign-off runs).
* CI (``.ci/run`` on a clone of 8756a7e, empty home): passed in 1,979 s, beside the derivative's release
  run and the extra DRC runs.
* No fresh clone of release 1.9 was rebuilt and signed off with ``make signoff``; the layouts were built
  once, in the project's build folder, at the pinned thread counts.
* The grade's setup slack is +0.048 ns (release 1.6's layout had +0.271 ns); no closure work was done on it.
* The derivative's synthesized logic grew from 61,737 cells (run r23) to 63,857, more than the 120 MHz
  block's growth from release 1.8 (62,057 to 62,269); the cause was not searched.
* ``FLOW_THREADS`` is not in the stage stamps.
