==========================================================
r08: release 1.0 sign-off, hand-off views, SIGNOFF PASS
==========================================================

This run signs off release 1.0. The RTL is the one frozen at commit 7d150ee; since r07 only the bench
(``mutant_cases`` gained symbols for three mutant survivors), the own equivalence proof, the Python model's
package and command, the views stage (a first line on each committed view) and the documents changed. The
layout is rebuilt from the same inputs and is the same as r07's.

What ran, at eight threads, in the project's checkout (build folder under /var/cache):

* ``make gds views picture``, then ``signoff run signoff/t2_comb_demap.toml --release -j 8`` (the release
  bars) on commit 7b7cf63;
* ``make -k layout-checks four-state check-cases check-floorplan`` on the same layout;
* the reproduction: ``make signoff`` in a fresh clone of commit 7b7cf63 with an empty build folder;
* ``.ci/run`` in a clean clone of commit 7b7cf63 and of the release commit.

Verdict
=======

::

    PASS  lock, rebuilt, design, size, bench, placement, structure, grid, antenna, coverage, crossings,
          macros, equiv, parasitics, electrical, slack, corners, constrained, clocks, exceptions, sdc,
          power, routing, ir, gatesim, rtl, mutants, lvs, drc, goals, record
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS t2_comb_demap: 31 passed; not applicable: frozen, levels, faults

The report lines that matter::

    PASS  rebuilt      3 of 3 items passed
    PASS  record       24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 12 pin shapes on TopMetal2; VSS over its 12
            pin shapes on TopMetal2
    figures: bench_comb_latency_max=11 bench_demap_latency_max=14 bench_demap_last_latency=15
    bench_comb_mcell_s=119.78 bench_demap_msym_s=119.89 synth_cells=62757 die_area_um2=3.0571e+06
    power_mw=108.18 setup_slack_ns=0.81083 hold_slack_ns=0.084921

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup slack, worst (slow corner, functional)
     - +0.811 ns
     - +0.811 ns
   * - Hold slack, worst (fast corner)
     - +0.085 ns
     - +0.085 ns
   * - Die
     - 2465.76 x 1239.84 um, 3,057,148 um2
     - the same
   * - Utilisation, routed
     - 58.0 %
     - 58.0 %
   * - Logic cells at synthesis, placed cells
     - 62,191, 69,027
     - 62,191, 69,027
   * - Power on the workload, of it SRAMs and clock
     - 108.2 mW
     - 108.2 mW, 26.0 mW, 11.8 mW
   * - IR drop
     - 0.06 %
     - 0.06 % (0.75 mV)
   * - Latencies, combiner / demapper / last symbol
     - 11 / 14 / 15 cycles
     - 11 / 14 / 15 cycles
   * - Coverage, lines and branches
     - 100 %, 99.27 %
     - 100 %, 99.27 %
   * - Mutants, configured draw
     - 28 of 30 (2 set aside), 20 of 20
     - 30 of 30 (2 set aside), 20 of 20

Own checks
==========

``make -k layout-checks four-state check-cases check-floorplan`` on the r08 layout::

    check_fanout: pass, the most loads on a register output is 24 (limit 24)
    check_port_flops: pass, the farthest port register is 43.9 um from its pin
    check_utilisation: pass
    check_tm2_spacing: pass, no wide TopMetal2 lines closer than 5.0 um over a 50.0 um run
    clock_report: pass (func, slow), (func, typ), (func, fast), (shift, slow), (shift, typ), (shift, fast)
    clk        slow     5849     1.288     1.490     1.392     0.202
    clk        fast     5849     0.581     0.658     0.617     0.077
    ring_clk   slow      163     0.660     0.691     0.674     0.031
    scan_flush: chain 0 to 6, 835 or 836 flops, chain 7, 163 flops, 64 bits checked each, 0 errors
    compare_views: PASS, no figure more than 10 ps optimistic or 50 ps pessimistic   (slow and fast)
    BENCH PASS   (four-state runs reset_both and reset_core)
    check_floorplan: 0 failed

