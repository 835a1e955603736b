Hand-off of trc_chip
====================

trc_chip is delivered as a complete die of 2,140 x 2,540 um in IHP SG13G2, with its 71-pad ring, seal ring and fill.
Every view below is written by ``make`` from the final routed database, so a clean checkout rebuilds all of them.
The sign-off command passes (SIGNOFF PASS), and the two items still open, the power ratio and the pad-limited utilization, are listed at the end of these notes.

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
     - ``extract_parasitics`` with the platform's extraction rules, then ``write_spef``, with the corner's capacitance factor in the ``C_UNIT`` line (1.12 slow, 0.88 fast)
   * - Delays, one file per corner
     - ``trc_chip_slow.sdf``, ``trc_chip_fast.sdf``
     - ``write_sdf`` after ``read_spef`` of that corner's SPEF; the own checks bist and bist_fast run BIST on ``trc_chip.v`` with each
   * - Timing models, one file per corner
     - ``trc_chip_slow.lib``, ``trc_chip_fast.lib``
     - ``write_timing_model`` after ``read_spef``
   * - Constraints by mode
     - ``func.sdc``, ``bist.sdc``, ``shift.sdc``
     - copied from ``constraints/``; read with no variable set, ``func.sdc`` and ``bist.sdc`` hold ``test_mode`` and ``scan_en`` at 0 and budget the scan ports, as the own check constraints confirms on these copies
   * - Pad list
     - ``trc_chip_pads.csv``, ``trc_chip_pads.rst``
     - ``flow/pad_list.tcl`` on the database, then ``flow/pad_table.py``
   * - Scan chains
     - ``trc_chip_scan.csv``, ``trc_chip_scan.rst``
     - ``flow/scan_list.tcl`` on the database, then ``flow/scan_description.py``
   * - Spare cells and revision pairs
     - ``trc_chip_spares.csv``
     - ``flow/views.tcl`` on the database: instance, cell, region and origin in um of every spare cell and its ties, and of the eight revision tie cells (region ``revision``)
   * - Slack at each corner
     - ``slow.rpt``, ``fast.rpt`` and their setup and hold path lists
     - ``report_checks`` on the extracted parasitics, func mode

