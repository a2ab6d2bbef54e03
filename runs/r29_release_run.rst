R29: release run of release 2.1
===============================

R29 is the release run of release 2.1. A fresh clone of ``ed35084`` with an empty build folder ran ``make signoff NUM_CORES=8`` in one go, first in a working period, from 14:41:44 to 19:18:09 (4 h 36 min 25 s; the period began at 14:40:55, so the run ended 4 h 37 min after it, within the 5 h 30 min allowed). The clone stood beside the specification's lock folder, so sign-off's lock check compared the limits and the locked testbench.

At 16:00, while the route stage ran, the clone was brought to ``8db4768`` by ``git pull``. That commit adds one line to the Makefile: the folder variable of ``make views-check-bad-r2_0``, which had left with releases 1.0 and 1.1 in ``51db350`` and stopped that check at ``mkdir`` in the build R28. No stage input changed (the stages are judged by the checksums of their inputs), the make process of the route stage had already read the Makefile, and the checks step started later in a new make process that read the new one. Release 2.1 is therefore ``8db4768``.

``make signoff`` exited with status 0: every own check passed, among them ``make clock-spread-r2_0``, ``make views-check-bad-r2_0`` and ``make route-repeat-check``, and both revisions gave ``SIGNOFF PASS`` at ``--record`` (29 and 30 checks) and at ``--release`` (30 and 31 checks).

The machine was shared for part of the run: from 14:41 to 17:33 the sign-off part of the build R28 ran beside it at 8 threads for the flow and 3 for each sign-off run (nice 5), and from 17:38 to 18:02 CI on a fresh clone of ``8db4768`` at 4 threads (passed, 1,412 s).

.. image:: r29/routed.png
   :width: 600

The picture is the 133.3 MHz revision as R29 built it (``make routed-picture`` on ``r2_0_eco2/6_final.odb``).

Steps
-----

Times from the files that each step wrote and from the log of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Notes
   * - Cases, synthesis, floorplan, placement with the spare cells, clock tree
     - 14:41
     - 14:54
     - ``1_synth.odb``, ``3_place.odb`` and ``4_1_cts.odb`` bit for bit R28's (``cmp``)
   * - Global routing
     - 14:54
     - 15:04
     -
   * - Detailed routing
     - 15:04
     - 15:35
     -
   * - Route stage rounds 1 to 9, with round 7 undone and run again
     - 15:35
     - 17:31
     - the rounds of R28
   * - Fill, final report, GDS of the base
     - 17:31
     - 17:37
     -
   * - Timing rounds 1 and 2, each with its report and GDS
     - 17:37
     - 18:16
     - round 1 resized 4 cells
   * - Own checks and views
     - 18:16
     - 18:31
     - all passed
   * - ``signoff run --record``, both configurations side by side
     - 18:31
     - 18:55
     - 7 threads each
   * - ``signoff run --release``, both configurations side by side
     - 18:55
     - 19:18
     - 7 threads each
   * - Cell changes of the rounds, clock power
     - 19:18
     - 19:18
     -

Route stage and own checks
--------------------------

The route stage's rounds ended as in R28 (``repaired antennas``, ``repaired clock`` three times, ``repaired antennas``, ``repaired clock``, ``balance undone`` at round 7, then ``repaired hold``, ``repaired antennas`` and ``clean``). From the log of ``make signoff``::

    PASS route checksum 4fd0667654a14150913d34de51d00a624061921fb8481f4b4aa7c8c1fd6b1fb5
    clock nets: 1252, clock-tree cells: 1197 (clock gates aside: 53)
    core_clk latency 1.692 to 1.955 ns: spread 0.263 (at most 0.30), largest 1.955 (at most 2.00)
    PASS  antenna margin: 58431 nets read, 0 above 0.9 of the limit, largest 0.898
    PASS  ECO disturbance: 8 of 58756 cells (0.01%, at most 4.0%): cells_added 0, cells_removed 0, cells_resized 4, cells_moved 4
    PASS  clock power 18.904 mW of 77.509 mW (dsc_r2_0), against 44.263 mW of 103.435 mW for dsc_r1_1
    PASS  clock power 18.902 mW of 77.507 mW (dsc_eco_r2_0), against 44.265 mW of 103.437 mW for dsc_eco_r1_1

The floorplan (0 failures), four-state (315 samples), scan, feed-point, wire, views (0 failures on both revisions), frozen-layout (0 failures on both rounds) checks passed, and each bad input failed as it must.

Sign-off
--------

Every figure in both configurations' ``report.json`` at ``--record`` equals the build R28's but the RTL simulation's run time, and ``runs/signoff.csv`` as R29 wrote it equals R28's. The figures are therefore those of the R28 record's Sign-off table: setup +0.221 ns at 7.8125 ns and +0.214 ns at 7.5 ns (+0.527 ns at 7.8125 ns); hold +0.226 / +0.113 / +0.032 ns (128 MHz) and +0.225 / +0.111 / +0.032 ns (133.3 MHz) at the slow, typical and fast corners; the crossing paths' worst slack against 5 ns +1.169 ns at the slow corner; clock skew 0.263 ns and clock-pin slew 127.5 ps; 77.5 mW on the workload with 18.9 mW in the clock network; static drop 0.11%; 44,114 logic cells; 0 router violations and clean DRC and LVS decks on both revisions.

Against release 2.0.1 (R26): setup at 7.8125 ns is 0.106 ns lower, setup at 7.5 ns 0.124 ns higher and now over the +0.10 ns aim, fast-corner hold 2 ps lower, and the ``core_clk`` spread 0.022 ns wider, within its target.
