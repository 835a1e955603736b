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
- Icarus stopped on a COND with parentheses (``COND (A1 == 1'b0 && A2 == 1'b1)``) and on a bit select in an IOPATH (``A_DOUT[0]``) with a syntax error, and annotated nothing after it. Each cell therefore keeps one path per pair of pins, with the largest delay over its conditions. The SRAMs' bit paths are handled as below.
- Its interconnect annotation failed on SRAM pins (``Could not insert intermodpath``) and was still annotating after 20 minutes, so each wire delay is added to the load cell's paths from that pin instead. Wires into a flop's D or an SRAM input lose their delay (99% of all wires are under 0.125 ns). The clock wire into an SRAM's A_CLK is kept, since it is added to the read paths.

SRAM read paths
---------------

The kit's SRAM model declares one full path from A_CLK to the whole A_DOUT bus, and Icarus could not match it (script of commit dc4e125):

.. code-block:: text

   SDF ERROR: timing.sdf:297006: Unable to match ModPath A_CLK -> A_DOUT in trc_bist_tb.dut.esc_u_core_2e_u_profile_bank_0_2e_u_sram_2e_u_macro
   sorry: multi-bit module path delays are currently not fully supported.

Every SRAM read, BIST and functional, therefore came 1 ns after the clock (the model's default) instead of about 5.2 ns, and the script ended in BIST FAIL.
Since the SDF reader takes no bit select, the bit paths need scalar pins.
The script now makes a copy of each macro's kit model in its work folder for every run (``tests/bist/sram_models.py``), and nothing of the kit is kept in the repository. In the copy:

- the core's DOUT goes through a read delay module (instance ``read_delay``) with one scalar output per bit (``A_DOUT_0`` and up) and one path from its clock to each;
- the two bus paths of the kit's specify block are taken out;
- the read delay module is clocked by the clock the core uses, A_BIST_CLK while A_BIST_EN is high and A_CLK otherwise.

``plain_names.py`` moves each SRAM's 64 (or 32) ``A_CLK A_DOUT[n]`` paths from the macro's cell to a cell of its own (``<macro>/read_delay``, pins ``A_DOUT_n``), with rise and fall kept per bit.
It stops when an SRAM of the netlist lacks the path of any bit, and writes the smallest and largest typical figure of each macro for the script.
The kit's Liberty times DOUT from A_CLK only, so BIST reads take the A_CLK figures.

A single clock pin is needed because Icarus matches an SDF path by the name of its input net.
Each SRAM of this netlist has A_CLK and A_BIST_CLK on one clock net (``clknet_leaf_2_core_clk`` for SRAM 5), and on a one-macro test with both clocks on one net Icarus found only the A_BIST_CLK name, so every A_CLK path went unmatched.
On that test, with a hand-written SDF of 64 paths, each bit came out at its own rise or fall figure (5.000 to 5.163 ns) for reads through both ports, and at 1.000 ns without the SDF.

The bench gets a probe, written by the script for the ten macros, which times every change of A_DOUT from the macro's last clock edge.
The script fails unless every macro shows at least one change and all of its times lie within its SDF figures, with 2 ps for rounding (Icarus keeps the paths to 1 ps).

Results
-------

The script of commit 694a936 on the routed netlist of commit 84ab7fa with that SDF, the clean and the fault run side by side on a machine shared with other jobs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Wall time
     - BIST
     - Traffic
   * - clean, SDF
     - 12,937 clk cycles (94.4 us)
     - 1,400 s
     - STATUS 0x0002, all ten SRAMs pass, done within 2,764 cycles of the start command
     - 100 or 101 samples per track in 4 us, all at the channel's level
   * - fault, SDF
     - 12,937
     - 1,408 s
     - STATUS 0x0006, SRAM 5 fails at 0x2C (BIST_FAIL5 = 0x012C), the other nine pass
     - as the clean run

The script took 24 min 25 s in all and ends in its pass verdict:

.. code-block:: text

   run clean: 1400 s for 12937 clk cycles, BIST done within 2764 cycles of its start
     clean read delay esc_u_core_2e_u_state_bank_5_2e_u_sram_2e_u_macro: 5.0710 to 5.1970 ns over 56 changes, SDF 5.0708 to 5.1972 ns
   run fault: 1408 s for 12937 clk cycles, BIST done within 2764 cycles of its start
     fault MACRO 5 fail address 2c (BIST_FAIL5 012c)
   BIST PASS

No SDF error or warning was printed, and the build no longer reports the multi-bit path.
The read delays seen by the probe in the clean run are below. The fault run gives the same times, with 62 changes on SRAM 5 for the stuck bit.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - In simulation (ns)
     - SDF, typical (ns)
     - DOUT changes
   * - 0 to 7
     - state banks, 256x64
     - 5.071 to 5.203
     - 5.0707 to 5.2034
     - 56 to 66 each
   * - 8
     - profile bank 0, 256x32
     - 5.071 to 5.251
     - 5.0711 to 5.2507
     - 126
   * - 9
     - profile bank 1, 256x32
     - 5.178 to 5.348
     - 5.1777 to 5.3475
     - 122

Every macro's shortest and longest time equals its own SDF figures rounded to the picosecond.
The figures are the middle values of the SDF triples, which Icarus takes by default, and include the clock wire to the macro's pin.

.. list-table::
   :header-rows: 1

   * - SRAM read after the clock
     - Script of commit dc4e125
     - Script of commit 694a936
   * - SDF
     - not matched, SDF ERROR for all ten SRAMs
     - per bit, from the SDF
   * - Delay in simulation
     - 1.000 ns
     - 5.071 to 5.348 ns
   * - Verdict
     - BIST FAIL
     - BIST PASS

The same bench on the same netlist without SDF (zero delay, by hand) gave the same STATUS and BIST_FAIL words and 100 or 101 samples per track, in 9 min per run.
The bound of 2,764 cycles covers March C- on 256 words (2,560 cycles), the SPI command's crossing and the last status poll.

Selftest
--------

``tests/bist/selftest.sh`` with the same netlist and SDF passes, and each of its five cases ends in BIST FAIL:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Verdict
   * - missing_sdf
     - no SDF file
     - ``BIST FAIL: no SDF``
   * - not_sdf
     - a file that is not SDF
     - ``BIST FAIL: ... is not an SDF file``
   * - no_read_path
     - the SDF with every ``IOPATH A_CLK A_DOUT`` line removed
     - ``plain_names: no A_CLK to A_DOUT path for the SRAM esc_u_core_2e_u_profile_bank_0_2e_u_sram_2e_u_macro in the SDF``, then ``BIST FAIL: plain names``
   * - no_macro
     - a bank that does not exist
     - ``BIST FAIL: no single SRAM instance of profile_bank_4``
   * - fault_missed
     - the fault run without its fault, with SDF
     - STATUS 0x0002 and BIST_FAIL5 = 0x0000, 2 errors in the bench, ``BIST FAIL: fault run``

The last case now fails on the bench's errors alone, since the SDF annotates without error.
The probe's own check was seen to fail once by hand.
The clean run's build without SDF (8 min) timed every read at 1.000 ns, over 5 or 6 changes per macro, and the script's comparison, run on that log, stops at the first macro:

.. code-block:: text

   clean read delay esc_u_core_2e_u_profile_bank_0_2e_u_sram_2e_u_macro: 1.0000 to 1.0000 ns over 5 changes, SDF 5.0711 to 5.2507 ns
   BIST FAIL: clean run: reads of esc_u_core_2e_u_profile_bank_0_2e_u_sram_2e_u_macro do not come with the SDF's delay

That bench still passed, so at 7.30 ns the BIST and the reload read back correctly with the 1 ns reads as well as with the SDF's.

Not checked
-----------

- Timing checks are not applied by Icarus (the kit's setup, hold and width checks are read and ignored), so a hold or setup violation shows only where it changes a value.
- Wires into a flop's D or an SRAM input carry no delay, as above.
- The read delay module has no path from the BIST clock of its own, so a netlist where A_BIST_CLK and A_CLK differ would time BIST reads from A_BIST_CLK with the A_CLK figures. In this netlist both pins sit on one net.
- Only the slow-corner SDF has been run. ``plain_names.py`` stops on a triple with no typical value with a Python error (seen on a two-cell file), so the check fails on it rather than reading it. The views stage wrote such triples until it was given ``-include_typ``.
- ``make signoff`` runs the script on the views stage's slow-corner SDF, but no netlist of the gated RTL has been through it yet. The figures above come from the netlist of commit 84ab7fa.
