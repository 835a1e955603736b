Ring spacing and SRAM pin antennas
==================================

The GDS of commit 970e52a broke two of the kit's rules that the sign-off command does not show.
The core ring's two TopMetal2 sides ran 2 um apart, and one SRAM input reached an antenna ratio of 242 on Metal3 against 200 once the metal and gates inside the SRAM were counted.
Both are mended, each has an own check on the final GDS, and the chip was laid out again from an empty ``build/``.

TopMetal2 ring sides
--------------------

The ring's TopMetal2 sides (north and south) were two 7 um lines 2 um apart along the whole core.
TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um.
The kit's deck writes this rule as a separation between TopMetal2 and its wide part with shielded edges, and since every wide line also lies on the first layer, two wide lines side by side are never reported there.
On a layout of two 7 um lines 2 um apart, the kit's ``topmetal2`` table with its recommended rules passed.

We made the TopMetal2 sides 5.5 um wide and 5 um apart (commit 34223f5), so they still end 18 um outside the core, as the TopMetal1 sides do, and 2 um clear of the pad cells.
The new own check ``topmetal`` (commit 3da9d90) takes the same separation without shielding, with the values of the kit's rule table.
It ran on the power grid stage's DEF streamed to GDS (pads from their LEF, SRAMs left out):

.. list-table::
   :header-rows: 1

   * - Grid
     - TM2.bR markers
   * - commit 970e52a
     - (1070.16, 330.20) and (1070.16, 2209.96) um, one edge pair each way
   * - commit 34223f5
     - none

SRAM pin antennas
-----------------

The router's antenna check reads an SRAM pin's antenna figures from the LEF.
It sees neither the SRAM's own wire, which takes up to 41% of the limit on an input, nor that an SRAM output's driver joins the net only at the pin, so a gate that the SRAM drives collects every lower layer of the route until then.
The kit's antenna deck as it is distributed counts any diffusion on the net from Metal1 on, so it passes most such nets as well; it was not run on these layouts.
Read strictly, with a driver or diode counted for a layer only once the metal up to that layer joins it, state bank 3's ``A_ADDR[6]`` stood at 242 on Metal3 in the GDS of commit 970e52a (that layout was not rebuilt here).
A new route moves such faults to other nets.

Before global routing the flow now puts an ``sg13g2_antennanp`` just outside the SRAM's edge at every signal input, and one at every standard-cell input that an SRAM output drives, then legalizes (commit ae9c5a1).
On this layout that is 2,544 SRAM inputs and 576 gates.
The new own check ``antenna`` (commit d322df6) runs the kit's antenna deck on the final GDS in a copy made strict in that way.
Because the strict reading counts no driver on a layer that only a higher metal joins, a metal ratio from 200 to 220 may stand; those markers are listed, and every other marker fails (commit 4557148).

.. list-table::
   :header-rows: 1

   * - GDS
     - Markers failing
     - Markers standing (200 to 220)
   * - route stage of commit d322df6, before the eco stage's antenna rounds
     - 803
     - 274
   * - final layout of commit d322df6
     - 0
     - 18, on two gates: 201.0 on Metal3 inside state bank 1's SRAM (pins ``A_DIN[35]``, ``A_BIST_DIN[35]`` and ``A_BM[36]`` lie there), 200.2 on Metal4 at ``zone_port_68``
   * - final layout of commit 59e8764
     - 0
     - 18, on the same two gates at 201.0 and 200.2

Global route with the diodes, against the build of commit d8bd686:

.. code-block:: text

   macro pin diodes: 2544 beside SRAM inputs, 576 beside gates that SRAMs drive
   after repair:       setup WNS -0.125 ns, TNS -0.905 ns, hold WNS -0.158 ns (global route parasitics)
   (commit d8bd686:    setup WNS -0.325 ns, TNS -2.466 ns, hold WNS -0.136 ns)

Closing repair after the antenna rounds
---------------------------------------

The eco stage's closing repair read the parasitics of the last ECO pass, from before the antenna rounds.
On the layout of commit d322df6 the first antenna round gave 103 nets 408 diodes, and the repair found nothing to do, while the extraction after it read -0.255 ns and 12 core pins over slew or capacitance.
The worst path ran through a ``sg13g2_buf_1`` driving 0.39 pF on state bank 0's check-stage net, which the rounds had given 10 diodes and a new route (slew 2.47 ns, 1.78 ns of delay).

