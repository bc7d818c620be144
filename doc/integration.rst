=================
Integration notes
=================

This page is for you if you place t2_comb_demap in a chip. It lists the views that the block hands off,
how to connect its supplies, clocks, resets, ring and scan, and the limits that the block relies on the
rest of the chip to keep. The port-level behaviour is in the interface description, and the figures
below come from run r05 (``runs/r05_signoff_pass_port_flops.rst``).

Views
=====

``make gds views`` builds every view from the committed sources. All of them lie under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``pnr/6_final.gds``
     - Layout with the kit's cells and SRAMs merged in.
   * - ``views/t2_comb_demap.lef``
     - Abstract: outline 2471.52 um by 1243.62 um, pins and obstructions.
   * - ``views/t2_comb_demap.v``
     - Routed netlist with scan stitched.
   * - ``views/t2_comb_demap_slow.lib``, ``views/t2_comb_demap_fast.lib``
     - Timing models at 1.08 V 125 C and 1.32 V -40 C, each written in a session with that corner alone.
   * - ``views/t2_comb_demap_{slow,typ,fast}.spef``
     - Parasitics of the routed block.
   * - ``views/t2_comb_demap_func.sdc``, ``views/t2_comb_demap_shift.sdc``
     - Constraints of the two modes as the block was closed.

The timing models are written from constraints without the ports' driving cells, so that no arc carries
the driver's delay twice when your chip-level analysis adds its own.

Supplies and power
==================

The block has one supply, VDD, and one ground, VSS. Both are pins on horizontal TopMetal2 straps, twelve
shapes each, which your grid joins from above or by abutment. Signals stay on Metal1 to Metal5, so
TopMetal1 and TopMetal2 over the block carry only its own straps. TopMetal2 lines wider than 5 um keep 5
um from their neighbours over any run of more than 50 um, and your straps next to the block's must do the
same.

On the workload the block draws 105 mW at 1.2 V and 25 C, 26 mW of it in the five SRAMs. Its static IR
drop is 0.08 % of the supply, measured with ideal supplies at its TopMetal2 pins. The 3 % of the
specification is shared between the block and your grid, and the block's figure leaves nearly all of it to
you.

Clocks and resets
=================

``clk`` (120 MHz) and ``ring_clk`` (20 MHz) enter at the north edge and are asynchronous to each other.
The insertion delay of ``clk`` at the slow corner is 1.39 ns on average at the registers, with 0.125 ns of
skew. Port budgets count from the mean arrival at the registers, and the timing models carry that
insertion delay, so time the block's ports from the models rather than from an ideal clock.

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer on their
own clock. Hold ``rst_n`` low for at least two ``clk`` cycles and ``ring_rst_n`` for at least two
``ring_clk`` cycles. If ``rst_n`` rises in cycle r, the first beat that the block accepts is one in cycle
r+2. Beats in the cycles before are dropped.

Register ring
=============

The ring master shifts 141 bits per update and holds ``ring_upd`` high for at least two ``ring_clk``
cycles. The first bit that ``ring_so`` shows after an update is the ``configured`` bit, followed by the
eight flags and then the configuration, as the interface description gives. To be sure that a configuration is in force, confirm each update by
the ``configured`` bit in the status that the next update loads, and repeat the update when that bit reads
0. After a ring reset, repeat the last update.

Scan
====

The block has full scan with mux-D flops in eight chains: chains 0 to 6 on ``clk`` with 806 or 807 flops
each, and chain 7 on ``ring_clk`` with 163 flops. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain
i. In scan shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 25 MHz or slower.
``scan_en`` opens every clock gate, and ``test_mode`` passes both resets straight to the flops.

Memory test
===========

The block has no memory test path. Each SRAM macro has a BIST port set (clock, enables, address, data
and bit mask on both sides, selected by its ``*_BIST_EN`` input), and the wrapper ties all of them
inactive, so nothing outside the block can reach the five SRAMs except through the pair buffer's own
write and read schedule, which no test can steer. Scan does not cover the arrays: it reaches only the
flops at the SRAMs' pins.

A chip that needs to test these memories would have to add, in a later revision of this block, a memory
BIST controller (or a test access path from chip pins) that drives the macros' BIST ports, a test-mode
select that hands the ports to it, a result or status output, and constraints and timing for that path.
None of this exists here, and no memory test has been run on the block.

Limits that the block relies on
===============================

* Valid-only streams. No port can refuse a beat, so the estimator and the deinterleaver must keep to the
  stream contracts of the interface description, in particular the lead of at most 512 pairs between the
  two pair sub-streams and the end-of-block beat right after a channel's last cell.
* Estimate range. Keep \|h1\|^2 + \|h2\|^2 below 2^20 (site estimates up to about 1,024 in magnitude).
  Above that ``cmb_gain`` saturates at 4095 while ``cmb_i`` and ``cmb_q`` keep their scale, and the
  demapper's LLRs no longer match the cells.
* Noise scale. The ring's noise scale is 1/sigma^2 of the channel in the units of the specification,
  section on the demapper, and sets the LLRs' scale. A scale of 0 gives LLRs of 0, which is also the value
  after ``rst_n`` until a configuration is loaded.
