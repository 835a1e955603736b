Sign-off of the gated RTL
=========================

The clean detailed route of commit e7d828c (run record "Clock gating through global route") went through the eco stage, fill, the GDS and the views with the flow of commit 4425b28, the views with the SDF fix of commit 47cee25, and ``make signoff`` then ran the sign-off command and the project's own checks on it (commit 47cee25).
This is the first sign-off of the gated RTL and the first on a route with no router marker.
It predates the synthesis and repair changes of the run record "Adder mapping, repair targets and clock-tree spacing".

Sign-off command
----------------

``signoff run signoff/trc_chip.toml --record`` ended in SIGNOFF FAIL with 18 checks passing.
Routing, LVS and the SDC check pass in every item, and failed only because their pending rows named faults that are gone, so those rows were removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, placement, equiv, bench, grid, parasitics, corners, coverage, exceptions, constrained, power, macros, mutants, ir, rtl, goals
     - pass
     - IR drop 4.88 mV on VDD and 3.90 mV on VSS (0.41% and 0.32%), 6.10 mV at 1.25 times, against 24 mV
   * - routing, lvs, sdc
     - pass in every item
     - 0 shorts and 0 routing rule faults, LVS clean outside the kit's black boxes
   * - slack
     - open
     - setup -1.521 ns (397 of 13,701 endpoints, 140.9 ns in all), lane 0's frequency word to its NCO step; recovery -0.877 ns (225 endpoints) from the reset copies to the state banks' staging registers; det_data output hold -0.127 ns at the slow corner
   * - electrical
     - open
     - 89 slew misses at the slow corner (worst 4.82 ns on the gates that combine the output and deskew resets), 24 capacitance misses, SRAM 4's byte-mask pins at 1.68 ns (typical corner)
   * - clocks
     - open
     - clock-pin slew up to 879 ps at the typical corner on 82 of 6,012 pins
   * - crossings
     - open
     - the first stage of the clk reset synchronizer feeds the second stages of all 17 reset copies
   * - antenna
     - open
     - 39 nets over the ratio (worst 306.9 on ``bus_data[4]``, Metal4)
   * - gatesim
     - open
     - test=virus from seed 1 on both netlists: track 1 at 24.74 MS/s against the bench's 24.75
   * - drc
     - open
     - 24,336 Metal1 fill squares off the 5 nm grid and 31 Metal2 fill spacings under 0.42 um; density, the grid and the routing pass (passes with the fixed fill, see below)

The figures it recorded (``runs/signoff.csv``)::

    synth_cells=28403 cell_area_um2=8.4037e+05 wire_length_um=4.2954e+06 power_mw=90.408
    setup_slack_ns=-1.5209 hold_slack_ns=-0.12683 timed_endpoints=65499 exceptions=17 ir_drop_margin_mv=6.0975

Causes
------

- The setup misses are the classes of the extracted route that the run record "Adder mapping, repair targets and clock-tree spacing" lists, after two ECO passes. The recovery misses come from the reset copies through weak gates on long nets, which the slew target of that record is meant to stop.
- The reset synchronizer fault is in the RTL. The 17 reset copies were taken from the first stage instead of from the second, so every copy had one synchronizing stage of its own. The copies now follow the second stage as a third (commit 1141e16), and the testbench passes on that RTL (17 of 17, ``signoff run --only design,bench``).
- The det_data output hold miss at the slow corner was not traced.
- The flow's own antenna check counted 1 net where the sign-off counts 39, and the difference was not traced.
- The virus misses its per-track bound from seed 1 on both netlists (tracks 1, 3 and 4 at 23.73 to 24.74 MS/s), while the RTL bench, whose SRAM model starts at zero, passes. The turnarounds of the virus load per-wrap words of wraps 0 to 8, and the bench writes only the skew words of four channels at wraps 1 to 4, so a random start gives random integrators. A bench that runs BIST first (which leaves every word at zero) passed from seeds 1, 2, 3 and all ones on both netlists in a separate build, but it lengthens the virus run by about 3,000 cycles, past the 20,000 that the specification allows, so it was not taken into the bench.
- The DRC faults were made by the GDS script's square fill: its fill origin was free, so squares fell off the 5 nm grid, and its spacings were grown with cut corners, which the diagonal check counts. Commit 0cf72ca fixes both.

DRC after the fill fix
----------------------

The GDS script of commit 0cf72ca was run again on the same final database (``make gds`` in a worktree at commit 47cee25 with that script, 235 s), and ``signoff run --only drc`` on the new GDS found nothing: every rule of the kit's deck passes, and the check failed only on its pending row, now removed.
The densities were Activ 38.54%, GatPoly 19.35%, Metal1 45.50%, Metal2 41.67%, TopMetal1 50.82% and TopMetal2 43.36%.
The check took 3,426 s beside other runs.

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan
     - pass, six chains flushed (1,000 or 1,001 registers, 2,659 to 2,660 bits compared each)
   * - xprop
     - pass
   * - power
     - fail: ratio 1.051 (virus 48.25 mW, sustained 45.92 mW) with the extracted parasitics, and 25 pins above the power tables' 2.51 ns slew (worst 2.89 ns)
   * - ports
     - pass
   * - latency
     - pass (RTL)
   * - utilization
     - pass, 9 of 9 items, every routed signal wire at or below Metal5
   * - bist
     - pass: the clean run passes all ten SRAMs and the fault run reports SRAM 5 alone at 0x2C (BIST_FAIL5 = 0x012C), BIST done within 2,764 cycles, SRAM reads at 5.052 to 5.231 ns as the SDF gives them, 643 and 666 s for 12,937 cycles

The power and bist rows come from the same scripts run by hand on the same netlist, SPEF and SDF beside ``make signoff``, which ran them again in turn.
The group table of the power check (mW, sustained against virus): clock network 21.58 and 21.79, sequential 15.06 and 16.12, combinational 9.28 and 10.33, macro 0.23 and 0.41, pads 46.85 and 47.28.
