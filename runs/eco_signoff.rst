Sign-off after the eco repairs and tie placement
================================================

The RTL is that of commit 7d60747 throughout.
We ran ``make signoff`` on the flow of commit 3d256b4, with the eco steps of the run record "Slew at global route: ties, test mode and clock wires", from a clean checkout with ``build/`` empty, and then on commit d35277f, which places the SRAM tie cells beside their pins before routing and keeps the eco stage's fallback legalization from stopping the stage.
The second run took synthesis, the floorplan and the grid from the first run and placement and the clock trees from the trial below, whose stamps matched its inputs, and ran every stage from global route on itself. Its detailed route ran under commit ff34d08, whose route inputs are those of commit d35277f. A rebuild of commit 84194ed, whose flow is that of commit d35277f, with ``build/`` empty gave the same synthesized netlist and placement database byte for byte and the same clock-tree and global-route reports, while the global-route databases differ in some bytes. It had not reached detailed routing when this record was written.

Flow of commit 3d256b4
----------------------

Synthesis, placement, the clock trees and global route gave exactly the figures of the base run in "Slew at global route" (27,466 cells, global route repaired to -0.138 / -0.486 / hold -0.548 ns, overflow 0).
The detailed route ran on 12 threads and reached 0 router markers after iteration 5 in 978 s.

.. code-block:: text

   iteration   0       1       2       3     4    5
   markers     28,067  13,265  11,904  484   44   0

The eco stage took 3,500 s on 12 threads. Its report reads:

.. code-block:: text

   after routing:      setup WNS -1.584 ns, TNS -60.312 ns, hold WNS -0.358 ns (extracted, nominal RC)
   tie cells at SRAM pins: 906 moved, 1118 decap cells removed, 900 nets rerouted, 848 still farther than 30 um
   ECO pass 0: 441 cells new or resized, 3664 decap cells removed, 1032 nets rerouted, setup WNS -0.414 ns, TNS -2.902 ns, hold WNS 0.008 ns
   ECO pass 1: 102 cells new or resized, 463 decap cells removed, 242 nets rerouted, setup WNS -1.312 ns, TNS -12.323 ns, hold WNS 0.040 ns
   antenna round 0: 156 nets, 406 pins, 2979 decap cells removed
   antenna round 1: 13 nets, 38 pins, 177 decap cells removed
   antenna round 2: 3 nets, 11 pins, 41 decap cells removed
   after ECO:          setup WNS -0.281 ns, TNS -2.965 ns, hold WNS 0.040 ns (extracted, nominal RC)
   router markers 0, antenna nets 0

The stage then failed its log check on ``[ERROR DPL-0036] Detailed placement failed``, and make deleted the database.
The message came from the tie step's first legalization, with every unchanged cell locked, which the script catches before it legalizes again with every cell free.
The same content had run to the sign-off command on an earlier build machine, where the make that started the eco stage had been stopped and the eco process wrote its database on its own, so the log check never ran there.
That sign-off ended in SIGNOFF FAIL with 22 checks passing, setup -0.656 ns and hold +0.054 ns, gatesim, crossings and antenna failing and slack, clocks and electrical open; its report was lost with that machine and is not read here.

The tie step did not do its job on the routed database.
Its locked legalization failed, because the rows beside the SRAM pins are full of routed logic and decap cells, and the free legalization put 848 of the 906 ties back at or near the sites they had left.
The antenna rounds ended with no net over the ratio in the flow's check, and recovery had 0.70 ns to spare.

The worst setup path after the eco stage starts at ``u_core.u_registers.datapath_reset_request_reg``, runs through the datapath reset's fanout tree to lane 0's settings gate enable and on to lane 1's ``last_decision`` registers.
A ``sg13g2_buf_1`` left by repair (``wire22054``) drives 0.19 pF there with 1.0 ns of slew.
The launch register sits on the free tree, whose clock arrives 0.42 ns later than the capture register's gated branch.
ECO pass 1 made setup worse (-0.414 to -1.312 ns), and the antenna rounds then brought it back to -0.281 ns.

Tie cells at placement
----------------------

