Spare cells and the metal revision
==================================

Release 1.0 could not take a fix in metal alone, because it had no spare cells and its ID register was a constant that synthesis folded into the read logic.
Release 1.1 adds groups of spare cells, placed and fixed in the placement stage, and a metal revision field in ID[7:4] whose bits come from kept tie pairs.
This record gives the trial build of both, on commit d7ee405 (the spare cells of branch commit eb4627c with the RTL of cb316a2), from synthesis to detailed route, and a final database made from that route without the eco stage.

Spare groups
------------

Each group holds 16 cells, all from the library the design already uses:

- sg13g2_inv_1, sg13g2_inv_4, sg13g2_buf_1 and sg13g2_buf_4
- sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1, sg13g2_xnor2_1, sg13g2_mux2_1
- sg13g2_a21oi_1 and sg13g2_o21ai_1
- two sg13g2_sdfrbpq_1, the design's own flop
- one sg13g2_slgcp_1, the clock gate of ``trc_clock_gate``

Every input is held low by one of the group's five sg13g2_tielo cells (at most 8 inputs each, the library's fanout limit), so a spare draws only leakage, and a spare flop sits in reset with its clock held low.
Outputs are left open.
Cells are named ``spare_REGION_N_FUNCTION`` and ties ``spare_REGION_N_tie_K`` (for example ``spare_west_3_nand2``).

The groups are placed before global placement on a lattice of at most ``SPARE_PITCH`` (250 um) in every region where cells stand: the columns west and east of the stack, the corridor beside the keep-out, the control band, and each channel that an SRAM pin edge faces.
Each channel gets four groups across its width rather than one at each end, because the capture registers line the whole pin edge, up to 412 um from the stack's edge.
Cells are FIRM and dont-touch, with one free site on each side for pin access, and their tie nets are dont-touch.
The placement stage's buffer collapse, fanout trees and zone ports leave dont-touch nets alone, scan stitching leaves the spare flops off the chains, and the scan counts of the finish stage, the scan list and the own scan and gating checks leave out ``spare_*`` cells.

.. code-block:: text

   spare groups 44, spare cells 924 (704 without ties, 2.6% of 27492 logic cells), farthest logic cell 154.6 um
   from its nearest group (u_core.u_tach_model.count[8]_reg_D_sg13g2_nor3_1_Y_B_sg13g2_nor2_1_Y_B_sg13g2_inv_1_Y)

The 2.6% is set by the reach, not by a count: 44 groups are the fewest that the lattice needs to bring every logic cell within about 150 um of a group.

Revision pairs
--------------

``trc_revision`` holds four pairs of one sg13g2_tiehi and one sg13g2_tielo, kept by synthesis, with one output of each pair wired to the read logic of ID[7:4].
The floorplan stage holds them dont-touch through ``repair_tie_fanout``, which otherwise replaced all eight with new tie cells by each load.
The placement stage puts each pair side by side on the nearest free sites to the gate that reads its bit, and fixes them.

.. list-table::
   :header-rows: 1

   * - Bit
     - Tie high (um)
     - Tie low (um)
     - Reading pin
   * - 0
     - 1415.52, 616.14
     - 1417.92, 616.14
     - nor2b B_N at 1418.40, 619.92
   * - 1
     - 1418.88, 623.70
     - 1421.28, 623.70
     - nor2b B_N at 1421.28, 619.92
   * - 2
     - 1461.12, 623.70
     - 1463.52, 623.70
     - a221oi B1 at 1461.12, 627.48
   * - 3
     - 1463.04, 593.46
     - 1465.44, 593.46
     - a221oi A2 at 1457.76, 597.24

A Yosys proof on the synthesized netlist, with every flop, SRAM and pad output free, gave ``read_data`` = 0x7C18 at address 0.
On a copy of the netlist with bit 1's wire moved from its tie low to its tie high, the same proof gave 0x7C38.
The testbench reads ID over SPI in five places and decodes its fields once (``ID: chip 0x7c, revision 1, tracks 8``).

Trial
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (commit ebd4756)
     - Trial (commit d7ee405)
   * - Placement, setup WNS (placement parasitics)
     - -1.248 ns
     - -1.240 ns
   * - Utilization
     - 0.425
     - 0.435
   * - Global route overflow
     - 0
     - 0
   * - Detailed route markers
     - 0
     - 0

A dump of all 932 spare and revision cells (master, place, orientation, status, dont-touch, and every pin's net and driver) was the same after placement, clock tree, global route, detailed route and finish.
On the trial final database the sign-off's equivalence and RTL checks passed (6,005 of 6,005 and 6,480 of 6,480 registers), and so did its structure check.
Its timing check failed on slack and slew, as a route without the eco stage does, but its constrained, clocks, exceptions and parasitics items passed with no unconstrained endpoint, and no item named a spare cell.
The own scan and gating checks passed on that netlist (6 chains, 318 gates on 6,005 flops, 92.0%).
The gating check was seen to fail on a netlist with an idle clock gate that is not a spare.

Not run in this trial: the eco stage, the fast-corner views, the GDS and the rest of the sign-off.
The spare exclusions of the scan shift check and of the placement stage's unconstrained-endpoint check were not seen failing on a bad input.
OpenROAD's global connection skips dont-touch cells (ODB-0383 in every later stage's log), so an ECO that must connect a spare's supply lifts its dont-touch first.
The release build of the same code is in the run record "Release 1.1: spare cells, metal revision and clean builds".
