R15: the release run of release 1.0, again
==========================================

R15 is the release run of release 1.0, made again with the route stage that allows four repair rounds (R13's base had missed setup after the stage's second and last round). A fresh clone of commit ``4568b0d`` with an empty build folder ran ``make signoff NUM_CORES=8`` in one go, from 09:42 to 15:06 (5 h 24 min). The clone stood beside the specification's lock folder, so sign-off's lock check compared the limits (2 of 2 items passed). Every step ran: the base to GDS (09:42 to 12:10, 2 h 28 min), the two ECO rounds (12:10 to 12:54), the project's checks and the views of both revisions, ``signoff run --record`` and then ``--release`` on both configurations, the base's slack at 7.5 ns, the frozen check of each round and the ECO checks. Beside it ran the DRC with the extra rule groups on R14 at 3 threads (09:45 to 12:34) and the deck probes on R14 at 2 threads, so the base took 28 minutes longer than R13's, about 17 of them for the third repair round; no figure depends on the runs beside it.

.. image:: r15/routed.png
   :width: 600

The picture is the 133.3 MHz revision's final database (round 2) with its fill cells.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff/dsc.toml --record`` (base)
     - ``SIGNOFF PASS``: 29 passed
   * - ``signoff/dsc_eco.toml --record``
     - ``SIGNOFF PASS``: 30 passed
   * - ``signoff/dsc.toml --release`` (base)
     - ``SIGNOFF PASS``: 30 passed
   * - ``signoff/dsc_eco.toml --release``
     - ``SIGNOFF PASS``: 31 passed
   * - base at 7.5 ns (``--only slack``)
     - report written, fails the target as expected (-0.151 ns, 4 endpoints, TNS -0.220 ns)
   * - frozen check, round 1 and round 2
     - pass, pass
   * - project's own checks
     - all pass: floorplan, four-state, scan flush of both revisions, feed points, routed wires, views (both revisions, keep-out), ECO disturbance, frozen layout of both rounds, and each one's bad-input case

The base's release run, as sign-off printed it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  lvs          10 of 10 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 1438 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 133.3 MHz revision's release run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        57 of 57 items passed, 364 s
    PASS  frozen       6 of 6 items passed, 442 s
    PASS  clocks       24 of 24 items passed, 561 s
    PASS  routing      6 of 6 items passed, 656 s
    PASS  lvs          10 of 10 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 1363 s
    PASS  ir           2 of 2 items passed, 1492 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsc_eco: 31 passed; not applicable: rebuilt, levels, faults

The base at 7.5 ns, which the ECO rounds start from::

    FAIL  slack        56 of 57 items passed, 256 s
          fail setup/func_7p5/slow_1p08V_125C: -0.15068 ns (at least 0),
          sched.g_family[1].ring.bound[1]$_DFFE_PN0P_/Q to window_b.bank_address[13]$_DFF_P_/D;
          4 of 14659 endpoints miss, by 0.2201 ns in all

The base's route stage
----------------------

The base's databases were built again from the RTL. ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` have the checksums of R09's, which R14 took. ``5_1_grt.odb`` has another checksum than R09's and R14's, which are equal, though the global-routing log equals R14's but for paths and times; the difference was not looked into. The route stage's log then equals R14's, line for line, to its end. R15 thus followed R13 through the second repair round, including the router's first pass of round 1's reroute that had set R13 apart from R09, and then took the third round that R13's flow did not allow::

    == routed, before repair round 1
    worst slack max -0.005
    worst slack min -0.036
    == routed, before repair round 2
    worst slack max 0.277
    worst slack min -0.040
    == routed, before repair round 3
    worst slack max -0.105
    worst slack min 0.003
    == routed, before repair round 4
    worst slack max 0.162
    worst slack min 0.003

Round 4 did not run, since the extraction no longer missed. Sign-off's figures equal the flow's last extraction: setup +0.162 ns at the slow corner, hold +0.121 / +0.055 / +0.003 ns at the slow, typical and fast corners (func and shift modes alike). The fast-corner hold of the base still has 3 ps to spare, on the scan input of ``interp_a.side_q[3]`` as in every base so far.

The ECO rounds
--------------

