R30: release run of release 2.1.1
=================================

R30 is the release run of release 2.1.1, which is release 2.1's design with one more unit testbench: ``scan_ports_tb`` holds ``scan_out`` low in the RTL, and ``make survivors`` runs it on the RTL and on the mutant that ties ``scan_out[0]`` high (Ilmenite-DSC verification, section Mutation check). No RTL, constraint, flow or sign-off configuration file differs from release 2.1's; ``make signoff`` now also runs ``make survivors`` among the own checks.

A fresh clone of ``d31c8ba`` with an empty build folder (a link to a new folder under ``/var/cache``) ran ``make signoff NUM_CORES=8`` in one go, first in a working period, from 01:25:57 to 04:30:21 (3 h 04 min 24 s; the period began at 01:22:23, so the run ended 3 h 08 min after it, within the 5 h 30 min allowed). The clone stood beside the specification's lock folder, so sign-off's lock check compared the limits and the locked testbench. The log of ``make signoff`` holds no error line from make, and both revisions gave ``SIGNOFF PASS`` at ``--record`` (29 and 30 checks) and at ``--release`` (30 and 31 checks).

The machine was new to this working period, with no build folder of an earlier run, so no database could be compared with R29's file by file; the route checksum and the sign-off figures below are the comparison. From 01:26 to 01:41 CI ran beside the release run on another fresh clone of ``d31c8ba`` at 4 threads (passed, 907 s); the rest of the run had the machine to itself, which is why it took 1 h 32 min less than R29.

.. image:: r30/routed.png
   :width: 600

The picture is the 133.3 MHz revision as R30 built it (``make routed-picture`` on ``r2_0_eco2/6_final.odb``).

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
     - 01:25
     - 01:35
     -
   * - Global routing
     - 01:35
     - 01:42
     -
   * - Detailed routing
     - 01:42
     - 01:54
     -
   * - Route stage rounds 1 to 9, with round 6's balance undone at round 7
     - 01:54
     - 02:58
     - the rounds of R28 and R29
   * - Fill, final report, GDS of the base
     - 02:58
     - 03:03
     -
   * - Timing rounds 1 and 2, each with its report and GDS
     - 03:03
     - 03:27
     - round 1 resized 4 cells
   * - Own checks, views and unit testbenches
     - 03:27
     - 03:49
     - all passed
   * - ``signoff run --record``, both configurations side by side
     - 03:49
     - 04:10
     - 7 threads each
   * - ``signoff run --release``, both configurations side by side
     - 04:10
     - 04:30
     - 7 threads each
   * - Cell changes of the rounds, clock power
     - 04:30
     - 04:30
     -

Route stage and own checks
--------------------------

The route stage's rounds ended as in R28 and R29 (``repaired clock`` at round 6, ``balance undone`` at round 7, then ``repaired hold``, ``repaired antennas`` and ``clean``). From the log of ``make signoff``::

    round 7: balance ended at round 7: round 6's balance undone (1.717 to 2.021 ns after it, 1.746 to 2.009 ns before)
    core_clk latency 1.692 to 1.955 ns: spread 0.263 (at most 0.30), largest 1.955 (at most 2.00)
    PASS route checksum 4fd0667654a14150913d34de51d00a624061921fb8481f4b4aa7c8c1fd6b1fb5
    PASS rtl scan_ports
    checks 81944
    PASS mutant scan_out_high caught
    ERROR at 0.000 ns: time zero, scan_out changed: scan_out is 00000001, expected 00000000
    PASS  ECO disturbance: 8 of 58756 cells (0.01%, at most 4.0%): cells_added 0, cells_removed 0, cells_resized 4, cells_moved 4
    PASS  clock power 18.904 mW of 77.509 mW (build/signoff/dsc_r2_0_release/report.json), against 44.263 mW of 103.435 mW for dsc_r1_1 (runs/r20/power.csv)
    PASS  clock power 18.902 mW of 77.507 mW (build/signoff/dsc_eco_r2_0_release/report.json), against 44.265 mW of 103.437 mW for dsc_eco_r1_1 (runs/r20/power.csv)

The route stage ended on the recorded checksum, so the routed base is release 2.1's. The unit testbenches of the other four mutants passed on the RTL and caught their mutants, and every bad input of the own checks failed as it must.

Sign-off
--------

``runs/signoff.csv`` as R30 wrote it at ``--record`` is byte for byte the committed one, which R29 wrote. Read from both configurations' ``report.json`` at ``--release``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 MHz (``dsc_r2_0``)
     - 133.3 MHz (``dsc_eco_r2_0``)
   * - Verdict at ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Verdict at ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, slow corner
     - +0.221 ns at 7.8125 ns
     - +0.214 ns at 7.5 ns (+0.527 ns at 7.8125 ns)
   * - Hold, slow / typical / fast
     - +0.226 / +0.113 / +0.032 ns
     - +0.225 / +0.111 / +0.032 ns
   * - Crossing paths (``path delay`` group, bound 5 ns), worst slack at the slow corner
     - +1.169 ns
     - +1.169 ns (7.5 ns mode)
   * - Clock skew, clock-pin slew
     - 0.263 ns, 127.5 ps
     - 0.263 ns, 127.5 ps
   * - Power on the workload (clock network)
     - 77.5 mW (18.9 mW)
     - 77.5 mW (18.9 mW)
   * - Static drop
     - 0.11%
     - 0.11%
   * - Logic cells, cell area
     - 44,114, 0.956 mm2
     - 44,114, 0.956 mm2
   * - Router violations, DRC deck violations
     - 0, 0
     - 0, 0
   * - Lines, branches, mutants (all, control)
     - 99.6%, 99.1%, 93.3%, 90%
     - 99.6%, 99.1%, 93.3%, 90%

Every figure is R29's. Sign-off's mutation check draws its own mutants and runs only the top-level bench, so its figure does not include the scan output mutant, which ``make survivors`` answers.

Open items
----------

- Release 2.1's open items stand unchanged (README).
