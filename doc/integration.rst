Ilmenite-DSC integration notes
==============================

The scan converter is one hard block, ``dsc``, placed once in the SoC. It is 2203.2 x 1470.42 um with eight two-port SRAMs, routes its signals on Metal1 to Metal5, brings its supply up to TopMetal1 straps and leaves TopMetal2 to the chip. Two clocks enter it, ``core_clk`` and ``axi_clk``, and it talks to the sequencer over the command link, to the frame buffer over an AXI4 read port and to the renderer over the voxel stream (Ilmenite-DSC interface, section Ports). The figures below were read from the routed databases of R09 and R11, their sign-off reports, the constraints and the run records, release 1.1's from run R16 and release 2.0's from R23; each names its run.

Commands that these notes name for releases 1.0 and 1.1 (``make views``, ``make views-check``, ``make clock-spread`` and the like) run at commit ``3c51ec7`` and at those releases' commits; at the head, make has the release 2 implementation's counterparts, whose names end in ``-r2_0``.

Revisions
---------

There are two revisions of the same block. The base closes at 128 MHz (R09). The 133.3 MHz revision (R11) was made by two timing-ECO rounds on R09's routed database.

The release run R15 (commit ``4568b0d``) rebuilt both from a clean checkout, and both passed sign-off at the release bars: the base with setup +0.162 ns at 7.8125 ns and hold +0.121 / +0.055 / +0.003 ns at the slow, typical and fast corners, and the 133.3 MHz revision with setup +0.102 ns at 7.5 ns and hold +0.173 / +0.108 / +0.042 ns, after five cells resized and one delay cell added (run record R15). These are the release's figures. The figures in the rest of these notes are those of R09 and R11, read before the release run. R15's abstract LEF, pin-order file and SDC files are byte-equal to theirs, its clock latencies differ from them by 8 ps at most, its static drop differs by 0.01 mV at most, and its clock-pin slew is the same 117.6 ps; what differs is the slack above and the cells of the ECO rounds. The release run before it, R13, signed off the 133.3 MHz revision, but its base missed setup by 0.1045 ns on one endpoint, when the route stage allowed only two repair rounds.

.. list-table::
   :header-rows: 1

   * - Item
     - Base, R09
     - 133.3 MHz revision, R11
   * - ``core_clk`` period
     - 7.8125 ns (128 MHz)
     - 7.5 ns (133.3 MHz)
   * - ``axi_clk`` period
     - 10 ns
     - 10 ns
   * - Made by
     - the frozen RTL (commit ``1ad75c1``) through the flow of commit ``aa43829``
     - ECO rounds 1 and 2 (sizing, then one hold delay cell) on R09
   * - Setup, slow corner
     - +0.040 ns
     - +0.130 ns at 7.5 ns, +0.357 ns at 7.8125 ns
   * - Hold, slow and fast corners
     - +0.121 ns, +0.003 ns
     - +0.173 ns, +0.041 ns
   * - Placed cells, cell area
     - 61,545, 1.040 mm2
     - 61,546, 1.040 mm2
   * - Sign-off
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks

The ECO rounds changed only cell sizes and one delay cell. Against the base, 11 of 61,545 cells changed: round 1 resized six buffers and hold delay cells on the failing paths (four of them moved when legalized), and round 2 added one ``sg13g2_dlygate4sd1_1`` for hold. The pins, the outline, the netlist function and the clock-tree structure are unchanged, which sign-off's frozen check holds against R09, and the project's own check holds each round to the macros' places, every supply wire and via, the clock-tree cells and every clock net's wire. Only the nets of the changed cells and the neighbours that the router took up were routed again, 177 of 60,622 nets and no clock net. What differs for the chip is the period and the port budgets that scale with it (section Port budgets).

R11 meets both periods, so the 133.3 MHz revision can also serve a chip at 128 MHz. ``make views`` writes one set of views for each revision, the base into ``build/views/dsc`` and the 133.3 MHz revision into ``build/views/dsc_eco``, with the same file names in both.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``dsc.odb``, ``dsc.gds``
     - database and layout of the revision
   * - ``dsc.lef``
     - abstract with outline, pins and obstructions, the keep-out left open
   * - ``dsc_slow.lib``, ``dsc_typ.lib``, ``dsc_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C, each written in a session of its own at the revision's period, from the functional SDC without driving cells
   * - ``dsc.v``, ``dsc.spef``
     - routed netlist and its extraction
   * - ``dsc_func.sdc``, ``dsc_shift.sdc``
     - the block's constraints of both modes, the functional one at the revision's period
   * - ``dsc_pins.csv``
     - every signal pin with its direction, edge, order along the edge, layer and position
   * - ``dsc_latency_slow.csv`` and the typical and fast ones
     - clock latencies to registers and SRAM clock pins (section Clock latencies)

``make views-check`` fails if the two sets differ in ports, pin order or outline.

Release 2.0
-----------

Release 2.0 is release 1.1's RTL implemented again from synthesis, so its function, registers and ports are release 1.1's, and its outline, keep-out, pins, macro places and power grid are release 1.0's (Ilmenite-DSC specification, section Physical design of release 2.0). The chip's floorplan, its straps and the routing to the block's pins do not change. Every pin stands at release 1.0's place, layer and size, which ``make views-check-r2_0`` holds against the pin file. What differs for the chip is below. The figures are from its release run R23.

