Ilmenite-DSC verification
=========================

The top-level testbench drives the command link, answers the read port from a model of the frame buffer, and compares every voxel, its markers and the error flag with a case file. The case files are written by the reference model (``python3 -m model.make_cases``), which follows the specification bit for bit, so the bench itself needs no arithmetic. Each bench run reads one case file and plays its volumes in order.

The model is set to release 1.0 or 1.1. The two differ only in VOX_FORMAT at register index 0x05, which release 1.1 adds (Ilmenite-DSC interface, sections Configuration registers and Voxel stream). Release 1.1's case files are written by the same command, and the release 1.0 files come out unchanged. The model keeps the floor of the RTL under ``rtl/``, which never falls within a volume (specification, section Ring floor); the one case volume whose probe word falls is the last of ``ring_edges``, and no other case changed with that rule.

The RTL under ``rtl/`` is the current release's: release 1.1's voxel-format change applied, and the floor that never falls. Releases 1.0 and 1.1, and the checks that only they have (``make scan``, ``make xcheck``, ``make views``, ``make views-check``, ``make views-check-bad``, ``make eco-frozen-check``, the functional round's checks, ``make rtl-r1_1`` and the sign-off configurations ``signoff/dsc.toml``, ``dsc_eco.toml``, ``dsc_r1_1.toml`` and ``dsc_eco_r1_1.toml``), run at commit ``3c51ec7`` and at their release commits. At this commit make has the release 2 implementation's counterparts, whose names end in ``-r2_0``.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Voxels
     - Content
     - How the bench drives it
   * - ``workload``
     - 32,768
     - The throughput workload: a centred 32 x 32 x 32 volume over 6 x 6 quads of each family and about 64 ranges, D = 7, k = 3.
     - ``vox_tready`` held high. Prints ``FIGURE cycles_per_voxel``, the core cycles from the START header's transfer to the transfer of the volume's last voxel divided by the number of voxels, and fails above 1.3, at 7.8125 ns and at 7.5 ns.
   * - ``envelope``
     - 32,768
     - A volume at the edge of the full-rate envelope: 7 x 7 quads, D = 5, k = 1, the floor rising one word a plane.
     - As ``workload``. Reports its own figure and fails above 1.06, the bar the specification sets for the edge of the envelope.
   * - ``random1``, ``random2``
     - 17,427 and 23,872
     - 24 random geometries each, with random footprints, D and k, partial fields, single-family volumes, some lane masks and a few overflows.
     - Random ``vox_tready`` and read latency.
   * - ``reset_core``
     - 12,928
     - Six small volumes that fit their rings.
     - A core reset of minimum length while bursts are outstanding under a long read latency, then the next volume's first command word in the first cycle after release.
   * - ``back_to_back``
     - 12,324
     - A one-voxel volume with a deep ring, a 32 x 32 x 8 volume, two more one-voxel volumes and three others, each with its own seed. One of them is a single voxel in a smaller frame, with family B two quads along the slice axis, so its first chunk is due as soon as the burst address products of the volume are formed.
     - Command words offered without a gap, so each START waits for the previous volume to retire. A stale beat shows up as a wrong sample.
   * - ``back_to_back`` at ``+axi_ns=5``
     - 12,324
     - As ``back_to_back``.
     - A 5 ns fabric clock, so the read data arrive faster than the core drains them. The run fails unless ``m_axi_rready`` holds back a beat before the first reset.
   * - ``resets``
     - 7,872
     - Five small volumes.
     - Fabric resets mid-volume and between volumes, both resets together, resets from random start states, each at minimum length. A volume is replayed after its reset.
   * - ``ring_edges``
     - 7,844
     - The ring rules: a plane-boundary voxel that needs the top word of its ring, a real overflow, an off-axis volume with a plane floor above the axis floor, a ring that ends in the shorter last chunk, a plane whose top boundary is the end of the line, and a 2 x 1 x 18 volume far off axis at the finest range pitch whose probe word falls from 2 to 1 at plane 6, so the floor must hold at 2 for voxel 15 to be served. On the RTL of releases 1.0 to 2.0.1, whose floor followed the probe, that last volume hangs (watchdog at voxel 14).
     - Random ``vox_tready``.
   * - ``corners``
     - 7,264
     - All-zero coherence, each family out of field, a volume at the array face with the valid addresses starting at its frame base, a SLVERR beat on a word in use, illegal descriptors, an illegal header and register index, a WRITE of count zero with reserved registers, FRAME_SIZE of family A written before the rest of the family, and a 64 x 2 x 2 volume.
     - Random ``vox_tready``.
   * - ``corners_r1_1``
     - 7,264
     - As ``corners``, except that the illegal register index is 0x06, which has no register in either release.
     - As ``corners``.
   * - ``formats``
     - 1,073
     - Nineteen small volumes in alternating voxel formats, among them four one-voxel volumes, VOX_FORMAT written as 0x80000001 and as 0xFFFFFFFE, and a volume with an illegal descriptor right behind a clean one. One volume writes VOX_FORMAT again behind its START, which must change only the volume after it. Another writes two words from 0x05. VOX_FORMAT takes the first, and the second, for 0x06, must set ``cmd_error``. Volumes without a VOX_FORMAT write follow a core reset, where format 0 is expected, and a fabric reset, where the format before it is kept. Each range line fits a single chunk of the ring, so all bursts of a volume are issued at its start and the next START is taken a few cycles after its last voxel issues.
     - Command words offered without a gap. A START behind a clean volume must be accepted while that volume still has voxels in the block, and ``vox_tready`` is then held low for 100 to 500 cycles, so those voxels wait at the port while the next volume starts behind them. Otherwise ``vox_tready`` is high 80% of the time, with occasional stalls of up to 100 cycles.

The current RTL has twelve runs (``design.json``): the first eleven with ``corners_r1_1`` in place of ``corners``, plus ``formats``. Release 1.0 had the first eleven. Release 1.1 and the release 2 implementations up to 2.0.1 had the twelve on the RTL with the voxel-format change applied to a copy (``make rtl-r1_1``, ``design_r1_1.json``). Run on release 1.1, ``corners`` fails at its write to 0x05, and ``formats`` fails on release 1.0 in its first volume.

Every volume's note in its case file says what it covers and whether ``cmd_error`` is expected. The expected voxels of an abandoned or reset volume are a prefix of the listed ones, and after a fabric reset the bench expects zero voxels from a point it cannot predict, so it checks that the split comes after the reset and that the flag is set.

The error flag is sampled after the last voxel of each volume. The next volume's CLEAR is sent only after that, because a CLEAR accepted while the volume still runs could come before a late overflow. In ``back_to_back`` no volume sets the flag, so the words can be sent without a gap. In ``formats`` the volumes behind the two that set the flag wait for them to retire.

In ``formats`` the model refuses a voxel whose two orders give the same word (four equal nibbles), so a voxel in the wrong format never passes. The zero voxels of the illegal volume are the exception.

Every run uses a 10 ns fabric clock and the core period that sign-off passes in ``+period_ns``, unless ``+axi_ns`` or ``+core_ns`` gives another. At the stated clocks the core drains the data crossing faster than the read port fills it, so the 5 ns fabric run is the only one in which ``m_axi_rready`` falls for a full crossing. No run stops a clock outside a reset, so the interface's statement that either clock may stop outside a reset (Ilmenite-DSC interface, section Resets) is not run by this bench; it follows from the crossings, whose every wait is on a synchronized pointer or handshake level.

Mutation check
~~~~~~~~~~~~~~

The sign-off mutation check draws mutants of the RTL and runs every bench run on each. Four mutants of the standing draw survive the top-level bench (the draw of the frozen RTL, commit ``1ad75c1``; ``signoff run signoff/dsc.toml --only lock,design,bench,coverage,mutants``), and none of them changes what the specification defines at the block's ports. The fifth survivor of the earlier draw (commit ``3cf1624``), the fill writer's previous beat loaded in every cycle, is no longer drawn.

Each survivor has a unit testbench that catches it (``make survivors``, ``tests/unit/run_survivors.sh``, in ``make ci``). The script runs the benches on the RTL, where they must pass, and then on a copy of the RTL file with each mutant applied, where each must fail with an error from the bench's checks. A mutant whose edit does not apply to the copy stops the script. Sign-off's mutation check only runs the top-level bench, so its figure still counts the four as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the top-level bench cannot see it
     - Unit testbench that catches it
   * - ``dsc_ring`` of family A, bit 0 of the bound slot inverted when the ring is cleared
     - The first probe of every volume finds the slot again with its remainder before any voxel of the volume reads the ring. A failed volume reads no bank.
     - ``ring_clear_tb`` clears the ring 400 times, idle with an even and with an odd slot, in the remainder and while it steps, and requires floor, bound, bound slot and chunk beats to hold through each clear until the next probe, and the written top and the fetch to empty.
   * - ``dsc_ring`` of family B, bit 0 of the bound slot stuck at 1 when the ring is cleared
     - As for family A.
     - ``ring_clear_tb``, as above (a clear with an even slot).
   * - ``dsc_ring`` of family B, the bound slot not held by the clear
     - The block clears a ring only when it is idle, so the slot holds anyway, and the first probe finds it again.
     - ``ring_clear_tb``, with a clear in the remainder's last cycle or while the ring steps. This stimulus goes beyond what the block applies.
   * - Reset synchronizer of the fabric half of the crossings, first stage stuck high
     - The fabric half leaves a reset of both domains one fabric cycle earlier. The flush handshake does not depend on that, and the specification bounds the flush only from above. The second stage is there against metastability, which an RTL simulation never shows.
     - ``reset_sync_tb`` requires the output to fall with the input, with or without a clock, and to rise exactly on the second rising edge after the input rises, at eight phases and 100 random ones, and checks the ``test_mode`` bypass.

The mutant that ties ``scan_out[0]`` high in the RTL (``assign scan_out = 8'd1`` in ``rtl/dsc.sv``) is not in sign-off's draw, and it passes the top-level bench, which does not look at ``scan_out``. The interface requires the scan outputs to be tied low in the RTL (Ilmenite-DSC interface, section Ports). ``scan_ports_tb`` (``tests/unit/scan_ports_tb.sv``) runs the whole RTL and requires ``scan_out`` to read 0 on both edges of both clocks and at any change, from time zero: with both resets low; in functional operation, first with the throughput workload's configuration and START and random read data, then with random command words and stalls, ``scan_en`` high for a while, and a fabric and a core reset during traffic; in scan shift at 25 MHz with ``test_mode`` high; in capture; and under ``test_mode`` with random resets. It also requires the workload volume to give read bursts and voxels, so that the functional part is known to have traffic. ``make survivors`` runs it on the RTL, where it passes with about 82,000 checks, and on a copy of ``rtl/dsc.sv`` with that mutant, which it catches at time zero. The mutant cannot show in the routed netlist or any hand-off view: the scan stitch connects each chain's last flop to its ``scan_out`` port and removes the tie cell whatever its value. In the synthesized netlist before stitching the port is driven by a tie cell, and the four-state check only requires it to be known.

The ring's bound slot holding through a clear is a property of the ring unit, not of the specification, which only requires both rings to be emptied at a volume's start. The unit bench takes it from the unit's ports. With the seed of ``make survivors`` the run takes under a minute, and 40 seeds of 1,000 clears each passed on the RTL.

On release 1.1 (``signoff run signoff/dsc_r1_1.toml --only bench,coverage,mutants``) the twelve runs catch 28 of 30 mutants and 18 of 20 in control logic. The four survivors are the four above, in units that release 1.1 leaves unchanged, so the unit testbenches answer them as well. Three mutants of the draw fall in the output FIFO's new logic or next to it (the order register's load enable stuck high, one bit of an entry inverted and the bypass condition inverted), and all three are caught. The load enable stuck high can only be caught by ``formats``, since every other run keeps format 0, and it shows only because a START is taken while the previous volume's last voxels are still between the lookup and the output FIFO. The reset values of the order register and of the active VOX_FORMAT bit cannot be seen at the ports, because each is loaded before its first use after a reset.

Fill writer probe
~~~~~~~~~~~~~~~~~

The fill writer registers its bank write port and its chunk end together (specification, Fill path). With the chunk end left unregistered, so that hi moves one cycle before the chunk's last word reaches the banks, all eleven bench runs still pass (tried on the RTL of commit ``1ad75c1``). The specification's margin explains it: a voxel that hits on the new hi reads the macro two cycles later, so a hi one cycle early is still safe. The bench therefore does not hold that register in place; the Murphi pipeline model checks the order of writes and reads at the banks as the specification defines it.

Netlist checks
~~~~~~~~~~~~~~

Two short simulations of the project's own run on netlists, outside sign-off. Both use Icarus with the kit's cell models.

The four-state check (``tests/xcheck/run.sh``, ``make xcheck``) starts the synthesized netlist with every register unknown and holds both resets for 400 ns, more than 16 cycles of each clock. From four core cycles after the release it requires ``cmd_ready``, ``cmd_error``, ``vox_tvalid``, ``m_axi_arvalid`` and ``m_axi_rready`` to be known at every edge, and the stream markers and the read address whenever their valid is high. An illegal header must then set ``cmd_error`` and a CLEAR must clear it. ``tests/xcheck/run_bad.sh`` runs the check on a copy whose flops have lost their resets, where it must fail.

The scan flush (``tests/scan/run.sh``, ``make scan``) first traces every chain in the routed netlist from ``scan_out[k]`` back to ``scan_in[k]`` through buffers and hold cells. A chain fails the trace if it is broken, loops, reaches the wrong port, holds a flop on the other clock or with another scan enable, passes a clock gate whose test enable is not ``test_mode``, or ends on a synchronizer's first stage. Each chain is then shifted with ``scan_en`` and ``test_mode`` high and both resets released. A pseudo-random pattern 100 bits longer than the longest chain goes into every ``scan_in`` at once, and each ``scan_out`` must give it back bit for bit after exactly its chain's length in cycles, with no unknown bit. To keep the run short, each pair of chains is simulated on its own cone of the netlist, in which every functional D input is unknown, so a flop that does not take its scan input shows at the output (``SCAN_WHOLE=1`` simulates the whole netlist). Every scan flop's output is delayed by 100 ps in the bench, because Icarus gives the cell models no clock-to-output delay and a flop on a short branch of the clock tree would otherwise overwrite its successor's input in the same time step. ``tests/scan/run_bad.sh`` breaks copies of the netlist (an open scan input, a flop held in reset, two flops swapped between chains 3 and 7, a synchronizer moved to a chain's end) and requires each to fail. Two flops that change places inside one chain still form a shift register of the same length on the same clock, so a flush cannot see that, and the bad-input run requires that copy to pass.

Case files
----------

A case file holds one 32-bit word per line in hex (``$readmemh``), with ``//`` comments. Word 0 is the number of volumes, followed by one record per volume.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - r + 0
     - 0x5D5C0000 plus flags. Bit 0 is set when ``cmd_error`` is expected high after the last voxel of the volume. Bit 1 is left for the bench. Bit 2 asks for a core reset and bit 3 for a fabric reset after the volume before has retired, and only ``formats`` sets them.
   * - r + 1
     - Nc, the number of command words
   * - r + 2
     - Nv, the number of voxels
   * - r + 3
     - Frame seed
   * - r + 4
     - Lane masks, AND mask in bits 15:0 and OR mask in bits 31:16
   * - r + 5
     - Lowest valid byte address
   * - r + 6
     - End of the valid addresses (exclusive)
   * - r + 7
     - Byte address of the one beat that answers SLVERR, or 0xFFFFFFFF for none
   * - r + 8
     - Nc command words: CLEAR, the register WRITEs, any extra packets, the START and its four data words
   * - r + 8 + Nc
     - Nv voxels, ``vox_tdata`` in bits 15:0, ``vox_tlast`` in bit 16 and ``vox_tuser`` in bit 17

Every volume writes all its registers, so it can be replayed after a core reset. The volumes of ``formats`` are the exception, since some of them leave VOX_FORMAT out on purpose and expect what the volumes before them or a reset left in it. That file is only played once, in order. A volume's seed, masks, valid window and SLVERR address apply from its START handshake, when the previous volume has retired and no burst of it is left.

Frame content
~~~~~~~~~~~~~

The frame buffer is not stored. The bench computes each beat from its byte address A, with 64-bit arithmetic modulo 2^64:

.. code-block:: text

   x = A >> 3
   z = x * 0x9E3779B97F4A7C15 + seed
   z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9
   z = (z ^ (z >> 27)) * 0x94D049BB133111EB
   z = z ^ (z >> 31)
   lane l = ((z >> 16 l) & 0xFFFF & and_mask) | or_mask,  l = 0 .. 3

For A = 8 and a seed of zero, z is 0xE220A8397B1DCDAF. A beat outside the valid window answers DECERR (RRESP 3) and the SLVERR beat answers RRESP 2, both with zero data.

Error beats
~~~~~~~~~~~

Which chunks the scheduler reads ahead depends on timing. A chunk that holds a word some in-field voxel needs is always read before that voxel leaves, but any chunk up to the top boundary of the last plane may be read as well. The model places SLVERR beats and the edges of the valid window so that every error beat lies in a chunk that is always read, or outside every chunk that can be read. It refuses any other case, so the flag never depends on timing.

Model checks
------------

``python3 -m unittest model.test_model`` checks the model against floating-point geometry.

.. list-table::
   :header-rows: 1

   * - Check
     - Reference
   * - CORDIC angle and radius
     - atan2 and hypot, scaled. Radius within 12 CORDIC units, angle within 12 units of the input's own resolution.
   * - Probe bound
     - A voxel at the probe's offset, or beyond it on either side, never has a radius a whole range pitch below the probe's.
   * - Coordinate scaling
     - The exact quotient, floored to F fraction bits
   * - Interpolation
     - The mean of the eight taps at the middle of a quad, the first tap at zero fractions, and floating-point trilinear weights within 2 LSB
   * - Blend
     - The table of the specification, and the float weighted mean within half an LSB
   * - Frame hash
     - The first splitmix64 output
   * - Whole volume
     - A constant frame gives a constant voxel with the right markers, and the fan coordinates agree with floating-point geometry within the CORDIC bound
   * - Voxel format
     - A constant frame gives each order of the voxel with its markers unchanged, and bits 31:1 of VOX_FORMAT are ignored. A write to 0x05 sets ``cmd_error`` in release 1.0 only, the free indices set it in both, a write behind a START reaches only the next volume, and the format is kept until a core reset.

``python3 -m model.throughput --sweep`` prints the throughput figures and the envelope given in the specification, section Throughput and envelope.

Ring model checking
-------------------

Two Murphi models in ``model/murphi`` check the window ring rules of the specification with rumur. ``make model`` builds every configuration below, runs it with four threads and fails on any error, on a missing result and on a run longer than five minutes. The same target also runs four known-bad variants of the rules, and each of them must be caught with its own message, so each check is seen to fail.

The pipeline model applies the fetch test to the current lo_old. The RTL registers the test and acts on lo_old from two cycles earlier. Since lo_old never falls within a volume, the older value can only be lower, so the RTL's test is the stricter of the two and every state it reaches is one the model allows.


The message model (``ring_messages.m``) is one family's ring with the scheduler, the core's burst queue, both crossings, the read master and an interconnect that returns bursts in order. Requests and beats are messages, and a START, a core reset and a fabric reset can happen between any two of them. It uses two quads, so two bursts make up every chunk, and a voxel's plane floor and word are chosen freely among the words that its plane can serve. Every beat carries the volume, quad and range it was really read for, and the fill writer checks them against the head of its burst queue. A beat that arrives with no burst queued, a request that reaches the read master while it discards, and a beat of another volume are errors. The model checks that no slot is rewritten while a voxel at the lookup or in flight still needs its word, that every voxel reads the word of its own volume and quad and is served once and in order, and that no state is stuck before both volumes have retired.

The pipeline model (``ring_pipeline.m``) runs the lookup and the read stage cycle by cycle. It keeps hi, the requested top, lo_old, the plane floor lo(k), the plane bound B(k), three in-flight stages and the ring slots, and lets the fill write one word in any cycle. A new plane holds the lookup while B(k) advances one boundary a cycle. The voxels form a short scan of words with non-decreasing plane floors, as the ring keeps them (specification, section Ring floor), in or out of field, and the words reach one past the ring so that real overflows occur. The model checks that a flagged voxel cannot be served by any chunk boundary above its word and within D of its plane floor, that no word is read in the cycle its slot is rewritten, and that the lookup never waits for a word while nothing is in flight, no chunk is outstanding and the fetch test fails. Since the fill can always make progress, that last check is the deadlock check.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
   * - ``messages_k2``
     - 2 quads, D = 4, k = 2, W = 6, ring from 0 or 1
     - 10,864,256
     - 133 s
   * - ``messages_k3``
     - 2 quads, D = 4, k = 3, W = 7, ring from 0 (last chunk of one word) or 1
     - 7,757,847
     - 122 s
   * - ``pipeline_d4``
     - D = 4, k = 1 to 4, W = 9, ring from 0 to 2
     - 2,431,682
     - 49 s
   * - ``pipeline_d7``
     - D = 7, k = 3, W = 11, ring from 0 to 2
     - 2,178,122
     - 62 s
   * - ``pipeline_d8``
     - D = 8, k = 4, W = 12, ring from 0 to 2
     - 3,025,336
     - 87 s

Both message configurations run two volumes of up to two voxels, with a pipeline of two voxels and crossings one entry deep. A run starts with a budget of zero or one reset, and a reset spends it. A reset can always unstick a state, so a deadlock after a reset is found in the run that started with exactly that budget. The pipeline runs use four voxels and a plane floor that rises by up to three words a voxel.

.. list-table::
   :header-rows: 1

   * - Known-bad variant
     - Caught as
   * - START without waiting for the synchronized idle
     - a request reaches the read master while it discards
   * - Idle synchronizer reset to idle
     - a request reaches the read master while it discards
   * - Overflow when a miss finds no room for the next chunk
     - a flagged voxel can be served
   * - Fetch test with the last chunk unclipped
     - the lookup waits for a word that is never fetched

The models leave some things out. The message model has one family, so the arbitration between families is not checked, and it keeps no overflow, out-of-field voxel or split at 4 KB. Its crossings and pipeline are shallower than the RTL, it allows one reset a run, and a crossing is cleared in one step, so the reset handshake itself is left to the read-path unit bench and the ``resets`` run. The pipeline model has a single quad, and fills from an abstract queue of chunks with any latency. Neither model computes a probe, so the plane floors are taken as given and the off-axis floor is covered by ``ring_edges`` alone.

The hand-off views (``make views``) come in two sets, the base in ``build/views/dsc`` and the 133.3 MHz revision in ``build/views/dsc_eco``, and ``scripts/check_views.py`` checks each of them (``make views-check``). The LEF must have the die's size and a pin for every port bit of the routed netlist, and the pin-order file must give every port bit with the edge, layer and position of its LEF shape. On each of Metal1 to TopMetal1 the LEF's OBS must cover the outline outside the keep-out, while no OBS or PIN shape may reach into the keep-out and no other layer may be obstructed. The keep-out is computed from the die in the Makefile, as the floorplan computes it, and the same figures are given to ``scripts/open_keepout.py``, which holds them against the database's blockage and obstructions. Each Liberty view must have every port with its width, the supply pins and its corner's nominal voltage, and every delay arc common to the three views must grow from the fast to the typical to the slow view, which catches a view written with another corner's delays. The ECO set must have the base's ports, pin order and outline. ``scripts/clock_latency.py`` fails if a latency file lacks a clock or a kind of sink, or if the latencies do not span the model's clock tree path arcs.

``make views-check-bad`` must see each of these fail: the slow view given as the fast one (on the voltage and on the arcs' order), a base pin-order file with two pins swapped, a latency file without ``axi_clk``, the abstract as ``write_abstract_lef`` writes it (OBS over the keep-out), and a LEF with the north part of one layer's OBS taken out and a pin moved into the keep-out. ``scripts/open_keepout.py`` must refuse an abstract whose keep-out is already open, and a keep-out widened to 800 x 500 um, which holds pins of the block.

Each ECO round must keep what the 133.3 MHz revision freezes beyond sign-off's frozen check. ``scripts/check_frozen_layout.py`` compares a round's start and final databases (``make eco-frozen-check``) and fails unless every macro keeps its name, master, place, orientation and status, every VDD and VSS special wire, via and pin shape is unchanged, every clock-tree cell keeps its master and place and every clock net its pins, and every clock net keeps its routed wire. A leaf buffer of the tree may change its drive strength and place, and its nets' wires are then left out. Missing nets, macros or clock nets count as failures. ``make eco-frozen-check-bad`` builds copies of the last round's database with one SRAM moved by a site, one VDD via deleted, a non-leaf clock buffer resized and one clock net's wire removed, and requires each to fail with its own line, while an intact copy and a copy with a resized leaf buffer must pass. Both rounds of R11 pass, with 0 of 2,097 clock wires changed. R10's rounds failed it on the clock wires (1,275 and 98 nets).

The functional round of release 1.1 is held to its start by the same script with its list of new sinks (``make functional-frozen-check``): a listed sink may join a leaf net, whose wire is then left out, and nothing else on the clock may change. ``make functional-frozen-check-bad`` requires an intact copy of the 133.3 MHz round's database to pass, and a copy with a new sink on a clock net that is not a leaf and a copy with a sink that the list does not name to fail, each with its own line. ``make functional-netlist-check-bad`` requires the round's netlist proof to fail on a copy of its patched netlist in which one new cell reads the neighbouring voxel bit. ``make clock-hold-check`` runs the round's clock-wire hold (Ilmenite-DSC specification, section Functional ECO of release 1.1) on the 133.3 MHz round's database: every clock wire must go to FIXED and back with the same opcodes and data, a held wire that is destroyed must come back as it was, a call list with one point moved by a site must be rejected with the wire kept, a probe cell put with a signal pin under a clock net's Metal2 wire must be found and moved clear, while the same cell put where no clock wire is near must be left in place. A cell that the case resizes in place must keep its new size, and the same cell moved 12 um must get its old cell and place back and be kept from sizing until the round's end. A second probe put under a clock wire with every site around it taken (a soft placement blockage, which the site search counts as taken) must be left in place and must stop the round, and the round must go on when no cell is left under a clock wire.

Release 2.0 runs the same checks on its own databases (``make signoff``'s list), with these additions, each with a bad input that must fail:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input that must fail
   * - ``make scan-r2_0``, ``make scan-bad-r2_0``
     - every functional scan flop on its chain, with the spare flops (``spare_c..._r..._*``) left out by name
     - ``loose``: spare flops added and one functional flop taken off its chain (``spares`` alone must pass)
   * - ``make floorplan-check-r2_0``
     - the floorplan check on the placed database with the spares, and ``make floorplan-check-spares``
     - the plan's bad settings, and a functional flop off its chain among added spares
   * - ``make frozen-check-r2_0``, ``make frozen-check-decap-bad``
     - each timing round keeps the decaps' count, places and LOCKED status and the spare cells' places
     - a decap removed, a decap unlocked, a spare moved
   * - ``make views-check-r2_0``, ``make views-check-bad-r2_0``
     - each pin of both view sets at its place, layer and size in release 1.0's pin file
     - the pin file with two pins swapped
   * - ``make antenna-margin-r2_0``, ``make antenna-margin-bad``
     - no net above 0.9 of the antenna limit in OpenROAD's report, on both revisions
     - a report at 0.95 of the limit, and a line the parser cannot read
   * - ``make clock-power-check``, ``make clock-power-check-bad``
     - the clock network's power on the workload, from sign-off's report, under release 1.1's from its release run
     - a report with release 1.1's own figure
   * - ``make clock-spread-r2_0``
     - ``core_clk``'s latency spread at most 0.30 ns and its largest latency at most 2.0 ns at the slow corner
     - none of its own: it failed on R22, on release 2.0's release run R23 and on release 2.1's first build R27, and passed on release 2.0.1's build R25 and release run R26 (1.648 to 1.889 ns) and on release 2.1's build R28 and release run R29 (1.692 to 1.955 ns)
   * - ``make ci-flow-r2_0``, ``make ci-checks-bad``
     - the CI checks on the placed database, with the spare flops' tied clock pins left out of the unclocked pins
     - a functional register's clock pin left open
   * - ``make route-repeat-check``
     - the route stage's DEF checksum, header aside, equal to ``runs/r2_0_route.sha256``
     - the record with one digit changed (``make route-repeat-check-bad``)