Each own check also failed on its bad input (``make check-cases``: fanout, port flops, utilisation,
TopMetal2 spacing, clocks, scan flush and, new, the timing models, with the fast model handed over for the
slow corner: 44 figures out of bounds).

Timing models against the routed block
======================================

``make check-views`` (``scripts/compare_views.py``) times a few ports of each interface twice under the
same constraints: the routed netlist with its parasitics and the kit's libraries, and a top with one
instance of the timing model. Clocks are ideal at the clock ports and propagated; inputs launch and outputs
are captured at 0 ns on their own clock; inputs have a transition of 0.174 ns (a point of the models'
tables) and outputs a load of 10 fF; both sides take the functional constraints' 5 % derates and no
uncertainty. Setup and hold are the times at the port that the data must keep, clock to output the latest
and earliest arrival. Each session loads one corner only.

The first attempt left the model's clocks ideal and gave every model figure 0.8 to 1.7 ns off: the models
carry the insertion delay in clock tree arcs, which count only on a propagated clock. The second left the
derates off the model side and gave the clock to output 5 % low at the latest and 5 % high at the
earliest: the models' clock to output arcs hold no derate, while their setup and hold constraints already
hold the block's. With both sides derated, as a chip's constraints would do, the figures agree. The
integration notes say how to use the models accordingly.

Slow corner (1.08 V, 125 C)::

    compare_views: model build/views/t2_comb_demap_slow.lib against the routed block at the slow corner
    interface      port          figure               routed_ns  model_ns  diff_ns
    pair stream    cin_valid     hold                    0.5247    0.5246  -0.0001
    pair stream    cin_valid     setup                  -0.1467   -0.1466  +0.0001
    pair stream    cin_i[0]      hold                    0.5862    0.5861  -0.0001
    pair stream    cin_i[0]      setup                  -0.2212   -0.2212  +0.0000
    pair stream    cin_seq[11]   hold                    0.5044    0.5043  -0.0001
    pair stream    cin_seq[11]   setup                  -0.1324   -0.1323  +0.0001
    pair stream    ein_valid     hold                    0.5409    0.5407  -0.0002
    pair stream    ein_valid     setup                  -0.1610   -0.1610  +0.0000
    pair stream    ein_h1_i[0]   hold                    0.5714    0.5711  -0.0003
    pair stream    ein_h1_i[0]   setup                  -0.2086   -0.2085  +0.0001
    pair stream    ein_h2_q[11]  hold                    0.5973    0.5972  -0.0001
    pair stream    ein_h2_q[11]  setup                  -0.2307   -0.2307  +0.0000
    return stream  ret_valid     hold                    0.5958    0.5958  +0.0000
    return stream  ret_valid     setup                  -0.2228   -0.2228  +0.0000
    return stream  ret_eob       hold                    0.5766    0.5766  +0.0000
    return stream  ret_eob       setup                  -0.2029   -0.2029  +0.0000
    return stream  ret_gain[0]   hold                    0.5760    0.5760  +0.0000
    return stream  ret_gain[0]   setup                  -0.1992   -0.1992  +0.0000
    return stream  ret_i[13]     hold                    0.5927    0.5927  +0.0000
    return stream  ret_i[13]     setup                  -0.2195   -0.2196  -0.0001
    east outputs   cmb_valid     clock_to_output_max     2.2600    2.2610  +0.0010
    east outputs   cmb_valid     clock_to_output_min     1.9786    1.9784  -0.0002
    east outputs   cmb_i[0]      clock_to_output_max     2.3053    2.3066  +0.0013
    east outputs   cmb_i[0]      clock_to_output_min     2.0175    2.0175  +0.0000
    east outputs   cmb_gain[11]  clock_to_output_max     2.3177    2.3190  +0.0013
    east outputs   cmb_gain[11]  clock_to_output_min     2.0299    2.0299  +0.0000
    east outputs   llr_valid     clock_to_output_max     2.2513    2.2524  +0.0011
    east outputs   llr_valid     clock_to_output_min     1.9737    1.9735  -0.0002
    east outputs   llr_data[0]   clock_to_output_max     2.2315    2.2320  +0.0005
    east outputs   llr_data[0]   clock_to_output_min     1.9585    1.9585  +0.0000
    east outputs   llr_data[47]  clock_to_output_max     2.2397    2.2402  +0.0005
    east outputs   llr_data[47]  clock_to_output_min     1.9660    1.9660  +0.0000
    ring           ring_si       hold                   -0.0660   -0.0588  +0.0072
    ring           ring_si       setup                   0.3745    0.3744  -0.0001
    ring           ring_upd      hold                   -0.1833   -0.1569  +0.0264
    ring           ring_upd      setup                   2.5629    2.5630  +0.0001
    ring           ring_so       clock_to_output_max     2.4437    2.4442  +0.0005
    ring           ring_so       clock_to_output_min     2.0539    2.0543  +0.0004
    scan           scan_in[0]    hold                    0.5753    0.5753  +0.0000
    scan           scan_in[0]    setup                  -0.2014   -0.2015  -0.0001
    scan           scan_in[7]    hold                    0.1830    0.1830  +0.0000
    scan           scan_in[7]    setup                   0.0792    0.0792  +0.0000
    scan           scan_out[0]   clock_to_output_max     2.0940    2.0943  +0.0003
    scan           scan_out[0]   clock_to_output_min     1.8472    1.8470  -0.0002
    scan           scan_out[7]   clock_to_output_max     2.4418    2.4432  +0.0014
    scan           scan_out[7]   clock_to_output_min     2.0556    2.0562  +0.0006
    compare_views: PASS, no figure more than 10 ps optimistic or 50 ps pessimistic

