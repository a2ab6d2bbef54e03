R13: the release run, and R14: more repair rounds for the base
===============================================================

R13 is the release run of release 1.0. A fresh clone of commit ``eff117e`` with an empty build folder ran ``make signoff NUM_CORES=8`` in one go, from 04:22 to 08:44 (4 h 22 min). The clone stood beside the specification's lock folder, so sign-off's lock check compared the limits (2 of 2 items passed). Every step ran: the base to GDS (2 h), the two ECO rounds (39 min), the project's checks and the views of both revisions (16 min), ``signoff run --record`` and then ``--release`` on both configurations, the base's slack at 7.5 ns and the frozen check of each round.

.. image:: r13/routed.png
   :width: 600

The picture is the 133.3 MHz revision's final database (round 2) with its fill cells.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff/dsc.toml --record`` (base)
     - ``SIGNOFF FAIL``: 28 passed, slack failed
   * - ``signoff/dsc_eco.toml --record``
     - ``SIGNOFF PASS``: 30 passed
   * - ``signoff/dsc.toml --release`` (base)
     - ``SIGNOFF FAIL``: 29 passed, slack failed
   * - ``signoff/dsc_eco.toml --release``
     - ``SIGNOFF PASS``: 31 passed
   * - base at 7.5 ns (``--only slack``)
     - report written, fails the target as expected (-0.417 ns, 11 endpoints, TNS -1.592 ns)
   * - frozen check, round 1 and round 2
     - pass, pass
   * - project's own checks
     - all pass: floorplan, four-state, scan flush of both revisions, feed points, routed wires, views, ECO disturbance, frozen layout, and each one's bad-input case

So the 133.3 MHz revision is signed off at the release bars, and the base is not. The base misses setup on a single path::

    FAIL  slack        35 of 36 items passed, 271 s
          fail setup/func/slow_1p08V_125C: -0.1045 ns (at least 0),
          sched.g_family[1].lookup.word[3]$_DFF_P_/Q to window_b.bank_address[13]$_DFF_P_/D;
          1 of 14659 endpoints miss, by 0.1045 ns in all

Why the base missed
-------------------

