Clock gating through global route
=================================

The first full sign-off (commit 84ab7fa) and a review of the repository after it named the missing clock gates, the lanes' merged frequency-word registers, the BIST broadcast to the top SRAMs and 2,569 hold delay cells as the next work.
This record follows the gated RTL from synthesis to global route, and the scripted antenna and timing ECO stage on a routed database.
The detailed route of the gated RTL finished clean only at the end of this work, so the timing figures below come from estimated parasitics, except those of the eco stage.

Synthesis
---------

Flat synthesis had merged registers of different instances that hold equal values, so ``g_lane[0].u_lane.frequency[6]_reg`` drove both lanes.
``flow/synth.tcl`` now keeps every flop through the flat optimization and lists the merges made inside one module (``merges.rpt``): the lanes' ``symbol_slot``, equal to ``s6_slot``, and one bit of dispatch's ``sample_slot``.
That alone added 129 flops (commit 3725929).

With the clock gates (run record "Clock gating"), the BIST collars and the reset copies merged (commit ab57ab8), ``make synth`` gives:

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Flops
     - Clock gates
     - Buffers
     - Area (um2)
   * - 762c15a, before
     - 42,592
     - 5,542
     - 1
     - 10,221
     - 598,101
   * - ab57ab8, gated
     - 28,429
     - 6,003
     - 318
     - 2,285
     - 500,071

Hold delay cells
----------------

The placement of commit e8b75f8 carried 2,569 hold cells after global route.
Each was followed forward through logic to the registers, SRAM pins and ports it feeds:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Hold cells
   * - SRAM data inputs (``A_DIN``)
     - 1,503
   * - scan chain hops (``SCD``, shift mode)
     - 296
   * - lane registers
     - 169
   * - output packer registers
     - 139
   * - SPI registers
     - 90
   * - SRAM address and BIST address inputs
     - 103
   * - ADC capture registers
     - 28
   * - synchronizers
     - 23
   * - other and mixed
     - 218

