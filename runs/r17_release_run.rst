R17: release run of release 1.1
===============================

R17 is the release run of release 1.1. A fresh clone of commit ``4d92403`` with an empty build folder ran ``make signoff NUM_CORES=8`` in one go, at the beginning of a session, from 02:39:11 to 07:09:47 (4 h 31 min, within the 5 h 30 min that the review of release 1.0 set). The clone stood beside the specification's lock folder, so sign-off's lock check compared the limits. Every step ran: the cases, release 1.0's base to GDS and its two timing rounds, the release 1.1 RTL and its synthesis, the functional round on both revisions, the project's own checks, the views of all four revisions, ``signoff run --record`` and then ``--release`` on both 1.1 configurations side by side at 7 threads each, and the rounds' cell changes. Both release 1.1 revisions gave ``SIGNOFF PASS`` at ``--release`` (31 checks each). One own check failed, the functional rounds' frozen-layout check, on the same clock wires as in R16, so ``make signoff`` exited with status 2 and release 1.1 is not signed off in full (pending row ``functional_frozen``).

Beside the run, and niced to the lowest priority, ran the trials of R18 on the main build (3 and then 4 threads each, two at a time) and one ``signoff run`` of a trial at 3 threads.

.. image:: r17/routed.png
   :width: 600

The picture is the 133.3 MHz revision of release 1.1 as R17 built it, with its fill cells.

Steps
-----

Times from the files that each step wrote and from the log of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Notes
   * - Cases, synthesis, floorplan, placement, clock tree
     - 02:39
     - 02:48
     - 8 threads
   * - Route stage
     - 02:48
     - 03:57
     - four repair rounds, reading -0.005, +0.277, -0.105 and +0.162 ns of setup before them, as in R15 and R16
   * - Finish and GDS of the base
     - 03:57
     - 04:02
     -
   * - Timing rounds 1 and 2
     - 04:02
     - 04:30
     - -0.151 ns at 7.5 ns before round 1, five resizes, one hold delay cell, +0.102 ns and hold +0.042 ns after round 2, as in R15 and R16
   * - Release 1.1 RTL and synthesis
     - 04:30
     - 04:32
     -
   * - Functional rounds, side by side at 7 threads
     - 04:31
     - 05:16
     - both rounds finished (36.0 and 40.3 min), then both GDS steps failed (below)
   * - Functional round on the base again, at 8 threads
     - 05:16
     - 05:55
     - 34.7 min, then its report and GDS
   * - Functional round on the 133.3 MHz revision again, at 8 threads
     - 05:55
     - 06:30
     - 30.6 min, then its report and GDS
   * - Own checks and views (the first of them, the floorplan and four-state checks, ran from 05:16, before the rounds ran again)
     - 06:30
     - 06:43
     -
   * - ``signoff run --record``, both configurations side by side
     - 06:43
     - 06:56
     - 7 threads each
   * - ``signoff run --release``, both configurations side by side
     - 06:56
     - 07:09
     - 7 threads each
   * - Cell changes of the rounds
     - 07:09
     - 07:09
     -

The GDS step of both functional rounds failed in the first attempt::

    ERROR: RuntimeError: Unable to open file: .../results/ihp-sg13g2/dsc/r1_1_eco//6_final.def (errno=2) in Layout.read
    make[1]: *** [Makefile:163: build/orfs/results/ihp-sg13g2/dsc/r1_1_eco/6_final.gds] Error 2
    make[1]: Target 'functional-eco' not remade because of errors.

``make signoff`` runs the two rounds with ``make -j 2``, and the recipe asked the flow for ``do-6_report do-gds`` in one call. Under the parent's job server the flow took both goals side by side, and the GDS step read ``6_final.def`` before the report step had written it. R16 had run the rounds without ``-j``, so the recipe had not been run this way before. The run went on: the own checks, run with ``make -k``, need the rounds' GDS, so make ran each round again from its start, one after the other, at the top level's 8 threads, and these second runs wrote the databases that were judged. The round's figures did not change with the thread count: both runs of each round ended at R16's figures. Commit ``09dfcc6`` makes the report and the GDS two flow calls, one after the other.

Figures
-------

