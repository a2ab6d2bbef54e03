R25: release 2.0.1's route stage, with the balance of core_clk's latencies
===========================================================================

R25 builds release 2.0's base again with three changes to its clock tree and route stage, to meet the latency targets that release 2.0 missed in its release run R23 (pending row ``r2_0_clock_spread``): at most 0.30 ns of spread and at most 2.0 ns of latency for ``core_clk``'s registers at the slow corner, read by ``make clock-spread-r2_0``. The changes are release 2.0.1 (Ilmenite-DSC specification, section Physical design of release 2.0, Clock tree):

- the tree estimates a wire that an SRAM lies across round the SRAM (``CTREE_DETOURS``, trial R24), now set by default;
- the route stage's margin diode for an SRAM input goes beside the pin (``R2_0_DIODE_AT_PIN``, trial R24), now set by default;
- the route stage balances ``core_clk``'s register latencies on each round's extraction (``flow/r2_0/clock_balance.tcl``), mends slew and capacitance misses by sizing the driver (``flow/r2_0/size_for_slew.tcl``) instead of ``repair_design``, and repairs hold last (``R2_0_CLOCK_BALANCE``, set by default).

Each option set to 0 gives release 2.0's tree and stage back. Release 2.0's own flow was not run again here.

Trials
------

The trials ran rounds of the route stage on R24's databases (R24's tree, built from R23's placed database with ``CTREE_DETOURS=1``), while the balance was written. Each is named by its folder under the build cache; their code changed between rounds, so they show how the balance behaved, not a result of the committed flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - What it showed
   * - r3
     - R24's r2, round 1 (antennas mended with the diode beside the SRAM pin)
     - The setup round with ``global_route -start_incremental`` loaded before ``repair_design`` stopped on RSZ-0074 ("found route to 1 pins, expected 2"): the incremental global route reads the detailed wires, as the timing rounds had found. The one slew miss (``window_b.g_bank[2].sram.bank/A_DIN[10]``, 0.60 ns at a 0.60 ns limit, behind the margin diode) was mended on a copy by sizing its driver from ``sg13g2_buf_4`` to ``sg13g2_buf_8``, timed on the extraction.
   * - r3b
     - r3's round 2
     - The first balance round moved 14 subtrees and added 3 pad buffers; two tree buffers lost all their children, their nets had no sinks, and the router stopped on DRT-0222 ("pin not visited by any guide"). Buffers left without sinks are now removed.
   * - r3c, r4
     - r3's round 2; R24's tree from the start
     - Both took the same rounds. Round 3's balance took ``core_clk`` from 1.637 to 2.275 ns to 1.634 to 2.024 ns at round 4. Round 4 joined five leaves of clock gate 30 to the net of the gate's own ``sg13g2_buf_8``, which slowed that net for all its sinks and made the whole gate's subtree 0.1 ns later (2.047 to 2.072 ns at round 5). The estimate now counts the driver's slow-down under the added load and allows a round 20 ps of it on any net, and a last step sizes buffers on exact timing.
   * - r6
     - r4's round 2, with the load's slow-down and the sizing step
     - Spread 0.638 ns (round 3), 0.466 ns (round 4: 1.552 to 2.018 ns), 0.286 ns (round 5: 1.708 to 1.994 ns); hold at the fast corner went from -0.056 to -0.219 ns and back to -0.083 ns as subtrees moved. Stopped after round 5 for the committed flow's build.

