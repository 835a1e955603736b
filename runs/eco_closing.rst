Eco margins, closing repair and their sign-off
==============================================

The RTL is that of commit 1141e16 throughout.
This run takes the eco stage past the router markers at the south-east corner of state bank 0, which stopped both eco runs of the record "Clock slew at global route and the eco at state bank 0's corner", and runs the sign-off on what it gives.

What changed
------------

- Eco margins (commit 63f56cc). ``repair_design`` in the eco passes uses 20% slew and 10% capacitance margins instead of the 60% and 20% of placement, because the parasitics are extracted. With the old margins, the first pass found 404 slew violations and rebuilt 135 nets, and each of those nets read as unloaded until the next extraction. Setup repair aims 0.10 ns above zero, because the nets that a pass makes are timed without wire: on the route of commit 3d5ca11 the resizer ended its passes at -0.028, -0.030 and +0.005 ns, and the extraction after them read -1.857, -0.163 and -0.170 ns.
- Buffer removal (commit f8ff3df). Setup repair runs with ``-skip_buffer_removal``, because the slew estimate of the unbuffer move crashed the resizer (signal 11 in ``Resizer::stitchTrees``, under ``UnbufferMove::doMove``) in the second pass of commit 63f56cc's eco stage.
- RSZ-0074 (commit 66f9f04). The resizer buffers a net along its global route and stops with RSZ-0074 when that route does not reach every pin. It stopped the third pass of commit f8ff3df on a lane net whose route reached 1 of its 4 pins. A resizer step that stops this way now ends there, the pass goes on with the changes made so far, and the report names the step. Any other error still stops the stage.
- Closing repair (commits 63f56cc and 63f2ca3). After the antenna rounds, drivers still over their slew or capacitance limit are sized up in place, and on the 20 worst failing setup paths each gate other than a buffer or inverter whose output slew exceeds 0.6 ns gets a ``sg13g2_buf_4`` beside it, driving all its loads. Setup repair had not buffered these drivers (RSZ-0075, ``makeBufferedNet failed``).
- Antenna buffer (commit 63f2ca3). ``ANTENNA_BUFFER`` is ``sg13g2_buf_8`` (0.725 um2 of gate) instead of ``sg13g2_buf_4`` (0.315 um2). In the eco of commit 66f9f04, ``net13582`` went through rounds 3 and 4 with a ``sg13g2_buf_4`` in front of its pins each time, and the buffers' inputs took over the long Metal3 wire at a ratio of 296 against 200.

Build
-----

``make signoff`` started on a checkout of commit d020363 with ``build/`` empty and ran synthesis through detailed routing there.
The detailed route was byte for byte that of the build begun empty on commit 63b4200 in the earlier record, with 0 markers after 1,381 s on 12 threads, and synthesis and placement again gave the databases of commit d35277f.
The eco stage and everything after it ran on commit 66f9f04 in that build.
The same route, in the build begun empty on commit 63b4200, then took the eco stage and everything after it on commit 63f2ca3, with the checkout moved to commit eab4217 (pending list only) before the sign-off stage.
Every commit from 63b4200 to eab4217 leaves the inputs of the stages before the eco unchanged, so make did not run them again.
Commit 63f56cc's eco stopped on the crash above, and commit f8ff3df's on RSZ-0074. Neither left a database.

Eco of commit 66f9f04
---------------------

.. code-block:: text

   after routing:      setup WNS -2.078 ns, TNS -52.762 ns, hold WNS -0.025 ns, 32 core pins over slew or capacitance (extracted; capacitance times 1.12 slow, 0.88 fast)
   ECO pass 0: 177 cells new or resized (4 drivers sized up), 1835 decap cells removed, 343 nets rerouted, setup WNS -1.890 ns, TNS -29.954 ns, hold WNS 0.037 ns, 0 core pins over slew or capacitance
   ECO pass 1: 23 cells new or resized (0 drivers sized up), 197 decap cells removed, 51 nets rerouted, setup WNS -0.178 ns, TNS -0.619 ns, hold WNS 0.040 ns, 0 core pins over slew or capacitance
   ECO pass 2: 12 cells new or resized (0 drivers sized up) (design repair stopped on RSZ-0074), 77 decap cells removed, 37 nets rerouted, setup WNS -0.155 ns, TNS -0.241 ns, hold WNS 0.038 ns, 0 core pins over slew or capacitance
   antenna round 0: 111 nets, 384 pins, 3657 decap cells removed
   antenna round 1: 9 nets, 6 pins buffered on nets that a diode did not clear, 8 decap cells removed, 11 nets rerouted
   antenna round 2: 4 nets, 6 pins buffered on nets that a diode did not clear, 26 decap cells removed, 10 nets rerouted
   antenna round 3: 1 nets, 2 pins buffered on nets that a diode did not clear, 13 decap cells removed, 3 nets rerouted
   antenna round 4: 1 nets, 2 pins buffered on nets that a diode did not clear, 4 decap cells removed, 3 nets rerouted
   closing sizing: none needed
   after ECO:          setup WNS -0.198 ns, TNS -0.243 ns, hold WNS 0.035 ns, 0 core pins over slew or capacitance (extracted; capacitance times 1.12 slow, 0.88 fast)
   legalizations with every cell free 0, route retries 0
   router markers 0, antenna nets 1

Every route of the stage ended with no marker, so the corner of state bank 0 needed no retry.
The first pass rebuilt 343 nets instead of 1,385, and the passes left no core pin over its limit.
The stage took 2,837 s.

