Virus workload on the ungated netlist
=====================================

The bench's first virus drew 0.992 times the sustained read's standard-cell power on the final netlist of commit 84ab7fa (82.16 against 82.78 mW).
It sent random samples, reseeded every 256 to 300 cycles from a random profile word, and pulsed ``wrap_end`` every 75 cycles.
We rewrote it (commit a5d32e4) to load every unit as hard as the requirements' frame allows:

- toggle samples, where each sample is its block's value or the complement, so a channel's samples change almost every bit and a lane's successive samples change in three steps of four (0.78 toggles per ADC bit and ``adc_clk`` cycle in the activity file, against about 0.5 for random samples);
- the velocity loop enabled with both shifts at 0, F near +0.47 symbols per sample from FREQUENCY and from the profile words, so many samples take two strobes and every slot of the detector bus carries a sample (205.42 MS/s);
- reseeds every 256 to 263 cycles and a ``wrap_end`` edge every 68 cycles, just past the 64-cycle turnaround budget;
- per-wrap words that are left unwritten, whose PI shifts of 0 give the phase loops their highest gain, and SPI traffic for the whole load.

Measurement
-----------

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
-----------

The slew check of ``tests/power`` still fails on the same two pins of the dirty routing (worst 2.714 ns at ``place20445/A``), as in the first sign-off.
No run was made on a gated netlist, since the clock gates had not landed on this branch.