Fast corner (1.32 V, -40 C)::

    compare_views: model build/views/t2_comb_demap_fast.lib against the routed block at the fast corner
    interface      port          figure               routed_ns  model_ns  diff_ns
    pair stream    cin_valid     hold                    0.2723    0.2724  +0.0001
    pair stream    cin_valid     setup                  -0.1008   -0.1009  -0.0001
    pair stream    cin_i[0]      hold                    0.2984    0.2985  +0.0001
    pair stream    cin_i[0]      setup                  -0.1340   -0.1342  -0.0002
    pair stream    cin_seq[11]   hold                    0.2648    0.2649  +0.0001
    pair stream    cin_seq[11]   setup                  -0.0952   -0.0953  -0.0001
    pair stream    ein_valid     hold                    0.2821    0.2822  +0.0001
    pair stream    ein_valid     setup                  -0.1087   -0.1089  -0.0002
    pair stream    ein_h1_i[0]   hold                    0.2905    0.2906  +0.0001
    pair stream    ein_h1_i[0]   setup                  -0.1271   -0.1273  -0.0002
    pair stream    ein_h2_q[11]  hold                    0.3041    0.3042  +0.0001
    pair stream    ein_h2_q[11]  setup                  -0.1388   -0.1389  -0.0001
    return stream  ret_valid     hold                    0.2979    0.2981  +0.0002
    return stream  ret_valid     setup                  -0.1294   -0.1296  -0.0002
    return stream  ret_eob       hold                    0.2911    0.2913  +0.0002
    return stream  ret_eob       setup                  -0.1217   -0.1218  -0.0001
    return stream  ret_gain[0]   hold                    0.2901    0.2902  +0.0001
    return stream  ret_gain[0]   setup                  -0.1189   -0.1191  -0.0002
    return stream  ret_i[13]     hold                    0.2966    0.2968  +0.0002
    return stream  ret_i[13]     setup                  -0.1281   -0.1282  -0.0001
    east outputs   cmb_valid     clock_to_output_max     1.0195    1.0206  +0.0011
    east outputs   cmb_valid     clock_to_output_min     0.8875    0.8876  +0.0001
    east outputs   cmb_i[0]      clock_to_output_max     1.0399    1.0410  +0.0011
    east outputs   cmb_i[0]      clock_to_output_min     0.9044    0.9046  +0.0002
    east outputs   cmb_gain[11]  clock_to_output_max     1.0449    1.0460  +0.0011
    east outputs   cmb_gain[11]  clock_to_output_min     0.9092    0.9094  +0.0002
    east outputs   llr_valid     clock_to_output_max     1.0140    1.0150  +0.0010
    east outputs   llr_valid     clock_to_output_min     0.8835    0.8836  +0.0001
    east outputs   llr_data[0]   clock_to_output_max     1.0078    1.0083  +0.0005
    east outputs   llr_data[0]   clock_to_output_min     0.8777    0.8779  +0.0002
    east outputs   llr_data[47]  clock_to_output_max     1.0105    1.0110  +0.0005
    east outputs   llr_data[47]  clock_to_output_min     0.8804    0.8805  +0.0001
    ring           ring_si       hold                    0.0013    0.0031  +0.0018
    ring           ring_si       setup                   0.1274    0.1273  -0.0001
    ring           ring_upd      hold                   -0.0525   -0.0397  +0.0128
    ring           ring_upd      setup                   1.0579    1.0579  +0.0000
    ring           ring_so       clock_to_output_max     1.0530    1.0532  +0.0002
    ring           ring_so       clock_to_output_min     0.8828    0.8827  -0.0001
    scan           scan_in[0]    hold                    0.2904    0.2906  +0.0002
    scan           scan_in[0]    setup                  -0.1209   -0.1211  -0.0002
    scan           scan_in[7]    hold                    0.0999    0.0998  -0.0001
    scan           scan_in[7]    setup                   0.0163    0.0164  +0.0001
    scan           scan_out[0]   clock_to_output_max     0.9549    0.9553  +0.0004
    scan           scan_out[0]   clock_to_output_min     0.8360    0.8363  +0.0003
    scan           scan_out[7]   clock_to_output_max     1.0443    1.0445  +0.0002
    scan           scan_out[7]   clock_to_output_min     0.8775    0.8772  -0.0003
    compare_views: PASS, no figure more than 10 ps optimistic or 50 ps pessimistic

