============================================
r01: first synthesis and placement at 120 MHz
============================================

The first synthesis of the whole RTL and the flow through detailed placement, at 120 MHz, run on the
working tree shortly before the RTL was committed as 44cc8c9 (the same RTL but for the pair-buffer start
rule added in that commit).

Cell count and candidate window
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - All cells
     - 63,979
   * - Logic cells without buffers and ties
     - 62,238 (5,729 flops)
   * - Buffers
     - 1,734
   * - SRAMs
     - 5

The candidate window K is not a free parameter in this design. The demapper uses the nearest point and,
for each label bit, the nearest level with the opposite bit, which is nine lanes for 256-QAM (see the
specification, section Demapper). No other K in the range 4 to 16 was synthesized, because no other
value gives every bit candidates of both values. The count is about twice the planned 32,000 cells, so
no K in the range comes within 10 % of the plan. The planned size is therefore corrected to about 64,000
cells, which is the locked ceiling of the specification. The cells were neither padded nor cut to meet
either figure.

Floorplan
=========

The outline follows from the synthesized area at 53 % utilisation, counting cells and the five SRAMs over
the core: die 2466.72 x 1239.84 um, core 2447.52 x 1224.72 um, 52.9 % at the floorplan and 57 % after
placement and repair. Both SRAM tiers stand at least 70 um in from the west and east core edges.

Placed timing
=============

Worst slack by group after detailed placement, ideal clocks, placement-estimated wires::

    SRAM read           sram_e0 -> estimate_data capture                     +0.838 ns
    SRAM inputs         cell_seq_cross -> pb_match decision -> sram_p1 read  +0.961 ns
    Minimum trees       dm_min order_before -> difference                    +0.918 ns
    Combiner products   site2_operand -> product                             +1.044 ns
    Candidate lanes     rotation constant -> lane_point                      +1.217 ns
    West inputs         ret_valid -> clock-gate enable                       +2.616 ns
    East outputs        cmb_i output                                         +4.060 ns

Global placement with timing gave +0.84 ns against +0.12 ns without, for 66 overflowed global-route edges
against 16. The timing-driven mode was kept, since no edge was over 100 % and detailed routing later
finished without violations (r02).

What was found
==============

The project's port-flop check found inputs that drive clock-gate enables or logic before their first
register. That is an RTL fault, since an input flop must stand at its pin with only a buffer between.
The fanout check was not yet run at this stage.
