==========================================================
r17: release 1.4 sign-off
==========================================================

This run signs off release 1.4, commit 78c2ed9: the core sized at the specification's 53 % utilisation again, inside the
outline of 3,074,000 um2 that the chip reserves for the block. Its RTL is release 1.3's, frozen at commit
f5b75a4 and unchanged; the testbench is release 1.3's. What changed is the synthesis, which now builds for
the least area that meets the clock, and the layout flow, which holds the register fanout limit with a stage
of its own and keeps a buffer at the ``ring_upd`` pin.

What ran, at eight threads, in the project's checkout (build folder under /var/cache, emptied at the start
of the session):

* synthesis of the frozen RTL under the settings compared below, each into a scratch folder, with the
  register fanout of each synthesized netlist counted by ``scripts/check_fanout.py``;
* ``make place`` and ``make route`` on the two most promising settings in worktrees of their own, and
  ``make grt`` on release 1.3's commit 7564745 for its congestion figures;
* ``tools/synth_unit.tcl`` on every unit, under the old and the new synthesis settings;
* ``make gds views picture``, ``make check-floorplan check-floorplan-utilisation-case check-fanout-placed
  equiv equiv-fold-case`` and ``make -k layout-checks four-state check-cases``;
* ``make views views-commit`` with the views named after this run (commit fabd420), then ``signoff run
  signoff/t2_comb_demap.toml --record -j 8``, whose record is commit d6d5f91;
* ``signoff run signoff/t2_comb_demap.toml --release -j 8`` on commit d6d5f91 (the release bars);
* ``make cell-growth`` on the same layout;
* the reproduction, the kit's extra DRC rules and continuous integration, as the section Reproduction says.

Verdict
=======

The record run::

    SIGNOFF PASS t2_comb_demap: 30 passed; not applicable: frozen, levels, faults, record

The release run::

    PASS  lock, rebuilt, design, size, bench, structure, placement, antenna, crossings, parasitics,
          electrical, slack, corners, grid, macros, constrained, clocks, exceptions, sdc, coverage, equiv,
          power, lvs, routing, drc, ir, mutants, rtl, gatesim, goals, record
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS t2_comb_demap: 31 passed; not applicable: frozen, levels, faults

The report lines that matter::

    PASS  size         61349 cells (at most 96000), buffers and ties aside; 64000 planned
    PASS  slack        setup/func/slow_1p08V_125C 0.70844 ns, pb_match.range_count[4]$_DFF_PP0_/Q to
                       pb_store.sram_p0.macro/B_MEN
                       hold/func/fast_1p32V_m40C 0.079697 ns, pb_ingress.estimate_address[3]$_DFF_P_/Q to
                       pb_store.sram_e0.macro/A_ADDR[3]
    PASS  power        109.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           drop/VDD 0.065333 % (at most 3), drop/VSS 0.059333 % (at most 3)
    PASS  goals        die_area_um2 3.053e+06 (at most 3.074e+06); latencies 11, 14, 15; 119.78 Mcell/s,
                       119.89 Msym/s
    PASS  coverage     lines 100 % (881 of 881), branches 99.716 % (351 of 352)
    PASS  mutants      all 30 of 30 caught, control 20 of 20 caught (1 proved equivalent, 1 set aside each)

