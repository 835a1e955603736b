Release 1.0: clean builds of one commit
=======================================

The RTL is that of commit 1141e16 throughout.
The sign-off of the record "Eco margins, closing repair and their sign-off" ran on a build whose stages before the eco ran on an earlier commit with the same inputs.
This record gives two builds that each began empty on one checkout and ran ``make signoff`` through to the end, and the ``--release`` run of the sign-off command on each.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Checkout
     - What ran
     - Verdicts
   * - first clean build
     - commit eab4217
     - ``make signoff`` from an empty ``build/``, every stage on that commit; then ``signoff run signoff/trc_chip.toml --release`` on the same build with the checkout at commit e87b536 (records only since eab4217)
     - SIGNOFF PASS (28 passed); own checks all pass but power; ``--release`` SIGNOFF PASS (29 passed)
   * - release build
     - commit ebd4756
     - ``make signoff`` from an empty ``build/``, every stage on that commit; ``--release`` on the same build and checkout, started once the views were written
     - SIGNOFF PASS (28 passed); own checks all pass but power; ``--release`` SIGNOFF PASS (29 passed)

Commit ebd4756 adds one own check to ``make signoff``: BIST on the routed netlist with the fast corner's SDF (``bist_fast``), beside the run with the slow corner's SDF.
It changes no input of any stage, so both builds ran the same stages on the same inputs.

First clean build (commit eab4217)
----------------------------------

The stages took 24 s (synthesis), 8 s (floorplan), 4 s (power grid), 148 s (placement), 125 s (clock trees), 399 s (global route on 8 threads), 1,074 s (detailed route on 12 threads), 2,932 s (eco stage on 12 threads), 18 s (finish) and 77 s (views).
The final database is byte for byte that of the build of the earlier record (begun on commit 63b4200, eco onward on commit 63f2ca3), and so are the final netlist, the drop maps and the IR tables.
The sign-off wrote the same figures with ``--record`` as that build (``runs/signoff.csv`` of commit f2c00d3 unchanged), and the own checks printed the same figures: power 1.069 (fails, listed in pending), ports, scan, xprop, latency, utilization, ir_record, bist and gating pass.

.. code-block:: text

   SIGNOFF PASS trc_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   --release:  SIGNOFF PASS trc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ``lock`` check is not applicable in these builds because they ran in a checkout outside the project's folder; ``signoff run --only lock`` passes in the project's own checkout.

BIST with the fast corner's SDF on this build's views, before commit ebd4756 made it part of ``make signoff`` (``tests/bist/run.sh`` with ``trc_chip_fast.sdf``, clean and fault runs side by side): BIST PASS in both: 12,937 cycles at 7.30 ns in 266 s (clean) and 270 s (fault), BIST done within 2,764 cycles of its start, every SRAM passing in the clean run, and in the fault run SRAM 5 alone failing at address 0x2C (BIST_FAIL5 012c). The SRAM reads came 1.851 to 1.921 ns after their clock, as the fast SDF gives (5.042 to 5.265 ns with the slow SDF in the bist check of the same build).

Release build (commit ebd4756)
------------------------------

``make signoff`` ran from 12:49 to 14:55 on the machine's clock, with the ``--release`` run beside the sign-off stage once the views were written.
The stages took 22 s (synthesis), 8 s (floorplan), 5 s (power grid), 123 s (placement), 126 s (clock trees), 355 s (global route on 8 threads), 1,049 s (detailed route on 12 threads), 2,879 s (eco stage on 12 threads), 18 s (finish) and 83 s (views).

.. code-block:: text

   SIGNOFF PASS trc_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   --release:  SIGNOFF PASS trc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff      pass
   scan         pass
   xprop        pass
   power        FAIL
   ports        pass
   latency      pass
   utilization  pass
   ir_record    pass
   bist         pass
   bist_fast    pass
   gating       pass

- Sign-off figures: setup +0.121 ns at the slow corner in func and bist (0.121108), hold +0.048 ns at the fast corner in every mode (0.048045), clock-pin slew 112.2 ps at the typical corner, static IR 3.98 mV (VSS) at the virus power and 4.98 mV at 1.25 times it, mutants 26 of 30 and 20 of 20 in control, 29,968 cells after synthesis (27,466 logic cells), die 2140 x 2540 um. DRC, LVS, antenna, routing and the electrical limits pass.
- Own checks: power 1.069 (50.11 against 46.89 mW, fails and stays in pending); ports 0.064 ns of skew at the ADC registers and 0.060 ns at the detector registers (slow); latency 9 and 4 cycles against 9 and 7; gating 318 gates, 5,525 of 6,005 flop clock pins (92.0%) behind a gate; scan and xprop pass; bist passes with the slow SDF (225 s clean, 234 s fault) and bist_fast with the fast SDF (205 s clean, 220 s fault), 12,937 cycles each, the fault reported against SRAM 5 in both; ir_record wrote the tables and drop maps of ``runs/ir/ir_record_ebd4756.rst``.
- ``runs/signoff.csv`` holds what this run wrote with ``--record``. The ``--release`` run compared the file of commit ebd4756 (the figures of the first clean build) and passed its record check.

This build and the first clean build ran the same stages on the same inputs. Synthesis, placement, the clock trees and the detailed route gave the same files byte for byte; the global-route databases differ in their bytes, with the same log and reports, and the detailed route read from them came out the same.
They part in the eco stage: its log is the same line for line up to the incremental global route before the fourth antenna round, where the router read 386,694 guides here and 386,721 there.
From there the wiring differs a little; the final netlists are the same file, and the eco's own report differs only in hold WNS (0.036 against 0.035 ns).
The sign-off figures moved in their last digits (hold 0.048045 against 0.048048 ns, wire length 3,956,008 against 3,956,160 um, 78.206 against 78.207 mW), the power check's table by 0.001 mW in two rows, and the IR record only in the order of instances with equal drop.
Why the incremental global route gave other guides from the same database was not traced.
The later run record "Eco stage repeatability" places the parting at the closing repair's incremental route, after the last antenna round (386,721 against 386,694 guides there), where the route before the fourth round read 386,679 guides in both builds.

Not run or not read
-------------------

- The ``lock`` check in the release builds (see above).
