Release 1.1: spare cells, metal revision and clean builds
=========================================================

Release 1.1 adds 44 groups of spare cells and the metal revision field of ID, puts decaps back after the eco stage, runs the eco stage's incremental route on one thread, and writes GDS files without dates.
The RTL is that of commit cb316a2.
This record gives two builds that each began empty on commit 67c5526 and ran ``make signoff`` in parallel on the same machine, the ``--release`` run of the sign-off command on the first, and a rerun of the GDS stage of both after commit ca98261.
The section "Clean build of the release commit" adds a third build, begun empty on commit 1edf0b7 itself, with its ``make signoff`` and ``--release`` runs.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Checkout
     - What ran
     - Result
   * - build A
     - commit 67c5526
     - ``make signoff`` from an empty ``build/``, 20:50 to 00:05; ``signoff run signoff/trc_chip.toml --release`` on the same build and commit once the views were written
     - sign-off command 28 passed, ``record`` failed (figures moved from release 1.0); own checks pass but power, and but latency, bist and bist_fast, whose checks were mended after this commit (below); ``--release`` after recording SIGNOFF PASS (29 passed)
   * - build B
     - commit 67c5526
     - ``make signoff`` from an empty ``build/``, 20:50 to 23:02, stopped once the views were written
     - final database, DEF, GDS records and views as build A's
   * - GDS stage again, both builds
     - commit ca98261
     - ``make gds`` on a copy of build A's stages and on build B; only the GDS stage reran
     - the same GDS file byte for byte

Commits after 67c5526 change no stage input but ``flow/gds.py`` (commit ca98261, no dates in the GDS headers), so the sign-off of build A stands for the release commit.
Its DRC and LVS read the GDS that build A wrote with dates, whose records are otherwise those of the file without dates.

Stage times, build A and build B, with both builds running side by side on 15 cores (release 1.0 ran alone):

.. list-table::
   :header-rows: 1

   * - Stage
     - Build A (s)
     - Build B (s)
     - Release 1.0 build (s)
   * - synthesis
     - 34
     - 35
     - 22
   * - floorplan
     - 12
     - 15
     - 8
   * - power grid
     - 6
     - 5
     - 5
   * - placement
     - 178
     - 175
     - 123
   * - clock trees
     - 132
     - 139
     - 126
   * - global route (8 threads)
     - 287
     - 275
     - 355
   * - detailed route (12 threads)
     - 2,239
     - 2,275
     - 1,049
   * - eco stage (12 threads)
     - 4,748
     - 4,737
     - 2,879
   * - finish
     - 34
     - 31
     - 18
   * - views
     - 82
     - 84
     - 83

Repeatability
-------------

Every stage's database of build B is byte for byte that of build A:

.. list-table::
   :header-rows: 1

   * - File
     - md5, both builds
   * - ``synth/trc_chip.v``
     - f9977f5d
   * - ``place/place.odb``
     - e655779d
   * - ``cts/cts.odb``
     - 2d7eae2b
   * - ``groute/groute.odb``
     - 95229cfd
   * - ``route/route.odb``
     - 07d7f657
   * - ``eco/eco.odb``
     - ba1d1725
   * - ``final/trc_chip.odb``
     - 3bb13e34
   * - ``final/trc_chip.def``
     - 667d0ad9
   * - ``views/trc_chip.v``
     - 6d44f3a3
   * - ``final/trc_chip.gds``, commit ca98261
     - 6ae0abcd

The eco logs are the same line for line but for times, memory and the router's progress lines, and both stopped the third pass's design repair on RSZ-0074.
The two GDS files of commit 67c5526 differed in 1,854 bytes, and a record-by-record comparison of the two (10,569,226 records each) found no difference outside the dates of the library and cell headers.
Commit ca98261 writes those headers without dates, and the GDS stage run again on both builds gave the same file.

