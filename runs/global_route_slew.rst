Slew at global route: ties, test mode and clock wires
=====================================================

The sign-off of commit 47cee25 failed electrical on 89 slew and 24 capacitance misses and clocks on 82 clock pins over 150 ps (run record "Sign-off of the gated RTL").
We rebuilt the flow of commit 7d60747 to global route (base run) and sorted the misses that the repaired global route still showed by cause.
All figures are at the slow corner in func mode with global-route parasitics unless a line says otherwise.

Base run
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Synthesis
     -
     -
     -
     - 27,466 cells without buffers and ties
   * - Placement
     - -1.248
     - -16.2
     - -0.569
     - utilization 42.7%
   * - Clock tree, after repair
     - -0.021
     - -0.021
     - +0.023
     - 2,346 clock buffers, register latency 2.270 ns, SRAMs 1.820 ns
   * - Global route, before repair
     - -0.571
     - -17.55
     - -1.032
     - overflow 0
   * - Global route, after repair
     - -0.138
     - -0.486
     - -0.548
     - 536 repair and 9 antenna diodes

The setup end points left are SRAM 6's ``A_WEN`` and the deskew entry gates.
The hold misses at the fast corner are scan hops of the SRAM collars and lane 0's S1 registers, which the eco stage repairs.
``det_data`` has +4.01 ns of setup and +0.46 ns of hold at the slow corner.

Electrical misses
-----------------

The repaired global route had 129 pins over a slew or capacitance limit.
They fell into three groups:

- Nets decided by ``test_mode``: its own net, the reset muxes (an ``o21ai`` input at 6.9 ns) and the clock-mux selects.
  The flow holds ``test_mode`` at 0 by case analysis, and ``repair_design`` skips nets that are constant under it, while the sign-off checks slew in every mode.
- Output pads, whose Liberty limits of 1.2 ns and 2.1 pF lie below any board load. These stand under the sign-off's macro-pin rule.
- Tie cells of the SRAM pins. Placement spreads them freely, and 906 lay more than 30 um from the macro pin they drive, up to 400 um, with 2.9 ns of slew on SRAM 4's byte-mask pins.
  A trial legalization that put each back beside its pin left 74 beyond 30 um, worst 59 um, where the halo rows were full.

Two eco steps followed:

- The eco stage lifts the case analysis on ``test_mode`` around ``repair_design`` and sets it again before timing repair (commit 3d256b4).
- The eco stage moves every SRAM tie cell that lies more than ``TIE_REACH`` (30 um) from its pin to the free site nearest the pin outside the macro halo, legalizes, and reroutes only the nets of the moved cells (commit 3d256b4). Its log goes into ``eco.rpt`` with the timing and antenna logs.

The antenna rounds also moved after the timing passes of the eco stage (commit 3d256b4), because those passes reroute cleared nets and had broken the rule again. The stage's own check had counted 1 net where the sign-off counted 39.

Clock wires (dropped)
---------------------

At the placement estimate 86 clock pins were over 0.2 ns, worst 0.55 ns, on the leaves of the collar and lane gated trees, whose leaf nets spanned up to 1 mm.
A trial ran ``repair_clock_nets -max_wire_length 250`` after the tree was built.
It brought every clock pin under 0.2 ns (worst 0.133 ns) with 402 buffers, but the buffers went in below a balanced tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base run
     - Wire repair after the tree
   * - Register latency
     - 2.270 ns
     - 2.825 ns (free 2.886, gated 2.848 after the root fix)
   * - Global route before repair
     - -0.571 / -17.55 / hold -1.032
     - -0.942 / -58.4 / hold -1.331
   * - Global route after setup repair
     - -0.138 (WNS)
     - -0.315, 29 end points, 947 hold end points

The trial was stopped at global route and did not land.
The clock-pin slew stays pending, since a wire limit must act inside the tree builder, before balancing, to help.

Registered datapath reset (not landed)
--------------------------------------

A second trial registered the datapath reset in the register file and the turnaround and BIST busy flags beside each state bank, to shorten the recovery paths of the last sign-off.
The bench passed all 17 runs on it, and coverage and mutants passed.
At global route its hold was worse (before repair -0.991 / -69.6 / hold -1.767; after setup repair -0.295 on 4 end points and 1,267 hold end points, worst the collars' scan hops at -1.77 ns), so the base RTL went on to detailed route.
