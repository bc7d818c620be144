=============================================
Metal-only ECOs of releases 1.5 and 1.8
=============================================

These ECOs are not part of the build or of continuous integration: the RTL in ``rtl/`` holds both changes,
and the layouts of the current configurations are built from it. Their patches, stage scripts, make rules
(``eco.mk``, ``eco_llr.mk``, ``eco_llr_bench.mk``) and sign-off configurations (``t2_comb_demap_eco.toml``,
``t2_comb_demap_eco_llr.toml``) run at commit 661f15b, where the Makefile includes them, ``rtl/`` holds
release 1.4's RTL and ``tests/cases`` holds their vector sets. ``eco/fixes.tcl`` is not an ECO release: it
is the flow's hold repair on the routed layout (``flow/eco.tcl``) and is part of the build.

This folder holds two metal-only engineering changes on the routed layout of release 1.4: release 1.5's,
which connects the SRAM enables, and release 1.8's on top of it, which gives every LLR within [-31, 31] with
spare cells. Each is a patch to a copy of the frozen RTL, a stage script on the routed database before it,
make rules and a sign-off configuration of its own. Release 1.8's plan is in the specification, section
"Release 1.8: symmetric LLR clamp by spare cells"; the last part of this page lists its files and targets.

Release 1.5: metal-only ECO of the SRAM enables
===============================================

Release 1.5 is release 1.4's routed layout with one metal-only engineering change. Release 1.4 (run r17)
stays as it was signed off: its RTL is frozen at commit f5b75a4, its flow scripts are unchanged, and
``make`` still rebuilds its routed database exactly. This folder holds everything that the change adds:
the patch, the ECO stage, the make targets, the checks that go with them and this description, which
amends the specification for release 1.5.

What changes
------------

In every SRAM wrapper of release 1.4 the functional ``A_WEN`` and ``B_REN`` are tied to 1, and the port's
``A_MEN`` or ``B_MEN`` alone gates the access. The Liberty of the SRAM charges an internal energy on every
clock edge of a port while its WEN or REN is 1, also on the edges where the port is idle: 0.5389 pJ on port
A (``!A_MEN & A_WEN & !A_REN``) and 0.3230 pJ on port B (``!B_MEN & !B_WEN & B_REN``) at the typical
corner, and none with MEN, WEN and REN all 0. Release 1.5 connects ``A_WEN`` to the write enable that
drives ``A_MEN`` and ``B_REN`` to the read enable that drives ``B_MEN``: ten pins on the five SRAMs.
``A_REN`` and ``B_WEN`` stay tied to 0, ``A_DLY`` and ``B_DLY`` to 1.

The function is unchanged: a write happens on an edge with ``A_MEN`` and ``A_WEN`` both 1, which is now the
write enable alone as before, and a read on an edge with ``B_MEN`` and ``B_REN`` both 1, which is the read
enable alone as before. The memory test uses the macros' BIST pins, which the change does not touch.

Amendment of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification, section Units, row ``sram_2p_512x32``, reads for release 1.5: "Wraps
RM_IHPSG13_2P_512x32_c2_bm_bist. The write enable drives A_MEN and A_WEN and the read enable B_MEN and B_REN;
A_REN and B_WEN are tied to 0, A_DLY and B_DLY to 1. The BIST inputs are held inactive. In simulation it
asserts that no address is written and read on one edge." Section Memory test, where it says that the
wrapper ties the rest as before, holds with that row. Nothing else of the specification changes.

How it is built
---------------

* ``sram_2p_512x32.patch`` is the change to the wrapper. ``make eco-rtl`` applies it to a copy of
  ``rtl/sram_2p_512x32.sv`` in ``build/eco/rtl`` and writes the file lists and the design description that
  name the copy (``build/eco/files.f``, ``tb_files.f``, ``design.json``). ``make eco-patch-check``, in CI,
  shows that the patch still applies to the frozen wrapper and connects both pins to their enables;
  ``make eco-patch-check-case`` shows the check refusing a patch that puts ``B_REN`` on the write enable.
* ``make eco-synth`` synthesizes the patched RTL with the release's script and settings
  (``build/eco/synth``). This netlist is the sign-off command's ``files.synth`` for the ECO, so that its
  equivalence and RTL checks compare the ECO layout with the changed function. The ECO layout does not come
  from it: it comes from release 1.4's routed database.
