===============================================================
r06: cells added after synthesis, accounted and cut by 1,071
===============================================================

r05 synthesized 64,559 standard cells and routed 71,314. ``make cell-growth`` now follows every cell
from the floorplan, which holds the synthesized netlist as read, through each stage database, and names
each added cell by the step that made it and by the root of its buffer tree. On r05's databases it gave
6,755 cells over synthesis, of which two kinds had no limit behind them:

* The tie cell of the 5,308 reset pins of registers without reset had a tree of 955 buffers and
  inverters under it, built by timing-driven placement, and 30 more buffers from the global-route repair.
  The library's fanout limit of 8 asks for 664 tie cells there and for no buffer.
* Each of the 1,194 tied SRAM pins had a tie cell of its own, which the placement repair gives every
  tied pin of a macro by default. The fanout limit asks for about 150.

The flow now joins every constant pin to one tie cell of its value before the repair, which splits them to
8 loads, and lets SRAM pins of one value within 25 um share a tie cell, up to 8 pins, kept by
``dont_touch``. Three more changes came out of the same runs. The setup repair after the clock tree
and at global route resized about 2,400 cells where no path failed and took out fanout buffers that the
next stage put back, so it now runs only when a path fails. Two of three placement seeds of r05's flow
ended global routing with hold short on the input port paths (-0.027 and -0.009 ns), because the hold
buffers there are taken out again to keep one buffer between pin and register. The port buffer of such
a path is now swapped for the shortest delay cell that meets the stage's hold margin. One of those
seeds also clocked SRAM E0 after its capture flops at the fast corner (0.785 against 0.781 ns), over a
449 um wire, so each SRAM's clock hook-up is now timed at both corners before it is kept.

The flow ran on commit 792f2ee from synthesis to the ECO stage and GDS in a build folder of its own, at
four threads, on r05's RTL (the synthesized netlist is byte for byte r05's). Commit ba8f3c7 changes a
comment only and rebuilt the same final DEF. The same flow with r05's
scripts at four threads gave r05's placed, clock-tree and global-route DEFs exactly, and stands as the
baseline below.

Cells by kind
=============

Cells of the final database (``6_final``), by kind, with the stage that adds them and what asks for them.

