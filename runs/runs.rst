Runs
====

Every figure is at the slow corner (1.08 V, 125 C) in func mode with 5% derates and 0.22 ns setup uncertainty, with the parasitics the stage gives.
Area is standard-cell area without SRAMs and pads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, four lanes
     - bbe7981
     - synth
     - 
     - 
     - 
     - 
     - 
     - 589,262
     - Lane count from the first synthesis
   * - lanes fenced into bands
     - 7ee99e1
     - place
     - -15.77 (clk -9.23)
     - -1264.5
     - -0.44
     - 143,503 (estimate)
     - 
     - 675,075
     - Placement without lane fences
   * - lanes free, no timing repair
     - 4c7da3d
     - place
     - -1.00 (clk -0.68)
     - -36.6
     - -0.55
     - 
     - 
     - 647,810
     - Placement without lane fences
   * - lanes free, setup repair
     - 97498c8
     - place
     - -0.97 (clk -0.05)
     - -16.3
     - -0.55
     - 
     - 
     - 648,062
     - Placement without lane fences

   * - clock tree trial (draft scripts)
     - 97498c8
     - global route, not converged
     - -0.925 (slow corner alone)
     - -41.7
     - +0.040 (fast corner alone)
     - not converged
     - 
     - 
     - Clock tree and global route trial
   * - scan chains, stack channels, zone ports
     - 50bee01
     - place
     - -1.244 (clk -0.18)
     - -19.3
     - -0.503
     - 
     - 
     - 711,221
     - Stack channels kept free of cells
   * - capture gates at the pin edge, SRAMs 0.3 ns ahead
     - 66815d7
     - global route, not converged
     - -0.193 (after the tree, both corners)
     - -1.41
     - -0.012
     - not converged in 30 minutes
     - 
     - 711,426
     - First pass to GDS
   * - stack 166 um west of the keep-out
     - 1d1164d
     - global route
     - -1.438 (global route, both corners)
     - -253.5
     - -0.145
     - 0
     - 
     - 724,319
     - First pass to GDS
   * - detailed route stopped after its first repair iteration
     - a151057
     - detailed route, database lost in the report
     - -2.37 (extracted, dirty routing, both corners)
     - 
     - 
     - 0
     - 17,151 router markers
     - 724,319
     - First pass to GDS
   * - capped detailed route, fill, GDS and full sign-off
     - 84ab7fa
     - sign-off, SIGNOFF FAIL
     - -3.15 (sign-off, extracted, dirty routing)
     - -840.8 (flow, extracted)
     - -0.09 (sign-off, all corners)
     - 0
     - 15,088 router markers, 3,453 M2.b in the deck
     - 724,319
     - First full sign-off
   * - density 0.55, one free site beside each cell
     - ee29468
     - detailed route, stopped
     - -1.395 (global route, both corners)
     - -69.3
     - -0.425
     - 0
     - 2 after 26 route iterations, stopped
     - 722,998
     - First full sign-off
   * - port budgets at the pads, chains on the clk tree
     - e8b75f8
     - detailed route, 0 markers; database lost in the antenna round
     - -0.489 (global route, both corners)
     - -66.6
     - +0.040
     - 0
     - 0 after 9 route iterations
     - 723,109
     - First full sign-off
   * - grid faults and Metal1 and Metal2 fill, on the route of 84ab7fa
     - bfabf07
     - GDS (grid alone, and fill on the old route)
     - 
     - 
     - 
     - 
     - 0 grid and density markers, 4,982 routing markers as before
     - 724,319
     - Power-grid geometry and metal fill
   * - clock gates, free registers' tree early
     - 13b9def
     - global route
     - -2.694 (global route, both corners)
     - -282.6
     - -0.776
     - 0
     - 
     - 668,254
     - Clock gating through global route
   * - free registers' tree held back
     - 7e76c69
     - global route, stopped in its last incremental route
     - -2.376 (before repair)
     - -380.9
     - -1.394
     - 
     - 
     - 668,254
     - Clock gating through global route
   * - clock trees without wider rules
     - b09adcd, e7d828c
     - detailed route, 0 markers
     - -1.293 (global route, both corners)
     - -170.6
     - -0.579
     - 0
     - 0 after 8 route iterations
     - 668,254
     - Clock gating through global route
   * - eco stage on that route: three antenna rounds, two ECO passes, fill, GDS, views
     - 4425b28, 47cee25
     - views
     - -1.227 (extracted)
     - -118.7
     - +0.010 (fast corner, extracted)
     - 0
     - 0 router markers, 1 antenna net
     - 668,254
     - Clock gating through global route
   * - full sign-off of that database
     - 47cee25
     - sign-off, SIGNOFF FAIL with 18 checks passing
     - -1.521 (sign-off, extracted)
     - -140.9
     - -0.127 (det_data output hold, slow corner)
     - 0
     - 24,336 fill squares off grid, 31 fill spacings; 0 routing and LVS faults
     - 668,254
     - Sign-off of the gated RTL
   * - adders kept as carry trees, repair at 1.0 ns slew, trunk buffers every 200 um
     - 7574bad
     - global route (4 threads); detailed route started
     - -1.307 (global route, both corners)
     - -55.1
     - -0.700
     - 0
     - 
     - 693,402
     - Adder mapping, repair targets and clock-tree spacing
   * - and free registers held back per unit (dropped)
     - c37e8a9
     - global route
     - -2.199 (global route, both corners)
     - -83.0
     - -0.901
     - 0
     - 
     - 693,402
     - Adder mapping, repair targets and clock-tree spacing
   * - base RTL rebuilt to global route
     - 7d60747
     - global route
     - -0.138 (global route, both corners)
     - -0.486
     - -0.548
     - 0
     - 
     - 692,977
     - Slew at global route: ties, test mode and clock wires
   * - clock wires limited to 250 um after the tree (dropped)
     - 7d60747 and a trial
     - global route
     - -0.315 (global route, both corners)
     - 
     - -1.331 (before repair)
     - 0
     - 
     - 
     - Slew at global route: ties, test mode and clock wires
   * - registered datapath reset (not landed)
     - a trial on 7d60747
     - global route
     - -0.295 (global route, both corners)
     - 
     - -1.77 (1,267 end points)
     - 0
     - 
     - 
     - Slew at global route: ties, test mode and clock wires
   * - base RTL, eco tie step, test-mode repair, antenna rounds last
     - 3d256b4
     - eco (stopped by the log check)
     - -0.281 (eco, extracted)
     - -2.965
     - +0.040
     - 0
     - 
     - 692,977
     - Sign-off after the eco repairs and tie placement
   * - tie cells placed beside their SRAM pins
     - ff34d08
     - global route
     - -0.132 (global route, both corners)
     - -0.330
     - -0.082
     - 0
     - 
     - 691,199
     - Sign-off after the eco repairs and tie placement
   * - tie placement, eco fallback message suppressed
     - d35277f
     - sign-off
     - -1.228 (sign-off, extracted)
     - -14.58
     - +0.045 (fast corner)
     - 0
     - clean
     - 691,199
     - Sign-off after the eco repairs and tie placement
   * - clock fanout and pin-slew repair, eco on scaled extraction
     - ad4d50f
     - sign-off
     - +0.059 (sign-off, extracted)
     - 0
     - +0.064 (fast corner)
     - 0
     - clean
     - 691,199
     - Sign-off with the clock repair and the scaled eco
   * - clock slew repair at global route, port registers left out
     - 63b4200
     - eco (failed, 108 router markers)
     - -0.025 (eco, extracted)
     - -0.073
     - +0.024 (eco, extracted)
     - 0
     - 108 markers
     - 691,199
     - Clock slew at global route and the eco at state bank 0's corner
   * - eco with marker retries, antenna buffers, driver sizing
     - 3d5ca11
     - eco (failed, 1 router markers)
     - -0.157 (eco, extracted)
     - -0.260
     - +0.020 (eco, extracted)
     - 0
     - 1 markers
     - 691,199
     - Clock slew at global route and the eco at state bank 0's corner
   * - eco margins, no buffer removal, RSZ-0074 kept from stopping the stage
     - 66f9f04
     - sign-off (SIGNOFF FAIL)
     - -0.124 (sign-off)
     - -0.124
     - +0.048 (fast corner)
     - 0
     - clean
     - 691,199
     - Eco margins, closing repair and their sign-off
   * - closing repair of slow gates, sg13g2_buf_8 antenna buffer
     - 63f2ca3 (sign-off at eab4217)
     - sign-off (SIGNOFF PASS)
     - +0.121 (sign-off)
     - 0
     - +0.048 (fast corner)
     - 0
     - clean
     - 691,199
     - Eco margins, closing repair and their sign-off
   * - first clean build of one commit, from empty
     - eab4217
     - sign-off (SIGNOFF PASS), ``--release`` SIGNOFF PASS
     - +0.121 (sign-off)
     - 0
     - +0.048 (fast corner)
     - 0
     - clean
     - 691,199
     - Release 1.0: clean builds of one commit
   * - release 1.0 build, from empty
     - ebd4756
     - sign-off (SIGNOFF PASS), ``--release`` SIGNOFF PASS
     - +0.121 (sign-off)
     - 0
     - +0.048 (fast corner)
     - 0
     - clean
     - 691,199
     - Release 1.0: clean builds of one commit
   * - eco stage again on the release 1.0 route, with checkpoints
     - ebd4756
     - eco (its database byte for byte that of the first build of eab4217)
     - 
     - 
     - 
     - 
     - 
     - 
     - Eco stage repeatability
   * - spare cells and revision pairs, synthesis to detailed route
     - d7ee405
     - route (0 markers), final database without the eco stage
     - +0.002 (global route, after repair)
     - 0
     - -0.149 (global route)
     - 0
     - clean
     - 706,712
     - Spare cells and the metal revision
   * - decap refill on the release 1.0 eco database
     - 8eee168
     - finish, gds; DRC, routing and placement checks pass
     - 
     - 
     - 
     - 
     - clean
     - 
     - Decap left on the die and the finish-stage refill
   * - release 1.1 build A, from empty
     - 67c5526
     - sign-off (28 passed, record failed before recording), ``--release`` after recording: SIGNOFF PASS (29 passed)
     - +0.013 (sign-off)
     - 0
     - +0.052 (sign-off; +0.058 fast)
     - 0
     - clean
     - 706,712
     - Release 1.1: spare cells, metal revision and clean builds
   * - release 1.1 build B, from empty
     - 67c5526
     - views (stopped there); every database as build A's
     - 
     - 
     - 
     - 0
     - clean
     - 706,712
     - Release 1.1: spare cells, metal revision and clean builds
   * - release 1.1, clean build of the release commit
     - 1edf0b7
     - sign-off: SIGNOFF PASS (30 passed), ``--release`` SIGNOFF PASS (30 passed, the lock check among them); final database and GDS as builds A and B
     - +0.013 (sign-off)
     - 0
     - +0.052 (sign-off; +0.058 fast)
     - 0
     - clean
     - 706,712
     - Release 1.1: spare cells, metal revision and clean builds
   * - capture reset, tach edge and mode constraints mended
     - d8bd686
     - sign-off: every check but record (figures moved); ``--release`` after ``--record`` SIGNOFF PASS (30 passed)
     - +0.149 (sign-off)
     - 0
     - +0.037 (sign-off; +0.056 fast)
     - 0
     - clean
     - 706,382
     - Capture reset with adc_clk stopped, tach latency and mode constraints
   * - TopMetal2 ring spacing, SRAM pin diodes, closing repair after the antenna rounds
     - 59e8764
     - sign-off: 28 passed, clocks (one clock pin at 165.8 ps, in pending) and record (figures moved, written with ``--record``) failed
     - +0.086 (sign-off)
     - 0
     - +0.099 (sign-off; +0.058 fast)
     - 0
     - clean
     - 706,382
     - Ring spacing and SRAM pin antennas
   * - room for new and resized cells in the eco stage, hold in the closing repair
     - ada275e
     - sign-off: SIGNOFF PASS (30 passed); record written again with ``--record``
     - +0.055 (sign-off)
     - 0
     - +0.124 (sign-off; +0.061 fast)
     - 0
     - clean
     - 706,382
     - Room for new and resized cells in the eco stage

Cell area is taken after placement.
The WNS of the placed runs outside the clk group comes from ``det_data`` against ``det_clk`` with ideal clocks, which is judged after the clock tree.
The overflow of the fenced run came from a two-iteration global route outside the flow.