The base now starts the 133.3 MHz rounds with less to repair (-0.151 ns at 7.5 ns, against -0.417 ns on R13's base). The first round's report and its sizing::

    == base at 7.5 ns
    worst slack max -0.151
    worst slack min 0.003
    tns max -0.220
    sized hold14220 sg13g2_dlygate4sd3_1 -> sg13g2_buf_2: window_b.bank_address[13]$_DFF_P_/D +0.506 ns (to 0.356)
    sized fanout7624 sg13g2_buf_1 -> sg13g2_buf_8: sched.g_family[1].ring.fetch_beats[4]$_DFFE_PN0P_/D +0.257 ns (to 0.223)
    sized fanout7908 sg13g2_buf_1 -> sg13g2_buf_16: sched.line_low[1]$_DFFE_PP_/D +0.364 ns (to 0.340)
    sized wire10300 sg13g2_buf_4 -> sg13g2_buf_16: window_b.tap_word[50]$_DFF_P_/D +0.148 ns (to 0.185)
    sized _147380_ sg13g2_nand2_1 -> sg13g2_nand2_2: sched.g_family[1].ring.bound_next_slot[0]$_DFFE_PN0P_/D +0.187 ns (to 0.274)
    sizing moves 5, endpoints left 0, worst setup 0.102 ns, TNS 0.000 ns, worst hold 0.003 ns

Round 2 put one delay cell in front of the scan input of ``interp_a.side_q[3]``::

    mended: interp_a.side_q[3]$_DFF_PN0_/SCD (hold 0.003 ns, setup 6.361 ns)
    cells added 1, removed 0, resized 0, moved 0

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at 7.5 ns (ns)
     - Hold WNS (ns)
     - Cells changed
     - Nets rerouted
     - Clock wires changed
   * - R15 base
     - -0.151 / -0.220
     - +0.003
     -
     -
     -
   * - round 1
     - +0.102 / 0
     - +0.003
     - 5 resized
     - 168
     - 0 of 2,097
   * - round 2
     - +0.102 / 0
     - +0.042
     - 1 added
     - 3
     - 0 of 2,097
   * - against the base
     -
     -
     - 10 of 61,540 (0.02%)
     - 171
     -

The WNS and TNS of the rounds are the flow's figures on each round's extraction. Cells changed against the base come from sign-off's ECO figures (``cells_added`` 1, ``cells_resized`` 5, ``cells_moved`` 4: the legalization after the resize moved four neighbours) and ``scripts/check_eco.py``, nets rerouted from sign-off's frozen check, and clock wires from ``make eco-frozen-check``.

Figures of both revisions
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (``--release``)
     - Base
     - 133.3 MHz revision
     - 133.3 MHz revision in R13
   * - setup at the revision's period, slow corner
     - +0.162 ns at 7.8125 ns
     - +0.102 ns at 7.5 ns
     - +0.101 ns
   * - setup at 7.8125 ns, slow corner
     - +0.162 ns
     - +0.357 ns
     - +0.357 ns
   * - hold, slow / typical / fast
     - +0.121 / +0.055 / +0.003 ns
     - +0.173 / +0.108 / +0.042 ns
     - +0.173 / +0.103 / +0.042 ns
   * - clock-pin slew, typical
     - 117.6 ps
     - 117.6 ps
     - 117.6 ps
   * - IR drop (worst rail)
     - 0.17%
     - 0.17%
     - 0.17%
   * - power, workload at the typical corner
     - 103.4 mW
     - 103.4 mW
     - 103.4 mW
   * - DRC, LVS, router check, antennas
     - clean
     - clean
     - clean

Clock latencies of the views (``build/views/dsc_latency.csv``, nominal, port to clock pin, min / max in ns, base and 133.3 MHz revision):

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Slow
     - Typical
     - Fast
   * - ``core_clk``, registers
     - 2.213 / 2.911 and 2.213 / 2.911
     - 1.456 / 1.897 and 1.456 / 1.897
     - 1.032 / 1.350 and 1.032 / 1.349
   * - ``core_clk``, SRAMs
     - 1.802 / 2.233 and 1.802 / 2.233
     - 1.181 / 1.479 and 1.181 / 1.478
     - 0.843 / 1.067 and 0.842 / 1.066
   * - ``axi_clk``, registers
     - 0.607 / 0.635 and 0.607 / 0.635
     - 0.388 / 0.415 and 0.388 / 0.415
     - 0.267 / 0.295 and 0.267 / 0.295

They equal R13's to the picosecond but for the base's typical maximum to registers (1.897 against 1.898). The abstract LEF, the pin-order file and both SDC files of each revision's views are byte-equal to those of R09 and R11 in the main build.

The record
----------

``--record`` rewrote ``runs/signoff.csv``: the base's setup figure went from R13's -0.104501 to 0.161823 ns, the revision's from 0.101266 to 0.10195 ns and its hold from 0.042362 to 0.042217 ns; cell areas and wire lengths moved in the sixth digit.

What was not run
----------------

The kit's extra DRC rule groups did not run in R15 (sign-off leaves them out of a release of this size); they ran on R14's base and R11. The density and strict antenna probes ran on R14 and R11, not on R15. The route stage's repair is one sample of the four-round flow from a clean build; R14 and R15 agree, and R09 differs from both from round 1's reroute on.
