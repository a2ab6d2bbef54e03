"""Checks of the reference model against floating-point geometry.

Run with: python3 -m unittest model.test_model
"""

import math
import random
import unittest

from . import dsc_model as model
from .geometry import CORDIC_UNITS_PER_LU, Geometry, default_memory, simulate, write

F = model.FRACTION_BITS


class CordicTest(unittest.TestCase):
    def test_angle_and_radius(self):
        # angle error grows as the input shrinks, so the bound is in units of the input's own resolution,
        # plus the last rotation step, which the F + 8 iterations leave unresolved
        generator = random.Random(7)
        for _ in range(3000):
            axial = generator.randint(256, 65535)
            lateral = generator.randint(-min(32768, 2 * axial), min(32768, 2 * axial))
            rho, theta = model.cordic(lateral, axial, F)
            radius = math.hypot(lateral, axial)
            angle_error = abs(theta - math.atan2(lateral, axial) * 65536)
            self.assertLessEqual(angle_error, 12 * 65536 / (4 * radius) + model.ANGLE_STEPS[F + 7] + 2, (lateral, axial))
            self.assertLessEqual(abs(rho - CORDIC_UNITS_PER_LU * radius), 12, (lateral, axial))

    def test_probe_bound(self):
        # a voxel beside the probe never reads a radius lower by a whole range pitch
        generator = random.Random(8)
        for _ in range(3000):
            axial = generator.randint(100, 65535)
            offset = generator.randint(0, min(32767, 2 * axial))
            probe, _ = model.cordic(offset, axial, F)
            for lateral in (-offset, offset + 1, -offset - 1, offset + 3):
                rho, _ = model.cordic(lateral, axial, F)
                self.assertGreater(rho, probe - 16, (offset, lateral, axial))


class ScalingTest(unittest.TestCase):
    def test_against_float(self):
        generator = random.Random(9)
        for _ in range(2000):
            position = generator.randint(-32768, 32767)
            origin = generator.randint(-32768, 32767)
            recip = generator.randint(1, 65535)
            expected = (position - origin) * recip / 65536
            value = model.scale_slice(position, origin, recip, F) / 2 ** F
            self.assertTrue(expected - 2 ** -F < value <= expected)

            theta = generator.randint(-114000, 114000)
            origin = generator.randint(-131072, 131071)
            expected = (theta - origin) * recip / 2 ** 24
            value = model.scale_angle(theta, origin, recip, F) / 2 ** F
            self.assertTrue(expected - 2 ** -F < value <= expected)

            rho = generator.randint(0, (1 << 20) - 1)
            origin = generator.randint(0, (1 << 20) - 1)
            expected = (rho - origin) * recip / 2 ** 20
            value = model.scale_range(rho, origin, recip, F) / 2 ** F
            self.assertTrue(expected - 2 ** -F < value <= expected)


class InterpolationTest(unittest.TestCase):
    def test_middle_of_quad(self):
        generator = random.Random(10)
        half = 1 << (F - 1)
        for _ in range(2000):
            taps = [generator.getrandbits(16) for _ in range(8)]
            amplitude, coherence = model.interpolate(taps, half, half, half, F)
            amplitudes = [tap & 0xFFF for tap in taps]
            coherences = [tap >> 12 for tap in taps]
            self.assertLessEqual(abs(amplitude - sum(amplitudes) / 8), 1.5)
            self.assertLessEqual(abs(coherence - sum(coherences) / 8), 1.5)
            self.assertTrue(min(amplitudes) <= amplitude <= max(amplitudes))

    def test_zero_fractions(self):
        generator = random.Random(11)
        for _ in range(500):
            taps = [generator.getrandbits(16) for _ in range(8)]
            amplitude, coherence = model.interpolate(taps, 0, 0, 0, F)
            self.assertEqual((coherence << 12) | amplitude, taps[0])

    def test_trilinear_against_float(self):
        generator = random.Random(12)
        for _ in range(2000):
            taps = [generator.getrandbits(12) for _ in range(8)]
            fs, fa, fr = (generator.randrange(1 << F) for _ in range(3))
            s, a, r = fs / 2 ** F, fa / 2 ** F, fr / 2 ** F
            expected = sum(taps[4 * ds + 2 * da + dr]
                           * (s if ds else 1 - s) * (a if da else 1 - a) * (r if dr else 1 - r)
                           for ds in (0, 1) for da in (0, 1) for dr in (0, 1))
            amplitude, _ = model.interpolate(taps, fs, fa, fr, F)
            self.assertLessEqual(abs(amplitude - expected), 2)


class BlendTest(unittest.TestCase):
    def test_rules(self):
        self.assertEqual(model.blend(100, 0, True, 300, 0, True), 200)
        self.assertEqual(model.blend(100, 5, True, 300, 9, False), 0x5000 | 100)
        self.assertEqual(model.blend(100, 5, False, 300, 9, True), 0x9000 | 300)
        self.assertEqual(model.blend(100, 5, False, 300, 9, False), 0)
        generator = random.Random(13)
        for _ in range(3000):
            a, b = generator.getrandbits(12), generator.getrandbits(12)
            ca, cb = generator.getrandbits(4), generator.getrandbits(4)
            voxel = model.blend(a, ca, True, b, cb, True)
            if ca + cb:
                expected = (ca * a + cb * b) / (ca + cb)
                self.assertLessEqual(abs((voxel & 0xFFF) - expected), 0.5)
                self.assertEqual(voxel >> 12, math.ceil((ca + cb) / 2))
            self.assertLessEqual(voxel & 0xFFF, max(a, b))


