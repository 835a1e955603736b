Clock slew at global route and the eco at state bank 0's corner
===============================================================

The RTL is that of commit 1141e16 throughout.
This run answers the open items of the sign-off of commit ad4d50f (run record "Sign-off with the clock repair and the scaled eco"): clock-pin slew, three SRAM data pins over the slew limit, two nets over the antenna ratio, and the port-register skew of the own ports check.

What changed
------------

- Global route (commits 663375a and fcf8398). The clock-pin slew repair of the clock-tree stage runs again on the global route's estimates, before timing repair, in up to three incremental rounds. A probe on the global route of commit ab27613 read 0.386 ns of slow-corner slew at ``u_core.u_state_bank_6.u_collar.sram_bist_men_reg/CLK``, where placement estimates had given 0.094 ns and the sign-off then measured 337.5 ps at the typical corner. The collar registers' leaf nets pass around their SRAM, which the placement estimate does not see. The detailed placer must have run in the session before ``insert_buffer``, which otherwise stopped on signal 8 in ``dpl::Opendp::pointOffMacro``.
- Port registers (commit 663375a). The first registers behind ``adc_data``, ``adc_frame`` and ``spi_mosi`` and the last ones in front of ``det_data`` and ``spi_miso`` get no slew buffer in either stage. A buffer on part of a group had spread the ADC and detector registers' clock arrivals by 0.40 ns. On the tree of commit d35277f, which had no slew buffers, these pins read at most 93 ps at the typical corner in the sign-off.
- Eco stage (commits 663375a and 63b4200). The pass loop counted the 26 output pads, whose pins carry the board's 10 pF, as slew and capacitance violations, so it always ran all three passes. It now counts core pins only, from the timer's violator report. The three ``sg13g2_buf_2`` repeaters on state bank 2's ``A_DIN[42]`` to ``A_DIN[44]`` sit 420 um from their pins on the far side of the macro and were left by ``repair_design``. After repair, any buffer or inverter still driving a pin over its limit is sized up to ``sg13g2_buf_8`` or ``sg13g2_inv_8``. On the extraction of commit ad4d50f a trial session took those pins from 0.78 to 0.29 ns. The antenna rounds go from 3 to 5, and they stop at the first round with no net left.
- Eco stage (commit 3d5ca11), after the first eco run below. Nets named in the router's markers lose their wires and are routed again, up to 2 times. A net that is still over the antenna ratio after a round's diode gets a ``sg13g2_buf_4`` beside each violating pin in the next round. Drivers are sized up from the violations read on the extraction before repair as well as after it.

Build
-----

``make signoff`` started on a checkout of commit 63b4200 with ``build/`` empty.
Synthesis and placement gave the netlist and database of commit d35277f byte for byte (29,994 cells with pads and macros, 27,466 without buffers and ties; cell area 691,199 um2, utilization 42.5%).
The stages through detailed routing ran on that commit, and the eco stage on commit 3d5ca11. The two commits differ only in ``flow/eco.tcl`` and the eco stage's settings, so the earlier stages' input stamps matched and make did not run them again.
An earlier build, begun empty on commit fcf8398 (the same inputs to every stage before the eco), gave the same detailed route byte for byte.
The clock-tree stage ran in 132 s, global route in 369 s on 8 threads and detailed routing in 1,156 s on 12 threads.

.. code-block:: text

   clock repair: 4 buffers for fanout, 364 for pin slew; worst clock-pin slew 0.198 ns (slow, estimated), 12 pins over 0.10 ns, 35 port-register clock pins left out
   after global route: setup WNS -0.516 ns, TNS -14.884 ns, hold WNS -0.410 ns (global route parasitics)
   after repair:       setup WNS -0.038 ns, TNS -0.053 ns, hold WNS -0.045 ns (global route parasitics)
   clock repair: 44 buffers for pin slew; worst clock-pin slew 0.161 ns (slow), 14 pins over 0.10 ns (global route parasitics)
   overflowing edges 0

