Ilmenite-DSC design review
==========================

The block was reviewed twice against its requirements. The first pass (R1 to R9) looked at ordinary operation, at limits, errors and mode changes, and at the area, timing and throughput budgets. The second pass (C1 to C4) went through the window ring and the interfaces again with concrete cases. Every fix is now in the specification or the interface description, and each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 40 ns core reset with four 5-beat bursts outstanding and 200 ns of read latency ended before the old beats returned, so returning bursts were credited four queue places early, and clearing the request FIFO could drop ARVALID before ARREADY.
     - serious
     - The read master keeps its outstanding count through a core reset, holds a presented request until it is accepted, and discards beats until that many RLASTs have passed. It reports idle through a synchronizer, and no descriptor is accepted before idle.
     - ``reset_core``
   * - R2
     - A new volume could start while the previous one's bursts and voxels were in flight, for example a one-voxel volume that leaves with its second chunk still due, whose beats then land in the new ring.
     - serious
     - A descriptor acts only after the last voxel has passed the read stage, every burst has returned and the read master is idle. A fabric reset clears the burst queue with the crossing.
     - ``back_to_back``
   * - R3
     - With D = 8, k = 4 and lo rising 3 words a plane, the first voxel of a plane that needs the top word of the ring was flagged as overflow in a legal volume.
     - serious
     - Overflow is a fixed test on the voxel's own plane. The floor of the oldest voxel is used for write safety only.
     - Murphi pipeline model, ``ring_edges``
   * - R4
     - A centred footprint has 36 quads, not 25, and a power-of-two ring gave 1.29 cycles per voxel (1.38 for a 12 x 12 footprint).
     - serious
     - D is any integer from 4 to 16 with Q x D <= 256, the slot is kept incrementally, and the workload is the centred case (36 quads, D = 7, k = 3).
     - ``workload`` at both core periods, ``envelope``
   * - R5
     - The west column and the macro channels were over-filled while the south band was nearly empty.
     - serious
     - The channels are 210 um wide with 15 to 20 um halos, the scaling stages sit in the west third of the south band, and every region is at 60% or less at the floorplan.
     - ``scripts/check_floorplan.py`` (region density), placed-density map in the first placement run record
   * - R6
     - The blend divided zero by zero in dark regions, and a restoring divider returned 4095.
     - minor
     - Blend rules as in the specification, section Blend.
     - ``corners``, model vectors
   * - R7
     - The macro inputs (A_DIN, B_ADDR) need about 1.0 ns of hold at the slow corner, so 416 pins failed by 0.7 ns with a repair at the fast corner only.
     - minor
     - The macro clock pins are clocked early, about 800 hold delay cells are budgeted, and hold is repaired at both corners.
     - Hold slack at the slow and fast corners in every sign-off run (R09: +0.121 and +0.003 ns, SRAM inputs included; R11: +0.173 and +0.041 ns; R13 and R15, the release runs: +0.121 and +0.003 ns on the base, +0.173 and +0.042 ns after the ECO rounds in both)
   * - R8
     - Tie cells were missing from the area (254 constant pins per macro and the reset pin of every IHP flop).
     - minor
     - Utilization counts all cells after scan and tie insertion, and the core is about 3.0 mm2.
     - ``scripts/check_floorplan.py`` (utilization, 53%)
   * - R9
     - A volume at the array face (rho0 = d, lo = -1) had its first fill read below the family base.
     - minor
     - The floor and the first fill are clamped at range word 0.
     - ``corners`` (DECERR slave below the buffer)
   * - C1
     - With d = rho0 = 50 pitches and D = 16, a voxel 30 degrees off axis needs word 180 while lo + D = 165, so the axis-only floor could never serve it.
     - serious
     - The floor of each plane comes from the volume's nearest lateral offset (specification, section Ring floor), through a probe in the same CORDIC.
     - ``ring_edges``
   * - C2
     - One domain's reset cleared flops that fed running logic in the other, so idle was reported one burst early and stale beats reached the next volume.
     - serious
     - The other domain's reset is synchronized and stops pushes and pops before the pointers clear, by handshake.
     - ``resets`` (a reset at every cycle offset of a transfer), read-path unit bench
   * - C3
     - With NR = 256, D = 7, k = 3, the ring from 101 and lo = 249, word 254 passed the overflow test but the shorter last chunk was never fetched, so the block hung.
     - serious
     - Chunk ends are clipped at the line end W, and that one value is used in the fetch test, the hi update, the overflow test and the model.
     - Murphi pipeline model, ``ring_edges``
   * - C4
     - The 16-bit output voxel format was not defined.
     - minor
     - ``vox_tdata`` is ``{coherence, amplitude}``, the input sample format, with the coherence blend in the specification, section Blend. It still has to be confirmed by the owner of the renderer, so it stays an open interface item.
     - Every bench run (bit-exact against the model)

