Self-tests of the own checks
============================

Every own check under ``tests/`` has a ``selftest.sh`` that gives the check bad inputs and must see it fail on each.
Until commit c6b4f27 only the xprop self-test ran, inside ``make xprop``.
We ran each self-test once on the files of the release build of commit ebd4756 (run record "Release 1.0: clean builds of one commit"), with the checks of this branch.
Three of them failed, one on a weak check and two on faults of their own.
Each self-test now runs where its check can fail: those that need no routed layout in ``make ci``, the others after the own checks of ``make signoff``.

Metal5 limit of make check
--------------------------

The plan limits signal wires to Metal5, and the flow routes on Metal2 to Metal5 (``ROUTING_LAYERS``).
The ``signal_wires`` item of ``flow/check_floorplan.tcl`` compared the routed wires with the top layer of the limits file instead, which is TopMetal2 because the ports' bond pads are drawn on it.
A signal wire on TopMetal1 therefore passed, and the floorplan self-test failed on the final database:

.. code-block:: text

   keepout: fails keepout as it should
   FLOORPLAN SELFTEST FAIL: a wire added for top_layer passed the check

   PASS routing_layers (Metal2-Metal5, top layer TopMetal2)
   PASS signal_wires (43084 routed nets, top layer TopMetal2)

Commit c6b4f27 holds the routed signal wires to the last layer of ``ROUTING_LAYERS``, while ``routing_layers`` still compares that setting with the limits file.
The damaged database now fails on the added wire:

.. code-block:: text

   PASS routing_layers (Metal2-Metal5, top layer TopMetal2)
   FAIL signal_wires (43084 routed nets, top layer Metal5)
        damage_top_layer on TopMetal1

The same commit leaves instances named ``spare_*`` out of the scan flop count, because spare flops stand outside every chain by design and are kept for metal-only ECOs.
A spare ``sg13g2_sdfrbpq_1`` added by hand to a copy of the final database failed ``scan_chains`` before (the chains hold 6005 of 6006 scan flops) and passes with it.

.. list-table::
   :header-rows: 1

   * - Run on the final database of commit ebd4756
     - Before (commit 8a6e02d)
     - After (commit c6b4f27)
   * - unmodified database
     - 9 passed, signal_wires against TopMetal2
     - 9 passed, signal_wires against Metal5
   * - Metal3 wire in the keep-out
     - fails keepout
     - fails keepout
   * - TopMetal1 wire in the core
     - passes (self-test FAIL)
     - fails signal_wires
   * - floorplan self-test
     - FAIL, 79 s
     - PASS, 65 s

Faults in two self-tests
------------------------

The ports self-test stopped before the check ran, with ``no register with a CLK pin behind adc_data[5]``.
Its mutation looked for the capture register on the pad's own net, but hold repair in the clock-tree stage puts a ``sg13g2_dlygate4sd1_1`` behind every ADC pad (and ``adc_frame`` and ``spi_mosi``).
Commit f284056 lets ``tests/ports/mutate.tcl`` follow buffers and delay cells to the register, so the self-test works on the clock-tree and final databases.