.. code-block:: text

   detailed route iteration   0       1       2      3    4    5
   markers                    25,282  11,026  9,760  422  68   0

The 12 pins over 0.10 ns after the clock-tree stage and the 14 after global route are all port registers (``u_capture.data_q`` and ``u_output.det_data``), which both stages leave alone. On the global route the worst of them, ``det_data[17]``, read 0.215 ns; its leaf net is the same as in the tree of commit d35277f, whose sign-off read 93 ps at the typical corner there.
Against commit ab27613 the clock-tree stage put in 364 slew buffers instead of 382, and global route after repair read -0.038 / -0.053 / hold -0.045 ns instead of -0.018 / -0.025 / -0.028 ns.

First eco run
-------------

The eco stage of commit 63b4200 ran on the same route and failed:

.. code-block:: text

   after routing:      setup WNS -2.078 ns, TNS -52.762 ns, hold WNS -0.025 ns, 32 core pins over slew or capacitance
   ECO pass 0: 548 cells new or resized (0 drivers sized up), 5405 decap cells removed, 1385 nets rerouted, setup WNS -1.524 ns, TNS -15.595 ns, hold WNS 0.033 ns, 4 core pins over slew or capacitance
   ECO pass 1: 63 cells new or resized (0 drivers sized up), 409 decap cells removed, 157 nets rerouted, setup WNS -0.130 ns, TNS -0.130 ns, hold WNS -0.019 ns, 4 core pins over slew or capacitance
   ECO pass 2: 30 cells new or resized (0 drivers sized up), 181 decap cells removed, 76 nets rerouted, setup WNS -0.005 ns, TNS -0.005 ns, hold WNS 0.038 ns, 4 core pins over slew or capacitance
   antenna round 0: 137 nets, 466 pins, 3699 decap cells removed
   antenna round 1: 18 nets, 66 pins, 238 decap cells removed
   antenna round 2: 1 nets, 1 pins, 0 decap cells removed
   antenna round 3: 1 nets, 1 pins, 0 decap cells removed
   antenna round 4: 1 nets, 1 pins, 0 decap cells removed
   after ECO:          setup WNS -0.025 ns, TNS -0.073 ns, hold WNS 0.024 ns, 4 core pins over slew or capacitance
   router markers 108, antenna nets 1

- The 32 core pins after routing are the test-mode inputs of the reset multiplexers, which the first pass repairs with the case analysis lifted. The 4 left are state bank 2's ``A_DIN[42]``, ``[43]``, ``[45]`` and ``[46]``. No driver was sized, because the nets that ``repair_design`` touches read as unloaded after it. On the stage's final database and extraction, a trial session that sized the drivers of the violations read on the extraction brought all four under the limit.
- The incremental route of pass 0 stopped after its ten iterations with 54 markers (93 shorts and 15 spacing faults at the end of the stage), all within 40 um of the south-east corner of state bank 0 at (1342, 661) um, where the control band's nets turn around the macro. Every later route inherited them.
- ``net21020``, which ends on the hold delay cell ``hold19080`` (0.109 um2 of gate), stayed at a ratio of 217 to 219 on Metal2 through rounds 2 to 4, each of which inserted one diode.

A probe on that final database took the wires off the 52 nets named in its markers and routed them again on 3 threads. It still had 76 markers at its sixth iteration, when it was stopped, so rerouting the marker nets alone does not clear that corner.

Second eco run
--------------

The eco stage of commit 3d5ca11 ran on the same route.

