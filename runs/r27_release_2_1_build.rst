R27: first build of release 2.1
===============================

R27 is the first implementation of release 2.1's RTL (the plane floor that never falls) and constraints (the crossing paths bounded to 5 ns), with release 2.0.1's flow, in a clone of the main checkout (``/work/b27``) with a build folder of its own, at 8 threads (nice 5) beside the release run R26. It did not reach sign-off in this working period: the clock tree had to be mended twice, and the route stage's balance did not bring ``core_clk`` within its targets. A trial tree (F below) was built to the route stage beside it.

.. image:: r27/routed.png
   :width: 600

The picture is the routed base after round 9 of the route stage (``flow/layout_png.tcl`` on ``5_2_route_round9.odb``): the SRAM rows span the east of the die, between the tree's two east corner subtrees.

Function
--------

The new ``ring_edges`` volume (2 x 1 x 18 at (-28780, -46, 116), family A at RANGE_RECIP 0xFFFF with m = 28775, D 4, k 1) was played on release 1.1's RTL (``make rtl-r1_1`` at ``3c51ec7``, built with the bench as ``tb/run_bench.sh`` builds it) and on the RTL of ``85c77cd``::

    release 1.1: BENCH FAIL watchdog: no progress for 50000 core cycles (job 5 of 6, voxel 14)
    85c77cd:     BENCH INFO 6 jobs, 7844 voxels checked, 0 core resets, 0 fabric resets
                 BENCH PASS

On ``85c77cd`` sign-off's design and bench checks passed (16 of 16 runs), and its lock, design, bench, coverage and mutant checks passed (mutants 93.3% and 90%; the four survivors are the ring's bound slot through a clear and the crossing reset synchronizer's first stage, which ``make survivors`` catches). The regenerated case files differ from the committed ones only in the new volume.

Clock tree
----------

The tree script (``flow/r2_0/clock_tree.tcl``) met two faults on the new netlist's placement, which differs from R25's from the floorplan on:

