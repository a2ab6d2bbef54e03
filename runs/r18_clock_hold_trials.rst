R18: functional round with the clock wires held (trials)
=========================================================

R18 tried to close the one own check that release 1.1 misses (R16, R17): the functional round's router moved segments of 12 and 11 clock nets near the new cells. The trials ran the functional round with the hold on R16's starts in the main build (release 1.0's base and last timing round, the same files as R17's, byte for byte), beside the release run R17 and niced below it (the last trial's end and its sign-off came after it), at 3 or 4 threads each. They are trials, not a release: the thread count differs from ``make signoff``'s 7, the runs shared the machine, and release 1.1 (commit ``4d92403``) does not contain the change.

The change
----------

Before each routing of the round, every clock net that keeps its wire is encoded again with wire type FIXED, which the detailed router reads as a fixed net that it neither rips up nor writes back; after the routing the wires go back to ROUTED. Each new encoding must give the old wire's opcodes and data index by index. ``make clock-hold-check`` runs these procedures on bad inputs. The steps below were added as the trials found the need (Ilmenite-DSC specification, section Functional ECO of release 1.1).

What the trials found
---------------------

First trial (hold only, 6 threads, 128 MHz revision): the first detailed route went from 485 violations to 17 in four iterations and then stayed at 16 Metal2 shorts through iteration 21, when it was stopped. A route of four iterations written out for reading (``-droute_end_iter 4``) named them: each short was between a held clock wire and a pin of a new cell that the legalizer had put under it, for example::

    violation type: Short
        srcs: net:fmt_net_10 net:delaynet_22_core_clk
        bbox = (1966.4600, 194.8400) - (1966.6600, 195.8200) on Layer Metal2

The clock wire ran on Metal2 over the cell's input pin ``A2`` of ``fmt_cell_29`` (``sg13g2_o21ai_1``), so every via from the pin landed on it. With the wire held the router cannot move it, as it did in R16. All 8 cells in the report had a signal pin under a clock net's Metal2 shape, and a test with a margin of Metal2 spacing found one more. The round now moves each changed cell with such a pin to the nearest free site whose pins are clear; on both revisions this moved 9 cells by 0.48 to 2.88 um in their rows, and the first detailed route then ended with 0 violations after three iterations.

Second trial (3 threads each, both revisions): the 133.3 MHz round stopped at its own check after the first antenna repair (``held clock net clknet_leaf_19_cordic_a.clk lost its wire during routing``): the global router's incremental update had destroyed the wire of a leaf net next to which two antenna diodes went. The round now keeps the encoder calls of each held wire and rebuilds any held wire that is gone or differs after a global route (one net in each round of the third trial, ``clknet_leaf_19_cordic_a.clk`` and then ``clknet_leaf_458_core_clk_regs``).

Third trial (3 threads each, both revisions): both rounds ran through and passed the frozen-layout check with 0 of 2,094 clock wires changed (R16: 12 and 11)::

    3 clock tree: PASS, 2785 clock-tree cells and 2097 clock nets compared, 0 leaf buffer changes and 3 new sinks allowed
    4 clock wires: PASS, 2094 clock nets compared (2091 routed), 3 nets of resized leaf buffers or with new sinks left out
    frozen layout check: 0 failures

The 128 MHz round ended at setup +0.162 ns and hold +0.190 / +0.104 / +0.033 ns, the 133.3 MHz round at +0.011 ns at 7.5 ns and hold +0.183 / +0.104 / +0.042 ns (flow's extraction). ``signoff run`` of the 133.3 MHz round (3 threads, not a release run) failed on routing and LVS with one short::

    FAIL  routing      4 of 6 items passed, 1138 s
            fail rules/Short/Metal2: 2 in .../routing/violations.txt: clknet_leaf_157_core_clk_regs and net13062 at 179.040 907.200 um, clknet_leaf_157_core_clk_regs and net13062 at 179.040 910.140 um
    FAIL  lvs          9 of 10 items passed, 561 s
            fail shorts: 1 shorts: net13062 [hold13071/X (127.44, 886.41)] with clknet_leaf_157_core_clk_regs [clkbuf_leaf_157_core_clk_regs/X (171.12, 901.53)]
    SIGNOFF FAIL dsc_eco_r1_1 (not signed off): 29 passed; failed: routing, lvs; not applicable: rebuilt, levels, faults

``net13062`` feeds the new cell ``fmt_cell_93``, which the round had sized from ``sg13g2_nor2_1`` to ``_2``; its input ``A`` then lay under the held Metal2 wire of ``clknet_leaf_157_core_clk_regs``, and the round's log said ``left under a clock wire: fmt_cell_93`` (and ``fmt_cell_127``) at every routing after the sizing. The router wired the input onto the held wire and reported 0 violations, so a held wire is not checked against the nets routed beside it. The site search had missed: it kept one piece of each row at a given height, and beside the macros the rows come in several pieces, so near ``fmt_cell_93`` it had no candidate at all. The search now takes every piece of each row, reaches 60 sites and four rows, and if a cell still finds no site it leaves the clock nets over its pins unheld, so the router may move them and the frozen-layout check names them. On this trial's final database the new search placed both cells, 0.96 um along the row and one row down.

Fourth trial (4 threads each, both revisions, the procedures of commit ``856d991``):

- 133.3 MHz revision: all 12 cells that needed it were moved (the 9 above, ``fmt_cell_93`` and ``fmt_cell_127`` after the sizing, and ``fmt_cell_123`` again after the sizing, two rows up). Setup repair then resized ``fanout7567`` from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` (and ``fanout7563`` from ``_1`` to ``_8``) for ``out.no_credit``, where R16 and R17 resized ``_078194_``; the legalizer moved the wide buffer by 18.6 um, and no free site near it kept its pins clear, so the leaf net ``clknet_1_1__leaf_command.g_descriptor[3].gate.gclk`` was left unheld. The frozen-layout check then finds that one net changed (R16 and R17: 11)::

      FAIL  clock wires changed: 1 of 2094 (clknet_1_1__leaf_command.g_descriptor\[3\].gate.gclk)
      frozen layout check: 1 failures

  The round ended at setup -0.007 ns at 7.5 ns on ``out.no_credit`` by the flow's extraction (the repair had predicted +0.009 ns before routing), hold +0.183 / +0.104 / +0.042 ns, in 62.2 min. ``signoff run`` of it (10 threads, with the base trial's round beside it at 4; not a release run) failed::

      FAIL  parasitics   0 of 3 items passed, 124 s
              fail slow_1p08V_125C: 1 of 60679 loaded nets have no or partial parasitics (unrouted or open?): clknet_1_1__leaf_command.g_descriptor\[3\].gate.gclk
      FAIL  slack        56 of 57 items passed, 133 s
              fail setup/func_7p5/slow_1p08V_125C: -0.006978 ns (at least 0), sched.g_family[0].lookup.word[6]$_DFF_P_/Q to out.no_credit$_DFF_PN0_/D; 1 of 14665 endpoints miss, by 0.006978 ns in all
      FAIL  routing      5 of 6 items passed, 313 s
              fail opens: 1 of 60682 signal nets open: clknet_1_1__leaf_command.g_descriptor[3].gate.gclk (command.g_descriptor[3].g_ring.length[0]$_DFF_PN0_/CLK on Metal1 at 322.038 814.845 um does not reach clkbuf_1_1__f_command.g_descriptor[3].gate.gclk/X)
      FAIL  lvs          9 of 10 items passed, 567 s
              fail opens: 1 opens: clknet_1_1__leaf_command.g_descriptor[3].gate.gclk is in 6 pieces, the smallest with clkbuf_1_1__f_command.g_descriptor[3].gate.gclk/X (419.28, 833.49)

  Every other check passed, DRC included::

      SIGNOFF FAIL dsc_eco_r1_1 (not signed off): 27 passed; failed: routing, lvs, parasitics, slack; not applicable: rebuilt, levels, faults

  The clock net that the round left unheld ended without a wire in the final database (``make clock-hold-check`` on it counted 2,093 routed clock nets, against 2,094 at the start), so the fallback loses the net instead of letting the router move it. Why the router did not route it again was not found in this session.

- 128 MHz revision: 13 cell moves, no cell left under a clock wire, one hold delay cell; the round passed the frozen-layout check with 0 of 2,094 clock wires changed, and ended at setup +0.162 ns and hold +0.190 / +0.104 / +0.033 ns (flow's extraction), in 77.5 min. It was not run through sign-off.

What stands
-----------

Holding the clock wires works as a mechanism: with it and the cell moves, the rounds left 0 and 1 clock nets changed where R16 and R17 left 12 and 11. Three weaknesses remain, and no trial is signed off:

- The router does not check a held wire against the nets it routes, so any cell pin left under a held wire becomes a silent short; only sign-off's routing check and LVS find it. The round has no check of its own for it.
- The round's one setup-repair pass judges moves on the parasitics before routing. On the 133.3 MHz revision, with the cell moves, it chose a wide buffer that the legalizer moved far and that could not be kept off the clock wires, and the routed result missed 7.5 ns by 7 ps.

- The fallback that leaves clock nets unheld ran once (fourth trial) and lost the net's wire, an open; ``make clock-hold-check`` does not cover it.

The hold is therefore off in ``eco/functional.tcl`` (``eco::fn_hold 0``), so the project's round routes as release 1.1's does, and the procedures stay in ``eco/functional_procs.tcl`` with their check. The trials' databases were copied over R16's in the main build's ``r1_1_base`` and ``r1_1_eco`` folders for ``signoff run``; R16's and R17's records stand in their run records.
