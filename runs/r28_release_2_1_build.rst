R28: release 2.1's build with the balance that ends
===================================================

R28 builds release 2.1 (the plane floor that never falls, the crossing paths bounded to 5 ns) again, after the route stage's balance was mended where R27 had lost the ``core_clk`` latency targets. The build ran in a fresh clone of ``9d5889a`` with an empty build folder at 8 threads: ``make r2_0-cts`` from 03:59 to 04:29 and ``make r2_0-route`` from 04:30 to 07:00 in one working period. In the next period, the same build folder under a fresh clone of ``ed35084`` (which adds only the routed checksum below) ran ``make signoff NUM_CORES=8 R2_0_CORES=3`` at nice 5 from 14:41 to 17:33, beside the release run R29: the fill, final report and GDS, the two timing rounds, every own check, the views and ``signoff run --record`` and ``--release`` on both configurations.

.. image:: r28/routed.png
   :width: 600

The picture is the 133.3 MHz revision's routed layout (``make routed-picture``).

Cause of R27's late subtree
---------------------------

R27's balance had brought ``core_clk`` to 1.728 to 1.990 ns by round 5 (round measure), and round 7 then made the latest register 0.27 ns later. Round 7 had sized 18 leaf buffers of clock gate 32 from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, each timed on the extraction with the buffer in its place and each taking about 6 ps off its own registers. The round's legalizer then found no room for the wider cells beside them and put them into the nearest free gaps, up to 937 um away (``legalized 18 changed cells, farthest 937.3 um``). A trace of the latest register on round 7's and round 8's databases, each with the next round's extraction (``TRACE`` lines of a script run outside the build)::

    round 7 start: map_a.coordinate[0].partial_carry[11] latency 1.995
                   ctree_core_clk_gate_32_h1_9  sg13g2_buf_8   at (511.2, 623.7) um  out 1.994 slew 0.049
    round 8 start: map_a.coordinate[0].partial_carry[11] latency 2.293
                   ctree_core_clk_gate_32_h1_9  sg13g2_buf_16  at (1441.0, 631.3) um out 2.238 slew 0.091

Round 6's moves had also left the latencies a little further out (1.746 to 2.009 ns before, 1.717 to 2.021 ns after), and no round took a move back.

Changes (``b512672``, comments and specification in ``9d5889a``)
-----------------------------------------------------------------

