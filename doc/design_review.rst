Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it.
Each row below is a fault that a case showed, the fix that the plan now carries, and the testbench run, assertion or layout run that covers it.
R11 to R15 came from a second reading of the plan; each of them held for the plan as it then stood.
R16 to R23 came from a reading of the first full sign-off and of the repository after it.
R24 to R30 came from a reading of release 1.0 and of a build of it begun empty.
R34 and R35 came from a reading of the GDS of commit 970e52a, R36 from the layout run that mended them, and R37 from that layout's sign-off.
Runs named ``test=...`` are testbench runs; assertions sit in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A channel's samples arrive 5 or 6 cycles apart, and 4 apart while a backlog drains. With the NCO written back in S5 the next sample read a stale phase.
     - The NCO steps in S1 with write-back. Dispatch reads at most four pairs in any five cycles, so samples of one channel are at least 5 cycles apart.
     - ``test=backlog`` (capture reset in mid-traffic, compared with the model); lane assertion that no slot enters S0 within 5 cycles of its previous entry
   * - R2
     - serious
     - The 6-bit slot has 64 codes, and samples, the empty code and the frame code together needed 65.
     - Samples saturate to -30..+30, -32 is empty, -31 is the frame code and +31 is never sent.
     - ``test=saturate`` (full-scale samples); slot-code checks in every run
   * - R3
     - serious
     - With the SPI logic held in reset by ``spi_cs_n``, a write whose chip select rises 20 ns after the last edge lost its command word, and the toggle's return looked like a second command.
     - ``spi_cs_n`` clears only the bit counter and shift register. The held word and toggles are reset by ``rst_n`` alone, and a command sent during reset is dropped.
     - ``test=spi`` (late chip select, back-to-back and cut-short transfers, a write during reset)
   * - R4
     - serious
     - BIST started in traffic broke the macro rule of no access one cycle either side of an ``A_BIST_EN`` edge, and a turnaround during BIST loaded test patterns into the loops.
     - BIST starts only under the datapath reset. Both enables are low for one cycle either side of each ``A_BIST_EN`` edge. Contents are reloaded after BIST.
     - ``test=bist``; assertion on the enables around every ``A_BIST_EN`` edge; BIST run on the final netlist
   * - R5
     - serious
     - At a turnaround a sample already in a lane wrote old-wrap state over the word just loaded, and a save could miss an update in flight. SPI writes through lane registers would overwrite live state.
     - Samples that enter while a turnaround holds the channels never write back. The save waits for the pipeline to drain. SPI writes the SRAM through a staging register.
     - ``test=turnaround`` (compared with the model, saved words read back, a second turnaround right after the first); ``test=spi`` (indirect access during traffic and during a turnaround)
   * - R6
     - serious
     - "Every NCO within 9 (and 7) cycles" cannot hold for time-shared NCOs, since a channel's phase moves only at its next sample.
     - Both budgets end at each lane's frequency-word register, which every later NCO step reads.
     - Assertions on both latencies in the core; ``test=reseed`` and ``test=virus``
   * - R7
     - serious
     - Nine macro rows and their halos left about a quarter of the needed cell area inside the macro stack's width.
     - Lane bands run the full core width and spread into the columns beside the stack. Band heights come from a synthesized lane.
     - Placement run on the trial netlist (utilization per band, congestion, layout picture)
   * - R8
     - serious
     - Output registers on ``clk`` with an every-other-cycle enable were timed from the 7.30 ns edge against a capture at 10.95 ns, 2.95 ns short.
     - ``det_data`` launches from a gated clk/2 phase, declared as a generated clock. ``det_clk`` is the divider state registered on the falling edge of ``clk``.
     - Sign-off timing of ``det_data`` in func and bist at both corners; bench check that ``det_data`` never changes near a rising ``det_clk`` edge
   * - R9
     - minor
     - With two lanes, a lane owns four state SRAMs and the wide state buses would cross a macro.
     - Contexts stay in the band facing each SRAM. The floorplan is redrawn if fewer than four lanes are chosen. The cell count called for two lanes, so the floorplan puts each lane's pipeline in the west column beside the bands of its SRAMs.
     - Placement run of the two-lane floorplan (utilization per band, congestion, layout picture)
   * - R10
     - minor
     - The ADC clock needs one or two buffer levels, so it reaches the capture flops after data that can change 0.5 ns after the edge.
     - Hold at the capture flops is repaired on the data side. Setup has about 4.5 ns to spare.
     - Sign-off hold on ``adc_data`` and ``adc_frame`` at the fast corner
   * - R11
     - serious
     - A turnaround save waited until no sample of the channel was in the pipeline. At full rate the next sample enters before the previous one leaves S6, so that cycle never comes and the sequencer hung.
     - The hold is set at the start of the turnaround. Samples entering from then on do not write back, so the pipeline drains in 7 cycles and the save is made at a fixed cycle.
     - ``test=turnaround`` and ``test=virus`` at full rate; assertion that a turnaround ends within 64 cycles
   * - R12
     - serious
     - With one strobe per sample, two symbol instants in one sample interval (about one sample in 200 when symbols are 0.5% fast) lost a symbol and shifted that track against the others for the rest of the wrap.
     - The NCO gives up to two strobes per sample, and the lane interpolates both in the same pass. The model and the output path carry both samples.
     - ``test=sustained`` (symbols 0.4% fast, compared with the model sample by sample)
   * - R13
     - serious
     - The PI term of sample ``n`` reached the next sample's NCO step only when samples were 6 cycles apart. With 5-cycle gaps the loop delay changed from sample to sample.
     - Every NCO step uses the PI term of the sample two earlier on the same channel, kept in a two-entry register selected by sample parity.
     - ``test=sustained`` and ``test=slow`` (compared with the model while dispatch spacing varies)
   * - R14
     - serious
     - Samples still in the deskew buffer at a turnaround left under the new track order and skew, and a changed delay could skip or repeat buffered samples.
     - Reorder comes before the deskew buffer. Each entry carries its own delay. The direction changes only while every channel is held and the lanes are empty, so no buffer mixes the two wraps out of order.
     - ``test=turnaround`` (both wraps compared with the model per logical track)
   * - R15
     - serious
     - BIST checked the datapath reset only at its start, so firmware could release it in mid-run and let a turnaround or an indirect access reach the SRAMs during the test.
     - BIST holds the datapath reset in hardware until one idle cycle after ``A_BIST_EN`` falls, and indirect SRAM accesses during BIST are refused.
     - ``test=bist`` (datapath reset released during BIST, ``wrap_end`` and an indirect access during the run)
   * - R16
     - serious
     - Clock gating is a required function, and the RTL had one gate (the ``det_data`` launch phase). Every register group with an enable was clocked every cycle.
     - 318 ``trc_clock_gate`` instances, one per enable, with the test enable on ``scan_en``. 89% of the flop clock pins sit behind a gate. The clock-tree stage holds the free registers' tree back to the gated registers' mean arrival.
     - Bench, coverage and mutant runs on the gated RTL; ``tests/gating`` on the synthesized netlist; run record "Clock gating"
   * - R17
     - serious
     - The virus drew 0.992 times the sustained read's standard-cell power, so it bounded nothing.
     - The virus toggles every sample bit, keeps the loops and NCOs moving, reseeds at the fastest tach rate, turns around at the 64-cycle budget and runs SPI traffic throughout, and asserts its own retimed rate. The ratio stays listed as a miss with its best figure.
     - ``tests/power`` with per-unit tables; run record "Power virus"
   * - R18
     - serious
     - Flat synthesis merged the two lanes' equal frequency-word registers, so one flop drove both lanes (550 fF, 2.2 ns).
     - Flops are kept through the flat optimization, and merges inside one module are listed in ``merges.rpt``.
     - ``make synth`` (16 frequency-word flops in each lane)
   * - R19
     - minor
     - 2,569 hold delay cells went into the placement of commit e8b75f8, 1,503 of them in front of SRAM data inputs, whose hold is 0.3 to 0.6 ns at the fast corner.
     - The SRAM clocks are left up to 0.6 ns ahead of the registers (1,219 hold cells after the tree on the same placement).
     - Clock-tree stage report; hold cell census in the run record "Clock gating and closure"
   * - R20
     - serious
     - The BIST address and data nets ran from the controller to the top SRAMs in one cycle (-1.39 ns at global route).
     - Each collar registers the broadcast beside its SRAM. BIST takes one cycle more.
     - ``test=bist``; BIST run on the final netlist
   * - R21
     - serious
     - The antenna rounds after detailed routing were off, because decap cells left the diodes no room (DPL-0036).
     - The eco stage takes out the decaps beside each pin that the checker names before each round.
     - Eco stage report (antenna nets after the rounds); sign-off antenna check
   * - R22
     - serious
     - Metal1 and Metal2 density were 34.1% and 23.5% against 35%, because the platform's 2 x 5 um fill fitted nowhere between the cells.
     - The GDS script adds square fill on Metal1 and Metal2 outside the keep-out and the SRAMs' obstructions.
     - Kit deck density rules; run record "Grid and fill"
   * - R23
     - serious
     - The grid broke TopMetal2 width and space at the keep-out corner, TopVia2 at the ring's pad joins and the slit rule on the pad straps, the northeast VSS pad reached no ring, and each supply net had a pin on one pad only, so the drop analysis fed it there.
     - The VSS ring is closed along the keep-out, pad straps are split into fingers of at most 20 um, and every supply pad keeps its bond-pad pin.
     - Kit deck on the grid; sign-off ir and grid checks
   * - R24
     - serious
     - A fix after the masks are made had no cell to use: release 1.0 held no spare cell, and every later repair could size or remove any cell it found.
     - Groups of 16 spare gates and flops with tied inputs are placed and fixed before global placement, in every region where cells stand, within about 150 um of every logic cell. They are dont-touch and outside every scan chain and clock tree.
     - Placement report (groups, cells, farthest logic cell); spare list ``trc_chip_spares.csv`` of the views; run record "Spare cells and the metal revision"
   * - R25
     - serious
     - A revision made in metal could not be read back, since ID was a constant that synthesis folded into the read logic.
     - ID[7:4] is the metal revision, read from four kept tie pairs with one cell of each pair wired, placed beside the gate that reads the bit.
     - ``test=spi``, ``test=resets`` and ``test=testmode`` (five ID reads and a field decode); the pairs in the placement report and the spare list
   * - R26
     - serious
     - Two builds begun empty on the same stage inputs (commits eab4217 and ebd4756) gave different eco databases from the same routed database, so a metal-only ECO could not rebuild the released database.
     - The closing repair's incremental global route is the step that parts. It runs on one thread. The cause in the router's state in the session is not found.
     - Run records "Eco stage repeatability" and "Release 1.1: spare cells, metal revision and clean builds" (three builds begun empty and a fourth eco run gave the same eco and final databases; the cause is still not shown)
   * - R27
     - minor
     - The third ECO pass's design repair stopped on RSZ-0074 with the net unnamed, so what the pass left was unknown.
     - The net is a lane 1 PI net whose route in the session reached 1 of its 4 loads. Repaired in a new session, the pass left four nets inside the repair margins and no cell.
     - Run record "Eco stage repeatability"
   * - R28
     - minor
     - The eco stage took out 4.9% of the decap and no report said how much was left.
     - The finish stage puts decaps back where their Metal1 keeps the spacing table's distance to routed Metal1, and ``make signoff`` reports the decap by region against the charge of one cycle.
     - Decap report of the release build; run record "Decap left on the die and the finish-stage refill"; decap self-test in CI
   * - R29
     - serious
     - ``make check`` compared signal wires with the limits' TopMetal2, so a signal wire on TopMetal1 passed, and no self-test ran to show it.
     - Signal wires are held to the top of the flow's routing layers (Metal5). Each own check's self-test runs in CI or in ``make signoff``.
     - Floorplan self-test with a TopMetal1 wire; run record "Self-tests of the own checks"
   * - R30
     - minor
     - ``make signoff`` rewrote runs/signoff.csv, so a release run left the checkout changed.
     - The sign-off command records only under ``make signoff-record``.
     - ``git status`` after the release build
   * - R31
     - serious
     - A capture reset set within one ``adc_clk`` edge of ``adc_clk`` stopping crossed only after the restart and then made its round trip, so 4 or 5 words were dropped and the first frame was lost. A bring-up with ``adc_clk`` first started after the release dropped 9 words.
     - ``reset_request`` clears the ADC side's two release flops and write pointers asynchronously, and the release comes through the two flops. In test mode the request passes through them as data.
     - ``test=resets`` (``adc_clk`` stopped 0 to 3 edges after the request, and the bring-up); the crossing check's reset entry for the request
   * - R32
     - serious
     - The tach latency was counted from the edge register one cycle after the synchronizer, so a reseed reached the lanes 10 cycles after the synchronized edge against 9.
     - The period latch and the profile address take the edge decoded from the synchronizer output in the same cycle.
     - Latency check and ``a_reseed_after_edge``, both counted from the synchronizer's second flop
   * - R33
     - serious
     - The delivered ``func.sdc`` and ``bist.sdc`` held ``test_mode`` and ``scan_en`` at 0 and budgeted the scan ports only with ``SIGNOFF_MODE`` set, so a timing tool without it timed the FIFO and SPI domains on ``clk``.
     - The files hold the functional mode on their own, and the flow sets ``repair_test_paths`` for its repair.
     - Own check constraints in ``make ci`` and on the views in ``make signoff``, with its self-test
   * - R34
     - serious
     - The core ring's two TopMetal2 sides, 7 um wide, ran 2 um apart along the whole core, which breaks TM2.bR (5 um of space beside a line wider than 5 um over a run of more than 50 um). The kit's deck writes the rule with shielded edges, so it never reports two wide lines side by side, and the sign-off's DRC did not report it.
     - The TopMetal2 sides are 5.5 um wide and 5 um apart and still end 18 um outside the core.
     - Own check topmetal on the final GDS, with its self-test; run record "Ring spacing and SRAM pin antennas"
   * - R35
     - serious
     - Measured on the GDS with the metal and gates inside the SRAMs, and with a driver counted only from the layer whose metal joins it, state bank 3's ``A_ADDR[6]`` reached an antenna ratio of 242 on Metal3 against 200, after a route that the flow's antenna checks passed. The router's check sees neither the inside of an SRAM nor where an SRAM output's driver joins, and each new route moves such faults to other nets.
     - Before global routing a diode goes beside every SRAM input pin and beside every gate that an SRAM output drives.
     - Own check antenna (the kit's antenna deck made strict) on the final GDS, with its self-test; run record "Ring spacing and SRAM pin antennas"
   * - R36
     - serious
     - The eco stage's closing repair read the parasitics of the last ECO pass, from before the antenna rounds, so it missed what the rounds' diodes and reroutes did (setup -0.255 ns and 12 core pins over slew or capacitance after it, with nothing repaired), and its own reroutes could leave a net over the antenna ratio at the end of the stage.
     - Antenna rounds, a fresh extraction and the closing repair repeat up to three times, and the stage ends on rounds and an extraction.
     - Eco stage report; sign-off antenna, slack and electrical checks; run record "Ring spacing and SRAM pin antennas"
   * - R37
     - serious
     - The eco stage legalized its new and resized cells with every other cell locked and the rows full of decaps, so a cell that grew went to the nearest gap wide enough for it: state bank 0's capture registers ``dout_q[2]`` and ``dout_q[3]``, sized to ``sg13g2_sdfrbpq_2``, ended 410 and 344 um from their places, and ``dout_q[3]/CLK`` read 165.8 ps of slew against 150 ps.
     - Each new or resized cell takes an open stretch near its place, and the cells in its way shift along their row by at most 10 um; the detailed placer handles only the cells that find no stretch.
     - Own check eco_moves (every cell within 40 um of its routed place, and the stage's largest legalization move), with its self-test; sign-off clocks check; run record "Room for new and resized cells in the eco stage"
