"""Cycle-approximate model of the fill scheduler and the lookup hold."""

import argparse
import collections
import heapq

from .dsc_model import (FRACTION_BITS, FAMILY_OFFSETS, Family, Volume, cordic, lateral_offset, scale_angle,
                        scale_range, scale_slice, split)
from .geometry import BASE_A_B, Geometry

FABRIC_PERIOD = 10.0
READ_LATENCY = 150.0
OUTSTANDING = 8
REQUEST_CROSSING = 30.0
DATA_CROSSING = 3
REQUEST_FIFO = 4
FRONT_END = 22
BACK_END = 18
READ_STAGE = 3
PROBE_CYCLES = 2
START_WORDS = 5

# largest footprint that keeps the full rate (D = band + advance + k - 1)
ENVELOPE_EDGE = dict(side=7, step=4, pitch=4.0, ring_depth=5, chunk=1)


def trace_volume(geometry, F=FRACTION_BITS):
    """Floors and per-voxel needs of both families, without the samples."""
    commands = geometry.commands()
    registers = [0] * 0x2B
    for offset, values in ((0x00, geometry.volume_registers()),
                           (0x10, geometry.family_registers(0)),
                           (0x20, geometry.family_registers(1))):
        registers[offset:offset + len(values)] = values
    descriptor = commands[-4:]
    volume = Volume(registers)
    families = [Family(registers, offset, descriptor[2 * index], descriptor[2 * index + 1])
                for index, offset in enumerate(FAMILY_OFFSETS)]
    offsets = [lateral_offset(volume.x0, volume.x(volume.nx - 1)),
               lateral_offset(volume.y0, volume.y(volume.ny - 1))]
    floors = [[], []]
    needs = [[], []]
    for index, family in enumerate(families):
        probes = []
        for k in range(volume.nz):
            rho, _ = cordic(offsets[index], volume.z(k) + family.depth, F)
            probes.append(scale_range(rho, family.range_origin, family.range_recip, F) >> F)
        floors[index] = family.plane_floors(probes)
        family.start = floors[index][0]
        slices = [volume.y(j) for j in range(volume.ny)] if index == 0 else \
            [volume.x(i) for i in range(volume.nx)]
        laterals = [volume.x(i) for i in range(volume.nx)] if index == 0 else \
            [volume.y(j) for j in range(volume.ny)]
        slice_ints = [split(scale_slice(s, family.slice_origin, family.slice_recip, F), F)[0]
                      for s in slices]
        for k in range(volume.nz):
            z = volume.z(k)
            fan = []
            for lateral in laterals:
                rho, theta = cordic(lateral, z + family.depth, F)
                a_int = scale_angle(theta, family.angle_origin, family.angle_recip, F) >> F
                r_int = scale_range(rho, family.range_origin, family.range_recip, F) >> F
                fan.append((a_int, r_int))
            for j in range(volume.ny):
                for i in range(volume.nx):
                    if index == 0:
                        s_int, (a_int, r_int) = slice_ints[j], fan[i]
                    else:
                        s_int, (a_int, r_int) = slice_ints[i], fan[j]
                    inside = family.in_field(s_int, a_int, r_int)
                    needs[index].append(r_int if inside else None)
    return volume, families, floors, needs, find_overflow(volume, families, floors, needs)


def find_overflow(volume, families, floors, needs):
    overflow = None
    plane = volume.nx * volume.ny
    for number in range(len(needs[0])):
        k = number // plane
        for index, family in enumerate(families):
            word = needs[index][number]
            if word is not None and not floors[index][k] <= word < family.top_boundary(
                    floors[index][k]):
                overflow = number
                break
        if overflow is not None:
            break
    return overflow


class Burst:
    def __init__(self, family, chunk, address, beats, last_of_chunk):
        self.family = family
        self.chunk = chunk
        self.address = address
        self.beats = beats
        self.last_of_chunk = last_of_chunk


