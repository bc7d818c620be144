====
Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (1.08 V, 125 C) with
5 % derates and 0.25 ns setup uncertainty unless the row says otherwise. Hold is the worst over all
corners. Area is the standard-cell area without the five SRAMs. The records beside this file give the
report lines, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01 <r01_first_synthesis_and_placement.rst>`_
     - working tree before commit 44cc8c9
     - detailed placement
     - +0.838 (ideal clocks)
     - 0
     - not repaired
     - 66 edges over the reduced capacity, 0 % of the die over 100 %
     - not run
     - 833,755 at synthesis
   * - `r02 <r02_first_full_signoff.rst>`_
     - commit 8a602e9, extra DRC rules off
     - GDS, whole sign-off run
     - +0.956
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 975,213
   * - `r03 <r03_second_full_signoff.rst>`_
     - commit 6ea0dd2
     - GDS, whole sign-off run
     - +0.732
     - 0
     - +0.039
     - 0
     - 0
     - 996,920
   * - `r04 <r04_signoff_pass.rst>`_
     - commit 22b4fdf
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.683
     - 0
     - +0.018
     - 0
     - 0
     - 988,521
   * - `r05 <r05_signoff_pass_port_flops.rst>`_
     - commit 7f88f20
     - GDS, whole sign-off run, SIGNOFF PASS, own checks pass
     - +0.951
     - 0
     - +0.040
     - 0
     - 0
     - 991,898
   * - `r06 <r06_cell_growth.rst>`_
     - commit 792f2ee
     - GDS, whole sign-off run, every check but the record of r05 passes, own checks pass
     - +0.789
     - 0
     - +0.087
     - 0 (76 tracks over the reduced capacity on 64 edges, against 100 on 93 in r05)
     - 0
     - 976,281
   * - `r07 <r07_frozen_demapper_signoff.rst>`_
     - commit 7d150ee, frozen RTL with the column-search demapper
     - GDS, whole sign-off run, SIGNOFF PASS, own checks pass
     - +0.811
     - 0
     - +0.085
     - 0
     - 0
     - 984,127
   * - `r08 <r08_release.rst>`_
     - release 1.0, frozen RTL of 7d150ee with the views committed
     - GDS and views, whole sign-off run with the release bars, SIGNOFF PASS, own checks pass, reproduced
       from a fresh clone
     - +0.811
     - 0
     - +0.085
     - 0
     - 0
     - 984,127
   * - `r09 <r09_center_search_attempts.rst>`_
     - the center search's cells by function, three attempts, commits 8b672cb and 014b4d8 kept
     - unit and whole-design synthesis and the model only, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,544,541 at synthesis, all cells
   * - `r10 <r10_release.rst>`_
     - release 1.1, frozen RTL of 9ac2063 with the views and record committed (fb342f0)
     - GDS and views, whole sign-off run with the record and with the release bars, SIGNOFF PASS, own checks
       pass, reproduced from a fresh clone
     - +0.711
     - 0
     - +0.092
     - 0
     - 0
     - 932,297
   * - `r11 <r11_lane_magnitudes.rst>`_
     - release 1.2's demapper, commits ad64c23 to c6883c7: the cause of 1.1's overstated LLRs, the design
       steps and their figures
     - the model, whole-design and unit synthesis; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 837,862 at synthesis, all cells
   * - `r12 <r12_scan_enable_tree.rst>`_
     - commit 6bafd3e, RTL of release 1.1, planned scan enable tree
     - GDS and views, own layout checks pass, make ci passes; the sign-off command in parts, every check
       that it judged passes, no whole run (views not committed again)
     - +0.775
     - 0
     - +0.072
     - 0
     - 0
     - 937,537
   * - `r13 <r13_release.rst>`_
     - release 1.2, frozen RTL of c6883c7 with the views and record committed (ff6fa53)
     - GDS and views, whole sign-off run with the record and with the release bars, SIGNOFF PASS, own checks
       pass, reproduced from a fresh clone
     - +0.694
     - 0
     - +0.079
     - 0
     - 0
     - 988,677
   * - `r14 <r14_extra_drc.rst>`_
     - the kit's extra DRC rules on the layouts of r10 and r13
     - DRC alone, main and extra rules
     - not run
     - not run
     - not run
     - not run
     - 0 markers (862 rules)
     - not run
   * - `r15 <r15_spare_eco_trial.rst>`_
     - spare cells on release 1.2's RTL (branch work merged before release 1.3), and the trial metal-only
       change on the layouts of release 1.2 with spares and of release 1.3
     - GDS, whole sign-off run (views of 1.2 not rebuilt), frozen check of the trial
     - +0.721
     - 0
     - +0.099
     - 0
     - 0
     - 999,275
   * - `r16 <r16_release.rst>`_
     - release 1.3, frozen RTL of f5b75a4 with the views and record committed (c3c0b80)
     - GDS and views, whole sign-off run with the record and with the release bars, own checks pass, the
       kit's extra DRC rules in a run of their own, reproduced from a fresh clone
     - +0.498
     - 0
     - +0.076
     - 0
     - 0
     - 1,014,500
   * - `r17 <r17_release.rst>`_
     - release 1.4, frozen RTL of f5b75a4 with the synthesis at the highest effort for the least area, the
       core at 53 % and the layout's register copies; views and record committed (d6d5f91)
     - GDS and views, whole sign-off run with the record and with the release bars, own checks pass, the
       kit's extra DRC rules in a run of their own, reproduced from a fresh clone
     - +0.708
     - 0
     - +0.080
     - 0 (61 tracks over the derated capacity on 55 edges, none short of tracks)
     - 0
     - 1,002,305
   * - `r18 <r18_release.rst>`_
     - release 1.5, metal-only ECO of the SRAM enables on release 1.4's routed layout (RTL frozen at f5b75a4
       with the wrapper patch); views and record committed (bf3af78)
     - ECO stage, GDS and views, whole sign-off run of the ECO configuration with the record and with the
       release bars, release 1.4's configuration on its layout, own checks and equivalence proof of the ECO
       layout, the kit's extra DRC rules in a run of their own, reproduced from a fresh clone
     - +0.650
     - 0
     - +0.080
     - 0 (global routing not run again; 21 nets routed again in detail)
     - 0
     - 1,002,305
   * - `r19 <r19_grade135_attempt1.rst>`_
     - 135 MHz grade, attempt 1 (commit 44fe86d: release 1.5's patched RTL synthesized for 7.407 ns, release
       1.5's core and pins, SRAM clock lead at least 0.15 ns); release 1.5's layout timed at 7.407 ns
     - whole sign-off run without a record; power and IR again with the workload at 7.407 ns
     - +0.204 (7.407 ns)
     - 0
     - +0.113
     - 0 edges short of tracks
     - 0
     - 1,013,395
   * - `r20 <r20_release.rst>`_
     - release 1.6, the 135 MHz grade, attempt 2 (SRAM clock balanced between read data and inputs); views
       at 3472a9a, record at 3bea916, release run on 1d65703
     - whole sign-off run with the record and with the release bars, both 120 MHz configurations again,
       own checks and equivalence proof of the grade's layout
     - +0.271 (7.407 ns)
     - 0
     - +0.111
     - 0 edges short of tracks; 115 gcell edges over the derated capacity by 134 tracks, all with free tracks
     - 0
     - 1,015,794
   * - `r21 <r21_pb1024_attempt1.rst>`_
     - 1024-pair derivative, attempt 1 (flow of commit a0a27fe without the re-choice of the SRAM clocks;
       first patch, windows of 2 L)
     - GDS; timing and layout checks of the sign-off command, no record
     - +0.327
     - 0
     - +0.086
     - 19 gcell edges over the derated capacity by 21 tracks, all with free tracks
     - not run
     - 1,009,610
   * - `r22 <r22_pb1024_attempt2.rst>`_
     - 1024-pair derivative, attempt 2 (commit a0a27fe: SRAM clocks chosen again after repair; first patch)
     - GDS, views; every check of the sign-off command but gatesim and rebuilt, no record; own checks
     - +0.497
     - 0
     - +0.096
     - 17 gcell edges over the derated capacity by 19 tracks, all with free tracks
     - 0
     - 1,009,146
   * - `r23 <r23_release.rst>`_
     - release 1.7, the 1024-pair derivative, attempt 3 (fixed patch: window 1,536 and region BEYOND);
       views at c157efa, record at c763d1c, record run on 1d1901a
     - whole sign-off run with the record and with the release bars, own checks and equivalence proof
     - +0.233
     - 0
     - +0.104
     - 27 gcell edges over the derated capacity by 30 tracks, all with free tracks
     - 0
     - 1,012,883
   * - `r24 <r24_release.rst>`_
     - release 1.8, metal-only ECO with spare cells on release 1.5's layout (symmetric LLR clamp); views at
       95e38f1, record at 4a50fc8
     - ECO stage, GDS, views; whole sign-off run with the record and with the release bars, own checks and
       equivalence proof
     - +0.650
     - 0
     - +0.080
     - release 1.5's, 120 nets routed again with 0 violations
     - 0
     - 1,002,305 (48 spare gates now used)
   * - `r25 <r25_release.rst>`_
     - release 1.9, the RTL's flags and roundings, three layouts anew from one RTL; views at f234a51, record
       at 43d37b8
     - GDS, views of the three; whole sign-off runs with the record and with the release bars, own checks
       and equivalence proofs
     - +0.785 (120 MHz), +0.048 (135 MHz grade), +0.305 (derivative)
     - 0
     - +0.074, +0.087, +0.107
     - not read
     - 0
     - 1,011,733; 1,017,287; 1,030,068
   * - `r26 <r26_fresh_clone.rst>`_
     - release 1.9 rebuilt from a fresh clone of 56d9f53 (stamps with the thread count); the derivative's
       extra DRC rules
     - ``make signoff`` in the clone; GDS, netlists and DEF compared with run r25's; the kit's extra DRC
       rules on the derivative
     - +0.785 (120 MHz), +0.048 (135 MHz grade), +0.305 (derivative), as run r25
     - 0
     - +0.074, +0.087, +0.107
     - not read
     - 0 (the derivative's extra rules: 862 rules, no marker)
     - as run r25
