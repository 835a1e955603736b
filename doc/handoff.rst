Hand-off of trc_chip
====================

trc_chip is delivered as a complete die of 2,140 x 2,540 um in IHP SG13G2, with its 71-pad ring, seal ring and fill.
Every view below is written by ``make`` from the final routed database, so a clean checkout rebuilds all of them.
The design is not signed off yet, and the open items are listed at the end of these notes.

Views
-----

The GDS and the final database come from the finish and GDS stages under ``build/trc_chip/final``.
Every other view is written by ``make views`` into ``build/trc_chip/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout with pad ring, seal ring and fill
     - ``final/trc_chip.gds``
     - ``make gds``: the kit's seal-ring generator, then KLayout (``flow/gds.py``) merges the cell, pad and SRAM layouts into the routed DEF and adds front-end fill
   * - Final database and DEF
     - ``final/trc_chip.odb``, ``final/trc_chip.def``
     - ``make finish``: OpenROAD ``filler_placement`` and ``density_fill`` on the routed database, then ``write_db`` and ``write_def``
   * - Abstract
     - ``trc_chip.lef``
     - ``write_abstract_lef``
   * - Netlist without supply pins
     - ``trc_chip.v``
     - ``write_verilog -remove_cells``, without fill cells and bond pads
   * - Netlist with supply pins
     - ``trc_chip.pg.v``
     - ``write_verilog -include_pwr_gnd -remove_cells``, the same cells as ``trc_chip.v``
   * - Parasitics, one file per corner
     - ``trc_chip_slow.spef``, ``trc_chip_fast.spef``
     - ``extract_parasitics`` with the platform's extraction rules, then ``write_spef``
   * - Delays, one file per corner
     - ``trc_chip_slow.sdf``, ``trc_chip_fast.sdf``
     - ``write_sdf`` after ``read_spef`` of that corner's SPEF
   * - Timing models, one file per corner
     - ``trc_chip_slow.lib``, ``trc_chip_fast.lib``
     - ``write_timing_model`` after ``read_spef``
   * - Constraints by mode
     - ``func.sdc``, ``bist.sdc``, ``shift.sdc``
     - copied from ``constraints/``
   * - Pad list
     - ``trc_chip_pads.csv``, ``trc_chip_pads.rst``
     - ``flow/pad_list.tcl`` on the database, then ``flow/pad_table.py``
   * - Scan chains
     - ``trc_chip_scan.csv``, ``trc_chip_scan.rst``
     - ``flow/scan_list.tcl`` on the database, then ``flow/scan_description.py``
   * - Slack at each corner
     - ``slow.rpt``, ``fast.rpt`` and their setup and hold path lists
     - ``report_checks`` on the extracted parasitics, func mode