Release 1.0's databases came out with R15's figures at every step read (route stage, timing rounds). The functional rounds ended where R16's did:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction at the round's end, then sign-off)
     - 128 MHz revision
     - 133.3 MHz revision
   * - Setup WNS, slow corner
     - +0.162 ns
     - +0.069 ns at 7.5 ns
   * - Hold, slow / typical / fast
     - +0.181 / +0.108 / +0.042 ns
     - +0.183 / +0.108 / +0.042 ns
   * - Cells added, removed, resized, moved (``make eco-check-r1_1``)
     - 77, 17, 0, 0
     - 76, 17, 1, 1
   * - Clock sinks added
     - 3, on leaf nets
     - 3, on the same leaf nets
   * - Round runtime, first run at 7 threads side by side / second run at 8 threads alone
     - 40.3 / 34.7 min
     - 36.0 / 30.6 min

``signoff run --record`` wrote the same figures into ``runs/signoff.csv`` as R16's record (the file did not change), and the ``--release`` runs compared them (18 of 18 items).

Sign-off
--------

::

    == signoff run signoff/dsc_r1_1.toml --record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsc_r1_1: 30 passed; not applicable: rebuilt, levels, faults, record
    == signoff run signoff/dsc_eco_r1_1.toml --record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsc_eco_r1_1: 30 passed; not applicable: rebuilt, levels, faults, record
    == signoff run signoff/dsc_r1_1.toml --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsc_r1_1: 31 passed; not applicable: rebuilt, levels, faults
    == signoff run signoff/dsc_eco_r1_1.toml --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsc_eco_r1_1: 31 passed; not applicable: rebuilt, levels, faults

The ``--release`` run of the 133.3 MHz revision passed lock, design, size, structure, bench, placement, crossings, equiv, antenna, coverage, parasitics, electrical, slack, corners, grid, frozen, clocks, routing, constrained, exceptions, sdc, macros, power, gatesim, rtl, lvs, drc, ir, mutants, goals and record; rebuilt, levels and faults do not apply. The DRC ran the kit's decks without the extra rule groups, as sign-off does for a release of this size. The mutation check kept release 1.0's four survivors.

Own checks
----------

Passed: the floorplan check and its bad input, the four-state netlist check of both syntheses and its bad input, the scan trace and flush of both 1.1 revisions and the scan bad input, the supply-source check, the routed-wire check of both 1.1 revisions, the views of all four revisions with ``make views-check`` and ``make views-check-bad``, the functional frozen-layout check's bad inputs (``make functional-frozen-check-bad``), the functional round's netlist proof on both rounds and its bad input (``make functional-netlist-check-bad``), the timing rounds' frozen-layout check and its bad inputs, and the rounds' cell changes::

    PASS  ECO disturbance: 94 of 61571 cells (0.15%, at most 4.0%): cells_added 77, cells_removed 17, cells_resized 0, cells_moved 0
    PASS  ECO disturbance: 95 of 61571 cells (0.15%, at most 4.0%): cells_added 76, cells_removed 17, cells_resized 1, cells_moved 1

Failed: ``make functional-frozen-check``, on clock wires only, as in R16::

    FAIL  clock wires changed: 12 of 2094 (clknet_2_1_0_out.g_entry\[14\].entry_clk, clknet_4_0_0_lookup_clk_a, clknet_7_2_0_core_clk_regs, clknet_7_82_0_core_clk_regs and 8 more)
    FAIL  clock wires changed: 11 of 2094 (clknet_2_1_0_out.g_entry\[14\].entry_clk, clknet_7_2_0_core_clk_regs, clknet_7_82_0_core_clk_regs, clknet_leaf_157_core_clk_regs and 7 more)

Macros, supply wiring, clock-tree cells and clock sinks are unchanged in both rounds, and the three new sinks sit on leaf nets. The item stays in ``signoff/pending`` as ``functional_frozen``. R18 tries holding the clock wires while the patch is routed.

What the run shows
------------------

Release 1.1 at commit ``4d92403`` rebuilds from a clean checkout in one command to the databases that R16 judged, and both of its revisions pass sign-off at the release bars. It is not signed off in full: one own check fails. The run's recipe had a race between the report and GDS steps of the functional rounds, which cost the rounds a second run (about 1 h 15 min) and ran them at 8 threads instead of 7; without it the run would have ended at about 05:55.