Each corner runs in an OpenROAD session of its own (``flow/views.tcl``).
With both corners loaded in one session, the fast views took the slow corner's delays, so we keep one corner per session.
The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C (-55 C in the SRAMs' libraries).
The PDK's extraction rules hold a single nominal corner. From commit ab27613 each corner's SPEF scales the extracted capacitance as the sign-off does (its SPEF files carry 1.12 at the slow corner and 0.88 at the fast one in their ``C_UNIT`` line), and the resistances are the same in both.

Note the following about the timing views:

- The timing models, the SDF and the slack reports describe func mode, with ``test_mode`` held low as the flow times it.
- The extraction does not annotate the timer by itself. Until commit a7dcead the views' slack reports and timing models therefore had no wire parasitics, and the slow corner read +0.876 ns of setup slack on the database of commit 84ab7fa. With the SPEF read back it reads -2.369 ns, as the route stage reported for that database.
- The SDF files are written for a gate-level BIST simulation of ``trc_chip.v`` at 137 MHz. Every delay is a triple with its typical figure filled (``write_sdf -include_typ``), which the BIST check reads.
- The SDF also gives the wires to the bond pads, which the netlists leave out. A simulator that annotates it will report those instances as missing.
- The flat instance names keep the dots of the RTL hierarchy (``u_core.u_spi_slave.shift[8]_reg``), escaped in the SDF. Icarus Verilog 13.0 reads those dots as hierarchy and finds none of these cells. On a two-cell test it annotated once the dots were replaced in both the netlist and the SDF.

Results
-------

The figures come from ``make signoff`` on commit ada275e, whose eco stage and later stages ran on that commit's inputs on the route database of the build of commit 59e8764 (stage inputs up to the route unchanged since), and from ``signoff run --record`` on the same build (run record "Room for new and resized cells in the eco stage"). No ``--release`` run was made on this build. The README's targets table gives every figure.
``make signoff`` itself ends with an error, because the own power check fails (open items below).

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Build of commit ada275e
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS in ``make signoff`` (30 passed); record written again with ``--record``
   * - Setup, slow corner, func and bist
     - 7.30 ns, 0.22 ns uncertainty
     - WNS +0.055 ns
   * - Hold, every mode
     - 50 ps at the fast corner
     - +0.061 ns fast (+0.124 ns at the slow corner), passes
   * - Static IR drop at 1.25 times the virus power
     - 24 mV
     - 5.95 mV (4.76 mV on VSS and 3.61 mV on VDD at the virus power)
   * - Virus against sustained standard-cell power
     - at least 1.3
     - 1.071
   * - DRC, LVS, antenna, router markers
     - clean
     - clean
   * - TopMetal2 wide-line space and strict antenna reading on the GDS (own checks)
     - TM2.bR; ratio 200, to 220 may stand
     - no marker; no failing marker, two gates standing at 201.0 and 200.2
   * - Slew, capacitance, fanout and clock-pin slew
     - the libraries' limits, 150 ps
     - met; clock pins at most 78.4 ps at the typical corner
   * - Port-register skew (own check)
     - 100 ps
     - 0.027 ns (ADC) and 0.016 ns (detector), slow
   * - Scan shift and BIST on the final netlist
     - pass
     - scan passes; BIST passes with the slow and with the fast SDF at 7.30 ns (12,937 cycles), the forced fault reported against SRAM 5 at address 0x2C in both
   * - Mode constraints (own check)
     - func and bist held with no environment variable
     - ``test_mode`` and ``scan_en`` at 0, 12 scan ports budgeted, the same as the sign-off's reading
   * - Spare cells
     - (release 1.1)
     - 44 groups, 924 cells with their ties, every logic cell within 156.5 um of a group
   * - Decap in the final layout
     - (report)
     - 1.794 nF, 1.809 nF before the eco stage and 1.739 nF after it

Open items
----------

Each stands in the pending list under ``signoff/`` with its figure.

- Power: the virus draws 1.072 times the sustained workload's standard-cell power against at least 1.3 (1.071 in release 1.1, 1.069 in release 1.0), after sixteen recorded attempts (run record "Virus workload").
- Utilization: 43.5% against the 53% starting target, because the outline is pad-limited.

The weaknesses that the run records list beside their figures stay open as well:

- The third ECO pass's design repair stops on RSZ-0074, because the global router's copy of a lane 1 net's route in the session reaches 1 of its 4 loads; a new session on the same state repaired four nets inside the margins and no cell (run record "Eco stage repeatability").
- The eco stage repeated in the three builds of release 1.1 and in a fourth run on the same routed database (not repeated since), but one of three release 1.0 builds parted at the closing repair's incremental route, and the cause in the router's state was not found. The global-route database itself can differ between builds in the numbering of the diodes' two pin-access patterns, which the route stage does not carry on.
- The eco stage times the nets that a pass makes without wire, and its timing reads below the sign-off's (-0.053 ns in the eco report of commit ada275e against +0.055 ns at sign-off, -0.055 against +0.086 on commit 59e8764, -0.116 against +0.013 in release 1.1).
- The RTL's assertions fire from random starts before ``rst_n`` falls.
- The strict antenna reading leaves two gates standing at 201.0 (inside state bank 1's SRAM) and 200.2 (``zone_port_68``), over the limit of 200 and under the 220 that may stand.

Rebuilding
----------

Everything is rebuilt from a clean checkout with the installed tools.
``PDK_ROOT`` must point at the folder that holds ``ihp-sg13g2``, and ``FLOW_HOME`` at OpenROAD-flow-scripts' ``flow`` folder, whose IHP SG13G2 platform files the flow reads.
``build/`` should be a link to an empty folder outside the checkout, made in the checkout's root::

    mkdir -p /var/cache/trc_chip_build
    ln -s /var/cache/trc_chip_build build
    make signoff

``make signoff`` runs every stage from synthesis to the GDS and the views, then the sign-off command (``signoff run signoff/trc_chip.toml``, which compares its figures with ``runs/signoff.csv``; ``make signoff-record`` writes them) and the project's own checks, and prints one verdict per check.
It takes several hours. Global route runs on 8 threads, detailed route and the eco stage on 12, and the other stages on 4.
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

In the build of commit ada275e the pad list holds 71 pads (19 west, 23 east, 11 south and 18 north), and the six chains hold 6,004 scan registers and take 1,000 or 1,001 shift cycles, with 6 lockup latches in all; the scan shift simulation of the final netlist passed on them.

Spare cells
-----------

The core holds 44 groups of spare cells, placed and fixed by the placement stage before global placement, so that every logic cell has a group within about 150 um.
They stand in the west and east columns, the corridor beside the keep-out, the control band and across each channel that an SRAM pin edge faces.
Each group holds sg13g2_inv_1, inv_4, buf_1, buf_4, nand2_1, nor2_1, and2_1, or2_1, xor2_1, xnor2_1, mux2_1, a21oi_1 and o21ai_1, two sg13g2_sdfrbpq_1 and one sg13g2_slgcp_1.
Every input is tied low by one of the group's five sg13g2_tielo cells, so a spare flop is held in reset with its clock low, and every output is open.
Names follow ``spare_REGION_N_FUNCTION`` (``spare_west_3_nand2``, ``spare_channel2_1_flop0``) and the ties ``spare_REGION_N_tie_K``.
The spares are FIRM and dont-touch and their tie nets dont-touch, so no repair, tree, antenna round or eco step sizes, moves, buffers or removes them, and no spare flop is on a scan chain or a clock tree.
``trc_chip_spares.csv`` lists each one with its place.

Metal revision
--------------

ID[7:4] reads the metal revision, 1 in this release (ID reads 0x7C18; release 1.0 read 0x7C08, revision 0).
Each bit comes from a pair of one sg13g2_tiehi and one sg13g2_tielo in ``u_core.u_registers.u_revision.g_bit[N]`` (cells ``u_high`` and ``u_low``), placed side by side beside the gate that reads the bit, with only one output of the pair wired.
A metal revision flips a bit by moving that one connection from one cell of the pair to the other, and must move the bits so that ID[7:4] reads the new revision number.

Metal-only ECO
--------------

A fix after the masks are made is made on this release's final database and changes metal and via layers only: Metal1 to Metal5, TopMetal1 and TopMetal2, and Via1 to Via4, TopVia1 and TopVia2.
GatPoly, Cont and every front-end layer stay as they are, so no cell is added, removed, moved or resized, and fill cells stay in place.
Logic is built from the spare cells within reach of the fix:

1. Keep the release's final database, GDS and views, rebuilt by ``make signoff`` from the release commit.
2. Write the ECO as a script on that database, as the eco stage is written: take the spare's inputs off its tie net and connect them, connect its output, destroy the wires of every net that changed (``odb::dbWire_destroy``), then ``global_route -start_incremental`` and ``-end_incremental`` and ``detailed_route``. Lift the spare's dont-touch first, because global connection and the resizer skip dont-touch cells.
3. Give the ECO a sign-off configuration of its own with the same limits and a ``[frozen]`` table against this release's final database, so that the sign-off's frozen check holds the base layers and the pins:

   .. code-block:: toml

      [frozen]
      start = "release/trc_chip.odb"     # this release's final database, kept beside the build
      keep = ["base_layers", "pins", "pin_order", "outline"]
      layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
      reason = "metal-only ECO on the spare cells of release 1.1"

4. Run that configuration in full. Equivalence must then be judged against RTL with the fix, as a patch that ``make`` applies to a copy, and ID[7:4] must read the new revision in the testbench.