.. list-table::
   :header-rows: 1

   * - Item
     - 128 MHz, release 2.0 (R23)
     - 133.3 MHz, release 2.0 (R23)
     - 128 MHz, release 1.1 (R20)
   * - Made by
     - the flow from release 1.1's RTL
     - timing rounds 1 and 2 on the base
     - the functional round on release 1.0's base
   * - Setup, slow corner
     - +0.466 ns
     - +0.153 ns at 7.5 ns, +0.466 ns at 7.8125 ns
     - +0.278 ns
   * - Hold, slow, typical and fast corners
     - +0.130, +0.120, +0.051 ns
     - +0.130, +0.120, +0.051 ns
     - +0.182, +0.104, +0.041 ns
   * - ``core_clk`` latency to the registers, slow corner
     - 1.523 to 2.229 ns
     - 1.523 to 2.229 ns
     - 2.251 to 2.920 ns
   * - Sign-off's ``core_clk`` skew
     - 0.706 ns
     - 0.706 ns
     - 0.703 ns
   * - Power on the workload (clock network)
     - 77.5 mW (18.9 mW)
     - 77.5 mW (18.9 mW)
     - 103.4 mW (44.3 mW)

The timing rounds found the base meeting 7.5 ns and changed no cell, so the 133.3 MHz revision is the base with a new GDS and its own sign-off. Both revisions pass sign-off at the release bars. Sign-off's worst clock-pin slew is 97.3 ps at the typical corner, after the route stage's last round sized two slow clock leaves up (the trial build R22, without that round, had 155 ps at two pins).

Release 2.0.1 (commit ``3c51ec7``, release run R26, signed off) changes only the clock tree inside the block: the route stage moves subtrees of ``core_clk`` between nets of their clock domain on the extraction until the registers fit a 0.24 ns window (specification, section Clock tree). Its release run R26, like its build R25, gives ``core_clk`` 1.648 to 1.889 ns at the slow corner (mean 1.778 ns), sign-off's skew 0.241 ns, clock-pin slew 121.9 ps, and the SRAM clock pins 0.29 to 0.57 ns ahead of the mean register; registers pass 9 to 11 cells from the port (clock gates counted), where the tree before the balance, one level taller than release 2.0's, gave every register 10. Setup is +0.327 ns at 7.8125 ns and +0.090 ns at 7.5 ns (two cells resized by the timing rounds), hold +0.173 / +0.119 / +0.034 ns, and the workload draws 77.6 mW with 19.1 mW in the clock network. Ports, pins, outline, spare and decap cells are release 2.0's. The chip's tree balances against the views' latencies as built.

Release 2.1 (commit ``8db4768``, release run R29, signed off) changes the block's function in one corner case and its constraints. A volume far off axis at a fine range pitch, whose probe word falls from one plane to the next, is computed in full instead of hanging the block (Ilmenite-DSC specification, section Ring floor); every earlier release hangs on such a volume until a core reset, so a chip that uses one of them should keep the sequencer's volumes away from that case or be ready to reset the core. Every path into a synchronizer's first stage and from crossing-FIFO storage to the reading side is bounded to 5 ns (section Port budgets), where earlier releases bounded it to the core period. Ports, pins and outline stay release 1.0's. Its tree is release 2.0.1's, built again on the new placement and balanced after routing: the views place ``core_clk``'s registers at 1.692 to 1.955 ns at the slow corner (1.085 to 1.309 ns typical, 0.725 to 0.959 ns fast) and its SRAM clock pins at 1.141 to 1.440 ns, and ``axi_clk``'s registers at 0.625 to 0.655 ns (``build/views/dsc_r2_0_latency.csv``, the 133.3 MHz revision within 2 ps of these). Sign-off's skew is 0.263 ns and its clock-pin slew 127.5 ps. Setup is +0.221 ns at 7.8125 ns and +0.214 ns at 7.5 ns (four cells resized by the timing rounds), hold +0.225 / +0.111 / +0.032 ns at the slow, typical and fast corners, the crossing paths meet their 5 ns with +1.169 ns at the slow corner, and the workload draws 77.5 mW with 18.9 mW in the clock network. There are 45,620 decap cells (1.52 nF) and release 2.0.1's 45 spare groups. These are the figures of the release run R29, equal to those of the build R28.

Release 2.1.1 (commit ``d31c8ba``, release run R30, signed off) adds a unit testbench of the scan outputs; no design, constraint or flow file differs from release 2.1's, and its release run built the routed base again on release 2.1's route checksum, with the same sign-off figures.

The clock tree is the project's own (specification, section Clock tree). ``core_clk`` passes nine cells from the port to every register, gated or not, and ``axi_clk`` five, against 16 to 23 in release 1.1, so the latency that the chip's tree must match is 0.6 to 0.74 ns shorter. Its spread is not narrower, since the branches into the window sandwiches came out of routing late (specification, section Clock tree). The views give each revision's latencies at every corner (``build/views/dsc_r2_0_latency.csv``). The SRAMs are clocked from taps three levels above the registers' leaves, 0.28 to 0.45 ns ahead of the mean register at the slow corner.

