R19: functional round with the clock wires held, signed off in trials
=====================================================================

R19 ran the functional round of commit ``79d8dac`` on both revisions. That commit turns the clock-wire hold of R18 on (``eco::fn_hold 1`` in ``eco/functional.tcl``) and replaces the fallback that lost a clock net's wire in R18's fourth trial:

- a cell that setup repair resized and that the legalizer then moved more than 5 um, or that has a signal pin under a clock wire with no clear site within 60 sites and four rows, gets its old cell and place back and is kept from sizing for the rest of the round, and the sizing runs again (``eco::fn_fit_resized``, at most five times);
- any other changed cell left under a clock wire stops the round before the router runs (``eco::fn_require_clear``), instead of leaving the clock nets over it unheld;
- if setup still misses after the repair's routing, a second repair pass starts from that routing's extraction.

``make clock-hold-check`` has three new cases for these (Ilmenite-DSC verification, the paragraph on the functional round); they passed on the database of R18's fourth trial before the commit.

The runs are trials, not a release: they ran on the main build from R16's starts (release 1.0's base and last timing round, the same files as R15's and R17's, byte for byte), the 133.3 MHz round at 4 threads and the 128 MHz round at 3, niced, from 08:27 beside the release run R20, which used 8. The thread count differs from ``make signoff``'s 7, so the release run's router may take other paths. ``signoff run`` judged each trial with ``-D variant=hold3_eco`` and ``-D variant=hold3_base`` (4 and 6 threads, plain runs, not ``--record`` or ``--release``).

.. image:: r19/routed.png
   :width: 600

The picture is the 133.3 MHz trial's final database with its fill cells.

133.3 MHz revision
------------------

Before the first routing the round moved 9 new cells off clock wires by 0.48 to 2.88 um along their rows, and after sizing the new cells three more (``fmt_cell_93`` by 0.96 um, ``fmt_cell_127`` one row down, ``fmt_cell_123`` two rows up). Setup repair then took the same first move as R18's fourth trial, and the new step took it back::

    sized fanout7567 sg13g2_buf_4 -> sg13g2_buf_16: out.no_credit$_DFF_PN0_/D +0.120 ns (to 0.025)
    sized fanout7563 sg13g2_buf_1 -> sg13g2_buf_8: sched.issued_floor[9]$_DFFE_PN0P_/D +0.413 ns (to 0.406)
    changed cells with a pin under a clock wire: 1
    left under a clock wire: fanout7567 (clock nets {clknet_1_1__leaf_command.g_descriptor\[3\].gate.gclk})
    size kept: fanout7567 back from sg13g2_buf_16 to sg13g2_buf_4 (moved 13.38 um, pins under a clock wire with no clear site)
    sized _078194_ sg13g2_a21oi_1 -> sg13g2_a21oi_2: out.no_credit$_DFF_PN0_/D +0.113 ns (to 0.019)
    sizing moves 1, endpoints left 0, worst setup 0.009 ns, TNS 0.000 ns, worst hold 0.042 ns

``_078194_`` is the cell that R16 and R17 resized. The routed result read +0.009 ns at 7.5 ns with the flow's extraction, so no second pass ran, and no hold delay cell was needed. Every detailed route of the round ended with 0 violations; the global router's incremental update destroyed one held wire in each of two antenna rounds, and the round rebuilt it. The round took 44.2 min.

The frozen-layout check of the round (``scripts/check_frozen_layout.py``, as ``make functional-frozen-check`` runs it)::

    3 clock tree: PASS, 2785 clock-tree cells and 2097 clock nets compared, 0 leaf buffer changes and 3 new sinks allowed
    4 clock wires: PASS, 2094 clock nets compared (2091 routed), 3 nets of resized leaf buffers or with new sinks left out
    frozen layout check: 0 failures

Sign-off::

    PASS  routing      6 of 6 items passed, 426 s
    PASS  lvs          10 of 10 items passed, 708 s
    SIGNOFF PASS dsc_eco_r1_1: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.0091 ns at 7.5 ns (``sched.g_family[1].ring.bound[0]`` to ``map_gate_b.latch_gate/GATE``, the front end's clock-gate enable, where R17 read +0.069 ns), +0.3216 ns at 7.8125 ns; hold +0.18335 / +0.10418 / +0.041617 ns (slow / typical / fast). ``scripts/check_eco.py`` on the report: 76 cells added, 17 removed, 2 resized, 1 moved (0.16% of 61,569); sign-off counts 278 nets routed again (R17: 293).

128 MHz revision
----------------

The round moved 9 new cells off clock wires before the first routing and 3 after sizing, as on the other revision; setup stayed at +0.162 ns, so no repair ran, and one hold delay cell went in front of the scan input of ``interp_a.side_q[3]`` (hold 0.017 ns before), as in R16 and R17. It took 76.1 min at 3 threads. The frozen-layout check passed with 0 of 2,094 clock wires changed. Sign-off: ``SIGNOFF PASS dsc_r1_1: 31 passed``, setup +0.16181 ns, hold +0.18965 / +0.10413 / +0.033087 ns (R17: +0.181 / +0.108 / +0.042 ns); 77 cells added, 17 removed, 0 resized, 0 moved; 276 nets routed again (R17: 446).

What stands
-----------

Both trials sign off with every clock wire of the start kept. Two weaknesses remain:

- The 133.3 MHz revision keeps 9 ps of setup at 7.5 ns, because the repair stops at zero slack and the worst path is now the clock-gate enable that the repair does not reach; another router path (another thread count) can end below zero, and the round then runs a second repair pass, which no trial has run.
- The router still does not check a held wire against the nets that it routes. The round keeps every changed pin off the clock wires and stops if it cannot, but it has no check of its own on the routed shapes; sign-off's routing check and LVS are what found R18's short.
