======================================================
r03: second whole run, after the port and fanout fixes
======================================================

The whole flow and ``signoff run`` on commit 6ea0dd2: input ports registered straight from their pins,
multiplier operands below 24 loads, rst_n buffered, and hold buffers taken off every port path at the
global-route stage. The vectors were still those of r02, so coverage was expected to fail.

Verdict and failing items
=========================

::

    FAIL  coverage     2 of 3 items passed
            fail branches: 63.158 % (at least 90), 456 of 722 covered
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst cfg_regs.config_gate.gate_cell/SCE 2.744 ns
            (at most 2.507), cmb_datapath.read_seq[8]$_DFF_P_/SCE 2.727 ns (at most 2.507)
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL t2_comb_demap (not signed off): 26 passed; failed: coverage, electrical, record

Setup slack +0.732 ns and hold slack +0.039 ns passed in every mode and corner. The rst_n port buffer
fault of r02 is gone. The project's port-flop check (farthest register 49.3 um, one buffer) and fanout
check (at most 24 loads) passed on this layout.

Diagnosis and fix
=================

The new slew faults are on scan-enable pins. The step that takes hold buffers off port paths had walked
every port, ``scan_en`` among them, and removed hold buffers that the repair had put into the scan-enable
tree, which left their drivers with all the loads. The step now covers only the data ports (``cin_``,
``ein_``, ``ret_``, ``cmb_``, ``llr_``), and on an output it removes only buffers in series between the
register and the pin, never another load of the register such as the next scan flop. On the next build
the port-flop and fanout checks still pass (8 hold buffers removed, routed setup +0.487 ns and hold
+0.025 ns by the flow's estimate).

Branch coverage was fixed separately, on the RTL and vectors of commit 1d1a1a7 (lines 100 %, branches
99.05 %, mutants 30 of 30 and 20 of 20).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Synthesized cells
     - 63,816
     - 64,023
   * - Setup slack (ns)
     - +0.956
     - +0.732
   * - Hold slack (ns)
     - +0.098
     - +0.039
   * - Cell area (um2)
     - 975,213
     - 996,920
   * - Power on the workload (mW)
     - 101.7
     - 105.3
   * - Wire length (m)
     - 3.22
     - 3.28
