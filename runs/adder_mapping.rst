Adder mapping, repair targets and clock-tree spacing
===================================================

The detailed route of the gated RTL (commit e7d828c, run record "Clock gating through global route") was extracted in a session of its own and timed at the slow corner before any ECO pass.
Its 476 failing endpoints fall into a few classes:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Class
     - Count
     - TNS (ns)
   * - ``g_lane[*].pi_term``, ``integrator``
     - lane PI update (S7)
     - 222
     - -78.4
   * - ``u_state_bank_1.staging``, ``u_sram.dout_q``
     - state bank 1 staging and capture registers
     - 106
     - -40.3
   * - ``u_collar.fail_address``
     - BIST collars of state banks 0 and 4
     - 16
     - -18.4
   * - ``g_staging[*].u_staging_gate``
     - clock-gate enables of the staging registers
     - 13
     - -7.5
   * - ``u_registers``
     - register file
     - 35
     - -15.7
   * - ``u_spi_slave.read_word``
     - SPI read word
     - 10
     - -6.8
   * - ``u_sram.u_macro`` pins
     - SRAM enables and data inputs
     - 12
     - -6.5

Worst setup slack was -1.505 ns on a staging clock-gate enable, hold -0.141 ns and recovery -0.704 ns on a bank reset.
The three worst classes had three causes.

Adders as ripple chains
-----------------------

The lane's S7 path (``s7_integrator_old`` to ``integrator``) took 5.8 ns through about 40 cells, and the NCO step (``s1_phase`` to ``s2_strobes``) 6.0 ns, both as ripple chains one bit after another.
On the synthesized netlist alone (slow corner, ideal clocks, no wires) the PI update kept 1.44 ns of slack and the NCO step 2.52 ns, while the NCO's three-operand add, synthesized on its own, took 1.68 ns from register to register.
The liberty mapping in ``flow/synth.tcl`` did not set this: ``map -D`` at 2, 3.5, 2500 and 3000 gave the same cell count and area as without a target.
The generic ABC pass inside Yosys's ``synth`` did, since it maps for area ahead of the liberty mapping: without it (``synth -noabc``) the carry trees that ``techmap`` builds reach the liberty mapping and the adders keep their depth.
``-noabc`` alone kept 52 flops that the pass had merged with equal ones (most of them bits of the S4 products), so a pass of our own (``flow/abc_merge.script``: ``fraig`` and ``scorr`` on the generic gates, no remapping for area) takes its place.

