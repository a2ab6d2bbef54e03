R26: release run of release 2.0.1
=================================

R26 is the release run of release 2.0.1 at commit ``3c51ec7``. A fresh clone of that commit with an empty build folder ran ``make signoff NUM_CORES=8`` in one go, first in a session, from 17:25:21 to 22:04:12 (4 h 38 min 51 s; the session began at 17:24:28, so the run ended 4 h 40 min after it, within the 5 h 30 min allowed). The clone stood beside the specification's lock folder, so sign-off's lock check compared the limits and the locked testbench. Every step ran: the cases, release 1.1's RTL, synthesis, floorplan, placement with the spare cells, the clock tree, the route stage with its rounds and the balance of ``core_clk``, the final report and GDS, the two timing rounds, the project's own checks and the views of both revisions, ``signoff run --record`` and then ``--release`` on both configurations side by side at 7 threads each, the rounds' cell changes and the clock-power check.

``make signoff`` exited with status 0: every own check passed, among them ``make clock-spread-r2_0``, and both revisions gave ``SIGNOFF PASS`` at ``--record`` (29 and 30 checks) and at ``--release`` (30 and 31 checks).

The machine was shared for most of the run: from 17:36 the first build of release 2.1 (R27) ran beside it at 8 threads (nice 5), from 21:11 CI on a clone of ``6e76925`` at 4 threads, between 17:36 and 18:05 sign-off's bench, coverage and mutant checks and the unit benches at 4 threads or fewer, from 18:22 to 18:40 clock-tree trials at 3 threads each (R27), and from 21:56 a trial build at 6 threads (R27). The route stage took 1 h 46 min against R25's 70 min, and the two sign-off pairs 27 and 26 minutes.

.. image:: r26/routed.png
   :width: 600

The picture is the 133.3 MHz revision as R26 built it (``flow/layout_png.tcl`` on ``r2_0_eco2/6_final.odb``).

Steps
-----

Times from the files that each step wrote and from the log of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Notes
   * - Cases, RTL, synthesis, floorplan, placement, clock tree
     - 17:25
     - 17:40
     - 1,118 tree cells on ``core_clk``, height 10, as in R25
   * - Global routing
     - 17:40
     - 17:52
     -
   * - Detailed routing
     - 17:52
     - 18:23
     -
   * - Route stage rounds 1 to 9
     - 18:23
     - 20:09
     - the same nine rounds as R25
   * - Fill, final report, GDS of the base
     - 20:09
     - 20:15
     -
   * - Timing rounds 1 and 2, each with its report and GDS
     - 20:15
     - 20:55
     - round 1 resized 2 cells
   * - Own checks and views
     - 20:55
     - 21:10
     - all passed
   * - ``signoff run --record``, both configurations side by side
     - 21:10
     - 21:38
     - 7 threads each
   * - ``signoff run --release``, both configurations side by side
     - 21:38
     - 22:04
     - 7 threads each
   * - Cell changes of the rounds, clock power
     - 22:04
     - 22:04
     -

Route stage
-----------

The rounds were those of R25 (lines from ``5_2_route_round*.log``; latency at the slow corner as the round measures it, with the clock port's driving cell)::

    round 1 clock latency: 1.637 to 2.276 ns, spread 0.638 ns, balance needed
    round 1 start: setup 0.304, hold -0.056, slew 1, capacitance 0, antenna nets 6, over the margin 18, slow clock leaves 2
    round result: repaired antennas
    round 2 start: setup 0.304, hold -0.056, slew 1, ... ; round result: repaired setup
    round 3 start: setup 0.297, hold -0.056, ... ; round result: repaired clock
    round 4 clock latency: 1.693 to 2.024 ns, spread 0.330 ns, balance needed; round result: repaired clock
    round 5 clock latency: 1.706 to 2.008 ns, spread 0.302 ns, balance needed; round result: repaired clock
    round 6 clock latency: 1.702 to 1.943 ns, spread 0.241 ns; round result: repaired hold
    round 7 start: setup 0.327, hold 0.019, antenna nets 1; round result: repaired antennas
    round 8 start: setup 0.327, hold 0.019; round result: repaired hold
    round 9 start: setup 0.327, hold 0.053; round result: clean

``make route-repeat-check`` found the routed DEF's checksum equal to the record::

    PASS route checksum 60fadb88167a8a65a97ebee9b0424207cd852f6c3bb960f7de16aca87271997e

Own checks
----------

From the log of ``make signoff``::

    core_clk latency 1.648 to 1.889 ns: spread 0.241 (at most 0.30), largest 1.889 (at most 2.00)
    PASS  ECO disturbance: 4 of 58409 cells (0.01%, at most 4.0%): cells_added 0, cells_removed 0, cells_resized 2, cells_moved 2
    PASS  clock power 19.147 mW of 77.633 mW (build/signoff/dsc_r2_0_release/report.json), against 44.263 mW of 103.435 mW for dsc_r1_1 (runs/r20/power.csv)
    PASS  clock power 19.147 mW of 77.634 mW (build/signoff/dsc_eco_r2_0_release/report.json), against 44.265 mW of 103.437 mW for dsc_eco_r1_1 (runs/r20/power.csv)

The floorplan, four-state, scan, feed-point, wire, views, frozen-layout, antenna-margin and route-repeat checks and their bad inputs passed as in R25.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 MHz (``dsc_r2_0``)
     - 133.3 MHz (``dsc_eco_r2_0``)
   * - Verdict at ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, slow corner
     - +0.327 ns at 7.8125 ns
     - +0.090 ns at 7.5 ns (+0.402 ns at 7.8125 ns)
   * - Hold, slow / typical / fast
     - +0.173 / +0.119 / +0.034 ns
     - +0.173 / +0.119 / +0.034 ns
   * - Clock skew, clock-pin slew
     - 0.241 ns, 121.9 ps
     - 0.241 ns, 121.9 ps
   * - Power on the workload, clock
     - 77.63 mW, 19.15 mW
     - 77.63 mW, 19.15 mW
   * - IR drop
     - 0.087% (1.04 mV)
     - 0.087%
   * - Bounds of the maximum delays (sign-off's record)
     - 57.8125 ns (crossings at the shorter period, 7.8125 ns)
     - 65.3125 ns

``signoff run --record`` wrote the same figures that ``runs/signoff.csv`` held from R25, so the file is unchanged. Release 2.0.1 is signed off at ``3c51ec7``. Like every release before it, it carries the hang at a falling plane floor and the crossing bound of one period, which release 2.1 mends (Ilmenite-DSC releases, section Release 2.1).
