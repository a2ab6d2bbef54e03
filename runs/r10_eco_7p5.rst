R10: the 133.3 MHz revision by two ECO rounds on R09
====================================================

R10 runs the ECO rounds of the 133.3 MHz revision (``make eco``, 8 threads) on R09's signed-off base: ``eco/round1.tcl`` as flow variant ``eco1``, then ``eco/round2.tcl`` as ``eco2`` from round 1's final database. Both rounds time the block with the core period at 7.5 ns. The scripts are those of commit ``5eb8e5d``.

.. image:: r10/routed.png
   :width: 600

The picture is round 2's final database with its fill cells.

Round 1
-------

The base reads -0.273 ns of setup at 7.5 ns on its own extraction (sign-off ``--only slack`` on the base: 11 of 14,659 endpoints, TNS -1.351 ns, ``sched.g_family[1].lookup.word[3]`` to ``window_b.bank_address[13]``), and +0.003 ns of hold.

The first attempt stopped at the first move of ``repair_timing -setup``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_078518_/Y' and net '_003083_' at grid (543600, 896400): found route to 1 pins, expected 2

In a new session the resizer estimates a changed net from the routes of the database, and ``global_route`` routes only nets without wires (``Routed nets: 0`` on the whole routed block). The same stop followed with every net's guides cleared and routed again, with ``estimate_parasitics -placement`` in place of global-route estimates, and with ``global_route -start_incremental`` left out (then a crash in ``GlobalRouter::addDirtyNet``); these were trials in scratch scripts, not flow steps. Round 1 therefore removes every signal wire and routes the kept placement again, globally and in detail, a step that the sign-off tool's notes on closing (``signoff help closing``) report to have served an ECO on another kit, whose router had stopped on nets that were not touched.

.. list-table::
   :header-rows: 1

   * - Step of round 1 (the flow's own extraction, as sign-off extracts)
     - Setup / hold (ns)
     - Cells added / resized
     - Time
   * - base at 7.5 ns
     - -0.273 / +0.003
     -
     -
   * - repair on the base's extraction (setup, then hold)
     - +0.019 / not read (resizer's estimate)
     - 2 / 4
     - 1 min
   * - global route of every net, full detailed route, 2 antenna rounds (101 diodes)
     - +0.031 / -0.017
     -
     - 1,332 + 554 + 487 s
   * - repair round 1 in the routing session (26 buffers for slew, 8 hold buffers), route
     - +0.057 / -0.015
     - 72 / 1
     - 665 + 546 s
   * - repair rounds 2 and 3 (1 hold buffer), route
     - +0.057 / -0.015
     - 1 / 0
     - 499 + 373 s

Round 1 took 94 minutes. In rounds 2 and 3 ``repair_timing -hold`` read the last endpoint (``interp_a.side_q[3]`` scan input at the fast corner) as met on its estimate, and the extraction after each route read it at -0.015 ns again.

Sign-off of round 1 alone (``signoff run signoff/dsc_eco.toml -D variant=eco1``, stopped once round 2 was ready) passed lock, design, size, structure, bench, coverage, equivalence, placement, antenna, crossings, parasitics, electrical, corners, grid, frozen, power, routing, exceptions, clocks, constraints, SDC, RTL, LVS, macros and gate-level simulation, and failed slack on that one endpoint::

    fail hold/func/fast_1p32V_m40C: -0.014603 ns (at least 0), map_b.r_int[2]$_DFF_P_/Q to interp_a.side_q[3]$_DFF_PN0_/SCD; 1 of 14638 endpoints miss, by 0.0146 ns in all

DRC, IR drop and the mutants were not run on round 1.

Round 2
-------

Round 2 reads round 1's final database, extracts it and puts a ``sg13g2_dlygate4sd1_1`` in front of every pin that misses hold where setup has 1 ns to spare. Only the two nets that change lose their wires, the global router routes just those, and the detailed router of the new session takes up the rest::

    hold endpoints to mend: 1
    mended: interp_a.side_q[3]$_DFF_PN0_/SCD (hold -0.015 ns, setup 6.373 ns)
    [INFO DRT-0199]   Number of violations = 0.
    Took 548 seconds: detailed_route ...
    == after hold mending
    worst slack max 0.058
    worst slack min 0.043

The same script was tried first on a copy of R09's base with the threshold raised to +0.01 ns (scratch variant, not a flow step), where it mended the same pin from +0.003 to +0.038 ns and routed clean in 727 s. Round 2 took 20 minutes to its GDS.

Sign-off
--------

``signoff run signoff/dsc_eco.toml -D variant=eco2 -D base=base -j 10 --record`` on round 2's database::

    PASS  slack        ...
    PASS  frozen       6 of 6 items passed
    SIGNOFF PASS dsc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Base (R09) at 7.5 ns
     - Round 2 (R10)
   * - setup at 7.5 ns, slow corner
     - -0.273 ns, 11 endpoints, TNS -1.351 ns
     - +0.058 ns (``command.g_descriptor[3].g_ring.ring[2]`` to ``sched.g_family[1].lookup.corner_1[6]``)
   * - setup at 7.8125 ns, slow corner
     - +0.040 ns
     - +0.315 ns
   * - hold, slow / typical / fast, every mode
     - +0.121 / +0.055 / +0.003 ns
     - +0.177 / +0.100 / +0.043 ns
   * - clock-pin slew, typical
     - 117.6 ps
     - 102.8 ps
   * - router check, DRC, LVS
     - clean
     - clean (0 violations, 0 markers; 359,147 instances, 61,642 nets, 190 ports)
   * - static IR drop, VDD / VSS
     - 0.15% / 0.17%
     - 0.15% / 0.17%
   * - netlist function, pins, outline, clock tree (``[frozen]``)
     -
     - 0 changes
   * - cells changed against the base (``scripts/check_eco.py``)
     -
     - 83 of 61,545 (0.13%, at most 4%): 76 added, 5 resized, 2 moved

The power figure (103.4 mW) is the workload at 7.8125 ns, as in the base. The kit's extra DRC rule groups were not run, and sign-off did not check density.

The hand-off views (``make views``) were built from round 2 and pass ``make views-check`` (LEF 2203.2 x 1470.42 um with 190 pins, 26 ports and 69 delay arcs in each Liberty view, every arc ordered from fast to slow); ``make views-check-bad`` fails as it must. The views' own sessions read +0.058 ns of setup at the slow corner and +0.049 ns of hold at the fast corner, on the SDC without driving cells.