The block carries 45 groups of spare cells for a metal-only change, on a grid over the standard-cell rows (west column, south band and window channels). Each group has two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``, and one scan flop ``sg13g2_sdfrbpq_1``, with their inputs tied low by four ``sg13g2_tielo`` cells and their outputs open. The spare flop's clock is tied low too, and a change that uses it connects its clock pin to the nearest leaf net of its domain. They are named ``spare_c<column>_r<row>_<kind>_<k>`` (the ties ``spare_c<column>_r<row>_tie_<k>``), so ``get_cells spare_c03_r05_*`` lists one group, and they are on no scan chain. The scan chains are release 1.1's: 927 or 928 flops on each of the core-clock chains 0 to 6 and 608 on the fabric chain 7.

There are 45,837 decap cells (1.53 nF at 1.2 V), in the free rows outside the window sandwiches, locked in place. They cover a cycle's charge only in part (0.67 nC a cycle on the workload), and the block has no dynamic drop analysis, so the chip's own decoupling and grid must still carry the block's switching current.

``make views-r2_0`` writes release 2.0's views into ``build/views/dsc_r2_0`` (128 MHz) and ``build/views/dsc_eco_r2_0`` (133.3 MHz), with the same files as the earlier releases'.

Release 1.1
-----------

Release 1.1 adds one configuration register, VOX_FORMAT at index 0x05, which chooses the order of the two fields in ``vox_tdata`` (Ilmenite-DSC interface, sections Configuration registers and Voxel stream). Its reset value keeps release 1.0's order, ``{coherence, amplitude}``, so a chip that never writes the register sees release 1.0's stream. A WRITE to 0x05 no longer sets ``cmd_error``. The register was added after the RTL freeze, because the renderer's owner has not yet confirmed the format and the chip should not wait for that answer, and it reaches both routed revisions as one functional ECO round (Ilmenite-DSC specification, section Functional ECO of release 1.1). The ports, pin order, outline, abstract LEF, macros, supply wiring and clock tree are release 1.0's, so the chip's floorplan does not change.

.. list-table::
   :header-rows: 1

   * - Item
     - 128 MHz, release 1.0 (R15)
     - 128 MHz, release 1.1 (R20)
     - 133.3 MHz, release 1.0 (R15)
     - 133.3 MHz, release 1.1 (R20)
   * - Made by
     - the flow from the frozen RTL
     - the functional round on the routed base
     - timing rounds 1 and 2 on the base
     - the functional round on timing round 2
   * - Setup, slow corner
     - +0.162 ns
     - +0.278 ns
     - +0.102 ns at 7.5 ns
     - +0.023 ns at 7.5 ns, +0.335 ns at 7.8125 ns
   * - Hold, slow, typical and fast corners
     - +0.121, +0.055, +0.003 ns
     - +0.182, +0.104, +0.041 ns
     - +0.173, +0.108, +0.042 ns
     - +0.186, +0.104, +0.038 ns
   * - Registers
     - 7,096
     - 7,099
     - 7,096
     - 7,099
   * - Sign-off
     - ``SIGNOFF PASS`` at the release bars
     - ``SIGNOFF PASS`` at the release bars (31 checks) in the release run, and every own check passes
     - ``SIGNOFF PASS`` at the release bars
     - ``SIGNOFF PASS`` at the release bars (31 checks) in the release run, and every own check passes

The round changes each revision in the same way, since the patch is derived from the same new synthesis and both starts have the same netlist but for release 1.0's timing-round cells. It adds the three registers (``command.shadow_format`` and ``command.vox_format`` in the command unit, ``out.order`` beside the output FIFO), 40 cells that form the sixteen voxel multiplexers (two or three each) between the blend's output registers and the FIFO, the order register's load multiplexer, five buffers for the order register's 32 loads, five cells for the VOX_FORMAT shadow's load, 22 cells that rebuild the command unit's ``write_valid`` and ``cmd_error`` cones, and antenna diodes where the router's check asks for them (seven in R16; eight on the 128 MHz revision and three on the 133.3 MHz revision in the release run R20). It removes 17 cells of the old cones and the 36 antenna diodes on their nets. In the release run R20 sign-off counts 77 cells added, 17 removed and one resized on the 128 MHz revision, where setup repair gave the hold delay cell on the path into ``out.no_credit`` back its buffer (that path read -0.147 ns after the patch) and the round put one hold delay cell in front of the scan input of ``interp_a.side_q[3]`` (the base's 3 ps spot), and 76 added, 17 removed, one resized and one moved on the 133.3 MHz revision, where setup repair resized one cell on the same path (-0.144 ns after the patch). Sign-off counts 287 and 276 nets routed again. The new registers hang on three leaf clock nets with room (``clknet_leaf_39_core_clk_regs`` with 6 sinks, ``clknet_leaf_465_core_clk_regs`` with 7, and the active set's ``clknet_leaf_63_command.copy_clk`` with 6), which were routed again, and no other clock wire and no clock-tree cell changed: the round holds every other clock wire while it routes and moves the cells it changed off them first (Ilmenite-DSC specification, section Functional ECO of release 1.1). The round took 40.6 and 30.5 minutes side by side at 7 threads in R20. The first release run of release 1.1, R17 at commit ``4d92403``, routed without that hold, and its router moved a few segments of 12 and 11 other clock nets near the new cells. R20's starts came from the other path through the route stage of release 1.0's base (+0.045 ns by the flow, where R15's read +0.162 ns), as the review run's did; a clean build may give either, and the 1.1 figures above are R20's. Sign-off's clock skew is 0.703 and 0.696 ns and its clock-pin slew 115.6 ps. The views place ``core_clk``'s registers at 2.251 to 2.920 ns (128 MHz) and 2.256 to 2.918 ns (133.3 MHz) at the slow corner, against 2.213 to 2.905 ns on R20's release 1.0 base: the latest register is within 15 ps of release 1.0's, but the earliest is 38 to 43 ps later, as in R17, for a cause that was not traced, so the spread that the chip must absorb is 0.66 to 0.67 ns instead of 0.69 to 0.70 ns.

