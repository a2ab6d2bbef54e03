R22: release 2.0 built, its timing rounds, checks and sign-off
==============================================================

R22 is the first build of release 2.0 (Ilmenite-DSC specification, section Physical design of release 2.0) from a clean checkout, as the release run will make it, and its judgement by sign-off and the project's own checks. It is a trial: it shows where release 2.0 stands before its release run, which is still to come.

.. image:: r22/routed.png
   :width: 600

The picture is release 2.0's 133.3 MHz revision as R22 built it: the window sandwiches in the north-east, the keep-out in the south-west, and the decaps (blue) in the free rows outside the sandwiches.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Where, commit
     - From
     - To
   * - Synthesis, floorplan, placement, clock tree
     - a fresh clone of ``2b32264`` with an empty build folder, ``make signoff NUM_CORES=8``
     - 14:36
     - 14:49
   * - Route stage
     - run f1 of R21, on this clock-tree database, with the route stage of ``2b32264`` at 8 threads
     - 14:49
     - 15:41
   * - Final report and GDS, timing rounds 1 and 2
     - the main checkout at ``4c52899``, ``make r2_0-final r2_0-eco``, from f1's routed database
     - 15:47
     - 16:15
   * - Own checks and views, then ``signoff run --record`` and ``--release`` on both configurations side by side at 7 threads
     - the same, ``make signoff NUM_CORES=8``
     - 16:15
     - 17:12

The clone's own route stage ran beside f1 and reached the same figures at every round, but its last round stopped on a top-level ``return`` after writing its database, which make took for a failure, and make then started the stage again. Commit ``4c52899`` mends that and the clean test's units. The rest of the run therefore took f1's routed database, whose route stage is the clone's (same clock-tree database, same flow and thread count, and R21 shows that this stage gives one result under the variations tried). The other stages' databases are the clone's, copied into the main build.

Figures
-------

The route stage's rounds on the extraction (from the round logs)::

    round 1 start: setup 0.483, hold -0.006, slew 0, capacitance 0, antenna nets 5, over the margin 17
    round 2 start: setup 0.480, hold -0.006, slew 0, capacitance 0, antenna nets 0, over the margin 0
    round 3 start: setup 0.480, hold 0.053, slew 0, capacitance 0, antenna nets 1, over the margin 1
    round 4 start: setup 0.480, hold 0.053, slew 0, capacitance 0, antenna nets 0, over the margin 0

Round 1 put 17 diodes beside the gates over 0.9 of the antenna limit (farthest 19.1 um from its gate), round 2 repaired hold with 12 cells (one placed 115.9 um from where the resizer put it, next to the window channel), and round 3 one more diode. The timing rounds then read the base at 7.5 ns::

    == base at 7.5 ns
    worst slack max 0.167
    worst slack min 0.053
    sizing moves 0, endpoints left 0, worst setup 0.167 ns, TNS 0.000 ns, worst hold 0.053 ns
    cells added 0, removed 0, resized 0, moved 0

Round 2 found no hold endpoint under 0.02 ns. Both rounds routed nothing and placed their fill again, and sign-off counts 0 cells changed and 0 nets routed again.

