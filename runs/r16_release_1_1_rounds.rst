R16: release 1.1's functional rounds
====================================

R16 built release 1.0's databases again from a clean build folder on this machine and brought release 1.1's VOX_FORMAT change into both of them with the functional round. The base ran to GDS at 8 threads from 21:18 to 22:38 (1 h 20 min) and the two timing rounds from 22:38 to 23:00. The route stage read R15's figures before every repair round (-0.005, +0.277, -0.105 and +0.162 ns of setup), and the timing rounds made R15's five resizes and one delay cell, ending at +0.102 ns at 7.5 ns with hold +0.042 ns, so release 1.0's databases are R15's in every figure read. The functional rounds then ran side by side at 7 threads each (final runs 00:48 to 01:25 and 01:22), and ``signoff run`` judged both release 1.1 configurations at 7 threads each, side by side (about 12 minutes a run). This is not a release run: the checkout was not a fresh clone, and the rounds were repeated after the fixes below.

.. image:: r16/routed.png
   :width: 600

The picture is the 133.3 MHz revision of release 1.1 with its fill cells.

What the trials found
---------------------

The first routed trial on the base tapped the lookup's issue net for the order register's load enable and placed that multiplexer between the command unit and the output unit. The issue net ends the hold path late in the cycle, and its new branch slowed its other loads::

    == after routing the patch
    worst slack max -1.355
    out.order$_DFFE_PN0P_/D        -1.36 (VIOLATED)
    sched.scanning$_DFFE_PN0P_/D   -0.63 (VIOLATED)
    sched.issued_final$_DFF_PN0_/D -0.50 (VIOLATED)

The RTL patch now loads the order register from the lookup's registered issue one cycle later. A copy of the RTL with a counter in the output unit showed that the active format changes at the earliest four cycles after the last registered issue in the ``formats``, ``corners_r1_1`` and ``back_to_back`` runs, so the later sample still holds each volume's order, and the bench, coverage and mutant checks passed again on the new patch.

The second trial stopped in ``repair_antennas`` on both revisions (``Signal 11 received`` in ``grt::RepairAntennas::setDiodeLoc``, called from ``odb::dbInst::getBBox``) after the first detailed route found two antenna violations. The round now puts a diode next to each reported gate pin with its own procedure and routes again, up to three times.

The third trial's routed netlist failed the chain trace::

    trace chain 5: FAIL broken at fmt_cell_77 pin Y of sg13g2_o21ai_1 after 140 flops
    trace chain 6: FAIL broken at fmt_cell_7 pin Y of sg13g2_a21oi_2 after 60 flops

Where the patch moves the loads of a blend output register onto its new multiplexer, the buffers behind that register also fed the scan inputs of the next flops in two chains, which then shifted through the multiplexers. The function was right, so ABC's proof had passed. The scan inputs behind the moved buffers now stay on the register (12 of them), and the round traces its patched netlist's chains before it places anything. The same trial's frozen-layout check found two new registers on CTS delay nets that also feed clock gates, which are not leaf nets, so the round now takes only nets whose loads are all register or macro clock pins.

The patch
---------

The round's own report on the base (the 133.3 MHz revision's is the same but for the routed start)::

    proof 1 of the patched netlist: counterexample
    proof 2 of the patched netlist: counterexample
    proof 3 of the patched netlist: equal
    new registers: 3
      register command.shadow_format$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at 674.7 639.4, clock leaf clknet_leaf_39_core_clk_regs of core_clk, 6 sinks before
      register command.vox_format$_DFF_PN0_ (sg13g2_sdfrbpq_1) at 999.2 601.5, clock leaf clknet_leaf_63_command.copy_clk of gate:command.copy_gate.latch_gate, 6 sinks before
      register out.order$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at 1898.9 252.2, clock leaf clknet_leaf_465_core_clk_regs of core_clk, 7 sinks before
    changed register and macro inputs: 306
      changed command.cmd_error/D (1)
      changed command.write_valid/D (1)
      changed out.g_entry[*].value[*]/D (288)
      changed out.head[*]/D (16)
    loads moved onto new nets: 16, for 16 values of the start
    cells added: 68 logic, 3 registers, 5 buffers
    cells removed: 53
    chain lengths before: 0:926 1:927 2:927 3:927 4:927 5:927 6:927 7:608
    chain lengths after:  0:927 1:927 2:927 3:928 4:927 5:928 6:927 7:608
    netlist check of fn_patched.v: netlist check: 16762 register, gate and macro inputs and outputs, proved equal
    TRACE PASS: 7099 flops in 8 chains

Two counterexamples were needed before the proof: random values had not shown that ``cmd_error`` no longer rises for index 0x05. The 53 removed cells are 17 cells of the old ``write_valid`` and ``cmd_error`` cones and the 36 antenna diodes on their nets.

Before and after
----------------

