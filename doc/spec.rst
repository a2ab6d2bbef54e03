Ilmenite-DSC specification
==========================

Ilmenite-DSC is the scan converter of the row-column-array 3D ultrasound SoC. It resamples two families of beamformed fan slices onto one Cartesian volume. Family A comes from the row transmit orientation and has one fan in the x-z plane for each slice position y. Family B comes from the column transmit orientation and has one fan in the y-z plane for each slice position x. For each voxel the block finds its slice, angle and range coordinates in both families, interpolates each family trilinearly, and blends the two results by their coherence factors.

The block is one flat level, ``dsc``, with one instance in the SoC. It runs on ``core_clk`` (128 MHz in the base revision, 133.3 MHz after the timing ECO), reads the frame buffer over a 64-bit AXI4 read port on ``axi_clk`` (100 MHz), and streams 16-bit voxels to the volume renderer. The ports, packets and registers are in the interface description (Ilmenite-DSC interface). This page defines the arithmetic bit by bit, the window ring and its rules, and the clocking and floorplan. The reference model (``model/dsc_model.py``) follows this page and is bit-exact with the RTL.

Samples and frame buffer
------------------------

A sample is 16 bits: the detected amplitude in bits 11:0 and the coherence factor in bits 15:12, both unsigned.

Each family is stored quad-interleaved. A quad is the 2 x 2 group of samples at slices 2qs + i and angles 2qa + j (i, j in {0, 1}) at one range r. One 64-bit word holds a quad, with the sample (i, j) in lane 2i + j (bits 16(2i + j) + 15 down to 16(2i + j)). The quad line of quad (qs, qa) holds NR such words, one per range, starting at byte address

    FRAME_BASE + ((qs x NQA + qa) x NR + r) x 8

So one AXI beat carries exactly one sample for each of the family's four window banks.

Geometry
--------

A voxel has indices (i, j, k), 0 <= i < nx, 0 <= j < ny, 0 <= k < nz, and position

    x = VOL_X0 + i dx,  y = VOL_Y0 + j dy,  z = VOL_Z0 + k dz

x and y are 16-bit two's complement and z is a 15-bit unsigned value, each computed modulo its width. The scan order is x fastest, then y, then z.

For family A the voxel lies on slice position y, and its fan coordinates are the angle and radius of the point (x, z + d_A) seen from the virtual source at depth d_A behind the array::

    s_A = (y - y0_A) / slice pitch
    a_A = (atan2(x, z + d_A) - theta0_A) / angle pitch
    r_A = (sqrt(x^2 + (z + d_A)^2) - rho0_A) / range pitch

Family B is the same with x and y swapped. Since d > 0 and z >= 0, the point always lies in the right half-plane and the CORDIC needs no quadrant fold.

Arithmetic
----------

F is the width of every coordinate fraction (the RTL parameter ``F``). It is 6 in this revision. Trial synthesis of the first full RTL (run R01) gave 38,812 cells at F = 6, 42,202 at F = 8 and 46,195 at F = 10 (Yosys with ABC on the slow library, every cell counted), so the smallest accepted width was chosen as the one nearest the first size estimate (section Size). A 6-bit fraction steps the interpolation weights by 1/64 of a sample pitch. All shifts written >>> are arithmetic, that is floor division by a power of two.

CORDIC
~~~~~~