``make views`` writes the views of release 1.1 into ``build/views/dsc_r1_1`` (128 MHz) and ``build/views/dsc_eco_r1_1`` (133.3 MHz), with the same files as release 1.0's, and ``make views-check`` holds their ports, pin order and outline equal to release 1.0's base.

Outline and keep-out
--------------------

The die is 2203.2 x 1470.42 um with its origin at the south-west corner, and every position below is in um from that corner. The core runs from (9.6, 7.56) to (2193.6, 1462.86), which is 2184.0 x 1455.3 um.

The keep-out takes the south-west corner from (0, 0) to (440.64, 367.605), a fifth of the die's width by a quarter of its height. It is left to the process monitor and its analog routing. It holds no cells, no rows and no power grid, and it has a placement blockage and routing obstructions on Metal1 to TopMetal1 in the database. TopMetal2 is not obstructed there. The abstract LEF of the views obstructs Metal1 to TopMetal1 over the rest of the outline but not over the keep-out, so the chip can place the monitor and route there on every layer.

The eight SRAMs (702.83 x 136.97 um each) stand in two stacks of four in the north-east, from (727.94, 489.98) to (2193.6, 1462.86). Over the whole block the chip can route only on TopMetal2.

Pins
----

Every signal pin is a 0.2 x 0.72 um rectangle on the die edge, on Metal2 on the north and south edges and on Metal3 on the west and east edges. The flow placed the pins inside the regions of the specification (Ilmenite-DSC specification, section Floorplan), so within a group the bits are not in numerical order. The tables give the order along each edge and the span of pin centres. The order was read from R09's routed database and is the same in R11's (the pin-order files of both view sets are equal). Neighbouring pins stand at least 0.96 um apart on the north and south edges and 0.84 um on the west and east edges.

North edge, west to east (Metal2). The read-port pins are interleaved in one run from 489.12 to 594.72 um.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits, west to east
     - Span (um)
   * - ``m_axi_araddr``
     - out
     - 0, 6, 27, 9, 5, 2, 26, 21, 18, 14, 10, 12, 3, 24, 19, 16, 13, 20, 25, 29, 4, 28, 22, 17, 11, 7, 31, 15, 8, 30, 23, 1
     - 489.12 to 589.92
   * - ``m_axi_rready``
     - out
     -
     - 490.08
   * - ``m_axi_rdata``
     - in
     - 25, 5, 23, 14, 7, 56, 46, 12, 47, 50, 61, 58, 54, 41, 45, 43, 3, 36, 32, 2, 27, 24, 21, 19, 16, 13, 10, 6, 51, 55, 39, 17, 33, 28, 9, 22, 63, 11, 52, 49, 15, 8, 38, 34, 30, 29, 0, 1, 18, 31, 62, 37, 53, 26, 60, 59, 48, 57, 42, 35, 40, 20, 4, 44
     - 491.04 to 594.72
   * - ``m_axi_arlen``
     - out
     - 3, 4, 5, 2, 0, 6, 7, 1
     - 494.88 to 579.36
   * - ``m_axi_arready``
     - in
     -
     - 501.60
   * - ``m_axi_rresp``
     - in
     - 1, 0
     - 542.88 to 585.12
   * - ``m_axi_arvalid``
     - out
     -
     - 566.88
   * - ``m_axi_rvalid``
     - in
     -
     - 572.64
   * - ``m_axi_rlast``
     - in
     -
     - 581.28
   * - ``axi_clk``
     - in
     -
     - 637.92
   * - ``axi_rst_n``
     - in
     -
     - 638.88

West edge, south to north (Metal3)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits, south to north
     - Span (um)
   * - ``cmd_data``
     - in
     - 24, 25, 27, 26, 28, 31, 30, 13, 15, 14, 7, 6, 29, 5
     - 515.34 to 799.26
   * - ``cmd_error``
     - out
     -
     - 804.30
   * - ``cmd_data``
     - in
     - 21, 22, 23, 20, 9, 8, 4, 19
     - 805.98 to 831.18
   * - ``cmd_valid``
     - in
     -
     - 832.02
   * - ``cmd_ready``
     - out
     -
     - 832.86
   * - ``cmd_data``
     - in
     - 16, 18, 17, 2, 0, 11, 10, 3, 12, 1
     - 842.10 to 915.18

