==========================================================
r13: release 1.2 sign-off
==========================================================

This run signs off release 1.2. Its RTL is the one frozen at commit c6883c7: the demapper takes each bit's
LLR from the center search's column costs in place of release 1.1's nine lanes (run record r11), with the
register copies that the fanout limit asks for. The flow builds the scan enable's buffer tree in one piece
like the core reset's (run record r12). The floorplan still derives the core from the synthesized area at
53 % utilisation, so the die follows the count.

What ran, at eight threads, in the project's checkout (build folder under /var/cache):

* ``make gds views picture`` and ``make -k layout-checks four-state`` on commit c6883c7's RTL;
* ``make views views-commit`` with the views named after this run (commit e2cefeb), then ``signoff run
  signoff/t2_comb_demap.toml --record -j 8``, whose record is commit ff6fa53;
* ``signoff run signoff/t2_comb_demap.toml --release -j 6`` on commit ff6fa53 (the release bars);
* ``make cell-growth`` on the same layout;
* the reproduction: ``make signoff`` in a fresh clone of commit ff6fa53 with an empty build folder;
* ``.ci/run`` in a clean clone of the release commit.

The kit's extra DRC rules ran on the same GDS in a run of their own (run record r14).

Verdict
=======

The record run::

    SIGNOFF PASS t2_comb_demap: 30 passed; not applicable: frozen, levels, faults, record

The release run::

    PASS  lock, rebuilt, design, size, bench, structure, crossings, antenna, placement, grid, coverage,
          equiv, macros, parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc, lvs,
          drc, routing, power, gatesim, ir, mutants, rtl, goals, record
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  rebuilt      3 of 3 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS t2_comb_demap: 31 passed; not applicable: frozen, levels, faults

The report lines that matter::

    PASS  coverage     3 of 3 items passed
            lines 100 % (731 of 731), branches 99.674 % (306 of 307)
    PASS  mutants      2 of 2 items passed
            all: 30 of 30 caught (1 set aside); control: 20 of 20 caught (1 set aside)
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
            10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 12 pin shapes on TopMetal2; VSS over its 12
            pin shapes on TopMetal2
    figures: bench_comb_latency_max=11 bench_demap_latency_max=14 bench_demap_last_latency=15
    bench_comb_mcell_s=119.78 bench_demap_msym_s=119.89 synth_cells=63905 die_area_um2=3.0718e+06
    power_mw=112.13 setup_slack_ns=0.69431 hold_slack_ns=0.079225

The worst setup path runs from the column costs to the fold sets (``dm_search.cost_value`` to
``dm_sets.fold_set``), the worst hold path into an SRAM's data input, as in r10.

Release 1.1 against 1.2
=======================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r10 (release 1.1)
     - r13 (release 1.2)
   * - Logic cells at synthesis (whole design)
     - 59,014
     - 63,376
   * - ``dm_center``, unit synthesis: cells, logic area
     - 16,710, 191,106 um2
     - 13,945, 159,576 um2
   * - ``dm_search``, unit synthesis: cells, logic area
     - 15,548, 199,140 um2
     - 16,593, 210,627 um2
   * - Lanes (``dm_cand``, ``dm_dist``): cells, logic area
     - 7,595, 93,894 um2
     - removed
   * - Minima and LLRs (``dm_min``, ``dm_llr``): cells, logic area
     - 3,090, 38,621 um2
     - removed
   * - Column sets, bit minima, LLR scaling (``dm_sets``, ``dm_bits``, ``dm_llr``): cells, logic area
     - none
     - 8,558, 2,217 and 4,876; 188,042 um2
   * - Combiner datapath, pair buffer, ring and configuration, return ingress and Q-delay: cells
     - 8,512, 3,946, 589, 1,897
     - 8,512, 3,946, 589, 1,897 (unchanged)
   * - Synthesized area, cells and macros (sets the core)
     - 1,544,783 um2
     - 1,591,113 um2
   * - Cells placed (final database)
     - 65,646
     - 69,328
   * - Die
     - 2434.08 x 1224.72 um, 2,981,066 um2
     - 2470.08 x 1243.62 um, 3,071,813 um2 (goal 3,074,000)
   * - Utilisation, cells and macros over the core (routed)
     - 57.7 %
     - 57.9 %
   * - Setup WNS, slow corner, functional
     - +0.711 ns
     - +0.694 ns
   * - Setup TNS
     - 0
     - 0
   * - Hold, worst (fast corner)
     - +0.092 ns
     - +0.079 ns
   * - Recovery, worst (slow corner)
     - +5.918 ns
     - +5.857 ns
   * - Removal, worst (fast corner)
     - +0.569 ns
     - +0.567 ns
   * - Power on the workload, all
     - 103.51 mW
     - 112.13 mW
   * - SRAMs
     - 25.97 mW
     - 25.97 mW
   * - Clock network
     - 10.36 mW
     - 13.58 mW
   * - Registers
     - 39.09 mW
     - 41.41 mW
   * - Other logic
     - 28.09 mW
     - 31.18 mW
   * - Static IR drop, worst rail
     - 0.10 % (1.16 mV)
     - 0.10 % (1.18 mV)
   * - Latencies: combiner, demapper, last symbol of a block
     - 11, 14, 15 cycles
     - 11, 14, 15 cycles
   * - Throughput: combined cells, demapped symbols
     - 119.78 Mcell/s, 119.89 Msym/s
     - 119.78 Mcell/s, 119.89 Msym/s
   * - Clock insertion and skew, clk at the slow corner (own check)
     - 1.460 ns mean (1.376 to 1.542 ns), 0.165 ns skew
     - 1.649 ns mean (1.570 to 1.728 ns), 0.158 ns skew
   * - Scan chains
     - 802 flops on 0 to 6, 163 on 7
     - 829 to 830 flops on 0 to 6, 163 on 7
   * - Scan enable buffers
     - 1,056, up to 17 deep
     - 910, in the planned tree
   * - Register fanout, most loads (routed)
     - 24
     - 23
   * - Port flops, farthest from its pin
     - 44.3 um
     - 44.7 um
   * - Center nearest the exhaustive search (QPSK, 16-, 64-, 256-QAM)
     - 99.989, 99.801, 98.837, 97.582 %
     - the same (the center search is that of 1.1)
   * - Used bits more than 2 steps above the exhaustive search, over the grid
     - 25.345, 24.540, 16.697, 7.807 %
     - 0, 0.191, 0.276, 0.115 %
   * - The same at faded gains 0 to 2
     - 29.884, 30.472, 23.595, 13.189 %
     - 0, 0, 0, 0
   * - Used bits more than 2 steps below it, over the grid; at gains 0 to 2
     - 0 for every constellation
     - 0, 0, 0, 0.001 %; 0, 0, 0, 0.001 %
   * - Strong bits with the other sign or 0
     - 0
     - 0 of 2,145,981

