Static IR drop under the power virus
====================================

The sign-off command's drop check ran on the final database of the release 1.1 build A, ``make signoff`` on a checkout of commit 67c5526 with ``build/`` empty (run record "Release 1.1: spare cells, metal revision and clean builds").
It passed on both nets: 3.65 mV on VDD and 3.72 mV on VSS at the virus power, which is 4.65 mV at 1.25 times that power against the specification's 24 mV, and against the 19.2 mV that the plan gives the virus power itself.
Release 1.0 (commit ebd4756) read 3.74 and 3.98 mV, 4.98 mV at 1.25 times.
The tables and drop maps below are written by ``tests/ir/record.py`` from that check's own voltage and current files (``runs/ir/ir_record_67c5526.rst``, generated and not edited).

Workloads
---------

The two workloads are the testbench runs ``test=sustained`` and ``test=virus``, described in the run records "Virus workload" and "Virus from a random start": both carry all eight tracks at full rate (200.77 and 205.38 MS/s of retimed samples in this sign-off's bench), the virus with random samples that change most bits every sample, reseeds at the fastest tach rate, turnarounds every 64 cycles, moving loops and SPI traffic throughout, in 19,700 cycles, of which the load takes about the last 10,900 after BIST.
The drop check takes its activity from the virus run.

Power by unit and by group, from ``tests/power`` on the final netlist with its slow-corner SPEF (own check power of the same build, slow corner, mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Sustained
     - Virus
     - Ratio
   * - capture
     - 0.201
     - 0.289
     - 1.439
   * - lane 0
     - 6.549
     - 7.370
     - 1.125
   * - lane 1
     - 6.390
     - 7.242
     - 1.133
   * - velocity loop
     - 0.580
     - 0.785
     - 1.352
   * - deskew and release FIFOs
     - 7.215
     - 7.615
     - 1.055
   * - output
     - 0.496
     - 0.492
     - 0.991
   * - state banks
     - 1.029
     - 1.236
     - 1.201
   * - profile banks
     - 0.225
     - 0.214
     - 0.949
   * - clock tree buffers
     - 20.574
     - 20.707
     - 1.006
   * - other cells (fill, decaps, repair buffers)
     - 1.056
     - 1.209
     - 1.145
   * - SRAM macros
     - 0.225
     - 0.418
     - 1.856
   * - pads
     - 47.203
     - 48.247
     - 1.022

By group, the clock network draws 21.53 and 21.66 mW, sequential cells 15.20 and 17.00 mW and combinational cells 10.17 and 11.45 mW, so the standard cells draw 46.89 mW in the sustained read and 50.11 mW under the virus (1.069, against the 1.3 that the specification asks, listed in pending).
The drop check reads 46.4 mW on each net, the standard cells and the SRAMs without the pads.

Drop and pad currents
---------------------

- Each net is fed at the bond pads of its five supply pads on TopMetal2. The west, south and east pads carry 19% to 27% of each net's 38.7 mA each, and the two north pads 12% to 15% each.
- The north-east pair, which feeds around the keep-out, carries 4.73 mA on VDD and 4.52 mA on VSS, and the cells within 60 um of the keep-out see less drop than the core as a whole (worst 2.30 and 2.83 mV).
- In release 1.1 the worst VSS drop (3.72 mV) is at lane 0's loop-clock buffer at (531, 740) um and the worst VDD drop (3.65 mV) at lane 0's NCO clock root at (789, 616) um, as the sign-off's drop check names them. In release 1.0 the worst VDD drop (3.74 mV) sat in the west column at (510, 957) um and the worst VSS drop (3.98 mV) in the channel of lane band 0.
- The lane cells see no more drop than the rest on VDD (95th percentile 2.77 against 2.74 mV) and a little more on VSS (3.42 against 3.28 mV), so the lanes' switching cluster is not where the drop peaks.

Current density
---------------

Every wire and via segment of the grid with a width of its own is within the kit's DC current density (technology LEF, ``DCCURRENTDENSITY AVERAGE``). The worst is Metal1 at 30.2% of its limit on VSS and 27.1% on VDD, and the generated tables below give every layer and via.
The kit gives these limits for 105 C, below the slow corner's 125 C.
Segments on cell, pad and SRAM pin shapes have no wire to give their width and were not checked (up to 7.6 mA on the pad pins), so electromigration at the pins was not checked.

Not run
-------

- The drop is static with ideal supplies at the pads. Package and bond-wire resistance and dynamic drop were not analysed.
- The tables hold for the database of the release 1.1 build A of commit 67c5526, whose final database build B gave byte for byte. In release 1.0, the figures held for the release build of commit ebd4756. The eco of commit 63f2ca3 and the build begun empty on commit eab4217 gave the same drops and tables; only the order of instances with equal drop in the worst-instance lists differs. The sign-off of commit d35277f read 3.58 and 3.85 mV at 44.5 mW.

.. include:: ir/ir_record_67c5526.rst
