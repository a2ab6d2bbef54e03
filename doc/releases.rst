Ilmenite-DSC releases
=====================

This document holds the released revisions of the block and how each of them is rebuilt. Each release of ``dsc`` consists of two routed revisions, the 128 MHz base and the 133.3 MHz revision, and is named by its commit and by the release run that signed it off.

Release 2.1.1
-------------

Release 2.1.1 is release 2.1's design with one more unit testbench. ``scan_ports_tb`` runs the whole RTL and requires ``scan_out`` to read 0 on every clock edge and at any change, in reset, functional operation, scan shift, capture and test mode, as the interface requires of the RTL (Ilmenite-DSC interface, section Ports). A mutant that ties ``scan_out[0]`` high passed every test of CI before, since the top-level bench does not look at ``scan_out`` and the scan stitch replaces the tie whatever its value; ``make survivors`` now runs the bench on the RTL and on that mutant, which it catches (Ilmenite-DSC verification, section Mutation check). ``make signoff`` runs ``make survivors`` among the own checks. No RTL, constraint, flow or sign-off configuration file differs from release 2.1's.

Release 2.1.1 is commit ``d31c8ba``, and its release run is R30: ``make signoff NUM_CORES=8`` in a fresh clone beside the specification's lock folder with an empty build folder, first in a working period, from 01:25 to 04:30 (3 h 04 min; CI ran beside it for its first 15 minutes). The route stage ended on release 2.1's recorded checksum, every own check and unit testbench passed, and both revisions gave ``SIGNOFF PASS`` at ``--release`` (30 and 31 checks). ``runs/signoff.csv`` came out byte for byte as R29 wrote it, so every sign-off figure of release 2.1 stands: setup +0.221 ns at 7.8125 ns and +0.214 ns at 7.5 ns, hold +0.225 / +0.111 / +0.032 ns (the worse of the two revisions), crossing paths +1.169 ns against 5 ns, skew 0.263 ns, clock-pin slew 127.5 ps, 77.5 mW with 18.9 mW in the clock network. Release 2.1.1 is signed off, and its databases are release 2.1's.

To rebuild release 2.1.1, run ``make signoff`` at its commit.

Release 2.1
-----------

Release 2.1 mends two faults that every earlier release has, and is implemented again from synthesis by release 2.0.1's flow:

- The plane floor never falls within a volume (Ilmenite-DSC specification, section Ring floor). The computed probe radius is not monotonic in z, so far off axis at the finest range pitch a later plane's probe can give a word one below the plane before. The ring of releases 1.0 to 2.0.1 set the floor to each probe's word but only ever stepped its top boundary up, so the lookup could pass a word that no chunk would bring, and the block hung with ``cmd_ready``, ``vox_tvalid`` and ``cmd_error`` low until a core reset; where the chunk did come in time, a voxel that the overflow test fails could leave with data instead of zero and ``cmd_error``. The ring now keeps the largest probe word of the volume (``rtl/dsc_ring.sv``), and so does the reference model. The ``ring_edges`` bench run has a volume of that kind; it hangs on release 1.1's RTL and passes on release 2.1's.
- Every path into the first stage of a synchronizer and from crossing-FIFO storage to the reading side is bounded to 5 ns without clock latency, as the specification's section Flushing the crossings requires, in both modes' SDCs and so in the flow, sign-off and the hand-off SDC. Earlier releases bounded them to the shorter period (7.8125 or 7.5 ns), so a flush after a core reset could in principle let the fabric half see req fall before a cleared write pointer.

