R09: the base closed at 128 MHz
================================

R09 takes the frozen RTL (commit ``1ad75c1``) through the flow of commit ``aa43829`` at 8 threads. It is R08 with the head's repair rounds after routing (``flow/route_eco.tcl``): each round's extraction runs in an OpenROAD process of its own on a written copy of the database, hold is repaired on that extraction, and clock leaves are split in the first round only. Synthesis, floorplan, placement and the clock tree have the same inputs as R08 (equal checksums of every input file), so their results were taken over from R08 and the run started at global routing.

.. image:: r09/routed.png
   :width: 600

The picture is the routed database with its fill cells (``make routed-picture``).

Flow figures
------------

Global routing ended as in R08: no overflow, -0.09 ns of setup and +0.05 ns of hold on the estimates. The first detailed route took 1,660 s and one antenna round inserted 9 diodes. The repair rounds took 3,984 s in all (R08: 5,315 s), and the whole route stage 1 h 45 min.

.. list-table::
   :header-rows: 1

   * - Step (the flow's own extraction, as sign-off extracts)
     - R08 setup / hold (ns)
     - R09 setup / hold (ns)
     - R09 slew / cap misses
   * - detailed route, before repair
     - -0.005 / -0.036
     - -0.005 / -0.036
     - 463 / 0
   * - after repair round 1
     - +0.252 / -0.121
     - +0.277 / -0.037
     - 0 / 0
   * - after repair round 2
     - +0.170 / -0.247
     - +0.040 / +0.003
     - 0 / 0

Round 1 inserted 410 buffers in 318 nets for slew and capacitance, split 25 clock leaves, and repaired hold on its own extraction (93 endpoints at -0.087 ns, 522 cells added in the round). Its incremental route took 909 s and two antenna rounds 1,149 s and 673 s. Round 2 added 2 buffers for slew and 13 hold buffers (76 endpoints), and its route took 635 s. When hold is repaired, the nets that ``repair_design`` changed after the extraction carry stale parasitics (1,001 STA-1651 warnings in round 1), so the next round's extraction decides.

``make wires-check`` on the final database::

          60618 nets with wires, 93038 patch shapes
    PASS  runs a new routing session reads as non-orthogonal: 0 on 0 nets

Sign-off
--------

``signoff run signoff/dsc.toml -D variant=base -j 7 --record`` on R09's database::

    PASS  slack        36 of 36 items passed, 232 s
    PASS  routing      6 of 6 items passed, 644 s
    ...
    SIGNOFF PASS dsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - R08
     - R09
   * - setup, slow corner
     - +0.170 ns
     - +0.040 ns (``sched.g_family[1].lookup.word[3]`` to ``window_b.bank_address[13]``)
   * - hold, slow / typical / fast
     - -0.223 / -0.146 / -0.128 ns
     - +0.121 / +0.055 / +0.003 ns (``map_b.r_int[2]`` to the scan input of ``interp_a.side_q[3]``)
   * - shift mode, hold at the fast corner
     - missed
     - +0.003 ns
   * - router check
     - 8,368 + 1,038 + 392 minimum-area, 10 spacing
     - 0
   * - DRC (main, back-end and well decks)
     - 4 M2.b
     - 0 markers
   * - LVS
     - clean
     - clean (359,464 instances, 61,566 nets, 190 ports)
   * - clock-pin slew, typical
     - 101.6 ps
     - 117.6 ps (0 of 7,096 pins over 150 ps)
   * - static IR drop, VDD / VSS
     - 0.15% / 0.17%
     - 0.15% / 0.17%
   * - power, workload at the typical corner
     - 103.7 mW
     - 103.4 mW
   * - cell area
     - 1.039 mm2
     - 1.040 mm2

The kit's extra DRC rule groups were not run (``[decks] extra_rules = false``, as for a release of a block of over 10,000 cells), and sign-off did not check density. The SRAMs are black boxes to DRC and LVS. Hold at the fast corner has 3 ps to spare, and the ECO rounds keep the same hold margin of 0.05 ns in their repair.

The scan flush, the feed points, the floorplan check and their bad inputs were run on R09's results as listed in the README.
