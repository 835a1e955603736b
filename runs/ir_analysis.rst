Static IR drop under the power virus
====================================

The sign-off command's drop check ran on the final database of commit d35277f, in the ``make signoff`` run of the record "Sign-off after the eco repairs and tie placement".
It passed on both nets: 3.58 mV on VDD and 3.85 mV on VSS at the virus power, which is 4.82 mV at 1.25 times that power against the specification's 24 mV, and against the 19.2 mV that the plan gives the virus power itself.
The tables and drop maps below are written by ``tests/ir/record.py`` from that check's own voltage and current files (``runs/ir/ir_record_d35277f.rst``, generated and not edited).

Workloads
---------

The two workloads are the testbench runs ``test=sustained`` and ``test=virus``, described in the run records "Virus workload" and "Virus from a random start": both carry all eight tracks at full rate (200.77 and 205.38 MS/s of retimed samples in this sign-off's bench), the virus with random samples that change most bits every sample, reseeds at the fastest tach rate, turnarounds every 64 cycles, moving loops and SPI traffic throughout, in 19,700 cycles, of which the load takes about the last 10,900 after BIST.
The drop check takes its activity from the virus run.

Power by unit and by group, from ``tests/power`` on the final netlist with its slow-corner SPEF (same run, slow corner, mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Sustained
     - Virus
     - Ratio
   * - lanes 0 and 1
     - 12.53
     - 14.12
     - 1.127
   * - deskew and release FIFOs
     - 7.10
     - 7.50
     - 1.056
   * - state and profile banks
     - 1.24
     - 1.42
     - 1.147
   * - capture, sample FIFO, dispatch
     - 2.14
     - 2.50
     - 1.172
   * - velocity loop, tach model, turnaround
     - 0.80
     - 1.03
     - 1.299
   * - output, SPI, registers, BIST
     - 0.80
     - 0.84
     - 1.050
   * - clock tree buffers
     - 18.30
     - 18.45
     - 1.008
   * - other cells (fill, decaps, repair buffers)
     - 0.98
     - 1.12
     - 1.140
   * - SRAM macros
     - 0.23
     - 0.42
     - 1.856
   * - pads
     - 47.19
     - 48.24
     - 1.022

By group, the clock network draws 19.25 and 19.41 mW, sequential cells 15.08 and 16.85 mW and combinational cells 9.55 and 10.73 mW, so the standard cells draw 43.88 mW in the sustained read and 46.99 mW under the virus (1.071, against the 1.3 that the specification asks, listed in pending).
The drop check reads 44.5 mW on each net, the standard cells and the SRAMs without the pads.

Drop and pad currents
---------------------

- Each net is fed at the bond pads of its five supply pads on TopMetal2. The west, south and east pads carry 19% to 27% of each net's 37.1 mA each, and the two north pads 12% to 15% each.
- The north-east pair, which feeds around the keep-out, carries 4.55 mA on VDD and 4.35 mA on VSS, and the cells within 60 um of the keep-out see less drop than the core as a whole (worst 2.23 and 2.76 mV).
- The worst VDD drop (3.58 mV) sits among decap cells in the west column at (518, 956) um. The worst VSS drop (3.85 mV) is in the channel of lane band 0 at (639, 802) um, at a clock buffer of state SRAM 0's capture clock.
- The lane cells see no more drop than the rest on VDD (95th percentile 2.62 against 2.61 mV) and a little more on VSS (3.25 against 3.14 mV), so the lanes' switching cluster is not where the drop peaks.

Current density
---------------

Every wire and via segment of the grid with a width of its own is within the kit's DC current density (technology LEF, ``DCCURRENTDENSITY AVERAGE``). The worst is Metal1 at 28.4% of its limit on VSS and 27.1% on VDD, then TopVia2 at 16.3% at the pad joins, and every other layer and via is under 6%.
The kit gives these limits for 105 C, below the slow corner's 125 C.
Segments on cell, pad and SRAM pin shapes have no wire to give their width and were not checked (up to 7.6 mA on the pad pins), so electromigration at the pins was not checked.

Not run
-------

- The drop is static with ideal supplies at the pads. Package and bond-wire resistance and dynamic drop were not analysed.
- The figures hold for the database of commit d35277f. The record of the sign-off of commit 47cee25 read 4.88 and 3.90 mV at 46.6 mW, before the adder mapping of commit 7574bad.

.. include:: ir/ir_record_d35277f.rst