Release 1.3 against 1.4
=======================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r16 (release 1.3)
     - r17 (release 1.4)
   * - Synthesis
     - default effort, fanout limit of 23 in the mapping
     - highest effort, least area (``synthesize -effort max -goal area``)
   * - Logic cells at synthesis (whole design), flops
     - 63,732, 6,087
     - 61,349, 6,087
   * - Synthesized cells (LEF area, sets the core with the macros' 753,251 um2)
     - 848,455 um2
     - 828,377 um2 (largest that fits at 53 %: 840,425)
   * - Memory test controller, unit synthesis (``mbist_ctrl``)
     - 522 cells, 101 flops, 9,102 um2
     - 428 cells, 101 flops, 8,094 um2
   * - Register copies made in the layout for the fanout limit
     - none (the stage did not exist)
     - 4, with 4 inverters
   * - Spare cells
     - 962 in 74 clusters, 12,621 um2, worst distance 133.8 um
     - 962 in 74 clusters, 12,621 um2, worst distance 132.9 um
   * - Cells placed (final database)
     - 71,779, of which 962 spare
     - 69,787, of which 962 spare
   * - Core utilisation set at the floorplan
     - 54 %
     - 53 %
   * - Die
     - 2455.20 x 1236.06 um, 3,034,775 um2 (goal 3,074,000)
     - 2462.40 x 1239.84 um, 3,052,982 um2 (goal 3,074,000)
   * - Utilisation, cells and macros over the core (routed)
     - 59.4 %
     - 58.7 %
   * - Setup WNS, slow corner, functional
     - +0.498 ns
     - +0.708 ns
   * - Setup TNS
     - 0
     - 0
   * - Hold, worst (fast corner)
     - +0.076 ns
     - +0.080 ns
   * - Recovery, worst (slow corner)
     - +5.795 ns
     - +5.729 ns
   * - Power on the workload, all
     - 109.38 mW
     - 109.47 mW (+0.09)
   * - SRAMs
     - 25.97 mW
     - 25.97 mW
   * - Clock network
     - 10.50 mW
     - 10.84 mW (+0.34)
   * - Registers
     - 41.49 mW
     - 41.43 mW (-0.06)
   * - Other logic
     - 31.42 mW
     - 31.23 mW (-0.19)
   * - Static IR drop, worst rail
     - 0.073 % (0.88 mV)
     - 0.065 % (0.78 mV)
   * - Global routing, usage of Metal2 / 3 / 4 / 5
     - 34.47 / 34.30 / 27.45 / 21.31 %
     - 34.17 / 33.90 / 26.80 / 21.83 %
   * - Global routing, gcell edges over the derated capacity (before / after repair)
     - 36 by 43 tracks / 27 by 33 tracks; none short of tracks
     - 66 by 72 tracks / 55 by 61 tracks; none short of tracks
   * - Global routing, tightest area
     - 105 % of what detailed routing can fill
     - 104 %
   * - Routed wire length
     - 3,396,520 um
     - 3,417,120 um
   * - Latencies: combiner, demapper, last symbol of a block
     - 11, 14, 15 cycles
     - 11, 14, 15 cycles
   * - Throughput: combined cells, demapped symbols
     - 119.78 Mcell/s, 119.89 Msym/s
     - 119.78 Mcell/s, 119.89 Msym/s
   * - Memory test length (bench, every test)
     - 22,532 cycles
     - 22,532 cycles
   * - Clock insertion and skew, clk at the slow corner (own check)
     - 1.299 ns mean (1.230 to 1.392 ns), 0.163 ns skew
     - 1.417 ns mean (1.330 to 1.518 ns), 0.188 ns skew
   * - Clock tree cells
     - 1,248, buffers and inverters
     - 1,378, buffers and inverters
   * - Scan chains
     - 846 to 847 flops on 0 to 6, 163 on 7
     - 846 to 847 flops on 0 to 6, 163 on 7
   * - Register fanout, most loads (routed)
     - 23
     - 24 (limit 24)
   * - Port flops, farthest from its pin
     - 39.7 um
     - 43.9 um
   * - Coverage: lines, branches
     - 100 % (881 of 881), 99.716 % (351 of 352)
     - 100 % (881 of 881), 99.716 % (351 of 352)
   * - Mutants: all, control
     - 30 of 30, 20 of 20 (1 proved equivalent and 1 set aside each)
     - 30 of 30, 20 of 20 (1 proved equivalent and 1 set aside each)

r16's congestion figures come from ``make grt`` on commit 7564745 in a worktree of this session, whose
floorplan and global placement lines equal r16's (die 2455.20 x 1236.06 um, rows 42.8 % full); the router
gives an edge over its derated capacity as "exceeds the adjusted capacity", and in both runs every such edge
had free tracks. The clock tree has 130 more cells and 0.12 ns more insertion than r16's, and draws 0.34 mW
more. The tree builder made 1,341 buffers for the 5,928 sinks of ``clk`` where it made 1,209 for r16's
5,924 (CTS-0018, both with ten levels), with more nets of 6 and 7 sinks and fewer of 4 and 5
(CTS-0016); why it clusters this placement so was not traced.

The bounds of the release hold: setup and hold are met in both modes at all three corners, the most loads
on a register output is 24, global routing left no edge short of tracks, the farthest port flop is 43.9 um
from its pin, the IR drop is 0.065 % per rail, and the power is 0.09 mW over r16's (bound: +1 mW).

Recovering the area
===================

At 53 % the die stays inside 3,074,000 um2 up to 840,425 um2 of synthesized cells (specification, section
Floorplan, which derives the figure from the sizing formula with the margins and the row and site
rounding). r16's synthesis gave 848,455 um2, 8,030 um2 too many.

The synthesis was the first place to look. Its estimate met the clock with 0.16 ns to spare and r16's
routed layout with 0.498 ns, so the mapping had time that it did not turn into area. The synthesizer's
effort and goal were varied on the frozen RTL, each run judged by its area and by the most loads on a
register output (``scripts/check_fanout.py`` on the synthesized netlist, where 23 is the limit before scan
adds a load):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Setting of ``synthesize``
     - Cells, um2
     - Change, um2
     - Registers over 23 loads
   * - default (r16)
     - 848,455
     - 0
     - 0
   * - default, without ``set_register_copies -max_fanout 23``
     - 847,856
     - -599
     - 1
   * - default, period aimed 2 / 4 / 6 % longer (``set_layout_estimate -figures {aim ..}``)
     - 845,904 / 843,395 / 841,570
     - -2,551 / -5,060 / -6,885
     - 1 / 1 / 0
   * - ``-tries 4``
     - 845,817
     - -2,638
     - 1
   * - ``-effort high``
     - 838,813
     - -9,642
     - 10
   * - ``-effort max``
     - 838,371
     - -10,084
     - 17
   * - ``-effort high -goal area``
     - 835,098
     - -13,357
     - 8
   * - ``-effort max -goal area``
     - 828,377
     - -20,078
     - 4

Aiming at a longer period gives little, and makes the layout recover the time. The highest effort with the
goal of area gives 20,078 um2 less, 2.4 %: under the largest area that fits at 53 %, and under the 836,995
um2 up to which the core needs one row less. A run at the highest effort told to build every operator as the
default run had built it (``synthesize -like`` with the default run's ``report_choices``; 289 of 289
operators followed) gave the default netlist again, so the gain lies in how the sums, products and compares
are built. Its estimate meets the clock with 0.01 ns to spare, and its layout closed with more slack than r16
(+0.416 ns in the flow's own timing of a first route; +0.708 ns at sign-off).

Every setting but the default and the period aimed 6 % longer breaks the register fanout limit, and the
registers over it change with the setting: at the highest effort three bits of the combiner's cell operands (``cmb_datapath.r_operand[38]``,
``[84]`` and ``[85]``, 24 to 25 loads) and one bit of the center's reciprocal
(``dm_center.reciprocal_copy[6].low_half.reciprocal_reg[0]``, 25); at high effort with the goal of area,
eight bits of the combiner's operands and one of ``dm_qdelay``, up to 30. The loads are the partial
product cells of the multipliers, whose number per operand bit follows from how each product is built. The
synthesizer's own register copies do not apply under the goal of area (the netlist with and without the
setting is the same) and could not apply to these registers in any case: they have no reset and load from
gated clocks (SEQ-021). Copies in the RTL would have to guess which bits a given build overloads.