East edge, south to north (Metal3)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits, south to north
     - Span (um)
   * - ``vox_tdata``
     - out
     - 0, 11, 10, 12, 5, 6, 7, 8, 3, 4, 9
     - 91.98 to 100.38
   * - ``vox_tuser``
     - out
     -
     - 101.22
   * - ``vox_tdata``
     - out
     - 2
     - 102.90
   * - ``vox_tlast``
     - out
     -
     - 103.74
   * - ``vox_tdata``
     - out
     - 14, 15, 13, 1
     - 108.78 to 125.58
   * - ``vox_tvalid``
     - out
     -
     - 128.94
   * - ``vox_tready``
     - in
     -
     - 129.78

South edge, west to east (Metal2)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits, west to east
     - Span (um)
   * - ``scan_out``
     - out
     - 0
     - 529.44
   * - ``scan_in``
     - in
     - 1, 0
     - 530.40 to 531.36
   * - ``core_clk``
     - in
     -
     - 532.32
   * - ``scan_en``
     - in
     -
     - 533.28
   * - ``scan_out``
     - out
     - 1
     - 534.24
   * - ``test_mode``
     - in
     -
     - 535.20
   * - ``scan_in``
     - in
     - 2
     - 599.52
   * - ``scan_out``
     - out
     - 2
     - 659.04
   * - ``scan_in``
     - in
     - 3
     - 690.72
   * - ``scan_out``
     - out
     - 3
     - 826.08
   * - ``core_rst_n``
     - in
     -
     - 873.12
   * - ``scan_out``
     - out
     - 7, 6, 5, 4
     - 874.08 to 876.96
   * - ``scan_in``
     - in
     - 7, 6, 5, 4
     - 877.92 to 880.80

Supply
------

The block has one supply pair, VDD and VSS at 1.2 V nominal, and its pins are the vertical TopMetal1 straps of its grid (``flow/pdn.tcl``), 4 um wide. VDD and VSS alternate every 50.4 um. Straps that lie over the keep-out's width start at y = 369.245, just above it. Three short VDD segments stand in the 60 um gap between the two columns of SRAMs and are pins as well.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre x (um)
     - Extent in y (um)
   * - VDD
     - 21
     - 85.2 + 100.8 k, k = 0 to 20 (85.2 to 2101.2)
     - 7.34 to 1463.08 or 1463.49, from 369.245 for the four west of 440.64
   * - VDD
     - 3 segments
     - 1460.66
     - 464.31 to 647.01, 812.07 to 1138.41, 1303.47 to 1463.49
   * - VSS
     - 22
     - 34.8 + 100.8 k, k = 0 to 21 (34.8 to 2151.6)
     - 6.93 to 1463.08, from 369.245 for the five west of 440.64

The chip's TopMetal2 straps must run east to west across these pins and connect to them at the lines that sign-off feeds. The lines lie every 151.2 um, starting 75.6 um above the core's south edge:

    y = 83.16 + 151.2 k,  k = 0 to 9  (83.16, 234.36, 385.56, ..., 1443.96)

The lines at 83.16 and 234.36 cross the keep-out, where there is no strap to feed. Sign-off feeds every crossing of a line with a pin of each net, 206 points on VDD and 210 on VSS (``flow/power_sources.tcl`` derives them from the routed database). Each line is fed on both nets, so the chip needs a VDD strap and a VSS strap at every line, side by side. The kit's layout rules (SG13G2 Layout Rules, section 5.25 TopMetal2) set the spacing of such a pair:

.. list-table::
   :header-rows: 1

   * - Rule
     - Description
     - Value
   * - TM2.bR
     - Minimum space of TopMetal2 lines if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um (not checked within IND regions)
     - 5.00 um
   * - TM2.b
     - Minimum TopMetal2 space or notch
     - 2.00 um

A strap pair runs in parallel across the whole block, far more than 50 um, so straps wider than 5.0 um must stand at least 5.00 um apart. TM2.bR is one of the kit's main rules, but the block has no TopMetal2, so the rule only comes into play in the chip's own DRC.

The block's own share of the static drop, from the feed points to the cells, is well inside the specification's 3% on each rail. Sign-off computes it at the typical corner with ideal supplies at the feed points and the workload's power at 7.8125 ns (103.4 mW in both revisions). The drop at 7.5 ns was not computed. Whatever the chip's grid drops on the way to the feed points comes on top, and a sparser TopMetal2 pattern than the one above must be analysed again.

.. list-table::
   :header-rows: 1

   * - Rail
     - R09
     - R11
     - Worst place (um)
   * - VDD
     - 1.81 mV (0.15%)
     - 1.81 mV (0.15%)
     - (952.5, 1138.1)
   * - VSS
     - 2.02 mV (0.17%)
     - 2.02 mV (0.17%)
     - (715.4, 891.9)

Clock latencies
---------------