Flow's extraction at the start and end of each round, and sign-off's figures of the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 MHz, start
     - 128 MHz, release 1.1
     - 133.3 MHz, start
     - 133.3 MHz, release 1.1
   * - Setup WNS, slow corner
     - +0.162 ns
     - +0.162 ns
     - +0.102 ns at 7.5 ns
     - +0.069 ns at 7.5 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - Hold, slow / typical / fast
     - +0.121 / +0.055 / +0.003 ns
     - +0.181 / +0.108 / +0.042 ns
     - +0.173 / +0.108 / +0.042 ns
     - +0.183 / +0.108 / +0.042 ns
   * - Cells added, removed, resized, moved (sign-off, antenna diodes aside)
     -
     - 77, 17, 0, 0
     -
     - 76, 17, 1, 1
   * - Nets routed again (sign-off)
     -
     - 446
     -
     - 293
   * - Clock sinks added
     -
     - 3, on three leaf nets
     -
     - 3, on the same three leaf nets
   * - Round runtime
     -
     - 35.3 min
     -
     - 31.4 min

On the 128 MHz revision the round's hold mending put a delay cell in front of the scan input of ``interp_a.side_q[3]``, the spot that had 3 ps in every base, so its fast-corner hold rose to +0.042 ns. On the 133.3 MHz revision the routed patch read -0.079 ns at 7.5 ns on ``out.no_credit``, the new cells' sizing made it -0.150 ns, and setup repair resized ``_078194_`` (``sg13g2_a21oi_1`` to ``_2``, +0.203 ns), after which the worst path is the hold path into ``map_gate_b`` at +0.069 ns. The copied ``cmd_error`` cone reads nets of the lookups near the issue path, which is the likely cause; it was not tried without it.

Sign-off
--------

The first ``signoff run`` of each configuration passed every check but two: ``record``, since neither configuration had a row in ``runs/signoff.csv``, and ``frozen``::

    FAIL  frozen       5 of 7 items passed, 270 s
            fail logic: 3 changes: cordic_a.rho_q[12] (its logic differs from command.vox_format$_DFF_PN0_.Q on), map_a.coordinate[0].partial_sum[4] (its logic differs from command.shadow_format$_DFFE_PN0P_.Q on), out.count[4] (its logic differs from out.order$_DFFE_PN0P_.Q on)
            fail listed: 1 frozen.except names that match no change: fmt_*

The three registers are the chain positions that the round chose for the new flops, whose scan inputs now come from them, and new cells are not logic changes. The exceptions now name those three and no longer ``fmt_*``. With them, ``signoff run --record`` gave ``SIGNOFF PASS`` on both configurations (30 checks each) and wrote their rows into ``runs/signoff.csv``, and ``signoff run --release`` on the same databases then gave ``SIGNOFF PASS`` on both::

    SIGNOFF PASS dsc_r1_1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dsc_eco_r1_1: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's figures: setup +0.162 ns (128 MHz) and +0.069 ns at 7.5 ns (133.3 MHz, +0.357 ns at 7.8125 ns), hold +0.0416 ns at the fast corner on both, clock-pin slew 115.3 ps, static drop 0.17%, 103.4 mW on the workload, 43,949 logic cells in the new synthesis. These runs were not a release run.

Own checks
----------

Passed on release 1.1: the scan trace and flush of both revisions (``make scan-r1_1``), the four-state check of the new synthesis (``make xcheck-r1_1``), the routed-wire check of both, the views of both 1.1 revisions with ``make views-check`` against release 1.0's base and ``make views-check-bad``, the functional round's netlist proof on both and its failure on a copy with one multiplexer input moved (``make functional-netlist-check-bad``), and the frozen-layout check's bad-input cases (``make functional-frozen-check-bad``: a new sink on a net between clock buffers and a new sink missing from the list both fail the clock-tree item, and the intact copy passes it). Release 1.0's timing rounds still pass their frozen-layout check with the extended script. ``make eco-check-r1_1`` on the ``--release`` reports::

    PASS  ECO disturbance: 94 of 61571 cells (0.15%, at most 4.0%): cells_added 77, cells_removed 17, cells_resized 0, cells_moved 0
    PASS  ECO disturbance: 95 of 61571 cells (0.15%, at most 4.0%): cells_added 76, cells_removed 17, cells_resized 1, cells_moved 1

Failed: ``make functional-frozen-check``. Macros, supply wiring, clock-tree cells and clock sinks are unchanged, and the three new sinks sit on leaf nets, but the router moved a few segments of other clock nets near the new cells::

    FAIL  clock wires changed: 12 of 2094 (clknet_2_1_0_out.g_entry\[14\].entry_clk, clknet_4_0_0_lookup_clk_a, clknet_7_2_0_core_clk_regs, clknet_7_82_0_core_clk_regs and 8 more)
    FAIL  clock wires changed: 11 of 2094 (clknet_2_1_0_out.g_entry\[14\].entry_clk, clknet_7_2_0_core_clk_regs, clknet_7_82_0_core_clk_regs, clknet_leaf_157_core_clk_regs and 7 more)

Each changed net lost 2 to 18 of its 24 to 53 wire shapes and gained about as many, in the output unit's corner, the command unit and the lookups, where the new cells went. The timing rounds of release 1.0 add almost no cells and changed no clock wire. Not tried: holding the clock nets as special nets while the patch is routed. The item stands in ``signoff/pending`` as ``functional_frozen``.
