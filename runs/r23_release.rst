==============================================================================
r23: release 1.7 sign-off, the 1024-pair derivative
==============================================================================

Run r23 signs off t2_comb_demap_pb1024 (specification, section 1024-pair derivative), attempt 3: the
method of attempt 2 (run r22: each SRAM's clock chosen again after repair) on the derivative's fixed patch,
whose ordering rules at 1024 pairs take a window of 1,536 and restart on a beat in region BEYOND (design
review, section Ninth review, case 9-1). The first run of this attempt stopped at the clock tree stage: no
tree net clocked E1 early enough, since the tree builder had built this placement's tree mostly of
inverters and the tap search took only nets reached through buffers alone. The derivative's settings now
let the search take nets reached through an even number of inverters as well (``sram_tap_inverters``),
and the run was repeated from the clock tree stage.

What ran, at eight threads, in the project's checkout:

* ``make GRADE=pb1024 gds picture views views-commit`` (views at commit c157efa);
* ``signoff run signoff/t2_comb_demap_pb1024.toml -j 8 --record`` on commit 1d1901a with the record
  written to runs/signoff.csv (committed at c763d1c): **SIGNOFF PASS**, 30 checks passed, frozen, levels,
  faults and record not applicable;
* ``signoff run signoff/t2_comb_demap_pb1024.toml --release`` on commit c763d1c (**SIGNOFF PASS**, 31
  checks) and again on commit 1859ed6, after the vectors that catch the one surviving mutant were added
  (**SIGNOFF PASS**, 31 checks, the same figures); on 1859ed6 also ``--release`` on the three earlier
  configurations: t2_comb_demap **SIGNOFF PASS** (31 checks), t2_comb_demap-eco **SIGNOFF PASS** (32) and
  t2_comb_demap_135 **SIGNOFF PASS** (31), each with its release's figures;
* ``make GRADE=pb1024 check-floorplan layout-checks check-cases pb1024-four-state pb1024-enables
  pb1024-enables-case pb1024-equiv equiv-case pb1024-power`` and ``make GRADE=pb1024 clock-tree-cells``.

Report lines::

    PASS  slack        42 of 42 items passed, 242 s
    PASS  drc          3 of 3 items passed, 880 s
    PASS  lvs          10 of 10 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 978 s
    PASS  gatesim      24 of 24 items passed, 1082 s
    PASS  goals        14 of 14 items passed, 0 s
    figures: bench_comb_latency_min=11 bench_comb_latency_max=11 bench_comb_mcell_s=119.78
      bench_demap_latency_min=14 bench_demap_latency_max=14 bench_demap_last_latency=15 bench_demap_msym_s=119.89
      bench_mbist_cycles_min=45060 bench_mbist_cycles_max=45060 synth_cells=62354 die_area_um2=4.1447e+06
      power_mw=104.85 setup_slack_ns=0.23348 hold_slack_ns=0.10383
    SIGNOFF PASS t2_comb_demap_pb1024: 30 passed; not applicable: frozen, levels, faults, record

The clock tree stage's choice of each SRAM's clock, and the same choice made again after repair (no SRAM
moved)::

    cts: after repair pb_store.sram_e0.macro on clknet_4_4__f_clk: read data 0.499 ns, inputs 0.879 ns; chosen again clknet_4_4__f_clk: read data 0.501 ns, inputs 0.875 ns
    cts: after repair pb_store.sram_e1.macro on clknet_leaf_3_clk: read data 0.323 ns, inputs 0.295 ns; chosen again clknet_leaf_3_clk: read data 0.322 ns, inputs 0.297 ns
    cts: after repair pb_store.sram_e2.macro on clknet_3_2_0_clk: read data 0.404 ns, inputs 0.356 ns; chosen again clknet_3_2_0_clk: read data 0.401 ns, inputs 0.363 ns
    cts: after repair pb_store.sram_p0.macro on clknet_4_3__f_clk: read data 0.464 ns, inputs 0.459 ns; chosen again clknet_4_3__f_clk: read data 0.465 ns, inputs 0.456 ns
    cts: after repair pb_store.sram_p1.macro on clknet_leaf_8_clk: read data 0.208 ns, inputs 0.230 ns; chosen again clknet_leaf_8_clk: read data 0.210 ns, inputs 0.227 ns
    cts: 0 SRAM clocks moved after repair

Results against release 1.5
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r17, r18)
     - Derivative (r23)
   * - Setup, slow corner, 8.333 ns
     - +0.650 ns
     - +0.233 ns
   * - Hold, every corner and mode
     - +0.080 ns
     - +0.104 ns
   * - Latencies, throughput
     - 11, 14, 15 cycles; 119.78 Mcell/s, 119.89 Msym/s
     - the same
   * - Memory test
     - 22,532 cycles
     - 45,060 cycles
   * - Die
     - 2,462.40 x 1,239.84 um (3,052,982 um2)
     - 2,870.40 x 1,443.96 um (4,144,743 um2), limit 4,180,000 um2
   * - Utilisation, floorplan and routed
     - 53 %, 58.7 %
     - 52.9 %, 57.3 %
   * - Cells synthesized (logic cells without buffers and ties), placed
     - 61,941 (61,325) for the patched RTL, 69,787 placed
     - 62,354 (61,737), 70,962 placed
   * - Clock at the registers, slow corner (own check)
     - 1.417 ns mean, skew 0.188 ns
     - 1.528 ns mean, skew 0.179 ns
   * - Clock tree cells, free part of clk (buf_1 among them)
     - 1,378, 337 (137)
     - 1,311, 262 (36)
   * - Worst SRAM clock slew, slow corner
     - 
     - 0.217 ns
   * - Power, sign-off figure (clock, registers, other, SRAMs)
     - 98.57 mW (10.84, 41.43, 31.23, 15.07)
     - 104.85 mW (11.42, 41.42, 31.89, 20.12)
   * - Power, estimate with the SRAM correction
     - 109.23 mW, SRAMs 25.73 mW
     - 119.45 mW, SRAMs 34.72 mW
   * - Static IR drop
     - 0.065 %
     - 0.078 %
   * - Register fanout, port flops (own checks)
     - 24, 43.9 um
     - 24, 45.1 um
   * - Spare cells (own check)
     - 74 clusters, 962 cells
     - 102 clusters, 1,326 cells, every logic cell within 125.9 um
   * - Coverage, mutants
     - 
     - lines 100 %, branches 99.7 %; 30 of 30 and 20 of 20 control mutants caught in the release run on
       1859ed6 (29 of 30 on c763d1c, before the vectors that catch the expiry constant's mutant)

The derivative's power is 10.2 mW above release 1.5's by the estimate: 9.0 mW in the SRAMs, whose
1024x32 macros take more energy for each clock edge, 0.6 mW in the clock network of the larger die and
0.7 mW in the other logic. The sign-off command's own figure understates the SRAMs as on release 1.5
(signoff/pending, row pb1024_sram_power).

Cells by unit, each unit synthesized alone (``make pb1024-units``), derivative against release 1.5's RTL:
``pb_ingress`` 167 against 166 cells, ``pb_match`` 3,330 against 3,340, ``pb_store`` 192 against 187 and
``mbist_ctrl`` 465 against 428; the other units are unchanged. In the flat synthesis the derivative has 61,737
logic cells against 61,325, and 6,091 flops against 6,087 (one address bit more in ``pb_ingress`` and two in
``mbist_ctrl``, one step bit more in its counter).

Own checks on this layout, all passed: floorplan and scan chains (52.9 % at the floorplan, 2,851.20 x
1,428.84 um core), register fanout 24, port flops within 45.1 um, utilisation 57.28 %, TopMetal2 spacing,
clocks at every mode and corner, scan flush of the eight chains (847 to 849 flops on chains 0 to 6, 163 on
chain 7), timing models against the routed block (no figure more than 10 ps optimistic), spare cells,
four-state runs, SRAM enables, equivalence of the final netlist (reference and layout jobs, EQUIVALENT),
and each check's bad case refused.

The kit's extra DRC rules were not run in this run. They ran afterwards on the same GDS, at four threads
in the project's checkout during release 1.8's work (``make GRADE=pb1024 pb1024-drc-extra``, a sign-off run
with ``-D drc_rules=extra --only drc``): **PASS**, 862 KLayout rules and 0 markers, the GDS equal to the
database, in 2,730 s; the SRAM macros are black boxes and density was not checked::

    PASS  drc          3 of 3 items passed, 2730 s
    SIGNOFF PARTIAL t2_comb_demap_pb1024 (not signed off): 1 passed; not run: lock, design, ...

Worst paths
===========

From the timing reports of the ``--release`` run on commit 1859ed6 (the same paths and figures as on
c763d1c). The worst setup path, functional mode, slow corner, +0.233 ns, is an SRAM read: the 1024x32
macro's clock-to-output time of 7.844 ns from B_CLK to B_DOUT[1] of ``pb_store.sram_p1.macro``, straight
into the pair data register, with the clock tree lines left out::

    Startpoint: pb_store.sram_p1.macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: pb_store.pair_data[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                        0.1324    0.0228    1.2919 ^ pb_store.sram_p1.macro/B_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
         1    4.7947    0.0678    7.8436    9.1355 ^ pb_store.sram_p1.macro/B_DOUT[1] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                        0.0509    0.0001    9.1357 ^ pb_store.pair_data[33]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0637    0.0124    9.9092 ^ pb_store.pair_data[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    9.6592   clock uncertainty
                                  0.0302    9.6894   clock reconvergence pessimism
                                 -0.3203    9.3691   library setup time
                                            0.2335   slack (MET)

The SRAM's clock arrives 0.284 ns before the register's (1.292 against 1.576 ns after its edge), by the
SRAM clock balance of the derivative's clock tree (specification, section 1024-pair derivative, SRAM clock
and read budget). The worst hold path, fast corner, +0.104 ns in both modes, runs
between two registers of the demapper behind two clock gates, with no logic between them::

    Startpoint: dm_search.center_last$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: dm_bits.option_last$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                        0.0321    0.0021    0.7303 ^ dm_search.center_last$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2   41.5814    0.0945    0.1878    0.9180 v dm_search.center_last$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0953    0.0064    0.9245 v dm_bits.option_last$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0281    0.0026    0.9012 ^ dm_bits.option_last$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9512   clock uncertainty
                                 -0.0219    0.9293   clock reconvergence pessimism
                                 -0.1086    0.8207   library hold time
                                            0.1038   slack (MET)

The capturing register's clock arrives 0.171 ns after the launching one's; the hold repair's margin of 0.1
ns is what remains. The worst hold figure of the functional mode at the slow corner, +0.332 ns, ends at a
scan data input (``dm_sets.sets_point_option[110]``, SCD, from ``dm_llr.llr_data[27]``).

Reproduction
============

A fresh clone of commit c763d1c with an empty build folder ran ``make signoff`` at eight threads, on a
machine shared with the release runs above: exit 0 in 134 minutes (8,058 s). The four configurations gave SIGNOFF PASS (the lock
check not applicable outside the project's folder) and every own check passed. Against the results of runs
r18 and r20 and of this run, 101 files of the three earlier layouts (synthesized netlists, DEFs, databases,
netlists, LEF, Liberty, parasitics, constraints) and the derivative's synthesized netlist, DEF, database,
final netlist, LEF, Liberty and parasitics are byte for byte the same. The GDS files have the same size
and differ in 1,518 to 1,524 bytes each, as their date records do; they were not compared shape by shape.
The commits after c763d1c change the derivative's vector set ``pb1024_pair_errors``, the model's tests, the
Murphi models and documents, none of which enters a layout.

Continuous integration (``.ci/run``, a clean clone, an empty home folder) passed in 17.9 minutes (1,071 s)
on commit 1d1901a, with the derivative's steps in a second job, and in 17.6 minutes (1,058 s) on the release
commit c27c5ed, whose message begins "Release 1.7" (tag ``v1.7`` where the tag is kept). The release
commit differs from 1859ed6, where the last release runs ran, in the Murphi models and documents.

Not run: the kit's extra DRC rules on the derivative's GDS.
