"""Bit-exact reference model of the dsc block as seen at its ports."""

import math

# Arithmetic

# Fraction width, the default of the RTL parameter F
FRACTION_BITS = 6

ANGLE_STEPS = [math.floor(math.atan(2.0 ** -n) * 65536 + 0.5) for n in range(18)]

CORDIC_XY_BITS = 21
CORDIC_Z_BITS = 18


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def cordic(lateral, axial, F=FRACTION_BITS):
    """Vectoring CORDIC. lateral is signed (17 bits), axial unsigned (16 bits).

    Returns (rho, theta): rho in units of 4K LU, theta in 2^-16 rad.
    """
    x = axial << 2
    y = lateral << 2
    z = 0
    for n in range(F + 8):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + ANGLE_STEPS[n]
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - ANGLE_STEPS[n]
        check_width(x, CORDIC_XY_BITS, "X")
        check_width(y, CORDIC_XY_BITS, "Y")
        check_width(z, CORDIC_Z_BITS, "Z")
    return x, z


def scale_slice(position, origin, recip, F=FRACTION_BITS):
    return ((position - origin) * recip) >> (16 - F)


def scale_angle(theta, origin, recip, F=FRACTION_BITS):
    return ((theta - origin) * recip) >> (24 - F)


def scale_range(rho, origin, recip, F=FRACTION_BITS):
    return ((rho - origin) * recip) >> (20 - F)


def split(value, F=FRACTION_BITS):
    return value >> F, value & ((1 << F) - 1)


def lerp(p0, p1, f, F=FRACTION_BITS):
    return p0 + (((p1 - p0) * f + (1 << (F - 1))) >> F)


def interpolate(taps, fs, fa, fr, F=FRACTION_BITS):
    """taps[4 ds + 2 da + dr] are 16-bit samples. Returns (amplitude, coherence)."""
    result = []
    for shift, mask in ((0, 0xFFF), (12, 0xF)):
        t = [(tap >> shift) & mask for tap in taps]
        v = [lerp(t[4 * ds + 2 * da], t[4 * ds + 2 * da + 1], fr, F)
             for ds in (0, 1) for da in (0, 1)]
        u = [lerp(v[2 * ds], v[2 * ds + 1], fa, F) for ds in (0, 1)]
        result.append(lerp(u[0], u[1], fs, F))
    return result[0], result[1]


