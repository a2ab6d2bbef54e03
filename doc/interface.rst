Ilmenite-DSC interface
======================

The block ``dsc`` has three functional interfaces: the command link from the imaging sequencer, the AXI4 read port into the frame buffer and the AXI4-Stream voxel port to the volume renderer. This page gives everything that can be seen at those ports. The arithmetic that turns samples into voxels is in the specification (Ilmenite-DSC specification, sections Geometry and Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 128 MHz (133.3 MHz after the timing ECO)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - Fabric clock, 100 MHz, asynchronous to ``core_clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - core_clk
     - Command word valid
   * - ``cmd_ready``
     - out
     - 1
     - core_clk
     - Command word accepted
   * - ``cmd_data``
     - in
     - 32
     - core_clk
     - Command word
   * - ``cmd_error``
     - out
     - 1
     - core_clk
     - Sticky error flag
   * - ``m_axi_araddr``
     - out
     - 32
     - axi_clk
     - Read address, bytes, 8-byte aligned
   * - ``m_axi_arlen``
     - out
     - 8
     - axi_clk
     - Beats minus one, at most 16
   * - ``m_axi_arvalid``
     - out
     - 1
     - axi_clk
     - Read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - axi_clk
     - Read address ready
   * - ``m_axi_rdata``
     - in
     - 64
     - axi_clk
     - Read data, one quad of samples
   * - ``m_axi_rresp``
     - in
     - 2
     - axi_clk
     - Read response
   * - ``m_axi_rlast``
     - in
     - 1
     - axi_clk
     - Last beat of a burst
   * - ``m_axi_rvalid``
     - in
     - 1
     - axi_clk
     - Read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - axi_clk
     - Read data ready
   * - ``vox_tdata``
     - out
     - 16
     - core_clk
     - Voxel, ``{coherence[3:0], amplitude[11:0]}`` after reset (see VOX_FORMAT)
   * - ``vox_tvalid``
     - out
     - 1
     - core_clk
     - Voxel valid
   * - ``vox_tready``
     - in
     - 1
     - core_clk
     - Renderer ready
   * - ``vox_tlast``
     - out
     - 1
     - core_clk
     - Last voxel of an x row
   * - ``vox_tuser``
     - out
     - 1
     - core_clk
     - First voxel of a volume
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: bypasses the reset synchronizers, enables every clock gate, holds the SRAM BIST inputs inactive
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``axi_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched

``m_axi_arsize`` is fixed at 8 bytes, ``m_axi_arburst`` at INCR and the read ID at zero, so none of them is a port. Read responses must return in order.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay (setup)
     - Hold
     - Load
   * - Command link
     - core_clk
     - 45% of the period (3.52 ns at 128 MHz, 3.38 ns at 133.3 MHz)
     - 0 ns
     - 20 fF
   * - Voxel stream
     - core_clk
     - 40% of the period (3.13 ns, 3.0 ns)
     - 0 ns
     - 10 fF
   * - Read port
     - axi_clk
     - 5.0 ns
     - 0 ns
     - 15 fF
   * - Resets, test ports
     - core_clk
     - 40% of the period
     - 0 ns
     - 10 fF

Every input is driven by ``sg13g2_buf_4``. In shift mode both clocks run at 25 MHz and every port has 40% of 40 ns.

Command link
------------

The command link is a 32-bit valid/ready stream. A word is transferred on a rising edge of ``core_clk`` where ``cmd_valid`` and ``cmd_ready`` are both high. ``cmd_data`` must be stable while ``cmd_valid`` is high and ``cmd_ready`` low. Words form packets, and every packet starts with a header whose bits 31:28 give its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Data words
   * - 0x1
     - WRITE
     - bits 23:16 count N (1 to 255), bits 7:0 first register index
     - N words, written to consecutive registers
   * - 0x2
     - START
     - none
     - 4 words: FOOTPRINT_A, RING_A, FOOTPRINT_B, RING_B
   * - 0x3
     - CLEAR
     - none
     - none; clears ``cmd_error``
   * - other
     - illegal
     -
     - none; the header is dropped and ``cmd_error`` is set

Bits of a header or descriptor word that no field uses are ignored. A WRITE with a count of zero writes nothing and is not an error. The register index of a WRITE counts modulo 256. A data word for an index that has no register (0x06 to 0x0F, 0x1B to 0x1F, 0x2B and above) is dropped and sets ``cmd_error``. Release 1.0 has no register at 0x05 either, so there a word for 0x05 is dropped and sets ``cmd_error`` too. From release 1.1 on it writes VOX_FORMAT and sets no error.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

WRITE packets fill shadow registers. A START copies every shadow register into the active set used by the volume, so a WRITE during a volume changes only the next volume. Bits above each field are ignored. Lengths are in length units (LU), the unit in which the sequencer gives every distance, angles in units of 2^-16 rad. All shadow registers reset to zero.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Format
     - Meaning
   * - 0x00
     - VOL_X0
     - 15:0
     - signed
     - x of the first voxel column (i = 0), LU
   * - 0x01
     - VOL_Y0
     - 15:0
     - signed
     - y of the first voxel row (j = 0), LU
   * - 0x02
     - VOL_Z0
     - 14:0
     - unsigned
     - z of the first plane (k = 0), LU, measured from the array face
   * - 0x03
     - VOL_STEP
     - 9:0, 19:10, 29:20
     - unsigned
     - voxel pitch dx, dy, dz, LU
   * - 0x04
     - VOL_SIZE
     - 5:0, 13:8, 21:16
     - unsigned
     - nx - 1, ny - 1, nz - 1 (each extent 1 to 64)
   * - 0x05
     - VOX_FORMAT
     - 0
     - unsigned
     - voxel format: 0 for ``{coherence, amplitude}``, 1 for ``{amplitude, coherence}`` (release 1.1 on)
   * - 0x10 + f
     - DEPTH
     - 14:0
     - unsigned
     - virtual-source depth d behind the array, LU
   * - 0x11 + f
     - SLICE_ORIGIN
     - 15:0
     - signed
     - lateral position of slice 0 (y for family A, x for family B), LU
   * - 0x12 + f
     - SLICE_RECIP
     - 15:0
     - unsigned
     - 2^16 / slice pitch in LU, rounded
   * - 0x13 + f
     - ANGLE_ORIGIN
     - 17:0
     - signed
     - angle of angle index 0, 2^-16 rad
   * - 0x14 + f
     - ANGLE_RECIP
     - 15:0
     - unsigned
     - 2^24 / angle pitch in 2^-16 rad, rounded
   * - 0x15 + f
     - RANGE_ORIGIN
     - 19:0
     - unsigned
     - radius of range sample 0 in CORDIC units (4 K LU, see the specification)
   * - 0x16 + f
     - RANGE_RECIP
     - 15:0
     - unsigned
     - 2^20 / range pitch in CORDIC units, rounded
   * - 0x17 + f
     - FRAME_BASE
     - 31:3
     - address
     - byte address of quad (0, 0) at range 0; bits 2:0 are ignored
   * - 0x18 + f
     - FRAME_SIZE
     - 7:0, 15:8, 26:16
     - unsigned
     - NQS quads along the slice axis, NQA quads along the angle axis, NR range samples per quad line
   * - 0x19 + f
     - (reserved)
     -
     -
     - written and ignored
   * - 0x1A + f
     - (reserved)
     -
     -
     - written and ignored

The family offset f is 0x00 for family A (row transmit, fans in the x-z plane) and 0x10 for family B (column transmit, fans in the y-z plane), so family B's DEPTH is at 0x20. Since each reciprocal is a 16-bit value, the range pitch is at least 16 CORDIC units, the slice pitch at least 1 LU and the angle pitch at least 256 angle units.

Volume descriptor
~~~~~~~~~~~~~~~~~

The four data words of a START give each family's footprint in the frame and its window ring.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - FOOTPRINT (A, then B)
     - 7:0
     - qs0, first footprint quad along the slice axis
   * -
     - 15:8
     - qa0, first footprint quad along the angle axis
   * -
     - 19:16
     - QS - 1, footprint quads along the slice axis (1 to 16)
   * -
     - 23:20
     - QA - 1, footprint quads along the angle axis (1 to 16)
   * - RING (A, then B)
     - 4:0
     - D, ring depth in range words (4 to 16)
   * -
     - 12:8
     - k, chunk length in range words (1 to D)

A descriptor is legal for a family when 4 <= D <= 16, 1 <= k <= D, QS x QA x D <= 256, qs0 + QS <= NQS, qa0 + QA <= NQA and 2 <= NR <= 1024. A volume with an illegal descriptor for either family sets ``cmd_error`` and is sent as zero voxels with their markers.

Volume start and back-to-back descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cmd_ready`` is held low on a START header until the previous volume has retired: its last voxel has passed the window read stage, every burst it requested has returned, and the read master reports idle. The header and its four data words are then accepted, the shadow registers are copied, both rings are emptied and the scan starts. The one exception is a START offered in the first cycle after a core reset: it is accepted and waits (section Resets). WRITE and CLEAR packets queued behind a START wait for it, because the link is in order. A WRITE or CLEAR during a running volume is accepted at once. The voxels of consecutive volumes leave in descriptor order, and the first voxel of each carries ``vox_tuser``.

Voxel stream
------------

A voxel is transferred on a rising edge of ``core_clk`` where ``vox_tvalid`` and ``vox_tready`` are both high. ``vox_tvalid`` never falls, and ``vox_tdata``, ``vox_tlast`` and ``vox_tuser`` never change, until the transfer. Voxels leave in scan order, x fastest, then y, then z.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``vox_tdata``
     - 11:0
     - blended amplitude
   * -
     - 15:12
     - blended coherence factor
   * - ``vox_tlast``
     -
     - high on the last voxel of each x row (i = nx - 1)
   * - ``vox_tuser``
     -
     - high on the first voxel of a volume (i = j = k = 0)

After reset (VOX_FORMAT = 0) a voxel has the same format as an input sample, so the renderer can treat blended and single-family volumes alike. The blend of amplitude and coherence is defined in the specification, section Blend.

From release 1.1 on, VOX_FORMAT chooses the order of the two fields, so the chip does not depend on which order the renderer takes:

.. list-table::
   :header-rows: 1

   * - VOX_FORMAT bit 0
     - ``vox_tdata[15:12]``
     - ``vox_tdata[11:4]``
     - ``vox_tdata[3:0]``
   * - 0 (reset)
     - coherence[3:0]
     - amplitude[11:4]
     - amplitude[3:0]
   * - 1
     - amplitude[11:8]
     - amplitude[7:0]
     - coherence[3:0]

The format belongs to a volume like every other register of the active set: the START copies it, and every voxel of that volume leaves in that format, also those still in the block or waiting at the port when the next START has been accepted with another format. A WRITE to VOX_FORMAT while a volume runs changes only the next volume, and bits 31:1 of its data word are ignored. ``vox_tdata`` never changes while ``vox_tvalid`` is high and ``vox_tready`` low, whatever the format.

Error flag
----------

``cmd_error`` is sticky. It is set by an illegal header or register index, an illegal descriptor, a window overflow, a read response other than OKAY, and a fabric reset while a volume still has voxels to issue (a fabric reset after its last voxel has been issued sets no error, and a volume accepted but not yet started is not affected and sets no error). It is cleared by a CLEAR packet and by a core reset. A CLEAR is accepted while a volume runs, so software that needs the flag per volume reads it once the volume has retired (its last voxel sent and the read port quiet) and only then sends the next CLEAR. Read data can still return after the last voxel, and an error response in it sets the flag then. When a CLEAR meets a new error in the same cycle, the error wins and the flag stays set.

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect on the voxels
   * - Illegal header or register index
     - none
   * - Illegal descriptor
     - every voxel of the volume is zero
   * - Window overflow
     - the first voxel that fails the overflow test and every later voxel of its volume are zero
   * - Read response SLVERR or DECERR
     - the four samples of each such beat are written to the window as zero
   * - Fabric reset during a volume
     - every voxel that reaches the window lookup after the core side sees the reset is zero; the split point depends on the two clocks

Read port
---------

The read master issues INCR bursts of 8-byte beats. A burst never crosses a 4 KB boundary: a chunk fetch that would cross one is split into two bursts. At most eight bursts are outstanding. Responses must return in order. ``m_axi_rready`` is low while the read-data crossing is full, which the core side drains at one beat per core cycle. At the functional clocks the crossing never fills, but the two clocks may have any ratio, and with a fabric clock faster than the core the ready falls and no beat is lost. ``m_axi_arvalid`` never falls before ``m_axi_arready`` has taken the address, also through a core reset. A fabric reset clears it, since the interconnect is reset with it.

Resets
------

Both resets are asserted asynchronously and released through two-stage synchronizers in their own domain. In ``test_mode`` the synchronizers are bypassed and the reset ports act directly. Each reset must be held low for at least 16 cycles of each running clock, 160 ns at the functional frequencies. Both clocks must run during a reset. Outside a reset either clock may stop; the block goes on when it runs again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears every core register, the shadow configuration and ``cmd_error``. A volume in progress is abandoned: the voxel stream stops without its remaining voxels. The read master keeps its count of outstanding bursts, completes a presented address, and discards read data and responses until every burst issued before the reset has ended with RLAST. Only then does it report idle, and no volume starts before that; a START offered in the first cycle after the release is accepted and waits.
   * - ``axi_rst_n`` alone
     - Clears the read master and both crossings; the interconnect is reset with it. The core side clears its burst queue and ring state. A volume in progress continues with zero voxels and sets ``cmd_error``. A volume accepted but not yet started is not affected and sets no error. Between volumes the burst queue is cleared as well, because the interconnect drops the bursts it held, and no error is set.
   * - Both
     - As both rows above.

While ``core_rst_n`` is low, and until its synchronizer releases, ``cmd_ready`` and ``vox_tvalid`` are low. While ``axi_rst_n`` is low, ``m_axi_arvalid`` and ``m_axi_rready`` are low. A crossing is cleared as a whole. Each side first stops pushing and popping, and its pointers are cleared only when the other side has stopped too, so a side never reads pointers of the other that are partly cleared. A command word offered in the first cycle after the core synchronizer releases is accepted at the next rising edge. ``cmd_ready`` comes from a register, so outside reset a word that nothing blocks is taken at the second rising edge after ``cmd_valid`` rises, and back-to-back words then stream at one a cycle. A fabric reset does not stop the command link. There is no minimum time between resets: a reset that arrives while a crossing is still being cleared starts another clear.

Hand-off views
--------------

``make views-r2_0`` writes one set of views for each revision of the block: the routed base (128 MHz) into ``build/views/dsc_r2_0/`` and the last timing round (133.3 MHz) into ``build/views/dsc_eco_r2_0/``. Releases 1.0 and 1.1 wrote theirs with ``make views`` into ``build/views/dsc/``, ``dsc_eco/``, ``dsc_r1_1/`` and ``dsc_eco_r1_1/``, at their commits. The two sets have the same ports, pin order and outline, so a chip can take either one. Each timing model is written from the functional SDC at its set's own period (7.8125 ns or 7.5 ns) with the driving cells taken out, because the model would otherwise count the clock port's driver into every arc. The SPEF is scaled as sign-off scales it at each corner (capacitance times 1.12 at the slow corner and 0.88 at the fast one). Each model is written in an OpenROAD session that holds only its own corner, since with several corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dsc.odb``, ``dsc.gds``
     - routed database and layout
   * - ``dsc.lef``
     - abstract with the outline, pins and obstructions, open over the keep-out
   * - ``dsc_slow.lib``, ``dsc_typ.lib``, ``dsc_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``dsc.v``, ``dsc.spef``
     - routed netlist and its extraction
   * - ``dsc_func.sdc``, ``dsc_shift.sdc``
     - constraints of both modes, the functional one at the set's period
   * - ``dsc_pins.csv``
     - pin order
   * - ``dsc_latency_slow.csv``, ``dsc_latency_typ.csv``, ``dsc_latency_fast.csv``
     - clock insertion delay at each corner

The abstract obstructs Metal1 to TopMetal1 over the whole outline except the keep-out, which is left open for the chip's process monitor and its analog routing. The keep-out runs from the die's south-west corner to 440.64 um east and 367.605 um north (a fifth of the width by a quarter of the height), so on each layer the obstruction is an L of two rectangles: the band above the keep-out across the full width, and the part east of it. No pin, wire or cell of the block lies in the keep-out, and TopMetal2 is not obstructed at all. ``write_abstract_lef -bloat_occupied_layers`` covers the keep-out too, so ``scripts/open_keepout.py`` cuts it out of the written abstract. It refuses to write the LEF if the abstract's obstruction on a layer is not exactly the outline or if a shape of the routed database reaches into the keep-out.

The pin-order file has one line for every signal pin, with its port bit, direction, edge, place along the edge, layer and the position of its centre along the edge in um from the die's south-west corner. The place counts from 1 at the west end of the north and south edges and at the south end of the east and west edges. For example, ``cmd_data[0],input,west,30,Metal3,903.420`` is the 30th pin from the south on the west edge, centred 903.42 um above the die's south edge.

The latency files give, for each clock, the smallest and the largest latency from the clock port to the clock pins of the registers and, apart from them, of the SRAMs. They are read in the functional mode on the same scaled SPEF as the models, without the SDC's 5% derates, so the extremes at each corner are the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. ``make views-r2_0`` gathers both sets into ``build/views/dsc_r2_0_latency.csv`` and prints their table, which the integration notes give (Ilmenite-DSC integration notes, section Clock latencies). ``axi_clk`` reaches no SRAM. The chip's clock tree must allow for the register latency, while the SRAM pins are internal to the block and need nothing from the chip.

``make views-check-r2_0`` holds each set to its own netlist (ports, LEF size and pins, the obstructions around the keep-out, the pin-order file, nominal voltages, and every delay arc growing from the fast to the slow model) and fails if the two sets differ in ports, pin order or outline. It also holds each set's pins to release 1.0's pin file.

The supply pins are the TopMetal1 straps (VDD and VSS alternating every 50.4 um). The chip's TopMetal2 straps are expected to cross them every 151.2 um, which is where sign-off feeds the static drop analysis.