Commit ff34d08 moves each tie cell whose only load is an SRAM pin to that pin's column, in the first row outside the pin-side halo, right after global placement and before the zone ports, and sets it FIRM after legalization.
Left free, the ties were pushed out again by the clock tree stage's legalization (84 beyond 30 um after the tree in a trial without the lock).
The move also keeps the tie nets out of the zones, so 98 of them lost their zone-port buffers.
The eco stage's tie step stays as a fallback and sets a far tie back to PLACED before it moves it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 3d256b4
     - Commit ff34d08
   * - SRAM ties beyond 30 um after placement
     - 813 of 1,064 (worst 512.4 um)
     - 11 of 1,162 (worst 35.6 um)
   * - Same at global route
     - 906 of 1,064 (worst 512.9 um)
     - 11 of 1,162 (worst 35.6 um)
   * - Worst slew at a tie-driven SRAM pin, global-route parasitics
     - 2.907 ns (10 pins over 0.595 ns)
     - 0.002 ns
   * - Cell area after placement
     - 692,977 um2
     - 691,199 um2
   * - Clock tree after repair (WNS / TNS / hold)
     - -0.021 / -0.021 / +0.023 ns
     - -0.008 / -0.008 / +0.023 ns
   * - Global route after repair (WNS / TNS / hold)
     - -0.138 / -0.486 / -0.548 ns
     - -0.132 / -0.330 / -0.082 ns
   * - Overflow
     - 0
     - 0

The tie distances and slews at global route come from probe scripts on the databases, the rest from the stage reports.
The 11 ties still beyond 30 um drive the low bits of profile bank 0, where lane 0's logic, the capture registers and 30 fanout-tree buffers fill the rows.
Placement and the clock tree of commit ff34d08 ran on 3 threads and were reused by the run below, since their stamps matched. The same stages of commit 3d256b4 gave identical reports on 3 and 4 threads.

Flow of commit d35277f
----------------------

Placement, the clock trees and global route are those of the table above.
The detailed route reached 0 router markers after iteration 5 in 1,037 s on 12 threads.

.. code-block:: text

   iteration   0       1       2       3     4    5
   markers     23,947  11,062  10,414  321   54   0

The eco stage took 3,845 s on 12 threads. Its report reads:

.. code-block:: text

   after routing:      setup WNS -1.337 ns, TNS -3.166 ns, hold WNS -0.187 ns (extracted, nominal RC)
   tie cells at SRAM pins: 11 moved, 17 decap cells removed, 1 nets rerouted, 11 still farther than 30 um
   ECO pass 0: 345 cells new or resized, 3547 decap cells removed, 881 nets rerouted, setup WNS -3.603 ns, TNS -322.565 ns, hold WNS 0.039 ns
   ECO pass 1: 77 cells new or resized, 306 decap cells removed, 183 nets rerouted, setup WNS -0.766 ns, TNS -4.614 ns, hold WNS 0.036 ns
   antenna round 0: 129 nets, 411 pins, 3712 decap cells removed
   antenna round 1: 12 nets, 46 pins, 277 decap cells removed
   antenna round 2: 1 nets, 3 pins, 1 decap cells removed
   after ECO:          setup WNS -0.754 ns, TNS -4.546 ns, hold WNS 0.031 ns (extracted, nominal RC)
   legalizations with every cell free 0
   router markers 0, antenna nets 0

Against commit 3d256b4 the routed TNS before any ECO fell from -60.3 to -3.2 ns and the hold WNS rose from -0.358 to -0.187 ns, with the tie placement as the only change up to that point.
The 11 far ties stayed where they were, because the rows beside their pins are full.
ECO pass 0 again made setup worse before pass 1 recovered it (-3.603 ns and 322.6 ns in all after pass 0), so the passes do not converge and the order of design and timing repair in a pass needs work.
The finish stage placed 90,396 fill cells, took 22,855 fill shapes out of the keep-out and traced all six chains (1,000 or 1,001 registers, 0 to 3 lockup latches).
GDS took 94 s and the views 98 s. The views' own extracted reports read setup WNS -0.754 ns (TNS -4.546 ns) and hold WNS +0.039 ns at the slow corner, and setup +3.083 ns and hold +0.031 ns at the fast corner.

Sign-off
--------