Commit 0a5668d made the repair read a fresh extraction. It sized one driver and buffered two slow gates, and the stage ended at -0.055 ns with 1 core pin over, but its reroutes left one net at 200.45 against 200 in ``check_antennas``, which the sign-off's antenna check reads.
That build was stopped before its sign-off.
Commit 0256c4f repeats antenna rounds, an extraction and the repair up to three times, and ends on rounds and an extraction.

The eco stage of commit 0256c4f:

.. code-block:: text

   antenna round 0: 103 nets, 408 pins, 3633 decap cells removed
   antenna round 3: 1 nets, 6 pins, 63 decap cells removed
   after the antenna rounds: setup WNS -0.255 ns, TNS -1.475 ns, hold WNS 0.038 ns, 12 core pins over slew or capacitance
   closing repair 0: 12 core pins over, 1 drivers sized up, 2 slow gates buffered on failing setup paths, 50 decap cells removed, 10 nets rerouted
   antenna round 5: 1 nets, 4 pins, 28 decap cells removed
   after the antenna rounds: setup WNS -0.055 ns, TNS -0.055 ns, hold WNS 0.038 ns, 1 core pins over slew or capacitance
   closing repair 1: 1 core pins over, 0 drivers sized up, 0 slow gates buffered on failing setup paths, 0 decap cells removed, 0 nets rerouted
   after ECO:          setup WNS -0.055 ns, TNS -0.055 ns, hold WNS 0.038 ns, 1 core pins over slew or capacitance
   router markers 0, antenna nets 0

The pin left over is the Q of state bank 0's ``read_pending`` register at 0.30 pF against 0.30 pF, which the repair does not size, since it sizes only buffers and inverters; the sign-off's electrical check passed.

Layout and sign-off
-------------------

``make signoff`` ran on commit 59e8764, whose stage inputs are those of commits ae9c5a1 (up to global route) and 0256c4f (eco stage on); ``build/`` was begun empty earlier in the same series, and every stage ran again whenever its inputs changed.
Stage times: synthesis 20 s, floorplan 9, power grid 4, placement 94, clock trees 111, global route 347, detailed route 831, eco 3,431, finish 30, GDS 92, views 70.

The sign-off command ended ``SIGNOFF FAIL trc_chip (not signed off): 28 passed; failed: clocks, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit d8bd686
     - Commit 59e8764
   * - setup WNS, slow, func (ns)
     - +0.149
     - +0.086 (``u_turnaround.busy_reg`` to state bank 6's ``A_WEN``)
   * - hold WNS, fast / slow (ns)
     - +0.056 / +0.037
     - +0.058 / +0.099
   * - IR drop, VDD / VSS (mV), margin at 1.25 times
     - 3.67 / 4.51, 5.64
     - 3.61 / 4.77, 5.96
   * - worst clock-pin slew, typical (ps)
     - 86.7
     - 165.8 (fails, one pin)
   * - cell area in the record (um2)
     - 851,300
     - 871,300
   * - wire length (um)
     - 3.93e6
     - 4.00e6
   * - DRC, LVS, antenna
     - clean
     - clean
   * - own checks topmetal and antenna
     - (not run)
     - pass; antenna with 18 markers standing
   * - virus over sustained power (own check)
     - 1.071
     - 1.072

The clocks check failed on one pin: ``u_core.u_state_bank_0.u_sram.dout_q[3]_reg/CLK`` at 165.8 ps against 150 ps at the typical corner, in func, bist and shift.
The register was at (593.28, 786.24) beside its leaf's other loads in the route database, and at (714.72, 563.22), sized to ``sg13g2_sdfrbpq_2``, in the eco database, about 250 um from the leaf buffer at (635.04, 808.92).
The legalizations of the first two ECO passes, with the unchanged cells locked and the rows full of decaps, moved single cells by up to 598 and 410 um; which step moved this register was not traced, and the layout was not run again.
The miss stands in the pending list.
The record check failed on cell area (+2.3%, the 3,120 diodes and the antenna rounds' cells) and the IR margin (+5.7%); the figures were written with ``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,ir,goals`` on the same build.
No ``--release`` run was made.

Of the own checks all passed but power (1.072), and every self-test passed.

Not run or not shown
--------------------

- The strict antenna reading and the TopMetal2 check were not run on the GDS of commit 970e52a; its figures stand as reported with it, and the TopMetal2 check was shown on that commit's power grid only.
- The kit's antenna deck as distributed was not run on these layouts.
- No second build from an empty ``build/``, and no repeat of the eco stage on the same routed database.
- The two gates standing at 201.0 and 200.2 were not given diodes.