* ``sram_enables.tcl`` is the ECO stage (``make eco-layout``). It reads release 1.4's
  ``build/pnr/6_final.odb``, takes each of the ten pins off its tie-high net and connects it to the net of
  the same port's enable pin, between ``global_route -start_incremental`` and ``-end_incremental``, removes
  the wires of the twenty changed nets and routes them again with ``detailed_route``. It fails if a pin is
  not on a tie-high net before, or not on its enable's net after, and if any cell was added, removed, moved,
  resized or turned. It writes ``build/eco/pnr/6_eco.{odb,def,v}``; ``make eco-gds`` streams the GDS.
* No spare cell was needed. Each enable net is driven by a buffer or inverter that repair placed for it,
  and the extra SRAM pin (3.2 to 3.8 fF) and its wire left every path with slack, the register fanout
  within its limit and every slew within its limit (run record r18). The change is metal only.
* ``make eco-views`` writes the hand-off views of the ECO layout (``build/eco/views``), one session a
  corner; ``make eco-views-commit`` copies the LEF abstract and the two timing models to ``views/``.
* ``make eco-picture`` draws the layout picture of the ECO layout.

How it is judged
----------------

* The sign-off command runs on ``eco/t2_comb_demap_eco.toml``, which includes the same locked limits.
  Its ``[frozen]`` table starts at release 1.4's routed DEF and keeps the base layers, the placement, the
  ports, the pins, the outline and the clock tree. ``make signoff`` builds release 1.4's layout, applies the
  ECO and runs the sign-off command on both configurations, release 1.4's on its own layout.
* ``make eco-equiv`` is the project's own equivalence proof: the patched RTL against its synthesized
  netlist, and that netlist against the ECO layout's final netlist, with release 1.4's jobs.
  ``make eco-equiv-case`` puts P0's ``A_WEN`` back on its tie net in a copy of the ECO netlist and must
  find it not equivalent.
* ``make eco-layout-checks`` runs the project's own checks on the ECO layout: register fanout, port flops,
  floorplan and scan chains, utilisation, clock insertion and skew, TopMetal2 spacing, scan flush, spare
  distance, the four-state runs of the patched RTL and the comparison of the timing models with the routed
  block.
* ``make eco-power`` gives the saving worked out from the Liberty and the workload (``sram_idle_power.py``),
  beside the sign-off command's measured figures; ``make eco-power-case`` shows its consistency check
  failing.

Configurations kept and retired
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.4's configuration, ``signoff/t2_comb_demap.toml``, is kept. The ECO starts from the layout
  that it signs off, so ``make signoff`` runs it on that layout first: a fault in release 1.4's rebuilt
  database shows there, before the ECO's run. Its committed views moved unchanged to
  ``views/release-1.4``, since ``views/`` now holds release 1.5's.
* The trial configuration of run r15 and its script were retired. The trial reconnected one spare buffer on
  a copy of release 1.3's layout to show that a metal-only change passes the frozen check; release 1.5's
  ECO does the same on the released layout and is judged by a whole sign-off run, so the trial shows
  nothing more. The spare cells stay in the base layers for later fixes.

Power: estimate and measurement
-------------------------------

The saving of a port is its idle clock edges per second times the energy of an idle edge at WEN or REN 1.
Each port sees 120 million edges a second; the workload's idle fraction of a port is one less the high
probability of its MEN pin in the sign-off command's activity. The estimate is 0.247 mW for the five
SRAMs (run r18), and it rests on the SRAM's Liberty.

The sign-off command's power figure for the ECO layout is lower by about 10.9 mW than release 1.4's, far
more than the saving. The power analysis weighs each clock energy of the Liberty by the probability of its
``when`` condition, and takes the pins in it as independent signals. With ``A_WEN`` on ``A_MEN``'s net the
two are one signal, but the analysis counts a write (``A_MEN & A_WEN``) at the square of the write
probability, and likewise a read, so that it leaves out part of every access's energy. ``make eco-power``
works out what the independence gives, 10.905 mW, and fails unless the measured drop lies within 2 % of
it (10.902 mW in run r18). The SRAMs' power of the ECO layout is therefore the estimate: release 1.4's
measured 25.971 mW less the saving, 25.724 mW, and the block's 109.221 mW in place of 109.468 mW. These
figures rest on the SRAM's Liberty; no silicon measurement exists.

