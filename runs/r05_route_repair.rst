R05: registered voxel stream, repair after routing, and the whole sign-off
=========================================================================

The RTL of commit ``da83de2`` (the interpolator's lerps split over two stages, and the voxel stream leaving from its own output register) went through the whole flow with 8 threads up to detailed routing. The global-route stage now repairs slew, capacitance and hold once more behind its antenna repair (``flow/post_grt.tcl``). Sign-off then judged the routed database as the flow left it (``signoff run signoff/dsc.toml --record``), while a repair of the routed block on extracted parasitics was tried in two ways.

.. image:: r05/routed.png
   :width: 600

Flow figures
------------

After the tree and its repair the flow read -0.153 ns of setup on four endpoints and inserted 1,068 hold buffers. Global routing ended with no overflow (22.5% of the routing resources used, Metal2 42.5%, Metal3 45.8%). On global-route parasitics the flow then read::

    worst slack max -0.14
    worst slack min 0.03

Detailed routing converged to no violations in 20 iterations, and two rounds of antenna repair (16 and 10 diodes) were routed clean as well::

    [INFO DRT-0199]   Number of violations = 13492.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Extracted as sign-off does it (OpenRCX with the kit's rules, wire capacitance times 1.12 at the slow corner and 0.88 at the fast one), the same database read::

    == routed, before repair round 1
    worst slack max -0.992
    worst slack min -0.028
    tns max -34.864
    slew violations 79
    capacitance violations 9

The worst setup paths end at the write-port enables of ``window_a.g_bank[1]`` (A_MEN, A_WEN) and at ``rdpath.rd_data[57]``, the worst hold path at an SRAM data input (A_DIN) at the fast corner. So the flow's own estimates are 0.85 ns optimistic on this block. A comparison on single nets shows why: the 2-pin net from ``_145056_`` (o21ai_1) to a register 800 um away has 0.126 pF of wire on global-route parasitics and 0.243 pF extracted, and ``fill.rd_data[57]`` has 0.282 against 0.603 pF.

Repair after routing
--------------------

The first try was a stage of its own after routing, on the R04 database (commit ``3cf1624``). It extracted the block, repaired it and routed it again. Its first extraction gave exactly sign-off's figures for R04 (setup -1.728 ns, hold -0.019 ns, 624 slew and 49 capacitance misses), so the extraction itself correlates. Two things went wrong. In a new session the router cannot take up its own wires at the SRAM pins and ports::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(447.36, 1458.24) end=(447.84, 1470), layer Metal2 on net m_axi_arlen[7]

With those nets rerouted as well it started from 192,000 violations at 60% of its first pass, so the stage destroyed every wire and routed the block again from its guides (42 minutes at 6 threads). That new route moved timing by more than the repair had gained:

.. list-table::
   :header-rows: 1

   * - R04 database
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Slew misses
     - Capacitance misses
   * - before the stage
     - -1.728
     - -58.2
     - -0.019
     - 624
     - 49
   * - after repair and a new route
     - -1.967
     - -36.1
     - -0.053
     - 50
     - 44

The second try runs the repair at the end of the routing session (``flow/drt_repair.tcl`` as ORFS's POST_DETAIL_ROUTE_TCL), where the router keeps its view of the block and routes only the nets that change, as it does after antenna repair. Setup is repaired on the extracted parasitics. Slew, capacitance and hold are repaired on global-route parasitics with margins of 50%, because the resizer estimates every net that it changes. The clock net of ``test_mode``, held by case analysis, is repaired with the case analysis lifted, and 21 clock leaves got a buffer for their far sinks. It stopped in the hold repair of its first round::

    [ERROR DRT-0073] No access point for clock_split_13/X (sg13g2_buf_16).

The new clock buffers were placed at the centre of their sinks, off the row grid, and the router looks for pin access on every new cell at once. They now start on the nearest row and site, and every repair step is legalized before the next. That version was started as R06. Its first round repaired setup, slew and capacitance and legalized 233 new and 47 resized cells, and then stopped in the hold repair, when the resizer's update of global-route parasitics met a net that the global router had not been told about::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     ...
     8# est::EstimateParasitics::updateParasitics()

Each round now opens an incremental global route before its repairs and closes it before routing, as the flow's global-route stage does. That change has not been run yet.

Sign-off
--------

``signoff run signoff/dsc.toml --record`` on the routed database of R05, before any repair after routing, with the verdict of each check as it printed it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, crossings, placement, equiv, rtl, gatesim, parasitics, corners, grid, antenna, macros, constrained, exceptions, sdc, routing, power, lvs, ir
     - pass
   * - slack
     - open: setup -0.992 ns at the slow corner (102 of 14,379 endpoints, TNS -34.9 ns), hold -0.028 ns at the fast corner on ``window_a.g_bank[3]`` A_DIN[23]
   * - electrical
     - open: 79 slew misses at the slow corner (worst ``window_b.g_bank[0]`` A_DIN[18], 0.92 ns against 0.60) and 9 capacitance misses (worst ``rdpath.rd_data[47]``, 388 fF against 300)
   * - clocks
     - open: 255 ps at the typical corner on 2 of 6,956 clock pins (``sched.g_family[1].lookup.word_1[6]``)
   * - drc
     - first run: not finished. The main deck, the back-end and well decks and four of the six extra rule groups ended with no violation; the other two extra groups were still running after 80 minutes and were stopped, so that run gave no verdict
   * - whole run, second time
     - ``signoff run signoff/dsc.toml -D variant=r05 --record`` on a copy of the same database, with the extra rule groups left out as at a release of a block of over 10,000 cells (``[decks] extra_rules = false``): ``SIGNOFF OPEN``, 26 checks passed, open slack, clocks and electrical with the figures above; drc passed (main, back-end and well decks, 3 of 3, no marker; density not checked, the SRAMs black boxes), lvs passed (10 of 10), mutants passed with five survivors, record wrote 16 figures to ``runs/signoff.csv``. The whole run took 25 minutes at 8 jobs

The excerpt of the second whole run::

    PASS  drc          3 of 3 items passed, 1402 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 1515 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=-0.9918 hold_slack_ns=-0.027547 timed_endpoints=30671 ... power_mw=103.89
    SIGNOFF OPEN dsc (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

In a first partial run on this database sign-off's crossings check failed on a register named in a crossing entry that the RTL no longer has, and it passed once the entry was corrected. The static drop with the feed points of the specification is 0.10% on VDD and 0.13% on VSS.

At 7.5 ns, where the ECO starts, sign-off reads -1.30 ns of setup on the base (243 endpoints, TNS -87.7 ns) on the same path (``signoff run signoff/dsc_eco.toml -D variant=base --only slack``).

The worst path, from ``rdpath.xing_core.fabric_reset`` to the A_MEN pin of ``window_a.g_bank[1]``, shows a fault of the RTL rather than of the flow. The fill writer's write enable, address and data go to the SRAM write ports of both windows with no register after the read FIFO, so one cycle holds the FIFO output, the fill logic and a wire from the north-west corner to the far SRAMs, and the SRAM clocks run 0.6 ns early for hold. A register in front of the write ports is the next RTL change. It delays every write by a cycle, so the ring's upper bound must follow one cycle later too, and the Murphi pipeline model and the specification change with it.

Not done in this run: the repair of the routed block (R06), the ECO round, and the hand-off views. The judged database comes from the flow of commit ``da83de2`` at 8 threads. The second try routed the same database again at 6 threads and read the same extracted figures before its repair.