Each clock port drives a tree of its own inside the block, so a clock edge at the port reaches the block's registers some time later. That latency is in the Liberty views, and the chip's clock tree must balance the block's clock ports against the chip registers at the other end of each interface, so that the port budgets below hold at the top. The SRAM clock pins hang on an earlier tap of the tree than the registers (Ilmenite-DSC specification, section Clocks), which is internal to the block and needs nothing from the chip. The table gives each clock's latency at each corner from the views build.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Pins
     - R09 min / max (ns)
     - R11 min / max (ns)
   * - ``core_clk``
     - registers
     - slow
     - 6,488
     - 2.213 / 2.905
     - 2.213 / 2.903
   * - ``core_clk``
     - registers
     - typical
     - 6,488
     - 1.456 / 1.900
     - 1.456 / 1.899
   * - ``core_clk``
     - registers
     - fast
     - 6,488
     - 1.032 / 1.353
     - 1.032 / 1.351
   * - ``core_clk``
     - SRAM clock pins
     - slow
     - 16
     - 1.802 / 2.233
     - 1.802 / 2.232
   * - ``core_clk``
     - SRAM clock pins
     - typical
     - 16
     - 1.181 / 1.479
     - 1.181 / 1.478
   * - ``core_clk``
     - SRAM clock pins
     - fast
     - 16
     - 0.843 / 1.067
     - 0.842 / 1.066
   * - ``axi_clk``
     - registers
     - slow
     - 608
     - 0.607 / 0.635
     - 0.607 / 0.635
   * - ``axi_clk``
     - registers
     - typical
     - 608
     - 0.388 / 0.415
     - 0.388 / 0.415
   * - ``axi_clk``
     - registers
     - fast
     - 608
     - 0.267 / 0.294
     - 0.267 / 0.295

The register latency of ``core_clk`` spreads over 0.70 ns at the slow corner (2.213 to 2.911 ns in R15, and the same in R16's base), and the chip must absorb that spread, since the port budgets count from the mean arrival. ``make clock-spread`` walks each register's clock path back to the port on R16's base (slow corner, the views' extraction, no derate):

.. list-table::
   :header-rows: 1

   * - Path from the port
     - Registers
     - Latency (ns)
   * - through a clock gate, 16 buffers
     - 23
     - 2.213 to 2.278
   * - through a clock gate, 17 to 20 buffers
     - 3,546
     - 2.285 to 2.747
   * - no clock gate, 21 buffers
     - 24
     - 2.440 to 2.546
   * - no clock gate, 22 buffers
     - 2,770
     - 2.520 to 2.791
   * - no clock gate, 23 buffers
     - 125
     - 2.683 to 2.911