The SRAMs' data inputs need 0.3 to 0.6 ns of hold at the fast corner, while the tree left their clocks at most 0.30 ns ahead of the registers.
With the SRAMs allowed up to 0.60 ns ahead (``CTS_BALANCE_MARGIN``), the tree of the same placement needed 1,219 hold cells instead of 2,469 (clock-tree stage, before global route), and setup after repair stayed at -0.30 ns.
The scan hops and the ADC capture registers are hold by construction (no logic between chained flops, and a capture clock one or two buffers late, as the design review's R10 expects).

Gated and free registers
------------------------

The tree builder puts clock gates on the macros' tree and the free registers on a tree of their own.
With 318 gates, the 5,278 gated registers came about 0.5 ns after the 415 free ones, and hold repair strung six delay cells (1.48 ns) into each lane's frequency-word to phase path, a free register feeding a gated one::

    2.44 ^ u_core.g_lane[0].u_lane.frequency[0]_reg/CLK (sg13g2_sdfrbpq_1)
    3.00 v hold19032/X (sg13g2_dlygate4sd1_1)
    ...
    4.23 v hold19031/X (sg13g2_dlygate4sd1_1)
    9.39 v u_core.g_lane[0].u_lane.phase[15]_reg/D (sg13g2_sdfrbpq_1)

Its global route (commit 13b9def's flow on commit ab57ab8's RTL, 52 minutes) had no overflow but repaired only to setup -2.69 ns, TNS -282.6 ns and hold -0.78 ns, the lane's phase register worst.
The clock-tree stage now puts buffers in front of the free registers' tree until its mean arrival comes within ``CTS_GATED_MARGIN`` (0.05 ns) of the gated registers' mean (commit 7e76c69)::

    registers' mean clock arrival 2.719 ns, SRAMs' 2.263 ns, 0 balance buffers
    free registers' mean clock arrival 2.770 ns (415), gated 2.720 ns (5278), 4 balance buffers
    shift mode:     hold WNS -0.309 ns before, 0.038 ns after repair (both corners)

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Setup WNS after repair (ns)
     - TNS (ns)
     - Shift-mode hold before repair (ns)
   * - free tree early
     - -0.277
     - -4.06
     - -0.652
   * - free tree held back
     - -0.188
     - -3.39
     - -0.309

The global route of that tree (commit 7e76c69 with the grid of commit 3a869de and a pin on every supply pad's bond pad) read setup -2.38 ns and hold -1.39 ns before repair, and repair stopped at -1.02 ns on state SRAM 4's ``A_REN``.
The read and write enables of each state SRAM come from the turnaround sequencer and the BIST arbitration in the control band through logic, with no register beside the macro, and the SRAM clocks now come up to 0.6 ns early.
The incremental route after repair then took the wider rules off the gated clock nets one at a time (``GRT-0273``, about one every five minutes), and was stopped after 120 minutes.
The clock trees are now built without wider rules (``CTS_NDR = none``, commit b09adcd), and the same placement routed globally in 25 minutes::

    after global route: setup WNS -1.957 ns, TNS -354.088 ns, hold WNS -0.781 ns (global route parasitics)
    after repair:       setup WNS -1.293 ns, TNS -170.559 ns, hold WNS -0.579 ns (global route parasitics)
    overflowing edges 0

The worst endpoints are the NCO step of lane 0 (``s2_strobes``, ``phase``), -1.18 to -1.29 ns; recovery has 0.53 ns to spare.
This global route is short of the "timing nearly met" that a detailed route should start from, and the detailed route of commit e7d828c was started from it anyway, so that the eco stage could run on a routed database of the gated RTL within this run.
It ended with no router marker after eight iterations in 59 minutes on 8 threads, the violations falling 26,607, 12,136, 10,850, 493, 155, 63, 4 and 0::

    overflowing edges 0
    router markers 0

The layout picture of the README shows that database after the eco stage and fill.

The eco stage then ran on it.
The first antenna round found 84 nets over the ratio, took out the decaps beside their pins and placed 179 diodes; the router cleared the 2,265 violations that the diodes caused, and the second round found 8 nets and placed 17 diodes.
The stage went on to its third round and two ECO passes (flow of commit 4425b28, 8 threads, 3 h 4 min with other runs beside it)::

    after routing:      setup WNS -1.555 ns, TNS -194.827 ns, hold WNS -0.442 ns (extracted, nominal RC)
    antenna round 0: 84 nets, 245 pins, 2309 decap cells removed
    antenna round 1: 8 nets, 42 pins, 0 decap cells removed
    antenna round 2: 2 nets, 7 pins, 0 decap cells removed
    ECO pass 0: 382 cells new or resized, 3003 decap cells removed, 741 nets rerouted, setup WNS -1.377 ns, TNS -284.409 ns, hold WNS 0.001 ns
    ECO pass 1: 166 cells new or resized, 948 decap cells removed, 379 nets rerouted, setup WNS -1.227 ns, TNS -118.774 ns, hold WNS 0.010 ns
    router markers 0, antenna nets 1

The ECO passes fixed hold and took 0.33 ns off the worst path. The first pass raised the TNS by 90 ns while it fixed hold, and the second took it down to 119 ns. Why the first pass raised it was not traced.
One net stayed over the antenna ratio after three rounds.
The finish, GDS and views stages followed (the views with the SDF fix of commit 47cee25), and the views read the slow corner at setup WNS -1.227 ns, TNS -118.709 ns, hold -0.145 ns, and the fast corner at hold 0.010 ns.
The full sign-off of that database is in the run record "Sign-off of the gated RTL".

Clock gate enable rates
-----------------------

``tests/power`` on the netlist after the clock tree of commit 7e76c69 (RTL of commit ab57ab8), with the virus of commit b51e94d, gives each gate's enable rate in both workloads (``tables.py``, gates list).
``tests/gating/share.sh`` on the same netlist: 318 gates, 5,525 of 6,003 flops (92.0%) behind a gate.
Rates below are weighted by the registers behind each gate and summed over like gates:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Registers
     - Sustained
     - Virus
   * - lane stages S1 to S7, dispatch
     - 15
     - 690
     - 0.730
     - 0.730
   * - lane channel contexts (loop, NCO, decision)
     - 24
     - 648
     - 0.183
     - 0.161
   * - lane channel history
     - 8
     - 144
     - 0.183
     - 0.182
   * - deskew entries
     - 160
     - 1,600
     - 0.009
     - 0.009
   * - deskew heads and pointers
     - 16
     - 200
     - 0.183 to 0.336
     - 0.187 to 0.306
   * - sample FIFO words
     - 16
     - 208
     - 0.063
     - 0.062
   * - output packer, rotation, symbol count
     - 3
     - 44
     - 0.500
     - 0.500
   * - velocity loop
     - 1
     - 24
     - 0.000
     - 1.000
   * - turnaround
     - 2
     - 18
     - 0.000
     - 0.019 to 0.217
   * - SRAM capture, tach model, register file, SPI, lane settings
     - 22
     - 925
     - 0.000
     - 0.000 to 0.073
   * - SRAM and register staging, BIST controller and collars
     - 51
     - 1,024
     - 0.000
     - 0.000

The lane stages open in 0.73 of the cycles in both runs, because both carry 200 MS/s on lanes that take one sample a cycle (274 MS/s).

Power by unit and by group
--------------------------

``tests/power`` on the same netlist (typical corner, the sign-off's power corner; no parasitics, so these are estimates), the virus of commit b51e94d against the sustained read, as ``tables.py --rst`` prints them.
Pads and SRAM macros are listed but stay out of the standard-cell ratio (37.24 against 35.85 mW, 1.039).

.. list-table::
   :header-rows: 1

   * - Unit
     - Sustained (mW)
     - Virus (mW)
     - Virus / sustained
   * - capture
     - 0.124
     - 0.167
     - 1.351
   * - sample FIFO
     - 0.960
     - 1.211
     - 1.261
   * - dispatch
     - 0.539
     - 0.578
     - 1.072
   * - lane 0
     - 4.913
     - 5.390
     - 1.097
   * - lane 1
     - 5.054
     - 5.579
     - 1.104
   * - velocity loop
     - 0.492
     - 0.608
     - 1.236
   * - tach model
     - 0.200
     - 0.213
     - 1.066
   * - turnaround
     - 0.022
     - 0.048
     - 2.177
   * - deskew and release FIFOs
     - 5.854
     - 5.433
     - 0.928
   * - output
     - 0.334
     - 0.332
     - 0.995
   * - SPI
     - 0.020
     - 0.049
     - 2.408
   * - registers
     - 0.263
     - 0.266
     - 1.012
   * - BIST and collars
     - 0.044
     - 0.048
     - 1.089
   * - state banks
     - 0.885
     - 0.940
     - 1.062
   * - profile banks
     - 0.232
     - 0.225
     - 0.969
   * - clock tree buffers
     - 15.570
     - 15.777
     - 1.013
   * - pads
     - 46.798
     - 47.214
     - 1.009
   * - SRAM macros
     - 0.225
     - 0.412
     - 1.829
   * - other
     - 0.341
     - 0.369
     - 1.082
   * - total
     - 82.870
     - 84.861
     - 1.024

.. list-table::
   :header-rows: 1

   * - Group
     - Sustained (mW)
     - Virus (mW)
     - Virus / sustained
   * - clock network
     - 16.502
     - 16.711
     - 1.013
   * - sequential
     - 14.353
     - 15.203
     - 1.059
   * - combinational
     - 4.993
     - 5.321
     - 1.066
   * - macro
     - 0.225
     - 0.412
     - 1.829
   * - pad
     - 46.798
     - 47.214
     - 1.009
   * - total
     - 82.870
     - 84.861
     - 1.024

Eco stage
---------

The route stage now ends at the detailed route and fails on any router marker.
A new eco stage on the routed database runs the antenna rounds and the timing ECO passes, each followed by an incremental detailed route.
It was tried on the routed database of commit 84ab7fa, with the router capped at one iteration:

- The decap cells fill every gap, so before each antenna round the stage takes out the decaps within ``DECAP_CLEARANCE`` of each pin that the checker names. The first round placed 184 diodes for 97 nets, with the placement legal (DPL-0036 before).
- An ECO pass inserted 211 hold buffers and resized 116 cells, and legalization with the unchanged cells locked stopped on one resized flop (DPL-0036). Legalization now retries with every cell free, and the cells it moves are rerouted with the rest.
- The next detailed route stopped on non-orthogonal wires (DRT-1010), because ``extract_parasitics`` had dropped the router's patches from the database in the same session. Extraction now runs in a session of its own on a copy of the database.

With both fixes the ECO pass ran to its end on the same database (commit fff68cd with extract.tcl, antenna rounds off, one router iteration)::

    after routing:      setup WNS -2.370 ns, TNS -840.752 ns, hold WNS -0.166 ns (extracted, nominal RC)
    ECO pass 0: 425 cells new or resized, 3528 decap cells removed, 812 nets rerouted, setup WNS -2.558 ns, TNS -606.454 ns, hold WNS 0.035 ns
    router markers 15587, antenna nets 97

Hold was repaired and TNS fell by 234 ns, while the worst path grew by 0.19 ns on wires that the capped router left detoured.
The stage failed on its 15,587 router markers, as it must on that dirty route.

What was not run
----------------

Equivalence and the other checks of the sign-off command ran only on the database of the clean route (run record "Sign-off of the gated RTL").
