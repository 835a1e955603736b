First full sign-off
===================

The capped detailed route of commit 84ab7fa (first repair iteration only, no antenna rounds) was taken through fill, the GDS with pad ring and seal ring, and the views, and the sign-off command ran on it in full, every mode at every corner.
The project's own checks ran on the same final netlist and database.
This is the dirty routing of the record "First pass to GDS", so the routing, LVS and timing figures below describe shorts and detours as much as the design.

Stages
------

The route stage ended as the capped run before it did (17,151 router markers after the second iteration, 15,088 entries in the router's report, 97 antenna nets), in 47 minutes on 8 threads::

    after routing:      setup WNS -2.370 ns, TNS -840.752 ns, hold WNS -0.166 ns (extracted, nominal RC)
    router markers 15088, antenna nets 97

Fill placed 75,981 fill cells, density fill removed 23,043 shapes from the keep-out, and the trace found all six chains (923 and 924 registers, 5 lockup latches).
The GDS took 31 s and the two view sessions 77 s.
The GDS and the views were first started as two make processes at once, and both rewrote the same input stamps (``floorplan/inputs.sha.new`` vanished under one of them).
``make signoff`` builds both in one make, so only a hand-started pair can meet this.

Sign-off command
----------------

``signoff run signoff/trc_chip.toml --record`` took about 55 minutes with a detailed route running beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, structure, placement, equiv, bench, grid, parasitics, coverage, corners, macros, power, mutants, ir, rtl, constrained, exceptions
     - pass
     - IR drop 14.2 mV on VDD and 17.7 mV on VSS at 80.4 mW of virus power (1.18% and 1.47% against 1.6%)
   * - slack
     - fail
     - setup -3.15 ns (2,057 endpoints), hold -0.09 ns, recovery -0.24 ns
   * - electrical
     - fail
     - 152 slew and 49 capacitance misses at the slow corner
   * - clocks
     - fail
     - clock-pin slew up to 619 ps at the typical corner on 18 pins
   * - sdc
     - fail
     - port budgets 1.2 to 2.4 ns late against the pad's edge
   * - crossings
     - fail
     - two chains end in the adc_clk and spi_sclk domains, and a lockup latch follows a synchronizer's first stage
   * - gatesim
     - fail
     - the turnaround case from random starts
   * - antenna
     - fail
     - 97 nets
   * - routing
     - fail
     - 15,088 rule faults, 5,679 shorts, and the bond-pad pins counted as wiring above Metal5
   * - lvs
     - fail
     - 1,805 shorts
   * - drc
     - see below
     - 

The worst setup path runs from profile SRAM 0's ``access_done`` register to the SPI staging word, with a NOR gate driving 0.19 pF at 2.48 ns of slew on a detoured wire.
The first lane path shows a synthesis effect: the lanes' frequency-word registers hold equal values, so synthesis merged them, and ``g_lane[0].u_lane.frequency[6]_reg`` drives both lanes (550 fF, 2.2 ns)::

    2.22    4.64 ^ u_core.g_lane[0].u_lane.frequency[6]_reg/Q (sg13g2_sdfrbpq_1)
    1.32    5.96 ^ place21503/X (sg13g2_buf_8)
    0.56    6.52 v u_core.g_lane[1].u_lane.s1_term[6]_..._inv_1_Y/Y (sg13g2_inv_1)

Each lane should keep its own register, as the plan intends, so that the word fans out once from the velocity loop.
The byte-mask pins of each SRAM are tied high by one tie cell, whose net runs along the pin edge with 2.0 ns of slew at the typical corner.
Neither is changed yet.

The deck's density rules fail on Metal1 (34.1%) and Metal2 (23.5%) against 35%.
The fill stage placed 4,324 Metal1 shapes, all of them in the keep-out, where they were removed again, and 19,127 Metal2 shapes, of which 14,867 stayed, because the platform's fill shapes (2 x 5 um, 1 um from other metal) fit no gap between the cells' Metal1 and few between the Metal2 routes.
Smaller fill shapes, and fill in the band between the core and the pad ring, are the next step.

Findings and fixes
------------------

- Port budgets. The SDC counted every port's budget from the registers' mean clock arrival, the way a block inside a chip is timed. Here every port is a pad, and the check counts from the clock at its pad, so the ADC inputs read 1.71 to 6.21 ns against 0.5 to 5.0 ns, and the shift-mode pins 2.42 to 12.42 ns against 0 to 10 ns. The SDC now names the clock alone. The tree's insertion delay then counts against the ADC's 0.5 ns hold, which the flow repairs with delay cells as the plan foresaw. In shift mode a minimum of 0 ns put 22 delay cells (5.5 ns at the slow corner) on each ADC input to cover the 2.5 ns clk tree in capture cycles, which broke functional setup by 1.0 ns, so shift-mode inputs now change from 5 ns after the edge (the tester timing in the interface specification).
- Scan chain ends. The chain order grouped registers by clock tree with no rule for which tree comes last, so chain 3 ended on a sample FIFO word (adc_clk) and chain 5 on the SPI shift register (spi_sclk). The core clock's rising tree now comes last, and the register before each change of tree is never a synchronizer's first stage, since a lockup latch there is a second load on that stage. That order made chains 3 to 5 start on an adc_clk or spi_sclk register instead, and ``signoff --early`` failed the scan input's path into its SCD pin as an unbounded crossing, so such a chain is now led by one register of the core clock's rising group. On the placement of commit e8b75f8 every chain starts and ends on the clk tree (chain 2 on the falling-edge ``det_clk`` register), chain 5 ends on the second stage of the write-pointer synchronizer, and ``signoff --early`` passes.
- Gate-level turnaround. The testbench wrote the state words of the first two wraps of the case, and the back-to-back turnarounds after the compare load two more. The RTL's SRAM model starts at zero, so the RTL bench passed, while random starts loaded random integrators there and overflowed the deskew FIFO (STATUS read 0x0048 for 0x0008). Forcing only the integrator field of those words to zero made seeds 1 to 3 pass, and keeping only that field failed them. The testbench now writes all four words, and the case passes on the RTL bench and from seeds 1 to 3 and all ones on both netlists (the sign-off command's logged simulation commands, run by hand).
- Routing top layer. The check counts the pins of the 55 signal ports, which sit on the bond pads on TopMetal2, as wiring above Metal5. The pads carry them only there, so this is listed as a fault of the command, and ``make check`` now decodes every routed signal wire and holds it to Metal5 (item ``signal_wires``, 48,872 routed nets, none above Metal5).

