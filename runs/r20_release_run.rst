R20: release run of release 1.1 with the clock wires held
==========================================================

R20 is the release run of release 1.1 at commit ``79d8dac``, whose functional round holds the clock wires while it routes (Ilmenite-DSC specification, section Functional ECO of release 1.1; trials in R18 and R19). A fresh clone of that commit with an empty build folder ran ``make signoff NUM_CORES=8`` in one go, early in a session, from 08:29:38 to 11:31:51 (3 h 02 min; the session began at 08:23, so the run ended 3 h 09 min after it, within the 5 h 30 min that the review of release 1.0 set). The clone stood beside the specification's lock folder, so sign-off's lock check compared the limits. Every step ran: the cases, release 1.0's base to GDS and its two timing rounds, the release 1.1 RTL and its synthesis, the functional round on both revisions side by side at 7 threads each, the project's own checks, the views of all four revisions, ``signoff run --record`` and then ``--release`` on both 1.1 configurations side by side at 7 threads each, and the rounds' cell changes. ``make signoff`` exited with status 0: both release 1.1 revisions gave ``SIGNOFF PASS`` at ``--record`` (30 checks) and ``--release`` (31 checks), and every own check passed, the functional rounds' frozen-layout check with 0 of 2,094 clock wires changed on each.

Until 09:50 the trials of R19 and their sign-off runs ran beside it on the main build (3 to 6 threads, niced), so the machine was shared for the base's flow.

.. image:: r20/routed.png
   :width: 600

The picture is the 133.3 MHz revision of release 1.1 as R20 built it, with its fill cells.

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
     - 08:29
     - 08:44
     - 8 threads
   * - Route stage
     - 08:44
     - 09:35
     - three repair rounds, reading -0.005, +0.277 and +0.045 ns of setup before them (the path of the review run of ``e067fb1`` and of R09, not R15's four rounds)
   * - Finish and GDS of the base
     - 09:35
     - 09:39
     -
   * - Timing rounds 1 and 2
     - 09:39
     - 10:01
     - -0.268 ns at 7.5 ns before round 1, six resizes, +0.130 ns after it; one hold delay cell in round 2 (hold 0.003 ns before)
   * - Release 1.1 RTL and synthesis
     - 10:01
     - 10:02
     -
   * - Functional rounds, side by side at 7 threads
     - 10:02
     - 10:47
     - 133.3 MHz round 30.5 min, 128 MHz round 40.6 min, each then its report and GDS
   * - Own checks and views
     - 10:47
     - 11:02
     -
   * - ``signoff run --record``, both configurations side by side
     - 11:02
     - 11:16
     - 7 threads each
   * - ``signoff run --release``, both configurations side by side
     - 11:16
     - 11:31
     - 7 threads each
   * - Cell changes of the rounds
     - 11:31
     - 11:31
     -

The starts
----------

This clean build of release 1.0's base took the other path through the route stage's repair rounds, the one that R09 and the review run of ``e067fb1`` took: the flow read +0.045 ns at 7.8125 ns at its end (R15: +0.162 ns), and the timing rounds went from -0.268 ns at 7.5 ns to +0.130 ns, with the review run's figures. Hold at the start was +0.121 / +0.055 / +0.003 ns on the base and +0.173 / +0.105 / +0.041 ns on the 133.3 MHz revision, as in R15 and the review run. Release 1.0's own sign-off runs are not part of a release 1.1 run, so these starts were not judged by sign-off here; the flow's figures are given.

Functional rounds
-----------------

On each revision the round moved 9 new cells off clock wires before its first routing and 2 after sizing the new cells, held 2,091 clock wires at each routing, and rebuilt after global routing the held wires that the incremental update destroyed (two on the base, ``clknet_leaf_19_cordic_a.clk`` and ``clknet_leaf_458_core_clk_regs``, one on the 133.3 MHz revision). Every detailed route ended with 0 violations.

- 128 MHz: after the patch's routing the base read -0.147 ns on ``out.no_credit``; setup repair changed the hold delay cell in its path, which the route stage had put there, back to a buffer (``sized hold14222 sg13g2_dlygate4sd3_1 -> sg13g2_buf_1: out.no_credit$_DFF_PN0_/D +0.465 ns``), and the round ended at +0.278 ns. One hold delay cell went in front of the scan input of ``interp_a.side_q[3]`` (0.016 ns before). No resize was taken back.
- 133.3 MHz: after the patch's routing and the new cells' sizing it read -0.144 ns on ``out.no_credit``; setup repair resized ``_078194_`` from ``sg13g2_a21oi_1`` to ``_2`` (as in R16, R17 and R19) and the round ended at +0.022 ns at 7.5 ns. No resize was taken back, and no second repair pass was needed.

The frozen-layout check of both rounds (``make functional-frozen-check``)::

    3 clock tree: PASS, 2785 clock-tree cells and 2097 clock nets compared, 0 leaf buffer changes and 3 new sinks allowed
    4 clock wires: PASS, 2094 clock nets compared (2091 routed), 3 nets of resized leaf buffers or with new sinks left out
    frozen layout check: 0 failures

Sign-off
--------

::

    == signoff run signoff/dsc_r1_1.toml --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsc_r1_1: 31 passed; not applicable: rebuilt, levels, faults
    == signoff run signoff/dsc_eco_r1_1.toml --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsc_eco_r1_1: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 MHz (``dsc_r1_1``)
     - 133.3 MHz (``dsc_eco_r1_1``)
   * - Setup, slow corner
     - +0.2775 ns at 7.8125 ns (``sched.queue_read[1]`` to ``sched.g_family[1].ring.fetch_beats[4]``)
     - +0.0225 ns at 7.5 ns (``sched.g_family[0].lookup.word[9]`` to ``out.no_credit``), +0.335 ns at 7.8125 ns
   * - Hold, slow / typical / fast
     - +0.1817 / +0.1041 / +0.0414 ns
     - +0.1859 / +0.1042 / +0.0376 ns
   * - Cells added, removed, resized, moved (``scripts/check_eco.py``)
     - 77, 17, 1, 0 (0.15% of the cells)
     - 76, 17, 1, 1 (0.15%)
   * - Nets routed again (sign-off)
     - 287
     - 276
   * - Clock skew, clock-pin slew (typical)
     - 0.703 ns, 115.6 ps
     - 0.696 ns, 115.6 ps
   * - Static IR drop, power on the workload
     - 0.168%, 103.4 mW
     - 0.168%, 103.4 mW
   * - Routing, DRC, LVS, antennas
     - 0 violations, opens and shorts; 590 KLayout rules clean; LVS clean
     - the same

The scan trace after the rounds (``make scan-r1_1``): 927, 927, 927, 928, 927, 928, 927 flops on the core-clock chains 0 to 6 and 608 on the fabric chain, on both revisions, trace and flush pass. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

The views' clock latencies (``make views``, slow corner, nominal): ``core_clk`` reaches the registers in 2.251 to 2.920 ns on the 128 MHz revision and 2.256 to 2.918 ns on the 133.3 MHz revision, against 2.213 to 2.905 ns on this build's release 1.0 base; the earliest register is 38 to 43 ps later than in release 1.0, as it was in R17 (2.250 ns). The cause was not traced.