This shows two builds that agree, not that the eco stage always repeats.
Of the three builds of release 1.0 that ran the eco stage on one routed database, two agreed and one parted at the closing repair's route, and the cause of that parting in the router's state was not found (run record "Eco stage repeatability").
The one-thread incremental route of commit 414d1d4 was in both builds here, so these two builds alone cannot say whether it helped.

Sign-off
--------

The sign-off command of build A's ``make signoff`` passed every check but ``record``, whose figures lay more than 2% from those of release 1.0 in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       17 of 20 items passed, 0 s
           fail excepted_endpoints: 1356, recorded as 1364 (within 0.02)
           fail ir_drop_margin_mv: 4.655, recorded as 4.9787 (within 0.0996)
           fail power_mw: 79.809, recorded as 78.206 (within 1.56)
   SIGNOFF FAIL trc_chip (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

A first ``--release`` run, beside it on the same build and commit, ended the same way.
The figures were then written with ``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,ir,goals`` on the same build (the 18 figures of ``runs/signoff.csv`` of commit 1edf0b7), and ``--release`` was run again on the same build with that file in the checkout:

.. code-block:: text

   SIGNOFF PASS trc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

- Sign-off figures: setup +0.013414 ns at the slow corner in func and bist (BIST's ``busy_reg`` to state SRAM 6's ``A_WEN``), hold +0.058 ns at the fast corner in every mode and +0.052 ns on ``det_data[11]`` at the slow corner, recovery +0.417 ns, clock-pin slew 143.9 ps at the typical corner, static IR 3.72 mV (VSS) and 3.65 mV (VDD) at the virus power, 4.655 mV at 1.25 times it, power 79.81 mW on the virus (34.43 mW of it in the pads), wire length 4,019,363 um, 30,013 cells after synthesis (27,481 logic cells), mutants 26 of 30 and 20 of 20 in control, coverage 99.1% of lines and 97.1% of branches. DRC, LVS, antenna, routing and the electrical limits pass.
- The eco stage's own report read setup -0.116 ns and hold +0.032 ns on its extraction, against +0.013 ns and +0.052 ns at sign-off.

Own checks of ``make signoff`` on build A (checkout 67c5526):

.. code-block:: text

   scan           pass   6 chains, 1,000 or 1,001 registers each, 11 lockup latches
   xprop          pass
   power          FAIL   1.071 (49.785 against 46.499 mW), stays in pending
   ports          pass   ADC 0.026 ns, detector 0.055 ns of skew (slow)
   latency        FAIL   bench build: the cell models lacked the tie cells of the revision field
   utilization    pass   9 of 9 items
   ir_record      pass
   bist           FAIL   every SRAM passed, but Icarus could not annotate 572 paths to the spares' open outputs
   bist_fast      FAIL   the same
   gating         pass   318 gates, 5,525 of 6,005 flop clock pins (92.0%)
   decap_report   pass

The latency and BIST failures were in the checks, not in the layout.
Commit 574cec5 adds the tie cells to the latency check's models, and on commit 1edf0b7 the latency check passes (9 and 4 cycles against 9 and 7).
Commit 1edf0b7 lets the BIST check pass over Icarus's "Unable to match ModPath" lines on instances named ``spare_*`` alone; any other SDF message still fails it. Run again on build A's views with that script, it passes with the slow and with the fast SDF at 7.30 ns (12,937 cycles), the forced fault reported against SRAM 5 at address 0x2C in both.

Self-tests in ``make signoff`` on build A: scan, power, ports, floorplan, IR and BIST all pass (the BIST self-test with the script of commit 67c5526, and again with that of 1edf0b7). In CI on commit 3215779 the self-tests of xprop, latency, gating and the decap refill pass (ci: 10 passed, 0 failed).

Spare cells and revision
------------------------

The placement report of build A gives 44 groups and 924 spare cells (704 gates and flops and 220 ties), 2.6% of 27,492 logic cells, with the farthest logic cell 154.6 um from its nearest group, as in the trial of the run record "Spare cells and the metal revision".
A dump of the 924 spare cells and the 8 revision tie cells (master, place, orientation, status, dont-touch and the signal net on every pin) read the same from build A's placement and from its final database, and all 932 are FIRM and dont-touch there.
The views list them in ``trc_chip_spares.csv`` (932 rows).
The revision pairs stand beside the gates that read them, as in the trial, and the testbench read ID as 0x7C18 in the sign-off's bench on RTL and in its gate-level runs.

Decap
-----

``make decap-report`` on build A (``runs/decap_record_67c5526.rst``, generated) counts 48,127 sg13g2_decap_8 and 7,939 sg13g2_decap_4 before the eco stage (1.850 nF with the ngspice figures at the typical corner, so an estimate), 1.757 nF after it (5.0% taken out, most in the control band with 13.8% and the west column with 8.2%), and 1.838 nF in the final layout after the finish stage put back 1,865 decap_8 and 856 decap_4.
The finish stage found 3,772 gaps of 21,143 sites; 2,974 spans of 4,664 sites were too narrow for a decap_4 and took plain fill, and no span was refused for Metal1.
At the sign-off's core power on the virus (45.38 mW, the total less the pads) one cycle draws 276.1 pC, and the final decap holds 2,206 pC at 1.2 V, 7.99 times as much; at the own check's 49.78 mW the ratio is 7.28.
If the decap alone supplied one cycle, the supply would droop by about 150 mV; this is a charge balance, not a dynamic drop analysis, which was not run.

Clean build of the release commit
---------------------------------

``make signoff`` ran on a checkout of commit 1edf0b7 itself, in the project's folder with ``build/`` a link to an empty folder, from 00:38; its sign-off command ended at 05:30, and its own checks were still running when this record was written (below).
Once the views were written, ``signoff run signoff/trc_chip.toml --release`` ran beside it on the same build and checkout, into a folder of its own.
Stage times were longer than alone, since a second run shared the machine from the global route on (below): synthesis 45 s, floorplan 17, power grid 9, placement 198, clock trees 189, global route 456, detailed route 3,175, eco stage 8,286, finish 61, GDS 206, views 196.

Every file compared is byte for byte that of builds A and B of commit 67c5526, and the GDS that of the GDS stage of commit ca98261, but the global-route database:

.. list-table::
   :header-rows: 1

   * - File
     - md5, build of 1edf0b7
     - Same as builds A and B
   * - ``synth/trc_chip.v``
     - f9977f5d
     - yes
   * - ``place/place.odb``
     - e655779d
     - yes
   * - ``cts/cts.odb``
     - 2d7eae2b
     - yes
   * - ``groute/groute.odb``
     - 3d4588ca
     - no (95229cfd); the pin-access pattern index of the 718 diodes differs, nothing else
   * - ``route/route.odb``
     - 07d7f657
     - yes
   * - ``eco/eco.odb``
     - ba1d1725
     - yes
   * - ``final/trc_chip.odb``
     - 3bb13e34
     - yes
   * - ``final/trc_chip.def``
     - 667d0ad9
     - yes
   * - ``final/trc_chip.gds``
     - 6ae0abcd
     - yes (GDS stage of ca98261)
   * - ``views/trc_chip.v``
     - 6d44f3a3
     - yes
   * - ``final/trc_chip.png``
     - b54133c9
     - yes (``doc/final.png``)

The global-route stage was run once more on a copy of this build's clock-tree database (checkout of 1edf0b7, 8 threads, beside the detailed route) and gave 95229cfd, the database of builds A and B.
The two global-route databases differ only in which of two pin-access patterns is numbered 0 and which 1 for the diodes of the stage's antenna repair, and the route stage, which runs its own pin access, gave the same database from this build's file as builds A and B from theirs (run record "Eco stage repeatability", section "Global-route databases").
The eco stage then ran a fourth time on this route database, in a second checkout of 1edf0b7 at a lower priority beside the release build, and gave ba1d1725 again in 8,003 s, and its finish and GDS stages gave 3bb13e34 and 6ae0abcd.
So four runs of the eco stage with the one-thread incremental route of commit 414d1d4, two of them on this machine, gave the same database.
That is more than the two runs before, but it is not a proof: one of three builds of release 1.0 parted there.

Sign-off of the clean build:

.. code-block:: text

   make signoff, sign-off command:  SIGNOFF PASS trc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release on the same build:     SIGNOFF PASS trc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``lock`` check applies here, since the checkout is the project's own folder, and passes; ``record`` passes its 20 items against ``runs/signoff.csv`` of commit 1edf0b7.
Every figure of the record is that of build A: setup +0.013414 ns, hold +0.052125 ns, power 79.809 mW, IR margin 4.655 mV, wire length 4.0194 m, 30,013 cells after synthesis, 1,356 excepted endpoints, 200.77 MS/s retimed (205.38 in the virus).
DRC passed with the kit's deck on the GDS without dates: in 4,617 s in ``make signoff``, whose run took in the kit's extra rule decks as well (no marker counted), and in 3,324 s in the ``--release`` run, which leaves those decks out above 10,000 cells. LVS, antenna, equivalence and the gate-level runs pass in both.

Own checks of ``make signoff`` on this build (scripts of commit 1edf0b7):

.. code-block:: text

   scan           pass   6 chains, 1,000 or 1,001 registers each
   xprop          pass
   power          FAIL   1.071 (49.785 against 46.499 mW), stays in pending
   ports          pass   ADC 0.026 ns, detector 0.055 ns of skew (slow)
   latency        pass   9 cycles from a tach edge (budget 9)
   utilization    pass   9 of 9 items
   ir_record      pass
   bist           pass   in make signoff and by hand (below): every SRAM passes, the fault reported against SRAM 5 at 0x2C
   bist_fast      pass   by hand (below): the same with the fast SDF
   gating         pass   by hand (below): 318 gates, 5,525 of 6,005 flop clock pins (92.0%)
   decap_report   pass   by hand (below): 1.838 nF final, 5.0% taken out by the eco stage, ratio 7.99 at 45.38 mW

``make signoff`` ran the own checks from scan to bist (``BIST PASS``) in its own run, and was in ``bist_fast`` when this record was committed, so its closing summary line was not seen.
To have every result in time, the same scripts of commit 1edf0b7 ran by hand on this build's views, final database and sign-off folder, beside ``make signoff`` (a second checkout of 1edf0b7, outputs in a folder of their own): scan, xprop, power (1.071, 49.785 against 46.499 mW), ports, latency, bist, bist_fast, gating and the decap report; and the self-tests of scan, power, ports, floorplan, IR and BIST, each ending in its PASS line.
The by-hand runs of the checks that ``make signoff`` had already run gave the same verdicts and figures.
The decap report ran with ``BUILD`` pointing at the second checkout's folder, whose route and final databases are byte for byte this build's, with this build's sign-off report and power verdict copied in; its figures are those of ``runs/decap_record_67c5526.rst``.
The BIST runs took 1,281 s (slow) and 1,340 s (fast) on the loaded machine, 12,937 cycles each.

These are the own checks and self-tests of the release commit itself; on build A, latency, bist and bist_fast had failed on faults in their scripts, mended in commits 574cec5 and 1edf0b7 (above).

Not run or not read
-------------------

- Build B's sign-off and own checks: it was stopped once its views were written, and only its databases, GDS and views were compared.
- The ``lock`` check in these builds, which ran in checkouts outside the project's folder (not applicable there).
- A full sign-off on the GDS without dates of commit ca98261; its records equal those of the GDS that the sign-off read.
- A dynamic drop analysis, and the decap capacitance at the slow and fast corners.