def blend(amplitude_a, coherence_a, in_field_a, amplitude_b, coherence_b, in_field_b):
    """Returns the 16-bit voxel {coherence, amplitude}."""
    if in_field_a and in_field_b:
        total = coherence_a + coherence_b
        if total == 0:
            return (amplitude_a + amplitude_b + 1) >> 1
        amplitude = (coherence_a * amplitude_a + coherence_b * amplitude_b + total // 2) // total
        return (((total + 1) >> 1) << 12) | amplitude
    if in_field_a:
        return (coherence_a << 12) | amplitude_a
    if in_field_b:
        return (coherence_b << 12) | amplitude_b
    return 0


# Frame buffer content

MASK64 = (1 << 64) - 1


def frame_word(address, seed):
    z = ((address >> 3) * 0x9E3779B97F4A7C15 + seed) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


class Memory:
    """The bench's AXI slave for one volume."""

    def __init__(self, seed, and_mask=0xFFFF, or_mask=0, valid_low=0,
                 valid_end=1 << 32, slverr_address=0xFFFFFFFF):
        self.seed = seed
        self.and_mask = and_mask
        self.or_mask = or_mask
        self.valid_low = valid_low
        self.valid_end = valid_end
        self.slverr_address = slverr_address
        self.cache = {}

    def bad(self, address):
        return (address == self.slverr_address
                or not self.valid_low <= address < self.valid_end)

    def lanes(self, address):
        if address not in self.cache:
            if self.bad(address):
                self.cache[address] = (0, 0, 0, 0)
            else:
                z = frame_word(address, self.seed)
                self.cache[address] = tuple(
                    ((z >> (16 * lane)) & 0xFFFF & self.and_mask) | self.or_mask
                    for lane in range(4))
        return self.cache[address]


# Registers and descriptor

RELEASES = ("1.0", "1.1")

VOLUME_REGISTERS = range(0x00, 0x05)
VOX_FORMAT = 0x05
FAMILY_OFFSETS = (0x00, 0x10)


def register_exists(index, release="1.0"):
    if index == VOX_FORMAT:
        return release != "1.0"
    return index in VOLUME_REGISTERS or 0x10 <= index <= 0x1A or 0x20 <= index <= 0x2A


def order_voxel(voxel, vox_format):
    """Applies VOX_FORMAT bit 0 to a voxel {markers, coherence, amplitude}."""
    if not vox_format & 1:
        return voxel
    data = voxel & 0xFFFF
    return (voxel & ~0xFFFF) | ((data & 0xFFF) << 4) | (data >> 12)


class Family:
    def __init__(self, registers, offset, footprint, ring):
        reg = lambda n: registers[offset + n]
        self.depth = reg(0x10) & 0x7FFF
        self.slice_origin = to_signed(reg(0x11), 16)
        self.slice_recip = reg(0x12) & 0xFFFF
        self.angle_origin = to_signed(reg(0x13), 18)
        self.angle_recip = reg(0x14) & 0xFFFF
        self.range_origin = reg(0x15) & 0xFFFFF
        self.range_recip = reg(0x16) & 0xFFFF
        self.frame_base = reg(0x17) & 0xFFFFFFF8
        self.nqs = reg(0x18) & 0xFF
        self.nqa = (reg(0x18) >> 8) & 0xFF
        self.nr = (reg(0x18) >> 16) & 0x7FF
        self.qs0 = footprint & 0xFF
        self.qa0 = (footprint >> 8) & 0xFF
        self.qs = ((footprint >> 16) & 0xF) + 1
        self.qa = ((footprint >> 20) & 0xF) + 1
        self.ring_depth = ring & 0x1F
        self.chunk = (ring >> 8) & 0x1F
        self.words = self.nr - 1

    def legal(self):
        return (4 <= self.ring_depth <= 16 and 1 <= self.chunk <= self.ring_depth
                and self.qs * self.qa * self.ring_depth <= 256
                and self.qs0 + self.qs <= self.nqs and self.qa0 + self.qa <= self.nqa
                and 2 <= self.nr <= 1024)

    def address(self, quad_slice, quad_angle, range_index):
        return (self.frame_base + ((quad_slice * self.nqa + quad_angle) * self.nr
                                   + range_index) * 8) & 0xFFFFFFFF

    def sample(self, memory, slice_index, angle_index, range_index):
        lanes = memory.lanes(self.address(slice_index >> 1, angle_index >> 1, range_index))
        return lanes[2 * (slice_index & 1) + (angle_index & 1)]

    def in_field(self, s_int, a_int, r_int):
        return (2 * self.qs0 <= s_int <= 2 * (self.qs0 + self.qs) - 2
                and 2 * self.qa0 <= a_int <= 2 * (self.qa0 + self.qa) - 2
                and 0 <= r_int <= self.nr - 2)

    # Ring bounds

    def floor(self, probe_r_int):
        return min(max(probe_r_int - 1, 0), self.words)

    def plane_floors(self, probe_r_ints):
        """lo(k) for every plane: the probe's floor, raised to the floor of the
        plane before, so that the floor never falls within a volume."""
        floors = []
        for r_int in probe_r_ints:
            floor = self.floor(r_int)
            floors.append(max(floor, floors[-1]) if floors else floor)
        return floors

    def boundary(self, n):
        return min(self.start + n * self.chunk, self.words)

    def top_boundary(self, floor):
        """B(k): the largest chunk boundary at or below floor + D."""
        if self.words <= floor + self.ring_depth:
            return self.words
        return self.boundary((floor + self.ring_depth - self.start) // self.chunk)

    def chunk_of(self, word):
        return (word - self.start) // self.chunk


class Volume:
    def __init__(self, registers):
        self.x0 = to_signed(registers[0x00], 16)
        self.y0 = to_signed(registers[0x01], 16)
        self.z0 = registers[0x02] & 0x7FFF
        step = registers[0x03]
        self.dx, self.dy, self.dz = step & 0x3FF, (step >> 10) & 0x3FF, (step >> 20) & 0x3FF
        size = registers[0x04]
        self.nx = (size & 0x3F) + 1
        self.ny = ((size >> 8) & 0x3F) + 1
        self.nz = ((size >> 16) & 0x3F) + 1

    def x(self, i):
        return to_signed(self.x0 + i * self.dx, 16)

    def y(self, j):
        return to_signed(self.y0 + j * self.dy, 16)

    def z(self, k):
        return (self.z0 + k * self.dz) & 0x7FFF


def lateral_offset(first, last):
    """Smallest |position| of a row, 0 when the row crosses 0."""
    if first <= 0 <= last:
        return 0
    return min(abs(first), abs(last))


class AmbiguousError(Exception):
    """A bad beat might or might not be fetched, so cmd_error is timing dependent."""


class VolumeResult:
    def __init__(self):
        self.voxels = []
        self.error = False
        self.illegal = False
        self.overflow_index = None
        self.in_field_counts = [0, 0, 0, 0]
        self.needed_words = [{}, {}]
        self.fetch_sure = [None, None]
        self.fetch_possible = [None, None]
        self.floors = [[], []]
        self.tops = [[], []]
        self.bad_beats = []
        self.trace = []
        self.vox_format = 0


# Block

class DscModel:
    def __init__(self, F=FRACTION_BITS, release="1.0"):
        if release not in RELEASES:
            raise ValueError("unknown release %r" % (release,))
        self.F = F
        self.release = release
        self.reset()

    def reset(self):
        """Core reset. A fabric reset leaves the registers and the flag alone."""
        self.shadow = [0] * 0x2B
        self.error = False

    def run(self, words, memory):
        """Feeds command words. Returns one VolumeResult for every START."""
        results = []
        position = 0
        while position < len(words):
            header = words[position]
            position += 1
            kind = header >> 28
            if kind == 0x1:
                count = (header >> 16) & 0xFF
                first = header & 0xFF
                for n in range(count):
                    index = (first + n) & 0xFF
                    if register_exists(index, self.release):
                        self.shadow[index] = words[position + n]
                    else:
                        self.error = True
                position += count
            elif kind == 0x2:
                descriptor = words[position:position + 4]
                position += 4
                registers = list(self.shadow)
                result = self.volume(registers, descriptor, memory)
                result.vox_format = registers[VOX_FORMAT] & 1
                result.voxels = [order_voxel(voxel, result.vox_format) for voxel in result.voxels]
                self.error = self.error or result.error
                result.error = self.error
                results.append(result)
            elif kind == 0x3:
                self.error = False
            else:
                self.error = True
        return results

    def volume(self, registers, descriptor, memory):
        F = self.F
        volume = Volume(registers)
        families = [Family(registers, offset, descriptor[2 * index], descriptor[2 * index + 1])
                    for index, offset in enumerate(FAMILY_OFFSETS)]
        result = VolumeResult()

        def markers(i, j, k):
            return ((i == volume.nx - 1) << 16) | ((i == 0 and j == 0 and k == 0) << 17)

        if not all(family.legal() for family in families):
            result.error = True
            result.illegal = True
            for k in range(volume.nz):
                for j in range(volume.ny):
                    for i in range(volume.nx):
                        result.voxels.append(markers(i, j, k))
            return result

        # plane floors
        offsets = [lateral_offset(volume.x0, volume.x(volume.nx - 1)),
                   lateral_offset(volume.y0, volume.y(volume.ny - 1))]
        for index, family in enumerate(families):
            probes = []
            for k in range(volume.nz):
                rho, _ = cordic(offsets[index], volume.z(k) + family.depth, F)
                probes.append(scale_range(rho, family.range_origin, family.range_recip, F) >> F)
            result.floors[index] = family.plane_floors(probes)
            family.start = result.floors[index][0]
            result.tops[index] = [family.top_boundary(floor) for floor in result.floors[index]]

        # per-column and per-row coordinates
        fan_cache = [{}, {}]

        def fan(index, lateral, z):
            key = (lateral, z)
            cache = fan_cache[index]
            if key not in cache:
                family = families[index]
                rho, theta = cordic(lateral, z + family.depth, F)
                a = scale_angle(theta, family.angle_origin, family.angle_recip, F)
                r = scale_range(rho, family.range_origin, family.range_recip, F)
                cache[key] = split(a, F) + split(r, F)
            return cache[key]

        def slice_coordinate(index, position):
            family = families[index]
            return split(scale_slice(position, family.slice_origin, family.slice_recip, F), F)

        failed = False
        for k in range(volume.nz):
            z = volume.z(k)
            for j in range(volume.ny):
                y = volume.y(j)
                for i in range(volume.nx):
                    x = volume.x(i)
                    if failed:
                        result.voxels.append(markers(i, j, k))
                        result.trace.append((False, 0, False, 0))
                        continue
                    field = []
                    for index, (slice_position, lateral) in enumerate(((y, x), (x, y))):
                        s_int, s_frac = slice_coordinate(index, slice_position)
                        a_int, a_frac, r_int, r_frac = fan(index, lateral, z)
                        family = families[index]
                        inside = family.in_field(s_int, a_int, r_int)
                        if inside:
                            floor = result.floors[index][k]
                            if not floor <= r_int < family.top_boundary(floor):
                                failed = True
                        field.append((inside, s_int, s_frac, a_int, a_frac, r_int, r_frac))
                    if failed:
                        result.error = True
                        result.overflow_index = len(result.voxels)
                        result.voxels.append(markers(i, j, k))
                        result.trace.append((False, 0, False, 0))
                        continue
                    outputs = []
                    for index, (inside, s_int, s_frac, a_int, a_frac, r_int, r_frac) in enumerate(field):
                        if not inside:
                            outputs += [0, 0, False]
                            continue
                        family = families[index]
                        taps = [family.sample(memory, s_int + ds, a_int + da, r_int + dr)
                                for ds in (0, 1) for da in (0, 1) for dr in (0, 1)]
                        amplitude, coherence = interpolate(taps, s_frac, a_frac, r_frac, F)
                        outputs += [amplitude, coherence, True]
                        needed = result.needed_words[index]
                        needed[r_int] = needed.get(r_int, 0) + 1
                    result.in_field_counts[field[0][0] + 2 * field[1][0]] += 1
                    result.trace.append((field[0][0], field[0][5], field[1][0], field[1][5]))
                    result.voxels.append(blend(*outputs) | markers(i, j, k))

        self.check_fetches(families, result, memory)
        return result

    def check_fetches(self, families, result, memory):
        """Decides cmd_error for SLVERR and DECERR beats.

        A beat is surely read when its chunk holds a word that a served voxel
        needs. Any other chunk up to the top boundary of the last plane may or
        may not be read, depending on timing, so a bad beat there is refused.
        """
        sure_error = False
        maybe_error = None
        for index, family in enumerate(families):
            floors = result.floors[index]
            if family.start < family.words:
                result.fetch_possible[index] = (family.start, family.top_boundary(floors[-1]))
            needed = result.needed_words[index]
            if needed:
                last_chunk = family.chunk_of(max(needed))
                result.fetch_sure[index] = (family.start, family.boundary(last_chunk + 1))
            for quad_slice in range(family.qs0, family.qs0 + family.qs):
                for quad_angle in range(family.qa0, family.qa0 + family.qa):
                    for span, sure in ((result.fetch_sure[index], True),
                                       (result.fetch_possible[index], False)):
                        if span is None:
                            continue
                        low = family.address(quad_slice, quad_angle, span[0])
                        high = family.address(quad_slice, quad_angle, span[1])
                        bad = bad_beat(memory, low, high)
                        if bad is None:
                            continue
                        if sure:
                            sure_error = True
                            result.bad_beats.append(('AB'[index], bad))
                        elif maybe_error is None:
                            maybe_error = ('AB'[index], bad)
        if sure_error:
            result.error = True
        elif maybe_error is not None:
            raise AmbiguousError("family %s beat 0x%08x may or may not be read" % maybe_error)


def bad_beat(memory, low, high):
    """Some beat address in [low, high] that answers an error, or None."""
    if low < memory.valid_low:
        return low
    if high >= memory.valid_end:
        return high
    if low <= memory.slverr_address <= high:
        return memory.slverr_address
    return None
