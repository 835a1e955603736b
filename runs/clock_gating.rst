Clock gating and the first sign-off's RTL fixes
===============================================

Until commit 762c15a the only clock gate sat in front of the ``det_data`` registers, and every other register with an enable was clocked each cycle through a hold multiplexer.
Commit 7042c8c puts one ``trc_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``) on each enable of a register group of about 8 bits or more.
A gate opens exactly in the cycles in which the register loaded before, so behaviour at the ports is unchanged, and the asynchronous resets still reach the flops.
Data registers of the lane stages are clocked on their valid and hold stale data between samples, which no output reads, because every consumer is qualified by the same valid.

The same commit makes three changes named by the record "First full sign-off":

- The register file registers the OR of the ten SRAM done flags, and the selected SRAM read word beside it, before they load the 64-bit staging word. The done path from profile SRAM 0 no longer drives the staging word's select, and an indirect access ends one cycle later, which SPI cannot see.
- The ``clk`` reset synchronizer keeps one second-stage copy for each lane, each SRAM bank, the velocity loop, dispatch with the FIFO read side, deskew, the output packer and the control band (17 copies, marked ``keep``). The instance is still ``u_core.u_reset_sync_clk``.
- The lane's frequency-word register is marked ``keep``, and the synthesized netlist has 16 ``frequency`` registers in each lane.

Gates in the synthesized netlist
--------------------------------

``tests/gating/share.sh`` follows each flop's clock pin past buffers and inverters to a clock gate, and fails on a gate that clocks no flop.
On the netlist of ``make synth`` at commit 7042c8c it prints a line per gate and ends with::

    gates 307, flops 5762, behind a gate 5141 (89.2%)
    GATING PASS

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flops behind them
   * - lanes (2)
     - 48
     - 1,564
   * - deskew release FIFOs
     - 176
     - 1,800
   * - state SRAM banks (8)
     - 40
     - 1,024
   * - sample FIFO words
     - 16
     - 208
   * - register file
     - 8
     - 183
   * - profile SRAM banks (2)
     - 6
     - 128
   * - tach model
     - 5
     - 109
   * - SPI held and read words
     - 2
     - 41
   * - output packer
     - 2
     - 28
   * - velocity loop
     - 1
     - 24
   * - turnaround
     - 2
     - 18
   * - dispatch
     - 1
     - 14

All 307 gates reach the netlist, so ``sg13g2_slgcp_1`` on the synthesis dont_use list stops only ABC and the flop mapper from choosing it, not the instances in the wrapper.
The ungated flops are counters, valid and strobe registers, the lane frequency words, the velocity loop's error registers and frequency word, the BIST controller and the capture registers at the ADC pads.

Synthesis before and after
--------------------------

``make synth`` cell report, slow corner Liberty areas without SRAMs and pads:

.. list-table::
   :header-rows: 1

   * - Group
     - 762c15a cells
     - 762c15a area (um2)
     - 7042c8c cells
     - 7042c8c area (um2)
   * - flops
     - 5,542
     - 271,000.0
     - 5,762
     - 282,000.0
   * - clock gates
     - 1
     - 30.8
     - 307
     - 9,470.0
   * - logic
     - 26,745
     - 243,694.3
     - 19,552
     - 179,292.7
   * - buffers
     - 10,221
     - 83,361.3
     - 2,331
     - 18,549.4
   * - total
     - 42,592
     - 598,101.0
     - 28,035
     - 489,326.7

The hold multiplexers of the gated flops are gone, and with them most of the buffers that drove their selects.
The 220 extra flops are the 64-bit read word and done flag of the register file, the 16 reset copies, and registers that synthesis had merged across lanes and across SRAM banks (43 in lane 1, 10 in each bank), which now differ by clock or reset.

Checks run
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench`` (commit 7042c8c)
     - design and bench pass, 17 of 17 bench items, ``bench_retimed_msps`` 200.81 as before
   * - ``tests/latency/run.sh`` (RTL, commit 7042c8c)
     - pass, 4 cycles from a timing error to the lanes (budget 7), 9 from a tach edge (budget 9)
   * - ``tests/gating/selftest.sh``
     - pass, the idle gate and the netlist without flops fail as they must
   * - ``signoff run --only lock,design,bench,coverage,mutants`` (commit 7042c8c)
     - design, bench and coverage pass; mutants fail with 24 of 30 caught over all modules (bar 26) and 17 of 20 in control logic (bar 14)

The edited RTL changes the mutant draw, so the figures are not comparable one for one with the 27 of 30 of the record "Mutant runs".
The survivors over all modules are::

    survivor 2:  rtl/trc_sram_state.sv:45: u_core.u_state_bank_5.u_sram.read_pending is never reset
    survivor 3:  rtl/trc_mbist_collar.sv:32: the value after 'end else if (mismatch && !fail) begin' stuck at 0
    survivor 4:  rtl/trc_velocity_loop.sv:101: '!clear' stuck at 0, in the logic of u_core.u_velocity_loop.frequency_word
    survivor 14: rtl/trc_clock_gate.sv:9: ... test_enable stuck at 1 at pin SCE of u_core.g_lane[1].u_lane.u_s6_gate.u_gate
    survivor 19: rtl/trc_capture.sv:17: u_core.u_capture.frame_q is never reset
    survivor 26: rtl/trc_lane.sv:619: u_core.g_lane[1].u_lane.parity[1] stuck at 0

Survivor 14 comes from the gating itself: a lane stage gate that is always open only loads data that no consumer reads without its valid, so no output can show it.
Survivor 4 needs a reseed in the first cycle of a datapath reset, which no bench run drives.
The others are of kinds seen before (lost resets, the BIST collar, the sample parity while both PI terms are zero).
The control survivors are the ``pi_term`` write select of lane 0, the dispatch guard and the capture write enable stuck at 1.
Neither the design nor the draw was changed for them, so the miss stays open for better bench runs.

Not done
--------

- No placement or timing run was made on this commit, so the recovery, the done path and the lane frequency fan-out have no measured slack yet. The CTS balancing step was written for a single clock gate beside the SRAMs and should be checked against the 307 gates.
- The lane PI update (S6 and S7) is unchanged. The only retiming found that keeps the PI lag moves the ``P * 256`` add into S6, which lengthens S6 by a 17-bit add for about one compressor level in S7, and it was not tried without a placed timing run to judge it.
- The equivalence check on the new netlist was not run.
