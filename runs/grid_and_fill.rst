Power-grid geometry and metal fill
==================================

The sign-off DRC of the GDS of commit 84ab7fa (record "First full sign-off") found faults in the power grid's own shapes and Metal1 and Metal2 under their density.
Both were worked on copies of that run's databases: the grid on its floorplan, the fill on its routed database.
Every figure below comes from the kit's KLayout deck.

Grid faults
-----------

The TopMetal2 markers (192 TM2.a, 405 TM2.b) were all 1.9 um squares in a row along the north ring above the keep-out::

    TM2.a 1505.37,2202.01 .. 1507.27,2203.91
    TM2.b (1505.37,2203.91;1507.27,2203.91)|(1507.37,2204.01;1509.27,2204.01)

They are the TopMetal2 pads of the TopVia2 cuts under the north-east VSS pad's strap.
pdngen had dropped the inner (VSS) ring's TopMetal2 side from 1497.32 to 1802.00 um, where it runs 2 um outside the core along the keep-out, so the cuts met no ring.
That pad was therefore joined to nothing, and the VSS drop of that run (17.7 mV against 14.2 mV on VDD) came from four VSS pads.
The grid script now closes every gap between pieces of one ring side after pdngen.

The TopVia2 markers (54 TV2.a, 88 TV2.b) sat where a core strap meets the ring inside a pad strap.
pdngen's via array (1.96 um pitch) and the strap's own cuts (2.0 um pitch) overlapped into merged cuts of the wrong size.
The 10 slit markers (Slt.c.TM1, Slt.c.TM2) were the pad straps themselves, 31 to 75 um wide.
Pad straps are now split into fingers of at most 20 um with 5 um gaps, and they keep 2 um from every shape on their layer except their own ring, so no finger meets a core strap.
A first try let the fingers overlap core straps of their own net, which left 4 TM2.b notches at a finger gap.

The TopMetal area of the grid changed from 1.7953 to 1.7945 mm2 on TopMetal1 and from 1.5668 to 1.5651 mm2 on TopMetal2.
Each pad keeps its strap width but for the gaps, and the closed ring adds 305 um of TopMetal2.

Metal density
-------------

The finish stage's density fill (the platform's rules, 2 x 5 um shapes 1 um from other metal) put all its 4,324 Metal1 shapes in the keep-out, where they were removed, and only 14,867 Metal2 shapes elsewhere.
The GDS script now adds square fill on Metal1 (2 um squares at 3 um, then 1 um squares) and Metal2 (3 um squares at 4 um, then 1 um squares), 0.42 um from other metal and other fill.
The fill area ends 4.9 um inside the seal ring and 1.1 um from the keep-out, and leaves out the SRAMs' LEF obstructions (all of Metal1, and Metal2 where drawn).
Pads and cells are filled from their drawn metal, as the kit's own filler does.
A variant that also kept out of the pads' obstructions, which cover whole pad cells, gave Metal2 only 32.08% (M2.j and 3 M2Fil.h windows).
The DEF reader first gave empty macro cells, so no obstruction was taken and 3,986 Metal1 squares went into gaps of the SRAMs' own Metal1. The macros are now read with their LEF geometry, and the script stops when it finds no obstruction on them (seen to fail with a macro name that matches nothing).
The pitches keep the fill near half of the free area, against the 60% global and 75% window maxima.
Activ and GatPoly fill are unchanged.
The GDS stage takes about 4 minutes instead of 31 s, most of it in sizing the cells' Metal1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - TM2.a, TM2.b (grid alone)
     - 192, 405
     - 0, 0
   * - TV2.a, TV2.b (grid alone)
     - 54, 88
     - 0, 0
   * - Slt.c.TM1, Slt.c.TM2 (grid alone, TopMetal layers)
     - 4, 6
     - 0, 0
   * - Metal1 global density
     - 34.14%
     - 46.60%
   * - Metal2 global density
     - 23.50%
     - 43.22%
   * - M1.j, M2.j, M1Fil.h, M2Fil.h
     - 1, 1, 1, 18
     - 0, 0, 0, 0
   * - Activ, GatPoly global density
     - 38.62%, 19.37%
     - 38.62%, 19.37%
   * - Metal3 to TopMetal2 global density
     - 41.55 to 50.83%
     - unchanged
   * - metal rules (Metal1 to Metal5, their fill, Via1 to Via4)
     - 18 M2.a, 4,642 M2.b, 160 M3.b, 86 M4.b, 66 M5.b, 9 M5.e, 1 V1.b
     - the same

The grid checks ran on a GDS of the grid stage alone (pads, SRAMs, ring, straps and rails), with the deck's tables for TopMetal1, TopVia1, TopVia2, TopMetal2, Metal2 to Metal5 and Via2 to Via4, and the extra rules on a copy that holds only the TopMetal layers, their vias and the pad layers.
The Metal1 rails alone give the same 1,132 Metal1 markers on that GDS before and after, since no cells cover them.
The density and metal checks ran on the whole merged GDS, in the deck's deep mode, before the fill left the SRAMs out.
The metal rules gave the same counts on the GDS of commit 84ab7fa and on the filled one, and none of their markers touches a fill shape, so they are that run's routing faults.
The same rules gave the same counts again on the variant that kept out of every obstruction. They were not run on the final fill.
The final fill (commit bfabf07) has 0.678 mm2 of Metal1 and 1.214 mm2 of Metal2 fill against 0.677 and 1.220 mm2 in the GDS that the deck passed, none of it in an SRAM. The deck was not run again on it.
No Metal1 or Metal2 shape lies in the keep-out.

Not checked
-----------

- The new grid has not been through placement and routing, so no full GDS carries it, and neither its drop nor the sign-off grid check was run. The drop figures of the record "First full sign-off" are for the old grid.
- The full deck (front end and the extra rules) and LVS were not run on the filled GDS.