- A size step of the balance is tried only where the larger cell fits between its neighbours in the row (the buffer is shifted within that gap if needed), and is kept only if no register below the buffer's parent ends later than before (or earlier, for a smaller size), since the step changes the parent's load.
- The balance ends for good at the first round that finds the latencies within its targets (spread at most 0.27 ns, latest at most 1.97 ns at the round's measure), or that finds the previous balance round left them further outside those figures than it found them. Such a round writes no database: ``flow/r2_0/route_stage.sh`` keeps the balance round's database as ``5_2_route_round<N>_undone.odb``, puts the one it started from in its place, and runs the round again. Hold is repaired after that, as before.

Trial on R27's rounds
---------------------

Before the build, the stage of ``b512672`` was taken up at round 7 (``FIRST_ROUND=7``, 8 threads, nice 5) on copies of R27's databases of rounds 0 to 6, in a clone with a build folder of its own. Round 6's start figures, which R27's stage had not written to a file, were typed in from its log (1.746 and 2.009 ns). The rounds::

    round 7 clock latency: 1.717 to 2.021 ns, spread 0.305 ns, balance needed
    round 7: round 6's balance left the latencies further from the targets (0.051 ns over, 0.039 before)
    round result: balance undone
    round 7 start: setup 0.221, hold -0.057, ... (on round 5's database)    -> repaired hold (32 cells)
    round 8 start: setup 0.221, hold 0.032, antenna nets 6, over the margin 7 -> repaired antennas
    round 9 start: setup 0.221, hold 0.032, slew 0, capacitance 0, antenna nets 0, over the margin 0 -> clean

The fill and final steps and ``flow/clock_spread.tcl`` on that trial read ``core_clk`` at 1.692 to 1.955 ns (mean 1.826 ns) at the slow corner, within both targets. Its routed DEF checksum, header aside, is ``4fd06676...1fb5``.

Build
-----

Synthesis, floorplan, placement and the clock tree gave databases bit for bit R27's (``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb`` and ``4_1_cts.odb`` compared with ``cmp``), as they must, since ``b512672`` changes only the route stage. The route stage's rounds (lines from ``5_2_route_round*.log``; latency at the slow corner as the round measures it, with the clock port's driving cell)::

    round 1 clock latency: 1.607 to 2.347 ns, spread 0.741 ns   start: setup 0.241, hold 0.021, antenna nets 6, over the margin 19, slow clock leaves 1 -> repaired antennas
    round 2                                                      -> repaired clock
    round 3 clock latency: 1.453 to 2.013 ns, spread 0.560 ns   start: hold -0.147 -> repaired clock
    round 4 clock latency: 1.646 to 2.042 ns, spread 0.396 ns   -> repaired clock
    round 5 clock latency: 1.728 to 1.990 ns, spread 0.262 ns   start: antenna nets 1 -> repaired antennas
    round 6 clock latency: 1.746 to 2.009 ns, spread 0.263 ns   -> repaired clock
    round 7 clock latency: 1.717 to 2.021 ns, spread 0.305 ns   -> balance undone (round 6's database replaced by round 5's)
    round 7 (again)                                              start: setup 0.221, hold -0.057 -> repaired hold
    round 8                                                      start: setup 0.221, hold 0.032, antenna nets 6, over the margin 7 -> repaired antennas
    round 9                                                      start: setup 0.221, hold 0.032, antennas 0, largest margin 0.898 -> clean

These are the trial's rounds. The routed DEF's checksum, header aside, is the trial's, ``4fd0667654a14150913d34de51d00a624061921fb8481f4b4aa7c8c1fd6b1fb5``, and is now the record in ``runs/r2_0_route.sha256`` (commit ``ed35084``); ``make route-repeat-check`` passed on it.

The timing rounds at 7.5 ns: round 1 read -0.092 ns at its start and resized four cells (+0.164 ns by the round's own measure), and round 2 changed no cell.

Own checks
----------

From the log of ``make signoff``::

    floorplan check: 0 failures
    XCHECK PASS: 315 samples                (and the bad input failed as it must)
    every register on a chain (0 left out; 45 spare registers not counted), eight chains traced
    views check: 0 failures                 (both revisions, release 1.0's pin file)
    3 clock tree: PASS, 1256 clock-tree cells and 1252 clock nets compared, 0 leaf buffer changes and 0 new sinks allowed
    5 decap and spare cells: PASS, 45620 decaps and 720 spare cells compared
    frozen layout check: 0 failures         (both timing rounds)
    clock nets: 1252, clock-tree cells: 1197 (clock gates aside: 53)
    core_clk latency 1.692 to 1.955 ns: spread 0.263 (at most 0.30), largest 1.955 (at most 2.00)
    PASS  antenna margin: 58431 nets read, 0 above 0.9 of the limit, largest 0.898
    PASS route checksum 4fd0667654a14150913d34de51d00a624061921fb8481f4b4aa7c8c1fd6b1fb5
    PASS  ECO disturbance: 8 of 58756 cells (0.01%, at most 4.0%): cells_added 0, cells_removed 0, cells_resized 4, cells_moved 4
    PASS  clock power 18.904 mW of 77.509 mW (dsc_r2_0), against 44.263 mW of 103.435 mW for dsc_r1_1
    PASS  clock power 18.902 mW of 77.507 mW (dsc_eco_r2_0), against 44.265 mW of 103.437 mW for dsc_eco_r1_1

One own check failed in that log, so ``make signoff`` ended with status 1: ``make views-check-bad-r2_0`` stopped at ``mkdir -p`` with no folder, because the variable that names its folder had left the Makefile with releases 1.0 and 1.1 (``51db350``). ``8db4768`` defines it again; the check then ran in this build folder and passed (the swapped pins ``cmd_data[0]`` and ``cmd_data[1]`` failed the views check as they must). The spare-chain, four-state, decap-probe, antenna-margin, clock-power and route-checksum bad inputs failed as they must.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 MHz (``dsc_r2_0``)
     - 133.3 MHz (``dsc_eco_r2_0``)
   * - Verdict at ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Verdict at ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, slow corner
     - +0.221 ns at 7.8125 ns
     - +0.214 ns at 7.5 ns (+0.527 ns at 7.8125 ns)
   * - Hold, slow / typical / fast
     - +0.226 / +0.113 / +0.032 ns
     - +0.225 / +0.111 / +0.032 ns
   * - Crossing paths (``path delay`` group, bound 5 ns), worst slack at slow / typical / fast
     - +1.169 / +2.673 / +3.503 ns
     - +1.169 / +2.673 / +3.358 ns (7.5 ns mode)
   * - Clock skew, clock-pin slew
     - 0.263 ns, 127.5 ps
     - 0.263 ns, 127.5 ps
   * - Power on the workload (clock network)
     - 77.5 mW (18.9 mW)
     - 77.5 mW (18.9 mW)
   * - Static drop
     - 0.11% (1.27 mV)
     - 0.11% (1.27 mV)
   * - Logic cells, cell area
     - 44,114, 0.956 mm2
     - 44,114, 0.956 mm2
   * - Cells changed by the timing rounds
     -
     - 4 resized, 4 moved

The worst crossing path runs from ``rdpath.requests.memory[0][1]`` (core clock) to ``rdpath.master.ar_len[0]`` (fabric clock): 3.456 ns of data arrival against 4.624 ns required (5 ns less 0.376 ns of setup), read from ``timing/func/slow_1p08V_125C/setup.rpt``. Sign-off's sum of the distinct bounds, ``max_delays_ns``, is now 22.8125 for the base (5, 7.8125 and 10 ns) and 30.3125 for the 133.3 MHz revision (7.5 ns as well), where release 2.0.1 recorded 57.8125 and 65.3125. The spare cells are release 2.0.1's 45 groups; the decap cells number 45,620 (40,228 ``sg13g2_decap_8`` and 5,392 ``sg13g2_decap_4``), 1.52 nF by the cell capacitances of ``scripts/decap_cap.sh``, against release 2.0.1's 45,837.

Against release 2.0.1 (R26), setup at 7.8125 ns is 0.106 ns lower (+0.221 against +0.327 ns) and at 7.5 ns 0.124 ns higher (+0.214 against +0.090 ns, now over the +0.10 ns aim); fast-corner hold is 2 ps lower (+0.032 against +0.034 ns); the spread is 0.263 against 0.241 ns, and the latest register 1.955 against 1.889 ns, both within the targets.

Open items
----------

- The build ran in two working periods, and its sign-off part beside the release run R29; R29 is the release's record.
- The views check's bad input failed in this build for the Makefile fault above, and passed only when run again after ``8db4768``.