What it does not change for the integrator
------------------------------------------

No port, pin, outline, supply strap or timing arc changes: the LEF abstract differs from release 1.4's only
in the obstruction shapes of the rerouted wires, and the timing models have the same arcs with values
within the comparison's limits of the routed block. The SRAMs draw less power when idle.

Release 1.8: symmetric LLR clamp with spare cells
=================================================

Release 1.8 is release 1.5's routed layout with a second metal-only change: an LLR that release 1.5 gives as
-32 is given as -31, so that every LLR lies in [-31, 31]. Six spare gates of one cluster for each of the eight
LLR fields make the change at the inputs of the ``llr_data`` output registers. The plan, with the netlist
change, the clusters, the wire lengths and the timing budget, is the specification's section "Release 1.8:
symmetric LLR clamp by spare cells"; the sign-off configuration is ``eco/t2_comb_demap_eco_llr.toml``.
Releases 1.4 and 1.5 stay as they were signed off, and make still rebuilds them byte for byte.

Files
-----

* ``dm_llr_symmetric.patch``: the RTL change, a function ``symmetric`` on both LLR assignments of
  ``dm_llr``'s output stage. ``make eco-llr-rtl`` applies it, with release 1.5's wrapper patch, to copies in
  ``build/eco_llr/rtl`` and writes the file lists and the design description (from ``design_llr.json``).
* ``t2_comb_demap_tb_llr.patch``: the testbench change, applied by ``make eco-llr-tb`` to a copy of the
  testbench; the copy also fails on any LLR of -32 on ``llr_data``. ``eco_llr_bench.mk`` holds its rules.
* ``llr_clamp.tcl``: the ECO stage (``make eco-llr-layout``) on release 1.5's routed database
  ``build/eco/pnr/6_eco.odb``, which writes ``build/eco_llr/pnr/6_eco_llr.{odb,def,v}``.
* ``llr_pin_slack.py``: the timing budget of the plan at the 48 D pins, judged on the sign-off runs of
  releases 1.5 and 1.8 (``make eco-llr-pin-slack``).
* ``llr_field_undo.py``: the bad case of the equivalence proof, one field's bit-0 register put back on
  release 1.5's net.
* ``eco_llr.mk``: the make rules; ``cases/llr_one_assignment.patch`` and
  ``cases/llr_tb_range_check_not_called.patch``: bad cases of the patch checks.

Targets
-------

* Build: ``eco-llr-rtl``, ``eco-llr-tb``, ``eco-llr-synth`` (the patched RTL synthesized with the release's
  script, the sign-off command's ``files.synth``), ``eco-llr-layout``, ``eco-llr-gds``, ``eco-llr-views`` and
  ``eco-llr-views-commit`` (to ``views/release-1.8``), ``eco-llr-picture``.
* Function: ``eco-llr-bench`` (every test of release 1.8 on the patched RTL), ``eco-llr-bench-short`` (for
  CI), ``eco-llr-bench-bad`` (release 1.8's vectors on release 1.5's RTL, and the range check, must fail),
  ``eco-llr-vectors-check`` and its case, ``eco-llr-four-state``.
* Patches: ``eco-llr-patch-check`` and ``eco-llr-tb-patch-check``, each with a ``-case`` target that must fail.
* Layout: ``eco-llr-layout-checks`` (register fanout, port flops, floorplan and scan chains, utilisation,
  TopMetal2 spacing, clocks, scan flush, the timing models against the routed block, spare cells used and
  free with its bad case, four-state runs, SRAM enables, the LEF abstract against release 1.5's),
  ``eco-llr-equiv`` and ``eco-llr-equiv-case``, ``eco-llr-pin-slack`` and its case, ``eco-llr-power``,
  ``eco-llr-drc-extra``.

``make signoff`` builds releases 1.4, 1.5 and 1.8 in turn and runs the sign-off command and these checks on
each. The same stage can be applied to the 135 MHz grade's or the derivative's layout by its paths
(``ECO_LLR_START``, ``ECO_LLR_OUT``); neither has been changed, and both keep [-32, 31].