Moves came out larger than their estimates, by about half: ``ctree_core_clk_h2_394`` was estimated to move -0.42 ns and moved -0.62 ns (2.178 to 2.275 ns before, 1.552 to 1.633 ns after), ``ctree_core_clk_h5_477`` -0.15 against -0.22 ns. The first estimate took the latest arrival among the new net's sinks; the committed one takes the arrival and slew at the point where the subtree joins, and the moved buffer's change of delay with its input slew (0.3 ns per ns, from the kit's tables). Whether that is nearer was not measured before the build.

Build at c769b96 and 97321f7
----------------------------

The build ran in the main checkout's build folder, from R23's placed database (release 2.0's synthesis, floorplan and placement are unchanged, and the stage checksums kept them):

- ``make r2_0-cts`` (00:57 to 01:00, 8 threads) gave a clock-tree database bit for bit R24's t1 (SHA-256 ``3054f5b8...`` for ``4_cts.odb``, ``09f94445...`` for ``4_cts.sdc``): 1,118 tree cells, height 10.
- ``make r2_0-final NUM_CORES=8`` at ``c769b96``: global routing 01:39 to 01:44, detailed routing to 01:54, rounds 1 to 5 to 02:28. Round 5 wrote its database and then stopped with ``invalid command name "0"``: ``flow/r2_0/route_round.tcl`` had been edited while the round ran, and OpenSTA reads a script line by line, so the process read on at the old offset in the new text. The edit kept the last three rounds for hold (no effect before round 10). ``97321f7`` added ``FIRST_ROUND`` to ``flow/r2_0/route_stage.sh``, and the stage was taken up again at round 6 (03:01 to 03:22) with the same thread count; each round is a process of its own that reads only the last round's database, so the rounds after the stop are those that an unbroken run of ``97321f7`` gives. The fill, final report and GDS followed (03:25 to 03:29).
- ``make signoff NUM_CORES=8`` in the same folder (03:30 to 04:28): the cases and release 1.1's RTL (up to date), the base (up to date), the two timing rounds, every own check and the views, then ``signoff run --record`` and ``--release`` on both configurations side by side.

Rounds of the route stage (figures of each round's start; latency at the slow corner without derate, with the clock port's driving cell, which ``make clock-spread-r2_0`` leaves out):

.. list-table::
   :header-rows: 1

   * - Round
     - ``core_clk`` latency (ns)
     - Setup / hold (ns, flow)
     - Repair
   * - 1
     - 1.637 to 2.276
     - +0.304 / -0.056
     - antennas: 18 margin diodes, 6 nets over the rule
   * - 2
     - 1.637 to 2.276
     - +0.304 / -0.056
     - setup round: one slew miss, its driver sized
   * - 3
     - 1.637 to 2.275
     - +0.297 / -0.056
     - clock: 2 slow leaves sized, 11 subtrees moved, 3 pad buffers, 2 buffers left without sinks removed
   * - 4
     - 1.693 to 2.024
     - +0.313 / -0.028
     - clock: 7 subtrees moved, 1 buffer removed
   * - 5
     - 1.706 to 2.008
     - +0.323 / -0.050
     - clock: 2 subtrees moved, 1 buffer removed
   * - 6
     - 1.702 to 1.943 (spread 0.241, balanced)
     - +0.327 / -0.064
     - hold
   * - 7
     - the same
     - +0.327 / +0.019
     - antennas: 1 net
   * - 8
     - the same
     - +0.327 / +0.019
     - hold
   * - 9
     - the same
     - +0.327 / +0.053
     - clean

Nine rounds, against five in R23; the route stage took 70 minutes without the stop, against 38 in R23.

Repeat
~~~~~~

``scripts/route_repeat.sh`` ran the same stage from the same clock-tree database with 4,096 characters of environment padding, address randomization off, 8 threads at nice 5, beside the build (run g25, 01:39 on). It stopped at the same edit after its round 4 and was taken up again at round 5 with ``FIRST_ROUND`` under the same padding and ``setarch -R``. It took the same rounds, and its routed DEF, header aside, has the build's checksum: ``60fadb88167a8a65a97ebee9b0424207cd852f6c3bb960f7de16aca87271997e``. That is now the record in ``runs/r2_0_route.sha256`` (release 2.0's was ``559096a2...e8d5``), and the build's ``make route-repeat-check`` passed against it. These two were both taken up after a stop, at different rounds. A third run, g25b (``scripts/route_repeat.sh`` at ``c2f8d51``, 2,048 characters of padding, address randomization on, 8 threads alone, 04:45 to 05:51), ran the whole stage unbroken through the same nine rounds and gave the same checksum ``60fadb88...997e``. R21's wider set of variations was not run on this stage.

Figures
~~~~~~~

``make clock-spread-r2_0`` on the base::

    core_clk registers: 6491, latency 1.648 to 1.889 ns, mean 1.778 ns
    core_clk SRAM clock pins: 16, latency 1.206 to 1.486 ns
    gates  buffers  registers  min_ns  max_ns
        1        8        133   1.686   1.767
        0        9        116   1.652   1.790
        1        9       3437   1.648   1.889
        0       10       2610   1.665   1.883
        0       11        195   1.749   1.845
    clock nets: 1261, clock-tree cells: 1206 (clock gates aside: 53)
    core_clk latency 1.648 to 1.889 ns: spread 0.241 (at most 0.30), largest 1.889 (at most 2.00)

The targets are met. The SRAM clock pins are 0.29 to 0.57 ns ahead of the mean register (R23: 0.28 to 0.46 ns).

``make signoff NUM_CORES=8`` then ran from 03:30:04 to 04:28:17 and exited with status 0: every own check passed, among them ``make clock-spread-r2_0`` above, ``make route-repeat-check`` (``PASS route checksum 60fadb88...``), ``make antenna-margin-r2_0`` (0 of 58,101 nets above 0.9, largest 0.897), the frozen-layout checks and their bad inputs, the scan trace and flush, the views and ``make views-check-r2_0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 MHz (``dsc_r2_0``)
     - 133.3 MHz (``dsc_eco_r2_0``)
   * - ``signoff run --record``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - Setup, slow corner
     - +0.327 ns at 7.8125 ns
     - +0.090 ns at 7.5 ns
   * - Hold, slow / typical / fast (both modes)
     - +0.173 / +0.119 / +0.034 ns
     - the same
   * - ``core_clk`` skew, clock-pin slew (typical)
     - 0.241 ns, 121.9 ps (``window_b.tap_word[78]``)
     - the same
   * - Power on the workload (clock network)
     - 77.63 mW (19.15 mW)
     - 77.63 mW (19.15 mW)
   * - Static IR drop
     - 0.087%
     - 0.087%
   * - Timing rounds (``make eco-check-r2_0``)
     - 
     - round 1 resized 2 cells (base at 7.5 ns: +0.014 ns by the round's timing), round 2 added no delay cell; 4 of 58,409 cells changed (2 resized, 2 moved)

``make clock-power-check`` passed on both (19.147 mW against release 1.1's 44.263 mW). The 133.3 MHz revision's +0.090 ns is 10 ps under the aim of +0.10 ns; the base's setup fell from R23's +0.466 ns to +0.327 ns with R24's tree (+0.304 ns before the balance) and the moves. ``signoff run --record`` wrote ``runs/signoff.csv`` from both configurations at once, as in R23; the file as committed is that of this build.

CI
~~

``.ci/run``, with only ``PATH`` and an empty ``HOME`` set, on a fresh clone of ``bbbdf93`` (this record's figures and the new route checksum) passed in 773 s.

What was not done
~~~~~~~~~~~~~~~~~

- This is a build in a used folder, not a release run: release 2.0.1's release run from a fresh clone is not made.
- The build's route stage was taken up again at round 6 after the stop; the unbroken repeat g25b gave the same checksum.
- The balance's estimate was not measured against the routed moves of the committed flow (the trials showed moves about half again larger than estimated with the first estimate).
- The route stage's longer run (nine rounds) was timed only in this build; the release run's time is not known.

.. image:: r25/routed.png
   :width: 600

The picture is the 133.3 MHz revision of the build (``flow/layout_png.tcl`` on ``r2_0_eco2/6_final.odb``).
