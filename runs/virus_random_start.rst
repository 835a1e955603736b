Virus from a random start
=========================

The sign-off of commit 47cee25 failed test=virus in its gate-level bench from seed 1 on both netlists, with tracks 1, 3 and 4 at 23.73 to 24.74 MS/s against the bench's 24.75 (run record "Sign-off of the gated RTL").
The turnarounds of the virus load per-wrap words that the run never writes, and from a random start those words carry random integrators, phases, gains and skews.
The loops they seed lose rate, and a random skew keeps costing its track rate, because every save writes the loaded skew back.

Cause on the RTL
----------------

The same run on the RTL, built with ``--x-initial unique`` and started with ``+verilator+rand+reset+2 +verilator+seed+N`` as the gatesim check starts the netlists, failed from seeds 1, 2 and 3 (162.04 to 187.02 MS/s in all, every track below 24.75) and passed from zeros.
Its read-back also found a random word in profile SRAM 8.
It also showed a second fault, in the bench.
``spi_cs_n`` clears the SPI bit counter and shift register as a level on the chip, but the models see the clear only on a rising edge, and the bench held ``spi_cs_n`` high from time zero.
The counter therefore kept its random start value (30, 12 and 61 in seeds 1, 2 and 3), and the first transfer of the run was garbled. In seed 2 it wrote a register in the middle of the transfer.
In the old virus that first transfer was the profile SRAM select, so the first profile word went to state SRAM 0 and the reseeds read a random profile.
On the RTL both faults were present at once, and we did not run them apart.

Fix
---

The bench of commit 49bb008 changes the virus and the SPI pin:

- ``spi_cs_n`` starts low and rises at 1 ns, so its edge clears the counter before the first transfer.
- The virus starts BIST under the datapath reset. March C- ends on a zero background, so every word that the run does not write loads skew 0, both PI shifts 0 and a zero integrator.
- VELOCITY_GAIN, FREQUENCY, the first profile word and the top slice of the skew words are staged while BIST runs, since BIST refuses only SRAM commands. STATUS is read 2,566 cycles after the start and must show done without fail.
- The profile words and the skew words of channels 2, 3, 6 and 7 at wraps 1 to 4 are written after BIST, before the datapath reset is released. With no turnaround running they need no WRAP rewind, so they take 34 transfers instead of 74.
- The load ends at exactly 19,700 core cycles, and the bench prints ``FIGURE virus_cycles`` and fails above 20,000.

A trial with BIST in front of the old sequence ran about 3,000 cycles past the limit. Writing the skew words before the load, without rewinds, and staging during BIST recover that time.

Results
-------

All runs use the bench of commit 49bb008 unless the column says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bench of commit 7d60747)
     - After
   * - Run length
     - 19,751 cycles (144,183 ns)
     - 19,700 cycles (143,810 ns)
   * - Load start (power window)
     - 14,203 ns
     - 64,323 ns
   * - RTL from zeros
     - pass, 205.41 MS/s
     - pass, 205.38 MS/s, tracks 25.61 to 25.69 MS/s
   * - RTL from seeds 1, 2, 3
     - fail, 162.04 to 187.02 MS/s, tracks 15.83 to 24.52 MS/s
     - pass from seeds 1 to 7 and all ones, the same figures as from zeros
   * - Synthesized netlist, gatesim
     - fail from seed 1 (sign-off of commit 47cee25)
     - pass from seeds 1, 2, 3 and all ones, 205.38 MS/s, tracks 25.61 to 25.69 MS/s

Every start gave the same figures.
The virus run takes 1.1 to 2.0 s on the RTL and 1.7 to 2.7 s on the synthesized netlist.
A copy of the bench with the run stretched to 20,100 cycles ended with ``ERROR 146730.000 ns: virus run takes 20100 core cycles, above 20000``.

Lines from the gatesim run (``signoff run signoff/trc_chip.toml --only gatesim --out build/gsim_out -j 3``, 239 s) and the bench run (``--only design,bench``):

.. code-block:: text

   OPEN  gatesim      12 of 13 items passed, 239 s
           error final/build: files.odb: there is no file build/trc_chip/final/trc_chip.odb
   PASS  bench        17 of 17 items passed, 174 s
   figures: bench_retimed_msps=200.77 bench_virus_load_start_ns=64323 bench_virus_retimed_msps=205.38 bench_virus_cycles=19700

The twelve runs of the synthesized netlist all pass from the four starts.
The mutant check on the same bench (``--only mutants``, 759 s) caught 26 of 30 over all modules and 20 of 20 in control logic, as on commit 771df17.
During the load WRAP stays within 0 to 6 while the SPI rounds run. After the traffic stops, in the last 20 us at most, the turnarounds climb through fresh wraps, whose words BIST has cleared.

Not checked
-----------

- The final netlist was not simulated, because this build has no routed database. The gatesim row stays in the pending list until a sign-off run covers it.
- The power ratio was not measured again. The load is now 79.5 us instead of 130 us, and the skew words are in place from its start.
- From a random start the RTL's assertions fire before ``rst_n`` falls at 60.5 ns: the collars' and the BIST controller's ``a_gate_idle``, the SRAMs' ``bist_entry`` checks and, in some seeds, ``a_turnaround_window``, ``a_reseed_after_edge``, ``a_error_sum`` and ``a_lane_frequency``, at the clock edges from 5 to 56 ns. Their ``disable iff`` takes the synchronized reset, which starts high at random. None fires after the reset. Verilator stops at the first one, so the RTL runs above used ``+verilator+error+limit+1000``.