class FrameTest(unittest.TestCase):
    def test_hash(self):
        # with x = 1 and seed 0 the hash is the first splitmix64 output
        self.assertEqual(model.frame_word(8, 0), 0xE220A8397B1DCDAF)


class VolumeTest(unittest.TestCase):
    def geometry(self):
        geometry = Geometry(-60, -44, 100, 8, 8, 8, 16, 12, 6)
        for index, base in ((0, 0x10000000), (1, 0x10400000)):
            geometry.fit_family(index, 700, (12, 12, 4, 4), 50.5, 4.0, 8, 3, base)
        return geometry

    def test_constant_frame(self):
        geometry = self.geometry()
        memory = default_memory(geometry, 1, and_mask=0, or_mask=0x5123)
        result = simulate(geometry.commands(), memory)
        self.assertEqual(result.in_field_counts[3], 16 * 12 * 6)
        for number, voxel in enumerate(result.voxels):
            self.assertEqual(voxel & 0xFFFF, 0x5123)
            self.assertEqual(voxel >> 16 & 1, number % 16 == 15)
            self.assertEqual(voxel >> 17 & 1, number == 0)

    def test_coordinates_against_float(self):
        geometry = self.geometry()
        volume = geometry.volume
        for index in (0, 1):
            family = geometry.families[index]
            registers = geometry.family_registers(index)
            slices, laterals, zs = geometry.positions(index)
            for z in zs:
                for lateral in laterals:
                    rho, theta = model.cordic(lateral, z + family["depth"], F)
                    a = model.scale_angle(theta, model.to_signed(registers[3], 18),
                                          registers[4], F) / 2 ** F
                    r = model.scale_range(rho, registers[5], registers[6], F) / 2 ** F
                    angle = math.atan2(lateral, z + family["depth"])
                    radius = math.hypot(lateral, z + family["depth"])
                    expected_a = (angle - registers[3] / 65536) * registers[4] / 256
                    expected_r = (radius * CORDIC_UNITS_PER_LU - registers[5]) * registers[6] / 2 ** 20
                    angle_bound = (12 * 65536 / (4 * radius) + 2) * registers[4] / 2 ** 24
                    range_bound = 12 * registers[6] / 2 ** 20
                    self.assertLessEqual(abs(a - expected_a), angle_bound + 2 ** -F)
                    self.assertLessEqual(abs(r - expected_r), range_bound + 2 ** -F)


class FormatTest(unittest.TestCase):
    def setUp(self):
        geometry = Geometry(-12, -12, 100, 8, 8, 8, 4, 4, 2)
        for index, base in ((0, 0x10000000), (1, 0x10400000)):
            geometry.fit_family(index, 700, (12, 12, 4, 4), 50.5, 4.0, 8, 3, base)
        self.geometry = geometry
        self.memory = default_memory(geometry, 1, and_mask=0, or_mask=0x5123)

    def run_model(self, release, *volumes, reset_before=()):
        """Runs volumes on one model. Each is a list of extra words before the
        START and a list after it."""
        dsc = model.DscModel(release=release)
        results = []
        for number, (before, after) in enumerate(volumes):
            if number in reset_before:
                dsc.reset()
            commands = self.geometry.commands(before) + list(after)
            results += dsc.run(commands, self.memory)
        return results

    def data(self, result):
        return {voxel & 0xFFFF for voxel in result.voxels}

    def test_orders(self):
        orders = ((0, 0x5123), (1, 0x1235), (0xFFFFFFFE, 0x5123), (0x80000001, 0x1235))
        for value, expected in orders:
            result, = self.run_model("1.1", (write(0x05, [value]), []))
            self.assertEqual(self.data(result), {expected}, hex(value))
            self.assertFalse(result.error)

    def test_markers_kept(self):
        plain, = self.run_model("1.1", ([], []))
        ordered, = self.run_model("1.1", (write(0x05, [1]), []))
        self.assertEqual([voxel >> 16 for voxel in plain.voxels],
                         [voxel >> 16 for voxel in ordered.voxels])

    def test_release_1_0(self):
        plain, = self.run_model("1.0", ([], []))
        written, = self.run_model("1.0", (write(0x05, [1]), []))
        self.assertFalse(plain.error)
        self.assertTrue(written.error)
        self.assertEqual(written.voxels, plain.voxels)

    def test_free_indices(self):
        for index in (0x06, 0x0F, 0x1B, 0x1F, 0x2B, 0xFF):
            for release in model.RELEASES:
                result, = self.run_model(release, (write(index, [1]), []))
                self.assertTrue(result.error, (release, hex(index)))
                self.assertEqual(self.data(result), {0x5123})

    def test_write_across_0x06(self):
        for release, expected in (("1.0", 0x5123), ("1.1", 0x1235)):
            result, = self.run_model(release, (write(0x05, [1, 1]), []))
            self.assertTrue(result.error, release)
            self.assertEqual(self.data(result), {expected}, release)

    def test_write_during_volume(self):
        first, second, third = self.run_model(
            "1.1", (write(0x05, [1]), write(0x05, [0])), ([], write(0x05, [1])), ([], []))
        self.assertEqual(self.data(first), {0x1235})
        self.assertEqual(self.data(second), {0x5123})
        self.assertEqual(self.data(third), {0x1235})

    def test_kept_until_core_reset(self):
        _, kept = self.run_model("1.1", (write(0x05, [1]), []), ([], []))
        self.assertEqual(self.data(kept), {0x1235})
        _, after_reset = self.run_model("1.1", (write(0x05, [1]), []), ([], []), reset_before=(1,))
        self.assertEqual(self.data(after_reset), {0x5123})


if __name__ == "__main__":
    unittest.main()