So the limit moved to the layout, where the loads are known: ``flow/register_copies.tcl`` runs after global
placement, counts each register's loads through buffers and inverters, and copies every register over 23
of them, sharing the cell pins out by place and giving the copy's pins of the other polarity an inverter of
their own. In this run it made four copies (shared out 12 + 12, 12 + 12, 13 + 12 and 13 + 12). The
equivalence job folds each copy into its register after proving it a twin by structure
(``scripts/fold_register_copies.py``; ``make equiv-fold-case`` sees it refuse a copy whose data input
differs); the sign-off command's equivalence and RTL checks take the copies as cloned registers and pass.
A first fold compared the copy's pins with the register's by net name alone and refused a real twin, since
the placement repairs had put a buffer before one copy's data input and given each reset pin a tie cell
of its own; the fold now follows buffers and tie cells.

This was the first attempt, and it reached the target; no second or third was needed. The layout's cost of
the copies is 4 flops and 4 inverters after synthesis, which the core's sizing does not count.

The review finding that r16's 4,333 um2 of added gates came with the fanout limit does not hold as such:
r16's run record gives 4,333 um2 as the change of all gates between r13 and r16, the memory test
controller's among them. Measured here, the limit itself cost 599 um2 at the default effort, and nothing
under the new setting. The synthesis buffers (4,990 um2 in this run, 5,879 in r16) count in the area that
sizes the core, though global placement removes them first and builds the trees anew; the sizing formula
was kept as the specification gives it.

Area by unit
============

Each unit synthesized on its own (``tools/synth_unit.tcl``, which now builds as the whole design does),
under the default setting and under the new one; logic area without buffers and ties, in um2:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Default
     - Highest effort, least area
     - Change
   * - ``dm_search``
     - 211,827
     - 206,109
     - -5,718
   * - ``dm_sets``
     - 100,197
     - 95,042
     - -5,155
   * - ``dm_center``
     - 158,182
     - 153,177
     - -5,005
   * - ``pb_match``
     - 43,013
     - 40,949
     - -2,064
   * - ``dm_bits``
     - 27,208
     - 25,384
     - -1,824
   * - ``cmb_datapath``
     - 121,633
     - 120,095
     - -1,538
   * - ``mbist_ctrl``
     - 8,898
     - 7,890
     - -1,008
   * - ``dm_qdelay``
     - 51,827
     - 51,704
     - -123
   * - ``ring_chain``
     - 10,354
     - 10,315
     - -39
   * - ``pb_store``, ``pb_ingress``, ``cfg_regs``, ``dm_ingress``, ``dm_llr``
     - 87,704
     - 87,706
     - +2