def split_4k(address, beats):
    room = (4096 - (address & 4095)) // 8
    if beats <= room:
        return [(address, beats)]
    return [(address, room), (address + room * 8, beats - room)]


def simulate(volume, families, floors, needs, overflow, core_period,
             read_latency=READ_LATENCY):
    """Returns core cycles from the START header to the last voxel handshake."""
    plane = volume.nx * volume.ny
    count = plane * volume.nz
    quads = [[(qs, qa) for qs in range(f.qs0, f.qs0 + f.qs) for qa in range(f.qa0, f.qa0 + f.qa)]
             for f in families]

    hi = [f.start for f in families]
    next_chunk = [0, 0]
    pending = [collections.deque(), collections.deque()]
    requested_top = [f.start for f in families]
    request_fifo = collections.deque()
    outstanding = 0
    release = []
    completions = []
    read_free = 0.0
    next_fabric = 0.0
    in_flight = collections.deque()

    cycle = START_WORDS + FRONT_END
    lookup_plane = -1
    settle = 0
    number = 0
    while number < count:
        now = cycle * core_period

        # chunk completions seen one cycle after the write
        while completions and completions[0][0] <= now - core_period:
            _, index, top = heapq.heappop(completions)
            hi[index] = max(hi[index], top)

        # fabric side
        while next_fabric <= now:
            while release and release[0] <= next_fabric:
                heapq.heappop(release)
                outstanding -= 1
            if request_fifo and request_fifo[0][0] <= next_fabric and outstanding < OUTSTANDING:
                _, burst = request_fifo.popleft()
                first = max(next_fabric + read_latency, read_free)
                last = first + (burst.beats - 1) * FABRIC_PERIOD
                read_free = last + FABRIC_PERIOD
                outstanding += 1
                heapq.heappush(release, last + FABRIC_PERIOD)
                if burst.last_of_chunk:
                    written = last + (DATA_CROSSING + 1) * core_period
                    family = families[burst.family]
                    heapq.heappush(completions,
                                   (written, burst.family, family.boundary(burst.chunk + 1)))
            next_fabric += FABRIC_PERIOD

        # floors for write safety
        while in_flight and in_flight[0][0] <= cycle:
            in_flight.popleft()
        current = in_flight[0][1] if in_flight else lookup_plane

        # fill scheduler, one burst per cycle
        if current >= 0 and len(request_fifo) < REQUEST_FIFO:
            choice = None
            for index, family in enumerate(families):
                low = floors[index][current]
                if not pending[index]:
                    n = next_chunk[index]
                    if family.boundary(n) >= family.words or \
                            family.boundary(n + 1) - low > family.ring_depth:
                        continue
                    lead = family.boundary(n + 1) - low
                else:
                    lead = requested_top[index] - low
                if choice is None or lead < choice[0]:
                    choice = (lead, index)
            if choice is not None:
                index = choice[1]
                family = families[index]
                if not pending[index]:
                    n = next_chunk[index]
                    next_chunk[index] += 1
                    requested_top[index] = family.boundary(n + 1)
                    low_word = family.boundary(n)
                    beats = family.boundary(n + 1) - low_word + 1
                    parts = []
                    for qs, qa in quads[index]:
                        parts += split_4k(family.address(qs, qa, low_word), beats)
                    for position, (address, length) in enumerate(parts):
                        pending[index].append(Burst(index, n, address, length,
                                                    position == len(parts) - 1))
                request_fifo.append((now + REQUEST_CROSSING, pending[index].popleft()))

        # lookup
        k = number // plane
        if k != lookup_plane:
            if settle == 0:
                settle = PROBE_CYCLES
            settle -= 1
            if settle == 0:
                lookup_plane = k
            cycle += 1
            continue
        ready = overflow is not None and number >= overflow
        if not ready:
            ready = all(needs[index][number] is None or needs[index][number] < hi[index]
                        for index in (0, 1))
        if ready:
            in_flight.append((cycle + READ_STAGE, k))
            number += 1
        cycle += 1
    return cycle - 1 + BACK_END