Each family has a vectoring CORDIC of N = F + 8 iterations. For family A the inputs are the signed lateral offset L = x (17 bits, because a probe's offset can be 32,768) and the 16-bit unsigned sum z + d_A; for family B, L = y and z + d_B. The registers are 21-bit signed for X and Y and 18-bit signed for Z::

    X_0 = (z + d) << 2,  Y_0 = L << 2,  Z_0 = 0
    for n = 0 .. N - 1:
        if Y_n >= 0:  X_{n+1} = X_n + (Y_n >>> n),  Y_{n+1} = Y_n - (X_n >>> n),  Z_{n+1} = Z_n + T_n
        else:         X_{n+1} = X_n - (Y_n >>> n),  Y_{n+1} = Y_n + (X_n >>> n),  Z_{n+1} = Z_n - T_n

with T_n = floor(atan(2^-n) x 2^16 + 0.5): 51472, 30386, 16055, 8150, 4091, 2047, 1024, 512, 256, 128, 64, 32, 16, 8, 4, 2, 1, 0. The outputs are the radius rho = X_N, in CORDIC units of 4K LU with the gain K = 1.64676, and the angle theta = Z_N in units of 2^-16 rad. rho is below 2^20 and the magnitude of theta below 2^17 for every input, so no register overflows. The gain is not removed in the datapath: the sequencer gives RANGE_ORIGIN and RANGE_RECIP in CORDIC units.

Coordinate scaling
~~~~~~~~~~~~~~~~~~

Each coordinate is a difference times a 16-bit reciprocal, cut to F fraction bits::

    s = ((S - SLICE_ORIGIN) x SLICE_RECIP) >>> (16 - F)
    a = ((theta - ANGLE_ORIGIN) x ANGLE_RECIP) >>> (24 - F)
    r = ((rho - RANGE_ORIGIN) x RANGE_RECIP) >>> (20 - F)

where S is the voxel's slice position (y for family A, x for family B). The differences are exact (17, 19 and 21 bits signed) and the products are exact. Each coordinate splits into an integer index and a fraction: s_i = s >>> F and s_f = s mod 2^F, and likewise a_i, a_f, r_i, r_f.

Field test
~~~~~~~~~~

A voxel is in a family's field when all eight of its taps lie in the family's footprint and range line::

    2 qs0 <= s_i <= 2 (qs0 + QS) - 2
    2 qa0 <= a_i <= 2 (qa0 + QA) - 2
    0 <= r_i <= NR - 2

A family outside its field has no weight in the blend and needs no window hit. The footprint is given by the volume descriptor and lies inside the frame (see Volume descriptor in the interface description).

Trilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~~

The eight taps are t[ds][da][dr], the sample at slice s_i + ds, angle a_i + da and range r_i + dr. Amplitude (12 bits) and coherence (4 bits) are interpolated separately with the same seven steps. One step is

    lerp(p0, p1, f) = p0 + (((p1 - p0) x f + 2^(F-1)) >>> F)

which lies between p0 and p1, so every result keeps the width of its inputs. Range is interpolated first, then angle, then slice::

    v[ds][da] = lerp(t[ds][da][0], t[ds][da][1], r_f)
    u[ds]     = lerp(v[ds][0], v[ds][1], a_f)
    out       = lerp(u[0], u[1], s_f)

Blend
~~~~~

With amplitudes A_a, A_b and coherences C_a, C_b from the two interpolators:

.. list-table::
   :header-rows: 1

   * - In field
     - Amplitude
     - Coherence
   * - neither
     - 0
     - 0
   * - A only
     - A_a
     - C_a
   * - B only
     - A_b
     - C_b
   * - both, C_a + C_b = 0
     - (A_a + A_b + 1) >> 1
     - 0
   * - both, C_a + C_b > 0
     - floor((C_a A_a + C_b A_b + floor((C_a + C_b) / 2)) / (C_a + C_b))
     - (C_a + C_b + 1) >> 1

The weighted mean is rounded to nearest and never exceeds the larger amplitude, so it fits 12 bits. The divider never sees a zero divisor. The voxel is ``{coherence, amplitude}``.

Window ring
-----------

Each family's window holds a band of D range words for every quad of its footprint, in four two-port 256 x 32 SRAMs. Bank (i, j) holds the samples of slice parity i and angle parity j. A range word w (0 <= w <= NR - 2) of a quad holds ``{sample(w + 1), sample(w)}``, sample w in bits 15:0, so one read of each bank gives the eight taps. The quad line has W = NR - 1 words.

Bank addresses
~~~~~~~~~~~~~~

The footprint quads are numbered q = (qs - qs0) x QA + (qa - qa0). Word w of quad q lies at bank address q x D + (w mod D). For a voxel, bank (i, j) reads the tap whose slice has parity i and whose angle has parity j: slice s_i if s_i mod 2 = i, else s_i + 1, and likewise for the angle. A two-level parity swap then puts the eight taps in order. The slot w mod D is kept incrementally, so no divide is needed per voxel.

Ring floor
~~~~~~~~~~

Every voxel of plane k needs range words at or above the floor lo(k) of its plane. The floor comes from the plane's nearest point to the virtual source. For family A that is the lateral offset

    m_A = 0 if VOL_X0 <= 0 <= x_last, else min(abs(VOL_X0), abs(x_last)),  x_last = VOL_X0 + (nx - 1) dx

(the smallest abs(x) of the volume, taken as 0 when the rows cross x = 0) and for family B the same in y. The scan generator sends one probe for each plane ahead of its voxels, with lateral offset m and the plane's z. The probe passes the CORDIC and the range scaling like a voxel, and

    p(k) = min(max(r_i(probe) - 1, 0), W)
    lo(0) = p(0),  lo(k) = max(lo(k - 1), p(k))

The subtraction of one covers the CORDIC's rounding. The radius can come out up to about 12 CORDIC units low, and rho(-m) up to 12 units below rho(m), because every shift rounds down. That is less than the smallest range pitch of 16 CORDIC units, so a voxel of the plane never needs a word below p(k). The clamp at zero keeps the first fill inside the frame buffer for a volume at the array face.

The computed radius is not monotonic in z. When m is much larger than z + d, it can fall by up to about 10 CORDIC units while z rises by 1 to 4 LU, so at the finest range pitch p(k + 1) can come out one word below p(k). The floor therefore keeps the largest probe word of the volume, and lo never falls from one plane to the next. A voxel of plane k still never needs a word below lo(k): its distance to the virtual source is at least that of the nearest point of every earlier plane, so the rounding argument above holds against each earlier probe too. The ring's top boundary, the fetch test and lo_old rest on a floor that never falls (sections Hit and overflow and Fill path). This holds only while no coordinate wraps, so the sequencer must keep VOL_Z0 + (nz - 1) dz below 2^15 and every x and y of the volume inside the 16-bit range. A volume that breaks this can give wrong voxels without setting ``cmd_error``.

Chunks and fill
~~~~~~~~~~~~~~~

The ring of a volume starts at S = lo(0). It is filled in chunks. A chunk is k range words for every quad of the footprint, clipped at the end of the line: chunk n covers the words from b_n to b_{n+1} - 1 with

    b_n = min(S + n k, W)

Each quad's part of a chunk is fetched as one burst of b_{n+1} - b_n + 1 beats, from range b_n, because each word also needs the next sample. The ring's upper bound hi is the top of the chunks written so far: it starts at S and moves to b_{n+1} once every burst of chunk n has been written.

A word can be rewritten only once no voxel still needs its old content. So chunk n may be requested only when

    b_{n+1} - lo_old <= D

where lo_old is the floor of the oldest voxel that has not yet passed the window read stage, or of the plane at the lookup when no voxel is in flight. A chunk is requested only while b_n < W. The scheduler gives the next burst to the family whose requested top leads its current floor by less, and to family A on a tie.

Hit and overflow
~~~~~~~~~~~~~~~~

A voxel in a family's field needs range word w = r_i. It hits when w < hi. The lookup holds the front end while an in-field family misses.

A voxel of plane k can only be served when its word lies in the ring of its own plane::

    lo(k) <= w < B(k),  B(k) = the largest b_n with b_n <= lo(k) + D

A voxel that fails this for a family in its field is an overflow: its volume's range band is wider than the ring. The block sets ``cmd_error`` and sends this voxel and every later voxel of the volume as zero, with their markers, so the stream stays framed. The test depends only on the voxel's own plane, so the model and the RTL decide it the same way whatever the timing. Note that the last, shorter chunk counts as a boundary, so a voxel near the end of the line is served and does not wait for a chunk that could never be fetched.

There is no deadlock. A voxel that passes the test and misses waits at the lookup. Since lo never falls, neither does B(k), so the ring's top boundary, which only steps up, is B(k) for the plane at the lookup. The back end never stalls and the output credits were taken at issue, so older voxels drain and lo_old rises to lo(k). Every boundary up to B(k) then satisfies the fetch test, so the fill reaches the voxel's word.

Volumes
~~~~~~~

A START is acted on only when the previous volume has retired: its last voxel has passed the read stage, every burst it requested has returned, and the read master reports idle through a synchronizer. Both rings are then emptied and the shadow configuration is copied, so no word and no pitch of an earlier volume reaches a later one. A family whose descriptor is illegal fails its volume at the start, and the whole volume is sent as zeros.

Throughput and envelope
-----------------------

The figures in this section come from the throughput model (``python3 -m model.throughput``). It runs the lookup hold and the fill scheduler cycle by cycle on the floors and range words that the reference model computes for every voxel. The fetch test, the burst arbitration and the hit test are those of section Window ring. The rest of the block is reduced to fixed latencies, and the read latency is assumed to be 150 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Value in the model
   * - Read latency, AR handshake to first R beat
     - 150 ns
   * - Read data
     - one 8-byte beat per 10 ns, in order, shared by both families
   * - Outstanding bursts
     - 8
   * - Request crossing
     - 30 ns
   * - Data crossing and fill write
     - 4 core cycles
   * - START header and descriptor
     - 5 cycles
   * - Scan, CORDIC, scaling and lookup
     - 22 cycles
   * - Plane probe
     - 2 lookup cycles per plane
   * - Lookup to window read stage
     - 3 cycles
   * - Window read stage to voxel handshake
     - 18 cycles

Workload
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Core period
     - Read latency 100 ns
     - 150 ns
     - 300 ns
   * - 7.8125 ns
     - 1.146
     - 1.148
     - 1.162
   * - 7.5 ns
     - 1.151
     - 1.154
     - 1.168

The figures are cycles per voxel: the core cycles from the START header's transfer to the transfer of the volume's last voxel, divided by the number of voxels. Each plane of the workload needs range words lo(k) to lo(k) + 3, and the floor rises by two words a plane. With D = 7 and k = 3 the chunk that the next plane needs passes the fetch test during the current plane on only two planes in three. On every third plane the front end holds at the first voxel until one chunk of each family (2 x 36 bursts of 4 beats, about 2.9 us) has been read, because the fetch test lets that chunk go only when the last voxel of the previous plane has passed the read stage. These holds cost about 0.15 cycles per voxel. With k = 2 the same workload runs at 1.02.

Envelope
~~~~~~~~

Two figures of a volume decide whether the ring keeps up. The band b of a plane is the number of range words it needs, counted from its floor (the largest w - lo(k) + 1), and the advance a is the rise of the floor from one plane to the next. The chunk for the next plane can be fetched while the current plane is scanned when

    D >= b + a + k - 1

and the block then runs at 1.01 to 1.04 cycles per voxel for 32 x 32 planes. The envelope bench run holds the block to at most 1.06 cycles per voxel at the edge of this envelope, which leaves room over the model's 1.04 for a pipeline change of a few cycles a plane. When the rule fails, each plane boundary waits for one chunk of both families, about 2 Q (k + 1) beats, so the penalty grows with the footprint. The table gives the best figure over k for a 32 x 32 x 32 volume at 7.5 ns, with the chunk lengths that stay at or under 1.3 cycles per voxel. D is the largest ring the footprint allows.

.. list-table::
   :header-rows: 1

   * - Footprint
     - D
     - Band
     - Advance 1
     - Advance 2
     - Advance 3
     - Advance 4
   * - 4 x 4 quads
     - 16
     - 4
     - 1.01 (k 1 to 13)
     - 1.01 (k 1 to 14)
     - 1.01 (k 1 to 13)
     - 1.01 (k 1 to 14)
   * - 5 x 5 quads
     - 10
     - 4
     - 1.01 (k 1 to 7)
     - 1.01 (k 1 to 8)
     - 1.01 (k 1 to 7)
     - 1.01 (k 1 to 6)
   * - 5 x 5 quads
     - 10
     - 5
     - 1.02 (k 1 to 6)
     - 1.02 (k 1 to 6)
     - 1.02 (k 1 to 6)
     - 1.02 (k 1 to 3, 5)
   * - 6 x 6 quads
     - 7
     - 4
     - 1.02 (k 1 to 4)
     - 1.02 (k 1 to 4)
     - 1.03 (k 1, 2)
     - 1.20 (k 1)
   * - 6 x 6 quads
     - 7
     - 5
     - 1.03 (k 1 to 3)
     - 1.04 (k 1, 3)
     - 1.21 (k 1)
     - 1.44
   * - 7 x 7 quads
     - 5
     - 4
     - 1.04 (k 1, 2)
     - 1.33
     - 1.57
     - 1.67
   * - 8 x 8 quads
     - 4
     - 4
     - 1.42
     - 1.55
     - 2.08
     - 1.86

In the rows with a band of 5 the advance is 1.2, 2, 3.2 and 4 words. So the full-rate envelope for 32 x 32 planes is a footprint of at most 36 quads with b + a <= 7, or 49 quads with b + a <= 5. The bandwidth of the read port is not the limit inside this envelope, since even 6 x 6 quads with k = 1 and an advance of 3 use about 56% of the read port. The bench's envelope run is the largest footprint inside it: 7 x 7 quads, D = 5, k = 1, a band of 4 words and an advance of 1 word, at 1.04 cycles per voxel in this model (1.07 at a read latency of 300 ns).

Pipeline and control
--------------------

The core is one pipeline on ``core_clk``. The front end, from the scan generator to the lookup, runs on gated copies of the clock and stops as a whole when the lookup holds. The back end, from the window read to the output FIFO, never stalls and carries a valid bit. The stages at F = 6 are:

.. list-table::
   :header-rows: 1

   * - Stages
     - Cycles
     - Clock
     - Content
   * - Scan generator
     - 2
     - gated
     - position counters, token registers
   * - CORDIC
     - 14 (F + 8)
     - gated
     - one iteration a stage
   * - Coordinate scaling
     - 4
     - gated
     - difference, Booth rows to sum and carry, half sums, index and fraction split
   * - Lookup
     - 2
     - gated
     - field test and bank base addresses, then the slot
   * - Window read
     - 3
     - core
     - bank address registers, macro, tap registers
   * - Interpolation
     - 6
     - core
     - trilinear, both families side by side
   * - Blend
     - 7
     - core
     - weighted mean and its divider
   * - Output FIFO
     - 18 entries and an output register
     - core
     - voxel stream

So a token needs F + 16 cycles (22 at F = 6) from the scan generator to the lookup slot, and a voxel issued from the slot is written into the output FIFO 16 cycles later, where it shows as ``vox_tvalid`` in the next cycle.

Every stream output (``vox_tvalid``, ``vox_tdata``, ``vox_tlast``, ``vox_tuser``) comes straight from a register, because the port budget leaves no time for the FIFO's read multiplexer (the first routed database missed output setup by 0.23 ns through it). The output register is loaded from the FIFO whenever it is empty or being taken. When the FIFO is empty as well, a voxel that is written goes straight into the output register, so the latency above holds. The register adds one place to the 18 entries, and the 18 credits keep both from overflowing.

Front end and hold
~~~~~~~~~~~~~~~~~~

The front end has seven clock gates with one enable, one each for the scan generator, the two CORDICs, the two scaling units and the two lookups. They tick together, so a register under any of them can follow a token on another. The slice positions rely on this. They do not travel through the CORDIC stages. The scan generator rebuilds them at the CORDIC outputs from the markers of the token leaving (y steps by dy after a row's last voxel, x steps by dx after every voxel, and both return to the volume origin after a probe), which saves 512 flops.

The lookup slot is the second lookup stage. Its registers and the ring registers give the hold directly:

    hold = voxel and (no_credit or (not zero and (miss_A or miss_B)))
           or probe and not failed and not settled

where miss_f is an in-field family with w >= hi, zero is a failed volume or a voxel that fails the overflow test for an in-field family, and settled means that both rings have taken the probe. The compare operands are all registers, so the enable path is a 10-bit compare, a few gates and the gate enables.

A probe in the slot sets the plane floor of both rings in its first cycle, to the larger of its own word and the floor of the plane before (section Ring floor). Each ring then steps its top boundary B(k) by one chunk a cycle while the next boundary is at or below lo(k) + D, so a probe stays in the slot for 3 cycles plus one per boundary step. The first probe of a volume also sets S, hi and the first chunk to lo(0), and finds S mod D with a 10-cycle restoring remainder. Every later slot comes from adding chunk lengths, and the slot of a word w in the lookup is (B mod D) - (B - w), plus D if negative, since a served word lies at most D below B(k).

Issue and credits
~~~~~~~~~~~~~~~~~

A voxel leaves the slot when the hold is low. It then takes one of 18 output credits, and the credit returns when the voxel leaves on the stream. A credit is held for 17 cycles at full rate (16 to the FIFO write, one in the FIFO) and the credit flag is a register, so 18 entries keep the lookup issuing one voxel a cycle with ``vox_tready`` high. A zero voxel goes down the back end with both in-field flags cleared and no bank read, so the blend sends zero with the voxel's markers.

The lookup also keeps the plane floor of the voxel in the bank address registers. This is lo_old for the fetch test, and the floor of the plane at the lookup stands in for it when those registers are empty.

Voxel order
~~~~~~~~~~~

Release 1.1 adds the VOX_FORMAT register (Ilmenite-DSC interface, section Configuration registers). Its shadow bit is an enabled register on the core clock, and its active bit is copied with the rest of the active set. The output unit applies the order at the FIFO's write side. An order register there takes the active bit in the cycle after each voxel issues, from the lookup's registered issue, and a voxel written into the FIFO or the head is rotated by four bits when that register is 1, so ``{coherence, amplitude}`` becomes ``{amplitude, coherence}``. Nothing changes on the path from the head to ``vox_tdata``. The registered issue keeps the issue net, which ends the hold path late in the cycle, off the new register.

The order register holds a volume's own format for every voxel of it, although the active set can already hold the next volume's format while the back end, the FIFO and the head still carry the previous volume. The active set changes at the earliest five cycles after the volume's last voxel has issued: two cycles for the volume to retire, one for ``cmd_ready`` to rise, and the START header and its first data word. The order register has taken its last sample of the volume four cycles before that. The next volume's first voxel issues at the earliest 4 data words, the 25-cycle check, max(nx, ny) + 3 scan cycles and 22 pipeline cycles after the copy, while a voxel is written 16 cycles after its issue, so no voxel of the next volume reaches the order register's sample before the last voxel of the previous one has been written. In the ``formats``, ``corners_r1_1`` and ``back_to_back`` runs the active bit changed at the earliest four cycles after the last registered issue, as above (a measurement on a copy of the RTL with a counter in the output unit, not part of the bench). The ``formats`` run holds the block to the order with STARTs accepted while the previous volume's voxels wait behind a stalled renderer, and its tightest case (an illegal descriptor right behind a clean volume) still leaves 43 cycles between the last write and the next issue.

This is an RTL change after the freeze. It was made because the renderer's owner has not yet confirmed the voxel format, and the chip should not wait for that answer. The reset value keeps release 1.0's format, so software that never writes VOX_FORMAT sees no change. The change reaches both routed revisions as a functional ECO (section Functional ECO of release 1.1).

Fill path
~~~~~~~~~

When no chunk is being requested and the chunk queue has room, the scheduler starts the next chunk of a family that passes the fetch test, and of the two it takes the family whose next chunk start b_n leads its lo_old by less, family A on a tie. A started chunk sends one burst per footprint quad in quad order, two cycles a burst, and stops early only for a fabric reset. The burst for quad (qs, qa) starts at FRAME_BASE + (line + b_n) x 8, with line = (qs x NQA + qa) x NR. line starts each chunk at (qs0 x NQA + qa0) x NR and steps by NR along the angle axis and by (NQA - QA + 1) x NR to the next slice row. A shift-add multiplier forms these two products for each family in the 72 cycles after the START's last data word, while the descriptor is checked and the scan begins. Chunks are started only while the volume has voxels left to issue, and never for a failed volume.

The fetch test and the choice between the families are registered one after the other, so a chunk starts two cycles after lo_old has risen far enough at the earliest. A stale lo_old can only be lower than the current one, because lo_old never falls during a volume (section Ring floor). Each ring holds the beats of chunk n and the start b_{n+1} of the chunk after it, with its slot, in registers. A start only copies these and works out the next ones, and the same family can start again three cycles later at the earliest, which is no sooner than a one-quad chunk ends anyway. The burst address is kept as two 15-bit halves whose carry is settled in the first of the burst's two cycles.

Each chunk leaves an entry (family, slot of b_n, beats) in a four-entry chunk queue. The read path returns the bursts in request order, so the fill writer only counts. It keeps the previous beat and, from the second beat of a burst on, writes the word of the previous beat into all four banks of the family at q x D + slot, then steps the slot modulo D. The quad base q x D steps by D per burst, and the burst that brings it to QS x QA x D ends the chunk and pops the queue. The bank write port (enables, address and data) is a register, so a word reaches the banks one cycle after its beat is accepted; the chunk's end moves hi to b_{n+1} through a register of its own, in the same cycle as the chunk's last write reaches the banks. A voxel that hits on the new hi reads the macro two cycles later, so a word is never read in the cycle it is written. The register takes the bank writes off the path from the chunk queue and the fabric reset, which otherwise ran across the die to all eight macros (the worst setup path of the first routed runs).

Volume start and retire
~~~~~~~~~~~~~~~~~~~~~~~

``cmd_ready`` is a register, because the link's input and output delays leave no time for a path from ``cmd_data`` to it. It is high in the data words of a packet and while a START could be accepted. Otherwise a header is looked at for one cycle and taken in the next if it is not a START, so a WRITE or CLEAR during a volume costs one idle cycle. The START copies the shadow set into the active set with its first data word, one cycle after the last WRITE has reached the shadow set. The descriptor words go straight to the active set, and the check then takes 25 cycles (two small products per family, QA x D and QS x QA x D), during which ``cmd_ready`` is low. An illegal descriptor sets ``cmd_error`` before the next command can be taken, so a CLEAR that follows the START always clears it.

The volume starts in the first cycle after the check in which the previous volume has retired. A volume has retired when its last voxel has left the bank address registers (the macro has read it), no chunk is being requested, the chunk queue is empty, ``fabric_idle`` is high and ``fabric_reset`` is low. The volume start empties both rings and starts the scan generator, which first walks x and y to the far corner of the volume to find m_A and m_B. A START that is taken before the read path reports idle waits in the same way. The only such case is a START offered in the first cycle after a core reset, since ``cmd_ready`` must be high then. With an idle block the volume starts 26 cycles after the START's last data word, the scan's first token follows max(nx, ny) + 3 cycles later and reaches the lookup slot after another 22 cycles, and the first probe settles in 13 to 29 cycles. After that the first voxel waits for its chunks. For the workload this is 83 cycles to the first probe and, with a read latency of 150 ns, about 880 cycles from the START header to the first ``vox_tvalid``.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - When ``cmd_error`` is set
     - Effect on the volume
   * - Illegal header or register index
     - with the word's transfer
     - none
   * - Illegal descriptor
     - at the end of the check
     - failed from its first voxel, no burst
   * - Overflow
     - when the failing voxel is issued
     - failed from that voxel on
   * - Read response not OKAY
     - when the beat reaches the fill writer
     - the beat's samples are written as zero
   * - Fabric reset
     - in the first cycle of ``fabric_reset`` while the volume has voxels left to issue
     - failed for every voxel issued after that cycle, no further bursts

A fabric reset also clears the chunk queue, the fill writer and the chunk being requested, whether a volume is running or not. A bank write accepted in the cycle before the fabric reset still reaches the banks, one cycle later, as does its chunk's end; the word is one the volume fetched, and hi moves as it would have a cycle earlier. A fabric reset that comes after the volume's last voxel has been issued is not an error, since no voxel is affected. A core reset clears the whole core, including the shadow and active sets and ``cmd_error``, and the stream stops where it is.

Clock-domain crossings and resets
---------------------------------

The read path carries chunk requests from the core to the AXI read master and the returned beats back. Each direction has its own dual-clock FIFO with Gray-coded pointers. The request crossing holds four requests (byte address bits 31:3 and the beat count), and the data crossing holds eight beats (64 data bits and an error bit). Every level and pointer that crosses goes through a two-flop synchronizer. The FIFO storage is the only other thing read across, and a side only reads an entry once the synchronized pointer shows it.

Read master
~~~~~~~~~~~

The read master takes one request at a time. A request of n beats (1 to 17) at word offset w (address bits 11:3) stays one burst when w + n <= 512. Otherwise it is split into 512 - w beats up to the 4 KB boundary and the rest from the start of the next page. For example, 17 beats at 0x1FC8 (w = 505) become 7 beats at 0x1FC8 (ARLEN 6) and 10 beats at 0x2000 (ARLEN 9).

A burst is counted as outstanding from the cycle its address is presented until its RLAST, and no address is presented while eight are counted. A beat whose RRESP is not OKAY (EXOKAY included) enters the data crossing with zero data and the error bit set. ``m_axi_rready`` is low while the data crossing is full. The core side takes one beat per core cycle and registers it, so ``rd_valid`` comes one cycle after the beat leaves the crossing.

``fabric_idle`` is high when the core side is running, every beat requested has been delivered, and the read master reports through a synchronizer that it counts no burst and is not blocked. For the first condition the core side counts the beats it still expects (at most 228, from four queued requests, eight bursts, a split second half and a full data crossing). The flag therefore falls in the cycle a request is accepted and cannot rise before the last beat has been delivered.

Flushing the crossings
~~~~~~~~~~~~~~~~~~~~~~

Either reset flushes both crossings as a whole. The two halves of the handshake exchange three levels: req from the core half, want and ack from the fabric half. The core half leads, and a flush runs as follows:

1. A core reset, or want seen from the fabric half, blocks the core side and raises req. A fabric reset blocks the fabric side and raises want.
2. When the fabric half sees req, it blocks its side and clears its pointers. Once the fabric reset has ended, it raises ack and drops want.
3. When the core half sees ack, it clears its pointers and the count of expected beats. Once the core reset has ended, it drops req.
4. When the fabric half sees req fall, it drops ack and unblocks. A fabric reset that came during step 3 keeps it blocked with want raised, which starts another flush.
5. When the core half sees ack fall, it unblocks, unless a core reset or want asks for another flush.

So a side clears its pointers only when the other side is blocked, and neither side runs again before both have cleared. A blocked side neither pushes nor pops. Each half changes its pointers at least one of its own cycles before it changes the level that lets the other half go on, so the other half sees the cleared pointers no later than that level. This needs the skew between crossing paths to stay below one period. Every path into the first stage of a synchronizer, and every path from FIFO storage to the reading side, must therefore be constrained to 5 ns (a datapath-only maximum delay). Both modes' SDCs set that bound (``set_max_delay -ignore_clock_latency 5.0``) with no hold check on these paths, and sign-off times both revisions against it.

The handshake cannot deadlock for any overlap of the two resets, because every wait is either for the next step of the other half or for the end of the half's own reset, and a reset that has been seen is kept in req or want until a flush has covered it. It also does not depend on the reset length. The flops of the crossings (pointers, their synchronizers, the handshake and the count of expected beats) are reset asynchronously only while both resets are asserted, through a reset synchronizer in each domain. Their reset state is a flush in progress, so a flush always follows power-up. A reset of one domain alone never clears a flop that the other domain reads. Note that when one reset ends just as the other is asserted, the crossing reset can be a runt pulse. Both sides are blocked or in reset at that moment, and the flush that follows clears the pointers again. In ``test_mode`` these two synchronizers are bypassed like the port synchronizers.

Core and fabric resets
~~~~~~~~~~~~~~~~~~~~~~

The read master is reset by the fabric reset only. When a core reset blocks the fabric side, every burst then counted is marked for discard. Its beats are taken with ``m_axi_rready`` high and dropped until its RLAST, and the read master reports idle only after the last of them. A presented address stays valid until ARREADY and is counted among them. A pending second half of a split request is cancelled. A request that the read master took before the block (up to 4 T_c + 4 T_f after the core reset is asserted) can still be issued, and its beats are dropped in the same way.

A fabric reset clears the read master, and the interconnect is reset with it. ``fabric_reset`` rises when the core half sees want and stays high until the core side runs again, which is after the fabric reset has ended. While it is high, ``req_ready`` and ``rd_valid`` are low, and ``rd_valid`` is also low in the cycle it rises.

The bounds below assume that a synchronizer shows a change within three edges of the receiving clock and that the state machine acts on the next edge. T_c is the core period and T_f the fabric period. The release times run from the reset port and include its two-edge synchronizer.

.. list-table::
   :header-rows: 1

   * - Interval
     - Bound
     - 133.3 MHz core
     - 128 MHz core
   * - Core reset asserted to both sides blocked
     - 4 T_c + 4 T_f
     - 70 ns
     - 71.3 ns
   * - Core reset asserted to both sides cleared
     - 8 T_c + 5 T_f
     - 110 ns
     - 112.5 ns
   * - Core reset released to both sides running
     - 10 T_c + 4 T_f
     - 115 ns
     - 118.1 ns
   * - Fabric reset asserted to both sides blocked
     - 4 T_f + 4 T_c
     - 70 ns
     - 71.3 ns
   * - Fabric reset asserted to fabric side cleared
     - 8 T_f + 4 T_c
     - 110 ns
     - 111.3 ns
   * - Fabric reset released to both sides running
     - 10 T_f + 9 T_c
     - 167.5 ns
     - 170.3 ns

Every step taken while a reset is asserted fits in the minimum reset of 160 ns. The core side clears its pointers only after a fabric reset has ended, which is safe because both sides stay blocked until then. After a core reset the core must still wait for ``fabric_idle``, which also covers the beats of the dropped bursts.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - ``core_clk``
     - ``core_clk``, south edge
     - 7.8125 ns (128 MHz), 7.5 ns after the timing ECO
     - 40 ns
   * - ``axi_clk``
     - ``axi_clk``, north edge beside the read port
     - 10 ns, asynchronous to ``core_clk``
     - 40 ns

The setup uncertainty is 3% of the base core period (0.234 ns) for both revisions and 0.3 ns on ``axi_clk``, the hold uncertainty 50 ps. Timing is signed off at the slow corner (1.08 V, 125 C) and, for hold, also at the fast corner, both with 5% OCV. The front end is clocked through seven ``sg13g2_slgcp_1`` gates that the hold closes, the shadow registers and the output FIFO entries through further gates on their write enables, 53 gates in all. Every gate's test enable is ``test_mode``.

The core clock budget binds on the SRAM read. Clock to B_DOUT is 5.63 ns at the slow corner, so at 7.5 ns with 0.234 ns of uncertainty about 1.3 ns is left for the wire to the tap register and its setup. The tap registers therefore take B_DOUT with no logic in front of them and are placed in the channel beside the macro pins. The SRAM inputs need about 1.0 ns of hold at the slow corner, so after the clock tree is built the macros' clock pins are moved to a tap of the tree about 0.6 ns ahead of the mean register arrival, which also gives the read path that time.

Size
----

The size that the fraction width is set against is the synthesized netlist's count of logic cells, with buffers and ties aside. The first estimate put the block at about 31,000 such cells at F = 8 (the units below add up to 29,900). The corrected estimate is about 45,000 logic cells at F = 6. F = 6 is already the smallest accepted width, so the estimate was corrected rather than the design cut down. The function is the one defined above, and no logic was added or left out to meet a size.

Trial synthesis (R01) shows where the first estimate was short. It synthesized the larger units one at a time at F = 8 with Yosys and ABC outside the flow, counting every mapped cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate, F = 8
     - Measured in R01, F = 8
     - Corrected estimate, F = 6
   * - Command interface
     - 1,500
     - not synthesized alone
     - 2,000
   * - Scan generator
     - 600
     - not synthesized alone
     - 1,800
   * - CORDICs, both families
     - 7,000
     - 5,580
     - 6,200
   * - Coordinate scaling, both families
     - 4,000
     - 8,600
     - 9,000
   * - Lookups and addresses, scheduler and fill
     - 3,100 (1,600 and 1,500)
     - 5,310
     - 8,400
   * - Read master and crossings
     - 2,000
     - not synthesized alone
     - 3,600
   * - Windows
     - 1,400
     - not synthesized alone
     - 2,000
   * - Interpolators, both families
     - 7,000
     - 12,600
     - 11,200
   * - Blend
     - 2,500
     - 1,160
     - 1,400
   * - Output
     - 800
     - not synthesized alone
     - 1,200
   * - Reset synchronizers, front-end clock gates and top level
     - not estimated
     - not synthesized alone
     - under 100
   * - Whole block
     - 29,900, stated as about 31,000
     - 42,202 at F = 8, 38,812 at F = 6 (whole block, every cell)
     - about 45,000 logic cells

The estimate missed on the multiplies. The coordinate scaling has three multiplies of 17 to 21 by 16 bits per family, and the interpolators have fourteen lerp multiplies per family. Together they came to 21,200 cells against 11,000 planned. The scheduler and lookups were also over, and the CORDICs and the blend under. Each bit of F moves the block by 1,700 to 2,000 cells in R01 rather than the 1,200 first assumed, so even the smallest width could not bring it back to the first estimate.

The corrected estimate comes from the flow's own synthesis at F = 6 in R02 (commit ``ba514ce``): 88,567 cells, of which 43,506 are the buffers that ABC leaves and the floorplan step removes, so about 45,000 logic cells. The flow synthesizes the block flat, so the split by unit comes from a synthesis of the frozen RTL with the flow's settings in which every instance of the top stays a module (``make size-by-unit``). It counts the way sign-off counts logic cells, with buffers, delay cells, ties and macros aside. The units add up to 46,664 logic cells, 2,696 (6.1%) more than the 43,968 of the signed-off flat netlist. Of these, 24 are the two reset synchronizers, the seven front-end clock gates and the top level's own gates. The registers are the same (7,097 against 7,096), so the difference lies in ABC's mapping. Mapping each unit on its own, ABC uses more and stronger gates and far fewer buffers, with 2,929 cells set aside against 43,359 in the flat netlist. The unit figures therefore give each unit's share of the block rather than parts that add up to the flat count. R01's unit figures are at F = 8 and count every cell, so they are not comparable with the flow's logic cells.

Sign-off counts the frozen RTL as below. The synthesis figures are the same in both revisions, because the ECO rounds start from the base's netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - What it counts
     - R09
     - R10
   * - ``synth_cells``
     - every cell of the flow's synthesized netlist
     - 87,327
     - 87,327
   * - ``logic_cells``
     - the same netlist with buffers and ties aside
     - 43,968
     - 43,968
   * - ``all_levels_cells``
     - logic cells over every level (the block is one flat level)
     - 43,968
     - 43,968
   * - ``registers``
     - flip-flops of the synthesized netlist
     - 7,096
     - 7,096
   * - ``placed_cells``
     - cells of the routed database, fill, decap and taps aside
     - 61,545
     - 61,725

The block is 43,968 logic cells, 2% under the corrected estimate. The placed count adds what the layout inserts: tie cells, the clock tree, and repair, hold and antenna cells. The locked limit gives the size as 62,000 cells, written there as a ceiling at twice the first estimate. Sign-off's size check reads that figure as the planned size and allows 1.5 times it in the synthesized netlist, so it passes R09 and R10 at 43,968 logic cells against at most 93,000.

Floorplan
---------

The die is sized from the cell and macro area after scan and tie insertion. The cells take 0.846 mm2 and the eight macros 0.770 mm2, so 53% utilization needs 3.05 mm2 of core less the keep-out. With the keep-out a twentieth of the die, a 1.5:1 outline of 2203.2 x 1470.4 um gives a core of 2121.1 x 1455.3 um inside a 9.6 x 7.56 um margin and 3.023 mm2 less the keep-out, for 53.5% at the floorplan. The keep-out at the south-west corner is 440.6 x 367.6 um (a fifth of the width by a quarter of the height) and has a placement blockage, routing obstructions on Metal1 to TopMetal1 and no rows or power grid.

Each family's window is a sandwich of four macros: two in R0 facing down over two in MX facing up, across a 210 um channel that holds the tap and write registers, the bank address registers, the parity swap and the family's interpolator. Rows are cut 18 um from the macros' pin edges and 10 um from their sides, which leaves about 174 um of rows in each channel. The two macros of a row stand 60 um apart for vertical routing, and the two sandwiches stand back to back 5 um apart. The stack is 1465.7 x 972.9 um, flush with the north and east core edges, which leaves a west column 718 um wide and a south band about 482 um high.

The data flow places the rest. The read master and crossings sit in the north-west corner under the read-port pins, with the scheduler between them and the macros. The fill writer, whose bank write register feeds all eight macros, is planned in window A's channel, where the placer puts it; planned in the north-west corner with that register, it took that region to 62.1% at the floorplan. The command interface, scan generator, CORDICs and the hit compare sit in the west column above the keep-out, next to the command pins, and the scaling units spill into the south band east of the keep-out. The blend and the output FIFO sit in the south-east next to the voxel-stream pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
   * - ``m_axi_*``
     - north
     - 2% to 27% of the width
   * - ``axi_clk``, ``axi_rst_n``
     - north
     - 27% to 29% of the width
   * - ``cmd_*``
     - west
     - 35% to 90% of the height, above the keep-out
   * - ``vox_*``
     - east
     - 5% to 25% of the height, below the macros
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_*``
     - south
     - 24% to 40% of the width, east of the keep-out

Every region is planned at 60% or less at the floorplan. Signals route on Metal1 to Metal5 and TopMetal2 stays empty for the chip.

Power grid
~~~~~~~~~~

The grid has 0.44 um Metal1 rails and vertical TopMetal1 straps 4 um wide, VDD and VSS alternating every 50.4 um (100.8 um per net), which carry the block's power pins. The rails join the straps through via stacks. Over the macros, horizontal Metal5 straps 2 um wide at a 20 um pitch per net cross the SRAMs' upright Metal4 VDD!, VDDARRAY! and VSS! pins and join the TopMetal1 straps above. The plan had Metal5 straps over the logic too, but there they run parallel to the Metal1 rails and join nothing, so they are left out and Metal5 keeps its tracks for signals. The chip's TopMetal2 straps are expected to cross the TopMetal1 pins every 151.2 um, and those crossings are the feed points for the static drop, at most 3% on each rail.

Scan
~~~~

The flops are swapped for scan flops after the floorplan and stitched by placement into eight chains: chains 0 to 6 on ``core_clk`` (926 or 927 flops each) and chain 7 on ``axi_clk`` (608 flops), 7,096 scan flops in all (R08, the frozen RTL). No chain ends on a synchronizer's first stage. ``scan_en`` selects shift and ``test_mode`` bypasses the reset synchronizers and opens every clock gate. Both reset ports must be held high while the chains shift, since in test mode they act straight on the registers behind the reset synchronizers. A reset before the shift is allowed and is held for at least 16 cycles of each clock, as in functional mode.

Timing closure
~~~~~~~~~~~~~~

The flow repairs timing at two corners (slow and fast) after the clock tree and after global routing, on estimated parasitics. After global routing it repairs slew, capacitance and hold once more behind the antenna repair, because the flow's own hold buffers and diodes come after its last repair_design. The flow's estimates use the platform's layer parasitics with Metal5's capacitance fitted to the sign-off extraction (``flow/layer_rc.tcl``): the platform gives Metal5 0.086 fF/um, and the routed nets of R05 fit 0.184 fF/um nominal, 0.207 at the slow corner. With the platform's value R07 read -1.861 ns of setup once routed and extracted, and with the fitted one R08, from the same placement and clock tree, read -0.005 ns. The routing session ends with rounds of repair on the extracted block (``flow/drt_repair.tcl``). Each round extracts the block with the kit's OpenRCX rules, with the wire capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off does. The extraction runs in an OpenROAD process of its own on a written copy of the database, because ``extract_parasitics`` drops the router's patch wires from the database that it reads (R08). Setup and hold are repaired on the extracted parasitics, with only the changed nets estimated by the resizer. Slew and capacitance are repaired on global-route parasitics with 50% margins. The ``test_mode`` net, which case analysis holds, is repaired with the case analysis lifted. In the first round, clock leaves whose far sinks see more than 165 ps at the slow corner get a buffer of their own, which kept the clock-pin slew at the typical corner under sign-off's 150 ps in R08 (101.6 ps). Unchanged cells stay locked while the new and resized cells are legalized, and the router then routes only the nets that changed. The repair runs inside the routing session because in a new session the router cannot take up its own wires at the SRAM pins (DRT-1010), and a whole new route moves timing by more than the repair gains (R05). The extraction in its own process, hold repair on the extraction and the first-round-only clock split follow R08 and have not run in a flow yet.

The 133.3 MHz revision is reached by ECO rounds on the routed base (``eco/roundN.tcl``, ``make eco``). Each round reads the previous round's final database, sets the core period to 7.5 ns and times the block on its own extraction, made in a process of its own as in the base's route stage. Round 1 repairs setup by sizing. For the worst failing endpoint, every cell on its path is tried in each other drive strength of its family, and the move that gains most at the endpoint is kept if the block loses no total negative slack, gains no slew or capacitance miss, and hold through the cell stays above 0.03 ns. Delay cells and buffers count as one family, so a hold delay cell on a failing path can give way to a buffer where hold allows it. Registers, clock gates and cells on clock nets are not resized. Round 2 puts a delay cell in front of every pin whose hold slack is under 0.02 ns, where setup has 1 ns to spare. Neither round uses the resizer, because in a new session it estimates a changed net from the detailed wires and stopped on RSZ-0074 at its first move on R09. In both rounds the unchanged cells are locked while the new and resized ones are legalized, and only the nets whose pins changed lose their wires and are routed again. The clock tree's upper nets carry a non-default rule, and a new routing session reads about 270 spacing markers against it on their existing wires and reroutes them. The rule is therefore lifted for the router's run and put back afterwards. Where a new route crosses an existing wire, the detailed router still takes up that neighbour (162 signal nets besides the 12 changed ones in round 1 of R11, no clock net). A round changes only cell sizes and buffers. Netlist function, pins, outline and the clock tree stay as they are, which the ECO's sign-off configuration (``signoff/dsc_eco.toml``) checks against the base database in its ``[frozen]`` table, and ``scripts/check_frozen_layout.py`` also holds each round to the macros' places, every VDD and VSS wire and via, the clock-tree cells and the clock nets' wires. At most 4% of the base's cells may be added, removed, resized or moved, which ``scripts/check_eco.py`` holds from sign-off's figures. Every round ends in its own GDS.

Functional ECO of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 reaches both routed revisions by one scripted round, ``eco/functional.tcl`` (``make functional``), which runs unchanged on the routed base at 7.8125 ns and on the last timing round at 7.5 ns. Release 1.0's RTL stays as frozen, so ``make final eco`` still rebuilds both of its databases, and the change is a patch (``eco/vox_format.patch``) that make applies to a copy of the RTL in ``build/rtl_r1_1``. That copy is synthesized with the flow's own settings (``make synth-r1_1``), and its netlist is what the round matches and what sign-off's equivalence check holds the result to.

No tool computes a functional patch, so ``scripts/eco_patch.py`` derives it from the new synthesis and the routed netlist. Register, port and macro names are the same in both, while gate and net names are not. Every net of both netlists is simulated on the same random values of the registers, inputs and macro outputs (8,192 patterns), and nets with the same values are taken as the same function. The inputs of registers, clock gates and macros and the outputs where the two netlists differ are the changed points (306 for the voxel format: the 18 FIFO entries and the head, 16 bits each, and the command unit's ``write_valid`` and ``cmd_error``). Where the new logic sits on an existing path, as the voxel multiplexers do between the blend's output and the FIFO, the loads of the value that it replaces move to the new logic's output, so the routed buffer trees behind it stay in place. That is tried for each new net within three gates of a changed point and each existing value within three gates of its inputs, and kept where it mends changed points and breaks none. The cones of the remaining changed points are copied from the new synthesis down to nets that already carry their functions and have room for more loads. New nets with more than eight loads get buffers for groups of nearby loads. ABC then proves the patched netlist equal to the new synthesis at every register, gate and macro input and every output. A counterexample becomes another simulation pattern and the patch is derived again, which catches changes that random values rarely show (the ``cmd_error`` cone needed two). Cells of the start that no longer drive anything are removed.

The new registers are scan flops. Each goes into one of the shortest core-clock chains at the place that adds the least wire, and its clock pin hangs on the nearest leaf net of its own clock (``core_clk``, or the active set's clock gate for the active VOX_FORMAT bit) that has fewer than eight sinks, so no clock-tree cell is added or moved. The new cells are placed at the centre of what they connect to and legalized with every other cell locked, and only the nets whose pins changed are routed again. The round then writes the patched netlist and proves it again against the new synthesis, and the same check must fail on the start. New cells whose output slew on the extraction is over 0.3 ns get the next size, and setup and hold are repaired with the timing rounds' procedures if the new logic broke them. ``scripts/check_frozen_layout.py`` holds each round to its start's macros, supply wiring, clock-tree cells and clock wires, with only the new sinks that the round lists added on leaf nets, whose wires are then routed again.

The round holds the clock wires while it routes (``eco::fn_hold`` in ``eco/functional.tcl``; the first release run of release 1.1, R17 at commit ``4d92403``, routed without it). The detailed router rips up and reroutes any net with a routed wire next to a violation it repairs, and in R16 it moved segments of 12 and 11 clock nets near the new cells. Before each routing, every clock net that keeps its wire (those with a new sink have just lost theirs) is encoded again with wire type FIXED, which the router reads as a fixed net that it neither rips up nor writes back; the new encoding must give the old wire's opcodes and data index by index, or the round stops. The global router's incremental update destroys the wire of any net that it marks dirty, held or not, so each held wire that is gone or differs after a global route is built again from the calls kept when it was held. After the routing the held wires go back to ROUTED in the same way. A held wire is an obstacle that the router cannot move, so a signal pin that a clock net's Metal2 wire covers, or comes within Metal2 spacing of, cannot be reached: a first trial on R16's base ended with 16 Metal2 shorts at 8 new cells after 20 iterations. Before each routing, every cell that the round placed or changed and that has such a pin is moved to the nearest free site (same row first, up to 60 sites and four rows away, in every piece of a row that the macros split) where none of its pins has one. The router does not report a short with a held wire: in R18's third trial on the 133.3 MHz revision, a resized cell that the search missed stayed under a clock wire, and its input was wired onto the held wire, which sign-off's LVS found as a short. A changed cell that finds no such site therefore stops the round before the router runs, unless it is a cell that setup repair resized. Setup repair (the timing rounds' sizing) judges a move with the cell in place; a larger cell that does not fit beside its neighbours is moved by the legalizer, and in R18's fourth trial a buffer sized from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` went 18.6 um away, under clock wires with no clear site near, and the routed result missed 7.5 ns by 7 ps. So after each legalization of the repair, every resized cell that moved more than 5 um from its place, or that has a pin under a clock wire with no clear site near, gets its old cell and place back and is kept from sizing for the rest of the round, and the sizing runs again, five times at most. If setup still misses after the repair's routing, a second pass starts from that routing's extraction. ``make clock-hold-check`` runs these procedures on a routed database with bad inputs (Ilmenite-DSC verification, the paragraph on the functional round).

Physical design of release 2.0
------------------------------

Release 2.0 implements release 1.1's RTL again from synthesis (flow variant ``r2_0``, ``flow/config_r2_0.mk``) on release 1.0's outline, keep-out, macro places and power grid, whose scripts it runs unchanged. What changes is the clock tree, spare and decap cells, placement and the route stage. The 133.3 MHz revision is reached by release 1.0's two timing rounds, run unchanged on release 2.0's routed base (variants ``r2_0_eco1`` and ``r2_0_eco2``). Release 2.0.1 is release 2.0 with the tree's wires estimated round the SRAMs and a route stage that balances ``core_clk``'s latencies after routing (section Clock tree); everything else is release 2.0's. Release 2.1 runs release 2.0.1's flow on the RTL under ``rtl/``, which keeps the floor from falling (section Ring floor), with the crossing paths bounded to 5 ns (section Flushing the crossings).

Pins
~~~~

``place_pins`` fills each side's span in the order of the cells' places, so release 1.0's pin order came from its placement and a new netlist would reorder the pins inside each group. Release 2.0 therefore places every signal pin at its release 1.0 position, layer and size, from ``flow/r2_0/pins_r1_0.tcl``. That file is generated once by ``scripts/write_pin_file.tcl`` from release 1.0's routed database and read at the floorplan and again after the placement that ignores the pins, so ``place_pins`` finds nothing left to place. ``make views-check-r2_0`` holds both release 2.0 view sets to the same file.

Clock tree
~~~~~~~~~~

The trees are built by ``flow/r2_0/clock_tree.tcl`` in a stage of their own (``flow/r2_0/cts.tcl``), not by the tree builder. The script finds the sinks from each clock port's net: register and SRAM clock pins are sinks, and a cell with a GCLK output is a clock gate whose registers sit on its output net.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Free registers
     - Clock gates (their registers)
     - SRAM clock pins
   * - ``core_clk``
     - south edge, 532 um from the west
     - 2,921
     - 53 (3,570, 10 to 609 a gate)
     - 16 (8 macros)
   * - ``axi_clk``
     - north edge, 638 um from the west
     - 608
     - none
     - none

The tree has equal depth, so every register of a clock sees the same number of cells. It is built from the sinks up. The nodes of one height are split by recursive bisection along the wider side of their box into groups of at most eight, the kit's fanout limit, and a group whose estimated load (its children's inputs plus a star of wires from its centre at 0.19 fF/um, less a fifth) is over its height's limit is split again. Each group gets a buffer at its centre, one height up. A root buffer beside the port drives the last node. From release 2.1's flow on, a height at which no two nodes fit one buffer's load is grouped by count alone, a tree with no single top node after 16 heights stops with an error, and the last node's buffer stands at the median of the root and its children, which gives the least wire on the two top stages; releases 2.0 and 2.0.1 placed it at the centre of its children, like every other buffer. With ``CTREE_CHAIN_SPREAD=1`` (off by default, run record R27), each chain of buffers that drive one buffer alone is spread evenly along the wire from the chain's parent to its last child, where it otherwise stands on its child.

Buffer sizes come from the kit's slow-corner tables (``scripts/clock_tree_sizes.py``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Input (fF)
     - Drive (ohm, slow)
     - Intrinsic (ps, slow)
     - Load for 150 ps at typical (fF)
     - Repeater distance on Metal4 (um)
   * - ``sg13g2_buf_4``
     - 3.5
     - 1,092
     - 171
     - 136
     - 253
   * - ``sg13g2_buf_8``
     - 8.0
     - 546
     - 139
     - 277
     - 273
   * - ``sg13g2_buf_16``
     - 15.9
     - 273
     - 140
     - 550
     - 272
   * - ``sg13g2_slgcp_1`` (clock gate)
     - 4.6
     - 4,356
     - 155
     - 35
     - 584

The repeater distance is sqrt(2 R C_in / (r c)) with Metal4's 0.63 ohm/um and 0.186 fF/um at the slow corner. A buffer's stage delay is about its intrinsic delay plus its drive times its load, so we aim each stage at about 0.2 ns: that allows 0.11 pF on a ``sg13g2_buf_8``, which drives the leaves (eight register clock pins of 2.7 fF and their local wire), and 0.22 pF on a ``sg13g2_buf_16``, which drives every height above. Both loads stay well under the slew limit at the typical corner. A load of 0.22 pF is eight ``sg13g2_buf_16`` inputs and about 500 um of Metal4 wire, and a group whose estimate is over it is split, so the tree puts in no repeater of its own and relies on the split to keep each net near the repeater distance. The star estimate proved low for the nets into the window sandwiches (below). Clock nets are routed on Metal3 to Metal5, off Metal2, which the pins' access crowds.

A clock gate is a weak cell, good for about 35 fF at 150 ps. It therefore drives one ``sg13g2_buf_8`` beside it, which drives the gate's own subtree, and the gate with that buffer counts as two levels. A gate with d levels of subtree joins the main tree where the free subtrees of height d + 2 are grouped, so a gated register passes the same number of cells as a free one. An SRAM's two clock pins hang on a ``sg13g2_buf_8`` tap beside the macro, which joins the tree at height 4, three levels before the registers' leaves. This keeps the early tap that the SRAM inputs' 1.0 ns hold and the read path need.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Release 1.1
     - Release 2.0
     - Release 2.0.1 (build R25)
   * - Clock-tree cells and clock nets
     - 2,042 cells, 2,097 nets
     - 1,187 cells, 1,242 nets
     - 1,206 cells, 1,261 nets
   * - Cells from port to a register
     - 16 to 23
     - 9 (``core_clk``), 5 (``axi_clk``)
     - 9 to 11 (``core_clk``, 10 before the balance), 5 (``axi_clk``)
   * - ``core_clk`` register latency, slow corner (routed)
     - 2.25 to 2.92 ns
     - 1.592 to 1.876 ns on the placement estimate, 1.523 to 2.229 ns routed (R23)
     - 1.648 to 1.889 ns
   * - SRAM clock pins ahead of the mean register
     - about 0.6 ns
     - 0.28 to 0.46 ns routed (R23; 0.49 to 0.55 ns on the placement estimate)
     - 0.29 to 0.57 ns
   * - Sign-off's ``core_clk`` skew
     - 0.70 ns
     - 0.71 ns (R23)
     - 0.24 ns

Routed, release 2.0's tree missed both of its targets (at most 0.30 ns of spread and 2.0 ns of latency). The groups are sized on a star estimate of their wires, and the nets into the window sandwiches, which the router has to bring round or over the SRAMs, came out with up to twice that load (in R22 an upper net of 0.44 pF where 0.22 pF was allowed, and a leaf of 0.22 pF where 0.11 pF was allowed). Those branches are up to 0.45 ns later than on the estimate, and two of their leaves broke sign-off's clock-pin slew in R22 (155 ps). The route stage's round for the clock therefore gives a leaf whose sinks see more than 0.200 ns of slew at the slow corner the next buffer size; in the release run R23 it sized two leaves up, sign-off read 97.3 ps at worst, and ``core_clk`` reached its registers at 1.523 to 2.229 ns. The global route's estimate does not serve to size the tree either: on R23's clock-tree database it read 1.690 to 2.751 ns (run record R23). Routed tree nets carry 0.28 to 6 times the star's wire capacitance all over the block, so the spread is met only by a balance on extracted parasitics after detailed routing.

Release 2.0.1 adds that balance, and two changes that it needs:

- The tree estimates each wire that an SRAM lies across round the SRAM's nearer end (``ctree::distance``), so that a group whose wires go round a macro is split as its load demands. On R23's placed database this alone took the registers within 0.35 ns of each other, routed, from 4,889 to 6,312 of 6,491, at one level more (height 10, R24).
- The route stage's margin diode for an SRAM input goes beside the pin, not at the macro's origin, where it did not mend the pin's ratio (R24), and a slew or capacitance miss in a round is mended by giving the net's driver the next size, timed on the round's extraction, instead of by ``repair_design``, which buffers on a global route that a round's process does not hold (a segmentation fault in R24, and RSZ-0074 with the incremental global route loaded).

The balance (``flow/r2_0/clock_balance.tcl``) runs in the route stage's round for the clock, after the slow leaves are sized. It reads every ``core_clk`` register's latency on the round's extraction at the slow corner without derate (with the clock port's driving cell, which ``make clock-spread-r2_0`` leaves out, so about 0.054 ns later than that check reads, R25), and takes the window of 0.24 ns, ending at 1.95 ns at the latest, that leaves the fewest registers outside (late ones count three times). Top down, a subtree whose registers all lie after the window is joined to another net of the same clock domain (the free tree or one gate's subtree) that arrives earlier, and one whose registers all lie before it to a net that arrives later or behind one to three ``sg13g2_buf_2`` pad buffers. A new net must have fewer than eight sinks, lie within 250 um with no SRAM between, and not be below the subtree, and a round adds it no more load than slows its own sinks by 20 ps. The move's effect is estimated from the arrival and slew where the subtree joins, the new net's slow-down and the moved buffer's change of delay with its input slew, and aims 50 ps inside the window. Subtrees that straddle the window are left to their children. Last, a buffer whose registers still lie wholly outside the window, and whose nets no move touched, takes the next size up or down where the timing, exact for a size change, shows that this helps: the new size must fit between the buffer's neighbours in its row (the round's legalizer would move a cell that does not fit to the nearest free gap, which can be far away), and no register below the buffer's parent may end later (a larger size, which loads the parent more) or earlier (a smaller one) than before the step. Buffers left without sinks are removed; SRAM taps, the root and the clock gates stay. The next round extracts the routed moves and measures again. The balance ends for good at the first round that finds the spread at most 0.27 ns and the latest register at most 1.97 ns, 30 ps inside the targets for the final extraction's difference, or that finds the previous balance round left the latencies further outside those two figures than it found them (the larger of the two excesses counts). Such a round is undone: it writes no database, the stage puts the database from before the balance round in its place and runs the round again on it (``flow/r2_0/route_stage.sh``). Either way the stage then goes on to hold. Moved subtrees no longer pass the same number of cells as the rest: the tree keeps equal depth up to the balance, and the balance trades it for equal latency.


Spare cells
~~~~~~~~~~~

A metal-only change needs a gate or a flop of the right kind near the logic it changes. ``flow/r2_0/spares.tcl`` puts a group of spare cells at each point of a 10 by 7 grid over the core, after global placement, and the detailed placer legalizes them with the rest. Points that fall on a macro or in the keep-out are skipped, which leaves 45 groups: in the west column, the south band and the window channels.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - For
   * - ``sg13g2_inv_2``
     - 2
     - inversion, polarity
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - any small function
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - an enable or a term added to a condition
   * - ``sg13g2_mux2_2``
     - 1
     - a select
   * - ``sg13g2_xor2_1``
     - 1
     - parity, a compare bit
   * - ``sg13g2_buf_4``
     - 1
     - a long wire, a timing repair
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a state bit

The 12 cells of a group have their inputs tied low by four ``sg13g2_tielo`` cells of the group, eight inputs each, and their outputs open. The spare flop's clock, data, scan and reset pins are tied low as well, so it hangs on no clock tree: a clocked spare would load a leaf net and draw clock power all the time, and a change that uses it connects its clock pin to the nearest leaf net of its domain in the same metal change. Spare cells and their tie nets are marked dont_touch, so repair and resizing leave them alone, and the timing rounds' frozen-layout check holds their places. A metal-only change finds them by name: ``spare_c<column>_r<row>_<kind>_<k>`` (for example ``spare_c03_r05_nand2_2_0``), with the ties ``spare_c<column>_r<row>_tie_<k>``. They are not part of the function and are not counted in the size. The scan trace and the floorplan check's rule that every register is on a chain leave out the spare flops by that name, and each check keeps a bad-input case in which a functional flop off its chain still fails.

Decap cells
~~~~~~~~~~~

The workload draws about 86 mA at 1.2 V (103.4 mW at 7.8125 ns), about 0.67 nC a cycle. ``scripts/decap_cap.sh`` gives the kit's decap cells 35.5 fF (``sg13g2_decap_8``, 12.7 um2) and 17.9 fF (``sg13g2_decap_4``, 7.3 um2) at 1.2 V, about 2.8 fF/um2. Holding a cycle's charge to a 5% ripple from decaps alone would take about 11 nF, some 4 mm2 of decap cells, more than the block's free rows. The amount is therefore set by the area left after a reserve, and the ripple it gives is reported rather than met.

``flow/r2_0/decap.tcl`` inserts them before detailed routing. The reserve is:

- no decaps in the window sandwiches or within 20 um of them, since the channels beside and between the SRAMs carry the SRAM inputs' hold buffers and the tap logic;
- in every 100 by 100 um bin, 20% of the bin's row area left free for the route stage's repair, the timing rounds and a change that uses the spares.

The rest of the free row area is filled with ``sg13g2_decap_8`` where it fits and ``sg13g2_decap_4`` where it does not. In R22 that is 40,457 and 5,380 cells, 0.553 mm2 and 1.53 nF. If that charge alone had to carry a cycle's 0.67 nC, the rail would sag by 0.44 V, so the decaps smooth the edges of the cycle and the grid and the chip's supply carry the rest. The block has no dynamic drop analysis, and the chip should judge its switching current itself (Ilmenite-DSC integration notes, section Release 2.0).

The routed base of R22 divides its 2.088 mm2 of rows as follows (``scripts/area_report.py``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (mm2)
     - Share of the rows
   * - Logic, clock tree, repair and diodes
     - 57,603
     - 0.941
     - 45.1%
   * - Spare cells and their ties
     - 720
     - 0.010
     - 0.5%
   * - Decaps
     - 45,837
     - 0.553
     - 26.5%
   * - Free (fill cells)
     - 170,058
     - 0.584
     - 28.0%

So the rows are 45.5% used without the decaps and 72.0% with them.

Decaps are inserted LOCKED. Every later legalization leaves locked cells where they are, and the timing rounds' start removes only unlocked filler cells (a probe on release 1.0's last round: a locked decap stayed, an unlocked one was removed). The frozen-layout check of the timing rounds holds the decaps' count, places and status. Whether they may go in before detailed routing was settled by the routed base of R22, which sign-off's DRC and LVS found clean with the decaps in, on both revisions.

Placement and the route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement is timing-driven. The scan flops are swapped at the floorplan and stitched after the placement that ignores the pins, and the timing-driven placement runs in the next step's process, which reads that database, so its timing graph has the scan netlist. Setup is repaired to a margin of 0.1 ns after the tree and at global routing.

After global routing the flow repairs slew, capacitance and hold (to 0.05 ns at both corners) once more and then antennas with a margin of 20%. Detailed routing runs once, with the decaps in. The repair on extracted parasitics then runs in rounds, each in a process of its own (``flow/r2_0/route_stage.sh``, ``flow/r2_0/route_round.tcl``). A round reads the previous round's database, extracts it in a separate process as sign-off does, and repairs one kind of miss: antennas first (a diode beside every gate whose ratio in OpenROAD's report is over 0.9 of the limit), then setup with slew and capacitance, then hold to 0.05 ns, and last the clock leaves whose sinks see more than 0.200 ns of slew at the slow corner (about 140 ps at the typical corner, where sign-off allows 150 ps), which take the next buffer size. Its changed cells are placed by ``flow/r2_0/legalize.tcl`` at the nearest free stretch of row, in the order of their names, with every other cell where it is, and only the changed nets are routed again. The next round times the result on a new extraction, so no repair reads parasitics of nets that it has since changed (release 1.0's stage read 1,001 such nets). The stage ends when a round finds setup, hold to 0.02 ns, slew, capacitance, the antenna margin and the clock leaves' slew met, after at most four repairs in release 2.0. Release 2.0.1 (section Clock tree) takes the kinds in another order: antennas, then setup with slew and capacitance, then the clock (slow leaves and the balance of ``core_clk``'s latencies), and hold last, once the clock stays as it is, so that hold is repaired against the balanced tree; its stage also ends only with the latencies within the balance's targets, after at most twelve repairs. Setting ``CTREE_DETOURS=0``, ``R2_0_DIODE_AT_PIN=0`` and ``R2_0_CLOCK_BALANCE=0`` gives release 2.0's tree and stage back.

The detailed router runs once in each process because release 1.0's route stage, which routes again in the process that routed first and legalizes with the placer, gave other results from one process to the next, and release 2.0's gave one result under every variation tried (R21).