.. code-block:: text

   after routing:      setup WNS -2.078 ns, TNS -52.762 ns, hold WNS -0.025 ns, 32 core pins over slew or capacitance (extracted; capacitance times 1.12 slow, 0.88 fast)
   tie cells at SRAM pins: 11 moved, 15 decap cells removed, 1 nets rerouted, 11 still farther than 30 um
   ECO pass 0: 548 cells new or resized (2 drivers sized up), 5411 decap cells removed, 1385 nets rerouted, setup WNS -1.857 ns, TNS -19.554 ns, hold WNS 0.035 ns, 2 core pins over slew or capacitance
   ECO pass 1: 67 cells new or resized (2 drivers sized up), 428 decap cells removed, 170 nets rerouted, setup WNS -0.163 ns, TNS -0.592 ns, hold WNS 0.033 ns, 3 core pins over slew or capacitance
   ECO pass 2: 18 cells new or resized (3 drivers sized up), 75 decap cells removed, 52 nets rerouted, setup WNS -0.170 ns, TNS -0.170 ns, hold WNS 0.039 ns, 1 core pins over slew or capacitance
   antenna round 0: 129 nets, 443 pins, 3635 decap cells removed
   antenna round 1: 10 nets, 4 pins buffered on nets that a diode did not clear, 19 decap cells removed, 7 nets rerouted
   antenna round 2: 7 nets, 12 pins buffered on nets that a diode did not clear, 61 decap cells removed, 19 nets rerouted
   antenna round 3: 1 nets, 1 pins buffered on nets that a diode did not clear, 5 decap cells removed, 2 nets rerouted
   after ECO:          setup WNS -0.157 ns, TNS -0.260 ns, hold WNS 0.020 ns, 1 core pins over slew or capacitance (extracted; capacitance times 1.12 slow, 0.88 fast)
   legalizations with every cell free 0, route retries 8
   router markers 1, antenna nets 0

- Sizing from the violations read before repair took effect: the passes sized 2, 2 and 3 drivers, and the core pins over slew or capacitance went from 32 to 1 (the first eco run kept 4). Which pin is left was not read.
- Every incremental route of the three passes ended with no marker. The route after antenna round 0 ended with one short on Metal5 between ``fanout_tree_335_net`` and ``fanout_tree_4181_net`` at (1344.3, 664.0) um, beside the same corner of state bank 0, and each of the two retries, which routed those two nets again, ended with the same short. Each later round's route kept it.
- The antenna rounds went from 129 nets to 10, 7 and 1. A round that finds a net left by the round before buffers those nets only and leaves the others to the next round. The buffers cleared the nets that diodes had not: 4, 12 and 1 pins were buffered in rounds 1 to 3, and the flow's check found no antenna net after round 3. In round 3 the one net left was the input of a buffer placed in round 2, which a second buffer cleared.
- Setup ended at -0.157 ns (TNS -0.260 ns) on the scaled extraction, against -0.025 ns in the first eco run, and hold at +0.020 ns. The paths were not read.
- The stage therefore failed on its marker count, and nothing after it ran: no fill, GDS, views, sign-off or own checks exist for commits 663375a to 3d5ca11.

Diagnosis and next steps
------------------------

Both eco runs of this route stall at the south-east corner of state bank 0, between the SRAM's east edge at x = 1341.76 um and its south edge at y = 661.5 um, where the control band's nets turn north around the macro and the SRAM's Metal5 straps leave few tracks. The route of commit ab27613, without the global route's clock buffers, went through three eco passes and three antenna rounds there with no marker.
We have not yet read which of the 44 new clock buffers, or which eco cells, sit at that corner. The next run should keep new cells out of that corner (a placement blockage beside the macro's corner for the eco's legalization) or route the eco's changed nets with the corner's neighbours taken up as well, and judge the change on this route before a full rebuild.

Not run
-------

- The sign-off command, the own checks, fill, GDS and views on any commit from 663375a on.
- The sign-off's clock-pin slew, port-register skew and electrical figures for the new clock and eco repairs, so the rows of the pending list still carry the figures of commit ad4d50f.
- A build begun empty on commit 3d5ca11 itself. Its stages before the eco have the same inputs as on commit 63b4200 and fcf8398, whose two builds gave the same route byte for byte.