Detailed route of the spread placement
--------------------------------------

Beside the sign-off run, the placement of commit ee29468 (density 0.55 and one free site right of each cell, for pin access) went to the full detailed route on 8 threads.
Its global route repaired to WNS -1.395 ns, TNS -69.3 ns and hold -0.425 ns (the capped run's placement: -1.438 ns, -253.5 ns, -0.145 ns).
The first iteration did not gain from the spreading, since nearly all its markers are Metal2 shorts between the vias of neighbouring nets, which the global route's Metal2 demand sets::

    iteration   0      1      2     3    4    5-6   7-8   9-10  11-16  17-26
    markers     31,211 15,942 14,726 700  65   53    5     4     3      2

The first three iterations took about 25 minutes each and the next two under 10.
From the seventh on the router worked guide and stubborn tiles around the last few markers, 1 to 20 minutes an iteration, and the run was stopped after 26 iterations (2 h 45 min) with no database, since the stage writes it only after the router returns.
The stage now stops the router after its tenth iteration, where this run had 4 markers left.

The next placement (commit e8b75f8, with the port budgets at the pads and the new chain order) reached the global route with no overflow, and its repair ended at WNS -0.489 ns, TNS -66.6 ns and hold +0.040 ns (global-route parasitics, both corners).
Its detailed route reached 0 markers in its ninth iteration, 82 minutes on 8 threads::

    iteration   0      1      2      3    4   5   6   7-8  9
    markers     29,668 14,609 13,557 527  76  55  20  12   0

The first antenna round then stopped the stage, since ``repair_antennas`` found no room for its diodes in rows that the decap cells had filled::

    [ERROR DPL-0036] Detailed placement failed.
    Error: route.tcl, 69 DPL-0036

The stage wrote its database only after the rounds, so the clean route was lost.
It now writes the routed database right after the router, and the antenna rounds stay off until they make room for the diodes, so only the global route's diodes go in.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan (shift through all six chains of the final netlist)
     - pass, 923 and 924 shift cycles
   * - xprop
     - pass
   * - ports
     - pass
   * - latency
     - pass, 9 and 4 cycles (RTL, commit 87ee1dc)
   * - power
     - fail, ratio 0.992 (82.16 against 82.78 mW) and two pins of the dirty routing over the power tables' slew
   * - utilization (make check on the final database)
     - stopped, then pass once fixed

The power check first stopped on 428 warnings: the tree's ``clkload`` cells leave their outputs unconnected, which OpenSTA returns as a NULL net.
``make check`` stopped on the keep-out item, where a wire's bounding box now comes back as a type Tcl cannot use, and its scan_flops item counted the 3,757 hold cells (``dlygate``) as plain latches.
All three are fixed, and the new wire decoding was seen to fail a Metal3 wire added inside the keep-out and a TopMetal1 wire added in the core (``tests/floorplan/selftest.sh``).
