R23: release run of release 2.0
===============================

R23 is the release run of release 2.0 at commit ``b38bc9a``. A fresh clone of that commit with an empty build folder ran ``make signoff NUM_CORES=8`` in one go, first in a session, from 18:42:05 to 20:35:45 (1 h 53 min 40 s; the session began at 18:41:47, so the run ended 1 h 54 min after it, within the 5 h 30 min allowed). The clone stood beside the specification's lock folder, so sign-off's lock check compared the limits and the locked testbench. Every step ran: the cases, release 1.1's RTL, release 2.0's synthesis, floorplan, placement with the spare cells, its own clock tree, the route stage with its repair rounds, the final report and GDS, the two timing rounds, the project's own checks and the views of both revisions, ``signoff run --record`` and then ``--release`` on both configurations side by side at 7 threads each, the rounds' cell changes and the clock-power check.

Both revisions gave ``SIGNOFF PASS`` at ``--record`` (29 and 30 checks) and at ``--release`` (30 and 31 checks). Every own check passed but one: ``make clock-spread-r2_0`` read ``core_clk`` at 1.523 to 2.229 ns, a spread of 0.706 ns against the target of 0.30 ns and a largest latency over the 2.0 ns target, so ``make signoff`` exited with status 2 after running every later step. That miss is the pending row ``r2_0_clock_spread``.

