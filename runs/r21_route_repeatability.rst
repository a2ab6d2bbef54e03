R21: repeatability of the route stage
=====================================

Clean builds of release 1.0's base at 8 threads end on one of two paths through the route stage's repair rounds (+0.162 ns in R14 to R17, +0.040 to +0.045 ns in R09, the review run and R20). Two builds that agree therefore show little. R21 runs the route stage again from one clock-tree database, several times, with the process's surroundings varied, first on release 1.0 and then on release 2.0, whose route stage was rebuilt to repeat (Ilmenite-DSC specification, section Physical design of release 2.0).

Each run is ``scripts/route_repeat.sh`` at commit ``2b32264``: global routing and the route stage as make runs them, at 8 threads, in a work folder whose path has the same length from run to run. Two things are varied. ``ROUTE_REPEAT_PAD`` puts a given number of characters into the environment, which the flow does not read but which every process copies into its memory, and ``setarch -R`` turns the kernel's address randomization off. The runs shared the machine with other flow runs, so the load was not held either.

Release 1.0
-----------

Release 1.0's clock-tree database of R20 (``4_cts.odb``, the same checksum as R16's) was routed three times with address randomization off:

.. list-table::
   :header-rows: 1

   * - Run
     - Environment padding
     - Extraction before repair rounds 1, 2, 3, 4 (setup, ns)
     - Path
   * - e1
     - none
     - -0.005, +0.255, +0.069
     - a third path, seen in no build before
   * - e2
     - 4,096 characters
     - -0.005, +0.277, -0.105, +0.162
     - R15's
   * - e3
     - none
     - -0.005, +0.277, -0.105 (stopped after this extraction)
     - R15's, as far as it ran

The global-routing database and the first detailed routing (``5_2_route_unrepaired.odb``) came out with the same content in every run and in both earlier builds of this machine (the DEF of the global-routing database and the checksum of the unrepaired route were compared). The logs of e1 and e3 agree through the first repair round's ``repair_design`` and part from the legalization that follows it::

    e1:   total displacement       4883.9 u     legalized HPWL        2681620.5 u
    e3:   total displacement       4884.0 u     legalized HPWL        2681647.2 u

The HPWL before that legalization is the same in both. R20's build, which took the other known path, parted from R16's build later, in the router's first pass of the first round's reroute (3,106 against 3,105 violations at 80%).

So e1 and e3 ran under the same conditions, environment size and address randomization held, and took different paths, while e2 and e3, with different environments, took the same one. Neither variable brings a path on demand, and we could not make release 1.0's two paths appear at will. What varies is inside the process: the route stage's first repair round legalizes its new cells with the detailed placer and the unchanged cells locked, and in a second step routes again in the process that routed first. A probe of the placer alone, the same 583 displaced cells of release 1.0's placed database legalized with every other cell locked, gave the same result three times out of three at 8 threads, so the placer on a fixed input repeats, and the difference comes with its input from the round's resizer, whose logs are equal. The cause is not found further than that.

Release 2.0
-----------

Release 2.0's route stage routes once in the stage's process and repairs in rounds of a process each, with its own legalizer for the round's cells (Ilmenite-DSC specification, section Placement and the route stage). R22's clock-tree database (``4_cts.odb`` of the clean build at ``2b32264``, 8 threads) was routed under the same variation:

.. list-table::
   :header-rows: 1

   * - Run
     - Environment padding
     - Address randomization
     - Rounds (setup, hold in ns at the start of each)
     - Route stage DEF checksum, header aside
   * - f1
     - none
     - off
     - 1: +0.483, -0.006, 5 antenna nets and 17 over the margin (diodes); 2: +0.480, -0.006 (hold); 3: +0.480, +0.053, 1 antenna net (diode); 4: clean
     - ``e09a5638...a4ed9``
   * - f2
     - 4,096 characters
     - off
     - the same, line for line
     - ``e09a5638...a4ed9``
   * - f3
     - 2,048 characters
     - on
     - the same, line for line
     - ``e09a5638...a4ed9``

f1 ran the rounds with the round script of ``2b32264``, whose clean test compared the hold margin in ns with slacks in seconds and whose last round stopped on a top-level ``return`` after writing its database. f2's last round ran with ``4c52899``, which mends both, and f3 with ``8508b9b``, which also looks for slow clock leaves; all three stopped after three repairs, as ``route_repeat.sh`` then allowed. These changes alter only the last round's verdict, not what any of the three rounds writes, and the three databases have one checksum: release 2.0's route stage repeated under every variation tried, where release 1.0's did not repeat even without one.

Since ``8508b9b`` the stage has a fourth repair round for slow clock leaves (Ilmenite-DSC specification, section Placement and the route stage). That round was run once on f1's database, in the main build (run record R22), and its result has the checksum ``559096a2...e8d5``, which is the one in ``runs/r2_0_route.sha256`` for the release run's ``make route-repeat-check``. It was not repeated under the variations above in R21; the release run R23 and two repeats of the whole stage beside it (run record R23) gave the same checksum.