def workload_geometry():
    geometry = Geometry(-124, -124, 0, 8, 8, 8, 32, 32, 32)
    for index, base in enumerate(BASE_A_B):
        geometry.fit_family(index, 1024, (13, 13, 6, 6), 100.5, 4.0, 7, 3, base,
                            samples=(8, 8), centre=(31.5, 31.5))
    return geometry


def sweep_geometry(side, step, pitch=4.0, ring_depth=None, chunk=1):
    """The workload with side x side quads, plane step dz and range pitch in LU."""
    if ring_depth is None:
        ring_depth = min(16, 256 // (side * side))
    geometry = Geometry(-124, -124, 0, 8, 8, step, 32, 32, 32)
    first = 16 - side // 2
    samples = 2 * side - 4
    for index, base in enumerate(BASE_A_B):
        geometry.fit_family(index, 1024, (first, first, side, side), 100.5, pitch, ring_depth,
                            chunk, base, samples=(samples, samples),
                            centre=(2 * first + side - 0.5,) * 2)
    return geometry


def band(volume, floors, needs):
    plane = volume.nx * volume.ny
    widest = 0
    for index in (0, 1):
        for k in range(volume.nz):
            words = [w for w in needs[index][k * plane:(k + 1) * plane] if w is not None]
            if words:
                widest = max(widest, max(words) - floors[index][k] + 1)
    return widest


def cycles_per_voxel(geometry, core_period, read_latency=READ_LATENCY):
    volume, families, floors, needs, overflow = trace_volume(geometry)
    count = volume.nx * volume.ny * volume.nz
    if overflow is not None:
        return None
    return simulate(volume, families, floors, needs, overflow, core_period,
                    read_latency) / count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sweep", action="store_true", help="also derive the envelope")
    arguments = parser.parse_args()

    print("%-10s %-12s %-14s %s" % ("volume", "core period", "read latency", "cycles per voxel"))
    for name, geometry in (("workload", workload_geometry()),
                           ("envelope", sweep_geometry(**ENVELOPE_EDGE))):
        for period in (7.8125, 7.5):
            for latency in (100.0, READ_LATENCY, 300.0):
                print("%-10s %-12s %-14s %.3f" % (
                    name, "%.4f ns" % period, "%g ns" % latency,
                    cycles_per_voxel(geometry, period, latency)))

    if not arguments.sweep:
        return
    print()
    print("Envelope, 32x32x32, read latency %g ns, 7.5 ns core period" % READ_LATENCY)
    print("%-6s %-3s %-8s %-5s %-7s %-6s %s" % ("quads", "D", "advance", "band", "best k",
                                                "cycles", "k at or under 1.3"))
    for side in (4, 5, 6, 7, 8):
        for pitch, steps in ((4.0, (4, 8, 12, 16)), (2.5, (3, 5, 8, 10))):
            for step in steps:
                geometry = sweep_geometry(side, step, pitch)
                volume, families, floors, needs, _ = trace_volume(geometry)
                ring_depth = families[0].ring_depth
                figures = {}
                for chunk in range(1, ring_depth + 1):
                    for family in families:
                        family.chunk = chunk
                    if find_overflow(volume, families, floors, needs) is not None:
                        continue
                    cycles = simulate(volume, families, floors, needs, None, 7.5)
                    figures[chunk] = cycles / (volume.nx * volume.ny * volume.nz)
                passing = [chunk for chunk, value in figures.items() if value <= 1.3]
                best = min(figures, key=figures.get) if figures else None
                advance = (floors[0][-1] - floors[0][0]) / (volume.nz - 1)
                print("%-6s %-3d %-8.1f %-5d %-7s %-6s %s" % (
                    "%dx%d" % (side, side), ring_depth, advance, band(volume, floors, needs),
                    best if best else "-", "%.2f" % figures[best] if best else "ovf",
                    ",".join(str(chunk) for chunk in passing) or "none"))


if __name__ == "__main__":
    main()