Release 1.1
-----------

Release 1.1 adds the VOX_FORMAT register, which lets the sequencer choose the order of the two fields in ``vox_tdata``, and brings it into both routed revisions as a functional ECO (Ilmenite-DSC specification, sections Voxel order and Functional ECO of release 1.1). Its plan was reviewed once by reading, against the requirements, the released design and the sign-off command's documentation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A swap that reads the active copy gives the previous volume's last voxels, still in the back end, the FIFO or its head, the new volume's order, and a swap after the head changes ``vox_tdata`` while ``vox_tvalid`` is high and ``vox_tready`` low.
     - serious
     - The order travels with the volume: a register beside the output FIFO takes the active bit with every issued voxel, and the swap sits at the FIFO's write side, never on the port's output path.
     - ``formats`` (back-to-back volumes with alternating orders, STARTs taken while the previous volume waits behind a stalled renderer), on the RTL and on both routed netlists by sign-off's gate-level simulation (R16)
   * - E2
     - Index 0x05 set ``cmd_error`` in release 1.0 and the corners case wrote it, and changing the RTL, cases or design file in place would rebuild the base from the new RTL.
     - serious
     - Release 1.0 keeps its RTL, design file and cases. Release 1.1 is a patch in ``eco/`` that make applies to a copy, with its own design file, cases and sign-off configurations. The illegal-index case moves to 0x06, which stays free.
     - ``corners`` on release 1.0 and ``corners_r1_1`` on release 1.1; the base's route stage, which runs from the unchanged RTL
   * - E3
     - The order bit selects sixteen multiplexers, a fanout of 16 against the limit of 8, and a flop in the command unit would drive about 1.5 mm of wire.
     - minor
     - The order register sits beside the output FIFO, and the round buffers its own new nets by groups of nearby loads and sizes the new cells on the extraction.
     - Sign-off's electrical check on both release 1.1 revisions (R16: no slew, capacitance or fanout miss; five buffers on the order register's 32 loads)
   * - E4
     - Stitching the new registers into the nearest chain would leave the core-clock chains more than one flop apart.
     - minor
     - Each new register goes into one of the shortest core-clock chains, at the point that adds the least wire.
     - ``make scan-r1_1`` on both release 1.1 revisions (R16: chains of 927 and 928 core-clock flops, trace and flush pass)
   * - E5
     - Release 1.0's release run took 5 h 24 min (R15), and release 1.1 adds a synthesis, two functional rounds with detailed routing, two more sets of views and the record and release runs of two more configurations, so both releases in one run do not end within a session.
     - minor
     - Release 1.0's sign-off runs stand at their commit and are not repeated. The release run starts at the beginning of a session, and the two functional rounds and the sign-off runs of the two release 1.1 configurations run side by side.
     - The release run's start and end times in its run record (R17: 4 h 31 min, of which 1 h 15 min ran the functional rounds again after a race that commit ``09dfcc6`` removed; R20: 3 h 02 min, ending 3 h 09 min after its session began)

