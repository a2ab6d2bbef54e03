R02: first placement at 7.8125 ns
=================================

The real RTL through ORFS synthesis, floorplan, scan insertion, the power grid and global and detailed placement, at 7.8125 ns, slow corner (1.08 V, 125 C) with 5% OCV and ideal clocks, NUM_CORES = 8. Two placements decided something: the first on the RTL of commit ``ba514ce`` and the second on ``cad4f1f``, which pipelines the scheduler.

.. image:: r02/placement.png
   :width: 600

The picture is the placed database of the second run. Both window sandwiches sit in the north-east corner, the keep-out is the black block in the south-west, and the logic fills the west column, the south band and the two 210 um channels.

First run
---------

Synthesis gave 88,567 cells, of which 43,506 are ABC's buffers (removed by the floorplan step), so about 45,000 logic cells and 6,435 flops. OpenSTA in a session of the project's own on the placed database (``estimate_parasitics -placement``) read::

    tns max -12435.95
    wns max -9.84
    rdpath.beats.wr_gray[1]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)  179.25  189.10   -9.84 (VIOLATED)
    sched.line[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1) ...                            -4.41 (VIOLATED)

Two causes. The scan enable was timed against ``core_clk`` into fabric-domain scan flops, so every fabric register's SCE pin failed, which is a constraint fault: ``scan_en`` is now bounded to the 40 ns shift period in the flow's SDC and ``test_mode`` is held at 0 in the functional SDC. The scheduler's chunk arithmetic ran from the descriptor's chunk length through the next boundary, the beat count and the burst address in one cycle (11.6 ns of arrival). Commit ``cad4f1f`` keeps those values a chunk ahead in registers.

The SRAM read path met with +1.18 ns (clock to B_DOUT 5.63 ns, then the tap register beside the macro).

Second run
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Detailed placement, first run (OpenSTA, own session)
     - -9.84
     - -12,436
     -
   * - Detailed placement, second run (3_5, no repair)
     - -4.34
     - -1,109
     - -0.44
   * - Second run after the flow's ``repair_timing`` (3_6, a trial outside the make flow)
     - -1.66
     - -28.4
     - 0.00

After repair the worst path is the coordinate-scaling multiply, ``command.angle_recip[11]`` to ``map_a.coordinate[1].high[23]``, 8.81 ns of arrival against 7.15 ns required, and the same in ``map_b``. The read master's page arithmetic (``rdpath.requests.rd_bin[0]`` to ``rdpath.master.tail_page[19]``) is at -0.02 ns on ``axi_clk``. The two paths that the plan names:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack after repair (ns)
   * - SRAM B_CLK to B_DOUT to tap register (``window_b.tap_word``)
     - +0.33 (+1.01 before repair)
   * - Hold decision to the front-end clock-gate enables
     - +1.84 or more on every gate

The hold costs little because it drives only the enables of seven clock gates, not the 2,500 front-end flops. Before repair the lookup's issue and credit path (``lookup.word`` to ``out.no_credit``, about 25 logic levels) was at -4.3 ns, which repair cleared at ideal clocks.

Floorplan figures
-----------------

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Density at floorplan
     - Placed
   * - West column
     - 718 x 611
     - 53.6%
     - 55.2%
   * - North-west
     - 718 x 484
     - 58.6%
     - 33.0%
   * - South-west (scaling)
     - 584 x 482
     - 51.2%
     - 50.3%
   * - South-east
     - 1169 x 482
     - 9.2%
     - 34.1%
   * - Channel A
     - 1466 x 210
     - 42.5%
     - 40.0%
   * - Channel B
     - 1466 x 210
     - 42.6%
     - 47.6%

Utilization at the floorplan is 53.5% (cells 0.846 mm2 after scan and tie insertion, macros 0.770 mm2, core less keep-out 3.023 mm2), and 54.8% after placement. Global placement showed routing overflow in 24% of its tiles at one iteration. Global routing was not run on these databases.

Not run
-------

Clock tree, routing and hold at the SRAM inputs with a real tree (review finding R7) were not run here.