The base's inputs are the same as R09's and R12's, and its databases were identical to R09's up to global routing (``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` have the same checksums). The logs of the route stage agree through the first repair round's legalization, which is where R12 had drifted. R13 drifted later, in the router's first optimization pass of the round's reroute::

    R09:   Completing 80% with 3106 violations.
    R13:   Completing 80% with 3105 violations.

The repair rounds then read, on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Extraction
     - R09 setup / hold (ns)
     - R13 setup / hold (ns)
   * - before round 1
     - -0.005 / -0.036
     - -0.005 / -0.036
   * - before round 2
     - +0.277 / -0.037
     - +0.277 / -0.040
   * - after round 2
     - +0.040 / +0.003
     - -0.105 / +0.003

Round 2 repairs hold (19 hold buffers for 75 endpoints in R13, 13 for 76 in R09) and routes the changed nets, and the router takes up neighbouring wires on the way. Afterwards ``window_b.bank_address[13]`` read -0.105 ns, after at least +0.277 ns before the round. We have not split that loss between the new hold buffers and the reroute. The stage allowed only two rounds, so nothing repaired it. Sign-off's figure equals the flow's last extraction to the picosecond, as in R09 and R12 (hold +0.003 ns here as well).

The ECO rounds
--------------

On R13's base the ECO scripts did what they did on R09. The 7.5 ns start reads worse (-0.417 ns against -0.273), because the base's extra miss is on the same path:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at 7.5 ns (ns)
     - Hold WNS (ns)
     - Cells changed
     - Nets rerouted
     - Clock wires changed
   * - R13 base
     - -0.417 / -1.592
     - +0.003
     -
     -
     -
   * - round 1
     - +0.101 / 0
     - +0.003
     - 6 resized (4 of them moved)
     - 172
     - 0 of 2,097
   * - round 2
     - +0.101 / 0
     - +0.042
     - 1 added
     - 3
     - 0 of 2,097
   * - against the base
     -
     -
     - 11 of 61,538 (0.02%)
     - 175
     -

Round 1 resized four of the cells that R11 resized, the hold delay cell on the path to ``out.no_credit`` (``hold14224`` here, ``hold14222`` in R11) and a ``sg13g2_nand2_1`` of the scheduler's ring to ``sg13g2_nand2_2`` (as in R12)::

    sized hold14220 sg13g2_dlygate4sd3_1 -> sg13g2_buf_2: window_b.bank_address[13]$_DFF_P_/D +0.506 ns (to 0.089)
    sized _147380_ sg13g2_nand2_1 -> sg13g2_nand2_2: sched.g_family[1].ring.bound_next_slot[0]$_DFFE_PN0P_/D +0.187 ns (to 0.278)
    sizing moves 6, endpoints left 0, worst setup 0.102 ns, TNS 0.000 ns, worst hold 0.003 ns

Round 2 gave ``interp_a.side_q[3]`` its delay cell. Cells changed come from ``scripts/check_eco.py``, nets rerouted from sign-off's frozen check, and clock wires from ``make eco-frozen-check``.

Figures of the signed-off revision
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (``signoff/dsc_eco.toml --release``)
     - R13
     - R11
   * - setup at 7.5 ns, slow corner
     - +0.101 ns
     - +0.130 ns
   * - setup at 7.8125 ns, slow corner
     - +0.357 ns
     - +0.357 ns
   * - hold, slow / typical / fast
     - +0.173 / +0.103 / +0.042 ns
     - +0.173 / +0.105 / +0.041 ns
   * - clock-pin slew, typical
     - 117.6 ps
     - 117.6 ps
   * - IR drop, VDD / VSS
     - 0.15% / 0.17%
     - 0.15% / 0.17%
   * - power, workload at the typical corner
     - 103.4 mW
     - 103.4 mW
   * - DRC, LVS, router check, antennas
     - clean
     - clean

The views' clock latencies (``build/views/dsc_latency.csv``) are within 8 ps of R09's and R11's. ``core_clk`` reaches the registers at 2.213 to 2.911 ns at the slow corner in both revisions (R09 2.905, R11 2.903), and the SRAMs and ``axi_clk`` are unchanged to the picosecond.

R14: up to four repair rounds
-----------------------------

``flow/drt_repair.tcl`` allows four repair rounds in place of two since commit ``649c89d``. A round still runs only while the extraction misses setup, hold, slew or capacitance, so a run like R09 stops after two. R14 tried it in the main build, from R09's databases up to the clock tree (the same as R13's), with the route stage and the finish at 8 threads. Its route stage came out the same as R13's through the second round, and the third round then repaired the miss::

    == routed, before repair round 3
    worst slack max -0.105
    worst slack min 0.003
    ...
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Took 485 seconds: detailed_route ...
    == routed, before repair round 4
    worst slack max 0.162
    worst slack min 0.003

Sign-off on R14 (``signoff run signoff/dsc.toml -D variant=r14``) read setup +0.162 ns and hold +0.121 / +0.055 / +0.003 ns at the slow, typical and fast corners, and passed every check but the record::

    PASS  slack        36 of 36 items passed, 161 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.16182, recorded as -0.1045 (within 0.156)
    SIGNOFF FAIL dsc (not signed off): 29 passed; failed: record; ...

The record check compares with R13's figures in ``runs/signoff.csv``, which the release run wrote for the base with its miss. A new release run writes its own record before ``--release``, so it does not meet this.

That is one sample. The fast-corner hold stays at +0.003 ns on ``interp_a.side_q[3]``, as in every base so far, and the extra round cost 17 minutes. The release run has to be made again with this flow.

What was not run
----------------

R14 is not a release run: it took R09's databases up to the clock tree instead of building them, and no ECO round, view or project check ran on it. The extra DRC rule groups ran neither in R13 nor in R14 (they ran once on R11). The steps of the route stage that do not repeat exactly were not found.
