Static IR drop under the power virus
====================================

The sign-off command's drop check ran on the final database of the gated RTL (route of commit e7d828c, eco stage to views with the flow of commit 47cee25), as part of the run in the record "Sign-off of the gated RTL".
It passed on both nets: 4.88 mV on VDD and 3.90 mV on VSS at the virus power, which is 6.10 mV at 1.25 times that power against the specification's 24 mV, and against the 19.2 mV that the plan gives the virus power itself.
The tables and drop maps below are written by ``tests/ir/record.py`` from that check's own voltage and current files (``runs/ir/ir_record_47cee25.rst``, generated and not edited).

Workloads
---------

The two workloads are the testbench runs ``test=sustained`` and ``test=virus``, described in the run record "Virus workload": both carry all eight tracks at full rate (200.81 and 205.41 MS/s of retimed samples in this sign-off's bench), the virus with random samples that change most bits every sample, reseeds at the fastest tach rate, turnarounds every 64 cycles, moving loops and SPI traffic throughout, in 19,700 cycles.
The drop check takes its activity from the virus run.

Power by unit and by group, from ``tests/power`` on the final netlist with its slow-corner SPEF (same run, slow corner, mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Sustained
     - Virus
     - Ratio
   * - lanes 0 and 1
     - 12.98
     - 14.63
     - 1.127
   * - deskew and release FIFOs
     - 6.76
     - 6.26
     - 0.926
   * - state and profile banks
     - 1.25
     - 1.41
     - 1.128
   * - capture, sample FIFO, dispatch
     - 2.01
     - 2.38
     - 1.180
   * - velocity loop, tach model, turnaround
     - 0.77
     - 1.07
     - 1.381
   * - output, SPI, registers, BIST
     - 0.82
     - 0.87
     - 1.056
   * - clock tree buffers
     - 20.62
     - 20.84
     - 1.011
   * - other cells (fill, decaps, repair buffers)
     - 0.70
     - 0.80
     - 1.137
   * - SRAM macros
     - 0.23
     - 0.41
     - 1.829
   * - pads
     - 46.85
     - 47.28
     - 1.009

By group, the clock network draws 21.58 and 21.79 mW, sequential cells 15.06 and 16.12 mW and combinational cells 9.28 and 10.33 mW, so the standard cells draw 45.92 mW in the sustained read and 48.25 mW under the virus (1.051, against the 1.3 that the specification asks, listed in pending).
The drop check reads 46.6 mW on each net, the standard cells and the SRAMs without the pads.

Drop and pad currents
---------------------

- Each net is fed at the bond pads of its five supply pads on TopMetal2. The west, south and east pads carry 19% to 28% of each net's 38.8 mA each, and the two north pads 12% to 15% each.
- The north-east pair, which feeds around the keep-out, carries 4.66 mA on VDD and 4.54 mA on VSS, and the cells within 60 um of the keep-out see less drop than the core as a whole (worst 2.80 and 3.07 mV).
- The worst VDD drop (4.88 mV) sits in the channel just below state SRAM 4 at x = 1159 um, under two clock-tree trunk buffers at the SRAM's pin edge. The worst VSS drop (3.90 mV) is at the west edge of state SRAM 4, among lane 0's cells and clock buffers.
- The lane cells see no more drop than the rest (95th percentile 2.74 against 2.80 mV on VDD), so the lanes' switching cluster is not where the drop peaks.

Current density
---------------

Every wire and via segment of the grid with a width of its own is within the kit's DC current density (technology LEF, ``DCCURRENTDENSITY AVERAGE``). The worst is Metal1 at 33% of its limit under the same trunk buffer, and every other layer and via is under 5%.
The kit gives these limits for 105 C, below the slow corner's 125 C.
Segments on cell, pad and SRAM pin shapes have no wire to give their width and were not checked (up to 7.8 mA on the pad pins), so electromigration at the pins was not checked.

Not run
-------

- The drop is static with ideal supplies at the pads. Package and bond-wire resistance and dynamic drop were not analysed.
- The database is that of the gated RTL before the synthesis change of commit 7574bad and the reset change of commit 1141e16, which add logic, so the figures hold for that database only.

.. include:: ir/ir_record_47cee25.rst
