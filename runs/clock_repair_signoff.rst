Sign-off with the clock repair and the scaled eco
=================================================

The RTL is that of commit 1141e16 throughout.
This run answers the three open items of the sign-off of commit d35277f (run record "Sign-off after the eco repairs and tie placement"): setup at the slow corner, slew, capacitance and fanout, and clock-pin slew.

What changed
------------

- Clock trees (commit ab27613). After the tree is built, no clock buffer drives more than 8 loads: the buffer that the tree builder gave 16 (the roots of lane 0's s4 and s7 gated clocks) hands its loads to new buffers, 8 each. Then each group of nearby clock pins whose slow-corner slew on placement estimates exceeds 0.10 ns gets a ``sg13g2_buf_8`` beside it, for up to three rounds. The sign-off had found leaf nets reaching sinks up to 1.2 mm from their buffer, with up to 470 ps at the typical corner against 150 ps.
- Eco stage (commits ab27613 and ad4d50f). The extracted SPEF is read with the sign-off's corner scaling: its capacitance times 1.12 at the slow corner and 0.88 at the fast one, which the sign-off's own SPEF files carry in their ``C_UNIT`` line. A pass follows while setup, hold, slew or capacitance is missed, up to 3 passes, and ``sg13g2_buf_1`` is kept out of the eco repair.
- Views (commit ab27613). Each corner's SPEF carries that corner's factor, so the SDF and timing models of the slow corner see the sign-off's capacitance.

Build
-----

``make signoff`` started on a checkout of commit ab27613 with ``build/`` empty.
Synthesis gave the netlist of commit d35277f byte for byte (29,994 cells with pads and macros, 27,466 without buffers and ties), and placement gave the same database byte for byte (cell area 691,199 um2, utilization 42.5%).
The clock-tree stage ran in 108 s, global route in 189 s on 8 threads and the detailed route in 1,039 s on 12 threads.

.. code-block:: text

   after the tree: setup WNS -1.722 ns, TNS -46.210 ns, hold WNS -1.497 ns
   after repair:   setup WNS -0.005 ns, TNS -0.005 ns, hold WNS 0.020 ns (test_mode low, placement parasitics, both corners)
   clock repair: 4 buffers for fanout, 382 for pin slew; worst clock-pin slew 0.108 ns (slow, estimated), 2 pins over 0.10 ns
   registers' mean clock arrival 2.288 ns, SRAMs' 1.855 ns, 0 balance buffers
   free registers' mean clock arrival 2.308 ns (402), gated 2.283 ns (5292), 3 balance buffers
   shift mode:     hold WNS -0.493 ns before, 0.039 ns after repair (both corners)
   after global route: setup WNS -0.474 ns, TNS -13.988 ns, hold WNS -0.367 ns (global route parasitics)
   after repair:       setup WNS -0.018 ns, TNS -0.025 ns, hold WNS -0.028 ns (global route parasitics)
   overflowing edges 0

.. code-block:: text

   detailed route iteration   0       1       2       3     4    5    6    7
   markers                    24,149  11,450  10,273  436   27   18   18   0

Against commit d35277f, global route after repair went from -0.132 / -0.330 / hold -0.082 ns to -0.018 / -0.025 / -0.028 ns.
A trial clock-tree stage with a 0.15 ns threshold put in 224 slew buffers; on its database the worst pin read 0.150 ns, against 0.549 ns on the tree of commit d35277f, whose pin ``u_core.g_lane[0].u_lane.s6_ki[2]_reg/CLK`` read 0.198 ns there and 470 ps at the typical corner after routing. The estimate reads far below the routed figure on long nets, hence the 0.10 ns threshold.
A rerun of the clock-tree stage on the same placement gave the same database byte for byte.

Eco orders that failed
----------------------

The sign-off of commit d35277f traced its slew and capacitance misses to repair on new nets that the resizer timed with no wire (``EST-0027``, wire load models), since the eco stage reads the extraction but makes no estimate.
Three ways of giving the resizer estimates on the routed database were tried, and each failed:

.. list-table::
   :header-rows: 1

   * - Order in each pass
     - Result
   * - placement estimates, then the scaled SPEF, incremental global route started before repair
     - ``repair_timing`` stopped on ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position`` (the eco script of commit ab27613 run on the routed database of commit 84194ed, and a probe on the same database)
   * - incremental global route, global-route estimates, then the scaled SPEF
     - repair closed to -0.168 ns estimated in a probe without a prior detailed route in the session; in the stage (commit 7665108), after the tie step's detailed route, OpenROAD crashed with signal 11 in the router's pin access (``FlexPA::genPatternsGC``) at the end of the incremental global route
   * - placement estimates, then the scaled SPEF, repair, then the incremental global route started, the changed cells moved by a site and back, and the nets made by repair made again
     - all 1,239 changed nets got route guides (51 had none without the last step), but the detailed route then stopped on ``[ERROR DRT-0206] checkConnectivity error`` at ``net12895`` (commit 3f3f0f3)

So commit ad4d50f keeps the order of commit d35277f, in which the new nets are timed without wire until the next extraction, and relies on the scaled extraction, the extra pass and the ban on ``sg13g2_buf_1`` instead.
The eco stage of each failed attempt was rerun from the same routed database, since the stages before it have the same inputs in all four commits.

Eco stage of commit ad4d50f
---------------------------

The eco stage took 4,443 s on 12 threads. Its report reads:

.. code-block:: text

   after routing:      setup WNS -1.856 ns, TNS -29.315 ns, hold WNS -0.064 ns, 55 slew and 26 capacitance violations (extracted; capacitance times 1.12 slow, 0.88 fast)
   tie cells at SRAM pins: 11 moved, 15 decap cells removed, 1 nets rerouted, 11 still farther than 30 um
   ECO pass 0: 529 cells new or resized, 5355 decap cells removed, 1341 nets rerouted, setup WNS -0.298 ns, TNS -2.797 ns, hold WNS 0.022 ns, 28 slew and 26 capacitance violations
   ECO pass 1: 70 cells new or resized, 466 decap cells removed, 194 nets rerouted, setup WNS -0.012 ns, TNS -0.012 ns, hold WNS 0.035 ns, 29 slew and 26 capacitance violations
   ECO pass 2: 14 cells new or resized, 69 decap cells removed, 42 nets rerouted, setup WNS -0.005 ns, TNS -0.005 ns, hold WNS 0.031 ns, 29 slew and 26 capacitance violations
   antenna round 0: 125 nets, 393 pins, 3001 decap cells removed
   antenna round 1: 14 nets, 51 pins, 69 decap cells removed
   antenna round 2: 3 nets, 16 pins, 33 decap cells removed
   after ECO:          setup WNS -0.022 ns, TNS -0.044 ns, hold WNS 0.036 ns, 29 slew and 26 capacitance violations (extracted; capacitance times 1.12 slow, 0.88 fast)
   legalizations with every cell free 0
   router markers 0, antenna nets 2

Against commit d35277f, with the extraction now read at the sign-off's slow-corner capacitance, the passes converge: pass 0 no longer makes setup worse (-1.856 to -0.298 ns, where the run of commit d35277f went from -1.337 to -3.603 ns on nominal capacitance), and passes 1 and 2 bring it to -0.005 ns.
The 29 slew and 26 capacitance counts stay the same through the last two passes, so repair does not reach them; which pins they are was not read in the stage.
Two nets are still over the antenna ratio in the flow's check after the third round.
The pass-0 setup path that repair left at -0.183 ns (estimated) in a trial of the same pass runs from the sample FIFO's read pointer through its read multiplexer and the dispatcher's accept logic to ``u_core.u_dispatch.sample_valid[0]_reg``, with two hold delay cells on it and a ``sg13g2_nand2_2`` driving 162 fF.

The finish stage placed 88,420 fill cells and took 23,010 fill shapes out of the keep-out; the six chains hold 1,000 or 1,001 registers with 11 lockup latches in all.
GDS took 116 s and the views 102 s. The views' own reports, on the extraction with each corner's factor, read setup WNS -0.022 ns (TNS -0.043 ns) and hold WNS +0.110 ns at the slow corner, and setup +3.194 ns and hold +0.036 ns at the fast corner.

Own checks
----------

The own checks ran side by side from the scripts of ``flow/signoff.sh`` on this build while the sign-off command ran (all but ir_record, which reads the sign-off's output).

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
   * - latency
     - pass
     - 9 cycles from a tach edge (budget 9)
   * - gating
     - pass
     - 318 gates, 5,525 of 6,005 flops behind a gate (92.0%)
   * - utilization
     - pass
     - 9 passed, 0 failed, no routed signal wire above Metal5
   * - power
     - fail
     - virus 50.154 mW against sustained 46.932 mW, ratio 1.069 against 1.3
   * - ports
     - fail
     - skew 0.403 ns (slow) and 0.190 ns (fast) at the 13 ADC capture registers, 0.404 and 0.206 ns at the 18 detector output registers, against 0.10 ns; ADC insertion 1.669 ns against 1.5 ns at the slow corner

The ports check fails because of the clock repair.
The registers that arrive late, ``u_core.u_capture.data_q[7]_reg`` and ``u_core.u_output.det_data[17]_reg``, are clocked by the slew buffers ``clock_repair_32418952`` and ``clock_repair_33118959``, while their neighbours hang on the tree's own leaves.
The slew repair adds a buffer's delay to the pins it serves and balances nothing, so port groups, whose registers share one window at the pins, need the whole group on one branch (or none of it repaired).
That is the next change to the clock-tree stage; it was not made in this run.

Sign-off
--------

``make signoff`` ran the sign-off command (``signoff run signoff/trc_chip.toml --record``, signoff 1.6d) on this build with the pending rows of commit ad4d50f, and it ended in:

.. code-block:: text

   SIGNOFF FAIL trc_chip (not signed off): 24 passed; failed: antenna, slack; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Slack failed only on its pending row, which had nothing left under it: setup and hold pass in every mode and corner.
Antenna failed on two nets, which had no pending row.
DRC (the kit's deck, 2,063 s), LVS (1,296 s), routing, crossings, the bench, the gate-level bench, equivalence, the grid, the static drop, power, coverage and mutants all pass.
With the pending rows of commit c436a0d (slack removed, antenna and ports added), the command ran again on the same build for the four checks in question (``--only slack,antenna,electrical,clocks``, its own output folder) and ended in:

.. code-block:: text

   SIGNOFF PARTIAL trc_chip (not signed off): 1 passed; open: antenna, clocks, electrical

The full run with those rows, and ``--release``, were not run on this build, for want of time in the session; with rows still pending, ``--release`` cannot pass.

.. code-block:: text

   setup/func/slow_1p08V_125C: +0.058741 ns, u_core.u_mbist.busy_reg/Q to u_core.u_state_bank_4.u_sram.u_macro/A_WEN
   hold/func/fast_1p32V_m40C: +0.063864 ns, u_core.u_state_bank_1.u_collar.fail_address[0]_reg/Q to fail_address[2]_reg/SCD
   recovery/func/slow_1p08V_125C: +0.5811 ns
   slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_state_bank_2.u_sram.u_macro/A_DIN[42] 0.7703 ns, A_DIN[43] 0.6778 ns (at most 0.5952)
   slew/func/typ_1p20V_25C (clocks): 337.52 ps (at most 150), u_core.u_state_bank_6.u_collar.sram_bist_men_reg/CLK; 29 of 6016 pins over
   antenna: u_core.g_lane[1].u_lane.s5_first[5] on Metal2 at u_core.u_deskew.g_track[2].u_fifo.delay[60]_reg/SCD, ratio 248.51; zone_port_137_net on Metal4 at zone_port_136/A, ratio 247.72 (at most 200)
   ir drop/VSS: 4.07 mV (0.339%), ir drop/VDD: 3.77 mV (0.314%), 5.09 mV at 1.25 times the virus power

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit d35277f
     - Commit ad4d50f
   * - Setup WNS, slow corner, func and bist
     - -1.228 ns (58 endpoints)
     - +0.059 ns
   * - Hold WNS, all modes
     - +0.045 ns (fast)
     - +0.064 ns (fast)
   * - Slew, capacitance, fanout misses (slow corner)
     - 3, 1, 2
     - 3, 0, 0
   * - Clock-pin slew at the typical corner
     - 470.48 ps, 91 of 6,016 pins over
     - 337.52 ps, 29 of 6,016 pins over
   * - Antenna nets over the ratio
     - 0
     - 2
   * - Power in the sign-off's workload
     - 76.28 mW
     - 78.18 mW
   * - Static drop, 1.25 times the virus power
     - 4.82 mV
     - 5.09 mV
   * - Cell area, wire length
     - 829,943 um2, 3.92 m
     - 848,698 um2, 3.96 m
   * - Retimed samples, sustained and virus
     - 200.77 and 205.38 MS/s
     - 200.77 and 205.38 MS/s, virus in 19,700 cycles

The IR record of the run record "Static IR drop under the power virus" (maps, pad currents, current density) was made on commit d35277f and was not regenerated from this run.

Left for the next run:

- Port groups: keep the slew repair off the port registers, or repair a whole group on one branch, so that the ports check passes again.
- Clock-pin slew: 29 pins still read over 150 ps after routing although their estimates were under 0.10 ns at the slow corner; the repair should judge global-route parasitics, or use a lower threshold on long nets.
- Antenna: a fourth round, or diodes placed at the global route for the two nets' pins.
- Slew at state bank 2's data pins: the eco stage's own count kept 29 slew and 26 capacitance violations through its last two passes, and which pins those are has not been read.