``make signoff`` ran the sign-off command (``signoff run signoff/trc_chip.toml --record``, signoff 1.6d) on this build, and it ended in SIGNOFF FAIL with 22 checks passing.
DRC (the kit's deck), LVS, routing, the grid, the static drop, equivalence, the bench, coverage, mutants, the SDC, constrained and exceptions all pass.
Antenna, crossings and gatesim failed only because their pending rows had nothing left under them, so those rows are removed (commit 84194ed).
Slack, clocks and electrical stay open.

.. code-block:: text

   setup/func/slow_1p08V_125C: -1.2283 ns, u_core.u_registers.datapath_reset_request_reg/Q to u_core.g_lane[0].u_lane.kp[13]_reg/D; 58 of 13709 endpoints miss, by 14.58 ns in all
   slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_state_bank_2.u_sram.u_macro/A_DIN[44] 1.513 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C: 1 pins over; worst wire21347/X 305.8 fF (at most 300)
   fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_core.g_lane[0].u_lane.s4_clk/X 16 (at most 8)
   slew/func/typ_1p20V_25C (clocks): 470.48 ps (at most 150), u_core.g_lane[0].u_lane.s6_ki[2]_reg/CLK; 91 of 6016 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off of commit d35277f
   * - Setup WNS, slow corner, func and bist
     - -1.228 ns (58 endpoints, TNS -14.58 ns)
   * - Setup WNS, typical and fast corners
     - +2.081 and +3.144 ns
   * - Hold WNS, all modes
     - +0.062 ns slow, +0.080 ns typical, +0.045 ns fast
   * - Retimed samples, sustained and virus
     - 200.77 and 205.38 MS/s, virus in 19,700 cycles
   * - Power in the sign-off's workload
     - 76.28 mW (clock 21.58, sequential 13.90, combinational 6.31, SRAMs 2.73, pads 31.76)
   * - Static drop at the virus power
     - 3.85 mV, 4.82 mV at 1.25 times (run record "Static IR drop under the power virus")
   * - Cell area, wire length
     - 829,943 um2, 3.92 m, 0 router markers
   * - DRC, LVS
     - 0 faults, clean

The setup miss is new in kind.
The eco stage's ``repair_design`` put ``sg13g2_buf_1`` repeaters on long wires, judged on the extraction's nominal capacitance, and the sign-off's slow corner takes 1.12 times it.
One of them (``wire21347``, on the datapath reset's fanout tree) drives 305.8 fF there with 1.93 ns of slew and 1.51 ns of delay, which makes the setup miss and the capacitance miss.
Two more (``wire21343`` and ``wire21346``) drive state bank 2's ``A_DIN[44]`` and ``A_DIN[42]`` at 1.5 ns.
The eco stage read -0.754 ns at the same endpoint, so the other 0.47 ns come from the sign-off's own extraction, whose slow corner takes 1.12 times the nominal capacitance.
The next step is to repair in the eco stage with margins that cover it, or to keep ``sg13g2_buf_1`` out of the repair.
The fanout misses are the roots of two of lane 0's gated clocks, which the tree builder gave 16 loads.

A second sign-off run on the same build with the pending rows of commit 84194ed, and a ``--release`` run, follow below.

With the pending rows of commit 84194ed, the sign-off command ran again on the same build (``signoff run signoff/trc_chip.toml``, its own output folder) and ended in:

.. code-block:: text

   SIGNOFF OPEN trc_chip (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Its record check compared the 20 figures with ``runs/signoff.csv`` and found them equal.
``signoff run signoff/trc_chip.toml --release`` on the same build and pending list ended in:

.. code-block:: text

   SIGNOFF FAIL trc_chip (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

So release 1.0 is not made.

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command on the same build. The own checks were also run side by side from the same scripts and inputs while the sign-off command ran, with the same verdicts.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - scan
     - pass
     - six chains of 1,000 or 1,001 registers, 0 to 3 lockup latches, all flushed
   * - xprop
     - pass
     - no control output unknown after reset
   * - power
     - fail
     - virus 46.99 mW against sustained 43.88 mW, ratio 1.071; worst slew 1.160 ns, none above the power tables
   * - ports
     - pass
     - every port register group within its skew budget
   * - latency
     - pass
     - 4 cycles from a timing error (budget 7), 9 from a tach edge (budget 9)
   * - utilization (``make check``)
     - pass
     - 9 of 9 items
   * - ir_record
     - pass
     - drop maps, pad currents and current density written
   * - bist
     - pass
     - every SRAM passes with the slow SDF; the forced fault is reported against its SRAM; 12,937 clk cycles, 364 s clean and 409 s with the fault
   * - gating
     - pass
     - 318 gates, 5,525 of 6,005 flops behind a gate (92.0%)