Beside the run, on the same machine: from 18:47 to 19:38 a repeat of the route stage (g1 below, 8 threads at nice 5), so that the two detailed routes overlapped at 16 threads on 15 cores for about 20 minutes; from 18:44 to 19:00 two IR probes at 2 threads each (section The final report's IR figure).

.. image:: r23/routed.png
   :width: 600

The picture is release 2.0's 133.3 MHz revision as R23 built it (``flow/layout_png.tcl`` on ``r2_0_eco2/6_final.odb``): the window sandwiches in the north-east, the keep-out in the south-west, decaps (blue) in the free rows.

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
     - 18:42
     - 18:50
     - the clock-tree database is bit for bit R22's (same SHA-256 for ``4_cts.odb`` and ``4_cts.sdc``)
   * - Global routing
     - 18:50
     - 18:55
     -
   * - Detailed routing, then repair rounds 1 to 5
     - 18:55
     - 19:33
     - first routing to 19:07; rounds 19:07 to 19:33
   * - Fill, final report, GDS of the base
     - 19:33
     - 19:37
     -
   * - Timing rounds 1 and 2, each with its report and GDS
     - 19:37
     - 19:55
     - no cell changed
   * - Own checks and views
     - 19:55
     - 20:04
     - all passed but ``make clock-spread-r2_0``
   * - ``signoff run --record``, both configurations side by side
     - 20:04
     - 20:20
     - 7 threads each
   * - ``signoff run --release``, both configurations side by side
     - 20:20
     - 20:35
     - 7 threads each
   * - Cell changes of the rounds, clock power
     - 20:35
     - 20:35
     -

Route stage
-----------

The route stage took R22's path through its rounds, with the fourth repair round (slow clock leaves, added in ``8508b9b``) now part of the stage (lines from ``5_2_route_round*.log``)::

    round 1 start: setup 0.483, hold -0.006, slew 0, capacitance 0, antenna nets 5, over the margin 17, slow clock leaves 2
    round result: repaired antennas
    round 2 start: setup 0.480, hold -0.006, slew 0, capacitance 0, antenna nets 0, over the margin 0, slow clock leaves 2
    round result: repaired hold
    round 3 start: setup 0.480, hold 0.053, slew 0, capacitance 0, antenna nets 1, over the margin 1, slow clock leaves 2
    round result: repaired antennas
    round 4 start: setup 0.480, hold 0.053, slew 0, capacitance 0, antenna nets 0, over the margin 0, slow clock leaves 2
    round result: repaired clock
    round 5 start: setup 0.466, hold 0.051, slew 0, capacitance 0, antenna nets 0, over the margin 0, slow clock leaves 0
    round result: clean

Round 4 sized the two slow leaves up, as on R22's base. ``make route-repeat-check`` found the routed DEF's checksum equal to the record::

    PASS route checksum 559096a2f5b045a8299abd4b6fd8aec62f81bba66a09a1fcbae33f60792ce8d5

The record had come from one run of the fourth round on R21's database. Two repeats of the whole stage with the fourth round, from R22's clock-tree database (``scripts/route_repeat.sh``, 8 threads, output folders of the same path length as R21's), took the same rounds and gave the same checksum:

.. list-table::
   :header-rows: 1

   * - Run
     - Environment padding
     - Address randomization
     - Load
     - Checksum
   * - R23 (the release run)
     - none
     - on
     - g1 beside it for the first routing
     - ``559096a2...e8d5``
   * - g1
     - 4,096 characters
     - off
     - at nice 5 beside the release run, 16 threads on 15 cores during the first routing
     - ``559096a2...e8d5``
   * - g2
     - 2,048 characters
     - on
     - alone, 20:36 to 21:15, after the release run
     - ``559096a2...e8d5``

Timing rounds
-------------

The base met 7.5 ns, so both rounds ran and changed nothing (``eco_round1.log``)::

    == base at 7.5 ns
    worst slack max 0.153
    worst slack min 0.051
    tns max 0.000
    sizing moves 0, endpoints left 0, worst setup 0.153 ns, TNS 0.000 ns, worst hold 0.051 ns

Round 2 found no hold endpoint under 0.020 ns and inserted no delay cell; its detailed route ran with no wire destroyed (``changed nets with wires destroyed: 0``), and sign-off counts 0 nets routed again. Sign-off's cell changes (``make eco-check-r2_0``)::

    PASS  ECO disturbance: 0 of 58323 cells (0.00%, at most 4.0%): cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0

Own checks
----------

Each passed as in R22 (run record R22 lists them), with these figures:

- floorplan check on the placed database: 0 failures, eight chains of 927 or 928 registers on ``core_clk`` and 608 on ``axi_clk``, 0 registers off a chain and 45 spare registers not counted; the bad copies fail (a functional flop off its chain among the spares: ``FAIL  every register on a chain (1 left out ...)``).
- frozen-layout check of both rounds: 8 macros, the power grid (19,479 VDD and 19,967 VSS special wires), 1,240 clock-tree cells and 1,242 clock nets, 1,242 routed clock nets, 45,837 decaps and 720 spare cells held; 0 failures each. The decap and spare bad copies fail.
- antenna margin on both revisions: 58,018 nets read, 0 above 0.9 of the limit, largest 0.891.
- views of both revisions against release 1.0's pin file: 0 failures each; the swapped copy fails.
- clock power: 18.937 mW of 77.454 mW on both revisions, against 44.263 and 44.265 mW of 103.4 mW for release 1.1 (R20).

``make clock-spread-r2_0`` on the routed base::

    core_clk registers: 6491, latency 1.523 to 2.229 ns, mean 1.735 ns
    core_clk SRAM clock pins: 16, latency 1.279 to 1.457 ns
    gates  buffers  registers  min_ns  max_ns
        1        8       3570   1.545   1.867
        0        9       2921   1.523   2.229
    clock nets: 1242, clock-tree cells: 1187 (clock gates aside: 53)
    core_clk latency 1.523 to 2.229 ns: spread 0.706 (at most 0.30), largest 2.229 (at most 2.00)

The latest registers are window B's ``tap_word`` and ``side_out`` registers in its channel (2.228 to 2.229 ns), the earliest the read path's registers near the clock port (1.523 ns), as in R22.

A probe asked whether the tree could be balanced on the global route's estimate instead of its own star estimate: a copy of ``flow/clock_spread.tcl`` whose head loads R23's ``4_cts.odb``, runs ``global_route`` with the flow's layer adjustments (``flow/fastroute.tcl``) and ``estimate_parasitics -global_routing``, and measures the same way. It read ``core_clk`` at 1.690 to 2.751 ns (mean 1.946 ns), with window A's channel latest, where the routed base reads 1.523 to 2.229 ns with window B's channel latest. The global route's estimate is thus neither close to the routed latencies nor does it find the same late branch, so a balance on it would not meet the targets once routed. The probe was run once and is not committed.

Where the spread comes from: the latencies of the routed base, in 50 ps bins from 1.50 ns to 2.25 ns, hold 321, 1133, 1086, 877, 815, 308, 320, 350, 467, 389, 127, 15, 267, 0 and 16 registers (a copy of ``flow/clock_spread.tcl`` with a histogram added, not committed). 1,857 of the 6,491 registers lie more than 0.30 ns after the earliest, in every unit (``interp_a`` 480, ``interp_b`` 415, ``out`` 247, ``window_b`` 224, ``window_a`` 196, ``fill`` 131, ``blend`` 130, others 34), not only in window B's channel. ``scripts/clock_net_fit.py`` compares each tree net's routed wire capacitance with the wire part of the tree's estimate::

    kind nets ratio of routed wire cap (SPEF, x1.12) to the star wire estimate: min median max; median routed total (wire+pins) pF
    h1 942 0.28 0.58 3.60 total 0.040 max 0.163
    h2 166 0.31 0.60 3.80 total 0.099 max 0.242
    h3 33 0.53 0.88 2.70 total 0.140 max 0.400
    h4 21 0.46 0.82 4.82 total 0.085 max 0.305
    h5 9 0.65 0.97 5.99 total 0.212 max 0.324
    h6 3 0.69 2.14 3.35 total 0.413 max 0.423

The star over-states the typical net (a leaf's routed wire is 0.58 of it at the median) and under-states the worst by up to six times, so equal estimated loads give unequal routed stage delays all over the tree. The script places each sink at its instance's origin, so its ratios for the SRAM taps (0.04 to 0.07), whose macros' origins lie far from their clock pins, mean nothing.

Sign-off
--------

::

    == signoff run signoff/dsc_r2_0.toml --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsc_r2_0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == signoff run signoff/dsc_eco_r2_0.toml --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsc_eco_r2_0: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``--release``)
     - 128 MHz (``dsc_r2_0``)
     - 133.3 MHz (``dsc_eco_r2_0``)
   * - Setup, slow corner
     - +0.466 ns at 7.8125 ns
     - +0.153 ns at 7.5 ns
   * - Hold, slow / typical / fast (func; shift within 0.1 ps)
     - +0.130 / +0.120 / +0.051 ns
     - the same
   * - Clock skew, clock-pin slew (typical), port skew
     - 0.706 ns, 97.3 ps, 0.392 ns
     - the same
   * - Power on the workload, of it the clock network
     - 77.45 mW, 18.94 mW
     - the same
   * - Static IR drop
     - 0.093% (1.12 mV)
     - the same
   * - Cells placed, logic cells, cell area, utilization
     - 58,323; 43,949; 0.951 mm2; 54.1%
     - the same
   * - Routing, DRC, LVS, antennas
     - 0 router violations; 0 DRC violations; LVS clean
     - the same
   * - Cells changed by the rounds, nets routed again
     - (base)
     - 0, 0

``runs/signoff.csv`` holds the figures that ``--record`` wrote. The views place ``core_clk``'s registers at 1.523 to 2.229 ns (slow), 0.991 to 1.526 ns (typical) and 0.690 to 1.112 ns (fast), its SRAM clock pins at 1.279 to 1.457 ns (slow), and ``axi_clk``'s registers at 0.628 to 0.664 ns (slow), on both revisions (``build/views/dsc_r2_0_latency.csv``).

The final report's IR figure
----------------------------

R22 left untraced why the ORFS final report reads 3.2% (VDD) and 3.8% (VSS) of static drop where sign-off reads 0.09%. ``scripts/ir_probe.tcl`` runs the final report's analysis (vectorless power at the slow corner, 1.2 V, fed over the block's supply pins, which are the full TopMetal1 straps) on a routed database, with the layer resistances either as the database holds them or as the kit's technology LEF gives them. On R22's base (VDD)::

    layers as in the database:  Total power 2.21e-01 W, worst drop 3.62e-02 V, 3.02 %
    layers as in the kit's LEF: Total power 2.21e-01 W, worst drop 5.08e-03 V, 0.42 %

The platform's ``setRC.tcl`` writes its timing-fit wire values into the database's layers through ``set_layer_rc`` (Metal1 8.55e-3 kohm/um, that is 1.367 ohm per square at its 0.16 um width, against the kit's 0.135; Metal2 to Metal5 0.5 to 0.13, against 0.103; vias 2 ohm, against 20), and the final report's drop analysis reads those. That accounts for a factor of seven. The rest of the difference to sign-off is the power (221 to 253 mW vectorless at the slow corner, against 77.5 mW on the workload at the typical corner) and the feed (whole straps, against sign-off's points where the chip's supply comes down, ``signoff/dsc_power.toml``). Sign-off sets the kit's resistances itself.

With the kit's values, release 1.0's base reads 0.25% (3.01 mV at 240 mW) where R22 reads 0.42%. R22's worst node lies on one VDD rail at (1340, 420) um, between two via stacks 100 um apart under the TopMetal1 straps, under a row of ``map_b``'s adders and registers; the grid there is the same as release 1.0's (145 VDD shapes and vias compared in a window of 280 x 80 um around it), so the difference lies in where the placement put the current. Under sign-off's workload power the whole block reads 1.12 mV. This was not traced further.

CI
--

``.ci/run``, with only ``PATH`` and an empty ``HOME`` set, on a fresh clone of ``08afb9c`` (this record and the documents naming the release) passed in 730 s.

What failed or went unchecked
-----------------------------

- ``make clock-spread-r2_0`` fails both targets: spread 0.706 ns (at most 0.30), largest 2.229 ns (at most 2.0). Pending row ``r2_0_clock_spread``. Because of it ``make signoff`` exits with status 2.
- The route stage's repeat was shown under the variations of R21 and R23 only; a different thread count gives a different route (the flow pins 8).
- The IR probe is a probe: it judges nothing, and its figures are the final report's method, not sign-off's.
