Runs
====

One row per run that decided something. Timing is setup and hold at the slow corner, 7.8125 ns, with 5% OCV; overflow is global-routing overflow; area is the standard-cell area from the flow's report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - R01
     - c88db6d
     - Trial synthesis (Yosys, outside the flow)
     -
     -
     -
     -
     -
     - 0.658 (F = 6)
     - r01_trial_synthesis.rst
   * - R02a
     - ba514ce
     - Detailed placement
     - -9.84
     - -12,436
     - not read
     - not run
     - not run
     - 0.846 at the floorplan
     - r02_first_placement.rst
   * - R02b
     - cad4f1f
     - Detailed placement, then a repair trial
     - -4.34 (-1.66 after repair)
     - -1,109 (-28.4)
     - -0.44 (0.00)
     - not run
     - not run
     - 0.846 at the floorplan
     - r02_first_placement.rst
   * - R03
     - 3cf1624
     - Clock tree, then global route (twice)
     - -0.238 after the tree, -0.81 after global route
     - -1.2, -8.07
     - +0.050 after the tree, -0.11 after global route
     - 3, then 0
     - not run
     - 0.99 after the tree (55% utilization)
     - r03_clock_tree_and_global_route.rst
   * - R04
     - 3cf1624
     - Detailed route, GDS, sign-off's layout and timing checks
     - -1.73 (extracted)
     - -57.5
     - -0.020 (fast corner)
     - 0
     - 0 router violations, DRC deck not run
     - 1.013
     - r04_first_route.rst
   * - R05
     - da83de2
     - Detailed route, GDS, whole sign-off (SIGNOFF OPEN: slack, clocks, electrical); repair after routing tried twice
     - -0.992 (extracted; -0.14 on global-route parasitics)
     - -34.9
     - -0.028
     - 0
     - 0 router violations; DRC main, back-end and well decks clean (extra rules left out, as at a release)
     - 1.024
     - r05_route_repair.rst
   * - R07
     - 1ad75c1
     - Detailed route and the first repair round after routing; stopped in the second round
     - -1.861 before repair, -0.130 after round 1 (extracted)
     - -47.0, -0.44
     - -0.014, -0.147
     - 0
     - 0 router violations before the repair
     - not read
     - r07_r08_frozen_rtl.rst
   * - R08
     - 645d5d6
     - Detailed route with two repair rounds, GDS, whole sign-off
     - +0.170 (extracted, sign-off)
     - 0
     - -0.223 (slow corner)
     - 0
     - router check 8,368 Metal2 minimum-area and 10 spacing violations, 4 M2.b markers (patches dropped by the in-session extraction)
     - 1.039 (sign-off)
     - r07_r08_frozen_rtl.rst
   * - R09
     - aa43829
     - Route stage with repair rounds on extraction in their own process, GDS, whole sign-off (SIGNOFF PASS)
     - +0.040 (extracted, sign-off)
     - 0
     - +0.003 (fast corner; +0.121 slow)
     - 0
     - 0 (router check and DRC decks)
     - 1.040 (sign-off)
     - r09_closed_base.rst
   * - R10
     - 5eb8e5d
     - ECO rounds 1 and 2 at 7.5 ns on R09, GDS, whole sign-off of the 133.3 MHz revision (SIGNOFF PASS)
     - +0.058 at 7.5 ns (extracted, sign-off)
     - 0
     - +0.043 (fast corner; +0.177 slow)
     - 0
     - 0 (router check and DRC decks)
     - 1.042 (sign-off)
     - r10_eco_7p5.rst
   * - R11
     - 77e69a6 (ECO scripts, on R09)
     - ECO rounds 1 (sizing) and 2 (hold delay cell) at 7.5 ns on R09, routing only the changed nets, GDS, whole sign-off of the 133.3 MHz revision (SIGNOFF PASS)
     - +0.130 at 7.5 ns (extracted, sign-off)
     - 0
     - +0.041 (fast corner; +0.173 slow)
     - 0
     - 0 (router check and DRC decks)
     - 1.040 (sign-off)
     - r11_eco_kept_wires.rst
   * - R12
     - a391c72 (base), 5e7c51b (rest)
     - Clean rebuild of the base from a fresh clone, sign-off of it, then ECO rounds, checks and views by a trial of ``make signoff``
     - +0.179 (base, sign-off); +0.117 at 7.5 ns after the ECO rounds (flow's extraction)
     - 0
     - +0.0003 (base, fast corner); +0.045 after the ECO rounds
     - 0
     - 0 (base: router check and DRC decks)
     - 1.040 (sign-off)
     - r12_clean_rebuild.rst
   * - R13
     - eff117e
     - Release run: ``make signoff`` from a fresh clone with an empty build folder, the base to GDS, ECO rounds, checks, views, record and release runs of both configurations (base SIGNOFF FAIL on setup, 133.3 MHz revision SIGNOFF PASS)
     - -0.105 (base, sign-off); +0.101 at 7.5 ns after the ECO rounds (sign-off)
     - -0.105 (base, one endpoint); 0 after the ECO rounds
     - +0.003 (base, fast corner); +0.042 after the ECO rounds
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 1.040 (sign-off)
     - r13_release_run.rst
   * - R14
     - 649c89d (route stage), on R09's databases up to the clock tree
     - Route stage and finish of the base in the main build with up to four repair rounds, sign-off (every check passed but the record, which holds R13's base)
     - +0.162 (sign-off)
     - 0
     - +0.003 (fast corner; +0.121 slow)
     - 0
     - 0 (router check and DRC decks)
     - 1.040 (sign-off)
     - r13_release_run.rst
   * - R15
     - 4568b0d
     - Release run: ``make signoff`` from a fresh clone with an empty build folder, the base to GDS with up to four repair rounds, ECO rounds, checks, views, record and release runs of both configurations (both SIGNOFF PASS)
     - +0.162 (base, sign-off); +0.102 at 7.5 ns after the ECO rounds (sign-off)
     - 0 (base); 0 after the ECO rounds
     - +0.003 (base, fast corner); +0.042 after the ECO rounds
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 1.040 (sign-off)
     - r15_release_run.rst
   * - R16
     - ``0acc634`` (functional round), release 1.0's flow and timing rounds unchanged
     - Clean build of release 1.0's base and timing rounds (R15's figures at every step), release 1.1's functional round on both revisions, sign-off of both 1.1 configurations (not a release run)
     - +0.162 (128 MHz, sign-off); +0.069 at 7.5 ns (133.3 MHz, sign-off)
     - 0
     - +0.042 (both, fast corner)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 1.040 (sign-off)
     - r16_release_1_1_rounds.rst
   * - R17
     - ``4d92403``
     - Release run of release 1.1: ``make signoff`` from a fresh clone with an empty build folder, release 1.0's base and timing rounds, the functional round on both revisions (run twice after a race in its GDS step), own checks, views, record and release runs of both 1.1 configurations (both SIGNOFF PASS); the functional frozen-layout check failed on 12 and 11 clock nets
     - +0.162 (128 MHz, sign-off); +0.069 at 7.5 ns (133.3 MHz, sign-off)
     - 0
     - +0.042 (both, fast corner)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 1.040 (sign-off)
     - r17_release_run.rst
   * - R18
     - ``09dfcc6`` to ``856d991`` (functional round with the clock-wire hold), on R16's starts
     - Trials of the functional round with the clock wires held while it routes, both revisions, at 3 and 4 threads beside R17 (not a release): 0 and then 1 other clock net changed; one trial shorted a pin onto a held wire, the last left an open on the net it did not hold and missed 7.5 ns; the hold is left off
     - +0.162 (128 MHz, flow); -0.007 at 7.5 ns (133.3 MHz, last trial, sign-off)
     - -0.007 (133.3 MHz, last trial)
     - +0.033 (128 MHz, fast corner, flow); +0.042 (133.3 MHz)
     - 0
     - 1 short (third trial), 1 open (fourth trial), sign-off's router check
     -
     - r18_clock_hold_trials.rst
   * - R19
     - ``79d8dac`` (clock-wire hold on, resizes that cannot stay in place taken back), on R16's starts
     - Trials of the functional round on both revisions at 4 and 3 threads beside R20 (not a release): 0 of 2,094 clock wires changed on each; both SIGNOFF PASS in plain sign-off runs
     - +0.162 (128 MHz, sign-off); +0.009 at 7.5 ns (133.3 MHz, sign-off)
     - 0
     - +0.033 (128 MHz, fast corner); +0.042 (133.3 MHz)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 1.040 (sign-off)
     - r19_clock_hold_signed_off.rst
   * - R20
     - ``79d8dac``
     - Release run of release 1.1 with the clock wires held: ``make signoff`` from a fresh clone with an empty build folder (3 h 02 min), release 1.0's base (the route stage's other path) and timing rounds, the functional round on both revisions, own checks, views, record and release runs of both 1.1 configurations (both SIGNOFF PASS); every own check passed, 0 of 2,094 clock wires changed by either round
     - +0.278 (128 MHz, sign-off); +0.023 at 7.5 ns (133.3 MHz, sign-off)
     - 0
     - +0.041 (128 MHz, fast corner); +0.038 (133.3 MHz)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 1.040 (sign-off)
     - r20_release_run.rst
   * - R21
     - ``2b32264``, ``4c52899``
     - Repeatability of the route stage from one clock-tree database: release 1.0's three times (environment size and address randomization held or varied; two runs under the same conditions took different paths, the first parting at the first repair round's legalization), release 2.0's three times (environment size and address randomization varied; one DEF checksum)
     - release 1.0: +0.162, +0.069 (flow); release 2.0: +0.480 (flow)
     - 0
     - release 2.0: +0.053 (flow)
     - 0
     - 0 (router)
     - 0.941 (release 2.0, logic)
     - r21_route_repeatability.rst
   * - R22
     - ``2b32264``, ``4c52899``
     - Release 2.0 built: clean clone through the clock tree, R21's route stage, final, timing rounds (no cell changed), own checks, views, record and release runs of both configurations (SIGNOFF FAIL on the clock-pin slew only, 155.0 ps at two pins); the clock spread target missed (0.803 ns)
     - +0.480 (128 MHz, sign-off); +0.167 at 7.5 ns (133.3 MHz)
     - 0
     - +0.053 (fast corner, both)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 0.951 (sign-off)
     - r22_release_2_0_build.rst
   * - R23
     - ``b38bc9a``
     - Release run of release 2.0: ``make signoff`` from a fresh clone with an empty build folder (1 h 54 min), the base to GDS (clock-tree database bit for bit R22's, route stage on the recorded checksum, with the round for slow clock leaves), timing rounds (no cell changed), own checks, views, record and release runs of both configurations (both SIGNOFF PASS); every own check passed but ``make clock-spread-r2_0`` (1.523 to 2.229 ns); two repeats of the route stage under other variations; the final report's IR figure traced to the platform's layer resistances
     - +0.466 (128 MHz, sign-off); +0.153 at 7.5 ns (133.3 MHz)
     - 0
     - +0.051 (fast corner, both)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 0.951 (sign-off)
     - r23_release_run.rst
   * - R24
     - ``08afb9c`` with the trial options
     - Trial of a clock tree that estimates its wires round the SRAMs (``CTREE_DETOURS=1``), from R23's placed database: tree and route stage; routed ``core_clk`` 1.583 to 2.222 ns with 6,312 of 6,491 registers within 0.35 ns, the route stage out of rounds on one SRAM input's antenna (r1); with the margin diode beside the SRAM pin (``R2_0_DIODE_AT_PIN=1``) the antenna passed and the setup round crashed in ``repair_design`` (r2). Without the options the tree is R23's bit for bit
     - +0.304 (flow, r1)
     - 0
     - -0.056 (flow, r1, not repaired)
     - 0
     - 0 (router)
     -
     - r24_clock_detour_trial.rst
   * - R25
     - ``c769b96``, ``97321f7``
     - Release 2.0.1's build: R24's tree by default, the route stage's balance of ``core_clk`` on each round's extraction, driver sizing for slew, hold last; nine rounds (taken up again at round 6 after a stop); ``core_clk`` 1.648 to 1.889 ns, every own check passed, SIGNOFF PASS on both revisions at ``--record`` and ``--release``; a repeat under padding and no address randomization gave the same routed checksum
     - +0.327 (sign-off; +0.090 at 7.5 ns)
     - 0
     - +0.034 (fast corner, both)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 0.953 (sign-off)
     - r25_clock_balance.rst
   * - R26
     - ``3c51ec7``
     - Release run of release 2.0.1: ``make signoff`` in a fresh clone first in a working period, 17:25 to 22:04 on a shared machine; the route stage ended on the recorded checksum, every own check passed (``core_clk`` 1.648 to 1.889 ns), SIGNOFF PASS on both revisions at ``--release``
     - +0.327 (sign-off; +0.090 at 7.5 ns)
     - 0
     - +0.034 (fast corner, both)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 0.953 (sign-off)
     - r26_release_run.rst
   * - R27
     - ``85c77cd``, ``bf05829``, ``6e76925``
     - Release 2.1's first build (floor that never falls, crossings at 5 ns): the tree script ran out of memory at a height where no two nodes fitted a load, then put its top far from the root; both mended; tree trials B to F; the route stage's balance left ``core_clk`` at 1.718 to 2.319 ns at round 10, so the latency targets are missed; not signed off
     - +0.292 (flow, round 10 start)
     - 0
     - -0.092 (flow, round 10 start, before repair)
     - 0
     - not run
     -
     - r27_release_2_1_build.rst
   * - R28
     - ``9d5889a``, ``ed35084``
     - Release 2.1's build with the balance that ends: R27's rounds traced to resized leaf buffers legalized up to 937 um away; size steps need room in the row and may not make the parent's registers later, and a round that leaves the latencies worse is undone and ends the balance; a trial on R27's rounds and the build from a fresh clone gave the same routed checksum; ``core_clk`` 1.692 to 1.955 ns; SIGNOFF PASS on both revisions at ``--record`` and ``--release``; the views check's bad input stopped on a Makefile variable lost in ``51db350``, mended in ``8db4768``
     - +0.221 (sign-off; +0.214 at 7.5 ns)
     - 0
     - +0.032 (fast corner, both)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 0.956 (sign-off)
     - r28_release_2_1_build.rst
   * - R29
     - ``ed35084``, ``8db4768``
     - Release run of release 2.1: ``make signoff`` in a fresh clone first in a working period, 14:41 to 19:18, brought to ``8db4768`` during the route stage; databases up to the clock tree bit for bit R28's, the route stage on the recorded checksum, every own check passed (``core_clk`` 1.692 to 1.955 ns, crossings +1.169 ns against 5 ns), SIGNOFF PASS on both revisions at ``--release``
     - +0.221 (sign-off; +0.214 at 7.5 ns)
     - 0
     - +0.032 (fast corner, both)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 0.956 (sign-off)
     - r29_release_run.rst
   * - R30
     - ``d31c8ba``
     - Release run of release 2.1.1 (release 2.1's design with ``scan_ports_tb``, which catches the scan output mutant): ``make signoff`` in a fresh clone first in a working period, 01:25 to 04:30; the route stage on the recorded checksum, every own check and unit testbench passed, SIGNOFF PASS on both revisions at ``--release``, every figure R29's
     - +0.221 (sign-off; +0.214 at 7.5 ns)
     - 0
     - +0.032 (fast corner, both)
     - 0
     - 0 (router check and DRC decks, both revisions)
     - 0.956 (sign-off)
     - r30_release_run.rst
