==========================================
r04: whole sign-off run, SIGNOFF PASS
==========================================

The whole flow from synthesis to GDS and ``signoff run --record`` on commit 22b4fdf, in both modes at the
slow, typical and fast corners, with the kit's extra DRC rules off as at a release of a block of this
size. The vectors are those of commit 8d84e98 (coverage and the third review's pair-buffer fixes). A first
attempt on the commit before failed ``electrical`` again on ``rst_n``: timing repair had removed the port
buffer that ``buffer_ports`` gave it. The placement stage now buffers ``test_mode``, ``rst_n`` and
``ring_rst_n`` after its last repair and keeps those buffers.

Verdict
=======

::

    PASS  design, size, bench, placement, structure, antenna, grid, crossings, coverage, macros, equiv,
          parasitics, electrical, slack (42 of 42), corners, constrained, clocks, exceptions, sdc,
          gatesim, power, routing, ir, rtl, mutants, drc, lvs, goals, lock
    SIGNOFF PASS t2_comb_demap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.683 ns
   * - Hold slack, worst (fast corner)
     - +0.018 ns (ret_chan[3] to its dm_ingress register)
   * - Clock latency, skew, port skew, clk at the slow corner
     - 1.46 ns, 0.145 ns, 0.073 ns
   * - Clock-pin slew at the typical corner
     - 67 ps
   * - Synthesized cells, logic cells without buffers and ties
     - 64,559, 63,192
   * - Placed cells, cell area, utilisation
     - 72,110, 988,521 um2, 57.8 %
   * - Die, core
     - 2471.5 x 1243.6 um, 2452.3 x 1228.5 um
   * - Power on the workload, of which SRAMs
     - 101.7 mW, 26.0 mW
   * - Static IR drop
     - 0.08 % per rail (supplies ideal at the TopMetal2 pins)
   * - Wire length, router violations
     - 3.19 m, 0
   * - Coverage, lines and branches
     - 100 %, 99.07 %

The project's own checks on the same layout (``make layout-checks four-state``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Register fanout
     - pass, at most 23 loads
   * - Port flops within 50 um, one buffer
     - FAIL, ``cin_q[11]``'s register stands 51.9 um from its pin (45.6 um after placement; the clock-tree
       stage's legalization moved it)
   * - Utilisation
     - pass, 57.8 %
   * - TopMetal2 spacing
     - pass
   * - Clock insertion, skew and SRAM clock order, three corners
     - pass, every SRAM clocks before its earliest read-capture flop
   * - Scan flush of the eight chains
     - pass, chains of 806 (six), 807 and 163 flops
   * - Four-state runs from an unknown start (reset_both, reset_core)
     - pass, no compared output unknown after reset
