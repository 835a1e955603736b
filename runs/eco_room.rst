Room for new and resized cells in the eco stage
===============================================

The layout of commit 59e8764 failed the sign-off's clock-pin slew limit on one pin: ``u_core.u_state_bank_0.u_sram.dout_q[3]_reg/CLK`` at 165.8 ps against 150 ps at the typical corner.
The eco stage had sized that register to ``sg13g2_sdfrbpq_2`` and carried it far from its clock leaf.
The stage now makes room for new and resized cells beside their places, a new own check holds how far the stage moves any cell, and the chip was laid out again from the same routed database.

Cause
-----

Each ECO pass legalized its new and resized cells with ``detailed_placement`` while every other cell was locked.
Decap cells fill every gap of the rows before the route, and the stage took out only those within 8 um and one row of a changed cell.
Beside the SRAM pins none of them is wider than two sites (in the 80 um of the register's row around it, 9 um2 of decap against 293 um2 of other cells), so a cell that grew by one site found no gap and the placer took it to the nearest gap wide enough anywhere.

Places of cells present in both the route and the eco database of the build of commit 59e8764 (own check ``eco_moves``, run on that build's databases):

.. code-block:: text

   cells of the routed database moved by the eco stage: 30
     409.62 um u_core.u_state_bank_0.u_sram.dout_q[2]_reg (sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2)
     344.46 um u_core.u_state_bank_0.u_sram.dout_q[3]_reg (sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2)
     158.34 um zone_port_191 (sg13g2_buf_2 -> sg13g2_buf_4)
     144.24 um zone_port_11 (sg13g2_buf_2 -> sg13g2_buf_4)
     87.84 um zone_port_148 (sg13g2_buf_2 -> sg13g2_buf_4)
   ECO MOVES FAIL 13 cells of the routed database moved more than 40 um, the largest 409.62 um (u_core.u_state_bank_0.u_sram.dout_q[2]_reg); .../eco/eco.rpt: no single readable 'largest legalization move' line

Every far move was of a resized cell.
Probes on that route database, with only the stage's 47 resizes applied (no new cells), outside the flow:

.. list-table::
   :header-rows: 1

   * - Legalization
     - Result
   * - as the stage did it: decaps cleared within 8 um, every other cell locked
     - ``dout_q[3]`` moved 424.44 um, ``zone_port_191`` 231.66 um; the placer failed on one cell
   * - the same with the unchanged cells within 8 um and one row left free
     - the resized cells stayed, but their neighbours went instead, ``zone_port_269`` 85.02 um and an SRAM pin diode 43.50 um
   * - the room search below
     - every cell placed, the largest move 4.74 um, the placer then moved nothing

Room search
-----------

``flow/room.tcl`` (commit 88bfdde) places each new or resized cell in turn, from the open row site nearest to where the repair put it, on a free stretch within ``ROOM_REACH`` (10 um) along its row or a row within ``ROOM_ROWS`` (2).
The cells in its way shift along their row, each by at most 10 um, into the gaps beside them; decaps count as free space, and those that a cell or a shifted cell lands on are removed.
Where nothing is found the search is made again with two, four and eight times the reach and rows, the shifts still at most 10 um.
Rows that an SRAM or a halo covers are left out of the search.
The detailed placer then sees only the cells the search could not place, with every other cell locked.
``eco.rpt`` gives the largest legalization move of a new or resized cell, measured from its nearest open row site, and of any other cell.

The first version took the nearest row site even inside an SRAM's halo, searched with one and two times the reach, and left every changed cell free in the detailed placement that followed.
Replaying the first ECO pass of that version on the route database (187 changed cells, outside the flow) left two ``sg13g2_buf_8``, which the repair had put over SRAMs, without a place; the placer took them 237.8 and 195.4 um away and moved four cells that the search had placed, by up to 115.1 um.
Searching up to eight times the reach did not place them either, since every row within reach lay in the halos beside them.
With open rows only and the placed cells locked (commit 88bfdde), the same replay placed all 187 cells; the largest move was 15.12 um for a new cell and 5.76 um for a shifted one, and ``check_placement`` passed.

The own check ``eco_moves`` (commit 1bb9fb6) fails when a cell of the routed database ends more than 40 um from its place, when a legalization move in ``eco.rpt`` exceeds 40 um, or when that line is missing.
Its self-test, in ``make ci``, has six cases; ``far_register`` carries the move of ``dout_q[3]`` above.

Layouts
-------

All the layouts below start from the route database of the build of commit 59e8764, whose stage inputs up to the route are those of the commits below; only the eco stage and what follows it ran again.

The eco stage of commit 42a7333 stopped at the first antenna buffer: ``insert_buffer`` names its buffer with the given name and a number and leaves it where asked, so the lookup by the bare name found nothing. Commit 2420a98 dropped those lookups.

The eco stage of commit 2420a98 (excerpt of ``eco.rpt``):

.. code-block:: text

   ECO pass 0: 187 cells new or resized (7 drivers sized up), 578 decap cells removed, 1533 nets rerouted, setup WNS -0.709 ns, TNS -33.506 ns, hold WNS 0.027 ns, 0 core pins over slew or capacitance
   ECO pass 2: 6 cells new or resized (0 drivers sized up) (design repair stopped on RSZ-0074), 9 decap cells removed, 45 nets rerouted, setup WNS -0.002 ns, TNS -0.002 ns, hold WNS 0.040 ns, 0 core pins over slew or capacitance
   antenna round 4: 5 nets, 4 pins buffered on nets that a diode did not clear, 18 decap cells removed, 140 nets rerouted
   after the antenna rounds: setup WNS -0.407 ns, TNS -2.366 ns, hold WNS -0.066 ns, 17 core pins over slew or capacitance
   after ECO:          setup WNS -0.071 ns, TNS -0.071 ns, hold WNS -0.066 ns, 0 core pins over slew or capacitance (extracted; capacitance times 1.12 slow, 0.88 fast)
   largest legalization move: 15.12 um of a new or resized cell (fanout21606), 5.76 um of another cell (u_core.u_state_bank_3.staging[1]_reg), 0 cells without room within reach

The shifts make the passes reroute more nets than before (1,533 in the first pass against 337 on commit 59e8764), and the stage took 5,080 s against 3,431.
``eco_moves`` passed on it: 803 cells of the routed database moved, the farthest 7.20 um.
``signoff run --only slack,clocks`` on its views read the worst clock-pin slew at 78.3 ps (``u_core.g_lane[0].u_lane.s5_kp[2]_reg/CLK``), so nothing failed under the clock-slew row of the pending list, and setup +0.093 ns.
Hold failed: -0.037 ns at the fast corner on 8 endpoints, the worst ``u_core.u_profile_bank_1.staging[0]_reg/Q`` to profile bank 1's ``A_DIN[0]``, in every mode.
The last ECO pass had left hold at +0.040 ns and the antenna rounds' buffers and reroutes took it to -0.066 ns in the stage's own reading, which the closing repair did not look at.
Commit ada275e has the closing repair mend hold to the margin as well, and the loop ends only when setup, hold and the electrical limits are met.
That build was not run through the rest of the sign-off.

The eco stage of commit ada275e repeated that of commit 2420a98 line for line up to the first extraction after the antenna rounds, then mended hold:

.. code-block:: text

   closing repair 0: 17 core pins over, 1 drivers sized up, 0 slow gates buffered on failing setup paths, 61 hold buffers, 208 decap cells removed, 707 nets rerouted
   antenna round 5: 8 nets, 25 pins, 177 decap cells removed
   after the antenna rounds: setup WNS -0.053 ns, TNS -0.064 ns, hold WNS 0.036 ns, 0 core pins over slew or capacitance
   closing repair 1: 0 core pins over, 0 drivers sized up, 0 slow gates buffered on failing setup paths, 2 hold buffers, 5 decap cells removed, 30 nets rerouted
   after the antenna rounds: setup WNS -0.053 ns, TNS -0.071 ns, hold WNS 0.039 ns, 0 core pins over slew or capacitance
   closing repair: 0 core pins over, hold margin missed, no repair left
   after ECO:          setup WNS -0.053 ns, TNS -0.071 ns, hold WNS 0.039 ns, 0 core pins over slew or capacitance (extracted; capacitance times 1.12 slow, 0.88 fast)
   legalizations with every cell free 0, route retries 0
   largest legalization move: 26.64 um of a new or resized cell (hold21786), 7.68 um of another cell (clkbuf_1_0_0_u_core.u_profile_bank_1.u_sram.capture_clk), 0 cells without room within reach
   router markers 0, antenna nets 0

The stage ends 1 ps under its own hold margin of 0.040 ns (slack +0.039 ns in its reading, with the 0.05 ns hold uncertainty); the sign-off reads +0.061 ns.
The room search shifts clock buffers like any other cell: the largest shift of another cell was a clock buffer of profile bank 1's capture clock, 7.68 um.

Layout and sign-off
-------------------

``make signoff`` ran on commit ada275e; the stages before the eco stage were not run again, since their inputs are those of the build of commit 59e8764.
Stage times: eco 5,575 s, finish 36, GDS 95, views 95.

The sign-off command ended ``SIGNOFF PASS trc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record check among the passes.
The record was then written again with ``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,ir,goals`` on the same build (``runs/signoff.csv``: cell area, hold, IR margin, power, setup and wire length).
No ``--release`` run was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 59e8764
     - Commit ada275e
   * - setup WNS, slow, func (ns)
     - +0.086
     - +0.055 (``u_turnaround.busy_reg`` to state bank 6's ``A_ADDR[6]``)
   * - hold WNS, fast / slow (ns)
     - +0.058 / +0.099
     - +0.061 / +0.124
   * - worst clock-pin slew, typical (ps)
     - 165.8 (fails, one pin)
     - 78.4 (``u_core.g_lane[0].u_lane.s5_kp[2]_reg/CLK``)
   * - IR drop, VDD / VSS (mV), margin at 1.25 times
     - 3.61 / 4.77, 5.96
     - 3.61 / 4.76, 5.95
   * - cell area in the record (um2)
     - 871,300
     - 872,608
   * - wire length (um)
     - 4.00e6
     - 4.00e6
   * - DRC, LVS, antenna
     - clean
     - clean
   * - eco_moves: farthest cell of the routed database, largest legalization move (um)
     - 409.62, no line (fails)
     - 10.08, 26.64 (passes)
   * - own check antenna
     - pass, 18 markers standing
     - pass, the same 18 markers on the same two gates (201.0 and 200.2)
   * - virus over sustained power (own check)
     - 1.072
     - 1.071
   * - decap before the eco stage / after it / final (nF)
     - 1.809 / 1.722 / 1.795
     - 1.809 / 1.739 / 1.794

Of the own checks all passed but power (1.071).
Port skew 0.027 ns (ADC) and 0.016 ns (detector) at the slow corner; scan, BIST with both SDF files (fault reported against SRAM 5, word 44), topmetal and the constraints check passed.
Every self-test after the own checks passed (scan, power, ports, floorplan, IR, topmetal, antenna and BIST); the eco_moves self-test passed in ``make ci`` on a clean clone of commit ec252eb.

Not run or not shown
--------------------

- No build from an empty ``build/``: the eco stage and the stages after it ran on the route database of the build of commit 59e8764, whose stage inputs up to the route are unchanged since.
- The antenna rounds' diodes are placed by ``repair_antennas`` itself and are not new cells of the room search; ``eco_moves`` does not follow them, and the strict antenna check and ``check_antennas`` judge them.
- The room search's shifts were not timed on their own; the stage's extractions and the sign-off read them with everything else.
