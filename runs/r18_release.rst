=============================================================
r18: release 1.5 sign-off, metal-only ECO of the SRAM enables
=============================================================

This run signs off release 1.5: release 1.4's routed layout (run r17) with one metal-only change, in which
each SRAM's functional ``A_WEN`` follows the write enable that drives ``A_MEN`` and ``B_REN`` the read
enable that drives ``B_MEN``. The RTL stays frozen at f5b75a4; release 1.5's function is that RTL with the
wrapper patch of the description "Release 1.5: metal-only ECO of the SRAM enables". Release 1.4's flow is
unchanged; the section Reproduction says how its routed layout was rebuilt from a fresh clone.

What ran, at eight threads, in the project's checkout (the build folder of release 1.4's run r17, whose
stamps showed every stage of release 1.4 up to date):

* ``make eco-patch-check eco-synth eco-layout eco-gds eco-views`` (the patch, the patched RTL's synthesis,
  the ECO stage on ``build/pnr/6_final.odb``, its GDS and views), then ``make eco-views-commit``;
* ``signoff run signoff/t2_comb_demap_eco.toml --only lock,design,frozen`` and a whole run of the ECO
  configuration without a record, then ``make eco-equiv eco-equiv-case`` and ``make -k eco-layout-checks``;
* ``signoff run signoff/t2_comb_demap_eco.toml --record -j 8`` on commit 2e8230a, whose record is commit
  bf3af78, and beside it ``signoff run signoff/t2_comb_demap.toml -j 8``, release 1.4's configuration on its
  own layout;
* ``signoff run signoff/t2_comb_demap_eco.toml --release -j 8`` on commit bf3af78 (SIGNOFF PASS, 32
  passed), and again on commit baec0a6, which mends ``make signoff`` (section Reproduction) and changes no
  input of the sign-off command;
* ``make eco-power eco-power-case eco-pin-slack`` on those runs' folders (the figures below);
* ``make drc-extra`` (the kit's extra DRC rules on the ECO's GDS), fresh clones of bf3af78 and baec0a6
  with ``make signoff`` and continuous integration, as the section Reproduction says;
* a read-only trace of the clock tree's growth from r16 to r17 on both runs' databases (section Clock tree
  of release 1.4).

Verdict
=======

The record run::

    SIGNOFF PASS t2_comb_demap-eco: 31 passed; not applicable: levels, faults, record

Release 1.4's configuration on release 1.4's layout, in the same session::

    SIGNOFF PASS t2_comb_demap: 31 passed; not applicable: frozen, levels, faults

The release run of the ECO configuration on commit baec0a6::

    PASS  lock, rebuilt, design, size, bench, structure, placement, grid, antenna, crossings, macros,
          parasitics, electrical, slack, corners, coverage, constrained, exceptions, clocks, sdc, frozen,
          equiv, gatesim, routing, power, lvs, mutants, ir, rtl, drc, goals, record
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS t2_comb_demap-eco: 32 passed; not applicable: levels, faults

