"""Register sets for volumes described in floating-point geometry."""

import math

from .dsc_model import FRACTION_BITS, DscModel, Memory

CLEAR = 0x30000000
START = 0x20000000
BASE_A_B = (0x10000000, 0x10400000)


def cordic_gain(F=FRACTION_BITS):
    gain = 1.0
    for n in range(F + 8):
        gain *= math.sqrt(1.0 + 4.0 ** -n)
    return gain


CORDIC_UNITS_PER_LU = 4.0 * cordic_gain()


def write(first, values):
    return [0x10000000 | (len(values) << 16) | first] + [value & 0xFFFFFFFF for value in values]


class Geometry:
    """One volume with both families, in LU and radians."""

    def __init__(self, x0, y0, z0, dx, dy, dz, nx, ny, nz):
        self.volume = dict(x0=x0, y0=y0, z0=z0, dx=dx, dy=dy, dz=dz, nx=nx, ny=ny, nz=nz)
        self.families = [None, None]
        self.descriptor = [None, None]

    def positions(self, index):
        v = self.volume
        xs = [v["x0"] + i * v["dx"] for i in range(v["nx"])]
        ys = [v["y0"] + j * v["dy"] for j in range(v["ny"])]
        zs = [v["z0"] + k * v["dz"] for k in range(v["nz"])]
        return (ys, xs, zs) if index == 0 else (xs, ys, zs)

    def set_family(self, index, depth, slice_origin, slice_pitch, angle_origin, angle_pitch,
                   range_origin, range_pitch, frame_base, nqs, nqa, nr,
                   footprint, ring_depth, chunk):
        self.families[index] = dict(
            depth=depth, slice_origin=slice_origin, slice_pitch=slice_pitch,
            angle_origin=angle_origin, angle_pitch=angle_pitch,
            range_origin=range_origin, range_pitch=range_pitch,
            frame_base=frame_base, nqs=nqs, nqa=nqa, nr=nr)
        qs0, qa0, qs, qa = footprint
        self.descriptor[index] = (qs0, qa0, qs, qa, ring_depth, chunk)

    def fit_family(self, index, depth, footprint, range_start, range_pitch, ring_depth, chunk,
                   frame_base, frame=(32, 32, 256), samples=None, centre=None, shift=(0.0, 0.0)):
        """Places the volume on the footprint.

        By default the volume spans the footprint less 0.35 samples at each
        edge. samples and centre give the span and the middle along the slice
        and angle axes instead, and shift moves the volume by that many samples
        to push part of it out of the field.
        """
        slices, laterals, zs = self.positions(index)
        qs0, qa0, qs, qa = footprint
        if samples is None:
            samples = (2 * qs - 1.7, 2 * qa - 1.7)
        if centre is None:
            centre = (2 * qs0 + qs - 0.5, 2 * qa0 + qa - 0.5)
        angles = [math.atan2(x, z + depth) for x in (min(laterals), max(laterals))
                  for z in (min(zs), max(zs))]
        placed = []
        for low, high, count, middle, move, least in (
                (min(slices), max(slices), samples[0], centre[0], shift[0], 1.0001),
                (min(angles), max(angles), samples[1], centre[1], shift[1], 256.01 / 65536)):
            pitch = max((high - low) / count, least)
            origin = (low + high) / 2 - (middle + move) * pitch
            placed += [origin, pitch]
        if min(laterals) > 0 or max(laterals) < 0:
            nearest = min(abs(x) for x in laterals)
        else:
            nearest = 0
        rho_low = math.hypot(nearest, min(zs) + depth)
        range_origin = rho_low - range_start * range_pitch
        self.set_family(index, depth, *placed, range_origin, range_pitch,
                        frame_base, *frame, footprint, ring_depth, chunk)

    def family_registers(self, index):
        f = self.families[index]
        units = CORDIC_UNITS_PER_LU
        values = [
            f["depth"],
            round(f["slice_origin"]),
            round(65536 / f["slice_pitch"]),
            round(f["angle_origin"] * 65536),
            round(2 ** 24 / (f["angle_pitch"] * 65536)),
            round(f["range_origin"] * units),
            round(2 ** 20 / (f["range_pitch"] * units)),
            f["frame_base"],
            f["nqs"] | (f["nqa"] << 8) | (f["nr"] << 16),
        ]
        limits = [(1, 1 << 15), (-(1 << 15), 1 << 15), (1, 1 << 16), (-(1 << 17), 1 << 17),
                  (1, 1 << 16), (0, 1 << 20), (1, 1 << 16), (0, 1 << 32), (0, 1 << 27)]
        for value, (low, high) in zip(values, limits):
            if not low <= value < high:
                raise ValueError("family %s register value %d out of range" % ("AB"[index], value))
        return values

    def volume_registers(self):
        v = self.volume
        return [v["x0"], v["y0"], v["z0"],
                v["dx"] | (v["dy"] << 10) | (v["dz"] << 20),
                (v["nx"] - 1) | ((v["ny"] - 1) << 8) | ((v["nz"] - 1) << 16)]

    def descriptor_words(self):
        words = []
        for qs0, qa0, qs, qa, ring_depth, chunk in self.descriptor:
            words.append(qs0 | (qa0 << 8) | ((qs - 1) << 16) | ((qa - 1) << 20))
            words.append(ring_depth | (chunk << 8))
        return words

    def commands(self, extra=(), reserved=False):
        """CLEAR, the register writes, any extra words, then the START."""
        words = [CLEAR]
        words += write(0x00, self.volume_registers())
        for index, offset in enumerate((0x10, 0x20)):
            values = self.family_registers(index)
            if reserved:
                values += [0x5A5A5A5A, 0xA5A5A5A5]
            words += write(offset, values)
        words += list(extra)
        words += [START] + self.descriptor_words()
        return words

    def frame_end(self, index):
        f = self.families[index]
        return f["frame_base"] + f["nqs"] * f["nqa"] * f["nr"] * 8


def simulate(commands, memory):
    """Runs one volume's command list on a fresh model."""
    results = DscModel().run(commands, memory)
    if len(results) != 1:
        raise ValueError("a volume record needs exactly one START")
    return results[0]


def default_memory(geometry, seed, **options):
    low = min(f["frame_base"] for f in geometry.families)
    end = max(geometry.frame_end(index) for index in (0, 1))
    options.setdefault("valid_low", low)
    options.setdefault("valid_end", end)
    return Memory(seed, **options)