The model figures come from ``model/centre_report.py --symbols 2000 --jobs 4`` on each release's
numerics (runs r09 and r11).

The power rose by 8.6 mW on the workload. The registers (5,967 flops against 5,777) and the other logic
account for 5.4 mW. The clock network's share rose by 3.2 mW with the same 1,161 clock tree buffers and an
insertion delay 0.19 ns longer at the slow corner (1.649 against 1.460 ns mean); its cause was not traced
further in this run. The requirements set no power limit. Release 1.1's own target, no more than 1.0's
108.18 mW, is missed by 3.95 mW.

Cells after synthesis
=====================

``make cell-growth`` on the layout of r13 (69,328 cells): 60,678 synthesized cells remain (3,227 removed),
and the layout added 3,243 timing buffers at global and detailed placement, 910 buffers of the planned
scan enable tree, 1,161 clock tree buffers, 1,448 cells of logic rebuilt for timing, 892 tie cells, 425
fanout, 54 slew and 292 port buffers, 135 hold buffers (523 in r10), 88 buffers of the core reset tree and
one antenna diode.

Reproduction
============

``make signoff`` in a fresh clone of commit ff6fa53 with an empty build folder ended with exit 0 after
1,092 s at eight threads, beside the release run at six and the extra DRC run at two. The sign-off command
gave SIGNOFF PASS (30 passed; lock not applicable, since the fresh clone stands outside the project's own
checkout, and frozen, levels and faults as above) with the same figures line as the record run, and every
own check passed. Its final DEF, routed netlist, LEF abstract and both timing models equal the run's byte for
byte, and its GDS differs from the run's only in 252 date records (the library's and 251 cells').

Continuous integration
======================

``.ci/run`` in a clean clone of commit bad9731 (the documents after the record runs), with an empty home
folder, failed in the project's own equivalence proof: the reference of the RTL held an x that the list
of allowed x values did not name, from ``dm_sets``' read of its low edge column, ``cost_value[8 - (1 <<
m)]``. Every value of the two-bit constellation m gives a column from 0 to 7, but the reference counts the
index in 32 bits. Commit 7dc2819 adds the entry with that reason to ``tools/equiv_reference.x``, and
``.ci/run`` in a clean clone of it passed every step in 461 s (model tests 138 s, the testbench's bad
inputs 42 s, the sign-off command's function checks 92 s, placement 33 s, the early check 49 s, the
equivalence proof 33 s and its bad case 65 s). The RTL did not change. ``.ci/run`` in a clean clone of
the release commit 83613f2 passed every step in 449 s.

What was not run
================

The kit's density rules were not run, and the GDS holds no fill. The IR drop is static with ideal supplies
at the block's pins. The LLR figures rest on the model and on the bench's bit-for-bit comparison with it;
no formal proof compares the RTL with the model.
