==========================================================
r10: release 1.1 sign-off
==========================================================

This run signs off release 1.1. Its RTL is the one frozen at commit 9ac2063: the center search of run
r09 (the division with normalized numerators and the new column evaluators, both bit-exact with 1.0), and
register copies for the fanout limit in ``dm_search``, ``dm_cand``, ``dm_min``, ``dm_llr`` and
``dm_center``. The flow builds the core reset tree in one piece at detailed placement. The floorplan still
derives the core from the synthesized area at 53 % utilisation, so the die shrinks with the count.

What ran, at eight threads, in the project's checkout (build folder under /var/cache):

* ``make gds views picture``, ``make views-commit`` (commit 666b982), then ``signoff run
  signoff/t2_comb_demap.toml --record -j 8``, whose record is commit fb342f0;
* ``signoff run signoff/t2_comb_demap.toml --release -j 6`` on commit fb342f0 (the release bars);
* ``make -k layout-checks four-state`` and ``make cell-growth`` on the same layout;
* the reproduction: ``make signoff`` in a fresh clone of commit fb342f0 with an empty build folder;
* ``.ci/run`` in a clean clone of the release commit.

Verdict
=======

The record run::

    SIGNOFF PASS t2_comb_demap: 30 passed; not applicable: frozen, levels, faults, record

The release run::

    PASS  lock, rebuilt, design, size, bench, structure, placement, grid, antenna, coverage, equiv,
          macros, parasitics, electrical, slack, corners, crossings, constrained, clocks, exceptions, sdc,
          routing, lvs, gatesim, rtl, power, mutants, ir, drc, goals, record
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  rebuilt      3 of 3 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS t2_comb_demap: 31 passed; not applicable: frozen, levels, faults

The report lines that matter::

    PASS  coverage     3 of 3 items passed
            lines 100 % (689 of 689), branches 99.234 % (259 of 261)
    PASS  mutants      2 of 2 items passed
            all: 30 of 30 caught (1 set aside); control: 20 of 20 caught
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
            10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 12 pin shapes on TopMetal2; VSS over its 12
            pin shapes on TopMetal2
    figures: bench_comb_latency_max=11 bench_demap_latency_max=14 bench_demap_last_latency=15
    bench_comb_mcell_s=119.78 bench_demap_msym_s=119.89 synth_cells=59583 die_area_um2=2.9811e+06
    power_mw=103.51 setup_slack_ns=0.71108 hold_slack_ns=0.09239

Release 1.0 against 1.1
=======================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r08 (release 1.0)
     - r10 (release 1.1)
   * - Logic cells at synthesis (whole design)
     - 62,191
     - 59,014
   * - ``dm_center``, unit synthesis: cells, logic area
     - 18,238, 210,374 um2
     - 16,710, 191,106 um2
   * - ``dm_search``, unit synthesis: cells, logic area
     - 16,850, 216,976 um2
     - 15,548, 199,140 um2
   * - Lanes (``dm_cand``, ``dm_dist``): cells, logic area
     - 7,437, 92,143 um2
     - 7,595, 93,894 um2
   * - Minima and LLRs (``dm_min``, ``dm_llr``): cells, logic area
     - 2,977, 37,338 um2
     - 3,090, 38,621 um2
   * - Combiner datapath, pair buffer, ring and configuration, return ingress and Q-delay: cells
     - 8,512, 3,946, 589, 1,897 (unchanged)
     - 8,512, 3,946, 589, 1,897
   * - Cells placed (final database)
     - 69,027
     - 65,646
   * - Die
     - 2465.76 x 1239.84 um, 3,057,148 um2
     - 2434.08 x 1224.72 um, 2,981,066 um2
   * - Utilisation, cells and macros over the core (routed)
     - 58.0 %
     - 57.7 %
   * - Setup WNS, slow corner, functional
     - +0.811 ns
     - +0.711 ns
   * - Setup TNS
     - 0
     - 0
   * - Hold, worst (fast corner)
     - +0.085 ns
     - +0.092 ns
   * - Recovery, worst (slow corner)
     - +2.167 ns (25 buffers in series to ``pb_match.range_low[18]``)
     - +5.918 ns
   * - Removal, worst (fast corner)
     - +0.706 ns
     - +0.569 ns
   * - Power on the workload, all
     - 108.18 mW
     - 103.51 mW
   * - SRAMs
     - 25.97 mW
     - 25.97 mW
   * - Clock network
     - 11.78 mW
     - 10.36 mW
   * - Registers
     - 40.59 mW
     - 39.09 mW
   * - Other logic
     - 29.84 mW
     - 28.09 mW
   * - Static IR drop, worst rail
     - 0.06 % (0.75 mV)
     - 0.10 % (1.16 mV)
   * - Latencies: combiner, demapper, last symbol of a block
     - 11, 14, 15 cycles
     - 11, 14, 15 cycles
   * - Throughput: combined cells, demapped symbols
     - 119.78 Mcell/s, 119.89 Msym/s
     - 119.78 Mcell/s, 119.89 Msym/s
   * - Clock insertion and skew, clk at the slow corner (own check)
     - 1.392 ns mean, 0.202 ns skew
     - 1.460 ns mean (1.376 to 1.542 ns), 0.165 ns skew
   * - Scan chains
     - 835 to 836 flops on 0 to 6, 163 on 7
     - 802 flops on 0 to 6, 163 on 7
   * - Register fanout, most loads (routed)
     - 24
     - 24
   * - Port flops, farthest from its pin
     - 43.9 um
     - 44.3 um
   * - Center nearest the exhaustive search (QPSK, 16-, 64-, 256-QAM)
     - 99.989, 99.801, 98.837, 97.582 %
     - the same (bit-exact)
   * - Used bits overstated by more than 2 steps, over the grid (QPSK to 256-QAM)
     - 25.345, 24.540, 16.697, 7.807 %
     - the same (bit-exact)
   * - The same at faded gains 0 to 2
     - 29.884, 30.472, 23.595, 13.189 %
     - the same (bit-exact)