.. list-table::
   :header-rows: 1
   :widths: 28 16 9 9 38

   * - Kind
     - Stage
     - r05
     - r06
     - Asked for by
   * - Tie cells of constant cell pins, with the buffers under them
     - placement, global route
     - 987
     - 678
     - fanout limit 8: 5,308 reset pins and 2 data pins need 664; the 955 buffers and inverters and 30
       buffers under r05's two synthesized ties had no limit behind them
   * - Tie cells of SRAM pins
     - placement
     - 1,194
     - 182
     - fanout limit 8: at least 150; one tie cell a pin was the repair's default
   * - Clock tree buffers
     - clock tree
     - 1,039
     - 1,228
     - fanout limit 8 on clock nets (5,806 register and 52 gate sinks, at least about 850) and the
       clock-pin slew; the count follows the placement (1,039 to 1,265 over three seeds of r05's flow)
   * - Scan enable tree
     - placement, global route
     - 1,106
     - 1,068
     - fanout limit 8 in shift mode: 5,858 pins need at least 837
   * - Timing buffers on signal nets
     - placement, clock tree
     - 4,001
     - 3,957
     - fanout limit 8 for at least 1,240 (nets of more than 8 loads once synthesis's buffers are gone:
       registers 627, gates and inverters 585, ports 23); the rest is timing-driven placement and the
       setup repair with 0.1 ns in hand at placement
   * - Fanout, slew and capacitance buffers of the repair
     - placement, clock tree, global route
     - 876
     - 869
     - fanout limit 8, the Liberty slew and load limits
   * - Logic rebuilt by setup repair
     - placement
     - 641
     - 586
     - setup at the slow corner; it replaces 556 and 521 synthesized gates
   * - Hold buffers
     - clock tree, global route, ECO
     - 122
     - 245
     - hold at the fast corner with 0.1 ns in hand (0.06 ns in the ECO), most on scan data inputs in
       shift mode; the count follows the clock tree (110 to 290 at global route over three seeds of r05's
       flow)
   * - Port buffers and their copies
     - placement
     - 292
     - 292
     - sign-off's buffer at each switching port, the fanout limit for the copies; 33 of them are delay
       cells in r06, for hold
   * - Scan output buffers, antenna diode
     - scan stitching, global route
     - 3
     - 3
     - the scan outputs' drive, the antenna rule
   * - Synthesized buffers, inverters, gates and ties taken out
     - placement, clock tree
     - -3,506
     - -3,424
     - r05's two ties stand in the first row
   * - Total over synthesis
     -
     - 6,755
     - 5,684
     -

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Standard cells: synthesis, placed, clock tree, global route, final
     - 64,559, 69,926, 70,994, 71,302, 71,314
     - 64,559, 68,519, 70,024, 70,230, 70,243
   * - Cell area, final (um2)
     - 991,898
     - 976,281
   * - Setup, hold after the clock tree (ns)
     - +0.727, +0.100
     - +0.117, +0.100
   * - Setup, hold at global route (ns)
     - +0.646, +0.033
     - +0.547, +0.091
   * - Global-route overflow, wire length
     - 100 tracks on 93 edges, 4.32 m
     - 76 tracks on 64 edges, 4.26 m
   * - Setup, hold after detailed routing (ns)
     - +0.730, -0.012
     - +0.673, +0.063
   * - Setup, hold after the ECO stage (ns)
     - +0.730, +0.031
     - +0.673, +0.087
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Sign-off setup, hold (ns)
     - +0.951, +0.040
     - +0.789, +0.087

The stage figures are the flow's own (``report_stage_slack``). Over three placement seeds (1, the
flow's, and 2 and 3, set by hand in a copy of the global placement script) the global-route stage gave:

.. list-table::
   :header-rows: 1

   * - Seed
     - Cells, r05's flow
     - Cells, r06
     - Setup (ns), r05's flow, r06
     - Hold (ns), r05's flow, r06
     - Overflow (tracks), r05's flow, r06
   * - 1
     - 71,302
     - 70,230
     - +0.646, +0.547
     - +0.033, +0.091
     - 100, 76
   * - 2
     - 71,696
     - 70,013
     - +0.745, +0.590
     - -0.027, +0.024
     - 181, 120
   * - 3
     - 72,313
     - 70,466
     - +0.614, +0.692
     - -0.009, +0.037
     - 140, 143

On the mean of the three seeds, the constants took 2,200 cells before and 860 after, the repair's fanout
buffers 1,127 before and 770 after, and the hold buffers 185 before and 262 after. With the constants
left as they were and the other changes in, the hold buffers stayed at r05's level (107, 138 and 295), so
the rise comes with the new placement around the tie cells, not from a limit; it costs about a tenth of
what the ties save.

The same comparison on the redesigned demapper RTL of the project's main line (61,848 synthesized
cells), three seeds, at global route: 69,133, 69,311 and 69,075 cells with r05's flow against 68,117,
68,068 and 68,705 with r06's; hold +0.022, +0.003 and +0.025 ns against +0.100 on all three; setup
+0.525, +0.442 and +0.428 against +0.417, +0.513 and +0.432 ns. Its third seed clocked SRAM E0 after
its capture flops at the fast corner with r05's flow and not with r06's.

What was tried and not kept
===========================

Global placement without its own repair passes (``-keep_resize_below_overflow 0``) left the buffering to
the placement repair, which built 4,558 buffers in 2,526 nets, and gave 71,282 cells at global route
against 71,302: it stays on. Turning off the repair's cures of crosstalk on reset and macro nets, which no
limit asks for either, cut about 120 slew buffers on one seed, but its effect on hold could not be told
from placement noise in one run, and it is not in the flow.

Checks
======

The whole sign-off run on the r06 layout (``make signoff``, at four threads, 17 minutes) passed every
check but ``record``, which compares the figures with the committed record of r05 and found the workload
power changed::

    FAIL  record       23 of 24 items passed, 0 s
            fail power_mw: 101.94, recorded as 104.98 (within 2.1)
    SIGNOFF FAIL t2_comb_demap (not signed off): 29 passed; failed: record; not applicable: frozen,
          rebuilt, levels, faults

The record is to be written again from the layout that is released. The project's own checks
(``make layout-checks``) all passed on the same layout: register fanout at most 23 loads, farthest port
register 46.8 um from its pin with one buffer or delay cell, utilisation 57.4 %, TopMetal2 spacing, clock
order and slew at the three corners in both modes, and the flush of all eight chains. ``make equiv``
proved the placed netlist equal to the RTL, and ``make check-floorplan`` and ``make early`` passed. The
four-state runs and the runs on the redesigned RTL beyond global routing were not made.
