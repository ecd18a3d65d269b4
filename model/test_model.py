import dataclasses
import math
import random
import unittest

import numpy as np

import gen_cases
import vre_model as model


def scalar_echo(x, y, z):
    d1 = (x - 100) ** 2 + (y - 128) ** 2 + (z - 128) ** 2
    d2 = (x - 180) ** 2 + (y - 150) ** 2 + (z - 100) ** 2
    if d1 < 3600:
        return 180 + ((x + 2 * y + 3 * z) & 31)
    if d2 < 1600:
        return 120 + ((x ^ z) & 15)
    return (7 * x + 11 * y + 13 * z) & 15


def scalar_shadow(x, y, z):
    return 255 - ((5 * x ^ 3 * y ^ z) & 127)


def scalar_trilinear(voxel, cell, fraction):
    def lerp(a, b, f):
        return a + (((b - a) * f) >> 6)

    x, y, z = cell
    fx, fy, fz = fraction
    e = []
    for dz in (0, 1):
        e_y = [lerp(voxel(x, y + dy, z + dz), voxel(x + 1, y + dy, z + dz), fx) for dy in (0, 1)]
        e.append(lerp(e_y[0], e_y[1], fy))
    return lerp(e[0], e[1], fz)


def scalar_ray(frame, origin):
    k_in, k_out, hit = model.entry_exit(frame, np.array([origin]))
    lo, slope = frame.opacity
    ambient, diffuse = frame.light
    transmittance = 65535
    colour = [0, 0, 0]
    samples = 0
    if hit[0]:
        for k in range(int(k_in[0]), int(k_out[0]) + 1):
            if transmittance < frame.terminate:
                break
            q = [min(max(((origin[i] << 4) + k * frame.step[i]) >> 4, 0), model.HI) for i in range(3)]
            e = scalar_trilinear(scalar_echo, [p >> 12 for p in q], [(p >> 6) & 63 for p in q])
            sq = [min(p >> 1, model.SHADOW_HI) for p in q]
            s = scalar_trilinear(scalar_shadow, [p >> 12 for p in sq], [(p >> 6) & 63 for p in sq])
            alpha = min(max(((e - lo) * slope) >> 4, 0), 255)
            light = min(255, ambient + ((diffuse * s) >> 8))
            ta = (transmittance * alpha) >> 8
            for i in range(3):
                col = frame.colour_lo[i] + (((frame.colour_hi[i] - frame.colour_lo[i]) * e) >> 8)
                colour[i] += (ta * ((col * light) >> 8)) >> 8
            transmittance -= ta
            samples += 1
    channels = [min(255, (colour[i] + ((transmittance * frame.background[i]) >> 8) + 128) >> 8)
                for i in range(3)]
    alpha = 255 - (transmittance >> 8)
    return channels[0] | channels[1] << 8 | channels[2] << 16 | alpha << 24, samples


def float_range(frame, origin):
    low, high = -math.inf, math.inf
    for i in range(3):
        p = origin[i] / 4096
        s = frame.step[i] / 65536
        if frame.recip[i][0] == 0:
            if not 0 <= origin[i] <= model.HI:
                return None
            continue
        bounds = sorted(((0 - p) / s, (model.HI / 4096 - p) / s))
        low = max(low, bounds[0])
        high = min(high, bounds[1])
    low = max(low, 0)
    high = min(high, frame.steps - 1)
    return (low, high) if low <= high else None


