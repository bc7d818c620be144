=================================================================================
r26: release 1.9 rebuilt from a fresh clone, and the derivative's extra DRC rules
=================================================================================

Run r26 changes no design file. It rebuilds release 1.9 from a fresh clone with ``make signoff``, after the
stage stamps came to record the thread count, compares the three layouts with those of run r25, runs the
kit's extra DRC rules on the derivative's GDS, which had not ended in run r25, and runs the sign-off
command's power analysis again for the row ``sram_power`` of signoff/pending.

What ran
========

* ``git clone`` of commit 56d9f53 into a new folder, with ``build/`` a link to an empty folder, and
  ``make signoff`` there: synthesis and layout of the three configurations at their pinned thread counts,
  the sign-off command on each (without ``--release``), and the own checks, equivalence proofs and bad
  cases of each. It ended with exit 0 in 168 min 53 s, beside the runs below.
* ``scripts/gds_digest.py`` and ``sha256sum`` on the clone's outputs and on run r25's (the project's build
  folder, built at commit 43d37b8).
* ``make GRADE=pb1024 THREADS=3 pb1024-drc-extra`` on run r25's GDS of the derivative, which is the clone's
  as well (below).
* ``.ci/run`` on a clone of commit 4e80918 with an empty home and only ``PATH``, ``PDK_ROOT``,
  ``FLOW_HOME`` and ``PYTHON_EXE`` set: every step passed, in 1,536 s, beside the extra DRC run. A first
  try without ``FLOW_HOME`` and ``PYTHON_EXE`` failed in the grade's and the derivative's steps, at the
  floorplan stage, which reads the platform's LEF from ``$FLOW_HOME``; the README now names both.
* ``signoff run signoff/t2_comb_demap.toml --only power`` on run r25's layout of the 120 MHz block.
* ``signoff run ... --release`` on each configuration in the project's checkout at commit 9b210d9, on run
  r25's layouts: t2_comb_demap, t2_comb_demap_135 and t2_comb_demap_pb1024 each **SIGNOFF PASS**, 31
  passed (``lock`` among them), with setup and hold slack +0.785 and +0.074, +0.048 and +0.087, +0.305
  and +0.107 ns.

Report lines of the clone's sign-off runs::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS t2_comb_demap: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS t2_comb_demap_135: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS t2_comb_demap_pb1024: 30 passed; not applicable: lock, frozen, levels, faults

The check ``lock`` was not applicable: the sign-off command compares the locked limits only where it finds
them beside the checkout, which a clone in another folder does not have. Run r25's release runs in the
project's checkout compared them on the same layouts. The ``record`` check held each run's figures to runs/signoff.csv and passed.

Layouts
=======

For each configuration the synthesized netlist, the routed netlist and the routed DEF of the clone have the
same SHA-256 digest as run r25's. The GDS files differ in 2,056 bytes, all within the write times of the
library and its structures; with those cleared (``make gds-digest``) the digests are equal:

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Configuration
     - GDS digest without write times (run r25 and run r26)
     - Records
   * - t2_comb_demap
     - 057b5d16ecaf4dd551166ca630a7aed2db920da790aca6aa668f3a693cccee4a
     - 9,223,965
   * - t2_comb_demap_135
     - 7fe04026d92b0a84b399593f2128e0f29b205fdabde44f8287bef00952777bd3
     - 9,423,025
   * - t2_comb_demap_pb1024
     - 40bf541835b6ff38e22daab5b1501121183de53b478e9b55641bda16c3b680e9
     - 9,757,582

The figures of the sign-off command and of the own checks equal run r25's: setup and hold slack +0.785 and
+0.074 ns, +0.048 and +0.087 ns, +0.305 and +0.107 ns; power estimates of 108.96, 122.06 and 120.26 mW.
``scripts/gds_digest.py`` refuses a GDS cut short after 100,000 bytes (exit 1).

The stage stamps now end with the thread count: ``make build/stamps/synth.sum`` rewrote the stamp with
``threads=5``, with ``FLOW_THREADS=6`` wrote ``threads=6`` and reported the inputs changed, and back at 5 again.

Extra DRC rules of the derivative
=================================

``make GRADE=pb1024 THREADS=3 pb1024-drc-extra`` on the derivative's GDS (digest above)::

    PASS  drc          3 of 3 items passed, 5113 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads "ran 862 KLayout rules", and none of the 862 rule categories in its nine marker
databases holds a marker. At three threads the sign-off command runs the rules as six decks on tiles
beside its front, wells and back decks. A first attempt at two threads, which runs the kit's deck whole on
one core, had written no marker database after 143 minutes and was stopped; so was run r25's attempt, also
at two threads.

Power analysis again
====================

Sign-off command 1.6d, the version of run r25, on the 120 MHz block: 98.304 mW, the SRAMs at 15.068 mW, the
same figures. The row ``sram_power`` of signoff/pending and the grade's and the derivative's rows stay open
with the project's estimates standing in.

Misses and weaknesses
=====================

* The clone was built on the machine that built run r25, with the same tool versions; no other machine was
  tried.
* The derivative's synthesized logic is still 1,588 cells above the 120 MHz block's and 2,120 above run
  r23's; its cause was not searched. Synthesis reports that its estimate of the derivative's layout misses
  8.333 ns by 0.010 ns, where the 120 MHz block's meets it with 0.01 ns to spare; whether the difference in
  cells comes from this was not tested.