The power self-test failed on ``sparse_activity`` although the check failed there too.
Since the clock-gate tables of commit c1f64ae, the tables step runs ahead of the verdict and stops a SAIF with three of four cell scopes dropped (``the enable of u_core.g_lane[0].u_lane.g_context[0].u_decision_gate.u_gate has propagated activity in the virus run, not the SAIF's``), so the 90% coverage limit was no longer reached.
Commit 943709b accepts that verdict for the sparse SAIF and adds ``half_annotated``, a report with activity on half the virus pins, which fails on the coverage limit (``the virus activity covers 50.0% of the pins, below 90%``).

Where each self-test runs
-------------------------

The make signoff entries appear as ``selftest_scan`` and the like in its summary, and ``make selftests`` runs them again on a finished build.
The times are for one run with three cores, on the files of the release build of commit ebd4756.

.. list-table::
   :header-rows: 1

   * - Self-test
     - Runs in
     - Bad input (one of its cases)
     - Seen failing on
     - Result, time
   * - xprop
     - ``make ci`` (``make xprop``)
     - synthesized netlist with the reset of the ``det_clk`` divider flop tied off
     - CI run on a clean clone of commit 943709b
     - PASS, 7 s
   * - latency
     - ``make ci``
     - RTL with an extra reseed stage in ``trc_tach_model.sv`` (reseed latency 10 over 9)
     - RTL of this branch, the same as in commit ebd4756, and the CI run
     - PASS, 30 s
   * - gating
     - ``make ci``
     - synthesized netlist with the output of clock gate ``u_core.u_output.u_gate.u_gate`` disconnected
     - synthesized netlist of commit ebd4756, and the CI run
     - PASS, 2 s
   * - scan
     - ``make signoff``
     - final netlist with the scan input of the middle register of chain 2 tied low
     - final netlist of commit ebd4756
     - PASS, 128 s
   * - power
     - ``make signoff``
     - the sustained SAIF given as the virus (ratio 1.000)
     - final netlist and slow SPEF of commit ebd4756
     - PASS, 341 s (reusing the model of the first run, which took 579 s up to the failing case)
   * - ports
     - ``make signoff``
     - final database with the clock of ``u_core.u_capture.data_q[5]_reg`` through an extra ``sg13g2_dlygate4sd3_1`` (ADC skew 0.729 ns at slow)
     - final database of commit ebd4756
     - PASS, 34 s
   * - floorplan
     - ``make signoff``
     - final database with a signal wire on TopMetal1
     - final database of commit ebd4756
     - PASS, 75 s
   * - ir
     - ``make signoff``
     - sign-off folder whose VDD current table keeps half the segments
     - sign-off folder and final database of commit ebd4756
     - PASS, 43 s
   * - bist
     - ``make signoff``
     - slow SDF without the SRAM read paths (``A_CLK`` to ``A_DOUT``)
     - final netlist and slow SDF of commit ebd4756
     - PASS, 461 s

The make signoff entries ran as ``make selftests`` of commit 5773312 on a build folder holding a copy of the final database and links to the views and the sign-off folder (1,320 s in all, power failing as described above), and power ran again on commit 943709b.
The CI steps ran in ``.ci/run`` on a clean clone of commit 943709b with an empty HOME, pinned to three cores while the machine carried a load of 12 to 18: ``ci: 9 passed, 0 failed`` in 938 s.
Of that, the sign-off's function checks took 623 s (mutants 621 s) and the two new steps 37 s, the latency self-test 35 s and the gating self-test 2 s.
The xprop time above is from this run.

The gating self-test cuts the gate on the synthesized netlist, while the own check reads the final netlist, and the share script is the same.
The bist self-test runs with the slow SDF only, so ``bist_fast`` is covered by the same script but not by a run of its own.

Not run or not checked
----------------------

- ``make signoff`` itself was not run with the new entries, and neither was ``make signoff-record``. With ``--record`` gone from make signoff, its ``record`` check now compares the run's figures with ``runs/signoff.csv`` within 2%, which a build of release 1.1 with changed figures can fail until ``make signoff-record`` is run.
- The ports self-test runs the check without SPEF, with placement estimates, while the own check reads the slow SPEF. The SPEF path of the ports check has no bad input of its own.
- The floorplan self-test damaged two items when this record was written. The others of ``make check`` had no case in it (see the section below).
- The spare cells were not yet in the layout, so ``spare_*`` was tried only on the hand-made copy above.

Cases added after release 1.1
-----------------------------

Commit 1f23292 adds cases for the items that had none.
The floorplan self-test damages the final database five more ways, each of which must fail its own item of ``make check``, and the scan self-test renames a spare flop, which the scan check must report as a scan flop in no chain while every chain passes.
The renamed spare flop shows that both checks report a flop outside the chains once its name no longer starts with ``spare_``.

.. list-table::
   :header-rows: 1

   * - Self-test
     - Bad input
     - Item that must fail
   * - floorplan
     - the first logic cell in the database's order unplaced
     - ``placed``
   * - floorplan
     - profile SRAM 0 turned to R90
     - ``macros``
   * - floorplan
     - ``u_pad_adc_data_0`` and ``u_pad_adc_data_1`` on the west side swapped
     - ``pad_order``
   * - floorplan
     - a ``sg13g2_dfrbpq_1`` added at the core's lower-left corner
     - ``scan_flops``
   * - floorplan
     - a spare flop renamed from ``spare_`` to ``stray_``
     - ``scan_chains``
   * - scan
     - ``spare_channel0_0_flop0`` renamed ``stray_channel0_0_flop0`` in the final netlist
     - the run fails on ``1 of 6006 scan flops in no chain`` with all six chains passing

Both self-tests of commit 1f23292 passed on the final database and netlist of the clean build of commit 1edf0b7 (run record "Release 1.1: spare cells, metal revision and clean builds"), run by hand beside its sign-off: ``FLOORPLAN SELFTEST PASS`` with every damage failing its item, and ``SCAN SELFTEST PASS: the netlist passed, the cut and the swapped netlists failed, the renamed spare flop was reported``.
Each new floorplan damage was first run on the placement database of the same build, where it failed its own item and no other.
They are not part of release 1.1, whose ``make signoff`` ran the self-tests of commit 1edf0b7.
The ``utilization`` and ``routing_layers`` items still have no case in the self-test; they were seen to fail on wrong settings only.


Mode constraints check
----------------------

``tests/constraints/selftest.sh`` copies ``func.sdc`` and ``bist.sdc`` and damages one setting of ``func.sdc`` per copy, which ``bist.sdc`` follows.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failure seen
   * - ``set_case_analysis 0`` on ``scan_en`` removed
     - ``func: scan_en is not held at 0``
   * - the ``test_mode`` setting put under ``SIGNOFF_MODE`` again
     - ``func: test_mode is not held at 0``, and the two readings differ
   * - the scan outputs' maximum delay removed
     - ``func: output port scan_out[5] has no maximum delay``

It passed on the placed database in ``make ci`` of commit 891b655 and after it (``CONSTRAINTS SELFTEST PASS``). The check itself failed on the constraints of commit 582e9c5, as a timing tool read them with no variable (run record "Capture reset with adc_clk stopped, tach latency and mode constraints").

TopMetal2 wide-line check
-------------------------

``tests/topmetal/selftest.sh`` writes two layouts with ``tests/cases/topmetal/make_cases.py``: two TopMetal2 lines 7 um wide and 100 um long, 2 um apart, and the same lines 5 um apart.

.. list-table::
   :header-rows: 1

   * - Input
     - Result seen
   * - lines 2 um apart
     - ``TM2.bR at (50.00, 8.00) um``, ``TOPMETAL FAIL 2 TM2.bR markers`` (one edge pair each way)
   * - lines 5 um apart
     - ``TOPMETAL PASS``

The self-test passed in ``make signoff`` of commits 59e8764 and ada275e (``TOPMETAL SELFTEST PASS``).
The kit's ``topmetal2`` table with its recommended rules (``run_drc.py --table=topmetal2 --table=topmetal1``) passed the first layout, which is why the check is the project's own.
The check also ran on the power grid stage's DEF streamed to GDS (pads from their LEF, SRAMs left out): on the grid of commit 970e52a it reported the ring gaps at (1070.16, 330.20) and (1070.16, 2209.96) um, and on that of commit 34223f5 none (``TOPMETAL PASS``).

Strict antenna check
--------------------

``tests/antenna/selftest.sh`` writes three layouts with ``tests/cases/antenna/make_cases.py``: a gate of 0.2 x 1.0 um under a Metal1 stub and a 300 um Metal2 wire with no diffusion on its net, the same with a 133 um wire, and the long wire with a 1 x 1 um N+ diffusion joined to its Metal1.

.. list-table::
   :header-rows: 1

   * - Input
     - Result seen
   * - gate under a 300 um Metal2 wire
     - ``Ant.b_Metal2: gate at (1.00, 0.50) um, ratio 455.4 (sum_m1_m2), fails`` and the same ratio on every higher layer, ``ANTENNA FAIL 6 markers fail in 6 rules``
   * - gate under a 133 um Metal2 wire
     - ``ratio 204.9 (sum_m1_m2), stands`` on each layer, ``ANTENNA PASS``
   * - the 300 um wire with the diffusion on its Metal1
     - ``ANTENNA PASS``

The self-test passed in ``make signoff`` of commits 59e8764 and ada275e (``ANTENNA SELFTEST PASS``).
On real layouts the check failed on the GDS written from the route stage's database of commit d322df6, before the eco stage's antenna rounds (803 markers failing, 274 standing).

``tests/antenna/run.sh`` also stops when one of its three changes to the copy of the kit's deck did not take, and when the report lacks one of the deck's rules. One probe ran, outside the self-test, with a copy of the kit's deck whose diode flag compared with 0.2 instead of 0.16: ``ANTENNA FAIL the diode flag was not changed``. The other two changes and the missing-rule test were not probed.

Eco move check
--------------

``tests/eco_moves/selftest.sh`` writes six cases with ``tests/cases/eco_moves/make_cases.py``, each the places of a routed and an eco database and an eco report, and runs ``tests/eco_moves/check.py`` on them with the limit of 40 um.

.. list-table::
   :header-rows: 1

   * - Input
     - Result seen
   * - moves of at most 1.92 um, a decap moved far, a small largest-move line
     - ``ECO MOVES PASS (at most 40 um)``
   * - ``dout_q[3]`` moved as in the eco stage of commit 59e8764
     - ``ECO MOVES FAIL 1 cells of the routed database moved more than 40 um, the largest 344.46 um (u_core.u_state_bank_0.u_sram.dout_q[3]_reg)``
   * - a new cell moved 120 um in a legalization
     - ``ECO MOVES FAIL a new or resized cell moved 120.00 um in a legalization (eco_stage_0)``
   * - another cell shifted 41 um
     - ``ECO MOVES FAIL a cell moved 41.00 um in a legalization (wire17777)``
   * - no largest-move line in the report
     - ``ECO MOVES FAIL ...: no single readable 'largest legalization move' line``
   * - a place with a letter in its x
     - ``ECO MOVES FAIL ...:4: unread line: wire17777 sg13g2_buf_4 5875x0 786240``

The self-test runs in ``make ci`` and passed there on clean clones of commits 42a7333 and ec252eb.
On real layouts the check failed on the route and eco databases of the build of commit 59e8764 (13 cells of the routed database moved more than 40 um, the largest 409.62 um, and no largest-move line) and passed on those of commits 2420a98 and ada275e.