Sign-off at ``--record`` (``signoff run`` 1.6d, both configurations side by side at 7 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 MHz (``dsc_r2_0``)
     - 133.3 MHz (``dsc_eco_r2_0``)
     - Release 1.1, R20 (128 MHz)
   * - Verdict
     - SIGNOFF FAIL, 28 passed, ``clocks`` failed
     - SIGNOFF FAIL, 29 passed, ``clocks`` failed
     - SIGNOFF PASS
   * - Setup, slow corner
     - +0.480 ns
     - +0.167 ns at 7.5 ns
     - +0.278 ns
   * - Hold, slow / typical / fast
     - +0.144 / +0.087 / +0.053 ns
     - the same
     - +0.182 / +0.104 / +0.041 ns
   * - Clock-pin slew, typical
     - 155.0 ps (2 of 7,099 pins over 150)
     - the same
     - 115.6 ps
   * - ``core_clk`` skew
     - 0.803 ns
     - the same
     - 0.703 ns
   * - Power on the workload (clock network)
     - 77.5 mW (19.0 mW)
     - 77.5 mW (19.0 mW)
     - 103.4 mW (44.3 mW)
   * - Static IR drop
     - 0.09%
     - 0.09%
     - 0.17%
   * - Placed cells, logic cells
     - 58,323, 43,949
     - the same
     - 61,577, 43,949

The failing items::

    FAIL  clocks       14 of 16 items passed, 314 s
          fail slew/func/typ_1p20V_25C: 154.96 ps (at most 150), window_b.tap_word[78]$_DFF_P_/CLK; 2 of 7099 pins over
          fail slew/shift/typ_1p20V_25C: 154.96 ps (at most 150), window_b.tap_word[78]$_DFF_P_/CLK; 2 of 7099 pins over

DRC, LVS, routing, antennas, IR drop, equivalence and gate-level simulation passed on both revisions, with the decaps placed before detailed routing. At ``--release`` both configurations gave the same verdicts, with 29 and 30 checks passed and ``clocks`` failed on the same two pins.

The own checks (``make signoff``'s list) all passed but ``make clock-spread-r2_0``: the floorplan check on the placed database with the spares, both bad floorplan settings and the spare cases, the four-state check and its bad input, the scan trace and flush of both revisions (45 spare flops left out) and its seven bad copies, the feed points (unchanged), the routed wires, the views of both revisions against the pin file (0 failures) and the swapped pin file (fails), the frozen-layout check of both timing rounds (45,837 decaps and 720 spare cells held) and its decap cases, the clock-power check's bad input, the antenna margin on both revisions (largest 0.891 of the limit) and its bad inputs, and the route stage's checksum against ``runs/r2_0_route.sha256``. ``make clock-power-check`` and ``make eco-check-r2_0`` ran after the sign-off runs: the cell changes of the timing rounds are 0 of 58,323 cells (0.00%, at most 4%), and the clock network's power is 18.974 mW of 77.491 mW on both revisions, against 44.263 and 44.265 mW of 103.4 mW for release 1.1 (R20), so both pass.

``make clock-spread-r2_0`` on the routed base::

    core_clk registers: 6491, latency 1.523 to 2.326 ns, mean 1.739 ns
    core_clk SRAM clock pins: 16, latency 1.286 to 1.457 ns
    gates  buffers  registers  min_ns  max_ns
        1        8       3570   1.545   1.867
        0        9       2921   1.523   2.326
    clock nets: 1242, clock-tree cells: 1187 (clock gates aside: 53)

The tree's own stage log read 1.592 to 1.876 ns on the placement estimate. The latest registers are in window B's channel, and their clock path shows why (slow corner, routed)::

       Cap     Slew    Delay     Time   Description
     0.438    0.135    0.176    0.882 ^ ctree_core_clk_h6_475/X (sg13g2_buf_16)
     0.240    0.118    0.436    1.318 ^ ctree_core_clk_h5_469/X (sg13g2_buf_16)
     ...
     0.216    0.182    0.404    2.429 ^ ctree_core_clk_h1_106/X (sg13g2_buf_8)
              0.223    0.069    2.498 ^ window_b.tap_word[78]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The tree allowed 0.22 pF on a ``sg13g2_buf_16`` net and 0.11 pF on a leaf, from a star estimate of the wires. Routed round and over the SRAMs, the net into this branch carries 0.44 pF and its leaf 0.22 pF, so the branch is late and the leaf's slew is over the limit.


What failed or went unchecked
-----------------------------

- Release 2.0 is not signed off: ``clocks`` fails on both revisions (pending rows ``dsc_r2_0:clocks`` and ``dsc_eco_r2_0:clocks``).
- ``make clock-spread-r2_0`` fails both targets (pending row ``r2_0_clock_spread``).
- The run was put together from a clean clone through the clock tree and R21's f1 for the route stage, since the clone's own route stage stopped on the script error described above; it is not a release run.
- Commit ``8508b9b`` adds a last repair round for slow clock leaves. On R22's routed base that round, run as round 5 on round 4's database and checked by round 6, sized two leaves from ``sg13g2_buf_8`` to ``sg13g2_buf_16`` (``ctree_core_clk_h1_106`` and ``ctree_core_clk_gate_33_h1_39``) and routed their nets again. Round 6 found the block clean (setup +0.466 ns, hold +0.051 ns, no slow leaf). That database, taken to a final report and GDS as variant ``r2_0_fix``, passed every item of sign-off's clock check (worst clock-pin slew 97.3 ps, skew 0.706 ns) but the one that asks for the pending row of R22's failure to be removed, which is now gone. Only the clock check ran on it, and ``make clock-spread`` read 1.523 to 2.229 ns. The rest of the flow and sign-off have not run on it. Its route-stage DEF has the checksum now recorded in ``runs/r2_0_route.sha256`` (R21).
- The ORFS final report's own IR analysis, with its own supply points, reads 3.2% on VDD and 3.8% on VSS for R22 against 1.1% and 1.3% for release 1.0's base, at a spot of plain logic south of window B. Sign-off, with the chip's feed points, reads 0.09%. The difference was not traced.
- ``flow/ci_checks.tcl`` now leaves the spare flops out of ``check_setup``'s unclocked pins by name. ``make ci-checks-bad`` (in ``make ci`` since the commit after this record's) shows that a functional register with its clock pin open still fails them (``interp_a.amplitude[0]``, 7 failures).
- The first CI trial (``8508b9b``) failed in the CI checks on the spares, which ``1b71efe`` mends. ``.ci/run`` with only PATH and an empty HOME, on a fresh clone of ``1b71efe``, then passed in 760 s (12 min 40 s), release 2.0's flow through global placement included, and on ``5738660``, which adds ``make ci-checks-bad``, in 793 s.