The tree builder balances the gated branches (the front end behind its hold gates and the command unit's register groups) against the free ones only coarsely. The gated registers reach their clock through 16 to 20 buffers and a gate, the free ones through 21 to 23 buffers, and the latest are the registers of ``window_a``'s side pipeline, about 1.1 mm from the clock port, while the earliest are ``map_b`` registers behind their gate. The tree is deep because the kit's fanout limit of 8 binds it too (clusters of 8, a buffer every 100 um) over a 2.2 x 1.5 mm block. The SRAM clock pins are clocked earlier on purpose (Ilmenite-DSC specification, section Clocks).

The latencies are nominal, from the port to the clock pin with the views' scaled extraction and no derate, and equal the Liberty views' clock tree path arcs. ``axi_clk`` reaches no SRAM. They come from ``make views`` on R09 and R11 (``scripts/clock_latency.py``, which also writes ``build/views/dsc_latency.csv``). Because the ECO rounds kept every clock wire, the two revisions differ by 2 ps at most.

Port budgets
------------

The budgets below are the block's constraints (``constraints/dsc_func.sdc``) and the limits that sign-off holds them to. Input and output delays count from the mean clock arrival at the block's own registers, not from the clock port. The budgets therefore assume that the chip's registers at the other end see the clock edge when the block's registers do, so the chip's tree must reach the block's clock port earlier by the block's latency, or the difference comes out of the budget. Every input is driven by ``sg13g2_buf_4`` and every minimum delay is 0 ns, which is what hold is checked against.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay
     - R09
     - R11
     - Output load
   * - Command link
     - ``cmd_valid``, ``cmd_data``, ``cmd_ready``, ``cmd_error``
     - ``core_clk``
     - 45% of the period
     - 3.516 ns
     - 3.375 ns
     - 20 fF
   * - Voxel stream
     - ``vox_tready``, ``vox_tdata``, ``vox_tvalid``, ``vox_tlast``, ``vox_tuser``
     - ``core_clk``
     - 40% of the period
     - 3.125 ns
     - 3.0 ns
     - 10 fF
   * - Read port
     - ``m_axi_*``
     - ``axi_clk``
     - 5.0 ns (50% of 10 ns)
     - 5.0 ns
     - 5.0 ns
     - 15 fF
   * - Core reset and test ports
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 40% of the period
     - 3.125 ns
     - 3.0 ns
     - 10 fF
   * - Fabric reset and chain 7
     - ``axi_rst_n``, ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 40% of the period
     - 4.0 ns
     - 4.0 ns
     - 10 fF

The setup uncertainty is 0.234 ns on ``core_clk`` in both revisions and 0.3 ns on ``axi_clk``, and the hold uncertainty is 50 ps. In shift mode (``constraints/dsc_shift.sdc``) both clocks run at 40 ns and every port has 40% of it, 16 ns.

Some ports carry exceptions that the chip should keep. Both resets are asynchronous. In functional mode they reach only the reset synchronizers, and their paths are bounded to one period of their own clock, with clock latency ignored and no removal check. ``test_mode`` and ``scan_en`` are held low in functional mode and high in shift mode, so they are static in each mode. Inside the block every path into the first stage of a synchronizer and every path from crossing-FIFO storage to the reading side is bounded to 5 ns without clock latency (a datapath-only maximum delay), with no hold check, as the specification's section Flushing the crossings requires; a chip that times the block flat should keep these bounds.

Reset sequence
--------------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain. Both clocks must run whenever a reset is asserted, and each reset must be held low for at least 16 cycles of each running clock. At power-up both resets must be low together, because the flops of the clock-domain crossings are reset only while both are asserted (Ilmenite-DSC specification, section Flushing the crossings). After that either reset can be asserted alone, with no minimum time between resets.

.. list-table::
   :header-rows: 1

   * - Interval
     - Bound
     - R09, 128 MHz
     - R11, 133.3 MHz
   * - Reset held low, functional clocks
     - 16 cycles of each clock
     - 160 ns
     - 160 ns
   * - Reset held low before a scan shift, 25 MHz clocks
     - 16 cycles of each clock
     - 640 ns
     - 640 ns
   * - Core reset released to both sides running
     - 10 T_c + 4 T_f
     - 118.1 ns
     - 115 ns
   * - Fabric reset released to both sides running
     - 10 T_f + 9 T_c
     - 170.3 ns
     - 167.5 ns

T_c and T_f are the core and fabric periods, and the release times include the port's synchronizer. While ``core_rst_n`` is low and until its synchronizer releases, ``cmd_ready`` and ``vox_tvalid`` are low, and while ``axi_rst_n`` is low, ``m_axi_arvalid`` and ``m_axi_rready`` are low. A command word offered in the first cycle after the core synchronizer releases is accepted at the next rising edge. A START after a core reset waits until the read port has drained the bursts issued before the reset, so the sequencer can send it at once: no volume starts before that; a START offered in the first cycle after the release is accepted and waits. Outside a reset either clock may stop; the block goes on when it runs again.

Scan
----

The block has eight scan chains. Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``axi_clk``, so the tester must clock both ports. The tester shifts at 25 MHz (40 ns) with ``test_mode`` and ``scan_en`` high and both resets held high. ``test_mode`` opens every clock gate and bypasses the reset synchronizers, so in test mode the reset ports act directly on the registers. In functional mode ``test_mode`` and ``scan_en`` must be tied or driven low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, release 1.0
     - Flops, release 1.1
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - ``core_clk``
     - 926
     - 927
     - 531.36
     - 529.44
   * - 1
     - ``core_clk``
     - 927
     - 927
     - 530.40
     - 534.24
   * - 2
     - ``core_clk``
     - 927
     - 927
     - 599.52
     - 659.04
   * - 3
     - ``core_clk``
     - 927
     - 928
     - 690.72
     - 826.08
   * - 4
     - ``core_clk``
     - 927
     - 927
     - 880.80
     - 876.96
   * - 5
     - ``core_clk``
     - 927
     - 928
     - 879.84
     - 876.00
   * - 6
     - ``core_clk``
     - 927
     - 927
     - 878.88
     - 875.04
   * - 7
     - ``axi_clk``
     - 608
     - 608
     - 877.92
     - 874.08

The 7,096 scan flops are every flop of release 1.0, and release 1.1 adds three (VOX_FORMAT's shadow and active bits on chains 0 and 3, the output unit's order register on chain 5), so the core-clock chains still differ by one flop at most. Release 1.0's chain lengths come from the scan flush of R09's routed netlist (``make scan``, which passed on every chain), and the scan flush of R11's round 2 netlist passes with the same lengths. Release 1.1's come from the chain trace and scan flush of R16's functional rounds (``make scan-r1_1``). No chain ends on a synchronizer's first stage. Sign-off times the shift mode, with hold at +0.003 ns on R09 and +0.041 ns on R11 at the fast corner. No capture mode is timed and the block comes with no test patterns.

SRAMs
-----

Each window bank is one ``RM_IHPSG13_2P_256x32_c2_bm_bist``, wrapped in ``rtl/dsc_sram.sv``, with port A for writes and port B for reads. The wrapper ties every BIST input inactive and the delay inputs high, as the kit's datasheet for the macro requires (``*_DLY`` must always be tied to 1). None of these pins reaches a block port.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Tied to
   * - ``A_BIST_EN``, ``B_BIST_EN``, and the other ``*_BIST_*`` inputs of both ports
     - 0
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_BM``, ``B_BM``
     - all ones
   * - ``A_REN``, ``B_WEN``, ``B_DIN``
     - 0
   * - ``A_DOUT``
     - unconnected

The macros therefore cannot be tested through their BIST ports from the chip, and scan does not reach their arrays. No memory test of the window banks comes with the block.

Left to the chip
----------------

The block's GDS holds filler cells but no metal fill, and sign-off does not check density. The chip's fill and density checks must cover the block, including TopMetal2, which is empty over it. To size that fill, the kit's density deck was run on R11's GDS outside sign-off (``make deck-probes FLOW_VARIANT=eco2``, ``scripts/deck_probes.sh``, about 13 minutes at 2 threads). The global densities without fill are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density over the block
     - Kit's global range
   * - Activ
     - 30.8%
     - 35 to 55%
   * - GatPoly
     - 17.3%
     - at least 15%
   * - Metal1
     - 26.0%
     - 35 to 60%
   * - Metal2
     - 15.3%
     - 35 to 60%
   * - Metal3
     - 18.8%
     - 35 to 60%
   * - Metal4
     - 13.4%
     - 35 to 60%
   * - Metal5
     - 8.3%
     - 35 to 60%
   * - TopMetal1
     - 7.4%
     - 25 to 70%
   * - TopMetal2
     - 0.0%
     - 25 to 70%

Every layer but GatPoly is under its minimum, and the 800 x 800 um windows of Metal1 to Metal5 (M1Fil.h to M5Fil.h) fail as well, so the chip's fill has to reach into the block on all of them. No layer is near its maximum.

Sign-off's antenna check (OpenROAD's, with the technology LEF's rules) passes on both revisions. The kit's KLayout antenna deck takes any diffusion on a net, a driver's drain included, as protection at every layer once the whole net joins it, and then allows a cumulative ratio of 20,000. A stricter copy takes a diffusion's protection only at a layer whose partial net (the metal up to that layer that reaches the gate) joins it, and holds the other layers to the cumulative limit of 200; it was run on R11's GDS in the same probe (about 25 minutes). It flags five nets: ratios of 238.0 and 203.3 and 207.1 at input gates inside the SRAMs of ``window_a`` bank 3 (the first) and ``window_b`` bank 3 (the other two), and of 200.2 and 200.0 at a scan flop of the command unit and a buffer. In each, one layer below the one where the driver joins holds nearly all of the ratio (Metal4 for two SRAM nets, Metal2 for the third, Metal3 for both standard-cell nets).

``make antenna-trace`` (after ``make deck-probes`` on the same variant) runs OpenROAD's antenna check with a per-pin report on every net into the cells and macros that hold the flagged gates, and ranks the partial nets that no diffusion joins against the limit of 200. On R11 (``build/probes/eco2/antenna_trace.txt``, 26 s) the two standard-cell nets read 199.3 (``net8973`` into buffer ``fanout8981``, Metal3) and 199.2 (``net12552`` into the D pin of ``command.g_family[0].family_slice_recip[13]``, Metal3), and the closest SRAM pins are ``window_b`` bank 3 ``B_MEN`` (187.0, Metal4) and ``A_DIN[30]`` (186.4, Metal2) and ``window_a`` bank 3 ``A_ADDR[1]`` (181.6, Metal4) and ``A_DIN[6]`` (177.7, Metal4). The deck gives a gate inside a macro by its place only, so the SRAM nets are matched by layer and ratio, and the ``window_a`` gate is not tied to one of its two candidates. So the router leaves these nets at 0.89 to 0.997 of the limit on OpenROAD's count, with the driver joined only on a higher metal. KLayout's count is 0.4 to 0.5% higher on the two standard-cell nets (the wires' drawn area) and 9 to 31% higher on the SRAM nets (the macro's inside metal, which the SRAM's LEF gives as a partial metal area). The flow's antenna repair after global routing has no ratio margin (``repair_antennas -ratio_margin`` is not used). The chip's antenna check should cover the block's nets into the SRAMs and the two standard-cell nets. The same probes on the base R14 (``make deck-probes FLOW_VARIANT=r14``, then ``make antenna-trace``) read the same density on every layer to 0.01%, the same ten gate shapes at the same ratios, and the same OpenROAD figures on the same nets, since the ECO rounds do not touch them.

