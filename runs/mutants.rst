Mutant runs
===========

The first complete mutant run (``signoff run signoff/trc_chip.toml --only mutants``, commit 7ee99e1) caught 23 of 30 mutants over all modules, against a bar of 26, and 17 of 20 in control logic, against 14.

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   survivor 0: trc_lane.sv, bit 2 of lane 0's error_out stuck at 0
   survivor 6: trc_reset_sync.sv, rst_n inverted in 'test_mode ? rst_n : released'
   survivor 14: trc_profile_bank.sv, functional_read stuck at 0 in the blocking term
   survivor 22: trc_clock_mux.sv, the ADC clock mux select stuck at 0

No run exercised test mode, the velocity loop's input was only sanity-checked, and no indirect access met a tach read of the same SRAM.
The testbench gained two runs and two reseed sections, each shown to fail on a copy of the RTL with the mutation applied by hand:

- ``test=testmode`` runs the chip with ``clk`` on every domain, reads and writes registers over SPI clocked by ``clk``, and overflows the sample FIFO to set STATUS[5] (catches 6 and 22).
- ``test=slip`` moves the frame bit during traffic and checks that every track stays one unbroken run.
- The reseed run shifts indirect reads and writes of the forward profile SRAM across tach edges (catches 14), and feeds pairs of channels whose timing errors cancel, so that the velocity loop must stay at rest (catches 0).

The rerun on commit 0d50088 caught 27 of 30 and 17 of 20.
The survivors left are the reset values of a read flag and of the frame input flop, a BIST failure that no pin can inject, the dispatch guard (its effect shows only through an assertion, which the mutant netlist drops), a capture write enable stuck at 1, and the sample parity during a hold, which no output sees while both PI terms are zero.

Survivors of commit 8af1340
---------------------------

The mutant check on commit 8af1340 (``signoff run signoff/trc_chip.toml --only mutants``) passed both bars, with 26 of 30 caught over all modules and 19 of 20 in control logic.
Five mutants survived:

.. code-block:: text

   survivor 2 (all): rtl/trc_sram_state.sv:45: u_core.u_state_bank_5.u_sram.read_pending is never reset
   survivor 3 (all): rtl/trc_mbist_collar.sv:91: the value after 'end else if (mismatch && !fail) begin' stuck at 0,
                     in the logic of u_core.u_state_bank_6.u_collar.fail
   survivor 13 (all): rtl/trc_clock_gate.sv:9: ... test_enable stuck at 1 at pin SCE of u_core.g_lane[1].u_lane.u_s6_gate.u_gate
   survivor 19 (all): rtl/trc_capture.sv:17: u_core.u_capture.frame_q is never reset
   survivor 100 (control): rtl/trc_capture.sv:17: u_core.u_capture.valid_q stuck at 1

We followed each one to the pins and registers of the interface specification.
Only survivor 100 changes anything that they show.

- Survivor 100 makes the capture register write to the FIFO on the first ``adc_clk`` edge after the synchronized capture reset falls, so the word sampled on the last edge of the reset gets into the FIFO as well. The capture reset clears the capture registers, and the plan (section "Clocks and resets") takes it to the ADC side through a two-flop synchronizer, so that word must be dropped. With ``adc_clk`` running, the release lands on an edge that the bench cannot know, and the extra word looks like a synchronizer one stage shorter. With ``adc_clk`` stopped across the release, the first two edges after the restart still meet the reset, and the edges can be counted.
- Survivor 19 cannot be seen. ``frame_q`` and ``valid_q`` load on every ``adc_clk`` edge and share their reset, so ``frame_q`` reaches the FIFO only while ``valid_q`` is set, and it then holds the frame bit of that same edge. Its reset value never leaves the capture register in any mode.
- Survivor 2 cannot be seen. In functional mode ``clk`` runs through the reset, which lasts at least two edges with ``men`` and ``ren`` low, so the flag clears before the wrapper's capture register leaves reset. In test mode ``rst_n`` acts directly, and a pulse between two ``clk`` edges just after a read lets the capture register take the old ``DOUT`` on the next edge. Every user of that register (the lanes' load, the indirect read, the tach model and the BIST compare) issues its own read first, which reloads it, so the stale word reaches no register or pin.
- Survivor 13 cannot be seen. The S6 registers of lane 1 then load on every cycle instead of on ``s5_valid``. Everything after them reads them only together with ``s6_valid``, ``s6_active`` or a non-zero ``symbol_count``, which are set on the same edge as a valid load, so the extra loads only cost power. In shift mode ``scan_en`` holds the pin at 1 anyway.
- Survivor 3 needs a read that disagrees with the March background, and the kit's SRAM model never fails. No pin can make it fail. During BIST the indirect port, the turnaround and the tach model are kept off the SRAMs, and in the RTL ``scan_en`` reaches only the clock gates. The fault run of the BIST check (``tests/bist/run.sh``) sets a bit of one SRAM's model on the netlist and sees it reported, but the sign-off's bench stands on the design as written and cannot do that.

The resets run gained one section for survivor 100.
With the capture reset held, ``adc_clk`` is stopped, every channel's ``TRACK_PHASE`` is read, and the words for the first two edges after the restart are made frame words.
The capture reset is then cleared, ``adc_clk`` runs for 3 us and stops after pair 3.
With zero contexts and ``F`` = 1, each sample moves the NCO phase by exactly 1, so ``TRACK_PHASE`` counts the samples that every channel took.
Each channel must have taken every sample that the bench drove from the first frame after the two dropped words on.
The section adds about 50 us of simulated time, under half a second of run time.

The check was run by hand on the real RTL and on a copy with ``assign wr_en = 1'b1;`` in place of ``valid_q`` in ``trc_capture``, both built with Verilator against the kit's SRAM models:

.. code-block:: text

   real RTL:  NOTE 380703.130 ns: channel 0 took 75 samples after the restart of adc_clk, expected 75
              BENCH PASS
   mutant:    ERROR 380703.130 ns: channel 0 took 76 samples after a capture reset released with adc_clk stopped, expected 75
              ERROR 390303.130 ns: channel 4 took 75 samples after a capture reset released with adc_clk stopped, expected 74
              BENCH FAIL (8 errors)

The rerun on commit 771df17 drew the same 30 and 20 mutants and caught survivor 100 in ``test=resets``:

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - 8af1340
     - 26 of 30 (86.7%), 2 proved equivalent
     - 19 of 20 (95%), 1 proved equivalent, 1 set aside
   * - 771df17
     - 26 of 30 (86.7%), 2 proved equivalent
     - 20 of 20 (100%), 1 proved equivalent, 1 set aside

Survivors 2, 3, 13 and 19 stay, for the reasons above.
By the reasoning above, survivors 2, 13 and 19 change no pin or register. We did not prove this formally, and the sign-off's own proof did not finish within its time.
Survivor 3 would need a fault that no pin can inject.
``signoff run signoff/trc_chip.toml --only lock,design,bench`` on commit 771df17 passed design (14 of 14) and bench (all 12 runs); lock had nothing to compare from this checkout.
Coverage and the gate-level runs were not repeated for this change.
