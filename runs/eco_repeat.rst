Eco stage repeatability
=======================

The RTL is that of commit 1141e16 throughout.
Two builds begun empty, the first on commit eab4217 and the second on commit ebd4756, whose stage inputs are the same, gave the same detailed route byte for byte (``route.odb``, md5 8885da54), but different eco databases and so different final databases and GDS.
An earlier build's final database was byte for byte that of one of them, so the eco stage parts only sometimes.
This record finds the step of the eco stage that parts, and looks at the two global-route databases and at the RSZ-0074 stop of the third ECO pass on the way.

Where the builds part
---------------------

The two eco logs, without their time and memory lines, are the same up to the detailed route of the closing repair, which follows the last antenna round.
Every route before it reads the same number of guides, the last one 386,679 after the diodes of antenna round 3.
The closing repair's route then reads 386,721 guides in one build and 386,694 in the other.
The antenna, electrical, hold and slow-stage reports match byte for byte, and the extractions after the routed database and after each ECO pass differ only in their date line.

We compared the two eco databases object by object with a small odb script (instances with master, place, orientation and status, nets with their pins, guides, wires, ports and rows, all in database order).
Instances and nets are the same, in the same order.
The guides differ on two nets only, and both are the output nets of buffers that the closing repair puts in on failing setup paths:

.. list-table::
   :header-rows: 1

   * - Net
     - Guides, first build
     - Guides, second build
   * - ``eco_stage_0_net22260`` (``eco_stage_022261`` in front of state bank 6's ``A_WEN`` gate)
     - 41
     - 14
   * - ``eco_stage_2_net22262``
     - 12
     - 12, on other gcells
   * - every other net
     - same
     - same

The 27 extra guides of the first net are the whole difference in the router's count.
Wires differ on 10 nets, the rerouted ones and their neighbours.
So the step that parts is the incremental global route (``global_route -end_incremental`` in ``legalize_and_reroute``) of the closing repair.
Its inputs are the same in both builds as far as the database shows: the three buffers have the same loads and places, legalization moved the same 3 cells by 21.1 um in total, and every other guide is the same.

Small case
----------

We ran the eco script of commit ebd4756 once more on the same routed database, on 12 threads, with checkpoints written before the third pass, before antenna round 3 and before the closing repair.
Its closing route read 386,721 guides, the guides of the three buffer nets are exactly those of the first build, and its ``eco.odb`` is byte for byte the first build's (md5 c115f781). It took 4,646 s on a machine busy with other runs.

The smallest case starts from the checkpoint before the closing repair in a new session.
It loads the global router's routes from the guides in the database (``grt::have_routes``), starts an incremental route, puts in the three buffers with the loads and places of the stage, and runs ``legalize_and_reroute`` up to its detailed route.
It takes about 22 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Guides of ``eco_stage_0``, ``_1``, ``_2`` nets
     - Same as
   * - first build, in the stage
     - 12
     - 41, 11, 12
     - checkpoint run
   * - second build, in the stage
     - 12
     - 14, 11, 12 (other gcells on two nets)
     - none
   * - checkpoint run, in the stage
     - 12
     - 41, 11, 12
     - first build
   * - small case, twice
     - 4
     - 22, 11, 40
     - each other and the run on 1 thread
   * - small case
     - 1
     - 22, 11, 40
     - the runs on 4 threads

The small case repeats on 1 and 4 threads, but does not give the route of either build.
So the route depends on the global router's state in the session, which has carried the incremental routes of the tie move, three ECO passes and four antenna rounds, and that state is not the same in every run.
The thread count made no difference in the small case.
We found no case outside the stage that parts, so what in the router's state differs (an order of nets kept by address, or work split across threads earlier in the session) is not shown.

Global-route databases
----------------------

The two ``groute.odb`` files also differ in their bytes (from offset 11,899,265, and by 12 bytes in size) although their logs are the same.
Instances, nets with their pins, the 384,041 guides with their ids, the instance pin ids, wires, ports, rows and blockages are the same, in the same order.
The bytes that differ are the ids of the preferred access points of the diode pins: the two access points of ``sg13g2_antennanp/A`` (Metal1 at 0.48, 0.84 um and at 0.48, 1.26 um in the cell) were made in the opposite order, so 493 of the 1,479 diode pins point to id 5019 in one file and to id 5027 in the other.
Every diode pin keeps the same point.
The route stage runs its own pin access and its database is the same in both builds, so this difference stops there and ``groute.tcl`` is not changed.

The clean build of release commit 1edf0b7 (run record "Release 1.1: spare cells, metal revision and clean builds") met the same thing.
Its ``groute.odb`` (md5 3d4588ca) was not that of the two builds of commit 67c5526 (95229cfd), though its log was the same but for times.
The global-route stage run again on a copy of that build's clock-tree database gave 95229cfd.
A dump of both files through OpenROAD's Python interface (instances, nets, guides in database order, the preferred access points of every instance pin and each instance's pin-access pattern index) differs only in the pattern index of the 718 diodes ``ANTENNA_*`` that the stage's antenna repair puts in: each has 0 in one file and 1 in the other, and every pin keeps the same access points.
The route stage of that build gave the same ``route.odb`` as the two builds of 67c5526 (07d7f657), so again the difference stopped there.

