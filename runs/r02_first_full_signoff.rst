=====================================
r02: first whole sign-off run on GDS
=====================================

The whole flow from synthesis to GDS on commit 8a602e9, then ``signoff run`` on the routed layout in both
modes at the slow, typical and fast corners. The kit's extra DRC rules were off, as they are at a release
of a block of this size. The run took 13 minutes on 8 cores.

Verdict and failing items
=========================

::

    FAIL  coverage     2 of 3 items passed
            fail branches: 61.782 % (at least 90), 430 of 696 covered
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for t2_comb_demap
    SIGNOFF FAIL t2_comb_demap (not signed off): 27 passed; failed: coverage, electrical, record

Every other check passed: bench, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc,
constrained, exceptions and goals.

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - +0.956 ns (pb_match range register to the P1 read address)
   * - Hold slack, worst (func and shift, fast)
     - +0.098 ns (pb_ingress estimate register to the E0 data input)
   * - Clock latency and skew, clk, slow
     - 1.50 ns mean, 0.181 ns skew
   * - Clock-pin slew, typical
     - 70 ps
   * - Power on the workload
     - 101.7 mW (25.9 mW in the SRAMs)
   * - Static IR drop
     - 0.08 % (supplies ideal at the 12 TopMetal2 pin shapes of each rail)
   * - Placed cells, cell area, utilisation
     - 70,738, 975,213 um2, 57.7 %
   * - Wire length, router violations
     - 3.22 m, 0

The project's own checks on the same layout (run by the flow's check targets):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Register fanout
     - FAIL, 29 registers over 24 loads, the worst 29 (multiplier operand registers in cmb_datapath)
   * - Port flops within 50 um with only a buffer
     - FAIL, valids drive clock-gate enables, some inputs pass gates or an inverter before their flop
   * - Utilisation
     - pass, 57.8 %
   * - TopMetal2 spacing
     - pass, 24 wide straps, none closer than 10 um
   * - Clock insertion, skew and slew
     - pass
   * - Scan flush of the eight chains
     - pass, chains of 795, 795, 795, 795, 795, 795, 796 and 163 flops

Diagnosis and fixes
===================

Branch coverage is low mostly because the reciprocal table is written as a case statement of 256
entries, each of which counts as a branch, and because no vector saturates the combiner outputs or the
demapper's equalized values. The table is rewritten as a constant array and the vectors get saturating
traffic.

``rst_n`` reached its synchronizer without a buffer, because ``buffer_ports`` skips inputs that carry no
input delay. The placement script now buffers ``rst_n``, ``ring_rst_n`` and ``test_mode`` itself.

The fanout and port-flop faults are in the RTL. Input ports now go straight into registers that load every
cycle, and the multiplier operand registers are duplicated so that each copy feeds part of the product.

The record check needs ``runs/signoff.csv``, which is written with ``--record`` once the design passes.