The sign-off command (version 1.6d, with the rows of commit 66f9f04) ended in SIGNOFF FAIL with 24 checks passing:

.. code-block:: text

   FAIL  slack        61 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.12411 ns (at least 0), u_core.u_turnaround.busy_reg/Q to u_core.u_state_bank_6.u_sram.u_macro/A_WEN; 1 of 13709 endpoints miss
   FAIL  clocks       27 of 28 items passed
           fail pending/*: nothing fails under the pending row trc_chip:clocks: remove the row
   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row trc_chip:electrical: remove the row
   OPEN  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net13582 on Metal3 at antenna_buffer_1522264/A (ratio 296.36, at most 200.00)

- Clock-pin slew and the electrical limits pass: the worst clock pin reads 112.2 ps at the typical corner against 150 ps (337.5 ps in the sign-off of commit ad4d50f), and state bank 2's data pins are under the slew limit. Their rows had nothing left under them.
- The one setup miss, in func and bist, is the path from the turnaround sequencer's ``busy_reg`` to state bank 6's ``A_WEN``. It passes a ``sg13g2_nand3b_1`` that drives 65 fF with 0.91 ns of slew and 1.02 ns of delay, and the capture clock at the SRAM arrives 0.6 ns before the sequencer's gated clock. The setup repair of every pass reported ``makeBufferedNet failed`` for that gate.
- Hold passed in every mode (+0.048 ns at the fast corner), and DRC, LVS, routing, IR (3.98 mV) and the other checks passed.
- Own checks on the same build: scan, xprop, ports, latency, bist, gating, utilization and ir_record pass. The ports check, which failed on commit ad4d50f with 0.40 ns of skew, reads 0.064 ns at the ADC registers and 0.060 ns at the detector registers (slow). Power fails at 1.069 (50.10 against 46.89 mW).

Eco of commit 63f2ca3
---------------------

.. code-block:: text

   antenna round 0: 111 nets, 384 pins, 3657 decap cells removed
   antenna round 1: 9 nets, 6 pins buffered on nets that a diode did not clear, 14 decap cells removed, 11 nets rerouted
   antenna round 2: 4 nets, 6 pins buffered on nets that a diode did not clear, 27 decap cells removed, 10 nets rerouted
   antenna round 3: 1 nets, 7 pins, 81 decap cells removed
   closing repair: 0 core pins over, 0 drivers sized up, 3 slow gates buffered on failing setup paths, 22 decap cells removed, 6 nets rerouted
   after ECO:          setup WNS -0.044 ns, TNS -0.044 ns, hold WNS 0.035 ns, 0 core pins over slew or capacitance (extracted; capacitance times 1.12 slow, 0.88 fast)
   legalizations with every cell free 0, route retries 0
   router markers 0, antenna nets 0

The passes are those of commit 66f9f04 line for line.
With ``sg13g2_buf_8`` as the antenna buffer, ``net13582`` cleared in round 2, and the net that round 3 found took a diode and cleared.
The closing repair buffered the ``sg13g2_nand3b_1`` of state bank 6's ``A_WEN`` path and two ``sg13g2_nand4_1`` on the paths into state bank 4's collar ``fail_address`` registers (0.96 ns and 0.69 ns of slew).
The stage's worst path is left at -0.044 ns on its own extraction, into ``u_core.u_dispatch.sample_valid[0]_reg``. The sign-off of commit 66f9f04 read that endpoint as met while the stage read it at -0.05 ns; the stage's timing reads 0.07 ns below the sign-off's on the A_WEN path as well.
The stage took 2,997 s.

The sign-off command (version 1.6d) on this build, with the pending rows of commit eab4217, ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS trc_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

- Setup +0.121 ns at the slow corner in func and bist, hold +0.048 ns at the fast corner, every mode. Clock-pin slew, electrical, antenna (no net over the ratio), DRC, LVS, routing and the static IR drop (3.98 mV, 4.98 mV at 1.25 times the virus power against 24 mV) pass.
- Own checks (flow/signoff.sh after the sign-off, and side by side on the same build): scan, xprop, ports (0.064 and 0.060 ns of skew, slow), latency, utilization, ir_record, bist (405 s for 12,937 cycles, the fault reported against its SRAM in 414 s) and gating (318 gates, 92.0% of flop clock pins) pass. Power fails at 1.069 (50.11 against 46.89 mW), listed in pending with the pad-limited utilization.
- ``runs/signoff.csv`` holds the figures that this run wrote with ``--record`` (commit f2c00d3). ``signoff run signoff/trc_chip.toml --release`` on the same build, with the checkout at commit f2c00d3, ended in SIGNOFF PASS (29 passed). A first ``--release`` run, before that file was committed, failed its record check only, on the IR margin recorded from commit ad4d50f (5.09 against 4.98 mV).

Not run or not read
-------------------

- A build begun empty on the commit of the figures and finished. The stages before the eco ran on commits d020363 and 63b4200 with the same inputs. A build begun empty on commit eab4217 had reached its sign-off stage when these records were written; its result is not part of them. That build finished later, and the record "Release 1.0: clean builds of one commit" gives its result.
- The cause of RSZ-0074 on that lane net was not found; the stage goes on without the rest of that pass's design repair.
- Why the corner of state bank 0 routed clean here was not studied. The passes rebuilt fewer nets, and the closing repair reroutes 6.