RSZ-0074 in the third pass
--------------------------

The design repair of the third pass stops at once (iteration 0, no net repaired), and the stage holds the message back.
With the message shown, it names a lane 1 net of the PI stage:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_core.g_lane\[1\].u_lane.s7_integral\[15\]_..._sg13g2_nand2_2_A/Y' and net '..._sg13g2_nand2_2_A_Y'
   at grid (378000, 1818000): found route to 1 pins, expected 4

The net has a ``sg13g2_nand2_2`` driver and four ``sg13g2_nand2_1`` loads at the D gates of ``pi_term[7]``, ``[39]``, ``[71]`` and ``[103]``.
In the database at the start of the pass its 5 guides on Metal1 and Metal2 cover every pin, so the route that the resizer read, reaching 1 of the 4 loads, is the router's copy in the session.
The same repair, run in a new session on that database with the extraction of the second pass, does not stop:

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       final |     +0.0% |       0 |       0 |             4 |         0
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.

These violations are inside the repair's margins (20% slew, 10% capacitance).
No core pin was over its limit before the pass, and the closing repair found none, so the stop cost the pass at most these four nets and no cell.

Change
------

``legalize_and_reroute`` runs ``global_route -end_incremental`` on one thread and then sets the stage's thread count again (commits 414d1d4 and ba47dbe).
The detailed route stays on 12 threads, and nothing is taken out of the repair.
This keeps thread scheduling out of the incremental route, but the small case gave the same route on 1 and 4 threads, so we do not expect it alone to make the stage repeat.
A change that starts the closing route from the guides in the database, as the small case does, is the likely cure and has not been tried.
In the eco session on 12 threads, before the change, the incremental routes of ``legalize_and_reroute`` took 11 to 2,645 ms each, and the small case's took 120 ms on 1 thread against 130 and 148 ms on 4.

.. list-table::
   :header-rows: 1

   * - Run
     - Eco script
     - Guides at the closing route
     - ``eco.odb`` md5
   * - first build, commit eab4217
     - commit ebd4756
     - 386,721
     - c115f781
   * - second build, commit ebd4756
     - commit ebd4756
     - 386,694
     - 10ba69dc
   * - checkpoint run, commit ebd4756
     - commit ebd4756 with checkpoints
     - 386,721
     - c115f781, as the first build
   * - eco stage with the change, builds A and B of commit 67c5526 (release 1.1 inputs)
     - commit 67c5526
     - logs not kept
     - ba1d1725, both
   * - eco stage with the change, clean build of commit 1edf0b7 and a second run on its route database
     - commit 1edf0b7
     - 391,374, both
     - ba1d1725, both

Not run
-------

- The eco stage with the change on the routed database of release 1.0. It ran four times on that of release 1.1 (table above) and gave the same ``eco.odb`` each time, which does not show that it always will; its cost in the stage was not measured apart from the rest.
- A case outside the stage that makes the closing route part, and a start of the closing route from the guides in the database.
- The names of the four nets that the third pass left inside the margins, and a reload of the router's routes from the database before each pass, which we expect to remove the RSZ-0074 stop.