The RTL under ``rtl/`` is now release 2.1's: release 1.1's voxel-format change (``eco/vox_format.patch``, kept as that release's change) applied, and the ring's floor rule. ``design.json`` and the flow read it. The make targets and sign-off configurations of releases 1.0 and 1.1 are not in this commit; they and the functional round's scripts, which stay in ``eco/``, run at commit ``3c51ec7`` (section How to rebuild).

The released databases of releases 1.0, 1.1, 2.0 and 2.0.1 stay as they are, and all of them carry the hang and the longer crossing bound.

Release 2.1 is commit ``8db4768``, and its release run is R29. Release 2.0.1's flow is run unchanged but for the route stage's balance of ``core_clk`` (``b512672``; Ilmenite-DSC specification, section Clock tree). Its first build R27 mended two faults of the clock-tree script that the new placement brought out (a height at which no two nodes fit one buffer's load, and a top buffer far from the root; commits ``bf05829`` and ``6e76925``), but its balance left ``core_clk`` at 1.718 to 2.319 ns at round 10: round 7 had sized 18 leaf buffers of one clock gate up, and the legalizer had put the wider cells into free gaps up to 937 um away, which made the latest register 0.27 ns later. The route stage now tries a size step only where the larger cell fits between its neighbours in the row, keeps it only if no register below the buffer's parent ends later, and undoes a balance round that leaves the latencies further from the targets, after which the balance ends and hold is repaired (run record R28). A trial of that stage on R27's rounds 0 to 6 and the build R28 from a fresh clone gave the same routed checksum, ``4fd06676...1fb5``, now the record, and ``core_clk`` at 1.692 to 1.955 ns at the slow corner.

Its release run R29 ran ``make signoff NUM_CORES=8`` in a fresh clone of ``ed35084`` beside the specification's lock folder with an empty build folder, first in a working period, from 14:41 to 19:18 (4 h 36 min, on a machine shared with the sign-off part of R28 and with CI). At 16:00, during the route stage, the clone was brought to ``8db4768``, which adds only the Makefile variable that ``make views-check-bad-r2_0`` needs; no stage input changed. The databases up to the clock tree were bit for bit R28's, the route stage ended on the recorded checksum, every own check passed (``core_clk`` at 1.692 to 1.955 ns, spread 0.263 ns), and both revisions gave ``SIGNOFF PASS`` at ``--release`` (30 and 31 checks), with every sign-off figure equal to R28's. Setup is +0.221 ns at 7.8125 ns and +0.214 ns at 7.5 ns after the timing rounds resized four cells; hold is +0.225 / +0.111 / +0.032 ns at the slow, typical and fast corners (the worse of the two revisions); the crossing paths meet their 5 ns bound with +1.169 ns at the slow corner; sign-off's clock skew is 0.263 ns and its clock-pin slew 127.5 ps; the workload draws 77.5 mW with 18.9 mW in the clock network. Release 2.1 is signed off and is the released database.

A tree whose chains of single buffers repeat their wires (trial F in R27, the option ``CTREE_CHAIN_SPREAD=1`` of ``906aaf1``) is in the flow, off by default, and not part of the release.

To rebuild release 2.1, run ``make signoff`` at its commit.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with its clock tree balanced after routing, so that ``core_clk`` meets the latency targets that release 2.0 missed (pending row ``r2_0_clock_spread``). The RTL, outline, pins, macro places, power grid, spare and decap cells, the timing rounds and the sign-off configurations are release 2.0's; three options of release 2.0's flow are now set by default (Ilmenite-DSC specification, section Physical design of release 2.0, Clock tree):

- ``CTREE_DETOURS``: the tree estimates a wire that an SRAM lies across round the SRAM (trial R24);
- ``R2_0_DIODE_AT_PIN``: the route stage's margin diode for an SRAM input goes beside the pin (trial R24);
- ``R2_0_CLOCK_BALANCE``: the route stage balances ``core_clk``'s register latencies on each round's extraction (``flow/r2_0/clock_balance.tcl``), mends slew and capacitance misses by sizing the driver, and repairs hold last.

Release 2.0.1 is commit ``3c51ec7``, and its release run is R26: ``make signoff NUM_CORES=8`` in a fresh clone beside the specification's lock folder with an empty build folder, first in a working period, from 17:25 to 22:04 (4 h 39 min, on a machine shared with a build and CI). Every own check passed, among them ``make clock-spread-r2_0`` (``core_clk`` at 1.648 to 1.889 ns at the slow corner, spread 0.241 ns), the route stage ended on the recorded checksum ``60fadb88...997e``, and both revisions gave ``SIGNOFF PASS`` at ``--release`` (30 and 31 checks), with every figure equal to the build R25's. Release 2.0.1 is signed off and is the released database. Release 2.0's route checksum was ``559096a2...e8d5``.

The build R25 (``c769b96`` and ``97321f7``, in the main checkout's build folder, not a fresh clone) met the latency targets: ``core_clk`` at 1.648 to 1.889 ns at the slow corner (spread 0.241 ns, largest 1.889 ns), sign-off's skew 0.241 ns and clock-pin slew 121.9 ps. Every own check passed, and both configurations gave ``SIGNOFF PASS`` at ``--record`` and ``--release``. Setup is +0.327 ns at 7.8125 ns and +0.090 ns at 7.5 ns after the timing rounds resized two cells, 10 ps under the aim of +0.10 ns; hold is +0.173 / +0.119 / +0.034 ns on both revisions. The clock network takes 19.1 of 77.6 mW on the workload. The route stage took nine rounds (R23: five); its routed checksum, the same in a repeat under environment padding without address randomization, is the new record.

To rebuild release 2.0.1, run ``make signoff`` at its commit.

Release 2.0
-----------

Release 2.0 is commit ``b38bc9a``, and its release run is R23. It implements release 1.1's RTL again from synthesis on release 1.0's outline, pins, macro places and power grid, with a clock tree built by its own script, spare and decap cells, timing-driven placement and a route stage that repeats, and raises it to 133.3 MHz by the timing rounds on its routed base (Ilmenite-DSC specification, section Physical design of release 2.0). Its revisions are built as flow variants ``r2_0``, ``r2_0_eco1`` and ``r2_0_eco2`` and signed off by ``signoff/dsc_r2_0.toml`` and ``signoff/dsc_eco_r2_0.toml``.

Both revisions pass sign-off at the release bars. Every own check of the project passed in R23 but ``make clock-spread-r2_0``: ``core_clk`` reaches its registers at 1.523 to 2.229 ns at the slow corner, against targets of at most 0.30 ns of spread and 2.0 ns of latency (pending row ``r2_0_clock_spread``). That target is not met, and ``make signoff`` ends with a failure status for it after running every later step.

.. figure:: ../runs/r23/routed.png

   Release 2.0's 133.3 MHz revision, routed in its release run R23.

Release run R23
~~~~~~~~~~~~~~~

R23 ran ``make signoff NUM_CORES=8`` in one go first in a session, in a fresh clone of ``b38bc9a`` beside the specification's lock folder with an empty build folder, from 18:42 to 20:35 (1 h 54 min). Its clock-tree database was bit for bit that of the trial build R22, and its route stage ended on the checksum that ``runs/r2_0_route.sha256`` held at ``b38bc9a`` (``559096a2...e8d5``). Both configurations gave ``SIGNOFF PASS`` at ``--release`` with 30 and 31 checks. The 128 MHz revision met setup with +0.466 ns and the 133.3 MHz revision with +0.153 ns at 7.5 ns; hold is +0.130 / +0.120 / +0.051 ns on both. The timing rounds changed no cell, since the base already met 7.5 ns. Sign-off's clock skew is 0.706 ns and its clock-pin slew 97.3 ps; the clock network takes 18.9 mW of 77.5 mW on the workload, against 44.3 of 103.4 mW in release 1.1.

The trial build R22 at ``2b32264`` and ``4c52899`` had failed sign-off's clock-pin slew on two pins (155.0 ps); ``8508b9b`` added the route stage's round for slow clock leaves, which R23 ran.

After the release, the trial R24 built the tree with its wires estimated round the SRAMs (option ``CTREE_DETOURS=1`` of ``flow/r2_0/clock_tree.tcl``) and routed 6,312 of 6,491 registers within 0.35 ns, but did not finish the route stage: one SRAM input's antenna margin was not mended while the stage put its diode at the SRAM's corner, and with the diode beside the pin (``R2_0_DIODE_AT_PIN=1``) the setup round crashed in ``repair_design``. Neither option is set in release 2.0's flow; both are in release 2.0.1's.

Rebuilding release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Run ``make signoff`` at ``b38bc9a``. The options ``CTREE_DETOURS=0 R2_0_DIODE_AT_PIN=0 R2_0_CLOCK_BALANCE=0`` give release 2.0's tree and route stage in later flows, but on later RTL.

Release 1.1
-----------

Release 1.1 is commit ``79d8dac``, and its release run is R20. It is signed off, since both revisions pass sign-off at the release bars and every own check of the project passes.

Release 1.1 adds a configuration register, VOX_FORMAT at index 0x05, that chooses the order of the voxel's two fields (Ilmenite-DSC interface, section Configuration registers). Its reset value keeps release 1.0's format. The register is brought into both routed revisions of release 1.0 by one functional ECO round (``eco/functional.tcl``, ``make functional``), which is applied unchanged to the routed 128 MHz base and to the last timing round of the 133.3 MHz revision. The round holds every clock wire of its start while it routes the patch, after it has moved the cells it changed off the clock wires, so on the clock only the three leaf nets that take the new registers are routed again.

The RTL change after the freeze is a patch, ``eco/vox_format.patch``, which make applies to a copy of the frozen RTL. It was made a patch because the renderer's owner has not yet confirmed the voxel format, and the chip should not wait for that answer. The revisions are signed off by ``signoff/dsc_r1_1.toml`` and ``signoff/dsc_eco_r1_1.toml``, with the design file ``design_r1_1.json``.

.. figure:: ../runs/r20/routed.png

   Release 1.1's 133.3 MHz revision, routed in its release run R20.

The figure shows the two window sandwiches of four SRAMs each in the north-east, with the tap and write registers in the channels between them, and the keep-out in the south-west. The functional round's new cells are in the output unit at the south-east and in the command unit in the west.

Release run R20
~~~~~~~~~~~~~~~

R20 ran ``make signoff NUM_CORES=8`` in one go early in a session, in a fresh clone of ``79d8dac`` beside the specification's lock folder with an empty build folder. It ran from 08:29 to 11:31 (3 h 02 min) and built release 1.0's base and timing rounds, ran the functional round on both revisions, the project's own checks and the views, and then ran ``signoff run --record`` and ``--release`` on both 1.1 configurations.

Both configurations gave ``SIGNOFF PASS`` at ``--release`` with 31 checks each. The 128 MHz revision met setup with +0.278 ns and hold with +0.182 / +0.104 / +0.041 ns, and the 133.3 MHz revision met setup with +0.023 ns at 7.5 ns (+0.335 ns at 7.8125 ns) and hold with +0.186 / +0.104 / +0.038 ns. Every own check passed, among them the functional rounds' frozen-layout check with 0 of 2,094 clock wires changed on each, and ``make signoff`` exited with status 0.

R20's base took the other path through the route stage, the one that the review run took (section Release 1.0). Its rounds therefore started from +0.045 ns and +0.130 ns by the flow, where R17's had started from +0.162 ns and +0.102 ns.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

To rebuild release 1.1, check out ``79d8dac`` and run ``make signoff`` there. Up to commit ``3c51ec7`` the same release run is also named ``make signoff-r1_1`` (section Building and testing).

The earlier release run R17
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run of release 1.1, R17 at commit ``4d92403``, also gave ``SIGNOFF PASS`` on both revisions, with +0.162 ns on the 128 MHz revision and +0.069 ns at 7.5 ns on the 133.3 MHz revision. Its round, however, let the router move segments of 12 and 11 other clock nets, so its frozen-layout check failed. Under ``make signoff``'s ``-j 2``, its rounds' GDS step also raced the report step, and both rounds ran again. Commits ``09dfcc6`` to ``79d8dac`` fix both, and runs R18 and R19 tried the clock-wire hold (see their run records). ``4d92403`` still rebuilds with its own ``make signoff``.

Release 1.0
-----------

Release 1.0 was signed off in the release run R15 at commit ``4568b0d``. It consists of two revisions built from the frozen RTL (commit ``1ad75c1``, section RTL freeze). The 128 MHz base is made by ``make final`` and signed off by ``signoff/dsc.toml``. The 133.3 MHz revision is made by ``make eco``, two timing-ECO rounds on the routed base that resize five cells and add one hold delay cell, and it is signed off by ``signoff/dsc_eco.toml``.

Release run R15
~~~~~~~~~~~~~~~

R15 ran ``make signoff NUM_CORES=8`` in a fresh clone of ``4568b0d`` and gave ``SIGNOFF PASS`` at the release bars on both revisions. The base passed 30 checks, with setup +0.162 ns at 7.8125 ns and hold +0.121 / +0.055 / +0.003 ns. The 133.3 MHz revision passed 31 checks, with setup +0.102 ns at 7.5 ns and hold +0.173 / +0.108 / +0.042 ns.

Figures over clean builds
~~~~~~~~~~~~~~~~~~~~~~~~~

Clean builds of the base do not all take the same path through the route stage's repair rounds at 8 threads, so release 1.0's figures are a range. A review run of ``e067fb1`` on another machine signed off both revisions, with the base at +0.040 ns (-0.273 ns at 7.5 ns, TNS -1.351 ns) and the 133.3 MHz revision at +0.130 ns, with 11 cells changed and 177 nets routed again. R16's clean build and R17's release run on this machine read R15's figures at every repair round, ended at the same +0.162 ns and took the same two timing rounds. Over R09, the review run, R15, R16 and R17 the base thus ends at +0.040 to +0.162 ns, and R13's base missed by 0.1045 ns with two repair rounds.

R20 on this machine took the review run's path, with three repair rounds and +0.045 ns by the flow at the end. It read -0.268 ns at 7.5 ns before the timing rounds and +0.130 ns after them. Release 1.0's sign-off runs are not part of a release 1.1 run, so R20's release 1.0 databases were not judged by sign-off.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

To rebuild release 1.0 as released, check out ``4568b0d`` and run its ``make signoff``. In this checkout, release 1.0's RTL, flow, timing rounds and configurations are unchanged, so ``make final eco`` rebuilds both databases, and ``signoff run signoff/dsc.toml`` and ``signoff run signoff/dsc_eco.toml`` judge them.

RTL freeze
----------

The RTL was frozen at commit ``1ad75c1``. Its change registers the fill writer's bank write port, because R05's worst setup path ran from the read FIFO through the fill writer straight into the SRAM write ports across the die (-0.99 ns at 7.8125 ns). A later RTL change needs a reason from a report, a review or a failing test. Release 1.1's VOX_FORMAT is the one such change, and it was made as a patch so that release 1.0's RTL stays as frozen.

Targets and measured results
----------------------------

Release 1.1's figures are sign-off's in its release run R20. Release 1.0's are those of its release run R15, with the range over clean builds where they differ.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Target
     - Limit
     - Release 1.1, R20
     - Release 1.0, R15 (range over clean builds)
   * - Core clock, base
     - 7.8125 ns at the slow corner, 5% OCV
     - met with +0.278 ns, and R17, from the other start, with +0.162 ns
     - met with +0.162 ns (+0.040 to +0.162 ns over R09, the review run, R15, R16 and R17). R20's build read +0.045 ns by the flow, and R13's base missed by 0.1045 ns with two repair rounds.
   * - Core clock, 133.3 MHz revision
     - 7.5 ns
     - met with +0.023 ns (+0.335 ns at 7.8125 ns), and R17 with +0.069 ns
     - met with +0.102 ns (+0.102 to +0.130 ns) after two timing rounds from -0.151 ns (-0.151 to -0.273 ns), with 10 or 11 cells changed and 171 or 177 nets routed again
   * - Functional round
     - function of the new RTL, base's pins, outline and clock tree
     - Both revisions were proved equal to the new synthesis. 77 and 76 cells were added, 17 removed and 1 resized on each, 287 and 276 nets routed again, with 3 new clock sinks on leaf nets and 0 of 2,094 other clock wires changed. The rounds took 40.6 and 30.5 min side by side at 7 threads.
     -
   * - Fabric clock
     - 10 ns
     - met in both revisions
     - met in both revisions
   * - Hold
     - no negative slack at every corner
     - +0.182 / +0.104 / +0.041 ns at 128 MHz and +0.186 / +0.104 / +0.038 ns at 133.3 MHz (slow / typical / fast), in both modes
     - +0.121 / +0.055 / +0.003 ns on the base and +0.173 / +0.108 / +0.042 ns at 133.3 MHz (fast +0.041 in the review run)
   * - Slew, capacitance, fanout
     - Liberty's limits, fanout 8
     - 0 misses
     - 0 misses (worst slew 0.445 ns against 0.595 at the slow corner)
   * - Clock-pin slew
     - 150 ps at the typical corner
     - 115.6 ps
     - 117.6 ps
   * - Clock latency
     - reported for the chip's tree
     - ``core_clk`` skew 0.703 and 0.696 ns (sign-off), and registers at 2.251 to 2.920 ns at the slow corner in the views. The register spread is broken down by tree path in the Ilmenite-DSC integration notes, section Clock latencies.
     - ``core_clk`` 2.213 to 2.911 ns to registers at the slow corner, ``axi_clk`` 0.607 to 0.635 ns
   * - Throughput, 32 x 32 x 32 workload
     - at most 1.3 cycles per voxel
     - 1.151 at 7.8125 ns, 1.157 at 7.5 ns, 1.039 at the envelope's edge
     - the same
   * - Size
     - planned about 45,000 logic cells at F = 6
     - 43,949 logic cells (the new synthesis)
     - 43,968 logic cells
   * - Routing, antennas
     - no violation
     - 0 router violations, opens and shorts, antennas clean, both revisions
     - the same
   * - DRC, LVS
     - the kit's decks, no waiver
     - clean on both revisions (extra rule groups left out, as at a release)
     - clean, and with the extra rule groups clean on R11 and the base R14
   * - Static IR drop
     - 3% per rail
     - 0.17%
     - 0.15% on VDD, 0.17% on VSS
   * - Power
     - reported
     - 103.4 mW on the workload at the typical corner
     - 103.4 mW
   * - Utilization at the floorplan
     - 53%
     - the floorplan is release 1.0's
     - 54.0%
   * - Outline
     - 1.5:1, keep-out a fifth by a quarter at the south-west, die at most 3,320,000 um2
     - release 1.0's, held by ``make views-check``
     - 2203.2 x 1470.4 um (3,239,630 um2), keep-out 440.6 x 367.6 um
   * - Equivalence, gate-level simulation
     - netlist equal to RTL and synthesis
     - pass on both revisions against the new RTL and its synthesis
     - pass
   * - Crossings, structure, constraints
     - as the specification's limits
     - pass
     - pass
   * - Scan
     - eight chains, each in one domain
     - 927 or 928 flops on each core-clock chain, 608 on the fabric chain, trace and flush pass on both revisions
     - 926 or 927, 608
   * - Bench, coverage, mutants
     - sign-off bars
     - bench 16 of 16 (12 runs), lines 99.6%, branches 99.1%, mutants 93.3% and 90%, the same four survivors as release 1.0, caught by ``make survivors``
     - bench 15 of 15, lines 99.6%, branches 98.9%, mutants 93.3% and 90%

What is closed and what is open
-------------------------------

Release 2.0's closed and open items are in the README and in the run records R21 to R23; its one missed target is the clock latency (section Release 2.0). For releases 1.0 and 1.1 these are closed:

- The specification (``doc/``) with the arithmetic defined bit by bit, the window ring rules, resets, crossings, scan, timing closure and release 1.1's voxel order and functional round.
- The reference model (``model/``), bit-exact with the RTL of both releases on every case, and its throughput model, and the Murphi models of the window ring (``make model``, outside CI).
- Release 1.0, the frozen RTL (``rtl/``, commit ``1ad75c1``) through the flow to GDS and the two timing rounds, signed off at the release bars in R15 (section Release 1.0).
- Release 1.1's RTL (``eco/vox_format.patch`` on the frozen RTL), its cases (``corners_r1_1``, ``formats``) and bench, at the sign-off bars for bench, coverage and mutants, and run by ``make ci`` beside release 1.0's.
- Release 1.1's release run R20 (commit ``79d8dac``). The functional round (``eco/functional.tcl``, ``scripts/eco_patch.py``) ran on both revisions, each proved equal to the new synthesis by the round's own ABC proof and by sign-off's equivalence and gate-level simulation, with every clock wire of its start kept. Both 1.1 configurations gave ``SIGNOFF PASS`` at ``--record`` and ``--release``, and every own check passed.
- The project's own scripts, each shown to fail on a bad input: the scan trace and flush (``make scan``, ``make scan-r1_1``, ``make scan-bad``), the four-state netlist check (also on the release 1.1 synthesis, ``make xcheck-r1_1``), the floorplan check, the ECO disturbance check, the frozen-layout check of the timing rounds and of the functional rounds with their new sinks (``make eco-frozen-check-bad``, ``make functional-frozen-check-bad``), the functional round's netlist proof (``make functional-netlist-check-bad``), the routed-wire check and the views check. ``make clock-hold-check`` runs the round's clock-wire hold on bad inputs. In the release run R20 all of them passed on release 1.1.
- The hand-off views of all four revisions (``make views``), held by ``make views-check``, which also holds release 1.1's ports, pin order and outline to release 1.0's, and the Ilmenite-DSC integration notes.

These are open:

- The functional round's clock-wire hold relies on the round's own care. The detailed router does not check a held wire against the nets it routes, so a signal pin left under one becomes a short that the router does not report (run R18). The round moves every changed cell off the clock wires and stops if one finds no clear site, but it has no check of its own on the routed shapes. Sign-off's routing check and LVS are what find such a short.
- On the 133.3 MHz revision the round's setup repair stops at zero slack, and R20 ended at +0.023 ns at 7.5 ns (R19's trial at +0.009 ns). A router path that ends below zero gets a second repair pass inside the round, which no run has needed yet.
- R20's frozen-layout check passed, but the step that takes back a resize that cannot stay in place ran only in R19's trial on R16's start (R20's starts did not need it).
- The ``[frozen]`` exceptions of the 1.1 configurations name the three registers whose scan input the round moved. R17 and R20 started from the two route-stage paths seen so far, and both matched every name. Another path could give other positions.
- The voxel order that the chip will program still has to be confirmed with the renderer's owner (pending row ``voxel_format``).
- The functional round copies the ``cmd_error`` cone down to the lookups' overflow terms (22 cells), because its search finds no existing net for the old index decode. Those cells load nets near the issue path. On both revisions ``out.no_credit`` missed after the patch (-0.147 and -0.144 ns in R20) and needed one resize.
- The kit's extra DRC rule groups were run on R11 and the base R14 only (862 rules, no marker). Without metal fill every layer but GatPoly is under the kit's minimum density, so fill is left to the chip. A stricter antenna deck flags five nets at 200.0 to 238.0 against 200 on R11, which OpenROAD reads at 0.89 to 0.997 of the limit (``make deck-probes``, ``make antenna-trace``, Ilmenite-DSC integration notes, section Left to the chip).
- Four mutants survive sign-off's mutation check on both releases. Unit testbenches of the ring and the reset synchronizer catch all four (``make survivors``).
- The route stage's repair rounds do not repeat exactly between clean builds at 8 threads. R14, R15, R16 and R17 ended at +0.162 ns, R09 and the review run of ``e067fb1`` at +0.040 ns (R20 took the same path, +0.045 ns by the flow), R12 at +0.179 ns, and R13, with two rounds, at -0.105 ns. Which steps are not repeatable has not been found. After each repair the flow reads the round's SPEF again, which no longer matches the nets that repair changed (1,001 STA-1651 warnings in the review run), so the hold step after setup repair times those nets without their parasitics. ``make ci`` does not build the base to the route stage.
- ``core_clk`` reaches its registers between 2.21 and 2.91 ns at the slow corner in release 1.0 (2.25 to 2.92 ns in release 1.1, whose earliest register is 38 to 43 ps later for a cause not traced, with sign-off's skew at 0.696 to 0.708 ns), from a tree with clusters of 8 and a buffer every 100 um, in which gated branches get 16 to 20 buffers and free ones 21 to 23 (``make clock-spread``, Ilmenite-DSC integration notes, section Clock latencies).
- The block has no spare cells, no decap cells and no dynamic drop analysis, and its SRAMs cannot be tested from the chip (Ilmenite-DSC integration notes, section What the block does not have).

The block is flat, so the flat-timing check across a hierarchy does not apply. The SDC sets no clock-path transition limit, so no project script checks clock slew. Sign-off's own clock check holds it to 150 ps at the typical corner.

Building and testing
--------------------

These commands build and check the databases of releases 1.0 and 1.1. They run at commit ``3c51ec7`` (check it out beside the lock folder with an empty build folder); from release 2.1 on, ``rtl/`` holds release 2.1's RTL and these targets and the sign-off configurations ``signoff/dsc.toml``, ``dsc_eco.toml``, ``dsc_r1_1.toml`` and ``dsc_eco_r1_1.toml`` are not in the tree. ``make deck-probes``, ``make antenna-trace``, ``make drc-extra`` and ``make size-by-unit`` remain at the head, there on the release 2 implementation (``FLOW_VARIANT=r2_0`` or ``r2_0_eco2`` for the first two).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - What it does
   * - ``make final``
     - The flow to GDS, with the repair on extracted parasitics at the end of the routing stage.
   * - ``make eco``
     - The 133.3 MHz ECO rounds on the routed base (``eco/round1.tcl``, ``eco/round2.tcl``, with ``eco/procs.tcl``), each to its own GDS as flow variant ``eco1``, ``eco2``. ``make eco-frozen-check`` holds each round to the macros, supply wiring, clock tree and clock wires of its start.
   * - ``make functional``
     - The functional round of release 1.1 on the routed base (variant ``r1_1_base``, 7.8125 ns) and on the last timing round (``r1_1_eco``, 7.5 ns). It runs ``eco/functional.tcl`` with ``scripts/eco_patch.py``, which matches the new synthesis (``make synth-r1_1``, of the patched RTL that ``make rtl-r1_1`` writes to ``build/rtl_r1_1``) against the routed netlist, proves the patch with ABC and prints what it adds and removes. ``make functional-frozen-check`` holds each round to its start with its listed new sinks, and ``make clock-hold-check`` runs the round's clock-wire hold on bad inputs.
   * - ``make signoff-r1_1``
     - Release 1.1's release run from a clean checkout, named ``make signoff`` at ``79d8dac``. It runs the cases, the flow to GDS and the timing rounds (release 1.0's databases), the release 1.1 RTL and its synthesis, both functional rounds side by side, the project's own checks, the views of all revisions, ``signoff run --record`` and then ``--release`` on both 1.1 configurations side by side, and the rounds' cell changes. A release run compares its figures with the record, so the record is written in a run of its own. In the release run R20 the steps took 1 h 10 min (base), 22 min (timing rounds), 45 min (functional rounds side by side, with their reports and GDS), 15 min (the own checks and views), and 14 and 15 min (the two pairs of sign-off runs) at 8 and 7 threads, 3 h 02 min in all. Release 1.0's own sign-off runs stand at its commit and are not repeated.
   * - ``make views``
     - The hand-off views of release 1.0's base into ``build/views/dsc``, its last ECO round into ``build/views/dsc_eco``, and release 1.1's revisions into ``build/views/dsc_r1_1`` and ``build/views/dsc_eco_r1_1``. Each set holds the database, GDS, LEF with the keep-out open, Liberty at each corner (each written in a session of its own, ``flow/views.tcl``), netlist, SPEF, both SDC files, pin-order file and clock latencies. The latency table (``scripts/clock_latency.py``) and ``make views-check`` follow. The check covers ports, outline, pin order, keep-out, corner order, and every revision against release 1.0's base, and ``make views-check-bad`` fails on each of its bad copies.
   * - ``make scan``
     - The scan flush through every chain of the routed netlist (``make scan-eco`` for the last ECO round, ``make scan-bad`` for its broken copies).
   * - ``make clock-spread``
     - ``core_clk``'s register latency by kind of tree path, at the slow corner.
   * - ``make size-by-unit``
     - Logic cells by unit, from the flow's synthesis settings with the top's instances kept as modules.
   * - ``make deck-probes``
     - The kit's density deck and a stricter copy of its antenna deck (a diffusion protects only the layers whose partial net reaches it) on a variant's GDS, outside sign-off, into ``build/probes/VARIANT`` (about 40 minutes at 2 threads).
   * - ``make antenna-trace``
     - OpenROAD's antenna check with a per-pin report on every net into the cells and macros that hold the gates flagged by ``make deck-probes`` on the same variant, ranked against the limit (under a minute).
   * - ``make drc-extra``
     - Sign-off's DRC of the last ECO round with the kit's extra rule groups as well (over two hours).
   * - ``make drc-extra-base``
     - The same on the base (``FLOW_VARIANT`` names the base's variant).

Builds go to ``build/``. ``NUM_CORES`` (default 8) sets the flow's thread count, and results repeat exactly only at a fixed count. ``FLOW_VARIANT`` (default ``base``) names the flow's results folder. R08 ran as variant ``rc`` beside R07, with the same steps as ``base``, and R09 took R08's results up to the clock tree, whose inputs it shared. ``signoff run signoff/dsc.toml -D variant=NAME`` judges a variant, and the release run (``make signoff`` at ``79d8dac``) passes the variant it built. ``scripts/fit_layer_rc.py`` regenerates the capacitance fit behind ``flow/layer_rc.tcl`` from a routed DEF and its SPEF.
