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

Build at c769b96
----------------

Pending.
