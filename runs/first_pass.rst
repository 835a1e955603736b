First pass to GDS
=================

This pass took the scan-stitched placement through the clock trees, global and detailed routing, fill and the GDS, and ran the sign-off command on the result.
Every figure below is at the slow corner in func mode unless the line says otherwise.

Clock tree
----------

On the placement of commit 50bee01 the worst ``clk`` path after the tree was the read of state SRAM 0 (-0.47 ns).
Only the first gate behind each SRAM output had been moved to the pin edge, the second one stayed in a column, and the zone ports put two buffers on the path::

    5.46    8.28 ^ u_core.u_state_bank_0.u_sram.u_macro/A_DOUT[33]
    0.35    8.95 v zone_port_527/X (sg13g2_buf_4)
    0.31    9.27 v zone_port_526/X (sg13g2_buf_2)
   -0.47   slack (VIOLATED)

The placement stage now moves every gate up to two levels between an SRAM output and its capture register, and the SRAM branch of the tree is left 0.3 ns ahead of the registers' mean arrival, since the read path binds and the SRAM inputs have time to spare.
``det_data`` is cut from the flow's two-corner sessions: with both corners loaded it showed -0.65 ns, where the slow corner alone gives +3.93 ns, and repair spent its passes on it.

.. list-table::
   :header-rows: 1

   * - After the tree and repair (placement parasitics, both corners)
     - Setup WNS
     - TNS
     - Hold WNS
   * - commit 50bee01
     - -0.975 ns
     - -27.6 ns
     - -0.052 ns
   * - capture gates at the pin edge, SRAMs 0.3 ns ahead
     - -0.653 ns
     - -3.43 ns
     - -0.012 ns
   * - and ``det_data`` cut from the flow sessions (commit 66815d7)
     - -0.193 ns
     - -1.41 ns
     - -0.012 ns

Global route
------------

The global route of that placement did not converge at the stack's north-east corner, and the stack was moved 166 um west of the keep-out, as the record "Stack channels kept free of cells" describes under East corridor.
On the new placement (commit 1d1164d) the clock tree stage gave -0.281 ns, TNS -2.44 ns and hold -0.007 ns, and the global route converged with no overflow.

.. list-table::
   :header-rows: 1

   * - Global route, commit 1d1164d (global-route parasitics, both corners)
     - Setup WNS
     - TNS
     - Hold WNS
   * - before repair
     - -1.516 ns
     - -309.2 ns
     - -0.669 ns
   * - after setup repair
     - -0.491 ns
     - -29.3 ns
     - 
   * - after hold repair and the incremental route
     - -1.438 ns
     - -253.5 ns
     - -0.145 ns

Setup repair brought the slack to -0.49 ns, and hold repair with the incremental route that follows it lost most of that again.
The worst paths are lane 0's NCO step (``s2_strobes`` and ``phase``), which runs through two zone ports::

    0.20    3.22 ^ place21509/X (sg13g2_buf_16)
    0.28    4.34 v zone_port_804/X (sg13g2_buf_2)
    0.37    4.71 v zone_port_803/X (sg13g2_buf_2)

This is not settled.
A zone port is meant for nets that cross a row of SRAMs, and this one sits on a loop that closes in one cycle.

The first try of the stage stopped when the decap cells were placed (DPL-0002, a gap of 338 sites beside a profile SRAM's halo), because ``filler_placement`` must close every gap and the decap cells are 4 and 8 sites wide.
Gaps narrower than a decap cell now take plain fill, and the decap cells open the detailed-route stage instead, so that a failure there leaves the global route's database standing.

Detailed route
--------------

The full detailed route of the global route above (commit 1d1164d, 8 threads) left 31,456 violations after its first iteration, most of them on Metal2::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0   5032      0    152      0    143      0    185
    Recheck            100      0   4273      0   2180      0   1361      0   1103
    Short                0     60  12200     88   2739      6    596      8   1219

The next iteration brought them to 17,151, and each took about 25 minutes, so the run was stopped.
The global route had used 31% of Metal2's capacity after the 0.3 adjustment, and the first iteration laid 1,158 mm of Metal2, more than fits beside the cell pins.
A global route with 0.45, 0.25, 0.1 and 0.1 moved 15% of the Metal2 demand to the layers above and ended after 50 iterations (653 s) with 3 overflowing edges on Metal3 at x = 1250 um, y = 450 to 600 um, beside profile SRAM 1.
That setting, with those three edges cleared, is the next step.

For this pass the detailed route stops after its first repair iteration and the antenna rounds are skipped (``DETAILED_ROUTE_END_ITERATION = 1``, ``ANTENNA_ROUNDS = 0``), so that fill, the GDS and the sign-off could run on a routed database, dirty as it is.

That run (commit a151057) ended the detailed route as expected, with 17,151 router markers, 15,088 entries in the router's report and 97 nets over the antenna ratio.
Its extracted timing, on wires that still short and detour, gave these group slacks (both corners, nominal RC)::

    asynchronous    0.19 (MET)
    adc_clk         1.23 (MET)
    clk            -2.37 (VIOLATED)
    det_launch      1.15 (MET)
    spi_sclk        0.17 (MET)

The tightest recovery path runs from the clk reset synchronizer through two zone ports and four levels of a fanout tree to an SRAM capture register (6.3 ns from the synchronizer to the reset pin), so the reset trees need the same look as the zone ports on the NCO loop.
The stage then stopped in its report, which summed a wire length that is not a number and named the other stage's figures, and make deleted ``route.odb`` as the target of a failed recipe.
So this session ends with no routed database, GDS or sign-off run.
The report now takes the global-route stage's figures from its report and leaves the wire length to the router's log, and the database keeps a temporary name until the reports are written.
A run of the stage with the router and extraction stubbed out then completed on the same global-route database, decap placement included (80,181 decap and fill cells).

RTL freeze and outline
----------------------

The RTL is frozen at commit 0d50088, the last commit that changed it.
The scan netlist (after the floorplan stage's scan replacement) has 33,458 cells with 604,195 um2 of cell area.
At the specification's 53% it needs 1.14 mm2 of free core, and the pad-limited outline gives 1.62 mm2 after SRAMs, halos and keep-out, so the outline stays pad-limited: die 2140 x 2540 um, core 1459.68 x 1859.76 um at (340.32, 340.20) um.

Power ratio
-----------

``tests/power`` on the placed netlist of commit 50bee01 (ideal clocks, no parasitics, typical corner, an estimate) gave 37.95 mW for the sustained workload and 37.20 mW for the virus, a ratio of 0.980 against the required 1.3.
Internal power is 34 of the 38 mW, most of it at flop clock pins that toggle every cycle whatever the data does.
A trial with 305 clock gates written into the RTL, not in the repository, lowered both workloads by about 65% and left the ratio at 0.974.
Counted from the trial's activity files, the virus toggles no more flop outputs per cycle than the sustained run (332 against 328), and both runs carry samples at the full rate with about 0.5 toggles per ADC bit and cycle.
Turnarounds, reseeds and the SRAM reads add under 0.1 mW, and each turnaround holds the lanes for 13 cycles, which lowers the virus's deskew power.
So the miss is in the workloads as specified, not in the gating, and it stays listed.
