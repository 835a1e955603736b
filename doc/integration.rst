Integration notes
=================

trc_chip is delivered as a complete die with its pad ring, so chip integration places it on the board's package and the tester rather than inside another design.
These notes list what comes with it and what the package, board and tester must provide.

Views
-----

The hand-off views are written from the routed database by ``make views`` into ``build/trc_chip/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS with pad ring, seal ring and fill
     - ``build/trc_chip/final/trc_chip.gds`` (``make gds``)
   * - Abstract
     - ``trc_chip.lef``
   * - Netlist, without fill cells and bond pads
     - ``trc_chip.v``
   * - Parasitics, one file per corner
     - ``trc_chip_slow.spef``, ``trc_chip_fast.spef``
   * - Timing model, one file per corner
     - ``trc_chip_slow.lib``, ``trc_chip_fast.lib``
   * - Constraints by mode
     - ``func.sdc``, ``bist.sdc``, ``shift.sdc``

Each corner's parasitics and timing model come from a session of its own, so the fast model never takes the slow corner's delays.
The extraction rules of the PDK hold one nominal corner, so both SPEF files carry the same resistances and capacitances.
The timing models describe functional operation only.
The design is not signed off yet, and the README lists what is still open.

Supplies
--------

The core runs from 1.2 V (``VDD``, ``VSS``) and the pad ring from 3.3 V (``IOVDD``, ``IOVSS``).
Five core supply pairs feed the core ring: two on the north edge and one on each other edge.
The drop analysis feeds current only at these ten pads, so every one of them must be bonded.
The north-east pair feeds a core corner that is taken by the process-monitor keep-out, so its current reaches the core around that square.

Clocks and modes
----------------

``clk`` must run whenever ``rst_n`` is released, because every domain's reset is released by a synchronizer on its own clock.
``adc_clk`` comes from the ADC and may stop while the capture reset is held.
``spi_sclk`` runs only during transfers.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - func
     - 0
     - 0
     - 137 MHz
   * - bist
     - 0
     - 0
     - 137 MHz, BIST started over SPI
   * - shift
     - 1
     - 1 to shift, 0 to capture
     - 20 MHz

In test mode ``clk`` also clocks the ADC and SPI domains, and the reset synchronizers pass ``rst_n`` straight through.
Six scan chains run from ``scan_in[n]`` to ``scan_out[n]``, as the interface specification gives under Scan.
The tester's timing set must change inputs no sooner than 5 ns after the rising edge of ``clk`` at its pad and have them valid by 10 ns, and it strobes outputs in the last 10 ns of the 50 ns period, since shift mode is timed and repaired to that window.

Board
-----

- Every output drives 10 pF.
- ``det_data`` is valid around the rising edge of ``det_clk`` as the interface specification gives; the detector must capture on that edge.
- ``tach`` and ``wrap_end`` are asynchronous and need no relation to any clock, but a pulse must be high for at least two ``clk`` periods.
- ``rst_n`` may be asserted at any time; it must be released while ``spi_cs_n`` is high.
- ``rst_n`` must stay low for at least 10 ns to reset every register, whether ``clk`` runs or not. The input pad shortens a low pulse by up to 2.3 ns at the slow corner, and the flops that take the pin directly (the reset synchronizers and the SPI command word and toggles) need at most 4.2 ns on their reset pins at the largest transition in the kit's Liberty tables, so 10 ns leaves 3.5 ns of margin.