Sign-off runs the kit's main, back-end and well DRC decks, with no marker on R09 and R11. The extra rule groups are left out for a block of over 10,000 cells, as at a release (``[decks] extra_rules = false`` in the sign-off configuration). Sign-off's DRC was also run once on R11 with them (``make drc-extra``, a copy of the configuration with that key set): 862 rules against the usual 590, no marker, 2 h 24 min at 3 threads. On the base R14 (``make drc-extra-base FLOW_VARIANT=r14``) it ran the same 862 rules with no marker, in 2 h 48 min at 3 threads beside a run of 8 threads. The SRAMs are black boxes to the block's DRC and LVS, so the chip's own full DRC has to take in the inside of the macros.


What the block does not have
----------------------------

Release 2.0 has spare and decap cells (section Release 2.0). Releases 1.0 and 1.1 have neither, so a later change to them cannot stay in metal, and the chip's own decoupling must cover them.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason and consequence
   * - Dynamic drop analysis
     - Not run. Only the static drop is checked (sign-off, 3% a rail), so the chip must judge the block's switching current itself.
   * - Memory test
     - The SRAMs' BIST pins are tied inactive in the wrapper (section SRAMs) and scan does not reach the arrays, so the window banks cannot be tested from the chip.

Open items
----------

Release 1.1 writes either order of the voxel's fields, chosen by VOX_FORMAT, with release 1.0's ``{coherence[3:0], amplitude[11:0]}`` after reset. Which order the chip will program still has to be confirmed by the renderer's owner, and it stays on the sign-off pending list until then.

The earliest ``core_clk`` register of release 1.1 is 38 to 43 ps later than release 1.0's at the slow corner (R17 and R20), for a cause that was not traced; the views give the latencies of the databases as built.