The model figures come from ``model/centre_report.py --symbols 2000 --jobs 4`` on 1.0's numerics, which
1.1 keeps (run r09).

Core reset tree
===============

The flow's detailed-placement step now builds the core reset's distribution as one tree from the bypass
mux of the synchronizer to the 474 reset pins of the clk domain: a trunk beside the mux and four levels of
1, 2, 10 and 77 buffers, every pin behind five buffers, the slew at the pins at most 0.287 ns at placement.
r08's repairs had chained 151 buffers on this net, 31 deep. The worst recovery slack went from 2.167 to
5.918 ns at the slow corner; removal at the fast corner is 0.569 ns (0.706 in r08), with the tree kept from
hold repair.

Cells after synthesis
=====================

``make cell-growth`` on the layout of r10 (65,646 cells), by kind, with what asks for each:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Kind
     - Cells
     - Asked for by
   * - Synthesized logic, buffers and inverters that remain (the flow removed 2,193 of the 59,583
       synthesized cells)
     - 57,390
     - the RTL
   * - Timing buffers of global placement and detailed placement
     - 2,920
     - the kit's fanout limit of 8 on nets that synthesis leaves to layout, and slew
   * - Scan enable tree (timing and fanout buffers)
     - 1,056
     - fanout limit 8 on 5,777 scan flops
   * - Clock tree buffers
     - 1,161
     - the tree builder's cluster size of 8
   * - Logic rebuilt for timing
     - 729
     - setup repair at detailed placement
   * - Tie cells, and those at SRAM pins
     - 868
     - fanout limit 8 on the reset pins of registers without reset and on tied SRAM pins
   * - Fanout, slew, capacitance and port buffers
     - 905
     - fanout limit 8, slew and capacitance limits, one buffer at each port
   * - Hold buffers
     - 523
     - hold at the fast corner
   * - Core reset tree and other buffers
     - 90
     - the planned reset tree
   * - Antenna diode, scan output buffers
     - 4
     - antenna rule, scan outputs

Each kind has a limit behind it. The scan enable tree could come closer to the 830 buffers that a fanout
of 8 needs at most with a planned tree like the reset's; that was not done in this release.

Reproduction
============

``make signoff`` in a fresh clone of commit fb342f0 with an empty build folder ended with exit 0 after
1,303 s at eight threads, beside the release run at six. The sign-off command gave SIGNOFF PASS (30
passed; lock not applicable, since the fresh clone stands outside the project's own checkout, and frozen,
levels and faults as above) with the same figures line as the record run, and every own check passed. Its
final DEF, routed netlist and LEF abstract equal the run's byte for byte, and its GDS differs from the
run's only in 254 date records of 8,101,218.

Continuous integration
======================

``.ci/run`` in a clean clone of the release commit 6c12b81, with an empty home folder: every step passed in
805 s (model tests 454 s, the sign-off command's function checks 85 s, placement 35 s, the early check
60 s, the equivalence proof 39 s and its bad case 76 s).

What was not run
================

The kit's extra DRC rules and its density rules were not run, as in r08. The IR drop is static with ideal
supplies at the block's pins. No formal proof compares 1.1's center search with 1.0's: the bit-exact
claims rest on the simulations of run r09.
