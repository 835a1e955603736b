Virus workload
==============

Clock-gated netlist
-------------------

On the clock-gated design the sustained read already opens every gate of the sample path at the rate that the ADC sets, so the virus can only add what the sustained read leaves idle or switches little.
The first virus on the gated netlist drew 35.48 mW against 35.85 mW (ratio 0.990).
The per-instance tables show where it fell short:

.. code-block:: text

   unit and register group                      sustained (mW)  virus (mW)
   u_deskew  g_track[].u_fifo.delay[] (641 flops)        1.510       0.064
   u_deskew  g_track[].u_fifo.value[] (960 flops)        2.162       2.931
   lanes     g_context[].u_loop_gate (135 gates)         0.601       0.537
   u_velocity_loop  velocity gate and velocity[]         0.007       0.325

The release FIFOs' delay flops hold their value in both runs (0.006 and 0.004 toggles per write), but in the sustained read their shared D inputs (``push_delay``) change with every sample, because each track of a lane carries its own skew.
In the virus every per-wrap word that a turnaround loads is zero, so every skew is 0, the delay stays at 8 and the 640 D pins never switch.
The lanes' context gates open 0.162 of cycles against 0.183, because each turnaround holds the write-back for about 14 cycles (the sequencer's gate is open 0.204 of cycles at one turnaround per 68).

Attempts
~~~~~~~~

Every row is ``tests/power`` on the netlist after clock-tree synthesis of this branch's RTL (last changed in commit ab57ab8), without SPEF (wires are not counted), at the typical corner, so all figures are estimates.
Rows 1 to 6 come from two builds of the bench with plusargs for these settings, which were not committed, each on the sustained activity of the first build.
The sustained read drew 35.85 mW in every row.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Virus (mW)
     - Ratio
     - Rows that moved (mW)
   * - 0, commit bcc879b
     - the virus of the ungated netlist
     - 35.48
     - 0.990
     - deskew delay flops 0.06 against 1.51 sustained
   * - 1
     - run 0 with the sample pattern complemented every fourth frame as well, so each sample FIFO word overwrites its complement
     - 35.73
     - 0.997
     - deskew values +0.06, sample FIFO words +0.04 (toggles per write 0.35 to 0.57), lane history registers -0.02 (0.875 to 0.751 toggles per write)
   * - 2
     - run 0 with skew -1 on channels 2, 3, 6 and 7 at wraps 1 to 4, and WRAP written back to 0 after every SPI transfer
     - 37.18
     - 1.037
     - deskew delay flops +0.70, lane loop registers about +0.45 (the turnarounds of channels 0, 1, 4 and 5 now load saved states instead of zero words); the run overran its end by 5 us and failed on the watchdog, so the figure is only a guide
   * - 3
     - run 2 with phase offset 0x8000 in the skew words
     - 37.05
     - 1.034
     - deskew delay flops -0.11, so the offset was dropped; this run failed on the watchdog as run 2 did
   * - 4
     - runs 1 and 2 together, run end fixed
     - 36.97
     - 1.031
     - against run 1: deskew delay flops +0.46, deskew values -0.22, lane loop registers +0.38
   * - 5
     - run 4 with all eight channels written, skews +6 and -7
     - 37.13
     - 1.036
     - the first pass of 32 words takes longer than the run, which failed on the watchdog
   * - 6
     - run 4 with a ``wrap_end`` edge every 64 cycles instead of 68
     - 37.24
     - 1.039
     - deskew delay flops +0.20 (the direction, and with it the delay, flips on 6% more cycles), sequencer gate open 0.217 of cycles against 0.204
   * - 7, commit b51e94d
     - run 6 as committed
     - 37.24
     - 1.039
     - against run 0: lanes +0.95, deskew +0.64 (5.43 against 5.85 sustained), sample FIFO +0.04, velocity loop +0.05

Run 7 is the virus now, and gives exactly the figures of run 6.
It keeps full rate (``FIGURE virus_retimed_msps 205.41``) and passes its own checks.
By transfer count the 16 skew words take about 50 us of the 130 us load to write, so part of the load runs with some skews still at 0.
The rewind of WRAP is outside what firmware does (it writes WRAP only under the datapath reset), and the plan says so.
It stands in for a full table of per-wrap words with real skews, which the drive's firmware writes but which would take about 4 ms of SPI against a run of 0.14 ms.

What limits the ratio
~~~~~~~~~~~~~~~~~~~~~

We repeated the analysis of the sustained read and of run 2 with every net off the clock network held still (clock buffers, clock gates and their pins kept as simulated, every other toggle count set to 0, with a script that was not committed):

.. list-table::
   :header-rows: 1

   * - Group
     - Sustained, clocks only (mW)
     - Run 2, clocks only (mW)
   * - clock network
     - 16.50
     - 16.71
   * - sequential
     - 6.09
     - 6.06
   * - combinational
     - 0.01
     - 0.01
   * - standard cells
     - 22.59
     - 22.78