Release 2.0
-----------

Release 2.0 implements release 1.1's RTL again from synthesis on release 1.0's outline, pins, macro places and grid, with a clock tree of its own, spare and decap cells, timing-driven placement and a route stage that repeats, and raises it to 133.3 MHz by the timing rounds (Ilmenite-DSC specification, section Physical design of release 2.0). Its plan was reviewed once by reading, against the requirements, the released project and the sign-off command's documentation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The pin script gives each port group a side and a span only, and ``place_pins`` fills the span in the order of the cells' places, so a new netlist would put the pins inside each group in other slots, the views check would fail on pin order, and the chip would have to reroute to the block.
     - serious
     - Every signal pin is placed at its release 1.0 position from a pin file that ``scripts/write_pin_file.tcl`` wrote once from release 1.0's database, read after the placement that ignores the pins, and the views check compares both release 2.0 view sets with the same file.
     - ``make views-check-r2_0`` on both view sets, and ``make views-check-bad-r2_0`` (two pins swapped in a copy of the file) (R22 and the release run R23: 0 failures on both sets, and the bad copy fails on both swapped pins)
   * - F2
     - The kit's decap cells are CORE SPACER cells like the fill, the timing rounds' start removes every unlocked spacer and their end places fill cells only, and no check counts decaps, so the 133.3 MHz revision would ship without them.
     - serious
     - Decaps are inserted LOCKED, which the rounds' start and every legalization leave in place, and the frozen-layout check holds the decaps' and spare cells' count, places and status.
     - ``make frozen-check-r2_0`` on both timing rounds, and ``make frozen-check-decap-bad`` (a decap dropped, a decap unlocked, a spare moved) (R22 and R23: 45,837 decaps and 720 spare cells held on both rounds, and each bad copy fails)
   * - F3
     - Release 1.0's clean builds split three to two between two paths of the route stage, so two builds that agree show little, and nothing compares a release run with them.
     - serious
     - Release 1.0's paths are brought on demand from one clock-tree database by varying the process's surroundings, release 2.0's route stage is run under the same variation, and the release run compares its route stage's DEF checksum with the recorded one.
     - The repeatability runs R21, which did not bring release 1.0's paths on demand (two runs under the same conditions parted at the first repair round's legalization) and gave release 2.0's route stage one checksum under every variation tried, and ``make route-repeat-check`` in the release run R23, which passed (checksum ``559096a2...e8d5``, equal to the record; two further repeats of the whole stage, g1 and g2 in run record R23, under other variations)
   * - F4
     - The workload draws about 0.67 nC a cycle, and a 5% ripple on it needs about 11 nF of decap, three to four times what the block's free rows hold, which the repair, the timing rounds and the spares also need.
     - minor
     - The decap area is what is left after a stated reserve (the sandwiches and 20 um round them, and 20% of every 100 um bin), and the ripple that amount gives is reported.
     - The specification's derivation and ``scripts/area_report.py`` on the routed base, with and without decaps (R22: 45.5% of the rows used without decaps, 72.0% with them, 1.53 nF)
   * - F5
     - Unstitched spare flops fail the scan trace and the floorplan check's rule that every register is on a chain, on every revision.
     - serious
     - Both checks leave out the spare flops by their names, and each keeps a bad-input case in which a functional flop off its chain still fails.
     - ``make scan-r2_0``, ``make scan-bad-r2_0`` (cases ``spares`` and ``loose``) and ``make floorplan-check-r2_0`` with ``make floorplan-check-spares`` (R22 and R23: 45 spare flops left out, every functional flop on its chain, and both bad cases fail)

Noted, no change
----------------

The initial fill by the room rule is one chunk, not two, so the start-up figure first estimated for the block was pessimistic.

Setup uncertainty at 7.5 ns stays at 0.234 ns, which is 3% of the base period, because the locked limit is shared by both revisions. That is 9 ps stricter than 3% of 7.5 ns.