Each corner runs in an OpenROAD session of its own (``flow/views.tcl``).
With both corners loaded in one session, the fast views took the slow corner's delays, so we keep one corner per session.
The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C (-55 C in the SRAMs' libraries).
The PDK's extraction rules hold a single nominal corner, so both SPEF files carry the same resistances and capacitances, and the SDF and Liberty files differ through the cell libraries alone.

Note the following about the timing views:

- The timing models, the SDF and the slack reports describe func mode, with ``test_mode`` held low as the flow times it.
- The extraction does not annotate the timer by itself. Until commit a7dcead the views' slack reports and timing models therefore had no wire parasitics, and the slow corner read +0.876 ns of setup slack on the database of commit 84ab7fa. With the SPEF read back it reads -2.369 ns, as the route stage reported for that database.
- The SDF files are written for a gate-level BIST simulation of ``trc_chip.v`` at 137 MHz. Every delay holds a minimum and a maximum with no typical value, so the simulator must be told which one to take (Icarus Verilog: ``-Tmin`` or ``-Tmax``).
- The SDF also gives the wires to the bond pads, which the netlists leave out. A simulator that annotates it will report those instances as missing.
- The flat instance names keep the dots of the RTL hierarchy (``u_core.u_spi_slave.shift[8]_reg``), escaped in the SDF. Icarus Verilog 13.0 reads those dots as hierarchy and finds none of these cells. On a two-cell test it annotated once the dots were replaced in both the netlist and the SDF.

Results
-------

The last complete run is the first full sign-off of commit 84ab7fa (run record "First full sign-off").
Its layout comes from a detailed route that was stopped after its second iteration, so the routing, LVS, DRC and timing figures describe shorts and detours as much as the design.
The right-hand column is filled from the run record of the final run.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Commit 84ab7fa, first full sign-off
     - Final run
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, 19 checks pass and 10 fail
     -
   * - Setup, slow corner, func and bist
     - 7.30 ns, 0.22 ns uncertainty
     - WNS -3.15 ns, 2,057 endpoints
     -
   * - Hold, fast corner
     - 50 ps
     - WNS -0.09 ns, 38 endpoints
     -
   * - Static IR drop at 1.25 times the virus power
     - 24 mV
     - 22.1 mV on VSS (17.7 mV on VSS and 14.2 mV on VDD at 80.4 mW)
     -
   * - Virus against sustained standard-cell power
     - at least 1.3
     - 0.992
     -
   * - Router markers after detailed routing
     - 0
     - 15,088
     -
   * - DRC (the kit's deck on the GDS)
     - clean
     - fails, see the open items
     -
   * - LVS
     - clean
     - 1,805 shorts
     -
   * - Antenna
     - clean
     - 97 nets
     -
   * - Scan shift through all six chains
     - every flop
     - passes, 923 and 924 shift cycles
     -
   * - BIST simulation on the final netlist with SDF
     - passes
     - not run
     -

The views stage of commit 33ce25c ran on the final database of commit 84ab7fa in 248 s on 3 threads.
Its own slack reports (func mode, extracted) read as below. They are the flow's view of that database, and the sign-off command's figures in the table above are the ones that count.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - slow
     - -2.369 ns
     - -840.6 ns
     - -0.166 ns
   * - fast
     - +1.647 ns
     - 0
     - -0.107 ns

Open items
----------

Each miss stands in the pending list under ``signoff/`` with its figure. In short:

.. list-table::
   :header-rows: 1

   * - Item
     - Cause and state
   * - slack, electrical, clocks
     - Measured on the dirty routing of commit 84ab7fa. The gated RTL of commit ab57ab8 has reached global route with no overflow but not met timing there, and no clean route has been through sign-off yet.
   * - routing, lvs, antenna
     - Shorts and spacing faults of the stopped detailed route. The antenna rounds now run in the eco stage, which takes out the decaps beside each pin that needs a diode; no routed run has measured them.
   * - drc
     - The routing faults of commit 84ab7fa. The grid's TopMetal and slit faults and the Metal1 and Metal2 density are fixed on the grid alone and on that route's GDS, and the whole deck has not run on a GDS of the gated RTL.
   * - sdc, crossings, gatesim
     - Fixed in the constraints, the chain order and the testbench, but not yet measured on a routed run.
   * - utilization
     - 41.1% against the 53% starting target, because the outline is pad-limited.
   * - power
     - The virus draws 1.039 times the sustained workload's standard-cell power against at least 1.3 on the gated netlist after the clock tree (an estimate without parasitics). Both workloads carry every track at full rate, and most of the power follows the clocks.

Rebuilding
----------

Everything is rebuilt from a clean checkout with the installed tools.
``PDK_ROOT`` must point at the folder that holds ``ihp-sg13g2``, and ``FLOW_HOME`` at OpenROAD-flow-scripts' ``flow`` folder, whose IHP SG13G2 platform files the flow reads.
``build/`` should be a link to an empty folder outside the checkout, made in the checkout's root::

    mkdir -p /var/cache/trc_chip_build
    ln -s /var/cache/trc_chip_build build
    make signoff

``make signoff`` runs every stage from synthesis to the GDS and the views, then the sign-off command (``signoff run signoff/trc_chip.toml --record``) and the project's own checks, and prints one verdict per check.
It takes several hours. The routing stages run on 8 threads and the others on 4.
Each stage keeps its database, logs and reports under ``build/trc_chip/STAGE``, the sign-off command's report is in ``build/trc_chip/signoff`` and the own checks' logs are in ``build/trc_chip/own``.
A stage reruns only when the content of its inputs or settings changes.

Tools
-----

The versions are those that ``--version`` reports on the build machine.

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
     - Use
   * - Yosys with read_slang
     - 0.69+post
     - synthesis
   * - OpenROAD
     - 26Q2
     - floorplan to final database, and the views
   * - KLayout
     - 0.30.8
     - GDS, seal ring and front-end fill
   * - Verilator
     - 5.046
     - testbench and power workloads
   * - Icarus Verilog
     - 13.0
     - scan shift and four-state simulation
   * - Python with NumPy
     - 3.11.7, NumPy 2.4.6
     - reference model, test cases and the hand-off tables
   * - signoff
     - 1.6d
     - the project's sign-off

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Constraints
   * - func
     - 0
     - 0
     - 137 MHz
     - ``func.sdc``
   * - bist
     - 0
     - 0
     - 137 MHz
     - ``bist.sdc``
   * - shift
     - 1
     - 1 to shift, 0 for a capture cycle
     - 20 MHz
     - ``shift.sdc``

In test mode ``clk`` also clocks the ADC and SPI domains through their clock muxes, and ``rst_n`` reaches every register without its synchronizer.
``scan_en`` also opens every clock gate.
The scan description gives the tester timing and the pins that must be held while shifting.

BIST
----

BIST is started and read over SPI, as the interface specification gives in sections BIST and Registers:

1. Set the datapath reset in CONTROL and keep it set. A start without it is refused and sets "BIST refused" in STATUS.
2. Set "start BIST" in CONTROL. The March C- test runs on all ten SRAMs at once through their BIST ports.
3. Poll STATUS until "BIST busy" is low and "BIST done" is high.
4. Read "BIST fail" in STATUS, and BIST_FAIL0 to BIST_FAIL9 for the first failing address of each SRAM.
5. Reload the profiles and the per-wrap words, because the test leaves its patterns in every SRAM (the interface specification, section Normal operation).

``clk`` must run at 137 MHz with ``test_mode`` and ``scan_en`` low.
Indirect SRAM accesses are refused while the test runs.

Pad list and scan description
-----------------------------

Both are generated by the views stage from the final database, not from the floorplan settings or the stitching script.

- The pad list gives every pad cell with its signal, direction, edge, order along the edge and the centre of its bond pad in um, for the bonding diagram. Pads are found by type, and each bond pad is matched to the pad cell whose outer edge it abuts. The stage fails when the order along an edge differs from the floorplan's. West and east pads are counted from the south end, south and north pads from the west end, as in the interface specification, section Pad order.
- The scan chain list gives every chain cell by cell from ``scan_in`` to ``scan_out``, with the shift cycle at each cell, its clock edge and the clock tree where it starts. Each chain is traced back from its output pad, and every clock is followed to the ``clk`` pad as ``test_mode`` sets the muxes. The stage fails when a chain does not reach its own input pad, when a scan flop is on no chain, or when a flop does not shift with ``scan_en`` high.
- The scan description sums up the chains, the lockup latches with the registers on each side, the falling-edge registers and the tester settings in shift mode. The tester timing is read from the shift-mode SDC, and the stage fails when it differs from the port budgets in the sign-off configuration.

On the database of commit 84ab7fa the pad list holds 71 pads, and the six chains take 923 or 924 shift cycles with 5 lockup latches, as the scan shift simulation of that netlist measured. The gated RTL's placement has chains of 1,000 and 1,001 flops.
Chains 3 to 5 of that database still end on ``adc_clk`` and ``spi_sclk`` registers, which the chain order of commit e8b75f8 corrects.
