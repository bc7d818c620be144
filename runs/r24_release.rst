==============================================================================
r24: release 1.8 sign-off, symmetric LLR clamp by spare cells
==============================================================================

Run r24 signs off release 1.8 (specification, section "Release 1.8: symmetric LLR clamp by spare cells"): the
metal-only ECO on release 1.5's routed layout that gives an LLR of -32 as -31 with six spare gates of one
cluster for each LLR field. It was the first attempt, and it passed; no second attempt was made.

What ran, at eight threads unless named, in the project's checkout:

* ``make eco-llr-rtl eco-llr-synth`` (the patched RTL, 62,057 cells synthesized), ``make eco-llr-layout
  eco-llr-gds eco-llr-picture eco-llr-views eco-llr-views-commit``; the views were committed at 95e38f1;
* ``signoff run signoff/t2_comb_demap_eco_llr.toml -j 8 --record`` on commit 95e38f1, with the record
  written to runs/signoff.csv (committed at 4a50fc8): **SIGNOFF PASS**, 31 checks passed, levels, faults and
  record not applicable;
* ``make eco-llr-layout-checks eco-llr-layout-case eco-llr-equiv eco-llr-equiv-case eco-llr-pin-slack
  eco-llr-pin-slack-case eco-llr-power`` and the patch, bench and vector checks with their bad cases;