.. list-table::
   :header-rows: 1

   * - Synthesis (netlist of commit e7d828c's RTL)
     - Cells
     - Flops
     - Area (um2)
     - PI update slack (ns)
     - NCO step slack (ns)
   * - synth with its ABC pass
     - 28,429
     - 6,003
     - 500,071
     - 1.44
     - 2.52
   * - ``-noabc``
     - 29,384
     - 6,055
     - 514,105
     - above 1.47
     - 4.03
   * - ``-noabc`` and the merge pass (commit 7574bad)
     - 29,986
     - 6,003
     - 513,965
     - 3.20
     - 3.96

The flops are the same 6,003 by name as before.
A run with ``opt_dff -sat`` in place of the merge pass renamed and removed flops (the lanes' ``integrator``, ``phase`` and the capture's ``data_q``, which the SDC and the crossing list name), so it was dropped.

Weak gates on long nets
-----------------------

The Liberty slew limit is 2.5 ns, so ``repair_design`` left weak gates on long nets: an ``o21ai_1`` drove a bank reset with 3.29 ns of slew (the recovery miss above), a ``buf_1`` drove 0.30 pF in a BIST collar (1.37 ns), and 2,042 pins of the routed database were above 1.0 ns.
``REPAIR_DESIGN_ARGS = -slew_margin 60 -cap_margin 20`` now makes every ``repair_design`` (placement, global route, ECO) aim at 1.0 ns and 80% of the capacitance limit.

Clock-tree spacing
------------------

The registers' clock arrivals spread from 2.48 to 3.77 ns at the slow corner after the tree of commit e7d828c (one falling-edge register aside), and the lanes' registers alone from 2.53 to 3.77 ns.
On the worst register-to-register paths at global route the launching register was clocked up to 0.43 ns after the capturing one, and in the extracted route a lane's S7 registers were clocked 0.89 ns after the integrator they write.
Two clock-tree runs on the placement of commit e7d828c (``make cts`` only, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Trunk buffer spacing, cluster diameter
     - Register mean arrival (ns)
     - Lane registers (ns)
     - TNS after the tree (ns)
     - TNS after repair (ns)
     - Clock buffers
   * - 100 um, 60 um
     - 2.898
     - 2.53 to 3.77
     - -84.3
     - -3.39
     - 2,466
   * - 200 um, 100 um
     - 2.584
     - 2.26 to 3.44
     - -39.4
     - -2.00
     - 2,208
   * - 200 um, 60 um (commit 7574bad)
     - 2.579
     - 2.26 to 3.44
     - -49.9
     - -1.82
     - 2,259

The obsolete ``-balance_levels`` option of ``clock_tree_synthesis`` gave the same tree as without it.

Held back per unit, tried and dropped
-------------------------------------

With the trunk spacing above, each unit's free registers still sat before that unit's gated ones (lane 0 by 0.375 ns, dispatch by 0.359 ns, profile bank 0 by 0.256 ns), and hold repair at the tree put six delay cells on lane 0's frequency word ahead of the NCO step.
A trial (commit c37e8a9, not merged) held each unit's free registers back to the unit's gated mean with one buffer per shared leaf net a round, 169 buffers in all.
After the tree it looked better, and at global route it was worse, so it was dropped:

.. list-table::
   :header-rows: 1

   * - Placement of commit 7574bad
     - Delay cells after the tree
     - Lane 0 / lane 1 NCO step slack after the tree (ns)
     - Setup WNS at global route, after repair (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - trunk spacing only (commit 7574bad)
     - 2,540
     - 1.17 / 0.93
     - -1.307
     - -55.1
     - -0.700
   * - and free registers held back per unit (commit c37e8a9)
     - 2,450
     - 1.62 / 0.79
     - -2.199
     - -83.0
     - -0.901

Slack after the tree is with placement parasitics, and at global route with the router's estimate.
In the trial the worst path at global route was lane 1's NCO step (-2.20 ns), whose frequency word had been held back by a buffer although lane 1's gap was only 0.082 ns.

Detailed route
--------------

The global route of commit 7574bad (no overflow, 1,492 s on 4 threads) went on to the detailed route, started beside other runs on 4 threads, so its run time is not comparable with the 59 minutes of commit e7d828c on 8.
It ended with no router marker after six iterations (19,133, 12,171, 10,837, 626, 113 and 0) in 7,545 s.
Extracted in a session of its own and timed at the slow corner before the eco stage, against the same for commit e7d828c:

.. list-table::
   :header-rows: 1

   * - Detailed route, before ECO
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Failing endpoints
     - State bank endpoints failing
   * - commit e7d828c
     - -1.505
     - -191.1
     - -0.141
     - 476
     - 162
   * - commit 7574bad
     - -1.745
     - -144.3
     - -0.137
     - 380
     - 11 (SRAM pins only)

The state banks' staging, capture and collar registers, the register file and the SPI read word no longer fail.
What is left is control that crosses the chip in one cycle: BIST's ``busy`` flag through a lane's turnaround hold and a bank's ``waiting`` term into the SRAM enables (-1.745 ns) and into the lanes' PI terms (254 endpoints of ``pi_term``, -92.0 ns), and the NCO step from the lane's frequency word (-1.640 ns).
These need registers in the RTL, beside the SRAMs and in each lane, rather than repair.
The eco stage was started on this route, and its result is not in this record.
