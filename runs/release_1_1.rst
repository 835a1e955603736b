Release 1.1: spare cells, metal revision and clean builds
=========================================================

Release 1.1 adds 44 groups of spare cells and the metal revision field of ID, puts decaps back after the eco stage, runs the eco stage's incremental route on one thread, and writes GDS files without dates.
The RTL is that of commit cb316a2.
This record gives two builds that each began empty on commit 67c5526 and ran ``make signoff`` in parallel on the same machine, the ``--release`` run of the sign-off command on the first, and a rerun of the GDS stage of both after commit ca98261.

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
     - ``make signoff`` from an empty ``build/``, 20:50 to @A_END@; ``signoff run signoff/trc_chip.toml --release`` on the same build and commit once the views were written
     - @A_RESULT@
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

@SIGNOFF@

Spare cells and revision
------------------------

The placement report of build A gives 44 groups and 924 spare cells (704 gates and flops and 220 ties), 2.6% of 27,492 logic cells, with the farthest logic cell 154.6 um from its nearest group, as in the trial of the run record "Spare cells and the metal revision".
A dump of the 924 spare cells and the 8 revision tie cells (master, place, orientation, status, dont-touch and the signal net on every pin) read the same from build A's placement and from its final database, and all 932 are FIRM and dont-touch there.
The views list them in ``trc_chip_spares.csv`` (932 rows).
The revision pairs stand beside the gates that read them, as in the trial, and the testbench read ID as 0x7C18 in the sign-off's bench on RTL and in its gate-level runs.

Decap
-----

@DECAP@

Not run or not read
-------------------

@NOTRUN@
