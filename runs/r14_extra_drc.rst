==========================================================
r14: the kit's extra DRC rules
==========================================================

The release runs leave the kit's extra DRC rules out, because a release of a block of over 10,000 cells
always does. This record checks two layouts with them, each in a run of its own with its own output
folder: release 1.1's (run r10), to learn which rules fire and how long they take, and release 1.2's (run
r13), as the release asks.

Release 1.2's layout
====================

The GDS is run r13's (SHA-256 ``90fcaab1d55d...``), the layout of the frozen RTL of c6883c7, checked in
the project's checkout after the record run::

    signoff run signoff/t2_comb_demap.toml -D drc_rules=extra -j 2 --only drc \
      --out build/signoff_extra

It ran from 08:27 to 09:45 UTC beside the release run and the fresh-clone reproduction. The report
lines::

    PASS  drc          3 of 3 items passed, 4712 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads "ran 862 KLayout rules"; the four marker databases (wells, front end, back end and
the extra rules) hold no item, and the extra rules' log ends with "Number of DRC errors for maximum rule
set: 0". No rule fires on release 1.2's layout, as on release 1.1's below, so no flow change followed.

Release 1.1's layout
====================

What ran
--------

The GDS and DEF are those of run r10 (the same SHA-256 as in r10's record and release reports: GDS
``1e704d41830c...``, DEF ``a77eac399568...``). The sign-off configuration now takes its DRC rule set
from an included file that the variable ``drc_rules`` names. ``main`` is the default and changes
nothing in a normal run. ``extra`` adds the kit's extra rules. The run was::

    signoff run signoff/t2_comb_demap.toml -D drc_rules=extra -j 2 --only drc \
      --out build/signoff_extra

``make drc-extra`` runs the same check with the Makefile's thread count, into
``build/signoff/t2_comb_demap.extra_drc``.

The run took 1 h 29 min of wall time (06:11 to 07:40 UTC), and the DRC check itself took 5,327 s. The
extra rules run as one flat job on one core, 5,101 s and 5.9 GB at the end. The main rules ran beside
them at two threads.

Verdict
-------

The report lines::

    PASS  drc          3 of 3 items passed, 5327 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL t2_comb_demap (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 862 KLayout rules", against 590 in run r10. The extra rules' log
ends with "Number of DRC errors for maximum rule set: 0".

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14

   * - Rule set
     - Rules
     - Markers
     - Time (s)
   * - Wells (NWell, nBuLay)
     - 9
     - 0
     - 288
   * - Front end, on tiles
     - 41
     - 0
     - 346
   * - Back end, on tiles
     - 540
     - 0
     - 341
   * - Extra rules
     - 272
     - 0
     - 5,101

No rule has a marker, so there is no cause to find and nothing to fix in the flow. The table below groups
the 272 extra rules by what they check in this layout.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Extra rules
     - Markers
     - What they check here
     - Fix
   * - Wells, implants, active, gate, contacts, latch-up (NW, PWB, pSD, nSDB, Act, Gat, Cnt, CntB, Sal,
       TGO, LU and others)
     - 0
     - the kit's standard cells and fill cells as placed
     - none needed
   * - Metal enclosure of vias at line ends, minimum area (M1.c to M5.d)
     - 0
     - router wires, the grid's via stacks and the cells' Metal1
     - none needed
   * - Via arrays and Metal endcaps (V1.b1 to V4.c1)
     - 0
     - the grid's via arrays, among them the 4 by 9 and 4 by 6 Via4 arrays on the SRAM pins
     - none needed
   * - Slits in wide metal (Slt)
     - 0
     - metal over 30 um wide; the widest straps are 8 um (TopMetal2)
     - none needed
   * - Fill shapes (AFil, GFil, M1Fil to TM2Fil)
     - 0
     - nothing: the GDS holds no fill
     - none needed
   * - Pads, seal ring, MIM, bipolar, resistors, diodes, backside etch (Pad, Seal, MIM, npn, Rsil, Rppd,
       Rhi, nmosi, Sdiod, LBE)
     - 0
     - nothing: the block has none of these
     - none needed

Density
-------

The kit's density rules did not run, since the configuration does not turn them on, and the GDS holds no
fill. They were not measured. The power grid alone shows that TopMetal1 and TopMetal2 would fail their
minimum of 25 %. The grid script puts one 4 um TopMetal1 strap of each net in every 75 um, which is about
11 % of the area, and one 8 um TopMetal2 strap of each net in every 100 um, which is 16 %. The other
layers must cover 35 % to 55 % of the die in Activ (25 % to 65 % in any 800 um window), at least 15 %
in GatPoly and 35 % to 60 % in each of Metal1 to Metal5.

A fill stage for the block would run the kit's own KLayout fill for Activ and GatPoly, Metal1 to Metal5,
and TopMetal1 and TopMetal2 on the streamed GDS. It would put the fill in the design's top cell and keep
the fill rules' distances to the block's shapes. The configuration would then turn the density rules on.
The chip's fill step can do the same work over the whole die instead, as the integration notes say in
section What the block does not provide.

What was not run
================

The density rules were not run on either layout. The SRAMs are black boxes, so neither rule set checks
inside them. Only the DRC check ran in these runs.
