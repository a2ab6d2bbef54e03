R11: the 133.3 MHz revision by sizing, with the base's wires kept
==================================================================

R11 redoes the ECO rounds of the 133.3 MHz revision on R09's signed-off base (``make eco``, 8 threads, scripts of commit ``77e69a6``), as a repair that keeps the routed database instead of routing it again. Round 1 (``eco/round1.tcl``) repairs setup by cell sizing on the base's extraction, round 2 (``eco/round2.tcl``) mends hold with delay cells, and both route only the nets whose pins changed (``eco/procs.tcl``). R10's round 1 had removed every signal wire and routed the kept placement again, which changed 1,275 of the 2,097 clock nets' wires and 24,844 nets in all.

.. image:: r11/routed.png
   :width: 600

The picture is round 2's final database with its fill cells.

Round 1
-------

The base reads -0.273 ns at 7.5 ns on its own extraction (11 endpoints, TNS -1.351 ns). Eight of the eleven paths start at ``sched.g_family[1].lookup.word[3]`` and pass a hold delay cell of 0.91 ns (``hold14222``), and the worst one also passes a second one of 0.61 ns (``hold14220``). The others run through chains of ``sg13g2_buf_1`` fanout buffers driving 50 to 90 fF. The sizing script tries every size of each cell on the worst path on the extraction and keeps the best move that holds TNS, slew, capacitance and hold (at least 0.03 ns through the cell)::

    sized hold14220 sg13g2_dlygate4sd3_1 -> sg13g2_buf_2: window_b.bank_address[13]$_DFF_P_/D +0.506 ns (to 0.234)
    sized hold14222 sg13g2_dlygate4sd3_1 -> sg13g2_buf_1: out.no_credit$_DFF_PN0_/D +0.470 ns (to 0.233)
    sized fanout7624 sg13g2_buf_1 -> sg13g2_buf_8: sched.g_family[1].ring.fetch_beats[4]$_DFFE_PN0P_/D +0.257 ns (to 0.227)
    sized fanout7908 sg13g2_buf_1 -> sg13g2_buf_16: sched.line_low[1]$_DFFE_PP_/D +0.364 ns (to 0.344)
    sized wire10300 sg13g2_buf_4 -> sg13g2_buf_16: window_b.tap_word[50]$_DFF_P_/D +0.148 ns (to 0.185)
    sized fanout9358 sg13g2_buf_2 -> sg13g2_buf_16: sched.g_family[1].lookup.corner_1[6]$_DFF_P_/D +0.096 ns (to 0.186)
    sizing moves 6, endpoints left 0, worst setup 0.115 ns, TNS 0.000 ns, worst hold 0.003 ns

The search took under a minute. Two trials on scratch copies went before it. In the first, the timer's own block-wide worst and total slack read wrong after a few swaps and restores (TNS -121.97 ns after a move that took the worst path from -0.273 to +0.234 ns, and -3.334 ns worst slack in a report after the search), so the script sums slack over enumerated paths and rebuilds the delays before reporting. In the second, a path object was read after a new path search and OpenROAD crashed in ``PathExpanded::expand``, so each path is read out at once.

Legalization with the unchanged cells locked moved four of the six resized cells (55.4 um in all, 23.8 um at most). Twelve nets lost their wires. A routing session reading the unchanged base had already shown why the tree's rule is lifted for the router (scratch trial, no flow step)::

    [INFO DRT-0199]   Number of violations = 272.
    Metal Spacing      198     72      2
    srcs: net:clknet_0_command.g_family\[0\].g_gate\[4\].gate.gclk net:VSS

With the rule lifted the same trial read 0 markers. The round's router then ran four passes (85, 12, 10 and 0 markers, 491 s), and no antenna repair was needed. The extraction after routing read +0.130 ns of setup and +0.003 ns of hold. The round took 26 minutes to its database and 32 to its GDS, and a second run of the same scripts gave the same figures.

Round 2
-------

Round 2 gives the one endpoint under 0.02 ns of hold a delay cell::

    hold endpoints under 0.020 ns: 1
    mended: interp_a.side_q[3]$_DFF_PN0_/SCD (hold 0.003 ns, setup 6.361 ns)
    == after hold mending
    worst slack max 0.130
    worst slack min 0.041

Its router took 487 s.

Changes by round
----------------

``nets_rerouted`` and the cell counts are sign-off's frozen check against the round's start (``make signoff`` runs it for each round); the clock wires are ``make eco-frozen-check``.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at 7.5 ns (ns)
     - Hold WNS (ns)
     - Cells changed
     - Nets rerouted
     - Clock wires changed
   * - R09 base
     - -0.273 / -1.351
     - +0.003
     -
     -
     -
   * - round 1
     - +0.130 / 0
     - +0.003
     - 6 resized (4 of them moved)
     - 174 (12 changed, 162 taken up by the router)
     - 0 of 2,097
   * - round 2
     - +0.130 / 0
     - +0.041
     - 1 added
     - 3
     - 0 of 2,097
   * - R10's round 1 and 2, for comparison
     - +0.058 / 0
     - +0.043
     - 83
     - 24,844
     - 1,275 and 98

The 162 nets beyond the changed ones are neighbours that the detailed router took up where a new route or a moved pin met their wires. A trial on a scratch copy held every unchanged net as a special net in a routing session of its own and routed only the 12 changed ones. It left 6 markers at two resized buffers whose new pins lay under held Metal2 wires (``net12470`` and ``net13420`` against ``command.g_descriptor[3].g_ring.ring[1]``, ``net14213`` against ``sched.g_family[1].lookup.word[2]``). Releasing the two held nets in the markers brought in 14 more, then 54, so the trial was stopped after its third attempt. The rounds therefore let the router take up neighbours, and none of them is a clock net.

Sign-off
--------

``signoff run signoff/dsc_eco.toml -D variant=eco2 -D base=base -j 10 --record`` on round 2's database gives ``SIGNOFF PASS``. A run with the release bars after it (``--release``, which compares the figures with that record) also gives ``SIGNOFF PASS``, with 31 checks. The run without ``--record`` before it passed every check but ``record``, whose figures still were R10's (``fail excepted_endpoints: 776, recorded as 784``).

.. list-table::
   :header-rows: 1

   * - Item
     - Base (R09) at 7.5 ns
     - Round 2 (R11)
   * - setup at 7.5 ns, slow corner
     - -0.273 ns
     - +0.130 ns (``command.g_descriptor[3].g_ring.ring[2]`` to ``sched.g_family[1].ring.bound_next_slot``)
   * - setup at 7.8125 ns, slow corner
     - +0.040 ns
     - +0.357 ns
   * - hold, slow / typical / fast
     - +0.121 / +0.055 / +0.003 ns
     - +0.173 / +0.105 / +0.041 ns
   * - clock-pin slew, typical
     - 117.6 ps
     - 117.6 ps
   * - router check, DRC, LVS
     - clean
     - clean
   * - static IR drop, VDD / VSS
     - 0.15% / 0.17%
     - 0.15% / 0.17%
   * - frozen items against R09
     -
     - 0 changes; 1 added, 6 resized, 4 moved, 177 nets rerouted
   * - cells changed (``scripts/check_eco.py``)
     -
     - 11 of 61,545 (0.02%, at most 4%)
   * - macros, supply wires, clock tree and clock wires (``make eco-frozen-check``)
     -
     - unchanged in both rounds

The power figure (103.4 mW) is the workload at 7.8125 ns. The kit's extra DRC rule groups were not run, and density was not checked. The clock latencies of the two revisions now differ by 2 ps at most (``make views``).
