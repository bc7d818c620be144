=====================================================
r12: a planned buffer tree for the scan enable
=====================================================

In r10 the scan enable reached its 5,829 pins (the scan enable pins of 5,777 scan flops and the test
enables of 52 clock gates) through 1,056 buffers and inverters that timing-driven placement and the later
repairs had put on it as on any long net. A pin sat up to 17 of them from the port, and the routed slew
reached 1.15 ns. Both modes hold ``scan_en`` constant, so no timing check saw this, and the sign-off
command's slew check passed.

The flow now builds the scan enable like the core reset, as one tree at detailed placement, with the reset
tree's procedures, which moved to a file of their own that both stages read. The reset tree is built
exactly as before, and its log lines are unchanged. The scan flops' tree has a trunk buffer beside the
``scan_en`` pin, sg13g2_buf_16 above the leaves and leaves of at most eight pins within 100 um, sized for
0.3 ns of slew with the case on ``scan_en`` lifted, and it is kept from later repairs by dont_touch. The
clock gates are the exception. The clock tree builder moves them after placement, by up to 0.9 mm, so
their test enables hang on a branch of their own from the trunk's net, which the clock-tree stage takes
out and builds again from where the gates then stand. No repair buffers the scan enable any more.

The flow ran from synthesis to the ECO stage, GDS and views, with ``make layout-checks``, in a build
folder of its own at four threads, on the RTL of release 1.1. The first build came from the working tree
before commit 6bafd3e, which differs from it in comments and one expression only, and commit 6bafd3e
rebuilt the same placed, clock-tree, global-route and final DEFs and the same stage logs. Before the
change, the same flow at four threads printed exactly r10's stage lines in the detailed-placement,
clock-tree and global-route logs, so r10 stands as the baseline below. The sign-off command then ran on
this layout at four threads in parts, each with its own output folder, and every check that it judged
passed. These are the lines of the two parts that bear on the tree::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=8.333 setup_slack_ns=0.77549 hold_slack_ns=0.072164
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    figures: die_area_um2=2.9811e+06 core_area_um2=2.921e+06 cell_area_um2=9.3754e+05 wire_length_um=2.9674e+06 power_mw=103.4

The other parts passed size, structure, crossings, equiv, parasitics, corners, gatesim, constrained,
exceptions, sdc, rtl, macros and grid, and ``make ci`` passed design, bench, coverage and mutants.

The tree
========

Detailed placement (from the stage log)::

    place_detail: 1017 placement buffers taken off the scan enable, 5829 pins behind them
    place_detail: scan enable level 1, 1 buffers (buf_16) driving 2 to 2 loads, slew at the loads up to 0.105 ns
    place_detail: scan enable level 2, 1 buffers (buf_16) driving 2 to 2 loads, slew at the loads up to 0.098 ns
    place_detail: scan enable level 3, 2 buffers (buf_16) driving 6 to 6 loads, slew at the loads up to 0.247 ns
    place_detail: scan enable level 4, 12 buffers (buf_16) driving 8 to 8 loads, slew at the loads up to 0.167 ns
    place_detail: scan enable level 5, 96 buffers (buf_16) driving 7 to 8 loads, slew at the loads up to 0.122 ns
    place_detail: scan enable level 6, 735 buffers (buf_1, buf_2) driving 1 to 8 loads, slew at the loads up to 0.299 ns

The clock-tree stage::

    cts: 21 buffers of the clock gate branch replaced by 30
    cts: scan enable clock gate branch level 2, 1 buffers (buf_16) driving 4 to 4 loads, slew at the loads up to 0.215 ns
    cts: scan enable clock gate branch level 3, 4 buffers (buf_16) driving 6 to 7 loads, slew at the loads up to 0.168 ns
    cts: scan enable clock gate branch level 4, 25 buffers (buf_1) driving 1 to 8 loads, slew at the loads up to 0.242 ns

``make cell-growth`` counts 877 scan enable tree buffers and 90 core reset tree buffers in the final
database. The 5,777 scan flops need at least 723 leaves. Sparse pins at the edges take 12 more, and the 52
clock gates, which stand far apart once the tree builder has moved them, take 25 leaves and 5 buffers
above them. The routed figures below come from a session run by hand on the final database with the
slow-corner parasitics that ``make views`` extracts, the functional constraints, the case on ``scan_en``
lifted and the port timed from clk at 0 ns.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r10
     - r12
   * - Buffers and inverters on scan_en
     - 1,056
     - 877 buffers
   * - Buffers between the port and a pin
     - 0 to 17
     - 6 (scan flops), 4 (clock gates)
   * - Slew at the pins, routed, slow corner
     - up to 1.150 ns
     - up to 0.340 ns
   * - Arrival at the pins after a change at the port, routed, slow corner
     - 0.153 to 5.192 ns
     - 0.649 to 1.485 ns
   * - Setup slack, func, slow corner (sign-off)
     - +0.711 ns
     - +0.775 ns
   * - Setup slack, shift, slow corner (sign-off)
     - +6.924 ns
     - +6.778 ns
   * - Hold slack, func and shift, fast corner (sign-off)
     - +0.092 ns
     - +0.072 ns
   * - Recovery and removal of the core reset, slow corner (sign-off)
     - +5.918 and +1.372 ns
     - +5.857 and +1.421 ns
   * - Slew, capacitance and fanout (sign-off, both modes, every corner)
     - 0 pins over
     - 0 pins over
   * - Placed standard cells
     - 65,646
     - 65,415
   * - Cell area
     - 932,297 um2
     - 937,537 um2
   * - Utilisation, cells and macros over the core
     - 57.70 %
     - 57.88 %
   * - Wire length
     - 2,987,082 um
     - 2,967,448 um
   * - Power on the workload
     - 103.51 mW
     - 103.40 mW
   * - Static IR drop, worst rail
     - 0.10 %
     - 0.12 %

The tree takes 12,077 um2 of cell area, most of it in its 117 sg13g2_buf_16 cells, where r10's buffers and
inverters took 7,214 um2. ``scan_en`` is constant in the functional mode, so the tree switches only in
test.

Stage slacks over both modes and corners, from the stage logs (setup, then hold):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - r10
     - r12
   * - Clock tree, after repair
     - +0.120, +0.100 ns
     - +0.398, +0.100 ns
   * - Global route, after repair
     - +0.583, +0.022 ns
     - +0.664, +0.100 ns
   * - Detailed route and ECO
     - +0.647, +0.082 ns
     - +0.723, +0.063 ns

Every other line of the stage logs that depends on placement moved a little with the new cells, such as
the placement groups' worst slacks (SRAM reads +0.833 to +0.748 ns, SRAM inputs +1.055 to +0.992 ns) and
the SRAM clock hook-ups after the tree. Global routing took 26 hold buffers off the port paths, where r10
took 221. The sign-off electrical check now names an inverter of the setup repair as its worst
capacitance, 259.6 of 300 fF, where r10 named an SRAM output at 12.8 of 64 fF.

What was not run
================

No whole sign-off run was made on this layout. The goals and record checks compare a whole run's
figures, so they were not judged (goals run alone fails for want of the bench figures). The committed LEF
abstract and timing models are r10's, and the rebuilt check fails against the views of this layout (seen
with ``--only rebuilt``) until they are committed again. ``make ci`` at four threads passed every step on
commit 6bafd3e (model tests, the testbench's bad inputs, the sign-off command's function checks, the flow
through placement, the floorplan and scan check, the placed fanout check, the early constraint check, the
equivalence proof and its bad case).