The report lines that matter::

    PASS  frozen       base_layers, placement, ports, pins, outline, clock_tree: 0 changes each
                       cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21
    PASS  equiv        6097 of 6097 registers, 122 of 122 outputs and 1560 of 1560 macro inputs proved equal
                       to the synthesized patched RTL
    PASS  rtl          122 outputs and 1560 macro inputs proved equal to the patched RTL; 4976 of 6105
                       registers' next states proved, the rest on 64 random runs of 20,000 cycles
    PASS  gatesim      24 of 24 (the bench's twelve runs on the synthesized and on the final netlist)
    PASS  slack        setup/func/slow_1p08V_125C 0.65002 ns, pb_match.range_count[4]$_DFF_PP0_/Q to
                       pb_store.sram_p0.macro/B_MEN
                       hold/func/fast_1p32V_m40C 0.079711 ns, pb_ingress.estimate_address[3]$_DFF_P_/Q to
                       pb_store.sram_e0.macro/A_ADDR[3]
    PASS  power        98.57 mW on the run test=workload, mode func, corner typ_1p20V_25C (see section
                       Power: this figure understates the SRAMs)
    PASS  goals        power_mw 98.571 (at most 109.46); die_area_um2 3.053e+06; latencies 11, 14, 15;
                       119.78 Mcell/s, 119.89 Msym/s

The ECO stage
=============

``eco/sram_enables.tcl`` on ``build/pnr/6_final.odb`` (log ``build/eco/pnr/sram_enables.log``)::

    sram_enables: pb_store.sram_e0.macro/A_WEN from net13225 (pb_store.sram_e0.macro_13225/L_HI) to net16039 (load_slew16761/X, with A_MEN)
    sram_enables: pb_store.sram_e0.macro/B_REN from net13229 (pb_store.sram_e0.macro_13229/L_HI) to net7582 (rebuffer7582/Y, with B_MEN)
    ... (eight more, one for each pin)
    sram_enables: 20 nets routed again
    sram_enables: 0 antenna violations
    sram_enables: 0 routing rule violations
    sram_enables: 180693 cells, none added, removed, moved or resized

Each of the ten enable nets is driven by a buffer or inverter of the repairs (``load_slew*``,
``rebuffer*``), and each tie-high cell keeps the SRAM's ``A_DLY`` or ``B_DLY``, so no cell is left without
a load. The router rerouted one net more than the twenty it was given: ``net12918``, E1's ``B_WEN`` tie-low
net, beside the changed wires (a comparison of the two DEFs' NETS sections). The stage ran in 9 s.

Which way was taken, and why: the pins were wired to the existing enable nets, without a spare cell. No
report showed a net that could not take the extra pin: every path to the twenty pins keeps its slack (next
section), the sign-off command's slew, capacitance and fanout items pass with the same worst pins as r17,
and the register fanout is 24 at most, as before (``make eco-check-fanout``), since no enable net is a
register's output.

Timing against r17
==================

Worst slack of each mode and corner, in ns (r17 from its release run, r18 from the record run):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup r17
     - Setup r18
     - Hold r17
     - Hold r18
   * - func, slow
     - +0.708
     - +0.650
     - +0.318
     - +0.318
   * - func, typ
     - +2.813
     - +2.813
     - +0.172
     - +0.172
   * - func, fast
     - +3.087
     - +3.087
     - +0.080
     - +0.080
   * - shift, slow
     - +6.642
     - +6.642
     - +0.318
     - +0.318
   * - shift, typ
     - +7.331
     - +7.331
     - +0.172
     - +0.172
   * - shift, fast
     - +7.706
     - +7.706
     - +0.080
     - +0.080

The worst path still runs from ``pb_match.range_count[4]`` through about 30 cells to P0's ``B_MEN``: it
keeps +0.650 ns after the ECO, 58 ps less than r17's +0.708. Its last net, ``net14132``, driven by
``load_slew14132`` (``sg13g2_buf_1``), took ``B_REN`` and the wire to it. The other figures moved by 0.1 ps
at most.

Slack at the enable pins and the moved pins, func mode, slow corner for setup and fast corner for hold
(``make eco-pin-slack``; every mode and corner is in ``build/eco/checks/pin_slack.txt``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - A_MEN setup r17 / r18
     - A_WEN setup r18
     - B_MEN setup r17 / r18
     - B_REN setup r18
     - A_WEN, B_REN hold r18 (fast)
   * - E0
     - +1.479 / +1.440
     - +1.450
     - +1.794 / +1.745
     - +2.065
     - +0.413, +0.494
   * - E1
     - +0.929 / +0.869
     - +0.877
     - +1.495 / +1.437
     - +1.758
     - +0.601, +0.551
   * - E2
     - +0.721 / +0.659
     - +0.668
     - +1.004 / +0.941
     - +1.262
     - +0.792, +0.724
   * - P0
     - +0.901 / +0.853
     - +0.861
     - +0.708 / +0.650
     - +0.988
     - +0.772, +0.921
   * - P1
     - +1.100 / +0.999
     - +1.007
     - +1.088 / +1.085
     - +1.407
     - +0.626, +0.649

In r17 ``A_WEN`` and ``B_REN`` are tied and untimed. The enable pins lose 3 to 101 ps of setup slack; hold
at them rises by 4 to 88 ps at the slow corner. Each moved pin has more setup slack than its port's enable
pin, since the SRAM's Liberty asks less setup time of WEN and REN than of MEN.

The paths that end at the moved pins, at the slow corner (from the release run's timing facts): every
``A_WEN`` setup path starts at ``pb_match.range_count[4]``, as the ``A_MEN`` paths do; the ``B_REN`` setup
paths start at ``pb_match.range_high[36]`` (E1, E2, P0, P1) and ``pb_ingress.estimate_seq_cross[1]`` (E0).
The hold paths start at ``pb_match.started[0]`` or ``[1]``, ``pb_match.range_count[5]`` (E0's ``B_REN``)
and ``pb_ingress.estimate_index`` (E0's and E1's ``A_WEN``); the least hold slack at a moved pin is
+0.413 ns, at E0's ``A_WEN`` at the fast corner.

Power
=====

By group on the workload, in mW (typical corner; r17 from its release run, r18 from the record run):

.. list-table::
   :header-rows: 1

   * - Group
     - r17
     - r18, sign-off command
     - r18, SRAMs estimated
   * - SRAMs
     - 25.971
     - 15.070
     - 25.724
   * - Clock network
     - 10.841
     - 10.841
     -
   * - Registers
     - 41.430
     - 41.430
     -
   * - Other logic
     - 31.226
     - 31.231
     -
   * - Total
     - 109.468
     - 98.571
     - 109.221

The estimate (``make eco-power``, ``build/eco/checks/power.txt``): every port sees 120 million clock edges a
second; an idle edge costs 0.5389 pJ on port A and 0.3230 pJ on port B while WEN or REN is 1, and nothing
with MEN, WEN and REN all 0 (the SRAM's Liberty at the typical corner). The idle fraction of a port is one
less the high probability of its MEN in the workload's activity:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Port A idle
     - Port A saving
     - Port B idle
     - Port B saving
   * - E0
     - 53.51 %
     - 0.0346 mW
     - 53.51 %
     - 0.0207 mW
   * - E1
     - 29.91 %
     - 0.0193 mW
     - 53.51 %
     - 0.0207 mW
   * - E2
     - 76.41 %
     - 0.0494 mW
     - 53.51 %
     - 0.0207 mW
   * - P0
     - 30.61 %
     - 0.0198 mW
     - 53.51 %
     - 0.0207 mW
   * - P1
     - 30.61 %
     - 0.0198 mW
     - 53.51 %
     - 0.0207 mW

The saving is 0.247 mW, an estimate resting on the SRAM's Liberty. The sign-off command's figure falls by
10.897 mW, 10.902 mW of it in the SRAMs. Its power analysis weighs each clock energy of the Liberty by the
probability of the energy's ``when`` condition and takes the pins in it as independent signals. With
``A_WEN`` on ``A_MEN``'s net the probability of ``A_MEN & A_WEN`` is then the square of the write
probability in place of the write probability, and a write's 42.3 pJ and a read's 36.0 pJ are counted at
that square. Worked out this way, the drop is 10.905 mW, within 0.003 mW of the measured one, which
``make eco-power`` requires (within 2 %) and which ``make eco-power-case`` shows failing when the two runs
do not differ. With the SRAMs' clock energies taken at WEN or REN equal to MEN in the ECO run's own
activity, the block draws 109.230 mW; release 1.4's measured power less the estimated saving gives 109.221
mW. Both are estimates and below release 1.4's 109.468 mW. The release's power figure is therefore the
estimate; the sign-off command's 98.57 mW is listed as understated (README, section on what is open).

The switching power rose by 0.004 mW, the added pins' and wires' capacitance toggling with the enables. The
IR drop is unchanged at 0.065 % (0.784 mV on VDD, 0.695 mV on VSS).

Layout, DRC, LVS and antenna
============================

Wire length 3,417,095 um (r17 3,417,121), 527,598 vias (527,572), 0 router violations, 0 antenna
violations; DRC with the main rules: 590 rules, no marker; LVS: 180,693 instances, 70,277 nets and 300
ports compared, no fault; utilisation 58.67 % as r17. The kit's extra DRC rules on the ECO's GDS (``make drc-extra``, ``signoff run
signoff/t2_comb_demap_eco.toml -D drc_rules=extra --only drc`` with its own output folder): 862 rules, no
marker, in 2,560 s.

Own checks on the ECO layout
============================

``make -k eco-layout-checks``, all passing: register fanout 24 (limit 24), port flops at most 43.9 um from
their pins, floorplan groups on the ECO DEF and port and chain groups on the placed layout that the ECO
keeps, utilisation 58.67 %, TopMetal2 spacing, clk 1.417 ns mean insertion and 0.188 ns skew at the slow
corner (0.620 and 0.074 at the fast), SRAM clock order and BIST enable window as r17, scan flush of 846 to
847 flops on chains 0 to 6 and 163 on chain 7 with the BIST enables watched, spares within 132.9 um, the
four-state runs of the patched RTL (``reset_both``, ``reset_core``), and the timing models within 0.7 ps of
the routed block at both corners.

``make eco-equiv``: the reference job (patched RTL against its synthesized netlist) and the layout job
(that netlist against the ECO's final netlist, with the four register copies folded) pass. ``make
eco-equiv-case``, with P0's ``A_WEN`` put back on its tie net: NOT-EQUIVALENT, suspect
``pb_store.sram_p0.macro.A_WEN``. The fold of register copies now follows inverters as well as buffers,
since in the final netlist a copy and its register hang on different leaves of an inverting clock tree.

The patched RTL's synthesis gives 61,325 logic cells (61,349 for the frozen RTL): a different netlist of
the same function, which the ECO layout does not use; the sign-off command's size figure for the ECO
configuration is that netlist's.

Clock tree of release 1.4
=========================

Review finding 3 of release 1.4 asked for the cause of the clock tree's 130 more cells than release 1.3's.
A read-only trace of both runs' databases (r16: 1,248 cells, r17: 1,378), with the tree builder run again
from each placed database at four threads (it repeated the release counts exactly), found:

* The growth lies in the part of the clk tree outside the 59 gated trees (trunk, branches to the gates and
  to the 764 ungated registers): 166 cells in r16, 337 in r17. The gated trees shrank from 1,043 to 1,004;
  ring_clk 34 and 32; the SRAM branch 5 in both. ``sg13g2_buf_1`` went from 8 to 137.
* The added cells are delay chains of fanout 1 to the 764 ungated registers, the same registers in the same
  places in both runs: 608 of them have one to four ``sg13g2_buf_1`` in series on their clock path in r17,
  17 in r16. They leave the trunk in 32 small branches (median 8 registers) in r17 against 11 (median 29).
* They serve the latency balancing: the two largest gates, ``dm_search.cost_gate`` (676 registers) and
  ``dm_search.column_gate`` (460), get their clock later in r17 (0.713 and 0.717 ns at the gates' clock
  pins, against 0.517 and 0.649 ns), so the gated registers set the target and the ungated ones are padded
  up to it. Behind the gates the trees are no slower (0.390 ns mean from gate to register in both).
* With the balancing switched off (``-no_insertion_delay``) both placements get trees of the same size
  (1,255 and 1,259 buffers). Holding the gates in place or taking the four register copies off the clock
  leaves r17's tree 95 or 109 cells larger.

Not established: why the tree builder, on release 1.4's placement, feeds ``cost_gate`` one trunk stage
lower and splits the ungated registers into more branches; it reports nothing on those choices. The +0.34
mW of clock power was not measured again. The trace's scripts were not added to the repository. The cause
is therefore located to the builder's balancing of the ungated registers against later gated trees on
release 1.4's placement; a fix (such as a tap for the two large gates nearer the root) was not tried, since
release 1.5 keeps release 1.4's clock tree.

Reproduction
============

A fresh clone of bf3af78 with an empty build folder and ``make signoff`` built release 1.4's layout and
passed its sign-off run, then stopped at the ECO's: ``make signoff`` did not build the patched RTL's file
lists, design description and synthesis, which the build folder of this session held from earlier
targets. Commit baec0a6 adds them to the target's prerequisites and changes no input of the sign-off
command.

A fresh clone of baec0a6 with an empty build folder, ``make signoff`` at eight threads: exit 0 in 2,816 s
(47 minutes). Release 1.4's configuration: SIGNOFF PASS, 31 passed; the ECO's: SIGNOFF PASS, 32 passed,
with the figures of the record. ``eco-layout-checks``, ``eco-equiv``, ``eco-equiv-case``, ``eco-power``,
``eco-power-case`` and ``eco-pin-slack`` gave the figures above. The synthesized netlists of both RTLs,
release 1.4's final DEF, netlist and database, the ECO's DEF, netlist and database and the ECO's views are
byte-identical to this run's; both GDS files differ in 253 records, all of them date records of the
library and its cells.

Continuous integration (``.ci/run`` on a clean clone of the release commit babe38a, with an empty home
folder and only the tools' paths in the environment): every step passed in 761 s (12.7 minutes; release
1.4's took 14.0), the patch check and its bad case among them.

What was not run
================

* No bench file changed; the bench ran on the patched RTL and on the ECO's final netlist through the
  sign-off command only.
* The sign-off command's power figure of the ECO layout was not corrected; the estimate stands in for the
  SRAMs, as the section Power says.
* Release 1.4's own layout checks (``make layout-checks``) were not run again: its layout is the one of run
  r17, rebuilt unchanged.
* Fill and density, as in every release: not done.