The gain is in the units with wide sums, compares and products: the center search and its sets, the
center terms and the pair buffer's range compares. Registers are the same in both (6,087 flops); the flat
netlist gives the whole design's change, -20,078 um2, nearly all of it in the logic between registers.

The other places that the review named were measured or reasoned, not changed:

* The memory test controller's 101 flops are its counters (15), the start and state flops (4), the
  operation pipeline for the expected word (23), the address registers of the two tiers (18), the pin
  registers beside each macro (35) and the result (6). Each data and mask bit drives 16 BIST pins of each
  macro and each expected data bit 16 compare gates, so the per-macro copies of those (30 flops) are what
  the fanout limit asks for. Sharing the per-macro enable, write and read registers (15) and expected read
  flags (5) by tier, 6 and 2 of them, would save 12 flops, some 760 um2 as scan flops of 63.5 um2; it would
  change the controller's structure, ask for a review and a new RTL freeze, and was not needed. The
  controller's logic is the March sequence's counters and table, and the compare of five 32-bit words with
  the expected pattern, which no other unit computes.
* Logic computed twice in different units and words wider than the specification's widths were not
  searched in this run.

The worst setup path
====================

The worst setup path runs, as in r16, from the pair buffer's range count to an SRAM's memory enable, now
P0's read enable (``pb_match.range_count[4]`` to ``pb_store.sram_p0.macro/B_MEN``, +0.708 ns) in place of
P1's write enable. The range count decides through about 30 cells whether a read or a write goes to each
SRAM, the longest logic before any SRAM input, and the SRAMs are clocked early so that their read data
reach the capture flops in time: P0's clock pin rises 0.69 ns after the edge at the port, while the range
count is launched at 1.59 ns, so the path has 0.9 ns less than a period. Of the five SRAMs the clock tree
reaches P0 first in this layout (0.665 ns in ``make check-clocks`` at the slow corner, the others 1.16 to
1.29 ns), which makes P0's inputs the tightest.

Power
=====

The functional workload draws 109.47 mW, 0.09 mW more than r16. The clock network takes 0.34 mW more (see
above); registers and other logic take 0.25 mW less. The memory test controller, idle and clock-gated,
draws 0.052 mW (cells named ``mbist_ctrl.*``), the spare cells 0.0002 mW and the register copies with their
inverters 0.037 mW.

Port buffer of ``ring_upd``
===========================

The first sign-off run on the new layout failed the electrical check's port buffers: ``ring_upd`` met a
multiplexer with no buffer between, since timing repair had rebuilt its tree from the pin. ``ring_upd``
now gets one buffer at its pin after the placement repairs, kept from later ones, like ``test_mode`` and
the resets (``flow/place_detail.tcl``). The timing models now agree with the routed block at the ring ports
within 1 ps, where r16's models were up to 35 ps pessimistic on ``ring_upd``'s hold.

Reproduction
============

``make signoff`` in a fresh clone of commit d6d5f91 with an empty build folder ended with exit 0 after
1,468 s at eight threads, beside the extra DRC run at two. The sign-off command gave SIGNOFF PASS (30
passed; lock not applicable, since the fresh clone stands outside the project's own checkout, and frozen,
levels and faults as above) with the same figures line as the record run, and every own check passed. Its
synthesized netlist, final DEF, routed netlist, LEF abstract and both timing models equal the run's byte
for byte; its GDS differs only in the dates of its 252 structure records and its library record.

Continuous integration (``.ci/run`` in a clean clone of commit 348fb57, with an empty home folder and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set) passed in 14.2 minutes: the model's tests
227 s, the sign-off command's function checks 129 s, synthesis and placement 129 s, the early check 66 s,
the equivalence proof 147 s and its bad case 77 s. Release 1.3's CI took 9.2 minutes; the synthesis at the
highest effort runs twice in it (the flow's and the equivalence proof's), about 1.5 minutes each. On the
release commit 78c2ed9 the same run passed in 14.0 minutes.

The kit's extra DRC rules (``signoff run signoff/t2_comb_demap.toml -D drc_rules=extra --only drc -j 2
--out build/signoff_extra``) on the release GDS, beside the reproduction and CI runs, took 6,280 s::

    PASS  drc          3 of 3 items passed, 6280 s
            deck: ran 862 KLayout rules
            note: density was not checked
    SIGNOFF PARTIAL t2_comb_demap (not signed off): 1 passed

No marker, as on release 1.3's layout (run record r16). The density rules were not run: the GDS holds no
fill (integration notes, section What the block does not provide).

Not run, and open
=================

* Logic computed twice across units and words wider than the specification needs were not searched.
* The clock tree's growth against r16 (130 cells, 0.12 ns insertion, 0.34 mW) was not traced.
* The memory test has not run on silicon (specification, section Memory test).
* Power is the sign-off check's, on the workload, at the typical corner, without glitch power.