class ModelTest(unittest.TestCase):

    def test_lerp_limits(self):
        for a in range(0, 256, 5):
            for b in range(0, 256, 7):
                self.assertEqual(model.lerp(a, b, 0), a)
                for f in range(64):
                    value = model.lerp(a, b, f)
                    self.assertTrue(min(a, b) <= value <= max(a, b))
                self.assertLessEqual(abs(model.lerp(a, b, 63) - b), abs(b - a) // 64 + 1)

    def test_reciprocal(self):
        for step in list(range(17, 32769, 97)) + [17, 18919, 32768]:
            m, e = model.reciprocal(step)
            self.assertTrue(2048 <= m <= 4095 and 1 <= e <= 11)
            self.assertAlmostEqual(m * 2.0 ** (e - 11) * step / 65536, 1, delta=2 ** -11)
        self.assertEqual(model.reciprocal(16), (0, 0))

    def test_entry_exit_against_float(self):
        generator = random.Random(7)
        for _ in range(40):
            direction = [generator.uniform(-1, 1) for _ in range(3)]
            centre = [generator.uniform(-40, 295) for _ in range(3)]
            frame = model.view_frame(direction, generator.uniform(0.3, 2.0),
                                     generator.uniform(0, 360), centre, image=(32, 32))
            origins = model.ray_origins(frame, 0, 0).reshape(-1, 3)
            k_in, k_out, hit = model.entry_exit(frame, origins)
            for ray in range(0, 1024, 7):
                expected = float_range(frame, [int(x) for x in origins[ray]])
                if expected is None:
                    self.assertFalse(hit[ray] and k_out[ray] - k_in[ray] > 1)
                    continue
                if expected[1] - expected[0] > 2:
                    self.assertTrue(hit[ray])
                if hit[ray]:
                    self.assertLessEqual(abs(k_in[ray] - math.ceil(expected[0])), 1)
                    self.assertLessEqual(abs(k_out[ray] - math.floor(expected[1])), 1)

    def test_missed_ray_background(self):
        frame = dataclasses.replace(gen_cases.small_view(), origin=(-400 * 4096, -400 * 4096, 0))
        tile = model.render_tile(frame, 0, 0)
        channels = [min(255, (((65535 * c) >> 8) + 128) >> 8) for c in frame.background]
        expected = channels[0] | channels[1] << 8 | channels[2] << 16
        self.assertTrue((tile.pixels == expected).all())
        self.assertEqual(tile.samples.sum(), 0)
        self.assertEqual(tile.walk, [])

    def test_rays_against_scalar_reference(self):
        generator = random.Random(3)
        for frame in (gen_cases.small_view(), gen_cases.edge_view(), gen_cases.workload_view()):
            tile = model.render_tile(frame, 0, 0)
            origins = model.ray_origins(frame, 0, 0)
            for _ in range(6):
                core = generator.randrange(4)
                ray = generator.randrange(256)
                pixel, _ = scalar_ray(frame, [int(x) for x in origins[core, ray]])
                self.assertEqual(int(tile.pixels[core, ray]), pixel)

    def test_samples_fall_in_listed_bricks(self):
        for frame in (gen_cases.small_view(), gen_cases.roll_view(), gen_cases.row_miss_view(),
                      gen_cases.edge_view(), gen_cases.two_tile_view()):
            for tile in model.render_frame(frame):
                footprint = model.brick_walk(frame, tile.tx, tile.ty, {})
                origins = model.ray_origins(frame, tile.tx, tile.ty)
                k_in, k_out, hit = model.entry_exit(frame, origins)
                for core in range(4):
                    listed = [brick for brick, mask in footprint if mask >> core & 1]
                    for ray in range(256):
                        if not hit[core, ray]:
                            continue
                        k = np.arange(k_in[core, ray], k_out[core, ray] + 1)[:, None]
                        q = model.sample_position(origins[core, ray], frame.step, k)
                        bricks = model.brick_index((q >> 12) // 14)
                        visits = [int(b) for i, b in enumerate(bricks) if i == 0 or b != bricks[i - 1]]
                        position = 0
                        for brick in visits:
                            self.assertIn(brick, listed[position:])
                            position = listed.index(brick, position)

    def test_empty_volume_keeps_light(self):
        empty = np.zeros(256 ** 3, dtype=np.uint8)
        for blur in ((128, 24, 8), (64, 32, 16), (0, 64, 0), (252, 1, 0)):
            refresh = model.Refresh(axis=0, first=0, last=5, opacity=(0, 200), blur=blur)
            for _, texels in model.refresh_slices(refresh, empty):
                self.assertTrue((texels == 255).all())

    def test_refresh_against_scalar_texel(self):
        refresh = model.Refresh(axis=1, first=127, last=125, opacity=(2, 64), blur=(64, 32, 16))
        slices = model.refresh_slices(refresh)
        beats = model.shadow_beats(refresh)
        previous = None
        for number, texels in slices:
            for x, row in ((0, 0), (5, 77), (127, 127), (64, 1)):
                def prev(i, j):
                    if previous is None:
                        return 255
                    return int(previous[min(max(j, 0), 127), min(max(i, 0), 127)])
                total = sum(scalar_echo(2 * x + i, 2 * number + k, 2 * row + j)
                            for i in (0, 1) for j in (0, 1) for k in (0, 1))
                o = min(max((((total >> 3) - 2) * 64) >> 4, 0), 255)
                edge = prev(x - 1, row) + prev(x + 1, row) + prev(x, row - 1) + prev(x, row + 1)
                corner = (prev(x - 1, row - 1) + prev(x + 1, row - 1) + prev(x - 1, row + 1)
                          + prev(x + 1, row + 1))
                blur = min(255, (64 * prev(x, row) + 32 * edge + 16 * corner + 128) >> 8)
                self.assertEqual(int(texels[row, x]), (blur * (256 - o)) >> 8)
            previous = texels
        last = slices[-1][1]
        beat = beats[-1]
        self.assertEqual(beat & 255, int(last[127, 96]))
        self.assertEqual(beat >> 248, int(last[127, 127]))

    def test_pixel_stream_order(self):
        frame = gen_cases.row_miss_view()
        tiles = model.render_frame(frame)
        beats = model.pixel_beats(tiles)
        self.assertEqual(len(beats), 256 * len(tiles))
        for u, v in ((0, 0), (33, 2), (95, 63), (40, 37)):
            tx, ty = u // 32, v // 32
            core = (u & 1) | (v & 1) << 1
            ray = 16 * ((v % 32) // 2) + (u % 32) // 2
            number = ty * frame.tiles[0] + tx
            index = 1024 * number + 256 * core + ray
            pixel = beats[index // 4] >> (32 * (index % 4)) & 0xFFFFFFFF
            self.assertEqual(pixel, int(tiles[number].pixels[core, ray]))
            origin = [frame.origin[i] + u * frame.pixel_u[i] + v * frame.pixel_v[i] for i in range(3)]
            self.assertEqual(pixel, scalar_ray(frame, origin)[0])

    def test_header_fields(self):
        frame = gen_cases.edge_view()
        beat0, beat1 = model.frame_header(frame)
        self.assertEqual(model.signed(beat0 >> 24, 24), frame.origin[1])
        self.assertEqual(model.signed(beat0 >> 96, 24), frame.pixel_u[1])
        self.assertEqual(beat0 >> 216, frame.steps)
        self.assertEqual(model.signed(beat1 >> 36, 18), frame.step[2])
        m, e = frame.recip[1]
        self.assertEqual(beat1 >> 70 & 0xFFFF, e << 12 | m)
        self.assertEqual(beat1 >> 182 & 0xFFFF, frame.terminate)
        self.assertEqual(beat1 >> 198, model.rgb(frame.background))


if __name__ == '__main__':
    unittest.main()
