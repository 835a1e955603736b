BIST on the final netlist
=========================

``tests/bist/run.sh NETLIST SDF WORKDIR`` runs the firmware's BIST sequence on a routed netlist in Icarus at 7.30 ns.
The bench (``tests/bist/trc_bist_tb.sv``) drives only the pins:

- ``rst_n``, then CONTROL = 0x0002 and 0x0022 over SPI, so BIST starts while the datapath reset is held;
- STATUS polls until busy falls, then STATUS and BIST_FAIL0 to BIST_FAIL9, one line per SRAM;
- the reload of both profile words and of the per-wrap words of all eight channels, two of them read back;
- the datapath released and "load contexts", then 4 us of retimed samples.

With both PI shifts at 15, F = 0 and a zero integrator, every sample gives one strobe, so a channel that sends a constant level must come out at that level whatever its phase.
Each channel sends a level of its own, and every slot of track ``t`` must carry channel ``t``'s level (forward wrap), except the first three samples after the reset, whose interpolator history is still zero.
Each track must carry 90 to 110 samples in the 4 us, and the frame code must stand where the interface specification puts it.

The script runs the bench twice, at once.
The clean run must find every SRAM passing.
The fault run sets bit 17 of word 0x2C of state SRAM 5 to 1 again half a nanosecond after every clock edge of that macro, through the kit model's memory array, and BIST must report SRAM 5 alone with 0x2C as its first failing address.
The macro is found by its bank's name (``state_bank_5``), the only internal name the script uses.

SDF in Icarus
-------------

The SDF for these runs was written with OpenSTA's ``write_sdf`` from the final database of commit 84ab7fa and its slow-corner SPEF, with the slow-corner libraries.
Icarus needed three changes to read it, which ``tests/bist/plain_names.py`` makes:

- The flat netlist's escaped names (``u_core\.u_lane\.x_reg``) are read by Icarus as paths through instances, so 66,463 of them are renamed to plain identifiers in the netlist and the SDF alike.
- Icarus stopped on a COND with parentheses (``COND (A1 == 1'b0 && A2 == 1'b1)``) and on a bit select in an IOPATH (``A_DOUT[0]``) with a syntax error, and annotated nothing after it. Each cell therefore keeps one path per pair of pins, with the largest delay over its conditions, and each SRAM one path to the whole DOUT bus, which is the path its model declares.
- Its interconnect annotation failed on SRAM pins (``Could not insert intermodpath``) and was still annotating after 20 minutes, so each wire delay is added to the load cell's paths from that pin instead. Wires into a flop's D or an SRAM input lose their delay (99% of all wires are under 0.125 ns).

The kit's Liberty times the SRAM's DOUT from A_CLK only, so the A_BIST_CLK to A_DOUT paths get the same delays; the model would otherwise answer a BIST read after 1 ns instead of 5.2 ns.

Results
-------

The script of commit dc4e125 on the routed netlist of commit 84ab7fa with that SDF, the clean and the fault run side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Wall time
     - BIST
     - Traffic
   * - clean, SDF
     - 12,937 clk cycles (94.4 us)
     - 1,301 s, of which about 16 min is the SDF annotation
     - STATUS 0x0002, all ten SRAMs pass, done within 2,764 cycles of the start command
     - 100 or 101 samples per track in 4 us, all at the channel's level
   * - fault, SDF
     - 12,937
     - 1,301 s
     - STATUS 0x0006, SRAM 5 fails at 0x2C (BIST_FAIL5 = 0x012C), the other nine pass
     - as the clean run

Both benches pass, but the script ends in BIST FAIL, because Icarus could not match the SRAMs' DOUT paths:

.. code-block:: text

   SDF ERROR: timing.sdf:297006: Unable to match ModPath A_CLK -> A_DOUT in trc_bist_tb.dut.esc_u_core_2e_u_profile_bank_0_2e_u_sram_2e_u_macro
   sorry: multi-bit module path delays are currently not fully supported.

The model declares one full path from the clock to the 64-bit bus, so every SRAM read in these runs, BIST and functional, comes 1 ns after the clock instead of about 5.2 ns.
That error is the only one; every standard-cell and pad path was annotated.

The same bench on the same netlist without SDF (zero delay, by hand) gave the same STATUS and BIST_FAIL words and 100 or 101 samples per track, in 9 min per run.
The fault run without its fault (the selftest's last case, with SDF) fails as it must: STATUS 0x0002 and BIST_FAIL5 = 0x0000, 2 errors in the bench.
The bound of 2,764 cycles covers March C- on 256 words (2,560 cycles), the SPI command's crossing and the last status poll.
Its three input cases (no SDF file, a file that is not SDF, a bank that does not exist) end in BIST FAIL, and the selftest passes. Note that with the SRAM error above every run of the script fails, so the last case only shows its purpose in the bench's own errors.

Not checked
-----------

The SRAM read delays are not annotated, as above.
Timing checks are not applied by Icarus, so a hold or setup violation shows only where it changes a value.
``make signoff`` does not call the script yet, since the views stage does not write an SDF.