* ``make eco-llr-drc-extra`` at four threads (the kit's extra DRC rules);
* ``signoff run ... --release -j 8`` on all five configurations (below).

Two trial sign-off runs before the record run are not counted: one without the bench (layout and logic
checks, all passed but the power check, whose workload still held release 1.5's expected LLRs, and the
equivalence check, below), and one of the equivalence check alone.

The ECO stage
=============

From ``build/eco_llr/pnr/llr_clamp.log``::

    llr_clamp: 740 free spare cells in 74 clusters
    llr_clamp: longest field-to-cluster distance 280.9 um
    llr_clamp: field 0 (llr_data[5:0]) on the cluster of spare_2_12_tielo0, 277.7 um from its registers
    llr_clamp: field 1 (llr_data[11:6]) on the cluster of spare_4_11_tielo0, 280.9 um from its registers
    llr_clamp: field 2 (llr_data[17:12]) on the cluster of spare_3_12_tielo0, 233.2 um from its registers
    llr_clamp: field 3 (llr_data[23:18]) on the cluster of spare_4_12_tielo0, 133.3 um from its registers
    llr_clamp: field 4 (llr_data[29:24]) on the cluster of spare_5_12_tielo0, 85.3 um from its registers
    llr_clamp: field 5 (llr_data[35:30]) on the cluster of spare_5_11_tielo0, 276.8 um from its registers
    llr_clamp: field 6 (llr_data[41:36]) on the cluster of spare_6_12_tielo0, 112.4 um from its registers
    llr_clamp: field 7 (llr_data[47:42]) on the cluster of spare_6_11_tielo0, 278.2 um from its registers
    llr_clamp: 120 nets routed again
    llr_clamp: 0 antenna violations
    llr_clamp: 0 routing rule violations
    llr_clamp: 180693 cells, none added, removed, moved or resized
    llr_clamp: 48 spare cells used, 692 free cells left
    llr_clamp: 15113.8 um of wire on 120 nets

The detailed router's first pass left 2 Metal2 shorts and its second none; global routing had estimated one
antenna violation, and the check after detailed routing found none. The stage's own timing before and after
the change is the same (setup +0.472 ns, hold +0.073 ns over its scenes; the stage's extraction is not the
sign-off command's). A first version of the stage took the nearest pair first and gave field 3 a cluster
392.2 um away; the assignment that makes the longest distance shortest replaced it before any sign-off run.
The wire of each field is in the specification's table.

The synthesized netlist of the first form of the RTL patch (an ``if`` on 6'b100000) had 62,706 cells, 760
more than release 1.5's, and the sign-off command's equivalence check of the layout against it left 50 of
6,097 registers undecided (``dm_center.matrix_aa``). With the patch written as the gates' expression, after
review case 10-7, synthesis gives 62,057 cells and the same check proves every register in 56 s.

The sign-off run
================

Report lines of the record run::

    PASS  bench        16 of 16 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 319 s
    PASS  slack        42 of 42 items passed, 252 s
    PASS  frozen       6 of 6 items passed, 520 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  power        4 of 4 items passed, 623 s
    PASS  gatesim      24 of 24 items passed, 868 s
    PASS  ir           2 of 2 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  lvs          10 of 10 items passed, 1295 s
    PASS  drc          3 of 3 items passed, 1428 s
    PASS  goals        18 of 18 items passed, 0 s
    figures: bench_comb_latency_min=11 bench_comb_latency_max=11 bench_comb_mcell_s=119.78
      bench_demap_latency_min=14 bench_demap_latency_max=14 bench_demap_last_latency=15 bench_demap_msym_s=119.89
      bench_mbist_cycles_min=22532 bench_mbist_cycles_max=22532 synth_cells=62052 die_area_um2=3.053e+06
      power_mw=98.648 setup_slack_ns=0.65002 hold_slack_ns=0.079681
    SIGNOFF PASS t2_comb_demap-eco-llr: 31 passed; not applicable: levels, faults, record

The frozen check against release 1.5's routed DEF keeps the base layers, the placement, the ports, the pins,
the outline and the clock tree with 0 changes each; cells added, removed, resized and moved are 0, and 122
nets were routed again: the 120 of the stage and two neighbours that the router moved
(``_028540_`` and ``dm_sets.sets_point_option[182]``). The worst setup path (+0.650 ns, at
``pb_store.sram_p0.macro/B_MEN``) and hold path (+0.080 ns at the fast corner) are release 1.5's.

Timing at the changed pins
==========================

``make eco-llr-pin-slack`` (release 1.5's run r18 against this one), functional mode, least slack over each
field's pins, setup/hold in ns::

    llr_pin_slack: func slow_1p08V_125C
      field 0 (llr_data[5:0]): bit 0 +6.462/+0.695 -> +5.202/+1.305; bits 1-5 +6.480/+0.645 -> +6.099/+0.967
      field 2 (llr_data[17:12]): bit 0 +6.124/+0.692 -> +4.861/+1.381; bits 1-5 +6.119/+0.668 -> +5.833/+0.891
      field 7 (llr_data[47:42]): bit 0 +6.094/+0.678 -> +5.032/+1.291; bits 1-5 +6.056/+0.651 -> +5.858/+0.798
    llr_pin_slack: func fast_1p32V_m40C
      field 4 (llr_data[29:24]): bit 0 +7.476/+0.248 -> +7.265/+0.326; bits 1-5 +7.478/+0.233 -> +7.435/+0.251
      field 6 (llr_data[41:36]): bit 0 +7.302/+0.245 -> +7.096/+0.352; bits 1-5 +7.315/+0.221 -> +7.277/+0.249
    llr_pin_slack: pass, every D pin within the budget (at most 2.000 ns lost, at least 4.000 ns kept, hold >= 0)

The most that a pin lost is 1.263 ns (field 2, bit 0, slow corner), and the least setup slack kept is
+4.861 ns; every hold slack grew, the least being +0.249 ns (field 6, fast corner). In the shift mode the
least setup slack at these pins is +36.528 ns. The budget's bad case (``--max-added 0.1``) fails on 174
pins, as it must.

Own checks
==========

All passed on this layout: register fanout 24, port flops within 43.9 um, floorplan and scan chains (52.9 %
at the floorplan), utilisation 58.67 %, TopMetal2 spacing, clocks at every mode and corner (``clk`` 1.417 ns
mean and 0.188 ns skew at the slow corner, 0.620 and 0.068 ns at the fast one; release 1.5's), scan flush of
the eight chains (846 and 847 flops on chains 0 to 6, 163 on chain 7), the timing models against the routed
block (no figure more than 10 ps optimistic or 50 ps pessimistic), the LEF abstract against release 1.5's
(300 pins, same outline and pin shapes), spare cells (48 used, 692 free, every logic cell within 132.9 um of
a cluster; 471.4 um to a cluster with every gate free, reported and not judged), four-state runs of the
reset twins on the patched RTL, SRAM enables, the stage on its own result refused, and the equivalence
proof: the patched RTL against its synthesized netlist and that netlist against the layout's, both
EQUIVALENT, and the layout's netlist with field 3's bit-0 register back on release 1.5's net NOT EQUIVALENT.
Each check's bad case was refused.

The timing models against release 1.5's: the same arcs, and of the 54 figures that the comparison times at
each corner, the largest change is the clock-to-output time of ``llr_valid``, 15 ps longer at the slow corner
and 6 ps at the fast one, in the routed block and the model alike; its net runs beside the new wires of the
east edge, whose capacitance the extraction adds to its ground capacitance. The LEF abstract differs from
release 1.5's only in obstruction shapes over the rerouted wires.

Extra DRC rules
===============

``make eco-llr-drc-extra`` at four threads on the GDS of this layout, beside the other runs: **PASS**, 862
KLayout rules and 0 markers, the GDS equal to the database, in 4,180 s; the SRAM macros are black boxes and
density was not checked::

    PASS  drc          3 of 3 items passed, 4180 s

Power
=====

``make eco-llr-power``, the sign-off command's figures and the project's estimate with the SRAM correction of
``make eco-power``::

    group         measured_mW  estimate_mW     release 1.5 measured  estimate
    clock              10.847       10.847                   10.841    10.841
    registers          41.432       41.432                   41.430    41.430
    other logic        31.300       31.300                   31.231    31.231
    SRAMs              15.070       25.728                   15.070    25.728
    all                98.648      109.306                   98.571   109.230

The 48 gates and 15 mm of wire add 0.077 mW on the workload. The SRAM correction of release 1.5 still
applies, since the SRAMs' pins are release 1.5's; signoff/pending gains the row eco_llr_sram_power.

Release runs
============

``signoff run signoff/NAME.toml --release -j 8``, each in its own folder, on a machine shared with the other
runs of this record (a load of about 20 to 27 on 15 cores), on the commits named; the commits between them
change documents only, and the configurations' inputs are the same:

* t2_comb_demap-eco-llr on 8b32ff0 (after the vector set ``eco_llr_mbist_late_alias`` was added):
  **SIGNOFF PASS**, 32 checks passed, the record among them (26 of 26 figures within 2 %), 31 minutes;
* t2_comb_demap (release 1.4) on 4a50fc8: **SIGNOFF PASS**, 31 checks, 31 minutes;
* t2_comb_demap-eco (release 1.5) on c2bf3d9: **SIGNOFF PASS**, 32 checks, 28 minutes;
* t2_comb_demap_135 on b3c7304: **SIGNOFF PASS**, 31 checks, 24 minutes;
* t2_comb_demap_pb1024 on b3c7304: **SIGNOFF PASS**, 31 checks, 29 minutes.

Reproduction
============

A fresh clone of commit 95e38f1 with an empty build folder ran ``make signoff`` at eight threads beside
the runs above. It rebuilt releases 1.4, 1.5 and 1.8 and passed every sign-off run and own check of
releases 1.4 and 1.5, then stopped at release 1.8's sign-off run: the record check failed, since that
commit's runs/signoff.csv had no row for t2_comb_demap-eco-llr yet (written by the record run and
committed at 4a50fc8); the other 30 checks passed. The grade and the derivative were not reached. Against
the project's build, 59 files of the layouts of releases 1.4 and 1.5 and release 1.8's synthesized netlist,
DEF, database, netlist, LEF, Liberty files, parasitics and layout picture are byte for byte the same; the
GDS files have the same size and differ only in bytes consistent with their date records (1,518 bytes in
release 1.8's), and were not compared shape by shape.

A second fresh clone, of the release commit 45b8f78, with an empty build folder, ran ``make signoff`` at
eight threads, beside the CI runs below for its first 45 minutes: exit 0 in 142 minutes (8,506 s). The five
configurations gave **SIGNOFF PASS** (30, 31, 31, 30 and 30 checks; the lock check is not applicable outside
the project's folder), and every own check and bad case in it passed. Against the project's build, the 101
files of the earlier comparison of releases 1.4, 1.5 and the grade (run r23), 14 files of release 1.8
(synthesized netlist, DEF, database, netlist, LEF, both Liberty files, three parasitics files, netlist and
constraints of the views, layout picture) and 8 of the derivative (synthesized netlist, DEF, database,
netlist, LEF, both Liberty files, slow parasitics) are byte for byte the same; the GDS files differ only in
bytes consistent with their date records (1,518 in release 1.8's, 1,536 in the derivative's).

CI (``.ci/run``, a clean clone, an empty home folder) passed every step of its three jobs on b3c7304 in
1,760 s, on the machine shared with the release runs (a load of about 25), and on the release commit
45b8f78 in 1,275 s beside the second fresh clone. The main job was the longest, so commit b05f5e2 moved the
grade's four steps into the second job, beside the derivative's; CI on b05f5e2 passed in 994 s (16.6
minutes), again beside the fresh clone. It was not timed on an idle machine.