The one figure off by more than 1.4 ps is the hold time of ``ring_upd``, which the models give 26 ps
(slow) and 13 ps (fast) higher than the routed block, on the safe side at a 50 ns clock.

Reproduction from a fresh clone
===============================

``git clone`` of the project at commit 7b7cf63 into a new folder, with ``build`` a link to an empty folder,
then ``make signoff`` at eight threads: synthesis, the whole flow to GDS and views, the sign-off command
and the own checks, in 17 minutes 23 seconds (with the release run above sharing the machine). It ended
with exit 0::

    PASS  rebuilt      3 of 3 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS t2_comb_demap: 31 passed; not applicable: frozen, levels, faults

Its figures line is the same as the release run's, character for character, and every own check passed
(fanout 24, port flops 43.9 um, utilisation, TopMetal2 spacing, clock reports at every corner and mode,
scan flush of the eight chains, the timing models at both corners, both four-state runs). The committed
LEF abstract and timing models equal the rebuilt ones, and so does the layout picture. The GDS files of
the two builds differ only in the date records that open the library and each structure: a comparison of
all 8,510,968 records with those two kinds left out found them equal.

The release commit differs from 7b7cf63 only in the README and in ``runs/``, which no build step reads.

Continuous integration
======================

``.ci/run`` in a clean clone of commit 7b7cf63, with an empty home folder and no build folder, passed
in 12 minutes 56 seconds (exit 0), with the fresh-clone run above ending on the same machine. Its steps::

    == ci: model-tests ended after 419 s
    == ci: bench-bad ended after 46 s
    == ci: function ended after 91 s
    == ci: place ended after 41 s
    == ci: check-floorplan ended after 5 s
    == ci: early ended after 65 s
    == ci: equiv ended after 39 s
    == ci: equiv-case ended after 69 s
    ci: every step passed

The release commit changes only documents, and CI ran on it as well; the README names the result.
