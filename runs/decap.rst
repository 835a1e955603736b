Decap left on the die and the finish-stage refill
===================================================

The route stage fills every gap in the rows with sg13g2_decap_8 and sg13g2_decap_4 before detailed routing, and the eco stage takes decaps out around each diode, buffer and resized cell.
Until now the finish stage closed those gaps with plain fill only, so the decap that the eco stage removed never came back, and no record said how much was left.
We counted the decap of the release 1.0 build by region, measured the cell capacitance, and added a refill step to the finish stage.
The refill was tried on a copy of the eco database of that build, on commit 8eee168.

Cell capacitance
----------------

Each decap cell is an NMOS with its gate on VDD and a PMOS with its gate on VSS, both 1 um long (NMOS 0.84 um and PMOS 2.0 um wide in sg13g2_decap_8, half of that in sg13g2_decap_4, from the cell library's CDL netlist).
An ngspice AC run of the kit's cell netlist with the typical low-voltage MOS models (tests/decap/decap_cap.cir, 1.20 V, 25 C, 137 MHz) gives the capacitance at the supply:

.. list-table::
   :header-rows: 1

   * - Cell
     - Gate area
     - Oxide estimate
     - ngspice, typical
   * - sg13g2_decap_8
     - 2.84 um2
     - 48.0 fF
     - 35.47 fF
   * - sg13g2_decap_4
     - 1.42 um2
     - 24.0 fF
     - 17.92 fF

The oxide estimate is the gate area times the oxide capacitance of the model parameters (toxo 2.24 nm for the NMOS and 1.97 nm for the PMOS, relative permittivity 3.9, in the kit's low-voltage MOS model library) and is an upper bound, since it leaves out depletion in the gate and the channel.
We use the ngspice figures, which are typical-model values and so estimates as well. The slow and fast corners were not run.

Decap by region
---------------

``make decap-report`` counts the decap cells of route.odb and of the final database by region and writes build/trc_chip/decap/decap.rpt with an .rst excerpt.
The regions come from the macros and the core as the placement stage finds its zones: the west column up to the state SRAMs' halo, the east column beyond it below the keep-out, the corridor beside the keep-out, and inside the stack's width the control band, the channels between the SRAM rows and the rest (north margin and the strips beside the SRAM rows).
Figures are decap_8 / decap_4 cells with their capacitance, from the run on the trial build below (route.odb of the release 1.0 build, final database of commit 8eee168).

.. list-table::
   :header-rows: 1

   * - Region
     - Before the eco stage
     - After the eco stage
     - Put back
     - Final
     - Taken out by the eco stage
   * - west column
     - 9,891 / 2,207 (0.390 nF)
     - 9,028 / 1,895 (0.354 nF)
     - 713 / 337 (0.031 nF)
     - 9,741 / 2,232 (0.386 nF)
     - 9.3 %
   * - east column
     - 13,887 / 4,056 (0.565 nF)
     - 13,151 / 3,800 (0.535 nF)
     - 606 / 289 (0.027 nF)
     - 13,757 / 4,089 (0.561 nF)
     - 5.4 %
   * - control band
     - 1,861 / 702 (0.079 nF)
     - 1,676 / 621 (0.071 nF)
     - 149 / 86 (0.007 nF)
     - 1,825 / 707 (0.077 nF)
     - 10.2 %
   * - channels
     - 18,213 / 739 (0.659 nF)
     - 17,824 / 640 (0.644 nF)
     - 347 / 103 (0.014 nF)
     - 18,171 / 743 (0.658 nF)
     - 2.4 %
   * - corridor
     - 1,653 / 150 (0.061 nF)
     - 1,622 / 126 (0.060 nF)
     - 32 / 24 (0.002 nF)
     - 1,654 / 150 (0.061 nF)
     - 2.5 %
   * - rest
     - 3,667 / 2 (0.130 nF)
     - 3,667 / 2 (0.130 nF)
     - 0 / 0
     - 3,667 / 2 (0.130 nF)
     - 0.0 %
   * - total
     - 49,172 / 7,856 (1.885 nF)
     - 46,968 / 7,084 (1.793 nF)
     - 1,847 / 839 (0.081 nF)
     - 48,815 / 7,923 (1.874 nF)
     - 4.9 %

The eco stage took out 4.9% of the decap capacitance, with the largest shares in the control band (10.2%) and the west column (9.3%).
The release 1.0 layout therefore carries 1.793 nF of decap, and the refill brings it to 1.874 nF, 99.4% of what the route stage placed.

Charge per cycle
----------------

One core cycle at the virus power draws Q = P / (V f) from the supply.
The sign-off's power check ran test=virus at the typical corner (1.20 V) with clk at 7.3 ns (136.99 MHz), and the report script reads these from the sign-off report.
It gives 78.21 mW in total, of which 31.76 mW is in the pads, so the core draws 46.44 mW; the project's own power check gives 50.111 mW for the standard cells.

.. list-table::
   :header-rows: 1

   * - Virus power
     - Charge per cycle
     - Decap
     - C V
     - C V / Q
     - Droop Q / C
   * - 46.44 mW (sign-off core)
     - 282.5 pC
     - 1.793 nF (release 1.0)
     - 2,152 pC
     - 7.62
     - 158 mV
   * - 46.44 mW (sign-off core)
     - 282.5 pC
     - 1.874 nF (with refill)
     - 2,248 pC
     - 7.96
     - 151 mV
   * - 50.111 mW (own check)
     - 304.8 pC
     - 1.793 nF (release 1.0)
     - 2,152 pC
     - 7.06
     - 170 mV
   * - 50.111 mW (own check)
     - 304.8 pC
     - 1.874 nF (with refill)
     - 2,248 pC
     - 7.38
     - 163 mV

The droop is what the decap alone would lose if it supplied a whole cycle with the grid cut off. It counts only the decap cells, not the cells' own, well or grid capacitance, and says nothing of the grid's time constant, so it bounds the problem rather than predicting a drop.

Refill
------

The finish stage now places decaps into the gaps that the eco stage left before the plain fill (flow/decap_refill.tcl), sg13g2_decap_8 first and sg13g2_decap_4 in what is left, each from the west end of its gap on, named DECAP_REFILL_N.
A position is taken only where every Metal1 rectangle of the cell (its LEF pins and obstructions, mirrored in MX rows) keeps the technology LEF's spacing table to every routed Metal1 shape and Via1 bottom enclosure of the nets other than the supplies.
The table's value is looked up for the wider of the two shapes and their parallel run (0.18 um, or 0.22 um beside a shape of 0.3 um or more over a run longer than 1 um), and diagonal pairs are measured corner to corner.
Gaps are found from the rows less every placed cell and hard placement blockage, so a decap overlaps no other cell, and check_placement runs after the fill.
Abutment with the neighbouring cells' own Metal1 is left to the library, as it is for the route stage's decaps.
A Metal1 patch in a routed net stops the stage, because the path iterator used for the wires is not known to return patches. The routed database of the trial has none: the router's lowest layer is Metal2, and every routed Metal1 shape is a Via1 enclosure (140,073 vias).

tests/decap/selftest.tcl places obstacles at the table's values and 0.01 um inside them beside a decap_4 in R0 and MX rows. It passes, and with the spacing fixed at 0.18 um it fails the two cases of the 0.22 um rule.

From finish.rpt of the trial::

    fill cells 31488, decap cells 56738, fill shapes removed from the keep-out 22969
    decap refill: 3448 gaps (20516 sites) after the eco stage, 1847 sg13g2_decap_8 and 839 sg13g2_decap_4 put back
    decap refill: spans left to plain fill, too narrow: 2724 (4231 sites)
    decap refill: spans left to plain fill, Metal1 in the way: 0 (0 sites)
    decap refill: spans left to plain fill, other: 0 (0 sites)

No position was refused for Metal1: of 12,964 decap_4 positions in the gaps of the eco database, none came within the spacing of a Via1 enclosure.
The Via1 cuts sit on pins inside the neighbouring cells, and the decap's Metal1 keeps 0.13 um or more from its cell edge.
The finish stage took 35 to 44 s in the trial, against 18 s in the release 1.0 build, and two runs on the same eco database gave the same final database and DEF (md5 f6fb3b59 and 10570ff1).

Sign-off checks of the trial
----------------------------

We ran ``make gds`` on the trial database and the sign-off's DRC, routing and placement checks on it (``--only drc,routing,placement``), which ended in SIGNOFF PARTIAL with all three passing::

    PASS  placement    3 of 3 items passed, 13 s
    PASS  routing      6 of 6 items passed, 696 s
    PASS  drc          3 of 3 items passed, 2019 s

The KLayout deck ran 863 rules with density and left no marker outside the kit's black boxes, so no M1.b or other Metal1 marker.
The 846 markers inside black boxes are the Pad.fR markers where a bond pad meets its I/O cell, which the sign-off does not count, as in the release 1.0 build.
The router's checker found 0 violations and 0 shorts on the final database with the refilled decaps, and check_placement was clean.
Since no position was refused for Metal1, this run does not show the spacing test refusing a real position. Only the self-test shows that.

Not run
-------

- The slow and fast corners of the cell capacitance.
- The rest of the sign-off (timing, power, IR, LVS and the project's own checks) on the trial layout. The refill adds no net and moves no cell, so only the layout checks were run.
- A full build from the sources with the refill in the finish stage.

The same report on the release 1.1 build A of commit 67c5526, with the refill in its finish stage, is ``runs/decap_record_67c5526.rst`` (run record "Release 1.1: spare cells, metal revision and clean builds").