.. list-table::
   :header-rows: 1

   * - Commit
     - Tree
     - ``core_clk`` after the tree (slow corner, placement parasitics)
   * - ``85c77cd``
     - The tree process grew to 45 GB and was killed by the kernel after 22 minutes (18:13). At some height no two nodes fitted one buffer's load with the wires estimated round the SRAMs, so the load split left every node alone and each height added a buffer to every node without end.
     - none
   * - ``bf05829``
     - Such a height is grouped by count alone (here height 9, three nodes), and a tree with no single top node after 16 heights stops with an error. The top buffer stood at the centre of its three far children, 1,774 um of wire from the root, and reached them at 1.43 to 1.47 ns (R25's tree: 1.03 to 1.05 ns).
     - 1.725 to 2.330 ns, mean 2.105 (stopped at global routing)
   * - ``6e76925``
     - The top buffer goes to the median of the root and its children.
     - 1.623 to 2.027 ns, mean 1.836 (R25: 1.651 to 2.036, mean 1.876)

Trials on the placed database of ``bf05829``, each a copy of the tree script run in a flow variant of its own under the build cache at 3 threads, outside the build:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against ``bf05829``
     - ``core_clk`` after the tree
   * - B
     - load limit above the leaves 0.26 pF in place of 0.22
     - 1.656 to 2.241 ns, mean 2.073
   * - C
     - a group of two is never split by load
     - 1.700 to 2.238 ns, mean 2.041
   * - D
     - C and the median top
     - 1.624 to 2.091 ns, mean 1.904
   * - E
     - the median top (committed as ``6e76925``)
     - 1.623 to 2.027 ns, mean 1.836
   * - F
     - E, and each chain of buffers that drive one buffer alone spread evenly along the wire from the chain's parent to its last child (now ``CTREE_CHAIN_SPREAD=1``, ``906aaf1``, off by default)
     - 1.476 to 1.959 ns, mean 1.767

Route stage of ``6e76925``
--------------------------

The tree's east part reaches its two corner subtrees through chains of buffers that each drive one buffer and stand on one spot (F's subject), so the whole wire from the top buffer to them (976 and 1,716 um) hangs on the top buffer. Routed, that part was late (lines from ``5_2_route_round*.log``; latency as the round measures it, with the clock port's driving cell, about 0.05 ns over ``make clock-spread-r2_0``)::

    round 1 clock latency: 1.607 to 2.347 ns, spread 0.741 ns, balance needed
    round 1 start: setup 0.241, hold 0.021, slew 0, capacitance 0, antenna nets 6, over the margin 19, slow clock leaves 1
    round 2: 37 subtrees moved, 3 pad buffers         -> round 3: 1.453 to 2.013 ns, spread 0.560
    round 3: 7 subtrees moved, 1 pad buffer           -> round 4: 1.646 to 2.042 ns, spread 0.396
    round 4: 10 subtrees moved, 1 pad buffer          -> round 5: 1.728 to 1.990 ns, spread 0.262
    round 5: antennas (1 net)                         -> round 6: 1.746 to 2.009 ns, spread 0.263
    round 6: 20 subtrees moved                        -> round 7: 1.717 to 2.021 ns, spread 0.305
    round 7: 18 subtrees moved, 18 buffers sized      -> round 8: 1.717 to 2.293 ns, spread 0.577
    round 8: 9 subtrees moved, 4 buffers sized        -> round 9: 1.718 to 2.294 ns, spread 0.576
    round 9: 5 subtrees moved                         -> round 10: 1.718 to 2.319 ns, spread 0.602

At round 5 the latencies were within both targets at the round's measure, but the window of the balance (0.24 ns, latest 1.95 ns) was not, so it went on. Round 7's moves and sizing made the latest register 0.27 ns later (the ``gate_32`` subtree, 2.293 ns), and no later round brought it back; the cause is not traced. Rounds 10 to 12 repair hold only, so this build cannot meet the latency targets. Setup stayed at +0.196 to +0.292 ns and hold at -0.147 to +0.022 ns before repair through the rounds (flow figures). The 5 ns crossing bound is in the flow's SDC from synthesis on, and the detailed placement had no setup miss (``report_wns`` 0.00); the crossing paths' own slack after routing was not read. The stage had reached round 10 when this record was written (22:10), at 15 to 32 minutes a round under the shared machine.

Trial F at the route stage
--------------------------

F's tree (``6e76925`` with the chain spread applied in a clone, 6 threads, nice 10) was started from R27's placement at 21:56, to read its latencies after routing. Its tree database is bit for bit trial F's (1.476 to 1.959 ns after the tree, 11 chain buffers spread). ``906aaf1`` puts the spread into the tree script as the option ``CTREE_CHAIN_SPREAD`` (off by default). On R27's placed database, the script of ``906aaf1`` gave, at 2 threads, R27's tree bit for bit without the option and trial F's tree bit for bit with it (same SHA-256 of ``4_1_cts.odb``).

Routed (global routing from 21:58, detailed routing to 22:50, under the shared machine), F's tree read at round 1::

    round 1 clock latency: 1.554 to 2.226 ns, spread 0.672 ns, balance needed
    round 1 start: setup 0.096, hold -0.054, slew 0, capacitance 0, antenna nets 3, over the margin 16, slow clock leaves 1

against R27's 1.607 to 2.347 ns (spread 0.741 ns) and setup +0.241 ns. The spread fell by 0.07 ns and the latest register by 0.12 ns, far less than the tree's estimate promised (largest 1.959 ns after the tree, 0.27 ns under the routed figure), and setup lost 0.145 ns. The trial was stopped after round 1 at the end of the working period. So the chain spread alone does not bring release 2.1 within the targets: the estimate after the tree reads the long clock wires too fast, and the route stage's balance has to do the rest.

Open
----

- Release 2.1 has no build that meets the ``core_clk`` latency targets, so its release run cannot start yet (pending row ``r2_0_clock_spread``).
- ``runs/r2_0_route.sha256`` still holds release 2.0.1's checksum, so ``make route-repeat-check`` fails on any release 2.1 build until one is recorded.
- The tree faults show that the tree script and the balance were tuned on one placement (R22 to R25). The balance can pull a subtree earlier only to a net within 250 um, and it has no step that takes back a round that made the latest register later.