So 22.6 mW of the sustained read's 35.85 mW follows the clocks alone, and the gates open at nearly the same rates in both workloads (0.73 of cycles for the lane stages, 0.183 or 0.161 for each track context), because both carry 200 MS/s.
The sustained read spends the other 13.3 mW on data.
1.3 times its power is 46.6 mW, so the virus would need about 23.8 mW of data power, 1.8 times the sustained read's (run 7 spends about 14.5 mW, taken against run 2's clocks-only figure).
The sustained read switches its data registers about 0.5 times per enabled edge, the rate of random data, and the virus's sample path already reaches 0.78 to 0.88.
Counters, pointers and loop states switch at the rate that their function sets, so no sample pattern doubles them.
The units that the sustained read leaves idle (tach model, turnaround, velocity loop and SPI) draw 0.92 mW together in run 7 against 0.73 mW in the sustained read, where their clock pins already count.
We therefore expect no workload within the requirements' frame to reach 1.3 on this design.
The ratio would rise only if the sustained read itself drew less, for example with fewer registers on the free-running part of the clock tree, which is a design change and not a workload.

Not checked
~~~~~~~~~~~

No run was made with SPEF, so wire capacitance, a large share of the clock network's switching power, is not in these figures.
Whether the turnarounds ever reach wrap 5, where the words are zero, was not measured.
The clocks-only figure was not repeated for run 7.

Ungated netlist
---------------

The bench's first virus drew 0.992 times the sustained read's standard-cell power on the final netlist of commit 84ab7fa (82.16 against 82.78 mW).
It sent random samples, reseeded every 256 to 300 cycles from a random profile word, and pulsed ``wrap_end`` every 75 cycles.
We rewrote it (commit a5d32e4) to load every unit as hard as the requirements' frame allows:

- toggle samples, where each sample is its block's value or the complement, so a channel's samples change almost every bit and a lane's successive samples change in three steps of four (0.78 toggles per ADC bit and ``adc_clk`` cycle in the activity file, against about 0.5 for random samples);
- the velocity loop enabled with both shifts at 0, F near +0.47 symbols per sample from FREQUENCY and from the profile words, so many samples take two strobes and every slot of the detector bus carries a sample (205.42 MS/s);
- reseeds every 256 to 263 cycles and a ``wrap_end`` edge every 68 cycles, just past the 64-cycle turnaround budget;
- per-wrap words that are left unwritten, whose PI shifts of 0 give the phase loops their highest gain, and SPI traffic for the whole load.

Measurement
~~~~~~~~~~~

Every row is ``tests/power`` (or its ``analyze.sh`` on the same sustained activity) on the routed netlist of commit 84ab7fa with its extracted slow-corner SPEF, analysed at the typical corner.
Rows 2 to 7 come from one build of the bench with extra plusargs for these settings, which was not committed.
The sustained read drew 82.79 mW in every row.

.. list-table::
   :header-rows: 1

   * - Run
     - Virus workload
     - Virus (mW)
     - Ratio
   * - 0, commit cefb02c
     - random samples, reseed every 256 to 300 cycles, ``wrap_end`` every 75 cycles
     - 82.16
     - 0.992
   * - 1, commit a5d32e4
     - as described above
     - 82.81
     - 1.000
   * - 2
     - run 1 with an independent toggle value per channel
     - 82.22
     - 0.993
   * - 3
     - run 1 with random samples
     - 81.96
     - 0.990
   * - 4
     - run 1 with both velocity shifts at 4
     - 82.70
     - 0.999
   * - 5
     - run 1 with F near +0.50 (0x7F00)
     - 82.46
     - 0.996
   * - 6
     - run 1 with F near +0.38 (0x6000)
     - 83.00
     - 1.003
   * - 7
     - run 2 with ``wrap_end`` every 200 cycles
     - 83.00
     - 1.003

No setting moved the power by more than 1.3%.
The activity files carry 52,800 net toggles per core cycle in both workloads, and the lane registers toggle as often in the virus as in the sustained read.
OpenSTA's own split of the sustained power shows why:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             3.14e-02   1.11e-03   3.86e-06   3.26e-02  24.4%
   Combinational          3.09e-03   8.14e-03   6.67e-06   1.12e-02   8.4%
   Clock                  2.49e-02   1.41e-02   1.79e-06   3.90e-02  29.2%

The clock tree (39.0 mW) and the flops' internal power (31.4 mW) make 85% of the 82.8 mW, and both follow the clock, not the data.
Even twice the combinational and register switching of either workload would add about 12 mW, a ratio near 1.15.
The 1.3 therefore rests on clock gating, which leaves the units that the sustained read does not use (tach model, turnaround, velocity loop, SRAM ports, the second strobe of each lane) without a clock there, while the virus keeps all of them busy.
Run 1 stays the virus: runs 6 and 7 differ from it by 0.2%, run 7 does not turn around back to back, and F near +0.47 keeps more samples on the second-strobe path that the gating will switch off in the sustained read.

Not checked
~~~~~~~~~~~

The slew check of ``tests/power`` still fails on the same two pins of the dirty routing (worst 2.714 ns at ``place20445/A``), as in the first sign-off.
No run of that work was made on a gated netlist, since the clock gates had not landed then.
