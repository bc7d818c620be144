=====================================================================
r05: port registers held in place, hold repaired by ECO, SIGNOFF PASS
=====================================================================

r04 passed sign-off but failed the project's port-flop check: the legalization of the clock-tree stage
had moved ``cin_q[11]``'s register from 45.6 um to 51.9 um from its pin. Keeping the port registers FIRM
after placement fixed that, and left one SRAM data input short of hold after detailed routing, by the
flow's own extraction::

    route: setup slack 0.730 ns, setup TNS 0.000 ns, hold slack -0.012 ns
    pb_store.sram_p0.macro/A_DIN[0]    1.96    1.95   -0.01 (VIOLATED)

The global-route stage had met it with its estimates. Sign-off reads the fast corner with 12 % less wire
capacitance than nominal, which in r04 put hold 0.036 ns below the flow's figure. The ECO stage
(``eco/fixes.tcl``) now repairs hold on the extracted routed wires with a margin of 0.06 ns, takes any
hold buffer off the port paths again, and routes the 18 changed nets::

    eco: setup slack 0.730 ns, setup TNS 0.000 ns, hold slack 0.031 ns

The whole flow and ``signoff run --record`` ran on commit 7f88f20 in a second checkout of the repository,
whose build folder is its own. The lock was compared by ``signoff run --only lock`` in the project's
checkout on the same commit, and passed.

Verdict
=======

::

    PASS  design, bench, size, placement, structure, coverage, grid, antenna, crossings, equiv,
          parasitics, electrical, slack (42 of 42), corners, macros, constrained, exceptions, clocks,
          sdc, power, gatesim, routing, ir, rtl, mutants, drc, lvs, goals
    SIGNOFF PASS t2_comb_demap: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup slack, func, slow (ns)
     - +0.683
     - +0.951 (SRAM P1 read to its capture flop)
   * - Hold slack, worst, fast (ns)
     - +0.018
     - +0.040 (ret_i[2] to its input register)
   * - Farthest port register from its pin (um)
     - 51.9 (fails)
     - 45.6
   * - Most loads on a register
     - 23
     - 23
   * - Clock latency, skew, port skew, clk at slow (ns)
     - 1.46, 0.145, 0.073
     - 1.39, 0.125, 0.052
   * - Placed cells, cell area (um2)
     - 72,110, 988,521
     - 71,314, 991,898
   * - Utilisation (%)
     - 57.8
     - 57.9
   * - Power on the workload (mW)
     - 101.7
     - 105.0
   * - Wire length (m), router violations
     - 3.19, 0
     - 3.18, 0
   * - IR drop per rail (%)
     - 0.08
     - 0.08

The project's own checks on the same layout (``make -k layout-checks four-state``) all pass: register
fanout at most 23 loads, farthest port register 45.6 um with one buffer, utilisation 57.9 %, TopMetal2
spacing, clock insertion, skew and SRAM clock order at the three corners, eight chains of 806 (six), 807
and 163 flops with a flush of each, and the four-state runs reset_both and reset_core.

Repeat in the project's checkout
================================

``make signoff`` on commit c3c710b, whose flow and RTL equal those of 7f88f20 (only documents differ),
rebuilt the design in the project's own build folder and gave the same figures (setup +0.95147 ns, hold
+0.039694 ns, 64,559 synthesized cells, 104.98 mW), with the lock compared and the record matched::

    SIGNOFF PASS t2_comb_demap: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks and the four-state runs that the target runs after it all passed.

Commit 4cda2de adds a testbench check that both valid outputs fall within the half cycle after ``rst_n``
falls. On the r05 layout and RTL, ``signoff run --only bench,coverage,mutants`` and ``--only gatesim``
passed with it; the layout itself is unchanged.
