R24: trial of a clock tree that estimates its wires round the SRAMs
===================================================================

R24 is a trial after the release run R23, at commit ``08afb9c`` with the working changes named below, on R23's placed database. It asks whether release 2.0's clock tree misses its latency targets (pending row ``r2_0_clock_spread``) because it sizes its groups on wires drawn straight across the SRAMs. Nothing of it is released: release 2.0 stays as R23 built it.

Why
---

R23's analysis (run record R23, section Own checks) found that routed tree nets carry 0.28 to 6 times the wire capacitance of the tree's star estimate. The 20 nets with over 1.5 times are nearly all upper nets with two to four children that lie on both sides of an SRAM row. ``ctree_core_clk_h5_469_net``, for example, joins a buffer south of window B's south-west SRAM at (1055, 464) um with the SRAM tap in window B's channel at (1068, 646) um: 206 um of half-perimeter, but the router goes round the SRAM through the gap between the two SRAM columns, and the net's routed capacitance equals 988 um of wire. The median net is routed at 1.11 times its half-perimeter.

Change
------

``flow/r2_0/clock_tree.tcl`` gains an option, ``CTREE_DETOURS=1``: the length of each wire in a group's load estimate becomes the Manhattan distance plus the way round any SRAM that lies across the box of its two ends from one side to the other (twice the distance to the SRAM's nearer end; SRAMs in one column share the detour). A group whose estimate then passes the height's load limit is split, as before. Without the option the script builds release 2.0's tree: ``scripts/cts_trial.sh`` with ``DETOURS=0`` on R23's placed database gave R23's ``4_cts.odb`` and ``4_cts.sdc`` bit for bit (SHA-256 ``feaff614...`` and ``a429e67d...``), from the trial worktree and again from the main checkout.

Trial t1
--------

``scripts/cts_trial.sh`` with ``DETOURS=1`` on R23's placed database (8 threads):

.. list-table::
   :header-rows: 1

   * - Figure (``core_clk``, slow corner)
     - Release 2.0 (R23)
     - t1
   * - Tree cells, height
     - 1,098, 9 (clock-tree stage log)
     - 1,118, 10
   * - Latency on the placement estimate
     - 1.592 to 1.876 ns
     - 1.651 to 2.036 ns
   * - Latency on the global route's estimate (R23's probe)
     - 1.690 to 2.751 ns
     - 1.841 to 2.509 ns
   * - Latency routed (route stage's last database and extraction)
     - 1.523 to 2.229 ns (mean 1.735)
     - 1.583 to 2.222 ns (mean 1.778), run r1, without the round for slow leaves

The extra level comes from the split groups at the top of the tree. Routed (r1, ``scripts/route_repeat.sh`` on t1's database, 8 threads), the registers fall in 50 ps bins from 1.55 ns to 2.20 ns as 61, 200, 829, 936, 1915, 1769, 602, 39, 53, 7, 24, 35, 20 and 1: 6,312 of 6,491 within 1.55 to 1.90 ns, where R23 has 4,889 in the same window and no more in any other 0.35 ns window of its bins. The late tail (179 registers after 1.90 ns) is window B's ``tap_word`` registers behind the two leaves that the route stage's round for slow leaves sizes up, and that round did not run in r1:

::

    round 1 start: setup 0.304, hold -0.056, slew 1, capacitance 0, antenna nets 6, over the margin 18, slow clock leaves 2
    round 2 start: setup 0.304, hold -0.056, slew 1, capacitance 0, antenna nets 1, over the margin 1, slow clock leaves 2
    ...
    round 5 start: setup 0.304, hold -0.056, slew 1, capacitance 0, antenna nets 1, over the margin 1, slow clock leaves 2
    round result: misses left, no round left

From round 2 on, each antenna round added a diode for one SRAM input, ``window_b.g_bank[3].sram.bank/A_DIN[10]`` at 1.04 to 1.06 of the limit, and the next round found it again. The route stage puts a margin diode at its gate's cell origin (``flow/r2_0/route_repair.tcl``), which for an SRAM is the macro's corner, hundreds of microns from the pin. R23's rounds also gave SRAM inputs margin diodes there, and those nets passed after rerouting, so this did not show before. The trial option ``R2_0_DIODE_AT_PIN=1`` places the diode beside the pin instead, for SRAM pins only; without it the code takes release 2.0's path. With both files as committed and neither option set, ``scripts/route_repeat.sh`` routed R22's clock-tree database (run g3, no padding, address randomization on, 8 threads alone, 22:35 to 23:32) through R23's five rounds to the recorded checksum ``559096a2...e8d5``, so release 2.0 still rebuilds from this checkout.

Trial r2
--------

Run r2 routed t1's database again with ``R2_0_DIODE_AT_PIN=1`` (``scripts/route_repeat.sh``, 8 threads). Round 1 repaired the same 18 margin pins, and round 2 found no antenna net and no pin over the margin, so the diode beside the pin mended the SRAM input that r1 could not. Round 2 then turned to the one slew miss, and its process stopped on a segmentation fault inside ``repair_design``::

    round 2 start: setup 0.304, hold -0.056, slew 1, capacitance 0, antenna nets 0, over the margin 0, slow clock leaves 2
    [INFO RSZ-0098] No setup violations found
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)

The route stage's setup round runs ``repair_design`` in a process that loaded a routed database and has no global route in memory, and the resizer's buffering by global route then reads routing data that is not there. No release 2.0 build has reached that branch: R21, R22 and R23 never had a slew or capacitance miss in a round. It is a latent fault of the route stage, not of the trial's tree, and it is not mended here. r2 therefore gave no routed latencies.

CI
--

``.ci/run``, with only ``PATH`` and an empty ``HOME`` set, on a fresh clone of ``3f2b6a0`` (the trial options committed, off) passed in 901 s.

What failed or went unchecked
-----------------------------

- The trial does not meet the targets: spread at most 0.30 ns and latency at most 2.0 ns.
- Only the clock latencies and the route stage's own figures were read; no final report, sign-off run or timing round ran on the trial databases.
- The round for slow leaves never ran on the trial tree (r1 ran out of rounds on the SRAM input's antenna, r2 stopped on the crash), so the late tail's size after it is not known.
- The route stage's setup round crashes in ``repair_design`` when a round has a slew or capacitance miss (r2). Release 2.0's own builds did not reach that branch.
